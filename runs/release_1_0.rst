Release 1.0 runs
================

Release 1.0 is commit e1c0d1d.
Two runs were made for it: ``make signoff`` from a clean checkout of that commit, with no override, and ``signoff run signoff/meuse_mcr.toml --release`` on the best routed database, run J.

Clean build
-----------

The checkout was cloned into an empty folder, so every stage ran from the committed files, from synthesis on.
The run stopped at the flow's route gate after 24 minutes and 34 seconds, before detailed routing, so no GDS, views or sign-off came out of it:

.. code-block:: text

   slow clk setup_wns_ns -0.517 hold_wns_ns 0.124
   fast clk setup_wns_ns 2.354 hold_wns_ns 0.032
   setup_tns_ns -14.410
   Error: route.tcl, 84 global route: setup -0.517 ns and hold 0.032 ns, floors -0.30 and -0.05
   make: *** [Makefile:104: build/flow/5_route.odb] Error 1

The stages up to the gate repeat run K's: synthesis gave 30,280 cells without buffers (38,383 with them), 4,617 flip-flops and 68 clock gates, the tree stage -0.344 ns as in runs J, K and L, and global route -0.517 ns against run K's -0.518 ns.
The difference from run K is the scan stitch of commit 902e3e4, which adds a buffer at each scan input.
Global routing ended with no overflow.

Release bars on run J
---------------------

``signoff run signoff/meuse_mcr.toml -D flow=build/flow_jn -j 8 --release`` ran on run J's routed database after a run with ``--record`` had written its figures to ``runs/signoff.csv`` (sign-off will not do both in one run).
The recording run ended SIGNOFF OPEN with 26 checks passing and ``slack``, ``clocks`` and ``electrical`` open.
Under the release bars an open item fails, so the release run ended SIGNOFF FAIL with 27 checks passing, ``record`` among them:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 243 s
           fail slew/func/slow_1p08V_125C: 13 pins over; worst u_fft.scale_real[9]$_DFF_P_/D 3.089 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_fft.u_mem0.g_64x64.u_macro/A_DOUT[43] 105.1 fF (at most 64)
   FAIL  slack        41 of 42 items passed, 248 s
           fail setup/func/slow_1p08V_125C: -0.50404 ns (at least 0), u_det.qq_low[5]$_DFF_P_/Q to u_det.energy_scaled[27]$_DFF_P_/D; 61 of 9833 endpoints miss
   FAIL  clocks       14 of 16 items passed, 558 s
           fail slew/func/typ_1p20V_25C: 166.17 ps (at most 150), u_pfb.product1_first$_DFF_PN0_/CLK; 1 of 4617 pins over
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL meuse_mcr (not signed off): 27 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
   * - setup WNS / TNS, func, slow
     - -0.504 / -9.15 ns (61 endpoints)
   * - setup, func, typical / fast
     - +1.902 / +2.285 ns
   * - hold, func, slow / typical / fast
     - +0.177 / +0.101 / +0.052 ns
   * - setup / hold, shift, slow
     - +34.25 / +0.177 ns
   * - hold, shift, fast
     - +0.052 ns
   * - DRC / LVS
     - 0 markers / clean
   * - static IR drop, VDD / VSS
     - 0.13% (1.53 mV) / 0.12% (1.46 mV)
   * - power (workload, typical)
     - 61.0 mW
   * - die area
     - 2,066,569 um2 (1760.64 x 1173.76 um)
   * - utilization (our script, at the floorplan) / ``utilisation_pct``
     - 53.02% / 58.66%
   * - cells without buffers and ties / with them
     - 30,278 / 38,383

Project scripts
---------------

- The scan shift through all eight chains of run J's routed netlist passed (``SCAN SHIFT PASS``, 1,416 cycles on each clock).
- The four-state Icarus run passed at commit e1c0d1d (``FOUR-STATE PASS``, 8,831 ``clk`` and 4,014 ``hclk`` cycles, no unknown value).
- The target check passed on run J's globally placed database, and failed on run I's outline as it should.

What was not run
----------------

- The clean build stopped before ``make views``, sign-off and its own scan shift and four-state run, which all come after detailed routing.
- The scan stitch of commit 902e3e4 (a buffer at each scan input) is in the clean build, which passed placement with it, but in no routed database. Its scan shift passed on the globally placed database of that stitch.
