First placement at size
=======================

The whole block was taken through synthesis, floorplan, scan swap, power grid and placement at 1.111 ns with ``FREE_TAGS`` at 128.

Timing-driven global placement
-------------------------------

With ORFS's timing-driven global placement on, the placer stopped in its first timing-driven iteration, inside the virtual ``repair_design``, and printed nothing for 25 minutes::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 246, overflow: 0.631, keep resizer changes at: 1, HPWL: 361217435
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     66178

The run was stopped. The same netlist placed without the timing-driven mode finished global placement in about five minutes, and the ordinary ``repair_design`` after it took 46 seconds (508 buffers in 263 nets). The stall was the scan enable, one net of about 11,000 pins left to the placer's repair. The flow now builds the scan-enable tree itself on the first global placement (``flow/scan_enable.tcl``), and timing-driven global placement then finishes in about nine minutes.

Placement without the timing-driven mode
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 71,780 (13,240 µm² with the macros)
   * - placed instances
     - 76,721, of which 10 macros
   * - standard-cell area
     - 10,647 µm²
   * - utilization after global placement
     - 52.3%
   * - die
     - 206.2 x 137.7 µm
   * - WNS, TNS at SS
     - -448 ps, -74.2 ns
   * - SLVT share of the synthesized cells
     - 31.9% (``scripts/vt_share.py``)

The stage's report has no ``repair_timing`` yet, so the figures are before sizing. The failing endpoints group as follows (``report_checks`` by start and end register group, worst 3,000 endpoints)::

    7   -448.0 u_checkpoint/event_redirect -> u_queue0/merge_pointer
   25   -426.7 u_checkpoint/event_redirect -> u_queue0/window
    7   -169.9 u_decode1/port_seq -> u_arbiter/order_valid
   39   -104.4 scan_en -> u_queue0/g_side
  132    -77.0 scan_en -> u_decode0/port_uop

Every endpoint below -100 ps lies in the front end's merge, which appends newly queued uops to the arbiter's order list in the cycle after their decode transfer. The loop runs from the port registers' sequence numbers through a compare in one queue, the other queue and the arbiter, and back into the first queue's merge pointer: about 1,420 ps of cells and wire against 1,050 ps. The registered redirect joins this loop early and carries a fanout of several thousand. The back end, with the map table and the group-to-group bypass, has no endpoint in the worst 3,000.

The scan enable is free in the flow's function mode with half a period of input delay, and reaches every scan flop and clock gate, so it shows up to -104 ps. It is a static test control in function mode.

Size
----

The plan estimated about 50,000 placed instances. At 128 tags, the smallest setting, the block has 76,721 before the clock tree and hold repair. About 7,900 of the synthesized cells are buffers. The specification's planned size is corrected to the measured figure. No function was cut and nothing was added to reach a size.

The difference is broken down by unit in the specification's table of measured sizes (Renamer specification, section Units), taken from the run of 61335d3, which synthesizes to 75,938 cells against the plan's 49,700 and places 75,662 instances. Most of it lies in three units. The block-order queues (14,546 cells against 3,500) read eight of their 128 side entries a cycle ahead for the refill of the merge window. The free lists (16,992 against 10,000) give every storage bit its own hold select and read the head window through three selects of 17 rows. The rename stage and output buffer (8,414 against 2,500) compare each of 18 lookups with the previous group's six destinations and hold two output entries of 481 flops. Two causes run through every unit. Every rising-edge flop that the cell list keeps has only an inverted output, which puts an inverter on most flop outputs (3,111 in all), and synthesis leaves 8,137 buffers, which the flow removes before global placement. The 385 cells of the replay copy of the dependence logic that drive nothing are removed at the floorplan.

Next
----

The merge loop is restructured in the RTL so that the sequence-number relations are registered one cycle ahead and the redirect acts only at register inputs (Runs, Merge loop). The scan enable gets its own buffer tree and is held by case analysis in function mode.
