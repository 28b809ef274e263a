Renamer integration
===================

The renamer is handed to the application processor as a hardened block, which the processor places eight times. It is closed flat on ASAP7 at 900 MHz on ``clk``, with its own clock tree, scan chains, power mesh up to M9 and ten SRAM macros inside. This document gives what the parent needs to place, connect, clock, power and time the copies. The ports' behaviour is specified in Renamer interface, and the design in Renamer specification.

The figures are of release 1.3. Its layout was built by the flow at commit 1cfa39a (build ``run``), and the closing ECO of commit d6b3edf added one slew buffer and 67 hold buffers to it, which gives the hand-off database. Each figure names one of the runs below, and every run after the flow run is on the hand-off database.

Since commit 37c98b5 the flow builds a different layout (11 slew buffers at global route, a new detailed route, and 73 hold buffers from the closing ECO). That layout is not released, and no figure here is of it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
   * - flow run
     - 1cfa39a
     - ``make build/renamer/final.gds BUILD=build/run NUM_CORES=12`` from synthesis to GDS
   * - record run
     - d6b3edf, on the flow run's build, its figures committed in 1487c4d
     - ``make signoff BUILD=build/run NUM_CORES=12 SIGNOFF_ARGS=--record``, which runs the closing ECO ``eco/signoff_misses.tcl``, signs the hand-off database as ``renamer_eco`` and whose own checks include the clock tree and the scan shift
   * - hand-off run
     - d6b3edf
     - ``make handoff BUILD=build/run NUM_CORES=4``
   * - read-out
     - d6b3edf
     - ``scripts/integration_figures.tcl`` at SS and FF and ``scripts/integration_layout.tcl`` on the hand-off database (Runs, Integration figures)

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``renamer.gds``
     - merged into the parent's GDS by its cell name ``renamer``
   * - abstract
     - ``renamer.lef``
     - placement and routing of the parent
   * - timing models
     - ``renamer_slow_max.lib``, ``renamer_slow_min.lib`` (SS), ``renamer_fast_max.lib``, ``renamer_fast_min.lib`` (FF)
     - the parent's timing in the function mode, a late and an early view of each corner, one corner a session
   * - netlist
     - ``renamer.v``
     - flat timing and equivalence of the parent, with scan and the clock tree and without fill, decap or tap cells
   * - parasitics
     - ``renamer.spef``
     - flat timing at SS and at FF, with ``read_spef -path`` for each copy
   * - constraints
     - ``renamer_func.sdc``, ``renamer_shift.sdc``
     - the block's own timing with its netlist and SPEF, and its port budgets
   * - cell list
     - ``cell_list.py``, ``dont_use.txt``, ``removed.tsv``
     - the cells that an ECO in the parent may not use inside the block

ASAP7 has one extraction rule set, so the one SPEF serves both corners.

Outline and origin
------------------

The block is a rectangle of 209.736 by 139.86 µm (29,334 µm²) with its origin at the south-west corner (``FOREIGN renamer 0 0``). The core lies 1.08 µm inside each edge, 207.58 by 137.70 µm, and its rows are 0.27 µm high on the 0.054 µm site (read-out). The outline was fixed at RTL freeze (Renamer specification, section Floorplan).

In orientation R0 the clock enters at the north-west corner, the decode clusters on the north edge and allocate and retire on the south edge. A copy mirrored about the y axis (MY) has its clock at the north-east corner and the pins of cluster 1 west of those of cluster 0.

Pins
----

