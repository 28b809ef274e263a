Release 1.3
===========

Release 1.3 adds hold margin inside the block. Its RTL, flow and flow
database are those of release 1.2, and only the closing ECO changed.

Cause
-----

Sign-off of 1.2's hand-off database read hold at FF as +1.3 ps, on a scan
input in the output buffer::

   hold/func/FF: 0.001258 ns (at least 0), u_rename_stage/n_payload[11]$_DFF_P_/QN to u_alloc_port/head[135]$_SDFF_PP0_/SI

The flow repairs hold with 12 ps of margin at the tree stage and at global
route, on estimated wires. The path has 45 ps of data delay between two
clock-gate clones whose leaves arrive 38 ps apart, and the detailed route
took the rest. The flow's own final report read the same path at +0.83 ps.
Six endpoints had less than 6 ps at FF in sign-off and 64 less than 10 ps,
all register-to-register inside the block (scan inputs, SRAM write data,
payload registers of the output buffer). A parent that times the copies
flat can read hold inside a block a few picoseconds worse than the block
alone, so 1.3 ps left no room for that.

Fix
---

``eco/signoff_misses.tcl`` now ends with ``repair_timing -hold
-hold_margin 10``, after the scan-input buffers and the slew repair, in the
ECO session's view (both corners, the flow's final SPEF, the cell list
bound). A trial of the edits on the routed database of 1.2's flow run,
without the route, gave:

.. list-table::
   :header-rows: 1

   * - margin
     - endpoints repaired
     - buffers
     - hold after, ECO's view
     - setup after, ECO's view
   * - none (1.2)
     -
     - 0
     - +1.2 ps
     - +15.7 ps
   * - 8 ps
     - 12
     - 13
     - +8.0 ps
     - +15.7 ps
   * - 10 ps
     - 64
     - 67
     - +10.0 ps
     - +15.7 ps

The resizer took ``BUFx2_ASAP7_75t_R`` for every one, so the SLVT share
does not grow. The ECO's route costs the same at any count, since its first
passes sweep the whole die, so the larger margin was taken.

Record run
----------

``make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record`` of
commit d6b3edf ran from 04:17 to 06:05 UTC in a clone whose build was a
copy of 1.2's release build. Every flow stage's stamp matched (the flow's
files are unchanged since 1cfa39a), so the flow to GDS took 0 s, and the
run redid the flow database's sign-off, the closing ECO, the ECO's sign-off
and the own checks (6,503 s, 18 of 19 steps).

The flow database's sign-off failed ``electrical`` as in 1.2 (21 pins over
the slew limit at SS, worst 333.8 ps), the miss that the ECO mends. The ECO
read ``eco: routed setup WNS 15.7 ps, hold WNS 1.2 ps, slew 24, capacitance
0``, inserted one slew buffer and 67 hold buffers, and stopped its first
route on DRT-1231 at the same scan-enable pin as in 1.2::

   eco: DRT-1231 at u_checkpoint/g_record\[54\].fields\[30\]$_DFF_P_/SE, net scan_enable_leaf_173_y added to .../eco/extra_nets.txt

The second attempt removed the wires of 134 nets and ended with ``eco: 0
violations after the detailed route`` (23 min 47 s of detailed route,
35.5 GB at its peak, 3,358 s for the step). Sign-off of the ECO's database::

   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS renamer_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

with 68 cells added, none removed, resized or moved, and 171 nets routed
again. The own checks passed: no excluded cell from synthesis to the ECO's
netlist, SLVT 22.3% of 85,661, insertion delay 292.8 ps and skew 63.5 ps on
the final database, 24 chains shifted, 1,538 reset checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - hold at FF
     - +1.3 ps
     - +8.8 ps (``u_checkpoint/g_record[15].fields[8]`` to the scan input of ``g_record[49].fields[14]``)
   * - hold at SS and TT
     - +26.0 and +9.7 ps
     - +31.8 and +16.8 ps
   * - setup at SS
     - +14.6 ps
     - +14.75 ps, the same path
   * - worst slew at SS
     - 276.9 ps
     - 276.9 ps
   * - SLVT share
     - 22.4% of 85,594
     - 22.3% of 85,661
   * - insertion delay and skew, final
     - 292.5 and 63.7 ps
     - 292.8 and 63.5 ps
   * - cell area at sign-off
     - 11,671.1 µm²
     - 11,676.0 µm²
   * - power and worst drop
     - 95.15 mW, 12.9 mV
     - 95.16 mW, 12.9 mV

Sign-off reads its worst endpoint at +8.8 ps, where the ECO's view, with
estimated wires on the new nets, gave +10.2 ps. The flow's final report
on the ECO's database reads +5.9 ps at FF, on the scan input of chain 21
from its port (``scan_in[21]`` to ``g_record[63].fields[25]``), a path that
the ECO did not touch and that sign-off reads at +33.4 ps. The hand-off
SDC gives sign-off's figure (``worst slack min 8.81`` in the hand-off run).
A session with only the FF corner loaded, the flow's SDC and the final SPEF
reads that path at +18.4 ps. Where the three views of this port path part
was not traced.

``make handoff BUILD=build/run NUM_CORES=4`` wrote and checked the views in
14 min 43 s, beside the end of the record run: ``check_lef_pins: PASS``,
1,010 pins, and each timing view within 0.01 ps of 3,326 routed arcs.

At commit 1487c4d, which holds this run's ``runs/signoff.csv``, the same
clone ran ``signoff run signoff/renamer_eco.toml --release -j 12 --out
build/signoff/release`` from 06:11 to 06:30 UTC::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS renamer_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

In the main checkout, ``signoff run signoff/renamer_eco.toml --only lock``
passed 1 of 1.

Rebuild from synthesis
----------------------

The record run kept the flow stages of 1.2's build. To show that the flow
database rebuilds from the sources, ``make build/renamer/final.gds
BUILD=build/run NUM_CORES=12`` ran at commit 44efa82 in a clean clone with
an empty build, from 06:51 to 08:41 UTC (1 h 50 min). Its ``1_2_yosys.v``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and
``6_final.v`` have the SHA-1 of the files of the run of 1cfa39a. Its
``5_1_grt.odb`` and ``6_final.gds`` differ in their bytes, with the same
global-route figures (19 buffers, 248 hold buffers) and the same final
report (setup +15.68 ps and hold +0.82 ps in the flow's view, 186,854
instances). The closing ECO, ``make build/renamer_eco/final.gds BUILD=build/run
NUM_CORES=12 ECO_EDITS=eco/signoff_misses.tcl`` on the same build, ran from
08:41 to 09:14 UTC, stopped its first route on the same DRT-1231 and routed
clean in its second attempt. Its ``6_final.odb`` and ``6_final.v`` have the
SHA-1 of the signed hand-off database and netlist of the record run; its
SPEF differs in its bytes. Sign-off was not run again on this build.
