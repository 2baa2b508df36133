# Meuse-MCR

Meuse-MCR is the 64-channel polyphase channelizer and SFD sniffer of a Wi-SUN FAN border-router chip.
It splits the 25.6 MS/s receive stream into 64 channels of 400 kS/s on the North American 400 kHz plan, looks for either FAN SFD in every channel, follows 256 neighbors' channel hopping, and steers up to eight detected channels to the demodulator slots with a timestamped start record.
It is one flat hard macro in IHP SG13G2 at 140.8 MHz, with eight single-port SRAM macros and about 31,000 standard cells.

![Routed layout of run X](runs/images/routed_run_x.png)

The picture is the routed and filled block of run X, the candidate of Release 1.1, drawn by `scripts/layout_image.py` and reduced to half size. The clean build of Release 1.1, run Y, gave the same layout.
The northwest corner is the keep-out for the chip's PLL.

Release 1.1 is commit b839620. It lowers the power on the sustained workload from 63.2 to 52.3 mW with the RTL, outline, keep-out, pins and macro placement of Release 1.0.1, and changes only the settings of synthesis, the clock tree, useful skew and repair (run record Release 1.1 runs).
Its build, run Y, is `make signoff` in a clean clone of that commit, in one go with no override. It ended with SIGNOFF PASS (29 checks passing, `lock` not applicable in the clone), the scan shift and the four-state run passing, and `signoff run --release` on the same database passed all 30 checks (run record Release 1.1 runs).
The pending list `signoff/pending` is empty.

## Targets and results

The figures come from sign-off's recorded run on run X, the candidate of Release 1.1, whose figures are in `runs/signoff.csv`, unless the row names another source.
Sign-off times the flat block with its own extraction at every corner and 5% OCV.

| Target | Measured | Source | State |
|---|---|---|---|
| Compute clock 140.8 MHz (7.102 ns), setup uncertainty 210 ps, slow corner | setup WNS +0.055 ns, no failing endpoint | sign-off of run X | met |
| Fabric clock 64 MHz, setup uncertainty 470 ps | +4.169 ns (path group `hclk`, slow corner) | sign-off of run X, timing report | met |
| Hold 50 ps, slow and fast corners | +0.192 ns slow, +0.130 ns typical, +0.085 ns fast | sign-off of run X | met |
| Scan shift at 20 MHz on both clocks, every port 10 ns | setup and recovery +35.68 ns at slow, hold +0.085 ns and removal +0.230 ns at fast | sign-off of run X, timing report | met |
| Port budgets (samples 3.2, time base 3.9, releases 2.8, slots 2.8, AHB 7.8 ns) | `sdc`, `constrained` and `exceptions` pass | sign-off of run X | met |
| Frame period 352 clocks | 352 | sign-off of run X, `test=workload` | met |
| Detect latency at most 8 clocks, always the same | 8, spread 0, and the run passes on the routed netlist | sign-off of run X, `test=workload` | met |
| End-to-end latency one constant | 380 clocks, spread 0 | sign-off of run X, `test=workload` | met |
| Outline 3:2 | die 1760.64 x 1173.76 um (1.5000), 2,066,569 um2 | sign-off of run X | met |
| Starting utilization 53% (cells and macros over the core less the keep-out) | 53.05% at the floorplan (our script), `utilisation_pct` 58.41 once routed | target check in CI, sign-off of run X | met |
| Planned size about 31,000 cells | 30,805 cells without buffers and ties (31,796 with them) | sign-off of run X | met |
| Static IR drop 3% per rail | 0.11% (1.34 mV) on the worse rail, at 52.3 mW | sign-off of run X | met |
| Slew, capacitance and fanout limits, a buffer at every port | no miss | sign-off of run X | met |
| Clock-pin slew at most 150 ps at typical | 122.5 ps worst | sign-off of run X | met |
| DRC clean (IHP, no waiver) | 0 markers | sign-off of run X | met |
| LVS clean | passes | sign-off of run X | met |
| Signals on Metal2 to Metal5, no antenna violation | 0 router and 0 antenna violations | sign-off of run X | met |
| Coverage 90% of lines and branches | 99.7% and 98.4% | sign-off of run X | met |
| Mutants (85% of 30, 70% of 20 in control) | 100% and 95% | sign-off of run X | met |
| Power on the workload at most 53.0 mW (Release 1.1) | 52.33 mW | sign-off of run X | met |
| Clock network power at most 12.0 mW (Release 1.1) | 11.68 mW | sign-off of run X | met |
| Setup at slow and hold at fast at least +0.050 ns (Release 1.1) | +0.055 ns and +0.085 ns | sign-off of run X | met |
| Shift removal at fast no worse than +0.066 ns (Release 1.1) | +0.230 ns | sign-off of run X, timing report | met |
| `clk` skew over all registers at most 0.50 ns at typical (Release 1.1) | 1.027 ns (latest `coef_read_data[10]`, which the skew step delayed) | project's clock report of run X | missed |
| `clk` mean register arrival at most 1.351 ns at typical (Release 1.1) | 1.495 ns | project's clock report of run X | missed |
| At most 150 skew buffers (Release 1.1) | 721 | `make cell-census` on run X | missed |

