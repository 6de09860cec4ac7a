const
  -- broken variant for make model-faults, 0 is the design
  FAULT : 0;
  TILES : 3;
  SLOTS : 2;
  ENTRIES : 6;
  SLICES : 2;
  UNIONS : 2;
  BUDGET : 4;
  ITER_BUDGET : 3;

type
  tile_t : 0..TILES-1;
  slot_t : 0..SLOTS-1;
  entry_t : 0..ENTRIES-1;
  slice_t : 0..SLICES-1;
  count_t : 0..UNIONS;
  total_t : 0..BUDGET;
  set_t : array [entry_t] of boolean;

  beat_kind_t : enum { IDLE_HEAD, REG_BEAT, UNION_BEAT, END_BEAT };

  head_t : record
    kind : beat_kind_t;
    slice : slice_t;
    own : entry_t;
    other : entry_t;
  end;

  source_t : enum { SEND_REG, SEND_UNION, SENT_END };

  source_state_t : record
    phase : source_t;
    count : count_t;
    slice : slice_t;
  end;

  read_stage_t : record
    valid : boolean;
    a : entry_t;
    b : entry_t;
  end;

  update_stage_t : record
    valid : boolean;
    a : entry_t;
    b : entry_t;
    root_a : entry_t;
    root_b : entry_t;
    parity_a : set_t;
    parity_b : set_t;
    bflag_a : set_t;
    bflag_b : set_t;
  end;

var
  final_pass : boolean;
  reg_done : array [tile_t] of boolean;
  source : array [tile_t] of source_state_t;
  head : array [tile_t] of head_t;
  read_stage : read_stage_t;
  update_stage : update_stage_t;
  last_slice : slice_t;
  last_tile : tile_t;
  registered : array [entry_t] of boolean;
  root : array [entry_t] of entry_t;
  parity : array [entry_t] of set_t;
  bflag : array [entry_t] of set_t;
  reference : array [entry_t] of entry_t;
  accepted : 0..ENTRIES;
  sent : total_t;
  applied : total_t;

-- untimed union-find, each entry names the smallest member of its class
function matches_class(e : entry_t; members : set_t) : boolean;
begin
  return forall i : entry_t do members[i] = (registered[i] & reference[i] = reference[e]) end;
end;

function class_count() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for i : entry_t do
    if reference[i] = i then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure reference_union(a : entry_t; b : entry_t);
var ra : entry_t;
var rb : entry_t;
var low : entry_t;
begin
  ra := reference[a];
  rb := reference[b];
  low := (ra < rb) ? ra : rb;
  for i : entry_t do
    if registered[i] & (reference[i] = ra | reference[i] = rb) then
      reference[i] := low;
    end;
  end;
end;

procedure clear_head(t : tile_t);
begin
  head[t].kind := IDLE_HEAD;
  undefine head[t].slice;
  undefine head[t].own;
  undefine head[t].other;
end;

procedure start_pass(final : boolean);
begin
  final_pass := final;
  for t : tile_t do
    reg_done[t] := false;
    source[t].phase := SEND_REG;
    source[t].count := 0;
    undefine source[t].slice;
    clear_head(t);
  end;
  undefine read_stage;
  read_stage.valid := false;
  undefine update_stage;
  update_stage.valid := false;
  undefine last_slice;
  undefine last_tile;
  for e : entry_t do
    registered[e] := false;
    undefine root[e];
    undefine parity[e];
    undefine bflag[e];
    undefine reference[e];
  end;
  accepted := 0;
  sent := 0;
  applied := 0;
end;

ruleset final : boolean do
  startstate "reset"
  begin
    start_pass(final);
  end;
end;

-- tile sources, each fills its own head register while it is empty
ruleset t : tile_t do
  rule "tile sends REG"
    source[t].phase = SEND_REG & head[t].kind = IDLE_HEAD
  ==>
  begin
    head[t].kind := REG_BEAT;
    source[t].phase := SEND_UNION;
  end;
end;

