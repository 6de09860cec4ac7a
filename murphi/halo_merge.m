const
  -- broken variant for make model-faults, 0 is the design
  FAULT : 0;
  TILES : 3;
  CHANNELS : 4;
  WINDOW : 2;
  STAMPS : 2;

type
  tile_t : 0..TILES-1;
  channel_t : 0..CHANNELS-1;
  slice_t : 0..WINDOW-1;
  count_t : 0..WINDOW;
  stamp_t : 0..STAMPS-1;
  inflight_t : 0..2;
  entry_t : 0..1;

  beat_t : record
    valid : boolean;
    slice : slice_t;
    stamp : stamp_t;
    active : boolean;
  end;

  phase_t : enum {
    TILE_OFF, TILE_IDLE, TILE_GROW, TILE_EXCHANGE, TILE_MERGE, TILE_WAIT_PARITY,
    TILE_FINAL_MERGE, TILE_WAIT_MARKS, TILE_EMIT
  };

  merge_kind_t : enum { NO_BEAT, REG_BEAT, UNION_BEAT, END_BEAT };

  tile_state_t : record
    phase : phase_t;
    stamp : array [slice_t] of stamp_t;
    filled : array [slice_t] of boolean;
    reg_sent : boolean;
    union_sent : boolean;
  end;

  pass_t : enum { PASS_IDLE, PASS_ITER, PASS_FINAL };

  controller_t : enum { CTRL_IDLE, CTRL_LOAD, CTRL_ITER, CTRL_FINAL };

  record_slot_t : record
    valid : boolean;
    stamp : stamp_t;
    filled : boolean;
  end;

var
  row_on : boolean;
  tile : array [tile_t] of tile_state_t;
  outbound : array [channel_t] of beat_t;
  -- two-entry link queue per direction, entry 0 is the head
  spine : array [channel_t] of array [entry_t] of beat_t;
  sent : array [channel_t] of count_t;
  received : array [channel_t] of count_t;
  merge_out : array [tile_t] of merge_kind_t;
  union_other : array [tile_t] of tile_t;
  pass : pass_t;
  got_reg : array [tile_t] of boolean;
  got_end : array [tile_t] of boolean;
  mark_sent : array [tile_t] of boolean;
  inflight : inflight_t;
  some_odd : boolean;
  controller : controller_t;
  next_stamp : stamp_t;
  egress : array [tile_t] of record_slot_t;

-- link A-B is channels 0 (A to B) and 1 (B to A), link A-C is 2 (A to C) and 3 (C to A)
function sender(c : channel_t) : tile_t;
begin
  return (c = 1) ? 1 : ((c = 3) ? 2 : 0);
end;

function receiver(c : channel_t) : tile_t;
begin
  return (c = 0) ? 1 : ((c = 2) ? 2 : 0);
end;

-- tile 2 stands for the switched row
function takes_part(t : tile_t) : boolean;
begin
  return t != 2 | row_on;
end;

function channel_live(c : channel_t) : boolean;
begin
  return takes_part(sender(c)) & takes_part(receiver(c));
end;

function tile_done(t : tile_t) : boolean;
begin
  return !takes_part(t) | tile[t].phase = TILE_IDLE;
end;

function barrier() : boolean;
begin
  return (forall t : tile_t do tile_done(t) end) & pass = PASS_IDLE;
end;

function inbound_ready(c : channel_t) : boolean;
var t : tile_t;
begin
  t := receiver(c);
  if received[c] = WINDOW then
    return false;
  end;
  -- variant 2 is ready before the slots are assigned
  if FAULT = 2 & tile[t].phase = TILE_GROW then
    return true;
  end;
  return tile[t].phase = TILE_EXCHANGE | tile[t].phase = TILE_MERGE | tile[t].phase = TILE_WAIT_PARITY;
end;

function inbound_complete(t : tile_t) : boolean;
begin
  return forall c : channel_t do receiver(c) = t -> received[c] = WINDOW end;
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

function has_room(c : channel_t) : boolean;
begin
  return !spine[c][1].valid;
end;

-- variant 1 loads every beat into the head, so a second beat overwrites the held one
procedure push_beat(c : channel_t; b : beat_t);
begin
  if !spine[c][0].valid | FAULT = 1 then
    spine[c][0] := b;
  else
    spine[c][1] := b;
  end;
end;

procedure pop_beat(c : channel_t);
begin
  if spine[c][1].valid then
    spine[c][0] := spine[c][1];
  else
    clear_beat(spine[c][0]);
  end;
  clear_beat(spine[c][1]);
end;

