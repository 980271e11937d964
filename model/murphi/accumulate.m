const
  DRAIN_EDGES: 16;
  CLOSE_LIMIT: 10;
  FORWARD_RESULT: true;
  ACCUMULATE_PARITY: true;
  TWO_POINTERS: true;

  -- lane 0 carries lookups and accumulates, lane 1 accumulates and lane 2
  -- lookups only
  LANES: 3;

  -- registers a lookup passes from the crossbar to the feat output
  LOOKUP_TAIL: 9;

type
  lane: 0..LANES - 1;
  full_lane: 0..1;
  entry: 0..1;
  parity: 0..1;
  sum: 0..1;
  pointer: 0..LANES - 1;
  stage_index: 0..6;
  request_kind: enum { LOOKUP, ACCUMULATE };
  sequencer_mode: enum { OPEN, CLOSING, DRAINING };

  request: record
    kind: request_kind;
    index: entry;
    sequence: parity;
  end;

  skid_buffer: record
    count: 0..2;
    slot: array [0..1] of request;
  end;

  -- accumulates only, with stages 0 to 3 the crossbar register, the two
  -- distribution registers and the bank input register, 4 the SRAM read,
  -- 5 the first adder stage, 6 the second adder stage and result register
  stage: record
    valid: boolean;
    index: entry;
    operand: sum;
    value: sum;
  end;

var
  buffer: array [full_lane] of skid_buffer;
  stream: 0..2;
  pipe: array [stage_index] of stage;
  lookup_tail: 0..LOOKUP_TAIL;
  phase: parity;
  round_robin: array [parity] of pointer;
  accumulator: array [entry] of sum;
  dirty: array [entry] of boolean;
  mode: sequencer_mode;
  closing: 1..CLOSE_LIMIT;
  drain: 1..DRAIN_EDGES;

  -- ghost state for the checks
  accepted: array [entry] of sum;
  applied: array [entry] of sum;
  issued: array [full_lane] of parity;
  granted_sequence: array [full_lane] of parity;
  waited: array [full_lane] of 0..LANES - 1;

function ready(l: full_lane): boolean;
begin
  return mode = OPEN & buffer[l].count < 2;
end;

function candidate(l: lane): boolean;
begin
  if l = 2 then
    return stream > 0;
  end;
  return buffer[l].count > 0
    & (buffer[l].slot[0].kind = LOOKUP | phase = 0 | !ACCUMULATE_PARITY);
end;

function lanes_empty(): boolean;
begin
  return buffer[0].count = 0 & buffer[1].count = 0 & stream = 0;
end;

function pipe_empty(): boolean;
begin
  return lookup_tail = 0 & forall s: stage_index do !pipe[s].valid end;
end;

procedure empty_stage(var s: stage);
begin
  s.valid := false;
  undefine s.index;
  undefine s.operand;
  undefine s.value;
end;

procedure pop(l: full_lane);
begin
  buffer[l].slot[0] := buffer[l].slot[1];
  undefine buffer[l].slot[1];
  buffer[l].count := buffer[l].count - 1;
end;

procedure push(l: full_lane; input: 0..3);
var
  r: request;
begin
  undefine r;
  if input = 1 then
    r.kind := LOOKUP;
  else
    r.kind := ACCUMULATE;
    r.index := input - 2;
    r.sequence := issued[l];
    issued[l] := 1 - issued[l];
    accepted[r.index] := 1 - accepted[r.index];
  end;
  buffer[l].slot[buffer[l].count] := r;
  buffer[l].count := buffer[l].count + 1;
end;

-- lane input: 0 none, 1 lookup, 2 accumulate of entry 0, 3 of entry 1
ruleset input0: 0..3; input1: 0..3; stream_input: boolean; command: boolean do
rule "clk edge"
  !(mode = DRAINING & drain = DRAIN_EDGES)
  & (input0 = 0 | ready(0)) & (input1 = 0 | input1 >= 2 & ready(1))
  & (!stream_input | mode = OPEN & stream < 2)
  & (!command | mode = OPEN)
==>
var
  old: array [stage_index] of stage;
  pointer_parity: parity;
  granted: lane;
  found: boolean;
  was_empty: boolean;
  operand: sum;
  read: boolean;
  write: boolean;
