# Meuse-MCR

Meuse-MCR is the 64-channel polyphase channelizer and SFD sniffer of a Wi-SUN FAN border-router chip.
It splits the 25.6 MS/s receive stream into 64 channels of 400 kS/s on the North American 400 kHz plan, looks for either FAN SFD in every channel, follows 256 neighbors' channel hopping, and steers up to eight detected channels to the demodulator slots with a timestamped start record.
It is one flat hard macro in IHP SG13G2 at 140.8 MHz, with eight single-port SRAM macros and about 31,000 standard cells.

![Routed layout of run AB1](runs/images/routed_run_ab1.png)

The picture is the routed and filled block of run AB1, the candidate of Release 1.2.2, drawn by `scripts/layout_image.py` and reduced to half size.
The northwest corner is the keep-out for the chip's PLL.

Release 1.2 adds to Release 1.1 what a metal fix needs: 66 groups of spare cells within 150 um of every register, a revision field in the low byte of `ID` that metal can change, and a timed scan capture mode. Release 1.2.1 is its first metal-only revision, which raises the metal revision from 1 to 2 by moving two revision bits to the other tie cell of their pairs (run record Release 1.2 runs).
Release 1.2.2 is the second metal-only revision, made on Release 1.2.1's routed database: the tracker no longer takes a tick while a firmware access to the timing table waits (Meuse-MCR design review, finding T1), built from one a21oi and one inverter of a spare group, and `ID` reads 0x4D435203 (run record Release 1.2.2 runs).
The views that go to the chip are Release 1.2.2's, in `build/flow_1.2.2/views`; Release 1.2 is rebuilt by `make` into `build/flow`, and `make signoff` builds all three.
Release 1.2 and 1.2.1 keep their RTL, so the testbench's time-base jump fails on them and stands in `signoff/pending` for both.
The release build of all three, run AC, is `make signoff` in a clean clone of 9e56cc4, in one go with no override: 2 hours 14 minutes 30 seconds for the three releases. Release 1.2 ended SIGNOFF OPEN with 24 checks passing, and Release 1.2.1 with 25, each open only on its pending rows (the power goals and the tracker case) with `record` passing; Release 1.2.2 ended SIGNOFF OPEN with 29 checks passing, open only on `goals` (the power rows), with `frozen` 7 of 7 and `record` 20 of 20. Every database, DEF and netlist of run AC equals those of runs AB and AB1, and the four-state runs and the three scan shifts passed (run record Release 1.2.2 runs).
The release build of Release 1.2 and 1.2.1, run AA, was `make signoff` in a clean clone of 40322f8, in one go with no override: 93 minutes 48 seconds for both releases. Release 1.2 ended SIGNOFF OPEN with 28 checks passing and `goals` open on its two pending rows (`lock` is not applicable in a clone without the lock), Release 1.2.1's configuration did the same with 29 passing, `frozen` and `record` among them, and the four-state run and both scan shifts passed. Every stage database, DEF and netlist of run AA, of Release 1.2.1 too, has the SHA-256 of run Z's and Z1's. `signoff run --release` on run AA's databases gave SIGNOFF FAIL on `goals` alone, 29 checks passing for Release 1.2 and 30 for Release 1.2.1, because a release may not hold the power rows open.

No release is signed off at the project's own power goals, so sign-off ends SIGNOFF OPEN and `--release` does not pass.
The pending list `signoff/pending` holds 19 rows.
Six are sign-off goals that the three releases miss alike: power on the workload 54.14 mW against 53.0 mW, and clock power 13.06 mW against 12.0 mW (run Z), because the post-route repair of Release 1.2 needed 1,159 skew buffers against Release 1.1's 721.
Ten are the time-base jump of `test=tracker`, which Release 1.2 and 1.2.1 fail, with the `gatesim`, `coverage` and `mutants` items that need every run to pass.
Three are the clock-plan targets of Release 1.1 that no run has met, under keys without a colon, with the best figure of run X: `clk` skew at typical 1.027 ns against 0.50 ns, mean arrival 1.495 ns against 1.351 ns, and 721 skew buffers against 150.
Every locked limit is met.

## Targets and results

