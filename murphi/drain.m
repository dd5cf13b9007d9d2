-- Drain handshake

const
  STAGES : 3;
  PATTERNS : 8;
  WAIT_LIMIT : 3;

  -- Judge an acknowledge edge against the request as the stage saw it. A
  -- request flop reaches the stage's acknowledge flop one edge later and the
  -- capture flop one more, so the request two cycles back is the one to use.
  JUDGE_DELAY : 2;

  COUNT_LEVEL : false;

type
  stage_t : 0..STAGES - 1;
  pattern_t : 0..PATTERNS - 1;
  levels_t : array [stage_t] of boolean;
  phase_t : enum { IDLE, WAIT, DRAIN, RUN };
  command_t : enum { NONE, SAVE, RESTORE, RESTORE_EMPTY, CLEAR_BITMAP, RELEASE };
  work_t : enum { SAVING, RESTORING, RESTORING_EMPTY, CLEARING };
  fault_t : enum { GOOD, EARLY, FALL, STUCK };

  sequencer_t : record
    phase : phase_t;
    work : work_t;
    wait_count : 0..WAIT_LIMIT - 1;
    current : stage_t;
    advance : boolean;
    request : levels_t;
  end;

var
  sequencer : sequencer_t;
  drain_protocol : boolean;
  request_d1 : levels_t;
  request_d2 : levels_t;
  captured : levels_t;
  previous : levels_t;

  -- stages
  ack : levels_t;
  fault : fault_t;
  faulty : stage_t;

  -- checks
  honest : levels_t;
  honest_captured : levels_t;
  counted : levels_t;
  misbehaved : boolean;
  since_fault : 0..2;
  since_capture : 0..2;
  calm : boolean;

function bit(value : pattern_t; i : stage_t) : boolean;
begin
  return (value / (1 << i)) % 2 = 1;
end;

function all_low(levels : levels_t) : boolean;
begin
  return forall i : stage_t do !levels[i] end;
end;

function all_high(levels : levels_t) : boolean;
begin
  return forall i : stage_t do levels[i] end;
end;

function seen(i : stage_t) : boolean;
begin
  if JUDGE_DELAY = 2 then
    return request_d2[i];
  elsif JUDGE_DELAY = 1 then
    return request_d1[i];
  else
    return sequencer.request[i];
  end;
end;

-- Stage behaviour
function may_move(i : stage_t; level : boolean) : boolean;
begin
  if level = ack[i] then
    return true;
  elsif level then
    return sequencer.request[i] | (fault = EARLY & faulty = i);
  else
    return (!sequencer.request[i] & !(fault = STUCK & faulty = i))
         | (sequencer.request[i] & fault = FALL & faulty = i);
  end;
end;

function moves_allowed(pattern : pattern_t) : boolean;
begin
  return forall i : stage_t do may_move(i, bit(pattern, i)) end;
end;

procedure go_idle(var next : sequencer_t);
begin
  next.phase := IDLE;
  undefine next.work;
  undefine next.wait_count;
  undefine next.current;
  undefine next.advance;
end;

procedure drop_requests(var next : sequencer_t);
begin
  for i : stage_t do
    next.request[i] := false;
    counted[i] := false;
  end;
end;

procedure start_work(var next : sequencer_t; work : work_t);
begin
  if work = RESTORING_EMPTY then
    cover "restore of length 0 releases" true;
    drop_requests(next);
    go_idle(next);
  else
    next.phase := RUN;
    next.work := work;
    undefine next.wait_count;
    undefine next.current;
    undefine next.advance;
  end;
end;

-- Sequencer progress
procedure step(var next : sequencer_t);
begin
  switch sequencer.phase
  case IDLE:
  case WAIT:
    if all_low(captured) then
      assert "drain starts over a raised acknowledge"
        forall i : stage_t do !ack[i] end | misbehaved;
      next.phase := DRAIN;
      undefine next.wait_count;
      next.current := 0;
      next.advance := false;
      next.request[0] := true;
      undefine since_capture;
    elsif sequencer.wait_count = WAIT_LIMIT - 1 then
      cover "wait times out" true;
      go_idle(next);
    else
      next.wait_count := sequencer.wait_count + 1;
    end;
  case DRAIN:
    if sequencer.advance then
      assert "next request later than two cycles after the capture"
        !isundefined(since_capture) & since_capture = 1;
      if sequencer.current = STAGES - 1 then
        start_work(next, sequencer.work);
      else
        next.current := sequencer.current + 1;
        next.advance := false;
        next.request[sequencer.current + 1] := true;
        assert "request out of pipeline order" counted[sequencer.current];
        undefine since_capture;
      end;
    end;
  case RUN:
  end;
end;

-- Acknowledge messages
procedure take_rise(var next : sequencer_t; i : stage_t);
begin
  switch sequencer.phase
  case DRAIN:
    if i = sequencer.current & !sequencer.advance then
      assert "counted an acknowledge that did not rise while requested"
        honest_captured[i];
      next.advance := true;
      counted[i] := true;
    elsif i < sequencer.current then
      -- a rise again after a fall that was flagged
      assert "rise again without a flagged fall" drain_protocol;
    else
      error "acknowledge rose ahead of the drain";
    end;
  case IDLE, WAIT, RUN:
    if all_high(sequencer.request) then
      assert "rise again without a flagged fall" drain_protocol;
    end;
    -- otherwise a late rise of an aborted drain, never counted
  end;
end;

