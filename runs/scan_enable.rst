Scan-enable tree
================

``scan_en`` reaches about 13,000 SE and clock-gate test-enable pins through
a buffer tree that ``flow/scan_enable.tcl`` builds. Its nets are kept from
the placer's buffer removal and from repair, so its slews come from the
grouping and sizing in that script alone.

Cause of the leaf at 340.9 ps
-----------------------------

On the run of 61335d3, sign-off found four SE pins at 340.9 ps of slew at
SS on ``scan_enable_leaf_219``, against the 320 ps limit, and the final
stage's SLVT swap brought them to 319.3 ps. The README put this down to
global placement moving four flops after the grouping. The databases of
that run show otherwise. The leaf's loads on ``3_3_place_gp.odb``, where
the stitch had just built the tree again from the final global positions,
and on ``3_place.odb``, after legalisation, are (x in µm)::

   3_3_place_gp.odb leaf at [29.1, 70.0] loads x: [1.5, 1.6, 1.6, ..., 4.2, 4.3, 160.3, 160.3, 160.5, 160.6]
   3_place.odb      leaf at [29.2, 69.9] loads x: [1.6, 1.6, 1.7, ..., 4.0, 4.4, 159.7, 160.1, 160.3, 160.5]

So the four flops were 156 µm from the rest when the group was made. The
old script sorted the loads into bands by y, each band by x, and cut the
joined list into groups of 24. A group that starts near the east end of
one band runs on into the west end of the next, so it can span the die.

Tree built from the loads on the legal placement
------------------------------------------------

The script now cuts the loads by the same recursive bisection as the clock
clusters (``flow/clusters.tcl``), each leaf at most 24 pins within 40 µm of
half perimeter, then leaves under trunks (16 within 80 µm), trunks under
branches (8 within 120 µm) and the branches under one stem, which the root
at the pin drives alone. Each buffer is the smallest of ``BUFx2`` to
``BUFx16f`` whose drive covers its load at 8 fF a unit, the load being the
Liberty pin capacitance and a Steiner estimate of the wire. The tree stage
builds it again on the legal placement after the gate clones are made, so
the clones' SE pins are among its loads and the split of overloaded leaves
is gone.

A trial on the tree-stage database of 61335d3 (a scratch session that
sourced the script and timed the nets with placement parasitics at SS)
gave:

.. list-table::
   :header-rows: 1

   * - tree
     - buffers by level
     - worst slew at SS (ps)
     - pins over 200 ps
   * - old, with the split leaves
     - leaves of 24 by bands, split by the tree stage; trunks, branches and a root
     - 296.8 (``u_checkpoint/g_record[8].u_gate/u_icg_clone_1/SE``)
     - 354
   * - new, root driving the branches
     - 547, 35, 6 and a root
     - 484.3 (``scan_enable_branch_4/A``)
     - 3
   * - new, with one stem under the root
     - 547, 35, 6, 1 and a root
     - 158.9 (``scan_enable_branch_5/A``)
     - 0

The root at the west edge could not drive six branches spread over the die
through one net, so the stem went in.

The first start of the full run on commit 0d5e040 was stopped in the tree
stage. The hook scripts share one scope, and the new script's loop variable
``span`` overwrote the tree stage's cluster span, so each of the 487
gate-free flops got a leaf buffer of its own::

   clock tree: 487 leaf buffers for 487 flops without a clock gate

Commit 6f9aa94 renames the loop's variables and sets the span again after
the script. The run was started again from the global placement, whose
stamp the change also touched.

Full run of 6f9aa94
-------------------

``make signoff BUILD=build/run9 NUM_CORES=12 SIGNOFF_ARGS=--record`` in a
clean clone of 6f9aa94. The tree stage built the tree on the legal
placement::

   clock tree: 913 clock gate clones for clusters of at most 12 flops
   scan enable: 12994 loads under 548, 35, 6, 1 buffers by level and a root (BUFx6f_ASAP7_75t_L 320 BUFx4f_ASAP7_75t_L 251 BUFx3_ASAP7_75t_L 9 BUFx2_ASAP7_75t_L 4 BUFx8_ASAP7_75t_L 5 BUFx12f_ASAP7_75t_L 1)
   clock tree: 51 leaf buffers for 487 flops without a clock gate

The final stage's SLVT swap, still in place for this run, found nothing to
do, and the final stage no longer runs it::

   eco_swap: 0 slew and 0 capacitance misses on 0 nets
   eco_swap: 0 drivers swapped, 0 slew and 0 capacitance misses left

Sign-off's electrical check passed with 0 pins over at every corner, the
worst pin being a functional net (``u_map_table/place7191/A``, 295.5 ps at
SS). The scratch session above, on the run's sign-off layout and SPEF,
gives for the enable:

.. list-table::
   :header-rows: 1

   * - database
     - setup from ``scan_en`` at SS
     - hold from ``scan_en`` at FF
     - worst slew on the tree at SS
   * - final of 8a513e2 (old tree, after the SLVT swap)
     - +4,333.3 ps
     - +79.7 ps
     - 319.3 ps (``u_map_table/g_entry[17].tag[2]`` SE)
   * - final of 6f9aa94 (tree on the legal placement, no swap)
     - +4,393.3 ps (``u_apb_regs/u_read_data_gate/u_icg`` SE)
     - +98.8 ps (``u_rename_stage/n_payload[40]`` SE)
     - 132.2 ps (``scan_enable_leaf_456/A``)

