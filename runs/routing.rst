First detailed route
====================

The full run of commit c7e0938 reached global routing with no overflow
(30.9% of the M2 to M7 resources used, 860,469 µm of wire, 83,798 nets) and
with setup and hold met at both corners with their margins. Detailed routing
then stopped in its first pass, after 18 minutes and 20.8 GB::

   Failed to find a path between pin u_queue1/g_bank\[2\].u_bank/u_macro/waddr_in[0] and source aps:
   Failed to find a path between pin u_queue1/g_bank\[2\].u_bank/u_macro/rdata_out[8] and source aps:
   Failed to find a path between pin u_queue1/g_bank\[2\].u_bank/u_macro/rclk and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_queue1/net7189 in worker of routeBox ( 175560 119700 ) ( 179550 123690 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clk_leaf_sram_8_y in worker of routeBox ( 175560 127680 ) ( 179550 131670 ).

Cause
-----

Every failure lies in one channel, between the fourth pair of queue banks
(``u_queue1/g_bank[2]`` and ``[3]``, x 176.6 to 183.1 µm). The two banks of a
pair face each other, so about 300 M4 pins leave through that 6.5 µm channel.
The other three pairs stand over logic, and their channels open both north and
south. The fourth pair stands over the integer checkpoint SRAM, whose top edge
(y 112.41 µm) lay 1.26 µm below the band (y 113.67 µm), so the channel was
closed to the south and every route had to leave northward into the 8.1 µm
strip under the north edge. Global routing's coarse grid did not see the
blocked pin access.

First fix
---------

The floorplan was given 8.1 µm between the queue band and the checkpoint
column (``BAND_GAP`` in ``flow/floorplan.py``, 1.08 µm before), so that the
fourth pair's channel opens to the south as the others do. In the same run
the SRAM leaf buffers became ``BUFx12f`` (Runs, Clock tree).

Detailed routing of that run (commit 5b597ff, global route with no overflow)
stopped in the same place, on the same bank's pins, and again with the
router's seed changed (``OR_SEED`` 7, ``OR_K`` 0.5)::

   Failed to find a path between pin u_queue1/g_bank\[2\].u_bank/u_macro/rdata_out[6] and source aps:
   ( 308 618 5 ) (Idx) / ( 175560 114384 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net bank1_data\[98\] in worker of routeBox ( 175560 111720 ) ( 179550 115710 ).

So the closed channel was not the cause. The source access point of each
failing net lies at the left edge of its routing worker (x 175.56 µm), on an
upper layer over the bank and 1 µm inside its pin edge: global routing had brought
these nets in from over the bank. The bank's pins are 24 nm squares on M4,
96 nm apart on its east edge, and the bank's own M5 straps (x 174.97 to
175.41 µm) lie between that access point and the pins, so there is no way
down to M4 inside the worker.

Second fix
----------

A hook before global routing put M5 and M6 obstructions over every queue
bank, so that global routing would reach each pin from its channel and cross
the band on M7 only. It was taken out of the flow again after the run below.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - detailed route
   * - c7e0938
     - none
     - stopped in the first pass, 4 unroutable nets at ``u_queue1/g_bank[2]``
   * - 5b597ff
     - 8.1 µm between band and checkpoints
     - stopped in the first pass at the same bank, with either router seed
   * - 766dce8
     - M5 and M6 obstructions over the queue banks
     - stopped in the first pass at the same bank and the same three workers

The third attempt, on the same placed and clock-tree database with the
obstructions read before global routing (no overflow, 845,199 µm of wire),
stopped as the others did::

   [ERROR DRT-0255] Maze Route cannot find path of net u_queue1/bank_uop\[62\] in worker of routeBox ( 175560 119700 ) ( 179550 123690 ).
   [ERROR DRT-0255] Maze Route cannot find path of net bank1_data\[92\] in worker of routeBox ( 175560 111720 ) ( 179550 115710 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clk_leaf_sram_8_y in worker of routeBox ( 175560 127680 ) ( 179550 131670 ).

Cause
-----

The failing worker was dumped (``detailed_route_debug -dump_dr``) and run
alone (``detailed_route_run_worker``). It failed within seconds, as in the
full run, and again with the guides not followed (``-follow_guide 0``), so the
worker's graph held no path at all. The maze written by ``-output_maze``
shows why. The only access point of ``rclk`` lies at (176.628, 129.234) µm on
M4, and its only edge is a via up to M5 at an x that is on no M5 track, from
which no M5 edge leaves.

The bank pins are 24 nm squares at a pitch of 96 nm. With the band at
y 113.67 µm every pin centre lay 6 nm off its M4 track, which pin access
reported for every bank pin::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_queue1/g_bank\[2\].u_bank/u_macro/rdata_out[0]

Pin access then put each access point at the pin centre, off the M4 track,
where the router can leave it only by a via. Whether that via meets a track
above depends on where the bank lies, and why the other seven banks found a
way out was not worked out. Moving the fourth pair 36 nm west, onto the same
M3 and M5 track offsets as the third pair, did not change the failure.

Fix
---

``flow/floorplan.py`` now puts the band on a 2.16 µm grid, the common pitch of
the rows (from the core origin) and the M4 tracks (from the die origin), so
that an M4 track passes through the centre of every bank pin. The band moved
from y 113.67 to 112.32 µm.

The fix was tried first on the global-route database of the run of 5b597ff,
with every bank moved 6 nm down and global routing run again (no overflow,
30.4% of M2 to M7 used). Pin access gave no DRT-0419 warning for a bank pin,
and the first pass of detailed routing went past the point where the earlier
attempts stopped (18,726 violations at 60% of the first pass, no DRT-0255).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - detailed route
   * - 5b597ff, fourth pair 36 nm west
     - M3 and M5 offsets as the third pair
     - stopped in the first pass at the same bank
   * - 5b597ff, every bank 6 nm down
     - M4 tracks through the pin centres
     - first pass completed (65,273 violations in 29 min); stopped there to free the cores for the full run

Full run with the fix
---------------------

The full run of commit 159332e (``BUILD=build/run3``, 12 threads) rebuilt
every stage from synthesis with the band at y 112.32 µm. Pin access warned of
no bank pin, global routing ended with no overflow (29.9% of the M2 to M7
resources used, worst setup slack +13.6 ps), and detailed routing passed the
bank that had stopped the three earlier attempts.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time (min)
   * - first
     - 66,737
     - 28
   * - second
     - 29,659
     - 41
   * - third
     - 28,581
     - 39
   * - fourth
     - 17,520
     - 24
   * - fifth
     - 16,987
     - 8
   * - sixth and seventh
     - 16,907 each
     - 6 and 5

The run was stopped in its eighth pass, since the count no longer fell. The
router's report after the fifth pass (``5_route_drc.rpt-5.rpt``) puts every
one of its 16,663 violations between x 160 and 170 µm, from y 0 to 110 µm,
which is the west edge of the two checkpoint SRAMs, where their pins are.
Most are end-of-line keep-out, shorts and cut spacing on M5, V5, M6 and V4::

   violation type: Metal Spacing
   	srcs: net:restore_fp_row\[91\] inst:u_checkpoint/u_fp_rows/u_macro
   	bbox = (164.5310, 14.0640) - (164.5920, 14.0880) on Layer M4

The ``fakeram7_64x256`` pins are 24 nm tall at a pitch of 48 nm, one on every
M4 track when the macro's lower edge lies on a multiple of 48 nm. Both SRAMs
had been placed on the row grid alone (y 57.24 and 9.72 µm), 24 nm off that,
so that every pin lay half a track off and its access wires crowded its
neighbours'. Global routing had warned of it::

   [WARNING DRT-0418] Term u_checkpoint/u_fp_rows/u_macro/rd_out[0] has no pins on routing grid

Commit 2562ab4 puts the checkpoint SRAMs on the same 2.16 µm grid as the
band (y 56.16 and 8.64 µm). The run of that commit had not reached detailed
routing when this record was written.

The move was tried first on the global-route database of 159332e, with both
SRAMs 24 nm lower and global routing run again (no overflow, 30.0% of the M2
to M7 resources used, 8 threads beside the full run). Global routing gave no
DRT-0418 warning, and the first pass of detailed routing ended with 46,670
violations, against 66,737 on the same database without the move. The second
pass ended with 11,994, against 29,659. The router's report after it
(``-drc_report_iter_step 1``) has 67 violations at the checkpoint SRAM pin
edge, against 16,663 after the fifth pass without the move. The rest lie over
the logic in the middle of the core, mostly M2 end-of-line keep-out (6,431 of
the whole), as in any first passes on ASAP7. The trial was ended there with
the session.

The run of 2562ab4 (``BUILD=build/run4``, 12 threads) reached global route
with no overflow (29.8% of the M2 to M7 resources used) and a worst setup
slack of +16.0 ps, and with no DRT-0418 or DRT-0419 warning in that stage's
log. Detailed routing was then run from that saved database
(``make final BUILD=build/run4 NUM_CORES=12``). It ended clean after eight
passes in 2 h 9 min, with a peak of 31 GB::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 678369 um.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations, run of 159332e
     - 66,737
     - 29,659
     - 28,581
     - 17,520
     - 16,987
     - 16,907
     - 16,907
     - stopped
   * - violations, run of 2562ab4
     - 48,170
     - 12,719
     - 11,877
     - 764
     - 83
     - 17
     - 17
     - 0
   * - minutes, run of 2562ab4
     - 29
     - 32
     - 28
     - 17
     - 5
     - 5
     - 2
     - 10

With both macro types on the track grid, the passes that the run of 159332e
spent at the SRAM pin edge were no longer needed, and the router's own
antenna check found no net over the rule.

Full run of bc73c96
-------------------

The run of commit bc73c96 (``BUILD=build/run6``, 12 threads) rebuilt every
stage from synthesis with the reworked grid (mesh pitch 7.142 µm, M7 straps
every 10 µm, queue-bank grids down to M8), clock clusters of 12 on ``ICGx5``
gates, split scan-enable leaves and buffered scan outputs. ``make
global-route`` took 59 min from the floorplan (synthesis had run on an
earlier start of the same run). Global routing ended with no overflow, 30.4%
of the M2 to M7 resources used (29.8% on 2562ab4), 842,365 µm of wire, and
a worst setup slack of +13.8 ps after its repair.

``make final`` routed in 2 h 20 min at a peak of 33.4 GB and ended clean
after twelve passes. Violations after each pass::

   48,961 / 13,511 / 12,186 / 825 / 75 / 19 / 9 / 9 / 1 / 1 / 1 / 0

The last violation to go was one M2 short between two nets of ``u_align``
at (136.6, 99.5) µm, which three passes left in place. The router's antenna
check found no net. The final report gives a worst setup slack of +19.8 ps
and TNS 0 at SS with the extracted wires.

``make signoff BUILD=build/run6 NUM_CORES=12 SIGNOFF_ARGS=--record`` then
ran in 32.9 min. The sign-off command's line::

   SIGNOFF FAIL renamer (not signed off): 25 passed; failed: ir; open: clocks, electrical

The ir check's items passed (4.07 mV on VDD, 12.9 mV on VSS); it failed on
the pending list's row for the drop, which the check asks to remove when
nothing fails under it. With the row removed, ``signoff run
signoff/renamer.toml --only ir,clocks,electrical`` on the same final
database gave ``PASS ir``, ``OPEN clocks`` and ``OPEN electrical``.

Timing and electrical ECO on the routed database
------------------------------------------------

The first whole sign-off run on the final database of 2562ab4 met setup
(+26.3 ps) and hold (+4.0 ps) but failed the slew limit at 125 pins at SS,
all but eleven of them on the SE pins of the checkpoint clock gates, and
found 17 scan outputs driven straight by a scan flop::

   fail slew/func/SS: 125 pins over; worst u_checkpoint/g_record[24].u_gate/u_icg/SE 0.4598 ns (at most 0.32)
   fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_out[16], scan_out[17], ...

Each of those SE pins hangs on a scan-enable leaf (``BUFx4f``) that drives 60
to 64 pins over about 70 by 30 µm. The 17 ports are chain ends that the
stitch connected after the flow had buffered its ports.

``flow/eco.tcl`` (``make eco``) extracts the routed database, times it in
both corners, and finds the same 125 pins in 11 nets. It then buffers the 17
ports at their flops, splits each net over the limit with more than 16 loads
in two by x behind two new ``BUFx4f`` at their loads' centres, buffers the
others at theirs, and repairs hold to a 10 ps margin (146 buffers). Only the
new cells are legalised, and the 405 nets on new or moved cells lose their
wires before global and detailed routing. Its first detailed-routing pass
stopped making progress when a pin of an untouched scan flop lost its access
point, and the violation count then stood at every net::

   [ERROR DRT-1231] Pin u_checkpoint/g_record\[38\].fields\[28\]$_DFF_P_/SE does not have access point
       Completing 30% with 1669496 violations.

The run was stopped after 11 min at 37 GB. The ECO therefore writes a
database of its own (``5_4_eco.odb``), and the main flow and the sign-off
run go on from the clean route of ``5_route.odb``.

A second attempt also took the wires off the nets of the 2,084 cells within
a micron of the 213 new, resized or moved ones (4,436 nets in all). The same
pin lost its access point at the same point of the first pass (1,425,151
violations at 30%), so wires left in place are not the cause. The ECO now
writes its legalised database and the list of changed cells before routing.
In that database no new, resized or moved cell lies within 2 µm of the flop,
and each of its pins keeps the access point stored by the first detailed
route. The only signal pins without one are the 426 of the 213 new cells,
which the router computes itself. The flop's SE pin lies on a scan-enable
leaf (``scan_enable_leaf_352_y``) whose wires were taken off because a new
buffer joined it. Why the router then finds no access point there is not
known yet.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - first pass at 20%
     - first pass at 30%
     - stopped after
   * - 1, changed cells only
     - 405
     - 0 violations
     - 1,669,496, DRT-1231
     - 11 min of routing
   * - 2, with the cells beside them
     - 4,436
     - 0 violations
     - 1,425,151, DRT-1231
     - 9 min of routing

Slew repair after the tree stage: run of 61335d3
-------------------------------------------------

On the final database of bc73c96, 11 of the 13 nets over the 320 ps slew
limit at SS were enable nets of checkpoint record gates and free-list row
gates. Each is driven by a small cell (``AND3x1`` or ``AO21x1``, RVT) that
the flow had sized for one ``ICG`` at placement. The tree stage then cloned
the gates, so that each net reaches the ``ENA`` pins of five or six clones
over their clusters, and no repair followed. The other two were
``u_alloc_port`` nets of high fanout (a ``BUFx10`` driving 125 pins and a
``BUFx5`` driving 64), where the wire sets the slew (353.2 ps at FF at
``_5034_/A`` with 21 ps at the driver's output). The global-route estimate
also read low against the extracted wires:

.. list-table::
   :header-rows: 1

   * - pin (SS)
     - global-route estimate (ps)
     - extracted (ps)
   * - ``u_checkpoint/g_record[40].u_gate/u_icg/ENA``
     - 310.8
     - 379.2
   * - ``u_fp_list/_15723_/Y``
     - 315.1
     - 354.6
   * - ``u_alloc_port/_5034_/A``
     - 269.5
     - 330.5

``flow/cts_post.tcl`` now repairs slew and capacitance
(``repair_design_helper``) after the clones are placed and before the
setup and hold repair. Placement and global route repair slew with a
margin of 25% (``SLEW_MARGIN`` in ``flow/stages/place.mk``), that is to
240 ps, since the extracted slew came out up to 22% above the estimate.

The run of 61335d3 (``make signoff BUILD=build/run8 NUM_CORES=12``) found
and repaired, by stage::

   3_4_place_resized  [INFO RSZ-0034] Found 11 slew violations.
                      [INFO RSZ-0038] Inserted 18 buffers in 10 nets.
   4_1_cts            [INFO RSZ-0034] Found 91 slew violations.
                      [INFO RSZ-0038] Inserted 266 buffers in 77 nets.
   5_1_grt            [INFO RSZ-0034] Found 10 slew violations.
                      [INFO RSZ-0038] Inserted 13 buffers in 10 nets.

Global routing ended with no overflow, 30.57% of the M2 to M7 resources
used and 846,571 µm of wire, and 123 hold buffers were added there. A
scratch timing session on the saved global-route database
(``estimate_parasitics -global_routing``, both corners) found no pin over
320 ps. The highest slews were 281.1 ps at SS on four ``SE`` pins of one
map-table scan-enable leaf, and 57 pins in all were over 240 ps, every one
an ``SE`` pin but ``u_apb_reset/_4_/A`` (254.8 ps). The scan-enable leaves
are ``dont_touch``, so the flow's repair leaves them as built.

``make final`` then routed clean after eight passes in 2 h 12 min at a
peak of 33.8 GB. Violations after each pass::

   50,247 / 13,555 / 12,234 / 748 / 47 / 4 / 4 / 0

The router's antenna check found no net, and the wire came to 689,340 µm.
The final report gives a worst setup slack of +25.9 ps and TNS 0 at SS
with the extracted wires. The whole ``make signoff BUILD=build/run8
NUM_CORES=12 SIGNOFF_ARGS=--record`` took 4 h 2 min from synthesis, and
the sign-off command's line read::

   SIGNOFF FAIL renamer (not signed off): 26 passed; failed: clocks; open: electrical

``clocks`` failed only on its pending row, since the clock slew now passes
(runs/clock_tree.rst). Of the electrical items, only the slew at SS missed,
at the four map-table ``SE`` pins that the global-route estimate had put
highest::

   fail slew/func/SS: 4 pins over; worst u_map_table/g_entry[17].tag[2]$_SDFF_PP0_/SE 0.3409 ns (at most 0.32), u_map_table/g_entry[18].tag[0]$_SDFF_PP0_/SE 0.3408 ns (at most 0.32)

The slews at TT and FF were 294.7 and 276.5 ps at the same pin, and no pin
was over the capacitance limit (worst 20.92 of 23.04 fF at FF on
``u_arbiter/_4300_/Y``).

.. list-table::
   :header-rows: 1

   * - run
     - pins over 320 ps at SS
     - worst slew at SS
     - nets
   * - bc73c96
     - 125
     - 379.2 ps at checkpoint gate ``ENA`` pins
     - 13
   * - 61335d3
     - 4
     - 340.9 ps at map-table ``SE`` pins
     - 1

Misplaced scan-enable loads
---------------------------

The four pins hang on ``scan_enable_leaf_219``, a ``BUFx4f`` at
(30, 71) µm. Its other 20 loads are checkpoint record flops at x = 2 to
5 µm, but these four map-table flops lie at x = 160 µm, so the leaf drives
130 µm of wire (42.1 fF of its 61.3 fF). ``flow/scan_enable.tcl`` groups the
loads by their position after the first global placement, which is run
without the pins, and global placement then moved these flops across the
block. Building or regrouping the leaves once the placement is final would
remove the cause, but needs a full run.

For the routed database, ``flow/eco_swap.tcl`` runs at the start of the
final report stage. It extracts the routed wires, finds every net over the
slew or capacitance limit, and moves the driver of each to its SLVT twin,
which has the same footprint and pins, so no wire changes. On the fill
database of the run of 61335d3 (a scratch session that sourced the two
hook scripts)::

   eco_swap: 4 slew and 0 capacitance misses on 1 nets
   eco_swap: scan_enable_leaf_219 on scan_enable_leaf_219_y, BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL
   eco_swap: 1 drivers swapped, 0 slew and 0 capacitance misses left

With the same extraction as the sign-off command's (340.94 ps before), the
worst pin then reads 319.27 ps at SS, 0.7 ps inside the limit. Swapping the
trunk buffer ahead of the leaf as well changed it by 0.05 ps, because the
wire sets the slew.

The first form of the step (commit 0bd75d5) extracted in the final stage's
own session. In the sign-off run on its final database, electrical passed
(13 of 13 items), but the GDS no longer matched the database::

   fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 15.777 um, ...
   fail rule/V1.M2.EN.2: 17537 of 'enclosure of V1 by M2 on one side : 5nm' ...

The stream-out had also warned of M2 paths joined for short-edged segments.
The final stage writes its DEF, from which the GDS is made, after the hook,
so the extraction had changed the wires that the DEF holds. That run was
stopped, and the step now writes the database and extracts it in a separate
``openroad`` process, then reads the SPEF back into the stage's session
(commit 8a513e2). With it, the stream-out gave no such warning, and the GDS
came to 149.7 MB again (137.7 MB with the extraction in the session).

``make signoff BUILD=build/run8 NUM_CORES=12 SIGNOFF_ARGS=--record`` on
commit 8a513e2 then redid the final stage with the ECO (17 min) and ran the
sign-off command and the project's own checks (52.7 min in all)::

   eco_swap: 4 slew and 0 capacitance misses on 1 nets
   eco_swap: scan_enable_leaf_219 on scan_enable_leaf_219_y, BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL
   eco_swap: 1 drivers swapped, 0 slew and 0 capacitance misses left
   slew/func/SS: 0 pins over; worst u_map_table/g_entry[17].tag[2]$_SDFF_PP0_/SE 0.3193 ns (at most 0.32)
   SIGNOFF PASS renamer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   15 passed, 0 failed

The worst pin is 0.7 ps inside the limit, so the cause in
``flow/scan_enable.tcl`` stays listed in the README's known weaknesses.

Nets of many loads at global route: run of 37c98b5
---------------------------------------------------

A rebuild of commit 985618c from synthesis in an empty build
(``make build/renamer/final.gds BUILD=build/run NUM_CORES=12``, 2026-12-25,
13:59 to 15:35 UTC) gave the flow database of release 1.3 again, and
``signoff run signoff/renamer.toml -j 3 --only electrical`` on it failed
six items, the slew at SS, TT and FF in both modes::

   fail slew/func/SS: 21 pins over; worst u_map_table/_30517_/A 0.3338 ns (at most 0.32), u_map_table/_30537_/A 0.3337 ns (at most 0.32)
   fail slew/func/TT: 20 pins over; worst u_map_table/_30517_/A 0.3314 ns (at most 0.32), u_map_table/_30537_/A 0.3314 ns (at most 0.32)
   fail slew/func/FF: 24 pins over; worst u_map_table/_30517_/A 0.347 ns (at most 0.32), u_map_table/_30537_/A 0.347 ns (at most 0.32)

and the same three in the shift mode. Every pin is a load of one net,
``u_map_table/net7863``: a ``BUFx10_ASAP7_75t_L`` at (144, 28) µm driving
106 inputs (mostly ``OR3x1_ASAP7_75t_SL``) spread over x = 144 to 157 µm
and y = 11 to 30 µm, with the pins over the limit in the cluster at the
far south end. Scratch sessions with the flow's libraries and SDC read the
net on the global-route database (``estimate_parasitics -global_routing``)
and on the final database with the flow's own SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - global-route estimate
     - routed and extracted
   * - wire capacitance
     - 23.9 fF
     - 25.8 fF
   * - slew at the driver's output, SS and FF
     - 123.3 and 56.6 ps
     - 118.5 and 28.6 ps
   * - slew at ``_30517_/A``, SS and FF
     - 232.2 and 227.5 ps
     - 333.8 and 347.0 ps

The wire capacitance and the driver's slew came out as estimated, but the
rise from the driver to the far loads doubled (109 to 215 ps at SS): the
resistance of the routed tree to that cluster is about twice the estimate's.
The stage's repair asks for 240 ps (``SLEW_MARGIN`` 25), so the estimate of
232.2 ps left the net alone. Both views were dumped for every pin above
150 ps (``report_check_types -max_slew`` under a 150 ps limit, the worst of
SS and FF). Of the 32,382 pins above it in both, the routed slew was 0.80
to 1.53 times the estimate; 9,060 more were above it only in the routed
view, and their ratio was not read. Only this net came within 43 ps of the
limit (next, 276.6 ps at ``u_map_table/place8813/A``, a net of 10 loads).
Of the 72 nets of 64 loads or more in both dumps, this one read up to 1.50
times its estimate, the next ``u_queue1/net9346`` (110 loads) 1.37.

Two repairs of the global-route database of that run were tried in scratch
sessions (``repair_design -slew_margin 35``, incremental global route and
detailed placement), with the stage's view after each:

.. list-table::
   :header-rows: 1

   * - nets repaired
     - cells added
     - setup
     - hold
     - pins over 208 ps left
   * - none (the stage's database)
     - 0
     - +10.37 ps
     - +11.88 ps
     - 1,347
   * - every net
     - 159
     - +10.62 ps
     - -12.53 ps
     - 58
   * - nets of 16 loads or more
     - 47
     - +10.37 ps
     - +7.36 ps
     - 500
   * - nets of 64 loads or more
     - 11
     - +10.37 ps
     - +11.88 ps
     - 980

A margin of 35% (208 ps) holds the largest ratio seen, 1.53, under the
limit. On every net it costs hold at this stage, where the stage's own
timing repair has already run, so ``flow/grt_slew.tcl`` now repairs the
nets of 64 loads or more to that margin at the end of the global-route
stage (``POST_GLOBAL_ROUTE_TCL``), and the stage's own repair at 25% stands
for the rest (commit 37c98b5).

``make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record`` of
commit 37c98b5 then ran on the same build from 15:46 to 18:25 UTC. The
stages up to the tree kept their stamps, and the global-route stage
printed::

   grt_slew: 80 nets of 64 loads or more, slew margin 35%
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
   grt_slew: 11 cells added
   worst slack max 10.37
   worst slack min 11.88

Global route used 29.93% of the M2 to M7 resources with no overflow, and
the detailed route ended with 0 violations (49,223, 12,744, 10,989, 699, 48, 6, 6 and 0
after its passes). The flow to GDS took 74.7 min. A scratch session on the
final database with the flow's own SPEF read no pin over the limit, the
worst 270.6 ps at ``u_map_table/_20010_/A1``. The sign-off of the flow's
database passed ``electrical`` and failed on hold alone::

   PASS  electrical   13 of 13 items passed, 239 s
   FAIL  slack        40 of 42 items passed, 252 s
           fail hold/func/FF: -0.001602 ns (at least 0), u_rename_stage/n_payload[11]$_DFF_P_/QN to u_alloc_port/head[135]$_SDFF_PP0_/SI; 2 of 25614 endpoints miss, by 0.001903 ns in all
   SIGNOFF FAIL renamer (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

(and the same hold item in the shift mode). Setup on the flow's database
read +8.83 ps at SS, on the path that read +15.7 ps on 1.3's. The closing
ECO read ``eco: routed setup WNS 8.8 ps, hold WNS -1.6 ps, slew 0,
capacitance 0``, inserted 73 ``BUFx2_ASAP7_75t_R`` hold buffers, and
stopped its route on DRT-1231 twice, at the ``SE`` pins
``u_checkpoint/g_record[18].fields[6]`` (net ``scan_enable_leaf_218_y``)
and ``g_record[63].fields[0]`` (``scan_enable_leaf_320_y``); the third
attempt routed clean. Sign-off of the ECO's database::

   SIGNOFF PASS renamer_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

with 73 cells added, none removed, resized or moved, 178 nets routed
again, setup +8.08 ps at SS, hold +8.98 ps at FF (+30.9 at SS, +16.8 at
TT), worst slew 270.6 ps, 95.16 mW and 12.9 mV of drop. The own checks
passed: SLVT 22.3% of 85,677, insertion delay 295.9 ps and skew 67.1 ps on
the final database, 24 chains shifted, 1,538 reset checks, no excluded cell.

The flow database's hold miss is listed in ``signoff/pending``. With those
rows, ``signoff run signoff/renamer.toml -j 6 --out
build/signoff/renamer_open`` on the same database (18:04 to 18:29 UTC)
read::

   SIGNOFF OPEN renamer (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels
