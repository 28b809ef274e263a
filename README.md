# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![layout after the clock tree](doc/figures/layout.png)

Layout of the full run of commit 5b597ff after the clock tree (`flow/picture.tcl` on its `4_cts.odb`): the four queue-bank pairs along the north edge, each pair's pins facing a shared channel, and the two checkpoint SRAMs on the east side with their pins facing west. That run's detailed routing has not completed (see Closed and open), so no routed picture exists yet.

**Status: not signed off.** The RTL, its testbench and the models are complete at full size, the RTL is frozen, and the flow is scripted from synthesis to GDS at the real clock. The function and logic checks of the sign-off pass. The stop of detailed routing at one queue bank's pins was traced to the bank pins lying 6 nm off their M4 tracks and fixed in the floorplan (`runs/routing.rst`). The full run of commit 159332e passed that bank, but its detailed routing kept 16,907 violations at the pin edges of the checkpoint SRAMs, whose pins stood half a track off, and was stopped. Commit 2562ab4 puts those SRAMs on the track grid too. Its run reached global route with no overflow and no off-grid pin warning. A trial of the same move on the global-route database of 159332e left 11,994 violations after the second routing pass (29,659 without it), only 67 of them at the SRAM pins. Detailed routing of 2562ab4 has not been run, so no GDS exists yet and the layout, timing, power and IR checks of the sign-off have not been run on a final database. The clock tree misses its insertion-delay and skew targets. `signoff/pending` lists every open item with its figure.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | bench `+test=workload`, CI dry run of 3e09d67 | met |
| rename latency into an empty queue | at most 8 cycles | 7 (8 for a uop sent right after a redirect) | bench `+test=latency`, `+test=scarce` | met |
| testbench runs | all pass | 12 of 12 (16 of 16 items) | `signoff --only bench`, 3e09d67 | met |
| RTL coverage, lines and branches | 90% each | 99.7% and 99.1% | `signoff --only coverage`, 3e09d67 | met |
| mutants caught, all and control logic | 85% and 70% | 96.7% and 100% | `signoff --only mutants`, 3e09d67 | met, 1 survivor that no legal input shows |
| gate-level simulation, equivalence, RTL match, crossings, structure | pass | pass | `signoff --only gatesim,equiv,rtl,crossings,structure,size` on the global-route netlist of c7e0938; equiv, crossings, structure, size, placement and macros again on that of 5b597ff | met |
| four-state reset simulation | no unknown control output | passes, and fails on a removed reset | `scripts/reset_xsim.sh` | met |
| scan shift through every chain | every chain flushes | 24 chains pass on the placed and clock-tree netlists | `make scan-shift` | not yet on a final netlist |
| planned size | about 50,000 placed instances | 75,645 placed, 84,815 after the tree, 85,183 at global route | run of 2562ab4 | corrected to about 80,000 before the tree in the specification |
| placed timing at SS | within about 5% of the period | WNS -34.0 ps before the tree; +15.4 ps after it and +16.0 ps at global route with estimated parasitics, hold met with its 12 ps margin | run of 2562ab4 | met before routing |
| SLVT share | at most 35% of instances | 22.7% at global route | `scripts/vt_share.py`, run of 2562ab4 | met so far |
| excluded cells | zero in every netlist | zero in synthesis, floorplan, placement, clock tree and global route | `scripts/count_excluded.py`, run of 2562ab4 | met so far |
| outline | 1.5:1 at 52% starting utilization | die 209.74 x 139.86 µm, 51.7% at the floorplan | `make check-floorplan` | met, fixed at RTL freeze |
| clock insertion delay | at most 350 ps | 368.9 ps at the tree stage (404.5 ps in the run of 159332e) | `scripts/clock_tree.tcl`, run of 2562ab4 | missed (three structures tried) |
| clock skew | at most 80 ps | 105.0 ps at the tree stage (111.0 ps in the run of 159332e) | `scripts/clock_tree.tcl`, run of 2562ab4 | missed |
| routing | no overflow, clean detailed route on M2 to M7 | global route 0 overflow; detailed route past the bank that stopped earlier runs, then 16,907 violations left after seven passes, all at the checkpoint SRAM pins | run of 159332e | open, fix in 2562ab4 not yet run to routing |
| static IR drop | 3% per rail | estimate on the floorplan database 9.38 mV (VDD) and 12.4 mV (VSS) of 21 mV at the specification's powers | `scripts/ir_floorplan.tcl` on the floorplan of 2562ab4 | open, sign-off needs a routed database |
| sign-off | SIGNOFF PASS | not run whole | | open |

