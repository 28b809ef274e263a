Release 1.1 as a functional ECO
===============================

Release 1.1 adds the read-only ``control_wait`` bit to CONTROL and reads
revision 2 in ID (Renamer interface, section APB port). It was made as a
functional ECO on the routed database of release 1.0, so that ``rtl/``,
``tb/``, ``model/`` and the flow stay those of 1.0 and ``make`` still
rebuilds 1.0. ``make eco-1.1-source`` applies ``eco/1_1/rtl.patch`` and
``eco/1_1/bench.patch`` to a copy in ``build/renamer_1_1/src``, which the
1.1 synthesis, bench and sign-off read. ``signoff/renamer_1_1.toml`` signs
the result with the same limits, a ``[frozen]`` table against 1.0's
hand-off database and the ECO's own goals.

The runs below were made on the build of release 1.0 (``run12``, built
from commit b535cee), in the checkout of main with the 1.1 files added,
with ``make eco-1.1 BUILD=build/run12 NUM_CORES=8``.

Logic difference
----------------

No tool computes a functional patch, so the edit was derived from two
syntheses. The patched RTL was synthesized by the flow's own synthesis
step in a build of its own (``make eco-1.1-synth``: 76,003 cells, none
excluded). ``eco/1_1/logic_diff.py`` then compares the module
``apb_regs`` of 1.0's synthesis with the new one. In each netlist the
module is flattened, every register and clock gate is cut so that its
outputs become inputs and its inputs outputs under the cell's name, and
the combinational cells take their function from the kit's Liberty. Each
output is then proved against its namesake by SAT in Yosys::

   logic_diff: 518 outputs and register inputs of apb_regs$renamer.u_apb_regs compared, 3 differ: apb_prdata[0] apb_prdata[1] apb_prdata[8]
   logic_diff: 16 cells in their cones of the new netlist, 20 leaves (7 register outputs)

No register input differs, so no register is added or changed. The three
outputs are the read-data bits that the ID revision (bits 0 and 1) and
``control_wait`` (bit 8) change. Their cones in the new netlist are 16
cells: the CONTROL and ID address decode (an ``INVx1``, four ``OR2x2``,
four ``OR3x1``), three ``BUFx2`` and the three output gates (two
``OAI22x1`` and an ``OAI21x1`` with an ``AO21x1``). Their leaves are 13
module inputs (``apb_paddr``, ``apb_pwrite``) and 7 register outputs
(``finished``, ``read_data[0]``, ``[1]`` and ``[8]``,
``group_width_copy[0]`` and ``[1]``, and the second stage of
``u_control_valid_sync``). The same comparison of 1.0's synthesis with
itself fails with "no output or register input of the module differs"
(``make eco-1.1-diff-case``).

Layout edit
-----------

``eco/1_1/edits.tcl`` runs inside ``flow/eco.tcl``, the stage that 1.0's
routed ECOs use, on 1.0's hand-off ``5_route.odb`` with its final SPEF.
It finds every leaf by query: a register by its instance name and pin,
and a module input at a gate that reads it in 1.0's netlist. It then takes
each changed output's net from its old driver, creates the 16 cells with
their synthesized names under ``u_apb_regs/eco_1_1``, and places them at
the old driver of the output they serve. ``flow/eco.tcl`` legalises them
with every other cell locked. Four old gates that nothing reads any more
are removed (``_1970_``, ``_1955_``, ``_1143_`` and ``_1969_``), and the
nets that only lost a reader are routed again, as are the nets on the new
cells: 39 nets in all. The new cells lie between x 158.7 and 160.9 µm and
y 89.4 and 92.9 µm, in the APB registers' area on the east side near the
APB pins.

The first attempt stopped before any edit, because the database keeps the
brackets of register names escaped (``read_data\[0\]$_SDFF_PP0_``); the
lookup now tries both forms. The routed attempt then ran with no
DRT-1231, so the stage's restart in a new session was not needed::

   eco: 16 cells added, 4 removed: u_apb_regs/_1970_ u_apb_regs/_1955_ u_apb_regs/_1143_ u_apb_regs/_1969_
   eco: 16 cells new, resized or moved, 36 nets on them
   eco: 39 nets lose their wires
   eco: 0 violations after the detailed route

The detailed route swept the whole die as every routed ECO of this block
has: six passes left 74, 20, 20, 2, 2 and 0 violations, in 54 min 52 s and
33.4 GB at 8 threads. The router's wire length went from 675,947 µm to
676,387 µm. The final stage then ran as the flow variant ``eco_1_1``. The
whole ECO, from the logic comparison to GDS, took 82 min.

Sign-off
--------

