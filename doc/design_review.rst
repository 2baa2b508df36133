Meuse-MCR design review
=======================

The plan was reviewed against the requirements before the RTL was written, and a second set of cases was worked through the plan later.
Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it.
Runs named ``test=NAME`` are runs of the top-level testbench, and their results are in the run records.
A row whose covering run has not been made yet says so in its last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A neighbor with a 255 ms dwell gets a wrong slot number after about 9 s when slots are counted as powers of two of microseconds, and a shifted time base gives only 14 of the 16 slot bits.
     - high
     - A timing entry holds dwell, slot number and elapsed milliseconds, advanced by a 1 ms tick from a wrap-safe compare.
     - ``test=tracker``: model vectors with dwells of 15, 100, 250 and 255 ms across the slot-number wrap and the time-base wrap, timing table and map checked after each tick
     - passes at commit 413f057
   * - R2
     - Firmware loads a table before the frames start, no firmware slot comes, and the AHB bus hangs.
     - high
     - While the frame engine is stopped every macro clock belongs to firmware, and each table has a stated longest wait.
     - ``test=registers_tables``: every register and table loaded and read back before enable and after ``rst_n`` alone, each wait bounded
     - passes at 413f057
   * - R3
     - Random SRAM contents after power-up raise false detects and unknown outputs.
     - high
     - A 256-clock clearing pass after reset, and again on every rising enable for the five frame memories.
     - ``test=startup``; the four-state Icarus run is not built yet
     - ``test=startup`` and the four-state run pass (8,822 clk cycles, no unknown output)
   * - R4
     - One reset alone leaves the bridge toggles unequal, so an access is replayed, dropped or invented.
     - high
     - Either reset resets the ``clk`` half, which copies the request toggle into the acknowledge toggle on release; an access in flight during ``rst_n`` ends with ERROR; no write is posted.
     - ``test=reset_clk`` and ``test=reset_ahb``: each reset alone after an odd and an even number of accesses, one access in flight
     - both pass at 413f057
   * - R5
     - A re-synchronized ``ahb_hresetn`` loses the first transfer after reset.
     - high
     - The slave uses ``ahb_hresetn`` directly, released synchronously by AHB; only its ``clk`` copy is synchronized.
     - ``test=reset_ahb`` and ``test=reset_clk``: a register write, a register read and a table access in the first cycle after release; recovery and removal on ``hclk`` in the sign-off timing run
     - both pass at 413f057; recovery and removal met in func at every corner in the first full sign-off run
   * - R6
     - ``rst_n`` near the edge of a table write corrupts another word through a partly reset address.
     - medium
     - SRAM address and data registers have no reset, and the reset is synchronized on both edges, so macro pins change only at clock edges.
     - ``test=reset_write``: ``rst_n`` at every phase of a coefficient write, then the whole table read back; the flow's target check, which finds every SRAM address, data and mask pin (506) driven by a register whose reset is tied off
     - passes; target check passes on run F
   * - R7
     - The detect latency is 8 clocks by the usual count, not 7, so no spare clock exists.
     - low
     - The specification states 8 clocks and defines both reference points.
     - ``test=workload``: ``FIGURE detect_latency`` and the locked goals
     - 8 clocks, spread 0
   * - R8
     - Rotating four pages literally puts both transform pages in one single-port macro every other frame.
     - low
     - Each memory is its own two-page ping-pong buffer, and the transform uses only even frame cycles.
     - Immediate assertions in ``mcr_fft`` on every macro access, and ``test=workload`` comparing every drained sample with the model
     - no assertion fired; workload passes
   * - R9
     - SRAM inputs driven straight from a register miss hold by 0.23 to 0.70 ns.
     - medium
     - Delay cells at the macro pin edges, inserted by hold repair after the clock tree.
     - Hold slack at the slow and fast corners in the sign-off runs, and the SRAM input report of the flow's final stage
     - met in run I after the repair that follows routing: hold +0.188 ns slow and +0.053 ns fast, every SRAM input at least 0.059 ns at fast, 320 delay cells among the drivers of SRAM pins (Second full sign-off run); run G had missed by 0.137 ns and 0.061 ns
   * - R10
     - A read-modify-write sweep of 256 entries needs 1.45 frames.
     - medium
     - Every sweep only reads and advances on the fly; the write-back runs behind a pointer in the free clocks.
     - ``test=tracker``: firmware writes timing entries during the write-back, map checked against the model, wait checked against the bound
     - passes; longest timing-table wait 808 of 1089 hclk cycles
   * - R11
     - The FFT logic does not fit a 250 um band between the two FFT memories.
     - medium
     - The band is about 370 um.
     - The density map and layout picture of the placed run (runs/)
     - 49.4% in run F
   * - R12
     - Two definitions of utilization give two outlines.
     - medium
     - The 53% is measured over the core less the keep-out by the project's script; sign-off's ``utilisation_pct`` is reported beside it.
     - The floorplan target check in CI
     - 52.89% at the floorplan of run F (50.69% over the whole core); target check passes
   * - R13
     - ``TAPS`` does not move the cell count.
     - low
     - The first synthesis measures 6, 7 and 8 taps and keeps the value nearest the planned size.
     - The synthesis record in runs/
     - 6, 7 and 8 taps within 0.6%; 8 kept
   * - R14
     - Turned SRAMs are not reached by the horizontal Metal5 straps, and their pins fall under their Metal3 blockage.
     - high
     - No macro is turned by 90 degrees.
     - The floorplan target check in CI (macro orientations) and sign-off's macros and grid checks
     - target check passes on run F; sign-off macros check passes on run F

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - An asynchronous reset that falls just before a ``clk`` edge in mid-write lets the macro enable and the address register sample different halves of the change, so another table word is written.
     - high
     - ``rst_n`` and the ``clk`` copy of ``ahb_hresetn`` are synchronized on assertion as well as release, so every ``clk`` register changes at one edge and recovery and removal are timed.
     - ``test=reset_write`` and ``test=reset_clk``; the race itself needs timing, so the sign-off recovery and removal checks cover it
     - both pass at 413f057; recovery and removal met in func at every corner in the first full sign-off run
   * - S2
     - ``rst_n`` clears the ``hclk`` bridge half asynchronously, so the slave can see equal toggles before the flag and answer OKAY for a lost access.
     - high
     - The ``hclk`` half is never cleared by ``rst_n``. The slave sees ``rst_n`` and the ready flag only through two-flop ``hclk`` synchronizers, and the ``clk`` half restores equal toggles at least four clocks after it drops ready.
     - ``test=reset_clk``: access in flight during ``rst_n`` must end with ERROR
     - passes at 413f057
   * - S3
     - The 1 ms tick has no defined start, so a time base far from zero at reset freezes or races the tracker, and entries loaded before enable are late.
     - high
     - The next tick time is loaded with the time base plus 1000 at reset release, and ticks and the write-back run while the frame engine is stopped.
     - ``test=tracker`` with a time base far from zero at reset and entries loaded before enable
     - passes at 413f057 (time base from 0xFFFFEA84)
   * - S4
     - A twiddle rotation can raise a component by 1.414 and wrap 16 bits, and the filter's rounding position was not given.
     - medium
     - The filter rounds away 12 bits, and every filter sum and every FFT rounding saturates to 16 bits, in the RTL and the model.
     - ``test=overflow``: the 30000 + 30000j case through the filter and FFT, compared with the model
     - passes at 413f057
   * - S5
     - The timing write-back needs a read and a write per entry, so it takes six frames, and firmware held off for three frames can write an entry before the pointer reaches it.
     - medium
     - Two accesses per entry (47 entries a frame, six frames), firmware held off from the tick until the last write, and the longest wait stated as six frames plus the access slot.
     - ``test=tracker``: firmware writes during the write-back land after it, within the stated wait
     - passes at 413f057

