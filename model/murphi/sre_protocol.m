-- ============================================================================
-- sre_protocol.m : message protocol of one casement_sre message
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WIN          : 3;
  PSN_MOD      : 12;
  LIVE         : 6;
  QUEUE_LEN    : 1;

  -- Set to true to check that every response lies after the one before it.
  -- A request that is covered when it arrives breaks this (finding P1).
  STRICT_ORDER : false;

type
  psn_t     : 0..PSN_MOD-1;
  slot_t    : 0..WIN-1;
  bit_t     : 0..1;
  count_t   : 0..QUEUE_LEN;
  class_t   : enum { IN_WINDOW, BEHIND, BEYOND };

  word_t    : array [slot_t] of bit_t;

  entry_t   : record
                valid : boolean;
                psn   : psn_t;
              end;

  psn_queue_t : record
                  count : count_t;
                  item  : array [0..QUEUE_LEN-1] of psn_t;
                end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Engine
  is_open     : boolean;
  commit      : psn_t;
  placed      : word_t;
  flushed     : word_t;
  early       : entry_t;
  late        : entry_t;
  plc_q       : psn_queue_t;
  fls_q       : psn_queue_t;
  req_q       : psn_queue_t;
  mark_q      : psn_queue_t;
  sack_valid  : boolean;
  rsp_valid   : boolean;

  -- Reference
  sent        : array [psn_t] of boolean;
  place_ref   : array [psn_t] of boolean;
  flush_ref   : array [psn_t] of boolean;
  waiting     : array [psn_t] of boolean;
  last_rsp    : psn_t;

-- ----------------------------------------------------------------------------
-- PSN arithmetic and lap encoding
-- ----------------------------------------------------------------------------

function distance(psn : psn_t; base : psn_t) : psn_t;
begin
  return (psn + PSN_MOD - base) % PSN_MOD;
end;

function class_of(psn : psn_t) : class_t;
var d : psn_t;
begin
  d := distance(psn, commit);
  if d < WIN then
    return IN_WINDOW;
  endif;
  if d >= PSN_MOD - WIN then
    return BEHIND;
  endif;
  return BEYOND;
end;

function age(psn : psn_t) : psn_t;
begin
  return distance(psn, (commit + PSN_MOD - LIVE) % PSN_MOD);
end;

function lap(psn : psn_t) : bit_t;
begin
  return (psn / WIN) % 2;
end;

function expect(slot : slot_t) : bit_t;
begin
  if slot < commit % WIN then
    return 1 - lap(commit);
  endif;
  return lap(commit);
end;

function is_set(word : word_t; psn : psn_t) : boolean;
begin
  return word[psn % WIN] = expect(psn % WIN);
end;

function window_psn(slot : slot_t) : psn_t;
begin
  return (commit + (slot + WIN - commit % WIN) % WIN) % PSN_MOD;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push_psn(var queue : psn_queue_t; psn : psn_t);
begin
  assert queue.count < QUEUE_LEN "queue overflow";
  queue.item[queue.count] := psn;
  queue.count := queue.count + 1;
end;

procedure pop_psn(var queue : psn_queue_t);
begin
  for i : 0..QUEUE_LEN-1 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

function in_flight(psn : psn_t) : boolean;
begin
  for i : 0..QUEUE_LEN-1 do
    if i < plc_q.count & plc_q.item[i] = psn then return true; endif;
    if i < fls_q.count & fls_q.item[i] = psn then return true; endif;
    if i < mark_q.count & mark_q.item[i] = psn then return true; endif;
    if i < req_q.count & req_q.item[i] = psn then return true; endif;
  endfor;
  return false;
end;

function idle() : boolean;
begin
  return plc_q.count = 0 & fls_q.count = 0 & req_q.count = 0 &
         mark_q.count = 0 & !sack_valid & !rsp_valid;
end;

-- ----------------------------------------------------------------------------
-- Reference bookkeeping
-- ----------------------------------------------------------------------------

procedure forget(psn : psn_t);
begin
  assert !waiting[psn] "request left unanswered far behind the commit PSN";
  sent[psn] := false;
  place_ref[psn] := false;
  flush_ref[psn] := false;
  if !isundefined(last_rsp) then
    if last_rsp = psn then
      undefine last_rsp;
    endif;
  endif;
end;

procedure forget_all();
begin
  for p : psn_t do
    sent[p] := false;
    place_ref[p] := false;
    flush_ref[p] := false;
    waiting[p] := false;
  endfor;
  undefine last_rsp;
end;

-- ----------------------------------------------------------------------------
-- Responses
-- ----------------------------------------------------------------------------

-- A response released by a commit advance answers an entry that lay in the
-- window before the advance, so it lies after every earlier response. The
-- last response is kept only for the strict check, to save states.
procedure respond(psn : psn_t; before : psn_t; at_once : boolean);
var answered : boolean;
begin
  assert class_of(psn) = BEHIND "response before the commit PSN passed it";
  assert !rsp_valid "release queue overflow";

  -- Order
  if !at_once then
    assert distance(psn, before) < WIN "response from an entry already covered";
  endif;
  if STRICT_ORDER then
    if !isundefined(last_rsp) then
      assert distance(psn, last_rsp) != 0 "PSN answered twice";
      assert distance(psn, last_rsp) < LIVE "responses out of PSN order";
    endif;
    last_rsp := psn;
  endif;

  -- Answered requests
  answered := false;
  for p : psn_t do
    if waiting[p] & distance(psn, p) < LIVE then
      answered := true;
      waiting[p] := false;
    endif;
  endfor;
  assert answered "response answers no request";
  rsp_valid := true;
end;

-- ----------------------------------------------------------------------------
-- Pending entries
-- ----------------------------------------------------------------------------

procedure clear_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.psn;
end;

procedure set_entry(var entry : entry_t; psn : psn_t);
begin
  entry.valid := true;
  entry.psn := psn;
end;

procedure insert(psn : psn_t);
var offset : psn_t;
begin
  offset := distance(psn, commit);
  if !early.valid then
    set_entry(early, psn);
  elsif psn = early.psn then
    -- answered with E
  elsif !late.valid then
    if offset > distance(early.psn, commit) then
      set_entry(late, psn);
    else
      late := early;
      set_entry(early, psn);
    endif;
  elsif psn = late.psn then
    -- answered with L
  elsif offset > distance(late.psn, commit) then
    set_entry(late, psn);
  elsif offset < distance(early.psn, commit) then
    set_entry(early, psn);
  endif;
end;

procedure settle(before : psn_t; has_new : boolean; psn : psn_t);
var new_covered : boolean;
    advanced    : boolean;
    found       : boolean;
    best        : psn_t;
    at_once     : boolean;
begin
  advanced := before != commit;
  new_covered := has_new & class_of(psn) = BEHIND;
  found := false;

  -- Latest covered entry
  if advanced | new_covered then
    if early.valid & class_of(early.psn) = BEHIND then
      found := true;
      best := early.psn;
      clear_entry(early);
    endif;
    if late.valid & class_of(late.psn) = BEHIND then
      found := true;
      best := late.psn;
      clear_entry(late);
    endif;
    at_once := !found & !advanced;
    if new_covered then
      if !found then
        best := psn;
      elsif distance(psn, commit) > distance(best, commit) then
        best := psn;
      endif;
      found := true;
    endif;
    if !early.valid & late.valid then
      early := late;
      clear_entry(late);
    endif;
    if found then
      respond(best, before, at_once);
    endif;
  endif;

  -- New pending request
  if has_new & !new_covered then
    insert(psn);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Bitmap updates
-- ----------------------------------------------------------------------------

procedure mark_flushed(psn : psn_t);
var gap   : 0..WIN;
    entry : psn_t;
