-- Senna-RE context protocol: dispatcher, lanes, command queue and snapshot stack

const
  LANES : 1;
  SLOTS : 2;
  DEPTHS : 2;
  WORDS : 2;
  TAGS : 1;

  -- 2: a held candidate leaves word 1 clean or dirty, 1: always dirty
  DIRTY_CHOICES : 2;

  -- the last lane can be disabled and enabled again
  LANE_TOGGLE : false;

  -- the progress check, which takes most of the run time
  DRAIN_CHECK : false;

  -- a waiting first beat closes the open candidate
  CLOSE_ON_PRESENT : true;

  -- decided rules
  COMMIT_CLAIMS_SLOT : true;
  START_STALE : true;
  LANE_CLOCK_ON_REQUEST : true;
  CURRENT_EPOCH_PLACED : true;
  COMMIT_WAITS_FOR_SELECT : true;
  COMMIT_KEEPS_ORDER : true;
  EPOCH_COUNTS_SELECTS : true;

  -- planted errors
  PLANT_COMMIT_STALE : false;
  PLANT_SELECT_SKIPS_CHANGED : false;
  PLANT_RELEASE_ANY_TAG : false;

type
  lane_t : 0..LANES-1;
  slot_t : 0..SLOTS-1;
  depth_t : 0..DEPTHS-1;
  word_t : 0..WORDS-1;
  tag_t : 0..TAGS-1;
  epoch_t : 0..1;
  count_t : 0..SLOTS;
  selects_t : 0..3;
  mask_t : 0..DIRTY_CHOICES-1;

  slot_state_t : enum { FREE, RUNNING, HELD, COMMITTING };

  dispatch_t : record
    state : slot_state_t;
    tag : tag_t;
    hold : boolean;
    start : depth_t;
    stale : boolean;
  end;

  lane_state_t : enum { FINISHED, OPEN, CLOSED };

  -- base_ok: the start depth still holds the words the candidate started from
  lane_slot_t : record
    state : lane_state_t;
    dirty : array [word_t] of boolean;
    base_ok : array [word_t] of boolean;
  end;

  -- source: depth that last wrote the snapshot word
  -- fresh: that depth has not been written since
  -- current: the word is what the SELECT of the current epoch loaded
  lane_rec_t : record
    slot : array [slot_t] of lane_slot_t;
    result_count : count_t;
    result : array [slot_t] of slot_t;
    enable : boolean;
    source : array [word_t] of depth_t;
    fresh : array [word_t] of boolean;
    current : array [word_t] of boolean;
  end;

  opcode_t : enum { INIT, COPY, COMMIT, RELEASE, SELECT };
  queue_index_t : 0..1;
  queue_count_t : 0..2;

  command_t : record
    op : opcode_t;
    lane : lane_t;
    slot : slot_t;
    tag : tag_t;
    src : depth_t;
    dst : depth_t;
  end;

  -- early: a first beat of the mode decision's current epoch that already
  -- waited when the mode decision sent a SELECT
  -- ahead: SELECTs still to finish before the beat's epoch, as the
  -- dispatcher judges it from the bit; lead: the same as the mode decision
  -- meant it
  beat_t : record
    valid : boolean;
    tag : tag_t;
    epoch : epoch_t;
    hold : boolean;
    last : boolean;
    early : boolean;
    ahead : selects_t;
    lead : selects_t;
  end;

  commit_t : record
    busy : boolean;
    lost : boolean;
    lane : lane_t;
    slot : slot_t;
    start : depth_t;
    dst : depth_t;
    word : word_t;
  end;

var
  dispatch : array [lane_t] of array [slot_t] of dispatch_t;
  lanes : array [lane_t] of lane_rec_t;
  loaded_valid : boolean;
  loaded : depth_t;
  changed : array [word_t] of boolean;
  epoch : epoch_t;
  open_valid : boolean;
  open_lane : lane_t;
  open_slot : slot_t;
  port : beat_t;
  queue : array [queue_index_t] of command_t;
  queue_count : queue_count_t;
  commit : commit_t;
  select_pending : boolean;
  select_depth : depth_t;
  rate_valid : boolean;
  rate_lane : lane_t;
  rate_slot : slot_t;

  -- the epoch as the mode decision counts it, and whether it has sent a SELECT
  md_epoch : epoch_t;
  md_selected : boolean;

-- lane helpers

