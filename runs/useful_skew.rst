Closure pass: useful skew and long nets
=======================================

Run J's sign-off left 61 endpoints failing setup at the slow corner, 13 pins over the slew limit, three SRAM outputs over 64 fF and one clock pin at 166 ps.
We read the failing registers on run J's extracted database before changing anything.
Almost every one launches paths with 2 to 5 ns to spare and has 0.25 to 0.7 ns of hold at its D pin at the fast corner:

.. code-block:: text

   D setup  register                             Q setup  D hold (fast)
   -0.504   u_det.energy_scaled[27]               4.660    0.502
   -0.481   u_pfb.real_by_low[0][19]              3.127    0.562
   -0.435   u_det.ii_high[19]                     3.534    0.671
   -0.425   u_det.state_write_data[62]            3.461    0.264
   -0.391   u_hop.u_hash.b3[31]                   2.482    0.360
   -0.305   drain_point[26]                       0.008    0.744

So the misses are local to one stage, and the stage after it can give time back.
The exception is ``drain_point``, which sits between the read of FFT memory 1 and the detector's products, with little time on either side.

Fixes
-----

* Useful skew (``useful_skew`` in ``flow/corners.tcl``).
  A register that misses the target at D gets an ``sg13g2_buf_2`` between its leaf net and its clock pin, one a round, while the paths that it launches keep the target plus 0.15 ns and its D pin keeps the hold floor plus 0.1 ns.
  A register held back by its own launched paths first has their capture registers delayed, on the same terms.
  Registers on port paths, the clock gates and the SRAM clock pins are left alone.
  It runs after the tree (target 0.3 ns, six rounds), at global route (0.1 ns, four rounds) and in each repair pass after routing (0.05 ns, six rounds).
* Long nets (``buffer_long_nets``).
  A net over the slew or capacitance limit on its global-routed or extracted wires gets an ``sg13g2_buf_8`` at its driver.
  repair_design buffers on the Steiner tree, which reads a net that runs round a macro far too short, so it had left these nets alone.
* A register on an inner clock net more than 150 um from the net's driver gets a buffer of its own, placed at the register (run J's ``u_pfb.product1_first``, 341 um from its ``buf_16``).
* Three repair passes after routing instead of two.

Runs
----

Run M2 took the release placement of commit e1c0d1d through the tree and global route with the first version of the skew step (commit 93c34c3, without the capture-register rule):

.. code-block:: text

   tree, e1c0d1d        slow clk setup_wns_ns -0.344   setup_tns_ns -3.004
   tree, run M2         slow clk setup_wns_ns -0.027   setup_tns_ns -0.040
   global route, M2     slow clk setup_wns_ns -0.179   setup_tns_ns -0.656   (before repair -0.453)

The tree stage put 427 buffers on 269 registers and the global-route stage 197 on 156.
Clock skew at the typical corner after the tree went from 0.485 to 0.819 ns, all of it deliberate.

