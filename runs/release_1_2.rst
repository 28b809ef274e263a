Release 1.2
===========

Release 1.2 mends two faults of release 1.1 and is laid out anew from the
sources, which now hold the RTL and bench of 1.1. The change was small
enough for a functional ECO, but the build of 1.0 and 1.1 was not on the
machine, and rebuilding it to edit the routed database would have taken
longer than the run itself. The scripts and patches of the 1.1 ECO
(``eco/1_1``, ``signoff/renamer_1_1.toml`` and the ``*_1_1.patch`` and
``control_wait_low.patch`` faults) stay in the tree, outside the build and
CI, and run at commit 6ce034b.

A core register read across a core reset
----------------------------------------

A read of STATUS or of a counter crosses to the core by the request and
acknowledge handshake of ``apb_regs``. The core captured the selected
register into ``held_data`` and raised ``acknowledge``, and the APB side
loaded ``held_data`` on the synchronized acknowledge, while it learns of a
core reset through a separate synchronizer. The core reset cleared
``held_data``, so a reset that began after the capture and before the APB
side loaded the word returned 0x00000000 with no ``apb_pslverr``. STATUS
never holds 0, and software read it as no free tags, no free checkpoints
and no restore.

The core reset also cleared ``acknowledge``. After a reset too short to be
seen on the APB side, the core then captured again while the request was
still high, so ``held_data`` and the control values taken with it could
change while the APB side sampled them.

In the RTL of commit 4b2e4c7, ``held_data`` has no reset and a clock gate
of its own that only the capture opens, and ``acknowledge`` follows the
synchronized request with no reset. The core therefore captures once per
request, in the cycle after the synchronized request rises, and the word
holds until the request falls. The control copy and ``read_select`` change
only while no request runs, or at an ``apb_clk`` edge of an APB reset,
which also drops the request and comes at least one APB period after it
rose, when the core has captured them three ``clk`` edges after the rise.
The crossing entries of ``signoff/renamer.toml`` and
``signoff/renamer_eco.toml`` give these reasons.

The bench's ``core_reset`` run now reads STATUS and GROUP_COUNT with
``rst_n`` asserted 2.5 to 4.0 APB periods after the read's setup edge, in
eighths of a period, and held 5, 29 and a drawn number of core cycles (78
reads). Each read must end with ``apb_pslverr`` and data 0, or with the
value read just before it when the core took it before the reset, or the
reset value when it took it after.

.. list-table::
   :header-rows: 1

   * - RTL
     - reads that fail
     - first failure
   * - 1.1 (``held_data`` cleared by the core reset, ``tests/faults/held_data_reset.patch``)
     - 72 of 78: every offset from 2.5 to 3.875 periods, both registers, every length
     - ``STATUS read, rst_n low 2.500 APB periods after its setup edge for 5.81 core cycles: 00000000 without pslverr, expected 003a7d77 (taken before the reset) or pslverr``
   * - 1.2
     - none (``0 of 78 with pslverr, rst_n low 5.01 to 30.00 cycles``)
     -

At 4.0 periods the APB side has loaded the word before the reset, so that
offset passes on both. The second capture after a short reset shows in no
zero-delay simulation: the bench accepts the word of either capture, and
the bits can only mix where the capture falls inside the setup window of
the APB side's load.

The ECO session and the cell list
---------------------------------

``flow/eco.tcl`` opened its session with ``util.tcl``, the platform Tcl,
``read_liberty.tcl`` and ``read_db`` and never called ``set_dont_use``,
which the ORFS stage scripts do. The closing ECO ends with
``repair_design``, so an ECO that resized a cell could take an excluded
one. ``flow/eco_open.tcl`` now opens the session and binds the build's list
after ``read_db`` (``set_dont_use`` needs the linked design), and
``make eco-signoff`` counts excluded cells in the ECO's database and
netlist. ``make eco-dont-use-case`` repairs one ``NAND2x1_ASAP7_75t_L``
driving sixteen ``INVx3_ASAP7_75t_L`` under a 320 ps limit in a session
opened the same way:

.. list-table::
   :header-rows: 1

   * - session
     - driver after ``repair_design``
     - excluded cells
   * - without ``set_dont_use``
     - ``NAND2x1p5_ASAP7_75t_R``
     - 1 of 20 instances
   * - with it
     - ``NAND2x2_ASAP7_75t_R``
     - 0 of 18 instances

First run: the outline and a clock gate without a clock
-------------------------------------------------------

The flow of commit 4b2e4c7 was built in a clean clone at 12 threads (83 min
to GDS, clean detailed route), and ``make signoff`` of commit 4063bb8 on the
same build signed it. Sign-off failed two checks, and CI's floorplan check a
third, on faults of the flow that the new netlist exposed:

- ``flow/floorplan.py`` sized the die from the netlist's own area. The new
  netlist put 14,795.6 µm² on the floorplan against 14,781 µm² at RTL
  freeze, one row over the threshold, so the die became 209.84 by 140.13 µm
  (29,405 µm²) and the bump feed points moved (``signoff/bumps.toml
  differs from this floorplan``). The die's goal is 29,333.0 to
  29,334.5 µm². The script now sizes the outline from the total at freeze
  and stops when a netlist fills less than 50% or more than 53% of the core.
