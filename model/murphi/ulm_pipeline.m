-- Register pipe, LSU and compaction copy on a three-row pool, one rule per clock cycle

const
  MAX_AGE: 5;
  MAX_STAY: 5;
  FORCE_AFTER: 4;
  FORCE_WINDOW: 8;

  -- Rules as first written can be restored one at a time by setting one of
  -- these to false. run.sh does that to show each counterexample again.
  READY_COUNTS_OWN_CYCLES: true;
  RESERVE_COPY_WRITE: true;
  REDIRECT_MOVED_ROW: true;
  SAME_ROW_WAIT: true;
  FORCED_COPY_HOLDS_ROW: true;
  MERGE_WRITE_INTO_COPY: true;

type
  Bank: 0..1;
  Row: 0..2;
  Bit: 0..1;
  Age: 0..MAX_AGE;
  Lost: 0..FORCE_AFTER;

  Owner: enum { REG_DATA, SHARED_DATA };
  ReadKind: enum { READ_REG, READ_SHARED, READ_COPY };
  Requester: enum { BY_LSU, BY_COPY };
  Segment: enum { REG_SEGMENT, SHARED_SEGMENT };
  CopyState: enum { COPY_IDLE, COPY_WANT, COPY_READING, COPY_DONE };
  LsuStage: enum { LSU_IDLE, LSU_MAP, LSU_ARB };

  Word: record
    owner: Owner;
    value: Bit;
  end;

  ReadPort: record
    valid: boolean;
    row: Row;
    kind: ReadKind;
    expect: Bit;
  end;

  WritePort: record
    valid: boolean;
    row: Row;
    data: Word;
  end;

  RegRead: record
    valid: boolean;
    reg: Bank;
    expect: Bit;
    granted: boolean;
  end;

  RegWrite: record
    valid: boolean;
    reg: Bank;
    value: Bit;
    granted: boolean;
  end;

  Group: record
    valid: boolean;
    rd: array [0..1] of RegRead;
    wr: RegWrite;
    conflict: boolean;
    age: Age;
    stay: 1..MAX_STAY;
    row: Row;
  end;

var
  -- row 0 is free, rows 1 and 2 hold the register and shared segments of the
  -- slot that compaction moves down by one row
  pool: array [Row] of array [Bank] of Word;
  moved_reg: boolean;
  moved_shared: boolean;
  redirect: record
    valid: boolean;
    source: Row;
    target: Row;
  end;

  -- register pipe, one input register (P0 and P1) and the P2 entry
  ready: boolean;
  s1: Group;
  s2: Group;

  -- bank request registers (P3)
  p3_read: array [Bank] of ReadPort;
  p3_write: array [Bank] of WritePort;

  -- LSU sequencer, shared accesses of both words
  lsu: record
    stage: LsuStage;
    store: boolean;
    bits: array [Bank] of Bit;
    row: Row;
    lost: Lost;
  end;

  -- compaction copy
  copy: record
    state: CopyState;
    segment: Segment;
    forced: boolean;
    lost: Lost;
  end;
  copy_write: record
    valid: boolean;
    segment: Segment;
    data: array [Bank] of Word;
  end;

  -- forced grants
  since_forced: 0..FORCE_WINDOW;
  pointer: Requester;

  -- checker
  exp_reg: array [Bank] of Bit;
  exp_shared: array [Bank] of Bit;

-- Slot table and copy rows

function register_row(): Row;
begin
  if moved_reg then
    return 0;
  end;
  return 1;
end;

function shared_row(): Row;
begin
  if moved_shared then
    return 1;
  end;
  return 2;
end;

function copy_source(s: Segment): Row;
begin
  if s = REG_SEGMENT then
    return 1;
  end;
  return 2;
end;

function copy_target(s: Segment): Row;
begin
  if s = REG_SEGMENT then
    return 0;
  end;
  return 1;
end;

function effective(r: Row): Row;
begin
  if REDIRECT_MOVED_ROW & redirect.valid then
    if r = redirect.source then
      return redirect.target;
    end;
  end;
  return r;
end;

-- Forced grants

function next_requester(r: Requester): Requester;
begin
  if r = BY_LSU then
    return BY_COPY;
  end;
  return BY_LSU;
end;

function asks(r: Requester): boolean;
begin
  if r = BY_LSU then
    return lsu.stage = LSU_ARB & lsu.lost = FORCE_AFTER;
  end;
  return copy.state = COPY_WANT & copy.lost = FORCE_AFTER;