The last three targets belong to the clock tree and skew plan of Release 1.1 and have no sign-off figure, so they are not in the pending list.
Three tree families and eleven variants (tree study), limits of 150 and 600 skew buffers (runs U and V) and none (run W) were tried; the run record gives each figure and what limits it.

## Release 1.1

Release 1.1 is commit b839620, and `make` now builds its settings (`SETTINGS=1.1`, build folder `build/flow`).
`make SETTINGS=1.0.1` builds with release 1.0.1's settings in `build/flow_1.0.1`; through global placement it gave release 1.0.1's netlist and database byte for byte when we compared them, CI runs the flow checks with both settings, and release 1.0.1 itself is rebuilt from its commit e6963e7 with `make signoff`.

- `make signoff` in a clean clone of b839620 ran every stage from synthesis to the views and sign-off in one go, with no override, in 72 minutes 59 seconds.
- It ended SIGNOFF PASS with 29 checks passing (`lock` is not applicable in a clone without the lock beside it), its scan shift and four-state runs passed, and `signoff run signoff/meuse_mcr.toml --release` on the same database gave SIGNOFF PASS with 30 checks passing. Its routed database and DEF have the same SHA-256 as run X's.

The table compares run P with run X, the candidate whose figures `runs/signoff.csv` holds; run Y gave the same figures.

| Figure | Release 1.0.1 (run P) | Release 1.1 (run X) |
|---|---|---|
| Power, workload at typical | 63.21 mW | 52.33 mW |
| Clock / sequential / combinational / macro | 22.84 / 17.07 / 8.66 / 14.64 mW | 11.68 / 16.53 / 9.47 / 14.65 mW |
| Internal / switching / leakage | 49.21 / 13.98 / 0.012 mW | 39.95 / 12.38 / 0.011 mW |
| Tree buffers | 1,391 `buf_16`, 2 `buf_4` | 326 `buf_2`, 21 `buf_4`, 1,046 `buf_8` |
| Skew buffers (`buf_2`) | 1,301 | 721 |
| Hold cells | 1,567 | 1,871, and 7 delay cells at the root of `hclk` |
| `clk` arrival at typical, min / mean / max | 1.132 / 1.351 / 2.273 ns | 1.239 / 1.495 / 2.265 ns |
| `clk` skew at typical, worst clock-pin slew | 1.141 ns, 118.6 ps | 1.027 ns, 122.5 ps |
| Setup, func: slow / typical / fast | +0.008 / +1.853 / +2.246 ns | +0.055 / +1.940 / +2.308 ns |
| Hold, func: slow / typical / fast | +0.138 / +0.095 / +0.050 ns | +0.192 / +0.130 / +0.085 ns |
| Shift at fast: hold / removal | +0.050 / +0.066 ns | +0.085 / +0.230 ns |
| Cells without buffers and ties / with them (synthesis) | 30,278 / 38,383 | 30,805 / 31,796 |
| Cell area (sign-off) | 754,945 um2 | 737,189 um2 |
| Wire length | 2,473,977 um | 2,469,708 um |

