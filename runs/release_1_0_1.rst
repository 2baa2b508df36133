Release 1.0.1 runs
==================

Release 1.0.1 adds two hand-off items to the views of Release 1.0 and changes no stage up to GDS.
The abstract gives every signal pin its antenna figures, and ``make views`` writes the scan chains into ``meuse_mcr_scan_chains.txt``, which the scan shift simulation reads.
The testbench gains ``test=restart``.
Release 1.0.1 is commit e6963e7.
Its build, run P, is ``make signoff`` in a clean clone of that commit, in one go, with no override, at eight threads.
Run O below is the build on which the new views were developed.

Release build, run P
--------------------

The clone of e6963e7 started with no build folder, so every stage ran from the committed files, from synthesis to sign-off, and the clone never moved to another commit.
``make signoff`` ended with exit status 0 after 69 minutes 43 seconds.

.. code-block:: text

   global route    slow clk setup_wns_ns -0.251   (gate -0.3, no overflow)
   margin stage    slow clk setup_wns_ns 0.008   fast clk hold_wns_ns 0.050
   LEF CHECK PASS build/flow/views/meuse_mcr.lef: 516 pins (514 with antenna figures), 62 obstruction shapes
   LEF CHECK FAIL tests/cases/abstract_bad.lef: 13 misses in outline, keepout, chip_layer, pin_layer, pin_edge, supply, cover, antenna_value, antenna_missing
   PASS  record       20 of 20 items passed
   SIGNOFF PASS meuse_mcr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FOUR-STATE PASS
   scan_shift: the copy with two flip-flops of chain 0 swapped failed, as it must
   scan_shift: the copy with chain 7 one flip-flop short failed, as it must
   SCAN SHIFT PASS

``lock`` was not applicable in the clone, which has no locked limits beside it.
``signoff run signoff/meuse_mcr.toml -D flow=... -j 8 --release`` on the clone's database, from the project's working checkout, compared them:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS meuse_mcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 10 minutes 43 seconds.

Run P's ``6_final.odb``, ``6_final.def``, ``5_route.odb`` and ``synth.v`` have the same SHA-256 sums as run O's, and so do the netlist, abstract and scan chain views.
The GDS and SPEF views differ from run O's only in their time stamps, which we checked by comparing the GDS with its BGNLIB and BGNSTR dates blanked and the SPEF by ``diff``.
Every figure of the release build therefore equals run O's, and run N's as recorded in ``runs/signoff.csv``.

``.ci/run`` passed in a clean clone of e6963e7 with an empty HOME in 4 minutes 46 seconds, while run P shared the machine.

Run O
-----

Run O is ``make gds`` from an empty build folder at commit 0ea60dd, followed by ``make signoff`` in the same folder once the views scripts had changed, at eight threads.
Every stage up to GDS ran from the committed files of 0ea60dd, whose layout stages are those of Release 1.0 (c9276d1).
``make gds`` took 52 minutes, and ``make signoff`` then rebuilt the views only and ran sign-off and the project's scripts in 25 minutes.

.. code-block:: text

   synthesis       30,280 cells without buffers (38,383 with them)
   tree            slow clk setup_wns_ns 0.014  (after the tree's repair)
   detailed route  0 antenna net and pin violations
   margin stage    slow clk setup_wns_ns 0.008   fast clk hold_wns_ns 0.050
   LEF CHECK PASS build/flow/views/meuse_mcr.lef: 516 pins (514 with antenna figures), 62 obstruction shapes
   LEF CHECK FAIL tests/cases/abstract_bad.lef: 13 misses in outline, keepout, chip_layer, pin_layer, pin_edge, supply, cover, antenna_value, antenna_missing
   SIGNOFF PASS meuse_mcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FOUR-STATE PASS
   chain 0: all 644 flip-flops held the bits of their positions at 12 stops
   scan_shift: the copy with two flip-flops of chain 0 swapped failed, as it must
   scan_shift: the copy with chain 7 one flip-flop short failed, as it must
   SCAN SHIFT PASS

Sign-off's ``record`` check passed its 20 items against ``runs/signoff.csv``, which holds run N's figures.
Every recorded figure of run O equals run N's to the digits recorded, among them setup +0.007838 ns, hold +0.050479 ns, wire length 2.47398e+06 um and power 63.2052 mW.
The layout stages therefore gave the same block from empty as run N did by moving between commits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N
     - Run O
   * - setup WNS, func, slow / typical / fast
     - +0.008 / +1.853 / +2.246 ns
     - +0.008 / +1.853 / +2.246 ns
   * - hold, func, slow / typical / fast
     - +0.138 / +0.095 / +0.050 ns
     - +0.138 / +0.095 / +0.050 ns
   * - hold / removal, shift, fast
     - +0.050 ns / not recorded
     - +0.050 / +0.066 ns
   * - power (workload, typical)
     - 63.2 mW
     - 63.2 mW
   * - cells with buffers and ties
     - 38,383
     - 38,383
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 (mutants 1 and 12 set aside by rule) / 19 of 20

The mutants check draws from the RTL's text, which is unchanged, and took the same mutants.
In run N's recorded run ``u_steer.frame_time`` without its reset (mutant 1) was a survivor, and here the check set it aside by its rule without proof, as its analysis may or may not finish (Meuse-MCR verification, Sign-off function checks).

.. image:: images/routed_run_o.png

The picture is run O's routed and filled block, drawn by ``scripts/layout_image.py`` in ``make finish`` and reduced to half size by KLayout.

The first ``make signoff`` in run O stopped in the views, because ``scripts/pin_map.py`` could not parse the new ``ANTENNA`` statements.
The reader now accepts them, and the second ``make signoff`` is the one above.

What was not run
~~~~~~~~~~~~~~~~

- Run O was not a single ``make signoff`` from an empty folder. Its GDS came from 0ea60dd, and its views and sign-off from the working tree that became the release commit.
- The chip-level antenna check that the new figures serve was not run, because there is no chip here. OpenROAD's ``read_lef`` reads the abstract back without warning and gives the same figures within rounding, and KLayout reads it without error but ignores every ``ANTENNA`` statement.
- The chain file was not read by an ATPG tool, since none is installed.