Findings from the routed runs
-----------------------------

These cases were found in the reports of the first full sign-off run and the runs after it, not in a review of the plan.
They change the RTL or the floorplan, so they are listed with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - The copied address drives the register read mux, whose sources lie in every unit, and the result must reach the read-data register in the same clock: -3.24 ns from ``table_index[0]`` to ``bridge_read_data`` at sign-off.
     - high
     - The register index is decoded into a one-hot select in one clock and the mux runs in the next, so a register access completes in the second ``clk`` cycle.
     - ``test=registers_tables``, ``test=reset_clk``; sign-off slack of run I
     - all ten bench runs pass at af70030; no register read path fails in run I
   * - L2
     - The filter's coefficient register also feeds the bridge, and repair buffers that net toward the bridge, 900 um from the MAC lanes (-2.93 ns into ``u_pfb.real_by_high``).
     - medium
     - A second register at the macro pins holds the firmware read, and the lane register drives only the lanes.
     - ``test=registers_tables`` (coefficient read-back); sign-off slack of run I
     - passes at af70030; the coefficient paths into the lanes miss by up to 0.36 ns in run I (through repair's buffer chains), against 2.93 ns in run G
   * - L3
     - With centred FFT memories the corridor between the coefficient macro and FFT memory 1 is 61 um wide, and the filter's nets to the band and the north detour through it or round memory 1, by up to 2 mm.
     - high
     - The FFT memories sit four channels (160 um) east of the coefficient macro.
     - global route of runs H and I (Second routed pass)
     - setup at global route before repair -2.87 ns in run I against -6.76 ns in run H
   * - L4
     - A flipped row 2.18 um above the coefficient macro leaves the P-well between its N-well and the macro's under 1.8 um: 132 markers of NW.b1.
     - medium
     - Rows within 2.5 um of a macro are cut.
     - ``drc`` in the sign-off run of run I
     - no NW.b1 marker above the coefficient macro; the zero horizontal halo of run I left 371 markers at the SRAMs' side edges, fixed in the floorplan but not yet routed (Second full sign-off run)

Findings of the review of the first full pass
---------------------------------------------

These cases come from a review of run I's reports and of the sign-off of the first full pass.
The results name run J (routed from the flow of commit 93af772), run K (the same tree, routed from commit d79d210), the sign-off of run J, and run N, the clean build of the release, which are recorded in the run records Closure pass: run J, Sign-off of run J, Closure pass: useful skew and long nets, and Release 1.0 runs.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - Setup repair at the tree and at global route strings rebuffer cells in series: 62 of run I's 121 failing endpoints, and 25 in a row on the worst path.
     - high
     - The tree stage removes every rebuffer cell behind the first of its chain before its last round, which only sizes, swaps and clones. Repair at global route no longer rebuffers, because removing buffers there crashes the router.
     - worst paths after the tree and at global route of runs J and K
     - met at the tree and at global route: the 20 worst paths after the tree carry one rebuffer cell in all (84 in one path before the removal), setup after the tree -0.344 ns against run I's -0.607 ns; the 20 worst paths of run J's sign-off carry one
   * - C2
     - FFT memory 1 into the gated ``drain_point`` registers missed by 0.66 ns, because the gated branch arrived 0.6 ns before the memory's clock pin.
     - high
     - The clock plan has every SRAM clock pin arrive no later than its earliest capture register, and the tree stage moves the pin up the register tree until it does. Clock gates sit on their branches.
     - the clock report of runs J, K and N at the tree and after routing, hold at fast in sign-off
     - partly met: after the tree seven of eight macros arrive first; after routing three arrive 96 to 228 ps after their earliest capture register in run N (specification, Clock plan), and every read path meets setup and hold in run N's sign-off
   * - C3
     - The filter's first products (-0.75 ns) and the detector's energy sum (-0.80 ns) miss setup.
     - medium
     - Cells alone leave 1.30 to 1.51 ns (18 to 21% of the period) in each product stage at placement, so the RTL was not rebalanced. The wire dominates, and repair and layer assignment were improved instead.
     - timing with ideal and placed wires on run I's placement (Closure pass: run J), run N's sign-off
     - met in run N without an RTL change: registers that miss setup are clocked late where the stage after them has time to give (useful skew), and run N meets setup at every corner
   * - C4
     - Global route read 0.6 to 1 ns worse than the tree, so runs passed the route gate of -0.3 ns only with an override.
     - medium
     - Global-route layer values fitted to the extraction, resistance-aware layer assignment, clock gates on their branches, no rebuffer chains.
     - global route of runs J, K, M3 and N; the release run of ``make signoff``
     - met: with useful skew at the tree and at global route, global route reads -0.178 ns in run M3 and -0.251 ns in run N, and ``make signoff`` goes through the committed gate of -0.3 ns
   * - C5
     - 371 DRC markers at the SRAMs' side edges, where run I's rows abut the macros.
     - high
     - Rows are cut 2.4 um from the macros' sides and 2.5 um from their tops and bottoms.
     - ``drc`` in the sign-off runs of runs J and K
     - met: 0 DRC markers in run J's sign-off
   * - C6
     - Eight SRAM ``A_DOUT`` pins over 64 fF, 12 slew and 13 capacitance misses, and five scan inputs without a port buffer.
     - high
     - Repair at global route and after routing keeps a fifth of the slew and capacitance limits in hand. Port buffers are dont_touch outside hold repair.
     - ``electrical`` in the sign-off runs of runs J, K and N
     - met in run N: nets over a limit on routed wires get a strong buffer at their driver, SRAM outputs over nine tenths of 64 fF and nets over nine tenths of the slew limit get one in a last stage on the routed database, and every scan input has its port buffer
   * - C7
     - 168 ps of clock-pin slew at the typical corner on ``table_write_data``, behind one clock gate.
     - medium
     - A leaf whose sinks lie more than 180 um from its buffer is split in two, and a register on an inner clock net gets its own buffer where its slow-corner slew passes 200 ps.
     - ``clocks`` in the sign-off runs of runs J, K and N
     - met in run N: worst clock-pin slew 118.6 ps at typical; registers over 150 um from the driver of an inner net get their own buffer, and every repair pass after routing buffers clock pins over 190 ps at slow
   * - C8
     - The block's outline, its die, was 1.488 to 1 rather than 3:2.
     - medium
     - The die is 1760.64 x 1173.76 um with the core unchanged, and the target check holds the die's aspect ratio and a keep-out of a quarter of the die height.
     - the target check on run I (fails) and on run J (passes), and in CI
     - met: 1.5000, keep-out 300.19 x 295.86 um from the die corner
   * - C9
     - With both test clocks from one source, a hold false path between them in shift hid every crossing hold check.
     - low
     - Four exceptions name only the 84 functional D pins fed from the other clock, and every other crossing is timed.
     - Hold between the test clocks in shift
     - met on run I: 8 removal checks timed, worst +0.371 ns at fast; sign-off's shift checks pass
   * - C10
     - With the acknowledge synchronizer shortened to one stage, the bridge answers one ``hclk`` cycle early and no test noticed.
     - low
     - The interface document gives the least wait states of every access, and the testbench holds every access to them.
     - the testbench on the mutant (``tests/cases/ack_sync_one_stage.diff``) and sign-off's mutants check
     - met: the mutant fails all ten runs, and sign-off's draw kills it
   * - C11
     - The README quoted the fabric-clock figure from the flow's report.
     - low
     - Every figure that sign-off measures is quoted from sign-off, with its run.
     - the README
     - met: the README quotes every figure that sign-off measures from the sign-off of run J, the fabric clock from its timing report

Review of the release 1.1 plan
------------------------------

The plan to lower the block's power with the RTL frozen was reviewed before its first build.
Each finding is covered by a check in the flow or by a run of the Release 1.1 record.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - Synthesis passed ``-D`` to ABC, but the script held no ``{D}`` and was read from a file, so no delay target ever reached ABC, and its sizing commands read the Liberty's wire-load model.
     - high
     - At 1.1 the script is passed inline, so that the ``abc`` command puts the target in place of ``{D}``, and the target is derived in the specification (Flow settings).
     - ABC's own log in ``synth.log``, which echoes ``map -B 0.9 -D 5587``, ``upsize -D 5587`` and ``dnsize -D 5587``
     - met: the log of every 1.1 synthesis shows the target, and ABC's final estimate is 5,424 ps on the first 1.1 netlist
   * - P2
     - Power moves far more than the 2% that ``record`` allows, so a release built before the recorded figures were renewed would fail ``record``.
     - high
     - The candidate is built and ``signoff run --record`` renews ``runs/signoff.csv`` in the release commit, and only then is the release built from a clean checkout of that commit.
     - the release procedure in the run record Release 1.1 runs
     - met: ``--record`` on run X renewed ``runs/signoff.csv`` in 7723b9b, and run Y, the clean build of b839620, passed ``record`` against it
   * - P3
     - A sharper reset distribution would take removal margin from ``shift`` (+0.066 ns at fast in release 1.0.1).
     - medium
     - The reset distribution is left to the flow's repair as before, and power recovery, which turned its buffers into delay cells, is not used. The 0.75 ns repair transition of 1.1 still resizes and rebuffers it like every other net.
     - sign-off's ``shift`` hold and removal slack at the fast corner on the candidate and on the release build
     - met in run X: removal +0.230 ns and hold +0.085 ns at fast in ``shift``; run W, before the margin stage balanced the test clocks, missed removal by 0.72 ns at slow, from the later ``clk`` tree rather than from the reset
   * - P4
     - The clock targets named skew and mean arrival without saying over which registers, so the deliberately delayed registers could be left out.
     - medium
     - The project's clock report takes both over every register of the clock and names the registers that set the minimum, the maximum and the worst slew.
     - ``flow/clock_report.tcl`` on the final database of each build
     - met: every clock report of the 1.1 builds names its extremes
   * - P5
     - One build folder for both settings would let a stage built with one set be taken for the other.
     - medium
     - ``SETTINGS`` selects a build folder of its own, and every stamp names the settings; CI runs the flow checks with both.
     - CI (``make ci``), and the check that ``SETTINGS=1.0.1`` gives release 1.0.1's synthesized netlist and globally placed database byte for byte
     - met: the netlist and ``3_1_global.odb`` have the SHA-256 of release 1.0.1's build, and CI passed with both settings in 7 min 10 s

Review of Release 1.1
---------------------

Release 1.1 was read as a hand-off after its release build.
The findings below are covered by Release 1.2 and Release 1.2.1 (run record Release 1.2 runs).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - Q1
     - No logic of the block can be changed once the base layers are made, because the layout has no spare cells, and firmware cannot tell one metal revision from another, because the revision byte of ``ID`` is a constant that synthesis folds into the read logic.
     - high
     - Spare-cell groups within 150 um of every register (specification, Spare cells), and a revision field of eight tie pairs that a metal edit can swap (specification, Revision field).
     - the finish stage's spare check, the target check, the chain trace and the scan shift, and Release 1.2.1, which changes the field by metal alone
     - met in run Z: 66 groups with 990 spare cells, every register within 146.8 um of one; run Z1 changed ``ID`` from 0x4D435201 to 0x4D435202 with ``frozen`` passing on the base layers
   * - Q2
     - Release 1.1's three missed clock-plan targets (``clk`` skew, mean arrival and the skew-buffer count) were stated in the README but not listed in ``signoff/pending``.
     - medium
     - Each stands in ``signoff/pending`` under a key without a colon, with its best figure and what limits it, until a run meets it.
     - ``signoff/pending`` and the README's pending list
     - met: three rows, carried into Release 1.2 and 1.2.1
   * - Q3
     - The capture cycle of scan is no constrained mode, and the figure behind the rule of one clock pulse per capture comes from Release 1.0.1.
     - medium
     - A ``capture`` mode in sign-off, and a project script that measures hold between the clocks with both pulsed on one edge.
     - sign-off's ``capture`` mode at every corner, and ``make capture-hold`` on the routed database
     - met in run Z: ``capture`` passes at every corner (hold +0.067 ns and removal +0.159 ns at fast), and with both clocks on one edge none of the 92 endpoints between them misses hold (+0.053 ns at fast)

Review of the Release 1.2 plan
------------------------------

The plan for spare cells, the revision field, the capture mode and the metal-only revision was reviewed before its first build.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The floorplan's ``repair_tie_fanout`` replaces each used tie cell with a new one named after its load and deletes the original, which leaves a revision pair split.
     - high
     - The pairs are ``dont_touch`` from the netlist's first read in the floorplan, and the placement script fails if a pair is missing.
     - ``flow/revision_pairs.tcl``, which finds all 16 cells by name after global placement, and the cell census
     - met in run Z: all 16 cells kept their names to the routed database, which ``make cell-census`` counts as ``revision_tie``
   * - E2
     - Clock groups in the capture mode would fail sign-off's ``constrained`` check, which accepts exclusive groups only behind a clock mux, and would drop the real setup path from a shift edge of one clock to the capture pulse of the other.
     - high
     - Hold alone is cut between the registers of the two clocks, by ``set_false_path -hold`` in each direction, and setup stays timed.
     - sign-off's ``constrained``, ``exceptions`` and ``slack`` in ``capture``
     - met in run Z: ``constrained``, ``exceptions`` and ``slack`` pass in ``capture``, with setup +35.97 ns at slow
   * - E3
     - The spare flip-flops are on no chain, so the project's scan checks would fail on them or count them into the chains.
     - medium
     - The target check, the chain trace and the scan shift count them apart by their ``spare_`` prefix against the spare list of the build, and each fails on a database or netlist without one spare flip-flop.
     - ``make target-check-spares`` in CI, the negative step of the chain trace in ``make views`` and of ``scripts/scan_shift.sh``
     - met in run Z: the three checks pass with 132 spare flip-flops apart, and each failed on the copy without one (131 against the list's 132)
   * - E4
     - A plain incremental ``detailed_route`` also moves neighbouring wires and clock trunks, and lowering the top layer on a routed database stops at the old guides (DRT-0155).
     - high
     - The changed nets are routed in a scratch session read from the DEF, with every other net made special, and their wiring is spliced into the patched database.
     - the held-net comparison of the ECO stage and the layer comparison of the two streams
     - met in run Z1: 48,950 of 48,950 other nets are the same DEF text, and the masks that changed are Metal1 to Metal3 with Via1 and Via2
   * - E5
     - A sign-off run of the ECO configuration with ``--record`` would overwrite Release 1.2's figures, and one without a folder of its own would empty Release 1.2's.
     - medium
     - Each configuration names its release (``meuse_mcr-1.2``, ``meuse_mcr-1.2.1`` and ``meuse_mcr-1.2.2``), so that each records and compares its own rows, and each ECO's sign-off runs with ``--out build/signoff/eco_RELEASE``.
     - the ``eco-signoff`` and ``eco-function`` targets
     - met in run Z1 under the shared name, and in runs AB and AB1 with a name for each release, each recorded once with ``--record``


Findings after Release 1.2.1
----------------------------

This case was found by a run of the tracker against the bound of the firmware waits, after the time base jumped forward.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 25 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - After a time-base jump of 16 ms, a read of ``TIMING[11]`` waits 13,694 ``hclk`` wait states, because the tracker takes each owed tick in the clock after the last write of the write-back before it, so a waiting firmware access to the timing table never gets a clock until no tick is owed.
     - high
     - A tick is not taken while a firmware access to the timing table waits (Meuse-MCR specification, 1 ms tick), made in Release 1.2.2 as a metal revision on two spare cells.
     - ``test=tracker``, which ends with a 16 ms jump and four timing reads and writes during the catch-up, each held to the bound of the firmware waits
     - met in run AB1: the eleven runs pass on Release 1.2.2, with 819 ``hclk`` wait states at most for a timing access against 1,089; Release 1.2 and 1.2.1 fail the case and stand in ``signoff/pending``
