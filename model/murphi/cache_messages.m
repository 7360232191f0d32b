-- ===========================================================================
-- cache_messages.m   Tile requests, reads, beats and writes
-- ===========================================================================
--
-- The cache, the fill unit and the memory exchange messages in any order
-- the channels allow. Two sets and three tiles (t0 and t2 in set 0, t1 in
-- set 1), one lens, two reads outstanding, two beats a tile. A lookup and
-- its effects are one step here; their timing is in cache_pipeline.m. A
-- message that its receiver does not expect in its state is an error.

const
  NPASSES : 4;
  NTILES  : 3;
  NSETS   : 2;
  NSLOTS  : 2;
  NBEATS  : 2;
  NKINDS  : 5;
  NPF     : 2;
  JUNK    : NTILES;

type
  Count    : 0 .. NPASSES;
  Tile     : 0 .. NTILES - 1;
  Data     : 0 .. NTILES;
  SetId    : 0 .. NSETS - 1;
  Lane     : 0 .. NSETS - 1;
  Kind     : 0 .. NKINDS - 1;
  SlotIdx  : 0 .. NSLOTS - 1;
  SlotCnt  : 0 .. NSLOTS;
  BeatIdx  : 0 .. NBEATS - 1;
  PfIdx    : 0 .. NPF - 1;
  PfCnt    : 0 .. NPF;
  SetState : enum { Empty, Pending, Valid };
  Reader   : enum { Ready, Waiting };

  Beat : record
    tile  : Tile;
    index : BeatIdx;
    fault : boolean;
  end;

  Write : record
    set   : SetId;
    tile  : Data;
    last  : boolean;
  end;

var
  -- reader (the pipeline, one pass at a time)
  done      : Count;
  reader    : Reader;
  kind      : Kind;
  have_kind : boolean;

  -- cache
  state     : array [SetId] of SetState;
  tag       : array [SetId] of Tile;
  first     : array [SetId] of boolean;
  req       : array [SetId] of boolean;
  demand    : array [SetId] of boolean;
  wait      : array [SetId] of boolean;
  bank      : array [SetId] of Data;

  -- prefetch candidates on their way to the check
  pf_n      : PfCnt;
  pf        : array [PfIdx] of Tile;

  -- fill unit: address register, slot FIFO, beat counter, write channel
  ar_valid  : boolean;
  ar_set    : SetId;
  ar_tile   : Tile;
  ar_pf     : boolean;
  slot_n    : SlotCnt;
  slot      : array [SlotIdx] of SetId;
  beat_k    : BeatIdx;
  wr_n      : 0 .. 2;
  wr        : array [0 .. 1] of Write;

  -- memory: accepted reads in order, R channel
  mem_n     : SlotCnt;
  mem       : array [SlotIdx] of Tile;
  mem_k     : BeatIdx;
  r_n       : 0 .. 2;
  r         : array [0 .. 1] of Beat;

  -- error status
  err_sent  : boolean;
  err_seen  : boolean;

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

function owners (i : SetId) : 0 .. 8;
var
  n : 0 .. 8;
begin
  n := 0;
  if req[i] then
    n := n + 1;
  endif;
  if ar_valid & ar_set = i then
    n := n + 1;
  endif;
  for k : SlotIdx do
    if k < slot_n then
      if slot[k] = i then
        n := n + 1;
      endif;
    endif;
  end;
  for k : 0 .. 1 do
    if k < wr_n then
      if wr[k].set = i & wr[k].last then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function fill_idle () : boolean;
