Runs
====

Every run that decided something, in order. Timing is setup at the SS corner with 33 ps uncertainty and 5% derates, from the flow's own report of that stage: with ideal clocks before the clock tree and propagated clocks after it. Hold is the worst hold slack over SS and FF with 8 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the inputs
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (µm²)
     - record
   * - first synthesis, ``FREE_TAGS`` 160
     - RTL of b7d572f, synthesis settings of the first flow draft
     - synthesis
     - not timed
     - not timed
     - not reached
     - not reached
     - not reached
     - 53,498
     - 9,484
     - Sizing the free lists
   * - timing-driven placement, ``FREE_TAGS`` 128
     - RTL of 8111afc, flow scripts as drafted in that hour
     - global placement, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 71,780 synthesized
     - 13,240 with macros
     - First placement at size
   * - placement without timing-driven mode, ``FREE_TAGS`` 128
     - RTL of 8111afc, flow scripts as drafted in that hour
     - detailed placement
     - -448
     - -74.2
     - not reached
     - not reached
     - not reached
     - 76,721 placed
     - 10,647 standard cells, 3,929 macros
     - First placement at size
   * - placement after the staging cycle, first revision
     - an uncommitted revision before 8bcdddf, flow scripts as drafted in that hour
     - detailed placement
     - -352 in the front end
     - not recorded
     - not reached
     - not reached
     - not reached
     - 76,345 synthesized
     - 13,727 with macros
     - Merge loop
   * - placement of the committed fix
     - cd675ab, fresh clone, the CI flow continued by ``make place``
     - detailed placement
     - -54.8
     - -0.21
     - not reached
     - not reached
     - not reached
     - 76,210 synthesized, 75,744 after global placement
     - 10,689 standard cells, 3,929 macros
     - Merge loop
   * - clock tree, stock, on the RTL of cd675ab
     - 7c4c04b, with the SLVT buffer names corrected
     - clock tree with repair, stopped
     - -26 before repair, +37 after
     - 0 after repair
     - -60 ps before repair, -19.8 ps after 10,000 buffers
     - not reached
     - not reached
     - 75,936 placed
     - 14,642 with macros
     - Clock tree
   * - full run, cloned gates and leaf buffers
     - c7e0938 (RTL of 1ef9257)
     - global route; detailed route stopped (First detailed route)
     - 0.0 at placement, +17.9 after the tree, +11.1 at global route
     - 0.0
     - -71.7 ps after the tree; met with the 12 ps margin after 9,200 and then 365 hold buffers
     - none, 30.9% of the M2 to M7 resources used
     - not reached
     - 75,726 placed, 86,164 at global route
     - 15,506 with macros, 54.2% of the core
     - Clock tree
   * - full run after the floorplan fix
     - 5b597ff, with the flow budget of scan_en of the next commit read after the tree, and 766dce8 from global route
     - global route; detailed route stopped at one bank in two attempts (First detailed route)
     - 0.0 at placement, +8.8 after the tree, +11.5 at global route; not routed
     - 0.0
     - met with the 12 ps margin after 8,194 and then 337 hold buffers
     - none, 30.0% of the M2 to M7 resources used
     - not reached
     - 85,033 at global route
     - 15,421 with macros, 54.0% of the core
     - First detailed route, Clock tree
   * - band on the 2.16 µm grid (``BUILD=build/run3``, 12 threads)
     - 159332e
     - detailed route, stopped in the eighth pass
     - -15.4 at placement, +16.8 after the tree, +13.6 at global route
     - 0.0 after the tree and at global route
     - met with the 12 ps margin (+11.9 ps) after 6,447 hold buffers
     - none, 29.9% of the M2 to M7 resources used
     - 66,737 after the first pass, 16,907 after the sixth and seventh, all at the checkpoint SRAM pins
     - 84,961 at global route
     - 15,417 with macros, 54% of the core
     - First detailed route
   * - checkpoint SRAMs on the 2.16 µm grid too (``BUILD=build/run4``, 12 threads)
     - 2562ab4
     - GDS, and a whole sign-off run on it
     - -34.0 at placement, +15.4 after the tree, +16.0 at global route, +26.3 on the final database with extracted parasitics (flow and sign-off agree)
     - 0.0 after the tree, at global route and at the end
     - +4.0 ps at sign-off (FF), after 8,311 hold buffers
     - none, 29.8% of the M2 to M7 resources used
     - 0 after eight passes of detailed routing; sign-off DRC and LVS pass
     - 85,173 at the end (82,035 without tap cells)
     - 11,410 of standard cells and 3,929 of macros
     - First detailed route; Static drop on the floorplan; Clock tree
   * - grid rework, clusters of 12 on ``ICGx5``, split scan-enable leaves (``BUILD=build/run6``, 12 threads)
     - bc73c96
     - GDS, and a whole sign-off run on it
     - -1.5 at placement, +16.8 after the tree, +13.8 at global route, +19.8 on the final database with extracted parasitics (flow and sign-off agree)
     - 0.0 after the tree, at global route and at the end
     - +1.8 ps at sign-off, with 7,030 hold buffers in the tree stage's database and 154 added at global route
     - none, 30.4% of the M2 to M7 resources used
     - 0 after twelve passes of detailed routing; sign-off DRC and LVS pass
     - 75,654 placed, 84,800 after the tree, 85,058 at the end (81,920 in the final netlist)
     - 11,548 of standard cells and 3,929 of macros
     - Full run of bc73c96 (routing); Grid rework (static drop); tree stage of the run of bc73c96 (clock tree)
   * - gate clusters by bisection, slew repaired after the tree, 25% slew margin (``BUILD=build/run8``, 12 threads)
     - 61335d3
     - GDS, and a whole sign-off run on it
     - +0.8 at placement, +15.1 after the tree, +10.4 at global route, +25.9 on the final database with extracted parasitics (flow and sign-off agree)
     - 0.0 after the tree, at global route and at the end
     - +6.7 ps at sign-off (FF), with 7,375 hold buffers from the tree stage and 123 from global route
     - none, 30.57% of the M2 to M7 resources used
     - 0 after eight passes of detailed routing; sign-off DRC and LVS pass
     - 75,662 placed, 85,191 after the tree, 85,327 at global route
     - 11,654 of standard cells and 3,929 of macros
     - Gate clusters by bisection (clock tree); Slew repair after the tree stage (routing)
   * - slew ECO at the final stage, on the routed database of 61335d3 (``BUILD=build/run8``, 12 threads)
     - 0bd75d5, then 8a513e2
     - GDS, and a whole sign-off run on it
     - +25.9 on the final database (unchanged)
     - 0.0
     - +6.7 ps at sign-off (FF), unchanged
     - not rerun
     - 0bd75d5: sign-off DRC and LVS failed on the GDS (extraction in the stage's session), run stopped; 8a513e2: DRC, LVS and routing pass, SIGNOFF PASS
     - 85,317 standard cells at the end
     - 11,654 of standard cells and 3,929 of macros
     - Misplaced scan-enable loads (routing)
   * - scan-enable tree rebuilt on the legal placement, ``scan_en`` timed in shift (``BUILD=build/run9``, 12 threads, clean clone)
     - 6f9aa94
     - GDS, and a whole sign-off run on it
     - +10.8 at placement, +17.5 after the tree, +27.6 at global route, +31.4 on the final database with extracted parasitics (sign-off)
     - 0.0 after the tree, at global route and at the end
     - -16.1 ps at sign-off (SS), one endpoint (``scan_in[9]``, no port buffer); 7,043 hold buffers from the tree stage and 245 from global route
     - none, 29.96% of the M2 to M7 resources used
     - 0 after the detailed route; sign-off DRC, LVS and routing pass
     - 75,580 placed, 84,927 at global route
     - 11,622 of standard cells and 3,929 of macros
     - Scan-enable tree (scan_enable); Routed ECO (eco)
   * - every scan chain's input through a port buffer, pending list empty (``BUILD=build/run10``, 12 threads, clean clone)
     - 62e7a21, run from a copy whose pending list was emptied (the flow does not read it); the copy's own commit did not land
     - GDS, and a whole sign-off run on it (``--record``, run alone after the flow)
     - +9.6 at placement, +12.4 after the tree, +10.6 at global route, +22.0 on the final database with extracted parasitics (sign-off)
     - 0.0 after the tree, at global route and at the end
     - -7.5 ps at sign-off (FF), two endpoints, the first flops of ``scan_in[6]`` and ``scan_in[4]``; 7,055 hold buffers from the tree stage and 158 from global route
     - none, 29.96% of the M2 to M7 resources used
     - 0 after the detailed route; sign-off DRC, LVS and routing pass
     - 75,606 placed, 84,897 at global route
     - 11,711 of standard cells and 3,929 of macros
     - Routed ECO (eco)
   * - chain inputs' hold repaired with 25 ps of margin in the flow's own mode (``BUILD=build/run11``, 14 threads, clean clone)
     - f20dbc2
     - GDS; not signed, since the session ended first; the run below repeats it at the same thread count with the same figures up to the final stage's report
     - +15.1 in the final stage's own report
     - 0.0 in the final stage's own report
     - not judged by sign-off yet
     - none, 29.96% of the M2 to M7 resources used
     - 0 after the detailed route (46 min, 33.9 GB)
     - not read yet
     - not read yet
     - none yet
   * - the same flow, whole ``make signoff`` with ``--record`` (``BUILD=build/run12``, 14 threads, clean clone, pending list empty)
     - b535cee (flow files equal to f20dbc2's)
     - GDS in 2 h 41 min (detailed route 1 h 32 min, 33.7 GB), ``SIGNOFF PASS renamer: 29 passed`` on the flow's own database; the closing ECO found nothing to mend and kept it
     - +9.6 at placement, +12.4 after the tree, +10.6 at global route, +15.1 in the final stage's report and at sign-off
     - 0.0 after the tree, at global route and at the end
     - +6.2 ps at sign-off (FF), ``u_map_table/old_map_tag[27]`` to the SI pin of ``u_rename_stage/prev_live[2]``; 7,106 hold buffers from the tree stage and 161 from global route
     - none, 29.96% of the M2 to M7 resources used
     - 0 after the detailed route; sign-off DRC, LVS and routing pass
     - 75,606 placed, 84,951 at global route
     - 11,623 of standard cells (sign-off) and 3,929 of macros
     - ``signoff.csv``, Hand-off views (handoff)
   * - ``make signoff`` with ``--record`` again on the same build, after the change to the ECO's sign-off (``BUILD=build/run12``, 14 threads)
     - 88cfa43 (the clone of b535cee brought forward; no flow stage was redone, since the stamps by content matched)
     - ``SIGNOFF PASS renamer: 29 passed`` with the same figures (``runs/signoff.csv`` unchanged); the ECO found nothing, its final database and netlist equal the flow's, and every one of the 19 steps passed in 36 min
     - +15.1 at sign-off
     - 0.0
     - +6.2 ps at sign-off (FF)
     - as above
     - as above
     - as above
     - as above
     - ``signoff.csv``
   * - release run, ``signoff run signoff/renamer.toml --release -j 14`` on the same build
     - 88cfa43 (release 1.0)
     - ``SIGNOFF PASS renamer: 30 passed`` in 29 min, nothing open, the record check holding all 19 figures within 2% of ``signoff.csv``
     - +15.1 at sign-off
     - 0.0
     - +6.2 ps at sign-off (FF)
     - as above
     - as above
     - as above
     - as above
     - ``signoff.csv``, Hand-off views (handoff)
   * - hand-off views of release 1.0.1, ``make handoff BUILD=build/run12 HANDOFF=build/run12/handoff_101 NUM_CORES=4``
     - the release database of b535cee, with the hand-off scripts of 6576661
     - every view written and checked in 22 min; four timing views within 0.01 ps of the routed arcs on the safe side
     - +15.06 (SDC check)
     - 0.0
     - +6.22 ps (SDC check)
     - as above
     - as above
     - as above
     - as above
     - Hand-off views (handoff)
   * - release 1.1 ECO, ``make eco-1.1 BUILD=build/run12 NUM_CORES=8``, then ``signoff run signoff/renamer_1_1.toml -j 10 --record``
     - the release database of b535cee, with the 1.1 files of ``eco/1_1``
     - 16 cells added and 4 removed in ``u_apb_regs``, 39 nets routed again (55 min, 33.4 GB); ``SIGNOFF PASS renamer_1_1: 30 passed``
     - +14.2 at sign-off
     - 0.0
     - +5.1 ps at sign-off (FF)
     - none
     - 0 after the ECO's detailed route; sign-off DRC, LVS and routing pass
     - 84,953 standard cells
     - 11,624 of standard cells (sign-off) and 3,929 of macros
     - ``signoff.csv``, Release 1.1 as a functional ECO (eco_1_1)
   * - release run of 1.1, ``signoff run signoff/renamer_1_1.toml -j 12 --release`` on the ECO's database
     - the 1.1 files of commit 7d88815
     - ``SIGNOFF PASS renamer_1_1: 31 passed`` in 38 min, nothing open, the record holding all 19 figures
     - +14.2 at sign-off
     - 0.0
     - +5.1 ps at sign-off (FF)
     - as above
     - as above
     - as above
     - as above
     - ``signoff.csv``, Release 1.1 as a functional ECO (eco_1_1)
   * - whole ``make signoff BUILD=build/run NUM_CORES=14 SIGNOFF_ARGS=--record`` from a clean clone, 1.0 then 1.1 (ECO at 8 threads), 5 h 51 min
     - commit 5b13342
     - 29 of 29 steps; ``SIGNOFF PASS renamer: 28 passed`` and ``SIGNOFF PASS renamer_1_1: 29 passed`` (lock not applicable in a clone); final databases of 1.0 and 1.1 byte-equal to the releases'
     - +15.1 (1.0), +14.2 (1.1) at sign-off
     - 0.0
     - +6.2 and +5.1 ps at sign-off (FF)
     - none
     - 0 after both detailed routes
     - as the releases
     - as the releases
     - Whole run from a clean checkout (eco_1_1)
   * - first run of the 1.2 sources, flow at 12 threads, then ``make signoff`` of 4063bb8 on the same build (stopped)
     - commit 4b2e4c7 (flow), 4063bb8 (sign-off)
     - GDS in 83 min, 0 router violations; ``equiv`` failed (a clock-gate clone left without a clock), setup -4.8 ps at SS, die 209.84 x 140.13 µm; stopped for the two flow faults
     - -4.8 at sign-off
     - 0.0
     - not judged
     - none
     - 0
     - 75,921 placed
     - not judged
     - First run: the outline and a clock gate without a clock (release_1_2)
   * - release 1.2, ``make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record`` from the floorplan on the same build, 2 h 30 min
     - commit 1cfa39a
     - 18 of 19 steps; flow's database ``SIGNOFF FAIL renamer`` (electrical, 21 pins over the slew limit); closing ECO one buffer, route restarted once after DRT-1231; ``SIGNOFF PASS renamer_eco: 29 passed``
     - +11.6 after the tree, +10.4 after global route, +14.6 at sign-off
     - 0.0
     - +1.3 ps at sign-off (FF)
     - none (29.93% used)
     - 0 after the detailed route and after the ECO's
     - 75,912 placed, 82,446 at sign-off
     - 11,671 of standard cells (sign-off) and 3,929 of macros
     - ``signoff.csv``, Release run (release_1_2)
   * - trials of the hold repair on the routed database of 1cfa39a, ECO edits without the route, 8 and 10 ps margins
     - commit 65f1796 with the trial's edits
     - edits only: 13 and 67 hold buffers
     - +15.7 in the ECO's view
     - 0.0
     - +8.0 and +10.0 ps in the ECO's view
     - not routed
     - not routed
     - as 1.2
     - as 1.2
     - Fix (release_1_3)
   * - release 1.3, ``make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record`` on a copy of the 1.2 build, flow stages kept by their stamps, 1 h 48 min
     - commit d6b3edf
     - 18 of 19 steps; flow's database ``SIGNOFF FAIL renamer`` as in 1.2; closing ECO 68 buffers, route restarted once after DRT-1231; ``SIGNOFF PASS renamer_eco: 29 passed``
     - +14.75 at sign-off
     - 0.0
     - +8.8 ps at sign-off (FF)
     - as 1.2
     - 0 after the ECO's detailed route
     - 75,912 placed, 82,513 at sign-off
     - 11,676 of standard cells (sign-off) and 3,929 of macros
     - ``signoff.csv``, Record run (release_1_3)
   * - rebuild of the flow from synthesis in a clean clone with an empty build, ``make build/renamer/final.gds BUILD=build/run NUM_CORES=12``, 1 h 50 min
     - commit 44efa82
     - GDS; synthesis, floorplan, placement, tree, routed and final databases and the final netlist byte for byte those of the run of 1cfa39a
     - +15.68 in the flow's final report
     - 0.0
     - +0.82 ps in the flow's final report
     - as 1.2
     - 0
     - 75,912 placed
     - as 1.2
     - Rebuild from synthesis (release_1_3)
   * - rebuild of release 1.3's flow from synthesis in an empty build on a new machine, ``make build/renamer/final.gds BUILD=build/run NUM_CORES=12``, 1 h 36 min, then ``signoff run signoff/renamer.toml -j 3 --only electrical``
     - commit 985618c
     - GDS, 0 router violations; ``electrical`` failed six items: 21 pins over the slew limit at SS (20 at TT, 24 at FF) in each mode, all loads of ``u_map_table/net7863``
     - +15.68 in the flow's final report
     - 0.0
     - not judged
     - none (29.93% used)
     - 0
     - 75,912 placed
     - as 1.2
     - Nets of many loads at global route (routing)
   * - trials of a slew repair at 35% margin on the global-route database of that rebuild: every net, nets of 16 loads or more, nets of 64 loads or more
     - commit 985618c with the trial's script
     - edits only: 159, 47 and 11 cells
     - +10.62, +10.37 and +10.37 in the stage's view
     - 0.0
     - -12.53, +7.36 and +11.88 ps in the stage's view
     - not routed
     - not routed
     - as 1.2
     - as 1.2
     - Nets of many loads at global route (routing)
   * - ``make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record`` on that build, stages up to the tree kept by their stamps, from global route on
     - commit 37c98b5
     - 18 of 19 steps in 2 h 39 min; flow from global route to GDS 74.7 min, 0 router violations; flow's database ``SIGNOFF FAIL renamer`` (slack: hold at FF; electrical 13 of 13); closing ECO 73 hold buffers, route restarted twice after DRT-1231; ``SIGNOFF PASS renamer_eco: 30 passed``; own checks all pass
     - +10.37 after the global-route slew repair, +8.8 at sign-off
     - 0.0
     - -1.6 ps at sign-off on the flow's database (FF), +8.98 ps after the closing ECO
     - none (29.93% used)
     - 0 after the detailed route and after the ECO's
     - 75,912 placed, 82,529 at sign-off
     - 11,674 of standard cells on the flow's database (sign-off) and 3,929 of macros
     - ``signoff.csv``, Nets of many loads at global route (routing)
   * - sign-off of that flow database with its hold miss in ``signoff/pending``, ``signoff run signoff/renamer.toml -j 6 --out build/signoff/renamer_open``
     - commit 37c98b5 with the pending rows
     - ``SIGNOFF OPEN renamer: 29 passed; open: slack``
     - +8.83 at sign-off
     - 0.0
     - -1.6 ps at FF, listed
     - as the record run
     - as the record run
     - as the record run
     - as the record run
     - Nets of many loads at global route (routing)
