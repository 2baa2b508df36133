Release 1.0 runs
================

Release 1.0 is commit c9276d1.
Its block is run N: ``make signoff`` in a clean clone, with no override, at eight threads, from synthesis to sign-off.
Run N's build and the runs on it are below, then the first release attempt at commit e1c0d1d.

Clean build
-----------

The clone was made empty, so every stage ran from committed files, from synthesis on.
It ran from commit 6a7e52d through detailed routing, and then went forward between stages to commits that changed only later stages, each time rebuilding from the first stage whose inputs changed (the Makefile's stamps hash each stage's input files):

* at e421434 (a clock-pin buffer in every repair pass, and no skew buffer in the last), from the repair after routing on,
* at e4c11f7 (pending list emptied), sign-off only, which failed one SRAM output by 0.19 fF (run record Closure pass: useful skew and long nets),
* at 1df7e3e (the margin stage), from the margin stage on, in a copy of the clone's folder,
* at c9276d1 (run N's recorded figures), sign-off and the project's scripts only.

Every stage's inputs therefore equal those of c9276d1, except ``runs/signoff.csv``, which only sign-off's ``record`` check reads.
The stages, with the flow's own figures:

.. code-block:: text

   synthesis       30,280 cells without buffers (38,383 with them), 4,617 flip-flops
   tree            slow clk setup_wns_ns -0.027   setup_tns_ns -0.040
   global route    slow clk setup_wns_ns -0.251   setup_tns_ns -0.761   (gate -0.3, no overflow)
   detailed route  0 violations
   repair passes   3, 1,131 cells added, no clock pin over 190 ps at slow after the second
   margin stage    3 buffers (two SRAM outputs at 64.2 and 63.8 fF, one long net)
                   slow clk setup_wns_ns 0.008   fast clk hold_wns_ns 0.050

Sign-off
--------

The sign-off step of ``make signoff`` at 1df7e3e ended SIGNOFF FAIL with 28 checks passing, and only ``record`` failing, because ``runs/signoff.csv`` still held run M3's figures and run N's wire length is 2.0% longer:

.. code-block:: text

   fail wire_length_um: 2.474e+06, recorded as 2.4249e+06 (within 4.85e+04)
   SIGNOFF FAIL meuse_mcr (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/meuse_mcr.toml -D flow=... --record`` on the same database then passed every check and wrote run N's figures, which commit c9276d1 carries:

.. code-block:: text

   SIGNOFF PASS meuse_mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At c9276d1, ``make signoff`` rebuilt nothing and ran sign-off and the project's scripts:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS meuse_mcr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FOUR-STATE PASS   (checked 8831 clk and 4014 hclk cycles)
   SCAN SHIFT PASS   (scan flip-flops 4617, in chains 4617, shifted 1416 cycles on each clock)

``signoff run signoff/meuse_mcr.toml -D flow=... --release`` on the same database, from the project's working checkout:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS meuse_mcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the clean clone sign-off found no locked limits to compare with, so ``lock`` was not applicable there. The recording and release runs compared them and passed ``lock``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N
   * - setup WNS, func, slow / typical / fast
     - +0.008 / +1.853 / +2.246 ns
   * - hold, func, slow / typical / fast
     - +0.138 / +0.095 / +0.050 ns
   * - setup / hold, shift, slow
     - +34.54 / +0.138 ns
   * - hold, shift, fast
     - +0.050 ns
   * - worst clock-pin slew, typical
     - 118.6 ps
   * - DRC / LVS
     - 0 markers / clean
   * - static IR drop, VDD / VSS
     - 0.13% (1.58 mV) / 0.13% (1.53 mV)
   * - power (workload, typical)
     - 63.2 mW
   * - die area
     - 2,066,569 um2 (1760.64 x 1173.76 um)
   * - utilization (our script, at the floorplan) / ``utilisation_pct``
     - 53.02% / 59.29%
   * - cells without buffers and ties / with them
     - 30,278 / 38,383

Project scripts
---------------

- The scan shift through all eight chains of run N's routed netlist passed in ``make signoff`` at c9276d1 (1,416 cycles on each clock, 4,617 flip-flops in chains).
- The four-state Icarus run passed in the same ``make signoff`` (8,831 ``clk`` and 4,014 ``hclk`` cycles, no unknown value on a control output).
- ``make views`` built every view of run N, and the LEF check passed on its abstract and failed all seven checks on ``tests/cases/abstract_bad.lef``.
- ``.ci/run`` passed from a clean clone of 1df7e3e with an empty HOME in 11 minutes 36 seconds, while two sign-off runs shared the machine. Later commits change only ``runs/`` and documents.

Notes and what was not run
--------------------------

- Sign-off's ``equiv`` check passes with a note that 324 of its 16,150 compare points rest on 20,000 random cycles rather than a proof (``u_det.ii_high`` among them).
- The target check was not run on run N's own floorplan. The floorplan stages are unchanged since run J, whose target check passed, and CI runs the check on every commit's globally placed database.
- The build moved between commits as listed above. No build was made from an empty folder at c9276d1 itself.

First attempt at e1c0d1d
------------------------

Two runs were made for the first release attempt, at commit e1c0d1d: ``make signoff`` from a clean checkout of that commit, with no override, and ``signoff run signoff/meuse_mcr.toml --release`` on the best routed database, run J.

Clean build of e1c0d1d
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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

Project scripts on run J
~~~~~~~~~~~~~~~~~~~~~~~~

- The scan shift through all eight chains of run J's routed netlist passed (``SCAN SHIFT PASS``, 1,416 cycles on each clock).
- The four-state Icarus run passed at commit e1c0d1d (``FOUR-STATE PASS``, 8,831 ``clk`` and 4,014 ``hclk`` cycles, no unknown value).
- The target check passed on run J's globally placed database, and failed on run I's outline as it should.

What was not run at e1c0d1d
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clean build stopped before ``make views``, sign-off and its own scan shift and four-state run, which all come after detailed routing.
- The scan stitch of commit 902e3e4 (a buffer at each scan input) is in the clean build, which passed placement with it, but in no routed database. Its scan shift passed on the globally placed database of that stitch.
