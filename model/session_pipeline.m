-- ============================================================================
-- session_pipeline.m -- session-state update pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  SESSIONS       : 2;
  SN_SIZE        : 8;       -- 3-bit serial numbers
  WINDOW         : 2;
  STAGE_EXP      : 6;       -- staging registers for open
  STAGE_MAX      : 7;
  STAGE_STAT     : 5;
  BYPASS         : true;    -- false shows the lost update
  FLAGS_AT_ISSUE : false;   -- true reads the open flags a cycle early

type
  session_t : 0 .. SESSIONS - 1;
  sn_t      : 0 .. SN_SIZE - 1;
  count_t   : 0 .. WINDOW;
  kind_t    : enum { WINDOW_CHECK, RESPONSE, OPEN, CLOSE, READ };

  -- register file words
  word0_t : record
    max : sn_t;
    exp : sn_t;
  end;

  word1_t : record
    count : count_t;
    stat  : sn_t;
  end;

  -- reference entry, updated at issue
  entry_t : record
    open    : boolean;
    closing : boolean;
    exp     : sn_t;
    max     : sn_t;
    stat    : sn_t;
    count   : count_t;
  end;

  result_t : record
    accept : boolean;
    failed : boolean;
    exp    : sn_t;
    max    : sn_t;
    stat   : sn_t;
    count  : count_t;
  end;

  request_t : record
    kind         : kind_t;
    session      : session_t;
    cmdsn        : sn_t;
    open_seen    : boolean;
    closing_seen : boolean;
    after        : entry_t;
    expect       : result_t;
  end;

  bypass0_t : record
    valid   : boolean;
    session : session_t;
    word    : word0_t;
  end;

  bypass1_t : record
    valid   : boolean;
    session : session_t;
    word    : word1_t;
  end;

var
  -- session table
  rf0     : array [session_t] of word0_t;
  rf1     : array [session_t] of word1_t;
  rdata0  : word0_t;
  rdata1  : word1_t;
  open    : array [session_t] of boolean;
  closing : array [session_t] of boolean;

  -- pipeline
  stage_valid : boolean;
  stage       : request_t;
  bypass0     : bypass0_t;
  bypass1     : bypass1_t;

  -- requesters
  command  : record valid : boolean; session : session_t; cmdsn : sn_t; end;
  response : record valid : boolean; session : session_t; end;
  control  : record valid : boolean; kind : kind_t; session : session_t; end;

  -- reference
  spec : array [session_t] of entry_t;

-- ----------------------------------------------------------------------------
-- Serial numbers
-- ----------------------------------------------------------------------------

function next_sn(a : sn_t) : sn_t;
begin
  return (a + 1) % SN_SIZE;
end;

function at_or_before(a : sn_t; b : sn_t) : boolean;
begin
  return (b + SN_SIZE - a) % SN_SIZE < SN_SIZE / 2;
end;

-- ----------------------------------------------------------------------------
-- Reference update
-- ----------------------------------------------------------------------------

procedure spec_apply(var e : entry_t; var r : request_t);
var
  res : result_t;
begin
  undefine res;
  switch r.kind

  case WINDOW_CHECK:
    res.accept := false;
    if e.open & !e.closing then
      if r.cmdsn = e.exp & at_or_before(r.cmdsn, e.max) then
        res.accept := true;
        e.exp      := next_sn(e.exp);
        e.count    := e.count + 1;
      end;
    end;

  case RESPONSE:
    assert e.open & e.count > 0 "response without a task";
    res.stat := e.stat;
    e.stat   := next_sn(e.stat);
    e.max    := next_sn(e.max);
    e.count  := e.count - 1;
    res.exp  := e.exp;
    res.max  := e.max;
    if e.closing & e.count = 0 then
      e.open    := false;
      e.closing := false;
      undefine e.exp;
      undefine e.max;
      undefine e.stat;
      undefine e.count;
    end;

  case OPEN:
    res.failed := e.open;
    if !e.open then
      e.open    := true;
      e.closing := false;
      e.exp     := STAGE_EXP;
      e.max     := STAGE_MAX;
      e.stat    := STAGE_STAT;
      e.count   := 0;
    end;

  case CLOSE:
    res.failed := !e.open | e.closing;
    if !res.failed then
      if e.count = 0 then
        e.open := false;
        undefine e.exp;
        undefine e.max;
        undefine e.stat;
        undefine e.count;
      else
        e.closing := true;
      end;
    end;

  case READ:
    if e.open then
      res.exp   := e.exp;
      res.max   := e.max;
      res.stat  := e.stat;
      res.count := e.count;
    end;
  end;

  r.after  := e;
  r.expect := res;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine rf0;
  undefine rf1;
  undefine rdata0;
  undefine rdata1;
  for s : session_t do
    open[s]         := false;
    closing[s]      := false;
    spec[s].open    := false;
    spec[s].closing := false;
    undefine spec[s].exp;
    undefine spec[s].max;
    undefine spec[s].stat;
    undefine spec[s].count;
  end;

  stage_valid := false;
  undefine stage;
  bypass0.valid := false;
  undefine bypass0.session;
  undefine bypass0.word;
  bypass1.valid := false;
  undefine bypass1.session;
  undefine bypass1.word;

  undefine command;
  command.valid := false;
  undefine response;
  response.valid := false;
  undefine control;
  control.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Requesters
