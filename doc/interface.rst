Renamer interface
=================

The renamer (module ``renamer``) receives decoded uops from two decode clusters, restores program order, renames their registers and presents up to six renamed uops per cycle to allocate. This document states what is seen at the ports and registers, and is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.111 ns in function mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``apb_clk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``scan_en``
     - in
     - scan shift enable, 0 in function mode
   * - ``test_mode``
     - in
     - test mode, 0 in function mode
   * - ``scan_in[23:0]``
     - in
     - scan chain inputs, chains 0 to 22 on ``clk`` and chain 23 on ``apb_clk``
   * - ``scan_out[23:0]``
     - out
     - scan chain outputs

Every flop of a domain is reset synchronously by the synchronized reset of that domain. The synchronized core reset is asserted with ``rst_n`` and is released by the second rising edge of ``clk`` after ``rst_n`` rises, so the flops are held in reset through that edge and the first transfer at a port of the domain can complete on the third edge. The APB domain behaves in the same way with ``apb_rst_n`` and ``apb_clk``. At power-up, ``apb_clk`` must give at least one rising edge while ``apb_rst_n`` is low, before ``rst_n`` rises. Until then the APB flops hold their power-up state, which can reach the core as control values.

Uop payload
-----------

Each uop is 46 bits. Slot ``k`` of a bus occupies bits ``46*k+45`` to ``46*k``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - destination valid
   * - 1
     - destination class (1 for FP)
   * - 6:2
     - destination index
   * - 7
     - source 1 valid
   * - 8
     - source 1 class
   * - 13:9
     - source 1 index
   * - 14
     - source 2 valid
   * - 15
     - source 2 class
   * - 20:16
     - source 2 index
   * - 21
     - branch
   * - 45:22
     - passed through unchanged

Physical tags are 8 bits wide. Each class (integer and FP) has its own tag space of ``32 + FREE_TAGS`` tags, numbered from 0. ``FREE_TAGS`` is the number of tags in each free list (a multiple of 8, 128 to 192).

Decode ports
------------

Ports of cluster ``C`` (C = 0, 1) use the prefix ``decC_``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``decC_valid[2:0]``
     - in
     - uop valid for slots 0 to 2, a prefix (``001``, ``011`` or ``111``) or zero
   * - ``decC_uop[137:0]``
     - in
     - three uop payloads, slot 0 in bits 45:0
   * - ``decC_seq[7:0]``
     - in
     - sequence number of the block that the transfer belongs to
   * - ``decC_last``
     - in
     - the last valid uop of this transfer ends its block
   * - ``decC_uop_credit[2:0]``
     - out
     - number of uop entries returned in this cycle, 0 to 7
   * - ``decC_block_credit[2:0]``
     - out
     - number of block descriptors returned in this cycle, 0 to 7

A transfer is a cycle with ``decC_valid`` not zero. It carries one to three uops of one block. A block is one or more transfers on one cluster with the same sequence number, the last of them with ``decC_last`` set, and it holds 1 to 32 uops. A cluster sends the transfers of a block back to back in the sense that it starts no other block before the block's last transfer, though idle cycles may lie between them. Blocks in program order carry consecutive sequence numbers, modulo 256, whichever cluster decodes them. Each cluster sends its own blocks in increasing sequence order, and the youngest block sent is at most 127 sequence numbers after the oldest block whose uops are not all taken into groups. The first block after a core reset has sequence number 0, and the first block after a redirect has the sequence number that the redirect names.

Each cluster has two credit pools at the sender: 128 uop entries and 16 block descriptors. A transfer of ``n`` uops needs ``n`` uop credits, and a transfer that starts a block needs one block credit as well.

