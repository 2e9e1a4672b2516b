-- Ingress write pipeline against the retire, one core_clk edge a step

const
  -- Ports have their own FIFOs, pipelines, banks and maps, so a second port
  -- adds only its close bits to the retire.
  PORTS : 1;
  SLOTS : 3;
  CHANNELS : 2;
  RETURNS : 1;
  ROWS : 2;
  SEQUENCES : 16;
  LATE : 8;
  EPOCHS : 4;
  SPAN : 5;
  LAG : 2;

  -- The header load and first row issue come no earlier than FENCE cycles
  -- after the cycle that decides the retire (edge T+FENCE for a start at
  -- edge T).
  FENCE : 2;

type
  port_t : 0..PORTS-1;
  slot_t : 0..SLOTS-1;
  row_t : 0..ROWS-1;
  channel_t : 0..CHANNELS-1;
  seq_t : 0..SEQUENCES-1;
  epoch_t : 0..EPOCHS-1;
  kind_t : enum { DATA, DATA_CLOSE, CLOSE_ONLY };
  phase_t : enum { HEADER, WALK, FINISHED, CLEARING };

  -- 0 idle, then DATA and DATA_CLOSE for each channel, then CLOSE_ONLY
  choice_t : 0..2 * CHANNELS + 1;
  firing_t : enum { NO_FIRING, NEXT_FIRING, GAP_FIRING, REPEATED_FIRING };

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

  read_t : record
    seq : seq_t;
    slot : slot_t;
    row : row_t;
    epoch : epoch_t;
    mask : array [port_t] of boolean;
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
  -- window, retire, close bits and firing table (ungated branch)
  open : boolean;
  base : seq_t;
  base_slot : slot_t;
  retire_active : boolean;
  phase : phase_t;
  age : 1..FENCE;
  epoch : array [slot_t] of epoch_t;
  closed : array [port_t] of array [slot_t] of boolean;
  descriptor : array [slot_t] of descriptor_t;
  capture : descriptor_t;
  holding : descriptor_t;

  -- header and row walk (commit region)
  header : array [port_t] of array [row_t] of boolean;
  walk_row : row_t;
  read_valid : boolean;
  read : read_t;

  -- written maps and banks
  written : array [port_t] of array [slot_t] of array [row_t] of boolean;
  bank : array [port_t] of array [slot_t] of array [row_t] of entry_t;

  -- ingress: FIFO head and the registered write, map-set and close request
  head_valid : array [port_t] of boolean;
  head : array [port_t] of record_t;
  stage_valid : array [port_t] of boolean;
  stage : array [port_t] of request_t;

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
  return d < SLOTS & !(retire_active & d = SLOTS - 1);
end;

function owner(k : slot_t) : seq_t;
begin
  if retire_active & k = retiring_slot() then
    return (base + SEQUENCES - 1) % SEQUENCES;
  end;
  return (base + (k + SLOTS - base_slot) % SLOTS) % SEQUENCES;
end;

function choice_kind(v : choice_t) : kind_t;
begin
  if v <= CHANNELS then
    return DATA;
  elsif v <= 2 * CHANNELS then
    return DATA_CLOSE;
  end;
  return CLOSE_ONLY;
end;

function choice_channel(v : choice_t) : channel_t;
begin
  if v = 2 * CHANNELS + 1 then
    return 0;
  end;
  return (v - 1) % CHANNELS;
end;

function pops(p : port_t) : boolean;
begin
  return head_valid[p] & open
    & (distance(head[p].seq) >= LATE | in_window(distance(head[p].seq)));
end;

function may_send(p : port_t) : boolean;
begin
  return (next_firing + SEQUENCES - position[p]) % SEQUENCES <= LAG;
end;

function offered(p : port_t; v : choice_t) : boolean;
begin
  if v = 0 then
    return true;
  end;
  return (!head_valid[p] | pops(p)) & may_send(p)
    & (choice_kind(v) = CLOSE_ONLY | choice_channel(v) >= next_channel[p]);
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

function may_start() : boolean;
begin
  return open & (!retire_active | phase = CLEARING);
end;

function all_closed() : boolean;
begin
  return descriptor[base_slot].valid
    & forall p : port_t do closed[p][base_slot] endforall;
end;

function forced() : boolean;
begin
  return holding.valid & distance(holding.seq) >= SLOTS;
end;

-- Any held firing counts as a later one here, as it does in the RTL.
function timer_running() : boolean;
begin
  return descriptor[base_slot].valid | holding.valid
    | exists k : slot_t do
        k != base_slot & !(retire_active & k = retiring_slot()) & descriptor[k].valid
      endexists;