- ``equiv`` found 6 of 11,611 registers with another clock than in
  synthesis: ``u_checkpoint/g_record[41].u_gate/u_icg_clone_7`` had no net
  on its ``CLK`` pin from the tree stage on. ``flow/cts_pre.tcl`` had placed
  it on exactly the point of ``g_record[39]``'s ``u_icg_clone_7`` (66204,
  90585 in database units), each at the centre of its cluster, and
  ``clock_tree_synthesis`` connects only one of two sinks that share a
  point. Replayed on that run's ``3_place.odb``, the clone still had its
  clock after ``cts_pre.tcl``, so the tree builder dropped it. Each clone,
  moved gate and leaf buffer now gets a point that no clock sink holds, and
  ``flow/clock_pins.tcl`` stops the tree stage when a ``CLK`` pin has no
  net. On the first run's ``4_1_cts.odb`` it stops with ``1 CLK pins
  without a net: u_checkpoint/g_record\[41\].u_gate/u_icg_clone_7``, and on
  its ``3_place.odb`` it passes.
- ``slack`` missed setup at SS by 4.8 ps on 6 endpoints, the redirect event
  of the checkpoint unit into ``g_record[22]``'s gate enable. The run was
  redone from the floorplan for the two faults above, so this miss was
  left to the new layout.

Release run
-----------

``make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record`` of
commit 1cfa39a ran on the build of the first run, whose synthesis stamp was
unchanged, from 23:48 to 02:18 UTC (9,011 s, 18 of 19 steps). The flow from
the floorplan took 4,796 s. The outline was 209.74 by 139.86 µm again
(``floorplan: cells 10020 um2 + scan 846 + macros 3929 -> core 207.58 x
137.70 um``), the tree stage reported ``every CLK pin has a net``, and the
tree stage, global route and detailed route gave:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (flow's view)
     - hold
     - other
   * - tree, after repair
     - +11.6 ps
     - +10.9 ps
     - 75,912 cells placed before the tree
   * - global route, after repair
     - +10.4 ps
     - 248 hold buffers
     - 0 overflow, 29.93% used
   * - detailed route
     -
     -
     - 0 violations

Sign-off of the flow's database failed only the electrical check::

   fail slew/func/SS: 21 pins over; worst u_map_table/_30517_/A 0.3338 ns (at most 0.32)
   SIGNOFF FAIL renamer (not signed off): 27 passed; failed: electrical

The closing ECO read 24 pins over in its own view (``eco: routed setup WNS
15.7 ps, hold WNS 1.2 ps, slew 24, capacitance 0``) and ``repair_design``
inserted one buffer on that net, in a session now bound to the cell list.
The first attempt of its route stopped on DRT-1231 at a scan-enable pin
that the edit did not touch::

   eco: DRT-1231 at u_checkpoint/g_record\[54\].fields\[30\]$_DFF_P_/SE, net scan_enable_leaf_173_y added to .../eco/extra_nets.txt

The second attempt, in a new session with that net's wires removed as
well, routed 3 nets again and ended with ``eco: 0 violations after the
detailed route``. The step took 2,107 s and 35.1 GB at its peak. This is the
first run that needed the restart. The ECO's database was then signed::

   PASS  electrical   13 of 13 items passed
   PASS  frozen       7 of 7 items passed
   SIGNOFF PASS renamer_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

with setup +14.6 ps at SS (``u_checkpoint/event_redirect`` to a clock-gate
enable of ``g_record[12]``), hold +1.3 ps at FF (``u_rename_stage/
n_payload[11]`` to the scan input of ``u_alloc_port/head[135]``), worst slew
276.9 ps, 95.15 mW and 12.9 mV of drop. The own checks passed: no excluded
cell from synthesis to the ECO's netlist, SLVT 22.4% of 85,594, insertion
delay 308.2 and 292.5 ps and skew 64.7 and 63.7 ps at the tree stage and
on the final database, 24 chains shifted, 1,538 reset checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run of b535cee)
     - release 1.2
   * - setup at SS
     - +15.1 ps
     - +14.6 ps
   * - hold at FF
     - +6.2 ps
     - +1.3 ps
   * - worst slew at SS
     - 314.7 ps
     - 276.9 ps
   * - SLVT share
     - 23.1%
     - 22.4%
   * - insertion delay and skew, final
     - 291.2 and 75.0 ps
     - 292.5 and 63.7 ps
   * - power and worst drop
     - 95.06 mW, 12.9 mV
     - 95.15 mW, 12.9 mV

The hold margin fell from 6.2 to 1.3 ps. The flow repairs hold with a 12 ps
margin in its own view, which read +12.0 ps after global route, and the
closing ECO does not repair hold inside the block, so this path was left as
it came out of the detailed route. It is listed as open in the README.

``make handoff BUILD=build/run NUM_CORES=4`` wrote and checked the views
from the ECO's database in 11 min 21 s (``check_lef_pins: PASS``, 1,010
pins, and each timing view within 0.01 ps of 3,326 routed arcs).

At commit 42e604d, which holds this run's ``runs/signoff.csv``, the same
clone ran ``signoff run signoff/renamer_eco.toml --release -j 12 --out
build/signoff/release`` from 02:42 to 03:00 UTC::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS renamer_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check has nothing to compare in a clone. In the main checkout,
``signoff run signoff/renamer_eco.toml --only lock`` passed 1 of 1.