end;

function writes(r: Requester): boolean;
begin
  return r = BY_LSU & lsu.store;
end;

function more_lost(l: Lost): Lost;
begin
  if l < FORCE_AFTER then
    return l + 1;
  end;
  return l;
end;

-- 0 for none, else the requester that gets the forced grant this cycle
function forced_choice(): 0..2;
var reserved: boolean;
begin
  reserved := copy_write.valid & RESERVE_COPY_WRITE;
  if since_forced < FORCE_WINDOW then
    return 0;
  end;
  -- a writer cannot take a cycle whose write ports a copy holds
  if asks(pointer) & !(reserved & writes(pointer)) then
    return (pointer = BY_LSU) ? 1 : 2;
  end;
  if asks(next_requester(pointer)) & !(reserved & writes(next_requester(pointer))) then
    return (next_requester(pointer) = BY_LSU) ? 1 : 2;
  end;
  return 0;
end;

-- Register groups

-- values are tracked in bank 0 only, bank 1 words carry just their owner
function written(b: Bank; old: Bit): Bit;
begin
  if b = 0 then
    return 1 - old;
  end;
  return old;
end;

function older(a: Age): Age;
begin
  if a < MAX_AGE then
    return a + 1;
  end;
  return a;
end;

function pending_read(g: Group; i: 0..1): boolean;
begin
  return g.rd[i].valid & !g.rd[i].granted;
end;

-- two reads in one half, or a read and the write of one register row
function stalls_itself(g: Group): boolean;
begin
  if g.conflict then
    return true;
  end;
  for i := 0 to 1 do
    if g.rd[i].valid & g.wr.valid then
      if g.rd[i].reg = g.wr.reg then
        return true;
      end;
    end;
  end;
  return false;
end;

-- cycles an entry still needs in P2 when nothing else takes its ports
function own_cycles(g: Group): 0..3;
var after0: boolean;
var after1: boolean;
begin
  if !g.valid then
    return 0;
  end;
  after0 := g.wr.valid & !g.wr.granted & pending_read(g, 0) & g.rd[0].reg = g.wr.reg;
  after1 := g.wr.valid & !g.wr.granted & pending_read(g, 1) & g.rd[1].reg = g.wr.reg;
  if pending_read(g, 0) & pending_read(g, 1) & g.conflict then
    return after1 ? 3 : 2;
  end;
  if pending_read(g, 0) | pending_read(g, 1) then
    return (after0 | after1) ? 2 : 1;
  end;
  return (g.wr.valid & !g.wr.granted) ? 1 : 0;
end;

-- only a conflict-free group with a read still to issue needs its age
function timed(g: Group): boolean;
begin
  return g.valid & !g.conflict & (pending_read(g, 0) | pending_read(g, 1));
end;

-- Grants of the P2 entry in this cycle. Only forced grants and the copy's
-- reservation rank above it, so this is also the one-cycle look-ahead that
-- ready uses.
procedure arbitrate_p2(var read_now: array [0..1] of boolean; var write_now: boolean);
var
  forced: 0..2;
  read_busy: array [Bank] of boolean;
  write_busy: array [Bank] of boolean;
  row: Row;
  reads_done: boolean;
  same_row: boolean;
begin
  forced := forced_choice();
  for b: Bank do
    read_busy[b] := forced = 2 | (forced = 1 & !lsu.store);
    write_busy[b] := (copy_write.valid & RESERVE_COPY_WRITE) | (forced = 1 & lsu.store);
  end;
  read_now[0] := false;
  read_now[1] := false;
  write_now := false;
  if !s2.valid then
    return;
  end;
  row := effective(s2.row);
  for i := 0 to 1 do
    if pending_read(s2, i) then
      if !read_busy[s2.rd[i].reg] then
        read_busy[s2.rd[i].reg] := true;
        read_now[i] := true;
      end;
    end;
  end;
  if s2.wr.valid & !s2.wr.granted then
    reads_done := true;
    same_row := false;
    for i := 0 to 1 do
      if pending_read(s2, i) & !read_now[i] then
        reads_done := false;
      end;
      if read_now[i] & s2.rd[i].reg = s2.wr.reg then
        same_row := true;
      end;
    end;
    if reads_done & !write_busy[s2.wr.reg] & !(SAME_ROW_WAIT & same_row) then
      if !(FORCED_COPY_HOLDS_ROW & forced = 2 & row = copy_source(copy.segment)) then
        write_now := true;
      end;
    end;
  end;