After a core reset the renamer grants the full pools, at most 7 credits of each kind a cycle. Clock edges are counted from the first rising edge of ``clk`` after ``rst_n`` rises (edge 1), and cycle ``n`` is the cycle that edge ``n`` starts. Both credit outputs are zero up to cycle 15, and the first grant is shown in cycle 16. The uop grant then lasts 19 cycles and the block grant 3 cycles. The count assumes that ``rst_n`` rises at least the synchronizer's recovery time before edge 1, and otherwise every figure moves one cycle later. Each cluster must be out of reset, with both counters at zero, and count the credit outputs from cycle 16 at the latest. It may start counting earlier, because nothing is shown before cycle 16.

Afterwards the renamer returns a uop credit when its entry is read out of the queue and a block credit when the last uop of a complete block is read out. An entry is read out in the cycle in which its uop is taken into a group, and its credit is shown two cycles later. A uop taken in cycle ``T`` therefore returns its credit in ``T+2``, and a block credit comes with the credit of the block's last uop. While the post-reset grant lasts, the read-out credits of a cycle are shown first and the grant fills the rest of the 7.

Redirect
--------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``redirect_valid``
     - in
     - a redirect in this cycle
   * - ``redirect_checkpoint[5:0]``
     - in
     - checkpoint of the group that holds the mispredicted branch
   * - ``redirect_slot[2:0]``
     - in
     - slot of the mispredicted uop in that group
   * - ``redirect_seq[7:0]``
     - in
     - sequence number of the first block on the new path

A redirect names a checkpoint that the allocate port has shown with a group, and that group must have been transferred on the allocate port in an earlier cycle than the redirect. The mapping returns to the state just after the named slot of that group: the checkpoint's map, followed by the destination writes of slots 0 to ``redirect_slot`` of that group, with tags taken again from the free-list heads recorded at the start of the group. Every younger uop is discarded, whether it is still queued, in the pipeline or in the output buffer.

With a redirect in cycle ``t``:

* a decode transfer in cycle ``t`` is discarded, and the sender sets both its pools to full at the end of cycle ``t``;
* the credit counts shown in cycles ``t`` and ``t+1`` are void and are ignored by the sender, and any part of the post-reset grant still to come is cancelled;
* groups shown on the allocate port in cycles ``t`` and ``t+1`` are void and are dropped by allocate, whether ``alloc_ready`` is high or low;
* the first new-path transfer is accepted in cycle ``t+1``;
* from cycle ``t+2`` the credit outputs count only entries of new-path blocks, and ``alloc_valid`` is zero until the first new-path group;
* every checkpoint younger than the named one is freed, and the next checkpoint taken is the one after the named one;
* no group is taken in cycles ``t+1`` to ``t+4``, while the map, both free-list heads and the checkpoint pointer are restored, the destinations up to the named slot are replayed in ``t+3``, and the tag and checkpoint counts of group formation are loaded in ``t+4``;
* new-path transfers are queued meanwhile, and the first new-path group can be taken in cycle ``t+5``.

A uop sent in cycle ``t+1`` is therefore shown on the allocate port from cycle ``t+9``, eight cycles after its transfer, when the output buffer is not full. This is one cycle more than from an empty queue without a redirect, because the transfer waits a cycle for the counts of ``t+4``.

A redirect may arrive in any cycle, since the port has no ready. Each redirect voids the credits and allocate groups of its own cycle and the next, and the sender sets both pools to full at the end of each redirect cycle. A redirect in cycle ``u`` during a restore cancels every step of that restore from cycle ``u+1`` on, and runs its own restore from ``u+1`` to ``u+4``. The final state is that of the later redirect's checkpoint just after its named slot, and groups are taken again from ``u+5``. For a second redirect after one in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - second redirect in
     - steps of the first restore that take place
     - steps of the first restore that are cancelled
   * - ``t+1``
     - none
     - checkpoint load, replay, counter load
   * - ``t+2``
     - checkpoint load
     - replay, counter load
   * - ``t+3``
     - checkpoint load, replay
     - counter load
   * - ``t+4``
     - the whole restore, but no group is taken before ``t+9``
     - none
   * - ``t+5`` or later
     - the whole restore, and groups taken from ``t+5`` are discarded as younger uops
     - none

