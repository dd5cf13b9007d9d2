-- Save issue pacing

const
  LANES : 4;
  BEAT : 4;
  GROUP_WORDS : LANES + 1;
  ASSEMBLER_WORDS : BEAT - 1 + GROUP_WORDS;
  STAGING_BEATS : 4;
  ROW_GROUPS : 2;
  NUMBERS : 2;
  IN_FLIGHT_WORDS : 63;

  -- Cycles from the row read, as the full-size 12 and 9 scaled to an
  -- assembler that completes at most two beats at once instead of three.
  PORT_LIMIT : 11;
  WRITE_LIMIT : 8;
  AGE_CAP : PORT_LIMIT + 1;

  MERGE_STAGE : 6;
  REREAD : true;

type
  stage_t : 2..MERGE_STAGE;
  words_t : 0..GROUP_WORDS;
  age_t : 0..AGE_CAP;
  entry_t : 0..STAGING_BEATS - 1;
  number_t : 0..NUMBERS - 1;

  group_t : record
    words : words_t;
    last : boolean;
    age : age_t;
  end;

  candidate_t : record
    position : 0..ROW_GROUPS - 1;
    words : words_t;
    last : boolean;
    read : boolean;
    age : age_t;
  end;

  beat_t : record
    valid : boolean;
    number : number_t;
    words : 1..BEAT;
    age : age_t;
  end;

var
  -- scanner
  candidate : candidate_t;
  scanning : boolean;
  model_words : 0..ASSEMBLER_WORDS + GROUP_WORDS;
  model_closing : boolean;
  credits : -4 * STAGING_BEATS..STAGING_BEATS;
  credit_return : boolean;

  -- stages 2 to 6
  pipe : array [stage_t] of group_t;

  -- assembler
  held : 0..ASSEMBLER_WORDS + GROUP_WORDS;
  complete_age : age_t;
  closing : boolean;
  closing_age : age_t;
  emitted : number_t;

  -- staging and port
  to_write : beat_t;
  staging : array [entry_t] of beat_t;
  head : entry_t;
  stored : 0..STAGING_BEATS;
  port : beat_t;

  -- checks
  outstanding : 0..IN_FLIGHT_WORDS;
  loaded : number_t;
  backpressured : boolean;
  wrote : boolean;
  gave_way : boolean;

function floor_beats(words : 0..ASSEMBLER_WORDS + GROUP_WORDS) : 0..3;
begin
  return words / BEAT;
end;

function older(age : age_t) : age_t;
begin
  if age < AGE_CAP then
    return age + 1;
  else
    return AGE_CAP;
  end;
end;

