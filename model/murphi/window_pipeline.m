-- ============================================================================
-- window_pipeline.m
-- Window, bitmap and resend pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS       : 2;
  SEQS        : 5;
  RECEIVERS   : 2;
  QUEUE_DEPTH : 2;
  FLITS       : 4;      -- flits the fabric offers in one run

  -- edges from the last acknowledge on the pins until its flits are freed
  FREE_BOUND  : 3;

type
  slot_t     : 0 .. SLOTS - 1;
  seq_t      : 0 .. SEQS - 1;
  count_t    : 0 .. SLOTS;
  receiver_t : 0 .. RECEIVERS - 1;

  code_t : enum { RR, RR_SELECT, SREJ, REJ };

  -- 0 idle, else code * (SLOTS + 1) plus the offset of N(R) plus 1
  input_t : 0 .. 4 * (SLOTS + 1);

  word_t : record
    valid : boolean;
    code  : code_t;
    nr    : seq_t;
  end;

  entry_t : record
    slot : slot_t;
    seq  : seq_t;
  end;

  queue_t : record
    count : 0 .. QUEUE_DEPTH;
    entry : array [0 .. QUEUE_DEPTH - 1] of entry_t;
  end;

  -- A1 register: clear mask and queue push of one receiver
  decode_t : record
    mask : array [slot_t] of boolean;
    push : boolean;
    slot : slot_t;
    seq  : seq_t;
  end;

  read_t : record
    valid  : boolean;
    slot   : slot_t;
    seq    : seq_t;
    resend : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- fabric and ingress
  offered       : 0 .. FLITS;
  fabric_credit : count_t;
  i0_valid      : boolean;
  i1_valid      : boolean;
  i1_slot       : slot_t;
  i1_seq        : seq_t;
  next_seq      : seq_t;
  next_slot     : slot_t;
  ingress_held  : count_t;

  -- window
  base_seq   : seq_t;
  send_seq   : seq_t;
  write_seq  : seq_t;
  base_slot  : slot_t;
  send_slot  : slot_t;
  write_slot : slot_t;
  store      : array [slot_t] of seq_t;
  bitmap     : array [slot_t] of array [receiver_t] of boolean;
  acked      : array [slot_t] of boolean;

  -- credit return
  passed     : count_t;
  freed      : count_t;
  fab_credit : count_t;

  -- ack decoders
  a0        : array [receiver_t] of word_t;
  a1        : array [receiver_t] of decode_t;
  pointer   : array [receiver_t] of seq_t;
  queue     : array [receiver_t] of queue_t;
  va        : seq_t;

  -- arbiter
  e0         : read_t;
  round      : receiver_t;

  -- ack pins of this cycle, chosen one receiver at a time before the edge
  pins     : array [receiver_t] of input_t;
  chosen   : 0 .. RECEIVERS;

  -- receivers: highest cumulative N(R) sent, flits acknowledged alone
  issued   : array [receiver_t] of seq_t;
  selected : array [receiver_t] of array [seq_t] of boolean;
  waiting  : 0 .. FREE_BOUND;

-- ----------------------------------------------------------------------------
-- Window arithmetic
-- ----------------------------------------------------------------------------

function offset(x : seq_t) : seq_t;
begin
  return (x + SEQS - base_seq) % SEQS;
end;

function in_sent_window(x : seq_t) : boolean;
begin
  return offset(x) < offset(send_seq);
end;

function slot_of(x : seq_t) : slot_t;
begin
  return (base_slot + offset(x)) % SLOTS;
end;

function rotate(x : seq_t; shift : seq_t) : seq_t;
begin
  return (x + SEQS - shift) % SEQS;
end;

function input_code(i : input_t) : code_t;
begin
  switch (i - 1) / (SLOTS + 1)
  case 0: return RR;
  case 1: return RR_SELECT;
  case 2: return SREJ;
  else    return REJ;
  end;
end;

function input_nr(i : input_t) : seq_t;
begin
  return (base_seq + (i - 1) % (SLOTS + 1)) % SEQS;
end;

-- A correct receiver only names flits that have been sent, and its V(R) is
-- never a flit it holds. One word waits in A0 at a time, so a receiver
-- sends at most every other cycle. REJ carries any N(R) that RR may carry,
-- the send pointer included.
function input_allowed(r : receiver_t; i : input_t) : boolean;
var
  n : seq_t;
