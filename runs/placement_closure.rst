Placement closure
=================

Run F placed the RTL of commit 5306916 with the flow of commit 30b2531 (``make place``, 8 threads, 7 minutes).
It is the first run that meets the placement bar of -0.36 ns on ``clk``.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, 210 ps of setup uncertainty on ``clk``, scan flip-flops and clock gates in, and ideal clocks.

.. image:: images/placed.png
   :width: 600

Cause and fix
-------------

Run E (commit cfa6da1, in the first placement record) missed by 0.59 ns.
Its failing groups were the FFT multiplier's first stage, a tracker hash stage and the detector products, and the placement stage had no setup repair at all.
Four changes went into run F, each tried first on a scratch copy of the same database:

* ``synth -booth``, because the default multiplier mapping put long ripple chains into every partial product.
  On the same RTL it moved the worst path from -1.586 to -1.019 ns and cut 2,800 cells.
* Two rounds of ``repair_timing -setup`` in the placement stage, each followed by detailed placement, because the legalisation after one round gave back about 0.5 ns of what the round had won.
* Removal of the 366 ``rebuffer`` cells that repair strings along side paths, then a last repair round that only sizes and clones.
  On the scratch copy that took the worst path from -0.477 to -0.436 ns.
* Two copies of the FFT twiddle registers (commit 5306916), one for each product, because the remaining group was the twiddle fan-out into the Booth selects of both products.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E
     - Run F
   * - WNS ``clk`` (ns)
     - -0.947
     - -0.294
   * - TNS (ns)
     - -27.4
     - -1.36
   * - WNS ``hclk`` (ns)
     - 4.973
     - 5.025
   * - Cells after synthesis (without ABC buffers)
     - 31,916
     - 30,186
   * - Flip-flops
     - not recorded
     - 4,569
   * - Placed cell area (um2, with repair buffers)
     - not recorded
     - 640,695
   * - Utilization, core less keep-out (placed)
     - 55.72%
     - 55.97%
   * - Slew, capacitance and fanout violations
     - 0
     - 0

The starting utilization of run F's floorplan is 52.89% over the core less the keep-out and 50.69% over the whole core.
On the placed database our script reads 55.97% and 53.64% over the whole core, and sign-off's placement check (``signoff run --only placement,macros,grid -D stage=3_place``) gives ``utilisation_pct`` 53.64, the same figure.
That run also passed the macros check and found 13,606 supply pins of repair buffers on no net, because the placement stage ran no ``global_connect`` after repair; the stage now runs it before writing the database.
The core is 1740.48 x 1160.46 um (2,019,757 um2) and the keep-out 290 um on a side.

Remaining paths
---------------

.. code-block:: text

   slack_ns  endpoints start                end
   -0.294    3         drain_point          u_det.ii_high
   -0.219    4         coef_read_data       u_pfb.imag_by_high
   -0.127    3         coef_read_data       u_pfb.real_by_high

The first is the drained point's wire from FFT memory 1, in the middle of the core, to the detector products near the detector macros in the southeast.
The other two start at the coefficient macro's pin-edge registers on the west edge.
Both are wire-bound rather than logic-bound, so the clock tree's skew and the extracted parasitics will move them, and we leave them to the repair after the tree.

FFT band
--------

The band between FFT memory 0 (y 774.9 to 839.3 um) and memory 1 (y 340.2 to 404.6 um) is 784.5 x 370.3 um.
Cells whose centre lies in it cover 143,486 um2, a density of 49.4%, so the band holds the FFT logic as finding R11 expected (``make band-density ODB=build/flow/3_place.odb``).

Not checked
-----------

Hold, the fast corner, the clock tree and routing are not part of this run.