What paid and what did not:
- The tree's buffers sized for their loads (`buf_2` leaves, `buf_8` inside) took the clock network from 22.84 to 11.68 mW, and fewer skew buffers helped.
- A delay target that reaches ABC changed no mapping, because the unbuffered high-fanout nets put it out of reach, and it dropped the wire-load sizing.
- Sklansky adders removed the products' final adders from the worst placed paths; Kogge-Stone did better but raised the starting utilization to 53.53%.
- Power recovery by sizing (`repair_timing -recover_power`) saved about 0.4 mW of estimated power after the tree and 0.3 mW at placement, cost setup margin and turned reset buffers into delay cells, so it is not used.
- With at most 150 skew buffers setup ended at -0.796 ns (run U), and with 600 at -0.162 ns (run V).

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
- every sign-off check on run X, the candidate of Release 1.1, and on run Y, the clean `make signoff` of Release 1.1
- the flow from synthesis to GDS and the hand-off views, with the keep-out, macro placement, pins, the supply grid, scan flip-flops, eight placement-ordered chains, useful skew after the datapath repair at the tree, at global route and after routing, three repair passes after routing on sign-off's own extraction, and a last stage for nets near their limits and for the balance of the test clocks
- the four-state Icarus run of the RTL and the scan shift simulation through every chain of the routed netlist, which checks every flip-flop's position against the chain file of the views
- antenna figures on every signal pin of the abstract, and the scan chain file with the test protocol in the integration notes
- review findings C1 to C11 (Meuse-MCR design review), with C2 partly met as below

Open or noted:
- two mutants (`u_steer.frame_time` without its reset, `u_fft.point_active` stuck at 1) change no port behaviour that the documents define, by our reading and our runs, and stay listed without a proof (Meuse-MCR verification)
- after routing, four SRAM clock pins arrive 0.27 to 0.69 ns after their earliest capture register at the slow corner (FFT memories 0 and 1, the coefficient and the filter history), against the clock plan, while every read path meets setup and hold; the move up the tree stops where the next net's slew would pass 200 ps (specification, Clock plan)
- 721 skew buffers clock registers that miss setup late on purpose, so the tree's skew (1.027 ns at typical, 1.695 ns at slow) is not a balance figure, and Release 1.1's targets of 0.50 ns of skew, 1.351 ns of mean arrival and 150 skew buffers are missed (run record Release 1.1 runs)
- hold cells rose from 1,567 to 1,871, mostly from the margin stage's hold margin of 0.085 ns
- the capture cycle of scan (scan enable low, scan mode high) has no constrained mode; 38 paths from `hclk` to `clk` would have missed hold there in Release 1.0.1 if both test clocks pulse on one edge, and with `hclk` delayed to `clk`'s arrival in Release 1.1 this has not been checked again (integration notes)
- hold at the fast corner has +0.085 ns, which is what the block leaves for the chip's own clock skew at its ports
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

`make ci` runs `signoff run signoff/meuse_mcr.toml --only lock,design,bench,coverage,mutants`, the four-state run, then, with each of the two flow settings in its own build folder, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan target check, `signoff run --early` on the placed database, and the scan shift through every chain.
From a clean checkout with an empty HOME it took 7 minutes 7 seconds on this machine at 7723b9b, which differs from the release commit b839620 only in the route gate that CI does not reach, while the release build shared the machine.
`.ci/run` installs what the command needs and calls it.
Other targets: `make bench` (the testbench runs under Verilator), `make cases` (the reference model and its case files), the flow stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make margin`, `make finish`, `make gds` and `make views`, `make utilization ODB=...`, `make band-density ODB=...`, `make cell-census ODB=...` (cells by kind) and `make clock-report CLOCK_ODB=...`.
Every flow target takes `SETTINGS=1.0.1` to build with release 1.0.1's settings.
`make signoff` rebuilds every stage from a clean checkout to GDS and the views, then runs the whole sign-off, the four-state run and the scan shift through the routed netlist.
It took 72 minutes 59 seconds for the clean build of Release 1.1 (run Y) on this machine, so it runs outside CI.
The routing stage stops before detailed routing while setup at global route is below -0.5 ns (-0.3 ns with `SETTINGS=1.0.1`) or hold below -0.05 ns.
`make eco` runs the repair after routing in three passes (`ECO_PASSES`), and `make margin` buffers the nets that are still within a tenth of their load or slew limit.