end;

function p2_stays(): boolean;
var
  read_now: array [0..1] of boolean;
  write_now: boolean;
begin
  if !s2.valid then
    return false;
  end;
  arbitrate_p2(read_now, write_now);
  return (pending_read(s2, 0) & !read_now[0]) | (pending_read(s2, 1) & !read_now[1])
    | (s2.wr.valid & !s2.wr.granted & !write_now);
end;

function finished(): boolean;
begin
  return copy.state = COPY_DONE & !copy_write.valid & !redirect.valid;
end;

function pipe_empty(): boolean;
begin
  return !s1.valid & !s2.valid & lsu.stage = LSU_IDLE
    & copy.state != COPY_READING & !copy_write.valid
    & forall b: Bank do !p3_read[b].valid & !p3_write[b].valid end;
end;

procedure clear_group(var g: Group);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_read(var p: ReadPort);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_write(var p: WritePort);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_lsu();
begin
  undefine lsu;
  lsu.stage := LSU_IDLE;
  lsu.lost := 0;
end;

procedure clear_copy_write();
begin
  undefine copy_write;
  copy_write.valid := false;
end;

procedure request_read(var p: ReadPort; r: Row; k: ReadKind; e: Bit);
begin
  p.valid := true;
  p.row := r;
  p.kind := k;
  p.expect := e;
end;

procedure request_write(var p: WritePort; r: Row; o: Owner; v: Bit);
begin
  p.valid := true;
  p.row := r;
  p.data.owner := o;
  p.data.value := v;
end;

-- Start

startstate "after allocation"
begin
  for b: Bank do
    undefine pool[0][b];
    pool[1][b].owner := REG_DATA;
    pool[1][b].value := 0;
    pool[2][b].owner := SHARED_DATA;
    pool[2][b].value := 0;
    exp_reg[b] := 0;
    exp_shared[b] := 0;
    clear_read(p3_read[b]);
    clear_write(p3_write[b]);
  end;
  moved_reg := false;
  moved_shared := false;
  undefine redirect;
  redirect.valid := false;
  ready := true;
  clear_group(s1);
  clear_group(s2);
  clear_lsu();
  undefine copy;
  copy.state := COPY_IDLE;
  copy.lost := 0;
  clear_copy_write();
  since_forced := FORCE_WINDOW;
  pointer := BY_LSU;
end;

-- One clock cycle. The parameters are the inputs of the cycle:
--   reads   0 none, 1 reg 0, 2 reg 0 on both ports, 3 reg 0 and reg 1
--   wr      0 none, 1 reg 0, 2 reg 1
--   op      0 none, 1 shared load, 2 shared store
--   release the release that starts compaction
-- Reads of reg 1 alone and a same-half pair in bank 1 mirror those of bank 0
-- and are left out. New requests stop once compaction has finished, and the
-- pipe drains.

ruleset reads: 0..3; wr: 0..2; op: 0..2; release: boolean do
rule "clock"
  (ready | (reads = 0 & wr = 0))
  & (lsu.stage = LSU_IDLE | op = 0)
  & (copy.state = COPY_IDLE | !release)
  & (!finished() | (reads = 0 & wr = 0 & op = 0))
==>
var
  reg_row_now: Row;
  shared_row_now: Row;
  forced: 0..2;
  hold_source: boolean;
  source: Row;
  s2_row: Row;
  lsu_row: Row;
  read_busy: array [Bank] of boolean;
  write_busy: array [Bank] of boolean;
  next_read: array [Bank] of ReadPort;
  next_write: array [Bank] of WritePort;
  read_now: array [0..1] of boolean;
  write_now: boolean;
  lsu_granted: boolean;
  copy_granted: boolean;
  copy_unforced: boolean;
  write_to_source: boolean;
  copy_data: array [Bank] of Word;
  data: Word;
  row: Row;
  incoming: Group;
  accepted_stall: boolean;
