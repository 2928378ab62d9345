-- Aggregation protocol: two workers and one {pass, slot} of the switch
--
-- Left out: the job check (every pass carries a valid job, so ERROR never
-- occurs), the second pass of a packet and other slots (they have their own
-- bitmap word and flags), slot clear and job writes, partial passes, and the
-- element values, which are replaced by the set of (worker, round)
-- contributions that a sum holds. Rounds are counted modulo 4, which is exact
-- because no message in flight is more than two rounds older than the newest.
--
-- Workers match a result by its pool bit only, as SwitchML workers do, so the
-- model keeps the response path in round order: when a response of round k
-- reaches a worker, its responses of rounds before k are lost. The request
-- path is bounded by MAX_LAG. With MAX_LAG = 0 a late copy of a contribution
-- must reach the switch before the same worker's next contribution does, and
-- is lost otherwise. MAX_LAG = 1 lets it trail by one round and must fail.

const
  MAX_LAG: 0;
  REQUEST_CAPACITY: 4;
  RESPONSE_CAPACITY: 2;
  WORKER_COUNT: 2;

type
  Worker: scalarset(WORKER_COUNT);
  Round: 0..3;
  Pool: 0..1;
  Distance: 0..3;
  Action: enum { CONSUMED, MULTICAST, UNICAST, DUPLICATE };
  RequestIndex: scalarset(REQUEST_CAPACITY);
  ResponseIndex: scalarset(RESPONSE_CAPACITY);

  Request: record
    worker: Worker;
    round: Round;
  end;

  -- Contributions held by a sum, all of one round
  Sum: record
    round: Round;
    held: array [Worker] of boolean;
  end;

  -- round is the round of the request that caused the response, which the
  -- worker cannot see. sum is defined only for MULTICAST and UNICAST.
  Response: record
    action: Action;
    round: Round;
    sum: Sum;
  end;

var
  -- Switch state for the slot
  bitmap: array [Pool] of array [Worker] of boolean;
  flag: array [Pool] of boolean;
  sum: array [Pool] of Sum;

  -- Worker state: the round it is working on
  current: array [Worker] of Round;

  -- Network
  requests: array [RequestIndex] of Request;
  responses: array [Worker] of array [ResponseIndex] of Response;

  -- Last round counted from each worker, for the checks only
  counted: array [Worker] of Round;

function pool_of(r: Round): Pool;
begin
  return r % 2;
end;

-- Rounds by which a trails b
function behind(a: Round; b: Round): Distance;
begin
  return (b + 4 - a) % 4;
end;

function popcount(p: Pool): 0..WORKER_COUNT;
var n: 0..WORKER_COUNT;
begin
  n := 0;
  for w: Worker do
    if bitmap[p][w] then
      n := n + 1;
    end;
  end;
  return n;
end;

function request_space(): boolean;
begin
  return exists i: RequestIndex do isundefined(requests[i].worker) endexists;
end;

function response_space(w: Worker): boolean;
begin
  return exists j: ResponseIndex do isundefined(responses[w][j].action) endexists;
end;

-- Send a response to worker w, lost when its channel is full
procedure respond(w: Worker; a: Action; r: Round);
var placed: boolean;
begin
  placed := false;
  for j: ResponseIndex do
    if !placed & isundefined(responses[w][j].action) then
      responses[w][j].action := a;
      responses[w][j].round := r;
      if a = MULTICAST | a = UNICAST then
        responses[w][j].sum := sum[pool_of(r)];
      end;
      placed := true;
    end;
  end;
end;

-- Aggregation rule of the switch
procedure receive(m: Request);
var p: Pool;
var first: boolean;
begin
  p := pool_of(m.round);

  -- Retransmission
  if bitmap[p][m.worker] then
    if flag[p] then
      respond(m.worker, UNICAST, m.round);
    else
      respond(m.worker, DUPLICATE, m.round);
    end;
    return;
  end;

  -- New contribution
  assert behind(counted[m.worker], m.round) = 1 "contribution counted exactly once, in round order";
  counted[m.worker] := m.round;

  first := forall w: Worker do !bitmap[p][w] endforall;
  if first then
    sum[p].round := m.round;
    for w: Worker do
      sum[p].held[w] := false;
    end;
    flag[p] := false;
  else
    assert sum[p].round = m.round "sum holds contributions of one round only";
    assert !sum[p].held[m.worker] "contribution added twice";
  end;
  sum[p].held[m.worker] := true;

  bitmap[p][m.worker] := true;
  bitmap[1 - p][m.worker] := false;

  if popcount(p) = WORKER_COUNT then
    flag[p] := true;
    for w: Worker do
      respond(w, MULTICAST, m.round);
    end;
  else
    respond(m.worker, CONSUMED, m.round);
  end;
