Static drop on the floorplan
============================

The static IR drop was estimated on the floorplan database of the full run of
commit 5b597ff, before placement, as the specification asks (section Power
grid and IR drop). The run used ``make ir-floorplan`` at commit ba4184b with
``FLOORPLAN_ODB`` set to a copy of that run's ``2_floorplan.odb`` (same
checksum). ``scripts/ir_floorplan.tcl`` feeds each rail at the points of
``signoff/bumps.toml``, which are those written by ``flow/floorplan.py`` for
this floorplan (60 on VDD, 50 on VSS, every one on an M9 strap of its own net),
and solves each rail with OpenROAD's PDNSim at 0.7 V. It took 1 min 56 s on
2 threads and about 1.1 GB.

Each queue bank draws 2.0 mW and each checkpoint SRAM 4.5 mW, the figures of
the specification's limits. The logic draws 0.40 W/mm² over the 22,123 µm² of
rows, 8.85 mW. The standard cells have no location before placement, so each
row's power is put on its 3,148 tap cells (those at the row ends included),
each taking the stretch of row nearer to it than to its neighbours. The 411
tie cells stand stacked off the rows until placement and are left off the
grid. The total is 33.85 mW, 48.4 mA on each rail, and the solver's total
power agrees with it.

The solver's report for the two rails::

   Net              : VDD
   Total power      : 3.39e-02 W
   Worstcase voltage: 6.90e-01 V
   Average IR drop  : 1.32e-03 V
   Worstcase IR drop: 9.62e-03 V
   Percentage drop  : 1.37 %

   Net              : VSS
   Total power      : 3.39e-02 W
   Worstcase voltage: 1.26e-02 V
   Average IR drop  : 2.12e-03 V
   Worstcase IR drop: 1.26e-02 V
   Percentage drop  : 1.80 %

The worst instance node of each group, from the node voltages that the solver
wrote:

.. list-table::
   :header-rows: 1

   * - rail
     - queue banks (mV)
     - checkpoint SRAMs (mV)
     - rows (mV)
     - limit (mV)
   * - VDD
     - 9.62, ``u_queue1/g_bank[3]`` at (186.2, 122.2) µm
     - 4.09, ``u_checkpoint/u_int_rows`` at (181.2, 82.1) µm
     - 4.53, at (18.4, 120.7) µm
     - 21
   * - VSS
     - 12.63, ``u_queue1/g_bank[2]`` at (173.6, 121.4) µm
     - 4.46, ``u_checkpoint/u_fp_rows`` at (181.2, 34.2) µm
     - 6.72, at (141.3, 125.8) µm
     - 21

Both rails meet 21 mV. The worst node of each rail lies at the queue banks in
the band, and the checkpoint column stays below 4.5 mV on both rails, so the
M8 and M9 straps are left as they are. VSS is worse because the band sits under a VDD
bump row, 25 µm from the nearest VSS bump row, with none to the north. The
solve is linear in current, so VSS reaches 21 mV at about 1.66 times this
power, 56 mW. The SRAM powers are the specification's figures, not
characterized values, and the macro Liberty has a typical view only, so the
figures are estimates. The macro Liberty is not read at all, because PDNSim
adds each cell's Liberty power to the figure set for it.

Cause and fix of a first result
-------------------------------

The first run gave 7.65 mV on VDD and 8.11 mV on VSS, and a feed point in one
corner changed these by less than 0.1 mV. With no Liberty read, the command
units are unset, and ``set_layer_rc`` read 8.4e-3 and 8.9e-3 as ohm per metre,
which left M8 and M9 at about 3e-10 ohm per square. The script now sets
kohm and µm first, the units under which the flow's grid script sets these
values, and fails unless M8 and M9 then read 0.336 and 0.356 ohm per square,
as the floorplan database already holds them.

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9 (ohm per square)
     - VDD (mV)
     - VSS (mV)
   * - units unset
     - about 3e-10
     - 7.65
     - 8.11
   * - kohm and µm
     - 0.336 and 0.356
     - 9.62
     - 12.6

Band on the 2.16 µm grid
------------------------

Commit 159332e moved the queue band 1.35 µm down (Runs, First detailed
route), which moves the bump row and its feed points with it. The same script
on that floorplan (``make ir-floorplan BUILD=build/run3``, 2 min 10 s) gives
9.38 mV on VDD and 12.5 mV on VSS, again worst at ``u_queue1/g_bank[3]`` and
``u_queue1/g_bank[2]``::

   ir_floorplan: VDD worst drop 9.38 mV (limit 21.0 mV), current 48.4 mA
   ir_floorplan: VSS worst drop 12.5 mV (limit 21.0 mV), current 48.4 mA
   ir_floorplan: both rails within 21.0 mV

