# Meuse-MCR

Meuse-MCR is the 64-channel polyphase channelizer and SFD sniffer of a Wi-SUN FAN border-router chip.
It splits the 25.6 MS/s receive stream into 64 channels of 400 kS/s on the North American 400 kHz plan, looks for either FAN SFD in every channel, follows 256 neighbors' channel hopping, and steers up to eight detected channels to the demodulator slots with a timestamped start record.
It is one flat hard macro in IHP SG13G2 at 140.8 MHz, with eight single-port SRAM macros and about 31,000 standard cells.

![Routed layout of run J](runs/images/routed_run_j.png)

The picture is the routed and filled block of run J, drawn by `scripts/layout_image.py` and reduced to half size.
The northwest corner is the keep-out for the chip's PLL.

The block is **not signed off**.
Its best routed database, run J, ends SIGNOFF OPEN with 26 checks passing, and setup at the slow corner, one clock pin's slew and a few slew and capacitance limits are still missed (run record Sign-off of run J).
Every miss stands in `signoff/pending` with its figure and cause.

## Targets and results

The figures come from sign-off's recorded run on run J (RTL af70030, 3:2 die, flow of commit 93af772 finished with the supply fix of commit fbb5d25), whose figures are in `runs/signoff.csv`, unless the row names another source.
Sign-off times the flat block with its own extraction at every corner and 5% OCV.

| Target (requirements) | Measured | Source | State |
|---|---|---|---|
| Compute clock 140.8 MHz (7.102 ns), setup uncertainty 210 ps, slow corner | setup WNS -0.504 ns, TNS -9.15 ns, 61 of 9,833 endpoints | sign-off of run J | open |
| Fabric clock 64 MHz, setup uncertainty 470 ps | +4.557 ns (path group `hclk`, slow corner) | sign-off of run J, timing report | met |
| Hold 50 ps, slow and fast corners | +0.177 ns slow, +0.101 ns typical, +0.052 ns fast | sign-off of run J | met |
| Scan shift at 20 MHz on both clocks, every port 10 ns | setup +34.25 ns, hold +0.052 ns | sign-off of run J | met |
| Port budgets (samples 3.2, time base 3.9, releases 2.8, slots 2.8, AHB 7.8 ns) | `sdc`, `constrained` and `exceptions` pass | sign-off of run J | met |
| Frame period 352 clocks | 352 | sign-off of run J, `test=workload` | met |
| Detect latency at most 8 clocks, always the same | 8, spread 0, and the run passes on the routed netlist | sign-off of run J, `test=workload` | met |
| End-to-end latency one constant | 380 clocks, spread 0 | sign-off of run J, `test=workload` | met |
| Outline 3:2 | die 1760.64 x 1173.76 um (1.5000), 2,066,569 um2 | sign-off of run J | met |
| Starting utilization 53% (cells and macros over the core less the keep-out) | 53.02% at the floorplan (our script), `utilisation_pct` 58.66 once routed | target check of run J, sign-off of run J | met |
| Planned size about 31,000 cells | 30,278 cells without buffers and ties (38,383 with them) | sign-off of run J | met |
| Static IR drop 3% per rail | 0.13% on VDD (1.53 mV), 0.12% on VSS, at 61.0 mW | sign-off of run J | met |
| Slew, capacitance and fanout limits, a buffer at every port | 13 slew and 3 SRAM-output capacitance misses, `scan_in[4]` without a buffer | sign-off of run J | open |
| Clock-pin slew at most 150 ps at typical | 166 ps on one pin | sign-off of run J | open |
| DRC clean (IHP, no waiver) | 0 markers | sign-off of run J | met |
| LVS clean | passes | sign-off of run J | met |
| Signals on Metal2 to Metal5, no antenna violation | 0 router and 0 antenna violations | sign-off of run J | met |
| Coverage 90% of lines and branches | 99.7% and 98.4% | sign-off of run J | met |
| Mutants (85% of 30, 70% of 20 in control) | 96.7% and 95%, two survivors listed | sign-off of run J | met |

## Release 1.0

Release 1.0 is commit e1c0d1d, and the block it releases is **not signed off** (run record Release 1.0 runs).

