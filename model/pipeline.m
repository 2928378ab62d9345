-- Bitmap check at edges 1 to 3 of the ingress pipeline, cycle by cycle
--
-- Left out: the sum memories and their lane loop in the stages (same shape one
-- level down), the job table and its writes (single-port, read at edge 1 and
-- written only in a bubble, so it has no hazard), FORWARD passes (they change
-- no state, like ERROR), other slots (another bitmap word, so no forwarding
-- between them), edge 0 and the arbiter's choice between the two inputs.
-- A pass refused by the job check is an ERROR pass here. The slot clear is
-- two consecutive bubbles, one for each pass's bitmap word and its two
-- completion flags. The model lets either half come in any bubble, which
-- covers the pair.
--
-- The reference applies every operation atomically at its grant. Each
-- operation carries the reference's action and the reference's bitmap word
-- and flags of its pass, and both are compared when it completes at edge 3.
-- FORWARD_TWO_BEHIND = false removes the write-back forwarding path and must
-- fail.

const
  FORWARD_TWO_BEHIND: true;
  WORKER_COUNT: 2;

type
  Worker: scalarset(WORKER_COUNT);
  Pool: 0..1;
  PassIndex: 0..1;
  Action: enum {
    ACTION_CONSUMED, ACTION_CONSUMED_FIRST, ACTION_MULTICAST, ACTION_MULTICAST_FIRST,
    ACTION_UNICAST, ACTION_DUPLICATE, ACTION_ERROR
  };
  Kind: enum { AGGREGATE, REFUSED, SLOT_CLEAR };

  -- Bitmap word {pass, slot}: both pools' worker bitmaps
  Word: array [Pool] of array [Worker] of boolean;
  Flags: array [Pool] of boolean;

  -- Register after edge 1. read_word is the memory output during the next
  -- cycle, undefined after a read during a write to the same word.
  Stage1: record
    kind: Kind;
    pass: PassIndex;
    pool: Pool;
    worker: Worker;
    read_word: Word;
    expected_action: Action;
    expected_word: Word;
    expected_flags: Flags;
  end;

  -- Register after edge 2, holding the new-bitmap register
  Stage2: record
    kind: Kind;
    pass: PassIndex;
    pool: Pool;
    worker: Worker;
    hit: boolean;
    first: boolean;
    write: boolean;
    new_word: Word;
    expected_action: Action;
    expected_word: Word;
    expected_flags: Flags;
  end;

  -- Operation granted at edge 1, undefined in a bubble
  Operation: record
    kind: Kind;
    pass: PassIndex;
    pool: Pool;
    worker: Worker;
  end;

  WriteBack: record
    pass: PassIndex;
    word: Word;
  end;

var
  -- Pipelined state
  memory: array [PassIndex] of Word;
  flag: array [PassIndex] of Flags;
  stage1: Stage1;
  stage2: Stage2;
  write_back: WriteBack;

  -- Atomic reference
  reference_word: array [PassIndex] of Word;
  reference_flag: array [PassIndex] of Flags;

function pool_empty(word: Word; p: Pool): boolean;
begin
  return forall w: Worker do !word[p][w] endforall;
end;

function pool_full(word: Word; p: Pool): boolean;
begin
  return forall w: Worker do word[p][w] endforall;
end;

function empty_word(): Word;
var word: Word;
begin
  for p: Pool do
    for w: Worker do
      word[p][w] := false;
    end;
  end;
  return word;
end;

-- Aggregation rule applied atomically to the reference
function reference_aggregate(q: PassIndex; p: Pool; w: Worker): Action;
var first: boolean;
begin
  if reference_word[q][p][w] then
    if reference_flag[q][p] then
      return ACTION_UNICAST;
    else
      return ACTION_DUPLICATE;
    end;
  end;

  first := pool_empty(reference_word[q], p);
  if first then
    reference_flag[q][p] := false;
  end;
  reference_word[q][p][w] := true;
  reference_word[q][1 - p][w] := false;

  -- Every worker's bit set means the popcount reached the worker count
  if pool_full(reference_word[q], p) then
    reference_flag[q][p] := true;
    if first then
      return ACTION_MULTICAST_FIRST;
    else
      return ACTION_MULTICAST;
    end;
  end;
  if first then
    return ACTION_CONSUMED_FIRST;
  else
    return ACTION_CONSUMED;
  end;
end;

procedure reference_clear(q: PassIndex);
begin
  reference_word[q] := empty_word();
  for p: Pool do
    reference_flag[q][p] := false;
  end;
end;

