-- ADRIFT-REC message-level model: matching, pacing, fences and answers

const
  NPAIRS: 2;
  NIDS: 3;
  CREDITS: 2;          -- request link credits, in flits
  MESH_CAP: 2;         -- packets in the mesh per pair and copy
  RSP_CAP: 1;          -- answers in the mesh per copy
  MEM_CAP: 1;          -- merged requests at the memory
  SLOTS: 4;            -- payload slots, fewer than the demand
  K: 1;                -- packets that may still arrive after a stall rises
  PAIR_LIMIT: 1;       -- below NIDS so that both copies of a pair can lead
  FEWER_GOES_ON_RULE: true;  -- release 1.1 stall rule, false for release 1.0
  LOW_RULE_RELEASE: 14;      -- rule below the threshold: 11 (also 1.0), 12, 13 or 14
  THRESHOLD: 2;        -- below the derived value so that NO_SLOT is reached
  STEPS: 4;            -- requests per copy of pair 0, ID 0 is used twice
  BACKGROUND_STEPS: 1; -- reads per copy of pair 1
  MESH_SIZE: NPAIRS * MESH_CAP;

type
  pair_t: 0..NPAIRS-1;
  id_t: 0..NIDS-1;
  copy_t: 0..1;
  round_t: 0..1;
  slot_count_t: 0..SLOTS;
  mesh_index_t: 0..MESH_SIZE-1;
  queue_index_t: 0..CREDITS-1;
  rsp_index_t: 0..RSP_CAP-1;
  mem_index_t: 0..MEM_CAP-1;

  request_t: record
    pair: pair_t;
    id: id_t;
    round: round_t;    -- ghost field, tells apart successive uses of an ID
    write: boolean;
    bad: boolean;      -- corrupted copy
  end;

  status_t: enum { OKAY, CHECK_ERROR };

  answer_t: record
    pair: pair_t;
    id: id_t;
    round: round_t;
    status: status_t;
  end;

  -- WAIT: first copy stored, owner not answered
  -- MARK: fenced, the owner has had one answer more than its twin
  -- DRAIN: fenced, twin answered and the owner's entry not yet drained
  key_state_t: enum { FREE, WAIT, MARK, DRAIN };

  key_t: record
    state: key_state_t;
    owner: copy_t;
    request: request_t;
    slots: 0..2;
  end;

var
  -- tiles
  step: array [pair_t] of array [copy_t] of 0..STEPS;
  outstanding: array [pair_t] of array [copy_t] of array [id_t] of 0..2;
  faults: 0..1;
  faulted: array [pair_t] of boolean;

  -- request mesh, any order within a copy
  mesh: array [copy_t] of array [mesh_index_t] of request_t;
  mesh_count: array [copy_t] of 0..MESH_SIZE;

  -- ingress queues
  queue: array [copy_t] of array [queue_index_t] of request_t;
  queue_count: array [copy_t] of 0..CREDITS;
  queue_flits: array [copy_t] of 0..CREDITS;

  -- match state and pacing
  keys: array [pair_t] of array [id_t] of key_t;
  free_slots: slot_count_t;
  pending: array [pair_t] of array [copy_t] of 0..NIDS;
  stall: array [pair_t] of array [copy_t] of boolean;
  since_stall: array [pair_t] of array [copy_t] of 0..K;
  lowest: array [pair_t] of array [copy_t] of 0..NIDS;

  -- turn below the threshold
  turn: array [pair_t] of boolean;
  turn_with_first_copies: array [pair_t] of boolean;
  turn_delivered: array [pair_t] of boolean;
  turn_passed: array [pair_t] of boolean;
  turn_total: array [pair_t] of 0..2 * NIDS;
  turn_past: array [pair_t] of boolean;
  turn_low: array [pair_t] of array [copy_t] of 0..NIDS;

  -- fences
  fence: array [pair_t] of boolean;
  unbalanced: array [pair_t] of boolean;

  -- memory and answers
  memory: array [mem_index_t] of request_t;
  memory_count: 0..MEM_CAP;
  answers: array [copy_t] of array [rsp_index_t] of answer_t;
  answer_count: array [copy_t] of 0..RSP_CAP;

