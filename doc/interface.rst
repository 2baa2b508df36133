Meuse-MCR interface
===================

Meuse-MCR has two clock domains. Every datapath port is timed on the compute clock ``clk`` (140.8 MHz).
The AHB-Lite slave is timed on the fabric clock ``hclk`` (64 MHz), which is asynchronous to ``clk``.
All ports are single-ended digital signals, and all multi-bit values are two's complement unless the table says otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - west
     - 
     - Compute clock, 7.102 ns
   * - ``rst_n``
     - in
     - west
     - async
     - Reset of the ``clk`` domain, active low, synchronized on both edges
   * - ``rx_data[47:0]``
     - in
     - west
     - ``clk``
     - Two complex samples: sample 2w in bits 23:0, sample 2w+1 in bits 47:24, each with I in its upper 12 bits and Q in its lower 12 bits
   * - ``rx_valid``
     - in
     - west
     - ``clk``
     - Word strobe, one clock in every 11
   * - ``tbase_time[31:0]``
     - in
     - north
     - ``clk``
     - Time base in microseconds, unsigned, wrapping at 2\ :sup:`32`
   * - ``slot_data[255:0]``
     - out
     - east
     - ``clk``
     - Slot i in bits 32i+31 to 32i: I in the upper 16 bits, Q in the lower 16 bits
   * - ``slot_valid[7:0]``
     - out
     - east
     - ``clk``
     - Slot i carries a sample in this clock
   * - ``slot_rec_valid``
     - out
     - east
     - ``clk``
     - Start record in this clock
   * - ``slot_rec_slot[2:0]``
     - out
     - east
     - ``clk``
     - Slot of the start record
   * - ``slot_rec_chan[5:0]``
     - out
     - east
     - ``clk``
     - Channel of the start record
   * - ``slot_rec_time[31:0]``
     - out
     - east
     - ``clk``
     - Timestamp of the start record
   * - ``slot_release[7:0]``
     - in
     - east
     - ``clk``
     - One-clock pulse that frees slot i
   * - ``hclk``
     - in
     - south
     - 
     - Fabric clock, 15.625 ns
   * - ``ahb_hresetn``
     - in
     - south
     - ``hclk``
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - south
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - south
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - south
     - 
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - south
     - 
     - Test mode: the reset ports drive the flip-flop resets directly
   * - ``scan_in[7:0]``
     - in
     - south
     - 
     - Scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out[7:0]``
     - out
     - south
     - 
     - Scan chain outputs, held low until scan insertion

Port timing
-----------

Every ``clk`` input goes straight into a register at its pin, and every ``clk`` output comes straight from a register.
The schedule and latencies are given in the specification (Meuse-MCR specification, Frame schedule).
In short, input word k is sampled at edge ``s + 11k``, and channel c of frame n loads the slot outputs at edge ``s + 352n + 721 + 2c``, where s is the edge that samples the first accepted word.

A slot outputs its channel's sample once a frame, with ``slot_valid[i]`` high for one clock.
``slot_data`` of slot i changes only together with a ``slot_valid[i]`` of 1, and the start-record fields change only together with a ``slot_rec_valid`` of 1.
Every output except ``ahb_hreadyout``, which is high as AHB-Lite requires, is zero after reset.
A ``slot_release[i]`` pulse sampled at edge E frees slot i for every decision made at edge E+1 and later (Meuse-MCR specification, Slot steering).

Registers
---------