-- ----------------------------------------------------------------------------

-- CmdSN either the expected one or the next, which the check must drop
ruleset s : session_t; ahead : boolean do
  rule "command"
    !command.valid
  ==>
  begin
    command.valid   := true;
    command.session := s;
    if !spec[s].open then
      command.cmdsn := 0;
    elsif ahead then
      command.cmdsn := next_sn(spec[s].exp);
    else
      command.cmdsn := spec[s].exp;
    end;
  end;
end;

-- only for a task that the reference counts as outstanding
ruleset s : session_t do
  rule "response"
    !response.valid & spec[s].open & spec[s].count > 0
  ==>
  begin
    response.valid   := true;
    response.session := s;
  end;
end;

-- one session operation at a time
ruleset s : session_t do
  rule "open"
    !control.valid & !(stage_valid & (stage.kind = OPEN | stage.kind = CLOSE | stage.kind = READ))
  ==>
  begin
    control.valid   := true;
    control.kind    := OPEN;
    control.session := s;
  end;
end;

ruleset s : session_t; k : kind_t do
  rule "close or read"
    (k = CLOSE | k = READ) &
    !control.valid & !(stage_valid & (stage.kind = OPEN | stage.kind = CLOSE | stage.kind = READ))
  ==>
  begin
    control.valid   := true;
    control.kind    := k;
    control.session := s;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

rule "clock"
  true
==>
var
  s         : session_t;
  word0     : word0_t;
  word1     : word1_t;
  new0      : word0_t;
  new1      : word1_t;
  wen0      : boolean;
  wen1      : boolean;
  open_in   : boolean;
  close_in  : boolean;
  open_out  : boolean;
  close_out : boolean;
  res       : result_t;
  issue     : boolean;
  next_req  : request_t;
  ren0      : boolean;
  ren1      : boolean;
  read0     : word0_t;
  read1     : word1_t;
