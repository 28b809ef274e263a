Routed ECO
==========

``make eco`` applies a small netlist change to the routed database and
routes only what it touched. The change itself is a Tcl file of the
resizer's commands (``ECO_EDITS``, by default
``tests/cases/eco_hold_and_size.tcl``: a ``BUFx2`` ahead of each of the four
worst hold endpoints and the driver of the worst setup endpoint at its next
larger drive). The stage times the database with the final stage's SPEF,
removes the fill, opens an incremental global route, applies the edits,
legalises only the new and resized cells, takes the wires off every net on
a changed cell, closes the global route and runs the detailed router. The
final stage then runs on the result as a flow variant of its own
(``FLOW_VARIANT=eco``), and ``make eco-signoff`` runs the sign-off
command's routing, antenna, DRC, LVS, frozen and timing checks on it with
``signoff/renamer_eco.toml``, whose ``[frozen]`` table holds every start
cell, port, pin and the clock tree of the signed-off final database.

Earlier form and its failure
----------------------------

The first form of the stage (on 2562ab4) extracted the routed database in
its own session, buffered every net over a limit, then ran
``repair_design`` and hold repair across the block, 213 new, resized or
moved cells in all. Its detailed route stopped twice at 30% of the first
pass with DRT-1231 on the SE pin of an untouched scan flop, and with more
than a million violations (``runs/routing.rst``, section Timing and
electrical ECO on the routed database). The router raises DRT-1231 when a
worker holds a pin of a net whose access points all lie outside the
worker's box. The pin's net was a scan-enable leaf that had lost its wires
because a new buffer joined it.

What the router does with a routed database
-------------------------------------------

A probe on the routed database of 61335d3 inserted one ``BUFx4f`` on
``scan_enable_leaf_219_y`` for four of its loads, legalised it alone, took
the wires off its two nets and routed with four threads. The incremental
global route touched those nets only::

   [INFO GRT-0009] rerouting 2 nets.
   [INFO GRT-0014] Routed nets: 2

The detailed router, however, computed pin access for the changed cells
only (5,334 pins) and then swept the whole die in its first pass, with the
other 83,282 nets taken as routed (14.9 GB at 10%, 27.3 GB at 20%)::

   Completing 10% with 0 violations.
   Completing 20% with 0 violations.
   Completing 30% with 22 violations.

No DRT-1231 came up, and the probe was stopped at 30% to leave memory to
the full run. So a small change routes, but every pass costs about as much
as a pass of the full route, however small the change.

The stage now changes only what its edits name, reads the timing from the
final stage's SPEF instead of extracting in its own session (which altered
the written wires in the final stage, ``runs/routing.rst``), and, should a
pin still lose its access point, takes the wires off that pin's net too and
routes again, at most three times.

First run of the stage
----------------------

On the routed database of 61335d3 (``make flow-run BUILD=build/run8
NUM_CORES=6 RUN_SCRIPT=flow/eco.tcl ...``, the variables of ``make eco``),
the edits found::

   eco: routed setup WNS 25.9 ps, hold WNS 3.6 ps, slew 4, capacitance 0
   eco: hold buffer eco_hold_0 ahead of u_int_list/g_row[5].position_tag[1][14]$_SDFFCE_PN1P_/SI (3.6 ps)
   eco: hold buffer eco_hold_1 ahead of u_queue0/g_side[76].bits[4]$_DFF_P_/SI (6.2 ps)
   eco: hold buffer eco_hold_2 ahead of u_alloc_port/head[157]$_SDFF_PP0_/SI (6.9 ps)
   eco: hold buffer eco_hold_3 ahead of u_int_list/g_row[9].position_tag[1][10]$_SDFFCE_PN1P_/SI (7.0 ps)
   eco: u_queue1/_10418_ AND2x2_ASAP7_75t_R to AND2x4_ASAP7_75t_R, driving u_queue1/read_pointer[3]$_SDFF_PP0_/D
   eco: 5 cells new, resized or moved, 11 nets routed again

