Clock tree
==========

The clock tree was built five ways on the placed database before one was
taken into the flow. Every figure below is from ``scripts/clock_tree.tcl``
(``make clock-tree``) or from the same arrivals grouped by the cell that
drives each clock pin, at SS with propagated clocks and parasitics estimated
from placement. Insertion delay is the latest arrival at a register or SRAM
clock pin of ``clk``, and skew is the latest less the earliest.

Stock tree from the port
------------------------

The first tree was the flow's own, with the SRAM clock pins held back and
hung on the nearest ungated tree net afterwards. The builder put the 475
clock gates on a tree of their own, as it does with macros, and the 479 flops
without a gate on a second tree, which it delayed to match the gates::

   [INFO CTS-0011]  Clock net "clk" for macros has 475 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 479 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 93.6 um.

Below each gate it built a tree of its own size, from 5 flops on a queue
entry's side flops to 481 on the output buffer. The result was 469.1 ps of
insertion delay and 175.8 ps of skew (114.2 ps over the registers alone).
Hold repair then found 7,800 endpoints, worst -60 ps, and was stopped after
10,000 buffers with -19.8 ps left.

Gates cloned per cluster, one tree
----------------------------------

The design review's fix (R8) was applied by the flow before the builder
runs (``flow/cts_pre.tcl``): every gate with more than about 31 flops is
cloned so that each copy drives one cluster of about 25 flops at its centre
(308 clones), gates with more than 8 flops become ``ICGx3`` for the slew at
the flops, every 25 flops without a gate get a ``BUFx4`` leaf buffer, and each
SRAM gets a leaf buffer of its own at its clock pins. The builder is then
given only the root nets (``-clk_nets {clk apb_clk}``), so every flop and
SRAM sits exactly one cell below the tree.

Intermediate steps, each on the same placed database:

.. list-table::
   :header-rows: 1

   * - tree
     - gated flops (ps)
     - other flops (ps)
     - clock gate pins (ps)
   * - cloned gates only, one tree (``-no_insertion_delay``)
     - 310 to 449
     - 269 to 329, no leaf buffer
     - 237 to 326
   * - cloned gates, ``BUFx2`` leaf buffers, one tree
     - 307 to 402
     - 351 to 417
     - 242 to 300
   * - cloned gates, macro clusters of 8 within 30 µm
     - 316 to 393
     - 286 to 347, no leaf buffer
     - 244 to 305
   * - cloned ``ICGx3`` gates and ``BUFx4`` leaf buffers, root nets only
     - 310 to 390
     - 345 to 515, SRAMs on the flops' leaf nets
     - 261 to 314

The last row, with each SRAM given a leaf buffer of its own, is the tree of
the flow. On the database of the full run of commit c7e0938 it gives 400.3 ps of insertion delay and 104.2 ps of skew. The
registers alone span 296.1 to 379.9 ps (83.8 ps). The latest pins are the
SRAMs' (``u_queue0/g_bank[2]`` at 400.3 ps), whose ``BUFx4`` drives two
25 fF clock pins, and the earliest are flops of the output buffer's second
entry. Hold repair after the tree found 6,575 endpoints, worst -71.7 ps, and
inserted 9,200 buffers, after which hold slack was +10.6 ps with the 12 ps
margin.

A typical clock path of the flow's tree at SS::

   clk (in)                      86.1   BUFx8 port driver into the wire to the root
   clkbuf_0_clk                  51.0
   clkbuf_1_0_0 .. clkbuf_leaf  167.1   five tree levels, BUFx8 and BUFx12f SLVT
   u_fp_list/u_control_gate      43.1   ICGx3 driving 21 flops
                                -----
                                341.9 ps at u_fp_list/window[0][7]/CLK

Placed trunk
------------

The plan's trunk was tried as three ``BUFx16f`` buffers placed from the pin
at the north-west corner toward the centre of the sinks, about 45 µm apart,
with the tree built below the last one. The builder still put its own root
buffer at the centre of its H-tree, so the last trunk buffer drove a long
wire to it (71.8 ps), and every pin came about 16 ps later than without the
trunk (gated flops 336 to 409 ps, other flops to 420.5 ps). Larger sink
clusters (30 sinks within 60 µm) gave 303 to 415 ps. The trunk was dropped,
as the plan allows, and the tree is built from the port.