begin
  -- data cycle: read data or bypass
  wen0 := false;
  wen1 := false;
  if stage_valid then
    s     := stage.session;
    word0 := rdata0;
    word1 := rdata1;
    if BYPASS & bypass0.valid then
      if bypass0.session = s then
        word0 := bypass0.word;
      end;
    end;
    if BYPASS & bypass1.valid then
      if bypass1.session = s then
        word1 := bypass1.word;
      end;
    end;

    -- flags in flops
    if FLAGS_AT_ISSUE then
      open_in  := stage.open_seen;
      close_in := stage.closing_seen;
    else
      open_in  := open[s];
      close_in := closing[s];
    end;
    open_out  := open_in;
    close_out := close_in;
    new0      := word0;
    new1      := word1;
    undefine res;

    -- new state
    switch stage.kind

    case WINDOW_CHECK:
      res.accept := false;
      if open_in & !close_in then
        if stage.cmdsn = word0.exp & at_or_before(stage.cmdsn, word0.max) then
          res.accept  := true;
          new0.exp    := next_sn(word0.exp);
          new1.count  := word1.count + 1;
          wen0        := true;
          wen1        := true;
        end;
      end;

    case RESPONSE:
      res.stat   := word1.stat;
      new1.stat  := next_sn(word1.stat);
      new0.max   := next_sn(word0.max);
      new1.count := word1.count - 1;
      res.exp    := new0.exp;
      res.max    := new0.max;
      wen0       := true;
      wen1       := true;
      if close_in & new1.count = 0 then
        open_out  := false;
        close_out := false;
      end;

    case OPEN:
      res.failed := open_in;
      if !open_in then
        open_out   := true;
        close_out  := false;
        new0.exp   := STAGE_EXP;
        new0.max   := STAGE_MAX;
        new1.stat  := STAGE_STAT;
        new1.count := 0;
        wen0       := true;
        wen1       := true;
      end;

    case CLOSE:
      res.failed := !open_in | close_in;
      if !res.failed then
        if word1.count = 0 then
          open_out := false;
        else
          close_out := true;
        end;
      end;

    case READ:
      if open_in then
        res.exp   := word0.exp;
        res.max   := word0.max;
        res.stat  := word1.stat;
        res.count := word1.count;
      end;
    end;

    -- results against the reference
    switch stage.kind
    case WINDOW_CHECK:
      assert res.accept = stage.expect.accept "window check result";
    case RESPONSE:
      assert res.stat = stage.expect.stat "response StatSN";
      assert res.exp  = stage.expect.exp  "response ExpCmdSN";
      assert res.max  = stage.expect.max  "response MaxCmdSN";
    case OPEN, CLOSE:
      assert res.failed = stage.expect.failed "operation result";
    case READ:
      if stage.after.open then
        assert res.exp   = stage.expect.exp   "read-back ExpCmdSN";
        assert res.max   = stage.expect.max   "read-back MaxCmdSN";
        assert res.stat  = stage.expect.stat  "read-back StatSN";
        assert res.count = stage.expect.count "read-back count";
      end;
    end;

    -- entry after this update against the reference
    assert open_out = stage.after.open & close_out = stage.after.closing "lost flag update";
    if stage.after.open then
      if wen0 then read0 := new0; else read0 := rf0[s]; end;
      if wen1 then read1 := new1; else read1 := rf1[s]; end;
      assert read0.exp = stage.after.exp & read0.max = stage.after.max "lost update of ExpCmdSN or MaxCmdSN";
      assert read1.stat = stage.after.stat & read1.count = stage.after.count "lost update of StatSN or count";
    end;
  end;

  -- arbitration: response, control, window check
  issue := true;
  undefine next_req;
  if response.valid then
    next_req.kind    := RESPONSE;
    next_req.session := response.session;
    response.valid   := false;
    undefine response.session;
  elsif control.valid then
    next_req.kind    := control.kind;
    next_req.session := control.session;
    control.valid    := false;
    undefine control.kind;
    undefine control.session;
  elsif command.valid then
    next_req.kind    := WINDOW_CHECK;
    next_req.session := command.session;
    next_req.cmdsn   := command.cmdsn;
    command.valid    := false;
    undefine command.session;
    undefine command.cmdsn;
  else
    issue := false;
  end;

  ren0 := false;
  ren1 := false;
  if issue then
    switch next_req.kind
    case WINDOW_CHECK, RESPONSE, READ:
      ren0 := true;
      ren1 := true;
    case CLOSE:
      ren1 := true;
    case OPEN:
    end;
    if FLAGS_AT_ISSUE then
      next_req.open_seen    := open[next_req.session];
      next_req.closing_seen := closing[next_req.session];
    end;
    spec_apply(spec[next_req.session], next_req);
  end;

  -- clock edge: reads see the word before this edge's write
  undefine rdata0;
  undefine rdata1;
  if ren0 then rdata0 := rf0[next_req.session]; end;
  if ren1 then rdata1 := rf1[next_req.session]; end;

  bypass0.valid := wen0;
  bypass1.valid := wen1;
  undefine bypass0.session;
  undefine bypass0.word;
  undefine bypass1.session;
  undefine bypass1.word;
  if stage_valid then
    if wen0 then
      rf0[s]          := new0;
      bypass0.session := s;
      bypass0.word    := new0;
    end;
    if wen1 then
      rf1[s]          := new1;
      bypass1.session := s;
      bypass1.word    := new1;
    end;
    open[s]    := open_out;
    closing[s] := close_out;

    -- a closed entry is not read again before an open rewrites it
    if !open_out then
      undefine rf0[s];
      undefine rf1[s];
    end;
  end;

  stage_valid := issue;
  stage       := next_req;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "closing only when open"
  forall s : session_t do closing[s] -> open[s] end;

invariant "count within the window"
  forall s : session_t do
    spec[s].open -> (spec[s].max + SN_SIZE + 1 - spec[s].exp) % SN_SIZE + spec[s].count <= WINDOW
  end;

liveness "all requests served"
  !command.valid & !response.valid & !control.valid & !stage_valid;
