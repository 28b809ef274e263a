Hand-off views
==============

Late and early timing views
---------------------------

The timing views of the renamer are four Liberty files, a late (max) and an
early (min) view at SS and at FF, each of one cell ``renamer``. They were
written by ``make handoff BUILD=build/run12 HANDOFF=build/run12/handoff_101
NUM_CORES=4`` in the checkout of main with the model scripts of commit
6576661 (release 1.0.1), from the release database of commit b535cee. The run took 22 min 5 s on 4 threads and
every check passed. Its other views have the sizes of the release views
below, the SDC checks gave the same worst slacks (+15.06 ps and +1,602.27 ps
of setup, +6.22 ps of hold) and the LEF check the same 1,010 pins.

.. list-table::
   :header-rows: 1

   * - view
     - arcs
     - OpenSTA takes from it
     - bytes
   * - ``renamer_slow_max.lib``
     - setup, hold, late clock to output, late input to output
     - setup checks and late paths at SS
     - 1,075,114
   * - ``renamer_slow_min.lib``
     - setup, hold, early clock to output, early input to output
     - hold checks and early paths at SS
     - 1,075,115
   * - ``renamer_fast_max.lib``
     - as the SS late view
     - setup checks and late paths at FF
     - 1,071,808
   * - ``renamer_fast_min.lib``
     - as the SS early view
     - hold checks and early paths at FF
     - 1,071,546

Each corner is written in an openroad session of its own, since with several
corners loaded the fast view gets the slow delays. The session reads the
final database, the hand-off ``renamer_func.sdc`` and the SPEF, and first
measures every arc on the routed block with the SDC's derates through
OpenSTA's path ends (``find_timing_paths``), which carry full precision where
the JSON reports carry four digits. It measures by edge at the pin: setup and
hold from ``-rise_from`` and ``-fall_from`` each input, clock to output from
``-rise_to`` and ``-fall_to`` each output, and input to output for each pair.
The worst path over all endpoints is kept, the latest for setup, hold and
late arcs and the earliest for early arcs. The same session then writes the
nominal model with ``write_timing_model``. ``scripts/bound_timing_model.py``
moves each table of that model onto its routed figure at the SDC's 10 fF plus
the pin's own capacitance, which a parent counts into the load of the net,
and rounds each entry by at most 0.01 ps to the safe side. The load slope of
a delay table is the nominal driver's, times 1.05 in the late view and 0.95
in the early view, because the parent's derates do not reach the block's
output driver. Setup and hold arcs are the same in both views, and a parent
that reads both, as it must, checks setup with the late view and hold with
the early view.

The routed arcs are in ``work/renamer_slow_routed.tsv`` and
``renamer_fast_routed.tsv`` of the run, with the data delay, clock latency,
library margin, slack against the port budget and the endpoint of each.
``scripts/check_timing_model.py`` holds every table of a view to them, and
every routed arc to a table. An arc fails on the unsafe side by any amount,
and on the safe side by more than 10% of the routed figure or 25 ps,
whichever is larger.

Causes
~~~~~~

OpenSTA has no way to write these views itself. ``write_timing_model`` takes
only ``-scene``, ``-library_name`` and ``-cell_name``. Its source
(``MakeTimingModel::saveSdc``) sets the derating factors aside together with
the port delays and loads before it times the block, and it writes the max
delay of each output only. The differences of the earlier views have these
causes, with figures at SS:

* The SDC's 5% derates on cells and nets. A setup arc holds the late data
  delay and the early capture latency, and a hold arc the reverse. For the
  rising setup arc of ``alloc_ready`` the routed path has 289.73 ps of data,
  a setup time of 51.66 ps and 159.37 ps of clock latency, which gives
  182.02 ps. The nominal model has 289.73 / 1.05 + 51.66 - 159.37 / 0.95 =
  159.84 ps, 13.80 ps short on the data and 8.39 ps on the latency. Every
  setup arc of the earlier views agrees with that reconstruction within
  0.01 ps at SS and 0.88 ps at FF, and every hold arc within 0.44 ps and
  0.01 ps.
* The clock tree's early and late latency. The nominal model has one latency
  of the tree, where the routed setup check uses the early one and hold the
  late one. The rising hold arc of ``alloc_ready`` is 249.82 ps of late
  latency less 95.41 ps of early data less 0.54 ps, that is 153.86 ps,
  against the nominal 136.95 ps.
