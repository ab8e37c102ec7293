-- Senna-RE lane context loop, one clock rule firing per edge

const
  SLOTS : 2;
  WORDS : 2;
  VERSIONS : 2;

  -- decided rule: a slot may issue while its previous bin is in Write
  ISSUE_IN_WRITE : true;

  -- planted errors
  PLANT_NO_BYPASS : false;
  PLANT_EARLY_RESULT : false;
  PLANT_KEEP_DIRTY : false;

type
  -- Slots, words and halves are interchangeable, which lets the checker
  -- fold symmetric states together.
  slot_t : scalarset(SLOTS);
  word_t : scalarset(WORDS);
  half_t : scalarset(2);
  generation_t : 0..1;

  -- snapshot state, a state left by an earlier candidate, or a private
  -- state 2 + VERSIONS * generation + version
  value_t : 0..2*VERSIONS+1;

  slot_state_t : enum { IDLE, RUNNING, DRAINING, FINISHED };

  -- generation and expected are what the abstract context array said at issue
  stage_t : record
    valid : boolean;
    slot : slot_t;
    word : word_t;
    half : half_t;
    last : boolean;
    generation : generation_t;
    expected : value_t;
    data : array [half_t] of value_t;
    value : value_t;
  end;

  write_t : record
    valid : boolean;
    slot : slot_t;
    word : word_t;
    half : half_t;
    value : value_t;
  end;

var
  state : array [slot_t] of slot_state_t;
  private : array [slot_t] of array [word_t] of array [half_t] of value_t;
  dirty : array [slot_t] of array [word_t] of array [half_t] of boolean;
  read_stage : stage_t;
  select_stage : stage_t;
  update_stage : stage_t;
  write_stage : stage_t;
  last_write : write_t;

  -- abstract context array, updated at issue
  generation : array [slot_t] of generation_t;
  latest : array [slot_t] of array [word_t] of array [half_t] of value_t;

const
  SNAPSHOT : 0;
  OLD : 1;

function next_value(v : value_t; g : generation_t) : value_t;
begin
  if v = SNAPSHOT | v = OLD then
    return 2 + VERSIONS * g;
  else
    return 2 + VERSIONS * g + ((v - 2) % VERSIONS + 1) % VERSIONS;
  endif;
end;

function generation_of(v : value_t) : generation_t;
begin
  return (v - 2) / VERSIONS;
end;

-- A slot has a bin in the pipeline from its issue until that bin reaches
-- Write, so it may issue again four cycles after its previous issue.
function can_issue(s : slot_t) : boolean;
begin
  return state[s] = RUNNING
       & !(read_stage.valid & read_stage.slot = s)
       & !(select_stage.valid & select_stage.slot = s)
       & !(update_stage.valid & update_stage.slot = s)
       & !(write_stage.valid & write_stage.slot = s & !ISSUE_IN_WRITE);
end;

function can_start(s : slot_t) : boolean;
begin
  return state[s] = IDLE | state[s] = FINISHED;
end;

procedure clear_stage(var st : stage_t);
begin
  undefine st;
  st.valid := false;
end;

-- Select: the private half if its dirty bit is set, else the snapshot
function chosen() : value_t;
begin
  if dirty[select_stage.slot][select_stage.word][select_stage.half] then
    return select_stage.data[select_stage.half];
  endif;
  return SNAPSHOT;
end;

function foreign(v : value_t; g : generation_t) : boolean;
begin
  return v >= 2 & generation_of(v) != g;
end;

procedure check_select();
var value : value_t;
begin
  if select_stage.valid then
    value := chosen();
    if value != select_stage.expected then
      assert select_stage.expected != SNAPSHOT & !foreign(value, select_stage.generation) "new candidate sees the previous candidate's state";
      error "read does not see the latest state of its context";
    endif;
  endif;
end;

-- The read is captured on this edge and sees the RAM before this edge's write.
procedure capture(var incoming : stage_t; s : slot_t; w : word_t; h : half_t; last : boolean);
begin
  incoming.valid := true;
  incoming.slot := s;
  incoming.word := w;
  incoming.half := h;
  incoming.last := last;
  incoming.generation := generation[s];
  incoming.expected := latest[s][w][h];
  incoming.data := private[s][w];
end;

procedure account(s : slot_t; w : word_t; h : half_t; last : boolean);
begin
  latest[s][w][h] := next_value(latest[s][w][h], generation[s]);
  if last then
    state[s] := PLANT_EARLY_RESULT ? FINISHED : DRAINING;
  endif;
