Meuse-MCR specification
=======================

Meuse-MCR is the 64-channel polyphase channelizer and SFD sniffer of the border-router chip.
It splits the 25.6 MS/s receive stream into 64 channels of 400 kS/s, looks for a FAN SFD in every channel, and steers up to eight detected channels to the demodulator slots.
It is one flat block in IHP SG13G2 with eight single-port SRAM macros.
The datapath runs on ``clk`` (140.8 MHz, 7.102 ns) and the AHB-Lite slave on ``hclk`` (64 MHz), which is asynchronous to ``clk``.

This document is the plan of record: units, schedule, number formats, latencies, resets, floorplan and clocking.
Ports and registers are in the interface document (Meuse-MCR interface).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Macros
   * - Input
     - ``mcr_rx``
     - pin registers for ``rx_*``, cadence check
     -
   * - Sequencer
     - ``mcr_seq``
     - word phase, frame cycle, page roles, clearing pass, reset synchronizers
     -
   * - Polyphase filter
     - ``mcr_pfb``
     - ``TAPS`` taps per branch (6 to 8, default 8) on two complex-by-real MAC lanes
     - history 256x48, coefficients 256x32
   * - FFT
     - ``mcr_fft``
     - 64 points, three radix-4 DIF passes, one complex multiplier
     - memory 0 and memory 1, 64x64 each
   * - Detector
     - ``mcr_det``
     - discriminator sign, four phase histories, two SFD comparisons, smoothed power
     - history 256x16, state 64x64
   * - Hop tracker
     - ``mcr_hop``
     - one sweep of 256 neighbors a frame, DH1CF hash, expected-channel map, 1 ms tick
     - MAC 256x64, timing 256x32
   * - Slot steering
     - ``mcr_steer``
     - allocator, eight slots, output registers, start records
     -
   * - Register slave
     - ``mcr_ahb``
     - AHB-Lite protocol, ``hclk`` registers, address decode
     -
   * - Bridge
     - ``mcr_bridge``
     - request and acknowledge crossing, ``clk`` configuration registers, table access
     -
   * - Wrappers
     - ``mcr_sram``, ``mcr_clock_gate``, ``mcr_sync``
     - SRAM macro with BIST port parked, ``sg13g2_slgcp_1`` clock gate, synchronizer chain
     -

Every SRAM sits in ``mcr_sram`` with the BIST inputs tied inactive and ``A_DLY`` tied to 1.
Every macro input comes straight from a register, and every macro output goes straight into a register placed at the macro's pin edge, because the read access takes about 5.3 ns at the slow corner.

Frame schedule
--------------

An input word carries two complex samples and arrives every 11 clocks, so a frame of 64 samples is 32 words and exactly 352 clocks.
The block is locked to this cadence.
Nothing stalls and nothing is arbitrated at run time, so every latency below is a constant.

Timing reference
~~~~~~~~~~~~~~~~

All times are counted in ``clk`` edges.

* ``s`` is the edge at which the first accepted word (word 0 of frame 0) is sampled from ``rx_data``.
* Word ``k`` is expected at edge ``s + 11k``.
  It is word ``w = k mod 32`` of frame ``n = k div 32``.
* Cycle ``j`` of a word is the clock period that starts at edge ``s + 11k + j``.
  In cycle 0 the pin registers hold the word.
* FFT frame ``m`` starts at edge ``X(m) = s + 352m + 360``.
  The frame cycle ``f`` (0 to 351) is the clock period that starts at edge ``X(m) + f``.
  FFT frame ``m`` transforms input frame ``m`` and drains input frame ``m - 1``.

A macro access "in cycle t" means that its address, data and enables are at the macro pins during cycle t, so the macro samples them at the edge that ends cycle t.
Read data is at the macro outputs during cycle t+1 and is registered at the edge that ends it.

Start and cadence
~~~~~~~~~~~~~~~~~

The frame engine starts at the first ``rx_valid`` sampled while the enable bit is set and no clearing pass is running.
From then on ``rx_valid`` is expected at every edge ``s + 11k``.
A missing word is replaced by zero, and a valid at any other edge is ignored.
Both set the sticky cadence error (``STATUS.CADENCE``), and the schedule does not move.
Clearing the enable bit stops the frame engine at once: slot outputs go invalid, every slot is freed and the detector stops.
``DROP_COUNT``, ``FRAME_COUNT`` and ``STATUS.CADENCE`` keep their values.

Macro schedule
~~~~~~~~~~~~~~

Each macro has exactly one owner in every clock.
The table gives the running schedule.
While the frame engine is stopped, the filter and FFT macros are used only by the clearing pass, and every clock of the coefficient and detector state macros belongs to firmware.
The tracker macros follow the enable bit instead: while it is clear, every clock of the MAC and timing macros belongs to firmware (the timing table only when no write-back is in progress).

.. list-table::
   :header-rows: 1

   * - Macro
     - Owner
     - Clocks (running)
   * - Filter history
     - filter write of word k
     - word cycle 1, address ``{n mod 8, w}``
   * -
     - filter read of tap t (t = 0 to ``TAPS`` - 1)
     - word cycle 2 + t, address ``{(n - t) mod 8, w}``
   * -
     - idle
     - word cycles 0 and ``TAPS`` + 2 to 10
   * - Coefficients
     - filter read of tap t
     - word cycle 2 + t, address ``{t, w}``
   * -
     - firmware
     - word cycles 0, 1 and ``TAPS`` + 2 to 10
   * - FFT memory 0
     - transform (pass 1 and 3 reads, pass 2 writes)
     - even frame cycles
   * -
     - filter write of word w
     - odd frame cycle ``11w + 9`` (w even) or ``11w + 8`` (w odd) of FFT frame n - 1
   * - FFT memory 1
     - transform (pass 1 and 3 writes, pass 2 reads)
     - even frame cycles
   * -
     - drain read of channel c
     - frame cycle ``1 + 2c``
   * - Detector history
     - detector read of channel c
     - frame cycle ``1 + 2c``, address ``{n mod 4, c}``
   * -
     - detector write-back of channel c
     - frame cycle ``6 + 2c``
   * - Detector state
     - detector read and write-back of channel c
     - frame cycles ``1 + 2c`` and ``6 + 2c``
   * -
     - firmware
     - frame cycles 140 to 351
   * - Tracker MAC
     - sweep read of neighbor i
     - tracker cycle i (0 to 255)
   * -
     - firmware
     - tracker cycles 256 to 351
   * - Tracker timing
     - sweep read of neighbor i
     - tracker cycle i (0 to 255)
   * -
     - write-back (after a tick)
     - reads at even tracker cycles 256 to 348, each write 3 clocks after its read
   * -
     - firmware (no write-back in progress)
     - tracker cycles 256 to 351

