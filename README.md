# Meuse-MCR

Meuse-MCR is the 64-channel polyphase channelizer and SFD sniffer of a Wi-SUN FAN border-router chip.
It splits the 25.6 MS/s receive stream into 64 channels of 400 kS/s on the North American 400 kHz plan, looks for either FAN SFD in every channel, follows 256 neighbors' channel hopping, and steers up to eight detected channels to the demodulator slots with a timestamped start record.
It is one flat hard macro in IHP SG13G2 at 140.8 MHz, with eight single-port SRAM macros and about 31,000 standard cells.

![Routed layout of run G](runs/images/routed.png)

## Targets and results

The figures come from the first full sign-off run on the routed database of run G (RTL 5306916, flow d4598ea), unless the row names another run.
Sign-off times the flat block with extracted parasitics at every corner and 5% OCV.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Compute clock 140.8 MHz (7.102 ns), setup uncertainty 210 ps, slow corner | setup WNS -3.241 ns, 437 endpoints | full sign-off run | open |
| Fabric clock 64 MHz, setup uncertainty 470 ps | setup +3.67 ns after routing | run G | met |
| Hold 50 ps, slow and fast corners | -0.137 ns slow, -0.061 ns fast, at SRAM data inputs | full sign-off run | open |
| Scan shift at 20 MHz on both clocks, every port 10 ns | setup and recovery met, hold -0.137 ns at the same SRAM inputs | third timing run | hold open |
| Port budgets (samples 3.2, time base 3.9, releases 2.8, slots 2.8, AHB 7.8 ns) | `sdc`, `constrained` and `exceptions` pass | full sign-off run | constraints met, slack open |
| Frame period 352 clocks | 352 | `test=workload`, full sign-off run | met |
| Detect latency at most 8 clocks, always the same | 8, spread 0 | `test=workload` | met |
| End-to-end latency one constant | 380 clocks, spread 0 | `test=workload` | met |
| Starting utilization 53% (cells and macros over the core less the keep-out) | 52.89% at the floorplan (50.69% over the whole core), `utilisation_pct` 58.06 once routed | placement run F, full sign-off run | met; outline not yet frozen |
| Planned size about 31,000 cells | 30,183 cells without buffers, 551,790 um2 | synthesis of run F | within 3% |
| Static IR drop 3% per rail | 0.15% (1.8 mV) at 61.3 mW | full sign-off run | met |
| DRC clean (IHP, no waiver) | 132 markers of NW.b1 at the coefficient SRAM's top edge | full sign-off run | open |
| LVS clean | passes | full sign-off run | met |
| Signals on Metal2 to Metal5, no antenna violation | 0 router and 0 antenna violations | full sign-off run | met |
| Coverage 90% of lines and branches | 99.7% and 98.3% | full sign-off run | met |
| Mutants (85% of 30, 70% of 20 in control) | 93.3% and 95%, three survivors listed | full sign-off run | met |

## What is closed and what is open

The block is **not signed off**.
The first full `signoff run` on the routed block gave SIGNOFF FAIL; with every miss in `signoff/pending` with its figure, the second gave SIGNOFF OPEN (run record First full sign-off run), and its figures are in `runs/signoff.csv`.

Closed:
- the specification, interface, review table and integration notes
- the RTL of every unit at full size, with eight SRAM macros, clock gates and synchronizers behind wrappers
- the testbench (ten runs, all passing) and the bit-exact reference model with its case files
- sign-off's function, logic, placement, routing, grid, power, IR drop and LVS checks on the routed block
- the flow from synthesis to GDS and the hand-off views, with the keep-out, macro placement, pins, the supply grid, scan flip-flops and eight placement-ordered chains
- the four-state Icarus run of the RTL and the scan shift simulation through every chain of the routed netlist

Open:
- setup at the slow corner (-3.24 ns), because nets between the SRAMs' pins and their logic are routed round the macros; the floorplan and the detector's drain path need rework (run record Setup at global route)
- hold at two SRAMs' data inputs, slew, capacitance and fanout limits, clock-pin slew on one gated tree, one net without parasitics, and 132 DRC markers at the coefficient SRAM
- the RTL freeze and its outline, which wait for the timing fixes because some of them may change the RTL
- the core-wide Metal5 straps: the grid has Metal5 straps only over the SRAMs, because core-wide ones blocked the vias from the Metal1 rails

## Documents

The documents are in `doc/`, in reStructuredText:
- Meuse-MCR specification: the plan of record, with the frame schedule, number formats, latencies, resets, clocks and floorplan
- Meuse-MCR interface: ports, registers and the ordering of requests that meet
- Meuse-MCR design review: the review findings, the runs that cover them and their results
- Meuse-MCR verification: the testbench runs, the sign-off function checks, the reference model and its case files
- Meuse-MCR integration notes: for the chip team

`runs/` holds one table of the flow runs (Runs) and a record of each run that decided something.

## Tools

The project needs the `signoff` command installed on the machine, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/meuse_mcr.toml` signs the block off.
It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, as installed on the machine, and Python 3 with NumPy for the reference model.

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/meuse_mcr.toml --only lock,design,bench,coverage,mutants`, the four-state run, then the flow through global placement with its constraint, macro and supply checks, the floorplan and scan target check, `signoff run --early` on the placed database, and the scan shift through every chain.
From a clean checkout it took about twelve minutes on this machine.
`.ci/run` installs what the command needs and calls it.
Other targets: `make bench` (the testbench runs under Verilator), `make cases` (the reference model and its case files), the flow stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make gds` and `make views`, `make utilization ODB=...` and `make band-density ODB=...`.
`make signoff` rebuilds every stage from a clean checkout to GDS and the views, then runs the whole sign-off, the four-state run and the scan shift through the routed netlist; it takes about three hours, so it runs outside CI.
The routing stage stops before detailed routing while setup at global route is below -0.3 ns or hold below -0.05 ns; run G was routed with `ROUTE_SETUP_FLOOR=-3.0 ROUTE_HOLD_FLOOR=-1.0` to see every class of violation, and `make signoff` needs the same settings until the timing is fixed.
