Setup at global route
=====================

The first pass to global route (routing stage of commit c95f84d, on the placement of run F) met placement's bar but lost about 2 ns of setup once global-route parasitics were read.
We looked at the paths on a scratch copy of the flow before changing anything.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ``clk`` slow (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
   * - placed (run F)
     - -0.294
     - -1.36
     - not timed
   * - clock tree, after repair
     - -0.49
     - not recorded
     - met / met
   * - global route, before repair
     - -6.012
     - -466.9
     - -0.889 / -0.984
   * - global route, after repair
     - -2.534
     - -346.3
     - 0.048 / -0.229

Causes
------

* Nets that cross a macro are estimated at placement as Steiner trees over it, but the router must go round it or over it on Metal5, which the SRAM straps take every 15 um.
  The drained point is the clearest case: ``drain_point[30]`` sits north of FFT memory 1, next to its pins, and its loads sit about 180 um south of it, in the detector.
  At global route that net carries 0.281 pF with a 1.78 ns slew and 1.38 ns of delay, and the path to ``u_det.ii_high`` misses by 2.53 ns.
* The kit's Liberty allows a 2.5 ns transition, so ``repair_design`` leaves such nets unbuffered.
* Two clock-gated register groups that span the block have late trees at global route: the bridge's request copy (``u_bridge.gated_copy_clk``) and the filter's firmware coefficient data (``u_pfb.coef_data_clk``).
  Their 22 sinks arrive up to 4.6 ns after the edge, against 2.1 to 2.5 ns for every other register, which accounts for the hold misses at global route.

.. code-block:: text

   slack_ns  endpoints start               end
   -2.534    13        drain_point         u_det.ii_high
   -2.264    8         coef_read_data      u_pfb.imag_by_high
   -2.069    10        u_pfb.real_by_low   u_pfb.sum_real
   -2.020    11        u_pfb.product1_first u_pfb.sum_real
   -1.927    8         drain_point         u_det.ii_middle
   -1.295    20        u_fft.scale_real    u_fft.real_by_imag

A 0.75 ns transition limit
--------------------------

We set ``set_max_transition 0.75`` on the design in every stage of a scratch copy of the flow (not in the sign-off SDC), from the globally placed database of run F to global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow as committed
     - With the 0.75 ns limit
   * - placed WNS (ns)
     - -0.294
     - -0.337
   * - clock tree WNS (ns)
     - -0.49
     - -0.577
   * - global route WNS after repair (ns)
     - -2.534
     - -2.174
   * - global route TNS after repair (ns)
     - -346.3
     - -250.9

The limit helps by about 0.36 ns, which is not enough, so it is not in the flow yet.
The filter's paths (``u_pfb.real_by_low`` to ``u_pfb.sum_real`` and the coefficient and history operands) show the same pattern of long buffered wires between the MAC lanes and the two filter macros, but we have not yet traced which macro they go round.
The detour itself has to go: the next floorplan puts the detector logic and its macros where the drained word leaves FFT memory 1 without crossing it, and the two gated groups get clock gates of their own near each cluster of sinks.
The routed database of this pass is kept as the first full pass, dirty, so that sign-off sees every class of violation.