SRAM leaf buffers
-----------------

In the run after the floorplan fix (commit 5b597ff) the SRAM leaf buffers
became ``BUFx12f``. The SRAM pins then came earliest instead of latest:
insertion delay 385.2 ps and skew 111.9 ps, with the FP checkpoint SRAM at
273.2 ps and the registers at 291.1 to 385.2 ps (94.1 ps). The latest
registers are the integer free list's (``u_int_list/lane_valid``), the
earliest a map table entry. A buffer between ``BUFx4`` and ``BUFx12f`` would
put the SRAMs inside the registers' spread, but the spread of the registers
alone is already over 80 ps.

Open after three structures (run of 5b597ff)
--------------------------------------------

Insertion delay (385.2 ps against 350 ps) and skew (111.9 ps against 80 ps,
94.1 ps over the registers alone) both miss after three different
structures: the stock tree, the tree on cloned gates and leaf buffers, and
the placed trunk. The port wire to the tree's root and the five tree levels
take about 300 ps before the last cell, against the plan's 290 ps for trunk
and tree, and the gated clusters differ by up to 90 ps below the tree. Both
rows stand in ``signoff/pending`` with these figures.

Clock slew at sign-off
----------------------

The whole sign-off run on the final database of 2562ab4 (before its ECO)
holds the clock pins of registers to 60 ps of slew at the typical corner, the
kit's bar in the sign-off command. The tree misses it at more than half of
them::

   fail slew/func/TT: 148.39 ps (at most 60), u_rename_stage/n_fields[18]$_SDFF_PP0_/CLK; 6538 of 11611 pins over

The port registers meet their own bar (36.8 ps from the mean arrival at SS,
against 55.6 ps). The clock pins' slews at TT, from OpenSTA with the TT
Liberty, the final database and its SPEF:

.. list-table::
   :header-rows: 1

   * - slew (ps)
     - 0 to 20
     - 20 to 40
     - 40 to 60
     - 60 to 80
     - 80 to 100
     - 100 to 120
     - 120 and more
   * - clock pins
     - 800
     - 1,592
     - 3,467
     - 1,249
     - 4,763
     - 503
     - 23

The slowest group is the one that 9,054 flops share: an ``ICGx3`` clone
driving a cluster of about 25 flops (25 pins of 0.4 fF and 10 to 20 fF of
wire), 80 to 100 ps at TT. The tree stage sized them against the Liberty
limit of 320 ps, which they meet by far. The worst pin lies on a cluster
whose flops spread over 50 µm in y (21.5 fF of wire), because the cut of a
gate's sinks into bands by y can put the ends of two bands into one cluster.

Fix, not yet made: clusters of about 12 flops, cut by distance and not by
band, so that an ``ICGx3`` sees about 10 fF, and the tree stage's slew target
set to the sign-off bar. Both change the tree stage, so the next full run
carries them. The row stays in ``signoff/pending``.

Figures on the final database
-----------------------------

``make signoff`` on the run of 2562ab4 measured the tree twice with
``scripts/clock_tree.tcl``: on the tree stage's database with wires estimated
from placement, and on the final database with its extracted SPEF::

   clock_tree: clk, 11575 clock pins, insertion delay 368.9 ps, skew 105.0 ps (earliest 263.9 ps)
   clock_tree: clk, 11575 clock pins, insertion delay 306.2 ps, skew 93.4 ps (earliest 212.7 ps)

The routed tree is about 60 ps faster than the estimate, so the insertion
delay meets 350 ps on the final database. The skew still misses 80 ps.

Trial: clusters of 12 flops
---------------------------

``cluster_size`` was set to 12 in a scratch copy of ``flow/cts_pre.tcl``.
The tree stage was then run again on the placed database of 2562ab4
(``make cts``, 12 threads, 14 min), and the clock pins' slews were read at
TT with estimated wires, as for the baseline on that run's own tree stage:

