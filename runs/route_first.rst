First routed run
================

Run G takes the placement of run F (RTL of commit 5306916, ``build/flow/3_place.odb``, -0.294 ns on ``clk`` with ideal clocks) through the clock tree, routing, fill and stream-out.
The stages are ``make cts``, ``make route``, ``make finish`` and ``make gds`` on 8 threads, with the tree stage of commit dc2a36b, global routing of commit c95f84d, and detailed routing, fill, stream-out and views of commit d4598ea.
Every stage reads the slow (1.08 V, 125 C) and fast (1.32 V, -40 C, SRAMs at -55 C) Liberty in one session, with the kit's SRAM views at both corners, and the SDC is read again once the tree is built.
Setup is judged at the slow corner and hold at both, with 5% OCV and the SDC's uncertainties.
The block is routed with no router or antenna violation, but it fails setup by 2.4 ns and hold by 0.16 ns, because long nets are routed round the SRAMs.
It is a first look at the layout and not a candidate for sign-off.

.. image:: images/routed.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree built
     - After tree repair
     - Global route
     - Global route, repaired
     - Final (extracted)
   * - Setup WNS ``clk``, slow (ns)
     - -0.634
     - -0.493
     - -6.012
     - -2.534
     - -2.389
   * - Setup TNS, slow (ns)
     - -9.48
     - -6.48
     - -466.9
     - -346.3
     - -225.2
   * - Setup WNS ``hclk``, slow (ns)
     - 3.744
     - 3.744
     - 3.167
     - 3.414
     - 3.669
   * - Hold WNS ``clk``, slow (ns)
     - -0.835
     - 0.057
     - -0.889
     - 0.048
     - -0.158
   * - Hold WNS ``clk``, fast (ns)
     - -0.357
     - 0.050
     - -0.984
     - -0.229
     - -0.056
   * - Hold WNS ``hclk``, slow and fast (ns)
     - 0.155, 0.033
     - 0.225, 0.064
     - 0.213, 0.055
     - 0.210, 0.052
     - 0.218, 0.058
   * - Hold TNS (ns)
     - -190.9
     - 0.0
     - -36.2
     - -1.13
     - -0.98
   * - Cell area with macros (um2)
     - 1,143,536
     - 1,163,447
     - 1,163,447
     - 1,172,404
     - 1,172,715

The first two columns use placement parasitics, the next two global-route parasitics, and the last one the parasitics that OpenRCX extracts from the routed database with the platform's rules (one set for both corners).

.. list-table::
   :header-rows: 1

   * - Routing figure
     - Value
   * - Global route overflow
     - 0 (Metal2 36.0%, Metal3 50.7%, Metal4 9.6%, Metal5 20.4% of the derated tracks)
   * - Global route wire length
     - 3,430,785 um
   * - Antenna violations after global route
     - 215 found, 0 after repair (jumpers on 135 nets)
   * - Detailed route violations
     - 0 (15,387 after the first pass, 0 after the fourth)
   * - Antenna violations after detailed route
     - 0, after three rounds of repair (27, 3 and 1 nets, 57 diodes)
   * - Signal vias in the DEF and the GDS
     - 279,987 of five kinds, every one found in the stream
   * - Fill cells
     - 75,287 (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap)

Clock tree
----------

``flow/cts.tcl`` takes the eight SRAM clock pins off ``clk`` before ``clock_tree_synthesis`` and connects each to the nearest register leaf of the tree afterwards, so that the macros are clocked with the registers that drive them.
The leaves are limited to 8 sinks, because Liberty's fanout limit binds the clock nets too.
The tree builder splits ``clk`` into a tree for the 64 clock gates and one for the 1,661 ungated registers, and delays the second with chains of buffers to match.
``flow/clock_report.tcl`` gives the late arrival of the rising edge at every register clock pin, one corner a session.

.. list-table::
   :header-rows: 1

   * - Clock, corner, database
     - Sinks
     - Insertion min, mean, max (ns)
     - Skew (ns)
     - SRAMs from the mean (ns)
   * - ``clk``, slow, tree
     - 4,459
     - 1.981, 2.224, 2.445
     - 0.463
     - -0.079 to 0.002
   * - ``clk``, fast, tree
     - 4,459
     - 1.028, 1.194, 1.343
     - 0.315
     - -0.074 to -0.020
   * - ``clk``, slow, routed
     - 4,459
     - 1.682, 1.938, 2.566
     - 0.884
     - -0.061 to 0.304
   * - ``clk``, fast, routed
     - 4,459
     - 0.776, 0.896, 1.471
     - 0.695
     - -0.048 to 0.219
   * - ``hclk``, slow, tree and routed
     - 110
     - 0.906 and 0.891 mean
     - 0.063 and 0.074
     -
   * - ``hclk``, fast, tree and routed
     - 110
     - 0.400 and 0.395 mean
     - 0.036 and 0.043
     -

The tree figures use placement parasitics and the routed ones the extracted SPEF.
The skew of ``clk`` doubles once routed, because the trees of the gated groups ``u_pfb.coef_data_clk`` and ``u_bridge.gated_copy_clk`` are routed round the macros, and FFT memory 1 is clocked 0.30 ns after the registers' mean for the same reason.

We tried three other settings of the tree builder on the same placement before the run, and judged each by the setup slack after the tree with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Setting
     - Setup WNS ``clk`` (ns)
     - Setup TNS (ns)
   * - Buffers every 100 um, clusters of 60 um at most
     - -0.745
     - -18.4
   * - Buffers every 200 um, clusters unbounded (kept)
     - -0.634
     - -9.48
   * - As kept, with a ``sg13g2_buf_16`` at each clock pin
     - -0.79
     - -21.96
   * - As kept, with ``-no_insertion_delay``
     - -0.92
     - -17.46

