Integration figures
===================

The integration notes (Renamer integration) give the figures from which the
parent balances its clock tree, times the ports and sizes its power grid.
Every figure is read on the hand-off database of the release and on its
sign-off reports, and the notes name the run of each.

Read-out
--------

Two scripts read the figures that no report holds.
``scripts/integration_figures.tcl`` times the hand-off database in one
openroad session per corner and mode, with that corner's Liberty, the
hand-off SDC of the mode and the final SPEF. In the function mode it reads
the clock arrival at each reference pin that the SDC names, then sets the
flow's ``BUFx8_ASAP7_75t_L`` on the clock ports and reads it again, with the
sign-off command's ``mean_clock_arrival`` beside it each time. In the shift
mode it walks the scan-enable tree from the port and takes the delay from
the start of the port's input delay to every load, clock by clock, so that
the reference pin's latency drops out and the ``BUFx2_ASAP7_75t_L`` on the
port is counted. ``scripts/integration_layout.tcl`` reads the outline, rows,
pins, supply straps and macros from the database.

Release 1.3
-----------

The hand-off database of release 1.3 is that of the closing ECO of commit
d6b3edf on the flow run of commit 1cfa39a (build ``run``, the flow stages
kept from release 1.2). The ECO added the slew buffer of 1.2
(``u_map_table/wire17352``) and 67 ``BUFx2_ASAP7_75t_R`` hold buffers, and
sign-off's ``frozen`` check counted 68 cells added, none removed, resized
or moved, and 171 nets routed again. The read-out ran at commit d6b3edf with
the scripts unchanged, the build of the record run as ``build/run`` and the
SDCs of the hand-off run, in the sessions given for 1.2 below, two at a time
on 2 threads each. Every session ended with ``integration_figures: done``.

Setup +14.75 ps and hold +31.77 ps at SS and hold +8.81 ps at FF in the
function mode, and setup +1,545.14 ps (SS) and +1,732.38 ps (FF) in shift,
are the record run's figures for ``renamer_eco``. Setup at FF in the
function mode is +285.34 ps against sign-off's +285.09 ps. The reference
pins::

   integration_figures: SS clk, no driving cell, reference pin u_map_table/old_map_tag[36]$_DFF_P_/CLK, late 258.66 ps, early 224.22 ps, midway 241.44 ps
   integration_figures: SS clk, BUFx8_ASAP7_75t_L driving, reference pin u_map_table/old_map_tag[36]$_DFF_P_/CLK, late 267.72 ps, early 232.30 ps, midway 250.01 ps
   integration_figures: SS clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 249.99 ps
   integration_figures: FF clk, no driving cell, reference pin u_map_table/old_map_tag[36]$_DFF_P_/CLK, late 169.97 ps, early 148.43 ps, midway 159.20 ps
   integration_figures: FF clk, BUFx8_ASAP7_75t_L driving, reference pin u_map_table/old_map_tag[36]$_DFF_P_/CLK, late 173.45 ps, early 151.54 ps, midway 162.49 ps
   integration_figures: FF clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 162.51 ps
   integration_figures: SS apb_clk, no driving cell, reference pin u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK, late 88.65 ps, early 76.03 ps, midway 82.34 ps
   integration_figures: SS apb_clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 93.75 ps
   integration_figures: FF apb_clk, no driving cell, reference pin u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK, late 60.19 ps, early 52.21 ps, midway 56.20 ps
   integration_figures: FF apb_clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 60.57 ps

The clock tree is the flow's (``frozen``: ``clock_tree`` 0 changes), but
the mean arrival of ``clk`` moved from 249.58 to 249.99 ps at SS with the
new extraction, and the hand-off SDC's reference pin moved with it. The
read-out did not separate which clock wires the ECO's route changed. The
record run's own checks give::

   clock_tree: clk, 11575 clock pins, insertion delay 292.8 ps, skew 63.5 ps (earliest 229.3 ps)
   total 95.16 mW on the run test=workload, mode func, corner TT
   drop/VDD 0.47471 % (at most 3), 3.32 mV at clk_leaf_sram_0 (161.946, 55.35)
   drop/VSS 1.8454 % (at most 3), 12.9 mV at u_queue1/g_bank[1].u_bank/u_macro (136.15, 120.096)
   hold/func/FF 0.008811 ns (at least 0), u_checkpoint/g_record[15].fields[8]$_DFF_P_/QN to u_checkpoint/g_record[49].fields[14]$_DFF_P_/SI