.. list-table::
   :header-rows: 1

   * - tree stage
     - clock gate clones
     - pins over 60 ps at TT
     - insertion delay
     - skew
     - setup and hold after repair
     - hold buffers
   * - clusters of 25 (run of 2562ab4)
     - not counted
     - 6,464
     - 368.9 ps
     - 105.0 ps
     - +15.4 ps, +11.9 ps
     - 8,311
   * - clusters of 12 (trial)
     - 675
     - 354
     - 382.8 ps
     - 101.2 ps
     - +11.7 ps, +11.4 ps
     - 7,614

Clusters of 12 bring nearly every clock pin under the bar, at 14 ps more
insertion delay at the tree stage. The trial was not routed. The change is
not in the flow yet, because it needs a full run.

Gates of x5, leaves by bisection: tree stage of the run of bc73c96
------------------------------------------------------------------

Reading the trial's 354 pins over 60 ps at TT by their driver: 219 sat
on ``ICGx3`` clones of 12 flops (60 to 71 ps), 112 on ``ICGx1`` gates that
drive up to 8 flops and were never upsized, and 23 on two free-flop leaf
buffers (``clk_leaf_0`` and ``clk_leaf_1``, 76 and 72 ps) whose 12 flops
spread over 100 µm, because the cut into bands by y groups sparse flops
from far apart. ``flow/cts_pre.tcl`` therefore:

* makes every gate that drives more than two flops an ``ICGx5`` (29.9 ps of
  output slew at TT, 40 ps in and 16 fF out, against 43.8 ps for ``ICGx3``,
  and 2 ps less delay);
* hangs the free flops on ``BUFx5`` leaves (32.3 ps against the gate's
  30.6 ps at 12 fF), cut by recursive bisection at the median of the longer
  side, with at most 12 flops and 40 µm of half perimeter per leaf (59
  leaves in the run);
* splits each scan-enable leaf that the gate clones load beyond 24 pins (51
  leaves added in the run).

A tree-stage trial of the first two changes on the placed database of
2562ab4 (``do-cts`` on a copy) left 15 pins over 60 ps, all on those two
leaves, before the bisection was written.

The full run of bc73c96 (``make global-route BUILD=build/run6
NUM_CORES=12``) built the tree with all three. Its own figures at the tree
stage, wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - tree stage
     - pins over 60 ps at TT
     - insertion delay
     - skew
     - setup and hold after repair
     - hold buffers
   * - clusters of 25, x3 gates (run of 2562ab4)
     - 6,464
     - 368.9 ps
     - 105.0 ps
     - +15.4 ps, +11.9 ps
     - 8,311
   * - clusters of 12, x3 gates (trial)
     - 354
     - 382.8 ps
     - 101.2 ps
     - +11.7 ps, +11.4 ps
     - 7,614
   * - clusters of 12, x5 gates, BUFx5 leaves in bands (trial)
     - 15
     - 390.0 ps
     - 84.4 ps
     - +10.7 ps, +11.6 ps
     - 6,055
   * - the same with leaves by bisection (run of bc73c96)
     - 0
     - 357.9 ps
     - 56.1 ps
     - +16.8 ps, +11.4 ps
     - 7,030

The slews are read at TT with ``set_wire_rc -clock -layer M5`` and
``estimate_parasitics -placement`` (a scratch script, as for the rows
above); insertion delay and skew are ``scripts/clock_tree.tcl`` (``make
clock-tree``) on each ``4_cts.odb``. The skew meets 80 ps at the tree
stage for the first time; the insertion delay still misses 350 ps there by
7.9 ps. The run's final database decides both, and the sign-off check the
slew.

On the final database of the same run, ``make signoff BUILD=build/run6``
measured::

   clock_tree: clk, 11575 clock pins, insertion delay 357.9 ps, skew 56.1 ps (earliest 301.8 ps)
   clock_tree: clk, 11575 clock pins, insertion delay 300.0 ps, skew 50.8 ps (earliest 249.1 ps)

