-- ============================================================================
-- pipeline.m
-- Receive tracker pipeline of one slice, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUOTA       : 2;
  MESH_DEPTH  : 2;
  ACK_DEPTH   : 2;
  SKID_DEPTH  : 2;
  RANK_LIMIT  : 2 * MESH_DEPTH + QUOTA + 2;

type
  source_t  : 0 .. 1;
  plane_t   : 0 .. 1;
  epoch_t   : 0 .. 3;
  rank_t    : 0 .. RANK_LIMIT;
  offset_t  : 0 .. QUOTA - 1;
  lines_t   : 0 .. QUOTA;
  depth_t   : 0 .. MESH_DEPTH;
  pick_t    : 0 .. 4;

  kind_t    : enum { STORE, MARKER };
  state_t   : enum { PASS, HOLDING, DRAINING };
  slot_t    : enum { EMPTY, FLIT, RELEASE };
  result_t  : enum { NONE, OUTPUT, HOLD };

  -- A store's rank counts the stores of its source that were sent before it
  -- and have not reached the output register.
  flit_t : record
    kind  : kind_t;
    epoch : epoch_t;
    rank  : rank_t;
  end;

  queue_t : record
    count : depth_t;
    entry : array [0 .. MESH_DEPTH - 1] of flit_t;
  end;

  entry_t : record
    epoch : epoch_t;
    state : state_t;
  end;

  update_t : record
    valid  : boolean;
    source : source_t;
    entry  : entry_t;
  end;

  line_t : record
    epoch : epoch_t;
    rank  : rank_t;
  end;

  sender_t : record
    plane     : plane_t;
    epoch     : epoch_t;
    pending   : boolean;
    quota     : lines_t;
    next_rank : rank_t;
  end;

  -- R2: a flit from the match or a line read by the release engine
  r2_stage_t : record
    slot   : slot_t;
    source : source_t;
    flit   : flit_t;
    offset : offset_t;
    read   : entry_t;
  end;

  -- R3: a line for the output register or a hold buffer write
  r3_stage_t : record
    result : result_t;
    source : source_t;
    offset : offset_t;
    line   : line_t;
  end;

  engine_t : record
    busy   : boolean;
    source : source_t;
    head   : lines_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Senders and the mesh, per source and plane
  sender        : array [source_t] of sender_t;
  mesh          : array [source_t] of array [plane_t] of queue_t;

  -- Tracker macro and its bypass
  tracker       : array [source_t] of entry_t;
  newest        : update_t;
  older         : update_t;

  -- Slice flops
  counted       : array [source_t] of lines_t;
  drain_pending : array [source_t] of boolean;
  engine        : engine_t;
  ack_queued    : array [source_t] of boolean;

  -- Hold buffer
  hold          : array [source_t] of array [offset_t] of line_t;

  -- Pipeline registers
  r2            : r2_stage_t;
  r3            : r3_stage_t;

  -- Output stage
  grant         : boolean;
  skid          : 0 .. SKID_DEPTH;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_epoch(epoch : epoch_t) : epoch_t;
begin
  return (epoch + 1) % 4;
end;

function acks_queued() : 0 .. 2;
var
  count : 0 .. 2;
begin
  count := 0;
  for s : source_t do
    if ack_queued[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Admission rule: skid buffer empty, registered grant high, room for two
-- acknowledgements.
function admitted() : boolean;
begin
  return grant & skid = 0 & ACK_DEPTH - acks_queued() >= 2;
end;

function any_drain_pending() : boolean;
begin
  return exists s : source_t do drain_pending[s] end;
end;

function lowest_drain_pending() : source_t;
begin
  for s : source_t do
    if drain_pending[s] then
      return s;
    end;
  end;
  error "no drain pending";
end;

-- The engine has a line when that line is counted in this cycle.
function engine_has_line() : boolean;
var
  source : source_t;
begin
  if engine.busy then
    return engine.head < counted[engine.source];
  elsif any_drain_pending() then
    source := lowest_drain_pending();
    return counted[source] > 0;
  else
    return false;
  end;
end;

function match_open() : boolean;
begin
  return admitted() & !engine_has_line();
end;

procedure push(var queue : queue_t; kind : kind_t; epoch : epoch_t; rank : rank_t);
begin
  assert queue.count < MESH_DEPTH "mesh queue overflow";
  queue.entry[queue.count].kind  := kind;
  queue.entry[queue.count].epoch := epoch;
  if kind = STORE then
    queue.entry[queue.count].rank := rank;
  else
    undefine queue.entry[queue.count].rank;
  end;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t);
