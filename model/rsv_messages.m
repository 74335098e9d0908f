-- Read reservation messages between the column pipeline of one PC and the
-- scheduler of its return bus. A second PC of the bus sends requests freely and
-- competes for the wheel. Each rule firing is one core_clk cycle.

const
  PCS: 2;
  TCCD: 3;
  RL: 1;
  WHEEL: 7;
  PIPE: 3;
  READS: 2;
  QUEUE: 2;
  RCD_MAX: 6;

  -- request fields, and the cycle count at which R_prev stops
  EARLY_MAX: 5;
  EARLY_HOLD: true;
  SPACE_MAX: 12;
  PREV_AGE: 12;

  -- cycles a read of the PC may wait at the scheduler
  WAIT_MAX: 6;

  -- fault injection for the failing runs: 0 none, 1 grant R_min without the
  -- free-entry search, 2 no record of R_prev
  MUTANT: 0;

  CHAIN_MAX: RCD_MAX + PIPE * TCCD;
  DELAY_MAX: WHEEL - 3 - RL;

type
  num_t: -32..32;
  pc_t: 0..PCS-1;
  owner_t: 0..PCS;
  early_t: 0..EARLY_MAX;
  space_t: 0..SPACE_MAX;
  delay_t: 1..DELAY_MAX;
  offset_t: -PREV_AGE..WHEEL;
  kind_t: enum { RD, WR };
  op_t: enum { IDLE, SEND_RD, SEND_WR };

  entry_t: record
    kind: kind_t;
    rcd: 0..RCD_MAX;
    granted: boolean;
    wait: 0..DELAY_MAX;
  end;

  request_t: record
    vld: boolean;
    early: early_t;
    space: space_t;
  end;

  grant_t: record
    vld: boolean;
    delay: delay_t;
  end;

  client_t: record
    pipe: array [0..PIPE-1] of entry_t;
    count: 0..PIPE;
    chain: 0..CHAIN_MAX;
    since: 0..PIPE;
    gap: 0..TCCD;
    paused: boolean;
    req: request_t;
    gnt_in: grant_t;
    ret: array [0..RL+1] of boolean;
  end;

  queued_t: record
    early: early_t;
    space: space_t;
  end;

  sched_t: record
    in_reg: array [pc_t] of request_t;
    queue: array [pc_t] of array [0..QUEUE-1] of queued_t;
    queued: array [pc_t] of 0..QUEUE;
    prev: array [pc_t] of offset_t;
    last: pc_t;
    wheel: array [1..WHEEL] of owner_t;
    gnt_out: array [pc_t] of grant_t;
    ret_sel: owner_t;
  end;

var
  client: client_t;
  other_waiting: 0..READS;
  waited: 0..WAIT_MAX;
  sched: sched_t;

function ungranted_other(): num_t;
begin
  return other_waiting;
end;

function imax(a: num_t; b: num_t): num_t;
begin
  if a > b then return a; else return b; end;
end;

function imin(a: num_t; b: num_t): num_t;
begin
  if a < b then return a; else return b; end;
end;

function ungranted(var c: client_t): num_t;
var n: num_t;
begin
  n := 0;
  for i: 0..PIPE-1 do
    if i < c.count & c.pipe[i].kind = RD & !c.pipe[i].granted then n := n + 1; end;
  end;
  return n;
end;

function unissued_reads(var c: client_t): num_t;
var n: num_t;
begin
  n := 0;
  for i: 0..PIPE-1 do
    if i < c.count & c.pipe[i].kind = RD then n := n + 1; end;
  end;
  return n;
end;

procedure pop_head(var c: client_t);
begin
  for i: 0..PIPE-2 do
    if i + 1 < c.count then c.pipe[i] := c.pipe[i + 1]; end;
  end;
  undefine c.pipe[c.count - 1];
  c.count := c.count - 1;
end;