end;

-- Worker reaction to a response
procedure accept(w: Worker; m: Response);
var r: Round;
begin
  r := current[w];
  switch m.action
  case MULTICAST, UNICAST:
    if pool_of(m.round) = pool_of(r) then
      assert m.round = r "result taken for the round it belongs to";
      assert m.sum.round = r & forall v: Worker do m.sum.held[v] endforall
        "result equals the sum of the round's contributions";
      current[w] := (r + 1) % 4;
    else
      assert behind(m.round, r) = 1 "result on the other pool is the previous round's";
    end;
  case CONSUMED, DUPLICATE:
    assert behind(m.round, r) <= 1 "answer to a recent contribution";
  else
    error "unexpected response";
  end;
end;

startstate
begin
  for p: Pool do
    for w: Worker do
      bitmap[p][w] := false;
    end;
    flag[p] := false;
  end;

  -- The sums start unknown, and reading them before a first contribution is an error
  undefine sum;

  for w: Worker do
    current[w] := 0;
    counted[w] := 3;
  end;
  undefine requests;
  undefine responses;
end;

-- Workers

-- The first transmission and every retransmission after a time-out
ruleset w: Worker do
  rule "worker transmits"
    request_space()
  ==>
  var placed: boolean;
  begin
    placed := false;
    for i: RequestIndex do
      if !placed & isundefined(requests[i].worker) then
        requests[i].worker := w;
        requests[i].round := current[w];
        placed := true;
      end;
    end;
  end;
end;

-- Requests

ruleset i: RequestIndex do
  rule "switch receives request"
    !isundefined(requests[i].worker)
  ==>
  var m: Request;
  var lag: Distance;
  begin
    m := requests[i];
    undefine requests[i];

    -- Copies trailing by more than the bound never arrive
    for k: RequestIndex do
      if !isundefined(requests[k].worker) then
        if requests[k].worker = m.worker then
          lag := behind(requests[k].round, m.round);
          if lag > MAX_LAG & lag < 3 then
            undefine requests[k];
          end;
        end;
      end;
    end;

    receive(m);
  end;

  rule "request lost"
    !isundefined(requests[i].worker)
  ==>
  begin
    undefine requests[i];
  end;

  rule "request duplicated"
    !isundefined(requests[i].worker) & request_space()
  ==>
  var placed: boolean;
  begin
    placed := false;
    for k: RequestIndex do
      if !placed & isundefined(requests[k].worker) then
        requests[k] := requests[i];
        placed := true;
      end;
    end;
  end;
end;

-- Responses

ruleset w: Worker; j: ResponseIndex do
  rule "worker receives response"
    !isundefined(responses[w][j].action)
  ==>
  var m: Response;
  var lag: Distance;
  begin
    m := responses[w][j];
    undefine responses[w][j];

    for k: ResponseIndex do
      if !isundefined(responses[w][k].action) then
        lag := behind(responses[w][k].round, m.round);
        if lag = 1 | lag = 2 then
          undefine responses[w][k];
        end;
      end;
    end;

    accept(w, m);
  end;

  rule "response lost"
    !isundefined(responses[w][j].action)
  ==>
  begin
    undefine responses[w][j];
  end;

  rule "response duplicated"
    !isundefined(responses[w][j].action) & response_space(w)
  ==>
  var placed: boolean;
  begin
    placed := false;
    for k: ResponseIndex do
      if !placed & isundefined(responses[w][k].action) then
        responses[w][k] := responses[w][j];
        placed := true;
      end;
    end;
  end;
end;

-- Properties

invariant "a set completion flag marks a complete sum"
  forall p: Pool do
    flag[p] -> forall w: Worker do sum[p].held[w] endforall
  endforall;

invariant "workers stay within one round of each other"
  forall v: Worker do forall w: Worker do
    behind(current[v], current[w]) <= 1 | behind(current[w], current[v]) <= 1
  endforall endforall;

liveness "rounds keep completing"
  forall w: Worker do current[w] = 0 endforall
  & forall i: RequestIndex do isundefined(requests[i].worker) endforall
  & forall w: Worker do forall j: ResponseIndex do isundefined(responses[w][j].action) endforall endforall;
