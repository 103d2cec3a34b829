-- SIZES
const
  QUADRANTS: 2;
  BANKS: 2;                 -- bank = line mod 2, one L1 way per bank
  LINES: 3;                 -- line indices of the one slot; 0 and 2 share bank 0
  LOAD_SLOTS: 2;            -- loads in flight in one quadrant
  MISS_ENTRIES: 2;          -- also the credits and request queue entries
  PRELOAD_LINES: 2;         -- longest PRELOAD count
  LOADS: 2;                 -- loads accepted in one run, all quadrants
  PACKETS: 3;               -- configuration packets in one run
  RESETS: 1;

  -- The decoder lets the preload sequencer finish before it raises hold.
  -- Without it the table is written once every hold_ack is seen and the
  -- sequencer is idle.
  PRELOAD_BEFORE_HOLD: true;

  -- The central hold_ack also waits for an empty preload queue. With the
  -- rule above either one keeps preloads out of a rebind.
  ACK_WAITS_FOR_PRELOAD: true;

  -- After dropping hold the decoder waits for every hold_ack to be seen low.
  FOUR_PHASE: true;

  -- A request reaching the central queue pulls the central hold_ack low, and
  -- the top sees it low, before the quadrant that sent it can finish. The
  -- link is one flop each way and the quadrant needs at least a response and
  -- a credit first. Without this timing a stale hold_ack passes a drain.
  CENTRAL_ACK_PROMPT: true;

  -- The central partition gets hold only once every quadrant hold_ack is
  -- seen. Its hold_ack then never falls during a drain, and the drain needs
  -- no timing argument.
  CENTRAL_HOLD_LAST: false;

type
  Quadrant: scalarset(QUADRANTS);
  Bank: 0..BANKS-1;
  Line: 0..LINES-1;
  LoadSlot: scalarset(LOAD_SLOTS);
  MissIndex: 0..MISS_ENTRIES-1;
  Base: 0..1;
  Value: 0..2*LINES;        -- 0 is the zero line, else 1 + base * LINES + line

  Binding: record
    bound: boolean;
    base: Base;
  end;

  LoadState: enum { empty, lookup, waiting };

  Load: record
    state: LoadState;
    line: Line;
    expect: Value;
    wait: MissIndex;
  end;

  MissState: enum { free, need, requested, returned };

  MissEntry: record
    state: MissState;
    line: Line;
    data: Value;
  end;

  L0Line: record
    valid: boolean;
    data: Value;
  end;

  Response: record
    valid: boolean;
    data: Value;
  end;

  QueueEntry: record
    valid: boolean;
    line: Line;
    zero: boolean;
  end;

  QuadrantState: record
    hold_seen: boolean;
    ack: boolean;
    ack_seen: boolean;      -- the top's link flop
    walking: boolean;
    rebind: boolean;        -- pulse in its link flop
    walk_low: boolean;      -- top saw hold_ack low after the rebind
    walk_done: boolean;     -- and high again
    loads: array [LoadSlot] of Load;
    miss: array [MissIndex] of MissEntry;
    credits: 0..MISS_ENTRIES;
    l0: array [Line] of L0Line;
    queue: array [MissIndex] of QueueEntry;   -- central request queue, by tag
    response: array [MissIndex] of Response;
    credit: 0..MISS_ENTRIES;
  end;

  BankState: record
    busy: boolean;          -- fill register
    line: Line;
    valid: boolean;         -- the bank's one L1 way
    tag: Line;
    data: Value;
  end;

  FillMessage: record
    valid: boolean;
    data: Value;            -- the line at the requested address
  end;

  PreloadEntry: record
    valid: boolean;
    line: Line;
  end;

  TopState: enum { idle, preload_wait, bind_wait_preload, bind_wait_ack, bind_wait_walk, bind_wait_release };

var
  loads_left: 0..LOADS;
  packets_left: 0..PACKETS;
  resets_left: 0..RESETS;

  quadrant: array [Quadrant] of QuadrantState;

