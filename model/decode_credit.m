const
  UOP_POOL: 3;
  BLOCK_POOL: 3;
  TRANSFER_WIDTH: 2;
  BLOCK_LENGTH: 2;
  GROUP_WIDTH: 2;
  CLUSTER_WIDTH: 1;
  CREDIT_WIDTH: 1;
  SEQ_MODULUS: 4;
  DECODED_BLOCKS: 1;
  RESTORE_CYCLES: 4;

  -- changed only by make counterexamples
  LEAD: 4;
  VOID_CYCLES: 2;
  CANCEL_GRANT: true;
  FLUSH_REGISTERED: true;

type
  cluster_t: 0..1;
  owner_t: 0..2;
  seq_t: 0..SEQ_MODULUS-1;
  uops_t: 0..UOP_POOL;
  blocks_t: 0..BLOCK_POOL;
  length_t: 1..BLOCK_LENGTH;
  epoch_t: 0..1;

  decoded_t: record
    seq: seq_t;
    length: length_t;
  end;

  sender_t: record
    count: 0..DECODED_BLOCKS;
    block: array[0..DECODED_BLOCKS-1] of decoded_t;
    sent: 0..BLOCK_LENGTH-1;
    uop_credits: uops_t;
    block_credits: blocks_t;
  end;

  transfer_t: record
    valid: boolean;
    count: 1..TRANSFER_WIDTH;
    seq: seq_t;
    last: boolean;
    start: boolean;
    epoch: epoch_t;
  end;

  descriptor_t: record
    seq: seq_t;
    queued: uops_t;
    complete: boolean;
    epoch: epoch_t;
  end;

  queue_t: record
    count: blocks_t;
    block: array[0..BLOCK_POOL-1] of descriptor_t;
  end;

  credit_t: record
    pending_uops: uops_t;
    pending_blocks: blocks_t;
    shown_uops: 0..CREDIT_WIDTH;
    shown_blocks: 0..CREDIT_WIDTH;
  end;

var
  -- front end and senders
  sender: array[cluster_t] of sender_t;
  next_assign: seq_t;
  outstanding: 0..LEAD;
  epoch: epoch_t;
  ignore: 0..VOID_CYCLES;

  -- renamer
  port: array[cluster_t] of transfer_t;
  queue: array[cluster_t] of queue_t;
  credit: array[cluster_t] of credit_t;
  next_seq: seq_t;
  redirect_q: boolean;
  restore: 0..RESTORE_CYCLES;

  -- functions of the state above, kept to make the clock guard cheap
  sendable: array[cluster_t] of 0..TRANSFER_WIDTH;
  takeable_uops: 0..GROUP_WIDTH;

function min(a: 0..UOP_POOL; b: 0..UOP_POOL): 0..UOP_POOL;
begin
  if a < b then return a; else return b; end;
end;

function queued_uops(c: cluster_t): 0..UOP_POOL * BLOCK_POOL;
var total: 0..UOP_POOL * BLOCK_POOL;
begin
  total := 0;
  for i := 0 to BLOCK_POOL - 1 do
    if i < queue[c].count then
      total := total + queue[c].block[i].queued;
    end;
  end;
  return total;
end;

function sendable_count(c: cluster_t): 0..TRANSFER_WIDTH;
var n: 0..BLOCK_LENGTH;
begin
  if sender[c].count = 0 then return 0; end;
  if sender[c].sent = 0 & sender[c].block_credits = 0 then return 0; end;
  n := sender[c].block[0].length - sender[c].sent;
  if n > sender[c].uop_credits then n := sender[c].uop_credits; end;
  if n > TRANSFER_WIDTH then n := TRANSFER_WIDTH; end;
  return n;
end;

-- longest program-order prefix with the width limits and block order
function takeable(): 0..GROUP_WIDTH;
var
  s: seq_t;
  head: array[cluster_t] of 0..BLOCK_POOL;
  per_cluster: array[cluster_t] of 0..GROUP_WIDTH;
  total: 0..GROUP_WIDTH;
  c: owner_t;
  part: 0..GROUP_WIDTH;
  stop: boolean;
begin
  if redirect_q | restore > 0 then return 0; end;
  s := next_seq;
  total := 0;
  stop := false;
  for k: cluster_t do head[k] := 0; per_cluster[k] := 0; end;
  while !stop & total < GROUP_WIDTH do
    c := 2;
    for k: cluster_t do
      if head[k] < queue[k].count then
        if queue[k].block[head[k]].seq = s then
          if c != 2 then error "two queued blocks carry the next sequence number"; end;
          c := k;
        end;
      end;
    end;
    if c = 2 then
      stop := true;
    else
      part := queue[c].block[head[c]].queued;
      if part > GROUP_WIDTH - total then part := GROUP_WIDTH - total; end;
      if part > CLUSTER_WIDTH - per_cluster[c] then part := CLUSTER_WIDTH - per_cluster[c]; end;
      if part < queue[c].block[head[c]].queued | !queue[c].block[head[c]].complete then
        stop := true;
      else
        head[c] := head[c] + 1;
        s := (s + 1) % SEQ_MODULUS;
      end;
      total := total + part;
      per_cluster[c] := per_cluster[c] + part;
    end;
  end;
  return total;