A later redirect must name a checkpoint that is still live after the earlier one. That is either the earlier redirect's checkpoint at the same or an earlier slot, or an older checkpoint that is still allocated. Branches resolve out of order, so an older checkpoint is a legal target, but the core never sends a redirect for a branch that an earlier redirect has discarded. During a restore, retire goes on as usual: the uops of the named group up to the named slot can retire and return their old tags, and the named checkpoint can be freed by ``retire_checkpoint_free``.

Allocate port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``alloc_valid[5:0]``
     - out
     - uop valid for slots 0 to 5, a prefix or zero
   * - ``alloc_uop[275:0]``
     - out
     - six uop payloads, unchanged from the decode port
   * - ``alloc_src1_tag[47:0]``
     - out
     - physical tag of source 1, slot ``k`` in bits ``8*k+7`` to ``8*k``
   * - ``alloc_src2_tag[47:0]``
     - out
     - physical tag of source 2
   * - ``alloc_dst_tag[47:0]``
     - out
     - new physical tag of the destination
   * - ``alloc_old_tag[47:0]``
     - out
     - previous physical tag of the destination, to be returned at retire
   * - ``alloc_checkpoint[5:0]``
     - out
     - checkpoint taken for the group
   * - ``alloc_checkpoint_valid``
     - out
     - the group holds at least one branch and took a checkpoint
   * - ``alloc_ready``
     - in
     - allocate takes the group shown in this cycle

A group is shown when ``alloc_valid`` is not zero, and is transferred in a cycle with ``alloc_ready`` high. A group that is not taken stays on the port unchanged, except in the void cycles of a redirect. Allocate may hold ``alloc_ready`` low until it sees ``alloc_valid``, because the renamer shows a group whether ``alloc_ready`` is high or low. Fields of a slot whose valid bit is 0 are zero. A source tag is zero when the source is not valid, and the destination and old tags are zero when the destination is not valid. ``alloc_checkpoint`` is zero when ``alloc_checkpoint_valid`` is 0.

The source tags of a uop are the mapping just before the uop, so a source that an older uop of the same group writes gets that uop's new tag (the youngest such uop's, if several). The old tag is the mapping of the destination just before the uop. When two uops of one group write one register, the younger one's tag stays in the map and the older one's tag is the younger one's old tag.

Renaming state
--------------

After a core reset, architectural register ``r`` of each class maps to tag ``r`` of that class. Each free list holds tags 32 to ``31 + FREE_TAGS`` of its class in that order, and checkpoint 0 is the next to be taken. Allocation takes tags from the head of its class's list in slot order, and checkpoints in increasing index order modulo 64, one for each group that holds a branch. Retire writes returned tags at the tail in lane order. These rules fix every tag on the allocate port.

The checkpoint of a group records the map at the start of the group and both free-list heads at that point.

Retire port
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``retire_valid[5:0]``
     - in
     - a tag is returned in lane ``k``; any subset
   * - ``retire_fp[5:0]``
     - in
     - the tag in lane ``k`` is of the FP class
   * - ``retire_tag[47:0]``
     - in
     - returned tags, lane ``k`` in bits ``8*k+7`` to ``8*k``
   * - ``retire_checkpoint_free``
     - in
     - frees the oldest allocated checkpoint

Allocate returns each old tag once, when its uop retires, and never returns a tag that is still mapped or one that belongs to a discarded uop. ``retire_checkpoint_free`` frees checkpoints in the order in which they were taken.

Group formation
---------------

The uops of a transfer in cycle ``t`` are queued at the end of cycle ``t+2`` and can be taken into a group in cycle ``t+3``. The group taken in a cycle is the longest program-order prefix of the queued uops that meets every one of these conditions:

* at most ``group_width`` uops (register CONTROL, reset value 6);
* at most ``cluster_width`` uops from one cluster (register CONTROL, reset value 4);
* a uop of block ``s+1`` is taken only if every uop of block ``s`` is queued, its last transfer included, and is in this group or an earlier one;
* no more integer destinations than the integer tags available, and no more FP destinations than the FP tags available;
* a checkpoint is available if the group holds a branch.