end;

-- First beat: dirty bits cleared, walker loaded. What earlier candidates
-- left in the RAM is marked OLD, which keeps the state count down and still
-- shows any use of it.
procedure start(s : slot_t);
begin
  for w : word_t do
    for h : half_t do
      private[s][w][h] := OLD;
      dirty[s][w][h] := dirty[s][w][h] & PLANT_KEEP_DIRTY;
      latest[s][w][h] := SNAPSHOT;
    endfor;
  endfor;
  generation[s] := 1 - generation[s];
  state[s] := RUNNING;
end;

procedure advance();
var next_select : stage_t;
var next_update : stage_t;
var next_write : stage_t;
begin
  -- Read: the bypass replaces the half written on the capture edge
  next_select := read_stage;
  if read_stage.valid & last_write.valid & !PLANT_NO_BYPASS then
    if last_write.slot = read_stage.slot & last_write.word = read_stage.word then
      next_select.data[last_write.half] := last_write.value;
    endif;
  endif;

  -- Select
  next_update := select_stage;
  if select_stage.valid then
    next_update.value := chosen();
    undefine next_update.data;
  endif;

  -- Update
  next_write := update_stage;
  if update_stage.valid then
    next_write.value := next_value(update_stage.value, update_stage.generation);
  endif;

  -- Write, with the dirty bit on the same edge
  undefine last_write;
  last_write.valid := false;
  if write_stage.valid then
    private[write_stage.slot][write_stage.word][write_stage.half] := write_stage.value;
    dirty[write_stage.slot][write_stage.word][write_stage.half] := true;
    last_write.valid := true;
    last_write.slot := write_stage.slot;
    last_write.word := write_stage.word;
    last_write.half := write_stage.half;
    last_write.value := write_stage.value;
    if write_stage.last & !PLANT_EARLY_RESULT then
      state[write_stage.slot] := FINISHED;
    endif;
  endif;

  select_stage := next_select;
  update_stage := next_update;
  write_stage := next_write;
  clear_stage(read_stage);
end;

startstate "reset"
begin
  for s : slot_t do
    state[s] := IDLE;
    generation[s] := 0;
    for w : word_t do
      for h : half_t do
        private[s][w][h] := OLD;
        dirty[s][w][h] := false;
      endfor;
    endfor;
  endfor;
  undefine latest;
  clear_stage(read_stage);
  clear_stage(select_stage);
  clear_stage(update_stage);
  clear_stage(write_stage);
  undefine last_write;
  last_write.valid := false;
end;

-- One rule firing is one clock edge. A cycle may issue one bin and take one
-- first beat. Any ready slot can win the rotation, so the rotation pointer
-- is left out.

rule "clock"
  true
==>
begin
  check_select();
  advance();
end;

ruleset s : slot_t; w : word_t; h : half_t; last : boolean do
  rule "clock, slot issues"
    can_issue(s)
  ==>
  var incoming : stage_t;
  begin
    check_select();
    clear_stage(incoming);
    capture(incoming, s, w, h, last);
    advance();
    read_stage := incoming;
    account(s, w, h, last);
  end;
endruleset;

ruleset b : slot_t do
  rule "clock, first beat"
    can_start(b)
  ==>
  begin
    check_select();
    start(b);
    advance();
  end;
endruleset;

ruleset s : slot_t; w : word_t; h : half_t; last : boolean; b : slot_t do
  rule "clock, slot issues, first beat"
    can_issue(s) & can_start(b)
  ==>
  var incoming : stage_t;
  begin
    check_select();
    clear_stage(incoming);
    capture(incoming, s, w, h, last);
    start(b);
    advance();
    read_stage := incoming;
    account(s, w, h, last);
  end;
endruleset;

-- A finished slot's RAM and dirty bits do not change until its next first
-- beat, which the top does not send while a readout is in flight, so the
-- readout is checked in one step.
ruleset s : slot_t; w : word_t do
  rule "readout"
    state[s] = FINISHED
  ==>
  begin
    for h : half_t do
      assert dirty[s][w][h] = (latest[s][w][h] != SNAPSHOT) "readout dirty bit wrong";
      if dirty[s][w][h] then
        assert private[s][w][h] = latest[s][w][h] "write lost";
      endif;
    endfor;
  end;
endruleset;