function length(request: request_t): 1..2;
begin
  if request.write then return 2; else return 1; end;
end;

-- both copies run the same program in order. Pair 0 walks its IDs in turn, and
-- pair 1 is background traffic of reads on ID 0 whose rounds are not told apart
function program_length(pair: pair_t): 0..STEPS;
begin
  if pair = 0 then return STEPS; else return BACKGROUND_STEPS; end;
end;

function step_id(pair: pair_t; position: 0..STEPS): id_t;
begin
  if pair = 0 then return position % NIDS; else return 0; end;
end;

function step_round(pair: pair_t; position: 0..STEPS): round_t;
begin
  if pair = 0 then return (position / NIDS) % 2; else return 0; end;
end;

function program_write(pair: pair_t; id: id_t; round: round_t): boolean;
begin
  return pair = 0 & (id + round) % 2 = 1;
end;

-- round of the latest request issued on an ID that has one outstanding
function last_round(pair: pair_t; copy: copy_t; id: id_t): round_t;
begin
  if pair = 0 then
    return ((step[pair][copy] - 1 - id) / NIDS) % 2;
  end;
  return 0;
end;

function finished(): boolean;
begin
  return forall pair: pair_t do forall copy: copy_t do
           step[pair][copy] = program_length(pair)
           & forall id: id_t do outstanding[pair][copy][id] = 0 end
         end end;
end;

function other(copy: copy_t): copy_t;
begin
  return 1 - copy;
end;

function has_room(copy: copy_t): boolean;
begin
  return answer_count[copy] < RSP_CAP;
end;

function request_rank(request: request_t): 0..NPAIRS * NIDS * 8 - 1;
begin
  return ((request.pair * NIDS + request.id) * 2 + request.round) * 4
         + (request.write ? 2 : 0) + (request.bad ? 1 : 0);
end;

function answer_rank(answer: answer_t): 0..NPAIRS * NIDS * 4 - 1;
begin
  return ((answer.pair * NIDS + answer.id) * 2 + answer.round) * 2
         + (answer.status = OKAY ? 0 : 1);
end;

function in_mesh(pair: pair_t; copy: copy_t): 0..MESH_SIZE;
var total: 0..MESH_SIZE;
begin
  total := 0;
  for index: mesh_index_t do
    if index < mesh_count[copy] then
      if mesh[copy][index].pair = pair then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- the bags are kept sorted, so the order of arrival adds no states
procedure add_to_mesh(copy: copy_t; request: request_t);
var position: 0..MESH_SIZE;
begin
  assert mesh_count[copy] < MESH_SIZE "mesh overflow";
  position := mesh_count[copy];
  while position > 0 & request_rank(mesh[copy][position - 1]) > request_rank(request) do
    mesh[copy][position] := mesh[copy][position - 1];
    position := position - 1;
  end;
  mesh[copy][position] := request;
  mesh_count[copy] := mesh_count[copy] + 1;
end;

procedure add_to_memory(request: request_t);
var position: 0..MEM_CAP;
begin
  assert memory_count < MEM_CAP "memory queue overflow";
  position := memory_count;
  while position > 0 & request_rank(memory[position - 1]) > request_rank(request) do
    memory[position] := memory[position - 1];
    position := position - 1;
  end;
  memory[position] := request;
  memory_count := memory_count + 1;
end;

procedure send_answer(copy: copy_t; request: request_t; status: status_t);
var answer: answer_t;
var position: 0..RSP_CAP;
begin
  assert answer_count[copy] < RSP_CAP "answer link overflow";
  answer.pair := request.pair;
  answer.id := request.id;
  answer.round := request.round;
  answer.status := status;
  position := answer_count[copy];
  while position > 0 & answer_rank(answers[copy][position - 1]) > answer_rank(answer) do
    answers[copy][position] := answers[copy][position - 1];
    position := position - 1;
  end;
  answers[copy][position] := answer;
  answer_count[copy] := answer_count[copy] + 1;