begin
  if i = 0 then
    return true;
  end;
  if a0[r].valid then
    return false;
  end;
  n := input_nr(i);
  switch input_code(i)
  case RR, REJ:
    return offset(issued[r]) <= offset(n) & offset(n) <= offset(send_seq)
           & !selected[r][n];
  case RR_SELECT:
    return offset(issued[r]) < offset(n) & in_sent_window(n)
           & !selected[r][n];
  case SREJ:
    return offset(issued[r]) <= offset(n) & in_sent_window(n)
           & !selected[r][n];
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Rotation to base zero
-- ----------------------------------------------------------------------------

-- Sequence numbers and slots are only compared by difference, so each state
-- is stored with base_seq and base_slot rotated to zero.

procedure normalize();
var
  shift      : seq_t;
  turn       : slot_t;
  old_store  : array [slot_t] of seq_t;
  old_map    : array [slot_t] of array [receiver_t] of boolean;
  old_acked  : array [slot_t] of boolean;
  old_mask   : array [slot_t] of boolean;
  old_select : array [seq_t] of boolean;
begin
  shift := base_seq;
  turn := base_slot;
  if shift = 0 & turn = 0 then
    return;
  end;

  -- pointers
  base_seq := 0;
  send_seq := rotate(send_seq, shift);
  write_seq := rotate(write_seq, shift);
  next_seq := rotate(next_seq, shift);
  va := rotate(va, shift);
  base_slot := 0;
  send_slot := (send_slot + SLOTS - turn) % SLOTS;
  write_slot := (write_slot + SLOTS - turn) % SLOTS;
  next_slot := (next_slot + SLOTS - turn) % SLOTS;
  if i1_valid then
    i1_seq := rotate(i1_seq, shift);
    i1_slot := (i1_slot + SLOTS - turn) % SLOTS;
  end;
  if e0.valid then
    e0.seq := rotate(e0.seq, shift);
    e0.slot := (e0.slot + SLOTS - turn) % SLOTS;
  end;

  -- slot arrays
  old_store := store;
  old_map := bitmap;
  old_acked := acked;
  for s : slot_t do
    if isundefined(old_store[(s + turn) % SLOTS]) then
      undefine store[s];
    else
      store[s] := rotate(old_store[(s + turn) % SLOTS], shift);
    end;
    bitmap[s] := old_map[(s + turn) % SLOTS];
    acked[s] := old_acked[(s + turn) % SLOTS];
  end;

  -- per receiver
  for r : receiver_t do
    pointer[r] := rotate(pointer[r], shift);
    issued[r] := rotate(issued[r], shift);
    old_select := selected[r];
    for x : seq_t do
      selected[r][x] := old_select[(x + shift) % SEQS];
    end;
    if a0[r].valid then
      a0[r].nr := rotate(a0[r].nr, shift);
    end;
    old_mask := a1[r].mask;
    for s : slot_t do
      a1[r].mask[s] := old_mask[(s + turn) % SLOTS];
    end;
    if a1[r].push then
      a1[r].seq := rotate(a1[r].seq, shift);
      a1[r].slot := (a1[r].slot + SLOTS - turn) % SLOTS;
    end;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue[r].count then
        queue[r].entry[i].seq := rotate(queue[r].entry[i].seq, shift);
        queue[r].entry[i].slot := (queue[r].entry[i].slot + SLOTS - turn) % SLOTS;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "port reset"
  offered := 0;
  fabric_credit := SLOTS;
  i0_valid := false;
  i1_valid := false;
  undefine i1_slot;
  undefine i1_seq;
  next_seq := 0;
  next_slot := 0;
  ingress_held := 0;

  base_seq := 0;
  send_seq := 0;
  write_seq := 0;
  base_slot := 0;
  send_slot := 0;
  write_slot := 0;
  undefine store;
  for s : slot_t do
    for r : receiver_t do
      bitmap[s][r] := false;
    end;
    acked[s] := false;
  end;

  passed := 0;
  freed := 0;
  fab_credit := 0;

  for r : receiver_t do
    a0[r].valid := false;
    undefine a0[r].code;
    undefine a0[r].nr;
    for s : slot_t do
      a1[r].mask[s] := false;
    end;
    a1[r].push := false;
    undefine a1[r].slot;
    undefine a1[r].seq;
    pointer[r] := 0;
    queue[r].count := 0;
    undefine queue[r].entry;
    issued[r] := 0;
    for x : seq_t do
      selected[r][x] := false;
    end;
  end;
  va := 0;

  e0.valid := false;
  undefine e0.slot;
  undefine e0.seq;
  undefine e0.resend;
  round := 0;
  chosen := 0;
  undefine pins;
  waiting := 0;
