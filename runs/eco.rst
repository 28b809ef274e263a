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
