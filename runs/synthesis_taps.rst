First synthesis and the TAPS count
==================================

We synthesized the RTL of commit 8e4bba2 at ``TAPS`` 6, 7 and 8 with ``flow/synth.tcl`` against the slow Liberty (1.08 V, 125 C), mapping for delay with ``abc -D 7102``.
The flat runs are ``make synth TAPS=N``, and the hierarchical runs that give the unit areas are ``make synth-study``.
Cells are counted without the buffers that ABC inserts, since the floorplan stage removes them.

Flat synthesis
--------------

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells without buffers
     - ABC buffers
     - Flip-flops
     - Clock gates
     - Cell area with buffers (um2)
   * - 6
     - 30,547
     - 7,563
     - 4,299
     - 66
     - 536,901
   * - 7
     - 30,466
     - 7,529
     - 4,298
     - 66
     - 537,488
   * - 8
     - 30,642
     - 7,595
     - 4,297
     - 66
     - 538,372

The three counts lie within 0.6% of each other, and 8 taps is the nearest to the planned 31,000 cells (1.2% under it).
We keep ``TAPS`` at 8.
The two MAC lanes are shared across taps, so only the tap counter and the address decode change with it, as the design review expected.

After ``remove_buffers`` and the swap to scan flip-flops, the floorplan stage measured 564,554 um2 of cells at 8 taps, against the 560,000 um2 that the plan assumed.
The outline it derives at 53% is 1723.68 x 1149.12 um of core.

Units
-----

The hierarchical run at 8 taps keeps each unit apart.
It maps with fewer buffers and slightly more cells (31,256) than the flat run, because no logic is shared across unit boundaries.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells without buffers
     - Area (um2)
   * - Polyphase filter (``mcr_pfb``)
     - 4,500
     - 6,838
     - 92,697
   * - FFT (``mcr_fft``)
     - 8,500
     - 10,642
     - 161,658
   * - Detector (``mcr_det``)
     - 4,500
     - 7,647
     - 108,184
   * - Hop tracker (``mcr_hop``)
     - 4,500
     - 3,425
     - 70,139
   * - Slot steering (``mcr_steer``)
     - 3,500
     - 1,087
     - 30,039
   * - Register slave and bridge (``mcr_ahb``, ``mcr_bridge``)
     - 3,500
     - 1,169
     - 22,128
   * - Input and sequencer (``mcr_rx``, ``mcr_seq``)
     - 2,000
     - 447
     - 8,747

At 6 and 7 taps only the filter and the detector move, by at most 32 cells.
The filter, FFT and detector are each 1.25 to 1.7 times their planned size, and the tracker, steering and control units are well under theirs, so the total agrees with the plan while its split does not.
The figures hold no delay cells at the macro inputs, which the plan counts, because the RTL has none and hold repair comes after the clock tree.
