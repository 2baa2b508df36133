Release 1.2.2 runs
==================

Release 1.2.2 is the second metal-only revision of Release 1.2.
It mends finding T1 of the design review: after a jump of the time base, a firmware access to the timing table waited until the tracker had taken every owed tick.
This record gives the failing case, the rebuild of the start databases (run AB), the ECO (run AB1), its sign-off, and the clean build of all three releases (run AC).

Failing case
------------

The locked testbench ends ``test=tracker`` with a 16 ms jump of the time base and four timing reads and writes during the catch-up, each held to the bound of the firmware waits (Meuse-MCR specification, Firmware waits).
On Release 1.2's RTL the first read does not end:

::

  CHECK FAIL [389934.5 ns, clk 54905, hclk 24954] AHB  read 0x3000 hung after 10891 wait states
  CHECK FAIL [389934.5 ns, clk 54905, hclk 24954] AHB  read 0x3000 took 10891 wait states, bound 1089

``tick_take`` needed only the time compare, no write-back in progress and no clearing pass, while the firmware's timing slot also needed no ``tick_take``.
During a catch-up the next owed tick was therefore taken in the clock after the last write of the write-back before it, and the waiting access got a clock only once no tick was owed.
The fix adds ``!(firmware_pending && firmware_timing)`` to ``tick_take``, so the access goes in at the first firmware clock after the current write-back and the owed tick follows a clock later.
With it the eleven runs pass, and the longest timing wait of ``test=tracker`` is 819 ``hclk`` wait states against the bound of 1,089:

::

  longest wait timing         819  hclk cycles (bound 1089)

The fix is a metal revision, so ``rtl/`` keeps Release 1.2's code, and the change is ``eco/tick_rtl.patch`` (with the revision field at 0x03) and ``eco/tick_bench.patch`` (``ID`` 0x4D435203 in the testbench), applied after Release 1.2.1's two patches.
Release 1.2 and 1.2.1 keep failing the case, and their ``bench``, ``gatesim``, ``coverage`` and ``mutants`` items stand in ``signoff/pending``.

Run AB: the start databases
---------------------------

Run AB is ``make signoff`` in a clean clone of 4ea2c0a with eight threads, which rebuilt Release 1.2 to GDS and the views.
Its sign-off, with the testbench of that commit, ended SIGNOFF OPEN with 28 checks passing, ``goals`` open on the two power rows and ``record`` passing 20 of 20 against run Z, and the four-state run and the scan shift passed.
Release 1.2.1 was then built in the checkout from run AB's routed database (``make eco-revision``): its database and DEF have the checksums of the clone's own build of it, 48,950 of 48,950 held nets are unchanged, and the changed masks are Metal1, Via1, Metal2, Via2 and Metal3, as in run Z1.
The clone's build was stopped there, before its own sign-off of Release 1.2.1.

With the new testbench, the sign-off of Release 1.2 on run AB (``--record``, names ``meuse_mcr-1.2``) and of Release 1.2.1 ended SIGNOFF OPEN, with the tracker run and the checks that need it open:

::

  OPEN  bench        14 of 15 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed
  OPEN  gatesim      20 of 22 items passed
  OPEN  goals        7 of 9 items passed

Run AB1: the ECO
----------------

The netlist of Release 1.2 has no net named ``tick_take``.
Its inverse is net ``_22226_``, a nand2 of the time compare and of a nor3 of ``writeback_active``, the clearing pass and the inverse of ``tick_armed``, with four loads: the tick's clock gate (through a buffer), an inverter that feeds the write-back pointers, the nand2 of ``writeback_active``'s next state, and the nand4 that issues a firmware access to the timing table.

The first edit put all four loads behind the new gates.
On the tree-stage database with placement parasitics, it took the path from ``tbase_q`` through the compare into the timing macro's data clock gate from +0.166 to -0.267 ns at slow.
That nand4 already reads ``firmware_pending`` and ``firmware_timing``, and with the fix the tick is never taken while its access waits, so its input from ``_22226_`` can read ``firmware_pending`` instead.
The edit that was built keeps three loads behind the new gates and moves that one pin, which left the tick's clock gate at +1.189 ns (+1.203 before) on the same estimate.

.. list-table::
   :header-rows: 1

   * - Edit (``eco/tick_take_edits.txt``)
     - Cells and nets
   * - ``spare_g44_aoi21_0``
     - A1 ``u_hop.firmware_pending``, A2 ``u_hop.firmware_timing``, B1 ``_22226_``, Y new net ``eco_tick_take``
   * - ``spare_g44_inv_0``
     - A ``eco_tick_take``, Y new net ``eco_tick_take_n``
   * - pin ``_52386_/A``
     - from ``_22226_`` to ``u_hop.firmware_pending``
   * - loads of ``_22226_``
     - three, to ``eco_tick_take_n``
   * - revision bit 0
     - ``_49825_/B`` from ``tie_low`` to ``tie_high`` (0x02 to 0x03)

