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

Not checked
-----------

The solver's worst node is not located by the solver itself. The location
given is that of the worst instance node it wrote, which matches the solver's
worst drop to its three digits. No case makes a rail unsolvable. The drop at
the workload's power and the sign-off IR check on the final database wait for
a routed database (Runs, First detailed route).