procedure reset_tile(t : tile_t);
begin
  undefine tile[t];
  tile[t].phase := TILE_IDLE;
  for s : slice_t do
    tile[t].stamp[s] := 0;
    tile[t].filled[s] := false;
  end;
end;

procedure switch_off(t : tile_t);
begin
  undefine tile[t];
  tile[t].phase := TILE_OFF;
end;

procedure clear_slot(t : tile_t);
begin
  undefine egress[t];
  egress[t].valid := false;
end;

-- every link register is empty and every beat sent was taken before any command
procedure check_links_and_reset();
begin
  for c : channel_t do
    assert !outbound[c].valid & !spine[c][0].valid & !spine[c][1].valid "halo beat left over at a command";
    if channel_live(c) then
      assert sent[c] = received[c] "halo beat lost at a command";
    end;
    sent[c] := 0;
    received[c] := 0;
  end;
  for t : tile_t do
    assert merge_out[t] = NO_BEAT "merge beat left over at a command";
  end;
end;

procedure start_pass(kind : pass_t);
begin
  pass := kind;
  inflight := 0;
  for t : tile_t do
    got_reg[t] := false;
    got_end[t] := false;
    mark_sent[t] := false;
  end;
  undefine some_odd;
end;

procedure end_pass();
begin
  pass := PASS_IDLE;
  undefine got_reg;
  undefine got_end;
  undefine mark_sent;
  undefine inflight;
end;

startstate "reset"
begin
  row_on := true;
  for t : tile_t do
    reset_tile(t);
    merge_out[t] := NO_BEAT;
    undefine union_other[t];
    clear_slot(t);
  end;
  for c : channel_t do
    clear_beat(outbound[c]);
    for e : entry_t do
      clear_beat(spine[c][e]);
    end;
    sent[c] := 0;
    received[c] := 0;
  end;
  end_pass();
  undefine some_odd;
  controller := CTRL_IDLE;
  next_stamp := 0;
end;

-- round controller
rule "switch the row"
  controller = CTRL_IDLE & (forall t : tile_t do !egress[t].valid end)
==>
begin
  row_on := !row_on;
  if row_on then
    reset_tile(2);
  else
    switch_off(2);
  end;
  -- variant 3 skips the CLEAR
  if FAULT != 3 then
    for t : tile_t do
      if takes_part(t) then
        reset_tile(t);
      end;
    end;
  end;
end;

rule "issue LOAD"
  controller = CTRL_IDLE
==>
begin
  check_links_and_reset();
  for t : tile_t do
    if takes_part(t) then
      tile[t].stamp[0] := tile[t].stamp[1];
      tile[t].filled[0] := tile[t].filled[1];
      tile[t].stamp[1] := next_stamp;
      tile[t].filled[1] := true;
    end;
  end;
  next_stamp := (next_stamp + 1) % STAMPS;
  controller := CTRL_LOAD;
end;

rule "issue ITER"
  barrier()
  & (controller = CTRL_LOAD
     | (controller = CTRL_ITER & some_odd))
==>
begin
  check_links_and_reset();
  for t : tile_t do
    if takes_part(t) then
      tile[t].phase := TILE_GROW;
      tile[t].reg_sent := false;
      tile[t].union_sent := false;
    end;
  end;
  start_pass(PASS_ITER);
  controller := CTRL_ITER;
end;

rule "issue FINAL"
  barrier() & controller = CTRL_ITER & !some_odd
==>
begin
  check_links_and_reset();
  for t : tile_t do
    if takes_part(t) then
      tile[t].phase := TILE_FINAL_MERGE;
      tile[t].reg_sent := false;
      tile[t].union_sent := false;
    end;
  end;
  start_pass(PASS_FINAL);
  undefine some_odd;
  controller := CTRL_FINAL;
end;

rule "round done"
  barrier() & controller = CTRL_FINAL
==>
begin
  controller := CTRL_IDLE;
end;

-- tile, grow and settle end with the slots, which read the halves of the last exchange
ruleset t : tile_t do
  rule "slots assigned"
    takes_part(t) & tile[t].phase = TILE_GROW
  ==>
  begin
    for c : channel_t do
      if receiver(c) = t then
        assert received[c] = 0 "inbound bank overwritten before the slots read it";
      end;
    end;
    tile[t].phase := TILE_EXCHANGE;
  end;
end;

ruleset c : channel_t do
  rule "tile sends halo beat"
    takes_part(sender(c)) & !outbound[c].valid & sent[c] < WINDOW
    & (tile[sender(c)].phase = TILE_EXCHANGE | tile[sender(c)].phase = TILE_MERGE
       | tile[sender(c)].phase = TILE_WAIT_PARITY)
  ==>
  var t : tile_t;
  begin
    t := sender(c);
    outbound[c].valid := true;
    outbound[c].slice := sent[c];
    outbound[c].stamp := tile[t].stamp[sent[c]];
    outbound[c].active := tile[t].filled[sent[c]] & channel_live(c);
    sent[c] := sent[c] + 1;
  end;
