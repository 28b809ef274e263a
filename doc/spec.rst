Renamer specification
=====================

The renamer (module ``renamer``) sits between the two decode clusters and allocate in the efficiency core. Each cluster decodes its own predicted blocks, so the uops of consecutive blocks arrive on different ports and out of order. The renamer queues each cluster's uops in SRAM, merges the two queues by block sequence number, renames a group of up to six uops per cycle against one map table, allocates destination tags from two free lists and takes map checkpoints in SRAM for branch recovery. Up to six renamed uops per cycle leave on the allocate port.

The block is closed flat on ASAP7 with the yield-approved cell list, at 900 MHz on the core clock. It holds about 80,000 placed instances (the planned 50,000, corrected from measured counts in section Units) and ten SRAM macros. What is seen at the ports and registers is specified in Renamer interface, and this document does not repeat it. The review findings and their fixes are kept in Renamer design review.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - block-order queue
     - 128 uop entries and 16 block descriptors per cluster
     - four banks of 32 rows, equal to the sender's credit pools
   * - map table
     - 64 entries (32 integer, 32 FP) of 8 bits, 512 flops
     - one entry per architectural register
   * - ``FREE_TAGS``
     - 128 to 192 tags per class, a multiple of 8, planned 160
     - set from the first synthesis count (see Units)
   * - physical tags
     - 8 bits, ``32 + FREE_TAGS`` tags per class
     - at most 224 tags at 192
   * - free list
     - ``FREE_TAGS + 8`` positions in eight interleaved banks, 168 at 160
     - see Free lists
   * - checkpoints
     - 64, one SRAM row each per class (32 entries of 8 bits, 256 bits)
     - 6-bit checkpoint number on the allocate and redirect ports
   * - checkpoint record
     - 58 bits per checkpoint in flops, 3,712 flops
     - six destination fields (42 bits) and two free-list heads (16 bits)

Pipeline
--------

Every stage takes one core cycle. Cycle numbers are counted from a decode transfer in cycle ``t``.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - units
     - work
   * - ``t``
     - I
     - ``decode_port``
     - transfer captured in the port registers
   * - ``t+1``
     - S
     - ``block_queue``
     - transfer staged, its sequence relations to the queue state and to the other cluster registered
   * - ``t+2``
     - W
     - ``block_queue``
     - bank write, descriptor, side flops and block summaries updated
   * - ``t+3``
     - A
     - ``order_arbiter``
     - group formed from registered state only, bank read addresses and enables presented at the end of the cycle
   * - ``t+4``
     - R
     - ``slot_align``
     - bank read, eight bank outputs (four per cluster) aligned into six slots and registered as the M registers
   * - ``t+5``
     - M
     - ``map_table``, ``dependence``
     - 18 map reads (source 1, source 2 and old destination of six slots), intra-group compares
   * - ``t+6``
     - N
     - ``rename_stage``, ``free_list``, ``checkpoint``
     - previous-group bypass and select, tag allocation, map write, checkpoint write, group written into the output buffer
   * - ``t+7``
     -
     - ``alloc_port``
     - group shown on the allocate port from the head entry of the output buffer

A uop written into an empty queue is therefore shown on the allocate port seven cycles after its decode transfer. The requirement bounds this at eight cycles without contention, which leaves one cycle of margin. The bench reports the figure ``rename_latency_cycles`` as the number of cycles from a decode transfer into empty queues to the first cycle in which its uops are shown, and the specification's goal holds it at 8 or less.

``alloc_ready`` selects the pop of the two-entry output buffer directly. Its only other use is the input of the ``stall`` flop, which is set for the next cycle when the second entry will be full, so ``stall`` is a copy of that entry's occupancy flop. ``stall`` holds every stage from A to N while both entries are full. A held stage keeps its registers, takes no group at A and does not fire at N (no map write, no free-list pop, no checkpoint write). A group from N enters an empty buffer at the head, or the second entry behind a head that is not taken, so allocate sees ``alloc_valid`` before it has to raise ``alloc_ready``. The port registers, the W stage and the retire path keep working during a stall. No path runs from a port to a clock gate of the pipeline.

An earlier design held the pipeline for one cycle after every cycle with ``alloc_ready`` low. That hangs with an allocate that waits for ``alloc_valid``: after reset, with the buffer empty and ``alloc_ready`` low, the first group never leaves N (Renamer design review, R14).

A returned tag is registered at the retire port in cycle ``r``, appended to its free list in ``r+1`` and counted at A from ``r+2``. A redirect in cycle ``t`` is registered in ``t+1`` (``flush``). The restore runs from ``t+1`` to ``t+4`` and groups are taken again at A from ``t+5`` (see Checkpoints and restore). A is held until its counters have been loaded from the free lists after the replay. A count taken before the replay would overstate the free tags by the replayed destinations (Renamer design review, R17). A transfer in ``t+1`` is queued at the end of ``t+3`` and taken in ``t+5``, so it is shown on the allocate port eight cycles after the transfer, which is the eight-cycle bound with no margin.

Throughput
----------

Consecutive entries of a queue lie in consecutive banks (see Memories), and every bank has one read and one write port. A transfer writes at most three consecutive entries, so three different banks, and a group reads at most four consecutive entries of a cluster, so four different banks. Banks therefore never conflict, and the bank count sets the cap of four uops from one cluster per group. The map, free lists and checkpoints accept one group every cycle, and the previous-group bypass removes the only one-cycle dependence between groups. A group is therefore taken every cycle whenever the queued uops, the free tags and the free checkpoints allow one and allocate is ready.

With the four-per-cluster cap, a block of five or more uops limits its own groups (Renamer design review, R1). The throughput requirement is read as six uops per cycle whenever the next six uops in program order are queued with at most four of them from one cluster. This is the rule of Renamer interface, section Group formation.