end;

function low(): boolean;
begin
  return free_slots < THRESHOLD;
end;

function wants_stall(pair: pair_t; copy: copy_t): boolean;
begin
  return pending[pair][copy] >= PAIR_LIMIT
         | (LOW_RULE_RELEASE = 11 & pending[pair][copy] > 0 & low());
end;

-- the copy with fewer first copies goes on, copy 0 on a tie
function goes_on(pair: pair_t; copy: copy_t): boolean;
begin
  return pending[pair][copy] < pending[pair][other(copy)]
         | (pending[pair][copy] = pending[pair][other(copy)] & copy = 0);
end;

function goes_on_release_1_2(pair: pair_t; copy: copy_t): boolean;
var count: 0..NIDS;
begin
  count := pending[pair][copy];
  return (count < pending[pair][other(copy)]
          | (count = pending[pair][other(copy)] & count > 0 & copy = 0))
         & count <= lowest[pair][copy];
end;

-- The stall here follows the counts in the same step, so of the RTL's margin
-- only K and the headers that sit in the ingress queue are left. Headers of
-- every pair are counted, as the RTL counts the whole link.
function margin(copy: copy_t): 0..K + CREDITS;
begin
  return K + queue_count[copy];
end;

function goes_on_outside_turn(pair: pair_t; copy: copy_t): boolean;
begin
  return pending[pair][other(copy)] > pending[pair][copy] + margin(copy)
         & pending[pair][copy] <= lowest[pair][copy];
end;

-- a pair that was drained to 0 against 0 in its turn is stalled on both copies
function goes_on_in_turn(pair: pair_t; copy: copy_t): boolean;
begin
  if pending[pair][copy] = pending[pair][other(copy)] then
    return copy = 0 & (pending[pair][copy] > 0 | !turn_with_first_copies[pair]);
  end;
  return pending[pair][copy] < pending[pair][other(copy)];
end;

procedure end_turn(pair: pair_t);
begin
  turn[pair] := false;
  undefine turn_with_first_copies[pair];
  undefine turn_delivered[pair];
  undefine turn_total[pair];
  undefine turn_past[pair];
  undefine turn_low[pair];
end;

procedure update_stall();
var raised: boolean;
begin
  for pair: pair_t do
    if LOW_RULE_RELEASE != 11 then
      for copy: copy_t do
        if !low() | pending[pair][copy] < lowest[pair][copy] then
          lowest[pair][copy] := pending[pair][copy];
        end;
      end;
    end;

    if turn[pair] & (!low() | (fence[pair] & (LOW_RULE_RELEASE = 13
                                             | pending[pair][0] + pending[pair][1] <= turn_total[pair]))) then
      end_turn(pair);
    end;

    if turn[pair] & LOW_RULE_RELEASE = 14 & turn_past[pair] then
      for copy: copy_t do
        if pending[pair][copy] < turn_low[pair][copy] then
          turn_low[pair][copy] := pending[pair][copy];
        end;
      end;
    end;

    for copy: copy_t do
      if LOW_RULE_RELEASE != 11 & low() & !fence[pair] then
        if LOW_RULE_RELEASE = 12 then
          raised := !goes_on_release_1_2(pair, copy);
        elsif turn[pair] then
          raised := !goes_on_in_turn(pair, copy)
                    | (LOW_RULE_RELEASE = 14 & turn_past[pair] & pending[pair][copy] > turn_low[pair][copy]);
        else
          raised := !goes_on_outside_turn(pair, copy);
        end;
      else
        raised := wants_stall(pair, copy);
        if FEWER_GOES_ON_RULE & wants_stall(pair, other(copy)) & goes_on(pair, copy) then
          raised := false;
        end;
      end;
      if !raised then
        since_stall[pair][copy] := 0;
      end;
      stall[pair][copy] := raised;
    end;
  end;
