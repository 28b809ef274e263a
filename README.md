# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![routed layout](doc/figures/layout.png)

Routed layout of the hand-off database of the record run of commit 37c98b5 (`flow/picture.tcl` on the closing ECO's `6_final.odb`, signal layers M1 to M7 only): the four queue-bank pairs along the north edge, each pair's pins facing a shared channel, and the two checkpoint SRAMs on the east side with their pins facing west.

**Status: `make signoff` of commit 37c98b5 signs the hand-off database (`SIGNOFF PASS renamer_eco: 30 passed`). The flow's own database misses hold at FF by 1.6 ps on one path, which the closing ECO mends; with that miss listed in `signoff/pending` its sign-off reads `SIGNOFF OPEN renamer`, and the other 18 steps of `make signoff` passed in the record run. Release 1.3 (commit 1487c4d) is still the latest release: the layout that main builds now has had no release run, no hand-off views and no integration read-out (section Global-route slew repair).** Since release 1.3 the global-route stage repairs the nets of 64 loads or more to a slew margin of 35% (`flow/grt_slew.tcl`). On 1.3's flow database one such net of the map table, a `BUFx10` driving 106 loads, routed 44% above its global-route estimate at SS and 53% at FF, and 21 of its loads missed the 320 ps slew limit, so the flow database's sign-off, the first sign-off step of `make signoff`, failed `electrical`. In the record run of 37c98b5 the repair added 11 buffers, and `electrical` passes on the flow's database (13 of 13 items). That run's detailed route left hold at FF 1.6 ps short on the path that read +1.3 ps on release 1.2's; the miss stands in `signoff/pending` with its figure, and the closing ECO repaired hold to 10 ps with 73 buffers. The figures below are of that record run (`make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record`, 2026-12-25), committed in d738405; release 1.3's are in section Release 1.3. Releases 1.0 to 1.2 are described at the end.

## Targets and results

| target | limit | measured, record run of 37c98b5 | state |
|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 on RTL and on the final netlist | met |
| rename latency into an empty queue | at most 8 cycles | 7 (8 for a uop sent right after a redirect) | met |
| testbench runs | all pass | 16 of 16 items, twelve runs (the core-reset run includes 78 core register reads across a core reset) | met |
| RTL coverage, lines and branches | 90% each | 99.65% and 99.05% | met |
| mutants caught, all and control logic | 85% and 70% | 29 of 30 and 20 of 20 | met, 1 survivor that no legal input shows |
| faults of earlier rules | each caught by the bench | 6 of 6 (review rows R14, R16 to R18, `control_wait` tied low, `held_data` cleared by the core reset) | met |
| gate-level simulation, equivalence, RTL match, structure | pass | pass (gate-level 24 of 24 items) | met |
| crossings | every crossing listed | 11 of 11 | met |
| four-state reset simulation | no unknown control output | passes (1,538 checks), and fails on a removed reset | met |
| scan shift through every chain | every chain flushes | 24 chains, 11,603 scan flops, pass on the final netlist | met |
| planned size | about 50,000 placed instances | 75,912 placed, 82,529 at sign-off with the tree, repair and hold buffers; by unit in the specification | corrected to about 80,000 before the tree in the specification |
| setup at SS, both modes | no negative slack | WNS +8.08 ps (func) on the hand-off database, +8.83 ps on the flow's, the redirect event of the checkpoint unit to a clock-gate enable of `g_record[12]` | met |
| hold at SS and FF, both modes | no negative slack | +8.98 ps at FF on the hand-off database, `u_checkpoint/g_record[15].fields[8]` to the scan input of `g_record[49].fields[14]`; -1.6 ps at FF on the flow's own database (`u_rename_stage/n_payload[11]` to the scan input of `u_alloc_port/head[135]`) | met on the hand-off database, repaired to 10 ps in the closing ECO's view; the flow database's miss is listed in `signoff/pending` |
| scan enable in shift | timed | setup +4,366.2 ps at SS from `scan_en`, no hold miss in shift on the hand-off database | met |
| SLVT share | at most 35% of instances | 22.3% of 85,677 | met |
| excluded cells | zero in every netlist | zero from synthesis to the ECO's database and netlist | met |
| outline | 1.5:1 at 52% starting utilization, die 29,333.0 to 29,334.5 µm² | die 209.74 x 139.86 µm (29,333.7 µm²), 52.0% in the floorplan | met, fixed at RTL freeze |
| clock insertion delay | at most 350 ps | 308.2 ps at the tree stage, 295.9 ps on the final database with its extracted wires | met |
| clock skew | at most 80 ps | 64.7 ps at the tree stage, 67.1 ps on the final database | met |
| clock slew at the registers | 60 ps at TT (sign-off's bar for the kit) | 40.6 ps | met |
| routing | no overflow, clean detailed route on M2 to M7 | global route 0 overflow (29.93% used); detailed route and the ECO's route 0 violations; sign-off DRC, LVS and routing pass | met |
| static IR drop | 3% per rail (21 mV) | 12.9 mV worst rail (VSS), 3.3 mV on VDD, at 95.16 mW | met |
| electrical limits | Liberty slew and capacitance, buffered ports | 0 pins over on the flow's database and on the hand-off database; worst slew 270.6 ps at SS; capacitance at most 19.1 of 23.0 fF; every port buffered | met |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS renamer_eco: 30 passed` on the hand-off database; the flow's database `SIGNOFF OPEN renamer` (its hold miss listed) | met on the hand-off database |

Every figure is from the record run of commit 37c98b5 in build `run` (`make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record`, 2026-12-25, 15:46 to 18:25 UTC): the sign-off of the hand-off database as `renamer_eco` and of the flow's database as `renamer`, the own checks of `flow/signoff.sh` (clock tree, scan shift, reset simulation, SLVT share, floorplan, excluded cells), and the flow's logs (placed instances, tree stage, global route). The stages up to the tree were those of a rebuild from synthesis at 985618c in the same build, kept by their stamps, whose inputs are those of 37c98b5. The bench, coverage, mutants and faults ran inside the sign-off on the sources of that commit.

## Closed and open

Closed: the interface and specification with every case of the second plan review settled (review rows R14 to R18, each earlier rule kept as a `[[fault]]` that the bench catches), the staging cycle of the queues reviewed by reading with its cases shown in the redirect and core-reset runs (review row R13), the reference model, the two Murphi models, the whole RTL at full size with its size by unit (specification, section Measured size), the self-checking testbench with twelve runs, coverage and mutants in CI, the cell list with its removal report, bound in every stage and in the routed-ECO session, constraints by mode with `scan_en` timed in shift, the flow from synthesis to GDS with content stamps per stage, the outline held at the size fixed at RTL freeze, the scan-enable tree built on the legal placement and sized from its loads, a clock tree with every register and gate on it (the tree stage stops otherwise), a clean detailed route and GDS of the full design, the closing ECO that mends the last misses on the routed database, repairs hold inside the block to 10 ps and restarts its route in a new session after DRT-1231 (exercised in the runs of 1.2 and 1.3), the hand-off views with their checks and the integration notes, the clock-tree and scan-shift scripts with their failing cases, the floorplan and placement checks in CI, the static IR drop on the routed database (review row R10), the clock skew and insertion delay at the tree stage and on the final database (review rows R8 and R9), the clock slew at every register clock pin, the slew of the nets of many loads repaired with a margin of their own at global route, so that the flow's own database meets the slew limit (commit 37c98b5), and releases 1.0, 1.0.1, 1.1, 1.2 and 1.3 each signed off with SIGNOFF PASS.

Open:

- Hold on the flow's own database. In the record run of 37c98b5 the flow's database misses hold at FF by 1.6 ps on `u_rename_stage/n_payload[11]` to the scan input of `u_alloc_port/head[135]` (2 endpoints, in both modes), the path that read +1.3 ps on 1.2's. The flow repairs hold to 12 ps on estimated wires, and the detailed route takes the rest. The two items stand in `signoff/pending`, so the flow database's sign-off in `make signoff` ends `SIGNOFF OPEN renamer`; the closing ECO repairs hold to 10 ps, and the hand-off database reads +8.98 ps. A larger hold margin at global route, which might close it in the flow, was not tried.
- The layout that main builds since 37c98b5 is not released: no `--release` run, no hand-off views and no integration read-out were made of it, and the integration notes hold release 1.3's figures.
- Setup margin. Setup is +8.08 ps at SS on the hand-off database of 37c98b5 (+14.75 ps on 1.3, +25.9 ps on the run of 8a513e2); the worst path is again the redirect event of the checkpoint unit into a clock-gate enable. Its wires after the new detailed route were not compared with 1.3's, and the cause of the earlier difference between runs (the tree stage's hold buffers or the router's thread count) was not separated.

Known weaknesses:

- The closing ECO's route stopped on DRT-1231 at a scan-enable pin that it did not touch in two of its attempts in the record run of 37c98b5 and routed clean in the third; `make eco` gives up when a fourth attempt stops too.
- The first two passes of an ECO's detailed route sweep the whole die, so the one-buffer ECO of 1.2 took 35 min at 12 threads and 35.1 GB, and the 68-buffer ECO of 1.3 took 56 min over two attempts and 35.5 GB, and it can't run beside a full run's router.
- One mutant survives: `dec_valid[2]` stuck at 0 in the payload clock-gate enable of `decode_port` changes nothing for the prefix-valid inputs that the interface allows.
- The scan shift simulation uses its own models of the scan flop and clock gate, and is zero-delay.
- The hand-off timing views bound the routed block at the 10 fF budget load of each output. A heavier load in the parent adds wire delay after the output driver that the tables do not hold, and the setup and hold arcs are single values with no dependence on the slew at the pin (`runs/handoff.rst`, section Late and early timing views).
- The floorplan drop script (`scripts/ir_floorplan.tcl`, the floorplan's planning estimate) spreads the logic power evenly over the rows and takes the SRAMs' Liberty power as figures of the run of 2562ab4, so it reads somewhat low against the sign-off check on the routed database.
- The grid variants were chosen with scratch solves on the routed database of 2562ab4 (`runs/ir_floorplan.rst`); the scratch script is not kept in the repository.
- The replay copy of the dependence logic in the rename stage synthesizes to 858 cells, of which 385 drive nothing and are removed at the floorplan (specification, section Measured size).
- SRAM timing and power rest on the kit's typical-only views, so the figures that involve them are estimates.

## Global-route slew repair

Commit 37c98b5 changes the flow from global route on and nothing else: RTL, constraints, floorplan, placement and clock tree are those of 1.3, and their databases were kept by their stamps in the record run.

Release 1.3's flow database, rebuilt from synthesis on this machine, failed the slew limit at the loads of one map-table net, `u_map_table/net7863`: 333.8 ps at SS and 347.0 ps at FF at the far loads, where the global-route estimate had read 232.2 and 227.5 ps, under the 240 ps to which the stage repairs (`SLEW_MARGIN` 25). The routed wire capacitance was as estimated (25.8 against 23.9 fF); the rise from the driver to the far cluster of loads doubled. Over all pins above 150 ps in both views, the routed slew was 0.80 to 1.53 times the estimate, and a margin of 35% (208 ps) holds 1.53 under the limit. Applied to every net at the end of the stage, that margin added 159 cells and took hold in the stage's view from +11.9 to -12.5 ps; applied to the nets of 64 loads or more, it added 11 cells and left setup and hold unchanged. `flow/grt_slew.tcl` does the latter (`runs/routing.rst`, section Nets of many loads at global route).

| step | command | commit | time (UTC, 2026-12-25) | result |
|---|---|---|---|---|
| rebuild of 1.3's flow | `make build/renamer/final.gds BUILD=build/run NUM_CORES=12` in an empty build | 985618c | 13:59 to 15:35 | GDS, 0 router violations |
| its electrical check | `signoff run signoff/renamer.toml -j 3 --only electrical --out build/signoff/base_elec` | 985618c | 15:38 to 15:44 | `FAIL electrical`: slew at SS, TT and FF in both modes, 21, 20 and 24 pins over, worst 333.8, 331.4 and 347.0 ps at `u_map_table/_30517_/A` |
| record run | `make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record` on that build | 37c98b5 | 15:46 to 18:25 | flow from global route to GDS in 74.7 min, 0 router violations; flow's database `SIGNOFF FAIL renamer`: electrical 13 of 13, slack failed on hold at FF (-1.6 ps, 2 endpoints); closing ECO 73 hold buffers, route restarted twice after DRT-1231, 0 violations; `SIGNOFF PASS renamer_eco: 30 passed`; own checks all pass; 18 of 19 steps (the flow database's sign-off, run before its miss was listed) |
| flow's database with the pending rows | `signoff run signoff/renamer.toml -j 6 --out build/signoff/renamer_open` | 37c98b5 with the two rows of `signoff/pending` | 18:04 to 18:29 | `SIGNOFF OPEN renamer: 29 passed; open: slack`, the two hold items shown with their rows; electrical 13 of 13, worst slew 270.6 ps at SS |
| CI dry run | `.ci/run` on a fresh clone with an empty HOME | 37c98b5 | 16:02 to 16:24 | 9 of 9 steps in 21 min 16 s, beside the record run's detailed route |
| CI dry run | the same, on an idle machine | 6c8d485 (the pending rows and records) | 18:35 to 18:47 | 9 of 9 steps in 12 min 4 s |

The setup margin on the flow's database fell from +15.7 to +8.8 ps at SS on the same path (the redirect event of the checkpoint unit into a clock-gate enable of `g_record[12]`); the detailed route differs after the 11 buffers, and the path's wires were not compared.

## Release 1.3

Release 1.3 is commit 1487c4d. It adds hold margin inside the block and changes nothing else: RTL, ports, registers, outline, pins, LEF abstract, clock tree and scan chains are those of 1.2.

Sign-off of 1.2 read hold at FF as +1.3 ps. The flow repairs hold with 12 ps of margin on estimated wires, and the detailed route took the rest on a few paths between distant clock-gate clones. A parent that times the copies flat can read hold inside a block a few picoseconds worse than the block alone, so the closing ECO `eco/signoff_misses.tcl` now ends with `repair_timing -hold -hold_margin 10` on the routed database (commit d6b3edf). It inserted 67 `BUFx2_ASAP7_75t_R` cells, and sign-off reads hold at FF as +8.8 ps, setup unchanged at +14.75 ps (`runs/release_1_3.rst`).

| step | command | commit | time (UTC, 2026-12-24) | result |
|---|---|---|---|---|
| record run | `make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record` in a clean clone whose build was a copy of 1.2's release build, every flow stage kept by its stamps | d6b3edf | 04:17 to 06:05 | flow to GDS 0 s; flow's database `SIGNOFF FAIL renamer` (electrical, as in 1.2); closing ECO 68 buffers, route restarted once after DRT-1231, 0 violations; `SIGNOFF PASS renamer_eco: 29 passed`; own checks all pass; 18 of 19 steps |
| hand-off | `make handoff BUILD=build/run NUM_CORES=4` | d6b3edf | 05:46 to 06:00 | every view written and checked: 1,010 LEF pins (the abstract is byte for byte that of 1.2), SDC setup and hold as sign-off, four timing views within 0.01 ps of the routed arcs |
| release run | `signoff run signoff/renamer_eco.toml --release -j 12 --out build/signoff/release` in the clone | 1487c4d | 06:11 to 06:30 | `SIGNOFF PASS renamer_eco: 30 passed`, nothing open, record holding 19 of 19 figures; the lock check, not applicable in a clone, passes in the main checkout (`--only lock`) |
| CI dry run | `.ci/run` on a fresh clone with an empty HOME | 1487c4d | 06:32 to 06:49 | 9 of 9 steps in 17 min 10 s |

To rebuild release 1.3 from a clean checkout of commit 1487c4d, the commands of Release 1.2 below apply unchanged; the flow then runs from synthesis, and the closing ECO adds the hold buffers. A rebuild of the flow from synthesis at commit 44efa82 in a clean clone with an empty build (`make build/renamer/final.gds BUILD=build/run NUM_CORES=12`, 06:51 to 08:41 UTC) gave a synthesized netlist, floorplan, placement, tree database, routed database and final netlist byte for byte those of the run of 1cfa39a; only the GDS file differs in its bytes. The closing ECO on that build (08:41 to 09:14 UTC) gave the signed hand-off database and netlist byte for byte; sign-off was not run again on it. Integration notes for taking 1.3 in place of 1.2 are in Renamer integration, section Taking release 1.3.

## Release 1.2

Release 1.2 is commit 42e604d. It mends two faults of 1.1 and adds no feature. Ports, addresses, registers and ID (0x52454E02) are those of 1.1.

- A read of STATUS or a counter that was crossing when a core reset began could complete with data 0 and no `apb_pslverr`, because the core reset cleared the held read data. The held data and the core's acknowledge now have no reset, so the core captures once per request and the word holds until the request falls. Such a read completes with `apb_pslverr` or with a value that the register held (Renamer interface, section Reset of one domain alone). The bench's core-reset run reads STATUS and GROUP_COUNT with `rst_n` asserted 2.5 to 4.0 APB periods after the setup edge, held 5 to 30 core cycles. On 1.1's RTL 72 of its 78 reads fail, and the fault `tests/faults/held_data_reset.patch` keeps that failure in sign-off.
- The routed-ECO session now binds the build's cell list, and `make eco-signoff` counts excluded cells. `make eco-dont-use-case` shows the resizer keeping to the list in such a session (`NAND2x2_ASAP7_75t_R`, where the unbound session took the excluded `NAND2x1p5_ASAP7_75t_R`).

The sources hold 1.1's RTL and bench (commit c9c6b94) and these mends, and the release is a new layout of them. The first run of the new sources showed two faults of the flow: the outline was sized from the new netlist, one row taller than the outline fixed at RTL freeze, and the tree builder had left one clock-gate clone without a clock where two sinks shared a point. Both are mended in the flow (commit 1cfa39a), and the run was made again from the floorplan (`runs/release_1_2.rst`).

| step | command | commit | time (UTC, 2026-12-23 to 24) | result |
|---|---|---|---|---|
| release build | `make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record` in a clean clone, synthesis kept from the first run | 1cfa39a | 23:48 to 02:18 | flow from the floorplan to GDS 80 min, detailed route 0 violations; flow's database `SIGNOFF FAIL renamer` (electrical only: 21 pins over the slew limit); closing ECO 1 buffer, route restarted once after DRT-1231, 0 violations; `SIGNOFF PASS renamer_eco: 29 passed`; own checks all pass; 18 of 19 steps |
| hand-off | `make handoff BUILD=build/run NUM_CORES=4` | 1cfa39a | 02:06 to 02:17 | every view written and checked: 1,010 LEF pins, SDC setup and hold as sign-off, four timing views within 0.01 ps of the routed arcs |
| release run | `signoff run signoff/renamer_eco.toml --release -j 12 --out build/signoff/release` in the clone | 42e604d | 02:42 to 03:00 | `SIGNOFF PASS renamer_eco: 30 passed`, nothing open, record holding 19 of 19 figures; the lock check, not applicable in a clone, passes in the main checkout (`--only lock`) |
| CI dry run | `.ci/run` on a fresh clone with an empty HOME | 1cfa39a | 23:49 to 00:00 | 9 of 9 steps in 10 min 41 s |

The hand-off database is the closing ECO's (`results/asap7/renamer/eco/6_final.odb`), signed as `renamer_eco` against the flow's database under a `[frozen]` table: 1 cell added, none removed, resized or moved, 42 nets routed again, ports, logic, tree, placement, pins and outline unchanged. `runs/signoff.csv` holds both sign-offs' figures. To rebuild and hand off release 1.2 from a clean checkout of commit 42e604d (35 GB for the router):

    ln -s /var/cache/renamer-build build        # any empty folder with room for 30 GB
    make signoff BUILD=build/run NUM_CORES=12     # flow to GDS, sign-off, closing ECO and its sign-off, own checks
    signoff run signoff/renamer_eco.toml --release -j 12 --out build/signoff/release
    make handoff BUILD=build/run NUM_CORES=4      # views in build/run/handoff

The flow's own database fails the electrical check in that run, as above, so `make signoff` ends with 18 of 19 steps; the ECO's database is the one signed and handed off. Integration notes for taking 1.2 in place of 1.1 are in Renamer integration, section Taking release 1.2.

## Release 1.0

Release 1.0 is commit 88cfa43 (the repository holds no tag for it). Its runs, all on one build that began empty in a clean clone:

| step | command | commit | time (UTC, 2026-12-22) | result |
|---|---|---|---|---|
| closure run | `make signoff BUILD=build/run12 NUM_CORES=14 SIGNOFF_ARGS=--record` | b535cee | 17:58 to 22:02 | flow to GDS 2 h 41 min; `SIGNOFF PASS renamer: 29 passed`; 18 of 19 steps (the ECO copy's sign-off, Status) |
| record run | the same command, no flow stage redone | 88cfa43 | 22:03 to 22:39 | `SIGNOFF PASS renamer: 29 passed`, 19 of 19 steps, `runs/signoff.csv` unchanged |
| release run | `signoff run signoff/renamer.toml --release -j 14 --out build/signoff/release` | 88cfa43 | 22:32 to 23:01 | `SIGNOFF PASS renamer: 30 passed` (record within 2%: 19 of 19 figures), nothing open |
| hand-off | `make handoff BUILD=build/run12 NUM_CORES=2` | b535cee, on the same database | 21:29 to 21:50 | every view written and checked (`runs/handoff.rst`) |

No figure moved between the closure run and the release run. `.ci/run` on a fresh clone of f5050dc (the release commit's code with later records) with an empty HOME passed 8 of 8 steps in 37.2 min. Commit 88cfa43 differs from b535cee only in `flow/signoff.sh` (the ECO's sign-off when the ECO edits nothing), the records and the picture; the hand-off scripts and flow files are the same, so the views of the hand-off row are those of the release database.

To rebuild and hand off from a clean checkout of commit 88cfa43 (34 GB for the router):

    ln -s /var/cache/renamer-build build        # any empty folder with room for 30 GB
    make signoff BUILD=build/run NUM_CORES=14     # flow to GDS, sign-off, closing ECO, own checks
    signoff run signoff/renamer.toml --release -j 14 --out build/signoff/release
    make handoff BUILD=build/run NUM_CORES=2      # views in build/run/handoff

The closure run above took 4 h 4 min to the end of `make signoff` on a machine that other runs shared. A rebuild of commit 0b1eb98 (the code of 1.0 with later records) from a clean checkout with no other files beside it, by the first command above on an otherwise idle 15-core machine, passed 19 of 19 steps in 1 h 47 min, 1 h 22 min of it the flow to GDS, with `SIGNOFF PASS renamer: 28 passed` (the lock check has nothing to compare without the specification's lock copy) and the figures of the targets table: setup +15.055 ps, hold +6.215 ps at FF, 95.06 mW, 12.914 mV of drop, insertion delay 291.2 ps and skew 75.0 ps on the final database (310.2 and 77.1 ps at the tree stage), SLVT 23.1%, no router violation, and a clean `git status` afterwards. Runs of the flow at 14 threads (builds run11, run12 and that rebuild) gave the same figures; another thread count gives another detailed route.

## Release 1.0.1

Release 1.0.1 changes the hand-off views and the integration notes only. Its layout, netlist and sign-off are those of release 1.0.

- Timing views: a late (max) and an early (min) Liberty view at SS and at FF replace the nominal `renamer_slow.lib` and `renamer_fast.lib`. Each arc equals the routed block under the hand-off SDC, derates included, and lies at most 0.01 ps to the safe side; the early views add the early clock-to-output arcs that a parent's hold check at the outputs needs. `scripts/check_timing_model.py` fails on any arc on the unsafe side or more than 10% or 25 ps on the safe side, and `make check-timing-model-case` shows it failing on a copy with one arc 1 ps short. The causes and the before-and-after table are in `runs/handoff.rst`.
- Integration notes: every figure read from the release database and its sign-off reports (`runs/integration.rst`), so that no figure of an earlier run remains.
- CI: the function sign-off and the flow through global placement run side by side. A dry run of `.ci/run` on a fresh clone with an empty HOME passed 8 of 8 steps in 34.0 min on a machine that other runs loaded (load average 4 to 20), against 37.2 min one after another on an idle machine. A dry run of commit 7d88815, which adds the 1.1 bench as a ninth step, passed 9 of 9 in 28.8 min while the release run of 1.1 shared the machine for 23 min of it. The flow through global placement sets the time (global placement alone 947 s in that run, synthesis with its one-thread ABC 398 s), so the aim of about 20 min is not reached.

`make handoff BUILD=build/run12 HANDOFF=build/run12/handoff_101 NUM_CORES=4` wrote the views of 1.0.1 from the release database in 22 min 5 s, with every check passing (SDC setup +15.06 ps and hold +6.22 ps, 1,010 LEF pins, all four timing views within 0.01 ps of the routed arcs). To write them from a build of 1.0:

    make handoff BUILD=build/run NUM_CORES=4      # views in build/run/handoff
    make check-timing-model-case BUILD=build/run

## Release 1.1

Release 1.1 is commit 7d88815. It adds the read-only `control_wait` bit to CONTROL and reads revision 2 in ID (Renamer interface, section APB port, subsection Control wait). It is a functional ECO on the routed database of release 1.0, as the plan gives for a change after freeze: `rtl/`, `tb/`, `model/` and the flow stay those of 1.0, `eco/1_1` holds the RTL and bench patches, the logic comparison and the layout edit, and `signoff/renamer_1_1.toml` signs the result with the same limits, a `[frozen]` table against 1.0's hand-off database and the ECO's own goals (16 cells added, 4 removed, none moved, at most 100 nets rerouted, setup and hold within 2 ps of 1.0). The comparison of 1.0's synthesis with the patched RTL's proved 515 of the APB registers' 518 outputs and register inputs unchanged and found the cones of `apb_prdata[0]`, `[1]` and `[8]`; the edit copied those 16 cells next to the old drivers and routed 39 nets again with no violation (`runs/eco_1_1.rst`).

| step | command | result |
|---|---|---|
| ECO on 1.0's database | `make eco-1.1 BUILD=build/run12 NUM_CORES=8` | 16 cells added, 4 removed, 0 router violations, 82 min |
| sign-off with the record | `signoff run signoff/renamer_1_1.toml -j 10 --record --out build/signoff/renamer_1_1` | `SIGNOFF PASS renamer_1_1: 30 passed` |
| own checks | the 1.1 steps of `flow/signoff.sh`, one by one | all pass |
| hand-off | `make handoff-1.1 BUILD=build/run12 NUM_CORES=4` | every view written and checked, 21 min |
| whole run from a clean clone of 5b13342 | `make signoff BUILD=build/run NUM_CORES=14 SIGNOFF_ARGS=--record`, then `make handoff-1.1 BUILD=build/run NUM_CORES=4` | 29 of 29 steps in 5 h 51 min: 1.0 rebuilt and signed (`SIGNOFF PASS renamer: 28 passed`), the 1.1 ECO at 8 threads, `SIGNOFF PASS renamer_1_1: 29 passed` (lock not applicable in a clone), all own checks; both final databases and every 1.1 view byte-equal to the releases', `runs/signoff.csv` unchanged |
| release run | `signoff run signoff/renamer_1_1.toml -j 12 --release --out build/signoff/release_1_1` | `SIGNOFF PASS renamer_1_1: 31 passed`, nothing open, record holding 19 of 19 figures, 38 min |

The ECO's files stay in the tree (`eco/1_1` with its make rules, `signoff/renamer_1_1.toml`, and the faults `tests/faults/*_1_1.patch` and `control_wait_low.patch`), outside the build and CI. They apply to the sources of 1.0 and run at commit 6ce034b, where `make signoff` builds 1.0 and then 1.1, the ECO at its own pinned count of 8 threads (`ECO11_NUM_CORES`). On a build of 1.0 at that commit they are:

    make eco-1.1 BUILD=build/run NUM_CORES=8       # patched copy, its synthesis, the logic comparison, the ECO and its final stage
    signoff run signoff/renamer_1_1.toml -j 14 --release --out build/signoff/release_1_1
    make handoff-1.1 BUILD=build/run NUM_CORES=4  # views in build/run/handoff_1_1

## RTL freeze and outline

The RTL is frozen. It was frozen at commit 1ef9257 (the output-buffer stall, post-reset credit grant and restore cancellation rules). Since then it has changed twice, each time for a failing test: release 1.1's patch, folded into `rtl/` at commit c9c6b94, and the read across a core reset at commit 4b2e4c7 (release 1.2). Coverage runs in CI. The outline is fixed from the measured area of the RTL at freeze (specification, section Floorplan): 14,781 µm² of standard cells, scan growth and macros at 52% give a 1.5:1 die of 209.74 by 139.86 µm (29,334 µm²) with a core of 207.58 by 137.70 µm. `flow/floorplan.py` sizes the die from that figure, so that a later RTL change keeps it, and stops when a netlist fills less than 50% or more than 53% of the core. Release 1.2's netlist fills 51.8%. A later RTL change needs a reason from a report, a review or a failing test.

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
| `tests/cases/` | test inputs written for this project, including the demonstration edits of the routed ECO |
| `tests/faults/` | deliberate RTL bugs that sign-off's `faults` check plants: one for each earlier rule of review rows R14 and R16 to R18, `control_wait` tied low, and `held_data` cleared by the core reset as in 1.1; the `*_1_1.patch` and `control_wait_low.patch` copies belong to the 1.1 ECO (commit 6ce034b) |
| `eco/` | edits of routed ECOs on the signed-off database; `eco/1_1` holds release 1.1's RTL and bench patches, its logic comparison, its layout edit and its make rules, which run at commit 6ce034b |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and Rumur for the Murphi models. The test command is `make ci`, which `.ci/run` calls after installing what it uses. Every stage of the flow is redone when the content of its own inputs changes (checksum stamps in `build/flow/stamps`), not their dates.

| command | what it does |
|---|---|
| `make final` | synthesis to the routed database and GDS |
| `make signoff BUILD=build/NAME NUM_CORES=12 SIGNOFF_ARGS=--record` | rebuilds the level from a clean checkout to GDS, signs it, runs the closing ECO `eco/signoff_misses.tcl` with its final stage, signs that as `renamer_eco` when it edited anything, and runs the project's own checks on the ECO's database |
| `make check-timing-model-case` | the timing-model check on a view with one arc 1 ps short, expected to fail |
| `make eco-dont-use-case` | one `NAND2x1` driving sixteen `INVx3` repaired by `repair_design` in an ECO session, which must resize it to a cell of the list (in CI) |
| `make handoff BUILD=build/NAME` | writes and checks the hand-off views of a finished build (GDS, LEF, late and early Liberty at SS and FF, netlist, SPEF, SDC for each mode, cell list) |
| `make eco ECO_EDITS=FILE`, then `make eco-signoff` | routed ECO on the final database in a session bound to the cell list, its final stage as a flow variant, the excluded-cell count of its database and netlist, and sign-off against the start database |
| `make model` | the Murphi models, outside CI |