A decode transfer carries at most three uops of one block, so a cluster delivers ``L`` uops in ``ceil(L/3)`` cycles and two clusters alternating deliver ``2L / ceil(L/3)`` uops per cycle. The sustained rate is the lesser of that and the group rate with full queues. Rates for blocks of equal length alternating between clusters, with allocate always ready and tags returned at rate:

.. list-table::
   :header-rows: 1

   * - block length
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - groups with full queues (uops per cycle)
     - 6
     - 6
     - 6
     - 6
     - 5
     - 6
     - 5.25
     - 5.33
     - 4.5
   * - delivery of the two decode ports
     - 2
     - 4
     - 6
     - 4
     - 5
     - 6
     - 4.67
     - 5.33
     - 6
   * - sustained (uops per cycle)
     - 2
     - 4
     - 6
     - 4
     - 5
     - 6
     - 4.67
     - 5.33
     - 4.5

With full queues, blocks of 7 settle into groups of 5, 6, 6, 4 (5.25 uops per cycle), blocks of 8 into 6, 6, 4 (5.33) and blocks of 9 into 4, 5 (4.5). The reference model predicts every group's size, and a run with random block lengths compares each group with it.

The workload run (``+test=workload``) sends three-uop blocks alternating between the clusters for about 2,000 cycles, with allocate always ready and retire returning tags at rate. Every group then holds six uops. The bench reports ``uops_per_cycle`` as the uops transferred on the allocate port divided by the cycles from the first transfer to the last, inclusive, and the specification's goal holds it at 6.0 or more. The same run gives the activity for power.

Units
-----

The RTL has one module per unit and one file per module. Counts cover every instance of a unit and rest on the planned ``FREE_TAGS`` of 160.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - instances (estimate)
   * - decode ports (2)
     - ``decode_port``
     - input registers, credit counters, post-reset credit grant
     - 1,200
   * - block-order queues (2)
     - ``block_queue``
     - four ``sram_1r1w_32x46`` banks, 16 descriptors, per-entry side flops (destination valid, FP class, branch flag), block summaries, pointers
     - 3,500
   * - ordering arbiter
     - ``order_arbiter``
     - group formation in program order, resource counters, bank read addresses
     - 2,000
   * - slot alignment
     - ``slot_align``
     - eight bank outputs to six slots
     - 2,500
   * - map table
     - ``map_table``
     - 64 entries, 18 read and 6 write ports, restore load
     - 17,000
   * - dependence logic
     - ``dependence``
     - intra-group check within each block segment, group prefix across block boundaries
     - 3,000
   * - free lists (2)
     - ``free_list``
     - FIFO of ``FREE_TAGS + 8`` positions, six allocations and six returns per cycle
     - 10,000
   * - checkpoints
     - ``checkpoint``
     - two ``sram_1rw_64x256``, checkpoint records, checkpoint pointers, restore sequencer, redirect registers
     - 7,000
   * - rename stage and output
     - ``rename_stage``, ``alloc_port``
     - N-stage registers, previous-group bypass, two-entry output buffer
     - 2,500
   * - APB registers
     - ``apb_regs``
     - registers, counters, handshake crossing
     - 1,000
   * - wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``, ``sram_1r1w_32x46``, ``sram_1rw_64x256``
     - kit ICG, synchronizer and SRAM cells behind project wrappers
     - in the units above
   * - hold buffers at SRAM inputs
     -
     - 992 inputs, 3 to 5 ``BUFx2_ASAP7_75t_L`` each
     - 3,000 to 5,000
   * - scan-shift hold, clock tree, repair
     -
     - about 2,800 hold cells on chain links, tree buffers and gates, repair
     - 3,500
   * - total
     -
     -
     - about 57,000

The units sum to 49,700 instances, close to the requirement's 50,000. The last three lines (Renamer design review, R11) add 4,000 (the middle of the hold-buffer range) and 3,500, for about 57,200. The 992 SRAM inputs are 58 per bank (read and write addresses, enables and 46 data bits, with ``wmask_in`` tied) and 264 per checkpoint SRAM: 8 x 58 + 2 x 264 = 992. The hold cells are ``BUFx2`` because the cell list removes every ``HB`` cell, all of which have fractional drive.

About 10,800 of the instances are flops: map 512, checkpoint records 3,712, free lists 2,688, queue side flops and descriptors 1,400, pipeline and port registers 2,200, control 300. As ``SDFHx1_ASAP7_75t_L`` (0.3645 µm²) they take 10,812 x 0.3645 = 3,941 µm².

``FREE_TAGS`` is set from the first synthesis count to the value that brings the placed count nearest 50,000. The free lists cost about 10,000 / (2 x 168) = 30 instances per position and list, so each step of 8 tags moves the block by about 8 x 2 x 30 = 480 instances. At 128 tags the estimate is still about 57,200 - 4 x 480 = 55,300, so unless synthesis comes in well below the estimate the rule gives 128. If the design is still off 50,000 at 128, the planned size in this document is corrected to the measured count.

The first synthesis at 160 tags gave 53,498 cells, so ``FREE_TAGS`` is 128. At 128 tags the block placed with 76,721 instances before the clock tree and hold repair (Runs, First placement at size), and with the staging cycle of the queues the run of 61335d3 synthesizes to 75,938 cells (section Measured size). The planned size is therefore corrected to about 80,000 placed instances before the clock tree, hold buffers and scan-shift hold cells, which the limit of 100,000 cells still covers. No function was cut to approach the earlier estimate.

Measured size
~~~~~~~~~~~~~

The table gives each unit as synthesized in the run of commit 61335d3, whose synthesis is of the frozen RTL, against the plan's estimate above. It is generated by ``scripts/unit_size.py`` from that run's hierarchical netlist and the Liberty files of its synthesis, which are the SS libraries of the three threshold voltages and the two SRAM models (``FLOW_HOME`` as in the Makefile)::

    python3 scripts/unit_size.py build/run8/results/asap7/renamer/base/1_2_yosys.v \
        $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* \
        $FLOW_HOME/platforms/asap7/lib/NLDM/{fakeregfile_32x46,fakeram7_64x256}.lib