end;

function row_used(k : slot_t; r : row_t) : boolean;
begin
  return exists p : port_t do written[p][k][r] endexists;
end;

function rows_after_empty(k : slot_t; r : row_t) : boolean;
begin
  return forall s : row_t do s <= r | !row_used(k, s) endforall;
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
  base_slot := 0;

  base := (base + SEQUENCES - shift) % SEQUENCES;
  next_firing := (next_firing + SEQUENCES - shift) % SEQUENCES;
  for k : slot_t do
    if descriptor[k].valid then
      descriptor[k].seq := (descriptor[k].seq + SEQUENCES - shift) % SEQUENCES;
    end;
  end;
  if capture.valid then
    capture.seq := (capture.seq + SEQUENCES - shift) % SEQUENCES;
  end;
  if holding.valid then
    holding.seq := (holding.seq + SEQUENCES - shift) % SEQUENCES;
  end;
  if read_valid then
    read.seq := (read.seq + SEQUENCES - shift) % SEQUENCES;
    read.slot := (read.slot + SLOTS - turn) % SLOTS;
  end;
  for p : port_t do
    position[p] := (position[p] + SEQUENCES - shift) % SEQUENCES;
    if head_valid[p] then
      head[p].seq := (head[p].seq + SEQUENCES - shift) % SEQUENCES;
    end;
    if stage_valid[p] then
      stage[p].seq := (stage[p].seq + SEQUENCES - shift) % SEQUENCES;
      stage[p].slot := (stage[p].slot + SLOTS - turn) % SLOTS;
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
    if stage_valid[p] & stage[p].slot = k then
      stage[p].epoch := (stage[p].epoch + EPOCHS - epoch[k]) % EPOCHS;
    end;
    for r : row_t do
      if written[p][k][r] then
        bank[p][k][r].tag := (bank[p][k][r].tag + EPOCHS - epoch[k]) % EPOCHS;
      end;
    end;
  end;
  if read_valid & read.slot = k then
    read.epoch := (read.epoch + EPOCHS - epoch[k]) % EPOCHS;
  end;
  epoch[k] := 0;
end;

startstate
begin
  open := false;
  undefine base;
  undefine base_slot;
  retire_active := false;
  undefine phase;
  undefine age;
  for k : slot_t do
    epoch[k] := 0;
    descriptor[k].valid := false;
    undefine descriptor[k].seq;
  end;
  capture.valid := false;
  undefine capture.seq;
  holding.valid := false;
  undefine holding.seq;
  undefine header;
  undefine walk_row;
  read_valid := false;
  undefine read;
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
    stage_valid[p] := false;
    undefine stage[p];
    position[p] := 0;
    next_channel[p] := 0;
  end;
  fired := false;
  next_firing := 0;
end;

