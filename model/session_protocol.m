-- ============================================================================
-- session_protocol.m -- message protocol of one session
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  SLOTS            : 2;
  WINDOW           : 2;
  TASK_WR          : 2;     -- work requests per started task
  SN_SIZE          : 8;     -- 3-bit serial numbers
  EPOCHS           : 2;
  RESETS           : 1;     -- core resets in one run
  SQ_DEPTH         : 2;     -- transport send queue
  SEGMENTER_TASKS  : 1;     -- started tasks being split at once
  CLOSE            : false; -- close and open again, run without resets
  STAGE_EXP        : 6;
  STAGE_MAX        : 7;
  STAGE_STAT       : 5;
  END_AT_ERROR     : false; -- true ends a task at its first error report
  STOP_AT_ERROR    : false; -- true stops splitting a failed task
  FREE_AT_RESPONSE : false; -- true frees a slot before its notice is taken
  EPOCH_CHECK      : true;  -- false takes messages of any epoch

type
  slot_t    : scalarset(SLOTS);
  epoch_t   : 0 .. EPOCHS - 1;
  sn_t      : 0 .. SN_SIZE - 1;
  count_t   : 0 .. WINDOW;
  wr_t      : 0 .. TASK_WR;
  sq_t      : 0 .. SQ_DEPTH;
  resets_t  : 0 .. RESETS;

  phase_t   : enum { FREE, WAITING, STARTED, ANSWERED, RESPONDED };
  notice_t  : enum { NONE, PENDING, PRESENTED };
  outcome_t : enum { GOOD, FAILED, FINAL };
  cq_kind_t : enum { DESCRIPTOR, NOTICE };

  slot_state_t : record
    phase   : phase_t;
    posted  : wr_t;
    failed  : boolean;
    outcome : outcome_t;
    notice  : notice_t;
    tag     : sn_t;          -- ghost: CmdSN of the task
  end;

  cq_entry_t : record
    kind   : cq_kind_t;
    epoch  : epoch_t;
    slot   : slot_t;
    failed : boolean;
    tag    : sn_t;
  end;

  request_t : record
    epoch : epoch_t;
    slot  : slot_t;
    last  : boolean;
    tag   : sn_t;
  end;

  report_t : record
    valid : boolean;
    epoch : epoch_t;
    slot  : slot_t;
    last  : boolean;
    bad   : boolean;
    tag   : sn_t;
  end;

  status_t : record
    valid : boolean;
    epoch : epoch_t;
    slot  : slot_t;
    final : boolean;
    tag   : sn_t;
  end;

  cp_task_t : record
    held     : boolean;
    answered : boolean;
    tag      : sn_t;
  end;

  command_t : record
    valid : boolean;
    cmdsn : sn_t;
  end;

  response_t : record
    valid   : boolean;
    statsn  : sn_t;
    exp     : sn_t;
    max     : sn_t;
    tag     : sn_t;
    outcome : outcome_t;
  end;

  task_view_t : record
    outstanding : boolean;
    final       : boolean;
    failed      : boolean;
  end;

var
  -- engine
  epoch    : epoch_t;
  resets   : resets_t;
  open     : boolean;
  closing  : boolean;
  exp      : sn_t;
  max      : sn_t;
  stat     : sn_t;
  count    : count_t;
  slot     : array [slot_t] of slot_state_t;
  cq_out   : record valid : boolean; entry : cq_entry_t; end;
  rs       : response_t;

  -- command processor
  cp       : array [epoch_t] of array [slot_t] of cp_task_t;
  cs       : status_t;
  cp_next  : sn_t;      -- ghost: CmdSN of the next descriptor

  -- transport engine
  sq       : array [0 .. SQ_DEPTH - 1] of request_t;
  sq_used  : sq_t;
  qp_error : boolean;
  tc       : report_t;

  -- initiator
  rx          : command_t;
  next_cmdsn  : sn_t;
  next_statsn : sn_t;
  seen_max    : sn_t;
  seen_exp    : sn_t;
  task        : array [sn_t] of task_view_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_sn(a : sn_t) : sn_t;
begin
  return (a + 1) % SN_SIZE;
end;

function at_or_before(a : sn_t; b : sn_t) : boolean;
begin
  return (b + SN_SIZE - a) % SN_SIZE < SN_SIZE / 2;
end;

procedure free_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].phase  := FREE;
  slot[s].notice := NONE;
