const
  LANES : 8;                            -- 8 or 4
  BUG_SHORT_READY : false;              -- ready low for one cycle after an accept
  BUG_NO_DRAIN : false;                 -- CLEAR and RESOLVE act with beats in flight
  BUG_CLEAR_IGNORES_SWEEP : false;      -- CLEAR drains the beats only
  BUG_RECEIVER_KEEPS_STATE : false;     -- tile writeback not on rst_n

  BEATS : 16 / LANES;
  STAGES : 3;                           -- S1 to D2, shortened
  PAIRS : 4;                            -- pixel pairs in a tile
  READ_LATENCY : 2;                     -- read address to filter, in cycles
  QUEUE : READ_LATENCY + 2;
  RESET_CYCLES : 2;                     -- reset tree depth
  SEQUENCE : 4;                         -- packet numbers, modulo

type
  -- KIND_QUAD stands for every packet that does not drain (QUAD, STATE, QUERY_*)
  kind_t : enum { KIND_QUAD, KIND_CLEAR, KIND_RESOLVE };
  beat_index_t : 0..BEATS - 1;
  stage_t : 1..STAGES;
  pair_t : 0..PAIRS - 1;
  read_stage_t : 1..READ_LATENCY;
  queue_index_t : 0..QUEUE - 1;
  queue_count_t : 0..QUEUE;
  sequence_t : 0..SEQUENCE - 1;
  epoch_t : 0..1;

  beat_t : record
    valid : boolean;
    sequence : sequence_t;
    index : beat_index_t;
  end;

  slot_t : record
    valid : boolean;
    kind : kind_t;
    sequence : sequence_t;
    index : beat_index_t;               -- next beat to issue
  end;

  pair_entry_t : record
    valid : boolean;
    pair : pair_t;
    last : boolean;
    epoch : epoch_t;                    -- clear color used by the filter
    expect_epoch : epoch_t;             -- clear color of the resolved tile
  end;

var
  -- sender
  sender_valid : boolean;
  sender_kind : kind_t;

  -- input slot and pipeline
  w_quad_ready : boolean;
  reset_count : 0..RESET_CYCLES;
  slot : slot_t;
  pipe : array [stage_t] of beat_t;

  -- tile state and resolve sweep
  clear_epoch : epoch_t;
  sweep_active : boolean;
  sweep_pair : pair_t;
  sweep_epoch : epoch_t;
  sweep_full_rate : boolean;
  reads : array [read_stage_t] of pair_entry_t;
  queue : array [queue_index_t] of pair_entry_t;
  queue_count : queue_count_t;

  -- receiver and checks
  receive_pair : pair_t;
  accept_count : sequence_t;
  retire_count : sequence_t;
  reset_used : boolean;

-- HELPERS

function pipe_empty() : boolean;
begin
  return forall s : stage_t do !pipe[s].valid end;
end;