Signal pins are 0.024 µm wide and 0.084 µm deep, on M5 on the north and south edges and on M4 on the east and west edges. Each group lies in a region along its edge, counted from the west end on the north and south edges and from the south end on the east and west edges. The order of the pins inside a region is the pin placer's, and the abstract gives each pin's position. The pin sizes and the positions as placed (pin centres) are the read-out's.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layer
     - region (µm)
     - as placed (µm)
   * - core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - north
     - M5
     - 1.00 to 5.00
     - 4.81, 4.91
   * - decode cluster 0
     - ``dec0_*``
     - 156
     - north
     - M5
     - 5.00 to 104.87
     - 15.66 to 92.65
   * - decode cluster 1
     - ``dec1_*``
     - 156
     - north
     - M5
     - 104.87 to 204.74
     - 104.94 to 167.05
   * - retire
     - ``retire_*``
     - 61
     - south
     - M5
     - 5.00 to 69.91
     - 29.48 to 69.90
   * - allocate
     - ``alloc_*``
     - 482
     - south
     - M5
     - 69.91 to 204.74
     - 70.00 to 159.08
   * - redirect
     - ``redirect_*``
     - 18
     - east
     - M4
     - 5.00 to 69.93
     - 68.27 to 69.90
   * - APB, with ``apb_clk`` and ``apb_rst_n``
     - ``apb_*``
     - 83
     - east
     - M4
     - 69.93 to 134.86
     - 70.00 to 97.55
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 50
     - west
     - M4
     - 5.00 to 134.86
     - 5.00 to 134.80
   * - supply
     - ``VDD``, ``VSS``
     - 2
     - the whole outline
     - M9
     - 30 and 29 straps
     -

``apb_clk`` lies at 97.55 µm and ``apb_rst_n`` at 93.42 µm on the east edge, ``scan_en`` at 70.09 µm and ``test_mode`` at 93.90 µm on the west edge. The densest run is the allocate port, 482 pins placed over 89.1 µm, one pin every 0.185 µm, which is about one in four M5 tracks at the 48 nm pitch. The pin plan is checked against the abstract and the final DEF by ``scripts/check_lef_pins.py`` on every hand-off.

Clock
-----

``clk`` enters at the north-west corner and ``apb_clk`` on the east edge. Each copy has its own tree from the pin. The parent's tree must deliver ``clk`` to each copy's pin early by the clock arrival at the block's reference pin (below), so that the block's registers are clocked with the parent's and the port budgets hold.

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - final database
   * - insertion delay of ``clk`` (latest register or SRAM clock pin, SS)
     - 308.2 ps
     - 292.8 ps
   * - skew of ``clk``
     - 64.7 ps
     - 63.5 ps

These are the record run's, measured by ``scripts/clock_tree.tcl`` at SS with the flow's ``BUFx8_ASAP7_75t_L`` driving the port, on the tree stage's database with its clock wires estimated on M5 and on the hand-off database with its SPEF (Runs, Clock tree). The insertion delay limit is 350 ps and the skew limit 80 ps. The figures give the spread of the block's sinks. The latest sink is an SRAM clock pin at the tree stage and a register's clock pin on the final database.

The port budgets count from the mean clock arrival at the registers, which the hand-off SDC gives as a reference pin, the clock pin of the register nearest that mean at SS and FF together. The hand-off SDC has no driving cell on the clock ports, and a port path adds the reference pin's late arrival to a maximum external delay and its early arrival to a minimum one, both with the 5% derates. The timing models carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``, 201.9 and 270.3 ps at SS and 134.5 and 178.9 ps at FF for a rising edge (``apb_clk`` 73.2 and 90.2 ps, 51.8 and 60.6 ps), without the derates. OpenSTA adds them only when the parent is timed with ideal clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - SS, late and early (ps)
     - FF, late and early (ps)
   * - ``clk``
     - ``u_map_table/old_map_tag[36]$_DFF_P_/CLK``
     - 258.7, 224.2
     - 170.0, 148.4
   * - ``apb_clk``
     - ``u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK``
     - 88.7, 76.0
     - 60.2, 52.2

The arrivals are the read-out's, with the hand-off SDC and SPEF and an ideal edge at the pin. Sign-off reports another figure of the same tree, ``clock_arrival_clk_func_SS_ns`` and ``clock_arrival_clk_func_FF_ns`` (0.250 and 0.163 ns in the record run). It is the mean over the block's registers, SRAMs left out, of each register's clock arrival midway between its early and late arrival, timed with the flow's SDC, which drives the clock port with ``BUFx8_ASAP7_75t_L``. The reference pin is chosen as the register nearest this mean. The read-out with that driving cell on the hand-off database gives the same means (249.99 ps at SS, 162.51 ps at FF), with the reference pin midway at 250.01 ps and 162.49 ps. Without the driving cell the midway arrival is 8.6 ps lower at SS (241.4 ps) and 3.3 ps lower at FF (159.2 ps), and the late arrival lies 17.2 ps (SS) and 10.8 ps (FF) above the midway one. The two figures therefore differ by the driving cell and by half the derates' spread, and must not be mixed. For ``apb_clk`` sign-off gives 0.094 and 0.061 ns, which the read-out with the driving cell also gives (93.75 ps and 60.57 ps).

