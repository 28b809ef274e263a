# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![routed layout](doc/figures/layout.png)

Routed layout of the run of commit b535cee (build run12; `flow/picture.tcl` on the hand-off `6_final.odb`, signal layers M1 to M7 only): the four queue-bank pairs along the north edge, each pair's pins facing a shared channel, and the two checkpoint SRAMs on the east side with their pins facing west.

**Status: signed off and released as 1.0 at commit 88cfa43 (`SIGNOFF PASS renamer: 30 passed` with `--release`, nothing open), on the flow's own routed database from a whole `make signoff` run. Release 1.0.1 (commit 5e60e47) changes the hand-off timing views and the integration notes only. Release 1.1, a functional ECO on 1.0's database, is signed off with `--release` (`SIGNOFF PASS renamer_1_1: 31 passed`, nothing open; section Release 1.1). One whole `make signoff` from a clean clone of commit 5b13342 rebuilt 1.0 and then 1.1 in one go, 29 of 29 steps, with both final databases byte-equal to the released ones (`runs/eco_1_1.rst`, section Whole run from a clean checkout).** The flow of commit f20dbc2, whose SDC repairs the chain inputs' hold with 25 ps of margin in the flow's own mode, was built from a clean clone of commit b535cee (same flow files, pending list empty) with `make signoff BUILD=build/run12 NUM_CORES=14 SIGNOFF_ARGS=--record`: synthesis to GDS in 2 h 41 min, a clean detailed route (0 violations, 1 h 32 min, 33.7 GB), no global-route overflow (29.96% used), and sign-off on that database passed every check with setup +15.1 ps, hold +6.2 ps and worst slew 314.7 ps against 320 ps. The closing ECO `eco/signoff_misses.tcl` found no miss in its own view and kept the database. Signing that unchanged copy as `renamer_eco` stopped with `frozen.start is the final layout itself` (the run's one failed step, 18 of 19 steps passed), so `make signoff` now shows the ECO's final database and netlist byte-equal to the flow's instead (commit 88cfa43). `make signoff BUILD=build/run12 NUM_CORES=14 SIGNOFF_ARGS=--record` on commit 88cfa43, on the same build with no flow stage redone, then passed all 19 steps in 36 min, with `SIGNOFF PASS renamer: 29 passed` and the same figures. Setup margin is less than on 8a513e2 (+25.9 ps) and on 62e7a21 (+22.0 ps). The run of 8a513e2 predates the scan-enable tree at the tree stage and the scan port buffers, so its placement differs. The run of 62e7a21 has this run's placement (75,606 placed instances) and the same setup slack in the flow's reports after placement, the tree and global route (+9.6, +12.4 and +10.6 ps); the two part at the tree stage's hold repair (7,106 hold buffers against 7,055, for the 25 ps margin at the chain inputs) and in the detailed route, which this run made at 14 threads against 12. The worst path is the redirect event of the checkpoint unit through the arbiter into `u_queue0/read_pointer[3]`; this record does not separate the two causes.

## Targets and results

| target | limit | measured, release 1.0 | run (1.0) | state | measured, release 1.1 (ECO) |
|---|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | `signoff` bench on RTL and the final netlist, run of b535cee | met | 6.0 |
| rename latency into an empty queue | at most 8 cycles | 7 (8 for a uop sent right after a redirect) | bench `+test=latency`, `+test=scarce`, run of b535cee | met | 7 (8 after a redirect) |
| testbench runs | all pass | 16 of 16 items | `signoff` bench, run of b535cee | met | 16 of 16 items; `+test=control_wait` takes the place of `+test=apb_reset` and runs its cases, since sign-off takes twelve runs |
| RTL coverage, lines and branches | 90% each | 99.7% and 99.1% | whole `signoff` run, run of b535cee | met | 99.7% and 99.1% |
| mutants caught, all and control logic | 85% and 70% | 29 of 30 and 20 of 20 | whole `signoff` run, run of b535cee | met, 1 survivor that no legal input shows | 29 of 30 and 20 of 20 |
| faults of the earlier rules (review rows R14, R16 to R18) | each caught by the bench | 4 of 4 | `signoff` faults, run of b535cee | met | 5 of 5: the four on the patched copy and `control_wait` tied low |
| gate-level simulation, equivalence, RTL match, structure | pass | pass (gate-level 24 of 24 items) | whole `signoff` run, run of b535cee | met | pass, equivalence against the patched RTL's synthesis |
| crossings | every crossing listed | 11 of 11 | whole `signoff` run, run of b535cee | met | 11 of 11 |
| four-state reset simulation | no unknown control output | passes (1,538 checks), and fails on a removed reset | `scripts/reset_xsim.sh` in `make signoff`, run of b535cee | met | passes on the patched RTL |
| scan shift through every chain | every chain flushes | 24 chains, 11,603 scan flops, pass on the final netlist | `make scan-shift` in `make signoff`, run of b535cee | met | 24 chains pass on the 1.1 netlist |
| planned size | about 50,000 placed instances | 75,606 placed, 84,951 at global route; by unit in the specification | run of b535cee | corrected to about 80,000 before the tree in the specification | 16 cells added and 4 removed by the ECO |
| setup at SS, both modes | no negative slack | WNS +15.1 ps (func), redirect event to `u_queue0/read_pointer[3]` | whole `signoff` run, run of b535cee | met; less margin than 8a513e2 (+25.9 ps), see Status | +14.2 ps |
| hold at SS and FF, both modes | no negative slack | +6.2 ps at FF, `u_map_table/old_map_tag[27]` to a scan input of `u_rename_stage` | whole `signoff` run, run of b535cee | met | +5.1 ps at FF |
| scan enable in shift | timed | setup +4,368.9 ps at SS and +4,596.8 ps at FF from `scan_en`, no hold miss in shift at either corner; worst tree slew 123.6 ps at SS (target 288 ps) on the run of 62e7a21 | whole `signoff` run of b535cee; tree slew from a scratch session on the run of 62e7a21 (`runs/scan_enable.rst`) | met | setup +4,368.9 ps at SS from `scan_en` |
| SLVT share | at most 35% of instances | 23.1% of 84,941 | `scripts/vt_share.py` on the hand-off database, run of b535cee | met | 23.1% of 84,953 |
| excluded cells | zero in every netlist | zero in every netlist from synthesis to the final netlist | `scripts/count_excluded.py`, run of b535cee | met | zero in the 1.1 synthesis, final database and netlist |
| outline | 1.5:1 at 52% starting utilization, die 29,333.0 to 29,334.5 µm² | die 209.74 x 139.86 µm (29,333.7 µm²), 51.9% in the floorplan | `make check-floorplan`, sign-off goals, run of b535cee | met, fixed at RTL freeze | unchanged (frozen check) |
| clock insertion delay | at most 350 ps | 310.2 ps at the tree stage, 291.2 ps on the final database with its extracted wires | `scripts/clock_tree.tcl` in `make signoff`, run of b535cee | met | 290.5 ps on the final database |
| clock skew | at most 80 ps | 77.1 ps at the tree stage, 75.0 ps on the final database | `scripts/clock_tree.tcl` in `make signoff`, run of b535cee | met | 74.1 ps on the final database |
| clock slew at the registers | 60 ps at TT (sign-off's bar for the kit) | 43.4 ps | whole `signoff` run, run of b535cee | met | 43.4 ps |
| routing | no overflow, clean detailed route on M2 to M7 | global route 0 overflow (29.96% used); detailed route 0 violations; sign-off DRC, LVS and routing pass | run of b535cee | met | ECO route 0 violations; DRC, LVS and routing pass |
| static IR drop | 3% per rail (21 mV) | 12.9 mV worst rail (VSS), 3.8 mV on VDD, at 95.1 mW | whole `signoff` run, run of b535cee | met | 12.9 mV (VSS), 3.8 mV (VDD) at 95.1 mW |
| electrical limits | Liberty slew and capacitance, buffered ports | 0 pins over; worst slew 314.7 ps at SS (`u_map_table/place7191/A`) against 320 ps; capacitance at most 19.6 of 23.0 fF; every port buffered | whole `signoff` run, run of b535cee | met, slew within 1.7% of its limit | 0 pins over; worst slew 314.7 ps at the same pin |
| sign-off | SIGNOFF PASS | SIGNOFF PASS renamer: 29 passed, on the flow's own database; `make signoff` 19 of 19 steps | `make signoff BUILD=build/run12 NUM_CORES=14 SIGNOFF_ARGS=--record`, runs of b535cee and (same build) 88cfa43 | met | SIGNOFF PASS renamer_1_1: 30 passed, and 31 passed with `--release` |

The 1.1 column is the run of the ECO `eco/1_1` on the database of 1.0 (build run12): `make eco-1.1 BUILD=build/run12 NUM_CORES=8`, then `signoff run signoff/renamer_1_1.toml -j 10 --record` and the own checks of `flow/signoff.sh` (`runs/eco_1_1.rst`). Release 1.1's figures that the table does not give are those of 1.0.

Layout figures come from the run of commit b535cee (`make signoff BUILD=build/run12 NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean clone, 14 threads; the flow files are those of f20dbc2): synthesis to GDS in 2 h 41 min, 1 h 32 min and 33.7 GB of it in the router, which ended clean; sign-off of the flow's database in 23.3 min (`runs/signoff.csv`); the closing ECO and its final stage in 12.5 min; the project's own checks, 16 steps, all passed. Its one failed step was the sign-off of the ECO's unchanged copy as `renamer_eco` (Status); `make signoff` of commit 88cfa43 on the same build then passed all 19 steps in 36 min. Earlier runs are in `runs/runs.rst`.

## Closed and open

Closed: the interface and specification with every case of the second plan review settled (review rows R14 to R18, each earlier rule kept as a `[[fault]]` that the bench catches), the staging cycle of the queues reviewed by reading with its cases shown in the redirect and core-reset runs (review row R13), the reference model, the two Murphi models, the whole RTL at full size, frozen at commit 1ef9257, its size by unit (specification, section Measured size), the self-checking testbench with twelve runs, coverage and mutants in CI, the cell list with its removal report, constraints by mode with `scan_en` timed in shift, the flow from synthesis to GDS with content stamps per stage, the scan-enable tree built on the legal placement and sized from its loads (no SLVT swap needed, the final-stage swap found nothing to do), a clean detailed route and GDS of the full design, the hand-off views with their checks (`make handoff`, `runs/handoff.rst`) and the integration notes (`doc/integration.rst`), the clock-tree and scan-shift scripts with their failing cases, SIGNOFF PASS from a whole `make signoff` run on the flow's own database with the chain inputs' hold repaired at its cause in the flow's SDC and no ECO needed (run of b535cee), the floorplan and placement checks in CI, the outline fixed from the measured area, the static IR drop on the routed database (review row R10), the clock skew and insertion delay at the tree stage and on the final database (review rows R8 and R9), the clock slew at every register clock pin, a routed ECO that routes clean in a new session and passes the frozen, routing, DRC, LVS, electrical and timing checks against its start (two buffers at `scan_in[9]` on the routed database of 6f9aa94, `runs/eco.rst`), hand-off timing views that bound the routed block at the budget load (release 1.0.1), and release 1.1 as a functional ECO on 1.0's routed database, proved against its new RTL and signed off with SIGNOFF PASS (`runs/eco_1_1.rst`).

Open:

- Setup margin. The run of b535cee meets setup with +15.1 ps against +25.9 ps on 8a513e2 and +22.0 ps on 62e7a21, whose placement it shares; the cause (the tree stage's 51 more hold buffers or the detailed route at another thread count) is not separated.

Known weaknesses:

- The first two passes of an ECO's detailed route sweep the whole die, so the 16-cell ECO of 1.1 took 55 min at eight threads and 33.4 GB, and it can't run beside a full run's router. A second route in one session after DRT-1231 kept the first's violations, so the ECO stage restarts in a new session instead; no run has needed that restart yet.
- The 1.1 ECO's detailed route moved 36 nets beside the 39 it freed, and setup and hold inside the block fell by 0.9 and 1.1 ps (+14.2 and +5.1 ps), within the ECO's goal of 2 ps.
- One mutant survives: `dec_valid[2]` stuck at 0 in the payload clock-gate enable of `decode_port` changes nothing for the prefix-valid inputs that the interface allows.
- The scan shift simulation uses its own models of the scan flop and clock gate, and is zero-delay.
- The hand-off timing views of release 1.0.1 bound the routed block at the 10 fF budget load of each output. A heavier load in the parent adds wire delay after the output driver that the tables do not hold, and the setup and hold arcs are single values with no dependence on the slew at the pin (`runs/handoff.rst`, section Late and early timing views).
- The floorplan drop script (`scripts/ir_floorplan.tcl`, the floorplan's planning estimate) spreads the logic power evenly over the rows and takes the SRAMs' Liberty power as figures of the run of 2562ab4, so it reads somewhat low against the sign-off check on the routed database.
- The grid variants were chosen with scratch solves on the routed database of 2562ab4 (`runs/ir_floorplan.rst`); the scratch script is not kept in the repository.
- The replay copy of the dependence logic in the rename stage synthesizes to 858 cells, of which 385 drive nothing and are removed at the floorplan (specification, section Measured size).
- The worst slew on the release database is 314.7 ps at SS against the 320 ps limit (1.7% margin), at `u_map_table/place7191/A`.
- SRAM timing and power rest on the kit's typical-only views, so the figures that involve them are estimates.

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

Release 1.1 is commit 7d88815. It adds the read-only `control_wait` bit to CONTROL and reads revision 2 in ID (Renamer interface, section APB port, subsection Release 1.1). It is a functional ECO on the routed database of release 1.0, as the plan gives for a change after freeze: `rtl/`, `tb/`, `model/` and the flow stay those of 1.0, `eco/1_1` holds the RTL and bench patches, the logic comparison and the layout edit, and `signoff/renamer_1_1.toml` signs the result with the same limits, a `[frozen]` table against 1.0's hand-off database and the ECO's own goals (16 cells added, 4 removed, none moved, at most 100 nets rerouted, setup and hold within 2 ps of 1.0). The comparison of 1.0's synthesis with the patched RTL's proved 515 of the APB registers' 518 outputs and register inputs unchanged and found the cones of `apb_prdata[0]`, `[1]` and `[8]`; the edit copied those 16 cells next to the old drivers and routed 39 nets again with no violation (`runs/eco_1_1.rst`).

| step | command | result |
|---|---|---|
| ECO on 1.0's database | `make eco-1.1 BUILD=build/run12 NUM_CORES=8` | 16 cells added, 4 removed, 0 router violations, 82 min |
| sign-off with the record | `signoff run signoff/renamer_1_1.toml -j 10 --record --out build/signoff/renamer_1_1` | `SIGNOFF PASS renamer_1_1: 30 passed` |
| own checks | the 1.1 steps of `flow/signoff.sh`, one by one | all pass |
| hand-off | `make handoff-1.1 BUILD=build/run12 NUM_CORES=4` | every view written and checked, 21 min |
| whole run from a clean clone of 5b13342 | `make signoff BUILD=build/run NUM_CORES=14 SIGNOFF_ARGS=--record`, then `make handoff-1.1 BUILD=build/run NUM_CORES=4` | 29 of 29 steps in 5 h 51 min: 1.0 rebuilt and signed (`SIGNOFF PASS renamer: 28 passed`), the 1.1 ECO at 8 threads, `SIGNOFF PASS renamer_1_1: 29 passed` (lock not applicable in a clone), all own checks; both final databases and every 1.1 view byte-equal to the releases', `runs/signoff.csv` unchanged |
| release run | `signoff run signoff/renamer_1_1.toml -j 12 --release --out build/signoff/release_1_1` | `SIGNOFF PASS renamer_1_1: 31 passed`, nothing open, record holding 19 of 19 figures, 38 min |

`make signoff` now runs these steps after those of 1.0, the ECO at its own pinned count of 8 threads (`ECO11_NUM_CORES`), the count of the signed database, whatever `NUM_CORES` is. On a build of 1.0 alone they are:

    make eco-1.1 BUILD=build/run NUM_CORES=8       # patched copy, its synthesis, the logic comparison, the ECO and its final stage
    signoff run signoff/renamer_1_1.toml -j 14 --release --out build/signoff/release_1_1
    make handoff-1.1 BUILD=build/run NUM_CORES=4  # views in build/run/handoff_1_1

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
| `tests/cases/` | test inputs written for this project, including the demonstration edits of the routed ECO |
| `tests/faults/` | deliberate RTL bugs that sign-off's `faults` check plants, one for each earlier rule of review rows R14 and R16 to R18, the same four against the patched copy of 1.1, and `control_wait` tied low |
| `eco/` | edits of routed ECOs on the signed-off database; `eco/1_1` holds release 1.1's RTL and bench patches, its logic comparison, its layout edit and its make rules |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and Rumur for the Murphi models. The test command is `make ci`, which `.ci/run` calls after installing what it uses. Every stage of the flow is redone when the content of its own inputs changes (checksum stamps in `build/flow/stamps`), not their dates.

| command | what it does |
|---|---|
| `make final` | synthesis to the routed database and GDS |
| `make signoff BUILD=build/NAME NUM_CORES=12 SIGNOFF_ARGS=--record` | rebuilds the level from a clean checkout to GDS, signs it, runs the closing ECO `eco/signoff_misses.tcl` with its final stage, signs that as `renamer_eco`, runs the project's own checks on the ECO's database, then builds release 1.1 by its ECO and signs and checks it |
| `make eco-1.1 BUILD=build/NAME`, `make handoff-1.1 BUILD=build/NAME` | release 1.1 on a build of 1.0: the patched copy, its synthesis, the logic comparison, the ECO with its final stage, and its hand-off views |
| `make check-timing-model-case`, `make eco-1.1-diff-case` | the timing-model check on a view with one arc 1 ps short, and the logic comparison of 1.0 with itself, each expected to fail |
| `make handoff BUILD=build/NAME` | writes and checks the hand-off views of a finished build (GDS, LEF, late and early Liberty at SS and FF, netlist, SPEF, SDC for each mode, cell list) |
| `make eco ECO_EDITS=FILE`, then `make eco-signoff` | routed ECO on the final database, its final stage as a flow variant, and sign-off against the start database |
| `make model` | the Murphi models, outside CI |
