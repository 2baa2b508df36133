First full sign-off run
=======================

We ran ``signoff run signoff/meuse_mcr.toml -j 8`` on the routed database of run G (RTL of commit 5306916, flow of commit d4598ea), from a frozen copy of ``synth.v``, ``6_final.odb`` and ``6_final.gds`` (``-D flow=build/signoff_input``).
It took 24.5 minutes on 8 cores.
The verdict was SIGNOFF FAIL, so the block is not signed off.
Every failure is now a row of ``signoff/pending``, and the run repeated with ``--record`` gives ``runs/signoff.csv``.
The block is one flat level, so this flat timing is sign-off's own, and no level of hierarchy is left to time.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures and cause
   * - lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions, goals
     - pass
     - lines 99.7%, branches 98.3%; mutants 93.3% of 30 and 95% of 20 in control; 30,183 of 62,000 planned cells
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - ``rtl`` rests on 20,000 random cycles for 331 of 16,009 compare points, in the detector's partial products
   * - placement, macros, grid, routing, antenna, corners
     - pass
     - 0 router violations, 0 antenna violations, ``utilisation_pct`` 58.06 after repair and the tree
   * - power, ir
     - pass
     - 61.3 mW on the workload at 7.102 ns (clock 20.4 mW, SRAMs 14.7 mW); static drop 0.15% (1.8 mV)
   * - lvs
     - pass
     - the kit's SRAMs are black boxes
   * - drc
     - open
     - 132 markers of NW.b1 along the top edge of the coefficient SRAM (y 535.5 um), where rows abut the macro; the extra rules were left out, as at a release, and density was not checked
   * - parasitics
     - open
     - one loaded net (``net19105``) without parasitics at every corner
   * - slack
     - open
     - see below
   * - clocks
     - open
     - 356 ps of clock-pin slew at typical on the gated tree of ``u_bridge.copy_address``; skew 0.93 ns, port skew 0.47 ns
   * - electrical
     - open
     - 108 pins over the 2.507 ns slew limit at slow (worst 4.60 ns), 80 over 300 fF (worst 557 fF), two clock buffers with a fanout of 16
   * - record
     - open
     - ``runs/signoff.csv`` did not exist yet

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow (1.08 V, 125 C)
     - -3.241
     - -0.137
   * - func, typical (1.20 V, 25 C)
     - 0.899
     - -0.079
   * - func, fast (1.32 V, -40 C)
     - 1.852
     - -0.061
   * - shift, slow
     - -9.720
     - -0.137

The worst func setup path is ``table_index[0]`` to ``bridge_read_data[14]``: the table index leaves the bridge, crosses the block to the unit that owns the table, and its read data comes back in the same clock.
437 of 9,736 endpoints miss, most of them the filter, detector and FFT paths that global route already showed as routed round the SRAMs (Setup at global route).
The hold misses are at the SRAM data inputs (``u_det.u_state`` ``A_DIN[38]`` and FFT memory 0), whose routed clock pins moved by up to 0.3 ns after hold repair.
Recovery and removal, including those of ``ahb_hresetn`` on ``hclk``, passed in func at every corner.

In shift the worst paths were ``ahb_hresetn`` into the recovery of the clk half of the bridge (-9.72 ns) and ``rst_n`` into its ``hclk`` synchronizer (-6.43 ns).
The reset ports carry the 10 ns shift budget, and the shift SDC still bounded every path between the clocks to 7.1 ns, so these could not pass.
Commit 6e0de63 times the two test clocks together in shift, and the second run below checks it.

Second run and the shift constraints
------------------------------------

With the pending list in place, we repeated the whole run with ``--record`` on the same frozen copy and the shift SDC of commit 6e0de63.
It gave SIGNOFF OPEN: 24 checks passed, and ``drc``, ``parasitics``, ``slack``, ``clocks`` and ``electrical`` stayed open under their rows.
Shift setup and recovery now passed, but timing the two test clocks together also timed hold on the functional crossings, which missed by 1.26 ns (``u_bridge.hold_address`` to ``u_bridge.copy_address``).
Every flip-flop captures its scan input in shift, so commit 017b042 keeps the hold false paths between the clocks there, as in func.
A third run of the timing checks (``--only slack,sdc,constrained,exceptions --record``) then left in shift only the hold misses at the SRAM data inputs, the same as in func, and wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns), first run
     - Setup WNS and TNS (ns), third run
     - Hold WNS and TNS (ns), third run
   * - func, slow
     - -3.241
     - -3.241, -354.6 (437 endpoints)
     - -0.137, -0.515 (11 endpoints)
   * - func, typical
     - 0.899
     - 0.899
     - -0.079, -0.311 (13 endpoints)
   * - func, fast
     - 1.852
     - 1.852
     - -0.061, -0.481 (23 endpoints)
   * - shift, slow
     - -9.720
     - met
     - -0.137, -0.515 (11 endpoints)
   * - shift, fast
     - -5.384
     - met
     - -0.061, -0.480 (23 endpoints)

Our own utilization script reads 60.59% on the routed database over the core less the keep-out (58.06% over the whole core, as sign-off's ``utilisation_pct``), against 52.89% at the floorplan; the rest is repair buffers, the clock tree and hold cells.
DRC found 132 markers, all of one rule, and LVS none.

Not checked
-----------

The kit's extra DRC rules and density were not run, and the SRAMs are black boxes in DRC and LVS.
Power rests on activity from a run without cell delays, so glitch power is left out.
