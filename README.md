# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![routed layout](doc/figures/layout.png)

Routed layout of the run of commit 2562ab4 (`flow/picture.tcl` on its `6_final.odb`, signal layers M1 to M7 only): the four queue-bank pairs along the north edge, each pair's pins facing a shared channel, and the two checkpoint SRAMs on the east side with their pins facing west.

**Status: not signed off.** The design is placed, routed clean and streamed to GDS at full size and at the real clock, and a whole sign-off run on it passes every check except three, which stand in `signoff/pending`: the static IR drop (34.9 mV on VDD and 46.0 mV on VSS against 21 mV, worst at the queue banks), the clock slew at the registers (148.4 ps at the typical corner against 60 ps), and the electrical limits (125 pins over the 320 ps slew limit on scan-enable leaves, and 17 scan outputs without a port buffer). Setup (+26.3 ps), hold (+4.0 ps), DRC, LVS, equivalence, gate-level simulation, crossings and power pass. The clock tree also misses its own skew target (93.4 ps against 80 ps); its insertion delay meets 350 ps on the final database (306.2 ps) but not with the tree stage's estimated wires. The timing and electrical ECO (`make eco`) is scripted, but its detailed route met DRT-1231 and was stopped, so the figures below are those of the routed database before it.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | `signoff` bench on RTL and the final netlist, run of 2562ab4 | met |
| rename latency into an empty queue | at most 8 cycles | 7 (8 for a uop sent right after a redirect) | bench `+test=latency`, `+test=scarce` | met |
| testbench runs | all pass | 16 of 16 items | `signoff` bench, run of 2562ab4 | met |
| RTL coverage, lines and branches | 90% each | 99.7% and 99.1% | `signoff --only coverage`, 3e09d67 | met |
| mutants caught, all and control logic | 85% and 70% | 96.7% and 100% | `signoff --only mutants`, 3e09d67 | met, 1 survivor that no legal input shows |
| gate-level simulation, equivalence, RTL match, crossings, structure | pass | pass | whole `signoff` run on the final database of 2562ab4 | met |
| four-state reset simulation | no unknown control output | passes, and fails on a removed reset | `scripts/reset_xsim.sh` | met |
| scan shift through every chain | every chain flushes | 24 chains (11,603 scan flops) pass on the final netlist | `make scan-shift` on the final netlist of 2562ab4 | met |
| planned size | about 50,000 placed instances | 75,645 placed, 85,173 at the end (82,035 without tap cells) | run of 2562ab4 | corrected to about 80,000 before the tree in the specification |
| setup at SS, hold at SS and FF, both modes | no negative slack | WNS +26.3 ps, TNS 0; hold +4.0 ps | whole `signoff` run, run of 2562ab4 | met |
| SLVT share | at most 35% of instances | 22.7% | `scripts/vt_share.py` on the final database of 2562ab4 | met |
| excluded cells | zero in every netlist | zero in every netlist from synthesis to the final netlist | `scripts/count_excluded.py`, run of 2562ab4 | met |
| outline | 1.5:1 at 52% starting utilization | die 209.74 x 139.86 µm, 51.7% at the floorplan | `make check-floorplan` | met, fixed at RTL freeze |
| clock insertion delay | at most 350 ps | 306.2 ps on the final database with its extracted wires (368.9 ps at the tree stage with estimated wires) | `scripts/clock_tree.tcl` on the final database of 2562ab4 | met on the final database, missed at the tree stage |
| clock skew | at most 80 ps | 93.4 ps on the final database (105.0 ps at the tree stage) | `scripts/clock_tree.tcl` on the final database of 2562ab4 | missed |
| clock slew at the registers | 60 ps at TT (sign-off's bar for the kit) | 148.4 ps, 6,538 of 11,611 pins over | whole `signoff` run, run of 2562ab4 | missed, clusters to be cut smaller |
| routing | no overflow, clean detailed route on M2 to M7 | global route 0 overflow; detailed route 0 violations after eight passes; sign-off DRC and LVS pass | run of 2562ab4 | met |
| static IR drop | 3% per rail (21 mV) | 34.9 mV on VDD and 46.0 mV on VSS at 92.8 mW, worst at the queue banks | whole `signoff` run, run of 2562ab4 | missed, grid over the band to be made denser |
| electrical limits | Liberty slew and capacitance, buffered ports | 125 pins over 320 ps at SS, 17 scan outputs unbuffered | whole `signoff` run, run of 2562ab4 | missed, ECO scripted but not routed |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, ir, clocks and electrical are open | `make signoff BUILD=build/run4 NUM_CORES=12 SIGNOFF_ARGS=--record` | open |

Layout figures come from the run of commit 2562ab4 (`BUILD=build/run4`, 12 threads): synthesis to global route at that commit, and detailed routing, GDS and the whole sign-off run with the scripts of commit 7b5e502, which change neither the flow nor its inputs up to GDS. `runs/signoff.csv` holds that sign-off run's figures. Function figures come from the same sign-off run and from the CI dry run of commit 3e09d67. A CI dry run of commit 7b5e502 in a fresh clone with an empty HOME passed 8 of 8 steps in 36.5 min. Later commits change the documents, the pending list, the floorplan drop script and the ECO script; of these CI reads only the pending list, and its function sign-off step passes on commit 7baef0e. Earlier runs are in `runs/runs.rst`.

## Closed and open

Closed: the interface and specification with every case of the second plan review settled (review rows R14 to R18), the reference model, the two Murphi models, the whole RTL at full size, frozen at commit 1ef9257, the self-checking testbench with twelve runs, coverage and mutants in CI, the cell list with its removal report, constraints by mode with the crossings and resets listed for sign-off, the flow from synthesis to GDS with content stamps per stage, a clean detailed route and GDS of the full design, the hand-off views (`make handoff`), the clock-tree and scan-shift scripts with their failing cases, the floorplan and placement checks in CI, and the outline fixed from the measured area.

Open:

- Static IR drop (review row R10). The sign-off check on the final database reads 34.9 mV on VDD and 46.0 mV on VSS against 21 mV, highest at the queue banks in the north band. The floorplan estimate had read 9.38 and 12.4 mV at an assumed 0.40 W/mm² of logic; the workload draws 3.1 W/mm², and at that power the estimate reads 12.0 and 17.0 mV, still far below the check. The grid over the band needs to be denser, in a new floorplan and a full run (`runs/ir_floorplan.rst`).
- Clock slew at the registers: 148.4 ps at TT against 60 ps, from leaf clusters of about 25 flops on one `ICGx3`. Smaller clusters, cut by distance, need a new tree stage (`runs/clock_tree.rst`).
- Clock skew, 93.4 ps on the final database against 80 ps, after three tree structures. The insertion delay is 306.2 ps there, but 368.9 ps at the tree stage, whose own check still fails (`runs/clock_tree.rst`, review rows R8 and R9).
- Electrical limits: scan-enable leaves over the slew limit and 17 unbuffered scan outputs. `make eco` scripts the fix, but its detailed route stopped on DRT-1231 at an untouched scan flop's pin (`runs/routing.rst`).
- The floorplan drop with sign-off's own `ir` check. That check extracts routed nets first and stops on a floorplan database ("extraction found no routed net", again with signoff 1.6d on the floorplan of 2562ab4), so `scripts/ir_floorplan.tcl` stands in for it there, and the row stays in `signoff/pending` with a reason that starts with `tool:`.

Known weaknesses:

- One mutant survives: `dec_valid[2]` stuck at 0 in the payload clock-gate enable of `decode_port` changes nothing for the prefix-valid inputs that the interface allows.
- The staging cycle added to the queues after the design review (review row R13) has not been reviewed outside the design.
- The scratch copies of the RTL that showed the tests of review rows R16 to R18 failing are not kept in `tests/cases`.
- `scan_en` is constant in both sign-off modes, so its tree's timing is not signed off; the flow bounds it from the clock edge and repairs hold on the scan paths.
- The scan shift simulation uses its own models of the scan flop and clock gate, and is zero-delay.
- The hand-off Liberty views are written from the flow's SDC, whose `set_driving_cell` on the clock port adds that cell's delay to every arc.
- The floorplan drop script, at the measured 3.1 W/mm² of logic, reads 12.0 and 17.0 mV where the sign-off check reads 34.9 and 46.0 mV on the routed database: it spreads the logic power evenly over the rows, so it reads low and no longer judges a grid.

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