* A late arc to an output is short by its derate and by 0.3 to 4.5 ps more
  (0.3 to 4.8 ps at FF). The table adds only the output driver's delay for
  the load, not the longer wire delay from the driver to the pin under that
  load. The rising clock-to-output arc of ``apb_prdata[26]`` is 373.67 ps
  on the routed path without derates (a scratch openroad session on the
  same database and SDC with the derates set to 1.0) and 369.88 ps in the
  model at its 20.56 fF (10 fF and the pin's 10.56 fF), and the path ends
  in 16.26 ps of wire after the driver. Routed with derates it is
  392.36 ps.
* Each output had only its late arc. The early routed paths are 28.4 to
  206.3 ps shorter at SS and 14.4 to 107.2 ps at FF, which a parent's hold
  check at the output took as margin.
* The SRAMs' 10% derate enters no arc. None of the 4,902 routed arcs at
  either corner passes an SRAM. If one did, its routed figure would carry
  that derate.
* The reference pin of the port budgets is no cause. The arcs count from
  the block's clock pin in the model and in the routed measurement alike,
  so the reference drops out, as the setup reconstruction shows.

The earlier check compared the worst path of each port with the larger of the
rise and fall tables, and read its paths after ``write_timing_model``. That
command leaves the paths to the outputs without the SDC's 10 fF load once it
has run. A development run of the same command into
``build/run12/handoff_dev``, which still measured after the model, had them
0.5 to 33.4 ps short at SS (``apb_prdata[16]``). The session now measures
before it writes the model. The nominal model is then written with that load
still on the output nets, so its delay tables are 21 to 37 ps above those of
the earlier views at SS (11 to 16 ps at FF), with the same slopes. Only the
slopes are used.

Model less routed at the hand-off load, by edge, before (the release views of
``build/run12/handoff``, held to this run's routed arcs as the check holds a
view) and after (this run), in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - arcs by edge
     - SS before
     - SS after
     - FF before
     - FF after
   * - setup at inputs
     - 850
     - -23.57 to -6.53
     - 0.00 to 0.01
     - -14.42 to -3.89
     - 0.00 to 0.01
   * - hold at inputs
     - 848
     - -22.54 to -6.97
     - 0.00 to 0.01
     - -13.58 to -4.18
     - 0.00 to 0.01
   * - clock to output, late
     - 1,102
     - -26.43 to -14.62
     - 0.00 to 0.01
     - -16.53 to -9.33
     - 0.00 to 0.01
   * - clock to output, early
     - 1,102
     - +28.44 to +206.34
     - -0.01 to 0.00
     - +14.36 to +107.23
     - -0.01 to 0.00
   * - input to output, late
     - 500
     - -21.47 to -11.60
     - 0.00 to 0.01
     - -13.08 to -7.12
     - 0.00 to 0.01
   * - input to output, early
     - 500
     - +16.26 to +77.54
     - -0.01 to 0.00
     - +8.00 to +39.32
     - -0.01 to 0.00

The earlier views had one table for both, so their early rows compare the
late arc with the early path. The earlier table below counts 404 setup and 39
input-to-output arcs because it took one path per port. The least routed
slack against the port budgets is unchanged by the views: setup 82.9 ps at
SS (``alloc_ready``), hold 38.5 ps at SS and 14.6 ps at FF
(``apb_pwdata[1]``), early clock to output 96.3 ps at SS and 45.7 ps at FF
(``alloc_uop[39]``).

Clock tree arcs
~~~~~~~~~~~~~~~

The clock pins keep ``write_timing_model``'s ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs in both views, nominal and without derates.
With propagated clocks OpenSTA does not use them, since the setup, hold and
clock-to-output arcs hold the tree. With ideal clocks it takes the ideal
clock as the clock at the registers and shifts each arc by the tree, which
it reports as ``macro clock tree delay``. The arcs are bounds only with
propagated clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - SS min, rise and fall (ps)
     - SS max, rise and fall (ps)
     - FF min, rise and fall (ps)
     - FF max, rise and fall (ps)
   * - ``clk``
     - 189.89, 199.59
     - 267.73, 276.35
     - 125.17, 129.53
     - 176.32, 182.77
   * - ``apb_clk``
     - 63.45, 71.57
     - 78.41, 83.92
     - 43.35, 43.81
     - 50.78, 50.73

Reading the views in a parent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SS views of this run were read in a scratch OpenSTA session under a small
parent netlist with one ``renamer`` instance, ``alloc_ready`` from a port with
500 ps of input delay and ``alloc_valid`` to ports with 500 ps of output delay
and 10 fF, and propagated clocks::

   define_corners slow
   read_liberty -corner slow -max renamer_slow_max.lib
   read_liberty -corner slow -min renamer_slow_min.lib

The setup check took 182.03 ps and the hold check 153.87 ps, against the
routed 182.02 ps and 153.86 ps. The rising clock to ``alloc_valid[0]`` was
476.23 ps late and 409.78 ps early, against the routed 476.23 ps and 409.79
ps. A first version of these views, anchored at 10 fF without the pin's
capacitance, gave an early arc of 410.54 ps in that parent, 0.75 ps too late,
so the anchoring load now includes it. OpenSTA takes a check's margin at the
analysis point of its data path (``PathEndCheck::margin``), so a setup
constraint comes from the max library and a hold constraint from the min
library. The same parent showed it with the release SS view as max library and
a copy with every constraint 1,000 ps larger as min library, where only the
hold check took the larger figure.

The views hold the block's derates. A parent that derates every cell sets
the factors of the renamer instances back to 1.0, and the derates of section
Reading the views below belong to the views of release 1.0 only.

Checks shown failing
~~~~~~~~~~~~~~~~~~~~

``make check-timing-model-case BUILD=build/run12
HANDOFF=build/run12/handoff_101`` copies the SS late view with the rising
setup arc of ``alloc_ready`` 1 ps short (``tests/cases/shortened_model_arc.py``)
and expects the model check to fail on it::

   shortened_model_arc: alloc_ready setup rise 182.03 ps written as 181.03 ps in build/run12/cases/shortened_model_arc.lib
   check_timing_model: alloc_ready setup rise: the model's 181.03 ps lies 0.99 ps on the unsafe side of the routed 182.02 ps
   check_timing_model: FAIL, 1 problems
   check-timing-model-case: failed as expected

The check was also run by hand on the SS views and routed arcs of that run,
each time with one fault:

.. list-table::
   :header-rows: 1

   * - fault
     - failure reported
   * - the view missing
     - ``is missing or empty``
   * - the rising hold arc of ``alloc_ready`` 30 ps long
     - ``lies 30.01 ps on the safe side of the routed 153.86 ps, more than the 25.0 ps allowed``
   * - the hold arc of ``alloc_ready`` removed
     - ``has a routed hold rise path from clk but no such arc in the model``
   * - a line of the routed arcs that does not parse
     - ``line 11 has 1 fields``
   * - a routed setup arc at ``apb_penable``, which has none
     - ``has a routed setup rise path from clk but no such arc in the model``
   * - the late view checked as the early one
     - 1,602 arcs on the unsafe side

Not checked
~~~~~~~~~~~

The arcs are bounds at the 10 fF load of the hand-off SDC. At other loads
the tables follow the nominal driver slope times the derate, which leaves
out the wire delay after the driver under the added load, as in the causes
above. The setup and hold arcs are scalars, so a data slew at the pins other
than the ``BUFx2_ASAP7_75t_L`` drive of the SDC, or a clock slew other than
the ideal edge at the clock pins, is not modelled. The views' setup and
hold arcs at ``rst_n`` and ``apb_rst_n`` are the clocked recovery checks of
the reset synchronizers, which the hand-off SDC itself times with a
``set_max_delay -ignore_clock_latency`` of one period.

Views of release 1.0
--------------------

The latest views were written by ``make handoff BUILD=build/run12
NUM_CORES=2`` in the clean clone of commit b535cee after its whole
``make signoff`` run, from the hand-off database (the closing ECO's, which
kept the flow's routed database unchanged), which is the database of release
1.0 (commit 88cfa43, whose release run gave the same figures). It took about 21 min while the
ECO's sign-off shared the machine, and every check passed. The SDC checks
read the hand-off netlist and SPEF with worst setup slack +15.06 ps (function
mode) and +1,602.27 ps (shift mode), and worst hold slack +6.22 ps in both,
the figures that sign-off gives on that database (+15.1 ps and +6.2 ps). The
LEF pin check found 1,010 pins in the abstract and the final DEF, on the
plan's edges and layers (101 east and 50 west on M4, 314 north and 543 south
on M5). Sizes of that run's views:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``renamer.gds``
     - 148,250,406
   * - ``renamer.v``
     - 15,320,825
   * - ``renamer.spef``
     - 185,581,161
   * - ``renamer_func.sdc``, ``renamer_shift.sdc``
     - 7,016, 7,439
   * - ``renamer.lef``
     - 161,485
   * - ``renamer_slow.lib``, ``renamer_fast.lib``
     - 1,113,733, 1,110,080
   * - ``cell_list.py``, ``dont_use.txt``, ``removed.tsv``
     - 7,833, 5,682, 14,021

The timing models of that run against its routed paths
(``scripts/check_timing_model.py``, model less routed, 10 fF load):

.. list-table::
   :header-rows: 1

   * - arc
     - arcs
     - SS (ps)
     - FF (ps)
     - least routed slack at SS and FF (ps)
   * - setup at inputs
     - 404
     - -22.8 to -9.7
     - -14.4 to -6.9
     - 82.9, 280.6 (``alloc_ready``)
   * - hold at inputs
     - 423 at SS, 424 at FF
     - -22.1 to -7.0
     - -13.6 to -4.2
     - 38.5, 14.6 (``apb_pwdata[1]``)
   * - clock to output, late path
     - 533
     - -25.8 to -15.3
     - -14.9 to -7.3
     - 237.4 (``scan_out[16]``), 380.3 (``scan_out[0]``)
   * - combinational, APB
     - 39
     - -16.0 to -7.3
     - -9.4 to -3.4
     - 1,632.0 (``apb_pready``), 1,786.0 (``apb_prdata[16]``)

The differences have the causes that section Timing models gives for the
earlier views: the model leaves out the SDC's 5% derates, and the setup and
hold arcs at the inputs are the model's own checks against the routed
paths. The rest of this record, arcs and figures included, is of the earlier
views below.

The views for the integrator were written by ``make handoff BUILD=build/run8
NUM_CORES=2`` from the build of commit 61335d3, whose final stage was redone
on commit 8a513e2 (the slew ECO). The checkout was at commit ca31d87 with the
hand-off scripts added, and its flow SDC is that of commit 0d5e040, whose
shift mode times ``scan_en`` as a port. The run took 25 min 18 s on 2 threads
while a sign-off run and an ECO shared the machine. A later run replaces
every figure in this record.

The views are not committed. They lie in ``build/run8/handoff``, and the
logs and intermediate files of each session in its ``work`` folder.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - written by
   * - layout
     - ``renamer.gds``
     - 149,652,218
     - the final stage (``6_final.gds``), copied
   * - netlist
     - ``renamer.v``
     - 15,381,603
     - the final stage (``6_final.v``), copied once checked
   * - parasitics
     - ``renamer.spef``
     - 188,078,765
     - the final stage's extraction (``6_final.spef``), copied
   * - constraints, function mode
     - ``renamer_func.sdc``
     - 6,998
     - ``scripts/handoff_sdc.tcl``, checked by ``scripts/check_handoff_sdc.tcl``
   * - constraints, shift mode
     - ``renamer_shift.sdc``
     - 7,417
     - the same
   * - abstract
     - ``renamer.lef``
     - 161,485
     - ``write_abstract_lef -bloat_occupied_layers``, checked by ``scripts/check_lef_pins.py``
   * - timing model at SS
     - ``renamer_slow.lib``
     - 1,113,794
     - ``scripts/handoff_model.tcl``, checked by ``scripts/check_timing_model.py``
   * - timing model at FF
     - ``renamer_fast.lib``
     - 1,110,091
     - the same
   * - cell list
     - ``cell_list.py``, ``dont_use.txt``, ``removed.tsv``
     - 7,833, 5,682, 14,021
     - the script, and the list and removal report that it wrote for this build

Netlist and parasitics
----------------------

The final stage writes its netlist without the physical-only cells, so the
hand-off netlist holds no fill, decap or tap cell, which the target checks. It
keeps the scan flops and the clock tree. It has 82,169 standard cells and the
10 SRAM macros. Of the cells, 11,603 are ``SDFHx*`` scan flops (11,017 of them
``SDFHx1``), 1,422 are ``ICGx5`` clock gates and 613 are tree buffers
(``clkbuf_*``). The flops without a scan form are the four ``DFFASRHQNx1`` of
the two ``reset_sync`` and the four ``DFFHQNx1`` first stages of the
``sync_cell`` synchronizers.

ASAP7 has one extraction rule set, so one SPEF serves SS and FF, and each
session reads the same file for both corners.

Constraints by mode
-------------------

``scripts/handoff_sdc.tcl`` reads the flow's SDC twice in one openroad
session per mode, on the final database with its SPEF at SS and FF. The
first reading is the sign-off command's own, so that ``at_mean_arrival``
picks the register nearest the mean clock arrival on the built tree. The
second evaluates the file in an interpreter of its own that records each SDC
command with its words as evaluated, so the mode, the variables and the
arithmetic of the budgets are resolved, and the source's comments above each
command are kept. The written files name their generator and source on the
first line and refer to no variable of the flow.

The port budgets count from the mean clock arrival at the registers. The
hand-off SDC gives that arrival as a reference pin, the clock pin of the
register that the sign-off command picks:

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - late arrival at SS (ps)
     - late arrival at FF (ps)
   * - ``clk``
     - ``u_checkpoint/g_record[63].fields[38]$_DFF_P_/CLK``
     - 254.9
     - 167.2
   * - ``apb_clk``
     - ``u_apb_regs/group_width_copy[2]$_SDFF_PP1_/CLK``
     - 77.0
     - 50.0

The arrivals are those of the port paths in the model sessions below, with
no driving cell on the clock port. The reference pin was chosen over
``set_clock_latency`` for three reasons. The pin is right at every corner
from one SDC, while one latency figure would be 88 ps off at FF or at SS. A
latency on the clock holds only with ideal clocks, and the block is timed
with its tree propagated. The pin also follows the tree if the parent times
the block with its own parasitics. Its cost is that it names a register of
this netlist, so the SDC belongs to the netlist of the same run and is
written again with it.

The hand-off SDC has no driving cell on the clock ports, since the parent's
tree drives them and ``write_timing_model`` would count the cell's delay into
every arc. The other inputs keep their ``BUFx2_ASAP7_75t_L`` through
``all_inputs -no_clocks``.

Each SDC was then read once in OpenSTA with the hand-off netlist and the
SPEF at both corners. The check counts every query of the SDC as well as
OpenSTA's own warnings, since OpenSTA warns for a name without a match but
not for a filter that keeps nothing. Both modes read without a warning, and
the worst slacks were:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``func``
     - +25.94
     - +6.95
   * - ``shift``
     - +1,622.10
     - +6.95

Sign-off on the same database gave +25.9 ps of setup and +6.7 ps of hold
(run of 8a513e2). The hold differs by 0.25 ps. The hand-off SDC leaves the
clock port without the ``BUFx8_ASAP7_75t_L`` driving cell, and sign-off
extracts its own parasitics, and this record does not separate the two.

The check was shown failing on a copy of ``renamer_func.sdc`` with
``alloc_ready`` misspelled and with the ``retire_`` input delays given a
filter that keeps only outputs::

   Warning 366: bad_func.sdc line 41, port 'alloc_redy' not found.
   Warning: check_handoff_sdc, get_ports alloc_redy matches nothing
   Warning: check_handoff_sdc, get_ports -filter {direction == output} retire_* matches nothing
   handoff: bad_func.sdc names an object that the hand-off netlist does not have

Scan enable in shift
~~~~~~~~~~~~~~~~~~~~

In shift ``scan_en`` reaches 13,025 pins, the SE pins of the 11,603 scan
flops and the test enables of the 1,422 clock gates. Its arrival at them
was read in a scratch OpenSTA session on the hand-off netlist and SPEF, with
``test_mode`` at 1, a ``BUFx2_ASAP7_75t_L`` driving ``scan_en``, the SDC's
5% derates and no input delay (``report_checks -from [get_ports scan_en]
-format end`` over every endpoint):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest, early (ps)
     - latest, late (ps)
     - latest pin
   * - SS
     - 197.3
     - 377.3
     - ``u_checkpoint/g_record[51].u_gate/u_icg_clone_2/SE``
   * - FF
     - 121.1
     - 279.4
     - the same

The tree is that of the run of 61335d3. Commit 0d5e040 builds it again at
the tree stage, so the next run changes these figures (Runs, Scan-enable
tree).

Scan chains
~~~~~~~~~~~

``scripts/scan_chains.py prepare`` traced the hand-off netlist:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - at ``scan_out``
   * - 0, 1, 4, 7, 11, 14, 17, 22
     - ``clk``
     - 503
     - inverted
   * - 2, 3, 5, 6, 8, 9, 10, 12, 13, 15, 16, 18, 19, 20, 21
     - ``clk``
     - 502
     - true
   * - 23
     - ``apb_clk``
     - 49
     - inverted

That is 11,603 scan flops on 24 chains, the count of the scan shift check on
the final netlist of 8a513e2.

Timing models
-------------

``scripts/handoff_model.tcl`` writes each model in an openroad session that
has loaded only its own corner's Liberty, with the final database, the
hand-off ``renamer_func.sdc`` and the SPEF, propagated clocks and the clock
source latency set to 0, as the flow's abstract step does. It then reports
the worst routed path of every port at the same corner, once late and once
early, and ``scripts/check_timing_model.py`` holds the model to those paths.
Every port with a routed path has the matching arc, and every arc leaves the
budget met when the parent times the block by it. The checks counted:

.. list-table::
   :header-rows: 1

   * - arc
     - arcs
     - model less routed at SS (ps)
     - model less routed at FF (ps)
     - least routed slack at SS and FF (ps)
   * - setup at inputs
     - 404
     - -26.5 to -8.8
     - -16.3 to -6.3
     - 63.4, 251.0 (``alloc_ready``)
   * - hold at inputs
     - 424
     - -21.7 to -6.9
     - -13.6 to -4.2
     - 23.4, 7.1 (``scan_in[9]``)
   * - clock to output, late path
     - 533
     - -24.9 to -15.3
     - -15.3 to -7.7
     - 254.5, 369.4 (``scan_out[11]``)
   * - clock to output, early path
     - 551
     - +32.4 to +213.8
     - +18.1 to +114.0
     - 92.7, 43.2 (``dec1_block_credit[1]``)
   * - combinational, APB inputs to ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
     - 39
     - -15.9 to -8.9
     - -9.2 to -2.9
     - 1,652.0, 1,793.0

The clock pins carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, without the derates:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, rise, min and max (ps)
     - FF, rise, min and max (ps)
   * - ``clk``
     - 210.3, 268.0
     - 139.1, 176.5
   * - ``apb_clk``
     - 63.8, 78.3
     - 43.5, 50.5

A few arcs of each interface, at a 10 fF load, with the routed slack against
the port budget and the slack that the parent sees when it times the block
by the model:

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS model (ps)
     - SS routed (ps)
     - SS slack, routed and by the model (ps)
     - FF model (ps)
     - FF routed (ps)
     - FF slack, routed and by the model (ps)
   * - ``dec0_valid[0]``
     - setup
     - 60.1
     - 80.6
     - 242.5, 262.9
     - 1.5
     - 13.5
     - 397.3, 409.4
   * - ``dec0_valid[0]``
     - hold
     - 122.1
     - 141.2
     - 71.0, 90.0
     - 103.5
     - 115.0
     - 22.8, 34.2
   * - ``dec0_uop_credit[0]``
     - clock to output
     - 401.4
     - 421.5
     - 411.4, 431.5
     - 235.6
     - 247.4
     - 497.8, 509.6
   * - ``alloc_valid[0]``
     - clock to output
     - 457.8
     - 480.7
     - 297.2, 320.1
     - 264.9
     - 278.2
     - 412.0, 425.3
   * - ``alloc_valid[0]``
     - clock to output, early path
     - 457.8
     - 405.2
     - 177.0, 229.6
     - 264.9
     - 240.4
     - 86.7, 111.2
   * - ``alloc_ready``
     - setup
     - 178.6
     - 205.0
     - 63.4, 89.9
     - 88.5
     - 104.8
     - 251.0, 267.3
   * - ``alloc_ready``
     - hold
     - 143.5
     - 159.4
     - 52.8, 68.8
     - 109.2
     - 119.1
     - 18.5, 28.4
   * - ``retire_valid[0]``
     - setup
     - 43.1
     - 63.3
     - 149.8, 169.9
     - -8.0
     - 4.2
     - 296.6, 308.8
   * - ``retire_tag[0]``
     - hold
     - 135.2
     - 153.1
     - 59.0, 77.0
     - 109.6
     - 120.7
     - 17.0, 28.1
   * - ``redirect_valid``
     - setup
     - 11.7
     - 28.6
     - 239.5, 256.4
     - -19.1
     - -8.5
     - 364.3, 374.9
   * - ``redirect_checkpoint[0]``
     - hold
     - 92.3
     - 110.6
     - 101.6, 119.8
     - 78.8
     - 90.0
     - 47.7, 58.9
   * - ``apb_psel`` to ``apb_pready``
     - combinational
     - 207.9
     - 217.0
     - 1750.0, 1759.1
     - 109.7
     - 114.0
     - 1853.0, 1857.3
   * - ``apb_paddr[2]``
     - hold
     - -28.4
     - -19.9
     - 78.3, 86.8
     - -6.3
     - -1.4
     - 37.0, 41.9
   * - ``apb_prdata[31]``
     - clock to output
     - 360.4
     - 376.0
     - 5668.0, 5683.6
     - 198.1
     - 205.9
     - 5811.0, 5818.8

A setup or hold figure is the margin that the model's arc holds, that is the
data delay from the pin plus the library setup time less the clock latency at
the capturing register, or the clock latency less the data delay plus the
hold time. The routed figures are read from OpenSTA's JSON path reports,
which carry four digits, so they are good to about 1 ps.

Differences over 5%
~~~~~~~~~~~~~~~~~~~

``write_timing_model`` leaves out the SDC's derates, so every arc holds
nominal delays while the routed paths carry 5% late and early derates on cells
and nets. The clock-to-output arcs show it most plainly, since 457.8 ps times
1.05 is the routed 480.7 ps of ``alloc_valid[0]``, and the late arcs all lie 4
to 5% under the routed paths. For a setup margin the derates act on both the
data and the capturing clock. The routed path of ``dec0_valid[0]`` at SS has
225.4 ps of data delay, 38.8 ps of setup and 183.6 ps of clock latency.
Without the derates that is 225.4 / 1.05 + 38.8 - 183.6 / 0.95 = 60.1 ps,
which is the model's arc. A margin is the difference of two larger figures, so
the same 10 to 27 ps come to large percentages on small margins, such as the
11.7 ps and 28.6 ps of ``redirect_valid``, and the sign can change at FF. A
parent that applies the same 5% cell derates to the block's instance gets the
clock-to-output back. The setup and hold arcs do not scale so, and the
parent's timing by the model stays up to 26.5 ps of setup and 21.7 ps of hold
short of the routed block at SS (16.3 ps and 13.6 ps at FF).

The model holds one clock-to-output for each arc, the late one, and the
parent's hold check at an output takes it for the early path too. The early
paths are 18 to 214 ps shorter, so hold at the outputs is optimistic by that
much in the parent. The routed block meets every output's hold budget (a
minimum external delay of 0) with at least 92.7 ps at SS and 43.2 ps at FF,
both at ``dec1_block_credit[1]``. A parent that needs more hold at an output
than the budget gives must take it from the routed figures, which
``build/run8/handoff/work/renamer_slow_paths.json`` and
``renamer_fast_paths.json`` hold for every port.

