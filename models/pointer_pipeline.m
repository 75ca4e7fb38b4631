-- Scheduler and frame pointer pipeline, cycle by cycle

const
  FLOWS: 1;
  QUEUE_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  DISCARD: 3;
  STALL: true;
  START_GUARD: true;
  PUSH_BUSY: true;
  OVERWRITE_COUNT: true;
  -- Give write errors only with a frame's last response, which keeps the run under five minutes
  MIDDLE_ERRORS: false;

type
  flow_id: 0..FLOWS-1;
  buffer_t: 0..2;
  index_t: 0..3;
  queue_t: 0..QUEUE_DEPTH-1;
  stage_id: 1..3;
  response_t: 0..RESPONSE_DEPTH-1;
  state_t: enum { FREE, WRITING, READY, SHOWN };
  mode_t: enum { ACTIVE, DRAINING, IDLE };
  phase_t: enum { WRITE, MEMORY, DECIDE, CLOCK };
  flag_t: enum { NEITHER, BELOW_GUARD, ABOVE_WINDOW };
  late_t: -1..2;
  offset_t: -8..8;
  count_t: 0..3;
  kind_t: enum { NO_BURST, START, MIDDLE, FINAL, WHOLE, CUT };

  descriptor_t: record
    buffer: index_t;
    last: boolean;
  end;

  response_entry_t: record
    buffer: buffer_t;
    last: boolean;
  end;

  pointers_t: record
    mode: mode_t;
    state: array [buffer_t] of state_t;
    failed: array [buffer_t] of boolean;
    older01: boolean;
    older02: boolean;
    older12: boolean;
    reading: boolean;
    frame_start: boolean;
    read_buffer: buffer_t;
    overwrites: count_t;
  end;

  -- ranks of the frame to take with no, one and two frames overwritten, 3 for a repeat
  ranks_t: array [0..2] of index_t;

  decision_t: record
    flow: flow_id;
    rank: ranks_t;
  end;

  scheduler_t: record
    queue: array [queue_t] of descriptor_t;
    count: 0..QUEUE_DEPTH;
    buffer: index_t;
    responses: array [response_t] of response_entry_t;
    pending: 0..RESPONSE_DEPTH;
    read_active: boolean;
    read_buffer: buffer_t;
  end;

  aligner_t: record
    open: boolean;
    started: boolean;
  end;

var
  phase: phase_t;
  pointers: array [flow_id] of pointers_t;
  scheduler: array [flow_id] of scheduler_t;
  aligner: array [flow_id] of aligner_t;

  -- registered interfaces between the units
  incoming_valid: boolean;
  incoming_flow: flow_id;
  incoming: descriptor_t;
  incoming_start: boolean;
  buffer_valid: boolean;
  buffer_flow: flow_id;
  buffer_index: index_t;
  response_valid: boolean;
  response_flow: flow_id;
  response_error: boolean;
  response_last: boolean;
  response_buffer: buffer_t;
  held_valid: boolean;
  held_flow: flow_id;
  held_error: boolean;
  held_last: boolean;
  held_buffer: buffer_t;

  -- flow sequencer of the pulse decision, with Age, Distance and Rule as stages 1 to 3
  fetch_valid: boolean;
  fetch_flow: flow_id;
  stage_valid: array [stage_id] of boolean;
  stage: array [stage_id] of decision_t;
  apply_valid: boolean;
  apply: decision_t;

  -- inputs of the current cycle
  in_kind: kind_t;
  in_flow: flow_id;
  in_grant: 0..FLOWS;
  in_response: 0..FLOWS;
  in_error: boolean;
  in_read_done: boolean;
  in_pulse: boolean;
  in_toggle: boolean;
  in_ranks: ranks_t;

  -- observer
  written: array [flow_id] of array [buffer_t] of 0..RESPONSE_DEPTH;
  complete: array [flow_id] of array [buffer_t] of boolean;
  tainted: array [flow_id] of array [buffer_t] of boolean;
  waited: 0..3;
  -- waiting frames of the snapshot that no frame start has taken since
  snapshot: array [flow_id] of array [buffer_t] of boolean;

-- Age order of one flow

function older(p: pointers_t; a: buffer_t; b: buffer_t): boolean;
begin
  if a = b then return false; endif;
  if a = 0 & b = 1 then return p.older01; endif;
  if a = 1 & b = 0 then return !p.older01; endif;
  if a = 0 & b = 2 then return p.older02; endif;
  if a = 2 & b = 0 then return !p.older02; endif;
  if a = 1 & b = 2 then return p.older12; endif;
  return !p.older12;