end;

procedure pop_descriptor(c: cluster_t);
begin
  for i := 0 to BLOCK_POOL - 1 do
    if i + 1 < queue[c].count then
      queue[c].block[i] := queue[c].block[i + 1];
    end;
  end;
  queue[c].count := queue[c].count - 1;
  undefine queue[c].block[queue[c].count];
end;

procedure take(n: 0..GROUP_WIDTH);
var
  left: 0..GROUP_WIDTH;
  c: owner_t;
  part: 0..GROUP_WIDTH;
begin
  left := n;
  while left > 0 do
    c := 2;
    for k: cluster_t do
      if queue[k].count > 0 then
        if queue[k].block[0].seq = next_seq then c := k; end;
      end;
    end;
    assert c != 2 "uop taken from no queue";
    assert queue[c].block[0].epoch = epoch "uop of a discarded path taken";
    part := min(left, queue[c].block[0].queued);
    queue[c].block[0].queued := queue[c].block[0].queued - part;
    credit[c].pending_uops := credit[c].pending_uops + part;
    left := left - part;
    if queue[c].block[0].queued = 0 & queue[c].block[0].complete then
      pop_descriptor(c);
      credit[c].pending_blocks := credit[c].pending_blocks + 1;
      next_seq := (next_seq + 1) % SEQ_MODULUS;
      outstanding := outstanding - 1;
    end;
  end;
end;

procedure write_queue(c: cluster_t; t: transfer_t);
var tail: 0..BLOCK_POOL;
begin
  if queued_uops(c) + t.count > UOP_POOL then error "queue overflow"; end;
  if queue[c].count > 0 & !queue[c].block[queue[c].count - 1].complete then
    tail := queue[c].count - 1;
    if queue[c].block[tail].seq != t.seq then
      error "transfer of a new block before the last transfer of the previous one";
    end;
  else
    if queue[c].count = BLOCK_POOL then error "block descriptor overflow"; end;
    tail := queue[c].count;
    queue[c].count := queue[c].count + 1;
    queue[c].block[tail].seq := t.seq;
    queue[c].block[tail].queued := 0;
    queue[c].block[tail].epoch := t.epoch;
  end;
  queue[c].block[tail].queued := queue[c].block[tail].queued + t.count;
  queue[c].block[tail].complete := t.last;
end;

procedure flush_queue(c: cluster_t);
begin
  queue[c].count := 0;
  undefine queue[c].block;
end;

procedure refresh();
begin
  for c: cluster_t do sendable[c] := sendable_count(c); end;
  takeable_uops := takeable();
end;

startstate
begin
  for c: cluster_t do
    sender[c].count := 0;
    undefine sender[c].block;
    sender[c].sent := 0;
    sender[c].uop_credits := 0;
    sender[c].block_credits := 0;
    port[c].valid := false;
    undefine port[c].count;
    undefine port[c].seq;
    undefine port[c].last;
    undefine port[c].start;
    undefine port[c].epoch;
    flush_queue(c);

    -- post-reset grant, first part shown in the first cycle
    credit[c].shown_uops := CREDIT_WIDTH;
    credit[c].shown_blocks := CREDIT_WIDTH;
    credit[c].pending_uops := UOP_POOL - CREDIT_WIDTH;
    credit[c].pending_blocks := BLOCK_POOL - CREDIT_WIDTH;
  end;
  next_assign := 0;
  outstanding := 0;
  epoch := 0;
  ignore := 0;
  next_seq := 0;
  redirect_q := false;
  restore := 0;
  refresh();
end;

-- the predictor hands the next block to either cluster
ruleset c: cluster_t; length: length_t do
  rule "decode a block"
    sender[c].count < DECODED_BLOCKS & outstanding < LEAD
  ==>
  begin
    sender[c].block[sender[c].count].seq := next_assign;
    sender[c].block[sender[c].count].length := length;
    sender[c].count := sender[c].count + 1;
    next_assign := (next_assign + 1) % SEQ_MODULUS;
    outstanding := outstanding + 1;
    refresh();
  end;
end;

