-- ADRIFT-REC match pipeline, one rule firing per root cycle

const
  KEYS: 2;             -- one ID of each of two pairs, both in way 0
  QUEUE_DEPTH: 2;      -- ingress queue, also the link credits
  BANK_SLOTS: 2;       -- slots per payload bank
  ROUNDS: 2;           -- requests per key and copy on key 0; key 1 carries one
  DRAIN_LIMIT: 12;     -- cycles the block may take to answer once the links can send nothing

type
  link_t: 0..1;
  key_t: 0..KEYS-1;
  bank_t: 0..1;
  slot_t: 0..BANK_SLOTS-1;
  flit_index_t: 0..1;  -- 0 is the header, 1 the data flit
  round_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;

  flit_t: record
    key: key_t;
    index: flit_index_t;
    len: 0..1;         -- data flits in the packet, from its header
    round: round_t;    -- ghost field, tells apart successive uses of a key
    bad: boolean;      -- ghost field, corrupted content
  end;

  slot_ref_t: record
    bank: bank_t;
    slot: slot_t;
  end;

  flags_t: record
    valid: boolean;
    owner: link_t;
    open: boolean;
    stored: boolean;
    matched: boolean;
    round: round_t;
  end;

  entry_t: record
    owner: link_t;
    len: 0..1;
    slots: array [flit_index_t] of slot_ref_t;
    round: round_t;
  end;

  open_entry_t: record
    active: boolean;
    key: key_t;
    len: 0..1;
    slots: array [flit_index_t] of slot_ref_t;
    have: array [flit_index_t] of boolean;
    complete: boolean;
    dead: boolean;     -- closed early, later flits of the packet are dropped
    tail_seen: boolean;
  end;

  trail_t: record
    active: boolean;
    key: key_t;
    slots: array [flit_index_t] of slot_ref_t;
    have: array [flit_index_t] of boolean;
    dead: boolean;
  end;

  stage_t: record
    valid: boolean;
    flit: flit_t;
    first: boolean;
    drop: boolean;
  end;

  result_t: record
    valid: boolean;
    flit: flit_t;
    equal: boolean;
  end;

  sender_t: record
    busy: boolean;
    key: key_t;
    len: 0..1;
    round: round_t;
    bad_data: boolean;
    next: flit_index_t;
  end;

  sweep_t: record
    valid: boolean;
    key: key_t;
    entry: entry_t;
  end;

  -- link input: 0 bubble, 1 next flit of the packet, 2 and 3 a new header for key 0 or 1
  input_t: 0..3;
  -- fault on a new header: 0 none, 1 length differs, 2 corrupted data
  fault_t: 0..2;
  -- timeout choice: 0 none, 1 on the swept entry, 2 and 3 on the open entry of link 0 or 1
  expiry_t: 0..3;

var
  -- tiles and links
  sender: array [link_t] of sender_t;
  issued: array [link_t] of array [key_t] of 0..ROUNDS;
  outstanding: array [link_t] of array [key_t] of boolean;
  faults: 0..1;
  faulted: array [key_t] of boolean;

  -- ingress
  port: array [link_t] of stage_t;
  queue: array [link_t] of array [queue_index_t] of flit_t;
  queue_count: array [link_t] of 0..QUEUE_DEPTH;
  head_classified: array [link_t] of boolean;
  head_first: array [link_t] of boolean;
  dropping: array [link_t] of boolean;
  packet_first: array [link_t] of boolean;

  -- pipeline registers
  match_stage: array [link_t] of stage_t;
  payload_stage: array [link_t] of stage_t;
  payload_waited: array [link_t] of boolean;
  compare_stage: array [link_t] of result_t;

  -- tables
  flags: array [key_t] of flags_t;
  match_sram: array [key_t] of entry_t;
  open_entry: array [link_t] of open_entry_t;
  trail: array [link_t] of trail_t;
  payload_used: array [bank_t] of array [slot_t] of boolean;
  payload_data: array [bank_t] of array [slot_t] of flit_t;
  sweep: sweep_t;
  sweep_pointer: key_t;
  blocked_cycles: 0..DRAIN_LIMIT;
  fence: array [key_t] of boolean;

