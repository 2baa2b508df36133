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

Abstract and timing views
-------------------------

``make views`` writes every view from the routed database into ``build/flow/views/`` under a fixed name, lists them with their checksums in ``SHA256SUMS``, and stops if any of them is missing or empty.
``VIEWS_THREADS`` sets the thread count of its OpenROAD sessions.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``meuse_mcr.gds``
     - Layout, streamed by KLayout with the kit's cell and SRAM layouts
   * - ``meuse_mcr.lef``
     - Abstract, described below
   * - ``meuse_mcr_slow.lib``, ``meuse_mcr_fast.lib``
     - Timing models at 1.08 V and 125 C, and at 1.32 V and -40 C
   * - ``meuse_mcr.v``
     - Routed netlist with the scan chains and the antenna diodes, without fill cells and without supply ports
   * - ``meuse_mcr_slow.spef``, ``meuse_mcr_fast.spef``
     - Extracted parasitics at maximum and minimum RC
   * - ``meuse_mcr_func.sdc``, ``meuse_mcr_shift.sdc``
     - Constraints of each mode as OpenSTA writes them out, with plain numbers and no sourced file

The netlist keeps the antenna diodes because the SPEF views name them.
The SDC views are written in sessions that read the netlist and SPEF views rather than the database, and ``make views`` stops on any warning there, so those views are known to link and annotate.
The same sessions read the abstract and both Liberty views back into OpenROAD.
Each port delay counts from the clock pin of one register (``-reference_pin``), the one whose arrival is nearest the mean of its clock at both corners, because the block's port budgets are defined against that mean.
A flat timing run at the chip reads the SDC views together with the block's netlist and SPEF.

Abstract
~~~~~~~~

The abstract is a rectangle the size of the die, with the keep-out left open for the PLL.
``flow/abstract.tcl`` takes the pins from the abstract that OpenROAD writes and replaces its obstructions, which cover every layer over the whole die, the keep-out and TopMetal2 included.

* Signal pins lie on the die edges, on Metal2 along the south and north edges and on Metal3 along the west and east edges.
* ``VDD`` and ``VSS`` are the TopMetal1 straps, with ``USE POWER`` and ``USE GROUND``.
  The chip joins them from TopMetal2 through TopVia2.
* Metal1 to TopMetal1 are obstructed over the die less the keep-out.
  Each pin is cut free by one track pitch of its layer, because an obstruction over a pin leaves the router no access to it.
* TopMetal2 carries no obstruction.
* OVERLAP shapes give the L-shaped outline, so that a placer which reads them lets the PLL sit in the keep-out inside the rectangle.

The keep-out is read from the database, as the one hard placement blockage of the floorplan.
The script stops unless every routing layer carries a routing obstruction of the same box, and unless no cell, supply shape or pin of the block lies in it.
Signal wires are held out by those obstructions during routing and are not searched again.
In run I the keep-out spans x from 0 to 300.195 um and y from 881.685 to 1183.14 um.

``scripts/check_lef.py`` reads the abstract back with a small LEF reader of its own, which stops on any statement that it does not know.
It takes the die and the keep-out from ``abstract_outline.txt``, which ``flow/abstract.tcl`` writes into the build folder from the same database, so no outline is written into the check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Passes when
   * - outline
     - The file holds one macro, of class BLOCK, whose SIZE equals the die, and no shape lies outside the die
   * - keepout
     - No obstruction (OVERLAP included) and no pin shape overlaps the keep-out
   * - chip_layer
     - Nothing lies on TopMetal2 or TopVia2
   * - pin_layer
     - Every signal pin shape is on Metal2 or Metal3
   * - pin_edge
     - Every signal pin shape touches a die edge
   * - supply
     - There is a POWER pin and a GROUND pin, and all their shapes are on TopMetal1
   * - cover
     - On each of Metal1 to TopMetal1, obstructions cover the die outside the keep-out, except within 2.5 um of a pin on that layer

``make views`` runs the check on the abstract, which must pass, and on ``tests/cases/abstract_bad.lef``, which holds one fault for each check and must fail all seven.
On run I the abstract passed with 516 pins (149 on Metal2, 365 on Metal3, ``VDD`` and ``VSS``).

The abstract leaves out the following:

* Antenna figures.
  The chip's antenna check therefore cannot see the gates behind the block's inputs, so the nets that enter the block must be protected on the chip's side.
