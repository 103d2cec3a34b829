-- SIZES
const
  LANES: 2;
  WARPS: 2;
  LINES: 4;                 -- lines 0 to 2 share set 0, line 3 is alone in set 1
  SETS: 2;
  WAYS: 2;
  LATE_ENTRIES: 2;
  MISS_ENTRIES: 2;
  QUEUE_ENTRIES: 2;         -- also the quadrant's credits
  FILL_WAIT: 2;             -- L2 answers 1 to FILL_WAIT + 1 cycles after the fill leaves
  LOADS: 3;                 -- loads accepted in one run

  -- req_ready keeps room in the late queue for the loads in stages 1 and 2,
  -- the stage-3 load if its compare sends it late, the load the current
  -- ready may admit and the one the next ready admits. LITERAL_READY counts
  -- stages 1 to 3 and one more load instead, which overflows the queue.
  LITERAL_READY: false;

  -- The miss table's line compare still sees an entry whose fill pass is
  -- under way, until the edge of its tag write.
  MERGE_WHILE_FILLING: true;

  -- A pass that misses while a fill pass for its set is in stage 1 or 2 read
  -- the tag word before that fill's tag write, so it retries instead of
  -- allocating. Either rule alone keeps a line out of a second way.
  RETRY_BEHIND_FILL: true;

  -- Only the oldest late load of a warp takes passes.
  WARP_ORDER: true;

  -- Scheduler sends only uniform loads of line 0 (an L0 hit), and req_ready
  -- must then stay high: the throughput configuration.
  UNIFORM_ONLY: false;

type
  Lane: 0..LANES-1;
  Warp: scalarset(WARPS);
  Line: 0..LINES-1;
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  MissIndex: 0..MISS_ENTRIES-1;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  LoadId: 0..LOADS-1;
  LoadCount: 0..LOADS;
  Stage: 1..6;
  LaneMask: array [Lane] of boolean;

  LoadState: enum { unused, fixed, late, retired, finished };
  LaneState: enum { inactive, pending, inflight, waiting, done };

  Load: record
    state: LoadState;
    warp: Warp;
    line: array [Lane] of Line;
    lane: array [Lane] of LaneState;
    wait: array [Lane] of MissIndex;
    delivered: LaneMask;
    went_late: boolean;
  end;

  PassKind: enum { fixed_pass, late_pass, fill_first, fill_second };

  Pass: record
    valid: boolean;
    kind: PassKind;
    load: LoadId;
    waiter: boolean;          -- fill pass that also delivers
    miss: MissIndex;
    line: Line;
    lanes: LaneMask;
    data: Line;
    last: boolean;
  end;

  WayEntry: record
    valid: boolean;
    line: Line;
  end;

  CacheSet: record
    way: array [Way] of WayEntry;
    pointer: Way;
    data: array [Way] of Line;
  end;

  Cache: array [Set] of CacheSet;

  MissState: enum { free, need, requested, returned, filling };

  MissEntry: record
    state: MissState;
    line: Line;
    data: Line;
  end;

  Request: record
    valid: boolean;
    tag: MissIndex;
    line: Line;
  end;

  Response: record
    valid: boolean;
    tag: MissIndex;
    data: Line;
  end;

  QueueEntry: record
    valid: boolean;
    tag: MissIndex;
    line: Line;
    busy: boolean;            -- in the bank pipeline
  end;

  BankStage: record
    valid: boolean;
    fill: boolean;
    tag: MissIndex;
    line: Line;
  end;

  FillState: enum { idle, out, back, writing };

  FillRegister: record
    state: FillState;
    line: Line;
    way: Way;
    age: 0..FILL_WAIT;
  end;

-- QUADRANT
var
  issued: LoadCount;
  loads: array [LoadId] of Load;
  ready: boolean;
  pipe: array [Stage] of Pass;
  l0: Cache;
  miss: array [MissIndex] of MissEntry;
  credits: 0..QUEUE_ENTRIES;

