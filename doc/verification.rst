Meuse-MCR verification
======================

The top-level testbench (``tb/meuse_mcr_tb.sv``) drives the block only through its ports, as ``dut``, and checks every output against the specification or against the reference model's case files.
It was written from the specification and the interface document, not from the RTL.
Sign-off builds it with Verilator and runs each of its eleven runs once (``signoff run signoff/meuse_mcr.toml --only bench``).
Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it drives and checks
     - Findings
   * - ``test=workload``
     - the workload case: 120 frames of noise and FSK bursts in ten channels, every slot load and start record at its exact edge, ``DROP_COUNT``, the map and the channel powers; prints ``FIGURE frame_clocks``, ``FIGURE detect_latency`` and ``FIGURE e2e_latency`` and fails if a latency differs from 8 or 380
     - R7, R8
   * - ``test=registers_tables``
     - every register's reset value, write and read-back, W1C and read-only rules, ERROR on unmapped addresses and wrong sizes, and every table loaded and read back before enable and again after ``rst_n`` alone, each wait bounded
     - R2
   * - ``test=slots``
     - slot exhaustion, ``RESERVE``, releases and re-grants, a release and a detect on one slot at one edge
     - allocator rules
   * - ``test=cadence``
     - a missing word and misplaced valids set the cadence error, W1C clears it, and the schedule does not move
     - cadence
   * - ``test=reset_clk``
     - ``rst_n`` alone in mid-traffic after an odd and an even number of bridge accesses, with one access in flight, then a register write, a register read and a table access right after the release
     - R4, R5, S1, S2
   * - ``test=reset_ahb``
     - the same with ``ahb_hresetn`` alone
     - R4, R5
   * - ``test=reset_write``
     - ``rst_n`` at 32 points of a coefficient write, then the whole table read back
     - R6, S1
   * - ``test=tracker``
     - the tracker case: dwells of 15, 100, 250 and 255 ms, slot-number and time-base wraps, timing table and map after every tick, firmware writes during the write-back with the wait bounded, and a 16 ms jump of the time base with four timing reads and writes during the catch-up, each held to the bound of the firmware waits
     - R1, R10, S3, S5, T1
   * - ``test=startup``
     - reset values of the outputs, the clearing pass, and no detect from the cleared state in the first frames
     - R3
   * - ``test=overflow``
     - the overflow case: saturation in the filter, the butterflies and the twiddle products, compared with the model
     - S4
   * - ``test=restart``
     - ``rst_n`` alone at 32 points of the frame in mid-traffic and a stop by ``CTRL`` at 16 more, each new start compared with the reference at every edge
     - restarts

The testbench drives both resets high for three clocks at power-up and then asserts them, because the simulators apply an asynchronous reset only on its falling edge.
Under Verilator no signal is unknown, so the unknown-value watchers of ``test=startup`` cannot fail there, and the four-state run below stands in for them.

Sign-off function checks
------------------------

``make signoff-function`` runs sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks, and CI runs it at every landing.
At commit 413f057 all five passed in 3 minutes 22 seconds on 8 cores, and the mutants check left three survivors.
One of them was the acknowledge synchronizer of ``mcr_bridge`` shortened to one stage.
The bridge then answers every ``clk``-domain access one ``hclk`` cycle early, and no run noticed, because the testbench bounded the waits from above only.

Every access of every run that ends with OKAY is now also held to its least number of wait states (Meuse-MCR interface, Registers).
The testbench computes that count from the address, the direction and the clock periods of the run, and a shorter wait fails the run with a message such as ``AHB read 0x0108 answered after 5 wait states, least 6``.
Each run prints the shortest wait of each access type next to the longest.
Over the ten runs on the unchanged RTL, the shortest wait of each access type equals its stated count (6 for registers and ``POWER`` writes, 7 for ``COEF`` and ``POWER`` reads, 8 for ``MAC_LO``, ``MAC_HI`` and ``TIMING``).

We built the testbench as ``tb/bench.mk`` does on a copy of the RTL whose acknowledge synchronizer has one stage (the patch is ``tests/cases/ack_sync_one_stage.diff``), outside the repository.
All ten runs ended with ``BENCH FAIL``, and every failed check that they printed was the new one, for example ``AHB write 0x204c answered after 7 wait states, least 8``.