end;

procedure clear_task(n : sn_t);
begin
  task[n].outstanding := false;
  task[n].final       := false;
  task[n].failed      := false;
end;

procedure close_session();
begin
  open    := false;
  closing := false;
  undefine exp;
  undefine max;
  undefine stat;
  undefine count;
end;

function splitting() : 0 .. SLOTS;
var
  n : 0 .. SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].phase = STARTED then
      if slot[s].posted < TASK_WR then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function unanswered() : 0 .. SLOTS;
var
  n : 0 .. SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].phase = WAITING | slot[s].phase = STARTED | slot[s].phase = ANSWERED then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "power-up"
begin
  epoch  := 0;
  resets := 0;
  open   := false;
  closing := false;
  undefine exp;
  undefine max;
  undefine stat;
  undefine count;
  for s : slot_t do
    free_slot(s);
  end;
  undefine cq_out;
  cq_out.valid := false;
  undefine rs;
  rs.valid := false;

  undefine cp;
  for e : epoch_t do
    for s : slot_t do
      cp[e][s].held := false;
    end;
  end;
  undefine cs;
  cs.valid := false;
  undefine cp_next;

  undefine sq;
  sq_used  := 0;
  qp_error := false;
  undefine tc;
  tc.valid := false;

  undefine rx;
  rx.valid := false;
  next_cmdsn  := STAGE_EXP;
  undefine next_statsn;
  undefine seen_max;
  undefine seen_exp;
  for n : sn_t do
    clear_task(n);
  end;
end;

-- ----------------------------------------------------------------------------
-- Initiator and control port
-- ----------------------------------------------------------------------------

-- Commands may run beyond the window, and a dropped one is sent again.
-- A CmdSN still awaiting its response is not reused, as with 32 bits.
rule "send command"
  !rx.valid & !task[next_cmdsn].outstanding
==>
begin
  rx.valid := true;
  rx.cmdsn := next_cmdsn;
end;

rule "take response"
  rs.valid
==>
begin
  assert rs.statsn = next_statsn "StatSN not consecutive";
  assert rs.max = next_sn(seen_max) "MaxCmdSN not raised by one";
  assert at_or_before(seen_exp, rs.exp) & at_or_before(rs.exp, next_cmdsn) "ExpCmdSN out of range";
  assert task[rs.tag].outstanding "response for no outstanding command";
  if task[rs.tag].final then
    assert rs.outcome = FINAL "response does not carry the final status";
  elsif task[rs.tag].failed then
    assert rs.outcome = FAILED "failed transfer reported good";
  else
    assert rs.outcome = GOOD "good transfer reported failed";
  end;
  clear_task(rs.tag);
  next_statsn := next_sn(next_statsn);
  seen_max    := rs.max;
  seen_exp    := rs.exp;
  undefine rs;
  rs.valid := false;
end;

-- the host logs in again only after the last response has reached it
rule "open session"
  !open & !rs.valid
==>
begin
  open    := true;
  closing := false;
  exp     := STAGE_EXP;
  max     := STAGE_MAX;
  stat    := STAGE_STAT;
  count   := 0;

  next_cmdsn  := STAGE_EXP;
  next_statsn := STAGE_STAT;
  seen_max    := STAGE_MAX;
  seen_exp    := STAGE_EXP;
  for n : sn_t do
    clear_task(n);
  end;
  cp_next := STAGE_EXP;
end;

rule "close session"
  CLOSE & open & !closing
==>
begin
  if count = 0 then
    close_session();
  else
    closing := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine: window check and command queue
-- ----------------------------------------------------------------------------

rule "drop command"
  rx.valid & !(open & !closing & rx.cmdsn = exp & at_or_before(rx.cmdsn, max))
==>
begin
  undefine rx;
  rx.valid := false;
end;

-- Any free slot and any pending notice may go first, which covers the
-- lowest-first order and lets the slots be symmetric.
ruleset s : slot_t do
  rule "accept command"
    rx.valid & open & !closing & rx.cmdsn = exp & at_or_before(rx.cmdsn, max) &
    slot[s].phase = FREE & !cq_out.valid
  ==>
  begin
    assert !task[rx.cmdsn].outstanding "CmdSN accepted twice";
    task[rx.cmdsn].outstanding := true;

    slot[s].phase  := WAITING;
    slot[s].tag    := rx.cmdsn;
    slot[s].notice := NONE;

    cq_out.valid        := true;
    undefine cq_out.entry;
    cq_out.entry.kind   := DESCRIPTOR;
    cq_out.entry.epoch  := epoch;
    cq_out.entry.slot   := s;
    cq_out.entry.tag    := rx.cmdsn;

    exp        := next_sn(exp);
    count      := count + 1;
    next_cmdsn := next_sn(next_cmdsn);
    undefine rx;
    rx.valid := false;
  end;