A first ``signoff run signoff/renamer_1_1.toml -j 10 --only
logic,timing,layout,decks`` on the ECO's database ran while the 1.1 bench
was still being written. It passed every check that it ran but power and
drop, which stopped because the 1.0 bench, then still in the copy, rejects
the new ID value in the workload on the final netlist (``read of 000
returned 52454e02, expected 52454e01``). With the bench of 1.1 in place,
``signoff run signoff/renamer_1_1.toml -j 10 --record --out
build/signoff/renamer_1_1`` on the same database gave::

   SIGNOFF PASS renamer_1_1: 30 passed; not applicable: antenna, rebuilt, levels, record

The release run on the same database, ``signoff run
signoff/renamer_1_1.toml -j 12 --release --out build/signoff/release_1_1``
(38 min), held every figure of the record::

   SIGNOFF PASS renamer_1_1: 31 passed; not applicable: antenna, rebuilt, levels

``equiv`` proved the ECO's netlist against the patched RTL's synthesis and
``rtl`` against the patched RTL. The record's figures are the
``renamer_1_1`` rows of ``runs/signoff.csv``.

The sign-off takes at most twelve bench runs, so
``+test=control_wait +seed=9`` takes the place of ``+test=apb_reset
+seed=6``, and the new run runs every case of the APB reset test after
its own. Its reference is an edge-level model of the control-valid flag
and its handshake in the bench's model package, fed from the ports only,
since the Python model has no APB port. Its output on the final run::

   renamer_tb: core reset, pass 1: rise on apb_clk edge 109, fall on edge 120, reads (edge:control_wait) 104:0 106:0 108:0 110:1 112:1 114:1 116:1 118:1 120:0 122:0
   renamer_tb: core reset inside an APB reset, pass 1: rise on apb_clk edge 153, fall on edge 164, reads (edge:control_wait) 161:1 163:1 165:0 167:0
   renamer_tb: APB reset alone, pass 1: rise on apb_clk edge none, fall on edge none, reads (edge:control_wait) 208:0 210:0 212:0 214:0

