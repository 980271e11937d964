const
  -- counted in ring edges
  RING_LATENCY: 6;
  RING_RESET_EDGES: 6;
  CORE_RESET_EDGES: 7;

  -- a core reaction takes three core edges, so it can span one ring edge
  CORE_LAG: 1;

  -- protocol rules under test
  SEEN_LOW_RULE: true;
  READY_WAITS_FOR_BUSY: true;
  ABORT_ON_CORE_RESET: true;
  HELD_SET_RESET: false;
  RING_SYNC_RESET: false;

type
  command_id: scalarset(3);
  command_kind: enum { SWEEP, ENTRY_READ, ENTRY_WRITE };
  ring_mode: enum { RING_RUN, RING_LATENT, RING_RESET };
  core_mode: enum { CORE_IDLE, CORE_RUN, CORE_ACK };
  edge_count: 0..8;
  frame_kind: 0..6;

var
  -- ring domain
  ring: ring_mode;
  ring_edges: edge_count;
  request: boolean;
  operands: boolean;
  held: boolean;
  ack_sync: array [1..2] of boolean;
  busy_sync: array [1..2] of boolean;
  reset_sync: array [1..2] of boolean;

  -- core domain
  core: core_mode;
  core_in_reset: boolean;
  core_reset_edges: edge_count;
  request_sync: boolean;
  seen_low: boolean;
  busy: boolean;
  ack: boolean;

  -- timing bookkeeping
  lag: 0..CORE_LAG;
  ack_moved: boolean;
  busy_moved: boolean;
  reset_moved: boolean;

  -- ghost state for the checks
  ring_command: command_id;
  sync_command: command_id;
  core_command: command_id;
  returned: command_id;
  accepted_operands: array [command_id] of boolean;
  kind: array [command_id] of command_kind;
  ran: array [command_id] of boolean;
  acknowledged: array [command_id] of boolean;
  orphaned: array [command_id] of boolean;
  both_resets: boolean;
  after_orphan: boolean;
  quiet: boolean;

function refers(x: command_id; i: command_id): boolean;
begin
  return !isundefined(x) & x = i;
end;

function referenced(i: command_id): boolean;
begin
  return refers(ring_command, i) | refers(sync_command, i)
    | refers(core_command, i) | refers(returned, i);
end;

function reaction_pending(): boolean;
begin
  return !core_in_reset
    & ((!request_sync & (!seen_low | core = CORE_ACK))
       | (request_sync & core = CORE_IDLE & (seen_low | !SEEN_LOW_RULE)));
end;

function settled(): boolean;
begin
  return request_sync = request & !reaction_pending();
end;

function both_seen(): boolean;
begin
  return ring != RING_RESET & request & ack_sync[2] & reset_sync[2];
end;

-- dead command ids are cleared so that states differing only in them merge
procedure tidy();
begin
  if settled() then
    lag := 0;
  end;
  for i: command_id do
    if !referenced(i) then
      undefine accepted_operands[i];
      undefine kind[i];
      ran[i] := false;
      acknowledged[i] := false;
      orphaned[i] := false;
    end;
  end;
end;

procedure enter_ring_reset();
begin
  ring := RING_RESET;
  ring_edges := 0;
  request := false;
  operands := false;
  if HELD_SET_RESET then
    held := false;
  end;
  if !isundefined(ring_command) then
    orphaned[ring_command] := true;
    undefine ring_command;
  end;
end;

procedure assert_core_reset();
begin
  cover "core reset in the acknowledge phase" core = CORE_ACK & request;
  core_in_reset := true;
  reset_moved := true;
  core_reset_edges := 0;
  if busy then
    busy := false;
    busy_moved := true;
  end;
  if ack then
    ack := false;
    ack_moved := true;
  end;
  core := CORE_IDLE;
  seen_low := false;
  undefine core_command;
end;

procedure ring_logic(frame: frame_kind; ack_seen: boolean; busy_seen: boolean;
                     reset_seen: boolean; abort_first: boolean);
var
  ready: boolean;
  fresh: command_id;