SRAM views
~~~~~~~~~~

No routed path of a port passes an SRAM, and the checker marks any that
does, so none of the arcs rests on the SRAMs' typical-only views. They enter
only the block's internal paths, which the model does not hold, and those
paths are timed with the SDC's 10% derates on both macros.

Checks shown failing
~~~~~~~~~~~~~~~~~~~~

A copy of ``renamer_slow.lib`` with the timing groups of ``dec0_valid[0]``
removed fails the model check::

   check_timing_model: dec0_valid[0] has a routed setup path from clk but no such arc in the model
   check_timing_model: dec0_valid[0] has a routed hold path from clk but no such arc in the model
   check_timing_model: FAIL, 2 problems

The netlist check, run by hand on the first 2 MB of the netlist with a
``FILLERxp5_ASAP7_75t_L`` instance appended, reports ``handoff: ... holds
fill, decap or tap cells``. A build without a final stage stops the target
before any session starts::

   handoff: build/.../results/asap7/renamer/base/6_final.odb is missing or empty, run make final BUILD=... first

LEF abstract
------------

The abstract was written from the final database in a session of its own. It
is the whole outline, 209.736 by 139.86 µm with its origin at the south-west
corner, every layer from M1 to M9 obstructed over it, 1,008 signal pins and
the two supply pins on M9 (31 straps of VDD, 30 of VSS, each 1.98 µm wide).