The script reads the netlist with Yosys and counts each module instance with everything below it. The hierarchical synthesis keeps every module of the RTL, so each ``clock_gate``, ``sync_cell`` and SRAM wrapper is counted in the unit that instances it. The wrappers and others are the two ``reset_sync`` instances and the top level's own cells, which are 24 buffers that drive ``scan_out`` low until the chains are stitched, their tie cell and the two gates of ``hold``. Cells are standard cells, and the ten SRAM macros are left out (their area is given in section Floorplan). Flops are the cells whose names start with DFF, SDF, DHL or DLL. In this netlist they are 11,607 ``DFFHQNx1`` and the four ``DFFASRHQNx1`` of the reset synchronizers, since no latch is synthesized and the scan swap to ``SDFHx1`` comes at the floorplan. Clock gates are the ``ICG`` cells, buffers the ``BUF`` cells, and area is the Liberty cell area. The estimates are the plan's, at 160 tags.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - buffers
     - area (µm²)
     - estimate
     - off estimate
   * - decode ports (2)
     - 1,028
     - 358
     - 4
     - 24
     - 155.4
     - 1,200
     - -14%
   * - block-order queues (2)
     - 14,546
     - 2,246
     - 290
     - 1,220
     - 1,867.8
     - 3,500
     - +316%
   * - ordering arbiter
     - 3,205
     - 121
     - 1
     - 289
     - 360.4
     - 2,000
     - +60%
   * - slot alignment
     - 3,758
     - 306
     - 2
     - 339
     - 408.6
     - 2,500
     - +50%
   * - map table
     - 17,086
     - 656
     - 65
     - 2,902
     - 1,900.8
     - 17,000
     - +1%
   * - dependence logic (2)
     - 1,716
     - 0
     - 0
     - 196
     - 196.2
     - 3,000
     - -43%
   * - free lists (2)
     - 16,992
     - 2,454
     - 38
     - 1,676
     - 2,258.1
     - 10,000
     - +70%
   * - checkpoints
     - 7,975
     - 3,795
     - 67
     - 606
     - 1,582.5
     - 7,000
     - +14%
   * - rename stage and output
     - 8,414
     - 1,443
     - 4
     - 764
     - 1,119.4
     - 2,500
     - +237%
   * - APB registers
     - 1,177
     - 228
     - 7
     - 97
     - 153.2
     - 1,000
     - +18%
   * - wrappers and others
     - 41
     - 4
     - 0
     - 24
     - 4.3
     -
     -
   * - total
     - 75,938
     - 11,611
     - 478
     - 8,137
     - 10,006.4
     - 49,700
     - +53%

The map table, the checkpoints, the decode ports and the APB registers are within 30% of their estimates. The other units differ by more, for the reasons below.

The block-order queues come to more than four times their estimate. Each queue has 1,123 flops, which are the side flops of its 128 entries (640, each entry behind its own clock gate), the staged transfer (135), the descriptors (128), and the merge window, its refill, the pointers and control (220). The plan counted these flops but little of the logic around them. The refill reads eight side entries a cycle ahead, each a 32-to-1 select of five bits with a bypass from the staged transfer, and the fan-in of its 40 flops holds about 2,900 cells in each queue, mostly NAND2 (about 690), OA211 (680) and OR3 (390). Steering the staged transfer to the four bank write ports, a 3-to-1 select of 46 bits for each bank, takes about 800 cells a queue, the next merge window about 300 and the probe of the 16 descriptors for the other queue's sequence number about 240.

The ordering arbiter has only 121 flops, the twelve-entry order list of eight bits an entry and the three resource counters. The plan's function list names group formation, the resource counters and the bank read addresses, and these take about 780 cells of their own. The merge of both queues' pending entries into the order list takes about 1,880, and about 420 serve both. In the next order list every bit chooses among the seven shifts by the group's size and the six appended entries, which is why AO221 (403) and AO21 (280) lead the unit's cells.

Slot alignment registers the 276 bits of the group in M, and each bit is an 8-to-1 select of the bank outputs, decoded from its slot's bank number and valid bit. The selects take 3,150 cells, ten gates a bit (four AND2, four AO21, an AO22 and an AO221) and 336 buffers on the bank outputs, each of which feeds six slots. That is 13.6 cells a bit with the flop, against the nine a bit that the estimate allows.

The dependence logic is below its estimate. The intra-group check compares 6-bit register numbers, 15 pairs for each of the three lookups, with 278 XNOR2 and XOR2 cells, and the class positions are 3-bit prefix counts, so one copy holds 858 cells. The rename stage instances a second copy, ``u_replay_dependence``, for the destinations replayed in a restore. It synthesizes to the same 858 cells, since the hierarchy is kept and its constant inputs (slot valid bits tied high, source fields tied low) are not carried into it. Its three writer outputs are left open, so 385 of its cells, mostly XNOR2 (130), AND3 (92) and XOR2 (50), drive nothing and serve no function. The floorplan's dead-logic removal takes them out (``Removed 385 unused instances`` in its log), so they are not in the placed count. A search of the synthesized database for cells without a load found no other, apart from the tie cell that holds those source fields low.

The free lists come to 16,992 cells against 10,000 at 160 tags, and the plan's own scaling of 30 cells a position gives about 8,100 at 128. Each list holds 136 positions of 8 bits (1,088 flops) in 17 rows and costs about 62 cells a position. A row's clock gate opens for any push into the row while only some of its banks are written, so every storage bit has its own hold select and reset value, and the fan-in of the storage flops holds about 3,500 cells a list, mostly OAI21, OR3 and OA21. The head window reads three of the 17 rows in each of the eight banks and then selects twelve tags and six, which takes about 3,000 cells a list, mostly OA22 and AO22.

