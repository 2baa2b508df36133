Runs
====

Every flow run of the full block, with its stage reached and its main figures.
WNS and TNS are setup slack on ``clk`` at the slow corner with OCV and uncertainty, and area is the placed standard-cell area with repair buffers.
Hold, overflow and DRC count are given once a run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - A
     - first complete RTL
     - placed
     - -2.951
     - -228.6
     - not run
     - not run
     - not run
     - not recorded
     - First placed runs
   * - B
     - before 8e4bba2
     - placed
     - -1.586
     - -79.5
     - not run
     - not run
     - not run
     - 1,085,444 (cells and macros)
     - First placed runs
   * - C
     - 8e4bba2
     - placed
     - -1.107
     - -49.0
     - not run
     - not run
     - not run
     - not recorded
     - First placed runs
   * - D
     - during cfa6da1
     - placed
     - -1.193
     - -36.3
     - not run
     - not run
     - not run
     - not recorded
     - First placed runs
   * - E
     - cfa6da1
     - placed
     - -0.947
     - -27.4
     - not run
     - not run
     - not run
     - not recorded
     - First placed runs
   * - F
     - 5306916, flow 30b2531
     - placed
     - -0.294
     - -1.36
     - not run
     - not run
     - not run
     - 640,695
     - Placement closure
   * - G
     - 5306916, flow d4598ea
     - routed, filled, GDS
     - -2.389 (extracted)
     - -225.2
     - -0.158 slow, -0.056 fast
     - 0
     - 0 (router), 0 antenna
     - 1,172,715 (cells and macros)
     - First routed run

   * - H
     - af70030, flow 8aa1f84 (FFT memories centred)
     - routed, one repair pass
     - -4.144 (extracted)
     - -114.5
     - 0.074 slow, 0.043 fast
     - 0 (routed again from scratch)
     - 0 (router), 0 antenna
     - 1,192,281 (cells and macros)
     - Second routed pass
   * - I
     - af70030, flow 4df11cf
     - routed, two repair passes, filled, GDS, views
     - -0.858 (extracted)
     - -32.9
     - 0.188 slow, 0.053 fast
     - 0
     - 0 (router), 0 antenna
     - 1,192,270 (cells and macros)
     - Second routed pass
   * - J
     - af70030, flow 93af772 (3:2 die), finished with fbb5d25
     - routed, two repair passes, filled, GDS, views, signed off
     - -0.504 (extracted)
     - -9.15
     - 0.177 slow, 0.052 fast
     - 0
     - 0 (router), 0 antenna, 0 DRC markers
     - 1,184,817 (cells and macros)
     - Closure pass: run J, Sign-off of run J
   * - K
     - af70030, flow d79d210 (run J's tree, resistance-aware layers)
     - routed, two repair passes, filled (no sign-off)
     - -1.565 (extracted)
     - -20.5
     - 0.158 slow, 0.051 fast
     - 0
     - 0 (router), 0 antenna
     - 1,183,059 (cells and macros)
     - Closure pass: run J
   * - L
     - af70030, flow fbb5d25 (run K's tree, slew repair on unfitted wires)
     - routed, two repair passes, filled, GDS, views
     - -0.688 (extracted)
     - -14.0
     - 0.163 slow, 0.051 fast
     - 0
     - 0 (router), 0 antenna
     - not recorded
     - Closure pass: run J
   * - M1
     - af70030, run J's route, repair of commit 93c34c3 (long nets, useful skew)
     - repaired, two passes, filled, GDS, views, signed off
     - -0.131 (sign-off)
     - -0.259
     - 0.042 fast
     - 0
     - 0 (router), 0 antenna
     - 1,188,972 (cells and macros)
     - Closure pass: useful skew and long nets
   * - M2
     - af70030, release placement of e1c0d1d, flow 93c34c3 without the far-register clock buffer
     - global route (gate passed)
     - -0.179
     - -0.656
     - 0.028 fast
     - 0
     - not run
     - 1,180,772 (cells and macros)
     - Closure pass: useful skew and long nets
   * - M3
     - af70030, flow 93c34c3, clean ``make signoff``
     - routed, two repair passes, filled, GDS, views, signed off
     - +0.051 (sign-off)
     - 0
     - 0.045 fast
     - 0
     - 0 DRC markers
     - 1,187,736 (cells and macros)
     - Closure pass: useful skew and long nets
   * - N
     - af70030, flow 6a7e52d to routing, e421434 from the repair after routing, clean ``make signoff``
     - routed, three repair passes, filled, GDS, views, signed off
     - +0.014 (sign-off)
     - 0
     - 0.030 fast
     - 0
     - 0 DRC markers
     - 1,197,472 (cells and macros)
     - Closure pass: useful skew and long nets
   * - N (release)
     - af70030, run N's repair with the margin stage of 1df7e3e, ``make signoff``
     - margin stage, filled, GDS, views, signed off
     - +0.008 (sign-off)
     - 0
     - 0.050 fast
     - 0
     - 0 DRC markers
     - 1,197,547 (cells and macros)
     - Release 1.0 runs
   * - O
     - af70030, flow 0ea60dd from empty to GDS, views and sign-off of the Release 1.0.1 scripts
     - routed, three repair passes, filled, GDS, views, signed off
     - +0.008 (sign-off)
     - 0
     - 0.050 fast
     - 0
     - 0 DRC markers
     - 1,197,547 (cells and macros)
     - Release 1.0.1 runs
   * - P
     - af70030, clean ``make signoff`` of e6963e7 in one go
     - routed, three repair passes, filled, GDS, views, signed off
     - +0.008 (sign-off)
     - 0
     - 0.050 fast
     - 0
     - 0 DRC markers
     - 1,197,547 (cells and macros)
     - Release 1.0.1 runs
   * - Q
     - af70030, 1.1 settings with Kogge-Stone adders, tree T1 and power recovery
     - routed, stopped in the first repair pass after routing
     - -2.220
     - -40.0
     - 0.050 fast
     - 0
     - not run
     - 1,144,976 (cells and macros)
     - Release 1.1 runs
   * - R
     - as Q with tree T11, no recovery, 0.3 ns datapath margin after the tree
     - global route, stopped in detailed routing
     - -0.133 (global route)
     - -0.3
     - -0.046 fast
     - 0
     - not run
     - 1,147,465 (cells and macros)
     - Release 1.1 runs
   * - S
     - R's tree, global route with per-layer fitted capacitance
     - global route, stopped
     - -6.981 (before repair)
     - -1,972
     - not run
     - 0
     - not run
     - 1,136,543 (cells and macros)
     - Release 1.1 runs
   * - T
     - Kogge-Stone with the 0.75 ns repair transition
     - placed, stopped in the tree stage (starting utilization 53.53%)
     - +0.072
     - 0
     - not run
     - not run
     - not run
     - 1,092,284 (cells and macros)
     - Release 1.1 runs
   * - U
     - f279910, ``make views SETTINGS=1.1``, at most 150 skew buffers
     - routed, three repair passes, filled; stopped at the views
     - -0.796
     - -16.5
     - 0.051 fast
     - 0
     - 0 (router)
     - 1,170,570 (cells and macros)
     - Release 1.1 runs
   * - V
     - U's tree, at most 600 skew buffers
     - routed, stopped in the first repair pass after routing
     - -0.162
     - not recorded
     - 0.051 fast
     - 0
     - 0 (router)
     - not recorded
     - Release 1.1 runs
   * - W
     - U's tree, no skew limit, SRAM clock buffers
     - routed, three repair passes, filled, GDS, sign-off
     - +0.052 (sign-off)
     - 0
     - 0.043 fast; shift removal -0.720 slow
     - 0
     - 0 DRC markers
     - 1,175,618 (cells and macros)
     - Release 1.1 runs
   * - X
     - W's repair after routing with the margin and final stages of 7723b9b
     - routed, three repair passes, margin, filled, GDS, views, signed off
     - +0.055 (sign-off)
     - 0
     - 0.085 fast
     - 0
     - 0 DRC markers
     - 1,179,791 (cells and macros)
     - Release 1.1 runs
   * - Y
     - af70030, clean ``make signoff`` of b839620 in one go
     - routed, three repair passes, margin, filled, GDS, views, signed off
     - +0.055 (sign-off)
     - 0
     - 0.085 fast
     - 0
     - 0 DRC markers
     - 1,179,791 (cells and macros)
     - Release 1.1 runs
   * - Z
     - Release 1.2 RTL (revision field), spares, capture mode; stage by stage, margin stage as in 40322f8
     - routed, three repair passes (the third by sizing after RSZ-0074), margin, filled, GDS, views; SIGNOFF OPEN on the two power goals
     - +0.055 (sign-off)
     - 0
     - 0.067 fast
     - 0
     - 0 DRC markers
     - 1,205,143 (cells and macros)
     - Release 1.2 runs
   * - Z1
     - Release 1.2.1 ECO on Z (two revision bits moved)
     - patched, two nets routed with every other wire held, GDS, views; SIGNOFF OPEN on the two power goals, ``frozen`` passing
     - +0.055 (sign-off)
     - 0
     - 0.067 fast
     - 0
     - 0 DRC markers
     - as Z
     - Release 1.2 runs
   * - AA
     - 40322f8, clean ``make signoff`` in one go, Release 1.2 and then 1.2.1
     - routed, filled, GDS, views, sign-off of both; SIGNOFF OPEN on the two power goals, every database equal to Z's and Z1's
     - +0.055 (sign-off)
     - 0
     - 0.067 fast
     - 0
     - 0 DRC markers
     - 1,205,143 (cells and macros)
     - Release 1.2 runs
   * - AB
     - 4ea2c0a, clean ``make signoff`` of Release 1.2, then Release 1.2.1's ECO in the checkout
     - routed, filled, GDS, views; Release 1.2's sign-off (old testbench) SIGNOFF OPEN on the power goals; with the new testbench Release 1.2 and 1.2.1 open on the tracker case too
     - +0.055 (sign-off)
     - 0
     - 0.067 fast
     - 0
     - 0 DRC markers
     - 1,205,143 (cells and macros)
     - Release 1.2.2 runs
   * - AB1
     - Release 1.2.2 ECO on AB's Release 1.2.1 (tick held for a waiting timing access, two spare gates, revision bit 0)
     - patched, nine nets routed up to Metal3 with every other wire held, GDS, views; every check passes but the power goals, ``frozen`` passing
     - +0.055 (sign-off)
     - 0
     - 0.067 fast
     - 0
     - 0 DRC markers
     - as AB
     - Release 1.2.2 runs
   * - AC
     - 9e56cc4, clean ``make signoff`` in one go, Release 1.2, 1.2.1 and 1.2.2
     - routed, filled, GDS, views, sign-off of all three; Release 1.2.2 SIGNOFF OPEN on the power goals alone, every database equal to AB's and AB1's
     - +0.055 (sign-off)
     - 0
     - 0.067 fast
     - 0
     - 0 DRC markers
     - 1,205,143 (cells and macros)
     - Release 1.2.2 runs
The records are First placed runs (runs A to E), Placement closure (run F), First routed run (run G), Setup at global route (why run G lost setup at global route) and Second routed pass (runs H and I).
The sign-off runs on run G are recorded in First full sign-off run, the one on run I in Second full sign-off run, and the one on run J in Sign-off of run J.
Runs J, K and L, and the tree and global-route trials that led to them, are in Closure pass: run J.
Runs M1 to M3 and run N are in Closure pass: useful skew and long nets, and the release run on run N in Release 1.0 runs.
Run O and the build of Release 1.0.1 are in Release 1.0.1 runs, runs Q to W and the build of Release 1.1 in Release 1.1 runs, runs Z and Z1 and the builds of Release 1.2 and 1.2.1 in Release 1.2 runs, and runs AB, AB1 and AC in Release 1.2.2 runs.