-- The environment chooses a record for each port, a firing, whether the
-- oldest slot's timeout expires and whether the header register and
-- credits let the commit go on.
ruleset first : choice_t; firing : firing_t; expire : boolean; go : boolean do
  rule "clock edge"
    offered(0, first)
    & (firing = NEXT_FIRING -> may_fire(1))
    & (firing = GAP_FIRING -> may_fire(2))
    & (firing = REPEATED_FIRING -> fired)
    & (expire -> (may_start() & timer_running() & !all_closed() & !forced()))
    & (go -> retire_active & (phase = HEADER | phase = WALK))
  ==>
  var
    choice : array [port_t] of choice_t;
    start : boolean;
    load : boolean;
    step : boolean;
    issue : boolean;
    finish : boolean;
    ending : boolean;
    k : slot_t;
    r : row_t;
    accept : array [port_t] of boolean;
    pop : array [port_t] of boolean;
    request : array [port_t] of request_t;
    d : seq_t;
    target : slot_t;
    store : boolean;
    drain : boolean;
    hold : boolean;
    opening : boolean;
    arriving : seq_t;
  begin
    assert PORTS = 1 "one choice parameter for each port";
    choice[0] := first;

    -- retire decisions, from the registers of this cycle
    start := may_start() & (all_closed() | expire | forced());
    if start then
      assert !descriptor[base_slot].valid | descriptor[base_slot].seq = base
        "slot retires out of firing order";
    end;
    ending := retire_active & phase = CLEARING;
    load := retire_active & phase = HEADER & age >= FENCE & go;
    step := load | (retire_active & phase = WALK);
    issue := false;
    finish := false;
    undefine k;
    undefine r;
    if retire_active then
      k := retiring_slot();
    end;
    if step then
      r := (load ? 0 : walk_row);
      issue := row_used(k, r) & go;
      finish := (issue | !row_used(k, r)) & rows_after_empty(k, r);
    end;

    -- header: the maps loaded now must hold every accepted record
    if load then
      for p : port_t do
        for s : row_t do
          assert written[p][k][s] = accepted[p][k][s]
            "return bitmap differs from the accepted records";
        end;
      end;
    end;

    -- squeeze: the banks sample the registered row address at this edge
    if read_valid then
      for p : port_t do
        if read.mask[p] then
          assert bank[p][read.slot][read.row].tag = read.epoch
            "stale entry with a set map bit";
          assert bank[p][read.slot][read.row].seq = read.seq "entry of another firing";
        end;
      end;
    end;

    -- requests registered last edge land now
    for p : port_t do
      if stage_valid[p] then
        alias q : stage[p] do
          if retire_active & q.slot = retiring_slot() & (phase != HEADER | load) then
            error "write lands in a slot being read";
          end;
          if read_valid & q.kind != CLOSE_ONLY & q.slot = read.slot & q.row = read.row then
            error "row read and written at one edge";
          end;
          assert owner(q.slot) = q.seq "write lands in a slot of another firing";
          assert q.epoch = epoch[q.slot] "write carries a stale epoch";
          if q.kind != CLOSE_ONLY then
            assert !written[p][q.slot][q.row] "row written twice";
          end;
        end;
      end;
    end;

    -- window check of each FIFO head
    for p : port_t do
      pop[p] := pops(p);
      accept[p] := pop[p] & distance(head[p].seq) < LATE;
      undefine request[p];
      if accept[p] then
        request[p].seq := head[p].seq;
        request[p].slot := slot_at(distance(head[p].seq));
        request[p].epoch := epoch[request[p].slot];
        request[p].kind := head[p].kind;
        if head[p].kind != CLOSE_ONLY then
          request[p].row := head[p].channel * RETURNS;
        end;
      end;
    end;

    -- captured firing and holding register
    opening := false;
    store := false;
    hold := false;
    undefine target;
    if capture.valid then
      if !open then
        opening := true;
      else
        d := distance(capture.seq);
        if d >= LATE | holding.valid then
          -- stale, or holding register busy: dropped
        elsif in_window(d) & !descriptor[slot_at(d)].valid then
          store := true;
          target := slot_at(d);
        elsif in_window(d) then
          -- duplicate, dropped
        else
          hold := true;
        end;
      end;
    end;
    drain := holding.valid & in_window(distance(holding.seq));
    if drain then
      target := slot_at(distance(holding.seq));
      assert !descriptor[target].valid "held firing meets a valid descriptor";
    end;

    -- edge: retire state
    if ending then
      epoch[k] := (epoch[k] + 1) % EPOCHS;
      for p : port_t do
        closed[p][k] := false;
        for s : row_t do
          written[p][k][s] := false;
          accepted[p][k][s] := false;
          undefine bank[p][k][s];
        end;
      end;
      descriptor[k].valid := false;
      undefine descriptor[k].seq;
      retire_active := false;
      undefine phase;
      undefine age;
      undefine header;
      undefine walk_row;
    elsif retire_active then
      if phase = HEADER & age < FENCE then
        age := age + 1;
      end;
      if load then
        for p : port_t do
          header[p] := written[p][k];
        end;
      end;
      if phase = FINISHED then
        phase := CLEARING;
      elsif finish then
        phase := FINISHED;
        undefine walk_row;
      elsif load then
        phase := WALK;
        walk_row := (issue | !row_used(k, 0)) ? 1 : 0;
      elsif step & (issue | !row_used(k, r)) then
        walk_row := r + 1;
      end;
    end;

    -- edge: registered row address and side band
    if issue then
      read_valid := true;
      read.seq := owner(k);
      read.slot := k;
      read.row := r;
      read.epoch := epoch[k];
      for p : port_t do
        read.mask[p] := written[p][k][r];
      end;
    else
      read_valid := false;
      undefine read;
    end;

    -- edge: banks, maps and close bits take last edge's requests
    for p : port_t do
      if stage_valid[p] then
        alias q : stage[p] do
          if q.kind != CLOSE_ONLY then
            written[p][q.slot][q.row] := true;
            bank[p][q.slot][q.row].tag := q.epoch;
            bank[p][q.slot][q.row].seq := q.seq;
          end;
          if q.kind != DATA then
            closed[p][q.slot] := true;
          end;
        end;
      end;
    end;

    -- edge: request registers and FIFO heads
    for p : port_t do
      stage_valid[p] := accept[p];
      stage[p] := request[p];
      if accept[p] & request[p].kind != CLOSE_ONLY then
        accepted[p][request[p].slot][request[p].row] := true;
      end;
      if pop[p] then
        head_valid[p] := false;
        undefine head[p];
      end;
      if choice[p] != 0 then
        head_valid[p] := true;
        head[p].seq := position[p];
        head[p].channel := choice_channel(choice[p]);
        head[p].kind := choice_kind(choice[p]);
        if head[p].kind = DATA then
          next_channel[p] := head[p].channel + 1;
        else
          position[p] := (position[p] + 1) % SEQUENCES;
          next_channel[p] := 0;
        end;
      end;
    end;

    -- edge: firing table
    undefine arriving;
    if opening then
      arriving := capture.seq;
    end;
    if store | drain then
      descriptor[target].valid := true;
      descriptor[target].seq := (drain ? holding.seq : capture.seq);
    end;
    if drain then
      holding.valid := false;
      undefine holding.seq;
    end;
    if hold then
      holding.valid := true;
      holding.seq := capture.seq;
    end;
    switch firing
    case NO_FIRING:
      capture.valid := false;
      undefine capture.seq;
    case NEXT_FIRING:
      capture.valid := true;
      capture.seq := next_firing;
      next_firing := (next_firing + 1) % SEQUENCES;
      fired := true;
    case GAP_FIRING:
      capture.valid := true;
      capture.seq := (next_firing + 1) % SEQUENCES;
      next_firing := (next_firing + 2) % SEQUENCES;
      fired := true;
    case REPEATED_FIRING:
      capture.valid := true;
      capture.seq := (next_firing + SEQUENCES - 1) % SEQUENCES;
    endswitch;

    -- edge: window
    if ending then
      retag(k);
    end;
    if opening then
      open := true;
      base := arriving;
      base_slot := 0;
      descriptor[0].valid := true;
      descriptor[0].seq := arriving;
      rebase(arriving);
    elsif start then
      retire_active := true;
      phase := HEADER;
      age := 1;
      undefine header;
      undefine walk_row;
      base := (base + 1) % SEQUENCES;
      base_slot := (base_slot + 1) % SLOTS;
      rebase(1);
    end;
  end;
