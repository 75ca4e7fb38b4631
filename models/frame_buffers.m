-- Frame buffer protocol of one flow

const
  PERIOD: 8;
  HALF: 4;
  GUARD: 2;
  WINDOW: 2;
  READ_LEAD: 7;
  LATENCY: 1;
  WANDER: 2;
  QUEUE: 3;
  EARLY_RELEASE: true;
  SINCE_MAX: 20;
  LATE_CORRECTION: true;

type
  tick_t: 0..PERIOD-1;
  count_t: 0..PERIOD+1;
  buffer_t: 0..2;
  index_t: 0..3;
  age_t: 0..7;
  offset_t: -2..4;
  slot_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  state_t: enum { FREE, WRITING, READY, SHOWN };
  mode_t: enum { STEADY, FAST, SLOW, FAULT };
  flow_t: enum { IDLE, ACTIVE, DRAINING };
  decision_t: enum { NONE, DROP, REPEAT };

  burst_t: record
    buffer: buffer_t;
    last: boolean;
    age: 0..LATENCY;
  end;

var
  -- frame pointer manager
  flow: flow_t;
  state: array [buffer_t] of state_t;
  failed: array [buffer_t] of boolean;
  older01: boolean;
  older02: boolean;
  older12: boolean;
  since: 0..SINCE_MAX;
  done: array [buffer_t] of 0..GUARD;
  reading: boolean;
  lane_restart: boolean;
  read_valid: boolean;

  -- station, sender and memory
  mode: mode_t;
  now: tick_t;
  pulse_done: boolean;
  locked: boolean;
  countdown: count_t;
  length: count_t;
  band: 0..WANDER;
  writer_open: boolean;
  writer_index: index_t;
  queue: array [slot_t] of burst_t;
  fill: fill_t;

  -- observer
  frame_age: array [buffer_t] of age_t;
  complete: array [buffer_t] of boolean;
  shown_age: age_t;
  shown_any: boolean;
  read_buffer: buffer_t;
  was_shown: boolean;
  decisions: 0..2;
  last_decision: decision_t;
  moved: 0..WINDOW+1;
  stale: 0..3;
  took_new: boolean;

-- Age order

function older(a: buffer_t; b: buffer_t): boolean;
begin
  if a = b then return false; endif;
  if a = 0 & b = 1 then return older01; endif;
  if a = 1 & b = 0 then return !older01; endif;
  if a = 0 & b = 2 then return older02; endif;
  if a = 2 & b = 0 then return !older02; endif;
  if a = 1 & b = 2 then return older12; endif;
  return !older12;
end;

procedure make_newest(b: buffer_t);
begin
  if b = 0 then
    older01 := false;
    older02 := false;
  elsif b = 1 then
    older01 := true;
    older12 := false;
  else
    older02 := true;
    older12 := true;
  endif;
end;

function oldest(s: state_t): index_t;
var
  r: index_t;
begin
  r := 3;
  for b: buffer_t do
    if state[b] = s then
      if r = 3 then
        r := b;
      elsif older(b, r) then
        r := b;
      endif;
    endif;
  endfor;
  return r;
end;

function second_oldest(s: state_t): index_t;
var
  first: index_t;
  r: index_t;
begin
  first := oldest(s);
  r := 3;
  if first = 3 then return 3; endif;
  for b: buffer_t do
    if state[b] = s & b != first then
      if r = 3 then
        r := b;
      elsif older(b, r) then
        r := b;
      endif;
    endif;
  endfor;
  return r;
end;

function find(s: state_t): index_t;
begin
  for b: buffer_t do
    if state[b] = s then return b; endif;
  endfor;
  return 3;
end;

function in_flight(b: buffer_t): boolean;
begin
  for i: slot_t do
    if i < fill then
      if queue[i].buffer = b then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure clear_buffer(b: buffer_t);
begin
  state[b] := FREE;
  undefine done[b];
  undefine failed[b];
  undefine frame_age[b];
  undefine complete[b];
end;