The transform owns only even frame cycles of both FFT memories, the filter writes memory 0 only in odd ones, and the drain reads memory 1 only in odd ones, so no macro ever sees two accesses in one clock.
Because the word period is odd, the filter result waits one clock for an odd frame cycle in every other word.

The tracker cycle is a counter from 0 to 351 that starts at the release of the ``clk`` reset and is never realigned.
The tracker schedule is therefore independent of the data and runs while the frame engine is stopped.

Clearing pass
~~~~~~~~~~~~~

After the ``clk`` reset is released, the sequencer writes zero to every word of the filter history, both FFT memories, the detector history, the detector state and the tracker timing table in one pass of 256 clocks, all six macros in parallel.
Each rising edge of the enable bit runs the pass again on the first five.
Firmware accesses to the ``clk`` domain wait until the pass has ended, and ``rx_valid`` is ignored during it.
A zero history is 6 and 10 bits away from the two FAN SFD values, so the cleared state never raises a detect, and no macro is read before it has been written.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Definition
   * - Frame period
     - 352 clocks
     - edges between FFT frame starts
   * - Detect latency
     - 8 clocks
     - from the drain read of channel c (frame cycle ``1 + 2c``) to the edge ``X(m) + 9 + 2c`` at which its sample and detect load the slot output registers
   * - End-to-end latency L
     - 380 clocks
     - from the edge that samples word 31 of input frame n to the edge that loads channel 0 of frame n into the slot outputs
   * - Channel spacing
     - 2 clocks
     - channel c leaves 2c clocks after channel 0 of the same frame

Channel c of frame n therefore loads the slot outputs at edge ``s + 352n + 721 + 2c`` and is seen at the ports in the clock after it.
A testbench measures the detect latency as that edge minus the drain read cycle, which is edge ``s + 352n + 713 + 2c``.

The testbench's workload run (``test=workload``) checks both constants on every channel of every frame and fails on any other value.
In the sign-off run of run N (Release 1.0) it measured a detect latency of exactly 8 clocks and an end-to-end latency of exactly 380 clocks on the RTL, with no spread, and the same run passed on the synthesized netlist and on run N's routed netlist in sign-off's gate-level simulation, with four seeds each.

Number formats
--------------

All rounding is round half to even.
For an integer v shifted right by b bits, let ``q = floor(v / 2^b)`` and ``r = v - q 2^b``.
The result is q + 1 when ``r > 2^(b-1)``, or when ``r = 2^(b-1)`` and q is odd, and q otherwise.
Every rounded result is then saturated to the 16-bit range -32768 to 32767.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample I, Q
     - 12-bit signed
   * - Prototype coefficient h
     - 16-bit signed
   * - Filter output, FFT points, slot samples
     - 16-bit signed I and Q, packed as ``{I, Q}`` in 32 bits
   * - Twiddle factor
     - 16-bit signed, 1.0 = 16384
   * - Channel power
     - 32-bit unsigned
   * - Time base, timestamps
     - 32-bit unsigned microseconds

Polyphase filter
----------------

Sample b (0 to 63) of input frame n is ``x(n, b)``.
Word w carries samples 2w and 2w+1, which are branches 2w and 2w+1.
The prototype has 64 x ``TAPS`` coefficients ``h(i)``.
Branch b of frame n is

``y(n, b) = sat(rne(sum over t of h(64t + b) x(n - t, b), 12))``

for t = 0 to ``TAPS`` - 1, separately for I and Q, where ``rne(v, 12)`` rounds away 12 bits.
Samples of frames before frame 0 are zero, because the clearing pass zeroes the history.

Coefficient word ``{t, w}`` (address ``32t + w``) holds ``h(64t + 2w)`` in bits 15:0 and ``h(64t + 2w + 1)`` in bits 31:16.
Lane 0 computes branch 2w and lane 1 branch 2w+1, so both lanes share one history word and one coefficient word in each clock.
Each 12 x 16 product spans two register stages, and both lanes keep the same depth.
Because the newest sample of a branch meets ``h(b)``, the table holds each block of 64 coefficients of a lowpass prototype in reverse order, so that the sum is the usual polyphase convolution.
The pair of results is written to FFT memory 0 as one word ``{y(n, 2w+1), y(n, 2w)}`` at fill-page address w.
The result is ready in word cycle 15 for every ``TAPS``.

FFT
---

Pages
~~~~~

A page is 32 words of 64 bits, and word p holds points 2p (bits 31:0) and 2p+1 (bits 63:32).
Each memory is a two-page ping-pong buffer, as in the reference design's paged buffering, where write and read pages swap on ``next_page`` (ASTRON wideband FFT, fft_sepa_wide, the dual paged RAM of its description).
Memory address bit 5 selects the page.

.. list-table::
   :header-rows: 1

   * - FFT frame m
     - Memory 0
     - Memory 1
   * - page ``m mod 2``
     - transform input (pass 1 and 3 read, pass 2 writes)
     - transform output (pass 1 and 3 write, pass 2 reads)
   * - page ``(m + 1) mod 2``
     - fill page (filter writes input frame m + 1)
     - drain page (holds input frame m - 1)

Both memories swap at every FFT frame start, so the filter always writes memory 0 and the drain always reads memory 1.

Transform
~~~~~~~~~