-- CENTRAL
var
  table: Binding;
  central_hold: boolean;
  central_hold_seen: boolean;
  central_ack: boolean;
  central_ack_seen: boolean;
  table_write: boolean;     -- tbl_wr in its link flop
  table_value: Binding;
  preload_link: PreloadEntry;
  preload_queue: PreloadEntry;
  preload_credit: boolean;
  bank: array [Bank] of BankState;

-- L2 CHANNEL
var
  fill_request: array [Bank] of FillMessage;

-- TOP
var
  top: TopState;
  hold: boolean;
  pending: Binding;
  sequence_next: Line;
  sequence_left: 0..PRELOAD_LINES;
  sequence_credit: boolean;
  preload_first: Line;
  preload_count: 1..PRELOAD_LINES;

-- HELPERS
function value_of(binding: Binding; line: Line): Value;
begin
  if !binding.bound then return 0; end;
  return 1 + binding.base * LINES + line;
end;

function bank_of(line: Line): Bank;
begin
  return line % BANKS;
end;

function quadrant_idle(q: Quadrant): boolean;
begin
  for k: LoadSlot do
    if quadrant[q].loads[k].state != empty then return false; end;
  end;
  for m: MissIndex do
    if quadrant[q].miss[m].state != free then return false; end;
  end;
  return quadrant[q].credits = MISS_ENTRIES;
end;

function central_idle(): boolean;
begin
  for q: Quadrant do
    for m: MissIndex do
      if quadrant[q].queue[m].valid then return false; end;
    end;
  end;
  if preload_queue.valid then return false; end;
  for b: Bank do
    if bank[b].busy then return false; end;
  end;
  return true;
end;

function central_idle_but_preload(): boolean;
begin
  for q: Quadrant do
    for m: MissIndex do
      if quadrant[q].queue[m].valid then return false; end;
    end;
  end;
  for b: Bank do
    if bank[b].busy then return false; end;
  end;
  return true;
end;

function links_empty(): boolean;
begin
  for q: Quadrant do
    if quadrant[q].credit != 0 then return false; end;
    for m: MissIndex do
      if quadrant[q].response[m].valid then return false; end;
    end;
  end;
  for b: Bank do
    if fill_request[b].valid then return false; end;
  end;
  return !preload_link.valid & !preload_credit;
end;

function sequencer_idle(): boolean;
begin
  return sequence_left = 0 & sequence_credit;
end;

function quadrant_ack_wanted(q: Quadrant): boolean;
begin
  return quadrant[q].hold_seen & !quadrant[q].walking & quadrant_idle(q);
end;

function central_ack_wanted(): boolean;
begin
  if preload_queue.valid & !ACK_WAITS_FOR_PRELOAD then
    return central_hold_seen & central_idle_but_preload();
  end;
  return central_hold_seen & central_idle();
end;

function quiescent(): boolean;
begin
  if top != idle | hold | central_hold | !sequencer_idle() | !links_empty() | !central_idle() then
    return false;
  end;
  if table_write | central_ack | central_ack_seen | central_hold_seen then return false; end;
  for q: Quadrant do
    if !quadrant_idle(q) | quadrant[q].walking | quadrant[q].hold_seen then return false; end;
    if quadrant[q].ack | quadrant[q].ack_seen then return false; end;
  end;
  return true;
end;

procedure clear_load(q: Quadrant; k: LoadSlot);
begin
  undefine quadrant[q].loads[k];
  quadrant[q].loads[k].state := empty;
end;

procedure clear_miss(q: Quadrant; m: MissIndex);
begin
  undefine quadrant[q].miss[m];
  quadrant[q].miss[m].state := free;
end;

procedure clear_queue(q: Quadrant; m: MissIndex);
begin
  undefine quadrant[q].queue[m];
  quadrant[q].queue[m].valid := false;
end;

