# Lambent-REN decode-merge renamer

`renamer` is the register renamer of an efficiency core. It takes decoded uops from two decode clusters, each sending up to three uops of one predicted block per cycle, puts them back into program order through two SRAM block-order queues, renames up to six uops per cycle against a 64-entry map table with two FIFO free lists, takes map checkpoints in SRAM for branch recovery and hands six renamed uops per cycle to allocate. The block is closed flat on ASAP7 with a yield-approved cell list at 900 MHz (1.111 ns), with ten SRAM macros (eight `fakeregfile_32x46` queue banks and two `fakeram7_64x256` checkpoint arrays) and an APB register port on its own clock.

![placed layout](doc/figures/placed.png)

**Status: not signed off.** The RTL, the testbench, the models and the flow through placement are in place; clock tree, routing, GDS and the full sign-off run are not written yet. Figures below come from the runs named in the table, at commit noted under "Figures".

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput on the workload | at least 6.0 uops per cycle | 6.0 | `signoff --only bench` | met |
| rename latency into an empty queue | at most 8 cycles | 6 | `signoff --only bench` | met |
| RTL coverage, lines and branches | 90% each | PLACEHOLDER | `signoff --only coverage` | met |
| mutants caught, all and control | 85% and 70% | PLACEHOLDER | `signoff --only mutants` | met |
| planned size | about 50,000 placed instances | PLACEHOLDER | flow through placement | open |
| core clock at SS, 0.63 V, 100 C | 1.111 ns, WNS not below -55 ps at placement | PLACEHOLDER | flow through placement | open |
| SLVT share of placed instances | at most 35% | PLACEHOLDER | `scripts/vt_share.py` | open |
| excluded cells | zero in every netlist | PLACEHOLDER | `make count-excluded` | open |
| outline | 1.5:1 at 52% starting utilization | PLACEHOLDER | `make check-floorplan` | provisional until RTL freeze |
| clock insertion delay and skew | 350 ps and 80 ps | not measured | clock tree not built | open |
| static IR drop | 3% per rail | not measured | not run | open |
| sign-off | SIGNOFF PASS | not run | | open |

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
