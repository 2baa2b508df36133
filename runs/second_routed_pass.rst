Second routed pass
==================

Runs H and I take the frozen RTL (commit af70030) from synthesis to a routed and repaired database, on 8 threads.
They differ only in the floorplan: run H keeps the FFT memories centred, as in run G, and run I moves them east to open a corridor beside the coefficient macro.
Run I is the candidate that went to sign-off (Second full sign-off run).

What changed since run G
------------------------

* RTL (commit af70030): the bridge reads its ``clk`` registers in two clocks through a registered one-hot select, and the coefficient read-back has its own register at the macro pins (review findings L1 and L2).
* Wire estimates (commit 8aa1f84): the platform's layer values are scaled to 1.11 at slow and 0.89 at fast, and the cuts take sign-off's resistances (20 ohm for Via1 to Via4, ten times the platform's).
  Run G's own extraction had read -2.39 ns where sign-off read -3.24 ns.
* Clock tree: a clock buffer net with more than 8 loads is split into groups of 8 (the two tracker map trees had 16).
* Rows within 2.5 um of a macro are cut, for the NW.b1 markers at the coefficient macro's top edge (finding L4).
* Global route repairs setup as well, and keeps the routes of the nets that repair leaves alone (commit ce79604).
* A post-route repair stage (``flow/eco.tcl``, commit ce79604) extracts as sign-off does and repairs slew, capacitance, setup and hold in two passes.
  On run G's routed database our extraction gave sign-off's figures exactly (-3.241 ns setup, -0.137 ns and -0.061 ns hold) and the same capacitance on all 45,541 nets.

Run H: centred memories
-----------------------

The repairs at global route brought setup from -6.76 ns to -1.98 ns, but the incremental router then left overflow round the 530 new buffers:

.. code-block:: text

   [INFO RSZ-0038] Inserted 530 buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

The block was then routed again from scratch.
Those routes were not the ones that repair had sized for, and the routed block read -4.41 ns once extracted, worse than run G.
One repair pass on the routed database only reached -4.14 ns, because nets that run round FFT memory 1 are far longer than the Steiner trees that ``repair_design`` buffers on.

The worst paths showed the cause.
A 399 fF net from an ``xor2_1`` at (418, 329) um into ``u_pfb.imag_by_high[0][31]`` at (481, 484) um had a 5.1 ns slew: its two ends lie 220 um apart, on either side of the 61 um gap between the coefficient macro's east edge (x 427) and FFT memory 1's west edge (x 488).
Every net of the MAC lanes that goes to the FFT band or to the north of the block passes through that gap or round the east end of memory 1.

Run I: a corridor beside the coefficient macro
----------------------------------------------

Run I places both FFT memories four channels (160 um) east of the coefficient macro, at x 587 um.
The incremental router kept every route after repair, and detailed routing ended with 0 violations and 0 antenna violations after three antenna rounds.

.. list-table::
   :header-rows: 1

   * - Stage (setup WNS on ``clk`` at slow, ns)
     - Run H
     - Run I
   * - placed
     - -0.376
     - -0.539
   * - tree, repaired
     - -0.501
     - -0.607
   * - global route, before repair
     - -6.758
     - -2.870
   * - global route, repaired (before routing the changes)
     - -1.978
     - -1.203
   * - global route, final estimate
     - -3.659 (routed again from scratch)
     - -1.703
   * - routed, extracted
     - -4.406 (TNS -169.2)
     - -0.910 (TNS -37.7)
   * - hold at slow and fast, routed
     - -0.073, -0.154
     - -0.056, -0.067

The placement reads slightly worse for run I, since the memories now stand further from the detector, but the routed result is 3.5 ns better.

Repair after routing (run I)
----------------------------

``flow/eco.tcl`` took two passes on the routed database, each with a detailed route of the changed nets and its antenna rounds, in 53 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - Pass 1, repaired
     - Pass 2, repaired
     - Final (extracted)
   * - Setup WNS ``clk``, slow (ns)
     - -0.910
     - -0.645
     - -0.721
     - -0.858
   * - Setup TNS, slow (ns)
     - -37.7
     - -16.8
     - -19.0
     - -32.9
   * - Hold WNS ``clk``, slow and fast (ns)
     - -0.056, -0.067
     - 0.184, 0.052
     - 0.188, 0.053
     - 0.188, 0.053
   * - Cells added
     -
     - 64 (13 repair buffers, 51 hold buffers), 171 resized
     - 2, 34 resized or moved
     - 10 antenna diodes in the rounds

Hold is met at both corners, and every SRAM input keeps at least 59 ps of hold at fast (``u_det.u_state`` ``A_DIN[50]``).
Setup repair after routing is sizing only: the repair's estimate for a changed net comes from the incremental global route, and buffering against those routes failed, so each pass gains little and the routed result reads 0.1 to 0.2 ns worse than the repair's estimate.
The worst groups left are the FFT's twiddle products (``u_fft.scale_real`` to ``u_fft.real_by_imag``), the detector's energy sum, the SRAM reads into the drained-point and coefficient registers, and the bridge's table read mux.
The SRAM reads lose about 0.6 ns to skew: the drained-point registers sit behind a clock gate and are clocked 0.6 ns before FFT memory 1, whose clock pin hangs on a leaf of the register tree.

Not done in this pass: useful skew on the gated capture clocks of the SRAM reads, and a repair that buffers nets by their routed length.

Trial: removing the rebuffer chains
-----------------------------------

After the sign-off runs we tried, on a scratch copy of run I's repaired database and with a scratch copy of ``flow/eco.tcl`` (not committed), to remove all 1,146 ``rebuffer`` cells before one repair pass.
The repair's estimate improved from -0.858 ns to -0.647 ns and the TNS from -32.9 ns to -9.4 ns, with ``drain_point`` now the worst endpoint.
The detailed route of the 761 changed nets did not converge: it stood at 57 to 61 violations from its fifth to its 46th iteration, mostly shorts on Metal5 over FFT memories 0 and 1, and we stopped it after 26 minutes.

.. code-block:: text

   trial: removing 1146 rebuffer cells
   eco: -1144 cells added, 19 resized or moved, 761 nets to route again
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0195] Start 46th stubborn tiles iteration.

Removing the chains belongs in the tree and global-route stages, as the placement stage already does, where the router is not yet involved.
This trial has no routed result and nothing of it is in the flow.
