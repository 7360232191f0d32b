-- ===========================================================================
-- cache_pipeline.m   Tile cache pipeline, cycle by cycle
-- ===========================================================================
--
-- One lens cache with two sets and three tiles (t0 and t2 in set 0, t1 in
-- set 1). A pass uses lane 0 (set 0), lane 1 (set 1) or both. Each rule
-- firing is one clock cycle; its parameters are the inputs of that cycle.
-- A tile is two beats and two bank writes. The five-cycle address pipeline
-- of the fill unit is one register. The drift-side prefetch candidate is
-- left out (the tile below is the only candidate). The prefetch check
-- compares the whole tag of the candidate's set.

const
  NPASSES : 4;
  NTILES  : 3;
  NSETS   : 2;
  NSLOTS  : 2;
  NBEATS  : 2;
  NKINDS  : 5;
  JUNK    : NTILES;

type
  PassId   : 0 .. NPASSES - 1;
  Count    : 0 .. NPASSES;
  Tile     : 0 .. NTILES - 1;
  Data     : 0 .. NTILES;
  SetId    : 0 .. NSETS - 1;
  Lane     : 0 .. NSETS - 1;
  Kind     : 0 .. NKINDS - 1;
  SlotIdx  : 0 .. NSLOTS - 1;
  SlotCnt  : 0 .. NSLOTS;
  BeatIdx  : 0 .. NBEATS - 1;
  SetState : enum { Empty, Pending, Valid };

  Pass : record
    id   : PassId;
    kind : Kind;
  end;

  Slot : record
    set  : SetId;
    tile : Tile;
  end;

  FillWrite : record
    valid : boolean;
    set   : SetId;
    tile  : Tile;
    last  : boolean;
  end;

  St : record
    -- front end
    issued    : Count;
    x2_valid  : boolean;
    x2        : Pass;

    -- hold unit
    hold      : boolean;
    hold_prev : boolean;
    replay_n  : 0 .. 2;
    replay    : array [0 .. 1] of Pass;
    dcopy     : Pass;

    -- cache T registers (pass in D)
    t_valid   : boolean;
    t_miss    : boolean;
    t_pass    : Pass;
    t_hit     : array [Lane] of boolean;
    t_pend    : array [Lane] of boolean;
    t_first   : array [Lane] of boolean;

    -- bank outputs, for the read made at the last edge
    dout      : array [Lane] of Data;

    -- passes captured by D
    out_n     : Count;

    -- tag table and bank contents
    state     : array [SetId] of SetState;
    tag       : array [SetId] of Tile;
    first     : array [SetId] of boolean;
    req       : array [SetId] of boolean;
    demand    : array [SetId] of boolean;
    wait      : array [SetId] of boolean;
    bank      : array [SetId] of Data;

    -- prefetch candidate register
    pf_valid  : boolean;
    pf_tile   : Tile;

    -- fill unit
    ar_valid  : boolean;
    ar        : Slot;
    slot_n    : SlotCnt;
    slot      : array [SlotIdx] of Slot;
    beat      : BeatIdx;
    announce  : FillWrite;
    write     : FillWrite;
  end;

var
  s : St;

-- ---------------------------------------------------------------------------
-- Pass kinds and tiles
-- ---------------------------------------------------------------------------

function uses (k : Kind; l : Lane) : boolean;
begin
  if l = 0 then
    return k != 2;
  else
    return k >= 2;
  endif;
end;

function tile_of (k : Kind; l : Lane) : Tile;
begin
  if l = 1 then
    return 1;
  elsif k = 0 | k = 3 then
    return 0;
  else
    return 2;
  endif;
end;

function set_of (t : Tile) : SetId;
begin
  return t % 2;
end;

function has_below (t : Tile) : boolean;
begin
  return t < 2;
end;

function below (t : Tile) : Tile;
begin
  return t + 1;
end;

function any_wait (x : St) : boolean;
begin
  return exists i : SetId do x.wait[i] end;