The buffer at the clock pin removed the early and late spread of the port's ``sg13g2_buf_4`` driver (0.27 against 0.50 ns), but the delay chains on the register tree grew from three to nine buffers, so it was dropped.
The worst paths after the tree start at ``drain_point``, whose registers sit behind the clock gate ``u_fft.u_gate_drain_point`` and are clocked 0.29 ns later than the ungated ``u_det.ii_high`` registers they feed.

Timing repair after the tree
----------------------------

``flow/cts_repair.tcl`` repairs setup (20% of the failing endpoints), then hold with a margin of 50 ps, then setup again with sizing and pin swaps only.
The first setup round inserted 557 rebuffer cells and took ``clk`` from -0.634 to -0.467 ns.
In a trial on an earlier tree, removing them as the placement stage does gave back the whole gain (-0.563 to -0.898 ns), so the tree stage keeps them, and 479 remain after the last round.
Hold repair inserted 942 cells.

Global route
------------

With the derating of 0.65, 0.5 and 0.15 that suited other IHP blocks, global routing was still overflowing after 25 rounds of rip-up, and we stopped it.
Derating Metal2 and Metal3 by 0.3 and Metal4 and Metal5 by 0.2 routes without overflow in about 2.5 minutes.

Setup fell from -0.49 to -6.01 ns at global route, because nets that cross a macro are routed round it, and the record "Setup at global route" gives the paths.
One more case is a gated clock net of the filter, ``clknet_0_u_pfb.coef_data_clk``, whose pins lie 380 um apart west of FFT memory 1 and whose route runs out to x = 1375 um, with about 0.5 pF and 1.1 ns of wire delay.
Repair of slew and capacitance (170 buffers in 126 nets) brought setup back to -2.53 ns.
``repair_timing -setup`` at this stage moved the worst path from -2.54 to -1.75 ns in eight minutes while repairing 5% of the endpoints, so the stage does no setup repair, and the remedy belongs in the floorplan and placement.
Inside an incremental global route, the same repair stopped with GRT-0229, so the route stage repairs outside it.

Hold repair at global route stopped at -0.229 ns at the fast corner (``u_pfb.coef_data[9]``, scan input), because its capture clock runs through the net above.
The route stage stops before detailed routing below -0.3 ns of setup or -0.05 ns of hold.
This run lowered the floors to -3.0 and -1.0 ns (``ROUTE_SETUP_FLOOR``, ``ROUTE_HOLD_FLOOR``) to give a first layout.

Hold at the SRAM inputs
-----------------------

The SRAMs need 0.85 to 1.0 ns of hold at the slow corner and 0.35 to 0.65 ns at the fast one, and every address, data and enable pin comes straight from a register.
Before repair the worst macro input missed hold by 0.835 ns at the slow corner (``u_fft.u_mem1`` ``A_DIN[52]``), and 785 endpoints missed in all.
Hold repair after the tree inserted 942 cells, most of them at the macro pins, and the table gives the worst hold path into each SRAM.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tree, slow
     - Tree, fast
     - Routed, slow
     - Routed, fast
     - Worst pin, routed
   * - filter history
     - 0.067
     - 0.050
     - 0.166
     - 0.182
     - ``A_DIN[45]``
   * - filter coefficients
     - 0.201
     - 0.121
     - 0.389
     - 0.169
     - ``A_DIN[14]``
   * - FFT memory 0
     - 0.057
     - 0.056
     - -0.126
     - -0.037
     - ``A_DIN[41]``
   * - FFT memory 1
     - 0.213
     - 0.094
     - 0.512
     - 0.150
     - ``A_DIN[57]``
   * - detector history
     - 0.156
     - 0.055
     - -0.000
     - -0.013
     - ``A_DIN[12]``
   * - detector state
     - 0.060
     - 0.080
     - -0.158
     - -0.056
     - ``A_DIN[38]``
   * - tracker MAC
     - 0.081
     - 0.057
     - 0.105
     - 0.020
     - ``A_DIN[35]``
   * - tracker timing
     - 0.066
     - 0.058
     - 0.033
     - -0.008
     - ``A_ADDR[4]``

Slack is in ns.
Of the 530 SRAM input pins that are not tied off, 299 are driven by ``sg13g2_dlygate4sd3_1``, 228 by buffers and 3 still straight by a flip-flop.
The other 1,194 (BIST port, masks and delay controls) are tied.
The misses after routing come from the routed clock, not from missing delay cells: the SRAM clock pins moved by up to 0.3 ns against the registers, and the 50 ps margin of the tree stage and the 30 ps of the route stage did not cover it.
A larger hold margin on the SRAM inputs alone, or a hold repair on the extracted database ahead of fill, would cover it; neither is in the flow yet.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Clock tree and repair (``make cts``)
     - 6 min 41 s
   * - Global route, repair and antennas
     - 6 min 7 s
   * - Detailed route and three antenna rounds
     - 80 min (38 min for the first pass)
   * - Fill, extraction and reports (``make finish``)
     - 2 min 10 s
   * - Stream-out (``make gds``)
     - 17 s
   * - Views (``make views``)
     - 1 min 1 s

Not checked
-----------

- Sign-off was not run on this database.
  The slack above is OpenROAD's, not sign-off's, and the fast corner used the same extracted parasitics as the slow one, not minimum RC.
- The Liberty views and the abstract (``make views``) were written but not read by any other tool.
  The slow and fast views differ as they should (clock to ``slot_valid[0]`` 2.02 against 0.94 ns).
- KLayout DRC and LVS of the GDS were not run.
- The detailed router ran from the global-route database of the run that first reached it, because the option ``-bottom_routing_layer`` of ``detailed_route`` stopped that run.
  The route stage now has a session for each router.