-- Central answers one quadrant lookup and frees its queue entry.
procedure respond(q: Quadrant; m: MissIndex; data: Value);
begin
  assert !quadrant[q].response[m].valid "second response in flight for one miss entry";
  quadrant[q].response[m].valid := true;
  quadrant[q].response[m].data := data;
  clear_queue(q, m);
  quadrant[q].credit := quadrant[q].credit + 1;
end;

procedure central_busy();
begin
  if CENTRAL_ACK_PROMPT & central_ack then
    central_ack := false;
    central_ack_seen := false;
  end;
end;

procedure launch_fill(b: Bank; line: Line);
begin
  assert !fill_request[b].valid "second fill for one bank";
  bank[b].busy := true;
  bank[b].line := line;
  fill_request[b].valid := true;
  fill_request[b].data := value_of(table, line);
end;

-- Demand fills hold their set and launch preload fills the whole bank. With
-- one set per bank both rules hold the bank.
function held(b: Bank): boolean;
begin
  return bank[b].busy;
end;

procedure reset_all();
begin
  for q: Quadrant do
    undefine quadrant[q];
    quadrant[q].hold_seen := false;
    quadrant[q].ack := false;
    quadrant[q].ack_seen := false;
    quadrant[q].walking := true;
    quadrant[q].rebind := false;
    quadrant[q].walk_low := false;
    quadrant[q].walk_done := false;
    for k: LoadSlot do clear_load(q, k); end;
    for m: MissIndex do
      clear_miss(q, m);
      clear_queue(q, m);
      quadrant[q].response[m].valid := false;
    end;
    quadrant[q].credits := MISS_ENTRIES;
    quadrant[q].credit := 0;
    for line: Line do
      quadrant[q].l0[line].valid := false;
    end;
  end;

  table.bound := false;
  undefine table.base;
  central_hold := false;
  central_hold_seen := false;
  central_ack := false;
  central_ack_seen := false;
  table_write := false;
  undefine table_value;
  undefine preload_link;
  preload_link.valid := false;
  undefine preload_queue;
  preload_queue.valid := false;
  preload_credit := false;
  for b: Bank do
    undefine bank[b];
    bank[b].busy := false;
    bank[b].valid := false;
    undefine fill_request[b];
    fill_request[b].valid := false;
  end;

  top := idle;
  hold := false;
  undefine pending;
  undefine sequence_next;
  sequence_left := 0;
  sequence_credit := true;
  undefine preload_first;
  undefine preload_count;
end;

-- START: after reset and a BIND of base 0, L0 walks finished
startstate
begin
  loads_left := LOADS;
  packets_left := PACKETS;
  resets_left := RESETS;
  reset_all();
  table.bound := true;
  table.base := 0;
  for q: Quadrant do quadrant[q].walking := false; end;
end;

-- ENVIRONMENT
ruleset q: Quadrant; k: LoadSlot; line: Line do
  rule "scheduler load"
    loads_left > 0 & !quadrant[q].hold_seen & !quadrant[q].walking
    & quadrant[q].loads[k].state = empty
  ==>
  begin
    quadrant[q].loads[k].state := lookup;
    quadrant[q].loads[k].line := line;
    quadrant[q].loads[k].expect := value_of(table, line);
    loads_left := loads_left - 1;
  end;
end;

-- A BIND moves the slot to the other base, so every old line is stale.
rule "BIND packet"
  top = idle & packets_left > 0
==>
begin
  packets_left := packets_left - 1;
  pending.bound := true;
  if table.bound then
    pending.base := 1 - table.base;
  else
    pending.base := 0;
  end;
  top := bind_wait_preload;
end;

rule "UNBIND packet"
  top = idle & packets_left > 0
==>
begin
  packets_left := packets_left - 1;
  pending.bound := false;
  undefine pending.base;
  top := bind_wait_preload;
end;

