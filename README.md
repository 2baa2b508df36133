# Meuse-MCR

Meuse-MCR is the 64-channel polyphase channelizer and SFD sniffer of a Wi-SUN FAN border-router chip.
It splits the 25.6 MS/s receive stream into 64 channels of 400 kS/s on the North American 400 kHz plan, looks for either FAN SFD in every channel, follows 256 neighbors' channel hopping, and steers up to eight detected channels to the demodulator slots with a timestamped start record.
It is one flat hard macro in IHP SG13G2 at 140.8 MHz, with eight single-port SRAM macros and about 31,000 standard cells.

![Routed layout of run N](runs/images/routed_run_n.png)

The picture is the routed and filled block of run N, the clean build of Release 1.0, drawn by `scripts/layout_image.py` and reduced to half size. The build of Release 1.0.1 gave the same layout.
The northwest corner is the keep-out for the chip's PLL.

The block is signed off. Release 1.0.1 is commit e6963e7, and its build, run P, is `make signoff` in a clean clone of that commit, in one go with no override. It ended with SIGNOFF PASS (29 checks passing), the scan shift and the four-state run passing, and `signoff run --release` on the same database passed all 30 checks (run record Release 1.0.1 runs).
The pending list `signoff/pending` is empty.

## Targets and results

The figures come from sign-off's recorded run on run N (RTL af70030, flow of commit 1df7e3e), whose figures are in `runs/signoff.csv`, unless the row names another source.
Run P, the build of Release 1.0.1, gave the same layout and the same figures.
Sign-off times the flat block with its own extraction at every corner and 5% OCV.

| Target (requirements) | Measured | Source | State |
|---|---|---|---|
| Compute clock 140.8 MHz (7.102 ns), setup uncertainty 210 ps, slow corner | setup WNS +0.008 ns, no failing endpoint | sign-off of run N | met |
| Fabric clock 64 MHz, setup uncertainty 470 ps | +4.457 ns (path group `hclk`, slow corner) | sign-off of run N, timing report | met |
| Hold 50 ps, slow and fast corners | +0.138 ns slow, +0.095 ns typical, +0.050 ns fast | sign-off of run N | met |
| Scan shift at 20 MHz on both clocks, every port 10 ns | setup +36.63 ns, recovery +34.54 ns, hold +0.050 ns | sign-off of run P | met |
| Port budgets (samples 3.2, time base 3.9, releases 2.8, slots 2.8, AHB 7.8 ns) | `sdc`, `constrained` and `exceptions` pass | sign-off of run N | met |
| Frame period 352 clocks | 352 | sign-off of run N, `test=workload` | met |
| Detect latency at most 8 clocks, always the same | 8, spread 0, and the run passes on the routed netlist | sign-off of run N, `test=workload` | met |
| End-to-end latency one constant | 380 clocks, spread 0 | sign-off of run N, `test=workload` | met |
| Outline 3:2 | die 1760.64 x 1173.76 um (1.5000), 2,066,569 um2 | sign-off of run N | met |
| Starting utilization 53% (cells and macros over the core less the keep-out) | 53.02% at the floorplan (our script), `utilisation_pct` 59.29 once routed | target check of run J's placement, sign-off of run N | met |
| Planned size about 31,000 cells | 30,278 cells without buffers and ties (38,383 with them) | sign-off of run N | met |
| Static IR drop 3% per rail | 0.13% (1.58 mV) on VDD, 0.13% (1.53 mV) on VSS, at 63.2 mW | sign-off of run N | met |
| Slew, capacitance and fanout limits, a buffer at every port | no miss | sign-off of run N | met |
| Clock-pin slew at most 150 ps at typical | 118.6 ps worst | sign-off of run N | met |
| DRC clean (IHP, no waiver) | 0 markers | sign-off of run N | met |
| LVS clean | passes | sign-off of run N | met |
| Signals on Metal2 to Metal5, no antenna violation | 0 router and 0 antenna violations | sign-off of run N | met |
| Coverage 90% of lines and branches | 99.7% and 98.4% | sign-off of run N | met |
| Mutants (85% of 30, 70% of 20 in control) | 100% and 95%, one survivor and one mutant set aside by rule, both listed | sign-off of run O | met |

## Release 1.0.1

Release 1.0.1 is commit e6963e7 (run record Release 1.0.1 runs).
It adds antenna figures to every signal pin of the abstract, the scan chain file `meuse_mcr_scan_chains.txt` to the views with a shift simulation that reads it, and `test=restart` to the testbench, and it changes no stage up to GDS.