The rename stage with the output buffer comes to more than three times its estimate, and the output buffer alone exceeds it. The rename stage has 4,726 cells without the dependence logic, of which 479 are flops of the N registers and the previous group. Its 18 lookups each compare their register with the six destinations of the previous group and select among up to five new tags of the same group, six previous tags and the map tag, which takes about 3,100 cells with 628 XNOR2. The output buffer (``alloc_port``, 3,688 cells) holds two entries of 481 bits, 962 flops, with a select and clear of three gates (AND2, NOR2, AO21) ahead of each bit of the head entry, a clearing AND3 ahead of each bit of the second entry and an inverter behind each bit of the head entry.

Two causes run through every unit. Every rising-edge flop that the cell list keeps has only an inverted output, so 3,111 of the 4,649 inverters sit on a flop's QN. Also, 8,137 cells (10.7%) are buffers from synthesis. The flow removes 8,119 of them before global placement, and the other 18 go with the unused cells.

The units sum to 75,938 cells, 53% over the plan's 49,700. The placed count of the same run follows from it as below, with the instance counts of its synthesis, placement and tree-stage databases.

.. list-table::
   :header-rows: 1

   * - step
     - instances
   * - synthesized standard cells
     - 75,938
   * - unused cells of ``u_replay_dependence``, removed at the floorplan
     - -385
   * - synthesis buffers, removed before global placement
     - -8,119
   * - buffers at placement (port buffers, scan-enable tree, repair)
     - +4,698
   * - tie cells, one for each tied pin
     - +372
   * - tap and end cells
     - +3,148
   * - SRAM macros
     - +10
   * - placed
     - 75,662
   * - 944 gate clones, 168 inverters, 8,412 buffers (7,375 of them from hold repair, the rest the clock tree and repair) and five other cells
     - +9,529
   * - after the clock tree
     - 85,191

Internal boundaries
~~~~~~~~~~~~~~~~~~~

The front end (``decode_port``, ``block_queue``, ``order_arbiter``, ``slot_align``) ends at the M registers. The back end (``map_table``, ``dependence``, ``rename_stage``, ``free_list``, ``checkpoint``, ``alloc_port``) owns the retire, redirect and allocate ports. Every unit takes ``clk`` and the synchronous active-high ``reset`` of its domain, and every unit with clock gates takes ``scan_en``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``m_valid``, ``m_slot_valid[5:0]``, ``m_uop[275:0]``
     - front end
     - back end
     - the group in M, slot ``k`` in bits ``46k+45`` to ``46k``, held during a stall, cleared by ``flush`` and reset
   * - ``stall``
     - ``alloc_port``
     - every stage from A to N
     - both output buffer entries full, decided a cycle ahead
   * - ``flush``, ``flush_seq[7:0]``
     - ``checkpoint``
     - front end, back end
     - registered redirect, a one-cycle pulse in ``t+1``, with the sequence number of the first new-path block
   * - ``restore_busy``
     - ``checkpoint``
     - top
     - high from ``t+1`` to ``t+4`` of a restore
   * - ``hold``
     - top
     - ``order_arbiter``
     - no group at A, the OR of ``restore_busy`` and the inverse of ``control_valid``
   * - ``int_return[2:0]``, ``fp_return[2:0]``, ``ckpt_return``
     - back end
     - ``order_arbiter``
     - tags (0 to 6) and a checkpoint returned in this cycle, added at its end
   * - ``resource_load``, ``int_free[7:0]``, ``fp_free[7:0]``, ``ckpt_free[6:0]``
     - back end
     - ``order_arbiter``
     - counter load in ``t+4`` of a restore, including that cycle's returns
   * - ``group_width[2:0]``, ``cluster_width[2:0]``, ``control_valid``
     - ``apb_regs``
     - core
     - control values, static between groups, ``control_valid`` low from a core reset until the first control transfer completes
   * - ``status_int_free[7:0]``, ``status_fp_free[7:0]``, ``status_ckpt_free[6:0]``
     - back end
     - ``apb_regs``
     - registered free counts for STATUS
   * - ``event_group``, ``event_uops[2:0]``, ``event_stall``, ``event_redirect``
     - back end
     - ``apb_regs``
     - counter events

Group formation
~~~~~~~~~~~~~~~

The arbiter forms the group that Renamer interface, section Group formation defines. Its loop runs from the head state to the pointer update in one cycle. Per-cluster summaries of the next blocks (length, complete, cluster of the successor) are registered a cycle ahead, in W from the port registers and in A from consumption, so the loop holds only the prefix walk and the pointer add (Renamer design review, R12).

Stage A counts free tags of each class and free checkpoints in its own counters (``avail_int``, ``avail_fp``, ``avail_ckpt``). A group taken at A subtracts its destinations of each class and one checkpoint if it holds a branch. The side flops give each entry's destination valid, class and branch flag before the bank read. Groups in R, M and N are therefore already charged when A decides (Renamer design review, R4).

Renaming and bypass
~~~~~~~~~~~~~~~~~~~

The group in M reads a map that lacks the writes of the group in N. In its own N cycle it compares its sources and old destination with the destinations of the previous fired group (registered) and selects that group's new tags (registered). The youngest older slot of the same group wins, then the youngest matching slot of the previous group, then the map read. The previous-group registers are invalidated by a restore. The loop runs from register to compare to select to register, contains no map read and must close with no SLVT sequential and no gate of four devices in series.

Free lists
~~~~~~~~~~

Each class has a FIFO of ``FREE_TAGS + 8`` positions in eight interleaved banks (21 positions each at 160). Six allocations take consecutive positions at the head in slot order, and six returns write consecutive positions at the tail in lane order, so each bank sees at most one read and one write a cycle. Equal pointers mean empty. At reset the list holds tags 32 to ``31 + FREE_TAGS`` in order.

