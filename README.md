# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![routed layout](doc/figures/layout.png)

Routed layout of the run of commit 62e7a21 (`flow/picture.tcl` on its `6_final.odb`, signal layers M1 to M7 only): the four queue-bank pairs along the north edge, each pair's pins facing a shared channel, and the two checkpoint SRAMs on the east side with their pins facing west.

**Status: signed off on the routed ECO of the run of commit 62e7a21; not released.** The last whole `make signoff` run, on commit 62e7a21 (each scan chain's input through a port buffer), gives `SIGNOFF FAIL renamer: 27 passed; failed: slack, electrical` on its own database. Hold misses by 7.5 ps at FF from `scan_in[6]` (and 2.3 ps from `scan_in[4]`) to each chain's first flop, which the flow's last hold repair left inside its 12 ps margin, and two loads of the 123-pin net `u_alloc_port/net7187` see 320.6 ps of slew at FF against 320 ps. Both rows stand in `signoff/pending` for that database. The routed ECO `eco/signoff_misses.tcl` on it puts an RVT buffer ahead of three chain inputs' first flops and splits the net with `repair_design`; it routed clean, and the whole sign-off run on it (`signoff/renamer_eco.toml`, frozen against the run's final database) gives `SIGNOFF PASS renamer_eco: 30 passed` with setup +21.3 ps, hold +6.0 ps and worst slew 287.4 ps (`runs/eco.rst`). A first ECO, which upsized the net's driver instead, made the slew worse (324.9 ps). `make signoff` now runs that ECO as a stage of its own and signs both databases (`flow/signoff.sh`), which no full run has shown yet. The flow of commit f20dbc2, whose SDC repairs the chain inputs' hold with 25 ps of margin in the flow's own mode, was run from a clean clone at 14 threads (`make build/renamer/final.gds BUILD=build/run11 NUM_CORES=14`) and reached GDS with a clean detailed route (0 violations, 46 min, 33.9 GB), no global-route overflow (29.96% used) and +15.1 ps of setup in the final stage's own report; it has not been signed, so none of its figures enter the table. Release 1.0 has not been made.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | `signoff` bench on RTL and the final netlist, run of 62e7a21 | met |
| rename latency into an empty queue | at most 8 cycles | 7 (8 for a uop sent right after a redirect) | bench `+test=latency`, `+test=scarce`, run of 62e7a21 | met |
| testbench runs | all pass | 16 of 16 items | `signoff` bench, run of 62e7a21 | met |
| RTL coverage, lines and branches | 90% each | 99.7% and 99.1% | whole `signoff` run, run of 62e7a21 | met |
| mutants caught, all and control logic | 85% and 70% | 29 of 30 and 20 of 20 | whole `signoff` run, run of 62e7a21 | met, 1 survivor that no legal input shows |
| faults of the earlier rules (review rows R14, R16 to R18) | each caught by the bench | 4 of 4 | `signoff` faults, run of 62e7a21 | met |
| gate-level simulation, equivalence, RTL match, structure | pass | pass (gate-level 24 of 24 items) | whole `signoff` run, run of 62e7a21 | met |
| crossings | every crossing listed | 11 of 11 | whole `signoff` run, run of 62e7a21 | met |
| four-state reset simulation | no unknown control output | passes (1,538 checks), and fails on a removed reset | `scripts/reset_xsim.sh`, run of 62e7a21 | met |
| scan shift through every chain | every chain flushes | 24 chains, 11,603 scan flops, pass on the final netlist | `make scan-shift`, run of 62e7a21 | met |
| planned size | about 50,000 placed instances | 75,606 placed, 84,897 at global route; by unit in the specification | run of 62e7a21 | corrected to about 80,000 before the tree in the specification |
| setup at SS, both modes | no negative slack | WNS +22.0 ps (func) on the run's database, +21.3 ps after the ECO | whole `signoff` runs of 62e7a21 and of its ECO | met |
| hold at SS and FF, both modes | no negative slack | +6.0 ps at FF after the ECO; -7.5 ps at FF on the run's own database (first flops of `scan_in[6]` and `scan_in[4]`) | whole `signoff` runs of the ECO and of 62e7a21 | met after the routed ECO |
| scan enable in shift | timed | setup +4,370.1 ps and hold +157.5 ps at SS, worst tree slew 123.6 ps at SS (target 288 ps); no scan_en hold miss at FF in sign-off's shift mode | scratch session (`runs/scan_enable.rst`) on the sign-off layout and SPEF of the run of 62e7a21, and its whole `signoff` run | met |
| SLVT share | at most 35% of instances | 23.1% of 84,887 | `scripts/vt_share.py` on the final database, run of 62e7a21 | met |
| excluded cells | zero in every netlist | zero in every netlist from synthesis to the final netlist | `scripts/count_excluded.py`, run of 62e7a21 | met |
| outline | 1.5:1 at 52% starting utilization, die 29,333.0 to 29,334.5 µm² | die 209.74 x 139.86 µm (29,333.7 µm²) | `make check-floorplan`, sign-off goals | met, fixed at RTL freeze |
| clock insertion delay | at most 350 ps | 310.2 ps at the tree stage, 288.9 ps on the final database with its extracted wires | `scripts/clock_tree.tcl`, run of 62e7a21 | met |
| clock skew | at most 80 ps | 77.1 ps at the tree stage, 71.9 ps on the final database | `scripts/clock_tree.tcl`, run of 62e7a21 | met |
| clock slew at the registers | 60 ps at TT (sign-off's bar for the kit) | 43.7 ps | whole `signoff` run, run of 62e7a21 | met |
| routing | no overflow, clean detailed route on M2 to M7 | global route 0 overflow (29.96% used); detailed route 0 violations; sign-off DRC, LVS and routing pass | run of 62e7a21 | met |
| static IR drop | 3% per rail (21 mV) | 12.9 mV worst rail (VSS) at 95.1 mW | whole `signoff` run, run of 62e7a21 | met |
| electrical limits | Liberty slew and capacitance, buffered ports | after the ECO 0 pins over, worst slew 287.4 ps at FF; on the run's own database 320.6 ps at FF at two loads of `u_alloc_port/net7187`; capacitance at most 19.4 of 23.0 fF; every port buffered | whole `signoff` runs of the ECO and of 62e7a21 | met after the routed ECO |
| sign-off | SIGNOFF PASS | SIGNOFF PASS renamer_eco: 30 passed, on the routed ECO of the run of 62e7a21; SIGNOFF FAIL renamer: 27 passed; failed: slack, electrical, on that run's own database | `signoff run signoff/renamer_eco.toml -j 12 --record` after `eco/signoff_misses.tcl`; `make signoff BUILD=build/run10 NUM_CORES=12`, then `signoff run signoff/renamer.toml -j 12 --record` | met on the ECO database |

Layout figures come from the run of commit 62e7a21 (`make signoff BUILD=build/run10 NUM_CORES=12` in a clean clone, 12 threads, whose copy had an empty `signoff/pending`; that copy's own commit and the records written from it did not land, so they are entered here against 62e7a21, whose flow files are the same): synthesis to GDS in 3 h 20 min, 2 h 6 min and 33.6 GB of it in the router, which ended clean. Its sign-off step stopped at once, because the command writes the record (`--record`) only in a run of its own and the run had asked for `--record --release` together, so the sign-off command was then run alone on the same build with `--record` (30.5 min) and wrote `runs/signoff.csv`. The project's own checks in the run passed 14 of 14. Earlier runs are in `runs/runs.rst`.

## Closed and open

Closed: the interface and specification with every case of the second plan review settled (review rows R14 to R18, each earlier rule kept as a `[[fault]]` that the bench catches), the staging cycle of the queues reviewed by reading with its cases shown in the redirect and core-reset runs (review row R13), the reference model, the two Murphi models, the whole RTL at full size, frozen at commit 1ef9257, its size by unit (specification, section Measured size), the self-checking testbench with twelve runs, coverage and mutants in CI, the cell list with its removal report, constraints by mode with `scan_en` timed in shift, the flow from synthesis to GDS with content stamps per stage, the scan-enable tree built on the legal placement and sized from its loads (no SLVT swap needed, the final-stage swap found nothing to do), a clean detailed route and GDS of the full design, the hand-off views with their checks (`make handoff`, `runs/handoff.rst`) and the integration notes (`doc/integration.rst`), the clock-tree and scan-shift scripts with their failing cases, the floorplan and placement checks in CI, the outline fixed from the measured area, the static IR drop on the routed database (review row R10), the clock skew and insertion delay at the tree stage and on the final database (review rows R8 and R9), the clock slew at every register clock pin, and a routed ECO that routes clean in a new session and passes the frozen, routing, DRC, LVS, electrical and timing checks against its start (two buffers at `scan_in[9]` on the routed database of 6f9aa94, `runs/eco.rst`).

Open:

- SIGNOFF PASS from `make signoff` alone. The run of 62e7a21 passes only after the routed ECO, which was run by hand on its build (`runs/eco.rst`). `make signoff` now holds that ECO stage, and the flow SDC's 25 ps hold margin at the chain inputs is in, but no `make signoff` run has yet gone through sign-off with both; the routed database of f20dbc2 (build run11) awaits its sign-off.
- Release 1.0. The hand-off views of the run of 62e7a21 (base database) were written and checked (`make handoff`, 24 min, `runs/handoff.rst`); those of the signed-off ECO database (`make handoff HANDOFF_RESULTS=... HANDOFF=...`) and the release run (`signoff run --release`, nothing open) have not been made.

Known weaknesses:

- The first two passes of the ECO's detailed route sweep the whole die, so even a four-cell ECO costs about 50 min at eight to ten threads and 33 GB, and it can't run beside a full run's router. A second route in one session after DRT-1231 kept the first's violations, so `make eco` restarts the stage in a new session instead; that restart itself has not yet been exercised by a run.
- One mutant survives: `dec_valid[2]` stuck at 0 in the payload clock-gate enable of `decode_port` changes nothing for the prefix-valid inputs that the interface allows.
- The scan shift simulation uses its own models of the scan flop and clock gate, and is zero-delay.
- The hand-off Liberty views leave out the SDC's 5% derates (clock-to-output arcs 4 to 5% low), their setup and hold arcs are up to 26.5 ps optimistic at SS, and each output has only its late clock-to-output, so the parent's hold check at outputs is optimistic (`runs/handoff.rst`).
- The floorplan drop script (`scripts/ir_floorplan.tcl`, the floorplan's planning estimate) spreads the logic power evenly over the rows and takes the SRAMs' Liberty power as figures of the run of 2562ab4, so it reads somewhat low against the sign-off check on the routed database.
- The grid variants were chosen with scratch solves on the routed database of 2562ab4 (`runs/ir_floorplan.rst`); the scratch script is not kept in the repository.
- The replay copy of the dependence logic in the rename stage synthesizes to 858 cells, of which 385 drive nothing and are removed at the floorplan (specification, section Measured size).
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
| `tests/cases/` | test inputs written for this project, including the demonstration edits of the routed ECO |
| `tests/faults/` | deliberate RTL bugs that sign-off's `faults` check plants, one for each earlier rule of review rows R14 and R16 to R18 |
| `eco/` | edits of routed ECOs on the signed-off database |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and Rumur for the Murphi models. The test command is `make ci`, which `.ci/run` calls after installing what it uses. Every stage of the flow is redone when the content of its own inputs changes (checksum stamps in `build/flow/stamps`), not their dates.

| command | what it does |
|---|---|
| `make final` | synthesis to the routed database and GDS |
| `make signoff BUILD=build/NAME NUM_CORES=12 SIGNOFF_ARGS=--record` | rebuilds the level from a clean checkout to GDS, signs it, runs the closing ECO `eco/signoff_misses.tcl` with its final stage, signs that as `renamer_eco`, and runs the project's own checks on the ECO's database |
| `make handoff BUILD=build/NAME` | writes and checks the hand-off views of a finished build (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC for each mode, cell list) |
| `make eco ECO_EDITS=FILE`, then `make eco-signoff` | routed ECO on the final database, its final stage as a flow variant, and sign-off against the start database |
| `make model` | the Murphi models, outside CI |