begin
  for i : 0 .. MESH_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

-- A line of the source has reached the output register, so every other
-- outstanding store of that source moves up by one.
procedure advance_ranks(source : source_t);
begin
  for p : plane_t do
    for i : 0 .. MESH_DEPTH - 1 do
      if i < mesh[source][p].count & mesh[source][p].entry[i].kind = STORE then
        mesh[source][p].entry[i].rank := mesh[source][p].entry[i].rank - 1;
      end;
    end;
  end;

  if r2.slot = FLIT & r2.source = source & r2.flit.kind = STORE then
    r2.flit.rank := r2.flit.rank - 1;
  end;

  if r3.result != NONE & r3.source = source then
    r3.line.rank := r3.line.rank - 1;
  end;

  for i : offset_t do
    if !isundefined(hold[source][i].rank) then
      hold[source][i].rank := hold[source][i].rank - 1;
    end;
  end;

  sender[source].next_rank := sender[source].next_rank - 1;
end;

procedure queue_ack(source : source_t);
begin
  assert counted[source] = 0 "acknowledgement with lines in the region";
  assert forall i : offset_t do isundefined(hold[source][i].rank) end
    "acknowledgement with a held line left";
  assert !ack_queued[source] "second acknowledgement for one drain";
  assert acks_queued() < ACK_DEPTH "acknowledgement queue overflow";
  ack_queued[source] := true;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : source_t do
    sender[s].plane     := 0;
    sender[s].epoch     := 0;
    sender[s].pending   := false;
    sender[s].quota     := 0;
    sender[s].next_rank := 0;
    for p : plane_t do
      mesh[s][p].count := 0;
      undefine mesh[s][p].entry;
    end;

    tracker[s].epoch := 0;
    tracker[s].state := PASS;
    counted[s]       := 0;
    drain_pending[s] := false;
    ack_queued[s]    := false;
    undefine hold[s];
  end;

  newest.valid := false;
  undefine newest.source;
  undefine newest.entry;
  older.valid := false;
  undefine older.source;
  undefine older.entry;

  engine.busy := false;
  undefine engine.source;
  engine.head := 0;

  undefine r2;
  r2.slot := EMPTY;
  undefine r3;
  r3.result := NONE;

  grant := false;
  skid  := 0;
end;

-- ----------------------------------------------------------------------------
-- Senders, mesh and acknowledgement return
-- ----------------------------------------------------------------------------

-- Each source's flits wait in the mesh for any number of cycles, in order per
-- plane, which gives every arrival order the planes allow.

ruleset s : source_t do
  rule "source sends a store"
    (!sender[s].pending | sender[s].quota < QUOTA)
    & mesh[s][sender[s].plane].count < MESH_DEPTH
  ==>
  begin
    push(mesh[s][sender[s].plane], STORE, sender[s].epoch, sender[s].next_rank);
    sender[s].next_rank := sender[s].next_rank + 1;
    if sender[s].pending then
      sender[s].quota := sender[s].quota + 1;
    end;
  end;
end;

ruleset s : source_t do
  rule "source switches plane"
    !sender[s].pending
    & mesh[s][0].count < MESH_DEPTH
    & mesh[s][1].count < MESH_DEPTH
  ==>
  begin
    push(mesh[s][sender[s].plane], MARKER, next_epoch(sender[s].epoch), 0);
    sender[s].plane   := 1 - sender[s].plane;
    sender[s].epoch   := next_epoch(sender[s].epoch);
    sender[s].pending := true;
    sender[s].quota   := 1;
    push(mesh[s][sender[s].plane], STORE, sender[s].epoch, sender[s].next_rank);
    sender[s].next_rank := sender[s].next_rank + 1;
  end;
