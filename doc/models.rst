Models
======

The renamer has three models outside the RTL. A Python reference model predicts every tag on the allocate port and every group that is taken. Two Murphi models, checked exhaustively with Rumur, cover the decode-port credits and block order across a redirect, and the rename pipeline with its map, free list, checkpoints, bypass and restore. The Murphi models run at the smallest sizes at which their requests still collide, and each finishes in under five minutes on two threads. ``make -C model`` runs both (it is not part of CI), ``make -C model test`` runs the reference model's own tests, and ``make -C model counterexamples`` reruns every counterexample listed below.

Reference model
---------------

``model/renamer_model.py`` has two layers. ``RenameState`` is transaction level. It holds the map of each class, a FIFO free list of ``FREE_TAGS`` + 8 positions for each class, and the 64 checkpoints, and it renames a group, returns retired tags in lane order, frees the oldest checkpoint and restores to a slot. Because the free lists are FIFOs that start in a fixed order, these operations alone fix every tag. ``CycleModel`` wraps it with the block-order queues, group formation as stated in the Renamer interface (section Group formation), the A, R, M and N stages, the two-entry output buffer, the post-reset credit grant and the redirect timing. A uop transferred into an empty queue is shown seven cycles later.

The command line gives the rate table (``rates``), the free-list restore sequences (``r3``), and the tags of a transaction-level case file (``case FILE``). Case files in ``tests/cases`` with the suffix ``.case`` are run by the model's tests, and their ``expect`` lines are the values the testbench must see.

The rate table below is measured over 2,520 cycles after warm-up with ``FREE_TAGS`` at 128, blocks alternating between the clusters, allocate always ready and retire returning every group 8 cycles after its transfer on the allocate port. "From the decode ports" means one transfer per cluster per cycle, at most three uops of one block in a transfer, with the credit pools of the specification. The model agrees with the plan in every column.

.. list-table:: Uops per cycle by block length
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
   * - queues full, model
     - 6
     - 6
     - 6
     - 6
     - 5
     - 6
     - 5.25
     - 5.33
     - 4.5
   * - queue-full groups, repeating
     - 6
     - 6
     - 6
     - 6
     - 5
     - 6
     - 5 6 6 4
     - 6 6 4
     - 5 4
   * - from the decode ports, model
     - 2
     - 4
     - 6
     - 4
     - 5
     - 6
     - 4.67
     - 5.33
     - 4.5
   * - decode-port groups, repeating
     - 2
     - 4
     - 6
     - 5 3
     - 6 4
     - 6
     - 3 5 6
     - 4 6 6
     - 4 5

For blocks of eight the start of a run shows groups of 4, 6, 4, 6, but the repeating pattern is 6, 6, 4, which gives 16 uops in three cycles.

The free list sets a second limit. Each uop with a destination holds one tag, counted from stage A until two cycles after it retires and returns its old tag, and six of those cycles lie inside the renamer (four from A to the allocate port, two from retire to use). Six uops per cycle therefore need ``6 (D + 6) <= FREE_TAGS``, where D is the number of cycles from a group's allocate transfer to its retire. At 128 tags D must be 15 or less. With D of 16 the model gives 5.82 uops per cycle (128 tags over 22 cycles) for the lengths that otherwise reach six. At 160 tags the bound is 20 cycles.

Decode credit model
-------------------

``model/decode_credit.m`` models two senders, the port registers, the block-order queues with their descriptors, the arbiter's longest prefix, the credit flops with the post-reset grant, and the redirect. A rule for the predictor hands the next block to either cluster, and one clock rule per cycle chooses each cluster's transfer size, the number of uops the arbiter takes (any number up to the longest legal prefix, which stands for allocate stalls and missing tags) and whether a redirect arrives. The transfer of cycle *t* is in the port register in *t* + 1 and is written to the queue at the end of *t* + 1, so it can be taken in *t* + 2. The RTL holds each transfer one cycle more in a staging register, where its sequence relations are computed, and takes it from *t* + 3. The model leaves that cycle out, because it delays every transfer of a cluster alike and changes no order, credit count or void cycle.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - uop pool, block pool per cluster
     - 128, 16
     - 3, 3
   * - credits shown per cycle, each kind
     - 7
     - 1
   * - uops per transfer, per block
     - 3, 32
     - 2, 2
   * - group width, cluster width
     - 6, 4
     - 2, 1
   * - sequence numbers
     - 256
     - 4
   * - restore cycles
     - 4
     - 4

