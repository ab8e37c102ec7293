-- Senna-RE context protocol: dispatcher, lanes, command queue and snapshot stack

const
  LANES : 2;
  SLOTS : 2;
  DEPTHS : 2;
  WORDS : 2;
  TAGS : 2;
  QUEUE : 2;

  -- Content ids are renumbered after every rule. Two ids above the
  -- largest renumbered one are kept free for the values a rule creates.
  IDS : 28;
  NEW_A : 26;
  NEW_B : 27;

  -- decisions of the specification, section Protocol models
  CLOSE_ON_PRESENT : true;
  COMMIT_CLAIMS_SLOT : true;
  START_STALE : true;
  LANE_CLOCK_ON_REQUEST : true;

  -- planted errors
  PLANT_COMMIT_STALE : false;
  PLANT_NO_STALE_MARK : false;

type
  lane_t : 0..LANES-1;
  slot_t : 0..SLOTS-1;
  depth_t : 0..DEPTHS-1;
  word_t : 0..WORDS-1;
  tag_t : 0..TAGS-1;
  epoch_t : 0..1;
  count_t : 0..SLOTS;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  id_t : 0..IDS-1;
  id_count_t : 0..IDS;
  id_map_t : array [id_t] of id_t;
  content_t : array [word_t] of id_t;
  mask_t : 1..3;

  slot_state_t : enum { FREE, RUNNING, HELD, COMMITTING };

  dispatch_t : record
    state : slot_state_t;
    tag : tag_t;
    hold : boolean;
    epoch : epoch_t;
    start : depth_t;
    stale : boolean;
  end;

  lane_state_t : enum { FINISHED, OPEN, CLOSED };

  lane_slot_t : record
    state : lane_state_t;
    dirty : array [word_t] of boolean;
    private : content_t;
    base : content_t;
  end;

  lane_rec_t : record
    slot : array [slot_t] of lane_slot_t;
    result_count : count_t;
    result : array [slot_t] of slot_t;
    enable : boolean;
    snapshot : content_t;
  end;

  opcode_t : enum { INIT, COPY, COMMIT, RELEASE, SELECT, BAD };

  command_t : record
    op : opcode_t;
    lane : lane_t;
    slot : slot_t;
    tag : tag_t;
    src : depth_t;
    dst : depth_t;
  end;

  beat_t : record
    valid : boolean;
    tag : tag_t;
    epoch : epoch_t;
    hold : boolean;
    last : boolean;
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
  stack : array [depth_t] of content_t;
  loaded_valid : boolean;
  loaded : depth_t;
  changed : array [word_t] of boolean;
  epoch : epoch_t;
  open_valid : boolean;
  open_lane : lane_t;
  open_slot : slot_t;
  port : beat_t;
  command_count : queue_count_t;
  commands : array [queue_index_t] of command_t;
  commit : commit_t;
  select_pending : boolean;
  select_depth : depth_t;
  rate_valid : boolean;
  rate_lane : lane_t;
  rate_slot : slot_t;

  -- what the mode decision knows, and the contents its epoch loaded
  md_epoch : epoch_t;
  epoch_content : content_t;

-- content id renumbering

procedure rename(var x : id_t; var map : id_map_t; var next : id_count_t);
begin
  if !isundefined(x) then
    if isundefined(map[x]) then
      map[x] := next;
      next := next + 1;
    endif;
    x := map[x];
  endif;
end;

procedure renumber();
var map : id_map_t;
var next : id_count_t;
begin
  undefine map;
  next := 0;
  for d : depth_t do
    for w : word_t do
      rename(stack[d][w], map, next);
    endfor;
  endfor;
  for w : word_t do
    rename(epoch_content[w], map, next);
  endfor;
  for l : lane_t do
    for w : word_t do
      rename(lanes[l].snapshot[w], map, next);
    endfor;
    for s : slot_t do
      for w : word_t do
        rename(lanes[l].slot[s].base[w], map, next);
        rename(lanes[l].slot[s].private[w], map, next);
      endfor;
    endfor;
  endfor;
  assert next <= NEW_A "content ids exhausted";