end;

-- the ready toward the sender is registered, high while the second entry is empty
ruleset c : channel_t do
  rule "spine takes beat"
    outbound[c].valid & has_room(c)
  ==>
  begin
    push_beat(c, outbound[c]);
    clear_beat(outbound[c]);
  end;
end;

ruleset c : channel_t do
  rule "tile takes halo beat"
    spine[c][0].valid & takes_part(receiver(c)) & inbound_ready(c)
  ==>
  var t : tile_t;
  begin
    t := receiver(c);
    assert spine[c][0].slice = received[c] "halo beat out of slice order";
    assert spine[c][0].stamp = tile[t].stamp[received[c]] "halo beat with a foreign round stamp";
    assert spine[c][0].active = (tile[t].filled[received[c]] & channel_live(c)) "halo active bit disagrees";
    received[c] := received[c] + 1;
    pop_beat(c);
  end;
end;

-- boundary responder, turns the head toward a tile that does not take part into the other queue
rule "boundary responder"
  !row_on & spine[2][0].valid & has_room(3)
==>
var b : beat_t;
begin
  b := spine[2][0];
  b.active := false;
  push_beat(3, b);
  pop_beat(2);
  sent[3] := sent[3] + 1;
  received[2] := received[2] + 1;
end;

ruleset t : tile_t do
  rule "inbound complete"
    takes_part(t) & tile[t].phase = TILE_EXCHANGE & inbound_complete(t)
  ==>
  begin
    tile[t].phase := TILE_MERGE;
  end;
end;

-- merge beats to the arbiter, REG may go as soon as the slots are known
ruleset t : tile_t do
  rule "tile sends REG"
    takes_part(t) & merge_out[t] = NO_BEAT
    & (tile[t].phase = TILE_EXCHANGE | tile[t].phase = TILE_MERGE | tile[t].phase = TILE_FINAL_MERGE)
    & !tile[t].reg_sent
  ==>
  begin
    merge_out[t] := REG_BEAT;
    tile[t].reg_sent := true;
  end;

  -- the other tile may be any, also one that does not take part
  ruleset other : tile_t do
    rule "tile sends UNION"
      takes_part(t) & merge_out[t] = NO_BEAT & other != t
      & (tile[t].phase = TILE_MERGE | tile[t].phase = TILE_FINAL_MERGE)
      & tile[t].reg_sent & !tile[t].union_sent
    ==>
    begin
      merge_out[t] := UNION_BEAT;
      union_other[t] := other;
      tile[t].union_sent := true;
    end;
  end;

  rule "tile sends END"
    takes_part(t) & merge_out[t] = NO_BEAT
    & (tile[t].phase = TILE_MERGE | tile[t].phase = TILE_FINAL_MERGE)
    & tile[t].reg_sent
  ==>
  begin
    merge_out[t] := END_BEAT;
    tile[t].phase := (tile[t].phase = TILE_MERGE) ? TILE_WAIT_PARITY : TILE_WAIT_MARKS;
    undefine tile[t].union_sent;
  end;
end;

-- arbiter, the final pass waits for a union or END from every participating tile
function every_head() : boolean;
begin
  -- variant 4 also waits for tiles that do not take part
  if FAULT = 4 then
    return forall t : tile_t do got_reg[t] & (merge_out[t] = UNION_BEAT | got_end[t]) end;
  end;
  return forall t : tile_t do
    takes_part(t) -> (got_reg[t] & (merge_out[t] = UNION_BEAT | got_end[t]))
  end;
end;

-- an ITER pass takes a union once its other tile has registered or does not take part
function union_ready(t : tile_t) : boolean;
var other : tile_t;
begin
  if pass != PASS_ITER then
    return every_head();
  end;
  other := union_other[t];
  -- variant 5 does not wait for the other tile's REG
  if FAULT = 5 then
    return true;
  end;
  -- variant 4 waits for a switched-off other tile as well
  if FAULT = 4 then
    return got_reg[other];
  end;
  return got_reg[other] | !takes_part(other);
end;