function lane_running(l : lane_t) : boolean;
begin
  for s : slot_t do
    if lanes[l].slot[s].state != FINISHED then
      return true;
    endif;
  endfor;
  return false;
end;

-- Unless LANE_CLOCK_ON_REQUEST, a disabled lane with no running slot stops
-- its clock and loses any request that reaches it.
function lane_clocked(l : lane_t) : boolean;
begin
  return LANE_CLOCK_ON_REQUEST | lanes[l].enable | lane_running(l);
end;

function result_queued(l : lane_t; s : slot_t) : boolean;
begin
  for i : slot_t do
    if i < lanes[l].result_count then
      if lanes[l].result[i] = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure lane_close(l : lane_t; s : slot_t);
begin
  assert lanes[l].slot[s].state = OPEN "close of a slot that is not open";
  lanes[l].slot[s].state := CLOSED;
end;

procedure lane_finish(l : lane_t; s : slot_t);
begin
  assert lanes[l].result_count < SLOTS "result queue overflow";
  lanes[l].result[lanes[l].result_count] := s;
  lanes[l].result_count := lanes[l].result_count + 1;
  lanes[l].slot[s].state := FINISHED;
end;

procedure lane_snapshot_write(l : lane_t; d : depth_t; w : word_t);
begin
  assert !lane_running(l) "snapshot write while a slot of the lane runs";
  if lane_clocked(l) then
    lanes[l].source[w] := d;
    lanes[l].fresh[w] := true;
  endif;
end;

-- dispatcher helpers

procedure close_open();
begin
  lane_close(open_lane, open_slot);
  open_valid := false;
  undefine open_lane;
  undefine open_slot;
end;

procedure free_slot(l : lane_t; s : slot_t);
begin
  undefine dispatch[l][s];
  dispatch[l][s].state := FREE;
  undefine lanes[l].slot[s].dirty;
  undefine lanes[l].slot[s].base_ok;
end;

function free_count(l : lane_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if dispatch[l][s].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function any_changed() : boolean;
begin
  for w : word_t do
    if changed[w] then
      return true;
    endif;
  endfor;
  return false;
end;

function any_running() : boolean;
begin
  for l : lane_t do
    for s : slot_t do
      if dispatch[l][s].state = RUNNING then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function held_with(l : lane_t; s : slot_t; tag : tag_t) : boolean;
begin
  return dispatch[l][s].state = HELD & dispatch[l][s].tag = tag;
end;

function lane_has_running(l : lane_t) : boolean;
begin
  for s : slot_t do
    if dispatch[l][s].state = RUNNING then
      return true;
    endif;
  endfor;
  return false;
end;

function queued_selects() : selects_t;
var n : selects_t;
begin
  n := 0;
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].op = SELECT then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- SELECTs taken by the command port that have not finished
function outstanding() : selects_t;
begin
  return (select_pending ? 1 : 0) + queued_selects();
end;

-- The bit tells only two epochs apart, so the dispatcher takes the latest
-- epoch with the beat's bit among the current one and those of the
-- outstanding SELECTs, and counts down as they finish.
function beat_current() : boolean;
begin
  return port.epoch = epoch & (!EPOCH_COUNTS_SELECTS | port.ahead = 0);
end;

-- A first beat of the current epoch waits on the port and an enabled lane
-- has a free slot for it, or with soon also a running slot that will free.
function first_waits(soon : boolean) : boolean;
begin
  return port.valid & loaded_valid & beat_current()
         & exists l : lane_t do
             lanes[l].enable & (free_count(l) > 0 | (soon & lane_has_running(l)))
           endexists;
end;

function early_left(soon : boolean) : boolean;
begin
  return first_waits(soon) & port.early;
end;

-- stack write: stale marking, changed words, and what the copies still match

procedure stack_write(d : depth_t; w : word_t; committing : boolean; cl : lane_t; cs : slot_t);
begin
  for l : lane_t do
    for s : slot_t do
      if (dispatch[l][s].state = RUNNING | dispatch[l][s].state = HELD)
         & !(committing & l = cl & s = cs) then
        if dispatch[l][s].hold then
          if dispatch[l][s].start = d then
            dispatch[l][s].stale := true;
            lanes[l].slot[s].base_ok[w] := false;
          endif;
        endif;
      endif;
    endfor;
    if !isundefined(lanes[l].source[w]) then
      if lanes[l].source[w] = d then
        lanes[l].fresh[w] := false;
      endif;
    endif;
  endfor;
  if loaded_valid then
    if loaded = d then
      changed[w] := true;
    endif;
  endif;