The credit width of 1 makes the grant of a pool of 3 outlast the two void cycles, which is the smallest case in which a redirect meets the grant. The checks are: no credit overflow at a sender, no queue or descriptor overflow, no transfer that starts a block before the previous block's last transfer, no uop of a discarded path taken, no two queue heads carrying the next sequence number, conservation of both credit kinds outside the void cycles, and, as a liveness property, that every credit can come home to its sender.

The run explores 571,663 states in about 45 seconds with no error.

The model leaves out the uop payloads and renaming, the APB side, core reset after the start, and the distinction between the causes of a short group. Redirects may arrive in any cycle, including before any group has been transferred, which is more than the specification allows. At most one decoded block waits in each cluster.

Decisions taken in the model:

* The credit for an entry read out in cycle *T* is shown in *T* + 1, and the grant and the read-outs share one pending count per kind that is shown at up to the per-cycle maximum.
* The registered redirect flushes the queues and clears the credit flops and the pending counts at the end of *t* + 1. This covers the transfer of cycle *t* that is still in the port register, and cancels the rest of the grant.
* The new path starts at the sequence number that the arbiter expected next.
* The front end keeps fewer blocks outstanding than there are sequence numbers, counted from the oldest block not yet read out to the youngest block sent.

Rename pipeline model
---------------------

``model/rename_pipeline.m`` models one register class cycle by cycle. Stage A takes a group of any shape that the free tags and checkpoints allow, after subtracting the destinations and branch groups in R, M and N. The destination registers are chosen as a group enters N, and the map read is the one made in M. In N the old tag of each slot is taken from the youngest older slot of the group that writes the register, else from the previous group's registers, else from the map read. Tags come from the free-list head, the map is written, and a group with a branch writes its checkpoint record (map at group start, free-list head, destinations). The output buffer holds two groups, and the registered ``alloc_ready`` holds every stage, A included. Behind the allocate port an in-order window retires one uop a cycle, returns its old tag through the retire register and frees the checkpoint when the last surviving uop of a checkpointed group retires. A redirect names a branch in the window. It flushes the pipeline and the buffer, frees the younger checkpoints, and after the restore cycles loads the map and head and replays the named group's writes up to the named slot.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - register classes
     - 2
     - 1
   * - architectural registers
     - 32
     - 2
   * - free tags, spare positions
     - ``FREE_TAGS``, 8
     - 2, 2
   * - group width
     - 6
     - 2
   * - checkpoints
     - 64
     - 2
   * - retire lanes
     - 6
     - 1
   * - uops between allocate and retire
     - not limited
     - 2
   * - restore cycles
     - 4
     - 4

Registers and tags are scalarsets, so the model is reduced by symmetry. The checks are:

* every tag is in exactly one of the map, the free list, the retire register, or the old tags of uops in the window and the output buffer (outside a restore);
* the free list never holds more than its tags, and allocation never finds it empty;
* the old tag of every renamed uop equals the mapping that follows from the committed map and every older live uop, and the map equals that mapping after each cycle;
* checkpoints are freed in order, none is taken while none is free, and the allocated count equals the live checkpointed groups;
* the output buffer never overflows;
* as a liveness property, a group with a destination and a branch can always be renamed again.

The run explores 545,376 states in under three minutes, most of it spent proving the liveness property, with no error. A deeper run with four uops between allocate and retire (1,225,016 states, about three minutes without the liveness property) also finds no error (``make -C model deep``).