A list holds at most ``FREE_TAGS`` tags. The eight spare positions protect the positions that a restore replays (Renamer design review, R3). Let ``I`` be the number of destinations in flight when a group records its head ``h``. The list then holds ``FREE_TAGS - I`` tags from ``h``. Until a redirect to that group, at most ``I`` older uops and five slots of the group itself retire, so the tail stays at or before ``h + FREE_TAGS + 5``. That is at least three positions short of ``h + FREE_TAGS + 8``, where ``h`` lies after one wrap. The six positions from ``h`` keep their tags until the replay reads them.

Checkpoints and restore
~~~~~~~~~~~~~~~~~~~~~~~

A checkpoint is taken for each group that holds at least one branch, one SRAM write a cycle. The SRAM row is the map of its class at the start of the group, written from the map flops at the end of the group's N cycle. The record holds the group's six destination fields and both free-list heads at the start of the group. Checkpoints are allocated and freed in order, and a redirect also frees every checkpoint younger than the one it names. Exception recovery is outside this block.

With a redirect in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - cycle
     - restore step
   * - ``t+1``
     - ``flush`` empties both queues and descriptors, clears A, R and M and the output buffer, and presents the checkpoint SRAM read address
   * - ``t+2``
     - map loaded from both rows, free-list heads loaded from the record
   * - ``t+3``
     - destination writes of slots 0 to ``redirect_slot`` replayed through the normal map write path, with tags from the restored heads
   * - ``t+4``
     - ``resource_load`` sets the counters at A
   * - ``t+5``
     - groups taken again at A

The group in N during ``t+1`` is younger than the redirected one and must not fire. The checkpoint SRAM is single-port, and a write in that cycle would replace the restore read. A redirect during ``t+1`` to ``t+4`` restarts the restore with its own checkpoint and slot. Its ``flush`` cancels every step of the earlier restore from its own cycle on. The sequencer drops the later steps, and in the flush cycle itself the load, replay and counter-load strobes are gated by ``flush``, so no step of the earlier restore writes the map, the free-list count or the counters at A after the later checkpoint has been named. The port behaviour around a redirect is specified in Renamer interface, section Redirect.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - wrapper
     - macro
     - count
     - size (µm)
     - clocks
   * - queue banks, 32 x 46, one read and one write port
     - ``sram_1r1w_32x46``
     - ``fakeregfile_32x46``
     - 8
     - 6.08 x 16.80
     - ``rclk`` and ``wclk``, both on ``clk``
   * - checkpoints, 64 x 256, single port
     - ``sram_1rw_64x256``
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.80
     - ``clk``

Entry ``e`` of a cluster's queue lives in bank ``e mod 4``, row ``e div 4``. Read data appears after the read clock edge and holds while ``ren_in`` is low. ``wmask_in`` is tied high. The project writes its own behavioural models of both macros, because the kit's are a stub and a file with a malformed port list.

Both macros have typical Liberty only (0.7 V, 25 °C). Their timing is derated by 10% at every corner, and every figure in this document that rests on them is marked as an estimate. The Liberty gives a clock-to-output delay of 218 ps (240 ps derated) and 50 ps of setup and hold on every input. Signal pins lie on the west edge in R0 orientation, on M4.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - entry
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - north-west corner, from the core spine
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - east edge

Uncertainty is 33 ps for setup and 8 ps for hold on both clocks in both modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - checked
   * - ``func``
     - 0
     - 0
     - setup at SS, hold at SS and FF, port budgets
   * - ``shift``
     - timed as an input
     - 1
     - setup and hold of the chains, the capture paths and the scan-enable tree at SS and FF

In ``func`` both test inputs are held at 0 by case analysis. In ``shift`` only ``test_mode`` is held, at 1. ``scan_en`` is an input with 5 ns of input delay (half the shift period) against ``clk`` and against ``apb_clk``, so its tree is timed for setup and hold to every SE pin of both clocks' chains and to every clock gate's test enable, and its slews are checked with the rest. The functional paths are then timed at 10 ns in ``shift`` as well.

Clock tree and gating
~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the north-west corner. Every register group of a pipeline stage, and every array entry or row, has a ``clock_gate`` (``ICGx1_ASAP7_75t_L``) with ``scan_en`` on its test enable. Before the tree is built, the flow cuts the flops of every gate with more than 15 flops, or spread over more than 40 µm of half perimeter, into clusters of at most 12 flops within 40 µm by recursive bisection, and clones the gate so that each copy drives one cluster from its centre (944 clones in the run of 61335d3). It also makes every gate with more than two flops an ``ICGx5``, puts a ``BUFx5`` leaf buffer in front of each cluster of at most 12 gate-free flops spanning at most 40 µm (cut by recursive bisection) and one in front of each SRAM's clock pins, (Renamer design review, R8). The scan-enable tree is then built again on this legal placement, which is the one that is routed, with the clones' SE pins among its loads (section Scan). Clusters of about 25 on ``ICGx3`` gates, the first form, left 6,538 of 11,611 register clock pins over sign-off's 60 ps slew bar at TT (Runs, Clock tree). The tree builder is given only the root nets, so every flop and SRAM sits exactly one cell below the tree, and the gate or leaf buffer is the leaf driver. The SRAM clock pins (18 in all) hang on the register tree, not on a tree of their own. A placed trunk from the port was tried and dropped (Runs, Clock tree), so the tree is built from the port.

The requirement limits insertion delay to 350 ps and skew to 80 ps over every register and macro clock pin. The project's own scripts measure both at the tree stage and on the final database. Insertion delay is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - review chain (ps)
   * - trunk (port driver and trunk buffers)
     - 110
     - 24 + 84 = 108
   * - tree (three levels and cluster driver)
     - 180
     - 108 + 57 = 165
   * - gate (ICG driving its leaf cluster)
     - 60
     - 65
   * - total
     - 350
     - 338