A tag returned on the retire port in cycle ``t`` and a checkpoint freed in cycle ``t`` are available to groups taken from cycle ``t+2``. A group taken in cycle ``T`` is on the allocate port from cycle ``T+4`` when ``alloc_ready`` stays high, so a uop transferred into an empty queue is on the allocate port seven cycles after its decode transfer.

Renamed groups wait for allocate in an output buffer of two entries, the first of which drives the port. A group enters the buffer when it is empty or holds one group, so it is shown while ``alloc_ready`` is low. No group is taken in a cycle that starts with both entries full, and every pipeline stage holds in that cycle. No group is taken during the restore of a redirect, nor after a core reset until the control values have been received from the APB side. When the queues hold the next uops in program order with at most four of them from one cluster, and enough tags and checkpoints are available, a group of six is taken every cycle. With ``FREE_TAGS`` at 128 this needs every uop to retire within 15 cycles of its allocate transfer, because six groups a cycle hold ``6 * (D + 6)`` tags for a retire delay of ``D`` cycles.

APB port
--------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, zero when ``apb_pslverr`` is set
   * - ``apb_pready``
     - out
     - the access completes in this cycle
   * - ``apb_pslverr``
     - out
     - the access failed

The port follows the APB protocol with wait states. ``apb_pready`` is low while the APB domain is in reset, so an access started then completes after the reset ends. An access that the master holds across the assertion of the reset is completed after the reset as a new access, and a write then takes effect. An access to an address that is not in the table, or with ``apb_paddr[1:0]`` not zero, completes with ``apb_pslverr`` and changes nothing. So does a write to a read-only register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ID
     - read
     - 31:0 constant 0x52454E02 (bits 7:0 hold the revision, 2)
   * - 0x004
     - CONTROL
     - read, write
     - 2:0 ``group_width`` (1 to 6, reset 6), 6:4 ``cluster_width`` (1 to 4, reset 4), 8 ``control_wait`` (read only), other bits read 0
   * - 0x008
     - STATUS
     - read, core
     - 7:0 integer tags in the free list, 15:8 FP tags in the free list, 22:16 free checkpoints (0 to 64), 24 restore in progress
   * - 0x010
     - UOP_COUNT
     - read, core
     - uops renamed since the core reset, modulo 2^32
   * - 0x014
     - GROUP_COUNT
     - read, core
     - groups renamed since the core reset, modulo 2^32
   * - 0x018
     - STALL_COUNT
     - read, core
     - cycles in which a group was shown and ``alloc_ready`` was low, modulo 2^32
   * - 0x01C
     - REDIRECT_COUNT
     - read, core
     - redirects since the core reset, modulo 2^32

A write to CONTROL with ``group_width`` outside 1 to 6 or ``cluster_width`` outside 1 to 4 completes with ``apb_pslverr`` and changes nothing. A valid write updates the APB copy at once and completes when the core has taken the new value. The core applies it between two groups. Reads of ID and CONTROL complete in the access cycle. Reads of registers marked core cross to the core domain and complete a few cycles later with the value seen there.

A uop or group is counted as renamed when it enters the output buffer, so the counters include groups that are later dropped in the void cycles of a redirect.

STATUS is sampled in one core cycle while the read crosses. A returned tag or freed checkpoint is counted from the second cycle after its retire transfer, and a tag or checkpoint stops being counted when its group enters the output buffer. During a restore the counts can show any of its steps.

Control wait
~~~~~~~~~~~~

``control_wait`` is 1 while the APB side sees the core's control-valid flag low (section Reset of one domain alone), that is from a core reset until the control transfer that follows it has completed. It is read through the flag's two-flop synchronizer on ``apb_clk``, so it shows the flag two ``apb_clk`` edges late. A write to CONTROL ignores bit 8, as it ignores the reserved bits. Software can read it to tell why a copy renames nothing after a core reset: the APB side is still in reset, or ``apb_clk`` is stopped.