ruleset t : tile_t; s : slice_t; own : slot_t; other : entry_t do
  rule "tile sends UNION"
    source[t].phase = SEND_UNION & head[t].kind = IDLE_HEAD & source[t].count < UNIONS
    & sent < (final_pass ? BUDGET : ITER_BUDGET)
    & (final_pass -> (source[t].count = 0 | s >= source[t].slice))
    & (final_pass | s = 0)
    & other / SLOTS != t
  ==>
  begin
    head[t].kind := UNION_BEAT;
    head[t].own := t * SLOTS + own;
    head[t].other := other;
    source[t].count := source[t].count + 1;
    sent := sent + 1;
    if final_pass then
      head[t].slice := s;
      source[t].slice := s;
    end;
  end;
end;

ruleset t : tile_t do
  rule "tile sends END"
    source[t].phase = SEND_UNION & head[t].kind = IDLE_HEAD
  ==>
  begin
    head[t].kind := END_BEAT;
    source[t].phase := SENT_END;
    undefine source[t].slice;
  end;
end;

-- one clock edge of the arbiter: select, read, update
rule "clock"
  !(forall t : tile_t do head[t].kind = END_BEAT end
    & !read_stage.valid & !update_stage.valid)
==>
var next_read : read_stage_t;
var next_update : update_stage_t;
var take_reg : boolean;
var take_union : boolean;
var reg_tile : tile_t;
var union_tile : tile_t;
var all_heads : boolean;
var accept : boolean;
var merged_root : entry_t;
var merged_parity : set_t;
var merged_bflag : set_t;
var bypass_valid : boolean;
var ra : entry_t;
var rb : entry_t;
var pa : set_t;
var pb : set_t;
var ba : set_t;
var bb : set_t;
begin
  -- select, REG first in tile order
  take_reg := false;
  for t : tile_t do
    if !take_reg & head[t].kind = REG_BEAT then
      take_reg := true;
      reg_tile := t;
    end;
  end;

  all_heads := forall t : tile_t do head[t].kind = UNION_BEAT | head[t].kind = END_BEAT end;

  -- variant 3 does not wait for a head from every tile
  if FAULT = 3 then
    all_heads := forall e : entry_t do registered[e] end;
  end;

  -- final pass, the smallest (slice, tile) once every tile shows a union or END
  take_union := false;
  if final_pass & !take_reg & all_heads then
    for t : tile_t do
      if head[t].kind = UNION_BEAT then
        if !take_union then
          take_union := true;
          union_tile := t;
        elsif head[t].slice < head[union_tile].slice then
          union_tile := t;
        end;
      end;
    end;
  end;

  -- ITER pass, the lowest tile whose other tile has registered, also beside a REG
  -- Variant 4 does not wait for the other tile's REG.
  if !final_pass then
    for t : tile_t do
      if !take_union & head[t].kind = UNION_BEAT
         & (reg_done[head[t].other / SLOTS] | FAULT = 4) then
        take_union := true;
        union_tile := t;
      end;
    end;
  end;

  -- union in the update stage
  if update_stage.valid then
    accept := update_stage.root_a != update_stage.root_b;
    merged_root := (update_stage.root_a < update_stage.root_b) ? update_stage.root_a : update_stage.root_b;
    for i : entry_t do
      merged_parity[i] := update_stage.parity_a[i] != update_stage.parity_b[i];
      merged_bflag[i] := update_stage.bflag_a[i] | update_stage.bflag_b[i];
    end;
  end;
  bypass_valid := update_stage.valid & accept;

  -- variant 2 bypasses a rejected union, variant 1 has no bypass
  if FAULT = 2 then
    bypass_valid := update_stage.valid;
  end;
  if FAULT = 1 then
    bypass_valid := false;
  end;

  -- read stage with bypass from the update stage
  undefine next_read;
  next_read.valid := false;
  undefine next_update;
  next_update.valid := false;
  if read_stage.valid then
    assert registered[read_stage.a] & registered[read_stage.b] "union reads an entry that no REG has written";
    ra := root[read_stage.a];
    pa := parity[read_stage.a];
    ba := bflag[read_stage.a];
    rb := root[read_stage.b];
    pb := parity[read_stage.b];
    bb := bflag[read_stage.b];
    if bypass_valid & (ra = update_stage.root_a | ra = update_stage.root_b) then
      ra := merged_root;
      pa := merged_parity;
      ba := merged_bflag;
    end;
    if bypass_valid & (rb = update_stage.root_a | rb = update_stage.root_b) then
      rb := merged_root;
      pb := merged_parity;
      bb := merged_bflag;
    end;
    next_update.valid := true;
    next_update.a := read_stage.a;
    next_update.b := read_stage.b;
    next_update.root_a := ra;
    next_update.root_b := rb;
    next_update.parity_a := pa;
    next_update.parity_b := pb;
    next_update.bflag_a := ba;
    next_update.bflag_b := bb;
  end;

  -- parallel update of every entry, checked against the untimed union-find
  if update_stage.valid then
    assert accept = (reference[update_stage.a] != reference[update_stage.b]) "accept differs from the untimed union-find";
    if accept then
      assert reference[update_stage.a] != reference[update_stage.b] "accepted union closes a cycle";
      for e : entry_t do
        if registered[e] & (root[e] = update_stage.root_a | root[e] = update_stage.root_b) then
          root[e] := merged_root;
          parity[e] := merged_parity;
          bflag[e] := merged_bflag;
        end;
      end;
      accepted := accepted + 1;
    end;
    reference_union(update_stage.a, update_stage.b);
    applied := applied + 1;
  end;

  -- REG writes its tile's entries in the select cycle
  if take_reg then
    if final_pass then
      assert !read_stage.valid & !update_stage.valid "REG taken with a union in flight";
    end;
    assert !(read_stage.valid & (read_stage.a / SLOTS = reg_tile | read_stage.b / SLOTS = reg_tile))
      & !(update_stage.valid & (update_stage.a / SLOTS = reg_tile | update_stage.b / SLOTS = reg_tile))
      "REG of a tile that a union in flight has read";
    for j : slot_t do
      root[reg_tile * SLOTS + j] := reg_tile * SLOTS + j;
      reference[reg_tile * SLOTS + j] := reg_tile * SLOTS + j;
      for i : entry_t do
        parity[reg_tile * SLOTS + j][i] := i = reg_tile * SLOTS + j;
        bflag[reg_tile * SLOTS + j][i] := i = reg_tile * SLOTS + j;
      end;
      registered[reg_tile * SLOTS + j] := true;
    end;
    reg_done[reg_tile] := true;
    clear_head(reg_tile);
  end;

  -- order of accepted unions follows (slice, tile) in the final pass
  if take_union then
    if final_pass then
      if !isundefined(last_slice) then
        assert last_slice < head[union_tile].slice
          | (last_slice = head[union_tile].slice & last_tile <= union_tile) "union taken out of (slice, tile) order";
      end;
      last_slice := head[union_tile].slice;
      last_tile := union_tile;
    end;
    next_read.valid := true;
    next_read.a := head[union_tile].own;
    next_read.b := head[union_tile].other;
    clear_head(union_tile);
  end;

  read_stage := next_read;
  update_stage := next_update;
end;

-- answer and next pass once every tile has ended and the pipeline is empty
-- Variant 5 answers an ITER pass with a union still in U.
ruleset final : boolean do
  rule "answer and clear"
    forall t : tile_t do head[t].kind = END_BEAT end & !read_stage.valid
    & (!update_stage.valid | (FAULT = 5 & !final_pass))
  ==>
  begin
    assert applied = sent
      & forall e : entry_t do
          registered[e] & matches_class(e, parity[e]) & matches_class(e, bflag[e])
        end
      "answered classes differ from the union-find of the unions sent";
    start_pass(final);
  end;
end;

invariant "table equals the untimed union-find"
  forall e : entry_t do
    registered[e] ->
      (root[e] = reference[e]
       & matches_class(e, parity[e])
       & matches_class(e, bflag[e]))
  end;

invariant "accepted unions form a forest"
  (forall e : entry_t do registered[e] end) -> accepted = ENTRIES - class_count();

invariant "every root names itself"
  forall e : entry_t do registered[e] -> root[root[e]] = root[e] end;

liveness "pass completes"
  forall t : tile_t do head[t].kind = END_BEAT end & !read_stage.valid & !update_stage.valid;
