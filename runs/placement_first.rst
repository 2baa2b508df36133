First placed runs
=================

We ran ``make place`` five times while the units were still landing, each time on the RTL of the moment.
Every run goes from Yosys through the floorplan, the grid, timing-driven global placement with scan stitching, ``repair_design`` and detailed placement.
Timing is read at the slow corner (1.08 V, 125 C) with 5% OCV, the setup uncertainties and ideal clocks, so no clock tree skew or latency is in these figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells after synthesis
     - Core (um)
     - WNS clk (ns)
     - WNS hclk (ns)
     - TNS (ns)
     - Placed utilization
   * - A
     - first complete RTL
     - 31,254
     - not recorded
     - -2.951
     - 4.069
     - -228.6
     - not measured
   * - B
     - before 8e4bba2
     - 30,612
     - 1723.68 x 1149.12
     - -1.586
     - 5.135
     - -79.5
     - not measured
   * - C
     - 8e4bba2
     - 30,642
     - 1723.68 x 1149.12
     - -1.107
     - 4.940
     - -49.0
     - 55.95%
   * - D
     - after 8e4bba2, detector and FFT being edited
     - 31,747
     - 1740.48 x 1160.46
     - -1.193
     - 5.227
     - -36.3
     - 56.34%
   * - E
     - cfa6da1, from a clean checkout
     - 31,916
     - 1746.24 x 1164.24
     - -0.947
     - 4.973
     - -27.4
     - 55.72%

The target is -0.36 ns on clk, which no run meets.
Utilization is our measure (cells and macros over the core less the keep-out).
The outline follows each synthesis at 53%, so it grew in run D with the cell area, and it stays free until RTL freeze.

Failing paths
-------------

``build/flow/reports/3_place_failing.txt`` lists the failing endpoints on clk grouped by start and end register.
Every group is a register-to-register path inside one unit, so the fixes belong in the RTL's pipelining.

- Run A: the tracker hash, ``u_hop.u_hash.a1`` to ``u_hop.u_hash.c2`` (-2.95 ns) and ``b0`` to ``a1`` (-2.75 ns), with two mixing rounds in one stage.
- Run B: the FFT multiplier operands, ``u_fft.twiddle_real`` to ``u_fft.imag_by_real_high`` (-1.59 ns), and the crossing from the port ``ahb_hresetn`` into ``u_seq.u_sync_hreset``.
  That crossing carried the 7.8 ns AHB input budget into a 7.1 ns bound (-1.26 ns), which commit 8e4bba2 removed by taking the clk copy from an hclk flip-flop.
- Run C: ``u_det.half_select`` to the four detector products ``u_det.{ii,iq,qi,qq}_{low,high}`` (-1.11 ns).
  The select register drives about 100 loads through five buffer levels (1.5 ns) ahead of a 16x16 partial product in the same clock.
- Run E: ``u_fft.scale_real`` to ``u_fft.real_by_imag`` (-0.95 ns, 21 endpoints) and to ``u_fft.real_by_real`` (-0.78 ns, 17 endpoints), and the hash stage ``u_hop.u_hash.c1`` to ``u_hop.u_hash.a2`` (-0.86 ns).
  Every other group is within 0.4 ns.
- Run D: ``u_fft.twiddle_imag`` to ``u_fft.real_by_imag_low`` (-1.19 ns), ``u_det.ii_middle`` to ``u_det.ii_product`` (-1.10 ns), the FFT ``scale_real`` and ``scale_imag`` operands to the partial products (-0.50 to -0.77 ns), ``u_det.qq_product`` to ``u_det.state_write_data`` (-0.50 ns) and ``u_pfb.product1_first`` to ``u_pfb.sum_imag`` (-0.46 ns).

Scan enable slew
----------------

Run C left the scan enable net with a slew of 58 ns at 4,363 ``SCE`` pins, because ``repair_design`` leaves alone any net that case analysis holds, and ``func.sdc`` holds ``scan_en`` at 0.
``flow/place.tcl`` now frees ``scan_en`` and ``scan_mode`` while ``repair_design`` runs.
In run D it inserted 937 buffers in 107 nets, against 86 in 86 nets before, and ``report_check_types`` lists no slew, capacitance or fanout violation.

Not checked
-----------

- We tried ``repair_timing -setup`` on run C's placement in a scratch session. It brought clk to -0.474 ns within some minutes and then kept working on TNS with no end in sight, so we stopped it, and the flow does not repair timing before the clock tree.
- No hold, no fast corner, no clock tree and no global routing or congestion figure.
- The timing is OpenROAD's own after placement, not sign-off's.