begin
  reg_row_now := register_row();
  shared_row_now := shared_row();

  -- forced grant, decided from registered loss counts
  forced := forced_choice();
  hold_source := FORCED_COPY_HOLDS_ROW & forced = 2;
  if since_forced = FORCE_WINDOW & forced = 0 then
    for r: Requester do
      assert !asks(r) | (copy_write.valid & RESERVE_COPY_WRITE & writes(r)) "forced grant withheld";
    end;
  end;

  -- rows used this cycle
  for b: Bank do
    read_busy[b] := forced = 2 | (forced = 1 & !lsu.store);
    write_busy[b] := (copy_write.valid & RESERVE_COPY_WRITE) | (forced = 1 & lsu.store);
    clear_read(next_read[b]);
    clear_write(next_write[b]);
  end;
  undefine s2_row;
  if s2.valid then
    s2_row := effective(s2.row);
  end;
  undefine lsu_row;
  if lsu.stage = LSU_ARB then
    lsu_row := effective(lsu.row);
  end;
  undefine source;
  if copy.state = COPY_WANT then
    source := copy_source(copy.segment);
  end;

  -- forced LSU access
  lsu_granted := false;
  if forced = 1 then
    for b: Bank do
      if lsu.store then
        request_write(next_write[b], lsu_row, SHARED_DATA, lsu.bits[b]);
      else
        request_read(next_read[b], lsu_row, READ_SHARED, lsu.bits[b]);
      end;
    end;
    lsu_granted := true;
  end;

  -- register pipe
  arbitrate_p2(read_now, write_now);
  for i := 0 to 1 do
    if read_now[i] then
      if !s2.conflict then
        assert s2.age <= MAX_AGE - 1 "register read returns later than cycle 7";
      end;
      read_busy[s2.rd[i].reg] := true;
      request_read(next_read[s2.rd[i].reg], s2_row, READ_REG, s2.rd[i].expect);
    end;
  end;
  if write_now then
    write_busy[s2.wr.reg] := true;
    request_write(next_write[s2.wr.reg], s2_row, REG_DATA, s2.wr.value);
  end;

  -- LSU load or store that was not forced
  if !lsu_granted & lsu.stage = LSU_ARB then
    if lsu.store then
      if !(hold_source & lsu_row = source)
        & forall b: Bank do
            !write_busy[b] & !(SAME_ROW_WAIT & next_read[b].valid & next_read[b].row = lsu_row)
          end then
        for b: Bank do
          write_busy[b] := true;
          request_write(next_write[b], lsu_row, SHARED_DATA, lsu.bits[b]);
        end;
        lsu_granted := true;
      end;
    elsif forall b: Bank do !read_busy[b] end then
      for b: Bank do
        read_busy[b] := true;
        request_read(next_read[b], lsu_row, READ_SHARED, lsu.bits[b]);
      end;
      lsu_granted := true;
    end;
  end;

  -- copy write, two cycles after its read
  if copy_write.valid then
    for b: Bank do
      data := copy_write.data[b];
      if MERGE_WRITE_INTO_COPY & p3_write[b].valid then
        -- a write to the source row granted one cycle after the copy read
        -- is still in the request register, so it goes to the new row too
        if p3_write[b].row = copy_source(copy_write.segment) then
          data := p3_write[b].data;
        end;
      end;
      if RESERVE_COPY_WRITE | !write_busy[b] then
        write_busy[b] := true;
        request_write(next_write[b], copy_target(copy_write.segment), data.owner, data.value);
      end;
    end;
  end;

  -- copy read, whole row
  copy_granted := false;
  copy_unforced := false;
  if copy.state = COPY_WANT then
    write_to_source := exists b: Bank do next_write[b].valid & next_write[b].row = source end;
    if forced = 2 then
      copy_granted := !write_to_source;
    elsif forced = 0 & !write_to_source & forall b: Bank do !read_busy[b] end then
      -- a copy that wins on priority uses the forced-grant allowance and
      -- leaves it to a requester that is starving
      copy_unforced := since_forced = FORCE_WINDOW & !asks(BY_LSU);
      copy_granted := copy_unforced;
    end;
    if copy_granted then
      for b: Bank do
        read_busy[b] := true;
        request_read(next_read[b], source, READ_COPY, 0);
        undefine next_read[b].expect;
      end;
    end;
  end;

  -- progress and forced grants served; a copy may sit out the window idle
  if s2.valid | lsu.stage = LSU_ARB
    | (copy.state = COPY_WANT & since_forced = FORCE_WINDOW) then
    assert exists b: Bank do next_read[b].valid | next_write[b].valid end "requests wait and no port is granted";
  end;
  if forced = 1 then
    assert lsu_granted "forced grant not served";
  end;
  if forced = 2 then
    assert copy_granted "forced grant not served";
  end;

  -- macro edge at the end of the cycle
  for b: Bank do
    undefine copy_data[b];
    if p3_read[b].valid & p3_write[b].valid then
      assert p3_read[b].row != p3_write[b].row "same-row read and write on one macro edge";
    end;
    if p3_read[b].valid then
      row := p3_read[b].row;
      switch p3_read[b].kind
        case READ_REG:
          assert !isundefined(pool[row][b].owner) "register read of a free row";
          assert pool[row][b].owner = REG_DATA & pool[row][b].value = p3_read[b].expect "register read does not return the latest write";
        case READ_SHARED:
          assert !isundefined(pool[row][b].owner) "shared load of a free row";
          assert pool[row][b].owner = SHARED_DATA & pool[row][b].value = p3_read[b].expect "shared load does not return the latest store";
        else
          copy_data[b] := pool[row][b];
      end;
    end;
  end;
  for b: Bank do
    if p3_write[b].valid then
      pool[p3_write[b].row][b] := p3_write[b].data;
    end;
  end;

  -- copy engine
  undefine redirect;
  redirect.valid := false;
  if copy_write.valid then
    if copy_write.segment = REG_SEGMENT then
      moved_reg := true;
    else
      moved_shared := true;
    end;
    redirect.valid := true;
    redirect.source := copy_source(copy_write.segment);
    redirect.target := copy_target(copy_write.segment);
    clear_copy_write();
  end;
  if copy.state = COPY_READING then
    write_to_source := exists b: Bank do next_write[b].valid & next_write[b].row = copy_source(copy.segment) end;
    if !MERGE_WRITE_INTO_COPY & write_to_source then
      assert !copy.forced "forced copy cancelled by a write to its row";
      copy.state := COPY_WANT;
    else
      copy_write.valid := true;
      copy_write.segment := copy.segment;
      copy_write.data := copy_data;
      if copy.segment = REG_SEGMENT then
        copy.segment := SHARED_SEGMENT;
        copy.state := COPY_WANT;
      else
        undefine copy.segment;
        copy.state := COPY_DONE;
      end;
    end;
    undefine copy.forced;
    copy.lost := 0;
  elsif copy.state = COPY_WANT then
    if copy_granted then
      copy.state := COPY_READING;
      copy.forced := forced = 2;
      copy.lost := 0;
    else
      copy.lost := more_lost(copy.lost);
    end;
  end;
  if release then
    copy.state := COPY_WANT;
    copy.segment := REG_SEGMENT;
    copy.lost := 0;
  end;

  -- forced grant window, which a copy read takes whether forced or not
  if forced = 1 then
    since_forced := 1;
    pointer := BY_COPY;
  elsif forced = 2 then
    since_forced := 1;
    pointer := BY_LSU;
  elsif copy_unforced then
    since_forced := 1;
  elsif since_forced < FORCE_WINDOW then
    since_forced := since_forced + 1;
  end;

  -- register pipe
  if s2.valid then
    for i := 0 to 1 do
      if read_now[i] then
        s2.rd[i].granted := true;
      end;
    end;
    if write_now then
      s2.wr.granted := true;
    end;
    if !pending_read(s2, 0) & !pending_read(s2, 1) & (!s2.wr.valid | s2.wr.granted) then
      clear_group(s2);
    else
      -- mapped again for the next attempt
      assert s2.stay < MAX_STAY "register access waits in P2 longer than its bound";
      s2.stay := s2.stay + 1;
      s2.row := reg_row_now;
      if timed(s2) then
        s2.age := older(s2.age);
      end;
    end;
  end;
  if !s2.valid & s1.valid then
    s2 := s1;
    s2.stay := 1;
    s2.row := reg_row_now;
    if timed(s1) then
      s2.age := older(s1.age);
    end;
    clear_group(s1);
  elsif timed(s1) then
    s1.age := older(s1.age);
  end;
  accepted_stall := false;
  if reads != 0 | wr != 0 then
    clear_group(incoming);
    incoming.valid := true;
    incoming.rd[0].valid := reads != 0;
    if reads != 0 then
      incoming.rd[0].reg := 0;
      incoming.rd[0].expect := exp_reg[0];
      incoming.rd[0].granted := false;
    end;
    incoming.rd[1].valid := reads >= 2;
    if reads >= 2 then
      incoming.rd[1].reg := (reads = 2) ? 0 : 1;
      incoming.rd[1].expect := exp_reg[incoming.rd[1].reg];
      incoming.rd[1].granted := false;
    end;
    incoming.wr.valid := wr != 0;
    if wr != 0 then
      incoming.wr.reg := wr - 1;
      incoming.wr.value := written(wr - 1, exp_reg[wr - 1]);
      incoming.wr.granted := false;
      exp_reg[wr - 1] := incoming.wr.value;
    end;
    incoming.conflict := reads = 2;
    incoming.age := 1;
    assert !s1.valid "register request accepted with the input register full";
    s1 := incoming;
    accepted_stall := stalls_itself(incoming);
  end;
  if !timed(s2) then
    undefine s2.age;
  end;
  if !timed(s1) then
    undefine s1.age;
  end;

  -- LSU
  if lsu.stage = LSU_ARB then
    if lsu_granted then
      clear_lsu();
    else
      lsu.row := shared_row_now;
      lsu.lost := more_lost(lsu.lost);
    end;
  elsif lsu.stage = LSU_MAP then
    lsu.stage := LSU_ARB;
    lsu.row := shared_row_now;
  end;
  if op != 0 then
    lsu.stage := LSU_MAP;
    lsu.store := op = 2;
    for b: Bank do
      if lsu.store then
        exp_shared[b] := written(b, exp_shared[b]);
      end;
      lsu.bits[b] := exp_shared[b];
    end;
    lsu.lost := 0;
  end;

  p3_read := next_read;
  p3_write := next_write;

  -- ready for the next cycle, from the registers just written. An entry
  -- accepted now must find P2 free two cycles later, so the older entries
  -- may hold at most two cycles of their own work between them.
  if READY_COUNTS_OWN_CYCLES then
    if s1.valid then
      ready := !p2_stays() & own_cycles(s1) <= 1;
    else
      ready := own_cycles(s2) <= 2;
    end;
  else
    ready := !(s1.valid & p2_stays()) & !accepted_stall;
  end;