The transform runs three radix-4 DIF passes over the 64 points a(0) to a(63).
Each pass is 8 groups, and each group reads four words, computes two butterflies and writes four words back to the same addresses of the other memory.

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads, writes
     - Words of group g (r = 0 to 3)
     - Butterfly inputs
     - Twiddle exponent of output q
   * - 1
     - memory 0 to memory 1
     - ``g + 8r``
     - butterfly i = 2g + b takes point ``i + 16r`` from word r, half b
     - ``q i``
   * - 2
     - memory 1 to memory 0
     - ``8(g div 2) + (g mod 2) + 2r``
     - butterfly i = 2(g mod 2) + b of block g div 2 takes word r, half b
     - ``4 q i``
   * - 3
     - memory 0 to memory 1
     - ``4g + r``
     - butterfly b takes words 2b and 2b+1 (points 4(2g+b) to 4(2g+b)+3)
     - 0

In passes 1 and 2, output q of butterfly b goes to word r = q, half b.
In pass 3, output q of butterfly b goes to word ``2b + (q div 2)``, half ``q mod 2``.

The butterfly on inputs a0 to a3 is

* ``b0 = a0 + a1 + a2 + a3``
* ``b1 = a0 - j a1 - a2 + j a3``
* ``b2 = a0 - a1 + a2 - a3``
* ``b3 = a0 + j a1 - a2 - j a3``

Each output is scaled by 1/4 (``sat(rne(b, 2))`` on I and Q) and then multiplied by the twiddle ``W(e) = exp(-j 2 pi e / 64)``.
The twiddle is stored as ``Wr = round(16384 cos(2 pi e / 64))`` and ``Wi = round(-16384 sin(2 pi e / 64))``, and the product is

* I: ``sat(rne(bI Wr - bQ Wi, 14))``
* Q: ``sat(rne(bI Wi + bQ Wr, 14))``

Exponent 0 multiplies by exactly 16384, so it passes the value unchanged.
Saturation after every rounding keeps a strong input from wrapping: a point of 30000 + 30000j rotated by ``W(8)`` gives 32767 + 0j, not a wrapped value.

Group g of pass p (p = 0, 1, 2 for passes 1 to 3) reads its word r in frame cycle ``80p + 8g + 2r`` and writes its word r in frame cycle ``80p + 8g + 16 + 2r``.
Each pass ends with its last write in frame cycle ``80p + 78``, before the next pass reads.
The complex multiplier takes one point a clock, with its 16 x 16 products over three register stages.
After pass 3, position p holds bin ``k = digitrev4(p)``, where digitrev4 reverses the three base-4 digits of p.

Drain
~~~~~

The drain reads channel c (0 to 63) in frame cycle ``1 + 2c``.
Channel c is FAN channel c (902.4 MHz + 0.4 MHz x c), which is bin ``(c + 33) mod 64``, at position ``p = digitrev4((c + 33) mod 64)``, word ``p div 2``, half ``p mod 2``.
The drain of FFT frame 0 reads a page that holds no frame, so the detector and the steering ignore it.

Detector
--------

The detector processes channel c of input frame n in the clock of its drain read, together with the channel's state word (address c) and its history word for phase ``n mod 4`` (address ``64 (n mod 4) + c``).
Frame numbers count from 0 at each start of the frame engine.
Each of the four phase histories takes every fourth sample, so the detector serves 100 kb/s (four samples a symbol), and at 150 kb/s or 200 kb/s no history holds consecutive symbols.

.. list-table::
   :header-rows: 1

   * - Clock
     - Step
   * - 0
     - page read, state read and history read are at the macro pins
   * - 1
     - read data registered at the macro pins, with the half of the drained word selected into its own register
   * - 2
     - partial products of ``xQ pI``, ``xI pQ``, ``xI^2`` and ``xQ^2``, each 16 x 16 product split into three parts
   * - 3
     - ``xQ pI``, ``xI pQ`` and ``e = xI^2 + xQ^2`` summed from the partial products
   * - 4
     - sign of ``im = xQ pI - xI pQ``, history shift, power update, Hamming distances to SFD 0 and SFD 1
   * - 5
     - detect flag registered, history and state written back
   * - 6
     - allocator grant registered
   * - 7
     - slot output and start record registered at the end of the clock