end;

-- A turn that ended without a delivery is not granted again until some other
-- rule fires. Otherwise grants and ends could cycle forever and hide a deadlock
-- from the stuck check.
procedure note_progress();
begin
  for pair: pair_t do
    turn_passed[pair] := false;
  end;
end;

procedure issue_next(pair: pair_t; copy: copy_t; bad: boolean);
var request: request_t;
begin
  request.pair := pair;
  request.id := step_id(pair, step[pair][copy]);
  request.round := step_round(pair, step[pair][copy]);
  request.write := program_write(pair, request.id, request.round);
  request.bad := bad;
  add_to_mesh(copy, request);
  outstanding[pair][copy][request.id] := outstanding[pair][copy][request.id] + 1;
  step[pair][copy] := step[pair][copy] + 1;
  note_progress();
end;

procedure free_key(pair: pair_t; id: id_t);
begin
  free_slots := free_slots + keys[pair][id].slots;
  keys[pair][id].state := FREE;
  keys[pair][id].slots := 0;
  undefine keys[pair][id].owner;
  undefine keys[pair][id].request;
end;

procedure pop_queue(copy: copy_t);
begin
  queue_flits[copy] := queue_flits[copy] - length(queue[copy][0]);
  for index: queue_index_t do
    if index < queue_count[copy] - 1 then
      queue[copy][index] := queue[copy][index + 1];
    end;
  end;
  queue_count[copy] := queue_count[copy] - 1;
  undefine queue[copy][queue_count[copy]];
end;

-- resources that the head of a queue needs before it is classified
function can_classify(copy: copy_t): boolean;
var head: request_t;
var key: key_t;
begin
  head := queue[copy][0];
  key := keys[head.pair][head.id];
  if fence[head.pair] then
    return has_room(copy);
  end;
  switch key.state
    case FREE:
      return free_slots >= length(head) | has_room(copy);
    case WAIT:
      if key.owner = copy then
        return has_room(copy);
      end;
      return memory_count < MEM_CAP & has_room(0) & has_room(1);
  else
    return true;
  end;
end;

procedure classify(copy: copy_t);
var head: request_t;
var pair: pair_t;
var id: id_t;
var owner: copy_t;
begin
  head := queue[copy][0];
  pair := head.pair;
  id := head.id;

  if fence[pair] then
    -- fenced: answer at once and keep the balance of the ID. The hardware lets a
    -- copy run three answers ahead on an ID, and the model only one.
    send_answer(copy, head, CHECK_ERROR);
    switch keys[pair][id].state
      case FREE:
        keys[pair][id].state := MARK;
        keys[pair][id].owner := copy;
      case MARK:
        if keys[pair][id].owner = copy then
          unbalanced[pair] := true;
        else
          free_key(pair, id);
        end;
      case WAIT:
        if keys[pair][id].owner = copy then
          unbalanced[pair] := true;
        else
          keys[pair][id].state := DRAIN;
        end;
      case DRAIN:
        if keys[pair][id].owner = copy then
          keys[pair][id].state := WAIT;
        else
          unbalanced[pair] := true;
        end;
    end;

  else
    switch keys[pair][id].state
      case FREE:
        if free_slots >= length(head) then
          keys[pair][id].state := WAIT;
          keys[pair][id].owner := copy;
          keys[pair][id].request := head;
          keys[pair][id].slots := length(head);
          free_slots := free_slots - length(head);
          pending[pair][copy] := pending[pair][copy] + 1;
        else
          -- no slot: consume the packet and fence the pair
          send_answer(copy, head, CHECK_ERROR);
          keys[pair][id].state := MARK;
          keys[pair][id].owner := copy;
          fence[pair] := true;
        end;

      case WAIT:
        owner := keys[pair][id].owner;
        if owner = copy then
          -- ID reuse: the copy is now two requests ahead on this ID
          send_answer(copy, head, CHECK_ERROR);
          unbalanced[pair] := true;
          fence[pair] := true;
        elsif keys[pair][id].request = head & !head.bad then
          add_to_memory(head);
          pending[pair][owner] := pending[pair][owner] - 1;
          free_key(pair, id);
        else
          if !faulted[pair] then
            error "mismatch between healthy copies";
          end;
          send_answer(copy, head, CHECK_ERROR);
          send_answer(owner, keys[pair][id].request, CHECK_ERROR);
          pending[pair][owner] := pending[pair][owner] - 1;
          free_key(pair, id);
          fence[pair] := true;
        end;

      case MARK:
        error "balance mark in a pair without a fence";
      case DRAIN:
        error "drain state in a pair without a fence";
    end;
  end;

  pop_queue(copy);
  note_progress();
  update_stall();