end;

-- ----------------------------------------------------------------------------
-- One port_clk cycle
-- ----------------------------------------------------------------------------

-- Every right-hand side below reads the registers of the current cycle; the
-- results go to next-state copies and are loaded together at the edge.

ruleset i : input_t do
rule "ack pins"
  chosen < RECEIVERS & input_allowed(chosen, i)
==>
begin
  pins[chosen] := i;
  chosen := chosen + 1;
end;
end;

-- The fabric sends whenever it holds a credit, which reuses slots soonest.
ruleset timeout : boolean do
rule "port_clk edge"
  chosen = RECEIVERS
  & (!timeout | base_seq != send_seq)
==>
var
  e0_next      : read_t;
  a0_next      : array [receiver_t] of word_t;
  round_next   : receiver_t;
  queue_next   : array [receiver_t] of queue_t;
  a1_next      : array [receiver_t] of decode_t;
  pointer_next : array [receiver_t] of seq_t;
  fabric_send  : boolean;
  all_acked    : boolean;
  bitmap_next  : array [slot_t] of array [receiver_t] of boolean;
  acked_next   : array [slot_t] of boolean;
  send_next    : seq_t;
  send_slot_next : slot_t;
  write_next   : seq_t;
  write_slot_next : slot_t;
  base_next    : seq_t;
  base_slot_next : slot_t;
  steps        : count_t;
  x            : seq_t;
  s            : slot_t;
  r            : receiver_t;
  picked       : boolean;
  oldest       : seq_t;
  row_empty    : boolean;
  position     : count_t;
  n            : seq_t;
  range_good   : boolean;
  single_good  : boolean;
  take_cumulative : boolean;
  take_selective  : boolean;
  take_srej    : boolean;
