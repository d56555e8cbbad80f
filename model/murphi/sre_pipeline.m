-- ============================================================================
-- sre_pipeline.m : placed and flushed pipelines of one bank, per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WIN          : 3;
  PSN_MOD      : 12;
  MSGS         : 2;
  EVENTS       : 4;
  START_COMMIT : 11;
  HISTORIES    : 4;
  QUEUE_LEN    : 2;
  SACK_LEN     : 2;
  MARK_LEN     : 2;
  REL_LEN      : 3;
  STALL_LIMIT  : 3;

  -- Set to true to require that every flushed update is classed against
  -- the commit PSN of the sequential reference (finding L1).
  STRICT_CLASS : false;

  -- Set to true to take a request as covered only when it is behind the
  -- new commit PSN, as the interface specification words it (finding L2).
  LITERAL_COVER : false;

type
  psn_t     : 0..PSN_MOD-1;
  slot_t    : 0..WIN-1;
  gap_t     : 0..WIN;
  history_t : 0..HISTORIES-1;
  bit_t     : 0..1;
  msg_t     : 0..MSGS-1;
  base_t    : 0..PSN_MOD/WIN-1;
  offset_t  : 0..2*WIN-1;
  budget_t  : 0..EVENTS;
  class_t   : enum { IN_WINDOW, BEHIND, BEYOND };
  place_op  : enum { MARK, PLACE };
  flush_op  : enum { FLUSH_DONE, FLUSH_REQ, ATOMIC_REQ };

  word_t    : array [slot_t] of bit_t;
  set_t     : array [psn_t] of boolean;

  pending_t : record
                valid  : boolean;
                offset : offset_t;
              end;

  context_t : record
                base_hi     : base_t;
                commit_slot : slot_t;
                early       : pending_t;
                late        : pending_t;
              end;

  entry_t   : record
                valid : boolean;
                psn   : psn_t;
              end;

  event_t   : record
                msg : msg_t;
                psn : psn_t;
              end;

  request_t : record
                msg : msg_t;
                psn : psn_t;
                op  : flush_op;
              end;

  -- Expected outcome, computed by the sequential reference at issue
  sack_ref_t : record
                 sent : boolean;
                 map  : word_t;
                 dup  : boolean;
               end;

  flush_ref_t : record
                  class   : class_t;
                  release : entry_t;
                  commit  : psn_t;
                  early   : entry_t;
                  late    : entry_t;
                end;

  placed_stage_t : record
                     valid  : boolean;
                     op     : place_op;
                     msg    : msg_t;
                     psn    : psn_t;
                     word   : word_t;
                     commit : psn_t;
                     sel    : boolean;
                     ref    : sack_ref_t;
                   end;

  flushed_stage_t : record
                      valid   : boolean;
                      op      : flush_op;
                      msg     : msg_t;
                      psn     : psn_t;
                      word    : word_t;
                      ctx     : context_t;
                      sel     : boolean;
                      class   : class_t;
                      rotated : word_t;
                      commit  : psn_t;
                      ref     : flush_ref_t;
                    end;

  event_queue_t : record
                    count : 0..QUEUE_LEN;
                    item  : array [0..QUEUE_LEN-1] of event_t;
                  end;

  request_queue_t : record
                      count : 0..QUEUE_LEN;
                      item  : array [0..QUEUE_LEN-1] of request_t;
                    end;

  mark_queue_t : record
                   count : 0..MARK_LEN;
                   item  : array [0..MARK_LEN-1] of event_t;
                 end;

  sack_t       : record
                   msg    : msg_t;
                   commit : psn_t;
                 end;

  sack_queue_t : record
                   count : 0..SACK_LEN;
                   item  : array [0..SACK_LEN-1] of sack_t;
                 end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Bank tables
  parity       : bit_t;
  placed_sram  : array [msg_t] of word_t;
  flushed_sram : array [msg_t] of word_t;
  context      : array [msg_t] of context_t;

  -- Queues
  plc_q        : event_queue_t;
  fls_q        : event_queue_t;
  req_q        : request_queue_t;
  mark_q       : mark_queue_t;
  sack_q       : sack_queue_t;
  rel_count    : 0..REL_LEN;
  take_request : boolean;
  stalled      : 0..STALL_LIMIT;

  -- Placed pipeline
  p_m          : placed_stage_t;
  p_h          : placed_stage_t;
  p_w          : placed_stage_t;

  -- Flushed pipeline
  f_m          : flushed_stage_t;
  f_s1         : flushed_stage_t;
  f_s2         : flushed_stage_t;
  f_s3         : flushed_stage_t;
  last_write   : entry_t;
  last_word    : context_t;

  -- Sender and host
  budget       : budget_t;
  other_used   : boolean;
  known        : array [msg_t] of psn_t;
  sent         : array [msg_t] of set_t;
  plc_taken    : boolean;
  fls_taken    : boolean;
  req_taken    : boolean;

  -- Sequential reference
  ref_commit   : array [msg_t] of psn_t;
  ref_placed   : array [msg_t] of set_t;
  ref_flushed  : array [msg_t] of set_t;
  ref_early    : array [msg_t] of entry_t;
  ref_late     : array [msg_t] of entry_t;