Here x is the drained point and p the previous sample of the same channel from the state word.
The new history is ``((history << 1) | (im > 0)) mod 2^16``.
The new power is ``P' = P - (P >> 4) + (e >> 4)``, which cannot exceed 2\ :sup:`31`.
A detect fires when ``popcount(history' xor SFD0) <= THRESHOLD`` or ``popcount(history' xor SFD1) <= THRESHOLD``, and ``P' >= POWER_FLOOR``.
The state word is written back as ``{P', xI, xQ}`` (power in bits 63:32).
The power floor resets to zero, which disables it.
The state and history words keep their last values when the frame engine stops, so ``POWER`` still reads the last frame, and the clearing pass of the next rising enable zeroes them.
On noise a 16-bit history lies within distance 3 of one of the two SFD values 2.1% of the time, so firmware sets the floor above the noise level, and a demodulator that finds no header releases its slot.

The detect latency is exactly 8 clocks for every channel, which is the requirement's limit, so no stage can be added.
A timing fix moves logic between stages.

Hop tracker
-----------

Timing entries
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - slot number S (DH1CF unicast slot)
   * - 15:8
     - elapsed milliseconds E in the current slot
   * - 7:0
     - dwell D in milliseconds (15 to 255), 0 marks an invalid entry

The MAC entry of neighbor i is its 64-bit EUI-64 address M, with the first transmitted byte in bits 63:56.

1 ms tick
~~~~~~~~~

The tracker keeps a 32-bit next-tick time T.
At the release of the ``clk`` reset, T is loaded with the current time base plus 1000.
A tick is taken in a clock in which ``(tbase - T) mod 2^32 < 2^31``, no write-back is in progress and no firmware access to the timing table is waiting, and T then advances by 1000.
After a jump of the time base the tracker catches up one tick per write-back.
The time base never steps back, nor forward by 2\ :sup:`31` us or more at once.

A tick advances every valid entry: ``E' = E + 1``, and when ``E' >= D`` then ``E' = 0`` and ``S' = (S + 1) mod 2^16``.

Sweep and write-back
~~~~~~~~~~~~~~~~~~~~

While the enable bit is set, every tracker frame reads all 256 entries of both macros, one per clock.
The write-back starts at a tick and walks the timing table from entry 0, reading each entry, advancing it and writing it back 3 clocks later.
It takes 47 entries in each tracker frame, so it needs 6 tracker frames.
A sweep that reads an entry which the write-back has not yet written advances it on the fly, so every sweep sees the schedule as of the last tick.
Firmware is held off the timing table from the tick until the write-back has written its last entry.

Hash
~~~~

The channel of neighbor i is ``hashword(key, 3, 0) mod 64`` with the lookup3 ``hashword`` of Bob Jenkins and

* ``key[0] = S'`` (zero-extended)
* ``key[1] = M[31:0]``
* ``key[2] = M[63:32]``

For three words the hash is ``a = b = c = 0xdeadbefb``, ``a += key[0]``, ``b += key[1]``, ``c += key[2]``, then the final mix:

.. code-block:: text

   c ^= b; c -= rot(b, 14)
   a ^= c; a -= rot(c, 11)
   b ^= a; b -= rot(a, 25)
   c ^= b; c -= rot(b, 16)
   a ^= c; a -= rot(c, 4)
   b ^= a; b -= rot(a, 14)
   c ^= b; c -= rot(b, 24)

where ``rot`` is a 32-bit left rotation and the result is c.
The hash is pipelined at one mixing line a stage, because two 32-bit subtractions in one stage missed the period by about 2 ns.
Each valid entry sets its channel's bit in a new 64-bit map, and the new map replaces the expected-channel map in tracker cycle 270 of every sweep.
The allocator therefore uses a map that is at most one frame old.

Slot steering
-------------

Eight slots are each free or hold one channel.
A detect of channel c in clock 6 is resolved as follows, with releases applied first:

* if a slot already holds c, nothing changes
* if c is expected and a slot is free, the lowest free slot is granted
* if c is not expected and more than ``RESERVE`` slots are free, the lowest free slot is granted
* otherwise ``DROP_COUNT`` is incremented

``RESERVE`` (0 to 8, reset value 2) keeps slots for expected channels, and values above 8 act as 8.

A grant emits the start record (slot, channel, timestamp) in the same clock as the channel's first slot sample.
After that, each held slot outputs its channel's sample once a frame with ``slot_valid``.
The timestamp of every start record of input frame n is the ``tbase_time`` value sampled at the edge before channel 0 of that frame loads the slot outputs (edge ``s + 352n + 720``).
Firmware subtracts L = 380 clocks to find when the last word of the frame entered the block.

Each ``slot_data`` field changes only at an edge at which its ``slot_valid`` bit is loaded with 1, and each start-record field only when ``slot_rec_valid`` is loaded with 1.

Release and collision
~~~~~~~~~~~~~~~~~~~~~

A ``slot_release[i]`` sampled at edge E frees slot i for every decision made at edge E+1 and later.
No sample of the old channel is loaded at edge E+1 or later, and a grant at edge E+1 can already take the slot.
A release and a detect that meet on one slot are therefore resolved by the release first.
If the released slot held the detected channel, the channel is allocated afresh under the rules above and gets a new start record.
A grant made at edge E whose slot is released by a pulse sampled at edge E is dropped with its start record, because the release takes effect before the record is loaded.
Such a grant does not count in ``DROP_COUNT``, which counts only detects refused by the rules above (one count for every refused detect, so a channel refused in consecutive frames counts each time).
A release of a free slot has no effect.

Register slave and bridge
-------------------------

``mcr_ahb`` decodes a 64 KiB window.
Only the ID and bridge status registers are in the ``hclk`` domain.
Configuration, status and the table windows are in the ``clk`` domain and are reached through ``mcr_bridge``.
No write is posted: every ``clk``-domain access inserts wait states until the ``clk`` side has done it.
Only aligned 32-bit transfers are supported.

The bridge carries a request toggle (``hclk`` to ``clk``, four-flop synchronizer) and an acknowledge toggle (``clk`` to ``hclk``, two-flop synchronizer).
Address, write data and the write flag are held stable in ``hclk`` registers while the request toggle crosses, and the ``clk`` side copies them before it acts.
Read data is held stable in a ``clk`` register while the acknowledge toggle crosses.
The ``clk`` half of the bridge is reset by a register that combines the two synchronized resets, three clocks after either reset falls.
The request path has one more stage than that reset path, so a reset that arrives together with a toggle change always wins.

Revision field
~~~~~~~~~~~~~~

The low byte of ``ID`` is the revision field, so that firmware can tell layout revisions apart.
Bits 7:4 hold the base-layer revision and bits 3:0 the metal revision.
Every bit comes from its own ``mcr_revision_bit``, which holds one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` side by side with the bit wired to one of them, so that a metal edit moves any bit to the other cell.
The interface document gives the value of each release (Meuse-MCR interface, Registers).

Both cells of every pair are kept by synthesis and are ``dont_touch`` from the floorplan on, because ``repair_tie_fanout`` would otherwise replace a used tie cell with a copy named after its load and leave the pair split.
After global placement each pair is fixed beside the gate that reads its bit, with the tie-high cell on the left, so that a change of the bit is a short edit on the lowest metal layers.

Firmware waits
~~~~~~~~~~~~~~

A register access completes in the second ``clk`` cycle after the request is seen.
The first cycle decodes the register index into a one-hot select, and the second reads the registers through it, because the registers lie in every unit across the block.
A table access waits for its macro's next firmware clock.

.. list-table::
   :header-rows: 1

   * - Table
     - Longest wait for the macro (running)
   * - Coefficients
     - 9 clocks
   * - MAC table
     - 256 clocks
   * - Timing table
     - 6 tracker frames and 256 clocks (2,368 clocks) after a tick, 256 clocks otherwise
   * - Channel power
     - 141 clocks

While the frame engine is stopped the first three wait at most one clock, except the timing table during a write-back.
After a reset or a rising enable, accesses also wait for the clearing pass (256 clocks).
The bridge adds up to 3 ``clk`` and 3 ``hclk`` cycles in each direction.

Resets
------

``rst_n`` resets the ``clk`` domain.
It passes through a two-flop ``clk`` synchronizer on both edges, so every ``clk`` register is reset and released at a clock edge, and recovery and removal are timed.
The reset is therefore asserted two or three clocks after ``rst_n`` falls, and ``clk`` must run while ``rst_n`` is low for at least four clocks.
Because assertion is synchronous too, a reset in mid-write leaves the macro pins stable: the enables drop at one edge, and an SRAM never samples a partly cleared address or data word.
Registers that drive SRAM address and data have no reset.
In ``scan_mode`` the synchronized resets are bypassed by the reset ports.

``ahb_hresetn`` resets the ``hclk`` domain.
AHB releases it synchronously to ``hclk``, so the slave uses it directly, and no transfer in the first cycle after its release is lost.
Only its copy into the ``clk`` domain is synchronized.
That copy starts at an ``hclk`` flip-flop that ``ahb_hresetn`` clears and the next ``hclk`` edge sets, because the port itself carries the AHB input budget and would leave no time for the crossing.

Either reset resets the ``clk`` half of the bridge.
That half drops its ready flag at once, and four clocks after its release it copies the request toggle into the acknowledge toggle and raises ready again, so the toggles always restart equal and no request is replayed or invented.
The ``hclk`` side synchronizes ``rst_n`` and the ready flag with two-flop ``hclk`` synchronizers.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - Frames stop, slots are freed, outputs are invalid, and ``rx_valid`` and ``slot_release`` are ignored.
       Configuration returns to its reset values and the clearing pass runs again.
       The coefficients and the MAC table are kept.
       A ``clk``-domain access that is waiting or starts while the synchronized ``rst_n`` is low ends with an ERROR response.
       An access in the first one or two ``hclk`` cycles after the release still sees the synchronized ``rst_n`` low and ends with ERROR.
       Later accesses wait for the ready flag and the clearing pass, so firmware can poll ``BRIDGE`` bit 1 after a reset.
       A table write that ends with ERROR may or may not have been done, so firmware writes it again.
   * - ``ahb_hresetn`` alone
     - The ``clk`` domain keeps running with its configuration.
       An access in flight is abandoned on both sides, except that a table access that the ``clk`` half has already passed to its unit is still done there once, and only its response is lost.
       The first access after the release waits until the ``clk`` half is ready and then completes normally.
   * - ready flag falls after the request was sent
     - The access ends with an ERROR response, unless its acknowledge was seen first.

The ERROR response is the usual two cycles: ``hresp`` high with ``hreadyout`` low, then both high.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - ``capture``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 7.102 ns
     - 50 ns
     - 50 ns
     - 210 ps
     - 50 ps
   * - ``hclk``
     - ``hclk``
     - 15.625 ns
     - 50 ns
     - 50 ns
     - 470 ps
     - 50 ps

There are no generated clocks and no clock multiplexers, and the test clocks enter through the same ports.
In ``func`` the ports ``scan_en`` and ``scan_mode`` are held at 0 by case analysis, and in ``shift`` at 1.
The two clocks are asynchronous in ``func``, and every crossing between them keeps a bounded delay (``set_max_delay -ignore_clock_latency`` of 7.1 ns, with ``set_false_path -hold``) rather than clock groups.
In ``shift`` the tester drives both clocks at 20 MHz from one source with aligned edges, so paths between them are timed as synchronous.
In ``capture`` ``scan_mode`` is held at 1 and ``scan_en`` at 0, the reset ports are driven by the pattern, and both clocks run at 20 MHz from the tester as in ``shift``.
The test protocol pulses exactly one of the two clocks in each capture cycle, so hold between the clocks is cut in both directions by ``set_false_path -hold``, while setup from a shift edge of one clock to the capture pulse of the other stays timed.
Clock groups are not used, because they would drop that setup path too.
Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV derates, and hold also at the fast corner.

Clock plan
~~~~~~~~~~

The tree builder gives ``clk`` one tree for the 68 clock gates and one for the registers, which it delays to match, and ``hclk`` a small tree of its own.
Leaves drive at most 8 sinks, because the Liberty's fanout limit of 8 holds on clock nets too, and a leaf whose sinks lie more than 180 um from its buffer is split in two.
Every clock pin of a register must see at most 150 ps of slew at the typical corner.

Each clock gate is placed on the branch that it drives, because its drive strength is 1.
The SRAM clock pins hang on the register tree, never behind a clock gate.
A read is captured by registers at the macro's pin edge, and some of these are gated groups a few buffers below their gate, so the intended arrival of each SRAM clock pin is no later than the earliest register that captures its read data.
The flow meets it by moving the pin up the register tree one buffer at a time, unless the slew on the new net would pass 200 ps at the slow corner.
The inputs of a macro come from registers with over 5 ns to spare, and its input hold only gains when its clock comes earlier.
A register on an inner net of the tree, among the next level's buffers, gets a buffer of its own at its position where it lies more than 150 um from the net's driver or its estimated slew passes 200 ps at the slow corner.

Registers that miss setup are clocked late on purpose (useful skew).
A register's clock is delayed by one ``sg13g2_buf_2`` at a time between its leaf net and its clock pin, while its D pin misses the target, the paths that it launches keep the target plus 0.15 ns, and its D pin keeps the hold floor plus 0.1 ns at the fast corner.
Where the paths that a failing register launches hold it back, the registers that capture them are delayed first, on the same terms.
The targets are 0.3 ns after the tree, 0.1 ns at global route and 0.05 ns in the first two of the three repair passes after routing, with a hold floor of 0.1, 0.1 and 0.05 ns.
The last pass adds no skew buffer, and every pass gives a register whose extracted clock slew passes 190 ps at the slow corner a ``sg13g2_buf_4`` of its own, so every skew leaf is extracted and checked before the layout is final.
Registers that a port reaches through logic, or that reach a port, keep the tree's arrival, because the port budgets count from the mean register arrival.
The SRAM clock pins and the clock gates are never delayed this way.
The skew figures below therefore include these deliberate delays.

The project's clock report (``flow/clock_report.tcl``) gives, for each clock and corner, the spread and mean of the register arrivals and the worst clock-pin slew, and for each SRAM its clock arrival against its earliest capture register.
On run N's routed and extracted database it gave the figures below.
The spread includes the deliberate delays, up to 1.53 ns after the mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register insertion delay, min / mean / max (ns)
     - Skew (ns)
     - Worst clock-pin slew (ps)
   * - ``clk``
     - slow
     - 1.777 / 2.122 / 3.651
     - 1.874
     - 153.8
   * - ``clk``
     - typical
     - 1.132 / 1.351 / 2.276
     - 1.143
     - 118.6
   * - ``clk``
     - fast
     - 0.765 / 0.917 / 1.542
     - 0.777
     - 95.6
   * - ``hclk``
     - slow
     - 0.855 / 0.882 / 0.896
     - 0.042
     - 37.4
   * - ``hclk``
     - typical
     - 0.546 / 0.566 / 0.577
     - 0.031
     - 24.5
   * - ``hclk``
     - fast
     - 0.364 / 0.381 / 0.389
     - 0.024
     - 16.9

The table above is release 1.0.1's.
Release 1.1 sizes the tree for its loads and delays fewer registers (Flow settings), and its clock report on run X's routed and extracted database gave the figures below.
Each spread includes 721 skew buffers, and the latest register at every corner is ``coef_read_data[10]``, which the skew step delayed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register insertion delay, min / mean / max (ns)
     - Skew (ns)
     - Worst clock-pin slew (ps)
   * - ``clk``
     - slow
     - 2.004 / 2.427 / 3.700
     - 1.695
     - 185.6
   * - ``clk``
     - typical
     - 1.239 / 1.495 / 2.265
     - 1.027
     - 122.5
   * - ``clk``
     - fast
     - 0.805 / 0.976 / 1.474
     - 0.669
     - 86.4
   * - ``hclk``
     - slow
     - 2.547 / 2.603 / 2.637
     - 0.090
     - 52.8
   * - ``hclk``
     - typical
     - 1.563 / 1.599 / 1.619
     - 0.057
     - 34.1
   * - ``hclk``
     - fast
     - 1.022 / 1.041 / 1.053
     - 0.031
     - 23.1

``hclk``'s arrival includes the seven delay cells at its root that bring it near ``clk``'s for ``shift``.
In run X four SRAM clock pins arrive after their earliest capture register at the slow corner: FFT memory 0 by 0.663 ns, the coefficient macro by 0.689 ns, the filter history by 0.317 ns and FFT memory 1 by 0.267 ns, so the plan is not met for those four, and their read paths meet setup in run X's sign-off.

After the tree, seven of the eight SRAM clock pins arrived before their earliest capture register and the coefficient macro 60 ps after it (run M3, the same tree).
Once routed, three arrive after it at the slow corner in run N: FFT memory 1 by 106 ps, the coefficient macro by 228 ps and the filter history by 96 ps.
The plan is therefore not met on the routed block for those three, and their read paths meet setup in run N's sign-off.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - ``rst_n``
     - port to ``clk`` and to ``hclk``
     - two-flop synchronizers
   * - ``ahb_hresetn`` copy
     - ``hclk`` flip-flop to ``clk``
     - two-flop synchronizer
   * - request toggle
     - ``hclk`` to ``clk``
     - four-flop synchronizer
   * - acknowledge toggle, ready flag
     - ``clk`` to ``hclk``
     - two-flop synchronizers
   * - address, write data, write flag
     - ``hclk`` to ``clk``
     - held while the request toggle crosses
   * - read data
     - ``clk`` to ``hclk``
     - held while the acknowledge toggle crosses

Every flip-flop is a scan flip-flop, swapped in at the floorplan stage.
Eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) are stitched in placement order after global placement, chains 0 to 6 on ``clk`` and chain 7 on ``hclk``.
No chain mixes clocks or ends on a synchronizer's first stage.
Register groups with a load enable are clocked through ``mcr_clock_gate``, whose test enable is ``scan_en``.

Flow settings
-------------

The flow builds the block with one of two sets of settings, which ``make SETTINGS=NAME`` selects: ``1.0.1``, the settings of release 1.0.1, and ``1.1``, the settings of release 1.1, which lower the block's power.
Each set has a build folder of its own (``build/flow`` for the default 1.1 settings, ``build/flow_1.0.1`` for the 1.0.1 settings), and every stage's stamp names the set, so that a stage built with one set is never taken for the other.
Both sets build from the same RTL with the same outline, keep-out, pin positions and macro placement, so the latencies (8 and 380 clocks) do not depend on them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 34

   * - Setting
     - 1.0.1
     - 1.1
     - Reason for 1.1
   * - ABC delay target
     - none: the script holds no ``{D}``, so ``-D`` never reaches ABC
     - 5,587 ps
     - the period (7,102 ps) less the setup uncertainty (210 ps), the clock-to-output (373 ps) and setup (332 ps) times of ``sg13g2_sdfrbpq_1`` at the slow corner, and 600 ps for the wires, which ABC does not see; the placed paths of the first 1.1 netlist ran about 0.7 ns longer than ABC's own estimate
   * - ABC sizing
     - ``buffer``, ``upsize`` and ``dnsize`` on the Liberty's wire-load model (``50k``)
     - ``buffer``, ``upsize`` and ``dnsize`` to the delay target, without wire loads
     - the wire-load model gave ABC a path of 178 ns before buffering; placement repair sizes for the real wires
   * - Adders, the products' final adders among them
     - Brent-Kung (the default ``$lcu`` map)
     - Sklansky (``+/choices/sklansky.v``)
     - at placement with ideal clocks the products' final adders were the worst paths: slow-corner setup -0.798 ns with Brent-Kung, -0.617 ns with Han-Carlson, -0.008 ns with Sklansky and +0.077 ns with Kogge-Stone; Kogge-Stone's wires raised the starting utilization to 53.53%, outside the 53% that the outline was sized for, and Sklansky's gave 53.05%
   * - Clock tree leaf buffer
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_2``, at most 8 sinks within 60 um
     - 8 clock pins of 2.94 fF and about 120 um of leaf wire at 0.145 fF per um come to about 41 fF, and a ``buf_2`` drives 69 fF within 150 ps at the typical corner; a ``buf_16`` takes 17 fF at its input and about four times a ``buf_4``'s internal energy per edge
   * - Clock tree inner and root buffers
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_8`` at branch points, on wire segments and at the root, 200 um apart
     - a segment of 200 um is 29 fF, and its wire delay (under 10 ps) is small beside the buffer's, so the spacing follows the buffer's drive, not the wire's RC; a ``buf_8`` drives two or four branches with under 150 ps of slew, and gave 0.1 ns less insertion delay than ``buf_4`` branch points for 0.5 mW more (tree study, run record Release 1.1 runs)
   * - Fanout splits and far-register buffers after the tree
     - the driver's master (``buf_16``)
     - the driver's master (``buf_2`` at a leaf, ``buf_8`` inside the tree)
     - a split keeps the sizes of the net that it splits
   * - Useful skew
     - targets 0.3 ns after the tree, 0.1 ns at global route and 0.05 ns after routing, before each stage's datapath repair
     - the same targets less 0.25 ns after the tree, and only on registers that still miss setup after each stage's datapath repair
     - each skew buffer draws clock power on every edge, and release 1.0.1 closed setup with 1,301 of them; a limit of 150 (run U) or 600 (run V) left setup at -0.796 and -0.162 ns, so 1.1 sets none
   * - SRAM clock pins
     - on a register leaf, moved up the tree while they arrive after their earliest capture register
     - the same, through a ``buf_8`` of their own at the leaf's driver, which moves up the tree in their place
     - a ``buf_2`` leaf carried 171 fF to FFT memory 0 with 746 ps of slew at the slow corner, and the memory took 5.84 ns from clock to output (run U)
   * - Setup margin of the datapath repair after the tree
     - 0.05 ns
     - 0.3 ns
     - the 0.3 ns that release 1.0.1's skew target kept for the loss from the tree to global route
   * - Layer values at global route and in the repair after routing
     - the platform's, times 0.8
     - the platform's
     - in the first 1.1 build global routing read -0.252 ns where the extracted routed wires read -2.820 ns, and a net that ran round an SRAM read 104 fF at global route and 223 fF extracted
   * - Setup floor of the gate to detailed routing
     - -0.3 ns
     - -0.5 ns
     - the platform's layer values read global routing below the extracted routed wires (run W: -0.382 against -0.294 ns)
   * - Transition limit of repair
     - the Liberty's 2.507 ns
     - 0.75 ns, at placement, after the tree, at global route and after routing
     - in the first 1.1 build the worst routed paths ran through weak drivers on long nets with 1.5 to 2.2 ns of slew, which the Liberty's limit allows
   * - ``hclk`` tree root in the margin stage
     - as built
     - delay cells (``sg13g2_dlygate4sd1_1``) until ``hclk``'s mean register arrival is within 0.3 ns of ``clk``'s at the slow corner
     - in ``shift`` both clocks come from one source, and ``ahb_hresetn``, which counts from ``hclk``, released eight bridge registers on ``clk`` 0.72 ns too early for removal at the slow corner (run W); every ``hclk`` path gains the same delay, and the paths between the clocks in ``func`` are bounded without clock latency
   * - Hold margin of the margin stage
     - 0.05 ns
     - 0.085 ns
     - sign-off read run W's fast-corner hold at +0.043 ns after a repair to 0.05 ns, and a repair to 0.065 ns came out 15 ps under its margin once extracted
   * - Power recovery (``repair_timing -recover_power``)
     - none
     - none
     - tried after the tree and not kept: it resized 674 cells for 0.4 mW of estimated power, took the slow-corner setup slack from +0.051 to +0.031 ns, and turned buffers of the reset distribution into ``sg13g2_dlygate4sd3_1`` cells, 1.4 ns each once routed

From Release 1.2 both settings share three steps of the margin stage that take the last setup misses on the routed database, and a fallback of the post-route repair.
They act only where a path misses the margin, so a layout that meets it is left as it was.

- A register whose D has less than 0.08 ns of setup gets a ``buf_2`` on its clock pin, if its Q paths have 0.3 ns and its D hold 0.2 ns to give. A register on a port path gets one only while it arrives at most 0.1 ns after the mean arrival of its clock, and also when it arrives more than 0.42 ns before it, since sign-off holds port registers to 0.5 ns of the mean.
- A register that drives over 100 fF into a path under 0.05 ns gets a ``buf_8`` beside it for its loads more than 50 um away, because the scan flip-flop has no larger size.
- A pass of the post-route repair that stops with RSZ-0074 (a global route that misses a pin) repairs setup by sizing alone.

Floorplan
---------

The block's outline is its die, a 3:2 rectangle.
The receive synthesizer's PLL takes the northwest corner, so a square keep-out of at least a quarter of the die height on a side holds no cells, macros, wires, supply straps or pins of the block.
Starting utilization counts the standard cells and the 442,602 um2 of the eight macros over the core less the keep-out.
The core was sized as W = 1.5 H with a keep-out of H/4, and the flow solved this for H from the synthesized cell area until RTL freeze.
The die adds the margins that rows and pins need and makes the outline exactly 3:2: 10.08 um (21 sites) on each side, 7.56 um (two rows) at the bottom, because the core starts on the row grid, and 5.74 um at the top.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit af70030.
Its synthesis gives 30,280 cells without buffers (38,383 with them), 4,617 flip-flops and 68 clock gates, with 552,775 um2 of cell area.
With the swap to scan flip-flops the cell area is 583,673 um2, so 53% starting utilization gives a core of 1740.48 x 1160.46 um (307 rows by 3,626 sites), on which the utilization measures 53.02%.
The outline is fixed from then on, and the floorplan script states it.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 1740.48
     - 1160.46
     - 2,019,757
   * - Die
     - 1760.64
     - 1173.76
     - 2,066,569
   * - Keep-out (northwest, from the die corner)
     - 300.20
     - 295.86
     - 88,817

The die is 1.5000 times as wide as it is high, and its area stays within the 2,083,084 um2 fixed at RTL freeze, when the die was 1760.64 x 1183.14 um (1.488 to 1).
The keep-out is the core's H/4 (290.12 um) plus the die margins, so it is at least 293.44 um, a quarter of the die height, on each side.
The target check holds the die's aspect ratio to 1.5 within 0.001 and the keep-out to a quarter of the die height.

The planned size is about 31,000 cells, and the frozen RTL's 30,280 cells without buffers meet it.
Sign-off's size check allows up to 62,000 cells, twice the plan, because synthesis settings alone move the count by half.

Every later RTL change needs a reason from a report, a review finding or a failing test, and is listed here.
There has been none up to Release 1.0 (commit c9276d1), whose clean build, run N, is signed off (README, Release 1.0).
Release 1.2 changes one thing: the low byte of ``ID`` comes from the eight tie pairs of the revision field instead of a constant, so that a metal revision can change it (Meuse-MCR design review, Review of Release 1.1, finding Q1).
Its value stays 0x01, so the testbench reads ``ID`` as before, and synthesis gives 31,815 cells against the 31,796 of Release 1.1. Sixteen of them are the tie cells of the pairs, in place of two shared ones, and ABC maps the rest of the logic a little differently, since its input changed (30,822 cells without buffers against 30,807).
Sign-off's ``utilisation_pct`` counts the whole core, and reads about two points lower.
Release 1.2.2 changes ``tick_take`` in ``mcr_hop``, so that no tick is taken while a firmware access to the timing table waits (1 ms tick, and Meuse-MCR design review, finding T1).
It is a metal revision, so ``rtl/`` keeps Release 1.2's code and the change is the patch ``eco/tick_rtl.patch``, which also sets the revision field to 0x03.

Macros are placed from the data flow, never turned by 90 degrees, with their pins toward the logic that uses them.
The positions below are those of run I, on the frozen core of 1740.48 x 1160.46 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Orientation
     - Place (x, y of the lower left corner, um)
   * - filter history 256x48
     - 596 x 119
     - MX, pins north
     - 10, 11 (south edge, west corner)
   * - filter coefficients 256x32
     - 417 x 119
     - R0, pins south
     - 10, 416 (west edge, facing the history across the MAC lanes)
   * - FFT memory 1
     - 784 x 64
     - MX, pins north
     - 587, 340
   * - FFT memory 0
     - 784 x 64
     - R0, pins south
     - 587, 775
   * - detector state 64x64
     - 784 x 64
     - MX, pins north
     - 966, 11 (south edge, east of the AHB pins)
   * - detector history 256x16
     - 237 x 119
     - R0, pins south
     - 1513, 193 (above the east end of the state macro)
   * - tracker MAC 256x64
     - 784 x 119
     - R0, pins south
     - 340, 1051 (north edge, east of the keep-out)
   * - tracker timing 256x32
     - 417 x 119
     - R0, pins south
     - 1165, 1051 (north edge, east of the MAC table)

The FFT memories sit 160 um (four channels) east of the coefficient macro.
The filter's traffic to the FFT band and the north of the block passes through that corridor, and with centred memories it was 61 um wide, so routed nets of the MAC lanes detoured by up to 2 mm (runs H and I, Second routed pass).
The band between the FFT memories is 784.5 x 370.3 um.
Macros keep 40 um channels, which carry soft placement blockages, and rows are cut within 2.5 um above and below each macro, because a flipped row closer than that to an SRAM's top edge breaks NW.b1.
The sample pins sit on the west edge below the keep-out, the time-base pins on the north edge east of the tracker macros, the slot pins on the east edge, and AHB, ``hclk`` and the scan ports on the south edge between the filter history and the detector state.

The supply grid has Metal1 rails under every row and vertical TopMetal1 straps (2.2 um wide, 75.6 um pitch) that are the block's supply pins, with no ring.
Metal5 straps every 15 um cross each SRAM and reach its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.
Over the rows the grid has no Metal5 straps, because they blocked the via stacks from the rails beneath them.
No strap enters the keep-out.
Signals route on Metal2 to Metal5, and TopMetal2 is left to the chip.

Spare cells
~~~~~~~~~~~

Spare cells let a later metal revision change a few gates and registers.
They are gathered into groups, and every group holds the cells below in one row.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - inversion, a polarity fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - gating and qualifying terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to an existing condition
   * - ``sg13g2_xor2_1``
     - 1
     - a comparison or parity bit
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path
   * - ``sg13g2_buf_2``
     - 1
     - a fanout or delay fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - registers, of the scan kind that the block uses, with reset
   * - ``sg13g2_tielo``
     - 4
     - ties of the group's 28 inputs, eight to a cell

Every input of a group, the flip-flops' ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` included, is tied low, and every output is left open.
A spare flip-flop is therefore held in reset with its clock stopped, and it is in no scan chain.
All spare cells are ``dont_touch`` and carry the name prefix ``spare_``, so that repair, the tree, routing and fill keep them and the project's scan checks and cell census count them apart.
Their clock pins are tied rather than left on the tree, because a ``dont_touch`` flip-flop stops the tree builder.
An ECO that uses a spare flip-flop moves its ``CLK`` pin from the tie net to the output net of the nearest leaf buffer of its clock with fewer than eight loads, so that the fanout limit still holds, and its ``RESET_B`` to the reset net of the registers it joins. The leaf's skew to the new register's neighbours is then read from the ECO's timing run, since the tree is not rebuilt.

Every register must lie within 150 um (Manhattan) of the centre of a group, and no group may sit in the keep-out or in a macro's 40 um channel.
The flow places groups after global placement and before the tree (``flow/spare_cells.tcl``).
Candidate places lie on a 40 um grid over the core and are moved to the nearest legal row, and groups are then chosen greedily, each at the candidate that covers the most registers still uncovered, until every register lies within 140 um of one.
The 10 um left to the limit allows for legalisation and repair, and the finish stage checks the 150 um limit on the routed database.

With the frozen RTL's 4,617 flip-flops this gives 66 groups, so the block carries 990 spare cells, 726 of them logic and flip-flops and 264 ties.
That is 3.1% of the 31,815 cells of the synthesized netlist, or 2.3% without the ties.
The 66 groups hold 132 spare flip-flops, so a fix can add about one register in every 35.
