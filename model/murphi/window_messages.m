-- Reorder window as messages between ports, ingress writers, firing table and commit

const
  PORTS : 2;
  SLOTS : 3;
  CHANNELS : 1;
  RETURNS : 1;
  ROWS : 1;
  SEQUENCES : 16;
  LATE : 8;
  EPOCHS : 4;

  -- The environment keeps every firing less than SPAN ahead of base and every
  -- port at most LAG firings behind the next firing, so that nothing is
  -- misread as late or ahead. The block relies on the same with 4096.
  SPAN : 5;
  LAG : 2;

  -- Protocol rules. Each is true as specified, and false brings back the
  -- fault it was added for.
  HOLD_RETIRING : true;
  WRITE_FENCE : true;
  FORCE_UNTIL_FREE : true;
  WAIT_FOR_LATER_FIRING : true;
  CLOSE_ONLY_UNWRITTEN : true;
  HOLDING_FIRST : true;
  LATER_HELD_ONLY : true;
  DUPLICATE_IN_WINDOW : true;
  RECORD_STARTS_TIMEOUT : true;

type
  port_t : scalarset(PORTS);
  slot_t : 0..SLOTS-1;
  row_t : 0..ROWS-1;
  channel_t : 0..CHANNELS-1;
  seq_t : 0..SEQUENCES-1;
  epoch_t : 0..EPOCHS-1;
  kind_t : enum { DATA, DATA_CLOSE, CLOSE_ONLY };
  phase_t : enum { FENCE, READING };
  firing_t : enum { NEXT_FIRING, GAP_FIRING, REPEATED_FIRING };

  record_t : record
    seq : seq_t;
    channel : channel_t;
    kind : kind_t;
  end;

  request_t : record
    seq : seq_t;
    slot : slot_t;
    row : row_t;
    epoch : epoch_t;
    kind : kind_t;
  end;

  entry_t : record
    tag : epoch_t;
    seq : seq_t;
  end;

  descriptor_t : record
    valid : boolean;
    seq : seq_t;
  end;

var
  -- window and commit
  open : boolean;
  base : seq_t;
  base_slot : slot_t;
  retiring : boolean;
  phase : phase_t;
  row : 0..ROWS;
  epoch : array [slot_t] of epoch_t;
  descriptor : array [slot_t] of descriptor_t;
  holding : descriptor_t;
  forced_once : boolean;

  -- maps, close bits and banks
  written : array [port_t] of array [slot_t] of array [row_t] of boolean;
  closed : array [port_t] of array [slot_t] of boolean;
  bank : array [port_t] of array [slot_t] of array [row_t] of entry_t;

  -- ingress
  head_valid : array [port_t] of boolean;
  head : array [port_t] of record_t;
  sent : array [port_t] of boolean;
  request : array [port_t] of request_t;

  -- environment
  fired : boolean;
  next_firing : seq_t;
  position : array [port_t] of seq_t;
  next_channel : array [port_t] of 0..CHANNELS;

  -- observer
  accepted : array [port_t] of array [slot_t] of array [row_t] of boolean;

function distance(s : seq_t) : seq_t;
begin
  return (s + SEQUENCES - base) % SEQUENCES;
end;

function slot_at(d : seq_t) : slot_t;
begin
  return (base_slot + d) % SLOTS;
end;

function retiring_slot() : slot_t;
begin
  return (base_slot + SLOTS - 1) % SLOTS;
end;

function in_window(d : seq_t) : boolean;
begin
  return d < SLOTS & !(retiring & d = SLOTS - 1);
end;

function record_in_window(d : seq_t) : boolean;
begin
  return d < SLOTS & !(HOLD_RETIRING & retiring & d = SLOTS - 1);
end;

-- firing that slot k belongs to now
function owner(k : slot_t) : seq_t;
begin
  if retiring & k = retiring_slot() then
    return (base + SEQUENCES - 1) % SEQUENCES;
  end;
  return (base + (k + SLOTS - base_slot) % SLOTS) % SEQUENCES;
end;

function may_send(p : port_t) : boolean;
begin
  return (next_firing + SEQUENCES - position[p]) % SEQUENCES <= LAG;
end;

function may_fire(step : 1..2) : boolean;
begin
  if open & (next_firing + step - 1 + SEQUENCES - base) % SEQUENCES >= SPAN then
    return false;
  end;
  return forall p : port_t do
    (next_firing + step + SEQUENCES - position[p]) % SEQUENCES <= LAG
  endforall;
end;