end;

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

-- A disabled lane with no running slot stops its clock, and a request
-- that reaches it then is lost.
function lane_clocked(l : lane_t) : boolean;
begin
  return LANE_CLOCK_ON_REQUEST | lanes[l].enable | lane_running(l);
end;

function result_queued(l : lane_t; s : slot_t) : boolean;
begin
  for i : slot_t do
    if i < lanes[l].result_count & lanes[l].result[i] = s then
      return true;
    endif;
  endfor;
  return false;
end;

procedure lane_close(l : lane_t; s : slot_t);
begin
  assert lanes[l].slot[s].state = OPEN "close of a slot that is not open";
  lanes[l].slot[s].state := CLOSED;
end;

-- dispatcher helpers

procedure free_slot(l : lane_t; s : slot_t);
begin
  undefine dispatch[l][s];
  dispatch[l][s].state := FREE;
  undefine lanes[l].slot[s].dirty;
  undefine lanes[l].slot[s].private;
  undefine lanes[l].slot[s].base;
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

-- stack write with stale marking

procedure stack_write(d : depth_t; w : word_t; value : id_t; committing : boolean; cl : lane_t; cs : slot_t);
begin
  stack[d][w] := value;
  for l : lane_t do
    for s : slot_t do
      if (dispatch[l][s].state = RUNNING | dispatch[l][s].state = HELD)
         & dispatch[l][s].start = d
         & !(committing & l = cl & s = cs)
         & !PLANT_NO_STALE_MARK then
        dispatch[l][s].stale := true;
      endif;
    endfor;
  endfor;
  if loaded_valid & loaded = d then
    changed[w] := true;
  endif;
end;

procedure refuse();
begin
  -- refused-command counter and sticky error bit, not kept in the state
end;

procedure pop_command();
begin
  for i : queue_index_t do
    if i < QUEUE - 1 then
      commands[i] := commands[i + 1];
    endif;
  endfor;
  undefine commands[QUEUE - 1];
  command_count := command_count - 1;
end;

procedure push_command(c : command_t);
begin
  commands[command_count] := c;
  command_count := command_count + 1;
end;

-- start state: after reset, before INIT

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
    undefine lanes[l].snapshot;
  endfor;
  for d : depth_t do
    for w : word_t do
      stack[d][w] := d * WORDS + w;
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
  command_count := 0;
  undefine commands;
  undefine commit;
  commit.busy := false;
  commit.lost := false;
  select_pending := false;
  undefine select_depth;
  rate_valid := false;
  undefine rate_lane;
  undefine rate_slot;
  md_epoch := 0;
  undefine epoch_content;
  renumber();
end;

-- mode decision: coefficient port

ruleset tag : tag_t; next_epoch : boolean; hold : boolean; last : boolean do
  rule "md presents first beat"
    !port.valid
  ==>
  begin
    port.valid := true;
    port.tag := tag;
    port.epoch := next_epoch ? 1 - md_epoch : md_epoch;
    port.hold := hold;
    port.last := last;
  end;
endruleset;

ruleset last : boolean do
  rule "md sends next beat"
    !port.valid & open_valid
  ==>
  begin
    assert lanes[open_lane].slot[open_slot].state = OPEN "beat for a slot that is not open";
    if last then
      lane_close(open_lane, open_slot);
      open_valid := false;
      undefine open_lane;
      undefine open_slot;
    endif;
  end;
endruleset;

-- mode decision: command port

ruleset depth : depth_t do
  rule "md sends SELECT"
    command_count < QUEUE & !(port.valid & port.epoch = md_epoch)
  ==>
  var c : command_t;
  begin
    undefine c;
    c.op := SELECT;
    c.dst := depth;
    push_command(c);
    md_epoch := 1 - md_epoch;
  end;
endruleset;

rule "md sends INIT"
  command_count < QUEUE