procedure take_acknowledges(var next : sequencer_t);
begin
  for i : stage_t do
    if captured[i] != previous[i] then
      if captured[i] & !seen(i) then
        drain_protocol := true;
      elsif !captured[i] & seen(i) then
        drain_protocol := true;
      elsif captured[i] & !COUNT_LEVEL then
        take_rise(next, i);
      end;
    end;
    if COUNT_LEVEL & captured[i] & seen(i) & sequencer.phase = DRAIN then
      if i = sequencer.current & !sequencer.advance then
        assert "counted an acknowledge that did not rise while requested"
          honest_captured[i];
        next.advance := true;
        counted[i] := true;
      end;
    end;
  end;
end;

-- Command messages
function work_for(command : command_t) : work_t;
begin
  switch command
  case SAVE:
    return SAVING;
  case RESTORE:
    return RESTORING;
  else
    return RESTORING_EMPTY;
  end;
end;

procedure take_command(var next : sequencer_t; command : command_t);
begin
  switch sequencer.phase
  case IDLE:
    switch command
    case NONE:
    case SAVE, RESTORE, RESTORE_EMPTY:
      if all_high(sequencer.request) then
        start_work(next, work_for(command));
      elsif all_low(sequencer.request) then
        next.phase := WAIT;
        next.work := work_for(command);
        next.wait_count := 0;
      else
        error "idle with part of the requests high";
      end;
    case RELEASE:
      drop_requests(next);
    case CLEAR_BITMAP:
      start_work(next, CLEARING);
    end;
  case WAIT, DRAIN:
    switch command
    case NONE:
    case RELEASE:
      go_idle(next);
      drop_requests(next);
      cover "release aborts a drain" true;
    else
      cover "command rejected during a drain" true;
    end;
  case RUN:
    cover "command rejected while busy" command != NONE;
  end;
end;

-- Work messages
procedure take_finish(var next : sequencer_t);
begin
  if sequencer.phase != RUN then
    error "work finished outside a command";
  end;
  if sequencer.work = RESTORING then
    drop_requests(next);
  end;
  go_idle(next);
end;

ruleset kind : fault_t; stage : stage_t do
  startstate "power up"
  begin
    sequencer.phase := IDLE;
    undefine sequencer.work;
    undefine sequencer.wait_count;
    undefine sequencer.current;
    undefine sequencer.advance;
    for i : stage_t do
      sequencer.request[i] := false;
      request_d1[i] := false;
      request_d2[i] := false;
      captured[i] := false;
      previous[i] := false;
      ack[i] := false;
      honest[i] := false;
      honest_captured[i] := false;
      counted[i] := false;
    end;
    drain_protocol := false;
    fault := kind;
    if kind = GOOD then
      undefine faulty;
    else
      faulty := stage;
    end;
    misbehaved := false;
    undefine since_fault;
    undefine since_capture;
    calm := false;
  end;
end;

-- One clk cycle
ruleset pattern : pattern_t; command : command_t; finish : boolean;
        reset : boolean; control_reset : boolean do
  rule "cycle"
    moves_allowed(pattern)
    & (command = NONE | (!control_reset & !calm))
    & (!finish | (sequencer.phase = RUN & !reset))
    & !(reset & calm)
  ==>
  var
    level : levels_t;
    next : sequencer_t;
  begin
    for i : stage_t do
      level[i] := bit(pattern, i);
    end;
    next := sequencer;

    -- run the sequencer
    take_acknowledges(next);
    if reset then
      go_idle(next);
      drop_requests(next);
      cover "command dropped in reset" command != NONE;
    else
      step(next);
      if finish then
        take_finish(next);
      end;
      take_command(next, command);
    end;

    -- check the stages
    if misbehaved & since_fault < 2 then
      since_fault := since_fault + 1;
    end;
    for i : stage_t do
      if (level[i] & !ack[i] & !sequencer.request[i])
       | (!level[i] & ack[i] & sequencer.request[i]) then
        if !misbehaved then
          since_fault := 0;
        end;
        misbehaved := true;
      end;
      honest_captured[i] := honest[i];
      honest[i] := level[i] & sequencer.request[i] & (honest[i] | !ack[i]);
    end;
    if sequencer.phase = DRAIN & next.phase = DRAIN then
      if ack[sequencer.current] & !captured[sequencer.current] then
        since_capture := 0;
      elsif !isundefined(since_capture) & since_capture < 2 then
        since_capture := since_capture + 1;
      end;
    end;

    -- clock the flops
    previous := captured;
    captured := ack;
    request_d2 := request_d1;
    request_d1 := sequencer.request;
    ack := level;
    sequencer := next;
    assert "requests high after reset" !reset | all_low(sequencer.request);
  end;
end;

rule "software stops"
  !calm
==>
  calm := true;
end;

invariant "requests in pipeline order"
  forall i : stage_t do i = 0 | !sequencer.request[i] | sequencer.request[i - 1] end;

invariant "requests all or none outside a drain"
  sequencer.phase = DRAIN | all_low(sequencer.request) | all_high(sequencer.request);

invariant "protocol error only from a misbehaving stage"
  drain_protocol -> misbehaved;

invariant "misbehaviour flagged within two cycles"
  (misbehaved & !isundefined(since_fault) & since_fault = 2)
    -> drain_protocol;

liveness "every command ends"
  sequencer.phase = IDLE | (calm & misbehaved);

cover "drain completes" sequencer.phase = RUN & sequencer.work != CLEARING;
cover "protocol error" drain_protocol;