end;

ruleset s : slot_t do
  rule "present notice"
    !cq_out.valid & slot[s].notice = PENDING
  ==>
  begin
    cq_out.valid        := true;
    undefine cq_out.entry;
    cq_out.entry.kind   := NOTICE;
    cq_out.entry.epoch  := epoch;
    cq_out.entry.slot   := s;
    cq_out.entry.failed := slot[s].failed;
    cq_out.entry.tag    := slot[s].tag;
    slot[s].notice      := PRESENTED;
  end;
end;

-- ----------------------------------------------------------------------------
-- Command processor
-- ----------------------------------------------------------------------------

-- it takes no cq_ beat while it holds a status that cs_ has not taken
rule "take cq_"
  cq_out.valid & !cs.valid
==>
var
  e : epoch_t;
  s : slot_t;
begin
  e := cq_out.entry.epoch;
  s := cq_out.entry.slot;
  if cq_out.entry.kind = DESCRIPTOR then
    assert !cp[e][s].held "slot reused before the command processor released it";
    assert cq_out.entry.tag = cp_next "descriptors out of CmdSN order";
    cp_next             := next_sn(cp_next);
    cp[e][s].held       := true;
    cp[e][s].answered   := false;
    cp[e][s].tag        := cq_out.entry.tag;
  else
    assert cp[e][s].held & cp[e][s].answered "notice for a task without a start";
    assert cp[e][s].tag = cq_out.entry.tag "notice for another task";
    undefine cp[e][s];
    cp[e][s].held := false;

    -- the slot returns to the pool once the notice is taken
    assert (slot[s].phase = ANSWERED | slot[s].phase = RESPONDED) & slot[s].tag = cq_out.entry.tag
      "notice taken for a slot that moved on";
    if slot[s].phase = RESPONDED then
      free_slot(s);
    else
      slot[s].notice := NONE;
    end;
  end;
  undefine cq_out;
  cq_out.valid := false;
end;

ruleset e : epoch_t; s : slot_t; final : boolean do
  rule "answer"
    !cs.valid & cp[e][s].held & !cp[e][s].answered
  ==>
  begin
    cs.valid := true;
    cs.epoch := e;
    cs.slot  := s;
    cs.final := final;
    if isundefined(cp[e][s].tag) then
      undefine cs.tag;
    else
      cs.tag := cp[e][s].tag;
      if e = epoch & final & task[cs.tag].outstanding then
        task[cs.tag].final := true;
      end;
    end;
    -- a task from before a core reset gets no notice
    if final | e != epoch then
      undefine cp[e][s];
      cp[e][s].held := false;
    else
      cp[e][s].answered := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine: command status
-- ----------------------------------------------------------------------------

rule "take cs_"
  cs.valid &
  !(!cs.final & (cs.epoch = epoch | !EPOCH_CHECK) & slot[cs.slot].phase = WAITING &
    splitting() >= SEGMENTER_TASKS)
==>
var
  s : slot_t;
begin
  s := cs.slot;
  if (cs.epoch = epoch | !EPOCH_CHECK) & slot[s].phase = WAITING then
    assert !isundefined(cs.tag) & cs.tag = slot[s].tag "status taken by another task";
    if cs.final then
      slot[s].phase   := ANSWERED;
      slot[s].outcome := FINAL;
    else
      slot[s].phase  := STARTED;
      slot[s].posted := 0;
      slot[s].failed := false;
    end;
  end;
  undefine cs;
  cs.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Engine: work requests and completions
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "post work request"
    slot[s].phase = STARTED & slot[s].posted < TASK_WR & sq_used < SQ_DEPTH &
    !(STOP_AT_ERROR & slot[s].failed)
  ==>
  begin
    sq[sq_used].epoch := epoch;
    sq[sq_used].slot  := s;
    sq[sq_used].last  := slot[s].posted + 1 = TASK_WR;
    sq[sq_used].tag   := slot[s].tag;
    sq_used           := sq_used + 1;
    slot[s].posted    := slot[s].posted + 1;
  end;