The expected edges come from the interface's rules applied to the clk and
``rst_n`` edges that the bench sees, and each read must agree with both
the rule and the model. Two statements of the interface are not observed:
that an access starting on the third edge does not move the fall (one APB
master can't read CONTROL while that access is in flight), and the rise
while ``apb_rst_n`` is low (no read completes during an APB reset; the
first read after it returns 1). The five faults of the configuration were
all caught: the four of 1.0, planted in the patched copy, and
``control_wait`` tied low, which failed ``control_wait,seed=9`` with
``control_wait 0 after apb_clk edge 110, expected 1``. No mutant of the
sign-off landed on the 1.1 lines, so five were made by hand in a scratch
copy (bit 8 inverted, stuck at 1, not gated by the CONTROL read, one edge
early and one edge late). The bench caught each; the last two only the
``control_wait`` run's exact-edge check caught.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (record run of 88cfa43)
     - release 1.1 (ECO on run12)
   * - setup WNS, SS
     - +15.06 ps
     - +14.18 ps
   * - hold WNS, FF
     - +6.22 ps
     - +5.10 ps
   * - worst slew, SS
     - 314.7 ps at ``u_map_table/place7191/A``
     - 314.7 ps at the same pin
   * - static drop, VDD and VSS
     - 3.84 and 12.9 mV at 95.06 mW
     - 3.84 and 12.9 mV at 95.06 mW
   * - SLVT share
     - 23.1% of 84,941
     - 23.1% of 84,953
   * - cells in the synthesized netlist
     - 75,938
     - 75,993
   * - excluded cells, synthesis to final netlist
     - 0
     - 0
   * - coverage, lines and branches
     - 99.7% and 99.1%
     - 99.7% and 99.1%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - frozen (ports, pins, pin order, outline, clock tree, placement)
     -
     - 7 of 7, 16 cells added, 4 removed, 0 moved or resized, 75 nets rerouted
   * - DRC, LVS, routing
     - pass
     - pass

Every goal of the configuration held (10 of 10). Setup and hold moved by
0.9 ps and 1.1 ps, inside the ECO's goal of 2 ps, although no path of the
edit is near either. The frozen check counts 75 rerouted nets against the
39 that the edit freed, so the router moved 36 neighbouring nets as well,
and the slack moved with their coupling.

The project's own checks of ``make signoff`` on the 1.1 database, run one
by one with the commands of ``flow/signoff.sh``, all passed: no excluded
cell in the 1.1 synthesis, the final database or the final netlist, SLVT
23.1%, the floorplan check, the clock tree on the final database with its
SPEF, the scan shift through all 24 chains of the 1.1 netlist (150 s) and
the reset simulation of the patched RTL.

Hand-off views
--------------

``make handoff-1.1 BUILD=build/run12 NUM_CORES=4`` wrote the views of 1.1
from the ECO's database in 21 min, with every check passing: the SDC
checks read worst setup slack +14.18 ps (function mode) and +1,570.14 ps
(shift mode) and hold +5.10 ps, the LEF check found the same 1,010 pins on
the plan's edges, and each of the four timing views held its 3,326 routed
arcs. The LEF abstract is byte-equal to that of 1.0.1. The hand-off SDC
takes other reference registers than 1.0's, since the rerouted neighbours
moved the mean clock arrival by a fraction of a picosecond:
``u_checkpoint/g_record[53].fields[42]`` and
``u_apb_regs/cluster_width_copy[1]``. ``scripts/integration_figures.tcl``
on the 1.1 database gives their late arrivals as 257.66 ps at SS and
168.79 ps at FF for ``clk`` (1.0: 258.04 and 169.35 ps), and 77.78 and
50.54 ps for ``apb_clk``.

Rebuild of the ECO from a clean checkout
----------------------------------------

A clean clone of commit 9bfeba5 was given a copy of 1.0's build (run12)
without any of the 1.1 files, and ``make build/renamer_1_1/final.gds
BUILD=build/run12 NUM_CORES=8`` remade the patched copy, its synthesis, the
logic comparison, the ECO and its final stage from nothing in 83 min
(06:57 to 08:20), with no stage of 1.0 redone. The router's passes left the
same 74, 20, 20, 2, 2 and 0 violations, and the final ``6_final.odb``,
``6_final.def`` and ``6_final.v`` are byte-equal to those of the run above.
The SPEF differs only in its date line and the GDS in its time stamps, and
the synthesized netlist only in the source paths that it records.

Whole run from a clean checkout
-------------------------------

A clean clone of commit 5b13342, with ``build`` a link to an empty folder
and no other run of the flow on the machine, ran ``make signoff
BUILD=build/run NUM_CORES=14 SIGNOFF_ARGS=--record`` from 08:51 to 14:42
UTC on 2026-12-23 (21,050 s): 29 of 29 steps passed, 0 failed. The 1.1 ECO
ran at its own pinned count of 8 threads (``ECO11_NUM_CORES``, commit
5b13342), the count of the signed run.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - flow to GDS, 14 threads
     - 10,661 s
     - ``5_route.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` byte-equal to release 1.0's (build run12); wire 675,947 µm
   * - ``signoff run signoff/renamer.toml --record``
     - 1,605 s
     - ``SIGNOFF PASS renamer: 28 passed``; not applicable: lock, frozen, antenna, rebuilt, levels, record
   * - closing ECO ``eco/signoff_misses.tcl``
     - 906 s
     - no edits; its database and netlist byte-equal to the flow's (the step ``eco unchanged``)
   * - own checks of 1.0 (excluded cells on 9 netlists, drop estimate, SLVT share, floorplan, clock tree at the tree stage and final, scan shift, reset)
     - 445 s
     - all 16 pass
   * - ECO of 1.1 (patched copy, its synthesis, the logic comparison, the routed edit, the final stage), 8 threads
     - 5,198 s
     - 16 cells added, 4 removed, 39 nets freed; router passes 74, 20, 20, 2, 2, 0 violations, 53 min 20 s, peak 33.6 GB; ``6_final.odb``, ``.def`` and ``.v`` byte-equal to the signed 1.1 database
   * - ``signoff run signoff/renamer_1_1.toml --record``
     - 1,953 s
     - ``SIGNOFF PASS renamer_1_1: 29 passed``; not applicable: lock, antenna, rebuilt, levels, record
   * - own checks of 1.1 (excluded cells on 3 netlists, SLVT share, floorplan, clock tree, scan shift, reset on the patched RTL)
     - 282 s
     - all 8 pass

The lock check is not applicable in a clean clone, which holds no copy of
the specification's lock; in the release runs it passed, hence 30 and 31
checks there. ``git status`` of the clone was clean afterwards, so neither
``--record`` changed a figure of ``runs/signoff.csv``. The flow to GDS took
2 h 58 min, against 1 h 22 min for the idle rebuild of 0b1eb98 with the same
result; the detailed route alone took 1 h 55 min. Nothing else of this
project ran on the machine then, so the difference lies in the host, which
this record does not measure.

``make handoff-1.1 BUILD=build/run NUM_CORES=4`` then ran from 14:05 to
14:29 beside the 1.1 sign-off and passed every check. Its LEF, netlist,
both SDCs and the four timing views are byte-equal to those of release
1.1.

The ECO's restart after DRT-1231 was not needed in this run either, so it
is still not shown by a run.