procedure clear_flow();
begin
  for b: buffer_t do
    clear_buffer(b);
  endfor;
  older01 := false;
  older02 := false;
  older12 := false;
  undefine since;
  reading := false;
  lane_restart := false;
  read_valid := false;
  undefine read_buffer;
  undefine shown_age;
  shown_any := false;
  was_shown := false;
  decisions := 0;
  last_decision := NONE;
  moved := 0;
  stale := 0;
  took_new := false;
end;

-- Decision bookkeeping of the observer

procedure note_decision(d: decision_t; first: boolean);
begin
  if first | mode = FAULT then return; endif;
  assert mode != STEADY | decisions = 0 "steady sender drops or repeats twice";
  assert mode != SLOW | d = REPEAT "slow sender drops a frame";
  assert mode != FAST | d = DROP | last_decision != DROP "fast sender repeats a frame after a drop";
  assert last_decision = NONE | last_decision = d | moved > WINDOW - LATENCY "drop and repeat alternate";
  last_decision := d;
  moved := 0;
  if decisions < 2 then
    decisions := decisions + 1;
  endif;
end;

-- Reader takes frame x

procedure take(x: buffer_t; first: boolean);
var
  skipped: 0..3;
begin
  assert state[x] = READY "reader takes a frame that is not ready";
  assert complete[x] "reader takes an incomplete frame";
  assert !in_flight(x) "reader takes a frame with writes in flight";
  if shown_any then
    assert frame_age[x] < shown_age "frames shown out of order";
  endif;
  skipped := 0;
  for b: buffer_t do
    if state[b] = READY & b != x then
      assert frame_age[b] != frame_age[x] "two frames of one age";
      if frame_age[b] > frame_age[x] then
        skipped := skipped + 1;
        clear_buffer(b);
      endif;
    endif;
  endfor;
  if mode != FAULT & shown_any then
    assert skipped <= 1 "more than one frame dropped at one pulse";
  endif;
  if skipped > 0 then
    note_decision(DROP, first);
  endif;
  for b: buffer_t do
    if state[b] = SHOWN then
      clear_buffer(b);
    endif;
  endfor;
  state[x] := SHOWN;
  undefine done[x];
  undefine failed[x];
  shown_age := frame_age[x];
  shown_any := true;
  read_buffer := x;
  reading := true;
  read_valid := true;
  took_new := true;
  stale := 0;
end;

procedure repeat_frame(first: boolean);
var
  s: index_t;
begin
  s := find(SHOWN);
  if s != 3 then
    read_buffer := s;
    reading := true;
    read_valid := true;
  else
    read_valid := false;
  endif;
  if stale < 3 then
    stale := stale + 1;
  endif;
  note_decision(REPEAT, first);
end;

-- Reference pulse

procedure pulse();
var
  phase: 0..SINCE_MAX;
  first: boolean;
  late: -1..2;
  ready: 0..3;
  available: 0..3;
  offset: offset_t;
  choice: decision_t;
  advance: boolean;
  next: index_t;
  after: index_t;
begin
  pulse_done := true;
  took_new := false;
  if flow != ACTIVE then return; endif;
  first := !was_shown;
  was_shown := shown_any;

  -- Restart a lane whose reads are unfinished
  if reading then
    assert mode = FAULT "reads unfinished at the pulse";
    lane_restart := true;
    read_valid := false;
    if stale < 3 then
      stale := stale + 1;
    endif;
    return;
  endif;

  -- A frame that completed less than the guard time ago is not available
  ready := 0;
  available := 0;
  for b: buffer_t do
    if state[b] = READY then
      ready := ready + 1;
      if done[b] >= GUARD then
        available := available + 1;
      endif;
    endif;
  endfor;

  -- Until lock, the measured age of the newest completion stands in for the phase
  late := 0;
  if isundefined(since) then
    phase := 0;
  elsif !locked then
    phase := since;

  -- Count the predicted completions after the next frame
  else
    phase := (length - countdown) % PERIOD;
    if !LATE_CORRECTION then
      late := 0;
    elsif since > phase + 3 * HALF then
      late := 2;
    elsif since > phase + HALF then
      late := 1;
    elsif since + HALF < phase then
      late := -1;
    endif;
  endif;
  offset := ready - 1 + late;

  -- Offset rule with guard and hysteresis
  if offset <= -1 then
    choice := REPEAT;
  elsif offset = 0 then
    choice := (phase < GUARD) ? REPEAT : NONE;
  elsif offset = 1 then
    choice := (phase > GUARD + WINDOW) ? DROP : NONE;
  else
    choice := DROP;
  endif;

  next := (available >= 1) ? oldest(READY) : 3;
  after := (available >= 2) ? second_oldest(READY) : 3;
  advance := choice = NONE;
  if choice = DROP then
    if after != 3 then
      take(after, first);
    else
      advance := true;
    endif;
  endif;
  if advance then
    if next != 3 then
      take(next, first);
    else
      choice := REPEAT;
    endif;
  endif;
  if choice = REPEAT then
    repeat_frame(first);
  endif;