-- ----------------------------------------------------------------------------
-- PSN arithmetic and lap encoding
-- ----------------------------------------------------------------------------

function distance(psn : psn_t; base : psn_t) : psn_t;
begin
  return (psn + PSN_MOD - base) % PSN_MOD;
end;

function class_of(psn : psn_t; commit : psn_t) : class_t;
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

function lap(psn : psn_t) : bit_t;
begin
  return (psn / WIN) % 2;
end;

function expect(slot : slot_t; commit : psn_t) : bit_t;
begin
  if slot < commit % WIN then
    return 1 - lap(commit);
  endif;
  return lap(commit);
end;

function window_psn(slot : slot_t; commit : psn_t) : psn_t;
begin
  return (commit + (slot + WIN - commit % WIN) % WIN) % PSN_MOD;
end;

function flush_packet(psn : psn_t) : boolean;
begin
  return (psn + psn / WIN) % 2 = 1;
end;

-- ----------------------------------------------------------------------------
-- Context word
-- ----------------------------------------------------------------------------

function ctx_commit(ctx : context_t) : psn_t;
begin
  return ctx.base_hi * WIN + ctx.commit_slot;
end;

function ctx_entry(ctx : context_t; pending : pending_t) : entry_t;
var entry : entry_t;
begin
  entry.valid := pending.valid;
  if pending.valid then
    entry.psn := (ctx.base_hi * WIN + pending.offset) % PSN_MOD;
  else
    undefine entry.psn;
  endif;
  return entry;
end;

function to_pending(entry : entry_t; commit : psn_t) : pending_t;
var pending : pending_t;
begin
  pending.valid := entry.valid;
  if entry.valid then
    pending.offset := distance(entry.psn, commit - commit % WIN);
  else
    undefine pending.offset;
  endif;
  return pending;
end;

-- ----------------------------------------------------------------------------
-- Pending entries (shared by the bank and the reference)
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

-- Applies one update to E and L after the commit PSN moved from before to
-- commit, and returns the released PSN.
procedure update_pending(var early : entry_t; var late : entry_t;
                         before : psn_t; commit : psn_t;
                         has_new : boolean; psn : psn_t;
                         var release : entry_t);
var new_covered : boolean;
    offset      : psn_t;
begin
  clear_entry(release);
  if LITERAL_COVER then
    new_covered := has_new & class_of(psn, commit) = BEHIND;
  else
    new_covered := has_new & class_of(psn, commit) != IN_WINDOW;
  endif;

  -- Latest covered entry
  if before != commit | new_covered then
    if early.valid & class_of(early.psn, commit) = BEHIND then
      set_entry(release, early.psn);
      clear_entry(early);
    endif;
    if late.valid & class_of(late.psn, commit) = BEHIND then
      set_entry(release, late.psn);
      clear_entry(late);
    endif;
    if new_covered then
      if !release.valid then
        set_entry(release, psn);
      elsif distance(psn, commit) > distance(release.psn, commit) then
        set_entry(release, psn);
      endif;
    endif;
    if !early.valid & late.valid then
      early := late;
      clear_entry(late);
    endif;
  endif;

  -- New pending request
  if has_new & !new_covered then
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
  endif;
end;

-- ----------------------------------------------------------------------------
-- Sequential reference
-- ----------------------------------------------------------------------------

function ref_sack(msg : msg_t; psn : psn_t; commit : psn_t) : sack_ref_t;
var sack : sack_ref_t;
    c    : class_t;