The chain of Renamer design review, R9 came to 383 ps with a separate 45 ps leaf buffer below the gate. Driving the leaf cluster from the gate removes that buffer, which leaves 338 ps. Tree buffers may be SLVT within the SLVT cap. On the first tree of the flow, measured at SS, the port wire to the root took 86 ps and the root 51 ps, five tree levels 167 ps and an ``ICGx3`` with its cluster 43 ps, so the trunk and tree took about 300 ps against the 290 ps budgeted. With clusters of 12 on ``ICGx5`` gates the tree of the run of 61335d3 gives 311.7 ps of insertion delay and 58.0 ps of skew at the tree stage, and 290.8 ps and 51.6 ps on the final database with its extracted wires (Runs, Clock tree). The tree-stage figures estimate the clock wires on M5, as the tree stage does.

Resets
~~~~~~

``rst_n`` and ``apb_rst_n`` are released through ``reset_sync`` in their own domains. The synchronized core reset holds the flops through edge 2 after ``rst_n`` rises. Each decode port loads a four-bit wait counter with 13 during reset and opens its post-reset grant when the counter reaches zero in cycle 15, so the first credit is registered on edge 16 (Renamer interface, section Decode ports). Flops reset synchronously, because ASAP7 scan flops have no asynchronous reset. The synchronized reset of each domain is ORed into every ICG enable of that domain, so a reset reaches flops behind a closed gate (Renamer design review, R6). In ``test_mode`` the reset comes straight from the pin.

Control values and core register reads cross between the domains by request and acknowledge, through ``sync_cell`` two-flop synchronizers. ``control_valid`` is cleared by every core reset and set by the next completed transfer, and it holds A while it is low (Renamer design review, R7). Its level, not the reset, reaches the APB side through a ``sync_cell``, and the APB side starts a transfer whenever it sees the level low and no transfer is running. A core reset of a few core cycles between two ``apb_clk`` edges is missed by the synchronized reset but still leaves ``control_valid`` low (Renamer design review, R18). The core reset state also crosses through a ``sync_cell``, only to fail core register reads and to complete CONTROL writes at once while the reset lasts. The port behaviour is specified in Renamer interface, section Reset of one domain alone.

Scan
~~~~

Every flop is on a scan chain except the first stage of each ``sync_cell`` and the two ``DFFASRHQNx1`` flops of each ``reset_sync``, which have no scan form. The project's own odb script swaps flops to ``SDFHx1_ASAP7_75t_L`` and stitches the chains after placement, since ``scan_replace`` fails on ASAP7. There are 24 chains: chains 0 to 22 on ``clk`` and chain 23 on ``apb_clk``, each of at most 600 flops. At 192 tags the core holds about 11,300 flops, which needs at least 19 chains and puts about 490 on each of 23. ``SDFHx1`` has only a QN output, so every link inverts, and a bit arrives at ``scan_out`` inverted when its chain has an odd number of flops. Each chain is entered from its ``scan_in`` pin and left to its ``scan_out`` pin through a ``BUFx2`` beside the pin, placed by the stitch, since the ports reach no logic when the flow buffers its ports. A scan shift simulation passes a pattern through every chain.

``scan_en`` reaches about 13,000 SE and test-enable pins through a buffer tree of the flow's own, whose nets are kept from the placer's buffer removal and from repair. Its leaves drive clusters of at most 24 pins within 40 µm of half perimeter, cut by the same recursive bisection as the clock clusters. Leaves are clustered in turn under trunks (16 within 80 µm) and branches (8 within 120 µm), and the branches under one stem, which the root buffer at the ``scan_en`` pin drives alone. Each buffer is the smallest of ``BUFx2`` to ``BUFx16f`` that drives its estimated load (Liberty pin capacitance and a Steiner estimate of the wire at 0.173 fF/µm) at no more than 8 fF per unit of drive. The tree is built on the first global placement for timing-driven placement, again after the stitch, and last at the start of the tree stage. Built on the global placement alone, some leaves had reached 130 µm once the flops were legalised, with 340.9 ps of slew at SS against the 320 ps limit on the run of 61335d3.

Cell list and threshold voltages
--------------------------------

A script run at build time reads the kit's cell netlists and Liberty and removes these cells:

* every logic cell with fractional drive (``xp33``, ``xp5``, ``xp67``, ``x1p5``, ``x2p67`` and the like), fillers excepted
* every cell with four or more transistors in series in either network
* every SLVT flop, latch and clock gate

It writes the DONT_USE list and a removal report that gives each cell's reason. The kit's LEF, rules and decks are not touched. The list binds synthesis, placement, clock tree, hold repair and every ECO. A second script counts excluded-cell instances in every netlist that the flow writes, and the count must be zero. ``SDFHx1``, ``ICGx1`` and ``DFFASRHQNx1`` survive the series rule.

Flops, synchronizers and clock gates are LVT. Combinational cells and clock buffers may be SLVT, up to 35% of placed instances, counted by the project's own script. LVT is unrestricted.

Floorplan
---------

The core is a 1.5:1 rectangle, wider along the north and south edges, at 52% starting utilization. Utilization is the area of standard cells (scan flops included) and macros in the floorplan database over the core area. The outline was fixed at RTL freeze from these measured areas, and the floorplan script sizes it from their total, so that a later RTL change keeps it. The script stops when a netlist fills less than 50% or more than 53% of that core.

