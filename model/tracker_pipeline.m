-- ------------------------------------------------------------------
-- tracker_pipeline.m    tracker entries, loads, write-back and ready
-- ------------------------------------------------------------------

-- ---- configuration -----------------------------------------------
const
  LANES        : 2;
  ENTRIES      : 4;
  CHUNKS       : 4;
  LEN          : 2;
  READY_FREE   : 4;
  WB_FREE      : 4;
  -- Free entries for trk_ready are counted after the updates of the
  -- cycle when true, and from the entry registers when false.
  COUNT_AFTER  : false;
  -- One arrival-state word and valid bit per chunk when true, one per
  -- chunk and phase when false.
  SHARED_WORD  : false;
  -- Liveness is proved from every state when true, which takes far
  -- longer than the safety properties.
  CHECK_LIVE   : false;

-- ---- types -------------------------------------------------------
type
  lane_t   : 0..LANES-1;
  slot_t   : 0..ENTRIES-1;
  chunk_t  : 0..CHUNKS-1;
  phase_t  : 0..1;
  count_t  : 0..2*LEN+1;
  free_t   : 0..ENTRIES;
  load_t   : enum { LOAD_NONE, LOAD_NEED, LOAD_BUSY };

  entry_t : record
    valid  : boolean;
    chunk  : chunk_t;
    phase  : phase_t;
    count  : count_t;
    desc   : load_t;
    arr    : load_t;
    data   : count_t;
  end;

  request_t : record
    valid : boolean;
    chunk : chunk_t;
    phase : phase_t;
  end;

  word_t : record
    valid : boolean;
    count : count_t;
  end;

  -- request choice of a lane: 0 is none, 1 + 2*chunk + phase otherwise
  choice_t : 0..2*CHUNKS;

-- ---- state -------------------------------------------------------
var
  entries    : array [lane_t] of array [slot_t] of entry_t;
  request    : array [lane_t] of request_t;
  ready_trk  : array [lane_t] of boolean;
  ready_lane : array [lane_t] of boolean;
  words      : array [chunk_t] of array [phase_t] of word_t;
  done       : array [chunk_t] of array [phase_t] of boolean;
  remaining  : array [chunk_t] of array [phase_t] of 0..LEN;

-- ---- chunk ownership and phases ----------------------------------
-- Lane 0 owns every chunk but the last, so its chunk phases outnumber
-- its entries. Lane 1 owns the last chunk and contends for the SRAMs.
-- Chunk CHUNKS-2 expects the RS phase only.
function owner(c : chunk_t) : lane_t;
begin
  if c = CHUNKS-1 then return 1; else return 0; endif;
end;

function expects(c : chunk_t; p : phase_t) : boolean;
begin
  return p = 0 | c != CHUNKS-2;
end;

function chunk_done(c : chunk_t) : boolean;
begin
  return (done[c][0] | !expects(c, 0)) & (done[c][1] | !expects(c, 1));
end;