function free_in(bank: bank_t): 0..BANK_SLOTS;
var count: 0..BANK_SLOTS;
begin
  count := 0;
  for slot: slot_t do
    if !payload_used[bank][slot] then
      count := count + 1;
    end;
  end;
  return count;
end;

function same_content(a: flit_t; b: flit_t): boolean;
begin
  return a.key = b.key & a.index = b.index & a.len = b.len & a.round = b.round
         & !a.bad & !b.bad;
end;

procedure answer(link: link_t; key: key_t);
begin
  if !outstanding[link][key] then
    error "answer without an outstanding request";
  end;
  outstanding[link][key] := false;
end;

procedure free_slot(reference: slot_ref_t);
begin
  if !payload_used[reference.bank][reference.slot] then
    error "slot freed twice";
  end;
  payload_used[reference.bank][reference.slot] := false;
  undefine payload_data[reference.bank][reference.slot];
end;

procedure allocate(link: link_t; bank: bank_t; flit: flit_t);
var chosen: slot_ref_t;
var found: boolean;
begin
  found := false;
  for slot: slot_t do
    if !found & !payload_used[bank][slot] then
      chosen.bank := bank;
      chosen.slot := slot;
      found := true;
    end;
  end;
  assert found "allocation in a full bank";
  payload_used[bank][chosen.slot] := true;
  payload_data[bank][chosen.slot] := flit;
  open_entry[link].slots[flit.index] := chosen;
  open_entry[link].have[flit.index] := true;
  if flit.index = open_entry[link].len then
    open_entry[link].complete := true;
  end;

  -- a twin header already matched follows the open entry
  for other: link_t do
    if trail[other].active & trail[other].key = flit.key & !trail[other].dead
       & other != link then
      trail[other].slots[flit.index] := chosen;
      trail[other].have[flit.index] := true;
    end;
  end;
end;

procedure clear_open(link: link_t);
begin
  open_entry[link].active := false;
  open_entry[link].complete := false;
  open_entry[link].dead := false;
  open_entry[link].tail_seen := false;
  undefine open_entry[link].key;
  undefine open_entry[link].len;
  undefine open_entry[link].slots;
  for index: flit_index_t do
    open_entry[link].have[index] := false;
  end;
end;

procedure clear_trail(link: link_t);
begin
  trail[link].active := false;
  trail[link].dead := false;
  undefine trail[link].key;
  undefine trail[link].slots;
  for index: flit_index_t do
    trail[link].have[index] := false;
  end;
end;

-- close an entry: free its slots by the stored length and clear its flags
procedure close_entry(key: key_t);
var owner: link_t;
begin
  owner := flags[key].owner;
  if flags[key].open then
    for index: flit_index_t do
      if open_entry[owner].have[index] then
        free_slot(open_entry[owner].slots[index]);
      end;
    end;
    if open_entry[owner].complete | open_entry[owner].tail_seen then
      clear_open(owner);
    else
      open_entry[owner].dead := true;
      for index: flit_index_t do
        open_entry[owner].have[index] := false;
      end;
      undefine open_entry[owner].slots;
    end;
  else
    for index: flit_index_t do
      if index <= match_sram[key].len then
        free_slot(match_sram[key].slots[index]);
      end;
    end;
  end;
  flags[key].valid := false;
  flags[key].open := false;
  flags[key].stored := false;
  flags[key].matched := false;
  undefine flags[key].owner;
  undefine flags[key].round;
end;

