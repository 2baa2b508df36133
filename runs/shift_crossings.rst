Hold between the test clocks in shift
=====================================

In scan shift the tester drives ``clk`` and ``hclk`` at 20 MHz from one source with aligned edges, so the shift constraints time the two clocks together.
Until now they also carried a hold false path from each clock to the other, which removed every hold and removal check between the clocks in shift.
We replaced the two clock-to-clock exceptions with four that name only the functional D pins of the flip-flops fed from the other clock.
Every other path between the clocks is now timed for hold.

Crossings at the fast corner
----------------------------

We listed the crossings on run I's routed and repaired database (``6_final.odb`` with ``6_final_fast.spef`` in ``build/flow``) in an OpenROAD session of our own with 4 threads.
It read the kit's fast cell Liberty (1.32 V, -40 C) and the kit's fast SRAM Liberty (1.32 V, -55 C), then the shift SDC without the two hold false paths, with ``scan_en`` and ``scan_mode`` at 1 and clocks propagated.
For each direction, ``find_timing_paths -path_delay min`` gave the worst path to each endpoint.

The D pin of ``sg13g2_sdfrbp`` and ``sg13g2_sdfrbpq`` has plain ``setup_rising`` and ``hold_rising`` arcs with no ``when`` or ``sdf_cond``.
Only its internal power carries the condition ``!SCE``.
OpenSTA therefore keeps the D hold check when case analysis holds SCE at 1, and every D pin that the other clock feeds is timed.

.. list-table::
   :header-rows: 1

   * - Direction
     - Endpoint kind
     - Endpoints
     - Worst hold without exceptions (ns)
     - In the new SDC
   * - clk to hclk
     - functional D of scan flip-flops
     - 35
     - +0.639
     - excepted
   * - hclk to clk
     - functional D of scan flip-flops
     - 49 (38 miss)
     - -0.375
     - excepted
   * - hclk to clk
     - reset pins (removal from ``ahb_hresetn``)
     - 8
     - +0.371
     - timed
   * - either
     - SRAM pins, clock-gate enables, scan inputs, ports, other
     - 0
     -
     -

The 35 clk-to-hclk D pins are ``ahb_hrdata`` (32, from ``bridge_read_data``) and the first stages of the ready, acknowledge and reset synchronizers of the bridge.
The reset synchronizer stage takes ``rst_n``, which the shift SDC times on ``clk``.
The 49 hclk-to-clk D pins are the bridge's clk copy of the held request and the first stages of the request synchronizer and of ``u_seq.u_sync_hreset``.
Synthesis named most of that copy after the nets it drives, so it appears as ``table_write_data`` (32), ``table_index`` (8), ``u_bridge.copy_address`` (5), ``table_write`` and ``u_pfb.unused_bits``.
The hold misses there come from clock skew, because the ``hclk`` registers behind the bridge's clock gate are clocked at about 0.34 ns and the ``clk`` registers at about 1.0 ns.

In ``scan_mode`` the port ``ahb_hresetn`` drives the resets of eight ``clk`` registers in the bridge (``state``, ``start_count``, ``ready``, ``register_complete``), so their removal checks cross from ``hclk`` to ``clk``.
The blanket exceptions had removed these checks.
They are timed now and pass:

.. code-block:: text

   Startpoint: ahb_hresetn (input port clocked by hclk)
   Endpoint: u_bridge.start_count[2]$_DFFE_PN0P_
             (removal check against rising-edge clock clk)
   ...
                                 1.227   data arrival time
                                 0.856   data required time
                                 0.371   slack (MET)

Exceptions
----------

Each of the four exceptions has the form ``set_false_path -hold -from [get_clocks A] -to [get_pins ...]``, and every pin that it names belongs to a flip-flop clocked by B alone.
It therefore removes only paths that cross from A to B.
Scan enable holds SCE at 1 in shift, so these flip-flops capture SCD and never sample D.
No scan chain crosses the clocks, and no SCD or SCE pin is among the crossing endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold exceptions between the clocks in shift
     - 2, clock to clock
     - 4, clock to D pins
   * - crossing endpoints without a hold check
     - 92
     - 84
   * - crossing endpoints timed for hold or removal
     - 0
     - 8, worst +0.371 ns at fast
   * - hold endpoints inside ``clk`` / ``hclk`` at fast
     - 10,786 / 296, worst +0.053 / +0.059 ns
     - unchanged
   * - sign-off ``exceptions`` / ``excepted_endpoints``
     - 10 / 270
     - 12 / 262

With the new SDC the same session gave:

.. code-block:: text

   excepted D pins: 84, faults: 0
   clk->clk endpoints 10786 worst_hold_ns 0.0531
   hclk->hclk endpoints 296 worst_hold_ns 0.0589
   clk->hclk endpoints 0 worst_hold_ns none
   hclk->clk endpoints 8 worst_hold_ns 0.3714

The 84 pins that the patterns match are exactly the 84 crossing D endpoints of the first listing, each a scan flip-flop whose SCE is at 1, clocked by the capturing clock alone.
We checked that this comparison fails on a bad pattern (``u_bridge.u_*_sync.stage*/D`` from ``clk``).
That pattern also matched the ``clk`` stages of the request synchronizer, three faults were reported, and the hold endpoints inside ``clk`` fell from 10,786 to 10,784.
On the globally placed database (``3_1_global.odb``) the SDC read with no warning, ``check_setup`` was clean, and the patterns matched the same 84 pins.
A pattern that matches nothing gives STA-0363, which the flow's constraint reader treats as an error.

Sign-off timing
---------------

``signoff run signoff/meuse_mcr.toml --only timing -j 4`` extracted run I's database afresh and ended SIGNOFF PARTIAL.
Every shift item passed at every corner, among them hold at fast (+0.053 ns, on an SCD pin inside ``clk``) and removal at fast (+0.061 ns, ``ahb_hresetn`` inside ``hclk``).
``exceptions`` passed its three items and found no blanket exception.
Sign-off's removal figure covers the eight timed crossings, so on its extraction they have at least +0.061 ns.
The open items were those already pending (func setup -0.858 ns at slow, clock-pin slew at typical, slew and capacitance).

What was not checked
--------------------

- Only the timing checks of sign-off were run, not a whole sign-off run.
- Our own listing was made at the fast corner only, on the flow's SPEF. Sign-off timed the slow and typical corners on its own extraction, and there every shift check passed.
- A capture cycle (``scan_en`` at 0, ``scan_mode`` at 1) is no constrained mode. There the excepted D pins are sampled, and 38 hclk-to-clk D pins miss hold by up to 0.375 ns at fast, so a capture cycle must not pulse both clocks on one edge.
- The patterns were checked against run I's netlist only. After a new synthesis the comparison must be repeated, because a flip-flop of the launching clock that came to match a pattern would lose its own hold check without a warning.
- ``runs/signoff.csv`` still holds 10 exceptions and 270 excepted endpoints, so the ``record`` check of the next full run without ``--record`` will see the new figures as a change.