The worst slew on the tree is 41% of the 320 ps limit, inside the 288 ps
asked for. The whole sign-off run gave setup slack of +31.4 ps (func, SS)
and +1,617.5 ps (shift, SS), against +25.9 ps on 8a513e2.

The same run failed three checks. ``crossings`` found 5,359 reset crossings
in ``shift`` with no entry: with ``scan_en`` now free there, the capture
paths from ``rst_n`` and ``apb_rst_n``, which ``test_mode`` passes straight
to the flops' reset logic, are live. An entry of scheme ``other`` for the
shift mode (commit d4c40bd) makes ``signoff run --only crossings`` on the
same final database pass 11 of 11. ``electrical`` (port buffers) and
``slack`` (hold) both failed at ``scan_in[9]``::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]
   fail hold/func/SS: -0.016119 ns (at least 0), scan_in[9] to u_int_list/g_row[1].position_tag[1][23]$_SDFFCE_PN0P_/SI; 1 of 25591 endpoints miss, by 0.01612 ns in all
   fail hold/func/FF: -0.001647 ns (at least 0), scan_in[9] to u_int_list/g_row[1].position_tag[1][23]$_SDFFCE_PN0P_/SI; 1 of 25591 endpoints miss, by 0.001647 ns in all

``flow/scan_stitch.tcl`` connects every ``scan_in`` port straight to its
chain's first flop; on 61335d3 too, ``scan_in[9]`` drove an SI pin straight
on ``3_place.odb`` and got its buffer (``hold15213``) only from hold repair
at global route. On 6f9aa94 the hold repair at global route, on its own
estimate of the wires, did not find the path failing, so no buffer came;
with the extracted wires the ECO's session reads -16.9 ps in the flow's
mode. The routed ECO in
``eco/scan_in_buffers.tcl`` (``runs/eco.rst``) is the fix for this
database; a port buffer in the stitch needs a full run.

Scan enable timed in shift
--------------------------

Both sign-off modes used to hold ``scan_en`` by case analysis, so its tree
was never timed. The ``shift`` mode now leaves it free, with 5 ns of input
delay (half the shift period) against ``clk`` and, with ``-add_delay``,
against ``apb_clk``, and holds only ``test_mode`` at 1. The flow's own mode
is unchanged. ``signoff run signoff/renamer.toml --only timing`` with this
SDC on the final database of 8a513e2 passed every timing check (slack 42
of 42, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3
of 3, electrical 13 of 13)::

   setup_slack_shift_SS_ns=1.622102 hold_slack_shift_FF_ns=0.006703
   setup_slack_func_SS_ns=0.025938 hold_slack_func_FF_ns=0.006703

The worst shift paths are those of the chains and the capture paths, as
before. A scratch session on the same layout and sign-off SPEF
(``find_timing_paths -from [get_ports scan_en]`` in the ``shift`` mode, one
corner a session, as sign-off reads it) gives the enable's own paths and
the tree's worst slew:

.. list-table::
   :header-rows: 1

   * - database
     - setup from ``scan_en`` at SS
     - hold from ``scan_en`` at FF
     - worst slew on the tree at SS
   * - final of 8a513e2 (old tree)
     - +4,333.3 ps (``u_apb_regs/read_data[3]`` SE)
     - +79.7 ps (``u_checkpoint/g_record[46].fields[9]`` SE)
     - 319.3 ps (``u_map_table/g_entry[17].tag[2]`` SE)

The slew equals the sign-off command's electrical figure for that database.

Port buffers on the scan inputs
-------------------------------

``flow/scan_stitch.tcl`` now puts a ``BUFx2`` beside each ``scan_in`` pin
as it stitches the chain, with the port's net kept from repair, so that a
chain input never meets its first flop straight and hold repair can still
add cells behind the buffer. The flow through global placement of this
change (``make global-place``, ``check-place``, ``check-floorplan``,
``early``, ``count-excluded`` and ``vt-share`` on ``3_3_place_gp.odb``,
``BUILD=build/stitch_try``) passed, with every ``scan_in`` port on its own
buffer::

   0 scan_in[0] [('scan_in_buffer_0', 'BUFx2_ASAP7_75t_R')]
   check_place: 0 failures
   check_floorplan: 0 failures, 0 listed in signoff/pending
   build/stitch_try/results/asap7/renamer/base/3_3_place_gp.odb: 75587 instances, 0 of excluded cells

It changes the placement, so it is judged by the next full run.

On the run of 62e7a21, the same scratch session on sign-off's layout and
SS extraction gave::

   scan_en SS max: slack 4370.1 ps at u_apb_regs/read_data[16]$_SDFF_PP0_/SE
   scan_en SS min: slack 157.5 ps at u_checkpoint/g_record[59].fields[14]$_DFF_P_/SE
   scan_en tree SS: worst slew 123.6 ps at scan_enable_branch_5/A

The FF corner was not run in that session; sign-off's shift mode found no
hold miss from ``scan_en`` at FF on that run.