end;

function oldest(p: pointers_t; s: state_t; skip: index_t): index_t;
var
  r: index_t;
begin
  r := 3;
  for b: buffer_t do
    if p.state[b] = s & b != skip then
      if r = 3 then
        r := b;
      elsif older(p, b, r) then
        r := b;
      endif;
    endif;
  endfor;
  return r;
end;

function find(p: pointers_t; s: state_t): index_t;
begin
  for b: buffer_t do
    if p.state[b] = s then return b; endif;
  endfor;
  return 3;
end;

function count_ready(p: pointers_t): count_t;
var
  k: count_t;
begin
  k := 0;
  for b: buffer_t do
    if p.state[b] = READY then
      k := k + 1;
    endif;
  endfor;
  return k;
end;

-- Rank of the waiting frame that the decision rule takes, 3 for a repeat

function rank_of(o: offset_t; m: count_t; flag: flag_t): index_t;
begin
  if o <= -1 | (o = 0 & flag = BELOW_GUARD) then
    return 3;
  elsif o >= 2 | (o = 1 & flag = ABOVE_WINDOW) then
    if m >= 2 then return 1; endif;
    if m = 1 then return 0; endif;
    return 3;
  endif;
  if m >= 1 then return 0; endif;
  return 3;
end;

-- The frame of a rank among the waiting frames, or among those of the snapshot that remain

function rank_in(p: pointers_t; r: index_t; members: array [buffer_t] of boolean): index_t;
var
  n: 0..3;
begin
  if r = 3 then return 3; endif;
  for b: buffer_t do
    if p.state[b] = READY & members[b] then
      n := 0;
      for c: buffer_t do
        if c != b & p.state[c] = READY & members[c] then
          if older(p, c, b) then
            n := n + 1;
          endif;
        endif;
      endfor;
      if n = r then return b; endif;
    endif;
  endfor;
  return 3;
end;

procedure make_newest(var p: pointers_t; b: buffer_t);
begin
  if b = 0 then
    p.older01 := false;
    p.older02 := false;
  elsif b = 1 then
    p.older01 := true;
    p.older12 := false;
  else
    p.older02 := true;
    p.older12 := true;
  endif;
end;

procedure clear_pointers(var p: pointers_t; m: mode_t);
begin
  p.mode := m;
  for b: buffer_t do
    p.state[b] := FREE;
    undefine p.failed[b];
  endfor;
  p.older01 := false;
  p.older02 := false;
  p.older12 := false;
  p.reading := false;
  p.frame_start := false;
  undefine p.read_buffer;
  -- a decision fetched before the clear takes nothing
  p.overwrites := 3;
end;

-- Reads of the shown frame are unfinished while the scheduler still reads
-- it, and in the cycle of read_frame_start, before read_outstanding rises.

function reads_unfinished(p: pointers_t; s: scheduler_t): boolean;
begin
  if START_GUARD then
    return p.reading & (s.read_active | p.frame_start);
  endif;
  return p.reading & s.read_active;
end;

-- Frame start allocation, from the state before the clock edge

function allocate(p: pointers_t; s: scheduler_t): index_t;
var
  x: index_t;
begin
  if p.mode != ACTIVE then return DISCARD; endif;
  x := find(p, FREE);
  if x = 3 then
    x := find(p, SHOWN);
    if x != 3 then
      if reads_unfinished(p, s) then
        x := 3;
      endif;
    endif;
  endif;
  if x = 3 then
    x := oldest(p, READY, 3);
  endif;
  return x;
end;

-- Start state

