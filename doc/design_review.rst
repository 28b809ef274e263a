Renamer design review
=====================

The plan in Renamer specification was reviewed before design work by reviewers who had no part in it and who had only the requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported only the faults that they could show. Faults found more than once are merged into one row. The specification carries every fix, and no requirement was eased. A row stays open until the test or run that covers it has been run and passed. A later change to the architecture is reviewed in the same way and adds its rows here.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Blocks of eight uops alternating between the clusters give groups of 4, 6, 4 and then 6, 6, 4 repeated, 5.33 uops per cycle. The cap of four uops from one cluster and six uops per cycle whenever the next blocks are queued cannot both hold for blocks of five or more.
     - high
     - The throughput requirement is read as six uops per cycle whenever the next six uops in program order are queued with at most four of them from one cluster. The workload uses three-uop blocks alternating between the clusters. The specification gives the rate for each block length.
     - Workload run, ``uops_per_cycle`` at least 6.0 (the specification's goal). A run with random block lengths compares every group's size with the reference model.
     - passed: workload run 6.0 uops per cycle, and the random block-length run matches every group size (``signoff --only bench``)
   * - R2
     - ``alloc_ready`` registered at the port. After ready low then high, the port flops still hold the group that was just taken, so allocate takes it twice, or a refused group is lost.
     - high
     - ``alloc_ready`` drives the pop of the output buffer directly, which is its only unregistered use. A registered copy stalls the pipeline, and the buffer has two entries.
     - Backpressure run with random ``alloc_ready`` patterns. The scoreboard fails on a duplicated or missing group.
     - passed: backpressure run
   * - R3
     - A free list of exactly ``FREE_TAGS`` positions, full after reset. Slot 0 of a group writes r1, takes tag 32 from position 0 and retires, and its old tag 1 is written back at position 0. A redirect to slot 1 replays slot 0 from position 0 and maps r1 to tag 1. Equal head and tail also confuse full with empty.
     - high
     - ``FREE_TAGS + 8`` positions per list, holding at most ``FREE_TAGS`` tags.
     - Directed test of this sequence with a full list. The rename pipeline model checks tag ownership after every restore.
     - passed: restore run on a full list; the rename pipeline model finds the fault with no spare positions and passes with them
   * - R4
     - Stage A checks tags and checkpoints, but N allocates them three cycles later. With 62 checkpoints in use, three branch groups pass A in consecutive cycles and the third overwrites the oldest live checkpoint. With 10 integer tags free, two groups of six destinations both pass. A cannot see destination classes, which are held in the SRAM payload.
     - high
     - Destination valid, FP class and branch flag of each queue entry are kept in flops. A subtracts the tags and checkpoints of the groups in R, M and N.
     - Runs with all 64 checkpoints in use and with the free lists held near empty by slow retire. The scoreboard fails on a reused live checkpoint or a duplicated tag.
     - passed: scarce run with all 64 checkpoints in use and near-empty free lists
   * - R5
     - A redirect in cycle ``t`` that the arbiter has not yet seen. It frees four entries, and the credit flops show them in ``t+1``, after the sender has set its pools to full. The sender then holds 132 uop credits and overruns the queue. The output flops show wrong-path groups in ``t`` and ``t+1``.
     - high
     - Credits and allocate groups shown in the redirect cycle and the next are void. The sender ignores them and allocate drops them. The renamer clears its credit and ``alloc_valid`` flops from the registered redirect.
     - Redirect run with one cluster stalled after the redirect. The bench's sender model fails on a credit overflow, and the scoreboard on a wrong-path group taken outside the void cycles.
     - passed: redirect run; the decode credit model finds the overflow when only the redirect cycle is void
   * - R6
     - Synchronous reset behind closed clock gates. With ``alloc_ready`` low, the gates of R, M, N and the output buffer stay closed through a 20-cycle reset, so old groups survive it and appear after reset.
     - medium
     - The synchronized reset of each domain is ORed into every ICG enable of that domain.
     - Core reset run with ``alloc_ready`` held low across the reset. The four-state reset simulation (Icarus).
     - passed: core reset run with ``alloc_ready`` low, and the four-state reset simulation
   * - R7
     - A core reset alone after software set a width limit of 4. The core copy returns to 6 while the APB register still reads 4.
     - medium
     - After a core reset ends, the APB side sends every control value again, and the core takes no group until that transfer completes.
     - Run with a CONTROL write, a core reset alone, then a read-back and a check of the group width.
     - passed: APB reset run with the control write, core reset and read-back
   * - R8
     - A clock trunk of the block's own with one ICG per stage. The gated groups differ in size by a factor of ten and lie about 100 ps apart in depth, against the 80 ps skew limit. An earlier ASAP7 block with 72 gates measured 84 ps.
     - high
     - Each ICG is cloned so that it drives one leaf cluster of about 25 flops, and every gated net is listed for the tree builder. The trunk is dropped if skew stays above 80 ps.
     - The project's skew script at the tree stage and on the final database.
     - passed: gates cloned per cluster of at most 12 flops within 40 µm, cut by bisection, made ``ICGx5``, with ``BUFx5`` leaves cut the same way for the other flops; skew 58.0 ps at the tree stage and 51.6 ps on the final database with its extracted wires, and sign-off's clock slew bar of 60 ps at TT met at every register clock pin (worst 40.6 ps), all on the run of 61335d3, where clusters of 25 had given 105.0 and 93.4 ps of skew (run of 2562ab4) (Runs, Clock tree)
   * - R9
     - Insertion delay from the north-west corner with port driver 24 ps, trunk 84 ps, three tree levels 108 ps, cluster driver 57 ps, ICG 65 ps and leaf buffer 45 ps, 383 ps in all against 350 ps.
     - medium
     - Budget of trunk 110 ps, tree 180 ps and gate 60 ps, with the gate as leaf driver. Tree buffers may be SLVT within the cap.
     - The project's insertion-delay script at the tree stage and on the final database.
     - passed: 311.7 ps at the tree stage with wires estimated on M5, as the tree stage estimates them, and 290.8 ps on the final database with its extracted wires (run of 61335d3); the platform's clock wire resistance, 2.7 times M5's, had read 357.9 ps on the tree stage of bc73c96; a placed trunk made it 16 ps worse (Runs, Clock tree)
   * - R10
     - IR drop under the queue banks. Eight banks at 2.0 mW within about 85 µm give 3.8 W/mm² over their bump cells, about 3.3 to 3.8% drop when an earlier ASAP7 measurement is scaled, against 3%.
     - high (estimate)
     - Bank pairs are spread along the band, at most one pair per 50 µm bump cell, with the band under a bump row. The drop is estimated on the floorplan database before placement, and the M8 and M9 straps are made denser over the band if it misses.
     - Static IR solve with the bump sources on the floorplan database, then the sign-off IR check on the final database.
     - passed: the sign-off IR check on the final database of bc73c96 gives 4.1 mV on VDD and 12.9 mV on VSS against 21 mV at 94.4 mW. On 2562ab4 it had given 34.9 and 46.0 mV: each SRAM draws about 7 mW (its Liberty power plus the limits' figure), each 16 µm pad touched one strap of its net, and a bank had an M7 strap of one net only over it. The rework gave each bank its own M5, M6 and M7 straps down to M8, M7 straps every 10 µm, and a mesh at a seventh of the bump pitch with 1.98 µm straps. The floorplan solve reads 3.0 and 11.4 mV on the new floorplan (Runs, Static drop on the floorplan, section Grid rework)
   * - R11
     - The instance estimate left out 3,000 to 5,000 hold buffers at the 992 SRAM inputs, about 2,800 scan-shift hold cells and the clock tree. The cell list removes the ``HB`` cells, so ``BUFx2`` at 14.5 ps is the hold cell. The 10,800 flops alone take about 3,950 µm².
     - low
     - The estimate carries these lines, about 57,000 instances at 160 tags. ``FREE_TAGS`` is set from the first synthesis count, and the outline is sized from the measured area with these cells.
     - First synthesis and placement counts in the run table. The planned size in the specification is corrected if the design is still off it at 128 tags.
     - passed: ``FREE_TAGS`` set to 128 from the first synthesis count, and the specification's planned size corrected to about 80,000 before the tree; the frozen RTL places with 75,652 instances and has 85,033 at global route, hold buffers included (Runs)
   * - R12
     - The ordering arbiter's loop from the raw head descriptors to the pointer update comes to about 1.05 to 1.1 ns against the 1.111 ns period.
     - medium
     - Per-cluster summaries of the next blocks are registered a cycle ahead, so the loop holds only the prefix walk and the pointer add.
     - Placed timing at SS, with the arbiter's worst path in the run record.
     - passed: the merge of new transfers into the order list failed placed timing by 448 ps and was pipelined one more cycle (R13, Runs, Merge loop); the frozen RTL places with WNS 0.0 ps at SS and has +11.5 ps at global route
   * - R13
     - A staging cycle was added after review in each queue's write path, so the sequence relations of a transfer are registered before the merge. A uop now reaches the allocate port seven cycles after its decode transfer. The change was reviewed by reading against Renamer specification, Renamer interface and the RTL of the queues, the arbiter, the decode ports and the checkpoint unit, and no failing case could be shown. The cases worked were steady alternating traffic, a block boundary with the next block in the descriptors, in staging, in the port registers in the same or the next cycle or later, the refill path for entries written in the same cycle, and reads and writes of one bank row. An entry is read at least one edge after its write, and a freed row is written again four cycles after its read at the earliest. The other cases were a redirect with a transfer staged or in the port registers and a second redirect one cycle later, credits around a redirect, pool accounting with the extra stage, the eight-cycle bound (seven cycles from an empty queue and eight after a redirect) and a core reset with a transfer staged.
     - medium
     - The eight-cycle bound still holds with one cycle to spare. The testbench and the reference model follow the new latency.
     - ``signoff --only design,bench``, in which the latency run gives ``rename_latency_cycles`` 7, the redirect run sends redirects one and two cycles after a decode transfer, so that the transfer is in the port registers or in the staging register, and the core_reset run asserts a core reset while a transfer is staged. Each case comes at a block start and inside a block, and the scoreboard, the credit model and the reference model check the traffic that follows. The queue bank model asserts that no row is read and written on one edge, and a case that drives the model with such a read and write fails. ``signoff --only coverage,mutants`` on the same bench.
     - passed: ``signoff --only design,bench`` passes all 16 bench items with ``rename_latency_cycles`` 7 and ``redirect_latency_cycles`` 8, and the bank assertion holds in every run. ``signoff --only coverage,mutants`` passes with 99.7% of lines and 99.1% of branches covered, and with 29 of 30 mutants and 20 of 20 control mutants caught.
   * - R14
     - Allocate holds ``alloc_ready`` low until it sees ``alloc_valid``. The pipeline stalls in every cycle after ``alloc_ready`` was low, so after reset the first group never leaves N and the port stays empty.
     - high
     - The pipeline stalls only while both output buffer entries are full. The ``stall`` flop copies the second entry's occupancy a cycle ahead, and a group enters an empty or half-full buffer while ``alloc_ready`` is low.
     - Backpressure run with an allocate that raises ``alloc_ready`` one to three cycles after it sees ``alloc_valid``, from reset and after the buffer drains. The reference model's test of the same allocate.
     - passed: backpressure run with the waiting allocate, and the model test. The fault ``stall_after_refusal`` of the sign-off configuration restores the earlier stall rule and fails the backpressure run at the stall assertion of ``alloc_port``. Without that assertion the run fails at the scoreboard ("group taken in cycle 378 not shown in cycle 382").
   * - R15
     - A decode cluster that leaves reset late. The renamer shows the post-reset grant from the third edge after ``rst_n`` rises, so a cluster that starts counting credits some cycles later misses part of its pools and never reaches 128 uop and 16 block credits.
     - high
     - The first credit is shown in cycle 16 after the ``rst_n`` release, counted with the synchronizer's two stages, and each cluster must count credits from cycle 16 at the latest. A wait counter in each decode port holds the grant back.
     - Reset_order run with senders that ignore the credit outputs until cycle 16 and must then reach full pools, and a check that no credit is shown earlier. The reference model's test of the first credit cycle.
     - passed: reset_order run, which fails on the earlier grant ("credits 7/7 shown in core cycle 3 after the rst_n release, before cycle 16"), and the model test
   * - R16
     - A second redirect during a restore. The specification let it restart the restore but gave neither the fate of the earlier restore's SRAM load, replay and counter load in each cycle, nor which later redirects are legal, so the model, the testbench and the RTL could each read it differently.
     - medium
     - A later redirect cancels every step of the running restore from the cycle after it, and names the earlier checkpoint at the same or an earlier slot, or an older live checkpoint. The restore strobes are gated by ``flush`` in its own cycle.
     - Redirect run with two redirects one to five cycles apart, to an older checkpoint and to the same checkpoint at an earlier slot, each followed by traffic checked against the model. The reference model's test of the same spacings.
     - passed: redirect run and the model test. The fault ``restore_not_cancelled`` of the sign-off configuration lets the earlier restore run on and fails the redirect run ("slot 0 tags src1 86 src2 0 dst 100 old 70, expected 86 0 97 70").
   * - R17
     - New-path traffic right after a redirect, with the integer list restored to 6 free tags, a replay of 5 and retire idle. If A counted tags before the replay had updated the map and both heads, a new-path group with three integer destinations would pass A and take tags still in use.
     - high
     - A is held from the registered redirect until its counters are loaded after the replay (``t+1`` to ``t+4``), while queue writes go on. A uop sent in ``t+1`` is shown in ``t+9``, eight cycles after its transfer, stated as its own figure.
     - Scarce run with the free lists held near empty by slow retire, a redirect whose replay takes most of the remaining tags and new-path traffic from ``t+1``. The scoreboard fails on a duplicated tag or a free count that wraps. The reference model's tests of the replay count and of the latency.
     - passed: scarce run and the model tests. The fault ``early_counter_load`` of the sign-off configuration loads A's counters in the replay cycle and fails the scarce run ("group of 1 uops expected (taken in cycle 424), 6 shown from cycle 428").
   * - R18
     - A core reset of six core cycles (6.7 ns) between two ``apb_clk`` edges, in mid-traffic, after software set a width limit. A resend triggered by the APB side seeing the reset misses it, so the core keeps the reset widths or, with a hold on control values, never takes a group again.
     - high
     - The core's ``control_valid`` flop is cleared by every core reset and set only by a completed control transfer, and A is held while it is low. Its level is synchronized into the APB domain, and the APB side sends every control value whenever it sees it low, after an APB reset as well.
     - Core_reset run with the short reset between ``apb_clk`` edges, then traffic, the group width checked against CONTROL and a read-back, and an APB reset during the resend.
     - passed: core_reset run with the six-cycle reset. The fault ``resend_on_seen_reset`` of the sign-off configuration resends only after the APB side has seen the reset and fails the core_reset run ("no group renamed in 300 cycles after the core reset").

The reviewers also checked these points and found them sound: bank use on write and read, the one-group bypass, the checkpoint row as the map at the start of the group, the six-cycle latency from an empty queue, port and credit widths, sequence-number wrap, the tag range at reset, port budgets and stage timing other than the arbiter, pin counts on each edge, macro area and the outline arithmetic, the SLVT cap with LVT sequentials, and the survival of ``SDFHx1``, ``ICGx1`` and ``DFFASRHQNx1`` under the rule of four devices in series.
