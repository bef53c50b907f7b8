-- Cache tags, fill path and L2 link of the unified local memory

const
  ENTRIES: 2;
  LINES: 2;
  REQ_CREDITS: 4;
  FILL_SLOTS: 1;
  BEATS: 4;

  -- Rules as first written can be restored one at a time by setting one of
  -- these to false. run.sh does that to show each counterexample again.
  DROP_ON_FILL: true;
  L2_DROPS_MISSES: true;
  FILL_CREDITS_AFTER_LINK_UP: true;
  STORES_TO_L2: true;
  SHRINK_LOWERS_FIRST: true;
  INVALIDATE_COMPLETES_AT_ONCE: true;

type
  Entry: 0..ENTRIES-1;
  Line: 0..LINES-1;
  Slot: 0..FILL_SLOTS-1;
  Bit: 0..1;
  Beat: 0..BEATS;
  EntryOrNone: -1..ENTRIES-1;
  SlotOrNone: -1..FILL_SLOTS-1;

  TagState: enum { INVALID, PENDING, VALID };
  Link: enum { IN_RESET, LINK_UP, RUNNING };
  ReqKind: enum { MISS_REQ, STORE_REQ };
  LsuOp: enum { LSU_IDLE, LSU_LOAD, LSU_STORE };
  AllocState: enum { ALLOC_NONE, ALLOC_LOWERED, ALLOC_CHECKED };

  Tag: record
    state: TagState;
    line: Line;
    drop: boolean;
    data: Bit;
    stale: boolean;
  end;

  FillSlot: record
    used: boolean;
    entry: Entry;
    line: Line;
    data: Bit;
    stale: boolean;
    received: Beat;
    written: Beat;
  end;

  Request: record
    kind: ReqKind;
    entry: Entry;
    line: Line;
    value: Bit;
  end;

var
  -- block
  link: Link;
  tags: array [Entry] of Tag;
  credits: 0..REQ_CREDITS;
  fill: array [Slot] of FillSlot;
  receiving: SlotOrNone;
  limit: 1..ENTRIES;
  segment_row: boolean;
  alloc: AllocState;
  configuring: boolean;
  invalidating: boolean;
  lsu: record
    op: LsuOp;
    lines: array [0..1] of Line;
    count: 1..2;
    index: 0..1;
    waiting: boolean;
    entry: Entry;
    value: Bit;
  end;

  -- L2, which is never reset
  queue: array [0..REQ_CREDITS-1] of Request;
  queued: 0..REQ_CREDITS;
  l2_fill: record
    active: boolean;
    entry: Entry;
    line: Line;
    data: Bit;
    stale: boolean;
    sent: Beat;
  end;
  l2_fill_credits: 0..FILL_SLOTS;
  l2_to_grant: 0..REQ_CREDITS;
  memory: array [Line] of Bit;

  -- checker
  expected: array [Line] of Bit;
  quiet: boolean;

-- Helpers

procedure clear_tag(e: Entry);
begin
  tags[e].state := INVALID;
  undefine tags[e].line;
  undefine tags[e].drop;
  undefine tags[e].data;
  undefine tags[e].stale;
end;

procedure clear_slot(s: Slot);
begin
  fill[s].used := false;
  undefine fill[s].entry;
  undefine fill[s].line;
  undefine fill[s].data;
  undefine fill[s].stale;
  undefine fill[s].received;
  undefine fill[s].written;
end;

procedure clear_lsu();
begin
  lsu.op := LSU_IDLE;
  undefine lsu.lines;
  undefine lsu.count;
  undefine lsu.index;
  undefine lsu.waiting;
  undefine lsu.entry;
  undefine lsu.value;
end;

procedure clear_l2_fill();
begin
  l2_fill.active := false;
  undefine l2_fill.entry;
  undefine l2_fill.line;
  undefine l2_fill.data;
  undefine l2_fill.stale;
  undefine l2_fill.sent;
end;

procedure clear_request(i: 0..REQ_CREDITS-1);
begin
  undefine queue[i];
end;

function active_entries(): 1..ENTRIES;
var n: 1..ENTRIES;
begin
  n := limit;
  if (segment_row | (SHRINK_LOWERS_FIRST & alloc != ALLOC_NONE)) & n > 1 then
    n := 1;
  end;
  return n;
end;

-- entry holding a line, pending lines marked drop-on-fill excluded
function lookup(l: Line): EntryOrNone;
begin
  for e: Entry do
    if tags[e].state = VALID & tags[e].line = l then
      return e;
    end;
    if tags[e].state = PENDING & tags[e].line = l & !tags[e].drop then
      return e;
    end;
  end;
  return -1;
end;

function dispatcher_idle(): boolean;
begin
  return alloc = ALLOC_NONE & !configuring & !invalidating;
end;