(The hold figures are the flow's own mode, in which ``scan_en`` is free;
the four slew misses are those that the final stage's SLVT swap mends.)
Pin access took 15.9 min for the changed cells, and the first pass of the
detailed route 34.1 min and 31.9 GB at six threads, with no DRT-1231. It
kept the routed wires (689,353 µm against 689,340 µm before) and left 76
violations, most of them where the kept wires meet the new ones::

   [INFO DRT-0199]   Number of violations = 76.
   Viol/Layer          M1     M2     M3     M4     V4     M5
   CutSpcTbl            0      0      0      0     13      0
   Metal Spacing        6     13      2      0      0      0
   Short                0      3      4      0      2     15

The second pass swept the die at about the same rate, and the run was
stopped 9 min into it so that the full run's detailed route could have the
memory (the two together need more than the machine's 47 GB).

ECO for the unbuffered scan input of 6f9aa94
--------------------------------------------

The run of 6f9aa94 left ``scan_in[9]`` with no port buffer and a hold miss
of 16.1 ps at SS (``runs/scan_enable.rst``). ``eco/scan_in_buffers.tcl``
puts two ``BUFx2`` at the pin of every ``scan_in`` port that meets a flop
with no buffer between, the first as the port buffer and the second for
hold. On the routed database of that run (``make flow-run BUILD=build/run9
NUM_CORES=10 RUN_SCRIPT=flow/eco.tcl ECO_EDITS=eco/scan_in_buffers.tcl
...``)::

   eco: routed setup WNS 31.4 ps, hold WNS -16.9 ps, slew 0, capacitance 0
   eco: scan_in[9] buffered twice at (1.08, 132.576) ahead of u_int_list/g_row[1].position_tag[1][23]$_SDFFCE_PN0P_/SI
   eco: 2 cells new, resized or moved, 3 nets routed again

This time the router's first pass raised DRT-1231, at 30%, on a pin far
from the change and on a net whose wires were kept::

   Completing 30% with 22 violations.
   [ERROR DRT-1231] Pin u_checkpoint/g_record\[0\].fields\[6\]$_DFF_P_/D does not have access point
   Completing 50% with 22 violations.
   Error: eco.tcl, 102 eco: detailed route failed: DRT-1231

So the error is not tied to the nets that lose their wires, and a change of
two cells can raise it. The router raises it when a worker holds a pin of a
net all of whose access points lie outside the worker's box (read in the
router's source); why a kept net's pin reaches such a worker here was not
found. The stage's retry
did not act, because the Tcl error carries only the code. It now captures
the router's output with ``tee`` and reads the pin from it, takes the wires
off that pin's net and routes again.

The second attempt, on the same database with ten threads, found the pin
and routed again::

   eco: DRT-1231 at u_checkpoint/g_record\[0\].fields\[6\]$_DFF_P_/D, wires of net7492 removed

The route then came down from 92 violations after its first pass to 45, 23
and 22, and stayed at 22 for the remaining 60 passes::

   [INFO DRT-0199]   Number of violations = 22.
   Viol/Layer          M1     M2     M3
   Metal Spacing        1     10      2
   Short                0      0      9

The router's DRC report of that run was not written: the command inside
``tee`` was given in braces, so ``$::env(ECO_WORK)`` was not substituted
(``ODB-0269 Unable to open $::env(ECO_WORK)/eco_drc.rpt``), and the stage
stopped there. The command is now built as a list. Where the 22 violations
lie, and whether they are those of the first pass at 30% (22 in the probe
on 61335d3 as well), was not found. The ECO therefore does not route clean
yet, and its final stage and ``make eco-signoff`` have not run.

Route in a new session
----------------------

The 22 violations of the second attempt were present from the first
tenth of its first pass (``Completing 10% with 22 violations``), before its
workers had changed anything, so they were left by the half-done workers
of the first route in the same session. The stage no longer routes twice
in one session. On DRT-1231 it writes the pin's net to
``extra_nets.txt`` in its work folder and stops, and ``make eco`` runs it
again from the routed database in a new session, up to four times, with
the wires of every listed net removed along with those of the edited
nets.

The third attempt, on the same database with eight threads, began with
``net7492`` (the net of the first attempt's DRT-1231) in that file, written
by hand, so the restart by ``make eco`` itself was not exercised. No
DRT-1231 came up, and the route ended clean after five passes::

   eco: routed setup WNS 31.4 ps, hold WNS -16.9 ps, slew 0, capacitance 0
   eco: scan_in[9] buffered twice at (1.08, 132.576) ahead of u_int_list/g_row[1].position_tag[1][23]$_SDFFCE_PN0P_/SI
   eco: 2 cells new, resized or moved, 3 nets on them
   eco: 4 nets lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations after the detailed route (build/run9/eco/eco_drc.rpt)

.. list-table::
   :header-rows: 1

   * - step
     - violations after it
     - time at 8 threads
   * - pin access (changed cells)
     -
     - 9.3 min
   * - pass 0
     - 70 (M2 spacing 21, M3 shorts 11, M3 end-of-line keep-out 9 and others)
     - 22.6 min
   * - pass 1
     - 23 (M2 spacing 20, M1 spacing 3)
     - 23.9 min
   * - pass 2
     - 23
     - 1.1 min
   * - pass 3
     - 1 (M2 spacing)
     - 1.4 min
   * - pass 4
     - 0
     - 0.2 min

The whole route took 49.2 min and peaked at 32.9 GB. The wire length went
from 676,342 µm after the full route to 676,353 µm. The first two passes
still sweep the whole die, as in the earlier attempts. Where the
violations of the first passes lay was not recorded, because the router
writes its report every fifth pass and at the end.

The final stage then ran on the result as its own flow variant
(``make flow-do-finish flow-do-gds BUILD=build/run9 FLOW_VARIANT=eco``,
called by hand because the build's stamps predate the stitch's port
buffers), and the sign-off command judged the ECO's database against the
signed-off start with ``signoff/renamer_eco.toml``
(``signoff run signoff/renamer_eco.toml --only
routing,antenna,drc,lvs,frozen,timing``). Its routing check was killed
for memory beside the full run's router (``openroad exited with -9``) and
was run again alone with ``--only routing``.

.. list-table::
   :header-rows: 1

   * - check
     - routed database of 6f9aa94
     - after the ECO
   * - frozen (start: that database)
     -
     - 7 of 7 passed
   * - routing
     - pass
     - 6 of 6 passed (second run)
   * - DRC
     - pass
     - 3 of 3 passed
   * - LVS
     - pass
     - 7 of 7 passed
   * - setup WNS
     - +31.4 ps
     - +31.4 ps
   * - hold WNS
     - -16.1 ps (SS, ``scan_in[9]``)
     - +7.7 ps (42 of 42 slack items)
   * - electrical (port buffers)
     - fail at ``scan_in[9]``
     - 13 of 13 passed
   * - wire length
     - 676,342 µm
     - 676,350 µm

So a two-cell ECO on the routed database routes clean, passes DRC, LVS and
timing in sign-off, and leaves every other cell, the clock tree and the
ports as they were. The stitch now buffers every ``scan_in``, so this
edit is not needed on later runs; it stays in ``eco/`` as the stage's
worked case.

ECO for the sign-off misses of 62e7a21
--------------------------------------

The run of 62e7a21 missed hold at the first flops of two chains and slew
at two loads of one net (``runs/runs.rst``). ``eco/signoff_misses.tcl``
puts an RVT ``BUFx2`` ahead of the SI pin of every chain input's first
flop with less than 25 ps of hold in the stage's own view, and moves the
driver of every net with a load over 300 ps of slew to its next drive on
the cell list. On the routed database of that run (``make flow-run
BUILD=build/run10 NUM_CORES=10 RUN_SCRIPT=flow/eco.tcl
ECO_EDITS=eco/signoff_misses.tcl ...``)::

   eco: routed setup WNS 22.0 ps, hold WNS -4.7 ps, slew 3, capacitance 0
   eco: hold buffer eco_scan_hold_0 ahead of u_int_list/g_row[12].position_tag[1][8]$_SDFFCE_PN1P_/SI from scan_in[8] (21.1 ps)
   eco: hold buffer eco_scan_hold_1 ahead of u_int_list/g_row[11].position_tag[0][27]$_SDFFCE_PN1P_/SI from scan_in[6] (-4.7 ps)
   eco: hold buffer eco_scan_hold_2 ahead of u_fp_list/g_row[9].position_tag[1][9]$_SDFFCE_PN0P_/SI from scan_in[4] (0.4 ps)
   eco: u_alloc_port/place7188 BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L, slew at u_alloc_port/_5892_/C
   eco: 4 cells new, resized or moved, 8 nets on them
   eco: 0 violations after the detailed route (build/run10/eco/eco_drc.rpt)

The buffer's net ``u_alloc_port/net7187`` is the one whose loads
``_5852_/C`` and ``_5184_/A`` sign-off found at 320.6 ps. No DRT-1231 came
up. Pin access took 7.7 min, and the six passes left 114, 23, 19, 1, 1 and
0 violations in 19.9, 20.3, 1.4, 2.0, 1.0 and 1.9 min, 46.5 min and
34.1 GB in all at ten threads (with a CI run on the same machine). The
wire length went from 675,930 µm to 675,935 µm.

Its final stage ran as the flow variant ``eco`` and a whole sign-off run
judged the result (``signoff run signoff/renamer_eco.toml -j 12
--record``, in a clean checkout on the same build whose commit did not land; its
sign-off configuration is that of f20dbc2, with the
run of 62e7a21's final database as the frozen start). The hold buffers
did their part: slack passed 42 of 42 items, hold +6.0 ps at FF and
+23.1 ps at SS, setup +21.3 ps. The larger driver did not. At FF the
two loads of ``net7187`` went from 320.6 ps to 324.9 ps of slew, so
electrical failed 11 of 13 items again, and the run ended ``SIGNOFF FAIL
renamer_eco (not signed off): 29 passed; failed: electrical`` (faults 4
of 4, DRC, LVS, routing, frozen and the rest passed)::

   u_alloc_port/_5852_/C                   0.320000    0.324908   -0.004908 (VIOLATED)
   u_alloc_port/_5184_/A                   0.320000    0.324746   -0.004746 (VIOLATED)

The net has 123 loads across the south part of the die, so its slew at
the far loads follows the wire more than the driver. The edits now leave
the driver as it is and call ``repair_design -slew_margin 5``, which
splits every net whose load is within 5% of its slew limit. A second ECO
from the same routed database of 62e7a21, with the new flow SDC (chain
inputs' hold in the stage's own view 25 ps lower), chose the same three
hold buffers and inserted one buffer on one net::

   eco: hold buffer eco_scan_hold_1 ahead of u_int_list/g_row[11].position_tag[0][27]$_SDFFCE_PN1P_/SI from scan_in[6] (-29.7 ps)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   eco: 4 cells new, resized or moved, 8 nets on them

The repair buffer is ``u_alloc_port/load_slew16875`` (``BUFx24_ASAP7_75t_R``),
and ``insert_buffer`` appended a number to each hold buffer's name. No
DRT-1231 came up. Pin access took 11.0 min, and the six passes left 76,
19, 19, 1, 1 and 0 violations in 21.7, 20.4, 1.4, 1.9, 1.1 and 2.0 min,
48.5 min and 34.0 GB in all at ten threads. The wire length went from
675,930 µm to 675,938 µm. Its final stage ran as the flow variant
``eco2``, and a whole sign-off run judged it in the same way
(``signoff run signoff/renamer_eco.toml -j 12 --record --out
build/signoff/renamer_eco2``):

.. list-table::
   :header-rows: 1

   * - figure
     - run of 62e7a21
     - first ECO
     - second ECO
   * - setup WNS, SS
     - +22.0 ps
     - +21.3 ps
     - +21.3 ps
   * - hold WNS
     - -7.5 ps (FF, ``scan_in[6]``)
     - +6.0 ps (FF)
     - +6.0 ps (FF, ``u_rename_stage/prev_live[2]`` SI)
   * - worst slew at FF
     - 320.6 ps (``net7187``)
     - 324.9 ps (``net7187``)
     - 287.4 ps (``u_map_table/place7191/A``)
   * - electrical
     - 11 of 13
     - 11 of 13
     - 13 of 13
   * - slack
     - 36 of 42
     - 42 of 42
     - 42 of 42

The run took 32.2 min and ended ``SIGNOFF PASS renamer_eco: 30 passed;
not applicable: antenna, rebuilt, levels, record``, with frozen 7 of 7,
DRC, LVS, routing, IR drop (12.9 mV), power (95.1 mW), gate-level
simulation 24 of 24 and faults 4 of 4 among them. It wrote the
``renamer_eco`` rows of ``runs/signoff.csv``. So the routed database of
62e7a21 with this ECO is signed off. ``make signoff`` does not run the
ECO stage itself yet: the stage, its final stage and this sign-off were
called by hand on the build of that run.