We then ran ``signoff run signoff/meuse_mcr.toml --only lock,design,bench,coverage,mutants -j 4`` on the working tree on top of commit 5a1332d.
All five checks passed in 3 minutes 28 seconds.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``lock``
     - 2 of 2 items
   * - ``design``
     - 14 of 14 items
   * - ``bench``
     - every run ends with ``BENCH PASS``, frame 352 clocks, detect latency 8, end-to-end latency 380
   * - ``coverage``
     - lines 99.7 % (1114 of 1117), branches 98.4 % (368 of 374)
   * - ``mutants``
     - 29 of 30 caught over all modules, 19 of 20 in control logic

The draw took the shortened synchronizer again (mutant 9, bit 0 of the constant in ``stage[STAGES-1]`` inverted), and ``test=reset_ahb`` caught it with the new check.
One mutant (``u_fft.memory0_read`` stuck at 1 at the macro's ``A_REN`` pin) was set aside without proof, as a change of a RAM's pins only, and redrawn.
The draw can change between runs, so another run may take other mutants.
Two survivors remained, within the bars: ``u_steer.frame_time`` without its reset, and ``u_fft.point_active`` stuck at 1.

We looked in the specification and the interface document for a behaviour at the ports that either of the two survivors changes, and found none.
No test was written for them, because a test that caught them would hold the block to more than the documents state.

* ``frame_time`` is loaded from the time base at the end of frame cycle 8 of every frame while the engine runs.
  A start record is loaded only in frame cycle 8 + 2c of a frame whose drain is valid, and the record of channel 0 takes the time base directly, so every record reads a value loaded in its own frame.
  After every start, whether after a reset or a stop, FFT frames -1 and 0 run before the first frame with a valid drain, and frame cycle 8 of each loads the register.
  The value held over a reset, or the start value after power-up, therefore never reaches ``slot_rec_time``.
* ``point_active`` gates the clock of the butterfly output registers and starts the valid flags of the multiplier pipeline.
  Stuck at 1, these registers also load between groups and between passes.
  Every transform write follows the frame schedule, though, and takes the two points of its own group, which leave the pipeline in the clocks just before the write.
  The words written to both FFT memories are the same, and so is everything drained from them.

To check this reading, we applied each mutant to a copy of the RTL outside the repository with ``patch -p1``.
The patches are ``tests/cases/steer_frame_time_no_reset.diff``, which removes the reset of ``frame_time``, and ``tests/cases/fft_point_active_stuck.diff``, which ties every read of ``point_active`` to 1.
The mutants check models a lost reset by holding the register's reset input inactive, which the first patch matches.
It also runs every bench with all registers starting at one (``+verilator+rand+reset+1``), and a register without a reset keeps that value until its first load, so we ran both start values.

The search added one run to the testbench, ``test=restart``.
It asserts ``rst_n`` alone at 32 points of the frame in mid-traffic (frame cycles 2 to 13 among them) and stops the engine by a ``CTRL`` write at 16 more, and each new start is compared with the reference at every edge.
It passes on the unchanged RTL and catches neither mutant, and it stays in the testbench as a test of restarts in mid-traffic (Meuse-MCR specification, Frame schedule).

* ``make -f tb/bench.mk bench`` in a copy of the repository, with zero start values, on the unchanged RTL and on each patched copy.
* The same testbench built with ``--x-initial unique``, with zero and with all-ones start values, and with a monitor bound into ``dut`` in these builds only.
  The monitor folds every output port into a checksum at every falling edge of its clock.
  A ``slot_rec_time`` changed on purpose in an RTL copy changed the workload run's checksum and failed the workload run and ``test=restart``, so the monitor and the run see the record fields.

An assertion of ``mcr_fft`` fails in the first clock, before the reset has acted, when every register starts at one, so the all-ones builds left the RTL's assertions out in all three copies, as the mutants check's netlist does.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - RTL
     - ``tb/bench.mk``, zero start
     - monitor build, zero start
     - monitor build, all-ones start
   * - unchanged
     - 11 of 11 runs pass
     - 11 of 11 runs pass
     - 11 of 11 runs pass
   * - ``frame_time`` without its reset
     - 11 of 11 runs pass
     - 11 of 11 runs pass, every checksum equal
     - 11 of 11 runs pass, every checksum equal
   * - ``point_active`` stuck at 1
     - 11 of 11 runs pass
     - 11 of 11 runs pass, every checksum equal
     - 11 of 11 runs pass, every checksum equal

No output of either mutant differed from the unchanged RTL's in any clock of any run.
This rests on the stimulus of these runs and on our reading of the RTL, and it is not a proof.
The monitor was not added to the testbench, because it compares two copies of the RTL and checks nothing on its own.

We then ran ``signoff run signoff/meuse_mcr.toml --only lock,design,bench,coverage,mutants -j 4`` on the working tree on top of commit 0ea60dd, with the two patches and ``test=restart`` added.
All five checks passed in 2 minutes 28 seconds.
The eleven bench runs took 7.0 seconds together in ``tb/bench.mk``'s build, against the limit of 40.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``lock``
     - 2 of 2 items
   * - ``design``
     - 14 of 14 items
   * - ``bench``
     - 15 of 15 items, all eleven runs end with ``BENCH PASS``, frame 352 clocks, detect latency 8, end-to-end latency 380
   * - ``coverage``
     - lines 99.7 % (1114 of 1117), branches 98.4 % (368 of 374)
   * - ``mutants``
     - 30 of 30 caught over all modules, 19 of 20 in control logic

Both mutants were in the draw.
``frame_time`` (mutant 1) was set aside without proof, under the check's rule for changes that show only at a RAM's idle pins, in unused reads or order of words, or in scan mode, and redrawn, together with ``u_fft.memory0_read`` at ``A_REN`` (mutant 12).
``point_active`` (mutant 106) is the one survivor in control logic.
An earlier run of the same check left ``frame_time`` a survivor, because that analysis may not finish, so a later run may list it again.

Case files
----------

The reference model (``model/meuse_model.py``) computes the block's outputs bit for bit from the specification: rounding and saturation, the polyphase filter, the three FFT passes and the drain order, the detector, the DH1CF hash with the tick rule, and the slot allocator with its release rules.
It shares no code with the RTL.
``model/make_cases.py`` builds the stimulus of each case, runs the model on it and writes the stimulus and the expected results to ``tests/cases/``.
``make cases`` runs the model's self-check (``model/check_model.py``) and then the generator.
The generator is deterministic, so a second run rewrites the same files.

Every case file is plain hex text for ``$readmemh``.
The first line is a comment naming the generator, and every other line holds one value of the file's fixed width, in lower-case hex with leading zeros.
Line numbers below count values only, from 0, so the comment is not counted.

Edge offsets
~~~~~~~~~~~~

All times in the case files are edge offsets from ``s``, the ``clk`` edge that samples the first accepted word (word 0 of frame 0).
Offset ``o`` means edge ``s + o``.
The rules that the expected values follow are these:

* input word k is driven so that it is sampled at offset ``11k``
* channel c of input frame n loads the slot outputs at offset ``352n + 721 + 2c`` and is seen at the ports in the clock that follows
* the drain read of that sample, which is the reference of the detect latency, is at offset ``352n + 713 + 2c``
* the end-to-end latency is measured from offset ``352n + 341`` (word 31 of frame n) to the load of channel 0, and is 380
* a start record of frame n carries the ``tbase_time`` value sampled at offset ``352n + 720``
* a release in the release file is the ``slot_release`` value sampled at its offset, so the testbench holds the mask on the port for the one clock that ends at that edge

A load at offset ``o`` for channel c of frame n therefore gives a detect latency of ``o - (352n + 713 + 2c) = 8`` and an end-to-end latency of ``o - 2c - (352n + 341) = 380``.
The testbench computes both from the port activity it sees and the frame and channel in the output file.

Datapath cases
~~~~~~~~~~~~~~

The workload, slots and overflow cases share one set of files, named ``<case>_<kind>.hex``.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Lines
     - Contents, in line order
   * - ``_param``
     - 32
     - 15
     - case parameters, see the next table
   * - ``_coef``
     - 32
     - 256
     - ``COEF[a]`` in line a (a = 32t + w)
   * - ``_rx``
     - 48
     - 32F
     - input word k in line k, in the ``rx_data`` layout (Meuse-MCR interface, Ports)
   * - ``_table``
     - 104
     - param line 6
     - one neighbor per line: index in bits 103:96, ``TIMING`` in bits 95:64, EUI-64 address in bits 63:0 (``MAC_HI`` in 63:32, ``MAC_LO`` in 31:0), by rising index
   * - ``_release``
     - 40
     - param line 7
     - one release per line: edge offset in bits 39:8, ``slot_release`` mask in bits 7:0, by rising offset
   * - ``_out``
     - 96
     - param line 8
     - one slot output per line, by rising offset, see below
   * - ``_power``
     - 32
     - 64
     - ``POWER[c]`` after input frame F - 1 in line c

.. list-table::
   :header-rows: 1

   * - Param line
     - Contents
   * - 0
     - number of input frames F
   * - 1 to 5
     - ``THRESHOLD``, ``SFD0``, ``SFD1``, ``POWER_FLOOR``, ``RESERVE``
   * - 6, 7, 8
     - number of lines in the table, release and output files
   * - 9
     - number of output lines that carry a start record
   * - 10
     - ``DROP_COUNT`` after input frame F - 1
   * - 11, 12
     - ``MAP0``, ``MAP1`` (expected-channel map)
   * - 13
     - last checked edge offset, ``352(F - 1) + 847``
   * - 14
     - ``TAPS`` the case was built for (8)

An output line holds these fields.
At most one slot loads at any edge, because the channels of a frame are two clocks apart and a channel is held by one slot at most.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:64
     - edge offset at which ``slot_valid[slot]`` is loaded with 1
   * - 63:48
     - input frame n
   * - 47:44
     - slot (0 to 7)
   * - 43:36
     - channel c (0 to 63)
   * - 35:32
     - 1 when the same edge loads a start record for this slot and channel, else 0
   * - 31:0
     - ``slot_data`` field of the slot, ``{I, Q}``

A run of a datapath case goes as follows:

#. Reset both domains, then write ``COEF``, every neighbor of the table file (``MAC_LO``, ``MAC_HI``, ``TIMING``) and the five registers of param lines 1 to 5.
#. Hold ``tbase_time`` so that no tick is taken during the run: ``(tbase_time - T0) mod 2^32 < 1000`` at every edge, where T0 is the value at the release of ``rst_n``. A microsecond count (one step per 141 clocks) meets this when the run from reset to its last check is shorter than 140,800 clocks.
#. Set ``CTRL.enable``, wait for the clearing pass, then drive the words of the rx file at the cadence. After the last word, keep driving zero words at the cadence so that ``STATUS.CADENCE`` stays clear.
#. Drive the releases at their offsets.
#. From ``s`` to the last checked offset, expect exactly the slot loads of the output file, and a start record exactly where its flag is set, with the record's slot and channel and the timestamp rule above. No other ``slot_valid`` bit and no other ``slot_rec_valid`` may be loaded with 1 in that interval.
#. Clear ``CTRL.enable`` so that the write takes effect between offsets ``352F + 500`` and ``352F + 700``. The detector has then written back frame F - 1 and has not read frame F. Read ``DROP_COUNT``, ``MAP0``, ``MAP1`` and ``POWER[0]`` to ``POWER[63]`` and compare them with the param and power files.

Workload
~~~~~~~~

The workload is 120 frames of Gaussian noise (standard deviation 40 LSB in I and Q) with FSK bursts in ten channels.
A burst is continuous-phase 2-FSK at the channel's centre with a deviation of 50 kHz and one bit per 256 input samples, which is one bit per four frames, so every sample phase of the detector sees every bit.
It sends four preamble bits (0101), the SFD most significant bit first, and random payload bits.
The prototype is a Kaiser-windowed sinc (beta 7, 512 taps, cutoff at half the channel spacing, peak scaled to 32767).
Because the branch sum runs forward through each block of 64 samples, the coefficient table holds every 64-tap block of that lowpass reversed (``h(64t + b) = g(64t + 63 - b)``).
Its response is -6 dB at 200 kHz from the channel centre and below -70 dB from 325 kHz.

.. list-table::
   :header-rows: 1

   * - Channel
     - Burst starts (frame)
     - Amplitude (LSB)
     - SFD
     - Expected
     - Outcome
   * - 0
     - 0
     - 190
     - SFD0
     - no
     - slot 0 at frame 80, released in the last release
   * - 27
     - 2
     - 210
     - SFD1
     - no
     - slot 1 at frame 82, released at offset ``352 x 94 + 100``
   * - 12
     - 4
     - 170
     - SFD0
     - yes
     - slot 2 at frame 84
   * - 51
     - 6
     - 200
     - SFD1
     - no
     - slot 3 at frame 86, released at frame 104
   * - 20
     - 8
     - 190
     - SFD0
     - no
     - slot 4 at frame 88
   * - 63
     - 10
     - 180
     - SFD0
     - yes
     - slot 5 at frame 90, released in the last release
   * - 40
     - 12
     - 220
     - SFD1
     - yes
     - slot 6 at frame 92
   * - 33
     - 16
     - 190
     - SFD0
     - no
     - dropped four times with two slots free (``DROP_COUNT`` = 4)
   * - 45
     - 20
     - 170
     - SFD1
     - yes
     - slot 1 at frame 100, after the release of slot 1
   * - 50
     - 3
     - 22
     - SFD0
     - no
     - below ``POWER_FLOOR`` (0x20000), so never detected

``THRESHOLD`` and ``RESERVE`` are at their reset value 2 and the SFD registers at theirs.
The expected map holds channels 7, 12, 40, 45 and 63 from five valid neighbors.
A sixth neighbor (index 200) has dwell 0, so it is invalid, and its hash gives channel 33.
If the RTL counted it, channel 33 would be expected and granted instead of dropped.
The release at frame 95 frees slot 7, which holds no channel, and has no effect.
Every burst channel detects in all four sample phases, one frame after the other, and the power of the noise channels stays more than 18 dB below the power floor.

Slots
~~~~~

The slots case drives the allocator through exhaustion, the reserve, releases and re-grants in 44 frames.
It sets ``SFD0`` to 0x0000, ``THRESHOLD`` to 1, ``POWER_FLOOR`` to 0x80000 and ``RESERVE`` to 3.
Each active channel carries a steady tone 50 kHz below its centre (amplitude 140 LSB, no noise), so its phase falls by 45 degrees a frame, its discriminator bit is 0 and its histories stay within one bit of zero.
A tone channel therefore detects in nearly every frame from the frame at which its power passes the floor, and a channel that loses its slot asks again in its next frame.
Silent channels have a zero history too, but their power stays far below the floor.
The map holds the five expected channels 2, 9, 14, 38 and 60.

The tones start two frames apart, and the slots fill in this order:

* channels 5 and 17 (unexpected) take slots 0 and 1 at frames 12 and 14, channel 9 (expected) takes slot 2 at frame 16, and channels 30 and 44 (unexpected) take slots 3 and 4 at frame 18
* channel 22 (unexpected) is dropped from frame 19 on, because only three slots (equal to ``RESERVE``) are free
* channel 60 takes slot 5 at frame 22, and channels 2 and 38 take slots 6 and 7 at frame 25
* channel 50 (unexpected) and channel 14 (expected) are dropped while every slot is busy

The releases then test the rules of the specification (Slot steering, Release and collision).

.. list-table::
   :header-rows: 1

   * - Offset
     - Slots
     - Situation
     - Outcome
   * - 11297
     - 2
     - one clock before the decision for channel 9 (frame 30), which slot 2 holds
     - channel 9 is allocated afresh and gets slot 2 with a new start record at frame 30
   * - 11934
     - 1
     - before the decisions of frame 32
     - channel 14 (expected) takes slot 1 at frame 32, and channel 17 is dropped from then on
   * - 12678
     - 7
     - before the decisions of frame 34
     - slot 7 is free for channel 38, which held it
   * - 12764
     - 7
     - at the edge that grants slot 7 to channel 38 (frame 34)
     - the grant and its start record are dropped without a count, and channel 38 gets slot 7 with a start record at frame 35
   * - 13864
     - 5
     - at the decision edge of channel 60 in frame 37, which slot 5 holds
     - the frame 37 sample is not loaded, and channel 60 gets slot 5 again with a start record at frame 38
   * - 14459
     - 0
     - at the edge that loads channel 5 of frame 39
     - that sample is loaded, and channel 5 is dropped from frame 40 on
   * - 14966
     - 3, 4
     - after the loads of frame 40
     - slots 0, 3 and 4 are free, which equals ``RESERVE``, so every unexpected channel stays dropped
   * - 15212
     - 0
     - slot 0 is free
     - no effect
   * - 15501
     - 6
     - before the decisions of frame 42
     - channel 2 (expected), which held slot 6, detects first and takes slot 0, the lowest free slot, and channel 5 is dropped with three slots free

``DROP_COUNT`` is 64 at the end.

Overflow
~~~~~~~~

The overflow case saturates every rounding stage in 12 frames.
Every coefficient is 16384, and the input is a full-scale tone of amplitude 2047 exactly at the centre of channel 32 (FFT bin 1), the same in every frame.
The filter output of branch b in frame n is 4(n + 1) times its input sample until it saturates, which it does in most branches from frame 4 on, so the FFT sees a clipped tone.
Its butterflies then round sums such as 131070 to 32768 and saturate, and a rotation by W(8) of a scaled point of 32767 + 32767j saturates to 32767 + 0j.
The model counts 616 saturated filter outputs, 154 saturated butterfly outputs and 120 saturated twiddle products.
Channel 32 drains 32767 + 0j from frame 4 on.

``SFD0`` is 0x0000, ``THRESHOLD`` is 3, ``POWER_FLOOR`` is 0x100000 and ``RESERVE`` is 7, so an unexpected channel is granted only when all eight slots are free.
The table holds one invalid neighbor, so the map is empty.
Channel 32 detects at frame 0 and holds slot 0 until the release at offset 3968 (frame 9).
Channel 28 (bin 61, the third harmonic of the clipped tone) then takes slot 0 at frame 10.
Channel 36 and the other detects of channels 28 and 32 are dropped, and ``DROP_COUNT`` is 12 at the end.

Tracker
~~~~~~~

The tracker case steps the time base by 1000 us at a time and checks the timing table and the expected-channel map after every tick.
It has no datapath expectations.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Lines
     - Contents, in line order
   * - ``tracker_param``
     - 32
     - 5
     - start time T0, number of steps K, number of neighbors N, number of firmware writes W, step size (1000)
   * - ``tracker_table``
     - 104
     - N
     - the neighbors before the first step, in the layout of the datapath ``_table`` file
   * - ``tracker_write``
     - 112
     - W
     - step j in bits 111:104, then a neighbor in the ``_table`` layout, by rising step
   * - ``tracker_timing``
     - 32
     - (K + 1) N
     - ``TIMING`` of neighbor e (in table-file order) after step j in line jN + e, with j = 0 for the loaded table
   * - ``tracker_map``
     - 64
     - K + 1
     - expected-channel map after step j in line j (``MAP1`` in bits 63:32, ``MAP0`` in bits 31:0)

A run goes as follows:

#. Hold ``tbase_time`` at T0 from before the release of ``rst_n``, so that the next tick time is T0 + 1000.
#. Write every neighbor of the table file, set ``CTRL.enable`` and drive zero words at the cadence for the whole run, so that the frame engine runs. The zero input never raises a detect.
#. Wait 704 clocks (two tracker frames), then compare ``MAP0``, ``MAP1`` and every listed ``TIMING`` entry with step 0.
#. For step j from 1 to K, set ``tbase_time`` to ``T0 + 1000j`` (mod 2\ :sup:`32`), which makes exactly one tick due. Wait 8 clocks, then issue the writes of step j (``MAC_LO``, ``MAC_HI``, ``TIMING``) while the write-back runs. Wait until ``TRACKER`` bit 0 reads 0 and the writes have completed, then 704 more clocks, and compare the map and every listed entry with step j.

The time base moves only at the steps, and each step must start after the checks of the previous one.
A firmware ``TIMING`` write waits for the write-back, so its value is the one seen after the step.

The case starts at T0 = 0xFFFFEA84, so the time base and the next tick time wrap through 2\ :sup:`32` between steps 5 and 6.
Its entries cover these cases:

.. list-table::
   :header-rows: 1

   * - Neighbor
     - Slot, elapsed, dwell at step 0
     - Outcome
   * - 0
     - 65535, 12, 15
     - slot number wraps to 0 at step 3
   * - 1
     - 4660, 97, 100
     - next slot at step 3
   * - 42
     - 4660, 86, 0 (invalid)
     - unchanged by ticks, written at step 2 as 10, 14, 15, next slot at step 3
   * - 77
     - 65535, 245, 250
     - slot number wraps to 0 at step 5
   * - 99
     - 7, 50, 100
     - made invalid (all zero) at step 6
   * - 128
     - 300, 250, 255
     - next slot at step 5
   * - 150
     - 32767, 8, 15
     - next slot (32768) at step 7
   * - 200
     - 65535, 254, 255
     - slot number wraps to 0 at step 1
   * - 254
     - 513, 30, 20
     - elapsed already above the dwell, so the first tick moves it to slot 514 with elapsed 0
   * - 255
     - 1000, 0, 15
     - written at step 4 as 2000, 14, 15, next slot at step 5

Spare cells, revision field and metal revision
----------------------------------------------

Release 1.2 adds project checks that sign-off does not make, and each one is run once on a bad input that it must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Where it runs
     - What it holds
     - Bad input that must fail
   * - Spare coverage (``flow/spare_report.tcl``)
     - finish stage
     - every register within 150 um of a spare group's centre
     - the same database at a radius of 20 um
   * - Target check, scan section
     - CI, ``make ci-flow``
     - every functional flip-flop in a chain, every spare flip-flop in none with its pins on tie-low nets, and the spare counts of the build's spare list
     - ``make target-check-spares``, a copy of the placed database without one spare flip-flop
   * - Flow check (``flow/check_flow.tcl``), unclocked pins
     - CI, ``make ci-flow``
     - the only unclocked register pins are the tied clock pins of the spare flip-flops in the spare list
     - ``make target-check-spares``, the same copy without one spare flip-flop, in ``shift``
   * - Chain trace (``scripts/scan_chains.py``)
     - ``make views``, ``scripts/scan_shift.sh``
     - the chains of the netlist view, with the spares counted apart against the spare list
     - the netlist view without one spare flip-flop
   * - Capture hold between the clocks (``make capture-hold``)
     - on a routed database, by hand
     - hold from ``hclk`` to ``clk`` and back with both clocks on one edge, one corner per session
     - a missing SPEF
   * - Edits of a metal revision (``flow/eco_revision.tcl``, patch step)
     - ``make eco-revision ECO_RELEASE=1.2.2``
     - each spare input leaves a spare tie net, each spare output was open, each moved pin was on its named net, and each load count is as written
     - ``tests/cases/eco_edits_wrong_count.txt``, which expects four loads of a net that has three
   * - Held nets of the metal revision (``scripts/eco_revision.py held``)
     - ``make eco-revision``
     - every net that the ECO did not touch has the DEF text of the start, and the only new nets are those that the ECO made
     - ``tests/cases/eco_moved.def``, in which an untouched net moved
   * - Masks of the metal revision (``scripts/eco_layers.py``)
     - ``make eco-revision``
     - the masks that changed between the two streams, and none of the base layers
     - the streams of ``tests/cases/eco_start.def`` and ``eco_moved.def``, in which a cell moved

The function checks of each metal revision (``make eco-function ECO_RELEASE=1.2.1`` and ``ECO_RELEASE=1.2.2``) run sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` on its patched copy of the sources, and CI runs both, with the four-state run of Release 1.2.2's copy (``make eco-four-state ECO_RELEASE=1.2.2``).
The time-base jump at the end of ``test=tracker`` fails on Release 1.2's RTL and on Release 1.2.1's copy, whose first timing read hangs after 10,891 wait states against the bound of 1,089, so their ``bench``, ``coverage`` and ``mutants`` checks stand in ``signoff/pending``.
On Release 1.2.2's copy all eleven runs pass, and the longest timing wait is 819 ``hclk`` wait states.
The patched RTL with the unpatched testbench fails its bench check with ``ID: read 0x4d435202, expected 0x4d435201``, which shows that the testbench reads the revision field.