The model leaves out the FP class, whose list and map are independent of the integer ones, the queues and the arbiter (stage A takes any group shape), the payload bits, control widths and counters, and the void display cycles (the buffer is flushed in the redirect cycle). Sources are represented by the old-tag read, which uses the same map read, intra-group compare and previous-group bypass. A uop's retire is not tied to its execution, so the named branch and the uops older than it may retire during the restore.

Decisions taken in the model:

* The previous-group registers are loaded in every cycle in which the pipeline advances, invalid when N is empty, and cleared by the redirect.
* The checkpoint count is set at the redirect (the named checkpoint and every older live one), and frees during the restore apply to it.
* The restore reads the checkpoint record at the redirect and loads the map and head and replays the writes in the last restore cycle, after that cycle's tail writes, which is the worst case for the free list.
* The restore runs whatever ``alloc_ready`` does.
* Free-list pointers carry a wrap bit in the model only. The free list never holds more than ``FREE_TAGS`` tags in ``FREE_TAGS`` + 8 positions, so equal pointers mean empty in the design.

Counterexamples
---------------

Each row changed one constant of a model. Every change gives a counterexample, which ``make -C model counterexamples`` reproduces, and each has a test description in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - model and change
     - failure
     - sequence
     - test description
   * - decode credit, only cycle *t* void
     - uop credit overflow at the sender
     - a redirect during the post-reset grant, whose count shown in *t* + 1 the sender adds to full pools
     - ``redirect_during_credit_grant.txt``
   * - decode credit, grant not cancelled
     - credits not conserved
     - the rest of the grant is shown after the pools were set to full
     - ``redirect_during_credit_grant.txt``
   * - decode credit, lead of five blocks with four sequence numbers
     - two queue heads carry the next sequence number
     - one cluster sends a block a full sequence range ahead of the other's unsent block
     - ``sequence_number_lead.txt``
   * - decode credit, queues flushed by the unregistered redirect
     - credits not conserved, old-path uops queued
     - the transfer of cycle *t* is written from the port register after the flush
     - ``transfer_in_redirect_cycle.txt``
   * - rename pipeline, no spare positions
     - a tag with two owners
     - slot 0 writes and slot 1 is the branch; slot 0 retires during the restore and its old tag lands on the position that the replay reads
     - ``free_list_spare_row.case``
   * - rename pipeline, one spare position (group width less one)
     - a tag with two owners
     - both slots write and slot 1 is the branch; after the redirect both retire before the replay
     - ``retire_during_restore.case``
   * - rename pipeline, stage A ignores R, M and N
     - allocation from an empty free list
     - a one-destination group and a two-destination group taken back to back with two free tags
     - ``inflight_tag_accounting.txt``
   * - rename pipeline, previous-group registers loaded only by valid groups
     - wrong old tag
     - the first group after a restore bypasses from a discarded group
     - ``previous_group_after_redirect.case``
   * - rename pipeline, checkpoint count set at the end of the restore
     - allocated count differs from the live groups
     - the named branch retires and frees its checkpoint during the restore
     - ``retire_during_restore.case``
   * - rename pipeline, one-entry output buffer
     - output buffer overflow
     - two groups back to back and ``alloc_ready`` low for one cycle
     - ``output_buffer_stall.txt``

The spare row must hold at least as many positions as a group has slots. Every slot of the named group up to the named one can retire during the restore, including the named branch itself, so up to six old tags can reach the tail before the replay reads its positions. Eight spare positions cover this. With five, the reference model maps r1 to tag 6 instead of 32 in the sequence of ``retire_during_restore.case``.

Consequences for the specification
----------------------------------

The models rest on three rules, which the Renamer interface states in sections Decode ports and Redirect.

* Fewer than 256 blocks lie between the oldest block that the renamer has not read out completely and the youngest block sent on either cluster. This is the models' own bound, and the interface requires a stricter one.
* The checkpoint named by a redirect can be freed by ``retire_checkpoint_free`` during the restore, and the free takes effect normally.
* The named uop and the older uops of its group may retire during the restore, and their old tags return normally.