Commit 2562ab4 moved the checkpoint SRAMs 1.08 µm down and left the bumps as
they were. The script on that floorplan, run directly on its database
(``build/run4``), gives 9.38 mV on VDD and 12.4 mV on VSS, with the checkpoint
SRAMs at 4.30 and 4.68 mV.

Failing case
------------

``make ir-floorplan-case`` feeds the script three bad bump lists from
``tests/cases`` on the same database, and each fails for its own reason. An
empty list stops at "lists no source for VDD". VDD pads moved half a mesh
pitch onto the VSS straps stop at "9 of 9 VDD sources are off the M9
straps". One feed point per rail at the south-west corner solves to 153 mV on
VDD and 185 mV on VSS, worst at the north-east end of the band, and fails the
limit.

Sign-off drop on the routed database
------------------------------------

The whole sign-off run on the final database of 2562ab4 before its timing
ECO (``signoff run signoff/renamer.toml -j 6``, 47 min) solved both rails at
the same feed points, with the powers of its own analysis at the workload
(92.8 mW in all) and the extraction rules' layer resistances (0.401 ohm per
square on M8 and M9). Both rails fail the 3% limit::

   fail drop/VDD: 4.9857 % (at most 3), 34.9 mV at u_queue1/g_bank[3].u_bank/u_macro (186.154, 120.864)
   fail drop/VSS: 6.5723 % (at most 3), 46 mV at u_queue1/g_bank[1].u_bank/u_macro (136.15, 120.096)

The worst node of each 21 by 20 µm tile, in mV, from the node voltages that
the check wrote (north at the top, west at the left; empty tiles under the
checkpoint SRAMs read 0.0)::

   VDD                                                VSS
   15.6 32.6 13.7 20.7 33.6 33.7 22.6 15.7 34.9 11.7   19.7 45.1 24.3 45.3 34.8 34.2 46.0 25.0 45.8 21.4
   15.3 13.5 13.5 13.1 12.0 14.3 15.4 14.2 14.2 11.4   19.4 21.7 23.0 24.8 23.6 23.0 26.0 23.7 22.6 18.2
    6.2  7.2  8.5  8.3  8.3  9.1  9.4  9.0  0.0  0.0    7.8  9.6 10.0 10.8 10.1 11.8 12.3 11.2  0.0  0.0
    3.9  4.2  4.9  4.9  5.9  6.5  5.9  6.5 10.3  0.0    4.9  5.6  6.3  6.4  6.3  8.3  8.2  7.9 11.4  0.0
    2.5  2.8  3.1  3.3  4.4  4.7  4.9  7.2  0.0  0.0    2.7  3.8  4.3  4.4  5.0  6.2  5.8  8.0  0.0  0.0
    2.2  2.5  2.9  3.6  5.3  5.6  5.2  5.0  8.4  0.0    3.4  5.1  5.2  6.2  7.4  8.2  8.5  8.6 10.7  0.0
    2.4  3.0  3.9  5.3  6.6  6.9  6.8  5.0  4.1  4.5    4.8  5.3  6.4  7.6  8.8  9.6  9.6  8.8  8.1  7.9

The drop is high only in the north band, and highest at the queue banks
themselves, although the band lies under the third bump row. The rest of the
core stays under 15 mV on both rails.

The floorplan estimate was 2.7 to 3.7 times too low. The logic draws
67.8 mW at the workload (92.8 mW less the 25 mW of the SRAMs), 3.1 W/mm² of
rows, where the estimate assumed 0.40 W/mm². In the band the bank pins are
M4 bars joined by 0.12 µm M5 straps at a 2 µm pitch, and the logic beside the
banks is the densest of the core.

The floorplan script was then run again on the floorplan database of
2562ab4 with its logic density raised to the measured 3.1 W/mm² (68.6 mW of
logic, 93.6 mW in all)::

   ir_floorplan: VDD worst drop 12 mV (limit 21.0 mV), current 133.7 mA
   ir_floorplan: VSS worst drop 17 mV (limit 21.0 mV), current 133.7 mA

At the right total power it still reads 2.7 to 2.9 times below the sign-off
check. Its layer resistances are the technology's, as in the check (M8 and
M9 a little higher), so the rest of the gap lies in where the power is drawn
and fed: the script spreads the logic power evenly over the rows' tap cells
and feeds each bump point over 4 µm of strap, where the check draws each
cell's own power at its placed pins and feeds 1.6 µm squares. The script is
therefore no longer fit to judge a new grid, and the next one will be judged
on a placed database.

Fix, not yet made: a denser grid over the band (M5 and M6 straps over the
banks at a closer pitch, and M7 to M9 straps between the bump rows). This
needs a new floorplan and a full run. The row stays in ``signoff/pending``.

Grid rework, judged on the routed database of 2562ab4
-----------------------------------------------------

Where the drop lies. The sign-off check's own script and node voltages for
the run of 2562ab4 (``build/signoff/renamer/ir``) show three things:

* The SRAMs draw 70.4 mW of the 92.8 mW: each draws its Liberty power at the
  workload (5.04 mW for a queue bank, 2.56 mW for a checkpoint SRAM) plus
  the limits' ``macro_mw``, which the check adds on top (``signoff help
  layout``, section ir). Each queue bank draws 7.04 mW, about 10 mA, on
  6.08 x 16.8 µm; the eight banks draw about 80 mA in the north band. The
  logic draws 22.4 mW, 1.0 W/mm² of rows, and not 3.1 W/mm² as the record
  above assumed; ``scripts/ir_floorplan.tcl`` now takes both figures.
* Over a bank, the old grid had only its M5 straps (0.12 µm every 2 µm). A
  6 µm wide bank had the M7 strap of one net only above it (M7 every 20 µm
  per net), so the other net's 10 mA crossed up to 10 µm of 0.288 µm M6
  straps. The VSS node of the worst bank read 46.0 mV, the cells beside it
  about 24 mV.
* The VSS bumps lie 25 µm south of the band (the band is under a VDD bump
  row, as the plan puts it), and on a 10 µm mesh each 16 µm pad touched one
  strap of its net, so the band's VSS current reached a pad through that one
  strap and the M8 straps beside it. The rows away from the band stay under
  10 mV.

Scratch solves. Grid variants were judged on the routed ``6_final.odb`` of
2562ab4: the supply wires and pins taken off, the variant's ``pdn.tcl`` run
through pdngen, then OpenROAD's ``analyze_power_grid`` with the check's
per-instance powers, its layer resistances (0.401 ohm per square on M7 to
M9) and 1.6 µm source boxes at the feed points. With the flow's own grid this
set-up gives 46.0 mV on VSS and 34.9 mV on VDD, the check's figures. The
scratch script is not a project file and judges nothing: the sign-off check
judges the routed database of the next run. Worst drop on VSS (VDD where
run):

.. list-table::
   :header-rows: 1

   * - grid
     - VSS (mV)
     - VDD (mV)
   * - the flow's grid of 2562ab4
     - 46.0
     - 34.9
   * - queue banks with their own M5 (1.0 µm pitch), M6 (1.536 µm) and M7 (2.048 µm) straps down to M8
     - 26.8
     - 13.4
   * - and M8/M9 straps 1.8 µm wide
     - 25.7
     - 11.6
   * - and M7 straps every 10 µm per net instead of 20 µm
     - 24.0
     -
   * - M8/M9 2.0 µm, M7 every 20 µm
     - 23.6
     -
   * - M8/M9 2.0 µm, M7 every 10 µm
     - 22.1
     -
   * - the same, feed points every 1.6 µm along each pad instead of 4 µm
     - 22.1
     -
   * - and bank M5 straps at 0.64 µm pitch
     - 21.2
     -
   * - mesh pitch 7.142 µm (a seventh of the bump pitch), straps 1.98 µm, feed on the bump's own strap only
     - 16.9
     -
   * - the same, feed on the three straps of the net under each pad
     - 14.1
     - 3.8

Two ways of adding M8/M9 metal failed in pdngen: a second strap set on the
same layer (a pair of straps per net in each pitch) is not built, whether in
the core grid or in a second grid, even with the 1.0 µm spacing that the
wide-metal rule asks; and straps wider than 2.0 µm break the deck's maximum
width. Feeding more points along one strap changed nothing, so the limit was
the one strap per pad: with a mesh pitch of 50/7 µm each 16 µm pad covers
three straps of its net. Both pitches keep the straps of each rail under the
interleaved bumps.

The flow now builds the last grid of the table (``flow/pdn.tcl``,
``flow/floorplan.py``), and ``signoff/bumps.toml`` feeds each pad on all of
its net's straps under it, eleven points along each. The scratch solves used
the placement and wires of 2562ab4; the next run's check decides.

Not checked
-----------

The solver's worst node is not located by the solver itself. The location
given is that of the worst instance node it wrote, which matches the solver's
worst drop to its three digits. No case makes a rail unsolvable. The
floorplan script reads the drop 2.7 to 2.9 times below the sign-off check
at the same total power.

Floorplan estimate and the pending list
---------------------------------------

The sign-off command defines its ``ir`` check on the final layout at the
workload's power (``signoff help checks``), and the check passes there (4.2
mV on VDD and 13.0 mV on VSS against 21 mV on the run of 61335d3). Its
stopping on a floorplan database with "extraction found no routed net" is
therefore not a fault of the command, and the ``ir_floorplan_estimate`` row
was taken out of ``signoff/pending`` at commit 0d5e040.
``scripts/ir_floorplan.tcl`` stays as the floorplan's planning estimate,
which the specification describes with what it leaves out, and
``make signoff`` still runs it.