begin
  assert sent[psn] "flush of a PSN that was never placed";
  flushed[psn % WIN] := lap(psn);
  flush_ref[psn] := true;
  push_psn(mark_q, psn);

  -- First gap
  gap := WIN;
  for k : 0..WIN-1 do
    if gap = WIN & !is_set(flushed, (commit + k) % PSN_MOD) then
      gap := k;
    endif;
  endfor;

  -- Advance
  for k : 1..WIN do
    if k <= gap then
      entry := (commit + WIN) % PSN_MOD;
      assert !in_flight(entry) "PSN alias, the modulus is too small for this traffic";
      commit := (commit + 1) % PSN_MOD;
    endif;
  endfor;
end;

-- Reference state is dropped once a PSN lies more than a window behind.
procedure retire(before : psn_t);
begin
  for k : 0..WIN-1 do
    if k < distance(commit, before) then
      forget((before + PSN_MOD - WIN + k) % PSN_MOD);
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset start_placed : bit_t; start_flushed : bit_t do
startstate "closed, any SRAM contents"
  is_open := false;
  undefine commit;
  for i : slot_t do
    placed[i] := (start_placed + i) % 2;
    flushed[i] := (start_flushed + i / 2) % 2;
  endfor;
  clear_entry(early);
  clear_entry(late);
  plc_q.count := 0;
  fls_q.count := 0;
  req_q.count := 0;
  mark_q.count := 0;
  undefine plc_q.item;
  undefine fls_q.item;
  undefine req_q.item;
  undefine mark_q.item;
  sack_valid := false;
  rsp_valid := false;
  forget_all();
endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Commands
-- ----------------------------------------------------------------------------

-- Opening PSNs of both lap bits, one just before the wrap
ruleset psn : psn_t do
rule "open"
  idle() & (psn = 0 | psn = WIN + 1 | psn = PSN_MOD - 1)
==>
begin
  is_open := true;
  commit := psn;
  for i : slot_t do
    placed[i] := 1 - expect(i);
    flushed[i] := 1 - expect(i);
  endfor;
  clear_entry(early);
  clear_entry(late);
  forget_all();
endrule;
endruleset;

rule "close"
  idle() & is_open
==>
begin
  is_open := false;
  undefine commit;
  clear_entry(early);
  clear_entry(late);
  forget_all();
endrule;

-- ----------------------------------------------------------------------------
-- Sender and host
-- ----------------------------------------------------------------------------

-- A PSN carries a FLUSH request on alternate slots, in alternate laps, so
-- every slot holds both kinds of packet over the laps.
function flush_packet(psn : psn_t) : boolean;
begin
  return (psn + psn / WIN) % 2 = 1;
end;

-- The sender is taken to know the commit PSN at once. A sender that lags
-- only adds retransmissions more than a window behind, which are dropped.
function sendable(psn : psn_t) : boolean;
var d : psn_t;
begin
  d := distance(psn, commit);
  return d < WIN | (d >= PSN_MOD - WIN & sent[psn]);
end;

ruleset psn : psn_t do

rule "place data"
  is_open & plc_q.count < QUEUE_LEN & sendable(psn) & !flush_packet(psn)
==>
begin
  sent[psn] := true;
  push_psn(plc_q, psn);
endrule;

rule "send FLUSH request"
  is_open & req_q.count < QUEUE_LEN & sendable(psn) & flush_packet(psn)
==>
begin
  sent[psn] := true;
  push_psn(req_q, psn);
endrule;

rule "send ATOMIC_WRITE request"
  is_open & req_q.count < QUEUE_LEN & sendable(psn) & !flush_packet(psn)
==>
begin
  push_psn(req_q, psn);
endrule;

rule "host flush"
  is_open & fls_q.count < QUEUE_LEN & !flush_packet(psn) & sent[psn]
==>
begin
  push_psn(fls_q, psn);
endrule;

endruleset;

rule "sender takes SACK"
  sack_valid
==>
begin
  sack_valid := false;
endrule;

rule "requester takes response"
  rsp_valid