``scripts/check_lef_pins.py`` holds each signal pin to the pin plan of
``flow/pins.py``: the edge that the plan gives it, a position inside its
group's region along that edge as the plan writes the regions for the pin
placer, the groups' order along the edge, the layer of that edge (M5 on the
north and south edges, M4 on the east and west) and the layer's width
(0.024 µm). It also compares each pin with the final DEF, shape for shape,
and every pin of the one with the other. The abstract passed:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - plan regions
   * - north
     - 314
     - M5
     - 3
   * - south
     - 543
     - M5
     - 2
   * - east
     - 101
     - M4
     - 2
   * - west
     - 50
     - M4
     - 1

``make check-lef-pins-case`` writes a copy of the hand-off LEF with
``dec0_valid[0]`` moved 104.868 µm east, into the ``dec1_`` half of the north
edge (``tests/cases/moved_lef_pin.py``), and the check fails on it. It was
run with ``BUILD`` set to a scratch folder and ``HANDOFF`` and
``HANDOFF_DEF`` to the views and DEF of ``build/run8``, so that nothing was
written there::

   check_lef_pins: dec0_valid[0] at 151.536 um along the north edge lies outside its plan region 5.00 to 104.87 um
   check_lef_pins: dec0_valid[0] is at M5 (151.524, 139.776, 151.548, 139.86) in the LEF and at M5 (46.656, 139.776, 46.68, 139.86) in the final DEF
   check-lef-pins-case: failed as expected