-- A return or close of the oldest sequence, landed or still in flight, starts its
-- timeout only while its firing has not arrived. A firing still held at d = 0 has.
function oldest_has_record() : boolean;
begin
  return !(holding.valid & distance(holding.seq) = 0)
    & exists p : port_t do
        closed[p][base_slot]
        | (sent[p] & request[p].seq = base)
        | exists r : row_t do written[p][base_slot][r] endexists
      endexists;
end;

-- writes checked before the base moved are the retiring firing's own
function retiring_write_in_flight() : boolean;
begin
  return exists p : port_t do
    sent[p] & request[p].seq = (base + SEQUENCES - 1) % SEQUENCES
  endexists;
end;

-- Every rule depends only on sequence differences and on slots relative to
-- base_slot, so each move of the base shifts all sequence numbers and
-- rotates all slots to keep base and base_slot at zero.
procedure rebase(shift : seq_t);
var
  old_epoch : array [slot_t] of epoch_t;
  old_descriptor : array [slot_t] of descriptor_t;
  old_written : array [port_t] of array [slot_t] of array [row_t] of boolean;
  old_accepted : array [port_t] of array [slot_t] of array [row_t] of boolean;
  old_closed : array [port_t] of array [slot_t] of boolean;
  old_bank : array [port_t] of array [slot_t] of array [row_t] of entry_t;
  turn : slot_t;
begin
  turn := base_slot;
  old_epoch := epoch;
  old_descriptor := descriptor;
  old_written := written;
  old_accepted := accepted;
  old_closed := closed;
  old_bank := bank;
  for k : slot_t do
    epoch[k] := old_epoch[(k + turn) % SLOTS];
    descriptor[k] := old_descriptor[(k + turn) % SLOTS];
    for p : port_t do
      written[p][k] := old_written[p][(k + turn) % SLOTS];
      accepted[p][k] := old_accepted[p][(k + turn) % SLOTS];
      closed[p][k] := old_closed[p][(k + turn) % SLOTS];
      bank[p][k] := old_bank[p][(k + turn) % SLOTS];
    end;
  end;
  for p : port_t do
    if sent[p] then
      request[p].slot := (request[p].slot + SLOTS - turn) % SLOTS;
    end;
  end;
  base_slot := 0;

  base := (base + SEQUENCES - shift) % SEQUENCES;
  next_firing := (next_firing + SEQUENCES - shift) % SEQUENCES;
  for k : slot_t do
    if descriptor[k].valid then
      descriptor[k].seq := (descriptor[k].seq + SEQUENCES - shift) % SEQUENCES;
    end;
  end;
  if holding.valid then
    holding.seq := (holding.seq + SEQUENCES - shift) % SEQUENCES;
  end;
  for p : port_t do
    position[p] := (position[p] + SEQUENCES - shift) % SEQUENCES;
    if head_valid[p] then
      head[p].seq := (head[p].seq + SEQUENCES - shift) % SEQUENCES;
    end;
    if sent[p] then
      request[p].seq := (request[p].seq + SEQUENCES - shift) % SEQUENCES;
    end;
    for k : slot_t do
      for r : row_t do
        if written[p][k][r] then
          bank[p][k][r].seq := (bank[p][k][r].seq + SEQUENCES - shift) % SEQUENCES;
        end;
      end;
    end;
  end;
end;

-- Only the difference between a tag and its slot's epoch matters, so every
-- tag of a slot is shifted to keep the slot's epoch at zero.
procedure retag(k : slot_t);
begin
  for p : port_t do
    if sent[p] & request[p].slot = k then
      request[p].epoch := (request[p].epoch + EPOCHS - epoch[k]) % EPOCHS;
    end;
    for r : row_t do
      if written[p][k][r] then
        bank[p][k][r].tag := (bank[p][k][r].tag + EPOCHS - epoch[k]) % EPOCHS;
      end;
    end;
  end;
  epoch[k] := 0;
end;

procedure write_descriptor(f : seq_t);
var k : slot_t;
begin
  k := slot_at(distance(f) % SLOTS);
  assert !descriptor[k].valid "descriptor written over a valid one";
  descriptor[k].valid := true;
  descriptor[k].seq := f;
end;

procedure start_retire();
begin
  assert !descriptor[base_slot].valid | descriptor[base_slot].seq = base
    "slot retires out of firing order";
  retiring := true;
  phase := FENCE;
  base := (base + 1) % SEQUENCES;
  base_slot := (base_slot + 1) % SLOTS;
  rebase(1);
end;