function free_entries(var table : array [slot_t] of entry_t) : free_t;
var n : free_t;
begin
  n := 0;
  for s : slot_t do
    if !table[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.chunk;
  undefine e.phase;
  undefine e.count;
  undefine e.desc;
  undefine e.arr;
  undefine e.data;
end;

function word_of(c : chunk_t; p : phase_t) : phase_t;
begin
  if SHARED_WORD then return 0; else return p; endif;
end;

-- ---- start -------------------------------------------------------
startstate
begin
  for l : lane_t do
    for s : slot_t do
      clear_entry(entries[l][s]);
    endfor;
    request[l].valid := false;
    undefine request[l].chunk;
    undefine request[l].phase;
    ready_trk[l]  := true;
    ready_lane[l] := true;
  endfor;
  for c : chunk_t do
    for p : phase_t do
      words[c][p].valid := false;
      undefine words[c][p].count;
      done[c][p]      := false;
      if expects(c, p) then remaining[c][p] := LEN; else remaining[c][p] := 0; endif;
    endfor;
  endfor;
end;

-- ---- one clock cycle ---------------------------------------------
ruleset pick0 : choice_t do
ruleset pick1 : choice_t do
rule "cycle"
  (pick0 = 0 | (owner((pick0-1) / 2) = 0 & ready_lane[0]
                & remaining[(pick0-1) / 2][(pick0-1) % 2] > 0))
  &
  (pick1 = 0 | (owner((pick1-1) / 2) = 1 & ready_lane[1]
                & remaining[(pick1-1) / 2][(pick1-1) % 2] > 0))
==>
var
  next       : array [lane_t] of array [slot_t] of entry_t;
  updated    : array [lane_t] of array [slot_t] of boolean;
  free_now   : array [lane_t] of free_t;
  hit        : boolean;
  slot       : slot_t;
  found      : boolean;
  served     : boolean;
  c          : chunk_t;
  p          : phase_t;
  w          : phase_t;
  pick       : choice_t;
  all_done   : boolean;
begin
  next := entries;
  for l : lane_t do
    free_now[l] := free_entries(entries[l]);
    for s : slot_t do updated[l][s] := false; endfor;
  endfor;

  -- ---- load returns ----------------------------------------------
  for l : lane_t do
    for s : slot_t do
      if entries[l][s].valid then
        if entries[l][s].desc = LOAD_BUSY then
          next[l][s].desc := LOAD_NONE;
          updated[l][s] := true;
        endif;
        if entries[l][s].arr = LOAD_BUSY then
          next[l][s].count := next[l][s].count + entries[l][s].data;
          next[l][s].arr := LOAD_NONE;
          undefine next[l][s].data;
          updated[l][s] := true;
        endif;
      endif;
    endfor;
  endfor;

  -- ---- lookup, update and allocation -----------------------------
  for l : lane_t do
    if request[l].valid then
      c := request[l].chunk;
      p := request[l].phase;
      hit := false;
      for s : slot_t do
        if entries[l][s].valid & entries[l][s].chunk = c
           & entries[l][s].phase = p then
          hit := true;
          next[l][s].count := next[l][s].count + 1;
          updated[l][s] := true;
        endif;
      endfor;
      if !hit then
        assert !chunk_done(c) "request for a chunk without descriptor";
        found := false;
        for s : slot_t do
          if !found & !entries[l][s].valid then
            found := true;
            slot  := s;
          endif;
        endfor;
        assert found "admitted request finds no entry";
        w := word_of(c, p);
        next[l][slot].valid := true;
        next[l][slot].chunk := c;
        next[l][slot].phase := p;
        next[l][slot].count := 1;
        next[l][slot].desc  := LOAD_NEED;
        if words[c][w].valid then
          next[l][slot].arr := LOAD_NEED;
        else
          next[l][slot].arr := LOAD_NONE;
        endif;
        updated[l][slot] := true;
      endif;
    endif;
  endfor;

  -- ---- descriptor SRAM, lowest lane and entry first --------------
  served := false;
  for l : lane_t do
    for s : slot_t do
      if !served & next[l][s].valid & next[l][s].desc = LOAD_NEED then
        served := true;
        next[l][s].desc := LOAD_BUSY;
      endif;
    endfor;
  endfor;

  -- ---- arrival-state SRAM, reads before write-backs --------------
  served := false;
  for l : lane_t do
    for s : slot_t do
      if !served & next[l][s].valid & next[l][s].arr = LOAD_NEED then
        served := true;
        c := next[l][s].chunk;
        w := word_of(c, next[l][s].phase);
        next[l][s].arr  := LOAD_BUSY;
        next[l][s].data := words[c][w].count;
        words[c][w].valid := false;
        undefine words[c][w].count;
      endif;
    endfor;
  endfor;
  for l : lane_t do
    if !served & free_now[l] < WB_FREE then
      for s : slot_t do
        if !served & entries[l][s].valid & !updated[l][s]
           & entries[l][s].desc = LOAD_NONE
           & entries[l][s].arr = LOAD_NONE then
          served := true;
          c := entries[l][s].chunk;
          w := word_of(c, entries[l][s].phase);
          words[c][w].valid := true;
          words[c][w].count := entries[l][s].count;
          clear_entry(next[l][s]);
        endif;
      endfor;
    endif;
  endfor;

  -- ---- completion ------------------------------------------------
  for l : lane_t do
    for s : slot_t do
      if next[l][s].valid then
        assert next[l][s].count <= LEN "entry counts past the chunk's length";
        if next[l][s].count = LEN & next[l][s].desc = LOAD_NONE
           & next[l][s].arr = LOAD_NONE then
          c := next[l][s].chunk;
          p := next[l][s].phase;
          assert remaining[c][p] = 0 "entry completes before its last request";
          done[c][p] := true;
          clear_entry(next[l][s]);
        endif;
      endif;
    endfor;
  endfor;

  -- ---- ready and request registers -------------------------------
  entries := next;
  for l : lane_t do
    ready_lane[l] := ready_trk[l];
    if COUNT_AFTER then
      ready_trk[l] := free_entries(entries[l]) >= READY_FREE;
    else
      ready_trk[l] := free_now[l] >= READY_FREE;
    endif;
    if l = 0 then pick := pick0; else pick := pick1; endif;
    if pick = 0 then
      request[l].valid := false;
      undefine request[l].chunk;
      undefine request[l].phase;
    else
      request[l].valid := true;
      request[l].chunk := (pick-1) / 2;
      request[l].phase := (pick-1) % 2;
      remaining[(pick-1) / 2][(pick-1) % 2] := remaining[(pick-1) / 2][(pick-1) % 2] - 1;
    endif;
  endfor;
end;
end;
end;

-- ---- properties --------------------------------------------------
invariant "one entry per chunk and phase"
  forall l : lane_t do forall s : slot_t do forall t : slot_t do
    (s != t & entries[l][s].valid & entries[l][t].valid)
    -> !(entries[l][s].chunk = entries[l][t].chunk
         & entries[l][s].phase = entries[l][t].phase)
  end end end;

invariant "done phase has no entry or written-back count"
  forall c : chunk_t do forall p : phase_t do
    done[c][p] ->
      (forall l : lane_t do forall s : slot_t do
         !(entries[l][s].valid & entries[l][s].chunk = c
           & entries[l][s].phase = p)
       end end)
  end end;

-- A lane whose ready is low with nothing in flight or loading is
-- revived only by a write-back, so it must be below the write-back
-- threshold.
invariant "lane without ready writes back"
  forall l : lane_t do
    (!ready_trk[l] & !ready_lane[l] & !request[l].valid
     & (forall m : lane_t do forall s : slot_t do
          !entries[m][s].valid
          | (entries[m][s].desc = LOAD_NONE & entries[m][s].arr = LOAD_NONE)
        end end)
     & free_entries(entries[l]) < READY_FREE)
    -> free_entries(entries[l]) < WB_FREE
  end;

liveness "every chunk done"
  !CHECK_LIVE | forall c : chunk_t do chunk_done(c) end;