GDS
---

The GDS is the final stage's. The flow merges it with ``GDS_ALLOW_EMPTY =
fake.*``, and the merge log of the run says so for both SRAM macros::

   [WARNING] LEF Cell 'fakeram7_64x256' ignored. Matches GDS_ALLOW_EMPTY.
   [WARNING] LEF Cell 'fakeregfile_32x46' ignored. Matches GDS_ALLOW_EMPTY.

The GDS therefore holds no layout for the ten SRAMs, only their placements.

Reading the views
-----------------

The block alone in OpenSTA, as the SDC check reads it, with the kit's SS and
FF Liberty and both SRAM views in each corner (``SLOW_LIB_FILES`` and
``FAST_LIB_FILES`` of the flow)::

   define_corners slow fast
   foreach lib $slow_libs { read_liberty -corner slow $lib }
   foreach lib $fast_libs { read_liberty -corner fast $lib }
   read_verilog renamer.v
   link_design renamer
   read_sdc renamer_func.sdc
   read_spef -corner slow renamer.spef
   read_spef -corner fast renamer.spef
   set_propagated_clock [all_clocks]
   report_checks -scenes slow -path_delay max
   report_checks -scenes fast -path_delay min

The block in a parent, one corner per session as the models were written,
after the kit's technology and cell LEFs and Liberty of that corner::

   read_lef renamer.lef
   read_liberty renamer_slow.lib
   read_verilog parent.v
   link_design parent
   set_timing_derate -late 1.05 -cell_delay [get_cells {u_renamer*}]
   set_timing_derate -early 0.95 -cell_delay [get_cells {u_renamer*}]

The derates bring the models' clock-to-output arcs to the routed figures
(section Differences over 5%), and the instance names are the parent's.

In the parent's layout the GDS is merged by its cell name ``renamer``, with
the real SRAM layouts in place of the kit's empty cells.
