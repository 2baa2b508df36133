# Meuse-MCR

Meuse-MCR is the 64-channel polyphase channelizer and SFD sniffer of a Wi-SUN FAN border-router chip.
It splits the 25.6 MS/s receive stream into 64 channels of 400 kS/s on the North American 400 kHz plan, looks for either FAN SFD in every channel, follows 256 neighbors' channel hopping, and steers up to eight detected channels to the demodulator slots with a timestamped start record.
It is one flat hard macro in IHP SG13G2 at 140.8 MHz, with eight single-port SRAM macros and about 31,000 standard cells.

![Placed layout](runs/images/placed.png)

## Targets and results

Figures are from the runs named, at the commit given; "placed" figures are at the slow corner (1.08 V, 125 C) with 5% OCV, the setup uncertainty and ideal clocks, before the clock tree.

| Target (requirements) | Measured | Run, commit | State |
|---|---|---|---|
| Compute clock 140.8 MHz (7.102 ns), setup uncertainty 210 ps | WNS -0.294 ns, TNS -1.36 ns placed | placement run F, 5306916 / 30b2531 | placement bar (-0.36 ns) met; sign-off slack not run |
| Fabric clock 64 MHz, setup uncertainty 470 ps | WNS +5.025 ns placed | placement run F | met at placement; sign-off not run |
| Hold at slow and fast corners (50 ps) | not measured | | open |
| Port budgets (samples 3.2, time base 3.9, releases 2.8, slots 2.8, AHB 7.8 ns) | constraints pass sign-off's `sdc`, `constrained` and `exceptions` checks | `signoff run --early` on the globally placed database, aa976eb | constraints closed; slack not run |
| Frame period 352 clocks | 352 | `test=workload`, `signoff --only bench`, 413f057 | met |
| Detect latency at most 8 clocks, always the same | 8, spread 0 | `test=workload` | met |
| End-to-end latency one constant | 380 clocks, spread 0 | `test=workload` | met |
| Starting utilization 53% (cells and macros over the core less the keep-out) | 52.89% at the floorplan (50.69% over the whole core) | placement run F | met; outline not yet frozen |
| Planned size about 31,000 cells | 30,186 cells without ABC buffers, 551,790 um2 | synthesis of run F | within 3% |
| Static IR drop 3% per rail | not measured | | open |
| DRC and LVS clean (IHP, no waiver) | not run | | open |
| Coverage 90% of lines and branches | passes | `signoff --only coverage`, 413f057 | met |
| Mutants (26 of 30, 14 of 20 in control) | passes, three survivors listed in the verification document | `signoff --only mutants`, 413f057 | met |


## What is closed and what is open

The block is **not signed off**: no full `signoff run` has been made, because no routed database exists yet.

Closed:
- the specification, interface, review table and integration notes
- the RTL of every unit at full size, with eight SRAM macros, clock gates and synchronizers behind wrappers
- the testbench (ten runs, all passing) and the bit-exact reference model with its case files
- sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks, and the early `sdc`, `constrained` and `exceptions` checks
- the flow through placement, with the keep-out, macro placement, pins, the supply grid, scan flip-flops and eight placement-ordered chains, meeting the placement timing bar
- the four-state Icarus run of the RTL and the scan shift simulation through every chain

Open (each has a row in `signoff/pending`):
- clock tree, routing, fill and GDS, and every sign-off check that needs them (timing at all corners, hold, IR drop, DRC, LVS, equivalence, crossings, gate-level simulation)
- the hand-off views and the RTL freeze with its outline
- the core-wide Metal5 straps: the grid has Metal5 straps only over the SRAMs, because core-wide ones blocked the vias from the Metal1 rails


## Documents

- `doc/specification.rst`: the plan of record, with the frame schedule, number formats, latencies, resets and floorplan.
- `doc/interface.rst`: ports, registers and the ordering of requests that meet.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/verification.rst`: the testbench runs, the reference model and its case files.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: one table of the flow runs and a record of each run that decided something.

## Tools

The project needs the `signoff` command installed on the machine, which is its sign-off: only `SIGNOFF PASS` from `signoff run signoff/meuse_mcr.toml` signs the block off.
It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, as installed on the machine, and Python 3 with NumPy for the reference model.

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/meuse_mcr.toml --only lock,design,bench,coverage,mutants`, the four-state run, then the flow through global placement with its constraint, macro and supply checks, the floorplan and scan target check, `signoff run --early` on the placed database, and the scan shift through every chain.
From a clean checkout it took about ten minutes on this machine.
`.ci/run` installs what the command needs and calls it.
Other targets: `make bench` (the testbench runs under Verilator), `make cases` (the reference model and its case files), `make synth`, `make floorplan`, `make place`, `make utilization ODB=...` and `make band-density ODB=...`.