begin
  c := class_of(psn, commit);
  assert !(c = BEYOND & class_of(psn, ref_commit[msg]) = IN_WINDOW)
         "placement dropped although the window held it";
  sack.sent := c != BEYOND;
  sack.dup := c = IN_WINDOW & ref_placed[msg][psn];
  for i : slot_t do
    if ref_placed[msg][window_psn(i, commit)] | (c = IN_WINDOW & window_psn(i, commit) = psn) then
      sack.map[i] := 1;
    else
      sack.map[i] := 0;
    endif;
  endfor;
  return sack;
end;

procedure ref_place(op : place_op; msg : msg_t; psn : psn_t; commit : psn_t);
begin
  if op = MARK then
    assert class_of(psn, commit) != BEYOND "mark beyond the window";
    ref_placed[msg][psn] := true;
  elsif class_of(psn, commit) = IN_WINDOW then
    ref_placed[msg][psn] := true;
  endif;
end;

-- Reference state is dropped two windows behind the commit PSN, where no
-- SACK window of a lagging context reaches.
procedure forget(msg : msg_t; psn : psn_t);
begin
  for i : 0..QUEUE_LEN-1 do
    if i < plc_q.count then
      assert !(plc_q.item[i].msg = msg & plc_q.item[i].psn = psn) "PSN alias in the placement queue";
    endif;
    if i < fls_q.count then
      assert !(fls_q.item[i].msg = msg & fls_q.item[i].psn = psn) "PSN alias in the flush queue";
    endif;
    if i < req_q.count then
      assert !(req_q.item[i].msg = msg & req_q.item[i].psn = psn) "PSN alias in the request queue";
    endif;
  endfor;
  ref_placed[msg][psn] := false;
  ref_flushed[msg][psn] := false;
  sent[msg][psn] := false;
end;

-- The window class is taken from the commit PSN that the bank sees, which
-- may lack the advance of the update ahead (interface specification,
-- section 5.1). Everything after the class is sequential.
function ref_flush(op : flush_op; msg : msg_t; psn : psn_t; seen : psn_t) : flush_ref_t;
var result : flush_ref_t;
    commit : psn_t;
    early  : entry_t;
    late   : entry_t;
begin
  commit := ref_commit[msg];
  early := ref_early[msg];
  late := ref_late[msg];
  result.class := class_of(psn, seen);
  assert !(result.class = BEYOND & class_of(psn, commit) = IN_WINDOW)
         "flushed update dropped although the window held it";
  if STRICT_CLASS then
    assert result.class = class_of(psn, commit)
           "flushed update classed against a stale commit PSN";
  endif;
  clear_entry(result.release);
  if result.class != BEYOND then
    if result.class = IN_WINDOW & op != ATOMIC_REQ then
      ref_flushed[msg][psn] := true;
      while ref_flushed[msg][commit] & distance(commit, ref_commit[msg]) < WIN do
        forget(msg, (commit + PSN_MOD - 2 * WIN) % PSN_MOD);
        commit := (commit + 1) % PSN_MOD;
      endwhile;
    endif;
    update_pending(early, late, ref_commit[msg], commit,
                   op != FLUSH_DONE, psn, result.release);
  endif;
  result.commit := commit;
  result.early := early;
  result.late := late;
  return result;
end;

procedure ref_flush_apply(msg : msg_t; result : flush_ref_t);
begin
  ref_commit[msg] := result.commit;
  ref_early[msg] := result.early;
  ref_late[msg] := result.late;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push_event(var queue : event_queue_t; msg : msg_t; psn : psn_t);
begin
  assert queue.count < QUEUE_LEN "event queue overflow";
  queue.item[queue.count].msg := msg;
  queue.item[queue.count].psn := psn;
  queue.count := queue.count + 1;
end;

procedure pop_event(var queue : event_queue_t);
begin
  for i : 0..QUEUE_LEN-2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure pop_request();
begin
  for i : 0..QUEUE_LEN-2 do
    if i + 1 < req_q.count then
      req_q.item[i] := req_q.item[i + 1];
    endif;
  endfor;
  req_q.count := req_q.count - 1;
  undefine req_q.item[req_q.count];
end;