end;

-- a run without faults has no twin timeout, so a stuck pair shows as a deadlock
-- there instead of ending in a fence
ruleset budget: 0..1 do
startstate
begin
  for pair: pair_t do
    faulted[pair] := false;
    fence[pair] := false;
    unbalanced[pair] := false;
    turn[pair] := false;
    turn_passed[pair] := false;
    undefine turn_with_first_copies[pair];
    undefine turn_delivered[pair];
    undefine turn_total[pair];
    undefine turn_past[pair];
    undefine turn_low[pair];
    for copy: copy_t do
      step[pair][copy] := 0;
      pending[pair][copy] := 0;
      stall[pair][copy] := false;
      since_stall[pair][copy] := 0;
      if LOW_RULE_RELEASE = 11 then
        undefine lowest[pair][copy];
      else
        lowest[pair][copy] := 0;
      end;
      for id: id_t do
        outstanding[pair][copy][id] := 0;
      end;
    end;
    for id: id_t do
      keys[pair][id].state := FREE;
      keys[pair][id].slots := 0;
      undefine keys[pair][id].owner;
      undefine keys[pair][id].request;
    end;
  end;
  faults := budget;
  free_slots := SLOTS;
  undefine mesh;
  undefine queue;
  undefine memory;
  undefine answers;
  memory_count := 0;
  for copy: copy_t do
    mesh_count[copy] := 0;
    queue_count[copy] := 0;
    queue_flits[copy] := 0;
    answer_count[copy] := 0;
  end;
end;
end;

-- tile issues the next request of its program
ruleset pair: pair_t; copy: copy_t do
  rule "issue"
    step[pair][copy] < program_length(pair)
    & outstanding[pair][copy][step_id(pair, step[pair][copy])] = 0
    & in_mesh(pair, copy) < MESH_CAP
  ==>
  begin
    issue_next(pair, copy, false);
  end;

  rule "issue corrupted"
    pair = 0 & faults > 0 & step[pair][copy] < program_length(pair)
    & outstanding[pair][copy][step_id(pair, step[pair][copy])] = 0
    & in_mesh(pair, copy) < MESH_CAP
  ==>
  begin
    issue_next(pair, copy, true);
    faults := 0;
    faulted[pair] := true;
  end;

  rule "issue on a waiting ID"
    pair = 0 & faults > 0 & step[pair][copy] < program_length(pair)
    & outstanding[pair][copy][step_id(pair, step[pair][copy])] = 1
    & in_mesh(pair, copy) < MESH_CAP
  ==>
  begin
    issue_next(pair, copy, false);
    faults := 0;
    faulted[pair] := true;
  end;
end;