end;

-- command queue

-- A COMMIT or RELEASE is refused as it leaves the queue, from its slot's
-- state, tag and stale flag at that moment.
function refused(c : command_t) : boolean;
begin
  switch c.op
  case RELEASE:
    return !held_with(c.lane, c.slot, c.tag);
  case COMMIT:
    return !held_with(c.lane, c.slot, c.tag) | (dispatch[c.lane][c.slot].stale & !PLANT_COMMIT_STALE);
  else
    return false;
  endswitch;
end;

function ready(c : command_t) : boolean;
begin
  switch c.op
  case RELEASE:
    return true;
  case COMMIT:
    return !commit.busy & !(COMMIT_WAITS_FOR_SELECT & select_pending & select_depth = c.dst);
  case SELECT:
    return !commit.busy & !select_pending & !(CURRENT_EPOCH_PLACED & first_waits(true));
  else
    return !commit.busy & !select_pending;
  endswitch;
end;

-- Only a malformed command passes for being refused, and the model sends
-- none, so a COMMIT or RELEASE that its slot refuses keeps its place. A
-- COMMIT passes only a SELECT that waits for the pending one, so a SELECT
-- that a first beat keeps queued is passed by RELEASE alone.
function may_pass(young : command_t; old : command_t) : boolean;
begin
  switch young.op
  case RELEASE:
    return !(old.op = COMMIT & old.lane = young.lane & old.slot = young.slot);
  case COMMIT:
    return (old.op = SELECT | !COMMIT_KEEPS_ORDER & (old.op = INIT | old.op = COPY)) & select_pending
           & !(COMMIT_WAITS_FOR_SELECT & old.op = SELECT & old.dst = young.dst);
  else
    return false;
  endswitch;
end;

function select_queued() : boolean;
begin
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].op = SELECT then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push(c : command_t);
begin
  queue[queue_count] := c;
  queue_count := queue_count + 1;
end;

procedure remove(i : queue_index_t);
begin
  if i = 0 & queue_count = 2 then
    queue[0] := queue[1];
  endif;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure finish_select(d : depth_t);
begin
  epoch := 1 - epoch;
  if port.valid then
    if port.ahead > 0 then
      port.ahead := port.ahead - 1;
    endif;
    if port.lead > 0 then
      port.lead := port.lead - 1;
    endif;
  endif;
  for l : lane_t do
    for w : word_t do
      if isundefined(lanes[l].source[w]) then
        lanes[l].current[w] := false;
      else
        lanes[l].current[w] := lanes[l].fresh[w] & lanes[l].source[w] = d;
      endif;
    endfor;
  endfor;
end;

-- after reset, before INIT

startstate "reset"
begin
  for l : lane_t do
    for s : slot_t do
      undefine dispatch[l][s];
      dispatch[l][s].state := FREE;
      undefine lanes[l].slot[s];
      lanes[l].slot[s].state := FINISHED;
    endfor;
    undefine lanes[l].result;
    lanes[l].result_count := 0;
    lanes[l].enable := true;
    undefine lanes[l].source;
    for w : word_t do
      lanes[l].fresh[w] := false;
      lanes[l].current[w] := false;
    endfor;
  endfor;
  loaded_valid := false;
  undefine loaded;
  for w : word_t do
    changed[w] := false;
  endfor;
  epoch := 0;
  open_valid := false;
  undefine open_lane;
  undefine open_slot;
  undefine port;
  port.valid := false;
  undefine queue;
  queue_count := 0;
  undefine commit;
  commit.busy := false;
  commit.lost := false;
  select_pending := false;
  undefine select_depth;
  rate_valid := false;
  undefine rate_lane;
  undefine rate_slot;
  md_epoch := 0;
  md_selected := false;
end;

-- mode decision: coefficient port

