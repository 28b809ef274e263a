# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![placed layout](doc/figures/placed.png)

Placed layout written by `make picture` from the run in `runs/first_placement.rst`: the four queue-bank pairs along the north edge and the two checkpoint SRAMs on the east side, pins facing west.

**Status: not signed off.** The RTL, the testbench, the models and the flow through placement are in place. The clock tree, routing, GDS and the whole sign-off run are not scripted yet, so `signoff/pending` lists every check that needs them. The RTL is not frozen and the outline is provisional.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | bench, `+test=workload` | met |
| rename latency into an empty queue | at most 8 cycles | 7 | bench, `+test=latency` | met |
| testbench runs | all pass | 11 of 11 | `signoff --only bench` | met |
| RTL coverage, lines and branches | 90% each | 99.7% and 99.0% | `signoff --only coverage` | met |
| mutants caught, all and control logic | 85% and 70% | 93.3% and 90.0% | `signoff --only mutants` | met, 4 survivors listed below |
| four-state reset simulation | no unknown control output | passes, and fails on a removed reset | `scripts/reset_xsim.sh` | met |
| planned size | about 50,000 placed instances | 75,744 after global placement, before the clock tree | placement of cd675ab | corrected to about 80,000 in the specification |
| placed timing at SS | WNS not below -55 ps | -54.8 ps, TNS -0.21 ns (first placement: -448 ps) | placement of cd675ab | met, by 0.25 ps, before any repair_timing |
| SLVT share | at most 35% of instances | 25.8% after global placement | `make vt-share` | met so far |
| excluded cells | zero in every netlist | zero in synthesis, floorplan and placement | `make count-excluded` | met so far |
| outline | 1.5:1 at 52% starting utilization | 210.0 x 140.1 µm die, 51.0% after global placement | `make check-floorplan` | provisional until RTL freeze |
| clock insertion delay and skew | 350 ps and 80 ps | not measured | clock tree not built | open |
| static IR drop | 3% per rail | not measured | not run | open |
| sign-off | SIGNOFF PASS | not run whole | | open |

The function figures come from `signoff run signoff/renamer.toml --only lock,design,bench,coverage,mutants` on commit cd675ab. The placement figures come from `make place` on a fresh clone of commit cd675ab (the CI flow continued to detailed placement), at SS with ideal clocks, before the clock tree and before any `repair_timing`. Its worst path runs from `u_queue0/pending_linked` to `u_queue1/refill_row`, in the merge loop (`runs/merge_loop.rst`). The layout picture is of the first placement (`runs/first_placement.rst`).

## Closed and open

Closed: the interface and specification, the reference model with the plan's rate table, two Murphi models with every counterexample kept as a test case, the whole RTL, the self-checking testbench with eleven runs covering review findings R1 to R7, coverage and mutants, the four-state reset simulation, the cell list with its removal report, and the flow through placement with its checks in CI.

Open: placed timing with margin (the merge loop meets -55 ps by 0.25 ps), the clock tree and its insertion-delay and skew scripts, routing, GDS, the static IR estimate with the bump sources, the scan shift simulation, RTL freeze and the outline, and the whole sign-off run. `signoff/pending` gives each open sign-off item with its reason.

Known weaknesses:

- Four mutants survive the bench. `dec_valid[2]` stuck at 0 in the payload clock-gate enable of `decode_port` cannot be seen with legal prefix-valid inputs. Two mutants of the sequence hit logic in `block_queue` (line 86) and one of a reset value of the FP free list's row 15 need better tests.
- The staging cycle added to the queues after the design review (review row R13) has not been reviewed by anyone outside the design.
- The scan enable is held low by case analysis in function mode, so hold on the shift paths is not repaired by the flow yet.
- Timing-driven global placement stalled in its virtual repair until the flow built the scan-enable tree itself. The tree's buffers are placed by the script, not by the placer.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `renamer` |
| `sram/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench `renamer_tb` and its reference model package |
| `model/` | Python reference model and the two Murphi models (`make model`, outside CI) |
| `doc/` | specification, interface, design review and models, in reStructuredText |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan and pin generators, power grid, scan scripts, SDC |
| `scripts/` | cell list, excluded-cell count, floorplan check, reset X simulation |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | test inputs written for this project |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and Rumur for the Murphi models. The test command is `make ci`, which `.ci/run` calls after installing what it uses. `make place` builds the placed database, `make model` runs the Murphi models, and `make signoff` is the full sign-off run.
