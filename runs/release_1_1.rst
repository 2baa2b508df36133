Release 1.1 runs
================

Release 1.1 lowers the block's power on the sustained workload with the RTL frozen at af70030 and the same outline, keep-out, pins and macro placement.
It changes only synthesis, the clock tree, useful skew and repair settings, which ``make SETTINGS=1.1`` selects (Meuse-MCR specification, Flow settings).
This record gives the baseline from release 1.0.1's build, the studies that chose each setting, the builds that failed and why, and the candidate.

Baseline: release 1.0.1
-----------------------

The baseline is run P, the clean build of release 1.0.1 (e6963e7).
Power and slack come from its sign-off, the clock statistics from the project's clock report on its routed database with its extracted SPEF, and the cells from ``make cell-census`` on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P
   * - Power, workload at typical: total
     - 63.21 mW
   * - Clock / sequential / combinational / macro
     - 22.84 / 17.07 / 8.66 / 14.64 mW
   * - Internal / switching / leakage
     - 49.21 / 13.98 / 0.012 mW
   * - Setup, func: slow / typical / fast
     - +0.008 / +1.853 / +2.246 ns
   * - Hold, func: slow / typical / fast
     - +0.138 / +0.095 / +0.050 ns
   * - ``clk`` register arrival at typical: min / mean / max
     - 1.132 / 1.351 / 2.273 ns
   * - ``clk`` skew over all registers at typical, and worst clock-pin slew
     - 1.141 ns, 118.6 ps
   * - Wire length
     - 2,473,977 um
   * - Cell area (sign-off's ``cell_area_um2``)
     - 754,945 um2

The latest register at typical is ``coef_read_data[8]`` (2.273 ns), which the skew step delayed, and the earliest ``drain_point[7]`` (1.132 ns).
At the slow corner the arrivals are 1.777 / 2.122 / 3.647 ns (skew 1.870 ns), and at the fast corner 0.765 / 0.917 / 1.542 ns.

.. list-table::
   :header-rows: 1

   * - Cells of run P, by kind
     - Count
     - Area (um2)
   * - Tree buffers ``sg13g2_buf_16`` / ``sg13g2_buf_4``
     - 1,391 / 2
     - 63,096 / 29
   * - Skew buffers ``sg13g2_buf_2``
     - 1,301
     - 11,803
   * - Hold cells ``sg13g2_dlygate4sd3_1`` / ``sg13g2_buf_4``
     - 1,565 / 2
     - 25,556 / 29
   * - Repair buffers ``buf_1`` / ``buf_2`` / ``buf_4`` / ``buf_8`` / ``buf_16``
     - 5,831 / 614 / 886 / 328 / 11
     - 42,319 / 5,570 / 12,860 / 7,737 / 499
   * - Ties
     - 4,857
     - 35,250
   * - Logic
     - 25,593
     - 254,045
   * - Flip-flops / clock gates / antenna diodes / macros
     - 4,617 / 68 / 132 / 8
     - 293,336 / 2,097 / 719 / 442,602

The census counts a buffer as a tree buffer when its output net is a clock net, and as a skew buffer by its name.
The 11 ``buf_16`` among the repair buffers drive signal nets, mostly the reset distribution.

Synthesis study
---------------

ABC's log in release 1.0.1's synthesis shows the script read from the file, with ``stime -c`` reporting a critical path of 178,185 ps on the Liberty's ``50k`` wire-load model and no delay target, because the script holds no ``{D}``.
At 1.1 the script is passed inline and ABC echoes each command:

.. code-block:: text

   ABC: + map -B 0.9 -D 5587
   ABC: WireLoad = "none"  Gates =  25593 ( 11.7 %)   Cap =  6.9 ff (  0.0 %)   Area =   251922.36 (100.0 %)   Delay = 19826.62 ps  (  0.6 %)
   ABC: + upsize -D 5587
   ABC: + dnsize -D 5587
   ABC: WireLoad = "none"  Gates =  26570 ( 15.0 %)   Cap =  6.8 ff (  2.1 %)   Area =   258356.23 ( 95.0 %)   Delay =  5424.10 ps  (  5.3 %)

The mapping itself came out the same (25,593 gates before buffering), because the unbuffered high-fanout nets put the target out of reach and ``map`` then maps for least delay.
Sizing to the target without wire loads left 985 buffers where 1.0.1 had 8,103, and the floorplan stage removes synthesis buffers in both.
Each variant below was synthesized and placed with the 1.1 script (three threads, placement results equal those at eight).

.. list-table::
   :header-rows: 1

   * - Adder map
     - Cells without buffers
     - Placed setup, slow, ideal clocks
     - Failing endpoints
     - Worst group
   * - Brent-Kung (1.0.1's map), delay target only
     - 30,280
     - -0.798 ns
     - 24
     - ``drain_point`` into ``u_det.qq_high``, then the FFT twiddle product (-0.520 ns)
   * - Han-Carlson
     - 30,807
     - -0.617 ns
     - 14
     - ``drain_point`` into ``u_det.qq_middle``
   * - Sklansky
     - 30,749
     - -0.008 ns
     - 1
     - ``drain_point`` into ``u_det.ii_high``
   * - Kogge-Stone
     - 32,486
     - +0.077 ns
     - 0
     - none
   * - release 1.0.1 (for comparison)
     - 30,280
     - -0.642 ns
     - 18
     - FFT twiddle product (5 endpoints)

Release 1.0.1's worst placed path ran through the Booth product's final adder, 25 cells from 4.2 to 7.2 ns.
Kogge-Stone was taken first, but its starting utilization at the floorplan is 53.53%, and the target check in CI holds it to 53% within half a point, so release 1.1 uses Sklansky (53.05%).
With Sklansky and the 0.75 ns repair transition, placement read +0.004 ns with no failing endpoint (run U, whose placement the candidate and the release build share).

.. list-table::
   :header-rows: 1

   * - Placed, ideal clocks, slow corner
     - Release 1.0.1 (run P)
     - Release 1.1 (run U)
   * - Failing endpoints on ``clk``
     - 18
     - 0
   * - Worst 20 paths on ``clk``: slack
     - -0.642 to +0.031 ns
     - +0.004 to +0.088 ns
   * - Worst 20 paths: cells from launch to capture, range and mean
     - 33 to 49, mean 43.0
     - 5 to 48, mean 37.6
   * - Worst path
     - ``u_fft.twiddle_part[38]`` into ``u_fft.real_by_real[0][63]``, 49 cells
     - ``u_pfb.product1_first`` into ``u_pfb.sum_imag``, the accumulator's reset select and carry

Tree study
----------

Each variant was built on the same placed Kogge-Stone database with the tree stage of 1.1 (four threads).
Clock power is the tree stage's estimate at typical (``report_power`` with placement parasitics); it read 22.7 mW on release 1.0.1's tree, against 22.8 mW from sign-off.
Arrivals are the project's clock report at typical on the tree stage's estimate, which read 0.20 ns above the extracted figures on release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Variant
     - Leaf / branch / segment and root
     - Clock power (mW)
     - Arrival min / mean / max (ns)
     - Skew (ns)
     - Worst slew (ps)
   * - T1
     - ``buf_2`` / ``buf_4`` / ``buf_8``, 300 um
     - 9.8
     - 1.608 / 1.824 / 2.087
     - 0.479
     - 133.7
   * - T2
     - ``buf_4`` / ``buf_8`` / ``buf_16``
     - 14.5
     - 1.440 / 1.654 / 1.893
     - 0.453
     - 77.9
   * - T3
     - T1, 500 um, root ``buf_16``
     - 13.4
     - 1.581 / 1.831 / 2.137
     - 0.556
     - 133.7
   * - T4
     - T1 with a ``buf_16`` at the clock pin
     - 9.9
     - 1.589 / 1.807 / 2.072
     - 0.483
     - 133.7
   * - T5
     - T1, segments and root ``buf_16``
     - 13.6
     - 1.664 / 1.879 / 2.158
     - 0.494
     - 133.7
   * - T6
     - T1 with ``-balance_levels``
     - 9.8
     - 1.608 / 1.824 / 2.087
     - 0.479
     - 133.7
   * - T7
     - T1, clock gates clustered by 4 within 150 um
     - 9.6
     - 1.602 / 1.832 / 2.123
     - 0.520
     - 133.7
   * - T8
     - ``buf_2`` / ``buf_8`` / ``buf_8``, 300 um
     - 10.3
     - 1.514 / 1.723 / 1.971
     - 0.456
     - 133.7
   * - T9
     - T8, root ``buf_16``
     - 14.0
     - 1.526 / 1.750 / 2.031
     - 0.505
     - 133.7
   * - T10
     - ``buf_2`` / ``buf_16`` / ``buf_8``
     - 11.3
     - 1.549 / 1.725 / 1.999
     - 0.449
     - 133.7
   * - T11
     - ``buf_2`` / ``buf_8`` / ``buf_8``, 200 um
     - 10.6
     - 1.503 / 1.693 / 1.961
     - 0.457
     - 133.7

The tree builder takes its wire-segment buffer from the largest buffer in the list and puts the root buffer at the root of every gated branch, so a ``buf_16`` in either place raised clock power by 3 to 4 mW.
T11 is release 1.1's tree.
The mean arrival stays near 1.7 ns in every variant because the tree builder delays the register tree with chains of buffers to match the gated branches, whose longest path runs through the clock gate (``sg13g2_slgcp_1``) and three to five levels below it.
Stronger buffers shortened each level (T2) but cost power, and neither level balancing (T6) nor gate clustering (T7) changed the structure.

Run Q: the first 1.1 build
--------------------------

Run Q built the Kogge-Stone netlist with tree T1 and ran ``repair_timing -recover_power 100`` after the tree, at eight threads.
After the tree it read +0.031 ns with 13 skew buffers, but global routing read -1.071 ns before repair, and the skew step used 137 of the 150 skew buffers there.
Once routed and extracted it read -2.820 ns (TNS -218.9), and the first repair pass after routing, with no skew buffer left, reached only -2.220 ns, so the run was stopped.

.. code-block:: text

   4_cts_timing           slow clk setup_wns_ns 0.031 hold_wns_ns 0.056
   5_1_grt_before_repair  slow clk setup_wns_ns -1.071 hold_wns_ns -0.270
   5_1_grt_timing         slow clk setup_wns_ns -0.252 hold_wns_ns 0.054
   5_2_eco_before_timing  slow clk setup_wns_ns -2.820 hold_wns_ns -0.202
   5_2_eco_repair_timing_1 slow clk setup_wns_ns -2.220 hold_wns_ns 0.051

The worst routed path, ``u_fft.sums_group[1]`` into ``u_fft.output_twiddle_real[5]``, ran through three weak drivers on nets of 215 to 245 fF.
One of them (``_22983_``, an ``xor2_1``) has its pins within 32 by 185 um, but its global route, and so its detailed route, runs 976 um round FFT memory 0, because no vertical layer crosses a macro.
Global routing read that net at 104 fF (with the 0.8 fit) and the extraction at 223 fF.
A least-squares fit of the extracted capacitance of 4,351 routed nets over 50 um against their length on each layer gave 3.1, 2.1, 3.7 and 2.8 fF per 10 um on Metal2 to Metal5 at the slow corner, 1.65, 1.04, 1.98 and 2.93 times the platform's values; release 1.0.1's routed database gave nearly the same (3.3, 2.4, 3.5 and 2.7).
The recovery step had turned buffers of the reset distribution into ``sg13g2_dlygate4sd3_1`` cells, which took 1.1 to 1.6 ns each on the routed reset nets, and it saved 0.4 mW of estimated power after the tree (Power recovery below).

Runs R and S
------------

Run R kept run Q's netlist, took tree T11, repaired the datapath after the tree with a setup margin of 0.3 ns, and repaired the datapath at global route before the skew step.
After the tree it read +0.055 ns with 12 skew buffers, and at global route -0.956 ns before repair and -0.133 ns after it, again with the skew limit reached.
It was stopped in detailed routing once run Q's routed figures were read, since its global route used the same 0.8 fit.

Run S took run R's tree and read global routing with each layer's fitted capacitance (1.72, 1.12, 1.94 and 2.91 times the platform's values).
It read -6.981 ns (TNS -1,972) before repair, far below run Q's extracted -2.820 ns, so the per-layer fit overstates the global route, whose guides run longer than the detailed routes of short nets, and the run was stopped.
Release 1.1 reads global routing with the platform's layer values, without the 0.8 fit.

Run T
-----

Run T placed the Kogge-Stone netlist with the 0.75 ns repair transition.
It was stopped in the tree stage, because the target check read a starting utilization of 53.53% on the same netlist (Synthesis study).

Run U: the settings of commit f279910
-------------------------------------

Run U is ``make views SETTINGS=1.1`` at eight threads on commit f279910: Sklansky adders, tree T11, the datapath repaired after the tree with 0.3 ns of margin, the platform's layer values, the 0.75 ns repair transition and at most 20, 90 and 150 skew buffers after the tree, at global route and after routing.
Its global route stopped at the gate (-1.178 ns against the floor of -0.3 ns), and it was continued with the floor at -1.3 ns to read the routed block.

.. code-block:: text

   3_place_timing           setup_slack_clk_ns 0.004
   4_cts_after_datapath_repair slow clk setup_wns_ns -0.623 hold_wns_ns -1.033
   4_cts_timing             slow clk setup_wns_ns -0.341 hold_wns_ns 0.066
   5_1_grt_before_repair    slow clk setup_wns_ns -1.389 hold_wns_ns -0.583
   5_1_grt_timing           slow clk setup_wns_ns -1.178 hold_wns_ns 0.052
   5_2_eco_before_timing    slow clk setup_wns_ns -0.889 hold_wns_ns -0.400
   5_2_eco_repair_timing_3  slow clk setup_wns_ns -0.490 hold_wns_ns 0.053
   5_3_margin_timing        slow clk setup_wns_ns -0.796 hold_wns_ns 0.053

With the platform's layer values and the tighter transition, the routed block read -0.889 ns before repair against run Q's -2.820 ns, and global routing now reads low rather than high.
The skew limit was reached in the first repair pass after routing, and the repair passes ended at -0.796 ns (TNS -16.5).
Sign-off's power check on run U's final database (``--only power``) read 51.12 mW, with 10.46 mW in the clock network:

.. code-block:: text

   PASS  power        4 of 4 items passed, 78 s
   figures: power_mw=51.122
   clock 10.460  sequential 16.529  combinational 9.478  macro 14.655 mW
   internal 39.045  switching 12.066  leakage 0.011 mW

The routed groups that failed before repair were the filter's accumulators from ``u_pfb.product1_first`` (-0.889 ns), the FFT twiddle outputs from ``u_fft.point_index`` (-0.881 ns) and the SRAM read paths into ``u_fft.memory0_q``, ``coef_read_data``, ``u_pfb.coef_high`` and ``drain_point`` (-0.41 to -0.58 ns).
On the read paths the SRAM clock pin hung on a ``buf_2`` leaf: FFT memory 0's leaf carried 171 fF with 746 ps of slew at its clock pin, and the memory took 5.84 ns from clock to output.

Run V: a limit of 600 skew buffers
----------------------------------

Run V took run U's tree and allowed 100, 350 and 600 skew buffers after the tree, at global route and after routing (six threads).
After the tree it read +0.052 ns with 67 skew buffers, at global route -0.625 ns with 350, and after the first repair pass after routing -0.162 ns with the limit of 600 reached.
It was stopped there.

Run W: no limit on skew buffers
-------------------------------

Run W took run U's tree with the settings of release 1.1 as committed: no limit on skew buffers, a target of 0.1 ns at global route, and each SRAM clock pin behind a ``buf_8`` of its own.
It was built stage by stage at eight threads from run U's tree database.

.. code-block:: text

   4_cts_after_datapath_repair slow clk setup_wns_ns -0.540 hold_wns_ns -1.271
   4_cts_timing             slow clk setup_wns_ns 0.056 hold_wns_ns 0.062   (76 skew buffers)
   5_1_grt_before_repair    slow clk setup_wns_ns -1.453 hold_wns_ns -0.158
   5_1_grt_timing           slow clk setup_wns_ns -0.382 hold_wns_ns 0.079   (543 more)
   5_2_eco_before_timing    slow clk setup_wns_ns -0.294 hold_wns_ns -0.102
   5_2_eco_repair_timing_1  slow clk setup_wns_ns 0.050 hold_wns_ns 0.104   (85 more)
   5_2_eco_timing           slow clk setup_wns_ns 0.059 hold_wns_ns 0.097
   5_3_margin_timing        slow clk setup_wns_ns 0.052 hold_wns_ns 0.134
                            fast clk setup_wns_ns 2.290 hold_wns_ns 0.041

Its sign-off (``--record``) met setup (+0.052 ns at slow) and the power targets (52.25 mW, 11.66 mW in the clock network), and failed two items:

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 92 s
         fail removal/shift/slow_1p08V_125C: -0.72043 ns (at least 0), ahb_hresetn to u_bridge.register_complete$_DFF_PN0_/RESET_B; 8 of 956 endpoints miss, by 5.288 ns in all
         fail removal/shift/fast_1p32V_m40C: -0.2994 ns (at least 0), ahb_hresetn to u_bridge.register_complete$_DFF_PN0_/RESET_B; 8 of 956 endpoints miss, by 2.246 ns in all
   FAIL  goals        8 of 9 items passed, 0 s
         fail hold_slack_func_fast_1p32V_m40C_ns: 0.04266 (at least 0.05)

In ``shift`` the tester drives both clocks from one source, and ``ahb_hresetn`` counts from ``hclk``'s mean arrival (0.737 ns at slow), while the eight bridge registers that it resets there are on ``clk`` at 2.797 ns.
The 1.1 tree puts ``clk`` 1.6 ns after ``hclk`` at the slow corner, against 1.2 ns in release 1.0.1, which passed with +0.066 ns at fast.
The margin stage now puts delay cells at the root of ``hclk``'s tree until its mean register arrival is within 0.3 ns of ``clk``'s at the slow corner, which moves every ``hclk`` path alike, and repairs hold with 15 ps more margin at 1.1.

Run X: the candidate
--------------------

Run X is run W's database after the repair passes, with the margin stage and the final stage of release 1.1 run again at eight threads: seven ``sg13g2_dlygate4sd1_1`` cells at the root of ``hclk``'s tree (mean register arrival 2.277 ns at slow against ``clk``'s 2.426 ns), and hold repaired with a margin of 0.085 ns.
``signoff run signoff/meuse_mcr.toml --record`` on it renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 85 s
   PASS  power        4 of 4 items passed, 267 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.3719e+05 wire_length_um=2.4697e+06 power_mw=52.332 period_ns=7.102 setup_slack_ns=0.0551 hold_slack_ns=0.084987 ...
   SIGNOFF PASS meuse_mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. image:: images/routed_run_x.png

The picture is run X's routed and filled block, drawn by ``scripts/layout_image.py`` and reduced to half size by KLayout.

Skew buffers by register group
------------------------------

The skew step adds a buffer only where a register still misses setup after its stage's datapath repair, and it leaves registers on port paths, SRAM clock pins and clock gates alone.
Run X's 721 skew buffers delay 416 registers in 57 groups; 100 were added after the tree, 498 at global route and 123 after routing (one buffer shared by registers of several groups is split among them).
The groups with 14 or more buffers, and the routed paths of run U that they stand for:

.. list-table::
   :header-rows: 1

   * - Register group
     - Buffers
     - Registers
     - Path that needed them
   * - ``coef_read_data``
     - 62
     - 32
     - coefficient SRAM read, whose clock pin arrives 0.69 ns after its capture registers at slow
   * - ``u_pfb.sum_imag`` / ``u_pfb.sum_real``
     - 58 / 40
     - 14 / 13
     - the accumulators' reset select from ``u_pfb.product1_first`` and their carry (-0.889 ns routed in run U)
   * - ``u_fft.memory0_q``
     - 56
     - 39
     - FFT memory 0 read, whose clock pin arrives 0.66 ns after its capture registers at slow
   * - ``drain_point``
     - 36
     - 12
     - FFT memory 1 read into the drained point
   * - ``u_fft.memory1_data``
     - 27
     - 27
     - the FFT outputs into memory 1's write data
   * - ``u_pfb.coef_high`` / ``u_pfb.coef_low``
     - 22 / 15
     - 10 / 11
     - coefficient SRAM read into the filter's coefficient halves
   * - ``u_fft.imag_by_real``, ``real_by_imag``, ``imag_by_imag``
     - 20, 16, 16
     - 10, 14, 13
     - the twiddle products
   * - ``u_pfb.real_by_high``, ``imag_by_low``, ``real_by_low``
     - 17, 16, 15
     - 9, 9, 7
     - the filter's products
   * - ``u_det.qi_middle``, ``iq_middle``, ``qq_low``
     - 16, 16, 14
     - 5, 5, 4
     - the detector's correlation products from ``drain_point``
   * - ``u_hop.u_hash.b3``
     - 16
     - 6
     - the hash's middle stage
   * - ``u_fft.imag_part``
     - 14
     - 7
     - the FFT's product sums

The census and the groups come from run X's final database (``make cell-census``, and the registers each skew buffer drives).
The paths are those of the groups' worst endpoints in run U's routed timing, which had the same netlist, placement and tree; the path that each single buffer answered was not logged.

Hold cells
----------

Run X holds 1,848 ``sg13g2_dlygate4sd3_1`` and 23 buffers from hold repair, 1,871 in all, against release 1.0.1's 1,565 and 2.
Run W, with the margin stage's hold margin of 0.05 ns, had 1,626; the margin of 0.085 ns added about 245.
The seven ``sg13g2_dlygate4sd1_1`` at the root of ``hclk`` are the test-clock balance, not hold cells, though the census lists every delay cell with the hold cells.

Power recovery
--------------

``repair_timing -recover_power 100`` was tried at two stages and is not used.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells resized
     - Setup at slow, before / after
     - Estimated power saved
     - Side effect
   * - after the tree (run Q)
     - 674
     - +0.051 / +0.031 ns
     - 0.4 mW (33.3 to 32.9 mW combinational, activity 0.1)
     - buffers of the reset distribution became ``sg13g2_dlygate4sd3_1``, 1.1 to 1.6 ns each once routed
   * - at placement (run T's database)
     - 836
     - +0.072 / +0.052 ns
     - 0.3 mW (26.4 to 26.1 mW combinational, activity 0.1)
     - delay cells kept out by ``set_dont_use`` for the trial

The estimates are OpenROAD's ``report_power`` with an input activity of 0.1, which read 22.7 mW of clock power on release 1.0.1's tree against sign-off's 22.8 mW, but whose combinational figures on different netlists do not follow sign-off's.
Combinational power at sign-off is 9.47 mW in run X, so the trials' share of it was at most a few percent and was not worth the setup margin that the next stage needs.

Release build, run Y
--------------------

Release 1.1 is commit b839620.
It differs from the commit of the recorded candidate, 7723b9b, only in the gate to detailed routing, whose setup floor with the 1.1 settings is -0.5 ns.
A clean build of 7723b9b was started and stopped in the tree stage, once we saw that its floor of -0.3 ns would stop it at global route (-0.382 ns), where runs W and X had been given a floor of -2 ns.
Run Y is ``make signoff`` in a clean clone of b839620, in one go, with no override, at eight threads.

The clone started with no build folder and never moved to another commit.
``make signoff`` ended with exit status 0 after 72 minutes 59 seconds.

.. code-block:: text

   LEF CHECK PASS build/flow/views/meuse_mcr.lef: 516 pins (514 with antenna figures), 62 obstruction shapes, keep-out 0 877.905 300.195 1173.76 free
   PASS  slack        42 of 42 items passed, 96 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS meuse_mcr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FOUR-STATE PASS
   scan_shift: the copy with two flip-flops of chain 0 swapped failed, as it must
   scan_shift: the copy with chain 7 one flip-flop short failed, as it must
   SCAN SHIFT PASS

``lock`` was not applicable in the clone, which has no locked limits beside it.
``signoff run signoff/meuse_mcr.toml --release -D flow=... -j 8`` on the clone's database, from the project's working checkout, compared them and ended ``SIGNOFF PASS meuse_mcr: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Every stage's database of run Y, from the synthesized netlist to ``6_final.odb`` and ``6_final.def``, has the same SHA-256 as the corresponding database of runs U, W and X, so run Y is run X's layout and ``record`` passed on run X's figures.
Of the views, the abstract, both Liberty models, the netlist, both SDC files and the scan chain file equal those that ``make views`` wrote on run X; the GDS and the SPEF files differ only in their time stamps (the SPEF by ``diff``).

What was not run
~~~~~~~~~~~~~~~~

- No ATPG tool and no chip-level antenna check read the views, as in Release 1.0.1.
- The hold between the test clocks in a capture cycle was not measured again with ``hclk`` delayed.
- CI ran on 7723b9b (7 minutes 7 seconds, passing), not on b839620, which changes only the route gate that CI does not reach.