-- mesh delivers any packet of a copy, within credits and the stall promise
ruleset copy: copy_t; index: mesh_index_t do
  rule "deliver"
    index < mesh_count[copy]
    & queue_flits[copy] + length(mesh[copy][index]) <= CREDITS
    & !(stall[mesh[copy][index].pair][copy]
        & since_stall[mesh[copy][index].pair][copy] >= K)
  ==>
  var packet: request_t;
  begin
    packet := mesh[copy][index];
    queue[copy][queue_count[copy]] := packet;
    queue_count[copy] := queue_count[copy] + 1;
    queue_flits[copy] := queue_flits[copy] + length(packet);
    if stall[packet.pair][copy] then
      since_stall[packet.pair][copy] := since_stall[packet.pair][copy] + 1;
    end;
    if turn[packet.pair] then
      turn_delivered[packet.pair] := true;
    end;
    for position: mesh_index_t do
      if position >= index & position < mesh_count[copy] - 1 then
        mesh[copy][position] := mesh[copy][position + 1];
      end;
    end;
    mesh_count[copy] := mesh_count[copy] - 1;
    undefine mesh[copy][mesh_count[copy]];
    note_progress();
    update_stall();
  end;
end;

ruleset copy: copy_t do
  rule "classify"
    queue_count[copy] > 0 & can_classify(copy)
  ==>
  begin
    classify(copy);
  end;
end;

-- twin timeout: a waiting entry may time out at any time, because a twin's delay
-- is unbounded; the fault budget keeps this to one event
ruleset pair: pair_t; id: id_t do
  rule "timeout"
    faults > 0 & !fence[pair] & keys[pair][id].state = WAIT
    & has_room(keys[pair][id].owner)
  ==>
  begin
    faults := 0;
    send_answer(keys[pair][id].owner, keys[pair][id].request, CHECK_ERROR);
    pending[pair][keys[pair][id].owner] := pending[pair][keys[pair][id].owner] - 1;
    free_slots := free_slots + keys[pair][id].slots;
    keys[pair][id].slots := 0;
    keys[pair][id].state := MARK;
    undefine keys[pair][id].request;
    fence[pair] := true;
    note_progress();
    update_stall();
  end;

  rule "drain under fence"
    fence[pair]
    & (keys[pair][id].state = WAIT | keys[pair][id].state = DRAIN)
    & has_room(keys[pair][id].owner)
  ==>
  begin
    send_answer(keys[pair][id].owner, keys[pair][id].request, CHECK_ERROR);
    pending[pair][keys[pair][id].owner] := pending[pair][keys[pair][id].owner] - 1;
    if keys[pair][id].state = DRAIN then
      free_key(pair, id);
    else
      free_slots := free_slots + keys[pair][id].slots;
      keys[pair][id].slots := 0;
      keys[pair][id].state := MARK;
      undefine keys[pair][id].request;
    end;
    note_progress();
    update_stall();
  end;
end;

ruleset pair: pair_t do
  rule "fence clear takes effect"
    fence[pair] & !unbalanced[pair]
    & pending[pair][0] = 0 & pending[pair][1] = 0
    & forall id: id_t do keys[pair][id].state = FREE end
  ==>
  begin
    fence[pair] := false;
    note_progress();
    update_stall();
  end;

  -- software resets both tiles of the pair once nothing of it is in flight, and
  -- they resume together at the later copy's place in the program. The forced
  -- clear leaves the pending counts alone, because the drain has emptied them.
  rule "forced clear"
    fence[pair]
    & forall copy: copy_t do forall id: id_t do outstanding[pair][copy][id] = 0 end end
  ==>
  begin
    for id: id_t do
      if keys[pair][id].state = WAIT | keys[pair][id].state = DRAIN then
        error "forced clear with an entry that has not drained";
      end;
      free_key(pair, id);
    end;
    if step[pair][0] > step[pair][1] then
      step[pair][1] := step[pair][0];
    else
      step[pair][0] := step[pair][1];
    end;
    fence[pair] := false;
    unbalanced[pair] := false;
    faulted[pair] := false;
    note_progress();
    update_stall();
  end;
end;