begin
  fabric_send := fabric_credit > 0 & offered < FLITS;

  -- macro read of the E0 register
  if e0.valid then
    if isundefined(store[e0.slot]) | store[e0.slot] != e0.seq then
      error "read returns a flit other than the one selected";
    end;
  end;

  -- E0 arbiter: timeout resend, queued resend, new flit
  e0_next.valid := false;
  undefine e0_next.slot;
  undefine e0_next.seq;
  undefine e0_next.resend;
  queue_next := queue;
  round_next := round;
  send_next := send_seq;
  send_slot_next := send_slot;
  picked := false;

  if timeout & in_sent_window(va) then
    e0_next.valid := true;
    e0_next.slot := slot_of(va);
    e0_next.seq := va;
    e0_next.resend := true;
    picked := true;
  end;

  for k := 0 to RECEIVERS - 1 do
    r := (round + k) % RECEIVERS;
    if !picked & queue[r].count > 0 then
      picked := true;
      round_next := (r + 1) % RECEIVERS;
      if in_sent_window(queue[r].entry[0].seq)
         & bitmap[queue[r].entry[0].slot][r] then
        e0_next.valid := true;
        e0_next.slot := queue[r].entry[0].slot;
        e0_next.seq := queue[r].entry[0].seq;
        e0_next.resend := true;
      end;
      for i := 1 to QUEUE_DEPTH - 1 do
        queue_next[r].entry[i - 1] := queue[r].entry[i];
      end;
      queue_next[r].count := queue[r].count - 1;
      undefine queue_next[r].entry[queue[r].count - 1];
    end;
  end;

  if !picked & send_seq != write_seq
 then
    e0_next.valid := true;
    e0_next.slot := send_slot;
    e0_next.seq := send_seq;
    e0_next.resend := false;
    send_next := (send_seq + 1) % SEQS;
    send_slot_next := (send_slot + 1) % SLOTS;
  end;

  -- A1 decode of the A0 registers
  for q : receiver_t do
    for t : slot_t do
      a1_next[q].mask[t] := false;
    end;
    a1_next[q].push := false;
    undefine a1_next[q].slot;
    undefine a1_next[q].seq;
    pointer_next[q] := pointer[q];

    if a0[q].valid then
      n := a0[q].nr;
      range_good := offset(pointer[q]) <= offset(n)
                    & offset(n) <= offset(send_seq);
      single_good := in_sent_window(n);
      take_cumulative := (a0[q].code = RR | a0[q].code = REJ) & range_good;
      take_selective := a0[q].code = RR_SELECT & single_good;
      take_srej := (a0[q].code = SREJ | a0[q].code = REJ) & single_good;

      if take_cumulative then
        x := pointer[q];
        while x != n do
          a1_next[q].mask[slot_of(x)] := true;
          x := (x + 1) % SEQS;
        end;
        pointer_next[q] := n;
      end;
      if take_selective then
        a1_next[q].mask[slot_of(n)] := true;
      end;
      if take_srej then
        a1_next[q].push := true;
        a1_next[q].slot := slot_of(n);
        a1_next[q].seq := n;
      end;

      if !(take_cumulative | take_selective | take_srej) then
        switch a0[q].code
        case RR:
          error "cumulative word from a correct receiver discarded";
        case RR_SELECT:
          error "selective word from a correct receiver discarded";
        case SREJ:
          error "SREJ from a correct receiver discarded";
        case REJ:
          error "REJ from a correct receiver discarded";
        end;
      end;

      -- REJ against its two parts, both in this A1 cycle
      if a0[q].code = REJ then
        for t : slot_t do
          x := (base_seq + (t + SLOTS - base_slot) % SLOTS) % SEQS;
          if a1_next[q].mask[t] != (range_good & offset(pointer[q]) <= offset(x)
                                    & offset(x) < offset(n)) then
            error "REJ clear mask differs from its cumulative part";
          end;
        end;
        if range_good & pointer_next[q] != n then
          error "P(r) after a REJ differs from its N(R)";
        end;
        if a1_next[q].push != single_good
           | single_good & (a1_next[q].seq != n | a1_next[q].slot != slot_of(n)) then
          error "REJ queue request differs from its resend part";
        end;
        cover "REJ takes both parts" range_good & single_good;
        cover "REJ takes the cumulative part alone" range_good & !single_good;
      end;
    end;
  end;

  -- queue push from the A1 registers, dropped when full
  for q : receiver_t do
    if a1[q].push & queue_next[q].count < QUEUE_DEPTH then
      queue_next[q].entry[queue_next[q].count].slot := a1[q].slot;
      queue_next[q].entry[queue_next[q].count].seq := a1[q].seq;
      queue_next[q].count := queue_next[q].count + 1;
    end;
  end;

  -- window advance over the acked flags, stopping at the send pointer
  steps := 0;
  while steps < offset(send_seq) & acked[(base_slot + steps) % SLOTS] do
    x := (base_seq + steps) % SEQS;
    for q : receiver_t do
      if !(offset(x) < offset(issued[q]) | selected[q][x]) then
        error "slot freed before every enabled receiver acknowledged it";
      end;
    end;
    steps := steps + 1;
  end;
  base_next := (base_seq + steps) % SEQS;
  base_slot_next := (base_slot + steps) % SLOTS;

  -- I2 write at this edge
  write_next := write_seq;
  write_slot_next := write_slot;
  if i1_valid then
    if offset(write_seq) >= SLOTS then
      error "flit written into a held slot";
    end;
    if i1_seq != write_seq | i1_slot != write_slot then
      error "ingress and window disagree on the write pointer";
    end;
    write_next := (write_seq + 1) % SEQS;
    write_slot_next := (write_slot + 1) % SLOTS;
  end;

  -- bitmap next state: A1 clears, then the row of the flit written
  bitmap_next := bitmap;
  for q : receiver_t do
    for t : slot_t do
      if a1[q].mask[t] then
        bitmap_next[t][q] := false;
      end;
    end;
  end;
  if i1_valid then
    for q : receiver_t do
      bitmap_next[i1_slot][q] := true;
    end;
  end;

  -- flags load from the next state: held, sent and no bit left
  for t : slot_t do
    row_empty := true;
    for q : receiver_t do
      if bitmap_next[t][q] then
        row_empty := false;
      end;
    end;
    position := (t + SLOTS - base_slot_next) % SLOTS;
    acked_next[t] := row_empty
      & position < (send_next + SEQS - base_next) % SEQS;
  end;

  -- V(A): minimum pointer, registered
  oldest := send_seq;
  for q : receiver_t do
    if offset(pointer[q]) < offset(oldest) then
      oldest := pointer[q];
    end;
  end;

  -- ingress: I0 to I1 with the overrun check
  if i0_valid & ingress_held - freed >= SLOTS then
    error "flit dropped although the fabric held a credit";
  end;

  -- A0 capture of the ack pins
  for q : receiver_t do
    if pins[q] != 0 then
      a0_next[q].valid := true;
      a0_next[q].code := input_code(pins[q]);
      a0_next[q].nr := input_nr(pins[q]);
    else
      a0_next[q].valid := false;
      undefine a0_next[q].code;
      undefine a0_next[q].nr;
    end;
  end;

  -- ghost state of the receivers
  for q : receiver_t do
    if pins[q] != 0 then
      switch input_code(pins[q])
      case RR, REJ:
        issued[q] := input_nr(pins[q]);
      case RR_SELECT:
        selected[q][input_nr(pins[q])] := true;
      case SREJ:
      end;
    end;
  end;

  -- registers load at the edge
  if i0_valid then
    i1_valid := true;
    i1_seq := next_seq;
    i1_slot := next_slot;
    next_seq := (next_seq + 1) % SEQS;
    next_slot := (next_slot + 1) % SLOTS;
    ingress_held := ingress_held - freed + 1;
  else
    i1_valid := false;
    undefine i1_seq;
    undefine i1_slot;
    ingress_held := ingress_held - freed;
  end;
  i0_valid := fabric_send;

  fabric_credit := fabric_credit + fab_credit;
  if fabric_send then
    fabric_credit := fabric_credit - 1;
    offered := offered + 1;
  end;
  fab_credit := freed;
  freed := passed;
  passed := steps;

  if write_next != write_seq then
    store[write_slot] := write_seq;
  end;
  bitmap := bitmap_next;
  acked := acked_next;

  -- selective ghosts of freed flits are no longer needed
  x := base_seq;
  while x != base_next do
    for q : receiver_t do
      selected[q][x] := false;
    end;
    x := (x + 1) % SEQS;
  end;

  base_seq := base_next;
  base_slot := base_slot_next;
  send_seq := send_next;
  send_slot := send_slot_next;
  write_seq := write_next;
  write_slot := write_slot_next;

  -- P(r) never lies behind the base
  for q : receiver_t do
    pointer[q] := pointer_next[q];
    if offset(pointer[q]) > offset(send_seq) then
      pointer[q] := base_seq;
    end;
    if offset(issued[q]) > offset(send_seq) then
      issued[q] := base_seq;
    end;
    a1[q] := a1_next[q];
    queue[q] := queue_next[q];
    a0[q] := a0_next[q];
  end;
  va := oldest;
  e0 := e0_next;
  round := round_next;
  chosen := 0;
  undefine pins;

  -- every sent flit acknowledged by every receiver must leave in bounded time
  all_acked := base_seq != send_seq;
  x := base_seq;
  while x != send_seq do
    for q : receiver_t do
      if !(offset(x) < offset(issued[q]) | selected[q][x]) then
        all_acked := false;
      end;
    end;
    x := (x + 1) % SEQS;
  end;
  if !all_acked then
    waiting := 0;
  elsif waiting = FREE_BOUND then
    error "acknowledged flits not freed in time";
  else
    waiting := waiting + 1;
  end;

  normalize();
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "full window differs from empty"
  offset(send_seq) <= offset(write_seq) & offset(write_seq) <= SLOTS;

invariant "credits returned equal slots freed"
  fabric_credit + fab_credit + freed + passed
  + (i0_valid ? 1 : 0) + (i1_valid ? 1 : 0) + offset(write_seq) = SLOTS;

invariant "pointers within the sent window"
  forall q : receiver_t do
    offset(pointer[q]) <= offset(issued[q])
    & offset(issued[q]) <= offset(send_seq)
  end;
