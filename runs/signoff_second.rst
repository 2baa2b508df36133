Second full sign-off run
========================

We ran ``signoff run signoff/meuse_mcr.toml -j 8 --record`` twice on the routed and repaired database of run I (RTL of commit af70030, flow of commit 4df11cf), with ``synth.v``, ``6_final.odb`` and ``6_final.gds`` in ``build/flow``.
Each run took about 24 minutes on 8 cores.
The first gave SIGNOFF FAIL only because the ``parasitics`` row of the pending list no longer failed:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 234 s
           fail pending/*: nothing fails under the pending row meuse_mcr:parasitics: remove the row

With that row removed and the other rows set to run I's figures (commit f8fe9f8), the second run gave the verdict below.
Its figures are in ``runs/signoff.csv``.
The block is one flat level, so this flat timing is sign-off's own.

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
     - lines 99.7%, branches 98.4%; mutants 93.3% of 30 and 95% of 20 in control; 30,278 of 62,000 planned cells
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     -
   * - placement, macros, grid, routing, antenna, corners, parasitics
     - pass
     - 0 router violations, 0 antenna violations, every loaded net extracted, ``utilisation_pct`` 59.03
   * - power, ir
     - pass
     - 61.3 mW on the workload (clock 20.6 mW, SRAMs 14.7 mW); static drop 0.12% (1.4 mV)
   * - lvs
     - pass
     - the kit's SRAMs are black boxes
   * - slack
     - open
     - setup -0.858 ns at slow in func, 121 of 9,833 endpoints, TNS -32.93 ns; hold met at every corner in both modes
   * - drc
     - open
     - 371 markers, all at the side edges of SRAMs: M1.b 242, NW.b 74, NBL.b 27, NBL.d 16, NW.b1 12
   * - clocks
     - open
     - 168 ps of clock-pin slew at typical on three registers of ``table_write_data`` (limit 150 ps)
   * - electrical
     - open
     - 12 pins over the 2.507 ns slew limit at slow (worst 2.909 ns), 13 over 300 fF (worst 361 fF), 8 SRAM ``A_DOUT`` pins over 64 fF, no buffer at ``scan_in[2]`` to ``scan_in[6]``

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow (1.08 V, 125 C)
     - -0.858
     - 0.188
   * - func, typical (1.20 V, 25 C)
     - 2.058
     - 0.107
   * - func, fast (1.32 V, -40 C)
     - 2.382
     - 0.053
   * - shift, slow
     - 34.553
     - 0.188
   * - shift, fast
     - 37.825
     - 0.053

The worst path runs from ``u_fft.scale_real[5]`` to ``u_fft.real_by_imag[0][53]`` and passes through 25 ``rebuffer`` cells in series, most of them ``buf_1``, which add about 3 ns.
Of the 121 failing endpoints, the worst paths of 62 pass through such chains, all of them left by setup repair at the tree and global-route stages (placement removes its own).
The rest are the detector's energy sum (``u_det.qq_middle`` to ``u_det.energy_scaled``, -0.80 ns), the filter's first products (``u_pfb.history_q`` to ``u_pfb.real_by_low``, -0.75 ns), and the SRAM read of FFT memory 1 into ``drain_point`` (-0.66 ns), whose gated capture clock arrives 0.6 ns before the memory's clock.

DRC
---

Every marker lies on a left or right edge of an SRAM, at x 340.17, 586.89, 1124.4, 1164.5, 1371.08 and 1581.03 um.
The floorplan of run I cut the rows with ``-halo_width_x 0``, so rows and their Metal1 rails run up to the macros' sides.
Run G's default halo left 2.2 to 2.4 um there and had none of these markers, and the NW.b1 markers above the coefficient macro are gone with the 2.5 um vertical halo.
Commit f8fe9f8 cuts rows 2.4 um from the sides; that floorplan was run through global placement only.

What was not run
----------------

The fixes of commit f8fe9f8 (row halo, kept port buffers) have not been routed or signed off.
Removing the rebuffer chains after the tree and global-route repairs, useful skew on the gated SRAM capture clocks and a repair that buffers nets by their routed length are not done.