-- Column pipeline of one PC for one edge. The host offers op with the
-- command's own tRCD offset; the column queue holds it if the pipeline is full.
procedure client_edge(var c: client_t; gnt: grant_t; op: op_t; rcd: num_t);
var oldest: num_t;
var issued: boolean;
var early: num_t;
begin
  -- grant in the partition input register
  if c.gnt_in.vld then
    oldest := -1;
    for i: 0..PIPE-1 do
      if oldest < 0 & i < c.count & c.pipe[i].kind = RD & !c.pipe[i].granted then oldest := i; end;
    end;
    if oldest < 0 then error "grant with no read waiting"; end;
    c.pipe[oldest].granted := true;
    c.pipe[oldest].wait := c.gnt_in.delay;
  end;

  -- slot register
  for i: 1..PIPE-1 do
    if i < c.count & c.pipe[i].kind = RD & c.pipe[i].granted & c.pipe[i].wait = 1 then
      error "read due while an older column command has not issued";
    end;
  end;
  issued := false;
  if c.count > 0 then
    if c.pipe[0].kind = RD then
      if c.pipe[0].granted & c.pipe[0].wait = 1 then
        if c.gap + 1 < TCCD then error "read closer than tCCD to the previous column command"; end;
        if c.pipe[0].rcd > 1 then error "read before tRCD"; end;
        issued := true;
      end;
    elsif c.pipe[0].rcd <= 1 & c.gap + 1 >= TCCD then
      issued := true;
    end;
  end;
  -- counters into the next cycle
  for k: 0..RL do
    c.ret[k] := c.ret[k + 1];
  end;
  c.ret[RL + 1] := issued & c.pipe[0].kind = RD;
  if issued then
    pop_head(c);
    c.gap := 0;
  else
    c.gap := imin(c.gap + 1, TCCD);
  end;
  for i: 0..PIPE-1 do
    if i < c.count then
      if c.pipe[i].rcd <= 2 then c.pipe[i].rcd := 0; else c.pipe[i].rcd := c.pipe[i].rcd - 1; end;
      if c.pipe[i].kind = RD & c.pipe[i].granted then c.pipe[i].wait := c.pipe[i].wait - 1; end;
    end;
  end;
  c.chain := imax(c.chain - 1, 0);

  -- Once the youngest read has issued, the next column command is bounded by
  -- the writes behind it at tCCD each, which R_prev and space no longer cover.
  if issued & unissued_reads(c) = 0 then
    c.chain := imax(c.chain, TCCD * (c.count + 1));
  end;

  -- dispatch and request register
  c.req.vld := false;
  undefine c.req.early;
  undefine c.req.space;
  -- Dispatch pauses for one cycle after a write while the bound is updated.
  if c.paused then
    c.paused := false;
  elsif op = SEND_WR & c.count < PIPE then
    c.paused := true;
    c.pipe[c.count].kind := WR;
    c.pipe[c.count].rcd := rcd;
    c.pipe[c.count].granted := false;
    c.count := c.count + 1;
    c.chain := imax(c.chain, rcd) + TCCD;
    c.since := imin(c.since + 1, PIPE);
  elsif op = SEND_RD & c.count < PIPE & ungranted(c) < READS then
    early := imax(c.chain, rcd);
    if early <= EARLY_MAX | !EARLY_HOLD then
      c.pipe[c.count].kind := RD;
      c.pipe[c.count].rcd := rcd;
      c.pipe[c.count].granted := false;
      c.count := c.count + 1;
      c.req.vld := true;
      c.req.early := imin(early, EARLY_MAX);
      c.req.space := imin(TCCD * (c.since + 1), SPACE_MAX);
      c.chain := 0;
      c.since := 0;
    end;
  end;

  c.gnt_in := gnt;
end;

-- Earliest return offset of a request at the scheduler
function rmin(q: pc_t; early: early_t; space: space_t): num_t;
var r: num_t;
begin
  r := 3 + RL + imax(1, early - 3);
  if !isundefined(sched.prev[q]) then
    r := imax(r, sched.prev[q] + space);
  end;
  return r;
end;