Only aligned 32-bit transfers (``ahb_hsize`` = 2) are accepted.
Any other size, and any address that the table does not list, gets an ERROR response.
Writes to read-only registers are ignored and get an OKAY response.
Bits that the table does not list read as 0, and writes to them are ignored.
``ahb_hburst`` and ``ahb_hprot`` are ignored.
Registers in the ``clk`` domain insert wait states until the access is done, and the tables wait for their macro's firmware clocks (Meuse-MCR specification, Firmware waits).

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D4352 in bits 31:8, the release's revision field in bits 7:0 (table below)
     - bits 31:8: block identifier 0x4D4352; bits 7:0: revision field (``hclk`` domain)
   * - 0x0004
     - ``BRIDGE``
     - RO
     - 0x00000000
     - bit 0: ``clk`` half ready; bit 1: ``rst_n`` seen low (both synchronized to ``hclk``)
   * - 0x0100
     - ``CTRL``
     - RW
     - 0x00000000
     - bit 0: enable
   * - 0x0104
     - ``STATUS``
     - RW1C
     - 0x00000000
     - bit 0: cadence error (write 1 to clear); bit 1: running (RO); bit 2: clearing pass (RO)
   * - 0x0108
     - ``THRESHOLD``
     - RW
     - 0x00000002
     - bits 1:0: Hamming distance threshold
   * - 0x010C
     - ``SFD0``
     - RW
     - 0x0000904E
     - bits 15:0: first SFD value (uncoded FAN PHY)
   * - 0x0110
     - ``SFD1``
     - RW
     - 0x00006F4E
     - bits 15:0: second SFD value (coded FAN PHY)
   * - 0x0114
     - ``POWER_FLOOR``
     - RW
     - 0x00000000
     - smallest smoothed power that allows a detect
   * - 0x0118
     - ``RESERVE``
     - RW
     - 0x00000002
     - bits 3:0: slots kept for expected channels (above 8 acts as 8)
   * - 0x011C
     - ``DROP_COUNT``
     - RO, write clears
     - 0x00000000
     - dropped detects, saturating at 0xFFFFFFFF
   * - 0x0120
     - ``SLOT_BUSY``
     - RO
     - 0x00000000
     - bit i: slot i holds a channel
   * - 0x0124
     - ``SLOT_CHAN0``
     - RO
     - 0x00000000
     - channel of slot i (i = 0 to 3) in bits 8i+5 to 8i; a free slot keeps its last channel
   * - 0x0128
     - ``SLOT_CHAN1``
     - RO
     - 0x00000000
     - channel of slot i (i = 4 to 7) in bits 8(i-4)+5 to 8(i-4); a free slot keeps its last channel
   * - 0x012C
     - ``FRAME_COUNT``
     - RO
     - 0x00000000
     - input frames completed (counted at word 31) since the frame engine last started, wrapping
   * - 0x0130
     - ``MAP0``
     - RO
     - 0x00000000
     - expected-channel map, channels 31 to 0
   * - 0x0134
     - ``MAP1``
     - RO
     - 0x00000000
     - expected-channel map, channels 63 to 32
   * - 0x0138
     - ``TRACKER``
     - RO
     - 0x00000000
     - bit 0: write-back in progress
   * - 0x1000 + 4a
     - ``COEF[a]``
     - RW
     - kept
     - coefficient word a (0 to 255): ``h(64t + 2w)`` in bits 15:0 and ``h(64t + 2w + 1)`` in bits 31:16, a = 32t + w
   * - 0x2000 + 8i
     - ``MAC_LO[i]``
     - RW
     - kept
     - bits 31:0 of neighbor i's EUI-64 address (i = 0 to 255)
   * - 0x2004 + 8i
     - ``MAC_HI[i]``
     - RW
     - kept
     - bits 63:32 of neighbor i's EUI-64 address
   * - 0x3000 + 4i
     - ``TIMING[i]``
     - RW
     - 0 (invalid)
     - timing entry of neighbor i: slot number in bits 31:16, elapsed ms in bits 15:8, dwell ms in bits 7:0
   * - 0x4000 + 4c
     - ``POWER[c]``
     - RO
     - 0
     - smoothed power of channel c (0 to 63)

"Kept" means that the contents survive both resets and are unknown at power-up.

The low byte of ``ID`` tells the layout revisions apart.
Bits 7:4 give the base-layer revision and bits 3:0 the metal revision.
A metal-only revision raises the metal revision, and a new set of base layers raises the base-layer revision and starts the metal revision again at 1 (Meuse-MCR specification, Revision field).

.. list-table::
   :header-rows: 1

   * - Release
     - Layers changed
     - ``ID``
   * - 1.0, 1.0.1, 1.1, 1.2
     - every layer
     - 0x4D435201
   * - 1.2.1
     - metal and via layers only
     - 0x4D435202
   * - 1.2.2
     - metal and via layers only
     - 0x4D435203

A ``MAC_LO`` or ``MAC_HI`` write changes only its half of the macro word, using the macro's bit mask.

A ``clk``-domain access cannot end before both bridge toggles have crossed, so it always has a least number of wait states.
The request toggle flips at the end of the first wait state and passes four ``clk`` flops.
The ``clk`` half flips the acknowledge toggle at the Nth ``clk`` edge after the request toggle, and the acknowledge then passes two ``hclk`` flops and the slave's ready register.
With the clocks in any phase, the least count is therefore ``3 + ceil((N - 1) * Tclk / Thclk)``.
The table gives it for the specified periods (``Tclk`` = 7.102 ns, ``Thclk`` = 15.625 ns).
A faster ``clk`` would lower the count, but never below 4.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Access
     - N
     - Least wait states
   * - Register read or write (0x0100 to 0x0138), ``POWER`` write
     - 7
     - 6
   * - ``COEF`` read or write, ``POWER`` read
     - 9
     - 7
   * - ``MAC_LO``, ``MAC_HI`` or ``TIMING`` read or write
     - 10
     - 8

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Firmware and a unit on one macro
     - Never in one clock: firmware uses only the firmware clocks of the macro schedule.
   * - Firmware write and a sweep read of one timing or MAC entry
     - The sweep reads the entry before or after the write, in schedule order; the map follows from the next sweep at the latest.
   * - Firmware timing write and the write-back
     - Firmware waits until the write-back has written its last entry, so the write always lands after it.
   * - Firmware coefficient write and a filter read of the same word
     - The filter reads the old word in the current word period and the new word from the next one.
   * - Release and grant on one slot
     - The release is applied first (Meuse-MCR specification, Release and collision).
   * - Firmware write of ``CTRL`` and a running frame
     - The frame engine stops at the edge after the write; pipelines in flight are discarded.
   * - Two AHB accesses
     - One at a time: the bridge is one deep and every ``clk``-domain access waits for its acknowledge.