==>
var c : command_t;
begin
  undefine c;
  c.op := INIT;
  push_command(c);
end;

rule "md sends a refused opcode"
  command_count < QUEUE
==>
var c : command_t;
begin
  undefine c;
  c.op := BAD;
  push_command(c);
end;

ruleset src : depth_t; dst : depth_t do
  rule "md sends COPY"
    command_count < QUEUE
  ==>
  var c : command_t;
  begin
    undefine c;
    c.op := COPY;
    c.src := src;
    c.dst := dst;
    push_command(c);
  end;
endruleset;

ruleset l : lane_t; s : slot_t; tag : tag_t; dst : depth_t do
  rule "md sends COMMIT"
    command_count < QUEUE
  ==>
  var c : command_t;
  begin
    undefine c;
    c.op := COMMIT;
    c.lane := l;
    c.slot := s;
    c.tag := tag;
    c.dst := dst;
    push_command(c);
  end;
endruleset;

ruleset l : lane_t; s : slot_t; tag : tag_t do
  rule "md sends RELEASE"
    command_count < QUEUE
  ==>
  var c : command_t;
  begin
    undefine c;
    c.op := RELEASE;
    c.lane := l;
    c.slot := s;
    c.tag := tag;
    push_command(c);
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
  renumber();
end;

ruleset l : lane_t do
  rule "md toggles lane enable"
    true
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
  lane_close(open_lane, open_slot);
  open_valid := false;
  undefine open_lane;
  undefine open_slot;
end;

rule "dispatcher accepts first beat"
  port.valid & loaded_valid & !select_pending & port.epoch = epoch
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
  assert lanes[best].snapshot = epoch_content "candidate does not start from the depth its epoch loaded";

  if open_valid then
    lane_close(open_lane, open_slot);
  endif;

  dispatch[best][slot].state := RUNNING;
  dispatch[best][slot].tag := port.tag;
  dispatch[best][slot].hold := port.hold;
  dispatch[best][slot].epoch := port.epoch;
  dispatch[best][slot].start := loaded;
  dispatch[best][slot].stale := START_STALE & any_changed();

  for w : word_t do
    lanes[best].slot[slot].dirty[w] := false;
  endfor;
  undefine lanes[best].slot[slot].private;
  lanes[best].slot[slot].base := lanes[best].snapshot;
  lanes[best].slot[slot].state := port.last ? CLOSED : OPEN;

  if port.last then
    open_valid := false;
    undefine open_lane;
    undefine open_slot;
  else
    open_valid := true;
    open_lane := best;
    open_slot := slot;
  endif;
  undefine port;
  port.valid := false;
  renumber();
end;

-- lanes: a closed candidate finishes with some contexts dirty

ruleset l : lane_t; s : slot_t; mask : mask_t do
  rule "lane finishes candidate"
    lanes[l].slot[s].state = CLOSED
  ==>
  begin
    assert lanes[l].result_count < SLOTS "result queue overflow";
    for w : word_t do
      lanes[l].slot[s].dirty[w] := ((mask >> w) & 1) = 1;
    endfor;
    if lanes[l].slot[s].dirty[0] then
      lanes[l].slot[s].private[0] := NEW_A;
    endif;
    if lanes[l].slot[s].dirty[1] then
      lanes[l].slot[s].private[1] := NEW_B;
    endif;
    lanes[l].result[lanes[l].result_count] := s;
    lanes[l].result_count := lanes[l].result_count + 1;
    lanes[l].slot[s].state := FINISHED;
    renumber();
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

rule "dispatcher runs RELEASE"
  command_count > 0 & commands[0].op = RELEASE
==>
var l : lane_t;
var s : slot_t;
begin
  l := commands[0].lane;
  s := commands[0].slot;
  if dispatch[l][s].state = HELD & dispatch[l][s].tag = commands[0].tag then
    free_slot(l, s);
  else
    refuse();
  endif;
  pop_command();
  renumber();
end;