begin
  ready := !request & !ack_seen & !reset_seen
    & (!busy_seen | !READY_WAITS_FOR_BUSY);

  -- command end
  if request & ack_seen & !abort_first then
    cover "command done" true;
    cover "acknowledge and core reset seen at one edge" reset_seen;
    if !isundefined(ring_command) then
      assert refers(returned, ring_command)
        "the acknowledge carries the returned words of another command";
      assert !acknowledged[ring_command] "a command was acknowledged twice";
      cover "entry read completes after an orphaned command"
        kind[ring_command] = ENTRY_READ & after_orphan;
      acknowledged[ring_command] := true;
      undefine ring_command;
    end;
    after_orphan := false;
    request := false;
  elsif request & reset_seen & ABORT_ON_CORE_RESET then
    cover "command aborted" true;
    undefine ring_command;
    request := false;
  end;

  -- operand registers
  if frame = 1 | frame = 2 then
    cover "operands written during a command" request;
    operands := frame = 2;
  end;

  -- COMMAND register, frames 3 to 6 write codes 0 to 3
  if frame >= 4 then
    if ready then
      assert core = CORE_IDLE & !ack
        "a command was accepted while the core holds one";
      undefine fresh;
      for i: command_id do
        if isundefined(fresh) & !referenced(i) then
          fresh := i;
        end;
      end;
      assert !isundefined(fresh) "no free command id";
      ring_command := fresh;
      accepted_operands[fresh] := operands;
      switch frame
        case 4: kind[fresh] := SWEEP;
        case 5: kind[fresh] := ENTRY_READ;
        else kind[fresh] := ENTRY_WRITE;
      end;
      held := operands;
      request := true;
    else
      cover "command written during a command is refused" request;
      cover "entry read refused while an orphaned sweep runs"
        frame = 5 & core = CORE_RUN & orphaned[core_command]
        & kind[core_command] = SWEEP;
    end;
  end;
end;

-- frame 0 is none, 1 and 2 write the operand registers, 3 to 6 COMMAND
ruleset frame: frame_kind; ack_late: boolean; busy_late: boolean;
        reset_late: boolean; reset_step: boolean; abort_first: boolean do
rule "ring edge"
  (frame = 0 | ring = RING_RUN)
  & (!ack_late | ack_moved) & (!busy_late | busy_moved)
  & (!reset_late | reset_moved)
  & (!reset_step | ring != RING_RUN)
  & (!abort_first | both_seen())
  & (settled() | lag < CORE_LAG)
==>
var
  ack_seen: boolean;
  busy_seen: boolean;
  reset_seen: boolean;
begin
  if !settled() then
    lag := lag + 1;
  end;
  if core_in_reset & core_reset_edges < CORE_RESET_EDGES then
    core_reset_edges := core_reset_edges + 1;
  end;

  -- two-flop synchronizers; a flop that saw its input move since the last
  -- edge may resolve to the old value once
  ack_seen := ack_sync[2];
  busy_seen := busy_sync[2];
  reset_seen := reset_sync[2];
  ack_sync[2] := ack_sync[1];
  busy_sync[2] := busy_sync[1];
  reset_sync[2] := reset_sync[1];
  if !ack_late then
    ack_sync[1] := ack;
  end;
  if !busy_late then
    busy_sync[1] := busy;
  end;
  if !reset_late then
    reset_sync[1] := core_in_reset;
  end;
  ack_moved := false;
  busy_moved := false;
  reset_moved := false;

  switch ring
    case RING_RUN:
      ring_logic(frame, ack_seen, busy_seen, reset_seen, abort_first);

    case RING_LATENT:
      ring_edges := ring_edges + 1;
      if reset_step | ring_edges = RING_LATENCY then
        enter_ring_reset();
      else
        ring_logic(0, ack_seen, busy_seen, reset_seen, abort_first);
      end;

    case RING_RESET:
      if ring_edges < RING_RESET_EDGES then
        ring_edges := ring_edges + 1;
      end;
      if RING_SYNC_RESET then
        for i: 1..2 do
          ack_sync[i] := false;
          busy_sync[i] := false;
          reset_sync[i] := false;
        end;
      end;
      if reset_step & ring_edges = RING_RESET_EDGES then
        ring := RING_RUN;
        undefine ring_edges;
      end;
  end;

  tidy();
end;
end;

rule "core samples request"
  request_sync != request
==>
begin
  if request & !core_in_reset & core = CORE_RUN then
    assert false "a request rose while the core runs a command";
  end;
  if !request & !core_in_reset & core = CORE_RUN then
    assert orphaned[core_command]
      "the ring aborted a command that the core runs";
  end;
  request_sync := request;
  if request & !isundefined(ring_command) then
    sync_command := ring_command;
  else
    undefine sync_command;
  end;
  tidy();