-- One clk_core edge. stage2 completes (edge 3), stage1 moves on (edge 2),
-- and the granted operation enters (edge 1). Registers are read before
-- they are written, as at a real edge.
procedure clock_edge(var granted: Operation);
var writing: boolean;
var written: PassIndex;
var action: Action;
var word: Word;
var next2: Stage2;
var next1: Stage1;
begin
  writing := false;
  undefine written;
  undefine next2;
  undefine next1;

  -- Edge 3: action, completion flags and bitmap write
  if !isundefined(stage2.kind) then
    switch stage2.kind
    case AGGREGATE:
      if stage2.hit then
        if flag[stage2.pass][stage2.pool] then
          action := ACTION_UNICAST;
        else
          action := ACTION_DUPLICATE;
        end;
      else
        if stage2.first then
          flag[stage2.pass][stage2.pool] := false;
        end;
        if pool_full(stage2.new_word, stage2.pool) then
          flag[stage2.pass][stage2.pool] := true;
          action := stage2.first ? ACTION_MULTICAST_FIRST : ACTION_MULTICAST;
        else
          action := stage2.first ? ACTION_CONSUMED_FIRST : ACTION_CONSUMED;
        end;
      end;
      assert action = stage2.expected_action "action equals the reference";
    case REFUSED:
      action := ACTION_ERROR;
      assert action = stage2.expected_action "action equals the reference";
    case SLOT_CLEAR:
      for r: Pool do
        flag[stage2.pass][r] := false;
      end;
    end;

    if stage2.write then
      memory[stage2.pass] := stage2.new_word;
      writing := true;
      written := stage2.pass;
    end;

    assert memory[stage2.pass] = stage2.expected_word "bitmap word equals the reference";
    assert flag[stage2.pass] = stage2.expected_flags "completion flags equal the reference";
  end;

  -- Edge 2: forwarding, worker bit test, first flag, new bitmaps
  if !isundefined(stage1.kind) then
    next2.kind := stage1.kind;
    next2.pass := stage1.pass;
    next2.expected_word := stage1.expected_word;
    next2.expected_flags := stage1.expected_flags;
    switch stage1.kind
    case AGGREGATE:
      next2.pool := stage1.pool;
      next2.worker := stage1.worker;
      next2.expected_action := stage1.expected_action;

      -- One behind from the new-bitmap register, two behind from the write-back copy
      if !isundefined(stage2.kind) & stage2.write & stage2.pass = stage1.pass then
        word := stage2.new_word;
      elsif FORWARD_TWO_BEHIND & !isundefined(write_back.pass) & write_back.pass = stage1.pass then
        word := write_back.word;
      else
        word := stage1.read_word;
      end;

      next2.hit := word[stage1.pool][stage1.worker];
      next2.first := pool_empty(word, stage1.pool);
      next2.new_word := word;
      next2.write := !next2.hit;
      if next2.write then
        next2.new_word[stage1.pool][stage1.worker] := true;
        next2.new_word[1 - stage1.pool][stage1.worker] := false;
      end;
    case REFUSED:
      next2.expected_action := stage1.expected_action;
      next2.write := false;
    case SLOT_CLEAR:
      next2.write := true;
      next2.new_word := empty_word();
    end;
  end;

  -- Edge 1: grant, read address captured, reference updated
  if !isundefined(granted.kind) then
    next1.kind := granted.kind;
    next1.pass := granted.pass;
    switch granted.kind
    case AGGREGATE:
      next1.pool := granted.pool;
      next1.worker := granted.worker;
      if !writing then
        next1.read_word := memory[granted.pass];
      elsif written != granted.pass then
        next1.read_word := memory[granted.pass];
      end;
      next1.expected_action := reference_aggregate(granted.pass, granted.pool, granted.worker);
    case REFUSED:
      next1.expected_action := ACTION_ERROR;
    case SLOT_CLEAR:
      reference_clear(granted.pass);
    end;
    next1.expected_word := reference_word[granted.pass];
    next1.expected_flags := reference_flag[granted.pass];
  end;

  if writing then
    write_back.pass := written;
    write_back.word := memory[written];
  else
    undefine write_back;
  end;
  stage2 := next2;
  stage1 := next1;
end;

startstate
begin
  for q: PassIndex do
    memory[q] := empty_word();
    reference_word[q] := empty_word();
    for p: Pool do
      flag[q][p] := false;
      reference_flag[q][p] := false;
    end;
  end;
  undefine stage1;
  undefine stage2;
  undefine write_back;
end;

-- Inputs, one per cycle

rule "bubble"
  true
==>
var granted: Operation;
begin
  undefine granted;
  clock_edge(granted);
end;

ruleset q: PassIndex do
  rule "slot clear, one pass's word"
    true
  ==>
  var granted: Operation;
  begin
    undefine granted;
    granted.kind := SLOT_CLEAR;
    granted.pass := q;
    clock_edge(granted);
  end;

  rule "refused pass"
    true
  ==>
  var granted: Operation;
  begin
    undefine granted;
    granted.kind := REFUSED;
    granted.pass := q;
    clock_edge(granted);
  end;
end;

ruleset q: PassIndex; p: Pool; w: Worker do
  rule "aggregation pass"
    true
  ==>
  var granted: Operation;
  begin
    undefine granted;
    granted.kind := AGGREGATE;
    granted.pass := q;
    granted.pool := p;
    granted.worker := w;
    clock_edge(granted);
  end;
end;

-- Properties

invariant "an idle pipeline holds the reference state"
  (isundefined(stage1.kind) & isundefined(stage2.kind))
  -> (memory = reference_word & flag = reference_flag);

invariant "a worker's bit is set in one pool at most"
  forall q: PassIndex do forall w: Worker do
    !(memory[q][0][w] & memory[q][1][w])
  endforall endforall;