startstate
begin
  open := false;
  undefine base;
  undefine base_slot;
  retiring := false;
  undefine phase;
  undefine row;
  for k : slot_t do
    epoch[k] := 0;
    descriptor[k].valid := false;
    undefine descriptor[k].seq;
  end;
  holding.valid := false;
  undefine holding.seq;
  forced_once := false;
  for p : port_t do
    for k : slot_t do
      closed[p][k] := false;
      for r : row_t do
        written[p][k][r] := false;
        accepted[p][k][r] := false;
        undefine bank[p][k][r];
      end;
    end;
    head_valid[p] := false;
    undefine head[p];
    sent[p] := false;
    undefine request[p];
    position[p] := 0;
    next_channel[p] := 0;
  end;
  fired := false;
  next_firing := 0;
end;

-- ports
ruleset p : port_t; c : channel_t; k : kind_t do
  rule "port sends record"
    !head_valid[p] & may_send(p)
    & (k = CLOSE_ONLY -> c = 0) & (k != CLOSE_ONLY -> c >= next_channel[p])
  ==>
  begin
    head_valid[p] := true;
    head[p].seq := position[p];
    head[p].channel := c;
    head[p].kind := k;
    if k = DATA then
      next_channel[p] := c + 1;
    else
      position[p] := (position[p] + 1) % SEQUENCES;
      next_channel[p] := 0;
    end;
  end;
endruleset;

-- ingress writers
ruleset p : port_t do
  rule "ingress drops late record"
    head_valid[p] & open & distance(head[p].seq) >= LATE
  ==>
  begin
    head_valid[p] := false;
    undefine head[p];
  end;

  rule "ingress accepts record"
    head_valid[p] & open & record_in_window(distance(head[p].seq)) & !sent[p]
  ==>
  var k : slot_t;
  begin
    k := slot_at(distance(head[p].seq));
    alias q : request[p] do
      q.seq := head[p].seq;
      q.slot := k;
      q.epoch := epoch[k];
      q.kind := head[p].kind;
      if head[p].kind != CLOSE_ONLY then
        q.row := head[p].channel * RETURNS;
        accepted[p][k][q.row] := true;
      elsif !CLOSE_ONLY_UNWRITTEN then
        -- return 3 lands on the next channel's return 0
        q.row := (head[p].channel * RETURNS + RETURNS) % ROWS;
      end;
    end;
    sent[p] := true;
    head_valid[p] := false;
    undefine head[p];
  end;

  rule "write request lands"
    sent[p]
  ==>
  var k : slot_t;
  begin
    alias q : request[p] do
      k := q.slot;
      if retiring & k = retiring_slot() & phase = READING then
        error "write lands in a slot being read";
      end;
      assert owner(k) = q.seq "write lands in a slot of another firing";
      assert q.epoch = epoch[k] "write carries a stale epoch";
      if q.kind != CLOSE_ONLY | !CLOSE_ONLY_UNWRITTEN then
        assert !written[p][k][q.row] "row written twice";
        written[p][k][q.row] := true;
        bank[p][k][q.row].tag := q.epoch;
        bank[p][k][q.row].seq := q.seq;
      end;
      if q.kind != DATA then
        closed[p][k] := true;
      end;
    end;
    sent[p] := false;
    undefine request[p];
  end;
endruleset;

-- firing port and table
ruleset firing : firing_t do
  rule "sequencer fires"
    (firing = NEXT_FIRING -> may_fire(1))
    & (firing = GAP_FIRING -> may_fire(2))
    & (firing = REPEATED_FIRING -> fired)
  ==>
  var f : seq_t;
      d : seq_t;
  begin
    switch firing
    case NEXT_FIRING:
      f := next_firing;
      next_firing := (next_firing + 1) % SEQUENCES;
      fired := true;
    case GAP_FIRING:
      f := (next_firing + 1) % SEQUENCES;
      next_firing := (next_firing + 2) % SEQUENCES;
      fired := true;
    case REPEATED_FIRING:
      f := (next_firing + SEQUENCES - 1) % SEQUENCES;
    endswitch;

    if !open then
      open := true;
      base := f;
      base_slot := 0;
      descriptor[0].valid := true;
      descriptor[0].seq := f;
      rebase(f);
    else
      d := distance(f);
      if d >= LATE then
        -- stale, dropped
      elsif HOLDING_FIRST & holding.valid then
        -- holding register busy, dropped
      elsif in_window(d) & !descriptor[slot_at(d)].valid then
        write_descriptor(f);
      elsif d < SLOTS & (in_window(d) | !DUPLICATE_IN_WINDOW) then
        if firing != REPEATED_FIRING then
          error "new firing dropped as a duplicate";
        end;
      elsif holding.valid then
        -- holding register busy, dropped
      else
        holding.valid := true;
        holding.seq := f;
        forced_once := false;
      end;
    end;
  end;
endruleset;

rule "held firing takes its slot"
  holding.valid
  & (in_window(distance(holding.seq))
     | (!FORCE_UNTIL_FREE & forced_once & !retiring))