-- Each PRELOAD has the longest count that stays inside the slot.
ruleset first: Line; count: 1..PRELOAD_LINES do
  rule "PRELOAD packet"
    top = idle & packets_left > 0 & first + count <= LINES
    & (count = PRELOAD_LINES | first + count = LINES)
  ==>
  begin
    packets_left := packets_left - 1;
    preload_first := first;
    preload_count := count;
    top := preload_wait;
  end;
end;

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_all();
end;

-- TOP: DECODER AND DRAIN
rule "preload start"
  top = preload_wait & sequencer_idle()
==>
begin
  sequence_next := preload_first;
  sequence_left := preload_count;
  undefine preload_first;
  undefine preload_count;
  top := idle;
end;

rule "drain raises hold"
  top = bind_wait_preload & (sequencer_idle() | !PRELOAD_BEFORE_HOLD)
==>
begin
  hold := true;
  central_hold := !CENTRAL_HOLD_LAST;
  top := bind_wait_ack;
end;

rule "central hold after quadrants"
  top = bind_wait_ack & hold & !central_hold
  & (forall q: Quadrant do quadrant[q].ack_seen end)
==>
begin
  central_hold := true;
end;

rule "table write and rebind"
  top = bind_wait_ack & central_ack_seen & central_hold
  & (forall q: Quadrant do quadrant[q].ack_seen end)
  & (PRELOAD_BEFORE_HOLD | sequencer_idle())
==>
begin
  table_write := true;
  table_value := pending;
  undefine pending;
  for q: Quadrant do
    quadrant[q].rebind := true;
    quadrant[q].walk_low := false;
    quadrant[q].walk_done := false;
  end;
  top := bind_wait_walk;
end;

rule "drain drops hold"
  top = bind_wait_walk & (forall q: Quadrant do quadrant[q].walk_done end)
==>
begin
  hold := false;
  central_hold := false;
  for q: Quadrant do
    quadrant[q].walk_low := false;
    quadrant[q].walk_done := false;
  end;
  if FOUR_PHASE then
    top := bind_wait_release;
  else
    top := idle;
  end;
end;

rule "drain released"
  top = bind_wait_release & !central_ack_seen
  & (forall q: Quadrant do !quadrant[q].ack_seen end)
==>
begin
  top := idle;
end;

-- hold reaches every partition on the same edge (equal link depth).
rule "hold link"
  central_hold_seen != central_hold
  | (exists q: Quadrant do quadrant[q].hold_seen != hold end)
==>
begin
  central_hold_seen := central_hold;
  for q: Quadrant do quadrant[q].hold_seen := hold; end;
end;

-- The top samples every hold_ack link flop each cycle, so the low phase of a
-- walk is always seen.
ruleset q: Quadrant do
  rule "quadrant hold_ack link"
    quadrant[q].ack_seen != quadrant[q].ack
  ==>
  begin
    quadrant[q].ack_seen := quadrant[q].ack;
    if top = bind_wait_walk then
      if !quadrant[q].ack_seen then quadrant[q].walk_low := true; end;
      if quadrant[q].ack_seen & quadrant[q].walk_low then quadrant[q].walk_done := true; end;
    end;
  end;
end;

rule "central hold_ack link"
  central_ack_seen != central_ack
==>
begin
  central_ack_seen := central_ack;
end;

-- TOP: PRELOAD SEQUENCER (one credit)
rule "preload issue"
  sequence_left > 0 & sequence_credit
==>
begin
  assert !preload_link.valid "preload link overflow";
  preload_link.valid := true;
  preload_link.line := sequence_next;
  sequence_credit := false;
  sequence_left := sequence_left - 1;
  if sequence_left = 0 | sequence_next = LINES - 1 then
    sequence_left := 0;
    undefine sequence_next;
  else
    sequence_next := sequence_next + 1;
  end;
end;

rule "pre_credit"
  preload_credit
==>
begin
  assert !sequence_credit "pre_credit with the credit home";
  preload_credit := false;
  sequence_credit := true;
end;