function reads_in_flight() : 0..READ_LATENCY;
var n : 0..READ_LATENCY;
begin
  n := 0;
  for s : read_stage_t do
    if reads[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure retire(sequence : sequence_t);
begin
  assert sequence = retire_count "packet left out of acceptance order";
  retire_count := (retire_count + 1) % SEQUENCE;
end;

procedure clear_slot();
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_entry(var e : pair_entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure reset_state();
begin
  w_quad_ready := false;
  clear_slot();
  for s : stage_t do
    clear_beat(pipe[s]);
  end;
  clear_epoch := 0;
  sweep_active := false;
  undefine sweep_pair;
  undefine sweep_epoch;
  undefine sweep_full_rate;
  for s : read_stage_t do
    clear_entry(reads[s]);
  end;
  for i : queue_index_t do
    clear_entry(queue[i]);
  end;
  queue_count := 0;
  if !BUG_RECEIVER_KEEPS_STATE then
    receive_pair := 0;
  end;
  retire_count := accept_count;
end;

-- ONE CLOCK CYCLE

procedure cycle(offer : boolean; offer_kind : kind_t; pix_ready : boolean);
var
  accept : boolean;
  pop : boolean;
  issue : boolean;
  drained : boolean;
  in_flight : 0..READ_LATENCY;
  head : pair_entry_t;
begin
  -- decisions from this cycle's registers
  accept := sender_valid & w_quad_ready;
  pop := queue_count > 0 & pix_ready;
  drained := pipe_empty();
  in_flight := reads_in_flight();
  issue := sweep_active & queue_count + in_flight < QUEUE;

  -- east pop, the receiver shares rst_n and checks order and last
  if pop then
    head := queue[0];
    assert head.pair = receive_pair "pixel pair out of address order";
    assert head.last = (head.pair = PAIRS - 1) "last flag on the wrong pair";
    assert head.epoch = head.expect_epoch "pixel pair resolved with another tile's clear color";
    receive_pair := (receive_pair + 1) % PAIRS;
    for i : queue_index_t do
      if i < QUEUE - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    clear_entry(queue[QUEUE - 1]);
    queue_count := queue_count - 1;
  end;

  -- filter into the queue; every pair is taken as cleared, so it gets this cycle's clear color
  if reads[READ_LATENCY].valid then
    assert queue_count < QUEUE "pixel pair pushed into a full queue";
    queue[queue_count] := reads[READ_LATENCY];
    queue[queue_count].epoch := clear_epoch;
    queue_count := queue_count + 1;
  end;
  for s : read_stage_t do
    if s < READ_LATENCY then
      reads[READ_LATENCY + 1 - s] := reads[READ_LATENCY - s];
    end;
  end;
  clear_entry(reads[1]);

  -- sweep reads only against free queue entries, not counting this cycle's pop
  if sweep_active then
    assert drained "sweep read while beats are in flight";
    assert issue | !sweep_full_rate "sweep stalled with e_pix_ready high";
    sweep_full_rate := sweep_full_rate & pix_ready;
  end;
  if issue then
    reads[1].valid := true;
    reads[1].pair := sweep_pair;
    reads[1].last := (sweep_pair = PAIRS - 1);
    reads[1].expect_epoch := sweep_epoch;
    if sweep_pair = PAIRS - 1 then
      sweep_active := false;
      undefine sweep_pair;
      undefine sweep_epoch;
      undefine sweep_full_rate;
    else
      sweep_pair := sweep_pair + 1;
    end;
  end;

  -- pipeline, every stage advances every cycle
  if pipe[STAGES].valid & pipe[STAGES].index = BEATS - 1 then
    retire(pipe[STAGES].sequence);
  end;
  for s : stage_t do
    if s < STAGES then
      pipe[STAGES + 1 - s] := pipe[STAGES - s];
    end;
  end;
  clear_beat(pipe[1]);

  -- input slot: beats in order, drain packets wait for the beats ahead
  if slot.valid then
    if slot.kind = KIND_QUAD then
      pipe[1].valid := true;
      pipe[1].sequence := slot.sequence;
      pipe[1].index := slot.index;
      if slot.index = BEATS - 1 then
        clear_slot();
      else
        slot.index := slot.index + 1;
      end;
    elsif (drained | BUG_NO_DRAIN) & (slot.kind = KIND_RESOLVE | in_flight = 0 | BUG_CLEAR_IGNORES_SWEEP) then
      retire(slot.sequence);
      if slot.kind = KIND_CLEAR then
        clear_epoch := 1 - clear_epoch;
      else
        assert !sweep_active "RESOLVE while a sweep runs";
        sweep_active := true;
        sweep_pair := 0;
        sweep_epoch := clear_epoch;
        sweep_full_rate := (queue_count = 0 & in_flight = 0);
      end;
      clear_slot();
    end;
  end;

  -- west accept
  if accept then
    assert !slot.valid "packet accepted into a busy slot";
    slot.valid := true;
    slot.kind := sender_kind;
    slot.sequence := accept_count;
    slot.index := 0;
    accept_count := (accept_count + 1) % SEQUENCE;
    sender_valid := false;
    undefine sender_kind;
  end;

  -- sender holds its packet until accepted
  if !sender_valid & offer then
    sender_valid := true;
    sender_kind := offer_kind;
  end;

  -- ready register
  if reset_count > 0 then
    reset_count := reset_count - 1;
    w_quad_ready := false;
  elsif BUG_SHORT_READY then
    w_quad_ready := !sweep_active
                    & (!slot.valid | (slot.kind = KIND_QUAD & slot.index >= 1));
  else
    w_quad_ready := !sweep_active
                    & (!slot.valid | (slot.kind = KIND_QUAD & slot.index = BEATS - 1));
  end;
end;

-- START

startstate "reset"
  sender_valid := false;
  undefine sender_kind;
  accept_count := 0;
  receive_pair := 0;
  reset_state();
  reset_count := RESET_CYCLES;
  reset_used := false;
end;

-- RULES

ruleset offer : boolean; kind : kind_t; pix_ready : boolean do
  rule "cycle"
    (offer | kind = KIND_QUAD) & (!sender_valid | (!offer & kind = KIND_QUAD))
  ==>
  begin
    cycle(offer, kind, pix_ready);
  end;
end;

-- rst_n may fall in any cycle. The sender is not reset and keeps its packet. Only one
-- reset is allowed per run, because a reset would otherwise satisfy every liveness check.
rule "reset"
  !reset_used
==>
begin
  reset_state();
  reset_count := RESET_CYCLES;
  reset_used := true;
end;

-- PROPERTIES

invariant "no packet lost"
  (!slot.valid & pipe_empty()) -> accept_count = retire_count;

invariant "no transfer while in reset"
  reset_count > 0 -> (!w_quad_ready & queue_count = 0);

liveness "sweep finishes"
  !sweep_active;

liveness "pixel queue drains"
  queue_count = 0 & reads_in_flight() = 0;

liveness "west port ready again"
  w_quad_ready;
