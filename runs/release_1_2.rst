Release 1.2 runs
================

Release 1.2 adds spare cells, a revision field that metal can change and a timed capture mode to Release 1.1, with Release 1.1's flow settings otherwise.
Release 1.2.1 is its first metal-only revision, which changes the revision field and nothing else.
This record gives the candidate build (run Z), the failure that it met after routing and the fixes that followed, the candidate's revision 1.2.1 (run Z1), and the clean builds of both.

Run Z: the candidate
--------------------

Run Z was built stage by stage in ``build/flow`` with eight threads.
Synthesis gave 31,815 cells (30,822 without buffers), and the floorplan measured 53.08% starting utilization, within the target check's 53 +- 0.5%.
Global placement placed the eight revision pairs beside their readers, the read-data gates of ``hrdata[7:0]`` near the AHB pins, and 66 spare groups with 990 cells.

.. list-table::
   :header-rows: 1

   * - Stage, setup at slow on ``clk``
     - Release 1.1 (run Y)
     - Run Z
   * - Placement
     - +0.004 ns
     - -0.072 ns
   * - Tree, after repair
     - +0.056 ns
     - -0.014 ns
   * - Global route, before and after repair
     - -1.453 / -0.382 ns
     - -1.178 / -0.485 ns
   * - Detailed route, extracted
     - -0.294 ns (TNS -4.1)
     - -0.365 ns (TNS -12.3)
   * - Post-route repair, passes 1 / 2 / 3
     - +0.050 / +0.054 / +0.059 ns
     - -0.102 / -0.085 ns, then RSZ-0074

The third pass of the post-route repair stopped the build:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place19394/X' and net 'net19393'
      at grid (824400, 262800): found route to 7 pins, expected 8
    Error: eco.tcl, 221 RSZ-0074

The net is a fanout buffer of ``drain_point[19]`` that pass 2 had resized.
Only buffering builds trees from the global routes, so a pass that meets RSZ-0074 now repairs setup by sizing alone, as the margin stage does, and any other error still stops the stage.

One endpoint failed after pass 2, ``u_det.iq_high[20]`` at -0.254 ns on the extracted wires, and the next was at +0.059 ns.
Its paths start at the ``drain_point`` registers, whose gated branch reaches them at 3.18 ns at slow against 2.50 ns at the capture register.
``drain_point[19]`` drove a 180 um wire of 210 fF for 0.82 ns of clock-to-output, which sizing cannot shorten because the scan flip-flop has no larger size.
Useful skew never delayed the capture register, because it is the last flip-flop of a chain and so on a port path (``scan_out``), where useful skew keeps the tree's arrival.
The margin stage now takes the last violations on the routed database in three steps:

- a register whose D has less than 0.08 ns gets a ``buf_2`` on its clock pin if its Q paths have 0.3 ns and its D hold 0.2 ns to give, and a port register only if it arrives at most 0.1 ns after the mean
- a port register more than 0.42 ns before the mean gets one too, because sign-off holds port registers to 0.5 ns of the mean and read two at 0.503 ns early (``u_pfb.real_by_high[0][10]``)
- a launch register that drives over 100 fF into a path under the margin gets a ``buf_8`` beside it for its loads over 50 um away