(the first line on the tree stage's database, the second on the final
database with its SPEF). Skew meets 80 ps at both, insertion delay meets
350 ps on the final database only. The sign-off check's clock slew at TT
finds 2 of 11,611 register clock pins over 60 ps, the worst 62.9 ps at
``u_alloc_port/second[231]``, where 2562ab4 had 6,538 pins over, the worst
at 148.4 ps.

The hold-buffer count of that row is the number of hold buffers in the
tree stage's database. An earlier version of this record gave 1,148, the
count of the repair's last round only.

Gate clusters by bisection: run of 61335d3
------------------------------------------

The two pins over the bar on the final database of bc73c96 lay on the
widest gate clusters. The clone step still cut a gate's sinks into bands by
y and the bands into clusters of 12, so a cluster could take the end of one
band and the start of the next. Of the 1,210 leaf nets on that database,
269 spanned more than 40 µm in half perimeter. The slowest leaves at TT
with the extracted wires:

.. list-table::
   :header-rows: 1

   * - leaf driver
     - half perimeter (µm)
     - slew at TT (ps)
   * - ``u_alloc_port/u_second_gate/u_icg_clone_31``
     - 74.7
     - 62.9
   * - ``u_alloc_port/u_second_gate/u_icg_clone_34``
     - 64.5
     - 57.4
   * - ``u_alloc_port/u_head_gate/u_icg_clone_39``
     - 92.5
     - 55.3
   * - ``u_alloc_port/u_second_gate/u_icg_clone_36``
     - 77.5
     - 54.3

``flow/cts_pre.tcl`` now cuts a gate's sinks by the same recursive
bisection as the free flops (at most 12 flops and 40 µm per cluster). A
gate with at most 15 sinks within 40 µm keeps them all. Applied to the
placed database of bc73c96, the step made 939 clones (675 before) and its
widest cluster spans 39.96 µm.

The tree-stage check of ``scripts/clock_tree.tcl`` also changed. It
estimated the clock wires with the platform's clock resistance, 51.4 Ω/µm,
which is 2.7 times that of M5, the layer that the tree stage itself
assumes (``set_wire_rc -clock -layer M5``). On the tree-stage database of
bc73c96 the same tree read 357.9 ps with the platform's values and 317.0 ps
with M5's, against 300.0 ps on the final database with its SPEF. The check
now estimates with M5, as the tree stage does.

The run of commit 61335d3 (``make signoff BUILD=build/run8 NUM_CORES=12``)
built the tree so. Its tree stage reported::

   clock tree: 944 clock gate clones for clusters of at most 12 flops
   clock tree: 63 scan-enable leaves added so that no leaf drives more than 24 pins
   clock tree: 60 leaf buffers for 487 flops without a clock gate
   clock tree: 10 SRAMs on leaf buffers of their own
   [INFO CTS-0017]     Max level of the clock tree: 6.
   [INFO RSZ-0046] Found 5683 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7375 hold buffers.

Setup slack after the stage's repair was +15.1 ps and hold slack +11.3 ps.

On the final database of that run, with its SPEF, ``make signoff`` measured::

   clock_tree: clk, 11575 clock pins, insertion delay 311.7 ps, skew 58.0 ps (earliest 253.7 ps)
   clock_tree: clk, 11575 clock pins, insertion delay 290.8 ps, skew 51.6 ps (earliest 239.2 ps)

(the first line on the tree stage's database with M5 wires, the second on
the final database). Both meet 350 ps and 80 ps. The sign-off command's
clock slew at TT now passes at every register clock pin::

   slew/func/TT: 40.558 ps (at most 60), u_checkpoint/g_record[56].fields[16]$_DFF_P_/CLK; 0 of 11611 pins over

.. list-table::
   :header-rows: 1

   * - run
     - clock pins over 60 ps at TT
     - worst clock slew at TT
     - insertion delay, tree stage and final
     - skew, tree stage and final
   * - bc73c96
     - 2 of 11,611
     - 62.9 ps
     - 357.9 ps (317.0 ps with M5 wires), 300.0 ps
     - 56.1 ps, 50.8 ps
   * - 61335d3
     - 0 of 11,611
     - 40.6 ps
     - 311.7 ps, 290.8 ps
     - 58.0 ps, 51.6 ps