Group 44 lies at x = 1506 to 1546 um, y = 926 um, between the compare's nand2 (1592 um) and its loads (1274 to 1599 um).
The patch step also ran on an edits file with a wrong load count (``tests/cases/eco_edits_wrong_count.txt``) and stopped, as it must, with ``_22226_ has 3 loads, and the edit expects 4``.

The held routing with Metal2 as the top layer left 3 violations after its last iteration, and with Metal3 as the top layer it ended with none.
The nine touched nets (two new) were spliced into the patched database, and 48,947 of 48,947 held nets have Release 1.2.1's DEF text.
The wires of the touched nets reached Metal5 in Release 1.2.1, so the masks that changed are Metal1 to Metal5 and Via1 to Via4.

Slack on our extraction at slow, from the ECO's finish step:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2.1
     - Release 1.2.2
   * - Through the inverse of ``tick_take`` into the tick's clock gate
     - +1.95 ns
     - +1.77 ns
   * - Through ``_52386_/A`` into the timing macro's address and data clock gates
     - +1.49 / +1.54 ns
     - +4.13 / +3.87 ns
   * - Through ``firmware_timing``, now 530 um longer, into ``bridge_read_data[27]``
     - +0.90 ns
     - +0.61 ns
   * - ``clk`` setup at slow / hold at fast, whole block
     - +0.055 / +0.067 ns
     - +0.055 / +0.067 ns

Sign-off of run AB1
-------------------

``signoff run signoff/meuse_mcr_eco_1.2.2.toml --record`` on run AB1 ended SIGNOFF FAIL on ``goals`` alone, with 29 checks passing; the power rows did not yet name ``meuse_mcr-1.2.2`` in ``signoff/pending``, which now holds them.
The run wrote Release 1.2.2's 18 figures to ``runs/signoff.csv``.
``frozen`` passed 7 of 7 (no cell added, removed, resized or moved, 9 nets rerouted), and ``equiv`` and ``rtl`` passed against the patched RTL and its synthesis.
All eleven testbench runs passed on the RTL, the synthesized netlist and the routed netlist, coverage reached 99.7% of lines and 98.4% of branches, and the mutants check caught 30 of 30 over all modules and 19 of 20 in control logic.
The four-state run of the patched sources and the scan shift through every chain of the routed netlist passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (run AB)
     - Release 1.2.2 (run AB1)
   * - Setup at slow, func
     - +0.055 ns
     - +0.055 ns
   * - Hold at fast, func (worst path)
     - +0.0674 ns (``table_write_data[27]`` to ``u_pfb.coef_data[27]``)
     - +0.0666 ns (``u_hop.u_hash.b2[14]`` to ``u_hop.u_hash.c1[29]``, scan input)
   * - Removal at fast, shift and capture
     - +0.159 ns
     - +0.159 ns
   * - Power, workload at typical
     - 54.143 mW
     - 54.143 mW
   * - Wire length
     - 2,519,862 um
     - 2,520,367 um
   * - Static IR drop, worse rail
     - 0.11%
     - 0.11%

The worst hold path moved to a scan input in the tracker's hash, 0.8 ps lower; we did not trace which rerouted wire moved it.

.. image:: images/routed_run_ab1.png

Run AC: the release build
-------------------------

Run AC is ``make signoff`` in a clean clone of 9e56cc4, in one go with eight threads and no override, which builds Release 1.2 to GDS and the views and then Release 1.2.1 and 1.2.2 as metal revisions.
It took 2 hours 14 minutes 30 seconds on this machine, while CI ran beside it for its first 13 minutes.

- Every stage database from ``synth.v`` to ``6_final.odb``, the DEF, the netlist and the views' LEF, netlist and Liberty of Release 1.2 have the SHA-256 of run AB's; Release 1.2.1's and 1.2.2's databases, DEFs and netlists equal those of the checkout's builds of run AB and AB1.
- Release 1.2: SIGNOFF OPEN, 24 checks passing, with ``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``goals`` open on their pending rows and ``record`` passing 20 of 20; the four-state run and the scan shift passed.
- Release 1.2.1: SIGNOFF OPEN, 25 checks passing, with the same checks open, ``frozen`` 11 of 11 and ``record`` 20 of 20; 48,950 of 48,950 held nets unchanged and the masks Metal1 to Metal3 with Via1 and Via2; the scan shift passed.
- Release 1.2.2: SIGNOFF OPEN, 29 checks passing, open only on ``goals``, with ``frozen`` 7 of 7 and ``record`` 20 of 20; 48,947 of 48,947 held nets unchanged; the scan shift passed, and the four-state run of the patched sources passed.

``lock`` is not applicable in a clone without the lock beside it. ``signoff run --release`` was not run on this build, because it fails on any pending row.

Not checked
-----------

- No ATPG tool has read the chain file of Release 1.2.2, and the spare flip-flops are still unused.
- The ECO's path slacks above come from the flow's extraction; sign-off's figures are those of its own extraction.