end;

rule "core sees request low"
  !core_in_reset & !request_sync & (!seen_low | core = CORE_ACK)
==>
begin
  seen_low := true;
  if core = CORE_ACK then
    core := CORE_IDLE;
    ack := false;
    ack_moved := true;
    undefine core_command;
  end;
  tidy();
end;

rule "core takes request"
  !core_in_reset & request_sync & core = CORE_IDLE & (seen_low | !SEEN_LOW_RULE)
==>
begin
  assert !isundefined(sync_command)
    "the core took a request that no accepted command raised";
  assert !ran[sync_command] "a command ran twice";
  assert held = accepted_operands[sync_command]
    "the core took operands other than its command's held set";
  cover "operands taken after a ring reset dropped the request"
    !request & ring = RING_RESET;
  ran[sync_command] := true;
  core_command := sync_command;
  core := CORE_RUN;
  busy := true;
  busy_moved := true;
  tidy();
end;

rule "core finishes"
  !core_in_reset & core = CORE_RUN
==>
begin
  returned := core_command;
  if orphaned[core_command] then
    after_orphan := true;
  end;
  core := CORE_ACK;
  ack := true;
  busy := false;
  ack_moved := true;
  busy_moved := true;
  tidy();
end;

rule "core reset"
  !quiet & !core_in_reset
==>
begin
  assert_core_reset();
  tidy();
end;

rule "ring reset"
  !quiet & ring = RING_RUN
==>
begin
  ring := RING_LATENT;
  ring_edges := 0;
  tidy();
end;

rule "both resets"
  !quiet & ring = RING_RUN & !core_in_reset
==>
begin
  ring := RING_LATENT;
  ring_edges := 0;
  assert_core_reset();
  both_resets := true;
  tidy();
end;

rule "core leaves reset"
  core_in_reset & core_reset_edges = CORE_RESET_EDGES
==>
begin
  cover "core leaves a reset asserted together with the ring's" both_resets;
  core_in_reset := false;
  reset_moved := true;
  undefine core_reset_edges;
  both_resets := false;
  tidy();
end;

-- liveness is judged on paths that assert no further reset
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- power-up: both resets asserted, every register without a reset arbitrary
ruleset start_request: boolean; start_held: boolean; start_sync: boolean;
        ack_first: boolean; ack_second: boolean; busy_first: boolean;
        busy_second: boolean; reset_first: boolean; reset_second: boolean do
startstate "power up"
begin
  ring := RING_LATENT;
  ring_edges := 0;
  request := start_request;
  operands := false;
  held := start_held;
  ack_sync[1] := ack_first;
  ack_sync[2] := ack_second;
  busy_sync[1] := busy_first;
  busy_sync[2] := busy_second;
  reset_sync[1] := reset_first;
  reset_sync[2] := reset_second;

  core := CORE_IDLE;
  core_in_reset := true;
  core_reset_edges := 0;
  request_sync := start_sync;
  seen_low := false;
  busy := false;
  ack := false;

  lag := 0;
  ack_moved := false;
  busy_moved := false;
  reset_moved := false;

  undefine ring_command;
  undefine sync_command;
  undefine core_command;
  undefine returned;
  for i: command_id do
    undefine accepted_operands[i];
    undefine kind[i];
    ran[i] := false;
    acknowledged[i] := false;
    orphaned[i] := false;
  end;
  both_resets := true;
  after_orphan := false;
  quiet := false;
end;
end;

invariant "the held set is the accepted command's operands"
  !isundefined(ring_command) -> held = accepted_operands[ring_command];

invariant "request is high exactly while the ring holds a command"
  ring = RING_RUN -> request = !isundefined(ring_command);

liveness "the ring can accept a command"
  quiet & ring = RING_RUN & !request
  & !ack_sync[2] & !busy_sync[2] & !reset_sync[2];

liveness "the handshake returns to idle"
  quiet & ring = RING_RUN & !request
  & !core_in_reset & core = CORE_IDLE & seen_low
  & !busy & !ack & !request_sync
  & !ack_sync[1] & !ack_sync[2] & !busy_sync[1] & !busy_sync[2]
  & !reset_sync[1] & !reset_sync[2];