-- QUADRANT
ruleset q: Quadrant do
  -- hold_ack changes only after the top has seen its last value.
  rule "quadrant hold_ack"
    quadrant[q].ack != quadrant_ack_wanted(q) & quadrant[q].ack_seen = quadrant[q].ack
  ==>
  begin
    quadrant[q].ack := !quadrant[q].ack;
  end;

  -- tbl_wr and rebind leave the top on one edge through equal link depths.
  rule "rebind pulse"
    quadrant[q].rebind & !table_write
  ==>
  begin
    assert quadrant[q].hold_seen & quadrant[q].ack "rebind without hold and hold_ack";
    quadrant[q].rebind := false;
    quadrant[q].ack := false;
    quadrant[q].walking := true;
  end;

  -- The 32-cycle walk outlasts the hold_ack link, so the top sees the low.
  rule "L0 walk"
    quadrant[q].walking & !quadrant[q].ack & !quadrant[q].ack_seen
  ==>
  begin
    for line: Line do
      undefine quadrant[q].l0[line];
      quadrant[q].l0[line].valid := false;
    end;
    quadrant[q].walking := false;
  end;

  ruleset k: LoadSlot do
    rule "L0 lookup"
      quadrant[q].loads[k].state = lookup & !quadrant[q].walking
    ==>
    var line: Line; placed: boolean;
    begin
      line := quadrant[q].loads[k].line;
      if quadrant[q].l0[line].valid then
        if quadrant[q].l0[line].data != quadrant[q].loads[k].expect then
          error "load delivered a line of another binding";
        end;
        clear_load(q, k);
      else
        placed := false;
        for m: MissIndex do
          if !placed & quadrant[q].miss[m].state != free & quadrant[q].miss[m].line = line then
            placed := true;
            quadrant[q].loads[k].state := waiting;
            quadrant[q].loads[k].wait := m;
          end;
        end;
        for m: MissIndex do
          if !placed & quadrant[q].miss[m].state = free then
            placed := true;
            quadrant[q].miss[m].state := need;
            quadrant[q].miss[m].line := line;
            quadrant[q].loads[k].state := waiting;
            quadrant[q].loads[k].wait := m;
          end;
        end;
      end;
    end;
  end;

  ruleset m: MissIndex do
    -- The request enters the central queue, where the bound check is made.
    rule "L1 request"
      quadrant[q].miss[m].state = need & quadrant[q].credits > 0
    ==>
    begin
      assert !quadrant[q].queue[m].valid "request for a queue entry still in use";
      quadrant[q].queue[m].valid := true;
      quadrant[q].queue[m].line := quadrant[q].miss[m].line;
      quadrant[q].queue[m].zero := !table.bound;
      quadrant[q].credits := quadrant[q].credits - 1;
      quadrant[q].miss[m].state := requested;
      central_busy();
    end;

    rule "l1_rsp"
      quadrant[q].response[m].valid
    ==>
    begin
      assert quadrant[q].miss[m].state = requested "l1_rsp for a miss entry that did not ask";
      quadrant[q].miss[m].state := returned;
      quadrant[q].miss[m].data := quadrant[q].response[m].data;
      undefine quadrant[q].response[m];
      quadrant[q].response[m].valid := false;
    end;

    -- Fill pass: write the L0 and deliver for waiter k; the others look up again.
    ruleset k: LoadSlot do
      rule "L0 fill"
        quadrant[q].miss[m].state = returned
        & quadrant[q].loads[k].state = waiting & quadrant[q].loads[k].wait = m
      ==>
      var line: Line;
      begin
        line := quadrant[q].miss[m].line;
        assert !quadrant[q].l0[line].valid "L0 line filled twice";
        quadrant[q].l0[line].valid := true;
        quadrant[q].l0[line].data := quadrant[q].miss[m].data;
        if quadrant[q].miss[m].data != quadrant[q].loads[k].expect then
          error "load delivered a line of another binding";
        end;
        clear_load(q, k);
        for other: LoadSlot do
          if quadrant[q].loads[other].state = waiting & quadrant[q].loads[other].wait = m then
            quadrant[q].loads[other].state := lookup;
            undefine quadrant[q].loads[other].wait;
          end;
        end;
        clear_miss(q, m);
      end;
    end;

    -- Central side of the link, by tag.
    rule "L1 lookup"
      quadrant[q].queue[m].valid
      & (quadrant[q].queue[m].zero | !held(bank_of(quadrant[q].queue[m].line)))
    ==>
    var b: Bank; line: Line;
    begin
      line := quadrant[q].queue[m].line;
      b := bank_of(line);
      if quadrant[q].queue[m].zero then
        respond(q, m, 0);
      elsif bank[b].valid & bank[b].tag = line then
        respond(q, m, bank[b].data);
      else
        launch_fill(b, line);
      end;
    end;
  end;

  rule "l1_credit"
    quadrant[q].credit > 0
  ==>
  begin
    assert quadrant[q].credits < MISS_ENTRIES "l1_credit with every credit home";
    quadrant[q].credit := quadrant[q].credit - 1;
    quadrant[q].credits := quadrant[q].credits + 1;
  end;