-- divergence: answer every arrived request of the key, close it and fence the pair
procedure diverge(key: key_t; trailing_link_arrived: boolean);
var owner: link_t;
begin
  if !faulted[key] then
    error "divergence between healthy copies";
  end;
  owner := flags[key].owner;
  answer(owner, key);
  if trailing_link_arrived then
    answer(1 - owner, key);
  end;
  for link: link_t do
    if trail[link].active & trail[link].key = key then
      trail[link].dead := true;
    end;
  end;
  close_entry(key);
  fence[key] := true;
end;

function slot_known(link: link_t; index: flit_index_t): boolean;
begin
  return trail[link].have[index];
end;

procedure pop_queue(link: link_t);
begin
  for index: queue_index_t do
    if index < queue_count[link] - 1 then
      queue[link][index] := queue[link][index + 1];
    end;
  end;
  queue_count[link] := queue_count[link] - 1;
  undefine queue[link][queue_count[link]];
  head_classified[link] := false;
  head_first[link] := false;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  stage.first := false;
  stage.drop := false;
  undefine stage.flit;
end;

function rounds_of(key: key_t): 0..ROUNDS;
begin
  if key = 0 then return ROUNDS; else return 1; end;
end;

function sender_can(link: link_t; choice: input_t; fault: fault_t): boolean;
var key: key_t;
begin
  if choice = 0 then
    return fault = 0;
  end;
  if (port[link].valid ? 1 : 0) + queue_count[link] >= QUEUE_DEPTH then
    return false;
  end;
  if choice = 1 then
    return sender[link].busy & fault = 0;
  end;
  key := choice - 2;
  return !sender[link].busy & !outstanding[link][key] & issued[link][key] < rounds_of(key)
         & (fault = 0 | faults > 0);
end;

procedure send(link: link_t; choice: input_t; fault: fault_t);
var key: key_t;
var flit: flit_t;
begin
  if choice = 0 then
    port[link].valid := false;
    undefine port[link].flit;
    return;
  end;
  if choice = 1 then
    flit.key := sender[link].key;
    flit.index := sender[link].next;
    flit.len := sender[link].len;
    flit.round := sender[link].round;
    flit.bad := sender[link].bad_data;
  else
    key := choice - 2;
    flit.key := key;
    flit.index := 0;
    flit.round := issued[link][key] % 2;
    flit.len := (key + flit.round) % 2;
    flit.bad := false;
    if fault = 1 then
      flit.len := 1 - flit.len;
    end;
    if fault != 0 then
      faults := 0;
      faulted[key] := true;
    end;
    issued[link][key] := issued[link][key] + 1;
    outstanding[link][key] := true;
    sender[link].busy := true;
    sender[link].key := key;
    sender[link].len := flit.len;
    sender[link].round := flit.round;
    sender[link].bad_data := fault = 2;
  end;
  if flit.index = flit.len then
    sender[link].busy := false;
    undefine sender[link].key;
    undefine sender[link].len;
    undefine sender[link].round;
    undefine sender[link].bad_data;
    undefine sender[link].next;
  else
    sender[link].next := flit.index + 1;
  end;
  port[link].valid := true;
  port[link].flit := flit;
end;

procedure cycle(choice0: input_t; fault0: fault_t; choice1: input_t; fault1: fault_t;
                expiry: expiry_t);