* Spacing widths on the obstructions, so the chip's router treats each obstruction as wide metal.
* The keep-out as a hole in ``SIZE``, which LEF cannot express.
  A placer that ignores OVERLAP sees the PLL overlap the block.

Timing views
~~~~~~~~~~~~

Each Liberty view is written by OpenSTA's ``write_timing_model`` in a session with its corner alone, because with both corners loaded the fast view would take the slow clock-to-output.
The session reads the SPEF before and after a copy of the functional SDC without ``set_driving_cell``, since the model would otherwise count the assumed input driver into every arc.
A model holds the setup and hold of every input against its clock port as single values, and the clock-to-output of every output as a table over its load.
It carries neither the SDC's derates, which ``write_timing_model`` sets aside, nor the clock uncertainty.
``VDD`` and ``VSS`` appear in the models as input pins without arcs, because the kit's Liberty has no supply pin groups either.

We compared the models with the block's own timing in the same session, on the same SDC and SPEF, on the worst bit of four buses.
The figures are from run I's routed database and will be refreshed on the final one.
The model figure is read at the SDC's 10 fF load.
The block figure is OpenSTA's on the routed block with the SDC's 5% derates, turned into the model's terms (setup or hold requirement at the clock port, or delay from the clock port's edge).
A negative difference for setup, hold and the latest output, or a positive one for the earliest output, means that the model lets more pass at the chip than the block's own timing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 18 18 18

   * - Corner
     - Arc
     - Port
     - Model (ns)
     - Block (ns)
     - Difference (ns)
   * - slow
     - setup
     - ``rx_data[29]``
     - 0.071
     - 0.225
     - -0.154
   * - slow
     - hold
     - ``rx_data[2]``
     - 0.686
     - 0.807
     - -0.121
   * - slow
     - setup
     - ``ahb_haddr[13]``
     - 1.760
     - 1.855
     - -0.095
   * - slow
     - hold
     - ``ahb_haddr[3]``
     - 0.347
     - 0.386
     - -0.039
   * - slow
     - latest output
     - ``slot_data[158]``
     - 2.261
     - 2.374
     - -0.113
   * - slow
     - earliest output
     - ``slot_data[19]``
     - 1.965
     - 1.869
     - 0.096
   * - slow
     - latest output
     - ``ahb_hrdata[28]``
     - 1.316
     - 1.382
     - -0.066
   * - slow
     - earliest output
     - ``ahb_hrdata[22]``
     - 1.162
     - 1.103
     - 0.058
   * - fast
     - setup
     - ``rx_data[17]``
     - -0.109
     - -0.040
     - -0.070
   * - fast
     - hold
     - ``rx_data[2]``
     - 0.383
     - 0.438
     - -0.055
   * - fast
     - setup
     - ``ahb_haddr[13]``
     - 0.635
     - 0.672
     - -0.037
   * - fast
     - hold
     - ``ahb_haddr[3]``
     - 0.163
     - 0.181
     - -0.017
   * - fast
     - latest output
     - ``slot_data[158]``
     - 1.011
     - 1.061
     - -0.050
   * - fast
     - earliest output
     - ``slot_data[19]``
     - 0.900
     - 0.854
     - 0.045
   * - fast
     - latest output
     - ``ahb_hrdata[28]``
     - 0.557
     - 0.585
     - -0.028
   * - fast
     - earliest output
     - ``ahb_hrdata[22]``
     - 0.503
     - 0.477
     - 0.025

With the derates removed, the block's figures equal the models' within 2 ps on all sixteen arcs.
The models are therefore faithful to the block, and every difference in the table is the 5% derate on the block's own paths, which the models leave out.

* For outputs, a derate of 1.05 late and 0.95 early on the block's instance at the chip restores the block's figures (2.261 ns x 1.05 = 2.374 ns).
* Input setup and hold are checks, which a cell delay derate does not reach.
  The chip must add the differences to the budgets of those ports, up to 0.154 ns at the slow corner and 0.070 ns at the fast corner.
* Clock-to-output has one table for each edge, built from the latest register that reaches the output.
  On these ports the earliest path is within 2 ps of it, but a port reached by registers of unequal delay would show the chip a hold check on its latest path.

``make views`` writes the full comparison, with the figures without derates, to ``build/flow/views_timing.txt``.