-- Bus scheduler for one edge: pick, search, mark and record in one cycle.
procedure sched_edge(reqs: array [pc_t] of request_t);
var q: num_t;
var r: num_t;
var found: num_t;
var winner: num_t;
var head: queued_t;
var from_queue: boolean;
begin
  winner := -1;
  found := 0;
  for k: 1..PCS do
    q := (sched.last + k) % PCS;
    if winner < 0 & (sched.queued[q] > 0 | sched.in_reg[q].vld) then
      if sched.queued[q] > 0 then
        head := sched.queue[q][0];
      else
        head.early := sched.in_reg[q].early;
        head.space := sched.in_reg[q].space;
      end;
      r := rmin(q, head.early, head.space);
      found := 0;
      if MUTANT = 1 then
        if r <= WHEEL then found := r; end;
      else
        for e: 1..WHEEL do
          if found = 0 & e >= r & sched.wheel[e] = 0 then found := e; end;
        end;
      end;
      if found > 0 then winner := q; end;
    end;
  end;

  for p: pc_t do
    undefine sched.gnt_out[p].delay;
    sched.gnt_out[p].vld := false;
  end;
  if winner >= 0 then
    if sched.wheel[found] != 0 then error "return cycle booked twice"; end;
    sched.wheel[found] := winner + 1;
    if MUTANT != 2 then sched.prev[winner] := found; end;
    sched.last := winner;
    sched.gnt_out[winner].vld := true;
    sched.gnt_out[winner].delay := found - 3 - RL;
    from_queue := sched.queued[winner] > 0;
    if from_queue then
      for i: 0..QUEUE-2 do
        sched.queue[winner][i] := sched.queue[winner][i + 1];
      end;
      undefine sched.queue[winner][QUEUE - 1];
      sched.queued[winner] := sched.queued[winner] - 1;
    else
      sched.in_reg[winner].vld := false;
    end;
  end;

  -- queue entries count down, the input register joins the queue
  for p: pc_t do
    for i: 0..QUEUE-1 do
      if i < sched.queued[p] then
        sched.queue[p][i].early := imax(sched.queue[p][i].early - 1, 0);
      end;
    end;
    if sched.in_reg[p].vld then
      if sched.queued[p] = QUEUE then error "request queue overflow"; end;
      sched.queue[p][sched.queued[p]].early := imax(sched.in_reg[p].early - 1, 0);
      sched.queue[p][sched.queued[p]].space := sched.in_reg[p].space;
      sched.queued[p] := sched.queued[p] + 1;
    end;
    sched.in_reg[p] := reqs[p];
  end;

  -- time moves on
  sched.ret_sel := sched.wheel[1];
  for e: 1..WHEEL-1 do
    sched.wheel[e] := sched.wheel[e + 1];
  end;
  sched.wheel[WHEEL] := 0;
  for p: pc_t do
    if !isundefined(sched.prev[p]) then
      if sched.prev[p] > -PREV_AGE then
        sched.prev[p] := sched.prev[p] - 1;
      end;
    end;
  end;
end;

startstate
begin
  undefine client;
  client.count := 0;
  client.chain := 0;
  client.since := 0;
  client.gap := TCCD;
  client.paused := false;
  client.req.vld := false;
  client.gnt_in.vld := false;
  for k: 0..RL+1 do client.ret[k] := false; end;
  other_waiting := 0;
  waited := 0;
  undefine sched;
  for p: pc_t do
    sched.in_reg[p].vld := false;
    sched.queued[p] := 0;
    sched.gnt_out[p].vld := false;
  end;
  sched.last := PCS - 1;
  for e: 1..WHEEL do sched.wheel[e] := 0; end;
  sched.ret_sel := 0;
end;

-- The host dispatches nothing, a write or a read, each with its bank ready
-- or RCD_MAX cycles from ready. The other PC sends nothing, a request that
-- can go at once, or one with the largest early.
ruleset host: 0..4; other: 0..2 do
  rule "cycle"
    other = 0 | ungranted_other() < READS
  ==>
  var reqs: array [pc_t] of request_t;
  var grant: grant_t;
  var op: op_t;
  var rcd: num_t;
  begin
    reqs[0] := client.req;
    reqs[1].vld := other > 0;
    if other > 0 then
      reqs[1].early := (other = 1 ? 0 : EARLY_MAX);
      reqs[1].space := TCCD;
    else
      undefine reqs[1].early;
      undefine reqs[1].space;
    end;
    grant := sched.gnt_out[0];
    switch host
      case 0: op := IDLE;
      case 1, 2: op := SEND_WR;
      else op := SEND_RD;
    end;
    rcd := ((host = 2 | host = 4) ? RCD_MAX : 0);
    client_edge(client, grant, op, rcd);
    if other > 0 then
      other_waiting := other_waiting + 1;
    end;
    sched_edge(reqs);
    if sched.gnt_out[0].vld | sched.queued[0] + (sched.in_reg[0].vld ? 1 : 0) = 0 then
      waited := 0;
    else
      waited := waited + 1;
    end;
    if sched.gnt_out[1].vld then
      other_waiting := other_waiting - 1;
    end;
  end;
end;

-- Data of a read returns exactly in its reserved cycle, and only then
invariant "return owner"
  client.ret[0] = (sched.ret_sel = 1);

invariant "requests in flight match waiting reads"
  sched.queued[0] + (sched.in_reg[0].vld ? 1 : 0) + (client.req.vld ? 1 : 0)
    + (sched.gnt_out[0].vld ? 1 : 0) + (client.gnt_in.vld ? 1 : 0)
    = ungranted(client);

invariant "bounded wait"
  waited < WAIT_MAX;