endruleset;

-- safety
invariant "descriptor sits in its firing's slot"
  forall k : slot_t do
    descriptor[k].valid -> descriptor[k].seq = owner(k)
  endforall;

invariant "base never passes the newest firing"
  open -> (next_firing + SEQUENCES - base) % SEQUENCES < LATE;

invariant "held firing never falls behind the window"
  holding.valid -> distance(holding.seq) < LATE;

invariant "map bits only for accepted records"
  forall p : port_t do forall k : slot_t do forall r : row_t do
    written[p][k][r] -> accepted[p][k][r]
  endforall endforall endforall;

-- progress
liveness "a retire can start" retire_active;

-- cases reached
cover "R3 write of the retiring slot registered as the base moves"
  retire_active & phase = HEADER & age = 1 & exists p : port_t do
    stage_valid[p] & stage[p].slot = retiring_slot()
  endexists;

cover "R2 record for the retiring slot waits"
  retire_active & exists p : port_t do
    head_valid[p] & distance(head[p].seq) = SLOTS - 1
  endexists;

cover "R2 firing for the retiring slot waits"
  retire_active & holding.valid & distance(holding.seq) = SLOTS - 1;

cover "R4 held firing needs two forced retires"
  holding.valid & distance(holding.seq) >= SLOTS + 1;

cover "R4 slot with records and no descriptor retires"
  retire_active & !descriptor[retiring_slot()].valid
  & exists p : port_t do exists r : row_t do
      written[p][retiring_slot()][r]
    endexists endexists;

cover "retire starts on the edge the last one clears"
  retire_active & phase = CLEARING & (all_closed() | forced());

cover "empty slot retires"
  retire_active & phase = FINISHED
  & forall p : port_t do forall r : row_t do !written[p][retiring_slot()][r] endforall endforall;

cover "second row read after a skipped first row"
  read_valid & read.row = 1 & !row_used(read.slot, 0);

cover "repeated firing meets the holding register draining"
  capture.valid & holding.valid & in_window(distance(holding.seq))
  & capture.seq = holding.seq;