end;

-- owners of a Pending set: request bit, address register, slot, last write
function owners (x : St; i : SetId) : 0 .. 8;
var
  n : 0 .. 8;
begin
  n := 0;
  if x.req[i] then
    n := n + 1;
  endif;
  if x.ar_valid & x.ar.set = i then
    n := n + 1;
  endif;
  for k : SlotIdx do
    if k < x.slot_n then
      if x.slot[k].set = i then
        n := n + 1;
      endif;
    endif;
  end;
  if x.announce.valid & x.announce.last & x.announce.set = i then
    n := n + 1;
  endif;
  if x.write.valid & x.write.last & x.write.set = i then
    n := n + 1;
  endif;
  return n;
end;

procedure clear_write (var w : FillWrite);
begin
  w.valid := false;
  undefine w.set;
  undefine w.tile;
  undefine w.last;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;
  s.issued := 0;
  s.x2_valid := false;
  s.hold := false;
  s.hold_prev := false;
  s.replay_n := 0;
  s.t_valid := false;
  s.t_miss := false;
  for l : Lane do
    s.dout[l] := JUNK;
    s.t_hit[l] := false;
    s.t_pend[l] := false;
    s.t_first[l] := false;
  end;
  s.out_n := 0;
  for i : SetId do
    s.state[i] := Empty;
    s.first[i] := false;
    s.req[i] := false;
    s.demand[i] := false;
    s.wait[i] := false;
    s.bank[i] := JUNK;
  end;
  s.pf_valid := false;
  s.ar_valid := false;
  s.slot_n := 0;
  s.beat := 0;
  clear_write(s.announce);
  clear_write(s.write);
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

ruleset offer : 0 .. NKINDS; out_high : boolean; mem_ar : boolean;
        mem_r : boolean do
rule "cycle"
  true
==>
var
  n          : St;
  t_run      : boolean;
  back_run   : boolean;
  front_run  : boolean;
  catch      : boolean;
  hold_next  : boolean;
  t_has      : boolean;
  t_pass     : Pass;
  from_rep   : boolean;
  lookup     : boolean;
  hit        : array [Lane] of boolean;
  any_miss   : boolean;
  written    : array [SetId] of boolean;
  chosen     : boolean;
  cand       : Tile;
  cand_ok    : boolean;
  pset       : SetId;
  skip       : boolean;
  pick       : boolean;
  pick_set   : SetId;
  head       : Slot;
