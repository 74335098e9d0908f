-- Grant loop of one return-bus scheduler, cycle by cycle, with the wheel held
-- as a shift register indexed by issue delay. Three PCs send requests freely,
-- PC 0 with up to two waiting reads and the others with one, which keeps the
-- state space within reach. Each rule firing is one core_clk cycle.

const
  PCS: 3;
  TCCD: 2;
  RL: 1;
  QUEUE: 2;
  EARLY_MAX: 6;

  -- wheel entries 1 to KMAX can be booked, entries down to the return-select
  -- tap at -2 - RL hold booked returns
  KMAX: 3;
  TAP: -2 - RL;
  PREV_STOP: -2 * TCCD;

  -- cycles a head request may wait for its grant
  WAIT_MAX: 6;

  -- fault injection for the failing run: 0 none, 1 return select one entry
  -- late
  MUTANT: 0;

type
  num_t: -16..16;
  pc_t: 0..PCS-1;
  owner_t: 0..PCS;
  early_t: 0..EARLY_MAX;
  space_t: 0..2*TCCD;
  delay_t: 1..KMAX;
  index_t: TAP..KMAX;

  request_t: record
    vld: boolean;
    early: early_t;
    space: space_t;
  end;

  queued_t: record
    early: early_t;
    space: space_t;
  end;

var
  in_reg: array [pc_t] of request_t;
  queue: array [pc_t] of array [0..QUEUE-1] of queued_t;
  queued: array [pc_t] of 0..QUEUE;
  prev: array [pc_t] of PREV_STOP..KMAX;
  last: pc_t;
  wheel: array [index_t] of owner_t;
  gnt_vld: array [pc_t] of boolean;
  gnt_delay: array [pc_t] of delay_t;
  ret_vld: boolean;
  ret_sel: pc_t;

  -- checker state: waiting reads, return cycles due per PC counted from
  -- the grant, and the wait of each head
  waiting: array [pc_t] of 0..QUEUE;
  due: array [pc_t] of array [0..KMAX+3+RL] of boolean;
  waited: array [pc_t] of 0..WAIT_MAX;

function imax(a: num_t; b: num_t): num_t;
begin
  if a > b then return a; else return b; end;
end;

-- Every early of 4 or less gives the same search, so the countdown merges
-- them into 0 to keep the state space small.
function countdown(early: early_t): early_t;
begin
  if early <= 5 then return 0; end;
  return early - 1;
end;

-- First free entry for the head request of q, 0 when none
function search(q: pc_t; early: early_t; space: space_t): num_t;
var low: num_t;
var found: num_t;
begin
  low := imax(1, imax(early - 3, prev[q] + space));
  found := 0;
  for k: 1..KMAX do
    if found = 0 & k >= low & wheel[k] = 0 then found := k; end;
  end;
  return found;
end;