==>
begin
  write_descriptor(holding.seq);
  holding.valid := false;
  undefine holding.seq;
  forced_once := false;
end;

-- commit
rule "retire on close"
  open & !retiring & descriptor[base_slot].valid
  & forall p : port_t do closed[p][base_slot] endforall
==>
begin
  start_retire();
end;

rule "retire on timeout"
  open & !retiring
  & (descriptor[base_slot].valid
     | !WAIT_FOR_LATER_FIRING
     | (holding.valid & (!LATER_HELD_ONLY | distance(holding.seq) > 0))
     | exists k : slot_t do k != base_slot & descriptor[k].valid endexists
     | (RECORD_STARTS_TIMEOUT & oldest_has_record()))
==>
begin
  start_retire();
end;

rule "forced retire"
  open & !retiring & holding.valid & distance(holding.seq) >= SLOTS
  & (FORCE_UNTIL_FREE | !forced_once)
==>
begin
  forced_once := !FORCE_UNTIL_FREE;
  start_retire();
end;

rule "write fence passes"
  retiring & phase = FENCE & (!WRITE_FENCE | !retiring_write_in_flight())
==>
var k : slot_t;
begin
  k := retiring_slot();
  for p : port_t do
    for r : row_t do
      assert written[p][k][r] = accepted[p][k][r]
        "return bitmap differs from the accepted records";
    end;
  end;
  phase := READING;
  row := 0;
end;

rule "commit reads row"
  retiring & phase = READING & row < ROWS
==>
var k : slot_t;
begin
  k := retiring_slot();
  for p : port_t do
    if written[p][k][row] then
      assert bank[p][k][row].tag = epoch[k] "stale entry with a set map bit";
      assert bank[p][k][row].seq = owner(k) "entry of another firing";
    end;
    assert written[p][k][row] = accepted[p][k][row] "row misses an accepted record";
  end;
  row := row + 1;
end;

rule "retire ends"
  retiring & phase = READING & row = ROWS
==>
var k : slot_t;
begin
  k := retiring_slot();
  epoch[k] := (epoch[k] + 1) % EPOCHS;
  retag(k);
  for p : port_t do
    closed[p][k] := false;
    for r : row_t do
      written[p][k][r] := false;
      accepted[p][k][r] := false;
      undefine bank[p][k][r];
    end;
  end;
  descriptor[k].valid := false;
  undefine descriptor[k].seq;
  retiring := false;
  undefine phase;
  undefine row;
end;

-- safety
invariant "descriptor sits in its firing's slot"
  forall k : slot_t do
    descriptor[k].valid -> descriptor[k].seq = owner(k)
  endforall;

-- A sequence that was never fired but has records retires on its timeout, so base
-- can stand one past the next firing, and no further.
invariant "base runs at most one past the next firing"
  open -> (next_firing + 1 + SEQUENCES - base) % SEQUENCES < LATE;

invariant "held firing never falls behind the window"
  holding.valid -> distance(holding.seq) < LATE;

invariant "map bits only for accepted records"
  forall p : port_t do forall k : slot_t do forall r : row_t do
    written[p][k][r] -> accepted[p][k][r]
  endforall endforall endforall;

-- progress, with inputs that keep coming
liveness "a retire can start" retiring;
liveness "held firing gets its slot" !holding.valid;
liveness "port heads drain" forall p : port_t do !head_valid[p] endforall;

-- review cases reached
cover "R2 record for the retiring slot waits"
  retiring & exists p : port_t do
    head_valid[p] & distance(head[p].seq) = SLOTS - 1
  endexists;

cover "R2 firing for the retiring slot waits"
  retiring & holding.valid & distance(holding.seq) = SLOTS - 1;

cover "R3 write of the retiring slot in flight at the move"
  retiring & phase = FENCE & exists p : port_t do
    sent[p] & request[p].slot = retiring_slot()
    & request[p].seq = (base + SEQUENCES - 1) % SEQUENCES
  endexists;

cover "R4 held firing needs two forced retires"
  holding.valid & distance(holding.seq) >= SLOTS + 1;

cover "R4 slot with records and no descriptor retires"
  retiring & !descriptor[retiring_slot()].valid
  & exists p : port_t do exists r : row_t do
      written[p][retiring_slot()][r]
    endexists endexists;

cover "slot with records retires with no later firing"
  retiring & !holding.valid
  & (forall k : slot_t do !descriptor[k].valid endforall)
  & exists p : port_t do
      closed[p][retiring_slot()]
      | exists r : row_t do written[p][retiring_slot()][r] endexists
    endexists;

cover "R11 close-only record in flight"
  exists p : port_t do
    sent[p] & request[p].kind = CLOSE_ONLY
  endexists;