- `make signoff` from a clean checkout of e1c0d1d, with no override, stopped at the route gate after 25 minutes: global route read setup -0.517 ns (TNS -14.4 ns) against the floor of -0.3 ns, with hold +0.032 ns and no overflow. It produced no GDS, views or sign-off.
- `signoff run signoff/meuse_mcr.toml --release` on the best routed database, run J, gave SIGNOFF FAIL with 27 checks passing and `slack`, `clocks` and `electrical` failing.
- The hand-off views therefore come from run J's database (`make views` with `FLOW` at run J's folder), and its LEF check passes.

| Figure | Run J |
|---|---|
| Setup, func: slow / typical / fast | -0.504 ns (TNS -9.15 ns, 61 endpoints) / +1.902 ns / +2.285 ns |
| Hold, func: slow / typical / fast | +0.177 / +0.101 / +0.052 ns |
| Shift: setup / hold at slow, hold at fast | +34.25 / +0.177 ns, +0.052 ns |
| DRC / LVS | 0 markers / clean |
| Static IR drop VDD / VSS | 0.13% / 0.12% |
| Power (workload, typical) | 61.0 mW |
| Die area | 2,066,569 um2 (1760.64 x 1173.76 um) |
| Utilization, our script at the floorplan / `utilisation_pct` | 53.02% / 58.66% |
| Cells without buffers and ties / with them | 30,278 / 38,383 |

## RTL freeze

The RTL is frozen at commit af70030.
It synthesizes to 30,280 cells without buffers (552,775 um2), and 53% starting utilization gives the core below.
The die margins make the die exactly 3:2 within the area fixed at RTL freeze (2,083,084 um2), and `flow/floorplan.tcl` states the outline.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 1760.64 | 1173.76 | 2,066,569 |
| Core | 1740.48 | 1160.46 | 2,019,757 |
| Keep-out, from the die's northwest corner | 300.20 | 295.86 | 88,817 |

Later RTL changes each need a reason from a report, a review finding or a failing test, and there has been none since the freeze.

## What is closed and what is open

Closed:
- the specification, interface, review table and integration notes
- the RTL of every unit at full size, frozen, with eight SRAM macros, clock gates and synchronizers behind wrappers
- the testbench (ten runs, all passing, with the least wait states of every bridge access) and the bit-exact reference model with its case files
- sign-off's function, logic, placement, routing, grid, power, IR drop, parasitics, DRC and LVS checks on run J, hold at every corner and every shift-mode check
- the flow from synthesis to GDS and the hand-off views, with the keep-out, macro placement, pins, the supply grid, scan flip-flops, eight placement-ordered chains and a two-pass repair after routing on sign-off's own extraction
- the four-state Icarus run of the RTL and the scan shift simulation through every chain of the routed netlist

Open (review findings C1 to C11 in the Meuse-MCR design review):
- setup at the slow corner, -0.504 ns on 61 endpoints, in the detector's energy sum, the filter's first products and the drained point into the detector, whose wires cross or run along FFT memory 1 (run record Closure pass: run J)
- 13 slew misses and 3 SRAM outputs over 64 fF, on long routed nets that global-route repair read low; the flow now repairs them on the platform's wire values, which run L tests
- `scan_in[4]` without a port buffer, fixed in the scan stitch of commit 902e3e4, which no routed run has used yet
- one clock pin at 166 ps at the typical corner
- the route gate: global route reads -0.518 ns at best (run K), short of the committed floor of -0.3 ns, so `make signoff` stops before detailed routing, and runs J, K and L were routed past it by hand
- after routing, four SRAM clock pins arrive after their earliest capture register (specification, Clock plan)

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
From a clean checkout with an empty HOME it took 8 minutes 20 seconds on this machine at commit 24a007e.
`.ci/run` installs what the command needs and calls it.
Other targets: `make bench` (the testbench runs under Verilator), `make cases` (the reference model and its case files), the flow stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make gds` and `make views`, `make utilization ODB=...` and `make band-density ODB=...`.
`make signoff` rebuilds every stage from a clean checkout to GDS and the views, then runs the whole sign-off, the four-state run and the scan shift through the routed netlist; it takes about three hours, so it runs outside CI.
The routing stage stops before detailed routing while setup at global route is below -0.3 ns or hold below -0.05 ns.
The best global route so far reads -0.518 ns, so `make signoff` from a clean checkout stops there (Release 1.0 below), and runs J, K and L were routed by hand past the gate.
`make eco` runs the repair after routing, in two passes (`ECO_PASSES`).
