Closure pass: run J
===================

Run J is the frozen RTL of af70030 on the 3:2 die, with the flow of commit 93af772.
It was built by hand, one stage at a time, in build folders of its own, so that each change could be judged at the tree or at global route before the next one.
Every folder below started from the same placement, and the routed run J is the last of them.

Outline
-------

The die is now 1760.64 x 1173.76 um, exactly 3:2, with the core of 307 rows by 3,626 sites unchanged.
The first floorplan put the core 6.65 um up, and the floorplanner moved it to the row grid:

.. code-block:: text

   [ERROR MPL-0034] Cannot place u_pfb.u_history.g_256x48.u_macro at (10.08, 6.65) (606.56, 125.43),
   outside of the core (10.08, 7.56) (1750.56, 1164.24).

So the die margins are 7.56 um (two rows) at the bottom and 5.74 um at the top.
The target check now holds the die's aspect ratio, and it fails on run I's outline and passes on run J's:

.. code-block:: text

   run I  TARGET FAIL die aspect ratio 1.4881, target 1.5000
          keep-out: 300.19 x 301.45 um from the die corner, 0 objects inside
   run J  outline: die 1760.64 x 1173.76 um, aspect ratio 1.5000
          keep-out: 300.19 x 295.86 um from the die corner, 0 objects inside
          TARGET PASS utilization 53.02% at the floorplan, 55.96% placed (53.63% over the whole core), 4617 flip-flops in 8 chains

Placement read -0.642 ns (TNS -4.15 ns) after 662 rebuffer cells were removed, against -0.539 ns in run I.

Global-route wires
------------------

On run I's routed netlist, our global-route estimate read -1.692 ns where the extracted wires of the same netlist read -0.910 ns.
We routed that netlist globally once more and estimated it with the platform's layer R and C scaled by several factors, in one session:

.. list-table::
   :header-rows: 1

   * - Layer R, C factor
     - WNS (ns)
     - TNS (ns)
   * - 1.0, 1.0 (run I's flow)
     - -1.692
     - -209.2
   * - 1.0, 0.8
     - -1.123
     - -60.4
   * - 0.8, 0.8 (now in the flow)
     - -1.085
     - -53.6
   * - 0.8, 0.7
     - -0.802
     - -24.0
   * - extracted routed wires
     - -0.910
     - -37.7

The flow now scales the layer values by 0.8, which keeps about 0.18 ns of pessimism.
Placement estimates use the platform's wire values, which this leaves alone.

The tree
--------

Two changes were judged after the tree, on the same placement:

.. list-table::
   :header-rows: 1

   * - Rebuffer cells removed before the last round
     - WNS (ns)
     - TNS (ns)
   * - all (982)
     - -0.677
     - -11.17
   * - only those behind the first of each chain (736)
     - -0.484
     - -4.85

The flow keeps the second.
Hold repair then stopped on every input port, because the port buffers are now dont_touch:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'rx_data[3]'.

The flag is now lifted for the hold repair only, which inserts but never removes buffers.

Moving SRAM clock pins up the tree to their earliest capture register left a register beside the coefficient macro's pin at 259 ps of clock slew at the typical corner.
A move is now undone where the slow-corner slew on the new net would pass 200 ps, and a register on an inner clock net gets a buffer of its own where its slew passes that.
The coefficient macro stays 60 ps after its earliest capture register, and the other seven arrive before theirs.

Global route
------------

With the tree of the previous section, global route read -1.626 ns before repair, and -1.513 ns after it.
The worst path started at ``drain_point[29]``, behind the FFT drain gate:

.. code-block:: text

   0.201    0.076    0.198    1.202 ^ clkbuf_leaf_14_clk/X (sg13g2_buf_16)
   0.127    0.806    0.839    2.041 ^ u_fft.u_gate_drain_point.u_cell/GCLK (sg13g2_slgcp_1)
   0.128    0.098    0.439    2.480 ^ clkbuf_0_u_fft.drain_point_clk/X (sg13g2_buf_16)

The placement estimate of the same net was 0.029 pF.
The gate sat at (1065, 329), below FFT memory 1, and the root of its branch at (1060, 404), above it, so global routing took the net 300 um east to the memory's end and back:

.. code-block:: text

   u_fft.drain_point_clk
   1065600 324000 1375200 331200 Metal3
   1368000 324000 1375200 410400 Metal4
   1065600 403200 1375200 410400 Metal3

The tree builder's double-spacing rule on 178 clock nets was not the cause: with every rule removed, the net still took 0.137 pF and the worst slack moved only from -1.507 to -1.406 ns.
The flow now places every clock gate at the centre of the branch it drives, and the tree's buffers drive the long wire into the gate.
Removing rebuffer cells after global routing crashed the router, outside and inside an incremental route:

.. code-block:: text

   2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   ...
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

So repair at global route now only sizes, swaps and clones, and builds no chains.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run I WNS (ns)
     - Run J WNS (ns)
     - Run J TNS (ns)
   * - placed
     - -0.539
     - -0.642
     - -4.15
   * - tree, before repair
     - -0.627
     - -0.593
     - -
   * - tree, after repair
     - -0.607
     - -0.344
     - -3.00
   * - global route, before repair
     - -2.870
     - -0.968
     - -
   * - global route, after repair
     - -1.703
     - -0.871
     - -34.51

Run J's global route had no overflow, with Metal2 at 34.8% and Metal3 at 47.1% of their capacity.
It stops at the flow's gate (setup -0.871 ns and hold -0.056 ns, floors -0.30 and -0.05), so run J was routed past it by hand as an experiment.

Product stages
--------------

On run I's placed database we timed the filter's first products and the detector's energy sum with ideal wires and with the placement estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells alone (ns)
     - Placed (ns)
   * - ``u_pfb.history_q`` to ``u_pfb.real_by_low``
     - +1.512
     - +0.126
   * - ``u_pfb.history_q`` to ``u_pfb.imag_by_low``
     - +1.441
     - +0.247
   * - ``u_det.qq_middle`` to ``u_det.energy_scaled``
     - +1.347
     - -0.539
   * - ``u_fft.scale_real`` to ``u_fft.real_by_imag``
     - +1.300
     - +0.099
   * - FFT memory 1 to ``drain_point``
     - +0.711
     - +0.104

The cells alone leave 18 to 21% of the period in each product stage, so the stages were not rebalanced in the RTL.
The wire dominates the detector's energy sum, whose carry chain runs 450 um along the band under FFT memory 1, from x = 1145 to 1590 um.

Routed runs J and K
-------------------

Run J was routed from its global route of -0.871 ns, and run K from the same tree with resistance-aware layer assignment (-0.518 ns).
Both routed with 0 router violations and 0 antenna violations after the antenna rounds.
On their extracted wires both started far worse than at global route, with 66 (K) and 69 (J) pins over the slew limit:

.. code-block:: text

   run J, before repair after routing
   u_fft.scale_real[9]$_DFF_P_/D           2.51    3.69   -1.18 (VIOLATED)
   _63555_/Y                               2.51    3.68   -1.18 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Stage
     - Run J WNS / TNS (ns)
     - Run K WNS / TNS (ns)
   * - global route, after repair
     - -0.871 / -34.5
     - -0.518 / -15.2
   * - routed, extracted
     - -2.089 / -67.1
     - -1.990 / -102.6
   * - repair pass 2, estimate
     - -0.293 / -2.8
     - -0.467 / -
   * - final, extracted
     - -0.504 / -9.15
     - -1.565 / -20.5

The repair after routing fixes most of them, but its repair_design sees no wire load, so 16 stayed in run J.
Run K's worst path is the bridge's table read mux, where a ``sg13g2_nand3_1`` drives 0.220 pF with 2.95 ns of slew, so the same cause cost it 1 ns there.
The slew repair at global route read these nets on the fitted layer values, which read long nets low.
Since commit fbb5d25 it repairs slew and capacitance on the platform's values and timing on the fitted ones, and run L tests that from run K's tree.

Run L (commit fbb5d25, from run K's tree) repaired slew at global route on the platform's values, with 182 buffers where run K had 87.
It left detailed routing with 47 pins over the slew limit instead of 66, but after the two repair passes it ended at -0.688 ns (TNS -14.0 ns) with 16 slew lines still in the flow's report, so it did not improve on run J:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run L WNS / TNS (ns)
   * - global route, after repair
     - -0.518 / -15.0
   * - routed, extracted
     - -1.740 / -88.4
   * - repair pass 2, estimate
     - -0.418 / -4.5
   * - final, extracted
     - -0.688 / -14.0

Its sign-off (``signoff run signoff/meuse_mcr.toml -D flow=build/flow_l``) passed 26 checks and left setup (-0.688 ns, 71 endpoints, TNS -14.02 ns), 15 slew misses, one SRAM output at 69.3 fF and one clock pin at 156 ps open, and failed ``record`` only because its figures differ from run J's.
Its worst slew is ``u_fft.scale_real[13]`` (2.99 ns), driven by an ``sg13g2_o21ai_1`` at y = 888 um above FFT memory 0 into a register at y = 703 um below it.
The memory spans x from 587 to 1371 um, so the net detours round its end, and the placer, which does not see the macro in a net's length, had put the two cells 185 um apart on either side of it.
The detector's energy sum (along FFT memory 1) and the filter's first products have the same cause.
The next fix therefore belongs in placement (keeping each stage's logic on one side of the FFT memories, or registering the signals that must cross them), not in repair.

Run J's first sign-off found the 488 port buffers with no supply (``grid``: 976 supply pins on no net, and ``ir`` could not count their current), because ``global_connect`` passes over dont_touch cells.
The flow now lifts the flag while it connects the supplies, and run J was finished again with that fix.