begin
  return !(exists i : SetId do req[i] end)
       & !ar_valid & slot_n = 0 & wr_n = 0 & pf_n = 0;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  done := 0;
  reader := Ready;
  undefine kind;
  have_kind := false;
  for i : SetId do
    state[i] := Empty;
    undefine tag[i];
    first[i] := false;
    req[i] := false;
    demand[i] := false;
    wait[i] := false;
    bank[i] := JUNK;
  end;
  pf_n := 0;
  undefine pf;
  ar_valid := false;
  undefine ar_set;
  undefine ar_tile;
  undefine ar_pf;
  slot_n := 0;
  undefine slot;
  beat_k := 0;
  wr_n := 0;
  undefine wr;
  mem_n := 0;
  undefine mem;
  mem_k := 0;
  r_n := 0;
  undefine r;
  err_sent := false;
  err_seen := false;
end;

-- ---------------------------------------------------------------------------
-- Reader: the next pass arrives, looks up its lanes, waits on a miss
-- ---------------------------------------------------------------------------

ruleset k : Kind do
rule "pass arrives"
  done < NPASSES & !have_kind
==>
begin
  kind := k;
  have_kind := true;
end;
end;

rule "lookup"
  have_kind & reader = Ready
==>
var
  miss   : boolean;
  chosen : boolean;
  t      : Tile;
begin
  miss := false;
  for l : Lane do
    if uses(kind, l) then
      t := tile_of(kind, l);
      if !(state[l] = Valid & tag[l] = t) then
        miss := true;
        if state[l] = Pending then
          if req[l] & !demand[l] & tag[l] = t then
            cover "queued prefetch of the missed tile becomes demand" true;
          endif;
          if tag[l] = t then
            cover "miss on the Pending tile itself" true;
          endif;
          demand[l] := true;
        else
          if state[l] = Valid then
            cover "miss evicts a Valid tile" true;
          endif;
          state[l] := Pending;
          tag[l] := t;
          first[l] := false;
          req[l] := true;
          demand[l] := true;
        endif;
        wait[l] := true;
      endif;
    endif;
  end;

  if miss then
    reader := Waiting;
  else
    for l : Lane do
      if uses(kind, l) then
        assert bank[l] = tile_of(kind, l) "pass read a tile it did not hit";
      endif;
    end;
    chosen := false;
    for m : 0 .. 1 do
      if !chosen & uses(kind, 1 - m) then
        if first[1 - m] then
          chosen := true;
          first[1 - m] := false;
          t := tile_of(kind, 1 - m);
          if t < 2 & pf_n < NPF then
            pf[pf_n] := t + 1;
            pf_n := pf_n + 1;
          endif;
        endif;
      endif;
    end;
    done := done + 1;
    have_kind := false;
    undefine kind;
  endif;
end;

rule "wait ends"
  reader = Waiting & !(exists i : SetId do wait[i] end)
==>
begin
  reader := Ready;
end;

-- ---------------------------------------------------------------------------
-- Prefetch check
-- ---------------------------------------------------------------------------

rule "prefetch check"
  pf_n > 0
==>
var
  t : Tile;
  i : SetId;
begin
  t := pf[0];
  i := set_of(t);
  if state[i] = Pending then
    cover "prefetch meets a Pending set" true;
  elsif state[i] = Valid & tag[i] = t then
    cover "prefetch of a Valid tile" true;
  else
    if state[i] = Valid then
      cover "prefetch evicts a Valid tile" true;
    endif;
    state[i] := Pending;
    tag[i] := t;
    first[i] := false;
    req[i] := true;
    demand[i] := false;
  endif;
  for k : PfIdx do
    if k + 1 < pf_n then
      pf[k] := pf[k + 1];
    else
      undefine pf[k];
    endif;
  end;
  pf_n := pf_n - 1;
end;

-- ---------------------------------------------------------------------------
-- Fill unit: pick a request (demand first), send the address
-- ---------------------------------------------------------------------------

ruleset i : SetId do
rule "pick"
  !ar_valid & slot_n < NSLOTS & req[i]
  & (demand[i] | !(exists j : SetId do req[j] & demand[j] end))
==>
begin
  assert state[i] = Pending "request of a set that is not Pending";
  req[i] := false;
  ar_valid := true;
  ar_set := i;
  ar_tile := tag[i];
  ar_pf := !demand[i];