-- The scan is left out, so any waiting pair may get a free turn. A pair that
-- owns nothing is never granted, because the threshold stays at its reset value.
ruleset pair: pair_t do
  rule "turn granted"
    LOW_RULE_RELEASE >= 13
    & low() & !fence[pair] & stall[pair][0] & stall[pair][1]
    & pending[pair][0] + pending[pair][1] > 0
    & !turn_passed[pair]
    & forall holder: pair_t do !turn[holder] end
  ==>
  begin
    turn[pair] := true;
    turn_with_first_copies[pair] := pending[pair][0] + pending[pair][1] > 0;
    turn_delivered[pair] := false;
    turn_total[pair] := pending[pair][0] + pending[pair][1];
    if LOW_RULE_RELEASE = 14 then
      turn_past[pair] := false;
    end;
    update_stall();
  end;

  -- The time limits of a turn become one rule: it may end at any time once a
  -- packet of the pair was delivered in it, which takes 256 cycles as enough
  -- for the mesh to bring one. Without that delivery it ends only when no copy
  -- of the pair goes on with a packet left in the mesh. From release 1.4 both
  -- limits end a turn only while its pair owns no more first copies than at
  -- the grant, and a turn also ends when both copies of its pair are stalled.
  rule "turn ends"
    turn[pair]
    & (LOW_RULE_RELEASE = 13
       & (turn_delivered[pair]
          | forall copy: copy_t do stall[pair][copy] | in_mesh(pair, copy) = 0 end)
       | LOW_RULE_RELEASE = 14
         & (stall[pair][0] & stall[pair][1]
            | pending[pair][0] + pending[pair][1] <= turn_total[pair]
              & (turn_delivered[pair]
                 | forall copy: copy_t do stall[pair][copy] | in_mesh(pair, copy) = 0 end)))
  ==>
  begin
    if !turn_delivered[pair] then
      turn_passed[pair] := true;
    end;
    end_turn(pair);
    update_stall();
  end;

  -- From release 1.4 a turn whose pair owes first copies at its time limit is
  -- held, and from then on a copy of the pair goes on only at its lowest count
  -- since the limit.
  rule "turn reaches its time limit"
    LOW_RULE_RELEASE = 14 & turn[pair] & turn_delivered[pair] & !turn_past[pair]
    & pending[pair][0] + pending[pair][1] > turn_total[pair]
  ==>
  begin
    turn_past[pair] := true;
    for copy: copy_t do
      turn_low[pair][copy] := pending[pair][copy];
    end;
    update_stall();
  end;
end;

-- memory completes merged requests in any order and both copies get the answer
ruleset index: mem_index_t do
  rule "memory answers"
    index < memory_count & has_room(0) & has_room(1)
  ==>
  begin
    send_answer(0, memory[index], OKAY);
    send_answer(1, memory[index], OKAY);
    for position: mem_index_t do
      if position >= index & position < memory_count - 1 then
        memory[position] := memory[position + 1];
      end;
    end;
    memory_count := memory_count - 1;
    undefine memory[memory_count];
    note_progress();
  end;
end;

-- every program has run out and every answer is taken
rule "idle"
  finished()
==>
begin
end;

-- tile takes an answer; an answer that no request waits for is an error
ruleset copy: copy_t; index: rsp_index_t do
  rule "tile receives"
    index < answer_count[copy]
  ==>
  var answer: answer_t;
  begin
    answer := answers[copy][index];
    if outstanding[answer.pair][copy][answer.id] = 0 then
      error "answer without an outstanding request";
    end;
    if outstanding[answer.pair][copy][answer.id] = 1 & !faulted[answer.pair]
       & answer.round != last_round(answer.pair, copy, answer.id) then
      error "answer belongs to another use of the ID";
    end;
    outstanding[answer.pair][copy][answer.id] := outstanding[answer.pair][copy][answer.id] - 1;
    for position: rsp_index_t do
      if position >= index & position < answer_count[copy] - 1 then
        answers[copy][position] := answers[copy][position + 1];
      end;
    end;
    answer_count[copy] := answer_count[copy] - 1;
    undefine answers[copy][answer_count[copy]];
    note_progress();
  end;