-- The first SELECT after reset toggles the epoch to 1, so a first beat of
-- epoch 0 sent before it would wait for good. A beat with the other bit is
-- of the next epoch while every SELECT sent has finished, and otherwise a
-- late one of the epoch before the last SELECT sent. The mode decision
-- never sends a beat of an epoch that two SELECTs have passed.
ruleset tag : tag_t; next_epoch : boolean; hold : boolean; last : boolean do
  rule "md presents first beat"
    !port.valid & (next_epoch | md_selected)
  ==>
  var k : selects_t;
  begin
    k := outstanding();
    port.valid := true;
    port.tag := tag;
    port.epoch := next_epoch ? 1 - md_epoch : md_epoch;
    port.hold := hold;
    port.last := last;
    port.early := false;
    if !next_epoch then
      port.lead := k;
    elsif k = 0 then
      port.lead := 1;
    else
      port.lead := k - 1;
    endif;

    -- dispatcher's count
    if port.epoch = (epoch + k) % 2 then
      port.ahead := k;
    elsif k = 0 then
      port.ahead := 1;
    else
      port.ahead := k - 1;
    endif;
  end;
endruleset;

ruleset last : boolean do
  rule "md sends next beat"
    !port.valid & open_valid
  ==>
  begin
    assert lanes[open_lane].slot[open_slot].state = OPEN "beat for a slot that is not open";
    if last then
      close_open();
    endif;
  end;
endruleset;

-- mode decision: command port

-- A first beat of the current epoch that waits when the SELECT is sent
-- must still be placed in that epoch.
ruleset depth : depth_t do
  rule "md sends SELECT"
    queue_count < 2
  ==>
  var c : command_t;
  begin
    undefine c;
    c.op := SELECT;
    c.dst := depth;
    push(c);
    if port.valid then
      if port.epoch = md_epoch then
        port.early := true;
      endif;
    endif;
    md_epoch := 1 - md_epoch;
    md_selected := true;
  end;
endruleset;

-- An INIT or COPY behind another command can neither pass it nor act
-- before it leaves, so the mode decision sends one only into an empty
-- queue, which leaves out no order of execution.
rule "md sends INIT"
  queue_count = 0
==>
var c : command_t;
begin
  undefine c;
  c.op := INIT;
  push(c);
end;

ruleset src : depth_t; dst : depth_t do
  rule "md sends COPY"
    queue_count = 0 & src != dst
  ==>
  var c : command_t;
  begin
    undefine c;
    c.op := COPY;
    c.src := src;
    c.dst := dst;
    push(c);
  end;
endruleset;

ruleset l : lane_t; s : slot_t; tag : tag_t; dst : depth_t do
  rule "md sends COMMIT"
    queue_count < 2
  ==>
  var c : command_t;
  begin
    undefine c;
    c.op := COMMIT;
    c.lane := l;
    c.slot := s;
    c.tag := tag;
    c.dst := dst;
    push(c);
  end;
endruleset;

ruleset l : lane_t; s : slot_t; tag : tag_t do
  rule "md sends RELEASE"
    queue_count < 2
  ==>
  var c : command_t;
  begin
    undefine c;
    c.op := RELEASE;
    c.lane := l;
    c.slot := s;
    c.tag := tag;
    push(c);
  end;
endruleset;

-- mode decision: rate port and lane enables

rule "md takes result"
  rate_valid
==>
begin
  assert dispatch[rate_lane][rate_slot].state = RUNNING "result of a slot that is not running";
  if dispatch[rate_lane][rate_slot].hold then
    dispatch[rate_lane][rate_slot].state := HELD;
  else
    free_slot(rate_lane, rate_slot);
  endif;
  rate_valid := false;
  undefine rate_lane;
  undefine rate_slot;
end;

-- Only the last lane is ever disabled, which reaches every case we know of.
ruleset l : lane_t do
  rule "md toggles lane enable"
    LANE_TOGGLE & l = LANES - 1
  ==>
  begin
    lanes[l].enable := !lanes[l].enable;
  end;
endruleset;

-- dispatcher: first beats

rule "dispatcher closes open candidate"
  CLOSE_ON_PRESENT & port.valid & open_valid
==>
begin
  close_open();
end;

rule "dispatcher accepts first beat"
  port.valid & loaded_valid & beat_current()
  & (CURRENT_EPOCH_PLACED | !select_pending & !select_queued())
  & exists l : lane_t do lanes[l].enable & free_count(l) > 0 endexists