rule "dispatcher refuses bad opcode"
  command_count > 0 & commands[0].op = BAD
==>
begin
  refuse();
  pop_command();
end;

rule "stack starts COMMIT"
  command_count > 0 & commands[0].op = COMMIT & !commit.busy
==>
var l : lane_t;
var s : slot_t;
begin
  l := commands[0].lane;
  s := commands[0].slot;
  if dispatch[l][s].state = HELD & dispatch[l][s].tag = commands[0].tag
     & (!dispatch[l][s].stale | PLANT_COMMIT_STALE) then
    commit.busy := true;
    commit.lost := false;
    commit.lane := l;
    commit.slot := s;
    commit.start := dispatch[l][s].start;
    commit.dst := commands[0].dst;
    commit.word := 0;
    if COMMIT_CLAIMS_SLOT then
      dispatch[l][s].state := COMMITTING;
    endif;
  else
    refuse();
  endif;
  pop_command();
end;

rule "stack runs COMMIT word"
  commit.busy & !commit.lost
==>
var l : lane_t;
var s : slot_t;
var w : word_t;
var value : id_t;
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
      assert stack[commit.start][w] = lanes[l].slot[s].base[w] "COMMIT from a changed start depth";
    endif;

    if lanes[l].slot[s].dirty[w] | commit.dst != commit.start then
      if lanes[l].slot[s].dirty[w] then
        value := lanes[l].slot[s].private[w];
      else
        value := stack[commit.start][w];
      endif;
      stack_write(commit.dst, w, value, true, l, s);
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
  renumber();
end;

rule "stack runs INIT"
  command_count > 0 & commands[0].op = INIT & !commit.busy & !select_pending
==>
begin
  for d : depth_t do
    stack_write(d, 0, NEW_A, false, 0, 0);
    stack_write(d, 1, NEW_B, false, 0, 0);
  endfor;
  pop_command();
  renumber();
end;

rule "stack runs COPY"
  command_count > 0 & commands[0].op = COPY & !commit.busy & !select_pending
==>
var src : depth_t;
begin
  src := commands[0].src;
  for w : word_t do
    stack_write(commands[0].dst, w, stack[src][w], false, 0, 0);
  endfor;
  pop_command();
  renumber();
end;

rule "stack takes SELECT"
  command_count > 0 & commands[0].op = SELECT & !commit.busy & !select_pending
==>
var d : depth_t;
begin
  d := commands[0].dst;
  if loaded_valid & loaded = d & !any_changed() then
    -- nothing to load
    epoch := 1 - epoch;
    epoch_content := stack[d];
  else
    select_pending := true;
    select_depth := d;
  endif;
  pop_command();
  renumber();
end;

rule "stack loads SELECT"
  select_pending & !commit.busy & !any_running()
==>
var d : depth_t;
var full : boolean;
begin
  d := select_depth;
  full := !loaded_valid | loaded != d;
  for l : lane_t do
    for w : word_t do
      if full | changed[w] then
        assert !lane_running(l) "snapshot write while a slot of the lane runs";
        if lane_clocked(l) then
          lanes[l].snapshot[w] := stack[d][w];
        endif;
      endif;
    endfor;
  endfor;
  loaded_valid := true;
  loaded := d;
  for w : word_t do
    changed[w] := false;
  endfor;
  epoch := 1 - epoch;
  epoch_content := stack[d];
  select_pending := false;
  undefine select_depth;
  renumber();
end;

-- ownership

invariant "a slot runs in its lane only while the dispatcher has it running"
  forall l : lane_t do
    forall s : slot_t do
      lanes[l].slot[s].state != FINISHED -> dispatch[l][s].state = RUNNING
    endforall
  endforall;

invariant "the open candidate is running"
  open_valid -> lanes[open_lane].slot[open_slot].state = OPEN;

-- progress

liveness "first beats are taken"
  !port.valid;

liveness "commands finish"
  command_count = 0 & !commit.busy & !select_pending;

liveness "candidates finish"
  !any_running();
