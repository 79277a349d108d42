-- ============================================================================
-- ack_messages.m
-- Ack protocol between the block and two receivers
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS       : 2;
  SEQS        : 5;
  RECEIVERS   : 2;
  QUEUE_DEPTH : 2;
  FLIT_DEPTH  : 1;
  WORD_DEPTH  : 1;

  -- timers as set at reset, both nonzero
  RETX_TIMER  : true;
  RNR_TIMER   : true;

  -- receiver choice that answers with REJ V(R)
  REJ_CHOICE  : SLOTS;

type
  slot_t     : 0 .. SLOTS - 1;
  seq_t      : 0 .. SEQS - 1;
  since_t    : 0 .. SLOTS;
  receiver_t : scalarset(RECEIVERS);
  choice_t   : 0 .. SLOTS;
  distance_t : -SEQS .. SEQS;

  code_t : enum { RR, RR_SELECT, RNR, REJ, SREJ, BAD };

  flit_t : record
    seq    : seq_t;
    data   : seq_t;
    resend : boolean;
  end;

  word_t : record
    code : code_t;
    nr   : seq_t;
  end;

  entry_t : record
    slot : slot_t;
    seq  : seq_t;
  end;

  queue_t : record
    count : 0 .. QUEUE_DEPTH;
    entry : array [0 .. QUEUE_DEPTH - 1] of entry_t;
  end;

  flit_channel_t : record
    count : 0 .. FLIT_DEPTH;
    item  : array [0 .. FLIT_DEPTH - 1] of flit_t;
  end;

  word_channel_t : record
    count : 0 .. WORD_DEPTH;
    item  : array [0 .. WORD_DEPTH - 1] of word_t;
  end;

  -- expect is V(R); since counts flits taken after FIRST_SEQ, saturating at SLOTS
  receiver_state_t : record
    expect : seq_t;
    since  : since_t;
    held   : array [seq_t] of boolean;
    ready  : boolean;
  end;

  class_t : enum { NEXT, AHEAD_NEW, AHEAD_HELD, BEHIND, BELOW_FIRST, OUTSIDE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  base_seq   : seq_t;
  send_seq   : seq_t;
  write_seq  : seq_t;
  base_slot  : slot_t;
  send_slot  : slot_t;
  write_slot : slot_t;

  -- the stored sequence number stands for the stored data
  store     : array [slot_t] of seq_t;
  bitmap    : array [slot_t] of array [receiver_t] of boolean;
  enabled   : array [receiver_t] of boolean;
  pointer   : array [receiver_t] of seq_t;
  not_ready : array [receiver_t] of boolean;
  queue     : array [receiver_t] of queue_t;

  flits    : array [receiver_t] of flit_channel_t;
  words    : array [receiver_t] of word_channel_t;
  receiver : array [receiver_t] of receiver_state_t;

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

function row_clear(s : slot_t) : boolean;
begin
  for r : receiver_t do
    if bitmap[s][r] then
      return false;
    end;
  end;
  return true;
end;

function oldest_pointer() : seq_t;
var
  oldest : seq_t;
begin
  oldest := send_seq;
  for r : receiver_t do
    if enabled[r] & offset(pointer[r]) < offset(oldest) then
      oldest := pointer[r];
    end;
  end;
  return oldest;
end;

function any_not_ready() : boolean;
begin
  for r : receiver_t do
    if enabled[r] & not_ready[r] then
      return true;
    end;
  end;
  return false;
end;

function queues_empty() : boolean;
begin
  for r : receiver_t do
    if queue[r].count != 0 then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Receiver view
-- ----------------------------------------------------------------------------

-- signed distance of x from V(R), valid for x within SLOTS either side
function distance(r : receiver_t; x : seq_t) : distance_t;
var
  ahead : seq_t;
begin
  ahead := (x + SEQS - receiver[r].expect) % SEQS;
  if ahead < SLOTS then
    return ahead;
  end;
  return ahead - SEQS;
end;

function classify(r : receiver_t; x : seq_t) : class_t;
var
  ahead : seq_t;
  behind : seq_t;
begin
  ahead := (x + SEQS - receiver[r].expect) % SEQS;
  behind := (receiver[r].expect + SEQS - x) % SEQS;
  if ahead = 0 then
    return NEXT;
  elsif ahead < SLOTS then
    if receiver[r].held[x] then
      return AHEAD_HELD;
    end;
    return AHEAD_NEW;
  elsif behind <= SLOTS then
    if behind > receiver[r].since then
      return BELOW_FIRST;
    end;
    return BEHIND;
  end;
  return OUTSIDE;
end;

function owes(r : receiver_t; x : seq_t) : boolean;
begin
  return distance(r, x) >= -receiver[r].since;
end;

function holds(r : receiver_t; x : seq_t) : boolean;
begin
  return distance(r, x) < 0 | receiver[r].held[x];
end;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------

procedure put_word(r : receiver_t; code : code_t; nr : seq_t);
begin
  if words[r].count < WORD_DEPTH then
    words[r].item[words[r].count].code := code;
    words[r].item[words[r].count].nr := nr;
    words[r].count := words[r].count + 1;
  end;
end;

procedure pop_word(r : receiver_t);
var
  i : 0 .. WORD_DEPTH;
begin
  i := 0;
  while i + 1 < words[r].count do
    words[r].item[i] := words[r].item[i + 1];
    i := i + 1;
  end;
  words[r].count := words[r].count - 1;
  undefine words[r].item[words[r].count];
end;

procedure pop_flit(r : receiver_t);
var
  i : 0 .. FLIT_DEPTH;
begin
  i := 0;
  while i + 1 < flits[r].count do
    flits[r].item[i] := flits[r].item[i + 1];
    i := i + 1;
  end;
  flits[r].count := flits[r].count - 1;
  undefine flits[r].item[flits[r].count];
end;

procedure pop_entry(r : receiver_t);
var
  i : 0 .. QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < queue[r].count do
    queue[r].entry[i] := queue[r].entry[i + 1];
    i := i + 1;
  end;
  queue[r].count := queue[r].count - 1;
  undefine queue[r].entry[queue[r].count];
end;

-- every flit goes to every enabled receiver; a full channel loses it
procedure emit(s : slot_t; x : seq_t; resend : boolean);
begin
  if isundefined(store[s]) then
    error "flit read from a free slot";
  end;
  for r : receiver_t do
    if enabled[r] & flits[r].count < FLIT_DEPTH then
      flits[r].item[flits[r].count].seq := x;
      flits[r].item[flits[r].count].data := store[s];
      flits[r].item[flits[r].count].resend := resend;
      flits[r].count := flits[r].count + 1;
    end;
  end;
end;

procedure answer_cumulative(r : receiver_t; choice : choice_t);
begin
  if choice = REJ_CHOICE then
    put_word(r, REJ, receiver[r].expect);
  elsif receiver[r].ready then
    put_word(r, RR, receiver[r].expect);
  else
    put_word(r, RNR, receiver[r].expect);
  end;
end;

-- ----------------------------------------------------------------------------
-- Rotation to base zero
-- ----------------------------------------------------------------------------

-- The protocol only compares sequence numbers and slots by difference, so
-- every state is stored rotated to base_seq = 0 and base_slot = 0. This
-- removes SEQS x SLOTS copies of each state and keeps the modulo wrap.

function rotate(x : seq_t; shift : seq_t) : seq_t;
begin
  return (x + SEQS - shift) % SEQS;
end;

procedure normalize();
var
  shift     : seq_t;
  turn      : slot_t;
  old_store : array [slot_t] of seq_t;
  old_map   : array [slot_t] of array [receiver_t] of boolean;
  old_held  : array [seq_t] of boolean;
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
  base_slot := 0;
  send_slot := (send_slot + SLOTS - turn) % SLOTS;
  write_slot := (write_slot + SLOTS - turn) % SLOTS;

  -- store and bitmap
  old_store := store;
  old_map := bitmap;
  for s : slot_t do
    if isundefined(old_store[(s + turn) % SLOTS]) then
      undefine store[s];
    else
      store[s] := rotate(old_store[(s + turn) % SLOTS], shift);
    end;
    bitmap[s] := old_map[(s + turn) % SLOTS];
  end;

  -- per receiver
  for r : receiver_t do
    if enabled[r] then
      pointer[r] := rotate(pointer[r], shift);
      receiver[r].expect := rotate(receiver[r].expect, shift);
      old_held := receiver[r].held;
      for x : seq_t do
        receiver[r].held[x] := old_held[(x + shift) % SEQS];
      end;
    end;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue[r].count then
        queue[r].entry[i].seq := rotate(queue[r].entry[i].seq, shift);
        queue[r].entry[i].slot := (queue[r].entry[i].slot + SLOTS - turn) % SLOTS;
      end;
    end;
    for i := 0 to FLIT_DEPTH - 1 do
      if i < flits[r].count then
        flits[r].item[i].seq := rotate(flits[r].item[i].seq, shift);
        flits[r].item[i].data := rotate(flits[r].item[i].data, shift);
      end;
    end;
    for i := 0 to WORD_DEPTH - 1 do
      if i < words[r].count & words[r].item[i].code != BAD then
        words[r].item[i].nr := rotate(words[r].item[i].nr, shift);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Window advance
-- ----------------------------------------------------------------------------

procedure advance();
begin
  while base_seq != send_seq & row_clear(base_slot) do

    -- ownership
    for r : receiver_t do
      if enabled[r] & owes(r, base_seq) & !holds(r, base_seq) then
        error "slot freed before every enabled receiver holds its flit";
      end;
    end;

    for r : receiver_t do
      if enabled[r] & pointer[r] = base_seq then
        pointer[r] := (base_seq + 1) % SEQS;
      end;
    end;
    undefine store[base_slot];
    base_seq := (base_seq + 1) % SEQS;
    base_slot := (base_slot + 1) % SLOTS;
  end;
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Word handling
-- ----------------------------------------------------------------------------

function range_good(r : receiver_t; nr : seq_t) : boolean;
begin
  return offset(pointer[r]) <= offset(nr) & offset(nr) <= offset(send_seq);
end;

-- A cumulative part may only cover flits that the receiver has taken or
-- holds, whatever word carries it.
procedure acknowledge_to(r : receiver_t; nr : seq_t);
var
  x : seq_t;
begin
  x := pointer[r];
  while x != nr do
    if owes(r, x) & !holds(r, x) then
      error "cumulative part covers a flit that its receiver has not received";
    end;
    bitmap[slot_of(x)][r] := false;
    x := (x + 1) % SEQS;
  end;
  pointer[r] := nr;
end;

procedure queue_resend(r : receiver_t; nr : seq_t);
begin
  if !in_sent_window(nr) | isundefined(store[slot_of(nr)])
     | store[slot_of(nr)] != nr then
    error "resend queued for a flit that is not sent and held";
  end;
  if queue[r].count < QUEUE_DEPTH then
    queue[r].entry[queue[r].count].slot := slot_of(nr);
    queue[r].entry[queue[r].count].seq := nr;
    queue[r].count := queue[r].count + 1;
  end;
end;

-- words reaching here come from a correct receiver, so a discard is an error
procedure take_word(r : receiver_t; w : word_t);
var
  cumulative : boolean;
  resend     : boolean;
begin
  switch w.code
  case BAD:

  case RR, RNR:
    if range_good(r, w.nr) then
      acknowledge_to(r, w.nr);
      not_ready[r] := (w.code = RNR);
    else
      error "cumulative word from a receiver discarded";
    end;

  case RR_SELECT:
    if in_sent_window(w.nr) then
      bitmap[slot_of(w.nr)][r] := false;
      not_ready[r] := false;
    else
      error "selective word from a receiver discarded";
    end;

  case SREJ:
    if in_sent_window(w.nr) then
      queue_resend(r, w.nr);
    else
      error "SREJ from a receiver discarded";
    end;

  -- Both parts are checked against the window before either is applied.
  case REJ:
    cumulative := range_good(r, w.nr);
    resend := in_sent_window(w.nr);
    if !cumulative & !resend then
      error "REJ from a receiver discarded";
    end;
    if cumulative then
      acknowledge_to(r, w.nr);
      not_ready[r] := false;
    end;
    if resend then
      queue_resend(r, w.nr);
    end;
    cover "REJ takes both parts" cumulative & resend;
  end;

  advance();
end;

-- ----------------------------------------------------------------------------
-- Flit handling at a receiver
-- ----------------------------------------------------------------------------

procedure deliver(r : receiver_t);
begin
  receiver[r].expect := (receiver[r].expect + 1) % SEQS;
  if receiver[r].since < SLOTS then
    receiver[r].since := receiver[r].since + 1;
  end;
  while receiver[r].held[receiver[r].expect] do
    receiver[r].held[receiver[r].expect] := false;
    receiver[r].expect := (receiver[r].expect + 1) % SEQS;
    if receiver[r].since < SLOTS then
      receiver[r].since := receiver[r].since + 1;
    end;
  end;
end;

-- choice 0 answers a flit taken out of order with RR S, choice k with
-- SREJ for the k-th number from V(R), and REJ_CHOICE with REJ V(R)
procedure take_flit(r : receiver_t; f : flit_t; choice : choice_t);
var
  missing : seq_t;
begin
  if f.data != f.seq then
    error "flit data differs from the data written";
  end;

  switch classify(r, f.seq)
  case NEXT:
    deliver(r);
    answer_cumulative(r, choice);

  case AHEAD_NEW:
    receiver[r].held[f.seq] := true;
    if choice = 0 then
      put_word(r, RR_SELECT, f.seq);
    elsif choice = REJ_CHOICE then
      put_word(r, REJ, receiver[r].expect);
    else
      missing := (receiver[r].expect + choice - 1) % SEQS;
      put_word(r, SREJ, missing);
    end;

  case AHEAD_HELD, BEHIND:
    if !f.resend then
      error "new flit sent twice";
    end;
    answer_cumulative(r, choice);

  case BELOW_FIRST:

  case OUTSIDE:
    error "flit outside the receive window";
  end;
end;

function has_gap(r : receiver_t) : boolean;
begin
  for x : seq_t do
    if receiver[r].held[x] then
      return true;
    end;
  end;
  return false;
end;

-- held flits left over once V(R) and the flits held behind it are taken
function gap_after_next(r : receiver_t) : boolean;
var
  run : seq_t;
begin
  run := 1;
  while receiver[r].held[(receiver[r].expect + run) % SEQS] do
    run := run + 1;
  end;
  for x : seq_t do
    if receiver[r].held[x] & distance(r, x) > run then
      return true;
    end;
  end;
  return false;
end;

-- REJ names the first gap, so it needs a later flit held once this one is
-- taken. An accepted REJ clears not-ready, so a receiver that is not ready
-- asks for a missing flit by SREJ only.
function choice_allowed(r : receiver_t; f : flit_t; choice : choice_t) : boolean;
var
  missing : seq_t;
  place   : class_t;
begin
  place := classify(r, f.seq);
  if choice = 0 then
    return true;
  end;
  if choice = REJ_CHOICE then
    switch place
    case NEXT:
      return receiver[r].ready & gap_after_next(r);
    case AHEAD_NEW:
      return receiver[r].ready;
    case AHEAD_HELD, BEHIND:
      return receiver[r].ready & has_gap(r);
    end;
    return false;
  end;
  if place != AHEAD_NEW then
    return false;
  end;
  if choice > distance(r, f.seq) then
    return false;
  end;
  missing := (receiver[r].expect + choice - 1) % SEQS;
  return !receiver[r].held[missing];
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "port reset"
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
  end;
  for r : receiver_t do
    enabled[r] := true;
    pointer[r] := 0;
    not_ready[r] := false;
    queue[r].count := 0;
    undefine queue[r].entry;
    flits[r].count := 0;
    undefine flits[r].item;
    words[r].count := 0;
    undefine words[r].item;
    receiver[r].expect := 0;
    receiver[r].since := 0;
    for x : seq_t do
      receiver[r].held[x] := false;
    end;
    receiver[r].ready := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block rules
-- ----------------------------------------------------------------------------

rule "write flit"
  offset(write_seq) < SLOTS
==>
begin
  store[write_slot] := write_seq;
  for r : receiver_t do
    bitmap[write_slot][r] := enabled[r];
  end;
  write_seq := (write_seq + 1) % SEQS;
  write_slot := (write_slot + 1) % SLOTS;
end;

rule "send new flit"
  send_seq != write_seq & queues_empty() & !any_not_ready()
==>
begin
  emit(send_slot, send_seq, false);
  send_seq := (send_seq + 1) % SEQS;
  send_slot := (send_slot + 1) % SLOTS;
end;

rule "retransmission timeout"
  RETX_TIMER & base_seq != send_seq
==>
var
  oldest : seq_t;
begin
  oldest := oldest_pointer();
  if in_sent_window(oldest) then
    emit(slot_of(oldest), oldest, true);
  end;
end;

ruleset r : receiver_t do

  rule "issue queued resend"
    queue[r].count > 0
  ==>
  var
    head : entry_t;
  begin
    head := queue[r].entry[0];
    pop_entry(r);
    if in_sent_window(head.seq) & bitmap[head.slot][r] then
      emit(head.slot, head.seq, true);
    end;
  end;

  rule "take ack word"
    words[r].count > 0
  ==>
  var
    head : word_t;
  begin
    head := words[r].item[0];
    pop_word(r);
    take_word(r, head);
  end;

  rule "RNR timeout"
    RNR_TIMER & enabled[r] & not_ready[r]
  ==>
  begin
    not_ready[r] := false;
  end;

  -- the ring access that follows a disable takes far longer than the link
  -- latency, so both channels of the receiver are empty by the next enable
  rule "disable receiver"
    enabled[r]
  ==>
  begin
    enabled[r] := false;
    for s : slot_t do
      bitmap[s][r] := false;
    end;
    not_ready[r] := false;
    undefine pointer[r];
    queue[r].count := 0;
    undefine queue[r].entry;
    flits[r].count := 0;
    undefine flits[r].item;
    words[r].count := 0;
    undefine words[r].item;
    undefine receiver[r];
    advance();
  end;

  rule "enable receiver"
    !enabled[r]
  ==>
  begin
    enabled[r] := true;
    pointer[r] := write_seq;
    receiver[r].expect := write_seq;
    receiver[r].since := 0;
    for x : seq_t do
      receiver[r].held[x] := false;
    end;
    receiver[r].ready := true;
  end;

-- ----------------------------------------------------------------------------
-- Link rules
-- ----------------------------------------------------------------------------

  rule "lose flit"
    flits[r].count > 0
  ==>
  begin
    pop_flit(r);
  end;

  rule "lose ack word"
    words[r].count > 0
  ==>
  begin
    pop_word(r);
  end;

  -- bad CRC and other frame types are discarded alike
  rule "corrupt ack word"
    words[r].count > 0 & words[r].item[0].code != BAD
  ==>
  begin
    words[r].item[0].code := BAD;
    undefine words[r].item[0].nr;
  end;

-- ----------------------------------------------------------------------------
-- Receiver rules
-- ----------------------------------------------------------------------------

  ruleset choice : choice_t do
    rule "receiver takes flit"
      flits[r].count > 0 & choice_allowed(r, flits[r].item[0], choice)
    ==>
    var
      head : flit_t;
    begin
      head := flits[r].item[0];
      pop_flit(r);
      take_flit(r, head, choice);
    end;
  end;

  -- a receiver stays silent until it has taken FIRST_SEQ, because until that
  -- flit is sent its N(R) lies beyond the send pointer and is discarded
  rule "receiver busy"
    enabled[r] & receiver[r].since > 0 & receiver[r].ready
  ==>
  begin
    receiver[r].ready := false;
    put_word(r, RNR, receiver[r].expect);
  end;

  rule "receiver ready"
    enabled[r] & receiver[r].since > 0 & !receiver[r].ready
  ==>
  begin
    receiver[r].ready := true;
    put_word(r, RR, receiver[r].expect);
  end;

  -- a receiver with a gap may ask again at any time, as on its own timer
  rule "receiver sends REJ"
    enabled[r] & receiver[r].ready & has_gap(r)
  ==>
  begin
    put_word(r, REJ, receiver[r].expect);
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "full window differs from empty"
  offset(send_seq) <= offset(write_seq) & offset(write_seq) <= SLOTS;

invariant "receiver pointers within the window"
  forall r : receiver_t do
    enabled[r] -> (offset(pointer[r]) <= offset(write_seq)
                   & distance(r, pointer[r]) <= 0)
  end;

-- with links and queues idle, the block alone must be able to move on
invariant "no stuck window"
  (forall r : receiver_t do
     flits[r].count = 0 & words[r].count = 0 & queue[r].count = 0
   end
   & base_seq != write_seq)
  ->
  ((base_seq != send_seq & RETX_TIMER)
   | (send_seq != write_seq & (!any_not_ready() | RNR_TIMER)));

liveness "window drains"
  base_seq = write_seq;