In the cycles below, edges are rising edges of ``apb_clk`` unless ``clk`` is named, and a value set by an edge is read by an access whose access cycle (``apb_penable`` high) follows that edge.

* ``control_wait`` rises on the second edge after the first ``clk`` edge at which ``rst_n`` is low.
* After a core reset with the APB domain out of reset and no transfer to the core running as the reset begins, ``control_wait`` falls on the fifth edge after the ``clk`` edge that releases the synchronized core reset (the second ``clk`` edge after ``rst_n`` rises). The first two edges carry the end of the reset into the APB domain, the third starts the control transfer, and the core takes the values within three ``clk`` edges, which the fourth and fifth edges carry back.
* When ``apb_rst_n`` is held low across the end of the core reset, ``control_wait`` stays 1 and falls on the fifth edge after ``apb_rst_n`` rises. The APB domain leaves reset on the second edge and starts the transfer on the third.
* An access to a core register that starts on the third edge is carried by the same transfer, so it does not move the fall. When a transfer to the core is running as the core reset begins (an access to a core register, a CONTROL write, or the control values sent after an earlier reset of either domain), the control transfer follows it, and ``control_wait`` falls at the latest on the eighth edge after the release.
* An APB reset alone leaves ``control_wait`` at 0, since the core keeps its control-valid flag through it. The control values that the APB side sends after its reset do not set it.

Each figure assumes that the edge which samples a ``clk``-domain change is at least the synchronizer's setup time after it, and otherwise moves one edge later.

Reset of one domain alone
-------------------------

A core reset empties the queues, the pipeline and the output buffer, and returns the map, the free lists, the checkpoints and the counters to their reset state. ``rst_n`` is asserted asynchronously, so a low pulse of one core cycle or more is a full core reset. From the first rising edge of ``clk`` at which ``rst_n`` is low and while the reset lasts, ``alloc_valid`` and both credit outputs are zero and the retire and redirect inputs are ignored. An APB access to a core register that starts while the APB side sees the core reset completes with ``apb_pslverr``, and a CONTROL write then updates the APB copy and completes without an error. Such a write takes no wait state when no transfer to the core is running, and at most two when a transfer was running as the reset began. A read of a core register that is crossing when a core reset begins completes with ``apb_pslverr``, or with a value that the register held. A reset shorter than two APB clock periods may not be seen on the APB side, and an access then completes after the reset as usual.

Every core reset sets a flag in the core domain that the control values are needed. The flag stays set until a control transfer from the APB side has completed, and the core takes no group while it is set. The flag is synchronized into the APB domain, and the APB side sends every control value whenever it sees the flag set. This also covers a reset that falls between two ``apb_clk`` edges. After an APB reset the APB side sends its values in the same way.

An APB reset returns CONTROL to its reset values and sends them to the core, which keeps its previous values until they arrive. Traffic through the core goes on meanwhile.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - retire and allocation on one free list in one cycle
     - both take effect; the returned tags are not allocated before the second cycle after their retire transfer
   * - a redirect and ``retire_checkpoint_free`` in one cycle
     - both take effect: the oldest checkpoint is freed and the younger ones than the named checkpoint are freed; the redirect never names the checkpoint that is freed
   * - two slots of one group writing one map entry
     - the younger slot's tag is kept, and the older slot's tag is its old tag
   * - an APB access to a core register that starts while the APB side sees a core reset
     - completes with ``apb_pslverr`` and read data zero
   * - a read of a core register that is crossing when a core reset begins
     - completes with ``apb_pslverr``, or with a value that the register held
   * - a redirect during a restore
     - the running restore is cancelled and the restore starts again with the new checkpoint and slot (section Redirect)
   * - a CONTROL write while another is still crossing
     - the second write waits (``apb_pready`` low) until the first has been taken