end;

function used_slots(): 0..NPAIRS * NIDS * 2;
var total: 0..NPAIRS * NIDS * 2;
begin
  total := 0;
  for pair: pair_t do
    for id: id_t do
      total := total + keys[pair][id].slots;
    end;
  end;
  return total;
end;

function owned_keys(pair: pair_t; copy: copy_t): 0..NIDS;
var total: 0..NIDS;
begin
  total := 0;
  for id: id_t do
    if (keys[pair][id].state = WAIT | keys[pair][id].state = DRAIN)
       & keys[pair][id].owner = copy then
      total := total + 1;
    end;
  end;
  return total;
end;

invariant "slots are conserved"
  free_slots + used_slots() = SLOTS;

invariant "pending counts match the keys"
  forall pair: pair_t do forall copy: copy_t do
    pending[pair][copy] = owned_keys(pair, copy)
  end end;

invariant "a pair owns at most one first copy per ID"
  forall pair: pair_t do pending[pair][0] + pending[pair][1] <= NIDS end;

invariant "above the threshold the two copies of a pair are never stalled together"
  FEWER_GOES_ON_RULE
  -> forall pair: pair_t do
       (LOW_RULE_RELEASE = 11 | !low() | fence[pair])
       -> !(stall[pair][0] & stall[pair][1])
     end;

invariant "at most one pair holds the turn"
  forall pair: pair_t do forall holder: pair_t do
    (turn[pair] & turn[holder]) -> pair = holder
  end end;

invariant "a turn is held only below the threshold, and with a fence only while its pair owes"
  forall pair: pair_t do
    turn[pair]
    -> (low() & (!fence[pair]
                 | LOW_RULE_RELEASE = 14 & pending[pair][0] + pending[pair][1] > turn_total[pair]))
  end;

invariant "in its turn one copy of a pair that owns a first copy goes on, until the turn is held"
  forall pair: pair_t do
    (turn[pair] & pending[pair][0] + pending[pair][1] > 0 & !(LOW_RULE_RELEASE = 14 & turn_past[pair]))
    -> !(stall[pair][0] & stall[pair][1])
  end;

invariant "balance marks only under a fence"
  forall pair: pair_t do forall id: id_t do
    (keys[pair][id].state = MARK | keys[pair][id].state = DRAIN) -> fence[pair]
  end end;

invariant "a merged request carries no corrupted copy"
  forall index: mem_index_t do index < memory_count -> !memory[index].bad end;

-- runs are finite, so the deadlock check also shows that every request is answered
invariant "a requested clear can take effect at the end unless the pair is unbalanced"
  finished()
  -> forall pair: pair_t do
       unbalanced[pair]
       | (pending[pair][0] = 0 & pending[pair][1] = 0
          & forall id: id_t do keys[pair][id].state = FREE end)
     end;

-- the runs reach every branch of the stall rule below the threshold
cover "the free count falls below the threshold"
  low();

cover "both copies of a pair own first copies below the threshold"
  exists pair: pair_t do
    low() & !fence[pair] & pending[pair][0] > 0 & pending[pair][1] > 0
  end;

cover "a copy goes on below the threshold outside a turn"
  exists pair: pair_t do exists copy: copy_t do
    LOW_RULE_RELEASE != 11 & low() & !fence[pair] & !turn[pair] & !stall[pair][copy]
  end end;

cover "pair 0 holds the turn"
  LOW_RULE_RELEASE < 13 | turn[0];

cover "pair 1 holds the turn"
  LOW_RULE_RELEASE < 13 | turn[1];

cover "a turn is held past its time limit while its pair owes first copies"
  LOW_RULE_RELEASE < 14
  | exists pair: pair_t do turn[pair] & turn_past[pair] end;

cover "a pair drained in its turn"
  LOW_RULE_RELEASE < 13
  | exists pair: pair_t do turn[pair] & stall[pair][0] & stall[pair][1] end;
