# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![routed layout](doc/figures/layout.png)

Routed layout of the run of commit 61335d3 (`flow/picture.tcl` on its `6_final.odb`, signal layers M1 to M7 only): the four queue-bank pairs along the north edge, each pair's pins facing a shared channel, and the two checkpoint SRAMs on the east side with their pins facing west.

**Status: signed off.** The design is placed, routed clean and streamed to GDS at full size and at the real clock. The whole `make signoff` run of commit 8a513e2 (the flow of 61335d3 with the slew ECO at the final stage) gives `SIGNOFF PASS renamer: 28 passed`, and every one of the project's own checks in it passes (15 of 15 steps in 52.7 min, scan shift, clock tree at the tree stage and final, drop estimate, SLVT share, floorplan, excluded cells and reset simulation). One row stays in `signoff/pending`, under a key of the project's own and with a reason that starts with `tool:`: the sign-off command's `ir` check can't judge a floorplan database, so `scripts/ir_floorplan.tcl` stands in for the floorplan estimate. Setup (+25.9 ps), hold (+6.7 ps), clock slew (40.6 ps at TT, 0 of 11,611 pins over 60 ps), electrical limits (worst slew 319.3 ps against 320 ps at SS), static IR drop (4.2 mV on VDD and 13.0 mV on VSS against 21 mV), DRC, LVS, equivalence, gate-level simulation, crossings and power pass.**

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | `signoff` bench on RTL and the final netlist, run of 8a513e2 | met |
| rename latency into an empty queue | at most 8 cycles | 7 (8 for a uop sent right after a redirect) | bench `+test=latency`, `+test=scarce` | met |
| testbench runs | all pass | 16 of 16 items | `signoff` bench, run of 8a513e2 | met |
| RTL coverage, lines and branches | 90% each | 99.7% and 99.1% | `signoff --only coverage`, 3e09d67 | met |
| mutants caught, all and control logic | 85% and 70% | 96.7% and 100% | `signoff --only mutants`, 3e09d67 | met, 1 survivor that no legal input shows |
| gate-level simulation, equivalence, RTL match, crossings, structure | pass | pass (gate-level 24 of 24 items) | whole `signoff` run, run of 8a513e2 | met |
| four-state reset simulation | no unknown control output | passes, and fails on a removed reset | `scripts/reset_xsim.sh` | met |
| scan shift through every chain | every chain flushes | 24 chains (11,603 scan flops) pass on the final netlist | `make scan-shift`, run of 8a513e2 | met |
| planned size | about 50,000 placed instances | 75,662 placed, 85,191 after the tree, 85,327 at global route (67,786 cells without buffers and ties at sign-off) | run of 61335d3 | corrected to about 80,000 before the tree in the specification |
| setup at SS, hold at SS and FF, both modes | no negative slack | WNS +25.9 ps, TNS 0; hold +6.7 ps (FF) | whole `signoff` run, run of 8a513e2 | met |
| SLVT share | at most 35% of instances | 23.0% of 85,317 | `scripts/vt_share.py` on the final database, run of 8a513e2 | met |
| excluded cells | zero in every netlist | zero in every netlist from synthesis to the final netlist | `scripts/count_excluded.py`, run of 8a513e2 | met |
| outline | 1.5:1 at 52% starting utilization | die 209.74 x 139.86 µm, 51.7% at the floorplan | `make check-floorplan` | met, fixed at RTL freeze |
| clock insertion delay | at most 350 ps | 311.7 ps at the tree stage, 290.8 ps on the final database with its extracted wires | `scripts/clock_tree.tcl`, run of 8a513e2 | met |
| clock skew | at most 80 ps | 58.0 ps at the tree stage, 51.6 ps on the final database | `scripts/clock_tree.tcl`, run of 8a513e2 | met |
| clock slew at the registers | 60 ps at TT (sign-off's bar for the kit) | 40.6 ps, 0 of 11,611 pins over (62.9 ps at 2 pins on bc73c96, 148.4 ps at 6,538 pins on 2562ab4) | whole `signoff` run, run of 8a513e2 | met |
| routing | no overflow, clean detailed route on M2 to M7 | global route 0 overflow; detailed route 0 violations after eight passes; sign-off DRC, LVS and routing pass | run of 61335d3, sign-off of 8a513e2 | met |
| static IR drop | 3% per rail (21 mV) | 4.2 mV on VDD and 13.0 mV on VSS at 95.3 mW (34.9 and 46.0 mV on 2562ab4) | whole `signoff` run, run of 8a513e2 | met |
| electrical limits | Liberty slew and capacitance, buffered ports | 0 pins over; worst slew 319.3 ps at SS at a map-table scan-enable pin after the final-stage ECO (340.9 ps at 4 pins before it, 379.2 ps at 125 pins on bc73c96); capacitance at most 20.9 of 23.0 fF | whole `signoff` run, run of 8a513e2 | met, 0.7 ps inside the limit at the worst pin |
| sign-off | SIGNOFF PASS | SIGNOFF PASS renamer: 28 passed | `make signoff BUILD=build/run8 NUM_CORES=12 SIGNOFF_ARGS=--record` | met |

Layout figures come from the run of commit 61335d3 (`make signoff BUILD=build/run8 NUM_CORES=12 SIGNOFF_ARGS=--record`, 12 threads): synthesis to GDS in 3 h 25 min, 2 h 12 min and 33.8 GB of it in the router, which ended clean after eight passes. Commit 8a513e2 changes only the final stage, so `make signoff` on the same build redid the final stage with the slew ECO (17 min) and the sign-off run (27 min), which wrote `runs/signoff.csv`; its figures for timing, clock tree, drop and power equal those of 61335d3, and only the slew at the one swapped leaf differs. The run of 0bd75d5 between them extracted inside the final stage's session and failed DRC and LVS on the GDS (`runs/routing.rst`). Function figures come from the same sign-off run and from the CI dry run of commit 3e09d67. A CI dry run of commit 422cae5, which holds the flow of 8a513e2, in a fresh clone with an empty HOME passed 8 of 8 steps in 39.9 min while the sign-off run shared the machine. Earlier runs are in `runs/runs.rst`.

## Closed and open

Closed: the interface and specification with every case of the second plan review settled (review rows R14 to R18), the reference model, the two Murphi models, the whole RTL at full size, frozen at commit 1ef9257, the self-checking testbench with twelve runs, coverage and mutants in CI, the cell list with its removal report, constraints by mode with the crossings and resets listed for sign-off, the flow from synthesis to GDS with content stamps per stage, a clean detailed route and GDS of the full design, the slew ECO at the final stage, the hand-off views (`make handoff`), the clock-tree and scan-shift scripts with their failing cases, the floorplan and placement checks in CI, the outline fixed from the measured area, the static IR drop on the routed database (review row R10), the clock skew and insertion delay at the tree stage and on the final database (review rows R8 and R9), and the clock slew at every register clock pin.

Open:

- The floorplan drop with sign-off's own `ir` check. That check extracts routed nets first and stops on a floorplan database ("extraction found no routed net", again with signoff 1.6d on the floorplan of 61335d3), so `scripts/ir_floorplan.tcl` stands in for it there (3.04 and 11.4 mV on that floorplan, against 4.2 and 13.0 mV from the check on the routed database), and the row stays in `signoff/pending` with a reason that starts with `tool:`.

Known weaknesses:

- `flow/scan_enable.tcl` groups the scan-enable loads by their positions after the first global placement, which runs without the pins. Global placement then moved four map-table flops 130 µm away from the rest of their leaf (`scan_enable_leaf_219`), whose slew at SS was 340.9 ps on the run of 61335d3. The final-stage ECO mends it by an SLVT driver to 319.3 ps, 0.7 ps inside the 320 ps limit. Regrouping the leaves once the placement is final would remove the cause, and needs a full run (`runs/routing.rst`).
- `make eco`, the buffering ECO on the routed database, stopped twice on DRT-1231 in its detailed route on 2562ab4 and is not part of the flow.
- One mutant survives: `dec_valid[2]` stuck at 0 in the payload clock-gate enable of `decode_port` changes nothing for the prefix-valid inputs that the interface allows.
- The staging cycle added to the queues after the design review (review row R13) has not been reviewed outside the design.
- The scratch copies of the RTL that showed the tests of review rows R16 to R18 failing are not kept in `tests/cases`.
- `scan_en` is constant in both sign-off modes, so its tree's timing is not signed off; the flow bounds it from the clock edge and repairs hold on the scan paths.
- The scan shift simulation uses its own models of the scan flop and clock gate, and is zero-delay.
- The hand-off Liberty views are written from the flow's SDC, whose `set_driving_cell` on the clock port adds that cell's delay to every arc.
- The floorplan drop script spreads the logic power evenly over the rows and takes the SRAMs' Liberty power as figures of the run of 2562ab4, so it reads somewhat low against the sign-off check on the routed database.
- The grid variants were chosen with scratch solves on the routed database of 2562ab4 (`runs/ir_floorplan.rst`); the scratch script is not kept in the repository.
- SRAM timing and power rest on the kit's typical-only views, so the figures that involve them are estimates.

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

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and Rumur for the Murphi models. The test command is `make ci`, which `.ci/run` calls after installing what it uses. `make final` builds the routed database and GDS, with the slew ECO of `flow/eco_swap.tcl` at the start of the final stage, `make eco` runs the timing and electrical ECO on the routed database into a database of its own, `make signoff` rebuilds the level from a clean checkout to GDS and runs `signoff` and the project's own checks, `make handoff` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the cell list), and `make model` runs the Murphi models. Every stage of the flow is redone when the content of its own inputs changes (checksum stamps in `build/flow/stamps`), not their dates.