The parent balances its tree to the reference pin's arrival, timed with the parent's own driver on the port. Midway between early and late, that arrival is 250.0 ps at SS and 162.5 ps at FF with a ``BUFx8_ASAP7_75t_L``. Balancing to the insertion delay instead would clock the block's registers about 25 ps before the parent's at SS (292.8 ps against the reference pin's late 267.7 ps with the same driver), which would take that much from every input budget and from the hold margin of every output.

Port budgets and timing views
-----------------------------

Every budget is an external delay against the mean clock arrival at the block's registers (the reference pin, section Clock), with the port driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF. The block meets every one at SS and FF in both modes, with a worst setup slack of +14.8 ps (function mode, SS) and a worst hold slack of +8.8 ps (FF) in the record run. The closing ECO repairs hold inside the block to 10 ps in the flow's view, since a parent's flat timing can read hold inside a block a few picoseconds worse than the block alone.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, max (ps)
     - external delay, min (ps)
   * - ``decC_`` inputs and credit outputs
     - ``clk``
     - 500
     - 0
   * - ``alloc_`` outputs and ``alloc_ready``
     - ``clk``
     - 555
     - 0
   * - ``retire_`` inputs
     - ``clk``
     - 610
     - 0
   * - ``redirect_`` inputs
     - ``clk``
     - 555
     - 0
   * - ``apb_p`` ports
     - ``apb_clk``
     - 4,000
     - 0
   * - ``scan_in``, ``scan_out`` and ``scan_en``, function mode
     - ``clk``, and ``apb_clk`` for chain 23
     - 555, 5,000 for chain 23
     - 0
   * - the same, shift mode
     - ``clk``, and ``apb_clk`` for chain 23 and for ``scan_en``
     - 5,000
     - 0

The period of ``clk`` is 1,111 ps in the function mode and 10,000 ps in shift, and ``apb_clk`` is 10,000 ps and asynchronous to ``clk``. Uncertainty is 33 ps for setup and 8 ps for hold. In shift the functional ports keep their budgets against the 10 ns clock.

The views go with the modes as follows. The Liberty models are of the function mode only, a late (max) and an early (min) view for SS and for FF, each corner written in a session with only its own corner loaded. The SDC of each mode holds the budgets above with the derates, exceptions and case analysis of that mode, and times the block with ``renamer.v`` and ``renamer.spef``. The shift mode has no model, and the parent times scan shift flat or with the block's own SDC.

The two views of a corner are read together, one corner a session: at SS ``read_liberty -corner slow -max renamer_slow_max.lib`` and ``read_liberty -corner slow -min renamer_slow_min.lib``, and at FF the same with ``-corner fast`` and the fast views. OpenSTA takes setup checks and late paths from the max view and hold checks and early paths from the min view. The max view holds the late clock-to-output and input-to-output arcs, and the min view the early ones, which serve the parent's hold checks at the block's outputs. Both carry the same setup and hold arcs. Every arc equals the routed block under the hand-off SDC, with its 5% early and late derates, at the 10 fF budget load plus the pin's own capacitance, and lies at most 0.01 ps to the safe side: setup, hold and late arcs are never shorter than the routed paths, and early arcs never longer (Runs, Hand-off views, section Late and early timing views). The views hold the block's derates already, so a parent that derates every cell must set the factors of the renamer instances back to 1.0. They bound the block only when the parent is timed with propagated clocks, and only at the budget load, since a heavier load adds wire delay after the output driver that the tables do not hold. The block meets its own output hold budget with at least 99.4 ps at SS and 48.4 ps at FF (``alloc_uop[165]``, hand-off run), and its early clock-to-output paths are 49.9 to 275.0 ps shorter than the late ones at SS and 29.2 to 145.6 ps at FF.

The APB port has combinational paths from ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` and some ``apb_pwdata`` bits to ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``, at most 249.6 ps from ``apb_psel`` to ``apb_pready`` in the late view at SS. The two 4,000 ps budgets leave them about 2 ns of the 10 ns period.

Resets
------

``rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and released through a two-stage synchronizer in their own domains, so the parent may assert them in any order. At power-up, ``apb_clk`` must give at least one rising edge while ``apb_rst_n`` is low, before ``rst_n`` rises. Until then the APB flops hold their power-up state, which can reach the core as control values. A low pulse of one core cycle or more on ``rst_n`` is a full core reset. The synchronized core reset is released by the second rising edge of ``clk`` after ``rst_n`` rises, so the first transfer at a port of the core domain can complete on the third edge, and ``apb_rst_n`` and ``apb_clk`` behave in the same way. The count assumes that ``rst_n`` rises at least the synchronizer's recovery time before the first edge, and otherwise every figure below moves one cycle later. In the SDC, ``rst_n`` is bounded by one core period and ``apb_rst_n`` by one APB period, neither with a hold check.

After a core reset the renamer grants each decode cluster its full credit pools, 128 uop entries and 16 block descriptors, at most 7 credits of each kind a cycle (Renamer interface, section Decode ports). Counting edge 1 as the first rising edge of ``clk`` after ``rst_n`` rises, both credit outputs are zero up to cycle 15 and the first grant is shown in cycle 16. The uop grant then lasts 19 cycles and the block grant 3 cycles. Each cluster must be out of reset with both counters at zero and count the credit outputs from cycle 16 at the latest. It may start earlier, since nothing is shown before.

The core takes no group after a core reset until the control values have come from the APB side, so ``apb_clk`` must run and ``apb_rst_n`` must be released for a copy to rename at all. A core reset shorter than two APB clock periods may not be seen on the APB side, and an access then completes after the reset as usual. While the APB domain is in reset ``apb_pready`` is low. An APB reset alone returns CONTROL to its reset values and sends them to the core, while traffic through the core goes on (Renamer interface, section Reset of one domain alone).

Scan
----

Each copy has 24 scan chains. Chains 0 to 22 shift on ``clk`` and chain 23 on ``apb_clk``. The scan flops are ``SDFHx1`` and its larger sizes, which have only a QN output, so every link inverts and a chain with an odd number of flops delivers its bits inverted at ``scan_out``. The lengths were traced on the hand-off netlist by the record run's scan shift check:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - at ``scan_out``
   * - 0, 1, 4, 7, 11, 14, 17, 22
     - ``clk``
     - 503
     - inverted
   * - 2, 3, 5, 6, 8, 9, 10, 12, 13, 15, 16, 18, 19, 20, 21
     - ``clk``
     - 502
     - true
   * - 23
     - ``apb_clk``
     - 49
     - inverted

That is 11,603 scan flops. The same check flushed every chain of the hand-off netlist in simulation with no wrong sample. The eight flops left off the chains are the four first stages of the synchronizers and the four flops of the two ``reset_sync``, which have no scan form.

In test ``test_mode`` is held at 1, so ``reset_sync`` passes ``rst_n`` and ``apb_rst_n`` straight to the flops, and ``scan_en`` at 1 shifts. Both are 0 in function mode. Shift runs at 10 ns on both clocks. ``scan_en`` reaches 13,017 pins (the SE pins of the 11,603 scan flops and the test enables of the 1,414 clock gates) through the block's own tree of 586 buffers. In the read-out with the shift-mode SDC it arrives 232.3 to 346.6 ps after the pin at SS and 139.6 to 225.6 ps at FF, with the 5% derates and the delay of the ``BUFx2_ASAP7_75t_L`` that drives the pin. Its shift-mode budget is 5,000 ps against both clocks.

Power
-----

The supply pins are the block's own M9 straps, 30 of ``VDD`` and 29 of ``VSS`` (read-out), each 1.98 µm wide at a pitch of 7.142 µm per net, a seventh of the bump pitch, so that each 16 µm pad lands on three straps of its net. M8 and M9 form the block's power mesh (Renamer specification, section Power grid and IR drop).

The drop analysis of the record run fed each rail at the bump feed points of the sign-off configuration (``signoff/bumps.toml``), one grid per rail on a 50 µm pitch, the two interleaved. The x of a pad is that of the strap at its centre:

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres, x (µm)
     - pad centres, y (µm)
     - feed points
   * - ``VDD``
     - 29.868, 79.862, 129.856, 179.850
     - 20.72, 70.72, 120.72
     - 396, 11 along each of the three straps under a pad, 1.6 µm apart
   * - ``VSS``
     - 4.871, 54.865, 104.859, 154.853, 204.847
     - 45.72, 95.72
     - 286, on two straps under each pad at the west and east edges and three elsewhere

The parent's bumps must land on these points, or the block's drop figures do not hold.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the workload (TT, function mode)
     - 95.16 mW
     - record run
   * - static drop on ``VDD``, hand-off database
     - 3.32 mV (0.47%)
     - record run
   * - static drop on ``VSS``, hand-off database
     - 12.92 mV (1.85%)
     - record run
   * - limit, 3% of 0.7 V
     - 21 mV
     -

In the parent the drops of the levels add, so the parent's own drop from its bumps to the block's M9 straps comes on top of the block's. Within the 21 mV, the block's share leaves 21 - 3.32 = 17.68 mV on ``VDD`` and 21 - 12.92 = 8.08 mV on ``VSS`` to the parent. The power includes each SRAM's typical Liberty power at the workload and the allowance that the specification's limits add on top, 2.0 mW per queue bank and 4.5 mW per checkpoint SRAM. Counted this way, the SRAMs draw 70.30 mW of the 95.16 mW in the record run, 45.30 mW from their Liberty and 25.0 mW of allowance.

Keep-outs and routing layers
----------------------------

The block routes its signals on M2 to M7, and the record run finds no signal wire on M1, M8 or M9. M1 and M2 carry the cell rails, M5 to M7 carry straps, the queue banks' own grids among them, and M8 and M9 form the power mesh with no signal. The hand-off run's abstract obstructs every layer from M1 to M9 over the whole outline, so the parent routes no wire over a copy. M8 and M9 over the block are its supply, which the parent reaches through the bumps on the M9 pins. The signal pins lie on the outline, so the parent's wires reach them from outside, and the abstract has no halo. The channel around each copy is the parent's to size, with room for the pin fan-out of the allocate run on the south edge.

Macros and their views
----------------------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (µm)
     - placement (µm, orientation)
   * - ``u_queue0/g_bank[0..3].u_bank/u_macro``, ``u_queue1/g_bank[0..3].u_bank/u_macro``
     - ``fakeregfile_32x46``, 32 x 46 with one read and one write port
     - 6.08 x 16.80
     - along y = 112.32, in mirrored pairs (MY on the west, R0 on the east) at x = 20.52, 33.10, 70.52, 83.11, 120.53, 133.11, 170.53, 183.11
   * - ``u_checkpoint/u_int_rows/u_macro``, ``u_checkpoint/u_fp_rows/u_macro``
     - ``fakeram7_64x256``, 64 x 256 single port
     - 33.25 x 46.80
     - (164.59, 56.16) and (164.59, 8.64), R0, pins facing west

The placements are the lower-left corners of the macros on the hand-off database (read-out). The macros are the kit's fake memories. Their LEF is the platform's, their Liberty is typical only (0.7 V, 25 °C), and their behavioural models are the project's own, since the kit ships a stub and a file with a malformed port list (Renamer specification, section Memories). They have no layout. The block's GDS places them as empty cells, and the parent's layout needs the real memories' GDS under those names.

What rests on the typical-only SRAM views
-----------------------------------------

The SRAM timing comes from one typical view at every corner, derated by 10% early and late in the SDC where the logic has 5%. The block's internal paths into and out of the SRAMs are therefore estimates at SS and FF: the bank address and write paths, the bank read into slot alignment, the checkpoint write and the restore load. So are the 50 ps of hold that the SRAMs' Liberty asks at every input, which the hold buffers at the macro inputs cover. No port path of the block passes an SRAM, so none of the arcs of the timing models rests on these views (Runs, Hand-off views, section SRAM views).

The power and drop figures rest on them too. The SRAMs' power at the workload is their typical Liberty power with the limits' allowance on top, and it is most of the block's power (section Power), so the 95.16 mW and the drop figures above are estimates in the same way.

Taking release 1.3
------------------

Release 1.3 is the layout of 1.2 with 67 hold buffers added by the closing ECO, so that hold inside the block keeps a margin for the parent's flat timing. Its RTL, ports, registers, outline, pins, clock tree and scan chains are those of 1.2. An integrator of 1.2 replaces these views and figures:

.. list-table::
   :header-rows: 1

   * - view or figure
     - change from 1.2
   * - ``renamer.gds``, ``renamer.v``, ``renamer.spef``
     - replaced. The netlist has 67 more ``BUFx2_ASAP7_75t_R`` cells, and 171 nets are routed again.
   * - ``renamer.lef``
     - unchanged, the same file to the byte
   * - timing views and SDC
     - replaced, with the same budgets, periods, uncertainties and derates. The worst hold slack inside the block is +8.8 ps, against +1.3 ps in 1.2, and the worst setup slack is +14.8 ps, against +14.6 ps.
   * - reference pins
     - ``u_map_table/old_map_tag[36]$_DFF_P_/CLK`` for ``clk``, since the mean arrival moved by 0.4 ps and another register now lies nearest it. Its late arrivals are 258.7 ps at SS and 170.0 ps at FF, against 258.8 ps and 169.8 ps at the reference pin of 1.2, so the parent's tree needs no change beyond that of the SDC. ``apb_clk`` keeps its reference pin and arrivals.
   * - clock tree
     - unchanged, with an insertion delay of 292.8 ps and a skew of 63.5 ps on the final database after the new extraction
   * - power and drop
     - 95.16 mW, 3.32 mV on ``VDD`` and 12.92 mV on ``VSS``, as in 1.2 to 0.01 mW and 0.01 mV

Taking release 1.2
------------------

Release 1.2 is a new layout of the block, built from the RTL of 1.1 with one mend in the APB registers. Its ports, addresses and registers are those of 1.1. An integrator of 1.1 therefore replaces every view and balances the clocks to the new reference pins:

.. list-table::
   :header-rows: 1

   * - view or figure
     - change from 1.1
   * - ``renamer.gds``, ``renamer.v``, ``renamer.spef``
     - replaced by those of the new layout, with the same outline, macro placements and supply straps
   * - ``renamer.lef``
     - replaced. The outline, the pin plan and the supply pins are unchanged, and every signal pin lies in its region of the plan. The pin placer has placed the pins anew, so the spans of decode cluster 0, retire, allocate and APB and the positions of ``apb_clk``, ``apb_rst_n`` and ``test_mode`` differ (section Pins), and the parent's routes to the pins must be redone.
   * - timing views and SDC
     - replaced, with the same budgets, periods, uncertainties and derates. The worst setup slack inside the block is +14.6 ps and the worst hold slack +1.3 ps, against +14.18 ps and +5.10 ps in 1.1.
   * - clock tree
     - built anew, with an insertion delay of 292.5 ps and a skew of 63.7 ps on the final database
   * - scan chains
     - the same 24 chains with the same lengths. ``scan_en`` reaches 1,414 clock gates through 586 buffers.
   * - reference pins
     - ``u_decode0/block_grant_left[3]$_SDFF_PP0_/CLK`` for ``clk``, with late arrivals of 258.8 ps at SS and 169.8 ps at FF against 257.7 ps and 168.8 ps in 1.1. ``u_apb_regs/cluster_width_copy[0]$_SDFF_PP0_/CLK`` for ``apb_clk``, with 88.7 ps and 60.2 ps against 77.8 ps and 50.5 ps, so the parent's ``apb_clk`` tree must reach the pin about 10 ps earlier than for 1.1.
   * - software
     - no register change, and ID still reads 0x52454E02. A read of a core register that is crossing when a core reset begins completes with ``apb_pslverr`` or with a value that the register held (Renamer interface, section Reset of one domain alone). In 1.1 such a read could return zero without an error.