.. list-table::
   :header-rows: 1

   * - item
     - area (µm²)
   * - standard cells of the synthesized netlist, flops as ``DFFHQNx1``
     - 10,006
   * - scan flops, the growth from ``DFFHQNx1`` to ``SDFHx1``
     - 846
   * - queue banks, 8 x 6.08 x 16.80
     - 817
   * - checkpoint SRAMs, 2 x 33.25 x 46.80
     - 3,112
   * - total
     - 14,781

The core area is 14,781 / 0.52 = 28,425 µm². The die is the 1.5:1 rectangle, with a 1.08 µm margin around the core. The smallest such die on the ASAP7 site (0.054 µm) and row (0.27 µm) whose core holds 28,425 µm² is 209.74 by 139.86 µm (29,334 µm²), with a core of 207.58 by 137.70 µm (28,584 µm², 51.7% full at the floorplan). The estimate made before the first synthesis, at 160 tags, came to 12,326 µm² and a core of 189.0 by 126.1 µm. The measured cells are larger because the design synthesizes to about 76,000 cells at 128 tags (section Units).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``clk`` and ``rst_n`` at the west end, ``dec0_`` on the west half, ``dec1_`` on the east half
     - 2 + 156 + 156 = 314
   * - south
     - ``retire_`` on the west third, ``alloc_`` on the middle and east thirds
     - 61 + 482 = 543
   * - east
     - ``apb_p`` ports, ``apb_clk`` and ``apb_rst_n`` on the north half, ``redirect_`` on the south half
     - 83 + 18 = 101
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 50

The densest run is the allocate port, 482 pins over 126 µm, which is one pin in about five tracks at the 48 nm pitch of M4 and M5.

Macro placement
~~~~~~~~~~~~~~~

The queue banks stand upright in a band below the decode port registers. They form mirrored pairs (MY on the west, R0 on the east) whose pin edges face a shared channel of at least 6 µm. A pair is 6.08 + 6 + 6.08 = 18.2 µm wide, and its 304 signal pins leave the channel at both ends on 166 M3, 125 M5 and 93 M7 tracks per end. The four pairs are spread along the band, at most one pair in any 50 µm bump cell, with the cluster 0 pairs in the west half and the cluster 1 pairs in the east half, and the band lies under a bump row. Hold buffers for bank inputs sit in rows beside each pair, outside the channel. Slot alignment sits below the band on the vertical centre line of the core.

The checkpoint SRAMs stand one above the other on the east side, in R0 with their pins facing west to the map table, at least 10 µm from the east edge so that the redirect and APB wiring passes. The column is 93.6 µm tall and the band 16.8 µm, which leaves 15.7 µm of the core height for the decode registers and the halos. The free lists sit south-west between the retire pins and the map table. The floorplan script places macros on the manufacturing grid, flush with row boundaries, with halos that leave no row shorter than 14 µm beside them. The lower edges of the band and of both checkpoint SRAMs lie on multiples of 2.16 µm, the common pitch of the rows and the M4 tracks, so that an M4 track passes through the centre of every macro pin. Off that grid, pin access puts the access points off the tracks. The router then could not reach one bank's pins, and the checkpoint SRAMs, whose pins stand on every M4 track, kept about 17,000 violations at their pin edge (Runs, First detailed route).

::

     clk, rst_n     dec0 pins                        dec1 pins
     +-----------------------------------------------------------------+
     | dec0 port registers, credits   |  dec1 port registers, credits  |
     |  [B> <B]          [B> <B]      |   [B> <B]          [B> <B]     |  APB pins
     |  Q0 descriptors, side flops    |   Q1 descriptors    apb_regs   |
     |   ordering arbiter       slot alignment         +-------------+ |
     | free list INT |    map table          |         |< ckpt INT   | |
     |               |                       |         |   (R0)      | |
     |               |    dependence         |         +-------------+ |
     | free list FP  |    rename stage       |         |< ckpt FP    | |  redirect pins
     |               |                       |         |   (R0)      | |
     | retire regs   |    output buffer      |         +-------------+ |
     |               |                  checkpoint records, control    |
     +-----------------------------------------------------------------+
        retire pins              alloc pins

``[B> <B]`` is a bank pair with its pins facing the channel, and ``<`` marks the pin edge of a checkpoint SRAM. Test pins are on the west edge.

Power grid and IR drop
----------------------

M1 and M2 carry the rails, M5 and M6 carry straps, and M8 and M9 form a power-only mesh with the block's supply pins on M9. Signals and clocks route on M1 to M7, as the specification's limits state. M6 to M7 and M8 to M9 connections use the cut pitches that the DRC deck accepts. The M4 power pins of each macro are joined by M5 straps over the macro.

As built after the sign-off drop check of the first full run (Runs, Static drop on the floorplan, section Grid rework): the M8 and M9 straps are 1.98 µm wide at a pitch of 7.142 µm per net, a seventh of the bump pitch rounded down to the nanometre, so that each 16 µm pad lands on three straps of its net; M7 carries a 0.544 µm strap of each net every 10 µm; each queue bank has its own grid of M5 (0.12 µm at 0.64 µm pitch), M6 (0.288 µm at 1.536 µm) and M7 (0.544 µm at 2.048 µm) straps down to the M8 mesh; the checkpoint SRAMs keep M5 straps at 2 µm under the core straps.

The IR sources are the core's bumps, one grid per rail on a 50 µm square pitch, the two interleaved, landing as 16 µm pads on the M9 straps. Their coordinates are listed in the sign-off configuration. The specification's limit is a static drop of 3% per rail, 21 mV at the typical 0.7 V. For that analysis the specification's limits set 2.0 mW per ``fakeregfile_32x46`` and 4.5 mW per ``fakeram7_64x256``. The sign-off check adds these to each macro's own Liberty power at the workload, which its power check puts at 5.04 mW per queue bank and 2.56 mW per checkpoint SRAM, so each macro draws about 7.0 mW, 70.4 mW of the 92.8 mW measured on the first full run.