begin
  old := pipe;
  was_empty := lanes_empty();

  -- bank arbitration
  if TWO_POINTERS then
    pointer_parity := phase;
  else
    pointer_parity := 0;
  end;
  found := false;
  for l: lane do
    if !found & l >= round_robin[pointer_parity] & candidate(l) then
      found := true;
      granted := l;
    end;
  end;
  for l: lane do
    if !found & candidate(l) then
      found := true;
      granted := l;
    end;
  end;

  -- waiting accumulate heads
  for l: full_lane do
    if phase = 0 & candidate(l) & buffer[l].slot[0].kind = ACCUMULATE then
      if found & granted = l then
        waited[l] := 0;
      else
        assert waited[l] < LANES - 1
          "an accumulate head waits too long for its bank";
        waited[l] := waited[l] + 1;
        cover "accumulate head waits the longest" waited[l] = LANES - 1;
      end;
    end;
  end;

  -- crossbar register and skid pops; a lookup only sets the edges until its
  -- last register empties, which matters only while a command waits
  if mode != OPEN & lookup_tail > 0 then
    lookup_tail := lookup_tail - 1;
  end;
  empty_stage(pipe[0]);
  if found then
    cover "lookup granted over a waiting accumulate head"
      phase = 0 & granted = 2 & candidate(0)
      & buffer[0].slot[0].kind = ACCUMULATE;
    -- modulo LANES picks the same next lane as modulo 8 with three lanes
    round_robin[pointer_parity] := (granted + 1) % LANES;
    if granted = 2 then
      if mode != OPEN then
        lookup_tail := LOOKUP_TAIL;
      end;
      stream := stream - 1;
    else
      if buffer[granted].slot[0].kind = ACCUMULATE then
        alias r: buffer[granted].slot[0] do
          assert r.sequence = granted_sequence[granted]
            "accumulates leave a lane out of order";
          granted_sequence[granted] := 1 - granted_sequence[granted];
          pipe[0].valid := true;
          pipe[0].index := r.index;
        end;
        waited[granted] := 0;
      elsif mode != OPEN then
        lookup_tail := LOOKUP_TAIL;
      end;
      pop(granted);
    end;
  end;

  -- distribution and bank input registers
  pipe[1] := old[0];
  pipe[2] := old[1];
  pipe[3] := old[2];

  -- SRAM read and dirty flag read at B + 1; a clear flag reads as zero
  read := old[3].valid;
  pipe[4] := old[3];
  if read then
    alias r: old[3] do
      if dirty[r.index] then
        cover "dirty entry read from the SRAM" true;
        pipe[4].operand := accumulator[r.index];
      else
        cover "clean entry read as zero" accumulator[r.index] = 1;
        pipe[4].operand := 0;
      end;
    end;
  end;

  -- first adder stage at B + 2, dirty flag set
  empty_stage(pipe[5]);
  if old[4].valid then
    alias r: old[4] do
      if FORWARD_RESULT & old[6].valid & old[6].index = r.index then
        cover "result register forwarded" true;
        operand := old[6].value;
      else
        operand := r.operand;
      end;
      assert operand = applied[r.index] "an accumulate adds to a stale sum";
      applied[r.index] := 1 - applied[r.index];
      dirty[r.index] := true;
      pipe[5].valid := true;
      pipe[5].index := r.index;
      pipe[5].value := (operand + 1) % 2;
    end;
  end;

  -- second adder stage and result register at B + 3
  pipe[6] := old[5];

  -- SRAM write at B + 4
  write := old[6].valid;
  if write then
    accumulator[old[6].index] := old[6].value;
  end;
  assert !(read & write) "accumulator SRAM read and written at one edge";

  -- lane transfers
  if input0 != 0 then
    push(0, input0);
  end;
  if input1 != 0 then
    push(1, input1);
  end;
  if stream_input then
    stream := stream + 1;
  end;

  -- sequence numbers count from zero again whenever a lane is empty
  for l: full_lane do
    if buffer[l].count = 0 then
      issued[l] := 0;
      granted_sequence[l] := 0;
    end;
  end;

  -- command sequencer
  switch mode
    case OPEN:
      if command then
        mode := CLOSING;
        closing := 1;
        lookup_tail := LOOKUP_TAIL;
      end;
    case CLOSING:
      cover "lanes closed with requests still buffered" !was_empty;
      if was_empty then
        mode := DRAINING;
        undefine closing;
        drain := 1;
      else
        assert closing < CLOSE_LIMIT
          "the skid buffers do not empty after the lanes close";
        closing := closing + 1;
      end;
    case DRAINING:
      drain := drain + 1;
  end;

  phase := 1 - phase;
end;
end;

-- a command runs for many cycles, so the phase is arbitrary when lanes reopen
ruleset effect: 0..8; next_phase: parity do
rule "command"
  mode = DRAINING & drain = DRAIN_EDGES
==>
var
  index: entry;
  flag: boolean;
begin
  assert lanes_empty() "a skid buffer holds a request when the command starts";
  assert pipe_empty() "a stage holds a request when the command starts";
  for e: entry do
    assert dirty[e] & accumulator[e] = accepted[e]
      | !dirty[e] & accepted[e] = 0
      "an accepted accumulate is missing from its entry or counted twice";
  end;

  if effect = 0 then
    -- sweep
    for e: entry do
      dirty[e] := false;
      accepted[e] := 0;
      applied[e] := 0;
    end;
  else
    -- entry write of the value and flag given by effect
    index := (effect - 1) / 4;
    flag := (effect - 1) % 2 = 1;
    accumulator[index] := ((effect - 1) / 2) % 2;
    dirty[index] := flag;
    if flag then
      accepted[index] := accumulator[index];
    else
      accepted[index] := 0;
    end;
    applied[index] := accepted[index];
  end;

  mode := OPEN;
  undefine drain;
  undefine lookup_tail;
  phase := next_phase;
end;
end;

-- after reset, with the SRAM contents unknown
ruleset start0: sum; start1: sum do
startstate "reset"
begin
  for l: full_lane do
    buffer[l].count := 0;
    undefine buffer[l].slot;
    issued[l] := 0;
    granted_sequence[l] := 0;
    waited[l] := 0;
  end;
  stream := 0;
  for s: stage_index do
    empty_stage(pipe[s]);
  end;
  undefine lookup_tail;
  phase := 0;
  round_robin[0] := 0;
  round_robin[1] := 0;
  accumulator[0] := start0;
  accumulator[1] := start1;
  for e: entry do
    dirty[e] := false;
    accepted[e] := 0;
    applied[e] := 0;
  end;
  mode := OPEN;
  undefine closing;
  undefine drain;
end;
end;