startstate "reset"
  phase := WRITE;
  for f: flow_id do
    clear_pointers(pointers[f], ACTIVE);
    for q: queue_t do
      undefine scheduler[f].queue[q];
    endfor;
    scheduler[f].count := 0;
    scheduler[f].buffer := DISCARD;
    for r: response_t do
      undefine scheduler[f].responses[r];
    endfor;
    scheduler[f].pending := 0;
    scheduler[f].read_active := false;
    undefine scheduler[f].read_buffer;
    aligner[f].open := false;
    aligner[f].started := false;
    for b: buffer_t do
      written[f][b] := 0;
      complete[f][b] := false;
      tainted[f][b] := false;
      undefine snapshot[f][b];
    endfor;
    undefine pointers[f].overwrites;
  endfor;
  incoming_valid := false;
  undefine incoming_flow;
  undefine incoming;
  undefine incoming_start;
  buffer_valid := false;
  undefine buffer_flow;
  undefine buffer_index;
  response_valid := false;
  undefine response_flow;
  undefine response_error;
  undefine response_last;
  undefine response_buffer;
  held_valid := false;
  undefine held_flow;
  undefine held_error;
  undefine held_last;
  undefine held_buffer;
  fetch_valid := false;
  undefine fetch_flow;
  for s: stage_id do
    stage_valid[s] := false;
    undefine stage[s];
  endfor;
  apply_valid := false;
  undefine apply;
  undefine in_kind;
  undefine in_flow;
  undefine in_grant;
  undefine in_response;
  undefine in_error;
  undefine in_read_done;
  undefine in_pulse;
  undefine in_toggle;
  undefine in_ranks;
  waited := 0;
endstartstate;

-- Aligner, with at most one descriptor per cycle and four slots per flow

ruleset f: flow_id; k: kind_t do
  rule "aligner descriptor"
    phase = WRITE
    & (k = NO_BURST
       | (k = CUT & pointers[f].mode != ACTIVE & aligner[f].open)
       | (k != CUT
          & scheduler[f].count + (incoming_valid & incoming_flow = f ? 1 : 0) < QUEUE_DEPTH
          & ((pointers[f].mode != IDLE & !aligner[f].open & (k = START | k = WHOLE) & !aligner[f].started)
             | (aligner[f].open & (k = MIDDLE | k = FINAL)))))
  ==>
    in_kind := k;
    in_flow := f;
    phase := MEMORY;
  endrule;
endruleset;

-- Memory port, reader, reference pulse and enable

ruleset g: 0..FLOWS; r: 0..FLOWS; e: boolean; d: boolean; pulse: boolean; toggle: boolean do
  rule "memory and events"
    phase = MEMORY
    & (g = FLOWS | scheduler[g].count > 0)
    & (g = FLOWS | scheduler[g].pending < RESPONSE_DEPTH | scheduler[g].queue[0].buffer = DISCARD)
    & (r = FLOWS | scheduler[r].pending > 0)
    & (r != FLOWS | !e)
    & (MIDDLE_ERRORS | !e | scheduler[r].responses[0].last)
    & (!d | scheduler[0].read_active)
    & (!pulse | (!fetch_valid & !apply_valid & forall s: stage_id do !stage_valid[s] endforall))
    & (!toggle | pointers[0].mode != DRAINING)
  ==>
    in_grant := g;
    in_response := r;
    in_error := e;
    in_read_done := d;
    in_pulse := pulse;
    in_toggle := toggle;
    phase := DECIDE;
  endrule;
endruleset;

-- Inputs of the decision rule at Fetch: the late count, the phase against G and G + W, and the
-- available frames, any number up to the waiting frames, since the other model checks the guard.
-- The three commands of Rule are formed here from the same inputs and carried to Apply.

ruleset late: late_t; flag: flag_t; m: count_t do
  rule "decision inputs"
    phase = DECIDE
    & (fetch_valid | (late = 0 & flag = NEITHER & m = 0))
    & (!fetch_valid | m <= count_ready(pointers[fetch_flow]))
  ==>
    if fetch_valid then
      for n: 0..2 do
        in_ranks[n] := rank_of(count_ready(pointers[fetch_flow]) - 1 + late - n, (m > n) ? m - n : 0, flag);
      endfor;
    endif;
    phase := CLOCK;
  endrule;
endruleset;

-- Clock edge

rule "clock"
  phase = CLOCK
==>
var
  old_pointers: array [flow_id] of pointers_t;
  old_scheduler: array [flow_id] of scheduler_t;
  p: pointers_t;
  sched: scheduler_t;
  f: flow_id;
  t: index_t;
  x: index_t;
  next: index_t;
  after: index_t;
  shown: index_t;
  start: boolean;
  stall: boolean;
  taken: index_t;
  entry: response_entry_t;
  buffer_valid_before: boolean;
  buffer_flow_before: flow_id;
  buffer_index_before: index_t;
  overwrite: boolean;
  started: index_t;
  fetched: boolean;
  fetched_flow: flow_id;
  in_flight: boolean;
  cleared: boolean;
  decided: index_t;
  removed: count_t;
  first_start: index_t;
  first_decision: 0..4;
  every: array [buffer_t] of boolean;
  remaining: array [buffer_t] of boolean;
