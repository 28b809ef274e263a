# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![routed layout](doc/figures/layout.png)

Routed layout of the run of commit 6f9aa94 (`flow/picture.tcl` on its `6_final.odb`, signal layers M1 to M7 only): the four queue-bank pairs along the north edge, each pair's pins facing a shared channel, and the two checkpoint SRAMs on the east side with their pins facing west.

**Status: not signed off.** The design is placed, routed clean and streamed to GDS at full size and at the real clock. The last whole `make signoff` run, on commit 6f9aa94 (scan-enable tree rebuilt on the legal placement, `scan_en` timed in shift), gives `SIGNOFF FAIL renamer: 24 passed; failed: crossings, slack, electrical`. Two of the failures have one cause: the chain input `scan_in[9]` meets its first flop with no buffer (port buffers) and misses hold by 16.1 ps at SS (1.6 ps at FF). The stitch leaves every `scan_in` port unbuffered, and on earlier runs hold repair had happened to put a buffer on each. The third was 5,359 reset crossings in shift that no entry listed; the entry added at commit d4c40bd makes `crossings` pass 11 of 11 on that run's final database. The routed ECO for `scan_in[9]` (`eco/scan_in_buffers.tcl`, two `BUFx2` at the pin) did not route clean, and the stitch now buffers every `scan_in` for the next run, so both rows stand in `signoff/pending`. Setup (+31.4 ps), clock skew and insertion delay, clock slew, electrical limits (worst slew 295.5 ps at SS, and 132.2 ps on the scan-enable tree with no SLVT swap), static IR drop, DRC, LVS, routing, equivalence, gate-level simulation and power pass. The run before, of commit 8a513e2, gave SIGNOFF PASS with the enable held constant in both modes (`runs/runs.rst`).

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | `signoff` bench on RTL and the final netlist, run of 6f9aa94 | met |
| rename latency into an empty queue | at most 8 cycles | 7 (8 for a uop sent right after a redirect) | bench `+test=latency`, `+test=scarce`, run of 6f9aa94 | met |
| testbench runs | all pass | 16 of 16 items | `signoff` bench, run of 6f9aa94, and `--only design,bench` on d414e49 | met |
| RTL coverage, lines and branches | 90% each | 99.7% and 99.1% | `signoff --only coverage,mutants` on ca31d87 | met |
| mutants caught, all and control logic | 85% and 70% | 29 of 30 and 20 of 20 | `signoff --only coverage,mutants` on ca31d87 | met, 1 survivor that no legal input shows |
| faults of the earlier rules (review rows R14, R16 to R18) | each caught by the bench | 4 of 4 | `signoff --only faults` on ca31d87 | met |
| gate-level simulation, equivalence, RTL match, structure | pass | pass (gate-level 24 of 24 items) | whole `signoff` run, run of 6f9aa94; gate-level also on d414e49's bank model | met |
| crossings | every crossing listed | 11 of 11 with the shift-mode reset entry (9 of 10 in the run itself) | `signoff --only crossings` on the final database of 6f9aa94, d4c40bd | met |
| four-state reset simulation | no unknown control output | passes, and fails on a removed reset | `scripts/reset_xsim.sh`, d414e49 | met |
| scan shift through every chain | every chain flushes | 24 chains pass on the final netlist | `make scan-shift`, run of 6f9aa94 | met |
| planned size | about 50,000 placed instances | 75,580 placed, 84,927 at global route (67,786 cells without buffers and ties at sign-off); by unit in the specification | run of 6f9aa94 | corrected to about 80,000 before the tree in the specification |
| setup at SS, both modes | no negative slack | WNS +31.4 ps (func), +1,617.5 ps (shift) | whole `signoff` run, run of 6f9aa94 | met |
| hold at SS and FF, both modes | no negative slack | -16.1 ps at SS, -1.6 ps at FF, one endpoint (`scan_in[9]` to its first flop) | whole `signoff` run, run of 6f9aa94 | open, ECO in progress |
| scan enable in shift | timed | setup +4,393.3 ps at SS, hold +98.8 ps at FF, worst tree slew 132.2 ps at SS | scratch session on the run's sign-off layout and SPEF (`runs/scan_enable.rst`) | met |
| SLVT share | at most 35% of instances | 23.2% of 84,927 | `scripts/vt_share.py` on the final database, run of 6f9aa94 | met |
| excluded cells | zero in every netlist | zero in every netlist from synthesis to the final netlist | `scripts/count_excluded.py`, run of 6f9aa94 | met |
| outline | 1.5:1 at 52% starting utilization, die 29,333.0 to 29,334.5 µm² | die 209.74 x 139.86 µm (29,333.7 µm²) | `make check-floorplan`, sign-off goals | met, fixed at RTL freeze |
| clock insertion delay | at most 350 ps | 306.8 ps at the tree stage, 284.5 ps on the final database with its extracted wires | `scripts/clock_tree.tcl`, run of 6f9aa94 | met |
| clock skew | at most 80 ps | 72.1 ps at the tree stage, 62.0 ps on the final database | `scripts/clock_tree.tcl`, run of 6f9aa94 | met |
| clock slew at the registers | 60 ps at TT (sign-off's bar for the kit) | 42.1 ps | whole `signoff` run, run of 6f9aa94 | met |
| routing | no overflow, clean detailed route on M2 to M7 | global route 0 overflow (29.96% used); detailed route 0 violations; sign-off DRC, LVS and routing pass | run of 6f9aa94 | met |
| static IR drop | 3% per rail (21 mV) | 12.9 mV worst rail at 95.1 mW | whole `signoff` run, run of 6f9aa94 | met |
| electrical limits | Liberty slew and capacitance, buffered ports | 0 pins over, worst slew 295.5 ps at SS (`u_map_table/place7191/A`), capacitance at most 18.9 of 23.0 fF; `scan_in[9]` unbuffered | whole `signoff` run, run of 6f9aa94 | open for the one port, ECO in progress |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL renamer: 24 passed; failed: crossings, slack, electrical | `make signoff BUILD=build/run9 NUM_CORES=12 SIGNOFF_ARGS=--record` | open |

Layout figures come from the run of commit 6f9aa94 (`make signoff BUILD=build/run9 NUM_CORES=12 SIGNOFF_ARGS=--record` in a clean clone, 12 threads): synthesis to GDS in 3 h 42 min, 2 h 3 min and 32.8 GB of it in the router (7 min of which it was held while a scratch ECO finished), which ended clean. The sign-off command ran 30 min and wrote `runs/signoff.csv`. A first start of the run on commit 0d5e040 was stopped in the tree stage (`runs/scan_enable.rst`). CI dry runs in a fresh clone with an empty HOME passed 8 of 8 steps on commit eba579c (33.0 min) and on commit b2c636d, which holds the stitch's port buffers (35.7 min), both while the ECO shared the machine. Earlier runs are in `runs/runs.rst`.

## Closed and open

Closed: the interface and specification with every case of the second plan review settled (review rows R14 to R18, each earlier rule kept as a `[[fault]]` that the bench catches), the staging cycle of the queues reviewed by reading with its cases shown in the redirect and core-reset runs (review row R13), the reference model, the two Murphi models, the whole RTL at full size, frozen at commit 1ef9257, its size by unit (specification, section Measured size), the self-checking testbench with twelve runs, coverage and mutants in CI, the cell list with its removal report, constraints by mode with `scan_en` timed in shift, the flow from synthesis to GDS with content stamps per stage, the scan-enable tree built on the legal placement and sized from its loads (no SLVT swap needed, the final-stage swap found nothing to do), a clean detailed route and GDS of the full design, the hand-off views with their checks (`make handoff`, `runs/handoff.rst`) and the integration notes (`doc/integration.rst`), the clock-tree and scan-shift scripts with their failing cases, the floorplan and placement checks in CI, the outline fixed from the measured area, the static IR drop on the routed database (review row R10), the clock skew and insertion delay at the tree stage and on the final database (review rows R8 and R9), and the clock slew at every register clock pin.

Open:

- `scan_in[9]` has no port buffer and misses hold by 16.1 ps at SS on the run of 6f9aa94 (`signoff/pending`). On that run `flow/scan_stitch.tcl` connected each `scan_in` port straight to its chain's first flop. The routed ECO `eco/scan_in_buffers.tcl` puts two `BUFx2` at the pin of each unbuffered one; on that database its route did not end clean (`runs/eco.rst`). The stitch itself now gives each `scan_in` a port buffer (flow through global placement and its checks pass, `runs/scan_enable.rst`), which the next full run judges.
- A clean routed ECO with its own sign-off. `make eco` changes only the cells that its edits name and routes only their nets. On the routed database of 61335d3 it routed its first pass without DRT-1231 and left 76 violations, and was stopped in the second pass for memory. On that of 6f9aa94 a two-cell ECO raised DRT-1231 on an untouched flop's D pin; the stage now reads the pin from the router's output, takes the wires off its net and routes again, which then left 22 spacing and short violations on M1 to M3 that 60 more passes did not remove (`runs/eco.rst`).
- Release 1.0 needs a release run from a clean checkout after the above.

Known weaknesses:

- Each pass of the ECO's detailed route sweeps the whole die, so even a five-cell ECO costs about as much as a pass of the full route (34 min at six threads).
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
| `make signoff BUILD=build/NAME NUM_CORES=12 SIGNOFF_ARGS=--record` | rebuilds the level from a clean checkout to GDS, runs `signoff` and the project's own checks |
| `make handoff BUILD=build/NAME` | writes and checks the hand-off views of a finished build (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC for each mode, cell list) |
| `make eco ECO_EDITS=FILE`, then `make eco-signoff` | routed ECO on the final database, its final stage as a flow variant, and sign-off against the start database |
| `make model` | the Murphi models, outside CI |
