Sign-off of run J
=================

Run J (RTL af70030, flow of commit 93af772, finished again with the supply fix of commit fbb5d25) was signed off with ``signoff run signoff/meuse_mcr.toml -D flow=build/flow_jn -j 8`` on its routed, repaired and filled database.
The run took 25 minutes and ended SIGNOFF FAIL: 25 checks pass, ``drc`` and ``record`` fail, and ``slack``, ``clocks`` and ``electrical`` stay open.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1517 s
           fail pending/*: nothing fails under the pending row meuse_mcr:drc: remove the row
   FAIL  record       17 of 20 items passed, 0 s
   SIGNOFF FAIL meuse_mcr (not signed off): 25 passed; failed: drc, record; open: slack, clocks, electrical

Both failures are of our lists, not of the layout.
The DRC deck (590 KLayout rules) found no marker, so the pending row of run I's 371 markers at the SRAMs' side edges goes.
``record`` compares the figures with run I's in ``runs/signoff.csv``, and setup, the exception count and the excepted endpoints have changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I (second full sign-off run)
     - Run J
   * - setup WNS, func, slow (ns)
     - -0.858
     - -0.504
   * - failing endpoints, TNS (ns)
     - 121, -32.93
     - 61, -9.15
   * - hold, fast (ns)
     - +0.053
     - +0.052
   * - DRC markers
     - 371
     - 0
   * - slew / capacitance misses at slow
     - 12 / 13 (and 8 SRAM outputs)
     - 13 / 3 (all SRAM outputs)
   * - ports without a buffer
     - 5
     - 1 (``scan_in[4]``)
   * - clock pins over 150 ps at typical
     - 3 (168 ps)
     - 1 (166 ps)
   * - static drop VDD / VSS
     - 0.10% / 0.12%
     - 0.13% / 0.12%
   * - power (workload, typical)
     - 61.3 mW
     - 61.0 mW
   * - die area
     - 2,083,084 um2
     - 2,066,569 um2

The five worst setup paths are the detector's energy sum (``u_det.qq_low`` to ``u_det.energy_scaled``, -0.504 and -0.456 ns), the filter's first products (``u_pfb.coef_low`` to ``u_pfb.real_by_low``, -0.481 ns), the drained point into the detector (``drain_point`` to ``u_det.ii_high``, -0.435 ns) and the energy into the state write (-0.425 ns).
The first two are the stages of review finding C3, whose cells alone leave 18 to 21% of the period, and whose wires cross or run along FFT memory 1.

The 13 slew misses (worst 3.089 ns on ``u_fft.scale_real[9]``) and the three SRAM outputs over 64 fF (worst 105.1 fF on ``u_fft.u_mem0`` ``A_DOUT[43]``) are long routed nets that global-route repair read on the fitted layer values.
The repair after routing sees no wire load and left them.
Run L repairs slew at global route on the platform's values (commit fbb5d25).

``scan_in[4]`` meets its first flop with no buffer.
The scan stitch connects each scan input port straight to its chain, and the RTL leaves the port unread, so ``buffer_ports`` never gave it a buffer.
Other scan inputs passed only where hold repair had put a delay cell on the port.
The stitch now puts a dont_touch buffer at each scan input pin, as it already did at each scan output (not yet routed).

The one clock pin over the limit is ``u_pfb.product1_first`` at 166 ps at the typical corner.

Not run here: the four-state run and the scan shift on run J's netlist, which ``make signoff`` runs after sign-off.
