# Meuse-MCR

Meuse-MCR is the 64-channel polyphase channelizer and SFD sniffer of a Wi-SUN FAN border-router chip.
It splits the 25.6 MS/s receive stream into 64 channels of 400 kS/s on the North American 400 kHz plan, looks for either FAN SFD in every channel, follows 256 neighbors' channel hopping, and steers up to eight detected channels to the demodulator slots with a timestamped start record.
It is one flat hard macro in IHP SG13G2 at 140.8 MHz, with eight single-port SRAM macros and about 31,000 standard cells.

![Routed layout of run I](runs/images/routed_run_i.png)

## Targets and results

The figures come from the second full sign-off run, on the routed and repaired database of run I (RTL af70030, flow 4df11cf), unless the row names another run.
Sign-off times the flat block with extracted parasitics at every corner and 5% OCV.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Compute clock 140.8 MHz (7.102 ns), setup uncertainty 210 ps, slow corner | setup WNS -0.858 ns, TNS -32.93 ns, 121 of 9,833 endpoints | second full sign-off run | open |
| Fabric clock 64 MHz, setup uncertainty 470 ps | met (+4.12 ns in the flow's final report) | run I | met |
| Hold 50 ps, slow and fast corners | +0.188 ns slow, +0.107 ns typical, +0.053 ns fast | second full sign-off run | met |
| Scan shift at 20 MHz on both clocks, every port 10 ns | setup +34.55 ns, hold +0.053 ns | second full sign-off run | met |
| Port budgets (samples 3.2, time base 3.9, releases 2.8, slots 2.8, AHB 7.8 ns) | `sdc`, `constrained` and `exceptions` pass | second full sign-off run | met |
| Frame period 352 clocks | 352 | `test=workload` | met |
| Detect latency at most 8 clocks, always the same | 8, spread 0 | `test=workload` | met |
| End-to-end latency one constant | 380 clocks, spread 0 | `test=workload` | met |
| Starting utilization 53% (cells and macros over the core less the keep-out) | 53.02% at the frozen outline (50.81% over the whole core), `utilisation_pct` 59.03 once routed | RTL freeze, second full sign-off run | met |
| Planned size about 31,000 cells | 30,280 cells without buffers, 552,775 um2 | synthesis of af70030 | within 3% |
| Static IR drop 3% per rail | 0.12% (1.4 mV) at 61.3 mW | second full sign-off run | met |
| DRC clean (IHP, no waiver) | 371 markers at the SRAMs' side edges | second full sign-off run | open |
| LVS clean | passes | second full sign-off run | met |
| Signals on Metal2 to Metal5, no antenna violation | 0 router and 0 antenna violations | second full sign-off run | met |
| Coverage 90% of lines and branches | 99.7% and 98.4% | second full sign-off run | met |
| Mutants (85% of 30, 70% of 20 in control) | 93.3% and 95%, three survivors listed | second full sign-off run | met |

## RTL freeze

The RTL is frozen at commit af70030.
It synthesizes to 30,280 cells without buffers (552,775 um2), and 53% starting utilization gives the outline below, which `flow/floorplan.tcl` states.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 1760.64 | 1183.14 | 2,083,084 |
| Core | 1740.48 | 1160.46 | 2,019,757 |

Later RTL changes each need a reason from a report, a review finding or a failing test.

## What is closed and what is open

The block is **not signed off**.
The second full `signoff run` on run I gave SIGNOFF OPEN: every miss stands in `signoff/pending` with its figure (run record Second full sign-off run), and its figures are in `runs/signoff.csv`.

Closed:
- the specification, interface, review table and integration notes
- the RTL of every unit at full size, frozen, with eight SRAM macros, clock gates and synchronizers behind wrappers
- the testbench (ten runs, all passing) and the bit-exact reference model with its case files
- sign-off's function, logic, placement, routing, grid, power, IR drop, parasitics and LVS checks on the routed block, hold at every corner and every shift-mode check
- the flow from synthesis to GDS and the hand-off views, with the keep-out, macro placement, pins, the supply grid, scan flip-flops, eight placement-ordered chains and a two-pass repair after routing on sign-off's own extraction
- the four-state Icarus run of the RTL and the scan shift simulation through every chain of the routed netlist of run I

Open:
- setup at the slow corner (-0.858 ns, 121 endpoints), in the FFT twiddle products, the detector's energy sum, SRAM reads into early-clocked gated registers and the bridge's table read mux (run record Second routed pass)
- 371 DRC markers at the SRAMs' side edges, where run I's rows abut the macros; the floorplan now cuts rows 2.4 um from them, which has not been routed yet
- 12 slew and 13 capacitance misses, 8 SRAM output pins over their 64 fF limit, three clock pins at 168 ps of slew, and the input buffers of `scan_in[2]` to `scan_in[6]`, which timing repair removed (the flow now keeps port buffers, not yet routed)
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
Other targets: `make bench` (the testbench runs under Verilator), `make cases` (the reference model and its case files), the flow stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make gds` and `make views`, `make utilization ODB=...` and `make band-density ODB=...`.
`make signoff` rebuilds every stage from a clean checkout to GDS and the views, then runs the whole sign-off, the four-state run and the scan shift through the routed netlist; it takes about three hours, so it runs outside CI.
The routing stage stops before detailed routing while setup at global route is below -0.3 ns or hold below -0.05 ns.
Run I read -1.703 ns there and was routed past the gate, so `make signoff` needs `ROUTE_SETUP_FLOOR=-2.0` until the timing is fixed.
`make eco` runs the repair after routing, in two passes (`ECO_PASSES`).