The figures come from sign-off's recorded run on run AB1, the candidate of Release 1.2.2, unless the row names another source.
Sign-off times the flat block with its own extraction at every corner and 5% OCV.
`runs/signoff.csv` holds the recorded figures of each release: Release 1.2 and 1.2.1 on run AB, which rebuilt run Z's databases, and Release 1.2.2 on run AB1.
Release 1.2 and 1.2.1 give the same figures but for hold at fast (+0.067 ns to four places) and the tracker case, which they fail.

| Target | Measured | Source | State |
|---|---|---|---|
| Compute clock 140.8 MHz (7.102 ns), setup uncertainty 210 ps, slow corner | setup WNS +0.055 ns, no failing endpoint | sign-off of run AB1 | met |
| Fabric clock 64 MHz, setup uncertainty 470 ps | +3.794 ns (path group `hclk`, slow corner) | sign-off of run Z, timing report | met |
| Hold 50 ps, slow and fast corners | +0.179 ns slow, +0.121 ns typical, +0.067 ns fast (+0.0666) | sign-off of run AB1 | met |
| Scan shift at 20 MHz on both clocks, every port 10 ns | setup and recovery +35.97 ns at slow, hold +0.067 ns and removal +0.159 ns at fast | sign-off of run AB1, timing report | met |
| Scan capture at 20 MHz, one clock pulse per capture (project's mode) | setup and recovery +35.97 ns at slow, hold +0.067 ns and removal +0.159 ns at fast | sign-off of run AB1, timing report | met |
| Port budgets (samples 3.2, time base 3.9, releases 2.8, slots 2.8, AHB 7.8 ns) | `sdc`, `constrained` and `exceptions` pass | sign-off of run AB1 | met |
| Frame period 352 clocks | 352 | sign-off of run AB1, `test=workload` | met |
| Detect latency at most 8 clocks, always the same | 8, spread 0, and the run passes on the routed netlist | sign-off of run AB1, `test=workload` | met |
| End-to-end latency one constant | 380 clocks, spread 0 | sign-off of run AB1, `test=workload` | met |
| Outline 3:2 | die 1760.64 x 1173.76 um (1.5000), 2,066,569 um2 | sign-off of run AB1 | met |
| Starting utilization 53% (cells and macros over the core less the keep-out) | 53.08% at the floorplan (our script), `utilisation_pct` 59.67 once routed with the spares | target check in CI, sign-off of run AB1 | met |
| Planned size about 31,000 cells | 30,804 logic cells (31,815 from synthesis, before the 990 spare cells); the resynthesis of Release 1.2.2's patched RTL, which equivalence reads, gives 30,758 and 31,764 | sign-off of run AB | met |
| Static IR drop 3% per rail | 0.11% (1.38 mV) on the worse rail, at 54.1 mW | sign-off of run AB1 | met |
| Slew, capacitance and fanout limits, a buffer at every port | no miss | sign-off of run AB1 | met |
| Clock-pin slew at most 150 ps at typical | 119.0 ps worst | sign-off of run AB1 | met |
| Port registers within 0.5 ns of the mean arrival | 0.562 ns worst over every mode and corner as sign-off records it, with no port register over its limit | sign-off of run AB1, `clocks` | met |
| DRC clean (IHP, no waiver) | 0 markers | sign-off of run AB1 | met |
| LVS clean | passes | sign-off of run AB1 | met |
| Signals on Metal2 to Metal5, no antenna violation | 0 router and 0 antenna violations | sign-off of run AB1 | met |
| Coverage 90% of lines and branches | 99.7% and 98.4% | sign-off of run AB1 | met |
| Mutants (85% of 30, 70% of 20 in control) | 100% and 95% | sign-off of run AB1 | met |
| Spare cells within 150 um of every register, none in the keep-out or a macro channel | 66 groups, farthest register 146.8 um | finish stage's spare check on run Z | met |
| Revision field changeable by metal alone | Release 1.2.1 changed Metal1 to Metal3 and Via1 and Via2 only, `frozen` passes | sign-off of run Z1 | met |
| A timing-table access within 2,368 clocks and the bridge after a tick, also after a jump of the time base (Firmware waits) | Release 1.2.2: 819 `hclk` wait states at most against 1,089; Release 1.2 and 1.2.1 hang after 10,891 | `test=tracker` in sign-off of runs AB1 and AB | met in 1.2.2, pending in 1.2 and 1.2.1 |
| A logic fix made in metal alone (Release 1.2.2) | two spare gates used, Metal1 to Metal5 and Via1 to Via4 changed, base layers and TopVia1 up unchanged, `frozen`, `equiv` and `rtl` pass | sign-off of run AB1 | met |
| Power on the workload at most 53.0 mW (Release 1.1 goal, kept) | 54.14 mW | sign-off of run AB1 | missed, pending |
| Clock network power at most 12.0 mW (Release 1.1 goal, kept) | 13.06 mW | sign-off of run AB1 | missed, pending |
| Setup at slow and hold at fast at least +0.050 ns (Release 1.1 goal, kept) | +0.055 ns and +0.067 ns | sign-off of run AB1 | met |
| Shift removal at fast at least +0.066 ns | +0.159 ns | sign-off of run AB1, timing report | met |
| `clk` skew over all registers at most 0.50 ns at typical (Release 1.1) | 1.190 ns (run X: 1.027 ns) | project's clock report | missed, pending |
| `clk` mean register arrival at most 1.351 ns at typical (Release 1.1) | 1.663 ns (run X: 1.495 ns) | project's clock report | missed, pending |
| At most 150 skew buffers (Release 1.1) | 1,162 (run X: 721) | `make cell-census` | missed, pending |

Sign-off's `port_skew_ns` figure, 0.562 ns, is the largest over the modes and corners with their own limits, and the item of every mode and corner passed.

## Release 1.2, 1.2.1 and 1.2.2

The table compares Release 1.1 (run X), Release 1.2 (run Z), Release 1.2.1 (run Z1, the ECO on run Z's routed database) and Release 1.2.2 (run AB1, the ECO on Release 1.2.1's routed database, rebuilt in run AB).
Power, slack, cells, area and wire come from sign-off, the spares and cell classes from `make cell-census` and the finish stage's spare check, and the masks from the ECO's layer comparison of the two streams.

| Figure | Release 1.1 (run X) | Release 1.2 (run Z) | Release 1.2.1 (run Z1) | Release 1.2.2 (run AB1) |
|---|---|---|---|---|
| Power, workload at typical | 52.33 mW | 54.14 mW | 54.14 mW | 54.14 mW |
| Clock / sequential / combinational / macro | 11.68 / 16.53 / 9.47 / 14.65 mW | 13.05 / 16.59 / 9.85 / 14.65 mW | the same | the same |
| Internal / switching / leakage | 39.95 / 12.38 / 0.011 mW | 41.18 / 12.95 / 0.012 mW | the same | the same |
| Spare cells (of them ties), their power | none | 990 (264), 0.18 uW of leakage | the same cells | the same cells, one a21oi and one inverter in use |
| Revision field, `ID` | constant, 0x4D435201 | eight tie pairs, 0x4D435201 | 0x4D435202 | 0x4D435203 |
| Cells from synthesis / logic cells | 31,796 / 30,805 | 31,815 / 30,804 | the same | the same cells placed |
| Cell area (sign-off) | 737,189 um2 | 762,542 um2 | the same | the same |
| Skew buffers / hold cells | 721 / 1,871, and 7 delay cells at `hclk`'s root | 1,162 / 2,188, and 8 delay cells at `hclk`'s root | the same | the same |
| Setup, func: slow / typical / fast | +0.055 / +1.940 / +2.308 ns | +0.055 / +1.865 / +2.273 ns | the same | the same |
| Hold, func: slow / typical / fast | +0.192 / +0.130 / +0.085 ns | +0.179 / +0.121 / +0.067 ns | the same | +0.179 / +0.121 / +0.067 ns (+0.0666) |
| Shift at fast: hold / removal | +0.085 / +0.230 ns | +0.067 / +0.159 ns | the same | +0.067 / +0.159 ns |
| Capture at fast: hold / removal | not timed | +0.067 / +0.159 ns | the same | +0.067 / +0.159 ns |
| Both test clocks on one edge, hold at fast, `hclk` to `clk` / back | not measured | +0.053 / +0.096 ns (`make capture-hold`) | not measured | not measured |
| `clk` at typical: mean arrival, skew | 1.495 ns, 1.027 ns | 1.663 ns, 1.190 ns | the same | the same |
| Wire length | 2,469,708 um | 2,519,851 um | two nets rerouted | 2,520,367 um, nine nets rerouted |
| `utilisation_pct` | 58.41 | 59.67 | 59.67 | 59.67 |
| Masks changed from the release before | every layer | every layer | Metal1, Via1, Metal2, Via2, Metal3 | Metal1 to Metal5, Via1 to Via4 |

What Release 1.2 cost, and why:
- The sixteen tie cells of the revision field changed ABC's input, and its mapping of the rest of the logic moved a little, so the placement and the tree came out differently.
  The tree gave the gated branch of `drain_point` about 0.6 ns more insertion than in Release 1.1, and setup after routing started from -0.365 ns against -0.294 ns.
- The post-route repair then needed 1,159 skew buffers against 721 (1,162 with the margin stage's), which is the 1.4 mW of extra clock power, and its third pass stopped with RSZ-0074 on a fanout net of `drain_point[19]`; a pass that meets it now repairs by sizing alone.
- The margin stage took the last setup misses on the routed database: skew buffers on eight registers under 0.08 ns, one on three port registers that sign-off read 0.503 ns early at slow, and a `buf_8` beside `drain_point[19]` for its 180 um wire.
- The spare cells cost nothing measurable: their inputs are tied, so sign-off's power report gives them leakage alone.
- Power was not attempted again within this release, so both power goals stay pending with run Z's figures.

### Release 1.2.1

Release 1.2.1 sets the revision field to 0x02 (base-layer revision 0, metal revision 2).
`eco/revision_rtl.patch` and `eco/revision_bench.patch` are applied by `make` to a copy of the RTL and the testbench in `build/eco_1.2.1/src`, which is synthesized there; the project's own RTL and testbench stay as they are, so `make` still rebuilds Release 1.2.
The ECO stage (`flow/eco_revision.tcl`, `make eco-revision`) reads Release 1.2's routed database, moves the reader pins of bits 0 and 1 to the other cell of their pairs by reconnection alone, and routes the two nets that gain a reader in a scratch session from the DEF in which every other net is special, so that no other wire moves; their wiring is then spliced into the patched database.
No cell is added, removed, moved or resized, and the DEF of every other net is the same text as Release 1.2's (48,950 nets compared).
The two nets that lose their reader lose their wires, which Release 1.2 had routed up to Metal3, so the masks that change are Metal1, Via1, Metal2, Via2 and Metal3, while the base layers and every mask from Via3 up are Release 1.2's.
`signoff/meuse_mcr_eco.toml` judges it with the same locked limits, the patched RTL and netlist, and a `[frozen]` table that keeps the base layers, pins and outline of Release 1.2 and freezes Via3 to TopMetal2; it runs with `--out build/signoff/eco_1.2.1`.
Each configuration names its release (`meuse_mcr-1.2`, `meuse_mcr-1.2.1`, `meuse_mcr-1.2.2`), so that each has its own rows in `runs/signoff.csv` and a pending row can name one release.
In run AA the ECO of the clean build gave the same database and DEF as run Z1, with 48,950 of 48,950 held nets unchanged and the same five masks.

### Release 1.2.2

Release 1.2.2 sets the revision field to 0x03 (base-layer revision 0, metal revision 3) and changes one term of the tracker: a tick is not taken while a firmware access to the timing table waits (Meuse-MCR specification, 1 ms tick).
On Release 1.2 and 1.2.1 a jump of the time base left the tracker taking each owed tick right after the write-back before it, so a waiting timing access got no clock until every owed tick was taken; the testbench's 16 ms jump hangs the first timing read after 10,891 wait states against a bound of 1,089.
On Release 1.2.2 all eleven runs pass, and the longest timing wait is 819 `hclk` wait states.

`make eco-revision ECO_RELEASE=1.2.2` applies `eco/tick_rtl.patch` and `eco/tick_bench.patch` after Release 1.2.1's two patches to a copy of the sources in `build/eco_1.2.2/src`, and starts from Release 1.2.1's routed database.
The edits file `eco/tick_take_edits.txt` gives the change in the netlist's own terms:
- `spare_g44_aoi21_0` takes `firmware_pending`, `firmware_timing` and net `_22226_`, the inverse of `tick_take`, and `spare_g44_inv_0` inverts its output; the tick's clock gate and the write-back pointers read the new net.
- The nand4 that issues a firmware access to the timing table reads `firmware_pending` in place of `_22226_`, since the tick can no longer be taken while that access waits, so the time compare leaves the paths into the timing macro's clock gates.
- Revision bit 0 moves to its tie-high cell.

Nine nets are touched, two of them new, and the other 48,947 nets have the DEF text of Release 1.2.1.
With Metal2 as the top layer the held routing left 3 violations, so the touched nets were routed with Metal3 as the top layer.
Their old wiring reached Metal5, so the masks that change are Metal1 to Metal5 and Via1 to Via4, while the base layers are Release 1.2's and TopVia1 to TopMetal2 Release 1.2.1's.
`signoff/meuse_mcr_eco_1.2.2.toml` judges it with the same limits, the patched RTL and its synthesis, and a `[frozen]` table against Release 1.2.1's database.

## Release 1.1

Release 1.1 is commit b839620, whose settings `make` still builds by default (`SETTINGS=1.1`, build folder `build/flow`), and Release 1.2 keeps them.
At Release 1.1, `make SETTINGS=1.0.1` gave release 1.0.1's netlist and database byte for byte through global placement when we compared them; release 1.0.1 itself is rebuilt from its commit e6963e7 with `make signoff`.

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

Later RTL changes each need a reason from a report, a review finding or a failing test. Release 1.2 made the first: the low byte of `ID` comes from the eight tie pairs of the revision field (Meuse-MCR design review, finding Q1), with its value unchanged. Release 1.2.2 made the second, as a patch in `eco/` made in metal: the tick waits for a waiting timing access (finding T1).

## What is closed and what is open

Closed:
- the specification, interface, review table and integration notes
- the RTL of every unit at full size, frozen but for the revision field, with eight SRAM macros, clock gates, synchronizers and revision pairs behind wrappers
- the testbench (eleven runs, all passing, with the least wait states of every bridge access and restarts at 48 points of the frame) and the bit-exact reference model with its case files
- every sign-off check on run AB1, the candidate of Release 1.2.2, except the two power goals below, and on Release 1.2 and 1.2.1 every check but the power goals and those that the time-base jump of `test=tracker` fails (finding T1)
- the flow from synthesis to GDS and the hand-off views, with the keep-out, macro placement, pins, the supply grid, scan flip-flops, eight placement-ordered chains, the revision pairs and 66 spare groups placed after global placement, useful skew after the datapath repair at the tree, at global route and after routing, three repair passes after routing on our extraction, and a margin stage that takes the last setup misses
- the metal-only ECOs of Release 1.2.1 and 1.2.2, with their patches, the edits file that puts spare cells to use, the held routing and a sign-off configuration of each with a `[frozen]` table
- the capture mode in sign-off, and the hold between the test clocks with both on one edge measured on run Z
- the four-state Icarus run of the RTL and the scan shift simulation through every chain of the routed netlist, with the spare flip-flops counted apart
- antenna figures on every signal pin of the abstract, and the scan chain file with the test protocol in the integration notes
- review findings C1 to C11, P1 to P5, Q1 to Q3, E1 to E5 and T1 (Meuse-MCR design review)

Open or noted:
- power on the workload (54.14 mW against 53.0) and clock power (13.06 mW against 12.0) are missed in Release 1.2, 1.2.1 and 1.2.2 and stand in `signoff/pending`, so no release passes `--release`; one build of the base layers was made, and no power recovery was tried again
- Release 1.2 and 1.2.1 fail the time-base jump of `test=tracker` (finding T1), and with it `gatesim`, `coverage` and `mutants`, which need every run to pass; the ten rows stand in `signoff/pending`, and Release 1.2.2 is the revision that passes
- Release 1.1's clock-plan targets stay missed and pending: skew 1.190 ns and mean arrival 1.663 ns at typical in run Z against 0.50 and 1.351 ns, and 1,162 skew buffers against 150 (best: run X's 1.027 ns, 1.495 ns and 721)
- after routing, five SRAM clock pins of run Z arrive 0.14 to 0.68 ns after their earliest capture register at the slow corner (FFT memories 0 and 1, the tracker's timing table, the coefficient and the filter history), against the clock plan, while every read path meets setup and hold (specification, Clock plan)
- hold cells rose to 2,188, and one of them sits on a functional path behind the chain register that feeds `scan_out[2]`, which the margin stage offsets with a skew buffer rather than moving the hold cell
- the margin stage's skew buffers on port registers move them by up to 0.15 ns toward the 0.5 ns window of sign-off, which passes, but the port registers are no longer all at the tree's arrival
- hold at the fast corner has +0.067 ns, which is what the block leaves for the chip's own clock skew at its ports
- the scan chain file is in a plain text form of our own, since the installed tools write no ScanDEF for these chains, and no ATPG tool has read it (run record Release 1.0.1 runs)
- the abstract's antenna figures have been read back only by OpenROAD, because KLayout ignores `ANTENNA` statements, and no chip-level antenna check has used them
- two mutants (`u_steer.frame_time` without its reset, `u_fft.point_active` stuck at 1) change no port behaviour that the documents define, by our reading and our runs, and stay listed without a proof (Meuse-MCR verification)
- Release 1.2.2 used two spare gates of group 44; no ECO has used a spare flip-flop yet, so the way that one is clocked from a leaf (specification, Spare cells) has not been exercised
- Release 1.2.2 reroutes `firmware_timing` to the spare gate about 530 um away on Metal1 to Metal3, which takes 0.29 ns from its worst path (`bridge_read_data[27]`, +0.90 to +0.61 ns at slow on our extraction); every sign-off slack limit is still met
- the integration notes' drop, port arrival, antenna and timing-view figures are run X's and were not measured again on Release 1.2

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

`make ci` runs `signoff run signoff/meuse_mcr.toml --only lock,design,bench,coverage,mutants` (which ends SIGNOFF OPEN on Release 1.2's pending tracker rows), the four-state run, the same function checks of Release 1.2.1 and 1.2.2 on their patched copies of the sources (`make eco-function ECO_RELEASE=...`) and the four-state run of Release 1.2.2's copy, then, with each of the two flow settings in its own build folder, the flow through global placement with its constraint checks in `func`, `shift` and `capture`, its macro and supply checks, the floorplan and scan target check with the spare flip-flops counted apart, `signoff run --early` on the placed database, and the scan shift through every chain; with the 1.1 settings it also runs the target check on a copy of the placed database without one spare flip-flop, which must fail.
From a clean clone of 9e56cc4 with an empty HOME and `FLOW_THREADS=4` it took 12 minutes 40 seconds on this machine while the release build shared it, and printed `ci: 10 passed, 0 failed`.
`.ci/run` installs what the command needs and calls it.
Other targets: `make bench` (the testbench runs under Verilator), `make cases` (the reference model and its case files), the flow stages `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make margin`, `make finish`, `make gds` and `make views`, `make utilization ODB=...`, `make band-density ODB=...`, `make cell-census ODB=...` (cells by kind, spares and revision ties among them), `make clock-report CLOCK_ODB=...`, `make spare-report ODB_SPARES=...`, `make capture-hold CAPTURE_ODB=...`, and for each metal revision, with `ECO_RELEASE=1.2.1` (the default) or `ECO_RELEASE=1.2.2`, `make eco-source`, `make eco-synth`, `make eco-revision`, `make eco-views`, `make eco-function`, `make eco-four-state` and `make eco-signoff`.
Every flow target takes `SETTINGS=1.0.1` to build with release 1.0.1's settings, on the RTL and floorplan of Release 1.2, so it no longer rebuilds release 1.0.1's netlist; release 1.0.1 and 1.1 are rebuilt from their commits e6963e7 and b839620.
`make signoff` rebuilds every stage of Release 1.2 from a clean checkout to GDS and the views, runs the whole sign-off, the four-state run and the scan shift through the routed netlist, and then does the same for Release 1.2.1 from Release 1.2's routed database and for Release 1.2.2 from Release 1.2.1's, with their sign-offs in `build/signoff/eco_1.2.1` and `build/signoff/eco_1.2.2`.
It took 2 hours 14 minutes 30 seconds for the clean build of Release 1.2, 1.2.1 and 1.2.2 (run AC) on this machine, so it runs outside CI.
The routing stage stops before detailed routing while setup at global route is below -0.5 ns (-0.3 ns with `SETTINGS=1.0.1`) or hold below -0.05 ns.
`make eco` runs the repair after routing in three passes (`ECO_PASSES`), and `make margin` buffers the nets that are still within a tenth of their load or slew limit.