Function figures come from the CI dry run of commit 3e09d67 in a fresh clone (`make ci`: 8 passed, 0 failed); the dry run of commit 9b16d56 passed the same 8 steps with the same bench figures. Layout figures come from the run of commit 2562ab4 (`BUILD=build/run4`, 12 threads) up to global route, and from the full run of commit 159332e (`BUILD=build/run3`, 12 threads) for detailed routing; the picture comes from the run of 5b597ff. Earlier runs are in `runs/runs.rst`.

## Closed and open

Closed: the interface and specification with every case of the second plan review settled (review rows R14 to R18), the reference model, the two Murphi models, the whole RTL at full size, frozen at commit 1ef9257, the self-checking testbench with twelve runs, coverage and mutants in CI, the cell list with its removal report, constraints by mode with the crossings and resets listed for sign-off, the flow from synthesis to GDS with content stamps per stage, the clock-tree and scan-shift scripts with their failing cases, the floorplan and placement checks in CI, the outline fixed from the measured area, and the static drop estimated on the floorplan database, 9.38 mV on VDD and 12.5 mV on VSS against 21 mV at the specification's powers (`make ir-floorplan`, `runs/ir_floorplan.rst`).

Open:

- Detailed routing. Three attempts stopped in the first pass at the pins of `u_queue1/g_bank[2]` (DRT-0255). The worker, dumped and run alone, showed a pin whose only access point led by a via onto no M5 track, because every bank pin lay 6 nm off its M4 track. With the band on a 2.16 µm grid the full run of 159332e passed that bank, but kept 16,907 violations after seven passes, all at the pin edges of the checkpoint SRAMs, whose pins stood half an M4 track off. Commit 2562ab4 puts those SRAMs on the same grid; its run had not reached detailed routing when these figures were taken (`runs/routing.rst`).
- Everything that needs a routed database: GDS, DRC, LVS, antennas, extracted timing at SS and FF in both modes, power with the workload, static IR with the bump feed points (review row R10), the hand-off views, and `runs/signoff.csv`.
- The floorplan drop with sign-off's own `ir` check. That check extracts routed nets first and stops on a floorplan database ("extraction found no routed net"), so `scripts/ir_floorplan.tcl` stands in for it there, and the row stays in `signoff/pending` with a reason that starts with `tool:`.
- Clock insertion delay (368.9 ps) and skew (105.0 ps) against 350 ps and 80 ps, after three tree structures (`runs/clock_tree.rst`, review rows R8 and R9).

Known weaknesses:

- One mutant survives: `dec_valid[2]` stuck at 0 in the payload clock-gate enable of `decode_port` changes nothing for the prefix-valid inputs that the interface allows.
- The staging cycle added to the queues after the design review (review row R13) has not been reviewed outside the design.
- The scratch copies of the RTL that showed the tests of review rows R16 to R18 failing are not kept in `tests/cases`.
- `scan_en` is constant in both sign-off modes, so its tree's timing is not signed off; the flow bounds it from the clock edge and repairs hold on the scan paths.
- The scan shift simulation uses its own models of the scan flop and clock gate, and is zero-delay.

## RTL freeze and outline

The RTL is frozen. Its last change is commit 1ef9257 (the output-buffer stall, post-reset credit grant and restore cancellation rules); every later commit leaves `rtl/` as it is, and coverage runs in CI. The outline is fixed from the measured area of the frozen RTL (specification, section Floorplan): 14,781 µm² of standard cells, scan growth and macros at 52% give a 1.5:1 die of 209.74 by 139.86 µm (29,334 µm²) with a core of 207.58 by 137.70 µm. A later RTL change needs a reason from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `renamer` |
| `sram/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench `renamer_tb` and its reference model package |
| `model/` | Python reference model and the two Murphi models (`make model`, outside CI) |
| `doc/` | specification, interface, design review and models, in reStructuredText |
| `flow/` | OpenROAD-flow-scripts configuration with settings by stage, hooks, floorplan and pin generators, power grid, scan and clock-tree scripts, SDC, the sign-off driver |
| `scripts/` | cell list, excluded-cell count, floorplan check, static drop on the floorplan, SLVT share, clock-tree figures, scan shift simulation, reset X simulation |
| `signoff/` | sign-off configuration, the specification's limits, the bump feed points and the pending list |
| `runs/` | the run table, `signoff.csv` and a record of each run that decided something |
| `tests/cases/` | test inputs written for this project |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and Rumur for the Murphi models. The test command is `make ci`, which `.ci/run` calls after installing what it uses. `make final` builds the routed database and GDS, `make signoff` rebuilds the level from a clean checkout to GDS and runs `signoff` and the project's own checks, `make handoff` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the cell list), and `make model` runs the Murphi models. Every stage of the flow is redone when the content of its own inputs changes (checksum stamps in `build/flow/stamps`), not their dates.
