Meuse-MCR integration notes
===========================

These notes are for the chip team that places the Meuse-MCR hard macro and writes its firmware.
Port functions and registers are in the interface document (Meuse-MCR interface), and the schedule and latencies in the specification (Meuse-MCR specification).

Placement in the chip
---------------------

* The block is a 3:2 rectangle whose outline is fixed at RTL freeze.
  Until then the core follows each synthesis; the placed run F has a core of 1740.48 x 1160.46 um.
* The northwest square, a quarter of the block height on a side, holds no cells, macros, wires, supply straps or pins of the block.
  It is left for the receive synthesizer's PLL.
* Samples, ``clk`` and ``rst_n`` enter on the west edge, the time base on the north edge, and slot outputs and releases are on the east edge.
  AHB-Lite, ``hclk`` and the scan ports are on the south edge.
* Signals of the block use Metal1 to Metal5.
  The supply grid uses Metal5 and TopMetal1, and the vertical TopMetal1 straps are the block's VDD and VSS pins.
  TopMetal2 is free for the chip.
* The static IR drop of the block itself must stay within its share of the 3% budget, because the drops of the chip grid and the block add.

Clocks and resets
-----------------

* ``clk`` is 140.8 MHz and ``hclk`` 64 MHz, asynchronous to each other.
  Both run at 20 MHz in scan shift.
* ``rst_n`` is synchronized inside the block on both edges.
  ``clk`` must run while ``rst_n`` is low, for at least four clocks, or the ``clk`` domain is not reset.
* ``ahb_hresetn`` must be released synchronously to ``hclk``, as AHB requires.
* After ``rst_n`` is released, firmware polls ``BRIDGE`` until bit 0 is set and bit 1 is clear before it uses a ``clk``-domain register.
  An access in the first ``hclk`` cycles after the release can end with ERROR and is then repeated.

Firmware start-up
-----------------

1. Wait for the bridge as above.
   The clearing pass runs for 256 clocks after the reset, and accesses wait for it.
2. Load the coefficient table.
   Each block of 64 coefficients of the lowpass prototype is stored in reverse order (Meuse-MCR specification, Polyphase filter).
3. Load the MAC and timing tables, and set ``THRESHOLD``, ``SFD0``, ``SFD1``, ``POWER_FLOOR`` and ``RESERVE`` if their reset values do not suit.
4. Set ``CTRL.ENABLE``.
   The five frame memories are cleared again, and the first ``rx_valid`` afterwards starts the frames.

Every start record carries the time base of its frame.
The end-to-end latency is 380 clocks of ``clk`` (2.699 us), which firmware subtracts to find when the last word of the frame entered the block.

Hand-off views
--------------

The block is handed over as GDS, LEF, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF and the SDC of each mode.
``make finish``, ``make gds`` and ``make views`` build them from the routed database into ``build/flow/`` (``6_final.gds``, ``meuse_mcr.lef``, ``meuse_mcr_slow.lib``, ``meuse_mcr_fast.lib``, ``6_final.v``, ``6_final.spef``, ``6_final.sdc``).
The views of the first routed run exist, but the block they describe is not signed off, and no other tool has read the LEF and Liberty back yet.