var way_used: boolean;
var bank_uses: array [bank_t] of 0..2;
var reads: array [link_t] of boolean;
var writes: array [link_t] of boolean;
var read_bank: array [link_t] of bank_t;
var proceed: array [link_t] of boolean;
var write_bank: array [link_t] of bank_t;
var no_slot: array [link_t] of boolean;
var match_was_empty: array [link_t] of boolean;
var flit: flit_t;
var key: key_t;
var other: link_t;
var reference: slot_ref_t;
var winner: link_t;
var bank: bank_t;
var content: flit_t;
var moved: boolean;
begin
  -- compare stage: release or divergence
  for link: link_t do
    if compare_stage[link].valid then
      flit := compare_stage[link].flit;
      if trail[link].active & !trail[link].dead & trail[link].key = flit.key then
        if !compare_stage[link].equal then
          diverge(flit.key, true);
        elsif flit.index = flit.len then
          answer(0, flit.key);
          answer(1, flit.key);
          close_entry(flit.key);
          clear_trail(link);
        end;
      end;
      if flit.index = flit.len & trail[link].active & trail[link].key = flit.key then
        clear_trail(link);
      end;
      compare_stage[link].valid := false;
      undefine compare_stage[link].flit;
      undefine compare_stage[link].equal;
    end;
  end;

  -- sweep result: act only on an entry that is still stored and waiting
  if sweep.valid then
    key := sweep.key;
    if expiry = 1 & faults > 0 & flags[key].valid & flags[key].stored
       & !flags[key].matched & !fence[key] then
      if sweep.entry.round != flags[key].round then
        error "sweep acted on a stale entry";
      end;
      faults := 0;
      faulted[key] := true;
      diverge(key, false);
    end;
    sweep.valid := false;
    undefine sweep.key;
    undefine sweep.entry;
  end;

  -- open entries are timed from their own register
  if expiry >= 2 then
    other := expiry - 2;
    if faults > 0 & open_entry[other].active & !open_entry[other].dead then
      key := open_entry[other].key;
      if flags[key].valid & flags[key].open & !flags[key].matched & !fence[key] then
        faults := 0;
        faulted[key] := true;
        diverge(key, false);
      end;
    end;
  end;

  -- way 0: match read, else entry write, else sweep read
  way_used := false;
  for link: link_t do
    if match_stage[link].valid & !match_stage[link].first & !match_stage[link].drop
       & match_stage[link].flit.index = 0 & trail[link].active & !trail[link].dead
       & !trail[link].have[0] then
      assert !way_used "two accesses to one way in a cycle";
      way_used := true;
      key := match_stage[link].flit.key;
      for index: flit_index_t do
        if index <= match_sram[key].len then
          trail[link].slots[index] := match_sram[key].slots[index];
          trail[link].have[index] := true;
        end;
      end;
    end;
  end;
  for link: link_t do
    if !way_used & open_entry[link].active & open_entry[link].complete
       & !open_entry[link].dead then
      key := open_entry[link].key;
      way_used := true;
      match_sram[key].owner := link;
      match_sram[key].len := open_entry[link].len;
      match_sram[key].slots := open_entry[link].slots;
      match_sram[key].round := flags[key].round;
      flags[key].open := false;
      flags[key].stored := true;
      clear_open(link);
    end;
  end;
  if !way_used then
    if flags[sweep_pointer].valid & flags[sweep_pointer].stored then
      sweep.valid := true;
      sweep.key := sweep_pointer;
      sweep.entry := match_sram[sweep_pointer];
    end;
    sweep_pointer := (sweep_pointer + 1) % KEYS;
  end;

  -- payload stage: one access per bank
  for link: link_t do
    reads[link] := false;
    writes[link] := false;
    proceed[link] := false;
    no_slot[link] := false;
    undefine read_bank[link];
    undefine write_bank[link];
    if payload_stage[link].valid then
      flit := payload_stage[link].flit;
      if payload_stage[link].drop then
        proceed[link] := true;
      elsif payload_stage[link].first then
        if open_entry[link].active & !open_entry[link].dead
           & open_entry[link].key = flit.key then
          writes[link] := true;
        else
          proceed[link] := true;
        end;
      else
        if trail[link].active & !trail[link].dead & trail[link].key = flit.key then
          assert trail[link].have[flit.index] "compare read before its twin has a slot";
          reads[link] := true;
          read_bank[link] := trail[link].slots[flit.index].bank;
        else
          proceed[link] := true;
        end;
      end;
    end;
  end;

  -- two compare reads in one bank: the older goes first
  if reads[0] & reads[1] & read_bank[0] = read_bank[1] then
    winner := (payload_waited[1] & !payload_waited[0]) ? 1 : 0;
    reads[1 - winner] := false;
    payload_waited[1 - winner] := true;
  end;

  -- a write takes the bank a read leaves, or keeps the banks level
  for link: link_t do
    if writes[link] then
      other := 1 - link;
      if reads[other] then
        bank := 1 - read_bank[other];
        if free_in(bank) > 0 then
          write_bank[link] := bank;
        elsif free_in(read_bank[other]) > 0 then
          reads[other] := false;
          payload_waited[other] := true;
          write_bank[link] := read_bank[other];
        else
          no_slot[link] := true;
        end;
      elsif writes[other] & !isundefined(write_bank[other]) then
        bank := 1 - write_bank[other];
        if free_in(bank) > 0 then
          write_bank[link] := bank;
        elsif free_in(write_bank[other]) > 1 then
          writes[link] := false;
          payload_waited[link] := true;
        else
          no_slot[link] := true;
        end;
      else
        if free_in(0) = 0 & free_in(1) = 0 then
          no_slot[link] := true;
        elsif free_in(1) > free_in(0) then
          write_bank[link] := 1;
        else
          write_bank[link] := 0;
        end;
      end;
    end;
  end;

  for bank_index: bank_t do
    bank_uses[bank_index] := 0;
  end;
  for link: link_t do
    if reads[link] then
      bank_uses[read_bank[link]] := bank_uses[read_bank[link]] + 1;
    end;
    if writes[link] & !no_slot[link] then
      bank_uses[write_bank[link]] := bank_uses[write_bank[link]] + 1;
    end;
  end;
  for bank_index: bank_t do
    assert bank_uses[bank_index] <= 1 "two accesses to one payload bank in a cycle";
  end;

  for link: link_t do
    flit := payload_stage[link].flit;
    if writes[link] & no_slot[link] then
      -- no slot: consume the packet, fence the pair
      key := flit.key;
      if !faulted[key] then
        error "no slot for a healthy first copy";
      end;
      diverge(key, flags[key].matched);
      proceed[link] := true;
    elsif writes[link] then
      allocate(link, write_bank[link], flit);
      proceed[link] := true;
    elsif reads[link] then
      reference := trail[link].slots[flit.index];
      content := payload_data[reference.bank][reference.slot];
      other := 1 - link;
      if payload_stage[other].valid & payload_stage[other].first
         & payload_stage[other].flit.key = flit.key
         & payload_stage[other].flit.index = flit.index then
        error "twin still in the payload write register";
      end;
      compare_stage[link].valid := true;
      compare_stage[link].flit := flit;
      compare_stage[link].equal := same_content(content, flit);
      proceed[link] := true;
    end;
    if proceed[link] then
      if !payload_stage[link].first & trail[link].active & trail[link].key = flit.key
         & trail[link].dead & flit.index = flit.len then
        clear_trail(link);
      end;
      if payload_stage[link].first & open_entry[link].active
         & open_entry[link].key = flit.key & flit.index = flit.len then
        open_entry[link].tail_seen := true;
        if open_entry[link].dead then
          clear_open(link);
        end;
      end;
      clear_stage(payload_stage[link]);
      payload_waited[link] := false;
    end;
  end;

  -- match stage to payload stage
  for link: link_t do
    match_was_empty[link] := !match_stage[link].valid;
    if match_stage[link].valid & !payload_stage[link].valid then
      payload_stage[link] := match_stage[link];
      clear_stage(match_stage[link]);
    end;
  end;

  -- queue head: classification and twin order, link 0 first
  for link: link_t do
    if queue_count[link] > 0 then
      flit := queue[link][0];
      key := flit.key;
      other := 1 - link;
      moved := false;

      if flit.index = 0 & !head_classified[link] then
        if fence[key] then
          answer(link, key);
          dropping[link] := flit.len > 0;
          pop_queue(link);
          moved := true;
        elsif !flags[key].valid then
          if !open_entry[link].active then
            flags[key].valid := true;
            flags[key].owner := link;
            flags[key].open := true;
            flags[key].stored := false;
            flags[key].matched := false;
            flags[key].round := flit.round;
            open_entry[link].active := true;
            open_entry[link].key := key;
            open_entry[link].len := flit.len;
            head_classified[link] := true;
            head_first[link] := true;
          end;
        elsif flags[key].owner != link & !flags[key].matched & !trail[link].active then
          flags[key].matched := true;
          trail[link].active := true;
          trail[link].key := key;
          if flags[key].open then
            for index: flit_index_t do
              if open_entry[other].have[index] then
                trail[link].slots[index] := open_entry[other].slots[index];
                trail[link].have[index] := true;
              end;
            end;
          end;
          head_classified[link] := true;
          head_first[link] := false;
        elsif flags[key].owner = link | flags[key].matched then
          error "header that no state expects";
        end;
      end;

      if !moved & queue_count[link] > 0 then
        if dropping[link] & flit.index > 0 then
          dropping[link] := false;
          pop_queue(link);
        elsif flit.index = 0 & head_classified[link] & !match_stage[link].valid then
          packet_first[link] := head_first[link];
          if head_first[link] then
            match_stage[link].valid := true;
            match_stage[link].flit := flit;
            match_stage[link].first := true;
            match_stage[link].drop := false;
            pop_queue(link);
          elsif trail[link].dead then
            match_stage[link].valid := true;
            match_stage[link].flit := flit;
            match_stage[link].first := false;
            match_stage[link].drop := true;
            pop_queue(link);
          elsif flags[key].stored & !trail[link].have[0] then
            -- match read of the stored entry; the other link may not read the way too
            if !(match_stage[other].valid & match_stage[other].flit.index = 0
                 & !match_stage[other].first & !match_stage[other].drop
                 & trail[other].active & !trail[other].have[0]) then
              match_stage[link].valid := true;
              match_stage[link].flit := flit;
              match_stage[link].first := false;
              match_stage[link].drop := false;
              pop_queue(link);
            end;
          elsif slot_known(link, 0) then
            match_stage[link].valid := true;
            match_stage[link].flit := flit;
            match_stage[link].first := false;
            match_stage[link].drop := false;
            pop_queue(link);
          end;
        elsif flit.index > 0 then
          -- data flit: skips the match stage when it and the payload stage are free
          if packet_first[link] then
            assert open_entry[link].active & open_entry[link].key = flit.key
              "first-copy data flit without its open entry";
            if open_entry[link].dead then
              if flit.index = flit.len then
                clear_open(link);
              end;
              pop_queue(link);
            elsif match_was_empty[link] & !payload_stage[link].valid
                  & !match_stage[link].valid then
              payload_stage[link].valid := true;
              payload_stage[link].flit := flit;
              payload_stage[link].first := true;
              payload_stage[link].drop := false;
              pop_queue(link);
            elsif !match_stage[link].valid then
              match_stage[link].valid := true;
              match_stage[link].flit := flit;
              match_stage[link].first := true;
              match_stage[link].drop := false;
              pop_queue(link);
            end;
          else
            assert trail[link].active & trail[link].key = flit.key
              "trailing data flit without its header";
            if trail[link].dead then
              if flit.index = flit.len then
                clear_trail(link);
              end;
              pop_queue(link);
            elsif slot_known(link, flit.index) then
              if match_was_empty[link] & !payload_stage[link].valid
                 & !match_stage[link].valid then
                payload_stage[link].valid := true;
                payload_stage[link].flit := flit;
                payload_stage[link].first := false;
                payload_stage[link].drop := false;
                pop_queue(link);
              elsif !match_stage[link].valid then
                match_stage[link].valid := true;
                match_stage[link].flit := flit;
                match_stage[link].first := false;
                match_stage[link].drop := false;
                pop_queue(link);
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- port register into the queue, then the new flit into the port register
  for link: link_t do
    if port[link].valid then
      assert queue_count[link] < QUEUE_DEPTH "ingress queue overflow";
      queue[link][queue_count[link]] := port[link].flit;
      queue_count[link] := queue_count[link] + 1;
    end;
  end;
  send(0, choice0, fault0);
  send(1, choice1, fault1);