procedure empty_beat(var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.number;
  undefine beat.words;
  undefine beat.age;
end;

procedure empty_group(var group : group_t);
begin
  group.words := 0;
  undefine group.last;
  undefine group.age;
end;

function fits() : boolean;
begin
  return model_words + candidate.words <= ASSEMBLER_WORDS;
end;

function needed_credits() : 0..3;
var
  total : 0..ASSEMBLER_WORDS + GROUP_WORDS;
  needed : 0..3;
begin
  total := model_words + candidate.words;
  needed := floor_beats(total) - floor_beats(model_words);
  if candidate.last & total % BEAT != 0 then
    needed := needed + 1;
  end;
  return needed;
end;

function issues() : boolean;
begin
  return scanning & candidate.read & fits() & needed_credits() <= credits;
end;

function finished() : boolean;
begin
  return !scanning & model_words = 0
       & (forall k : stage_t do pipe[k].words = 0 end)
       & held = 0 & !closing & !to_write.valid & stored = 0 & !port.valid;
end;

ruleset words : 2..GROUP_WORDS; last : boolean do
  startstate "save starts"
  begin
    candidate.position := 0;
    candidate.words := words;
    candidate.last := last;
    candidate.read := false;
    candidate.age := 0;
    scanning := true;
    model_words := 0;
    model_closing := false;
    credits := STAGING_BEATS;
    credit_return := false;
    for k : stage_t do
      empty_group(pipe[k]);
    end;
    held := 0;
    undefine complete_age;
    closing := false;
    undefine closing_age;
    emitted := 0;
    empty_beat(to_write);
    for e : entry_t do
      empty_beat(staging[e]);
    end;
    head := 0;
    stored := 0;
    empty_beat(port);
    outstanding := 0;
    loaded := 0;
    backpressured := false;
    wrote := false;
    gave_way := false;
  end;
end;

-- One clk cycle
ruleset ready : boolean; words : 2..GROUP_WORDS; last : boolean do
  rule "cycle"
    !finished()
    & (ready | port.valid)
    & ((issues() & !candidate.last) | (words = GROUP_WORDS & !last))
  ==>
  var
    issue : boolean;
    needed : 0..3;
    arriving : group_t;
    beat : beat_t;
    stall : boolean;
    read : boolean;
    write_entry : entry_t;
    moved : boolean;
    yielded : boolean;
  begin
    stall := port.valid & !ready;

    -- decide issue at stage 1
    issue := issues();
    if issue then
      needed := needed_credits();
    end;
    cover "pacing holds a group" scanning & candidate.read & !issue;

    -- update the assembler model
    if issue then
      model_words := model_words + candidate.words;
      model_closing := candidate.last;
      credits := credits - needed;
      assert "too many words in flight"
        outstanding + candidate.words <= IN_FLIGHT_WORDS;
      outstanding := outstanding + candidate.words;
    end;
    if model_words >= BEAT then
      model_words := model_words - BEAT;
    elsif model_closing then
      model_words := 0;
    end;
    if credit_return then
      credits := credits + 1;
    end;

    -- merge the group at stage 6
    arriving := pipe[MERGE_STAGE];
    empty_beat(beat);
    if arriving.words > 0 then
      assert "assembler overflow" held + arriving.words <= ASSEMBLER_WORDS;
      cover "assembler full" held + arriving.words = ASSEMBLER_WORDS;
      if held < BEAT & held + arriving.words >= BEAT then
        complete_age := arriving.age;
      end;
      held := held + arriving.words;
      if arriving.last then
        closing := true;
        closing_age := arriving.age;
      end;
    end;

    -- emit one beat
    if held >= BEAT then
      beat.valid := true;
      beat.words := BEAT;
      beat.age := complete_age;
      held := held - BEAT;
      if held >= BEAT then
        complete_age := arriving.age;
      else
        undefine complete_age;
      end;
    elsif closing & held > 0 then
      beat.valid := true;
      beat.words := held;
      beat.age := closing_age;
      held := 0;
    end;
    if closing & held = 0 then
      closing := false;
      undefine closing_age;
    end;
    if beat.valid then
      beat.number := emitted;
      emitted := (emitted + 1) % NUMBERS;
    end;

    -- write the staging buffer at stage 7, read it at stage 8
    read := stored > 0 & (!port.valid | ready);
    if to_write.valid then
      assert "staging overflow" stored < STAGING_BEATS;
      assert "beat written late" to_write.age <= WRITE_LIMIT;
      cover "beat written at the limit" to_write.age = WRITE_LIMIT;
      write_entry := (head + stored) % STAGING_BEATS;
      if read & write_entry % 2 = head % 2 then
        assert "staging macros meet without backpressure" backpressured;
        cover "staging read gives way to a write" true;
        read := false;
      end;
    end;
    yielded := stored > 0 & (!port.valid | ready) & !read;

    -- load the port register at stage 9
    moved := false;
    if read then
      assert "port idle while an older beat waits"
        (stored = 1 & wrote) | (port.valid & ready) | gave_way;
      assert "beat out of order" staging[head].number = loaded;
      if staging[head].words < BEAT then
        assert "padded beat before the end of the record"
          !scanning & held = 0 & !to_write.valid & stored = 1
          & forall k : stage_t do pipe[k].words = 0 end;
      end;
      loaded := (loaded + 1) % NUMBERS;
      outstanding := outstanding - staging[head].words;
      if !backpressured then
        assert "beat later than the port limit"
          staging[head].age + 1 <= PORT_LIMIT;
        cover "beat one cycle inside the port limit"
          staging[head].age + 1 = PORT_LIMIT - 1;
      end;
      port := staging[head];
      if !backpressured then
        port.age := older(port.age);
      end;
      empty_beat(staging[head]);
      head := (head + 1) % STAGING_BEATS;
      stored := stored - 1;
      moved := true;
    elsif port.valid & ready then
      empty_beat(port);
    end;
    credit_return := moved;
    gave_way := yielded;
    wrote := to_write.valid;
    if to_write.valid then
      staging[(head + stored) % STAGING_BEATS] := to_write;
      stored := stored + 1;
      cover "staging full" stored = STAGING_BEATS;
    end;
    to_write := beat;

    -- age the rest
    if !backpressured then
      for e : entry_t do
        if staging[e].valid then
          staging[e].age := older(staging[e].age);
        end;
      end;
      if !moved & port.valid then
        port.age := older(port.age);
      end;
    end;
    if to_write.valid then
      to_write.age := older(to_write.age);
    end;
    if held >= BEAT then
      complete_age := older(complete_age);
    end;
    if closing then
      closing_age := older(closing_age);
    end;
    if stall then
      backpressured := true;
      for e : entry_t do
        undefine staging[e].age;
      end;
      undefine port.age;
    end;

    -- shift stages 2 to 6
    for k := MERGE_STAGE to 3 by -1 do
      pipe[k] := pipe[k - 1];
      if pipe[k].words > 0 then
        pipe[k].age := older(pipe[k].age);
      end;
    end;
    if issue then
      pipe[2].words := candidate.words;
      pipe[2].last := candidate.last;
      pipe[2].age := older(candidate.age);
    else
      empty_group(pipe[2]);
    end;

    -- read the row of the next candidate at stage 0
    if issue & candidate.last then
      scanning := false;
      undefine candidate;
    elsif issue then
      if !REREAD & candidate.position + 1 < ROW_GROUPS then
        candidate.age := older(candidate.age);
      else
        candidate.age := 1;
      end;
      candidate.position := (candidate.position + 1) % ROW_GROUPS;
      candidate.words := words;
      candidate.last := last;
      candidate.read := true;
    elsif scanning then
      if REREAD then
        candidate.age := 1;
      else
        candidate.age := older(candidate.age);
      end;
      candidate.read := true;
    end;
  end;
end;

invariant "words leave complete"
  finished() -> (outstanding = 0 & loaded = emitted);

invariant "credits cover the staging buffer"
  credits + stored + (to_write.valid ? 1 : 0) + (credit_return ? 1 : 0)
    <= STAGING_BEATS;

invariant "a group can always issue once the rest has drained"
  (scanning & candidate.read & held < BEAT & !closing & !to_write.valid
   & stored = 0 & !port.valid & !credit_return
   & forall k : stage_t do pipe[k].words = 0 end)
    -> issues();

cover "backpressure fills the staging buffer" stored = STAGING_BEATS & port.valid;