.. list-table::
   :header-rows: 1

   * - source (estimate)
     - basis
     - mW
   * - queue banks
     - 8 x 2.0
     - 16.0
   * - checkpoint SRAMs
     - 2 x 4.5
     - 9.0
   * - clocked flops
     - about 3,500 flops clocked per cycle x 1.8 fJ x 900 MHz
     - 5.7
   * - ungated trunk, tree and leaf gates
     - about 430 gates and the trunk
     - 1.0
   * - other cells
     - 46,000 x 0.1 toggles x 0.7 fJ x 900 MHz
     - 2.9
   * - total
     -
     - 34.6

The 1.8 fJ covers a flop's clock pin (about 0.9 fJ per cycle in the kit's TT Liberty) and its share of leaf wire and gate. Most array flops (checkpoint records, map entries, free-list rows) sit behind closed gates in a given cycle, which is why only about a third of the flops are clocked.

.. list-table::
   :header-rows: 1

   * - area
     - power
     - density (W/mm²)
     - to block average
   * - block, 189 x 126 µm
     - 34.6 mW over 0.0238 mm²
     - 1.45
     - 1
   * - one bank pair in a 50 µm bump cell
     - 4.0 mW of macros and 1.0 mW of logic over 0.0025 mm²
     - 2.0
     - 1.4
   * - one checkpoint SRAM in a 50 µm bump cell
     - 4.5 mW and 1.0 mW over 0.0025 mm²
     - 2.2
     - 1.5
   * - eight banks within 85 µm (rejected)
     - 16 mW over 85 x 50 µm, and logic
     - 4.2
     - 2.9

Spreading the pairs brings the band down from 2.9 to 1.4 times the block average (Renamer design review, R10). The checkpoint column is then at least as dense as the band, and the estimate reports both.

The drop is estimated on the floorplan database before placement. The macros are placed, the grid is built, and each rail is fed at its bump sources. Each macro draws its power above, and the logic power is spread at its average density over the rows: first the planned 9.6 / 0.0238 = 0.40 W/mm², and since the first full run the measured 22.4 mW over 22,123 µm², 1.0 W/mm², with each macro's Liberty power at the workload added as the sign-off check does. A static solve of each rail gives the worst node. If either rail exceeds 21 mV over the band or the checkpoint column, the M8 and M9 straps are made denser there. The sign-off IR check on the final database, at the workload's power, gives the figure that counts.

Timing budgets
--------------

Setup is timed at SS, 0.63 V, 100 °C, and hold at SS and FF. Every budget below starts from the 1,111 ps period less 33 ps of uncertainty and the endpoint's setup, and divides by 1.05 for the 5% late derate on the data path. It then subtracts the launching flop's clock-to-output delay where a flop launches. The kit's SS Liberty gives ``SDFHx1`` about 90 ps from clock to QN and about 30 ps of setup at the slews expected here, and ``ICGx1`` about 50 ps of enable setup. SRAM figures are derated by 10% instead of 5% and are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - stages
     - derivation (ps)
     - logic and wire (ps)
   * - register to register
     - W, M, N, A to pointer registers, bypass loop
     - (1,111 - 33 - 30) / 1.05 - 90
     - 908
   * - register to SRAM input (estimate)
     - A to bank addresses, W to bank write, N to checkpoint write
     - (1,111 - 33 - 55) / 1.05 - 90 - 73 of hold buffers
     - 811
   * - SRAM output to register (estimate)
     - R, restore load in ``t+2``
     - (1,111 - 33 - 30 - 240) / 1.05
     - 770
   * - register to clock-gate enable
     - ``stall`` and reset to the gates of A to N
     - (1,111 - 60 of gate delay - 33 - 50) / 1.05 - 90
     - 832

Between flops under distant leaf gates, the 5% early and late derates on the unshared part of the tree (at most 180 + 60 ps) take up to a further 24 ps. The arbiter loop ends at both the pointer registers (908 ps) and the bank address pins (811 ps). Without the registered summaries it came to about 1.05 to 1.1 ns (Renamer design review, R12).

Port budgets are external delays against the mean clock arrival at the block's registers, so insertion delay does not enter them. The port registers must sit near that mean. Every budgeted port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - external (ps)
     - internal share (ps)
     - derivation (ps)
     - input to register or register to pin (ps)
   * - ``decC_`` inputs
     - 500
     - 1,111 - 500 = 611
     - (611 - 33 - 30) / 1.05
     - 522
   * - ``decC_`` credit outputs
     - 500
     - 611
     - (611 - 33) / 1.05 - 90
     - 460
   * - ``alloc_`` outputs
     - 555
     - 1,111 - 555 = 556
     - (556 - 33) / 1.05 - 90
     - 408
   * - ``alloc_ready``
     - 555
     - 556
     - (556 - 33 - 30) / 1.05
     - 470
   * - ``retire_`` inputs
     - 610
     - 1,111 - 610 = 501
     - (501 - 33 - 30) / 1.05
     - 417
   * - ``redirect_`` inputs
     - 555
     - 1,111 - 555 = 556
     - (556 - 33 - 30) / 1.05
     - 470
   * - ``apb_p`` ports on ``apb_clk``
     - 4,000
     - 10,000 - 4,000 = 6,000
     -
     - not critical

``alloc_ready`` drives the pop select of both output buffer entries, 2 x 481 = 962 flops, and the ``stall`` flop, from the south edge within its 470 ps.

Hold is met with 8 ps of uncertainty at SS and FF. At SRAM inputs the Liberty asks 50 ps of hold on top (an estimate), which 3 to 5 ``BUFx2`` of about 14.5 ps each cover together with the launching flop's own delay. In ``shift`` the links of a chain that cross leaf clusters need hold cells against the skew, about 2,800 in all.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must come within 5% of the period (worst slack no worse than -56 ps) before routing starts. A longer path is fixed in the RTL, not in the flow.