end;

startstate
begin
  faults := 1;
  sweep_pointer := 0;
  blocked_cycles := 0;
  sweep.valid := false;
  undefine sweep.key;
  undefine sweep.entry;
  undefine match_sram;
  undefine payload_data;
  undefine queue;
  for key: key_t do
    faulted[key] := false;
    fence[key] := false;
    flags[key].valid := false;
    flags[key].open := false;
    flags[key].stored := false;
    flags[key].matched := false;
    undefine flags[key].owner;
    undefine flags[key].round;
  end;
  for bank: bank_t do
    for slot: slot_t do
      payload_used[bank][slot] := false;
    end;
  end;
  for link: link_t do
    sender[link].busy := false;
    undefine sender[link].key;
    undefine sender[link].len;
    undefine sender[link].round;
    undefine sender[link].bad_data;
    undefine sender[link].next;
    for key: key_t do
      issued[link][key] := 0;
      outstanding[link][key] := false;
    end;
    port[link].valid := false;
    port[link].first := false;
    port[link].drop := false;
    undefine port[link].flit;
    queue_count[link] := 0;
    head_classified[link] := false;
    head_first[link] := false;
    dropping[link] := false;
    packet_first[link] := false;
    match_stage[link].valid := false;
    match_stage[link].first := false;
    match_stage[link].drop := false;
    undefine match_stage[link].flit;
    payload_stage[link].valid := false;
    payload_stage[link].first := false;
    payload_stage[link].drop := false;
    undefine payload_stage[link].flit;
    payload_waited[link] := false;
    compare_stage[link].valid := false;
    undefine compare_stage[link].flit;
    undefine compare_stage[link].equal;
    open_entry[link].active := false;
    open_entry[link].complete := false;
    open_entry[link].dead := false;
    open_entry[link].tail_seen := false;
    undefine open_entry[link].key;
    undefine open_entry[link].len;
    undefine open_entry[link].slots;
    trail[link].active := false;
    trail[link].dead := false;
    undefine trail[link].key;
    undefine trail[link].slots;
    for index: flit_index_t do
      open_entry[link].have[index] := false;
      trail[link].have[index] := false;
    end;
  end;
