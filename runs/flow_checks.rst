Flow and target checks on bad inputs
====================================

``make ci-flow`` runs the flow through global placement, then ``flow/check_flow.tcl`` once for each mode, ``flow/check_targets.tcl`` and sign-off's early run.
Before the checks went into CI, we showed each of them failing once.
Every bad input was a scratch copy, made from ``build/flow/3_1_global.odb`` of commit 0af5905 or from a copy of ``flow/`` and ``constraints/`` with one edit, and nothing of it was committed.
On the unchanged database both scripts pass, with a starting utilization of 53.06% and 4,296 flip-flops in eight chains.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - What the check printed
   * - Constraint that matches nothing
     - ``set_max_delay -from [get_ports reset_n]`` in ``func.sdc``
     - ``constraints: [WARNING STA-0366] port 'reset_n' not found.``
   * - Unconstrained endpoint
     - both output delays of the slot outputs removed from ``func.sdc``
     - ``func constraints: Warning: There are 306 unconstrained endpoints.``
   * - Illegal macro
     - tracker timing table moved 200 um west, onto the MAC table
     - ``macros u_hop.u_mac.g_256x64.u_macro and u_hop.u_timing.g_256x32.u_macro overlap``
   * - Unconnected supply
     - every grid shape over the detector history macro deleted
     - ``supply VDD: PSM-0069`` and ``supply VSS: PSM-0069``
   * - Starting utilization
     - the globally placed database given as the floorplan
     - ``starting utilization 55.99%, target 53%``
   * - Keep-out
     - tracker MAC table moved to the west edge of the core
     - ``instance u_hop.u_mac.g_256x64.u_macro in the keep-out``
   * - Pin sides
     - ``tbase_time[0]`` moved off the north edge with ``place_pin``
     - ``port tbase_time[0] on the inside edge, target top``
   * - Macro orientation
     - detector history macro turned to R90
     - ``macro u_det.u_history.g_256x16.u_macro turned to R90``
   * - Scan flip-flops and chains
     - one scan flip-flop of chain 7 swapped back to ``sg13g2_dfrbpq_1``
     - ``is sg13g2_dfrbpq_1, not a scan flip-flop``, ``chain 7 does not reach scan_out[7]`` and ``91 scan flip-flops are in no chain``
   * - SRAM input registers
     - the reset pin of ``u_pfb.coef_address[0]``, which drives the coefficient macro's ``A_ADDR[0]``, moved from its tie cell to ``rst_clk_n`` (scratch copy of the globally placed database of commit 26c5a82)
     - ``u_pfb.u_coef.g_256x32.u_macro/A_ADDR[0] is driven by u_pfb.coef_address\[0\]$_DFF_P_, whose reset is not tied off``
   * - Routing layers
     - ``set_routing_layers -signal Metal1-Metal5`` stored in the database
     - ``database routes signals on Metal1-Metal5, target Metal2-Metal5``

Each of these runs exited with an error.

Findings
--------

- The first try at an unconstrained endpoint removed only the ``-max`` output delay of the slot outputs and was not caught, because ``check_setup`` counts an output with a ``-min`` delay alone as constrained.
  Removing both delays was caught.
  Sign-off's ``sdc`` check holds each slot output to its ``-max`` budget, which covers that case, but we did not run it on this input.
- The first try at an unconnected supply deleted only the 16 Metal5 straps over the detector history macro and was not caught, because the Via4 and TopVia1 cuts left where a TopMetal1 strap crosses a Metal4 supply pin still join the pin to the grid.
  Deleting every shape over the macro was caught.
- Both scripts legalize the cells in their own session before they judge placement, supply and the keep-out, because some cells still straddle the keep-out's edge after global placement.
  The legalized database is not written.

CI run
------

From a clean checkout of commit a487087, ``make ci-flow`` took 4 min 22 s on this machine.
Both flow checks and the target check passed, with a starting utilization of 53.08% and 4,569 flip-flops in eight chains.
Sign-off's early run passed ``exceptions`` and ``constrained`` and failed ``sdc`` on two kinds of item, so the target failed:

- ``driver`` and ``load``: no ``[[timing.port]]`` entry gives a driver or ``load_ff``, while the SDC sets ``sg13g2_buf_4`` and 10 fF on every port.
- ``input_delay/func`` and ``output_delay/func``: no entry gives a budget for the stitched scan ports in ``func``, where the SDC sets 3.5 ns on the clk chains and 7.8 ns on the hclk chain.

In a scratch copy of the configuration, one ``[[timing.port]]`` for ``*`` with the driver and the load, and one for ``scan_*`` in ``func`` with 3.5 ns in and out, made all four early checks pass on the same database.