end;

-- in posting order; after an error every queued request is flushed
ruleset bad : boolean do
  rule "complete work request"
    sq_used > 0 & !tc.valid
  ==>
  var
    head : request_t;
    fail : boolean;
  begin
    head := sq[0];
    for i : 0 .. SQ_DEPTH - 1 do
      if i > 0 then
        sq[i - 1] := sq[i];
      end;
    end;
    undefine sq[SQ_DEPTH - 1];
    sq_used := sq_used - 1;

    fail := bad | qp_error;
    if bad then
      qp_error := true;
    end;
    if fail | head.last then
      tc.valid := true;
      tc.epoch := head.epoch;
      tc.slot  := head.slot;
      tc.last  := head.last;
      tc.bad   := fail;
      if isundefined(head.tag) then
        undefine tc.tag;
      else
        tc.tag := head.tag;
        if fail & head.epoch = epoch & task[head.tag].outstanding then
          task[head.tag].failed := true;
        end;
      end;
    end;
    if sq_used = 0 then
      qp_error := false;
    end;
  end;
end;

rule "take tc_"
  tc.valid
==>
var
  s : slot_t;
begin
  s := tc.slot;
  if (tc.epoch = epoch | !EPOCH_CHECK) & slot[s].phase = STARTED then
    assert !isundefined(tc.tag) & tc.tag = slot[s].tag "report taken by another task";
    if tc.bad then
      slot[s].failed := true;
    end;
    if tc.last | (END_AT_ERROR & tc.bad) then
      slot[s].phase  := ANSWERED;
      slot[s].notice := PENDING;
      if slot[s].failed then
        slot[s].outcome := FAILED;
      else
        slot[s].outcome := GOOD;
      end;
      undefine slot[s].posted;
    end;
  end;
  undefine tc;
  tc.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Engine: response and slot free
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "send response"
    slot[s].phase = ANSWERED & !rs.valid
  ==>
  begin
    rs.valid   := true;
    rs.statsn  := stat;
    rs.tag     := slot[s].tag;
    rs.outcome := slot[s].outcome;
    stat       := next_sn(stat);
    max        := next_sn(max);
    count      := count - 1;
    rs.exp     := exp;
    rs.max     := max;
    if closing & count = 0 then
      close_session();
    end;

    if slot[s].notice = NONE | FREE_AT_RESPONSE then
      free_slot(s);
    else
      slot[s].phase := RESPONDED;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- The transport engine and the command processor keep what they hold, but
-- the command processor forgets the starts that it gave before the reset.
-- Old messages lose their task tag, which no correct check reads.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for s : slot_t do
    if cp[epoch][s].held & cp[epoch][s].answered then
      undefine cp[epoch][s];
      cp[epoch][s].held := false;
    end;
    undefine cp[epoch][s].tag;
  end;
  for i : 0 .. SQ_DEPTH - 1 do
    undefine sq[i].tag;
  end;
  undefine cs.tag;
  undefine tc.tag;
  epoch := (epoch + 1) % EPOCHS;

  close_session();
  for s : slot_t do
    free_slot(s);
  end;
  undefine cq_out;
  cq_out.valid := false;
  undefine rs;
  rs.valid := false;
  undefine rx;
  rx.valid := false;

  -- the initiator loses the session
  next_cmdsn := STAGE_EXP;
  undefine next_statsn;
  undefine seen_max;
  undefine seen_exp;
  for n : sn_t do
    clear_task(n);
  end;
  undefine cp_next;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "count matches the slots"
  open -> count = unanswered();

invariant "one slot per task"
  forall s : slot_t do forall t : slot_t do
    (s != t & slot[s].phase != FREE & slot[t].phase != FREE &
     slot[s].phase != RESPONDED & slot[t].phase != RESPONDED) -> slot[s].tag != slot[t].tag
  end end;

invariant "window holds the outstanding tasks"
  open -> (max + SN_SIZE + 1 - exp) % SN_SIZE + count = WINDOW;

liveness "every task answered and every slot free"
  !rx.valid & !rs.valid & !cs.valid & !tc.valid & !cq_out.valid & sq_used = 0 &
  (forall s : slot_t do slot[s].phase = FREE end);