ruleset send0: 0..TRANSFER_WIDTH; send1: 0..TRANSFER_WIDTH; n: 0..GROUP_WIDTH; redirect: boolean do
  rule "clock"
    send0 <= sendable[0] & send1 <= sendable[1] & n <= takeable_uops
  ==>
  var
    transfer: array[cluster_t] of transfer_t;
    send: array[cluster_t] of 0..TRANSFER_WIDTH;
    shown_uops: array[cluster_t] of 0..CREDIT_WIDTH;
    shown_blocks: array[cluster_t] of 0..CREDIT_WIDTH;
  begin
    send[0] := send0;
    send[1] := send1;

    -- decode transfers
    for c: cluster_t do
      undefine transfer[c];
      transfer[c].valid := send[c] > 0;
      if send[c] > 0 then
        transfer[c].count := send[c];
        transfer[c].seq := sender[c].block[0].seq;
        transfer[c].start := sender[c].sent = 0;
        transfer[c].last := sender[c].sent + send[c] = sender[c].block[0].length;
        transfer[c].epoch := epoch;
        sender[c].uop_credits := sender[c].uop_credits - send[c];
        if transfer[c].start then
          sender[c].block_credits := sender[c].block_credits - 1;
        end;
        if transfer[c].last then
          for i := 0 to DECODED_BLOCKS - 1 do
            if i + 1 < sender[c].count then
              sender[c].block[i] := sender[c].block[i + 1];
            end;
          end;
          sender[c].count := sender[c].count - 1;
          undefine sender[c].block[sender[c].count];
          sender[c].sent := 0;
        else
          sender[c].sent := sender[c].sent + send[c];
        end;
      end;
      shown_uops[c] := credit[c].shown_uops;
      shown_blocks[c] := credit[c].shown_blocks;
    end;

    -- group taken by the arbiter
    take(n);

    -- queue write and credit flops
    for c: cluster_t do
      if port[c].valid then
        write_queue(c, port[c]);
      end;
      if redirect_q & FLUSH_REGISTERED then
        flush_queue(c);
        credit[c].shown_uops := 0;
        credit[c].shown_blocks := 0;
        if CANCEL_GRANT then
          credit[c].pending_uops := 0;
          credit[c].pending_blocks := 0;
        end;
      else
        credit[c].shown_uops := min(credit[c].pending_uops, CREDIT_WIDTH);
        credit[c].shown_blocks := min(credit[c].pending_blocks, CREDIT_WIDTH);
        credit[c].pending_uops := credit[c].pending_uops - credit[c].shown_uops;
        credit[c].pending_blocks := credit[c].pending_blocks - credit[c].shown_blocks;
      end;
      port[c] := transfer[c];
    end;

    -- sender credit counters
    for c: cluster_t do
      if redirect then
        sender[c].uop_credits := UOP_POOL;
        sender[c].block_credits := BLOCK_POOL;
      elsif ignore = 0 then
        if sender[c].uop_credits + shown_uops[c] > UOP_POOL then
          error "uop credit overflow at the sender";
        end;
        if sender[c].block_credits + shown_blocks[c] > BLOCK_POOL then
          error "block credit overflow at the sender";
        end;
        sender[c].uop_credits := sender[c].uop_credits + shown_uops[c];
        sender[c].block_credits := sender[c].block_credits + shown_blocks[c];
      end;
    end;
    if redirect then
      ignore := VOID_CYCLES - 1;
    elsif ignore > 0 then
      ignore := ignore - 1;
    end;

    -- redirect
    if restore > 0 then restore := restore - 1; end;
    redirect_q := redirect;
    if redirect then
      restore := RESTORE_CYCLES;
      epoch := 1 - epoch;
      for c: cluster_t do
        sender[c].count := 0;
        undefine sender[c].block;
        sender[c].sent := 0;
        if !FLUSH_REGISTERED then
          flush_queue(c);
          credit[c].shown_uops := 0;
          credit[c].shown_blocks := 0;
          credit[c].pending_uops := 0;
          credit[c].pending_blocks := 0;
        end;
      end;
      next_assign := next_seq;
      outstanding := 0;
    end;
    refresh();
  end;
end;

function uops_held(c: cluster_t): 0..4 * UOP_POOL;
var total: 0..4 * UOP_POOL;
begin
  total := sender[c].uop_credits + queued_uops(c) + credit[c].pending_uops + credit[c].shown_uops;
  if port[c].valid then total := total + port[c].count; end;
  return total;
end;

function blocks_held(c: cluster_t): 0..4 * BLOCK_POOL;
var total: 0..4 * BLOCK_POOL;
begin
  total := sender[c].block_credits + queue[c].count + credit[c].pending_blocks
           + credit[c].shown_blocks;
  if port[c].valid then
    if port[c].start then total := total + 1; end;
  end;
  return total;
end;

invariant "uop credits are conserved"
  (ignore = 0 & !redirect_q) ->
  forall c: cluster_t do uops_held(c) = UOP_POOL end;

invariant "block credits are conserved"
  (ignore = 0 & !redirect_q) ->
  forall c: cluster_t do blocks_held(c) = BLOCK_POOL end;

liveness "every credit comes home"
  forall c: cluster_t do
    sender[c].uop_credits = UOP_POOL & sender[c].block_credits = BLOCK_POOL
  end;