==>
var best : lane_t;
var found : boolean;
var slot : slot_t;
begin
  -- most free slots, lowest lane on a tie, lowest free slot
  found := false;
  for l : lane_t do
    if lanes[l].enable & free_count(l) > 0 then
      if !found then
        best := l;
        found := true;
      elsif free_count(l) > free_count(best) then
        best := l;
      endif;
    endif;
  endfor;
  found := false;
  for s : slot_t do
    if !found & dispatch[best][s].state = FREE then
      slot := s;
      found := true;
    endif;
  endfor;

  -- ownership
  assert !(commit.busy & commit.lane = best & commit.slot = slot) "slot reused while its COMMIT runs";
  assert lanes[best].slot[slot].state = FINISHED "first beat for a running slot";
  assert !result_queued(best, slot) "first beat for a slot with a queued result";

  -- order
  assert forall w : word_t do lanes[best].current[w] endforall "candidate does not start from the depth its epoch loaded";
  assert port.lead = 0 "first beat placed before its epoch";

  if open_valid then
    close_open();
  endif;

  dispatch[best][slot].state := RUNNING;
  dispatch[best][slot].tag := port.tag;
  dispatch[best][slot].hold := port.hold;
  lanes[best].slot[slot].state := port.last ? CLOSED : OPEN;

  -- Start depth, staleness and contents matter only to a held slot, so
  -- they stay undefined for the others.
  if port.hold then
    dispatch[best][slot].start := loaded;
    dispatch[best][slot].stale := START_STALE & any_changed();
    for w : word_t do
      lanes[best].slot[slot].dirty[w] := false;
      lanes[best].slot[slot].base_ok[w] := lanes[best].fresh[w] & lanes[best].source[w] = loaded;
    endfor;
  endif;

  if !port.last then
    open_valid := true;
    open_lane := best;
    open_slot := slot;
  endif;
  undefine port;
  port.valid := false;
end;

-- lanes: a closed candidate finishes, a held one with some contexts dirty

ruleset l : lane_t; s : slot_t do
  rule "lane finishes candidate"
    lanes[l].slot[s].state = CLOSED & !dispatch[l][s].hold
  ==>
  begin
    lane_finish(l, s);
  end;
endruleset;

ruleset l : lane_t; s : slot_t; mask : mask_t do
  rule "lane finishes held candidate"
    lanes[l].slot[s].state = CLOSED & dispatch[l][s].hold
  ==>
  begin
    -- Every candidate codes at least one bin, so word 0 stands for the
    -- contexts it surely writes and word 1 for the rest.
    lanes[l].slot[s].dirty[0] := true;
    lanes[l].slot[s].dirty[1] := mask = DIRTY_CHOICES - 1;
    lane_finish(l, s);
  end;
endruleset;

-- result collector

ruleset l : lane_t do
  rule "collector takes lane result"
    lanes[l].result_count > 0 & !rate_valid
  ==>
  var s : slot_t;
  begin
    s := lanes[l].result[0];
    assert dispatch[l][s].state = RUNNING "result for a slot that is not running";
    rate_valid := true;
    rate_lane := l;
    rate_slot := s;
    if lane_clocked(l) then
      for i : slot_t do
        if i + 1 < lanes[l].result_count then
          lanes[l].result[i] := lanes[l].result[i + 1];
        endif;
      endfor;
      lanes[l].result_count := lanes[l].result_count - 1;
      undefine lanes[l].result[lanes[l].result_count];
    endif;
  end;
endruleset;

-- command execution

procedure execute(c : command_t);
begin
  switch c.op
  case RELEASE:
    if !refused(c) | (PLANT_RELEASE_ANY_TAG & dispatch[c.lane][c.slot].state = HELD) then
      free_slot(c.lane, c.slot);
    endif;

  case COMMIT:
    if !refused(c) then
      assert !(select_pending & select_depth = c.dst) "COMMIT overtakes a SELECT of its depth";
      commit.busy := true;
      commit.lost := false;
      commit.lane := c.lane;
      commit.slot := c.slot;
      commit.start := dispatch[c.lane][c.slot].start;
      commit.dst := c.dst;
      commit.word := 0;
      if COMMIT_CLAIMS_SLOT then
        dispatch[c.lane][c.slot].state := COMMITTING;
      endif;
    endif;

  case INIT:
    for d : depth_t do
      for w : word_t do
        stack_write(d, w, false, 0, 0);
      endfor;
    endfor;

  case COPY:
    for w : word_t do
      stack_write(c.dst, w, false, 0, 0);
    endfor;

  case SELECT:
    if loaded_valid & loaded = c.dst & !any_changed() then
      -- nothing to load
      assert !early_left(true) "first beat that waited for its SELECT is left behind";
      finish_select(c.dst);
    else
      select_pending := true;
      select_depth := c.dst;
    endif;
  endswitch;