end;
end;

rule "address accepted"
  ar_valid & mem_n < NSLOTS
==>
begin
  if ar_pf then
    cover "prefetch read issued" true;
  endif;
  if slot_n = NSLOTS - 1 then
    cover "all reads outstanding" true;
  endif;
  slot[slot_n] := ar_set;
  slot_n := slot_n + 1;
  mem[mem_n] := ar_tile;
  mem_n := mem_n + 1;
  ar_valid := false;
  undefine ar_set;
  undefine ar_tile;
  undefine ar_pf;
end;

-- ---------------------------------------------------------------------------
-- Memory: beats of the oldest read, in order, OKAY or an error
-- ---------------------------------------------------------------------------

ruleset e : boolean do
rule "beat sent"
  mem_n > 0 & r_n < 2
==>
begin
  r[r_n].tile := mem[0];
  r[r_n].index := mem_k;
  r[r_n].fault := e;
  r_n := r_n + 1;
  if e then
    err_sent := true;
  endif;
  if mem_k = NBEATS - 1 then
    mem_k := 0;
    for k : SlotIdx do
      if k + 1 < mem_n then
        mem[k] := mem[k + 1];
      else
        undefine mem[k];
      endif;
    end;
    mem_n := mem_n - 1;
  else
    mem_k := mem_k + 1;
  endif;
end;
end;

-- ---------------------------------------------------------------------------
-- Fill unit: a beat becomes a bank write of the head slot
-- ---------------------------------------------------------------------------

rule "beat received"
  r_n > 0 & wr_n < 2
==>
var
  b : Beat;
begin
  b := r[0];
  r[0] := r[1];
  undefine r[1];
  r_n := r_n - 1;
  if r_n = 0 then
    undefine r[0];
  endif;

  assert slot_n > 0 "beat with no read outstanding";
  assert b.index = beat_k "beat out of order";
  if b.fault then
    err_seen := true;
  endif;
  wr[wr_n].set := slot[0];
  wr[wr_n].tile := b.tile;
  wr[wr_n].last := b.index = NBEATS - 1;
  wr_n := wr_n + 1;
  if beat_k = NBEATS - 1 then
    beat_k := 0;
    for k : SlotIdx do
      if k + 1 < slot_n then
        slot[k] := slot[k + 1];
      else
        undefine slot[k];
      endif;
    end;
    slot_n := slot_n - 1;
  else
    beat_k := beat_k + 1;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Cache: bank write, the last one makes the set Valid
-- ---------------------------------------------------------------------------

rule "bank write"
  wr_n > 0
==>
var
  w : Write;
begin
  w := wr[0];
  wr[0] := wr[1];
  undefine wr[1];
  wr_n := wr_n - 1;
  if wr_n = 0 then
    undefine wr[0];
  endif;

  assert state[w.set] = Pending "write to a set that is not Pending";
  assert tag[w.set] = w.tile "write of a tile the set does not wait for";
  if w.last then
    if wait[w.set] & reader = Waiting then
      cover "fill ends a wait" true;
    endif;
    bank[w.set] := w.tile;
    state[w.set] := Valid;
    first[w.set] := true;
    wait[w.set] := false;
    demand[w.set] := false;
  else
    bank[w.set] := JUNK;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a Pending set is owned by exactly one read"
  forall i : SetId do
    (state[i] = Pending -> owners(i) = 1)
    & (state[i] != Pending -> owners(i) = 0)
  end;

invariant "a wait bit is set only on a Pending set"
  forall i : SetId do
    wait[i] -> state[i] = Pending
  end;

invariant "the error status follows the beats"
  err_seen -> err_sent;

cover "error beat written" err_seen;

liveness "every pass completes and the fill drains"
  done = NPASSES & fill_idle() & r_n = 0 & mem_n = 0;