.. list-table::
   :header-rows: 1

   * - Margin stage on run Z's post-route database
     - Setup at slow (flow's extraction)
     - Worst endpoint
   * - As in Release 1.1
     - not run (the post-route stage stopped)
     -
   * - Launch buffer and port-register skew buffer, from pass 2
     - +0.043 ns
     - ``u_fft.imag_part[0][45]``, behind a hold cell on ``scan_out[2]``'s register
   * - The same with a setup margin of 0.1 or 0.15 ns for sizing
     - +0.047 / +0.048 ns
     - the same
   * - Skew buffers under 0.08 ns with a D hold of 0.2 ns (the stage as committed, without the port window)
     - +0.055 ns
     - sign-off: setup +0.055 ns, but port skew 0.503 ns at slow
   * - The same, and skew buffers on port registers over 0.42 ns before the mean (the stage as committed)
     - +0.055 ns
     - sign-off: setup +0.055 ns, port skew within its limit at every corner

Run Z's margin stage put skew buffers on eight registers under 0.08 ns (``u_det.iq_high[20]``, ``u_fft.imag_part[0][45]`` and six more) and on three port registers 0.53 ns early (``u_pfb.real_by_high[0][9]`` and ``[10]``, ``u_pfb.imag_by_low[0][33]``), and a ``buf_8`` beside ``drain_point[19]``.
The finish stage's spare check found every register within 146.8 um of a group (``u_pfb.sum_real[0][47]`` the farthest) and failed, as it must, at a radius of 20 um.

``signoff run signoff/meuse_mcr.toml --record`` on run Z ended SIGNOFF OPEN with 28 checks passing and ``goals`` open on its two pending rows, and wrote its figures to ``runs/signoff.csv``:

::

    OPEN  goals        7 of 9 items passed, 0 s
            fail power_mw: 54.143 (at most 53) [open: ...]
            fail clock_power_mw: 13.055 (at most 12) [open: ...]
    SIGNOFF OPEN meuse_mcr (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The run before it, on the stage without the port-register step, failed ``clocks`` at ``port_skew/func/slow_1p08V_125C/clk: 0.50271 ns (at most 0.5)``, which the step mended.
The scan shift (SCAN SHIFT PASS, with the swapped and short chain files failing) and the four-state run (FOUR-STATE PASS) passed on run Z.
``make capture-hold`` found no hold miss between the test clocks with both on one edge: +0.348 / +0.165 / +0.053 ns from ``hclk`` to ``clk`` and +0.247 / +0.155 / +0.096 ns back, at slow, typical and fast.

.. list-table::
   :header-rows: 1

   * - Cells of run Z, by kind (``make cell-census``)
     - Count
     - Area (um2)
   * - Spare cells: ``inv_1`` / ``nand2_1`` / ``nor2_1`` / ``a21oi_1`` / ``o21ai_1`` / ``xor2_1`` / ``mux2_1`` / ``buf_2``
     - 132 / 66 / 66 / 66 / 66 / 66 / 66 / 66
     - 719 / 479 / 479 / 599 / 599 / 958 / 1,198 / 599
   * - Spare flip-flops ``sdfrbpq_1``, spare ties ``tielo``
     - 132, 264
     - 8,383, 1,916
   * - Revision ties
     - 16
     - 116
   * - Tree buffers ``buf_2`` / ``buf_4`` / ``buf_8`` / ``buf_16``
     - 351 / 32 / 1,070 / 1
     - 3,184 / 464 / 25,238 / 45
   * - Skew buffers ``buf_2``
     - 1,162
     - 10,542
   * - Hold cells, of them at ``hclk``'s root
     - 2,196, 8
     - 35,800

Sign-off's power report gives the 990 spare cells 0.18 uW of leakage and no internal or switching power, the 264 spare ties 0.015 uW of it, and the revision pairs 0.001 uW.
The spare groups lie on the checkerboard-like pattern that the greedy choice gave, with none in the keep-out or a macro channel:

.. image:: images/spare_map_run_z.png

Not measured on run Z: the clock arrival at the ports and the timing views' figures of the integration notes, which are run X's.

Run Z1: Release 1.2.1 on run Z
------------------------------

Run Z1 is ``make eco-signoff`` on run Z's routed database.
The patched copy synthesized to the same 31,815 cells, and the moves step read the revision from the routed DEF and the patched netlist:

::

    revision in the database 0x01, in the netlist 0x02
    bit  database  netlist  action              reader
      0         1        0  moved to tie_low    _49825_/B
      1         0        1  moved to tie_high   _49821_/A1
    ...
    eco: touched nets routed with Metal2 as the top layer
    held nets: 48950 of 48950 identical
    eco layers: changed masks Metal1 Via1 Metal2 Via2 Metal3

The two nets that lose their reader had been routed up to Metal3 in run Z, so removing their wires changes Metal3 and Via2, although the new wiring stays on Metal1 and Metal2.
Every held net's DEF text is run Z's, and the stream comparison finds no change on any base layer or on any mask from Via3 up.

``signoff run signoff/meuse_mcr_eco.toml --out build/signoff/eco_1.2.1`` ended SIGNOFF OPEN with 30 checks passing and the same two power goals open.
``frozen`` passed its 11 items (base layers, pins, outline, and every layer from Via3 to TopMetal2 unchanged), with 0 cells added, removed, resized or moved and 4 nets rerouted, and ``record`` passed against run Z's rows.
The testbench of the patched copy reads ``ID`` as 0x4D435202, and the same patched RTL with the unpatched testbench fails its bench check, as it must.

Clean builds
------------

Run AA is ``make signoff`` in a clean clone of 40322f8, in one go with no override and eight threads, from 08:46:49 to 10:20:37 (93 minutes 48 seconds) while CI shared the machine for ten of them.
It built Release 1.2 to GDS and the views, signed it off, ran the four-state run and the scan shift, then built Release 1.2.1 from that database, signed it off and shifted through it.

.. list-table::
   :header-rows: 1

   * - Step of run AA
     - Result
   * - Sign-off of Release 1.2
     - SIGNOFF OPEN, 28 passed, ``goals`` open on power and clock power, ``lock`` not applicable in the clone, ``record`` 20 of 20
   * - Four-state run, scan shift of 1.2
     - FOUR-STATE PASS, SCAN SHIFT PASS
   * - ECO of 1.2.1
     - 2 reader pins moved, 48,950 of 48,950 held nets unchanged, masks Metal1 Via1 Metal2 Via2 Metal3
   * - Sign-off of Release 1.2.1
     - SIGNOFF OPEN, 29 passed, ``frozen`` 11 of 11, ``record`` 20 of 20, ``goals`` open as for 1.2
   * - Scan shift of 1.2.1
     - SCAN SHIFT PASS
   * - ``signoff run signoff/meuse_mcr.toml --release`` on run AA's database
     - SIGNOFF FAIL, 29 passed, ``goals`` failed on the two pending rows, which a release may not hold open
   * - ``signoff run signoff/meuse_mcr_eco.toml --release`` on run AA's databases
     - SIGNOFF FAIL, 30 passed with ``frozen``, ``lock`` and ``record``, ``goals`` failed on the same two rows

Every stage database from the floorplan to ``6_final.odb``, the DEF, the netlists and the views' LEF, netlist and Liberty of run AA have the SHA-256 of run Z's, and those of Release 1.2.1 of run Z1's.
Not compared: the GDS and SPEF, which carry time stamps.
