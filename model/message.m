-- ============================================================================
-- message.m
-- Flowlet switch messages of one source and destination
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUOTA          : 3;
  PLANE_DEPTH    : 3;
  RANK_LIMIT     : 2 * PLANE_DEPTH + QUOTA;

  -- False holds a landed acknowledgement until the decision stage is empty,
  -- so a store waiting on its quota blocks the acknowledgement it waits for.
  ACK_BYPASSES_STORES : true;

type
  plane_t   : 0 .. 1;
  epoch_t   : 0 .. 3;
  rank_t    : 0 .. RANK_LIMIT;
  depth_t   : 0 .. PLANE_DEPTH;
  lines_t   : 0 .. QUOTA;
  offset_t  : 0 .. QUOTA - 1;

  kind_t    : enum { STORE, MARKER };
  tracker_t : enum { PASS, HOLDING, DRAINING };

  -- A store's rank counts the stores sent before it and not yet delivered.
  flit_t : record
    kind  : kind_t;
    epoch : epoch_t;
    rank  : rank_t;
  end;

  channel_t : record
    count : depth_t;
    entry : array [0 .. PLANE_DEPTH - 1] of flit_t;
  end;

  line_t : record
    epoch : epoch_t;
    rank  : rank_t;
  end;

  token_t : record
    valid : boolean;
    epoch : epoch_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Sender
  table_plane    : plane_t;
  table_epoch    : epoch_t;
  switch_pending : boolean;
  quota_used     : lines_t;
  store_waiting  : boolean;
  next_rank      : rank_t;
  marker_queue   : array [plane_t] of token_t;

  -- Planes
  channel0       : array [plane_t] of channel_t;
  channel1       : array [plane_t] of token_t;

  -- Receiver
  accepted_epoch : epoch_t;
  tracker_state  : tracker_t;
  written        : lines_t;
  released       : lines_t;
  region         : array [offset_t] of line_t;
  ack_queue      : token_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_epoch(epoch : epoch_t) : epoch_t;
begin
  return (epoch + 1) % 4;
end;

function other_plane(plane : plane_t) : plane_t;
begin
  return 1 - plane;
end;

procedure push(var channel : channel_t; kind : kind_t; epoch : epoch_t; rank : rank_t);
begin
  assert channel.count < PLANE_DEPTH "flit sent without a credit";
  channel.entry[channel.count].kind  := kind;
  channel.entry[channel.count].epoch := epoch;
  if kind = STORE then
    channel.entry[channel.count].rank := rank;
  else
    undefine channel.entry[channel.count].rank;
  end;
  channel.count := channel.count + 1;
end;

procedure pop(var channel : channel_t);
begin
  for i : 0 .. PLANE_DEPTH - 2 do
    if i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.entry[channel.count];
end;

-- The delivered store must be the oldest one outstanding. Every other
-- outstanding store then moves up by one.
procedure deliver(rank : rank_t);
begin
  assert rank = 0 "store delivered out of order or twice";

  for p : plane_t do
    for i : 0 .. PLANE_DEPTH - 1 do
      if i < channel0[p].count & channel0[p].entry[i].kind = STORE then
        channel0[p].entry[i].rank := channel0[p].entry[i].rank - 1;
      end;
    end;
  end;

  for i : offset_t do
    if i >= released & i < written then
      region[i].rank := region[i].rank - 1;
    end;
  end;

  next_rank := next_rank - 1;
end;

procedure hold(epoch : epoch_t; rank : rank_t);
begin
  assert written < QUOTA "store beyond its source's region";
  region[written].epoch := epoch;
  region[written].rank  := rank;
  written := written + 1;
end;

procedure queue_ack();
begin
  assert !ack_queue.valid "second acknowledgement for one switch";
  ack_queue.valid := true;
  ack_queue.epoch := accepted_epoch;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  table_plane    := 0;
  table_epoch    := 0;
  switch_pending := false;
  quota_used     := 0;
  store_waiting  := false;
  next_rank      := 0;

  for p : plane_t do
    marker_queue[p].valid := false;
    undefine marker_queue[p].epoch;
    channel0[p].count := 0;
    undefine channel0[p].entry;
    channel1[p].valid := false;
    undefine channel1[p].epoch;
  end;

  accepted_epoch  := 0;
  tracker_state   := PASS;
  written         := 0;
  released        := 0;
  undefine region;
  ack_queue.valid := false;
  undefine ack_queue.epoch;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

rule "store port takes a store"
  !store_waiting
==>
begin
  store_waiting := true;
end;

-- Stay on the plane. A store of a pending switch counts against the quota.
rule "decision sends on the current plane"
  store_waiting
  & (!switch_pending | quota_used < QUOTA)
  & !marker_queue[table_plane].valid
  & channel0[table_plane].count < PLANE_DEPTH