end;

ruleset s : source_t do
  rule "acknowledgement reaches its source"
    ack_queued[s]
  ==>
  begin
    assert sender[s].pending "acknowledgement with no switch pending";
    sender[s].pending := false;
    sender[s].quota   := 0;
    ack_queued[s]     := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice clock edge
-- ----------------------------------------------------------------------------

-- pick 0 takes nothing, pick 1 to 4 the oldest flit of source (pick-1)/2 on
-- plane (pick-1)%2. ready is the scratchpad grant input of this cycle.

ruleset pick : pick_t; ready : boolean do
  rule "clock"
    pick = 0
    | match_open() & mesh[(pick - 1) / 2][(pick - 1) % 2].count > 0
  ==>
  var
    admit       : boolean;
    engine_line : boolean;
    engine_src  : source_t;
    out_valid   : boolean;
    out_source  : source_t;
    entry       : entry_t;
    update      : update_t;
    next_r2     : r2_stage_t;
    next_r3     : r3_stage_t;
    source      : source_t;
    offset      : offset_t;
    plane       : plane_t;
    last        : boolean;
  begin
    last        := false;
    admit       := admitted();
    engine_line := engine_has_line();
    if engine_line then
      if engine.busy then
        engine_src := engine.source;
      else
        engine_src := lowest_drain_pending();
      end;
    else
      undefine engine_src;
    end;

    -- R3 output register and skid buffer
    out_valid := r3.result = OUTPUT;
    if out_valid then
      out_source := r3.source;
      assert r3.line.rank = 0 "line leaves out of order or twice";
    else
      undefine out_source;
    end;

    if grant then
      if skid > 0 & !out_valid then
        skid := skid - 1;
      end;
    elsif out_valid then
      assert skid < SKID_DEPTH "skid buffer overflow";
      skid := skid + 1;
    end;

    -- R3 hold buffer write, which must not meet an engine read of its line
    if r3.result = HOLD then
      if r2.slot = RELEASE & r2.source = r3.source & r2.offset = r3.offset then
        error "hold buffer read and write of one line at one edge";
      end;
      assert isundefined(hold[r3.source][r3.offset].rank) "held line overwritten";
      assert forall i : offset_t do
          isundefined(hold[r3.source][i].epoch)
          | hold[r3.source][i].epoch = r3.line.epoch
        end
        "two epochs held for one source";
      hold[r3.source][r3.offset] := r3.line;
      if r2.slot = RELEASE & r2.source != r3.source then
        cover "hold write for one source while the engine reads another" true;
      end;
    end;

    -- R2 decision with bypass of the two newest updates
    undefine update;
    update.valid := false;
    undefine next_r3;
    next_r3.result := NONE;

    if r2.slot != EMPTY then
      source := r2.source;
      if newest.valid & newest.source = source then
        entry := newest.entry;
      elsif older.valid & older.source = source then
        entry := older.entry;
        if isundefined(r2.read.state) then
          cover "tracker read met a write and the bypass supplied the entry" true;
        end;
      else
        entry := r2.read;
      end;
    end;

    if r2.slot = FLIT then

      if r2.flit.kind = STORE then

        if r2.flit.epoch = entry.epoch & entry.state != DRAINING then
          next_r3.result := OUTPUT;
          next_r3.source := source;
          next_r3.line.epoch := r2.flit.epoch;
          next_r3.line.rank  := r2.flit.rank;
          if newest.valid & newest.source = source & newest.entry.state = PASS
             & !isundefined(r2.read.state) & r2.read.state = DRAINING then
            cover "store passes on the engine's update in the cycle after the last line" true;
          end;

        elsif r2.flit.epoch = entry.epoch & entry.state = DRAINING
            | r2.flit.epoch = next_epoch(entry.epoch) & entry.state != DRAINING then
          if entry.state = PASS then
            assert counted[source] = 0 "hold starts with lines in the region";
            update.valid := true;
            update.source := source;
            update.entry.epoch := entry.epoch;
            update.entry.state := HOLDING;
          end;
          if entry.state = DRAINING & engine_line & engine_src = source
             & engine.head + 1 = counted[source] then
            cover "tail join while the engine takes the last counted line" true;
          end;
          -- The line is counted at this edge, one edge before its hold write,
          -- so that the engine's emptiness check in the next cycle sees it.
          assert counted[source] < QUOTA "store beyond its source's region";
          next_r3.result := HOLD;
          next_r3.source := source;
          next_r3.offset := counted[source];
          next_r3.line.epoch := r2.flit.epoch;
          next_r3.line.rank  := r2.flit.rank;
          counted[source] := counted[source] + 1;

        else
          error "store with an unexpected epoch or state";
        end;

      else

        if r2.flit.epoch = next_epoch(entry.epoch) & entry.state = PASS then
          update.valid := true;
          update.source := source;
          update.entry.epoch := r2.flit.epoch;
          update.entry.state := PASS;
          queue_ack(source);

        elsif r2.flit.epoch = next_epoch(entry.epoch) & entry.state = HOLDING then
          update.valid := true;
          update.source := source;
          update.entry.epoch := r2.flit.epoch;
          update.entry.state := DRAINING;
          assert !drain_pending[source] "second drain for one source";
          drain_pending[source] := true;
          if drain_pending[1 - source] | engine_line & engine_src != source then
            cover "second source's marker during a drain" true;
          end;

        else
          error "marker with an unexpected epoch or state";
        end;

      end;

    elsif r2.slot = RELEASE then

      assert entry.state = DRAINING "engine reads a source that is not draining";
      offset := r2.offset;
      if isundefined(hold[source][offset].rank) then
        error "engine reads a line that was never written";
      end;
      next_r3.result := OUTPUT;
      next_r3.source := source;
      next_r3.line   := hold[source][offset];
      undefine hold[source][offset];

      -- Emptiness after this cycle's merged update
      last := offset + 1 = counted[source];
      if last then
        update.valid := true;
        update.source := source;
        update.entry.epoch := entry.epoch;
        update.entry.state := PASS;
        counted[source] := 0;
        engine.busy := false;
        undefine engine.source;
        engine.head := 0;
        queue_ack(source);
        if drain_pending[1 - source] then
          cover "second drain starts when the first ends" true;
        end;
      end;

    end;

    -- R3 tracker write of the update decided in the previous cycle
    if newest.valid then
      tracker[newest.source] := newest.entry;
    end;

    -- R1 admission, engine ahead of the match, and tracker read
    undefine next_r2;
    next_r2.slot := EMPTY;

    if admit & engine_line then
      assert !(r2.slot = RELEASE & last) "engine admitted past its last line";
      if !engine.busy then
        drain_pending[engine_src] := false;
        engine.busy   := true;
        engine.source := engine_src;
        engine.head   := 0;
      end;
      next_r2.slot   := RELEASE;
      next_r2.source := engine_src;
      next_r2.offset := engine.head;
      engine.head    := engine.head + 1;

    elsif pick != 0 then
      source := (pick - 1) / 2;
      plane  := (pick - 1) % 2;
      next_r2.slot   := FLIT;
      next_r2.source := source;
      next_r2.flit   := mesh[source][plane].entry[0];
      pop(mesh[source][plane]);
    end;

    -- The macro returns unknown data for a read of the word written at this
    -- edge. The update decided in the previous cycle is that write.
    if next_r2.slot != EMPTY then
      if newest.valid & newest.source = next_r2.source then
        undefine next_r2.read;
      else
        next_r2.read := tracker[next_r2.source];
      end;
    end;

    -- Registers
    older  := newest;
    newest := update;
    r2     := next_r2;
    r3     := next_r3;
    grant  := ready;

    if out_valid then
      advance_ranks(out_source);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "region counts within quota"
  forall s : source_t do counted[s] <= QUOTA end;

invariant "drain pending bit clear while its drain runs"
  forall s : source_t do
    drain_pending[s] -> !(engine.busy & engine.source = s)
  end;

liveness "every store leaves and every switch is acknowledged"
  forall s : source_t do
    sender[s].next_rank = 0 & !sender[s].pending
  end;