end;
end;

-- Properties

invariant "storage holds the latest writes when the pipe is empty"
  pipe_empty() ->
    forall b: Bank do
      !isundefined(pool[register_row()][b].owner) & !isundefined(pool[shared_row()][b].owner)
      & pool[register_row()][b].owner = REG_DATA & pool[register_row()][b].value = exp_reg[b]
      & pool[shared_row()][b].owner = SHARED_DATA & pool[shared_row()][b].value = exp_shared[b]
    end;

-- Collisions that must be reachable

cover "bank conflict, second read waits"
  s2.valid & s2.conflict & s2.rd[0].granted & !s2.rd[1].granted;

cover "same-row read and write in one group, write waits"
  s2.valid & s2.wr.valid & !s2.wr.granted & s2.rd[0].valid & s2.rd[0].granted & s2.rd[0].reg = s2.wr.reg;

cover "ready low for an input entry that stalls itself"
  !ready & s1.valid & stalls_itself(s1);

cover "ready low for a P2 entry that needs three cycles"
  !ready & !s1.valid & own_cycles(s2) = 3;

cover "ready low because the P2 entry will wait"
  !ready & s1.valid & !stalls_itself(s1) & p2_stays();

cover "copy read won on priority"
  copy.state = COPY_READING & !copy.forced;

cover "conflict-free read still waiting in P2 at cycle 4"
  timed(s2) & s2.age = 4;

cover "register write waits for a reserved copy write"
  copy_write.valid & s2.valid & s2.wr.valid & !s2.wr.granted;

cover "write to the source row one cycle after the copy read"
  copy_write.valid & exists b: Bank do p3_write[b].valid & p3_write[b].row = copy_source(copy_write.segment) end;

cover "stale register mapping redirected to the new row"
  redirect.valid & s2.valid & s2.row = redirect.source;

cover "stale LSU mapping redirected to the new row"
  redirect.valid & lsu.stage = LSU_ARB & lsu.row = redirect.source;

cover "forced copy read"
  copy.state = COPY_READING & copy.forced;

cover "forced LSU access"
  since_forced = 1 & pointer = BY_COPY & copy.state != COPY_READING;

cover "LSU and copy both asking for a forced grant"
  asks(BY_LSU) & asks(BY_COPY);

cover "LSU store while its segment moves"
  lsu.stage = LSU_ARB & lsu.store & copy.state = COPY_WANT & copy.segment = SHARED_SEGMENT;