begin
  old_pointers := pointers;
  old_scheduler := scheduler;
  buffer_valid_before := buffer_valid;
  if buffer_valid then
    buffer_flow_before := buffer_flow;
    buffer_index_before := buffer_index;
  endif;
  for g: flow_id do
    pointers[g].frame_start := false;
  endfor;

  -- Write response from the manager's input register, one cycle after the registered B channel
  if held_valid then
    f := held_flow;
    p := old_pointers[f];
    assert p.mode != IDLE "write response to a disabled flow";
    t := oldest(p, WRITING, 3);
    assert t != 3 "write response with no frame in flight";
    assert t = held_buffer "write response matched to another frame";
    if held_error then
      pointers[f].failed[t] := true;
    endif;
    if held_last then
      if held_error | p.failed[t] then
        pointers[f].state[t] := FREE;
        undefine pointers[f].failed[t];
      else
        pointers[f].state[t] := READY;
        undefine pointers[f].failed[t];
      endif;
    endif;
  endif;

  -- Finish the reads, with read_outstanding low after read_frame_start
  for g: flow_id do
    if old_pointers[g].reading & !reads_unfinished(old_pointers[g], old_scheduler[g]) then
      pointers[g].reading := false;
      undefine pointers[g].read_buffer;
    endif;
  endfor;

  -- Frame start allocation
  start := in_kind = START | in_kind = WHOLE;
  overwrite := false;
  started := 3;
  if start then
    f := in_flow;
    p := old_pointers[f];
    x := allocate(p, old_scheduler[f]);
    if x != DISCARD then
      started := x;
      overwrite := p.state[x] = READY;
      if !isundefined(snapshot[f][x]) then
        snapshot[f][x] := false;
      endif;
      assert !(old_scheduler[f].read_active & old_scheduler[f].read_buffer = x) "writer takes the buffer being read";
      assert written[f][x] = 0 "writer takes a buffer with writes in flight";
      pointers[f].state[x] := WRITING;
      pointers[f].failed[x] := false;
      make_newest(pointers[f], x);
      complete[f][x] := false;
      tainted[f][x] := false;
    endif;
    buffer_valid := true;
    buffer_flow := f;
    buffer_index := x;
  else
    buffer_valid := false;
    undefine buffer_flow;
    undefine buffer_index;
  endif;

  -- Pulse decision at Apply
  stall := STALL & start & apply_valid & in_flow = apply.flow;
  if apply_valid & !stall then
    f := apply.flow;
    p := old_pointers[f];
    if p.mode = ACTIVE then
      if !reads_unfinished(p, old_scheduler[f]) then

        -- Command for the overwrites since Fetch, as Rule decides it beside the plain one
        if !OVERWRITE_COUNT then
          decided := apply.rank[0];
        elsif p.overwrites = 3 then
          decided := 3;
        else
          decided := apply.rank[p.overwrites];
        endif;
        for b: buffer_t do
          every[b] := true;
          remaining[b] := false;
          if !isundefined(snapshot[f][b]) then
            remaining[b] := snapshot[f][b];
          endif;
        endfor;
        taken := rank_in(p, decided, every);
        assert decided = 3 | taken != 3 "the decision finds no frame of its rank";

        -- Outcome of the frame starts since Fetch coming first, from the frames of the snapshot
        -- that remain, and of the decision coming first, possible only if its frame remains
        removed := 0;
        for b: buffer_t do
          if !isundefined(snapshot[f][b]) then
            if !snapshot[f][b] then
              removed := removed + 1;
            endif;
          endif;
        endfor;
        first_start := 3;
        if removed < 3 then
          first_start := rank_in(p, apply.rank[removed], remaining);
        endif;
        first_decision := apply.rank[0];
        if first_decision != 3 then
          if first_decision >= removed then
            first_decision := rank_in(p, first_decision - removed, remaining);
          else
            first_decision := 4;
          endif;
        endif;
        assert taken = first_start | taken = first_decision "the decision mixes the orders of a frame start and itself";

        if taken != 3 then
          assert complete[f][taken] "reader takes an incomplete frame";
          assert written[f][taken] = 0 "reader takes a frame with writes in flight";
          for b: buffer_t do
            if (p.state[b] = READY & older(p, b, taken)) | p.state[b] = SHOWN then
              pointers[f].state[b] := FREE;
            endif;
          endfor;
          pointers[f].state[taken] := SHOWN;
          undefine pointers[f].failed[taken];
        else
          taken := find(p, SHOWN);
        endif;
        if taken != 3 then
          pointers[f].frame_start := true;
          pointers[f].read_buffer := taken;
          pointers[f].reading := true;
        endif;
      endif;
    endif;
  endif;

  -- Enable and drain of flow 0
  p := old_pointers[0];
  if in_toggle & p.mode = ACTIVE then
    pointers[0].mode := DRAINING;
  elsif in_toggle & p.mode = IDLE then
    assert old_scheduler[0].count = 0 & old_scheduler[0].pending = 0 & !incoming_valid "stale write work at enable";
    assert !old_scheduler[0].read_active "stale read at enable";
    clear_pointers(pointers[0], ACTIVE);
  elsif p.mode = DRAINING
        & !aligner[0].open
        & !(PUSH_BUSY & in_kind != NO_BURST & in_flow = 0)
        & !(incoming_valid & incoming_flow = 0)
        & old_scheduler[0].count = 0
        & old_scheduler[0].pending = 0
        & !(response_valid & response_flow = 0)
        & !old_scheduler[0].read_active
        & !p.reading then
    clear_pointers(pointers[0], IDLE);
  endif;

  -- Manager's input register
  held_valid := response_valid;
  if response_valid then
    held_flow := response_flow;
    held_error := response_error;
    held_last := response_last;
    held_buffer := response_buffer;
  else
    undefine held_flow;
    undefine held_error;
    undefine held_last;
    undefine held_buffer;
  endif;

  -- Scheduler write response from the memory
  if in_response != FLOWS then
    f := in_response;
    entry := scheduler[f].responses[0];
    for r: response_t do
      if r + 1 < scheduler[f].pending then
        scheduler[f].responses[r] := scheduler[f].responses[r + 1];
      endif;
    endfor;
    scheduler[f].pending := scheduler[f].pending - 1;
    undefine scheduler[f].responses[scheduler[f].pending];
    written[f][entry.buffer] := written[f][entry.buffer] - 1;
    if in_error then
      tainted[f][entry.buffer] := true;
    endif;
    if entry.last then
      complete[f][entry.buffer] := !tainted[f][entry.buffer] & written[f][entry.buffer] = 0;
    endif;
    response_valid := true;
    response_flow := f;
    response_error := in_error;
    response_last := entry.last;
    response_buffer := entry.buffer;
  else
    response_valid := false;
    undefine response_flow;
    undefine response_error;
    undefine response_last;
    undefine response_buffer;
  endif;

  -- Scheduler write grant or discard of the queue head
  if in_grant != FLOWS then
    f := in_grant;
    sched := old_scheduler[f];
    if sched.queue[0].buffer != DISCARD then
      assert old_pointers[f].state[sched.queue[0].buffer] = WRITING "burst written to a buffer that is not being written";
      assert !(sched.read_active & sched.read_buffer = sched.queue[0].buffer) "burst written to the buffer being read";
      scheduler[f].responses[scheduler[f].pending].buffer := sched.queue[0].buffer;
      scheduler[f].responses[scheduler[f].pending].last := sched.queue[0].last;
      scheduler[f].pending := scheduler[f].pending + 1;
      written[f][sched.queue[0].buffer] := written[f][sched.queue[0].buffer] + 1;
    endif;
    for q: queue_t do
      if q + 1 < sched.count then
        scheduler[f].queue[q] := sched.queue[q + 1];
      endif;
    endfor;
    scheduler[f].count := sched.count - 1;
    undefine scheduler[f].queue[sched.count - 1];
  endif;

  -- Scheduler queue of the registered descriptor
  if incoming_valid then
    f := incoming_flow;
    if incoming_start then
      assert buffer_valid_before & buffer_flow_before = f "frame start without a buffer";
      x := buffer_index_before;
      scheduler[f].buffer := x;
    else
      x := old_scheduler[f].buffer;
    endif;
    assert scheduler[f].count < QUEUE_DEPTH "descriptor queue overflow";
    scheduler[f].queue[scheduler[f].count].buffer := x;
    scheduler[f].queue[scheduler[f].count].last := incoming.last;
    scheduler[f].count := scheduler[f].count + 1;
  endif;

  -- Scheduler read side
  for g: flow_id do
    if old_pointers[g].frame_start then
      scheduler[g].read_active := true;
      scheduler[g].read_buffer := old_pointers[g].read_buffer;
    elsif in_read_done then
      scheduler[g].read_active := false;
      undefine scheduler[g].read_buffer;
    endif;
  endfor;

  -- Aligner and descriptor register
  for g: flow_id do
    aligner[g].started := false;
  endfor;
  if in_kind != NO_BURST then
    f := in_flow;
    if in_kind = START then
      aligner[f].open := true;
    elsif in_kind = FINAL | in_kind = CUT then
      aligner[f].open := false;
    endif;
    aligner[f].started := in_kind = START | in_kind = WHOLE;
  endif;
  if in_kind != NO_BURST & in_kind != CUT then
    incoming_valid := true;
    incoming_flow := in_flow;
    incoming.last := in_kind = FINAL | in_kind = WHOLE;
    undefine incoming.buffer;
    incoming_start := in_kind = START | in_kind = WHOLE;
  else
    incoming_valid := false;
    undefine incoming_flow;
    undefine incoming;
    undefine incoming_start;
  endif;

  -- Flow sequencer
  fetched := fetch_valid & !stall;
  if fetched then
    fetched_flow := fetch_flow;
  endif;
  if stall then
    assert waited = 0 "pulse decision stalled twice";
    waited := 1;
  else
    waited := 0;
    if apply_valid then
      for b: buffer_t do
        undefine snapshot[apply.flow][b];
      endfor;
    endif;

    -- Shift the stages, with empty ones left undefined
    apply_valid := stage_valid[3];
    apply := stage[3];
    stage_valid[3] := stage_valid[2];
    stage[3] := stage[2];
    stage_valid[2] := stage_valid[1];
    stage[2] := stage[1];
    stage_valid[1] := fetch_valid;
    if fetch_valid then
      f := fetch_flow;
      stage[1].flow := f;
      stage[1].rank := in_ranks;
      for b: buffer_t do
        undefine snapshot[f][b];
        if old_pointers[f].state[b] = READY then
          snapshot[f][b] := !(start & in_flow = f & started = b);
        endif;
      endfor;
    else
      undefine stage[1];
    endif;
    if in_pulse then
      fetch_valid := true;
      fetch_flow := 0;
    elsif fetch_valid & fetch_flow < FLOWS - 1 then
      fetch_flow := fetch_flow + 1;
    else
      fetch_valid := false;
      undefine fetch_flow;
    endif;
  endif;

  -- Overwrites since Fetch, loaded by the Fetch of the flow and set to 3 by a clear
  for g: flow_id do
    cleared := (old_pointers[g].mode = IDLE & pointers[g].mode = ACTIVE)
               | (old_pointers[g].mode = DRAINING & pointers[g].mode = IDLE);
    in_flight := (apply_valid & apply.flow = g)
                 | exists s: stage_id do stage_valid[s] & stage[s].flow = g endexists;
    if !in_flight then
      undefine pointers[g].overwrites;
    elsif cleared then
      pointers[g].overwrites := 3;
      for b: buffer_t do
        if !isundefined(snapshot[g][b]) then
          snapshot[g][b] := false;
        endif;
      endfor;
    elsif fetched & fetched_flow = g then
      pointers[g].overwrites := (overwrite & in_flow = g) ? 1 : 0;
    elsif overwrite & in_flow = g & old_pointers[g].overwrites < 3 then
      pointers[g].overwrites := old_pointers[g].overwrites + 1;
    endif;
  endfor;

  undefine in_kind;
  undefine in_flow;
  undefine in_grant;
  undefine in_response;
  undefine in_error;
  undefine in_read_done;
  undefine in_pulse;
  undefine in_toggle;
  undefine in_ranks;
  phase := WRITE;
endrule;

-- Properties

invariant "waiting frames are older than frames being written"
  forall f: flow_id do
    forall a: buffer_t do
      forall b: buffer_t do
        (pointers[f].state[a] = READY & pointers[f].state[b] = WRITING) -> older(pointers[f], a, b)
      endforall
    endforall
  endforall;

invariant "one shown frame per flow"
  forall f: flow_id do
    forall a: buffer_t do
      forall b: buffer_t do
        (pointers[f].state[a] = SHOWN & pointers[f].state[b] = SHOWN) -> a = b
      endforall
    endforall
  endforall;

invariant "the scheduler reads only the shown frame"
  forall f: flow_id do
    scheduler[f].read_active -> pointers[f].state[scheduler[f].read_buffer] = SHOWN
  endforall;

invariant "writes in flight only to buffers being written"
  forall f: flow_id do
    forall b: buffer_t do
      written[f][b] > 0 -> pointers[f].state[b] = WRITING
    endforall
  endforall;