- `make signoff` in a clean clone of e6963e7 ran every stage from synthesis to the views and sign-off in one go, with no override, in 69 minutes 43 seconds. It ended SIGNOFF PASS with 29 checks passing (`lock` is not applicable in a clone without the lock beside it), and its scan shift and four-state runs passed.
- `signoff run signoff/meuse_mcr.toml --release` on the same database gave SIGNOFF PASS with 30 checks passing.
- The hand-off views come from that build, and the LEF check passes with 514 signal pins carrying antenna figures.

Each figure below equals run N's, the build of Release 1.0 (c9276d1), except the shift removal slack, which run N's record does not give.
Its routed database and DEF have the same checksums as those of run O, a build from empty of the same layout stages, and every figure that `runs/signoff.csv` records from run N came out the same to its last digit.

| Figure | Run P |
|---|---|
| Setup, func: slow / typical / fast | +0.008 / +1.853 / +2.246 ns |
| Hold, func: slow / typical / fast | +0.138 / +0.095 / +0.050 ns |
| Shift at fast: hold / removal | +0.050 / +0.066 ns |
| Worst clock-pin slew, typical | 118.6 ps |
| DRC / LVS | 0 markers / clean |
| Static IR drop VDD / VSS | 0.13% / 0.13% |
| Power (workload, typical) | 63.2 mW |
| Die area | 2,066,569 um2 (1760.64 x 1173.76 um) |
| Utilization, our script at the floorplan / `utilisation_pct` | 53.02% / 59.29% |
| Cells without buffers and ties / with them | 30,278 / 38,383 |

The mutants check, which draws from the unchanged RTL, caught 30 of 30 in run P (two set aside by its rule) against 29 of 30 in run N, and 19 of 20 in control logic in both.

Release 1.0 is commit c9276d1, whose build, run N, went forward between commits during the build (run record Release 1.0 runs).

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
- the testbench (eleven runs, all passing, with the least wait states of every bridge access and restarts at 48 points of the frame) and the bit-exact reference model with its case files
- every sign-off check on run N, from a clean `make signoff` with no override
- the flow from synthesis to GDS and the hand-off views, with the keep-out, macro placement, pins, the supply grid, scan flip-flops, eight placement-ordered chains, useful skew at the tree, at global route and after routing, three repair passes after routing on sign-off's own extraction, and a last stage for nets near their limits
- the four-state Icarus run of the RTL and the scan shift simulation through every chain of the routed netlist, which checks every flip-flop's position against the chain file of the views
- antenna figures on every signal pin of the abstract, and the scan chain file with the test protocol in the integration notes
- review findings C1 to C11 (Meuse-MCR design review), with C2 partly met as below

Open or noted:
- two mutants (`u_steer.frame_time` without its reset, `u_fft.point_active` stuck at 1) change no port behaviour that the documents define, by our reading and our runs, and stay listed without a proof (Meuse-MCR verification)
- after routing, three SRAM clock pins arrive 96 to 228 ps after their earliest capture register, against the clock plan, while every read path meets setup and hold (specification, Clock plan)
- registers that miss setup are clocked up to 1.53 ns late on purpose at the slow corner, so the tree's skew (about 1.8 ns) is not a balance figure (specification, Clock plan)
- the capture cycle of scan (scan enable low, scan mode high) has no constrained mode, and 38 paths from `hclk` to `clk` would miss hold there if both test clocks pulse on one edge (integration notes)
- hold at the fast corner has +0.050 ns, so the block leaves little for the chip's own clock skew at its ports
- the scan chain file is in a plain text form of our own, since the installed tools write no ScanDEF for these chains, and no ATPG tool has read it (run record Release 1.0.1 runs)
- the abstract's antenna figures have been read back only by OpenROAD, because KLayout ignores `ANTENNA` statements, and no chip-level antenna check has used them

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
From a clean checkout with an empty HOME it took 4 minutes 46 seconds on this machine at the release commit e6963e7, while the release build shared the machine.
`.ci/run` installs what the command needs and calls it.
Other targets: `make bench` (the testbench runs under Verilator), `make cases` (the reference model and its case files), the flow stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make margin`, `make finish`, `make gds` and `make views`, `make utilization ODB=...` and `make band-density ODB=...`.
`make signoff` rebuilds every stage from a clean checkout to GDS and the views, then runs the whole sign-off, the four-state run and the scan shift through the routed netlist.
It took 69 minutes 43 seconds for the clean build of Release 1.0.1 (run P) on this machine, so it runs outside CI.
The routing stage stops before detailed routing while setup at global route is below -0.3 ns or hold below -0.05 ns.
`make eco` runs the repair after routing in three passes (`ECO_PASSES`), and `make margin` buffers the nets that are still within a tenth of their load or slew limit.