end;

-- Pick the buffer that a new frame is written to

procedure frame_start();
var
  x: index_t;
  s: index_t;
begin
  for b: buffer_t do
    if state[b] != FREE then
      if frame_age[b] < 7 then
        frame_age[b] := frame_age[b] + 1;
      endif;
    endif;
  endfor;
  if shown_any then
    if shown_age < 7 then
      shown_age := shown_age + 1;
    endif;
  endif;

  x := find(FREE);
  s := find(SHOWN);
  if x = 3 & EARLY_RELEASE & s != 3 & !reading then
    x := s;
    read_valid := false;
  endif;
  if x = 3 then
    x := oldest(READY);
    if x != 3 then
      assert mode = FAULT "waiting frame overwritten";
      clear_buffer(x);
    endif;
  endif;
  if x = 3 then
    assert mode = FAULT "frame discarded for lack of a buffer";
    writer_index := 3;
  else
    assert !(reading & read_buffer = x) "writer takes the buffer being read";
    assert !in_flight(x) "writer takes a buffer with writes in flight";
    state[x] := WRITING;
    failed[x] := false;
    complete[x] := false;
    frame_age[x] := 0;
    make_newest(x);
    writer_index := x;
  endif;
  writer_open := true;
end;

procedure issue(last: boolean);
begin
  if writer_index != 3 then
    assert state[writer_index] = WRITING "burst issued to a buffer not being written";
    assert !(reading & read_buffer = writer_index) "burst written into the buffer being read";
    assert fill < QUEUE "too many bursts in flight";
    queue[fill].buffer := writer_index;
    queue[fill].last := last;
    queue[fill].age := 0;
    fill := fill + 1;
  endif;
end;

procedure write_response(bad: boolean);
var
  b: index_t;
  last: boolean;
begin
  assert flow != IDLE "write response to a disabled flow";
  b := oldest(WRITING);
  assert b != 3 "write response with no frame in flight";
  assert b = queue[0].buffer "write response matched to another frame";
  last := queue[0].last;
  for i: slot_t do
    if i + 1 < fill then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  fill := fill - 1;
  undefine queue[fill];

  if bad then
    failed[b] := true;
  endif;
  if last then
    if failed[b] then
      clear_buffer(b);
    else
      state[b] := READY;
      undefine failed[b];
      complete[b] := true;
      done[b] := 0;
      since := 0;
    endif;
  endif;
end;

-- Start state

ruleset m: mode_t; c: 1..PERIOD do
  startstate "start"
    mode := m;
    now := 0;
    pulse_done := false;
    locked := false;
    countdown := c;
    length := PERIOD;
    band := 0;
    writer_open := false;
    writer_index := 3;
    for i: slot_t do
      undefine queue[i];
    endfor;
    fill := 0;
    flow := ACTIVE;
    clear_flow();
  endstartstate;
endruleset;

-- Station time

rule "reference pulse"
  now = 0 & !pulse_done
==>
  pulse();
endrule;

rule "lock"
  now = 0 & !pulse_done & !locked & !isundefined(since)
==>
  locked := true;
endrule;

rule "lose lock"
  mode = FAULT & now = 0 & !pulse_done & locked