end;

-- The counter and the error bit are left out. A command counts as refused
-- where refused() holds as it leaves the queue, and must then leave every
-- slot and the stack as they were. Any other COMMIT or RELEASE is carried out.
procedure issue(c : command_t);
var counted : boolean;
var dispatch_before : array [lane_t] of array [slot_t] of dispatch_t;
var lanes_before : array [lane_t] of lane_rec_t;
var changed_before : array [word_t] of boolean;
var commit_before : commit_t;
begin
  counted := refused(c);
  dispatch_before := dispatch;
  lanes_before := lanes;
  changed_before := changed;
  commit_before := commit;

  execute(c);

  if counted then
    assert dispatch = dispatch_before & lanes = lanes_before & changed = changed_before
           & commit = commit_before "refused command changes a slot or the stack";
  elsif c.op = RELEASE then
    assert dispatch[c.lane][c.slot].state = FREE "RELEASE neither refused nor carried out";
  elsif c.op = COMMIT then
    assert commit.busy & commit.lane = c.lane & commit.slot = c.slot "COMMIT neither refused nor started";
  endif;
end;

rule "queue issues older command"
  queue_count > 0 & ready(queue[0])
==>
var c : command_t;
begin
  c := queue[0];
  remove(0);
  issue(c);
end;

rule "queue issues younger command"
  queue_count = 2 & !ready(queue[0]) & ready(queue[1]) & may_pass(queue[1], queue[0])
==>
var c : command_t;
begin
  assert !(queue[1].op = COMMIT & !refused(queue[1]) & queue[0].op = SELECT & queue[0].dst = queue[1].dst)
    "COMMIT overtakes a SELECT of its depth";
  assert !(queue[1].op = COMMIT & (queue[0].op = INIT | queue[0].op = COPY)) "COMMIT overtakes an INIT or COPY";
  c := queue[1];
  remove(1);
  issue(c);
end;

rule "stack runs COMMIT word"
  commit.busy & !commit.lost
==>
var l : lane_t;
var s : slot_t;
var w : word_t;
begin
  l := commit.lane;
  s := commit.slot;
  w := commit.word;
  if !lane_clocked(l) then
    commit.lost := true;
  else
    assert dispatch[l][s].state = HELD | dispatch[l][s].state = COMMITTING "readout of a slot that is not held";
    assert lanes[l].slot[s].state = FINISHED "readout of a running slot";

    -- data: clean contexts come from the start depth as the slot saw it
    if !lanes[l].slot[s].dirty[w] then
      assert lanes[l].slot[s].base_ok[w] "COMMIT from a changed start depth";
    endif;

    if lanes[l].slot[s].dirty[w] | commit.dst != commit.start then
      stack_write(commit.dst, w, true, l, s);
    endif;

    if w = WORDS - 1 then
      free_slot(l, s);
      undefine commit;
      commit.busy := false;
      commit.lost := false;
    else
      commit.word := w + 1;
    endif;
  endif;
end;

rule "stack loads SELECT"
  select_pending & !commit.busy & !any_running() & !(CURRENT_EPOCH_PLACED & first_waits(false))
==>
var d : depth_t;
var full : boolean;
begin
  assert !early_left(false) "first beat that waited for its SELECT is left behind";
  d := select_depth;
  full := !loaded_valid | loaded != d;
  for l : lane_t do
    for w : word_t do
      if full | (changed[w] & !(PLANT_SELECT_SKIPS_CHANGED & w = 1)) then
        lane_snapshot_write(l, d, w);
      endif;
    endfor;
  endfor;
  loaded_valid := true;
  loaded := d;
  for w : word_t do
    changed[w] := false;
  endfor;
  finish_select(d);
  select_pending := false;
  undefine select_depth;
end;

-- ownership

invariant "a slot runs in its lane only while the dispatcher has it running"
  forall l : lane_t do
    forall s : slot_t do
      lanes[l].slot[s].state != FINISHED -> dispatch[l][s].state = RUNNING
    endforall
  endforall;

invariant "the open candidate is open in its lane"
  open_valid -> lanes[open_lane].slot[open_slot].state = OPEN;

-- progress: from every state the block can drain, with every first beat
-- taken, every command finished and every candidate's result returned

liveness "the block drains"
  !DRAIN_CHECK | (!port.valid & queue_count = 0 & !commit.busy & !select_pending & !any_running());