The hand-off run's model checks give, for the early views at SS and FF::

   clock_early: 1102 arcs, model less routed -0.01 to -0.00 ps, least slack 99.4 ps routed at alloc_uop[165] ...
   clock_early: 1102 arcs, model less routed -0.01 to -0.00 ps, least slack 48.4 ps routed at alloc_uop[165] ...

``apb_psel`` to ``apb_pready`` in the late view at SS is 249.61 ps, and the
late less the early clock-to-output delay of the routed arcs is 49.9 to
275.0 ps at SS and 29.2 to 145.6 ps at FF over 1,102 pairs, as in 1.2. The
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` are
201.87 and 270.27 ps at SS and 134.47 and 178.89 ps at FF, and those of
``apb_clk`` 73.16, 90.16, 51.81 and 60.61 ps, all for a rising edge. The
scan enable and the layout read as for 1.2 below, and the hand-off run's
``renamer.lef`` is byte for byte that of 1.2 (``cmp``).

Release 1.2
-----------

The hand-off database of release 1.2 is that of the closing ECO on the flow
run of commit 1cfa39a (build ``run``). The ECO added one
``BUFx16f_ASAP7_75t_R`` (``u_map_table/wire17352``) and routed three nets
again, and its netlist has that one cell more than the flow's. The
read-out ran at commit 1cfa39a with the scripts unchanged, with the build of
the flow run as ``build/run`` and the SDCs of the hand-off run. Each session
ran on 2 threads, two sessions at a time::

   libs=$(make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
       WORK_HOME=$PWD/build/run print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
   INTEGRATION_CORNER=SS INTEGRATION_MODE=func INTEGRATION_LIBS="$libs" \
       INTEGRATION_ODB=build/run/results/asap7/renamer/eco/6_final.odb \
       INTEGRATION_SDC=build/run/handoff/renamer_func.sdc \
       INTEGRATION_SPEF=build/run/results/asap7/renamer/eco/6_final.spef \
       openroad -exit -no_splash -threads 2 scripts/integration_figures.tcl
   INTEGRATION_ODB=build/run/results/asap7/renamer/eco/6_final.odb \
       openroad -exit -no_splash -threads 1 scripts/integration_layout.tcl

The FF sessions take ``print-FAST_LIB_FILES``, and the shift sessions
``renamer_shift.sdc``. ``FLOW_HOME`` is the flow's install, as in the
Makefile. A session took 71 to 81 s and the layout read-out 2 s. Every
session ended with ``integration_figures: done``.

Before the hand-off SDCs were written, the same sessions ran on the flow's
database with SDCs resolved from it by ``scripts/handoff_sdc.tcl`` as the
hand-off run resolves them. None of their figures is in the notes. Their
``clk`` reference pin was another register
(``u_checkpoint/g_record[61].fields[39]$_DFF_P_/CLK``), since the mean
arrival at SS is 250.07 ps on the flow's database and 249.58 ps on the
ECO's, and the register nearest it differs.

Each session first gave the worst slacks. Setup +14.61 ps and hold
+25.98 ps at SS and hold +1.26 ps at FF in the function mode, and setup
+1,545.14 ps (SS) and +1,732.38 ps (FF) in shift, are the record run's
figures for ``renamer_eco``. Setup at FF in the function mode is
+285.26 ps against sign-off's +284.78 ps. Sign-off's worst path there
starts at the input ``alloc_ready``, whose delay counts from the mean
arrival in the flow's SDC and from the reference pin in the hand-off SDC.
The difference was not traced further. The reference pins::

   integration_figures: SS clk, no driving cell, reference pin u_decode0/block_grant_left[3]$_SDFF_PP0_/CLK, late 258.81 ps, early 223.29 ps, midway 241.05 ps
   integration_figures: SS clk, BUFx8_ASAP7_75t_L driving, reference pin u_decode0/block_grant_left[3]$_SDFF_PP0_/CLK, late 267.88 ps, early 231.37 ps, midway 249.62 ps
   integration_figures: SS clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 249.58 ps
   integration_figures: FF clk, no driving cell, reference pin u_decode0/block_grant_left[3]$_SDFF_PP0_/CLK, late 169.83 ps, early 147.91 ps, midway 158.87 ps
   integration_figures: FF clk, BUFx8_ASAP7_75t_L driving, reference pin u_decode0/block_grant_left[3]$_SDFF_PP0_/CLK, late 173.31 ps, early 151.02 ps, midway 162.17 ps
   integration_figures: FF clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 162.19 ps
   integration_figures: SS apb_clk, no driving cell, reference pin u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK, late 88.65 ps, early 76.03 ps, midway 82.34 ps
   integration_figures: SS apb_clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 93.74 ps
   integration_figures: FF apb_clk, no driving cell, reference pin u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK, late 60.19 ps, early 52.21 ps, midway 56.20 ps
   integration_figures: FF apb_clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 60.56 ps

The record run's report for ``renamer_eco`` gives
``clock_arrival_clk_func_SS_ns`` 0.249582, ``clock_arrival_clk_func_FF_ns``
0.162192, and 0.093742 and 0.060561 for ``apb_clk``, the read-out's means
with the driving cell. The driving cell's share at the reference pin is
8.6 ps at SS and 3.3 ps at FF, and the late arrival lies 17.8 ps and 11.0 ps
above the midway one. The ``apb_clk`` arrivals are about 10 ps later than
those of 1.0 and 1.1.

The scan enable::

   integration_figures: scan_en reaches 13017 pins through 586 buffers
   integration_figures:   11010 SDFHx1 SE
   integration_figures:   1414 ICGx5 SE
   integration_figures:   63 SDFHx4 SE
   integration_figures:   5 SDFHx3 SE
   integration_figures:   525 SDFHx2 SE
   integration_figures: SS scan_en, earliest (early, fall) 232.3 ps at u_apb_regs/cluster_width[0]$_SDFF_PP0_/SE, latest (late, rise) 346.6 ps at u_int_list/g_row[8].position_tag[1][25]$_SDFFCE_PN1P_/SE
   integration_figures: FF scan_en, earliest (early, rise) 139.6 ps at u_apb_regs/cluster_width[0]$_SDFF_PP0_/SE, latest (late, fall) 225.6 ps at u_int_list/g_row[14].position_tag[0][15]$_SDFFCE_PN1P_/SE

The latest path at SS, as the session reports it::

   5000.00 5258.81 ^ input external delay
      7.39 5266.20 ^ scan_en (in)
     25.31 5291.51 ^ scan_enable_root/Y (BUFx16f_ASAP7_75t_L)
     50.51 5342.02 ^ scan_enable_stem3_0/Y (BUFx12f_ASAP7_75t_L)
    106.27 5448.29 ^ scan_enable_branch_1/Y (BUFx8_ASAP7_75t_L)
     77.77 5526.06 ^ scan_enable_trunk_3/Y (BUFx6f_ASAP7_75t_L)
     72.44 5598.50 ^ scan_enable_leaf_42/Y (BUFx4f_ASAP7_75t_L)
      6.91 5605.41 ^ u_int_list/g_row[8].position_tag[1][25]$_SDFFCE_PN1P_/SE (SDFHx1_ASAP7_75t_L)

The layout, which is the same on the flow's database::

   integration_layout: die 209.736 by 139.860 um (29334 um2), origin (0.000, 0.000)
   integration_layout: pin apb_clk at 97.548 um on the east edge
   integration_layout: pin apb_rst_n at 93.420 um on the east edge
   integration_layout: pin test_mode at 93.900 um on the west edge
   integration_layout: decode cluster 0, 156 pins on north M5, 15.660 to 92.652 um, span 76.992 um, mean spacing 0.4967 um
   integration_layout: retire, 61 pins on south M5, 29.484 to 69.900 um, span 40.416 um, mean spacing 0.6736 um
   integration_layout: allocate, 482 pins on south M5, 69.996 to 159.084 um, span 89.088 um, mean spacing 0.1852 um
   integration_layout: APB, 83 pins on east M4, 69.996 to 97.548 um, span 27.552 um, mean spacing 0.3360 um
   integration_layout: VDD, 30 straps on M9, 1.980 um wide, pitch 7.142 um, first at x 1.300 um, last at x 208.418 um
   integration_layout: VSS, 29 straps on M9, 1.980 um wide, pitch 7.142 um, first at x 4.871 um, last at x 204.847 um
   integration_layout: macro u_queue0/g_bank\[0\].u_bank/u_macro fakeregfile_32x46 6.080 by 16.800 um at (20.520, 112.320) MY LOCKED
   integration_layout: macro u_checkpoint/u_int_rows/u_macro fakeram7_64x256 33.250 by 46.800 um at (164.592, 56.160) R0 LOCKED

The core, rows, the other pin groups and the other macros read as in the
notes. The pin regions that ``flow/pins.py`` wrote for this build
(``build/run/plan/pins.tcl``) are those of the notes, and the macro
placements are those of the plan. ``scripts/check_lef_pins.py`` on the
hand-off abstract, the ECO's DEF and ``flow/pins.py`` passed::

   check_lef_pins: build/run/handoff/renamer.lef MACRO renamer 209.736 x 139.86 um, 1010 pins; build/run/results/asap7/renamer/eco/6_final.def 1010 pins
   check_lef_pins: east edge, 101 pins on M4 in 2 plan regions
   check_lef_pins: north edge, 314 pins on M5 in 3 plan regions
   check_lef_pins: south edge, 543 pins on M5 in 2 plan regions
   check_lef_pins: west edge, 50 pins on M4 in 1 plan regions
   check_lef_pins: PASS

The abstract has 30 ``RECT`` lines under ``PIN VDD`` and 29 under
``PIN VSS``, and its ``OBS`` covers the whole outline on M1 to M9.

Power, drop and sign-off slacks are the record run's (``renamer_eco``, the
``power``, ``ir`` and ``slack`` checks)::

   total: 95.15 mW on the run test=workload, mode func, corner TT
   drop/VDD: 0.47471 % (at most 3), 3.32 mV at clk_leaf_sram_0 (161.946, 55.35)
   drop/VSS: 1.8454 % (at most 3), 12.9 mV at u_queue1/g_bank[1].u_bank/u_macro (136.15, 120.096)
   setup/func/SS: 0.014607 ns (at least 0), u_checkpoint/event_redirect$_SDFF_PP0_/QN to u_checkpoint/g_record[12].u_gate/u_icg_clone_1/ENA
   hold/func/FF: 0.001258 ns (at least 0), u_rename_stage/n_payload[11]$_DFF_P_/QN to u_alloc_port/head[135]$_SDFF_PP0_/SI

The VSS figure is 12.918 mV in the report's figures (``ir_drop_mv``), and
the drop logs give ``Worstcase IR drop: 3.32e-03 V`` and ``1.29e-02 V``. The
feed points are 396 for VDD and 286 for VSS, on the same straps and pad
rows as in 1.0. The SRAMs' power is ``macro_power_mw`` 70.30 mW. The power
check's instance table gives the ten macros 45.30 mW of 70.15 mW in all,
and the 25.0 mW to 95.15 mW is the limits' allowance.

The clock tree and the scan chains are the record run's own checks
(``clock-tree-cts``, ``clock-tree-final``, ``scan-shift``)::

   clock_tree: clk, 11575 clock pins, insertion delay 308.2 ps, skew 64.7 ps (earliest 243.5 ps)
          308.2 ps  u_queue0/g_bank[2].u_bank/u_macro/wclk
   clock_tree: clk, 11575 clock pins, insertion delay 292.5 ps, skew 63.7 ps (earliest 228.9 ps)
          292.5 ps  u_map_table/g_entry[30].tag[4]$_SDFF_PP1_/CLK
   scan_chains: 11603 scan flops on 24 chains, 0 physical cells left out
   scan_shift: PASS, every chain shifted its pattern, in 81 s

Chains 0, 1, 4, 7, 11, 14, 17 and 22 have 503 flops, inverted at
``scan_out``, chain 23 has 49, inverted, and the other fifteen 502. The
hand-off netlist holds 1,414 ``ICGx5`` clock gates, 11,603 ``SDFH`` scan
flops (11,010 ``SDFHx1``, 525 ``SDFHx2``, 5 ``SDFHx3``, 63 ``SDFHx4``),
four ``DFFASRHQNx1`` and four ``DFFHQNx1``.

The timing views are the hand-off run's. Its model checks give, for the
early views at SS and FF::

   clock_early: 1102 arcs, model less routed -0.01 to -0.00 ps, least slack 100.0 ps routed at alloc_uop[165] ...
   clock_early: 1102 arcs, model less routed -0.01 to -0.00 ps, least slack 48.7 ps routed at alloc_uop[165] ...

and for ``apb_psel`` to ``apb_pready`` in the late view at SS::

   apb_psel to apb_pready       combinational_late   fall             249.61   249.61   0.00   1717.4     1717.4
   apb_psel to apb_pready       combinational_late   rise             232.95   232.95   0.01   1734.1     1734.0

The late and early views hold the routed paths themselves, so the notes'
spread of the clock-to-output paths is taken from the routed arcs of the
run (``work/renamer_slow_routed.tsv`` and ``renamer_fast_routed.tsv``), the
late less the early delay of each output and edge: 49.9 to 275.0 ps at SS
and 29.2 to 145.6 ps at FF over 1,102 pairs. For 1.0 the notes gave the
nominal model less the routed early path, so the two ranges are not
measured alike. The ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs are read from the hand-off Liberty: 201.41 and 269.97 ps at SS and
134.11 and 178.64 ps at FF for ``clk``, and 73.12, 90.16, 51.79 and
60.61 ps for ``apb_clk``, all for a rising edge.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, and 1.1 where it differs
     - 1.2 (source)
   * - reference pin of ``clk``
     - ``u_checkpoint/g_record[53].fields[22]$_DFF_P_/CLK``, in 1.1 ``fields[42]``
     - ``u_decode0/block_grant_left[3]$_SDFF_PP0_/CLK`` (hand-off SDC)
   * - its late and early arrival, SS and FF
     - 258.0 and 223.1 ps, 169.4 and 147.6 ps
     - 258.8 and 223.3 ps, 169.8 and 147.9 ps (read-out)
   * - reference pin of ``apb_clk``
     - ``u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK``, in 1.1 ``[1]``
     - ``u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK`` (hand-off SDC)
   * - its late and early arrival, SS and FF
     - 77.7 and 66.6 ps, 50.5 and 43.8 ps
     - 88.7 and 76.0 ps, 60.2 and 52.2 ps (read-out)
   * - sign-off mean clock arrival, ``clk`` and ``apb_clk``, SS and FF
     - 250.05, 162.13, 82.63 and 51.71 ps
     - 249.58, 162.19, 93.74 and 60.56 ps (record run, and the read-out with ``BUFx8_ASAP7_75t_L``)
   * - the models' clock-tree arcs of ``clk``, SS and FF
     - 189.9 and 267.7 ps, 125.2 and 176.3 ps
     - 201.4 and 270.0 ps, 134.1 and 178.6 ps (hand-off run)
   * - insertion delay and skew of ``clk``, tree stage and final
     - 310.2 and 77.1 ps, 291.2 and 75.0 ps
     - 308.2 and 64.7 ps, 292.5 and 63.7 ps (record run)
   * - worst setup and hold slack
     - +15.1 and +6.2 ps, in 1.1 +14.18 and +5.10 ps
     - +14.6 and +1.3 ps (record run)
   * - output hold margin, SS and FF
     - 95.7 and 45.1 ps at ``alloc_uop[39]``
     - 100.0 and 48.7 ps at ``alloc_uop[165]`` (hand-off run)
   * - ``apb_psel`` to ``apb_pready`` at SS
     - 195.7 ps in the nominal model
     - 249.6 ps in the late view (hand-off run)
   * - ``scan_en`` loads, clock gates, buffers
     - 12,997, 1,394, 597
     - 13,017, 1,414, 586 (read-out)
   * - ``scan_en`` arrival, SS and FF
     - 226.3 to 327.0 ps, 130.3 to 209.0 ps
     - 232.3 to 346.6 ps, 139.6 to 225.6 ps (read-out)
   * - scan chain lengths
     - 8 of 503, 15 of 502, 49
     - the same, every chain shifted (record run)
   * - power at the workload
     - 95.06 mW
     - 95.15 mW (record run)
   * - static drop, VDD and VSS
     - 3.84 and 12.91 mV
     - 3.32 and 12.92 mV (record run)
   * - left to the parent within 21 mV, VDD and VSS
     - 17.16 and 8.09 mV
     - 17.68 and 8.08 mV
   * - pins as placed, decode cluster 0, retire, allocate, APB
     - 41.29 to 95.05, 37.64 to 69.90, 70.00 to 158.41, 70.00 to 93.90 µm
     - 15.66 to 92.65, 29.48 to 69.90, 70.00 to 159.08, 70.00 to 97.55 µm (read-out)
   * - ``apb_clk``, ``apb_rst_n``, ``test_mode``
     - 89.87, 90.35, 98.51 µm
     - 97.55, 93.42, 93.90 µm (read-out)
   * - outline, core, rows, pin regions, the other pin spans, straps, macro placements, pad centres
     - as in the notes
     - the same to 0.01 µm (read-out, and the record run's feed points)

No LEF of 1.0 or 1.1 was at hand, so the pins were compared with the notes'
spans and named pins and with the pin plan, not pin by pin. The sign-off of
the flow's own database as ``renamer`` in the record run failed
``electrical`` (21 pins over the 320 ps slew limit at SS, the worst
333.8 ps), which is the miss that the closing ECO mended. The run ended with
18 of 19 steps passed, and the notes take no figure from that sign-off.

Release 1.0
-----------

The figures of release 1.0 were read on the database of build ``run12``
(built from commit b535cee, signed off at 88cfa43) and on its sign-off
reports, at commit 0b1eb98 with the two scripts added, in the same way as
above with ``build/run12`` for ``build/run``. The hand-off database was the
closing ECO's, which kept the flow's database unchanged. The ECO's
``6_final.odb``, the flow's and the copy that sign-off read had one SHA-256,
and the release run's own extraction differed from the hand-off SPEF in the
``*DATE`` and ``*DIVIDER`` lines only. A session took 148 to 228 s, most of
it in reading the SPEF, and the layout read-out 8 s.

Setup +15.06 ps and hold +24.11 ps at SS and hold +6.22 ps at FF in the
function mode, and setup +1,602.27 ps (SS) and +1,768.12 ps (FF) in shift,
were the release run's figures. Setup at FF in the function mode was
+280.60 ps against sign-off's +280.31 ps, a difference that was not traced.
The reference pins::

   integration_figures: SS clk, no driving cell, reference pin u_checkpoint/g_record[53].fields[22]$_DFF_P_/CLK, late 258.04 ps, early 223.11 ps, midway 240.58 ps
   integration_figures: SS clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 250.05 ps
   integration_figures: FF clk, no driving cell, reference pin u_checkpoint/g_record[53].fields[22]$_DFF_P_/CLK, late 169.35 ps, early 147.59 ps, midway 158.47 ps
   integration_figures: FF clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 162.13 ps
   integration_figures: SS apb_clk, no driving cell, reference pin u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK, late 77.72 ps, early 66.60 ps, midway 72.16 ps
   integration_figures: FF apb_clk, no driving cell, reference pin u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK, late 50.47 ps, early 43.75 ps, midway 47.11 ps

The release run's report gave ``clock_arrival_clk_func_SS_ns`` 0.250048,
``clock_arrival_clk_func_FF_ns`` 0.162125, and 0.082635 and 0.051711 for
``apb_clk``. The read-out with the driving cell gave the same means, which
showed that the sign-off figure is the mean of the registers' midway
arrivals with the flow's driving cell on the port, and not the arrival from
which the hand-off SDC's budgets count. The scan enable reached 12,997 pins
through 597 buffers and arrived 226.3 to 327.0 ps after the pin at SS and
130.3 to 209.0 ps at FF. Power (95.06 mW) and drop (3.84 mV on VDD,
12.91 mV on VSS) were the release run's, and the clock tree and the scan
chains the record run's own checks.

The read-out and the hand-off abstract both gave 30 VDD and 29 VSS straps,
where the figures of the run of 61335d3 had 31 and 30. A count of the
lines that match ``RECT`` in each pin block of the 1.0 abstract also gives
31 and 30, since ``DIRECTION`` contains the word, which may be how the earlier
count came about. The abstract of 61335d3 was no longer at hand, so that
was not checked.

The first probe session crashed (signal 11 in
``sta::Properties::pinArrival``) when it read an arrival property before
anything had timed the design, so the script times the design first. The
first sessions of the script stopped at the SDC parse (a pattern starting
with ``-`` taken by ``regexp`` as an option) and were run again.