==>
  locked := false;
endrule;

rule "tick"
  (now != 0 | pulse_done)
  & countdown != 0
  & !(fill > 0 & queue[0].age = LATENCY)
  & !(mode != FAULT & reading & now = PERIOD - READ_LEAD)
==>
  now := (now + 1) % PERIOD;
  if now = 0 then
    pulse_done := false;
  endif;
  countdown := countdown - 1;
  for b: buffer_t do
    if !isundefined(done[b]) then
      if state[b] != READY then
        undefine done[b];
      elsif done[b] < GUARD then
        done[b] := done[b] + 1;
      endif;
    endif;
  endfor;
  if !isundefined(since) then
    if since < SINCE_MAX then
      since := since + 1;
    endif;
  endif;
  for i: slot_t do
    if i < fill then
      queue[i].age := LATENCY;
    endif;
  endfor;
endrule;

-- Sender frame boundary at the nominal end tick

ruleset step: -1..1 do
  rule "frame boundary"
    countdown = 0
    & ((mode = FAULT & step = 0)
       | (mode = STEADY & band + step >= 0 & band + step <= WANDER)
       | (mode = FAST & step <= 0)
       | (mode = SLOW & step >= 0))
  ==>
    if mode = STEADY then
      band := band + step;
    endif;
    if step != 0 & moved <= WINDOW then
      moved := moved + 1;
    endif;
    length := PERIOD + step;
    countdown := PERIOD + step;
    if writer_open then
      issue(true);
    endif;
    if flow = ACTIVE then
      frame_start();
      issue(false);
    else
      writer_open := false;
      writer_index := 3;
    endif;
  endrule;
endruleset;

-- Memory write responses, in order

ruleset bad: boolean do
  rule "write response"
    fill > 0 & (!bad | mode = FAULT)
  ==>
    write_response(bad);
  endrule;
endruleset;

-- Reader finishes the frame's reads

rule "reads finished"
  reading
==>
  reading := false;
  lane_restart := false;
  undefine read_buffer;
endrule;

-- Video reset, disable and re-enable

rule "video restart"
  mode = FAULT & flow = ACTIVE & reading & !lane_restart
==>
  lane_restart := true;
  read_valid := false;
endrule;

ruleset keep_end: boolean do
  rule "disable"
    mode = FAULT & flow = ACTIVE
  ==>
    flow := DRAINING;
    read_valid := false;
    lane_restart := reading;
    if writer_open & keep_end then
      issue(true);
    endif;
    writer_open := false;
    writer_index := 3;
  endrule;
endruleset;

rule "drain finished"
  flow = DRAINING & fill = 0 & !reading
==>
  flow := IDLE;
  clear_flow();
endrule;

rule "enable"
  mode = FAULT & flow = IDLE
==>
  flow := ACTIVE;
endrule;

-- Properties

invariant "waiting frames are older than frames being written"
  forall a: buffer_t do
    forall b: buffer_t do
      (state[a] = READY & state[b] = WRITING) -> older(a, b)
    endforall
  endforall;

invariant "age order agrees with frame ages"
  forall a: buffer_t do
    forall b: buffer_t do
      (state[a] != FREE & state[b] != FREE & a != b) -> (older(a, b) = (frame_age[a] > frame_age[b] | (frame_age[a] = 7 & frame_age[b] = 7 & older(a, b))))
    endforall
  endforall;

invariant "one shown frame at most"
  forall a: buffer_t do
    forall b: buffer_t do
      (state[a] = SHOWN & state[b] = SHOWN) -> a = b
    endforall
  endforall;

invariant "reader reads its shown frame"
  reading -> state[read_buffer] = SHOWN;

invariant "lane restart only while reads drain"
  lane_restart -> reading;

invariant "no restart of an active flow without faults"
  mode != FAULT -> flow = ACTIVE;

invariant "a flow takes a new frame at least every second pulse"
  (mode != FAULT & shown_any) -> stale <= 1;

liveness "a drain finishes"
  flow != DRAINING;

liveness "a new frame is taken"
  took_new;