end;

-- CENTRAL
rule "central hold_ack"
  central_ack != central_ack_wanted() & central_ack_seen = central_ack
==>
begin
  central_ack := !central_ack;
end;

-- tbl_wr also clears every L1 valid bit.
rule "tbl_wr"
  table_write
==>
begin
  assert central_hold_seen & central_ack "tbl_wr without hold and hold_ack";
  assert links_empty() & central_idle() "tbl_wr with traffic in flight";
  for q: Quadrant do
    assert quadrant_idle(q) "tbl_wr with a quadrant busy";
  end;
  table_write := false;
  table := table_value;
  undefine table_value;
  for b: Bank do
    bank[b].valid := false;
    undefine bank[b].tag;
    undefine bank[b].data;
  end;
end;

rule "preload link to queue"
  preload_link.valid
==>
begin
  if !table.bound then
    preload_credit := true;
  else
    assert !preload_queue.valid "preload queue overflow";
    preload_queue := preload_link;
    central_busy();
  end;
  undefine preload_link;
  preload_link.valid := false;
end;

-- A preload entry retires when it hits or when its fill is launched.
rule "L1 preload lookup"
  preload_queue.valid & !held(bank_of(preload_queue.line))
==>
var b: Bank; line: Line;
begin
  line := preload_queue.line;
  b := bank_of(line);
  if !(bank[b].valid & bank[b].tag = line) then
    launch_fill(b, line);
  end;
  undefine preload_queue;
  preload_queue.valid := false;
  preload_credit := true;
end;

-- L2 answers fill requests in any order, with the line at the request's
-- address, and the response is written at once.
ruleset b: Bank do
  rule "fill response"
    fill_request[b].valid
  ==>
  begin
    assert bank[b].busy "fill response for a bank with no fill outstanding";
    assert !(bank[b].valid & bank[b].tag = bank[b].line) "L1 line filled twice";
    bank[b].valid := true;
    bank[b].tag := bank[b].line;
    bank[b].data := fill_request[b].data;
    bank[b].busy := false;
    undefine bank[b].line;
    undefine fill_request[b];
    fill_request[b].valid := false;
  end;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- PROPERTIES
invariant "L1 holds only the current binding's lines"
  forall b: Bank do
    bank[b].valid -> bank[b].data = value_of(table, bank[b].tag)
  end;

invariant "L0 holds only the current binding's lines outside a rebind"
  forall q: Quadrant do
    (quadrant[q].walking | quadrant[q].rebind | table_write)
    | forall line: Line do
        quadrant[q].l0[line].valid -> quadrant[q].l0[line].data = value_of(table, line)
      end
  end;

liveness "loads, drain and preload finish"
  top = idle & !hold & sequencer_idle()
  & forall q: Quadrant do
      forall k: LoadSlot do quadrant[q].loads[k].state = empty end
    end;