ruleset send0: 0..2; send1: 0..2; send2: 0..2 do
  rule "cycle"
    (send0 = 0 | waiting[0] < QUEUE)
    & (send1 = 0 | waiting[1] < 1)
    & (send2 = 0 | waiting[2] < 1)
  ==>
  var send: array [pc_t] of 0..2;
  var found: array [pc_t] of num_t;
  var has: array [pc_t] of boolean;
  var winner: num_t;
  var q: num_t;
  var head: queued_t;
  begin
    send[0] := send0;
    send[1] := send1;
    send[2] := send2;

    -- search of every head
    for p: pc_t do
      has[p] := queued[p] > 0 | in_reg[p].vld;
      found[p] := 0;
      if has[p] then
        if queued[p] > 0 then
          head := queue[p][0];
        else
          head.early := in_reg[p].early;
          head.space := in_reg[p].space;
        end;
        found[p] := search(p, head.early, head.space);
      end;
    end;

    -- round robin over the PCs that found an entry
    winner := -1;
    for k: 1..PCS do
      q := (last + k) % PCS;
      if winner = -1 & has[q] & found[q] > 0 then
        winner := q;
      end;
    end;

    -- mark and record
    for p: pc_t do
      gnt_vld[p] := false;
      undefine gnt_delay[p];
    end;
    if winner >= 0 then
      if wheel[found[winner]] != 0 then error "return cycle booked twice"; end;
      wheel[found[winner]] := winner + 1;
      prev[winner] := found[winner];
      last := winner;
      gnt_vld[winner] := true;
      gnt_delay[winner] := found[winner];
      if due[winner][found[winner] + 3 + RL] then error "two returns of one PC in one cycle"; end;
      due[winner][found[winner] + 3 + RL] := true;
      waiting[winner] := waiting[winner] - 1;
      if queued[winner] > 0 then
        for i: 0..QUEUE-2 do
          queue[winner][i] := queue[winner][i + 1];
        end;
        undefine queue[winner][QUEUE - 1];
        queued[winner] := queued[winner] - 1;
      else
        in_reg[winner].vld := false;
        undefine in_reg[winner].early;
        undefine in_reg[winner].space;
      end;
    end;

    -- head wait
    for p: pc_t do
      if winner = p | !has[p] then
        waited[p] := 0;
      elsif waited[p] = WAIT_MAX - 1 then
        error "request waited too long";
      else
        waited[p] := waited[p] + 1;
      end;
    end;

    -- queue countdown and push, then the new requests
    for p: pc_t do
      for i: 0..QUEUE-1 do
        if i < queued[p] then
          queue[p][i].early := countdown(queue[p][i].early);
        end;
      end;
      if in_reg[p].vld then
        if queued[p] = QUEUE then error "request queue overflow"; end;
        queue[p][queued[p]].early := countdown(in_reg[p].early);
        queue[p][queued[p]].space := in_reg[p].space;
        queued[p] := queued[p] + 1;
      end;
      in_reg[p].vld := send[p] > 0;
      if send[p] = 0 then
        undefine in_reg[p].early;
        undefine in_reg[p].space;
      elsif send[p] = 1 then
        in_reg[p].early := 0;
        in_reg[p].space := TCCD;
      else
        in_reg[p].early := EARLY_MAX;
        in_reg[p].space := 2 * TCCD;
      end;
      if send[p] > 0 then waiting[p] := waiting[p] + 1; end;
    end;

    -- return select register, then the wheel and prev move down one entry
    if MUTANT = 1 then
      ret_vld := wheel[TAP + 1] != 0;
      if ret_vld then ret_sel := wheel[TAP + 1] - 1; else undefine ret_sel; end;
    else
      ret_vld := wheel[TAP] != 0;
      if ret_vld then ret_sel := wheel[TAP] - 1; else undefine ret_sel; end;
    end;
    for k: TAP..KMAX-1 do
      wheel[k] := wheel[k + 1];
    end;
    wheel[KMAX] := 0;
    for p: pc_t do
      if prev[p] > PREV_STOP then prev[p] := prev[p] - 1; end;
      for j: 0..KMAX+2+RL do
        due[p][j] := due[p][j + 1];
      end;
      due[p][KMAX + 3 + RL] := false;
    end;
  end;
end;

startstate
begin
  for p: pc_t do
    in_reg[p].vld := false;
    undefine in_reg[p].early;
    undefine in_reg[p].space;
    undefine queue[p];
    queued[p] := 0;
    prev[p] := PREV_STOP;
    gnt_vld[p] := false;
    undefine gnt_delay[p];
    waiting[p] := 0;
    waited[p] := 0;
    for j: 0..KMAX+3+RL do due[p][j] := false; end;
  end;
  last := PCS - 1;
  for k: TAP..KMAX do wheel[k] := 0; end;
  ret_vld := false;
  undefine ret_sel;
end;

-- The pins carry a return in exactly the cycles that the grants gave, with
-- the owner that was granted. The grant at T with delay d returns at
-- T + 3 + d + RL, which due[][0] holds in that cycle.
invariant "return owner"
  forall p: pc_t do
    due[p][0] = (ret_vld & ret_sel = p)
  end;

invariant "waiting reads"
  forall p: pc_t do
    waiting[p] = queued[p] + (in_reg[p].vld ? 1 : 0)
  end;

liveness "drains"
  forall p: pc_t do
    waiting[p] = 0
  end;