procedure pop_mark();
begin
  for i : 0..MARK_LEN-2 do
    if i + 1 < mark_q.count then
      mark_q.item[i] := mark_q.item[i + 1];
    endif;
  endfor;
  mark_q.count := mark_q.count - 1;
  undefine mark_q.item[mark_q.count];
end;

procedure pop_sack();
begin
  for i : 0..SACK_LEN-2 do
    if i + 1 < sack_q.count then
      sack_q.item[i] := sack_q.item[i + 1];
    endif;
  endfor;
  sack_q.count := sack_q.count - 1;
  undefine sack_q.item[sack_q.count];
end;

procedure clear_placed(var stage : placed_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_flushed(var stage : flushed_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function quiet() : boolean;
begin
  return plc_q.count = 0 & fls_q.count = 0 & req_q.count = 0 &
         mark_q.count = 0 & !p_m.valid & !p_h.valid & !p_w.valid &
         !f_m.valid & !f_s1.valid & !f_s2.valid & !f_s3.valid;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Message 0 starts with a placed and flushed history in its window, so
-- that few events reach the next lap. Message 1 starts empty.
ruleset history : history_t do
startstate "open, with history"
var commit : psn_t;
begin
  parity := 0;
  -- Message 1 opens at another slot and lap
  for m : msg_t do
    commit := (START_COMMIT + m * 5) % PSN_MOD;
    ref_commit[m] := commit;
    known[m] := commit;
    for p : psn_t do
      ref_placed[m][p] := false;
      ref_flushed[m][p] := false;
      sent[m][p] := false;
    endfor;
    clear_entry(ref_early[m]);
    clear_entry(ref_late[m]);
  endfor;

  -- History of message 0, whose window holds two data PSNs and a FLUSH
  commit := START_COMMIT;
  switch history
  case 1:
    -- both data PSNs placed
    ref_placed[0][commit] := true;
    ref_placed[0][(commit + 1) % PSN_MOD] := true;
  case 2:
    -- a gap at the commit PSN
    ref_placed[0][commit] := true;
    ref_placed[0][(commit + 1) % PSN_MOD] := true;
    ref_flushed[0][(commit + 1) % PSN_MOD] := true;
  case 3:
    -- the commit PSN not yet placed
    ref_placed[0][(commit + 1) % PSN_MOD] := true;
    ref_flushed[0][(commit + 1) % PSN_MOD] := true;
  endswitch;
  for p : psn_t do
    sent[0][p] := ref_placed[0][p];
  endfor;

  -- Tables written from the reference
  for m : msg_t do
    commit := ref_commit[m];
    context[m].base_hi := commit / WIN;
    context[m].commit_slot := commit % WIN;
    context[m].early.valid := false;
    context[m].late.valid := false;
    undefine context[m].early.offset;
    undefine context[m].late.offset;
    for i : slot_t do
      if ref_placed[m][window_psn(i, commit)] then
        placed_sram[m][i] := expect(i, commit);
      else
        placed_sram[m][i] := 1 - expect(i, commit);
      endif;
      if ref_flushed[m][window_psn(i, commit)] then
        flushed_sram[m][i] := expect(i, commit);
      else
        flushed_sram[m][i] := 1 - expect(i, commit);
      endif;
    endfor;
  endfor;

  plc_q.count := 0;
  fls_q.count := 0;
  req_q.count := 0;
  mark_q.count := 0;
  sack_q.count := 0;
  undefine plc_q.item;
  undefine fls_q.item;
  undefine req_q.item;
  undefine mark_q.item;
  undefine sack_q.item;
  rel_count := 0;
  take_request := false;
  stalled := 0;
  clear_placed(p_m);
  clear_placed(p_h);
  clear_placed(p_w);
  clear_flushed(f_m);
  clear_flushed(f_s1);
  clear_flushed(f_s2);
  clear_flushed(f_s3);
  clear_entry(last_write);
  undefine last_word;
  budget := EVENTS;
  other_used := false;
  plc_taken := false;
  fls_taken := false;
  req_taken := false;
endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Sender and host, one event of each kind per cycle, in a fixed order
-- ----------------------------------------------------------------------------

-- Message 1 takes at most one event, enough to exercise the slot compare
-- of the bypass and forwards without doubling the checked events.
function sendable(msg : msg_t; psn : psn_t) : boolean;
var d : psn_t;
begin
  d := distance(psn, known[msg]);
  return (msg = 0 | !other_used) & (d < WIN | d >= PSN_MOD - WIN);
end;

procedure spend(msg : msg_t);
begin
  budget := budget - 1;
  if msg != 0 then
    other_used := true;
  endif;
end;

ruleset msg : msg_t; psn : psn_t do

rule "placement arrives"
  budget > 0 & !plc_taken & !fls_taken & !req_taken & plc_q.count < QUEUE_LEN &
  sendable(msg, psn) & !flush_packet(psn)
==>
begin
  push_event(plc_q, msg, psn);
  sent[msg][psn] := true;
  spend(msg);
  plc_taken := true;
endrule;

rule "flush completion arrives"
  budget > 0 & !fls_taken & !req_taken & fls_q.count < QUEUE_LEN &
  sent[msg][psn] & (msg = 0 | !other_used) & !flush_packet(psn)
==>
begin
  push_event(fls_q, msg, psn);
  spend(msg);
  fls_taken := true;
endrule;

rule "request arrives"
  budget > 0 & !req_taken & req_q.count < QUEUE_LEN & sendable(msg, psn)
==>
begin
  req_q.item[req_q.count].msg := msg;
  req_q.item[req_q.count].psn := psn;
  if flush_packet(psn) then
    req_q.item[req_q.count].op := FLUSH_REQ;
    sent[msg][psn] := true;
  else
    req_q.item[req_q.count].op := ATOMIC_REQ;
  endif;
  req_q.count := req_q.count + 1;
  spend(msg);
  req_taken := true;
endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  return !a.valid | a.psn = b.psn;
end;

ruleset sack_ready : boolean; rel_ready : boolean do
rule "clock"
  !(quiet() & budget = 0 & sack_q.count = 0 & rel_count = 0)
==>
var p_next_m  : placed_stage_t;
    p_next_h  : placed_stage_t;
    p_next_w  : placed_stage_t;
    f_next_m  : flushed_stage_t;
    f_next_s1 : flushed_stage_t;
    f_next_s2 : flushed_stage_t;
    f_next_s3 : flushed_stage_t;
    write_ctx : context_t;
    writing   : boolean;
    word      : word_t;
    commit    : psn_t;
    early     : entry_t;
    late      : entry_t;
    release   : entry_t;
    gap       : gap_t;
    in_flight : 0..4;
    request   : request_t;
begin
  clear_placed(p_next_m);
  clear_placed(p_next_h);
  clear_placed(p_next_w);
  clear_flushed(f_next_m);
  clear_flushed(f_next_s1);
  clear_flushed(f_next_s2);
  clear_flushed(f_next_s3);
  undefine write_ctx;

  -- S3: pending update, context write, release request
  writing := f_s3.valid;
  if f_s3.valid then
    commit := f_s3.commit;
    early := ctx_entry(f_s3.ctx, f_s3.ctx.early);
    late := ctx_entry(f_s3.ctx, f_s3.ctx.late);
    update_pending(early, late, ctx_commit(f_s3.ctx), commit,
                   f_s3.op != FLUSH_DONE & f_s3.class != BEYOND, f_s3.psn,
                   release);
    write_ctx.base_hi := commit / WIN;
    write_ctx.commit_slot := commit % WIN;
    write_ctx.early := to_pending(early, commit);
    write_ctx.late := to_pending(late, commit);

    assert commit = f_s3.ref.commit "commit PSN differs from the sequential reference";
    assert same_entry(early, f_s3.ref.early) & same_entry(late, f_s3.ref.late)
           "pending entries differ from the sequential reference";
    assert same_entry(release, f_s3.ref.release)
           "release differs from the sequential reference";
    if release.valid then
      assert rel_count < REL_LEN "release queue overflow";
      rel_count := rel_count + 1;
    endif;
  endif;

  -- S2: first gap, new commit PSN, word forward from the update ahead
  if f_s2.valid then
    f_next_s3 := f_s2;
    gap := WIN;
    for k : 0..WIN-1 do
      if gap = WIN & f_s2.rotated[k] = 0 then
        gap := k;
      endif;
    endfor;
    f_next_s3.commit := (f_s2.commit + gap) % PSN_MOD;
    if last_write.valid & last_write.psn = f_s2.msg then
      f_next_s3.ctx := last_word;
    endif;
    undefine f_next_s3.rotated;
    undefine f_next_s3.word;
  endif;

  -- S1: lap decode and rotation, commit forward from the update ahead
  if f_s1.valid then
    f_next_s2 := f_s1;
    commit := ctx_commit(f_s1.ctx);
    if f_s3.valid & f_s3.msg = f_s1.msg then
      commit := f_s3.commit;
    endif;
    f_next_s2.commit := commit;
    for k : 0..WIN-1 do
      if f_s1.word[(commit + k) % WIN] = expect((commit + k) % WIN, commit) then
        f_next_s2.rotated[k] := 1;
      else
        f_next_s2.rotated[k] := 0;
      endif;
    endfor;
  endif;

  -- Placed R: issue on even cycles, marks first
  in_flight := 0;
  if p_m.valid & p_m.op = PLACE then in_flight := in_flight + 1; endif;
  if p_h.valid & p_h.op = PLACE then in_flight := in_flight + 1; endif;
  if parity = 0 then
    if mark_q.count > 0 then
      p_next_m.valid := true;
      p_next_m.op := MARK;
      p_next_m.msg := mark_q.item[0].msg;
      p_next_m.psn := mark_q.item[0].psn;
      pop_mark();
    elsif plc_q.count > 0 & sack_q.count + in_flight + 1 <= SACK_LEN then
      p_next_m.valid := true;
      p_next_m.op := PLACE;
      p_next_m.msg := plc_q.item[0].msg;
      p_next_m.psn := plc_q.item[0].psn;
      pop_event(plc_q);
    endif;
    if p_next_m.valid then
      p_next_m.word := placed_sram[p_next_m.msg];
      p_next_m.commit := ctx_commit(context[p_next_m.msg]);
      p_next_m.sel := p_h.valid & p_h.msg = p_next_m.msg;
      if p_next_m.op = PLACE then
        p_next_m.ref := ref_sack(p_next_m.msg, p_next_m.psn, p_next_m.commit);
      endif;
      ref_place(p_next_m.op, p_next_m.msg, p_next_m.psn, p_next_m.commit);
    endif;
  endif;

  -- Flushed M: bypass, window class, merge, mark
  if f_m.valid then
    f_next_s1 := f_m;
    undefine f_next_s1.sel;
    if f_m.sel then
      f_next_s1.word := f_s2.word;
    endif;
    f_next_s1.class := class_of(f_m.psn, ctx_commit(f_m.ctx));
    assert f_next_s1.class = f_m.ref.class "window class differs from the reference";
    if f_next_s1.class = IN_WINDOW & f_m.op != ATOMIC_REQ then
      f_next_s1.word[f_m.psn % WIN] := lap(f_m.psn);
      assert mark_q.count < MARK_LEN "mark queue overflow";
      mark_q.item[mark_q.count].msg := f_m.msg;
      mark_q.item[mark_q.count].psn := f_m.psn;
      mark_q.count := mark_q.count + 1;
    endif;
  endif;

  -- Flushed R: issue on odd cycles, SRAM and context read
  in_flight := 0;
  if f_m.valid then in_flight := in_flight + 1; endif;
  if f_s1.valid then in_flight := in_flight + 1; endif;
  if f_s2.valid then in_flight := in_flight + 1; endif;
  if parity = 1 & (fls_q.count > 0 | req_q.count > 0) &
     mark_q.count < MARK_LEN & rel_count + in_flight + 1 <= REL_LEN then
    f_next_m.valid := true;
    if req_q.count > 0 & (take_request | fls_q.count = 0) then
      request := req_q.item[0];
      pop_request();
      take_request := false;
    else
      request.msg := fls_q.item[0].msg;
      request.psn := fls_q.item[0].psn;
      request.op := FLUSH_DONE;
      pop_event(fls_q);
      take_request := true;
    endif;
    f_next_m.op := request.op;
    f_next_m.msg := request.msg;
    f_next_m.psn := request.psn;
    f_next_m.word := flushed_sram[request.msg];
    f_next_m.ctx := context[request.msg];
    if writing & f_s3.msg = request.msg then
      f_next_m.ctx := write_ctx;
    endif;
    f_next_m.sel := f_s1.valid & f_s1.msg = request.msg;
    f_next_m.ref := ref_flush(request.op, request.msg, request.psn,
                              ctx_commit(f_next_m.ctx));
    ref_flush_apply(request.msg, f_next_m.ref);
  endif;

  -- Placed H: lap decode into the bank SACK register
  if p_h.valid then
    p_next_w := p_h;
    if p_h.op = PLACE & p_h.ref.sent then
      for i : slot_t do
        if p_h.word[i] = expect(i, p_h.commit) then
          word[i] := 1;
        else
          word[i] := 0;
        endif;
      endfor;
      assert word = p_h.ref.map "SACK map differs from the sequential reference";
      assert sack_q.count < SACK_LEN "SACK queue overflow";
      sack_q.item[sack_q.count].msg := p_h.msg;
      sack_q.item[sack_q.count].commit := p_h.commit;
      sack_q.count := sack_q.count + 1;
    endif;
    undefine p_next_w.op;
    undefine p_next_w.psn;
    undefine p_next_w.commit;
    undefine p_next_w.sel;
    undefine p_next_w.ref;
  endif;

  -- Placed M: bypass, window class, merge
  if p_m.valid then
    p_next_h := p_m;
    undefine p_next_h.sel;
    if p_m.sel then
      p_next_h.word := p_w.word;
    endif;
    if p_m.op = MARK then
      assert class_of(p_m.psn, p_m.commit) != BEYOND "mark beyond the window";
      p_next_h.word[p_m.psn % WIN] := lap(p_m.psn);
    elsif class_of(p_m.psn, p_m.commit) = IN_WINDOW then
      assert (p_next_h.word[p_m.psn % WIN] = expect(p_m.psn % WIN, p_m.commit)) = p_m.ref.dup
             "SACK duplicate flag differs from the sequential reference";
      p_next_h.word[p_m.psn % WIN] := lap(p_m.psn);
    endif;
  endif;

  -- Writes at the end of the cycle
  if p_w.valid then
    placed_sram[p_w.msg] := p_w.word;
  endif;
  if f_s2.valid then
    flushed_sram[f_s2.msg] := f_s2.word;
  endif;
  if writing then
    context[f_s3.msg] := write_ctx;
    set_entry(last_write, f_s3.msg);
    last_word := write_ctx;
  else
    clear_entry(last_write);
    undefine last_word;
  endif;

  -- Outputs
  if sack_ready & sack_q.count > 0 then
    known[sack_q.item[0].msg] := sack_q.item[0].commit;
    pop_sack();
  endif;
  if rel_ready & rel_count > 0 then
    rel_count := rel_count - 1;
  endif;

  -- A bank with work queued, nothing in flight and every ready high must
  -- issue within two cycles, one of each parity.
  if sack_ready & rel_ready & !p_next_m.valid & !f_next_m.valid &
     !p_m.valid & !p_h.valid & !p_w.valid &
     !f_m.valid & !f_s1.valid & !f_s2.valid & !f_s3.valid &
     (plc_q.count > 0 | fls_q.count > 0 | req_q.count > 0 | mark_q.count > 0) then
    stalled := stalled + 1;
    assert stalled < STALL_LIMIT "bank stalled with every ready high";
  else
    stalled := 0;
  endif;

  -- Shift
  p_w := p_next_w;
  p_h := p_next_h;
  p_m := p_next_m;
  f_s3 := f_next_s3;
  f_s2 := f_next_s2;
  f_s1 := f_next_s1;
  f_m := f_next_m;
  parity := 1 - parity;
  plc_taken := false;
  fls_taken := false;
  req_taken := false;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

-- Records returned by functions are compared inside a function, because the
-- verifier generator cannot build them inside an invariant.
function tables_match(m : msg_t) : boolean;
var early : entry_t;
    late  : entry_t;
    c     : psn_t;
begin
  c := ref_commit[m];
  early := ctx_entry(context[m], context[m].early);
  late := ctx_entry(context[m], context[m].late);
  if ctx_commit(context[m]) != c then return false; endif;
  if !same_entry(early, ref_early[m]) | !same_entry(late, ref_late[m]) then return false; endif;
  for i : slot_t do
    if (placed_sram[m][i] = expect(i, c)) != ref_placed[m][window_psn(i, c)] then return false; endif;
    if (flushed_sram[m][i] = expect(i, c)) != ref_flushed[m][window_psn(i, c)] then return false; endif;
  endfor;
  return true;
end;

invariant "tables match the sequential reference when the bank is quiet"
  quiet() -> forall m : msg_t do tables_match(m) endforall;