ruleset t : tile_t do
  rule "arbiter takes REG"
    merge_out[t] = REG_BEAT
  ==>
  begin
    assert pass != PASS_IDLE & takes_part(t) "REG outside a merge pass";
    assert !got_reg[t] "second REG in one pass";
    got_reg[t] := true;
    merge_out[t] := NO_BEAT;
  end;

  rule "arbiter takes UNION"
    merge_out[t] = UNION_BEAT & inflight < 2 & union_ready(t)
  ==>
  var other : tile_t;
  begin
    other := union_other[t];
    assert pass != PASS_IDLE & takes_part(t) "UNION outside a merge pass";
    assert got_reg[t] & !got_end[t] "UNION without REG or after END";
    assert got_reg[other] | !takes_part(other) "union taken before its other tile's REG";
    inflight := inflight + 1;
    merge_out[t] := NO_BEAT;
    undefine union_other[t];
  end;

  rule "arbiter takes END"
    merge_out[t] = END_BEAT
  ==>
  begin
    assert pass != PASS_IDLE & takes_part(t) "END outside a merge pass";
    assert got_reg[t] & !got_end[t] "END without REG or twice";
    got_end[t] := true;
    merge_out[t] := NO_BEAT;
  end;
end;

rule "arbiter pipeline retires a union"
  pass != PASS_IDLE & inflight > 0
==>
begin
  inflight := inflight - 1;
end;

function pass_drained() : boolean;
begin
  return pass != PASS_IDLE & inflight = 0
    & forall t : tile_t do takes_part(t) -> got_end[t] end;
end;

-- answers have no ready, so a tile that is not waiting for one is an error
-- some_odd stands for the OR of every tile's sts_odd and the arbiter's odd flag, and
-- is left free, so the model also covers the rounds that end at the iteration limit
ruleset odd : boolean do
  rule "arbiter sends PARITY"
    pass = PASS_ITER & pass_drained()
  ==>
  begin
    for t : tile_t do
      if takes_part(t) then
        assert tile[t].phase = TILE_WAIT_PARITY "PARITY to a tile that is not waiting";
        assert forall c : channel_t do sender(c) = t -> sent[c] = WINDOW end "tile done with halo beats unsent";
        tile[t].phase := TILE_IDLE;
        undefine tile[t].reg_sent;
      end;
    end;
    some_odd := odd;
    end_pass();
  end;
end;

ruleset t : tile_t do
  rule "arbiter sends MARK"
    pass = PASS_FINAL & pass_drained() & takes_part(t) & !mark_sent[t]
  ==>
  begin
    assert tile[t].phase = TILE_WAIT_MARKS "MARK to a tile that is not waiting";
    mark_sent[t] := true;
  end;
end;

rule "arbiter sends MARK_END"
  pass = PASS_FINAL & pass_drained()
==>
begin
  for t : tile_t do
    if takes_part(t) then
      assert tile[t].phase = TILE_WAIT_MARKS "MARK_END to a tile that is not waiting";
      tile[t].phase := TILE_EMIT;
      undefine tile[t].reg_sent;
    end;
  end;
  end_pass();
end;

-- correction beats and egress
ruleset t : tile_t do
  rule "tile sends correction beat"
    takes_part(t) & tile[t].phase = TILE_EMIT & !egress[t].valid
  ==>
  begin
    egress[t].valid := true;
    egress[t].stamp := tile[t].stamp[0];
    egress[t].filled := tile[t].filled[0];
    tile[t].phase := TILE_IDLE;
  end;
end;

rule "egress writes the record"
  forall t : tile_t do takes_part(t) -> egress[t].valid end
  & exists t : tile_t do egress[t].valid end
==>
begin
  for t : tile_t do
    assert takes_part(t) | !egress[t].valid "correction beat from a tile that does not take part";
    if egress[t].valid then
      assert egress[t].stamp = egress[0].stamp & egress[t].filled = egress[0].filled "record beats of different rounds";
    end;
  end;
  for t : tile_t do
    clear_slot(t);
  end;
end;

invariant "beat only toward a tile that expects it"
  forall c : channel_t do
    (spine[c][0].valid & takes_part(receiver(c))) ->
      (received[c] < WINDOW
       & (tile[receiver(c)].phase = TILE_GROW | tile[receiver(c)].phase = TILE_EXCHANGE
          | tile[receiver(c)].phase = TILE_MERGE | tile[receiver(c)].phase = TILE_WAIT_PARITY))
  end;

-- an ITER pass may take a union before every tile has registered, and a run that never does fails
cover "union in flight before every REG"
  pass = PASS_ITER & inflight > 0 & exists t : tile_t do takes_part(t) & !got_reg[t] end;

invariant "switched-off tile is silent"
  !row_on -> (!outbound[3].valid & merge_out[2] = NO_BEAT & !egress[2].valid);

liveness "rounds keep committing"
  controller = CTRL_FINAL;
