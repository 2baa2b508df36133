Scan shift and four-state runs
==============================

Meuse-MCR powers up with unknown SRAM contents, and the clearing pass after ``rst_n`` writes zero to the filter history, both FFT memories and the detector's history and state, and marks every timing entry invalid.
Its scan flip-flops are stitched after global placement into eight chains, seven on ``clk`` and one on ``hclk``, in placement order.
Sign-off checks neither of these, so two scripts of our own do:

- ``scripts/four_state.sh`` (``make four-state``) runs ``tests/four_state_tb.sv`` on the RTL in Icarus.
- ``scripts/scan_shift.sh`` (``make scan-shift``) writes the netlist of ``build/flow/3_place.odb``, traces its chains with ``scripts/scan_chains.py`` and shifts a pattern through every chain in Icarus with ``tests/scan_shift_tb.sv``.

Both print a last line of PASS or FAIL and exit non-zero on a failure, a missing tool or model, a time-out or a crash.

Four-state run
--------------

The testbench compiles the files of ``design.json`` with the kit's SRAM models (``FUNCTIONAL``, whose memory array starts at X) and the kit's clock-gate model.
Both resets start high, fall once the clocks run, and rise again 12 clocks later.
Checks start four ``clk`` edges after the fall, when the synchronized reset has asserted.
From then on every ``clk`` edge checks ``slot_valid``, ``slot_rec_valid``, ``scan_out``, ``slot_data`` and the start-record fields, and every ``hclk`` edge checks ``ahb_hreadyout``, ``ahb_hresp`` and ``scan_out``, each for X and Z.
An RTL assertion that fires after that point also fails the run.

After the resets the testbench reads ``STATUS`` (which waits for the clearing pass), writes all 256 coefficient words and reads one back, writes ``SFD0`` and ``SFD1`` as zero and sets ``CTRL`` enable.
Zero SFD values match the cleared sign histories, so every channel detects and the slots carry samples from the first drained frame.
A small tone on channel 5 is sent every 11 clocks for eight frames.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Value
   * - ``clk`` / ``hclk`` cycles checked
     - 8,822 / 4,010
   * - frames after the first ``rx_valid``
     - 8 (``FRAME_COUNT`` 7 when read)
   * - ``slot_valid`` cycles / start records
     - 36 / 6 (two slots are reserved for expected channels)
   * - unknown values / assertions after reset
     - 0 / 0
   * - run time (compile and run)
     - 4 s

Assertions fire before the reset acts, because every register is X until then.
They are counted only from the start of the checks.

Note that the coefficients are kept through both resets and unknown at power-up, as the register table says.
With only eight words loaded, the filter result is X from its first word and every slot output is X from the first drained frame, so the testbench loads all 256 words.
The firmware start-up of the integration notes loads the whole table before the enable as well.

Scan shift run
--------------

The script writes the netlist with OpenROAD (``read_db``, ``write_verilog``) into ``build/checks/scan``.
``scripts/scan_chains.py`` then traces each chain from ``scan_in[i]`` through buffers and inverters to the SCD pin it reaches, and on from that flip-flop's Q, until ``scan_out[i]``.
A net that reaches no SCD pin or more than one ends the trace with an error.
The clock of every scan flip-flop is followed back through buffers, inverters and clock gates to ``clk`` or ``hclk``.

We identify a synchronizer's first stage by name.
The script collects the instance names of ``mcr_sync`` from the RTL and takes the flip-flop named ``NAME.stage[0]`` under each, which must exist in the netlist.
It found six, one for each ``mcr_sync`` instance.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and both resets inactive, and runs both clocks at 20 MHz (``hclk`` a quarter period behind).
Each chain gets its own pseudo-random pattern of 1,402 bits, more than twice the longest chain.
After n rising edges, ``scan_out[i]`` must show the bit shifted in before edge n - L + 1, for every n from L on, where L is the traced length.
The run used the placed database present in the build folder at the time, with 4,569 scan flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 20 40

   * - Chain
     - Clock
     - Length
     - Bits checked
     - Last flip-flop
   * - 0
     - ``clk``
     - 637
     - 765
     - ``u_det.ii_middle[11]``
   * - 1
     - ``clk``
     - 637
     - 765
     - ``u_pfb.word_cycle[3]``
   * - 2
     - ``clk``
     - 637
     - 765
     - ``u_fft.memory1_data[8]``
   * - 3
     - ``clk``
     - 637
     - 765
     - ``slot_data[229]``
   * - 4
     - ``clk``
     - 637
     - 765
     - ``u_fft.captured_word0[37]``
   * - 5
     - ``clk``
     - 637
     - 765
     - ``u_fft.captured_word0[58]``
   * - 6
     - ``clk``
     - 637
     - 765
     - ``u_hop.timing_q[29]``
   * - 7
     - ``hclk``
     - 110
     - 1,292
     - ``u_bridge.hold_write_data[23]``