function used_slots(): 0..FILL_SLOTS;
var n: 0..FILL_SLOTS;
begin
  n := 0;
  for s: Slot do
    if fill[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slot(): SlotOrNone;
begin
  for s: Slot do
    if !fill[s].used then
      return s;
    end;
  end;
  return -1;
end;

function granted_fill_credits(): 0..FILL_SLOTS;
begin
  switch link
    case RUNNING: return FILL_SLOTS;
    else return 0;
  end;
end;

-- entries whose rows an allocation of row 126 takes, active or not
function taken_rows_pending(): boolean;
begin
  for e: Entry do
    if e >= 1 & tags[e].state = PENDING then
      return true;
    end;
  end;
  return false;
end;

procedure drop_from(n: 0..ENTRIES);
begin
  for e: Entry do
    if e >= n then
      if tags[e].state = VALID then
        clear_tag(e);
      elsif tags[e].state = PENDING & DROP_ON_FILL then
        tags[e].drop := true;
      end;
    end;
  end;
end;

procedure send(r: Request);
begin
  assert queued < REQ_CREDITS "L2 request without a credit";
  assert credits > 0 "request credit count below zero";
  queue[queued] := r;
  queued := queued + 1;
  credits := credits - 1;
end;

procedure dequeue();
begin
  for i := 0 to REQ_CREDITS - 2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  clear_request(queued);
  l2_to_grant := l2_to_grant + 1;
end;

procedure block_reset();
begin
  link := IN_RESET;
  for e: Entry do
    clear_tag(e);
  end;
  -- before the link existed the block restarted at full credit
  if L2_DROPS_MISSES then
    credits := 0;
  else
    credits := REQ_CREDITS;
  end;
  for s: Slot do
    clear_slot(s);
  end;
  receiving := -1;
  limit := ENTRIES;
  segment_row := false;
  alloc := ALLOC_NONE;
  configuring := false;
  invalidating := false;
  clear_lsu();
end;

-- L2 sees l2_link_up low in the cycle after rst_n is sampled low, and the
-- block ignores the L2 port until then, so this is done with the reset.
procedure l2_link_down();
var kept: 0..REQ_CREDITS;
begin
  if L2_DROPS_MISSES then
    -- stores taken in are still performed, in order
    for i := 0 to REQ_CREDITS - 1 do
      if i < queued then
        if queue[i].kind = STORE_REQ then
          memory[queue[i].line] := queue[i].value;
        end;
        clear_request(i);
      end;
    end;
    queued := 0;
    clear_l2_fill();
    l2_fill_credits := 0;
    l2_to_grant := 0;
  end;
end;

-- Start

startstate "power-up"
begin
  block_reset();
  for i := 0 to REQ_CREDITS - 1 do
    clear_request(i);
  end;
  queued := 0;
  clear_l2_fill();
  l2_fill_credits := 0;
  l2_to_grant := 0;
  if !L2_DROPS_MISSES then
    link := RUNNING;
    l2_fill_credits := FILL_SLOTS;
  end;
  for l: Line do
    memory[l] := 0;
    expected[l] := 0;
  end;
  quiet := false;
end;

-- Environment

rule "environment stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "environment resumes"
  quiet & lsu.op = LSU_IDLE & dispatcher_idle()
==>
begin
  quiet := false;
end;

rule "rst_n asserted"
  !quiet
==>
begin
  block_reset();
  l2_link_down();
end;

ruleset first: Line; second: Line do
  rule "LSU accepts a global load"
    !quiet & link != IN_RESET & lsu.op = LSU_IDLE
  ==>
  begin
    lsu.op := LSU_LOAD;
    lsu.lines[0] := first;
    lsu.lines[1] := second;
    if first = second then
      lsu.count := 1;
      undefine lsu.lines[1];
    else
      lsu.count := 2;
    end;
    lsu.index := 0;
    lsu.waiting := false;
  end;
end;

ruleset l: Line do
  rule "LSU accepts a global store"
    !quiet & link != IN_RESET & lsu.op = LSU_IDLE
  ==>
  begin
    lsu.op := LSU_STORE;
    lsu.lines[0] := l;
    lsu.count := 1;
    lsu.value := 1 - expected[l];
  end;
end;

rule "dispatcher allocates row 126"
  !quiet & link != IN_RESET & dispatcher_idle() & !segment_row
==>
begin
  alloc := ALLOC_LOWERED;
  if SHRINK_LOWERS_FIRST then
    drop_from(active_entries());
  end;
end;

rule "dispatcher releases the segment"
  !quiet & link != IN_RESET & dispatcher_idle() & segment_row
==>
begin
  segment_row := false;
end;

ruleset v: 1..ENTRIES do
  rule "dispatcher configures the line limit"
    !quiet & link != IN_RESET & dispatcher_idle()
  ==>
  begin
    limit := v;
    drop_from(active_entries());
    configuring := true;
  end;
end;

rule "dispatcher invalidates"
  !quiet & link != IN_RESET & dispatcher_idle()
==>
begin
  -- data read from L2 before this point is stale
  for s: Slot do
    if fill[s].used then
      fill[s].stale := true;
    end;
  end;
  if l2_fill.active then
    l2_fill.stale := true;
  end;
  drop_from(0);
  if !INVALIDATE_COMPLETES_AT_ONCE then
    invalidating := true;
  end;
end;

-- Block

rule "rst_n released, l2_link_up rises"
  link = IN_RESET
==>
begin
  if FILL_CREDITS_AFTER_LINK_UP then
    link := LINK_UP;
  else
    -- the pulse went out while the link was still low and L2 ignored it
    link := RUNNING;
  end;
  if L2_DROPS_MISSES then
    l2_to_grant := REQ_CREDITS;
  end;
end;

rule "l2_fill_credit pulse after link up"
  link = LINK_UP
==>
begin
  assert l2_fill_credits < FILL_SLOTS "L2 fill credits above the fill buffer size";
  l2_fill_credits := l2_fill_credits + 1;
  link := RUNNING;
end;

rule "load hits"
  lsu.op = LSU_LOAD & !lsu.waiting & lookup(lsu.lines[lsu.index]) >= 0
  & tags[lookup(lsu.lines[lsu.index])].state = VALID
==>
var e: Entry;
begin
  e := lookup(lsu.lines[lsu.index]);
  assert tags[e].data = expected[tags[e].line] "load does not return the latest store";
  if lsu.index + 1 = lsu.count then
    clear_lsu();
  else
    lsu.index := lsu.index + 1;
  end;
end;

rule "load finds its line pending"
  lsu.op = LSU_LOAD & !lsu.waiting & lookup(lsu.lines[lsu.index]) >= 0
  & tags[lookup(lsu.lines[lsu.index])].state = PENDING
==>
begin
  lsu.waiting := true;
  lsu.entry := lookup(lsu.lines[lsu.index]);
end;

ruleset e: Entry do
  rule "load misses and sends a miss"
    lsu.op = LSU_LOAD & !lsu.waiting & lookup(lsu.lines[lsu.index]) = -1
    & credits > 0 & e < active_entries() & tags[e].state != PENDING
  ==>
  var r: Request;
  begin
    clear_tag(e);
    tags[e].state := PENDING;
    tags[e].line := lsu.lines[lsu.index];
    tags[e].drop := false;
    r.kind := MISS_REQ;
    r.entry := e;
    r.line := lsu.lines[lsu.index];
    undefine r.value;
    send(r);
    lsu.waiting := true;
    lsu.entry := e;
  end;
end;

rule "load replays after its fill"
  lsu.op = LSU_LOAD & lsu.waiting & tags[lsu.entry].state != PENDING
==>
begin
  lsu.waiting := false;
  undefine lsu.entry;
end;

rule "store is performed"
  lsu.op = LSU_STORE & (credits > 0 | !STORES_TO_L2)
  & (lookup(lsu.lines[0]) = -1 | tags[lookup(lsu.lines[0])].state = VALID)
==>
var r: Request;
var e: EntryOrNone;
begin
  e := lookup(lsu.lines[0]);
  if e >= 0 then
    tags[e].data := lsu.value;
  end;
  if STORES_TO_L2 then
    r.kind := STORE_REQ;
    undefine r.entry;
    r.line := lsu.lines[0];
    r.value := lsu.value;
    send(r);
  end;
  expected[lsu.lines[0]] := lsu.value;
  clear_lsu();
end;

ruleset s: Slot do
  rule "fill beat written into the row"
    fill[s].used & fill[s].written < fill[s].received
  ==>
  var e: Entry;
  begin
    e := fill[s].entry;
    assert !(e >= 1 & segment_row) "fill written into a row owned by a segment";
    assert tags[e].state = PENDING "fill written for an entry that is not pending";
    fill[s].written := fill[s].written + 1;
    if fill[s].written = BEATS then
      if tags[e].drop then
        clear_tag(e);
      else
        tags[e].state := VALID;
        undefine tags[e].drop;
        tags[e].data := fill[s].data;
        tags[e].stale := fill[s].stale;
      end;
      clear_slot(s);
      assert l2_fill_credits < FILL_SLOTS "L2 fill credits above the fill buffer size";
      l2_fill_credits := l2_fill_credits + 1;
    end;
  end;
end;

rule "allocation finds no pending fill on its row"
  alloc = ALLOC_LOWERED & !taken_rows_pending()
==>
begin
  alloc := ALLOC_CHECKED;
end;

rule "allocation takes row 126"
  alloc = ALLOC_CHECKED
==>
begin
  segment_row := true;
  alloc := ALLOC_NONE;
  drop_from(1);
end;

rule "configure completes"
  configuring & forall e: Entry do e < active_entries() | tags[e].state = INVALID end
==>
begin
  configuring := false;
end;

rule "invalidate completes"
  invalidating & forall e: Entry do tags[e].state != VALID end
==>
begin
  invalidating := false;
end;

-- L2

rule "L2 grants a request credit"
  link != IN_RESET & l2_to_grant > 0
==>
begin
  assert credits < REQ_CREDITS "request credits above their maximum";
  l2_to_grant := l2_to_grant - 1;
  credits := credits + 1;
end;

rule "L2 performs a store"
  queued > 0 & queue[0].kind = STORE_REQ
==>
begin
  memory[queue[0].line] := queue[0].value;
  dequeue();
end;

rule "L2 takes in a miss"
  queued > 0 & queue[0].kind = MISS_REQ & !l2_fill.active
==>
begin
  l2_fill.active := true;
  l2_fill.entry := queue[0].entry;
  l2_fill.line := queue[0].line;
  l2_fill.data := memory[queue[0].line];
  l2_fill.stale := false;
  l2_fill.sent := 0;
  dequeue();
end;

rule "L2 sends a fill beat"
  l2_fill.active & link != IN_RESET & (l2_fill.sent > 0 | l2_fill_credits > 0)
==>
var s: SlotOrNone;
var e: Entry;
begin
  e := l2_fill.entry;
  if l2_fill.sent = 0 then
    l2_fill_credits := l2_fill_credits - 1;
    s := free_slot();
    assert s >= 0 "fill beat with no free fill buffer entry";
    assert tags[e].state = PENDING & tags[e].line = l2_fill.line "fill for an entry that is not pending";
    fill[s].used := true;
    fill[s].entry := e;
    fill[s].line := l2_fill.line;
    fill[s].data := l2_fill.data;
    fill[s].stale := l2_fill.stale;
    fill[s].received := 1;
    fill[s].written := 0;
    receiving := s;
  else
    s := receiving;
    assert s >= 0 "fill beat out of sequence";
    assert fill[s].entry = e "fill beats of two lines interleaved";
    fill[s].received := fill[s].received + 1;
  end;
  l2_fill.sent := l2_fill.sent + 1;
  if l2_fill.sent = BEATS then
    clear_l2_fill();
    receiving := -1;
  end;
end;

-- Properties

invariant "request credits balance"
  link = IN_RESET | credits + queued + l2_to_grant = REQ_CREDITS;

invariant "fill credits balance"
  l2_fill_credits + used_slots() = granted_fill_credits();

invariant "one entry for each line"
  forall e: Entry do forall f: Entry do
    (e != f & tags[e].state != INVALID & tags[f].state != INVALID
     & !(tags[e].state = PENDING & tags[e].drop)
     & !(tags[f].state = PENDING & tags[f].drop))
    -> tags[e].line != tags[f].line
  end end;

invariant "no stale line valid once an invalidate has completed"
  invalidating | forall e: Entry do
    tags[e].state = VALID -> !tags[e].stale
  end;

invariant "no cache line valid or pending in a row owned by a segment"
  segment_row -> tags[1].state = INVALID;

invariant "a store never waits for a fill"
  lsu.op = LSU_STORE -> (lookup(lsu.lines[0]) = -1 | tags[lookup(lsu.lines[0])].state = VALID);

invariant "at most one line in the fill buffer"
  used_slots() <= 1;

liveness "every request and packet completes and all credits return"
  lsu.op = LSU_IDLE & dispatcher_idle() & link = RUNNING
  & credits = REQ_CREDITS & l2_fill_credits = FILL_SLOTS & !l2_fill.active;

-- Collisions that must be reachable

cover "invalidate with a fill pending"
  exists e: Entry do tags[e].state = PENDING & tags[e].drop end & l2_fill.active;

cover "allocation waits for a pending fill on its row"
  alloc = ALLOC_LOWERED & taken_rows_pending();

cover "configure waits for a pending fill above the limit"
  configuring & limit = 1 & tags[1].state = PENDING & !segment_row;

cover "store queued at L2 ahead of a miss to its line"
  queued = 2 & queue[0].kind = STORE_REQ & queue[1].kind = MISS_REQ & queue[0].line = queue[1].line;

cover "load across two lines with one active entry"
  lsu.op = LSU_LOAD & lsu.count = 2 & lsu.index = 1 & active_entries() = 1;

cover "reset in mid-traffic, link coming up with a load waiting"
  link = LINK_UP & lsu.op = LSU_LOAD & lsu.waiting;

cover "fill beat in the fill buffer while L2 sends the rest"
  used_slots() = 1 & l2_fill.active & l2_fill.sent > 0;

cover "all request credits at the block"
  credits = REQ_CREDITS & lsu.op = LSU_STORE;