Run M1 repaired run J's routed database (before its repair passes) with the same version, to judge the repair after routing on a known layout.
Its first pass buffered 41 long nets and delayed 160 registers:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless noted)
     - Run J
     - Run M1
   * - Setup WNS
     - -0.504 ns
     - -0.131 ns
   * - Setup TNS, failing endpoints
     - -9.15 ns, 61
     - -0.259 ns, 5
   * - Hold WNS (fast)
     - +0.052 ns
     - +0.042 ns
   * - Slew misses
     - 13 (worst 3.089 ns)
     - 0
   * - Capacitance misses
     - 3 SRAM outputs (worst 105.1 fF)
     - 1 fanout buffer at 323 fF (limit 300)
   * - Clock-pin slew (typical)
     - 166 ps
     - 165 ps (run J's tree, no new buffer)

Its worst path was the read of FFT memory 1 into ``drain_point[19]`` (-0.131 ns), whose launched paths had only 0.188 ns, so the skew step could not move it.
A third pass on run M1's result changed nothing (-0.131 ns).
With the capture-register rule added, the skew step alone took run M1's final database from -0.131 to -0.050 ns in one session, which decided commit 6a7e52d.
It delayed 43 registers with 62 buffers, and left a hold miss of 13 ps at the fast corner for hold repair.

Clean build of 93c34c3 (run M3)
-------------------------------

``make signoff`` from a clean clone of commit 93c34c3, with no override, went through every stage for the first time.
Global route read -0.178 ns (TNS -0.621 ns) against the route gate of -0.3 ns, and the two repair passes after routing ended at +0.051 ns on our extraction.
Its sign-off ended SIGNOFF FAIL with 25 checks passing:

.. code-block:: text

   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row meuse_mcr:slack: remove the row
   OPEN  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout26074/X 384.5 fF (at most 300)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 170.17 ps (at most 150), drain_point[12]$_DFF_P_/CLK; 2 of 4617 pins over

Setup and hold were met at every corner in both modes (setup +0.051 ns at slow, hold +0.045 ns at fast), so ``slack`` failed only because its pending row had nothing left to cover.
``record`` failed too, because ``runs/signoff.csv`` still held run J's figures.
We then recorded this run's figures with ``--record`` (``runs/signoff.csv``).

The capacitance miss is a fanout buffer of repair_design that the second pass placed and that was only extracted afterwards, so a third pass was added (commit 6a7e52d).
The two clock pins hang on a skew buffer of the first pass whose leaf also fed a skew buffer of a later round across FFT memory 1, 120 um away:

.. code-block:: text

   Net skew_net_eco1_10325728   wire 72 fF, driver sg13g2_buf_2 at (1274, 407)
    drain_point[12]$_DFF_P_/CLK   (1319, 448)   170 ps at typical
    drain_point[6]$_DFF_P_/CLK    (1274, 448)   170 ps
    skew_eco1_19225818/A          (1247, 289)

Each repair pass now gives a register over 190 ps of extracted clock slew at the slow corner a ``buf_4`` of its own, and the last pass adds no skew buffer, so that every skew leaf is extracted and checked before the layout is final (commit e421434).

Clean build of the release flow (run N)
---------------------------------------

Run N is ``make signoff`` in a clean clone, with no override and eight threads.
It ran from commit 6a7e52d through detailed routing.
We stopped it in its first repair pass after routing, moved the clone to commit e421434, which changes only ``flow/eco.tcl``, and ran ``make signoff`` again, so make rebuilt from the repair after routing on (the Makefile's stamps hash each stage's inputs).
Before its sign-off step the clone moved to e4c11f7, which changes only the pending list and ``runs/``.

.. code-block:: text

   tree            slow clk setup_wns_ns -0.027   setup_tns_ns -0.040
   global route    slow clk setup_wns_ns -0.251   setup_tns_ns -0.761   (gate -0.3)
   repair pass 1   1055 cells added, 1871 nets routed again
   repair pass 2   74 cells added, 113 nets
   repair pass 3   2 cells added, 8 nets, no skew buffer, no clock pin over 190 ps
   after repair    slow clk setup_wns_ns 0.014   fast clk hold_wns_ns 0.050

Its sign-off ended SIGNOFF FAIL with 27 checks passing.
Setup, hold, clock-pin slew (118.6 ps at typical), DRC (0 markers), LVS and IR drop passed, and one SRAM output failed ``electrical`` by 0.19 fF:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fft.u_mem0.g_64x64.u_macro/A_DOUT[45] 64.19 fF (at most 64)
   FAIL  record
           fail wire_length_um: 2.474e+06, recorded as 2.4249e+06 (within 4.85e+04)

Our extraction read that net at 64.1 to 64.2 fF, and OpenSTA in the flow reported no violation on it, so no repair had touched it.
A last stage on the routed database (``flow/eco_margin.tcl``, commit 1df7e3e) now buffers every SRAM output over nine tenths of its load limit at the pin and every net over nine tenths of the slew limit at its driver, then repairs setup by sizing and hold, and routes the changed nets.
On run N's repaired database it buffered ``A_DOUT[45]`` of FFT memory 0 (64.2 fF), ``A_DOUT[51]`` of FFT memory 1 (63.8 fF) and one long net, and ended at +0.008 ns setup and +0.050 ns hold on our extraction.
The ``record`` miss is the wire length of run N against run M3's recorded figures, 2.0% longer, mostly from the skew buffers that the capture-register rule added.

With the margin stage (commit 1df7e3e), run N's recorded sign-off passed every check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS meuse_mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run J
     - Run M3
     - Run N
   * - setup WNS, func, slow
     - -0.504 ns (61 endpoints)
     - +0.051 ns
     - +0.008 ns
   * - hold WNS, func, fast
     - +0.052 ns
     - +0.045 ns
     - +0.050 ns
   * - slew and capacitance misses
     - 13 and 3
     - 0 and 1
     - 0 and 0
   * - worst clock-pin slew, typical
     - 166 ps
     - 170 ps
     - 118.6 ps
   * - clock skew (sign-off's figure)
     - not recorded
     - 1.391 ns
     - 1.781 ns
   * - power
     - 61.0 mW
     - 62.2 mW
     - 63.2 mW

The deliberate skew costs about 2 mW of clock power and 2% of wire length against run J, and leaves little hold margin at the fast corner (+0.050 ns against the 0.05 ns hold repair margin).

Not done, or left as is:

* The three SRAM clock pins that arrive after their earliest capture register are not moved again after routing (specification, Clock plan).
* The skew step's buffer cell and grouping are fixed (``sg13g2_buf_2``, one per leaf net a round); its groups can span a macro, which the repair after routing now catches from the extracted slew rather than avoiding.
* The margin stage repeats the legalization and rerouting steps of the repair after routing in a file of its own.