begin
  n := s;
  for i : SetId do
    written[i] := false;
  end;

  -- enables and hold
  t_run := !s.hold;
  back_run := !(s.hold & s.hold_prev);
  front_run := !s.hold & s.replay_n = 0;
  catch := s.t_valid & s.t_miss;
  hold_next := catch | any_wait(s) | s.announce.valid | out_high;

  assert !s.write.valid | s.hold "fill write in a cycle that is not held";
  assert !s.t_valid | back_run "pass in D without a capture edge";

  -- pass in T
  if s.replay_n > 0 then
    t_has := true;
    t_pass := s.replay[0];
    from_rep := true;
  else
    t_has := s.x2_valid;
    if t_has then
      t_pass := s.x2;
    else
      undefine t_pass;
    endif;
    from_rep := false;
  endif;
  lookup := t_run & t_has;

  -- T: compare and bank read
  any_miss := false;
  for l : Lane do
    hit[l] := false;
    if lookup then
      if uses(t_pass.kind, l) then
        hit[l] := s.state[l] = Valid & s.tag[l] = tile_of(t_pass.kind, l);
        any_miss := any_miss | !hit[l];
      endif;
    endif;
  end;

  if back_run then
    if lookup & !catch then
      n.t_valid := true;
      n.t_pass := t_pass;
      n.t_miss := any_miss;
      for l : Lane do
        n.t_hit[l] := hit[l];
        n.t_pend[l] := uses(t_pass.kind, l) & s.state[l] = Pending;
        n.t_first[l] := hit[l] & s.first[l];
      end;
    else
      n.t_valid := false;
      n.t_miss := false;
      undefine n.t_pass;
      for l : Lane do
        n.t_hit[l] := false;
        n.t_pend[l] := false;
        n.t_first[l] := false;
      end;
    endif;
  else
    assert !lookup "lookup while the T registers are held";
  endif;

  for l : Lane do
    if lookup & uses(t_pass.kind, l) then
      n.dout[l] := s.bank[l];
    else
      n.dout[l] := JUNK;
    endif;
  end;

  -- D: capture, order and data
  if back_run & s.t_valid & !s.t_miss then
    assert s.t_pass.id = s.out_n "pass left out of order";
    for l : Lane do
      if uses(s.t_pass.kind, l) then
        assert s.dout[l] = tile_of(s.t_pass.kind, l) "pass read a tile it did not hit";
      endif;
    end;
    n.out_n := s.out_n + 1;
  endif;

  -- D: effects of a kept lookup
  chosen := false;
  cand_ok := false;
  undefine cand;
  if s.t_valid then
    for l : Lane do
      if uses(s.t_pass.kind, l) & !s.t_hit[l] then
        if !s.t_pend[l] then
          assert s.state[l] != Pending "demand allocation of a Pending set";
          n.state[l] := Pending;
          n.tag[l] := tile_of(s.t_pass.kind, l);
          n.req[l] := true;
          n.demand[l] := true;
          n.first[l] := false;
          written[l] := true;
        else
          cover "lookup misses a Pending set" true;
          if s.write.valid & s.write.last & s.write.set = l then
            cover "wait set on the edge of the last write" true;
          endif;
          n.demand[l] := true;
        endif;
        n.wait[l] := true;
      endif;
    end;
    for m : 0 .. 1 do
      if !chosen & s.t_first[1 - m] then
        chosen := true;
        n.first[1 - m] := false;
        if has_below(tile_of(s.t_pass.kind, 1 - m)) then
          cand := below(tile_of(s.t_pass.kind, 1 - m));
          cand_ok := true;
        endif;
      endif;
    end;
  endif;

  -- prefetch check
  if s.pf_valid then
    pset := set_of(s.pf_tile);
    skip := s.state[pset] = Pending
          | (s.state[pset] = Valid & s.tag[pset] = s.pf_tile);
    if t_has then
      skip := skip | uses(t_pass.kind, pset);
    endif;
    if s.t_valid then
      skip := skip | s.t_miss;
    endif;
    if !skip then
      cover "prefetch allocation" true;
      if s.state[pset] = Valid then
        cover "prefetch evicts a Valid tile" true;
      endif;
      assert !written[pset] "two allocations of one set in a cycle";
      n.state[pset] := Pending;
      n.tag[pset] := s.pf_tile;
      n.req[pset] := true;
      n.demand[pset] := false;
      n.first[pset] := false;
      written[pset] := true;
    endif;
  endif;

  -- candidates skipped while the pass in D allocates are kept for the
  -- held cycles that follow, unless that pass brings its own
  if back_run then
    if cand_ok then
      n.pf_valid := true;
      n.pf_tile := cand;
    elsif !(s.t_valid & s.t_miss) then
      n.pf_valid := false;
      undefine n.pf_tile;
    endif;
  endif;

  -- fill: pick, demand first
  pick := false;
  if !s.ar_valid & s.slot_n < NSLOTS then
    for i : SetId do
      if !pick & s.req[i] & s.demand[i] then
        pick := true;
        pick_set := i;
      endif;
    end;
    for i : SetId do
      if !pick & s.req[i] then
        pick := true;
        pick_set := i;
      endif;
    end;
  endif;
  if pick then
    assert s.state[pick_set] = Pending "request of a set that is not Pending";
    n.req[pick_set] := false;
    n.ar_valid := true;
    n.ar.set := pick_set;
    n.ar.tile := s.tag[pick_set];
  endif;

  -- fill: beats of the head slot
  if s.slot_n > 0 & mem_r then
    head := s.slot[0];
    n.announce.valid := true;
    n.announce.set := head.set;
    n.announce.tile := head.tile;
    n.announce.last := s.beat = NBEATS - 1;
    if s.beat = NBEATS - 1 then
      n.beat := 0;
      for k : SlotIdx do
        if k + 1 < s.slot_n then
          n.slot[k] := s.slot[k + 1];
        else
          undefine n.slot[k];
        endif;
      end;
      n.slot_n := s.slot_n - 1;
    else
      n.beat := s.beat + 1;
    endif;
  else
    clear_write(n.announce);
  endif;

  -- fill: address handshake
  if s.ar_valid & mem_ar then
    n.slot[n.slot_n] := s.ar;
    n.slot_n := n.slot_n + 1;
    n.ar_valid := false;
    undefine n.ar;
  endif;

  -- fill: bank write
  n.write := s.announce;
  if s.write.valid then
    assert s.state[s.write.set] = Pending & s.tag[s.write.set] = s.write.tile
      "fill write to a set it does not own";
    if s.write.last then
      n.bank[s.write.set] := s.write.tile;
      n.state[s.write.set] := Valid;
      n.first[s.write.set] := true;
      n.wait[s.write.set] := false;
      n.demand[s.write.set] := false;
    else
      n.bank[s.write.set] := JUNK;
    endif;
  endif;

  -- hold unit: copy of the pass in D and replay buffer
  n.hold := hold_next;
  n.hold_prev := s.hold;
  if lookup then
    n.dcopy := t_pass;
  endif;
  if catch then
    assert s.replay_n <= 1 "replay buffer overflow";
    assert s.dcopy = s.t_pass "hold copy differs from the pass in D";
    n.replay[0] := s.dcopy;
    if s.replay_n = 1 then
      n.replay[1] := s.replay[0];
      n.replay_n := 2;
    elsif lookup then
      n.replay[1] := t_pass;
      n.replay_n := 2;
    else
      undefine n.replay[1];
      n.replay_n := 1;
    endif;
  elsif lookup & from_rep then
    n.replay[0] := s.replay[1];
    undefine n.replay[1];
    n.replay_n := s.replay_n - 1;
    if n.replay_n = 0 then
      undefine n.replay[0];
    endif;
  endif;

  -- front end
  if front_run then
    if offer < NKINDS & s.issued < NPASSES then
      n.x2_valid := true;
      n.x2.id := s.issued;
      n.x2.kind := offer;
      n.issued := s.issued + 1;
    else
      n.x2_valid := false;
      undefine n.x2;
    endif;
  endif;

  if !(n.t_valid & n.t_miss) then
    undefine n.dcopy;
  endif;
  for i : SetId do
    if n.state[i] != Valid then
      n.first[i] := false;
    endif;
    if n.state[i] = Empty then
      undefine n.tag[i];
    endif;
  end;

  s := n;
end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a Pending set is owned by exactly one read"
  forall i : SetId do
    (s.state[i] = Pending -> owners(s, i) = 1)
    & (s.state[i] != Pending -> owners(s, i) = 0)
  end;

invariant "a slot reads the tag of its set"
  forall k : SlotIdx do
    k < s.slot_n -> s.state[s.slot[k].set] = Pending
                    & s.tag[s.slot[k].set] = s.slot[k].tile
  end;

invariant "a wait bit is set only on a Pending set"
  forall i : SetId do
    s.wait[i] -> s.state[i] = Pending
  end;

cover "replay buffer full" s.replay_n = 2;
cover "replayed pass misses again" s.t_valid & s.t_miss & s.replay_n = 1;
cover "all reads outstanding" s.slot_n = NSLOTS;
cover "fill write with a pass in D" s.write.valid & s.t_valid;
cover "fill write in the first held cycle" s.write.valid & !s.hold_prev;

liveness "every pass leaves"
  s.out_n = NPASSES;
