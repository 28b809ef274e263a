# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![routed layout](doc/figures/layout.png)

Routed layout of the run of commit bc73c96 (`flow/picture.tcl` on its `6_final.odb`, signal layers M1 to M7 only): the four queue-bank pairs along the north edge, each pair's pins facing a shared channel, and the two checkpoint SRAMs on the east side with their pins facing west.

**Status: not signed off.** The design is placed, routed clean and streamed to GDS at full size and at the real clock. The whole sign-off run on the run of commit bc73c96 passes every check but two, which stand in `signoff/pending`: the clock slew at the registers (62.9 ps at the typical corner against 60 ps, at 2 of 11,611 clock pins) and the electrical slew limit (125 pins over 320 ps at SS, worst 379.2 ps at the enable pins of the checkpoint record clock gates). The static IR drop now passes (4.1 mV on VDD and 12.9 mV on VSS against 21 mV, was 34.9 and 46.0 mV), after a rework of the supply grid; that run's own verdict line reads FAIL only because the pending list still carried the drop's row, which has since been removed; with the list as committed, `signoff run signoff/renamer.toml --only ir,clocks,electrical` on the same final database passes ir and leaves clocks and electrical open (SIGNOFF PARTIAL, as any `--only` run). Setup (+19.8 ps), hold (+1.8 ps), DRC, LVS, equivalence, gate-level simulation, crossings and power pass. The clock tree meets its own insertion-delay (300.0 ps) and skew (50.8 ps) targets on the final database; at the tree stage, with estimated wires, the insertion delay is 357.9 ps against 350 ps.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | `signoff` bench on RTL and the final netlist, run of bc73c96 | met |
| rename latency into an empty queue | at most 8 cycles | 7 (8 for a uop sent right after a redirect) | bench `+test=latency`, `+test=scarce` | met |
| testbench runs | all pass | 16 of 16 items | `signoff` bench, run of bc73c96 | met |
| RTL coverage, lines and branches | 90% each | 99.7% and 99.1% | `signoff --only coverage`, 3e09d67 | met |
| mutants caught, all and control logic | 85% and 70% | 96.7% and 100% | `signoff --only mutants`, 3e09d67 | met, 1 survivor that no legal input shows |
| gate-level simulation, equivalence, RTL match, crossings, structure | pass | pass (gate-level 24 of 24 items) | whole `signoff` run on the final database of bc73c96 | met |
| four-state reset simulation | no unknown control output | passes, and fails on a removed reset | `scripts/reset_xsim.sh` | met |
| scan shift through every chain | every chain flushes | 24 chains (11,603 scan flops, the scan outputs now behind port buffers) pass on the final netlist | `make scan-shift` on the final netlist of bc73c96 | met |
| planned size | about 50,000 placed instances | 75,654 placed, 84,800 after the tree, 85,058 at the end (81,920 in the final netlist) | run of bc73c96 | corrected to about 80,000 before the tree in the specification |
| setup at SS, hold at SS and FF, both modes | no negative slack | WNS +19.8 ps, TNS 0; hold +1.8 ps | whole `signoff` run, run of bc73c96 | met |
| SLVT share | at most 35% of instances | 22.9% | `scripts/vt_share.py` on the final database of bc73c96 | met |
| excluded cells | zero in every netlist | zero in every netlist from synthesis to the final netlist | `scripts/count_excluded.py`, run of bc73c96 | met |
| outline | 1.5:1 at 52% starting utilization | die 209.74 x 139.86 µm, 51.7% at the floorplan | `make check-floorplan` | met, fixed at RTL freeze |
| clock insertion delay | at most 350 ps | 300.0 ps on the final database with its extracted wires (357.9 ps at the tree stage with estimated wires) | `scripts/clock_tree.tcl` on the final database of bc73c96 | met on the final database, missed by 7.9 ps at the tree stage |
| clock skew | at most 80 ps | 50.8 ps on the final database (56.1 ps at the tree stage) | `scripts/clock_tree.tcl` on the final database of bc73c96 | met |
| clock slew at the registers | 60 ps at TT (sign-off's bar for the kit) | 62.9 ps, 2 of 11,611 pins over (148.4 ps at 6,538 pins on 2562ab4) | whole `signoff` run, run of bc73c96 | missed at 2 pins |
| routing | no overflow, clean detailed route on M2 to M7 | global route 0 overflow; detailed route 0 violations after twelve passes; sign-off DRC, LVS and routing pass | run of bc73c96 | met |
| static IR drop | 3% per rail (21 mV) | 4.1 mV on VDD and 12.9 mV on VSS at 94.4 mW (34.9 and 46.0 mV on 2562ab4) | whole `signoff` run, run of bc73c96 | met |
| electrical limits | Liberty slew and capacitance, buffered ports | ports buffered; 125 pins over 320 ps at SS, worst 379.2 ps at checkpoint clock-gate enables | whole `signoff` run, run of bc73c96 | missed |
| sign-off | SIGNOFF PASS | 25 checks pass; clocks and electrical open; ir passes but its stale pending row made the line read FAIL | `make signoff BUILD=build/run6 NUM_CORES=12 SIGNOFF_ARGS=--record` | open |

Layout figures come from the run of commit bc73c96 (`BUILD=build/run6`, 12 threads): floorplan to global route in 59 min (`make global-route`, on the synthesis of an earlier start of the same run), detailed route, fill and GDS in 2 h 31 min (`make final`, 2 h 20 min and 33.4 GB in the router), then `make signoff` with the flow up to date in 32.9 min (13 of its 15 steps pass: the sign-off command's verdict, for the stale drop row, and the tree-stage clock check fail), which wrote `runs/signoff.csv`. Commits after bc73c96 change the documents, `doc/spec.rst` and the pending list, not the flow or its inputs. Function figures come from the same sign-off run and from the CI dry run of commit 3e09d67. A CI dry run of commit bc73c96 in a fresh clone with an empty HOME passed 8 of 8 steps in 35.1 min. Earlier runs are in `runs/runs.rst`.

## Closed and open

Closed: the interface and specification with every case of the second plan review settled (review rows R14 to R18), the reference model, the two Murphi models, the whole RTL at full size, frozen at commit 1ef9257, the self-checking testbench with twelve runs, coverage and mutants in CI, the cell list with its removal report, constraints by mode with the crossings and resets listed for sign-off, the flow from synthesis to GDS with content stamps per stage, a clean detailed route and GDS of the full design, the hand-off views (`make handoff`), the clock-tree and scan-shift scripts with their failing cases, the floorplan and placement checks in CI, the outline fixed from the measured area, the static IR drop on the routed database (review row R10), and the clock skew at the tree stage and on the final database (review row R8).

Open:

- Clock slew at the registers: 62.9 ps at TT against 60 ps at 2 of 11,611 clock pins (`u_alloc_port/second[231]` the worst). Clusters of 12 flops on `ICGx5` gates and free-flop leaves cut by bisection brought it down from 148.4 ps at 6,538 pins (`runs/clock_tree.rst`).
- Electrical slew limit: 125 pins over 320 ps at SS, worst 379.2 ps at the enable pins of the checkpoint record clock gates, whose enable nets now drive a gate and its clones, and 333 to 353 ps at TT and FF on nets in `u_alloc_port`. The flow repairs slew before the tree stage clones the gates. `make eco` scripts a repair on the routed database, but its detailed route stopped on DRT-1231 at an untouched scan flop's pin (`runs/routing.rst`). The scan outputs now have port buffers and the scan-enable leaves are split in the flow, which closed the other two electrical items of 2562ab4.
- Clock insertion delay at the tree stage: 357.9 ps with estimated wires against 350 ps, so `make signoff`'s `clock-tree-cts` step fails; 300.0 ps on the final database.
- The floorplan drop with sign-off's own `ir` check. That check extracts routed nets first and stops on a floorplan database ("extraction found no routed net", again with signoff 1.6d on the floorplan of bc73c96), so `scripts/ir_floorplan.tcl` stands in for it there (3.0 and 11.4 mV on that floorplan, against 4.1 and 12.9 mV from the check on the routed database), and the row stays in `signoff/pending` with a reason that starts with `tool:`.

Known weaknesses:

- One mutant survives: `dec_valid[2]` stuck at 0 in the payload clock-gate enable of `decode_port` changes nothing for the prefix-valid inputs that the interface allows.
- The staging cycle added to the queues after the design review (review row R13) has not been reviewed outside the design.
- The scratch copies of the RTL that showed the tests of review rows R16 to R18 failing are not kept in `tests/cases`.
- `scan_en` is constant in both sign-off modes, so its tree's timing is not signed off; the flow bounds it from the clock edge and repairs hold on the scan paths.
- The scan shift simulation uses its own models of the scan flop and clock gate, and is zero-delay.
- The hand-off Liberty views are written from the flow's SDC, whose `set_driving_cell` on the clock port adds that cell's delay to every arc.
- The floorplan drop script spreads the logic power evenly over the rows and takes the SRAMs' Liberty power as figures of the run of 2562ab4; on the floorplan of bc73c96 it reads 3.0 and 11.4 mV where the sign-off check reads 4.1 and 12.9 mV on the routed database, so it reads somewhat low.
- The grid variants were chosen with scratch solves on the routed database of 2562ab4 (`runs/ir_floorplan.rst`); the scratch script is not kept in the repository.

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

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and Rumur for the Murphi models. The test command is `make ci`, which `.ci/run` calls after installing what it uses. `make final` builds the routed database and GDS, `make eco` runs the timing and electrical ECO on the routed database into a database of its own, `make signoff` rebuilds the level from a clean checkout to GDS and runs `signoff` and the project's own checks, `make handoff` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the cell list), and `make model` runs the Murphi models. Every stage of the flow is redone when the content of its own inputs changes (checksum stamps in `build/flow/stamps`), not their dates.