Every chain showed its pattern after exactly its traced length, no chain mixes clocks, no chain holds an inverter, and every scan flip-flop is in one chain.
The first stages sit inside chains 0 and 7 and end none of them.
The run takes about 75 s: 1 s for the netlist, 1.5 s for the trace, 8 s to compile and 62 s to simulate.

The script gives Q of every flip-flop of the kit's models a delay of 0.1 ns, in a copy in the build folder, because in Icarus a flop behind a clock gate or tree buffer can otherwise take its neighbour's new value.
This placed netlist has no clock tree yet, and a run with the unchanged models passed as well.
The delay matters once the script is given a database with a clock tree.

Checks on bad inputs
--------------------

Each bad input was a scratch copy in ``build/checks``, and none was committed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Bad input
     - What the check printed
   * - Four-state, clearing pass
     - RTL copy with ``clearing`` and ``clear_tracker`` never set in ``mcr_seq.sv`` (``--rtl``)
     - ``UNKNOWN slot_valid`` and ``slot_rec_valid`` from clk cycle 6480, the first drained frame 722 clocks after the first word, 2,911 unknown values, and the steering assertions at ``mcr_steer.sv`` lines 293 to 298
   * - Four-state, reset
     - ``--plusarg +skip_reset``, so neither reset is asserted
     - ``UNKNOWN ahb_hreadyout`` and ``ahb_hresp`` from hclk cycle 6, then a time-out
   * - Four-state, coefficients
     - ``--plusarg +coefficient_words=8``
     - ``UNKNOWN slot_valid`` from clk cycle 1512, 2,628 unknown values
   * - Scan trace and shift, broken chain
     - netlist copy with the SCD of ``u_pfb.real_by_high[0][8]`` in chain 3 moved to the SCD net of its predecessor ``u_pfb.real_by_low[0][15]``
     - The trace printed ``reaches 2 scan inputs or outputs`` and ``338 scan flip-flops are in no chain``.
       The shift, given the original length of 637, printed ``373 of 765 bits wrong`` and ``pattern found after 636 edges``.
   * - Scan trace, clocks
     - netlist copy with one chain 3 flip-flop clocked from ``hclk``
     - The trace printed ``chain 3: mixes clocks clk, hclk``, and the shift found the pattern of chain 3 after 636 edges.
   * - Scan trace, chain end
     - netlist copy in which the last flip-flop of chain 0 and ``u_seq.u_sync_reset.stage[0][0]`` swap names
     - ``chain 0: ends on the first synchronizer stage``

Every one of these runs ended with FAIL and a non-zero exit.

Not checked
-----------

- The four-state run covers one power-up with zero SFD values and no ``slot_release``, and neither reset in mid-traffic.
  The sign-off testbench covers those runs in two-state simulation.
- The scan run shifts only.
  Capture, the reset bypass of ``scan_mode`` and the clock-gate test enable under capture were not simulated.
- The end-of-chain check rests on the instance names that synthesis keeps for ``mcr_sync``, and a renamed synchronizer would not be found.
  The script fails when an ``mcr_sync`` instance of the RTL has no first stage in the netlist.
- The runs above shifted the placed netlist, before the clock tree.
  We later shifted the routed netlist of run G too (``make scan-shift SCAN_ODB=build/signoff_input/6_final.odb``): every chain gave its 765 bits (1,292 on chain 7) after exactly 637 edges (110 on chain 7), and the run ended with SCAN SHIFT PASS.
