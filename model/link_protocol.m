-- ------------------------------------------------------------------
-- link_protocol.m    lane messages, staging, parking and link start
-- ------------------------------------------------------------------

-- ---- configuration -----------------------------------------------
const
  -- Traffic through one lane when true, link start across a reset or
  -- disable of one end when false.
  TRAFFIC      : true;

  -- traffic
  CHUNKS       : 3;
  LEN          : 3;
  INGRESS      : 2;
  PARKING      : 2;
  EGRESS       : 2;
  AHEAD_MAX    : 3;
  RELEASE_LAG  : 3;
  -- RS chunks open on the link at once, and the DMA filling in the
  -- order of first arrival, as the traffic rules require.
  OPEN_LIMIT   : 2;
  FILL_ORDER   : true;
  -- The fill alternates between the banks when true, and takes the
  -- lowest free bank when false.
  ALTERNATE    : false;

  -- link start
  PLACES       : 2;
  PIPE         : 6;
  FLIT_LINK    : 1;
  CREDIT_LINK  : 1;
  READY_LAG    : 2;
  WAIT         : 8;
  RESET_MIN    : 16;
  DISABLE_MIN  : 5;
  -- The sender drops flits that reach OUT while its egress link is
  -- down when true.
  GATE_OUT     : true;

-- ---- types -------------------------------------------------------
type
  chunk_t  : 0..CHUNKS-1;
  index_t  : 0..LEN-1;
  flit_t   : 0..CHUNKS*LEN-1;
  bank_t   : 0..1;
  park_t   : 0..PARKING-1;
  place_t  : 0..INGRESS-1;
  beat_t   : 0..2*LEN;
  status_t : enum { WAITING, SENT, PARKED, REDUCED };
  bstate_t : enum { FREE, FILLING, STAGED };
  kind_t   : enum { K_REDUCE, K_PARK, K_RELEASE };

  bank_r : record
    state : bstate_t;
    chunk : chunk_t;
    beats : beat_t;
    reads : 0..LEN;
    words : array [index_t] of boolean;
  end;

  park_r : record
    valid    : boolean;
    released : boolean;
    written  : boolean;
    flit     : flit_t;
  end;

  slot_r : record
    valid : boolean;
    flit  : flit_t;
  end;

  rd_r : record
    valid : boolean;
    kind  : kind_t;
    flit  : flit_t;
    bank  : bank_t;
    entry : park_t;
  end;

  -- link start
  stage_t  : 1..PIPE;
  lstate_t : enum { L_DOWN, L_WAIT, L_UP };
  end_r : record
    ready   : boolean;
    reset   : boolean;
    down    : 0..RESET_MIN;
  end;

-- ---- state: traffic ----------------------------------------------
var
  status    : array [flit_t] of status_t;
  ring_in   : slot_r;
  ingress   : array [place_t] of slot_r;
  up_credit : 0..INGRESS;
  credit_q  : boolean;
  parking   : array [park_t] of park_r;
  release_q : slot_r;
  rd        : rd_r;
  banks     : array [bank_t] of bank_r;
  fill_bank : bank_t;
  filled    : array [chunk_t] of boolean;
  completed : array [chunk_t] of boolean;
  order     : array [chunk_t] of 0..CHUNKS;
  rel_pipe  : array [1..RELEASE_LAG] of slot_r;
  eg_credit : 0..EGRESS;
  ahead     : 0..AHEAD_MAX;

-- ---- state: link start -------------------------------------------
var
  tx_end     : end_r;
  rx_end     : end_r;
  seen_rx    : array [1..READY_LAG] of boolean;
  seen_tx    : array [1..READY_LAG] of boolean;
  tx_credits : 0..PLACES;
  pipe       : array [stage_t] of boolean;
  flit_link  : boolean;
  rx_state   : lstate_t;
  rx_wait    : 0..WAIT;
  occupancy  : 0..PLACES;
  owed       : 0..PLACES;
  cr_out     : boolean;
  cr_link    : boolean;
  cr_in      : boolean;
  cr_move    : boolean;

-- ---- helpers: traffic --------------------------------------------
function chunk_of(f : flit_t) : chunk_t;
begin
  return f / LEN;
end;

function index_of(f : flit_t) : index_t;
begin
  return f % LEN;
end;

function staged_bank(c : chunk_t) : 0..2;
begin
  for b : bank_t do
    if banks[b].state = STAGED & banks[b].chunk = c then return b; endif;
  endfor;
  return 2;
end;

function is_open(c : chunk_t) : boolean;
var sent : 0..LEN;
begin
  sent := 0;
  for i : index_t do
    if status[c*LEN + i] != WAITING then sent := sent + 1; endif;
  endfor;
  return sent > 0 & sent < LEN;
end;

function arrived(c : chunk_t) : boolean;
begin
  for i : index_t do
    if status[c*LEN + i] != WAITING then return true; endif;
  endfor;
  return false;
end;

function open_chunks() : 0..CHUNKS;
var n : 0..CHUNKS;
begin
  n := 0;
  for c : chunk_t do
    if is_open(c) then n := n + 1; endif;
  endfor;
  return n;
end;

-- Bank that the next fill beat goes to.
function fill_target() : bank_t;
begin
  if ALTERNATE
     | (banks[fill_bank].state = FILLING & banks[fill_bank].beats < 2*LEN) then
    return fill_bank;
  endif;
  for b : bank_t do
    if banks[b].state = FREE then return b; endif;
  endfor;
  return fill_bank;
end;

-- Position of a chunk in the order of first arrival and fill, or
-- CHUNKS when it has none yet.
function position(c : chunk_t) : 0..CHUNKS;
begin
  for k : chunk_t do
    if order[k] = c then return k; endif;
  endfor;
  return CHUNKS;
end;

function order_length() : 0..CHUNKS;
var n : 0..CHUNKS;
begin
  n := 0;
  for k : chunk_t do
    if order[k] != CHUNKS then n := n + 1; endif;
  endfor;
  return n;
end;

-- Every chunk ahead of c in the order has arrived (first flit) when
-- arriving, or been filled when filling.
function next_in_order(c : chunk_t; filling : boolean) : boolean;
var k : 0..CHUNKS;
begin
  k := position(c);
  if k = CHUNKS then k := order_length(); endif;
  for j : chunk_t do
    if j < k then
      if filling & !filled[order[j]] then return false; endif;
      if !filling & !arrived(order[j]) then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure append_order(c : chunk_t);
var done : boolean;
begin
  done := false;
  if position(c) = CHUNKS then
    for k : chunk_t do
      if !done & order[k] = CHUNKS then
        order[k] := c;
        done := true;
      endif;
    endfor;
  endif;
end;

function parked_of(c : chunk_t) : 0..LEN;
var n : 0..LEN;
begin
  n := 0;
  for e : park_t do
    if parking[e].valid & chunk_of(parking[e].flit) = c then n := n + 1; endif;
  endfor;
  if release_q.valid & chunk_of(release_q.flit) = c then n := n + 1; endif;
  return n;
end;

function free_parking() : 0..PARKING;
var n : 0..PARKING;
begin
  n := 0;
  for e : park_t do
    if !parking[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function ingress_count() : 0..INGRESS;
var n : 0..INGRESS;
begin
  n := 0;
  for p : place_t do
    if ingress[p].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_slot(var s : slot_r);
begin
  s.valid := false;
  undefine s.flit;
end;

procedure clear_bank(var b : bank_r);
begin
  b.state := FREE;
  undefine b.chunk;
  b.beats := 0;
  b.reads := 0;
  for i : index_t do b.words[i] := false; endfor;
end;

-- ---- helpers: link start -----------------------------------------
function tx_link_up() : boolean;
begin
  return tx_end.ready & seen_rx[READY_LAG];
end;

function rx_link_up() : boolean;
begin
  return rx_end.ready & seen_tx[READY_LAG];
end;

function in_flight_flits() : 0..PIPE+1;
var n : 0..PIPE+1;
begin
  n := 0;
  for s : stage_t do
    if pipe[s] then n := n + 1; endif;
  endfor;
  if flit_link then n := n + 1; endif;
  return n;
end;

-- ---- start -------------------------------------------------------
startstate
begin
  -- traffic
  for f : flit_t do status[f] := WAITING; endfor;
  clear_slot(ring_in);
  for p : place_t do clear_slot(ingress[p]); endfor;
  up_credit := INGRESS;
  credit_q  := false;
  for e : park_t do
    parking[e].valid    := false;
    parking[e].released := false;
    parking[e].written  := false;
    undefine parking[e].flit;
  endfor;
  clear_slot(release_q);
  rd.valid := false;
  undefine rd.kind;
  undefine rd.flit;
  undefine rd.bank;
  undefine rd.entry;
  for b : bank_t do clear_bank(banks[b]); endfor;
  fill_bank := 0;
  for c : chunk_t do
    filled[c]    := false;
    completed[c] := false;
    order[c]     := CHUNKS;
  endfor;
  for k : 1..RELEASE_LAG do clear_slot(rel_pipe[k]); endfor;
  eg_credit := EGRESS;
  ahead     := 0;

  -- link start, both ends up and the receiver's credits granted
  tx_end.ready := true;
  tx_end.reset := false;
  tx_end.down  := 0;
  rx_end := tx_end;
  for k : 1..READY_LAG do
    seen_rx[k] := true;
    seen_tx[k] := true;
  endfor;
  tx_credits := PLACES;
  for s : stage_t do pipe[s] := false; endfor;
  flit_link := false;
  rx_state  := L_UP;
  rx_wait   := 0;
  occupancy := 0;
  owed      := 0;
  cr_out    := false;
  cr_link   := false;
  cr_in     := false;
  cr_move   := false;

  if TRAFFIC then
    undefine tx_end;
    undefine rx_end;
    undefine seen_rx;
    undefine seen_tx;
    undefine tx_credits;
    undefine pipe;
    undefine flit_link;
    undefine rx_state;
    undefine rx_wait;
    undefine occupancy;
    undefine owed;
    undefine cr_out;
    undefine cr_link;
    undefine cr_in;
    undefine cr_move;
  endif;
end;

-- ================================================================
-- Traffic: one clock cycle of the upstream lane's egress, the lane,
-- the DMA, the tracker's release path and the downstream credits.
-- ================================================================

-- send: 0 nothing, 1 + chunk otherwise, whose next flit in index
-- order is sent; fill: 0 no beat, 1 + chunk for the chunk of the beat
ruleset send : 0..CHUNKS do
ruleset fill : 0..CHUNKS do
ruleset trk_ready : boolean do
ruleset eg_return : boolean do
rule "traffic cycle"
  TRAFFIC
  & (send = 0 | (up_credit > 0 & status[(send-1)*LEN + LEN-1] = WAITING
                 & (is_open(send-1) | open_chunks() < OPEN_LIMIT)
                 & (!FILL_ORDER | arrived(send-1)
                    | next_in_order(send-1, false))))
  & (fill = 0 | (banks[fill_target()].state != STAGED
                 & ((banks[fill_target()].state = FILLING
                     & banks[fill_target()].beats < 2*LEN
                     & banks[fill_target()].chunk = fill-1)
                    | (banks[fill_target()].state = FREE & !filled[fill-1]
                       & (!FILL_ORDER | next_in_order(fill-1, true))))))
  & (!eg_return | eg_credit + (rd.valid ? 1 : 0) < EGRESS)
  -- a first arrival and a fill start of two chunks outside the order
  -- in one cycle would leave the order undecided
  & !(FILL_ORDER & send != 0 & fill != 0 & send != fill
      & position(send-1) = CHUNKS & position(fill-1) = CHUNKS
      & banks[fill_target()].state = FREE)
==>
var
  head       : slot_r;
  head_stage : 0..2;
  head_can   : boolean;
  rel_can    : boolean;
  take       : 0..2;
  entry      : park_t;
  found      : boolean;
  c          : chunk_t;
  b          : 0..2;
  park_write : boolean;
  complete   : slot_r;
  freed      : array [bank_t] of boolean;
  next_rd    : rd_r;
  target     : bank_t;
begin
  target := fill_target();

  -- ---- release marking, RELEASE_LAG cycles after completion ------
  if rel_pipe[RELEASE_LAG].valid then
    c := rel_pipe[RELEASE_LAG].flit;
    for e : park_t do
      if parking[e].valid & chunk_of(parking[e].flit) = c then
        assert parking[e].written "release reaches a parked flit before its write";
        parking[e].released := true;
      endif;
    endfor;
  endif;

  -- ---- DEC: entry of the head or the release register ------------
  head := ingress[0];
  head_can := false;
  if head.valid then
    head_stage := staged_bank(chunk_of(head.flit));
    head_can := eg_credit > 0
                & (head_stage != 2 | free_parking() > 0)
                & (head_stage = 2 | trk_ready);
  endif;
  rel_can := release_q.valid & eg_credit > 0 & trk_ready;

  take := 0;
  if rel_can then
    b := staged_bank(chunk_of(release_q.flit));
    assert b != 2 "released flit of a chunk that is not staged";
    if !head_can then
      take := 2;
    elsif ahead < AHEAD_MAX
          & banks[b].reads + (rd.valid & rd.kind != K_PARK & rd.bank = b ? 1 : 0)
            + parked_of(chunk_of(release_q.flit)) = LEN then
      take := 2;
      ahead := ahead + 1;
    endif;
  endif;
  if take = 0 & head_can then take := 1; endif;

  next_rd.valid := false;
  undefine next_rd.kind;
  undefine next_rd.flit;
  undefine next_rd.bank;
  undefine next_rd.entry;
  clear_slot(complete);

  if take = 1 then
    eg_credit := eg_credit - 1;
    next_rd.valid := true;
    next_rd.flit  := head.flit;
    if head_stage != 2 then
      assert status[head.flit] = SENT "flit reduced twice or parked and reduced";
      next_rd.kind := K_REDUCE;
      next_rd.bank := head_stage;
    else
      assert !completed[chunk_of(head.flit)] "flit parks after its chunk's completion";
      found := false;
      for e : park_t do
        if !found & !parking[e].valid then
          found := true;
          entry := e;
        endif;
      endfor;
      parking[entry].valid    := true;
      parking[entry].released := false;
      parking[entry].written  := false;
      parking[entry].flit     := head.flit;
      next_rd.kind  := K_PARK;
      next_rd.entry := entry;
      status[head.flit] := PARKED;
    endif;
    for p : place_t do
      if p < INGRESS-1 then ingress[p] := ingress[p+1]; endif;
    endfor;
    clear_slot(ingress[INGRESS-1]);
  elsif take = 2 then
    eg_credit := eg_credit - 1;
    next_rd.valid := true;
    next_rd.kind  := K_RELEASE;
    next_rd.flit  := release_q.flit;
    next_rd.bank  := staged_bank(chunk_of(release_q.flit));
    clear_slot(release_q);
  endif;

  -- ---- RD: staging read or parking write -------------------------
  for k : bank_t do freed[k] := false; endfor;
  park_write := false;
  if rd.valid then
    if rd.kind = K_PARK then
      park_write := true;
      parking[rd.entry].written := true;
      eg_credit := eg_credit + 1;
    else
      assert banks[rd.bank].state = STAGED
             & banks[rd.bank].chunk = chunk_of(rd.flit)
             & banks[rd.bank].words[index_of(rd.flit)]
             "flit reduced with another chunk's contribution";
      assert (rd.kind = K_REDUCE & status[rd.flit] = SENT)
             | (rd.kind = K_RELEASE & status[rd.flit] = PARKED)
             "flit reduced twice";
      status[rd.flit] := REDUCED;
      banks[rd.bank].reads := banks[rd.bank].reads + 1;
      if banks[rd.bank].reads = LEN then freed[rd.bank] := true; endif;
    endif;
  endif;

  -- ---- parking read into the release register --------------------
  if !park_write & !release_q.valid then
    found := false;
    for e : park_t do
      if !found & parking[e].valid & parking[e].released then
        found := true;
        assert parking[e].written "release read of an unwritten entry";
        release_q.valid := true;
        release_q.flit  := parking[e].flit;
        parking[e].valid    := false;
        parking[e].released := false;
        parking[e].written  := false;
        undefine parking[e].flit;
      endif;
    endfor;
  endif;

  -- ---- staging fill and completion -------------------------------
  for k : bank_t do
    if banks[k].state = FILLING & banks[k].beats = 2*LEN then
      banks[k].state := STAGED;
      assert !completed[banks[k].chunk] "second completion of a chunk";
      completed[banks[k].chunk] := true;
      complete.valid := true;
      complete.flit  := banks[k].chunk;
    endif;
  endfor;
  if fill != 0 then
    c := fill-1;
    if banks[target].state = FREE then
      assert staged_bank(c) = 2 "chunk filled into both banks";
      banks[target].state := FILLING;
      banks[target].chunk := c;
      filled[c] := true;
      append_order(c);
    endif;
    banks[target].beats := banks[target].beats + 1;
    if banks[target].beats % 2 = 0 then
      banks[target].words[banks[target].beats / 2 - 1] := true;
    endif;
    fill_bank := target;
    if ALTERNATE & banks[target].beats = 2*LEN then
      fill_bank := 1 - target;
    endif;
  endif;
  for k : bank_t do
    if freed[k] then clear_bank(banks[k]); endif;
  endfor;

  -- ---- tracker release path --------------------------------------
  for k := RELEASE_LAG to 2 by -1 do
    rel_pipe[k] := rel_pipe[k-1];
  endfor;
  rel_pipe[1] := complete;

  -- ---- ingress: IN register into the buffer ----------------------
  if ring_in.valid then
    assert ingress_count() < INGRESS "flit arrives at a full ingress buffer";
    ingress[ingress_count()] := ring_in;
  endif;
  if ingress_count() = 0 then ahead := 0; endif;
  clear_slot(ring_in);

  -- ---- credits and upstream send ---------------------------------
  if credit_q then
    assert up_credit < INGRESS "credit beyond the ingress places";
    up_credit := up_credit + 1;
  endif;
  credit_q := take = 1;
  if send != 0 then
    found := false;
    for i : index_t do
      if !found & status[(send-1)*LEN + i] = WAITING then
        found := true;
        ring_in.flit := (send-1)*LEN + i;
      endif;
    endfor;
    up_credit := up_credit - 1;
    ring_in.valid := true;
    status[ring_in.flit] := SENT;
    append_order(send-1);
  endif;

  -- ---- downstream credits ----------------------------------------
  if eg_return then eg_credit := eg_credit + 1; endif;

  rd := next_rd;
end;
end;
end;
end;
end;

-- ================================================================
-- Link start: the sender's egress, the receiver's ingress and the
-- ready signals, with a reset or disable of either end.
-- ================================================================

-- event: 0 none, 1 disable, 2 reset, 3 ready again
ruleset send_flit : boolean do
ruleset drain : boolean do
ruleset tx_event : 0..3 do
ruleset rx_event : 0..3 do
rule "link cycle"
  !TRAFFIC
  & (!send_flit | (tx_link_up() & tx_credits > 0))
  & (!drain | (rx_state = L_UP & rx_link_up() & occupancy > 0))
  & (tx_event = 0 | (tx_event < 3 & tx_end.ready)
     | (tx_event = 3 & !tx_end.ready
        & tx_end.down >= (tx_end.reset ? RESET_MIN : DISABLE_MIN)))
  & (rx_event = 0 | (rx_event < 3 & rx_end.ready)
     | (rx_event = 3 & !rx_end.ready
        & rx_end.down >= (rx_end.reset ? RESET_MIN : DISABLE_MIN)))
==>
var
  arriving  : boolean;
  credit_at : boolean;
  tx_up     : boolean;
  rx_up     : boolean;
begin
  tx_up := tx_link_up();
  rx_up := rx_state = L_UP & rx_link_up();

  -- ---- receiver: arrival, DEC and grants -------------------------
  arriving := FLIT_LINK = 1 ? flit_link : pipe[PIPE] & (!GATE_OUT | tx_up);
  if rx_up then
    if arriving then
      assert occupancy < PLACES "flit arrives at a full ingress buffer";
      occupancy := occupancy + 1;
    endif;
    if drain then
      occupancy := occupancy - 1;
      owed := owed + 1;
    endif;
  endif;

  -- ---- credit path toward the sender -----------------------------
  credit_at := cr_move;
  cr_move := cr_in;
  cr_in   := CREDIT_LINK = 1 ? cr_link : cr_out;
  cr_link := cr_out;
  cr_out  := false;
  if rx_up & owed > 0 then
    cr_out := true;
    owed := owed - 1;
  endif;

  -- ---- sender: credits, DEC and pipeline -------------------------
  if tx_up then
    if credit_at then
      assert tx_credits < PLACES "credit beyond the receiver's places";
      tx_credits := tx_credits + 1;
    endif;
  else
    tx_credits := 0;
  endif;
  flit_link := pipe[PIPE] & (!GATE_OUT | tx_up);
  for s := PIPE to 2 by -1 do
    pipe[s] := pipe[s-1];
  endfor;
  pipe[1] := send_flit;
  if send_flit then tx_credits := tx_credits - 1; endif;

  -- ---- receiver link state ---------------------------------------
  if !rx_link_up() then
    rx_state := L_DOWN;
    rx_wait  := 0;
  elsif rx_state = L_DOWN then
    rx_state := L_WAIT;
    rx_wait  := 1;
  elsif rx_state = L_WAIT then
    if rx_wait = WAIT then
      rx_state := L_UP;
      rx_wait  := 0;
    else
      rx_wait := rx_wait + 1;
    endif;
  endif;
  if rx_state != L_UP then
    owed := PLACES - occupancy;
  endif;

  -- ---- ready registers -------------------------------------------
  for k : 1..READY_LAG do
    if k < READY_LAG then
      seen_rx[READY_LAG-k+1] := seen_rx[READY_LAG-k];
      seen_tx[READY_LAG-k+1] := seen_tx[READY_LAG-k];
    endif;
  endfor;
  seen_rx[1] := rx_end.ready;
  seen_tx[1] := tx_end.ready;

  -- ---- reset and enable of either end ----------------------------
  if !tx_end.ready & tx_end.down < RESET_MIN then
    tx_end.down := tx_end.down + 1;
  endif;
  if !rx_end.ready & rx_end.down < RESET_MIN then
    rx_end.down := rx_end.down + 1;
  endif;
  if tx_event = 1 | tx_event = 2 then
    tx_end.ready := false;
    tx_end.reset := tx_event = 2;
    tx_end.down  := 0;
  elsif tx_event = 3 then
    tx_end.ready := true;
    tx_end.reset := false;
    tx_end.down  := 0;
  endif;
  if rx_event = 1 | rx_event = 2 then
    rx_end.ready := false;
    rx_end.reset := rx_event = 2;
    rx_end.down  := 0;
  elsif rx_event = 3 then
    rx_end.ready := true;
    rx_end.reset := false;
    rx_end.down  := 0;
  endif;
  if tx_end.reset then
    for s : stage_t do pipe[s] := false; endfor;
    cr_in   := false;
    cr_move := false;
    tx_credits := 0;
  endif;
  if rx_end.reset then
    occupancy := 0;
    owed      := PLACES;
    cr_out    := false;
  endif;
end;
end;
end;
end;
end;

-- ---- properties: traffic -----------------------------------------
invariant "one bank per chunk"
  TRAFFIC ->
  !(banks[0].state != FREE & banks[1].state != FREE
    & banks[0].chunk = banks[1].chunk);

invariant "egress credits conserved"
  TRAFFIC ->
  eg_credit + (rd.valid & rd.kind = K_PARK ? 1 : 0) <= EGRESS;

-- A head that needs a parking entry while every entry holds a flit
-- whose chunk can't be staged, and both banks hold chunks with flits
-- still behind the head, can never move again.
invariant "parking can drain"
  TRAFFIC ->
  !(ingress[0].valid
    & staged_bank(chunk_of(ingress[0].flit)) = 2
    & free_parking() = 0 & !release_q.valid
    & (forall k : 1..RELEASE_LAG do !rel_pipe[k].valid end)
    & (forall e : park_t do
         !parking[e].released
         & staged_bank(chunk_of(parking[e].flit)) = 2 end)
    & (forall k : bank_t do
         banks[k].state = STAGED
         & banks[k].reads + parked_of(banks[k].chunk)
           + (rd.valid & rd.kind != K_PARK & rd.bank = k ? 1 : 0) < LEN end));

liveness "every flit reduced"
  TRAFFIC -> forall f : flit_t do status[f] = REDUCED end;

-- ---- properties: link start --------------------------------------
-- With both ends up, nothing in flight and nothing owed, the sender's
-- credits and the occupied places add up to the buffer.
invariant "credits conserved"
  !TRAFFIC ->
  ((tx_end.ready & rx_end.ready & rx_state = L_UP
    & (forall k : 1..READY_LAG do seen_rx[k] & seen_tx[k] end)
    & in_flight_flits() = 0 & owed = 0
    & !cr_out & !cr_link & !cr_in & !cr_move)
   -> tx_credits + occupancy = PLACES);