end;

function links_can_send(): boolean;
begin
  return exists link: link_t do
           exists choice: input_t do choice > 0 & sender_can(link, choice, 0) end
         end;
end;

function any_outstanding(): boolean;
begin
  return exists link: link_t do exists key: key_t do outstanding[link][key] end end;
end;

ruleset choice0: input_t; fault0: fault_t; choice1: input_t; fault1: fault_t;
        expiry: expiry_t do
  rule "root cycle"
    sender_can(0, choice0, fault0) & sender_can(1, choice1, fault1)
    & !(fault0 != 0 & fault1 != 0)
    & (expiry = 0 | faults > 0)
  ==>
  begin
    -- once the links can send nothing, every request must be answered soon
    if !links_can_send() & any_outstanding() then
      if blocked_cycles = DRAIN_LIMIT then
        error "requests left unanswered while the links are blocked";
      end;
      blocked_cycles := blocked_cycles + 1;
    else
      blocked_cycles := 0;
    end;
    cycle(choice0, fault0, choice1, fault1, expiry);
  end;
end;

invariant "no slot is lost at idle"
  (forall key: key_t do !flags[key].valid end
   & forall link: link_t do !open_entry[link].active end)
  -> forall bank: bank_t do forall slot: slot_t do !payload_used[bank][slot] end end;