==>
begin
  push(channel0[table_plane], STORE, table_epoch, next_rank);
  next_rank := next_rank + 1;
  if switch_pending then
    quota_used := quota_used + 1;
  end;
  store_waiting := false;
end;

-- Idle gap and credit margin are free choices here.
rule "decision switches plane"
  store_waiting
  & !switch_pending
  & !marker_queue[table_plane].valid
  & channel0[other_plane(table_plane)].count < PLANE_DEPTH
==>
begin
  marker_queue[table_plane].valid := true;
  marker_queue[table_plane].epoch := next_epoch(table_epoch);

  table_plane    := other_plane(table_plane);
  table_epoch    := next_epoch(table_epoch);
  switch_pending := true;
  quota_used     := 1;

  push(channel0[table_plane], STORE, table_epoch, next_rank);
  next_rank     := next_rank + 1;
  store_waiting := false;
end;

ruleset p : plane_t do
  rule "marker queue sends"
    marker_queue[p].valid & channel0[p].count < PLANE_DEPTH
  ==>
  begin
    push(channel0[p], MARKER, marker_queue[p].epoch, 0);
    marker_queue[p].valid := false;
    undefine marker_queue[p].epoch;
  end;
end;

ruleset p : plane_t do
  rule "acknowledgement lands"
    channel1[p].valid & (ACK_BYPASSES_STORES | !store_waiting)
  ==>
  begin
    assert switch_pending "acknowledgement with no switch pending";
    assert channel1[p].epoch = table_epoch "acknowledgement of another epoch";

    if store_waiting & quota_used = QUOTA then
      cover "acknowledgement clears a quota stall" true;
    end;

    switch_pending := false;
    quota_used     := 0;
    channel1[p].valid := false;
    undefine channel1[p].epoch;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

ruleset p : plane_t do
  rule "channel 0 delivers its oldest flit"
    channel0[p].count > 0
  ==>
  var
    flit : flit_t;
  begin
    flit := channel0[p].entry[0];
    pop(channel0[p]);

    if flit.kind = STORE then

      if flit.epoch = accepted_epoch & tracker_state != DRAINING then
        deliver(flit.rank);

      elsif flit.epoch = accepted_epoch & tracker_state = DRAINING then
        cover "store joins the tail of a drain" true;
        hold(flit.epoch, flit.rank);

      elsif flit.epoch = next_epoch(accepted_epoch) & tracker_state = PASS then
        cover "next-epoch store before its marker" true;
        hold(flit.epoch, flit.rank);
        tracker_state := HOLDING;

      elsif flit.epoch = next_epoch(accepted_epoch) & tracker_state = HOLDING then
        hold(flit.epoch, flit.rank);
        if written = QUOTA then
          cover "region full while holding" true;
        end;

      else
        error "store with an unexpected epoch";
      end;

    else

      if flit.epoch = next_epoch(accepted_epoch) & tracker_state = PASS then
        cover "marker before any next-epoch store" true;
        assert written = 0 "held lines in pass state";
        accepted_epoch := flit.epoch;
        if accepted_epoch = 0 then
          cover "epoch wraps" true;
        end;
        queue_ack();

      elsif flit.epoch = next_epoch(accepted_epoch) & tracker_state = HOLDING then
        accepted_epoch := flit.epoch;
        tracker_state  := DRAINING;

      else
        error "marker with an unexpected epoch or state";
      end;

    end;
  end;
end;

rule "release engine sends the oldest held line"
  tracker_state = DRAINING
==>
var
  rank : rank_t;
begin
  assert released < written "draining with an empty region";
  rank := region[released].rank;
  undefine region[released];
  released := released + 1;
  deliver(rank);

  if released = written then
    tracker_state := PASS;
    written       := 0;
    released      := 0;
    queue_ack();
  end;
end;

ruleset p : plane_t do
  rule "acknowledgement leaves on channel 1"
    ack_queue.valid & !channel1[p].valid
  ==>
  begin
    channel1[p] := ack_queue;
    ack_queue.valid := false;
    undefine ack_queue.epoch;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one epoch held at most"
  forall i : offset_t do
    (i >= released & i < written)
    -> (tracker_state = HOLDING & region[i].epoch = next_epoch(accepted_epoch))
     | (tracker_state = DRAINING & region[i].epoch = accepted_epoch)
  end;

invariant "region empty in pass"
  tracker_state = PASS -> written = 0;

invariant "new-epoch stores within quota"
  switch_pending -> quota_used <= QUOTA;

invariant "one marker at most"
  !(marker_queue[0].valid & marker_queue[1].valid);

liveness "every store delivered and the switch acknowledged"
  next_rank = 0 & !switch_pending;

cover "marker waits for a credit on the old plane"
  marker_queue[0].valid & channel0[0].count = PLANE_DEPTH
  | marker_queue[1].valid & channel0[1].count = PLANE_DEPTH;