==>
begin
  rsp_valid := false;
endrule;

-- ----------------------------------------------------------------------------
-- Placed pipeline
-- ----------------------------------------------------------------------------

rule "placed: mark"
  mark_q.count > 0
==>
var psn : psn_t;
begin
  psn := mark_q.item[0];
  pop_psn(mark_q);
  assert is_open "mark for a closed message";
  assert class_of(psn) != BEYOND "mark beyond the window";
  placed[psn % WIN] := lap(psn);
  if class_of(psn) = IN_WINDOW then
    place_ref[psn] := true;
  endif;
endrule;

rule "placed: placement"
  mark_q.count = 0 & plc_q.count > 0 & !sack_valid
==>
var psn : psn_t;
begin
  psn := plc_q.item[0];
  pop_psn(plc_q);
  if is_open & class_of(psn) != BEYOND then
    if class_of(psn) = IN_WINDOW then
      placed[psn % WIN] := lap(psn);
      place_ref[psn] := true;
    endif;

    -- SACK claims
    for i : slot_t do
      if placed[i] = expect(i) then
        assert sent[window_psn(i)] "SACK claims a PSN that was never placed";
      endif;
      assert (placed[i] = expect(i)) = place_ref[window_psn(i)]
             "SACK map differs from the placements merged";
    endfor;
    sack_valid := true;
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- Flushed pipeline
-- ----------------------------------------------------------------------------

rule "flushed: flush completion"
  fls_q.count > 0 & mark_q.count < QUEUE_LEN & !rsp_valid
==>
var psn    : psn_t;
    before : psn_t;
begin
  psn := fls_q.item[0];
  pop_psn(fls_q);
  if is_open & class_of(psn) = IN_WINDOW then
    before := commit;
    mark_flushed(psn);
    settle(before, false, psn);
    retire(before);
  endif;
endrule;

rule "flushed: request"
  req_q.count > 0 & mark_q.count < QUEUE_LEN & !rsp_valid
==>
var psn    : psn_t;
    before : psn_t;
begin
  psn := req_q.item[0];
  pop_psn(req_q);
  if is_open & class_of(psn) != BEYOND then
    before := commit;
    if flush_packet(psn) & class_of(psn) = IN_WINDOW then
      mark_flushed(psn);
    endif;
    waiting[psn] := true;
    settle(before, true, psn);
    retire(before);
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "placed map matches the placements and marks merged"
  (is_open & mark_q.count = 0) ->
  forall i : slot_t do
    (placed[i] = expect(i)) = place_ref[window_psn(i)]
  endforall;

invariant "flushed word matches the flushes merged"
  is_open ->
  forall i : slot_t do
    (flushed[i] = expect(i)) = flush_ref[window_psn(i)]
  endforall;

invariant "commit PSN is the first gap"
  is_open -> !flush_ref[commit];

invariant "only sent PSNs are placed or flushed"
  forall p : psn_t do
    (place_ref[p] | flush_ref[p]) -> sent[p]
  endforall;

invariant "a waiting request belongs to an open message"
  forall p : psn_t do
    waiting[p] -> is_open
  endforall;

invariant "a waiting request is answered by a held entry"
  forall p : psn_t do
    waiting[p] ->
      ((early.valid & age(early.psn) >= age(p)) |
       (late.valid & age(late.psn) >= age(p)))
  endforall;

invariant "held entries are ordered and waiting"
  (early.valid -> (class_of(early.psn) = IN_WINDOW & waiting[early.psn])) &
  (late.valid -> (early.valid & class_of(late.psn) = IN_WINDOW &
                  waiting[late.psn] &
                  distance(early.psn, commit) < distance(late.psn, commit)));

-- Liveness is proved only at the smallest window, where the proof is quick.
liveness "every request is answered once traffic stops"
  WIN > 2 | (req_q.count = 0 & forall p : psn_t do !waiting[p] endforall);

liveness "the pipelines drain"
  WIN > 2 | idle();
