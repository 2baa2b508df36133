Logic checks on the placed netlist
==================================

Before any routed database existed, we ran sign-off's logic and layout checks that can read a placed one, on the database of placement run F (``-D stage=3_place``, which points ``files.odb`` at ``build/flow/3_place.odb``).
The final netlist that these checks compare is written by sign-off from that database, so it has scan flip-flops, stitched chains and repair buffers, but no clock tree.
Each run printed a failure only for the pending row that covers the check until the routed run, so the checks themselves passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
     - Time
   * - ``size``
     - 26c5a82
     - 30,183 of 62,000 cells planned, 38,364 with buffers
     - 10 s
   * - ``structure``
     - c396155
     - no latch, loop, constant output, undriven net or fighting drivers; unread inputs ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` listed with their reason
     - 14 s
   * - ``crossings``
     - c396155
     - every crossing of the ``func`` mode has a listed scheme (synchronizers, the two resets, the held request and read data)
     - 31 s
   * - ``equiv``
     - 26c5a82
     - the final netlist equals ``build/flow/synth.v`` in functional mode (scan held at 0)
     - 41 s
   * - ``rtl``
     - 26c5a82
     - the final netlist matches the RTL; 323 of 16,009 compare points, in the detector's partial products, rest on 20,000 random cycles instead of a proof
     - 640 s
   * - ``gatesim``
     - 26c5a82
     - all ten bench runs pass on ``files.synth`` and on the final netlist, from three random starts and from all ones
     - 232 s
   * - ``placement``, ``macros``
     - 26c5a82
     - legal placement; macros inside the die, on grid, with their supply pins on the grid; ``utilisation_pct`` 53.64
     - 37 s
   * - ``grid``
     - 26c5a82
     - 13,606 supply pins of repair buffers on no net, mended in the placement stage since
     - 31 s

The first ``crossings`` run, before the configuration listed the crossings, found 85 unlisted ones, which the configuration now names with their reasons.
Shift mode was not searched for crossings, because it only shifts the scan chains.
None of these runs judged timing, routing or the decks.
