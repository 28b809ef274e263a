Integration figures
===================

The integration notes (Renamer integration) gave the reference-pin arrivals
and the output hold margins of the run of 61335d3, power and drop of
8a513e2, and the scan-enable arrivals, scan chain lengths, strap counts and
macro placements of the earlier runs. The parent's clock tree is balanced
from these figures, so every figure of the notes was read again on the
database of release 1.0 (build ``run12``, built from commit b535cee, signed
off at 88cfa43) and on its sign-off reports. The hand-off database is the
closing ECO's, which kept the flow's database unchanged. The ECO's
``6_final.odb``, the flow's and the copy that sign-off read have one
SHA-256, and the release run's own extraction differs from the hand-off
SPEF in the ``*DATE`` and ``*DIVIDER`` lines only.

Read-out
--------

Two scripts were added for the figures that no report holds.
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

The checkout was at commit 0b1eb98 with the two scripts added. Each
session ran on 2 threads, two sessions at a time::

   libs=$(make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
       WORK_HOME=$PWD/build/run12 print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
   INTEGRATION_CORNER=SS INTEGRATION_MODE=func INTEGRATION_LIBS="$libs" \
       INTEGRATION_ODB=build/run12/results/asap7/renamer/eco/6_final.odb \
       INTEGRATION_SDC=build/run12/handoff/renamer_func.sdc \
       INTEGRATION_SPEF=build/run12/results/asap7/renamer/eco/6_final.spef \
       openroad -exit -no_splash -threads 2 scripts/integration_figures.tcl
   INTEGRATION_ODB=build/run12/results/asap7/renamer/eco/6_final.odb \
       openroad -exit -no_splash -threads 1 scripts/integration_layout.tcl

The FF sessions take ``print-FAST_LIB_FILES``, and the shift sessions
``renamer_shift.sdc``. ``FLOW_HOME`` is the flow's install, as in the
Makefile. A session took 148 to 228 s, most of it in reading the SPEF, and
the layout read-out 8 s. Every session ended with ``integration_figures:
done``.

Each session first gave the worst slacks. Setup +15.06 ps and hold
+24.11 ps at SS and hold +6.22 ps at FF in the function mode, and setup
+1,602.27 ps (SS) and +1,768.12 ps (FF) in shift, are the release run's
figures. Setup at FF in the function mode is +280.60 ps against sign-off's
+280.31 ps, a difference that was not traced. The reference pins::

   integration_figures: SS clk, no driving cell, reference pin u_checkpoint/g_record[53].fields[22]$_DFF_P_/CLK, late 258.04 ps, early 223.11 ps, midway 240.58 ps
   integration_figures: SS clk, BUFx8_ASAP7_75t_L driving, reference pin u_checkpoint/g_record[53].fields[22]$_DFF_P_/CLK, late 268.05 ps, early 232.04 ps, midway 250.04 ps
   integration_figures: SS clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 250.05 ps
   integration_figures: FF clk, no driving cell, reference pin u_checkpoint/g_record[53].fields[22]$_DFF_P_/CLK, late 169.35 ps, early 147.59 ps, midway 158.47 ps
   integration_figures: FF clk, BUFx8_ASAP7_75t_L driving, mean clock arrival of the registers (midway) 162.13 ps
   integration_figures: SS apb_clk, no driving cell, reference pin u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK, late 77.72 ps, early 66.60 ps, midway 72.16 ps
   integration_figures: FF apb_clk, no driving cell, reference pin u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK, late 50.47 ps, early 43.75 ps, midway 47.11 ps

The release run's report gives ``clock_arrival_clk_func_SS_ns`` 0.250048,
``clock_arrival_clk_func_FF_ns`` 0.162125, and 0.082635 and 0.051711 for
``apb_clk``. The read-out with the driving cell gives the same means
(250.05, 162.13, 82.63 and 51.71 ps), so the sign-off figure is the mean of
the registers' midway arrivals with the flow's driving cell on the port.
The hand-off SDC's late arrival at the reference pin is that mean less the
driving cell's share (9.5 ps at SS, 3.6 ps at FF) plus the late derate's
half of the spread (17.5 ps and 10.9 ps). The notes now say which figure is
which and that the parent balances to the reference pin, since the budgets
count from it. Balancing to the insertion delay of 291.2 ps would clock the
block's registers about 23 ps before the parent's at SS, against the
reference pin's late 268.05 ps with the same driver.

The scan enable::

   integration_figures: scan_en reaches 12997 pins through 597 buffers
   integration_figures:   11012 SDFHx1 SE
   integration_figures:   1394 ICGx5 SE
   integration_figures: SS scan_en, earliest (early, fall) 226.3 ps at u_queue0/g_side[101].bits[4]$_DFF_P_/SE, latest (late, rise) 327.0 ps at u_checkpoint/g_record[11].fields[25]$_DFF_P_/SE
   integration_figures: FF scan_en, earliest (early, rise) 130.3 ps at u_queue0/g_side[101].bits[4]$_DFF_P_/SE, latest (late, fall) 209.0 ps at u_map_table/g_entry[7].tag[2]$_SDFF_PP1_/SE

The latest path at SS, as the session reports it::

   5000.00 5258.04 ^ input external delay
      7.39 5265.43 ^ scan_en (in)
     25.96 5291.39 ^ scan_enable_root/Y (BUFx16f_ASAP7_75t_L)
     51.15 5342.53 ^ scan_enable_stem3_0/Y (BUFx12f_ASAP7_75t_L)
     80.50 5423.04 ^ scan_enable_branch_0/Y (BUFx6f_ASAP7_75t_L)
     76.22 5499.26 ^ scan_enable_trunk_11/Y (BUFx4f_ASAP7_75t_L)
     79.38 5578.64 ^ scan_enable_leaf_166/Y (BUFx4f_ASAP7_75t_L)
      6.37 5585.01 ^ u_checkpoint/g_record[11].fields[25]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The layout::

   integration_layout: core 207.576 by 137.700 um, inset 1.080 1.080 1.080 1.080 um (west south east north)
   integration_layout: allocate, 482 pins on south M5, 69.996 to 158.412 um, span 88.416 um, mean spacing 0.1838 um
   integration_layout: VDD, 30 straps on M9, 1.980 um wide, pitch 7.142 um, first at x 1.300 um, last at x 208.418 um
   integration_layout: VSS, 29 straps on M9, 1.980 um wide, pitch 7.142 um, first at x 4.871 um, last at x 204.847 um
   integration_layout: macro u_queue0/g_bank\[0\].u_bank/u_macro fakeregfile_32x46 6.080 by 16.800 um at (20.520, 112.320) MY LOCKED
   integration_layout: macro u_checkpoint/u_int_rows/u_macro fakeram7_64x256 33.250 by 46.800 um at (164.592, 56.160) R0 LOCKED

The hand-off abstract agrees on the straps, with 30 ``RECT`` shapes under
``PIN VDD`` and 29 under ``PIN VSS``. The notes and the Hand-off views
record said 31 and 30. A count of the lines that match ``RECT`` in each pin
block of this abstract also gives 31 and 30, since ``DIRECTION`` contains
the word, which may be how the earlier count came about. The abstract of
the run of 61335d3 is no longer at hand, so that was not checked.

Figures taken from the reports
------------------------------

Power and drop are the release run's (``power`` and ``ir`` checks)::

   total: 95.06 mW on the run test=workload, mode func, corner TT
   drop/VDD: 0.54843 % (at most 3), 3.84 mV at u_queue1/u_staged_gate/u_icg_clone_11 (167.238, 123.93)
   drop/VSS: 1.8449 % (at most 3), 12.9 mV at u_queue1/g_bank[1].u_bank/u_macro (136.15, 120.096)

The VSS figure is 12.914 mV in the report's figures (``ir_drop_mv``), and
the drop logs give ``Worstcase IR drop: 3.84e-03 V`` and ``1.29e-02 V``. The
feed points of that run's drop analysis are those of ``signoff/bumps.toml``,
396 for VDD and 286 for VSS, point for point. The SRAMs' power is
``macro_power_mw`` 70.30 mW. The power check's instance table gives the ten
macros 45.30 mW of 70.06 mW in all, and the 25.0 mW difference to 95.06 mW
is the allowance of the limits (eight banks at 2.0 mW, two checkpoint SRAMs
at 4.5 mW).

The clock tree and the scan chains are the record run's own checks
(``clock-tree-cts``, ``clock-tree-final``, ``scan-shift``)::

   clock_tree: clk, 11575 clock pins, insertion delay 310.2 ps, skew 77.1 ps (earliest 233.1 ps)
   clock_tree: clk, 11575 clock pins, insertion delay 291.2 ps, skew 75.0 ps (earliest 216.2 ps)
   scan_chains: 11603 scan flops on 24 chains, 0 physical cells left out
   scan_shift: PASS, every chain shifted its pattern, in 165 s

The APB arc and the output hold margins are from the hand-off run's model
checks (``renamer_slow.arcs`` and ``renamer_fast.arcs``)::

   apb_psel to apb_pready       combinational                        195.7    203.0   -3.6%   1764.0     1771.3
   clock to output, early: 550 arcs, model less routed 33.0 to 208.8 ps, 550 over 5%, least slack 95.7 ps routed at alloc_uop[39] ...
   clock to output, early: 550 arcs, model less routed 17.1 to 111.1 ps, 550 over 5%, least slack 45.1 ps routed at alloc_uop[39] ...

The hand-off netlist holds 1,394 ``ICGx5`` clock gates, 11,603 ``SDFH``
scan flops (11,012 ``SDFHx1``, 524 ``SDFHx2``, 5 ``SDFHx3``, 62 ``SDFHx4``),
four ``DFFASRHQNx1`` and four ``DFFHQNx1``.

Old and new
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - old (run)
     - release database (source)
   * - reference pin of ``clk``
     - ``u_checkpoint/g_record[63].fields[38]$_DFF_P_/CLK`` (61335d3)
     - ``u_checkpoint/g_record[53].fields[22]$_DFF_P_/CLK`` (hand-off SDC)
   * - its late arrival, SS and FF, no driving cell
     - 254.9, 167.2 ps (61335d3)
     - 258.0, 169.4 ps, early 223.1 and 147.6 ps (read-out)
   * - reference pin of ``apb_clk``
     - ``u_apb_regs/group_width_copy[2]$_SDFF_PP1_/CLK`` (61335d3)
     - ``u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK`` (hand-off SDC)
   * - its late arrival, SS and FF
     - 77.0, 50.0 ps (61335d3)
     - 77.7, 50.5 ps, early 66.6 and 43.8 ps (read-out)
   * - sign-off mean clock arrival, ``clk``, SS and FF
     - not given
     - 250.05, 162.13 ps (release run, and the read-out with ``BUFx8_ASAP7_75t_L``)
   * - output hold margin, SS and FF
     - 92.7, 43.2 ps at ``dec1_block_credit[1]`` (61335d3)
     - 95.7, 45.1 ps at ``alloc_uop[39]`` (hand-off run), not written into the notes
   * - early clock-to-output shorter than the model's
     - 18 to 214 ps (61335d3)
     - 33.0 to 208.8 ps at SS, 17.1 to 111.1 ps at FF (hand-off run), not written into the notes
   * - ``apb_psel`` to ``apb_pready`` in the SS model
     - 207.9 ps (61335d3)
     - 195.7 ps (hand-off run)
   * - ``scan_en`` loads, clock gates
     - 13,025, 1,422 (61335d3)
     - 12,997, 1,394, through 597 buffers (read-out)
   * - ``scan_en`` arrival, SS
     - 197.3 to 377.3 ps (61335d3)
     - 226.3 to 327.0 ps (read-out)
   * - ``scan_en`` arrival, FF
     - 121.1 to 279.4 ps (61335d3)
     - 130.3 to 209.0 ps (read-out)
   * - scan chain lengths and the shift simulation
     - 8 of 503, 15 of 502, 49 (61335d3, simulated on 8a513e2)
     - the same lengths, every chain shifted (record run)
   * - power at the workload
     - 95.3 mW (8a513e2)
     - 95.06 mW (release run)
   * - static drop, VDD and VSS
     - 4.2, 13.0 mV (8a513e2)
     - 3.84, 12.91 mV (release run)
   * - left to the parent within 21 mV, VDD and VSS
     - 16.8, 8.0 mV
     - 17.16, 8.09 mV
   * - SRAM power, counted with the allowance
     - 70.4 of 92.8 mW (2562ab4)
     - 70.30 of 95.06 mW (release run)
   * - M9 supply straps, VDD and VSS
     - 31, 30 (61335d3)
     - 30, 29 (read-out and the hand-off abstract)
   * - pad centres, x
     - 29.87 to 179.87 and 4.87 to 204.87 µm, on an exact 50 µm grid
     - 29.868 to 179.850 and 4.871 to 204.847 µm (release run's feed points)
   * - macro placements, pin positions, outline, core, rows
     - as in the notes (61335d3)
     - the same to 0.01 µm (read-out)
   * - insertion delay and skew of ``clk``
     - 310.2, 77.1 ps and 291.2, 75.0 ps (b535cee)
     - the same (record run)

Not read out or not changed
---------------------------

The paragraph of the notes on the models' nominal delays and the sentence
on the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs were
not changed in this revision. The paragraph still gives the output hold
margins (92.7 ps and 43.2 ps) and the early paths' 18 to 214 ps of the run
of 61335d3, and the notes say so. The figures of the hand-off run are in the
table above. The sentence's figures equal those of the hand-off Liberty
(189.89 and 267.73 ps at SS, 125.17 and 176.32 ps at FF for ``clk``, 63.45,
78.41, 43.35 and 50.78 ps for ``apb_clk``).

The regions of the pin table are the pin plan's, the budgets, periods and
uncertainties are those of the hand-off SDCs (read from both files), and the
reset and credit figures are the interface's specified behaviour. None is a
figure of a run, and none was read out. The models' input arc differences
(22.8, 22.1, 14.4 and 13.6 ps) match the hand-off run's model checks, and
the 4 to 5% of the clock-to-output arcs was not recomputed.

The first probe session crashed (signal 11 in
``sta::Properties::pinArrival``) when it read an arrival property before
anything had timed the design, so the script times the design first. The
first sessions of the script stopped at the SDC parse (a pattern starting
with ``-`` taken by ``regexp`` as an option) and were run again.