-- LINK AND CENTRAL BANK
var
  request_link: Request;
  credit_link: boolean;
  response_link: Response;
  queue: array [QueueIndex] of QueueEntry;
  tag_stage: BankStage;
  compare_stage: BankStage;
  data_stage: Response;
  crossbar_stage: Response;
  fill: FillRegister;
  l1: Cache;

-- HELPERS
function set_of(line: Line): Set;
begin
  if line = LINES - 1 then return 1; end;
  return 0;
end;

function lookup(var cache: Cache; line: Line; var way: Way): boolean;
begin
  for w: Way do
    if cache[set_of(line)].way[w].valid & cache[set_of(line)].way[w].line = line then
      way := w;
      return true;
    end;
  end;
  return false;
end;

function victim(var cache: Cache; set: Set): Way;
begin
  for w: Way do
    if !cache[set].way[w].valid then return w; end;
  end;
  return cache[set].pointer;
end;

procedure clear_pass(var pass: Pass);
begin
  undefine pass;
  pass.valid := false;
end;

procedure clear_request(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_queue(q: QueueIndex);
begin
  undefine queue[q];
  queue[q].valid := false;
end;

procedure clear_response(var response: Response);
begin
  undefine response;
  response.valid := false;
end;

procedure clear_stage(var stage: BankStage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_fill();
begin
  undefine fill;
  fill.state := idle;
end;

procedure clear_miss(m: MissIndex);
begin
  undefine miss[m];
  miss[m].state := free;
end;

function late_count(): 0..LOADS;
var count: 0..LOADS;
begin
  count := 0;
  for i: LoadId do
    if loads[i].state = late then count := count + 1; end;
  end;
  return count;
end;

-- Only the oldest late load of a warp takes passes or fill deliveries.
function oldest_of_warp(i: LoadId): boolean;
begin
  if !WARP_ORDER then return true; end;
  for j: LoadId do
    if j < i & loads[j].state = late & loads[j].warp = loads[i].warp then
      return false;
    end;
  end;
  return true;
end;

function has_pending(i: LoadId): boolean;
begin
  for l: Lane do
    if loads[i].lane[l] = pending then return true; end;
  end;
  return false;
end;

function all_done(i: LoadId): boolean;
begin
  for l: Lane do
    if loads[i].lane[l] != inactive & loads[i].lane[l] != done then return false; end;
  end;
  return true;
end;

function waits_on(i: LoadId; m: MissIndex): boolean;
begin
  if loads[i].state != late then return false; end;
  for l: Lane do
    if loads[i].lane[l] = waiting & loads[i].wait[l] = m then return true; end;
  end;
  return false;
end;

function late_work(): boolean;
begin
  for m: MissIndex do
    if miss[m].state = returned then return true; end;
  end;
  for i: LoadId do
    if loads[i].state = late & oldest_of_warp(i) & has_pending(i) then return true; end;
  end;
  return false;
end;

-- A load leaves the fixed pipeline: check the late queue has room.
procedure go_late(i: LoadId);
begin
  assert late_count() < LATE_ENTRIES "late queue overflow";
  loads[i].state := late;
  loads[i].went_late := true;
end;

-- Lanes of load i on the line of its lowest lane in state from.
procedure claim(i: LoadId; from: LaneState; var pass: Pass);
var found: boolean;
begin
  found := false;
  for l: Lane do
    pass.lanes[l] := false;
    if !found & loads[i].lane[l] = from then
      found := true;
      pass.line := loads[i].line[l];
    end;
  end;
  if !found then
    clear_pass(pass);
    return;
  end;
  for l: Lane do
    if loads[i].lane[l] = from & loads[i].line[l] = pass.line then
      pass.lanes[l] := true;
      loads[i].lane[l] := inflight;
    end;
  end;
end;

-- Lanes of a pass that missed wait on a miss entry, merged by line.
procedure attach(i: LoadId; var pass: Pass);
var m: MissIndex; found: boolean;
begin
  found := false;
  for e: MissIndex do
    if !found & miss[e].state != free & miss[e].line = pass.line
       & (MERGE_WHILE_FILLING | miss[e].state != filling) then
      found := true;
      m := e;
    end;
  end;
  if !found then
    for e: MissIndex do
      if !found & miss[e].state = free then
        found := true;
        m := e;
        miss[m].state := need;
        miss[m].line := pass.line;
      end;
    end;
  end;
  for l: Lane do
    if pass.lanes[l] then
      if found then
        loads[i].lane[l] := waiting;
        loads[i].wait[l] := m;
      else
        loads[i].lane[l] := pending;
      end;
    end;
  end;
end;

-- Lanes of this pass are certain to be delivered.
procedure complete(i: LoadId; var pass: Pass);
begin
  for l: Lane do
    if pass.lanes[l] then loads[i].lane[l] := done; end;
  end;
  pass.last := all_done(i);
  if pass.last then
    loads[i].state := retired;
    undefine loads[i].wait;
  end;
end;

-- OPERAND PORT CHECKS
procedure deliver(var pass: Pass);
var i: LoadId; complete_now: boolean;
begin
  i := pass.load;
  for l: Lane do
    if pass.lanes[l] then
      assert !loads[i].delivered[l] "lane delivered twice";
      assert pass.data = loads[i].line[l] "lane delivered with the wrong line";
      loads[i].delivered[l] := true;
    end;
  end;

  if pass.kind != fixed_pass then
    for j: LoadId do
      if j < i & (loads[j].state = late | loads[j].state = retired)
         & loads[j].went_late & loads[j].warp = loads[i].warp then
        error "late pass overtakes an older late load of its warp";
      end;
    end;
  end;

  complete_now := true;
  for l: Lane do
    if loads[i].lane[l] != inactive & !loads[i].delivered[l] then complete_now := false; end;
  end;
  assert pass.last = complete_now "opnd_last does not mark the final pass";

  if complete_now then
    assert loads[i].state = retired "load finished while still queued";
    undefine loads[i];
    loads[i].state := finished;
  end;
end;

-- Fill pass in stage 1 or 2 whose tag write is still to come.
function fill_ahead(set: Set): boolean;
begin
  for s: Stage do
    if s <= 2 & pipe[s].valid & pipe[s].kind = fill_first then
      if set_of(miss[pipe[s].miss].line) = set then return true; end;
    end;
  end;
  return false;
end;

-- STAGE 3: TAG COMPARE, MISS TABLE, FILL
procedure stage_three(var pass: Pass);
var i: LoadId; way: Way; set: Set; m: MissIndex;
begin
  if !pass.valid then return; end;

  switch pass.kind
  case fill_second:
    clear_pass(pass);

  case fill_first:
    m := pass.miss;
    assert pipe[2].valid & pipe[2].kind = fill_second & pipe[2].miss = m
      "fill pass lost its second slot";
    set := set_of(miss[m].line);
    assert !lookup(l0, miss[m].line, way) "L0 line filled into a second way";
    way := victim(l0, set);
    l0[set].data[way] := miss[m].data;
    l0[set].way[way].valid := true;
    l0[set].way[way].line := miss[m].line;
    l0[set].pointer := (way + 1) % WAYS;
    pass.data := miss[m].data;
    pass.line := miss[m].line;
    if pass.waiter then
      i := pass.load;
      for l: Lane do
        pass.lanes[l] := loads[i].lane[l] = waiting & loads[i].wait[l] = m;
      end;
      complete(i, pass);
    end;

    -- Every other waiter goes back to pending and retries from the L0.
    for j: LoadId do
      if loads[j].state = late then
        for l: Lane do
          if loads[j].lane[l] = waiting & loads[j].wait[l] = m then
            loads[j].lane[l] := pending;
            undefine loads[j].wait[l];
          end;
        end;
      end;
    end;
    clear_miss(m);
    if !pass.waiter then clear_pass(pass); end;

  else
    i := pass.load;
    if pass.kind = fixed_pass & !(exists l: Lane do pass.lanes[l] end) then
      complete(i, pass);
    elsif lookup(l0, pass.line, way) then
      pass.data := l0[set_of(pass.line)].data[way];
      if pass.kind = fixed_pass then
        for l: Lane do
          if loads[i].lane[l] = inflight & !pass.lanes[l] then
            loads[i].lane[l] := pending;
          end;
        end;
      end;
      complete(i, pass);
      if pass.kind = fixed_pass & !pass.last then go_late(i); end;
    else
      if pass.kind = fixed_pass then
        for l: Lane do
          if loads[i].lane[l] = inflight & !pass.lanes[l] then
            loads[i].lane[l] := pending;
          end;
        end;
        go_late(i);
      end;
      if RETRY_BEHIND_FILL & fill_ahead(set_of(pass.line)) then
        for l: Lane do
          if pass.lanes[l] then loads[i].lane[l] := pending; end;
        end;
      else
        attach(i, pass);
      end;
      clear_pass(pass);
    end;
  end;
end;

-- STAGE 2: REPLAY
procedure stage_two(var pass: Pass);
var i: LoadId;
begin
  if !pass.valid then return; end;
  if pass.kind = late_pass then
    i := pass.load;
    if loads[i].state = late then
      claim(i, pending, pass);
    else
      clear_pass(pass);
    end;
  elsif pass.kind = fixed_pass then
    i := pass.load;
    claim(i, inflight, pass);
    if !pass.valid then
      -- empty mask: one pass with no lanes
      pass.valid := true;
      pass.kind := fixed_pass;
      pass.load := i;
      for l: Lane do pass.lanes[l] := false; end;
    end;
  end;
end;

-- CENTRAL BANK
procedure bank_cycle(respond: boolean);
var way: Way; set: Set; picked: boolean; held: boolean; held_set: Set; fill_back: boolean;
begin
  held := fill.state != idle;
  held_set := 0;
  if held then held_set := set_of(fill.line); end;
  fill_back := fill.state = back;

  -- data out, crossbar and link to the quadrant
  response_link := crossbar_stage;
  crossbar_stage := data_stage;
  clear_response(data_stage);
  credit_link := false;

  -- compare and data read
  if compare_stage.valid then
    if lookup(l1, compare_stage.line, way) then
      data_stage.valid := true;
      data_stage.tag := compare_stage.tag;
      data_stage.data := l1[set_of(compare_stage.line)].data[way];
      for q: QueueIndex do
        if queue[q].valid & queue[q].busy & queue[q].tag = compare_stage.tag then
          clear_queue(q);
        end;
      end;
      credit_link := true;
    else
      if fill.state = idle then
        fill.state := out;
        fill.age := 0;
        fill.line := compare_stage.line;
        fill.way := victim(l1, set_of(compare_stage.line));
      end;
      for q: QueueIndex do
        if queue[q].valid & queue[q].busy & queue[q].tag = compare_stage.tag then
          queue[q].busy := false;
        end;
      end;
    end;
  end;
  clear_stage(compare_stage);

  -- fill write: tag word, valid bit, pointer and both data halves
  if tag_stage.valid & tag_stage.fill then
    set := set_of(fill.line);
    assert !lookup(l1, fill.line, way) "L1 line filled into a second way";
    l1[set].way[fill.way].valid := true;
    l1[set].way[fill.way].line := fill.line;
    l1[set].data[fill.way] := fill.line;
    l1[set].pointer := (fill.way + 1) % WAYS;
    clear_fill();
    clear_stage(tag_stage);
  end;
  compare_stage := tag_stage;
  clear_stage(tag_stage);

  -- queue compaction keeps age order
  for q: QueueIndex do
    if q < QUEUE_ENTRIES - 1 & !queue[q].valid then
      queue[q] := queue[q + 1];
      clear_queue(q + 1);
    end;
  end;

  -- pick: a returned fill first, then the oldest entry not held
  if fill_back then
    fill.state := writing;
    tag_stage.valid := true;
    tag_stage.fill := true;
    undefine tag_stage.tag;
    tag_stage.line := fill.line;
  else
    picked := false;
    for q: QueueIndex do
      if !picked & queue[q].valid & !queue[q].busy
         & !(held & held_set = set_of(queue[q].line)) then
        picked := true;
        queue[q].busy := true;
        tag_stage.valid := true;
        tag_stage.fill := false;
        tag_stage.tag := queue[q].tag;
        tag_stage.line := queue[q].line;
      end;
    end;
  end;

  -- L2 answers in any cycle after the request
  if fill.state = out & respond then
    fill.state := back;
    undefine fill.age;
  elsif fill.state = out then
    fill.age := fill.age + 1;
  end;

  -- request link into the queue
  if request_link.valid then
    assert queue[QUEUE_ENTRIES - 1].valid = false "request queue overflow";
    for q: QueueIndex do
      if request_link.valid & !queue[q].valid then
        queue[q].valid := true;
        queue[q].tag := request_link.tag;
        queue[q].line := request_link.line;
        queue[q].busy := false;
        clear_request(request_link);
      end;
    end;
  end;
end;

-- Stage-3 compare result as seen by the req_ready logic.
function fixed_goes_late(var pass: Pass): boolean;
var way: Way; lanes: 0..LANES;
begin
  if !pass.valid | pass.kind != fixed_pass then return false; end;
  lanes := 0;
  for l: Lane do
    if pass.lanes[l] then lanes := lanes + 1; end;
  end;
  if lanes = 0 then return false; end;
  if !lookup(l0, pass.line, way) then return true; end;
  for l: Lane do
    if loads[pass.load].lane[l] = inflight & !pass.lanes[l] then return true; end;
  end;
  return false;
end;

-- ONE CLOCK CYCLE
procedure cycle(request: 0..2; warp: Warp; first: 0..LINES; second: 0..LINES; respond: boolean);
var
  accept: boolean;
  insert: Pass;
  next_ready: boolean;
  demand: 0..8;
  sent: boolean;
begin
  -- DECISIONS FROM REGISTERED STATE
  accept := ready & request != 0;
  clear_pass(insert);

  if !ready then
    if pipe[1].valid & pipe[1].kind = fill_first then
      insert.valid := true;
      insert.kind := fill_second;
      insert.miss := pipe[1].miss;
    else
      for m: MissIndex do
        if !insert.valid & miss[m].state = returned then
          insert.valid := true;
          insert.kind := fill_first;
          insert.miss := m;
          insert.waiter := false;
          for i: LoadId do
            if !insert.waiter & waits_on(i, m) & oldest_of_warp(i) then
              insert.waiter := true;
              insert.load := i;
            end;
          end;
        end;
      end;
      for i: LoadId do
        if !insert.valid & loads[i].state = late & oldest_of_warp(i) & has_pending(i) then
          insert.valid := true;
          insert.kind := late_pass;
          insert.load := i;
        end;
      end;
    end;
  end;

  demand := 1;
  for s: Stage do
    if s <= 2 & pipe[s].valid & pipe[s].kind = fixed_pass then demand := demand + 1; end;
  end;
  if LITERAL_READY then
    if pipe[3].valid & pipe[3].kind = fixed_pass then demand := demand + 1; end;
  else
    if fixed_goes_late(pipe[3]) then demand := demand + 1; end;
    if ready then demand := demand + 1; end;
  end;
  next_ready := !late_work() & demand + late_count() <= LATE_ENTRIES;

  -- STAGE 6: OPERAND PORT
  if pipe[6].valid then deliver(pipe[6]); end;

  -- STAGES 2 AND 3
  stage_two(pipe[2]);
  stage_three(pipe[3]);

  -- PIPELINE ADVANCE
  pipe[6] := pipe[5];
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  if accept then
    loads[issued].state := fixed;
    loads[issued].warp := warp;
    loads[issued].went_late := false;
    for l: Lane do
      loads[issued].delivered[l] := false;
      loads[issued].lane[l] := inactive;
    end;
    if request = 2 then
      loads[issued].line[0] := first;
      loads[issued].lane[0] := inflight;
      if second < LINES then
        loads[issued].line[1] := second;
        loads[issued].lane[1] := inflight;
      end;
    end;
    clear_pass(pipe[1]);
    pipe[1].valid := true;
    pipe[1].kind := fixed_pass;
    pipe[1].load := issued;
    issued := issued + 1;
  else
    pipe[1] := insert;
    if insert.valid & insert.kind = fill_first then
      miss[insert.miss].state := filling;
    end;
  end;

  -- L1 LINK: credits, responses, one request per cycle
  if credit_link then
    assert credits < QUEUE_ENTRIES "credit returned with all credits home";
    credits := credits + 1;
  end;
  if response_link.valid then
    assert miss[response_link.tag].state = requested "response for a miss entry that did not ask";
    miss[response_link.tag].state := returned;
    miss[response_link.tag].data := response_link.data;
  end;
  sent := false;
  bank_cycle(respond);
  for m: MissIndex do
    if !sent & credits > 0 & miss[m].state = need then
      sent := true;
      credits := credits - 1;
      miss[m].state := requested;
      request_link.valid := true;
      request_link.tag := m;
      request_link.line := miss[m].line;
    end;
  end;

  ready := next_ready;
end;

-- START: warm caches
startstate
begin
  issued := 0;
  for i: LoadId do
    undefine loads[i];
    loads[i].state := unused;
  end;
  ready := true;
  for s: Stage do clear_pass(pipe[s]); end;
  undefine l0;
  undefine l1;
  for s: Set do
    for w: Way do
      l0[s].way[w].valid := false;
      l1[s].way[w].valid := false;
    end;
    l0[s].pointer := 0;
    l1[s].pointer := 0;
  end;
  l0[0].way[0].valid := true;
  l0[0].way[0].line := 0;
  l0[0].data[0] := 0;
  l0[0].pointer := 1;
  l1[0].way[0].valid := true;
  l1[0].way[0].line := 0;
  l1[0].data[0] := 0;
  l1[0].way[1].valid := true;
  l1[0].way[1].line := 1;
  l1[0].data[1] := 1;
  l1[1].way[0].valid := true;
  l1[1].way[0].line := 3;
  l1[1].data[0] := 3;
  l1[1].pointer := 1;
  for m: MissIndex do clear_miss(m); end;
  credits := QUEUE_ENTRIES;
  clear_request(request_link);
  credit_link := false;
  clear_response(response_link);
  for q: QueueIndex do
    clear_queue(q);
  end;
  clear_stage(tag_stage);
  clear_stage(compare_stage);
  clear_response(data_stage);
  clear_response(crossbar_stage);
  clear_fill();
end;

-- CLOCK
-- request 0 is an idle port, 1 an empty-mask load, 2 a load with lane 0
-- on line first and lane 1 on line second (second = LINES: lane 1 off).
ruleset request: 0..2; warp: Warp; first: 0..LINES; second: 0..LINES; respond: boolean do
  rule "cycle"
    (request = 0 -> (first = 0 & second = 0))
    & (request = 1 -> (first = 0 & second = 0))
    & (request = 2 -> (first < LINES & second != first))
    & (UNIFORM_ONLY -> (request != 1 & (request = 2 -> (first = 0 & second = LINES))))
    & (request != 0 -> (ready & issued < LOADS))
    & (respond -> fill.state = out)
    & ((fill.state = out & fill.age = FILL_WAIT) -> respond)
  ==>
  begin
    cycle(request, warp, first, second, respond);
  end;
end;

-- PROPERTIES
invariant "no L0 line in two ways"
  forall s: Set do
    !(l0[s].way[0].valid & l0[s].way[1].valid & l0[s].way[0].line = l0[s].way[1].line)
  end;

invariant "no L1 line in two ways"
  forall s: Set do
    !(l1[s].way[0].valid & l1[s].way[1].valid & l1[s].way[0].line = l1[s].way[1].line)
  end;

invariant "uniform hits keep req_ready high"
  UNIFORM_ONLY -> ready;

invariant "late queue within its entries"
  late_count() <= LATE_ENTRIES;

liveness "every load completes"
  forall i: LoadId do loads[i].state = unused | loads[i].state = finished end;
