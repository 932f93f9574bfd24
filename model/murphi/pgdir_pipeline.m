-- Palletjack-DIR pipeline model
--
-- One rule is one clock cycle. The directory contents are not kept. A lookup either needs
-- no snoop or needs SNOOP_COUNT snoops, chosen when it reads. Format and ECC errors,
-- registers, resets and the reset clear are left out, and the slice starts cleared with
-- its credits returned. The request and snoop-credit inputs are not registered at the
-- top, and ready is high whenever the input stage empties in the same cycle.
--
-- The size below is cut to finish in five minutes: one slice of two sets, two entries, a
-- replay queue of one and one snoop credit. At this size the slice never holds more than
-- two lookups and never runs out of credits, the table is never full while a set is free,
-- two slices never answer in one cycle, and a transaction sends one snoop. The run script
-- therefore also checks four other sizes, each changing only the constants named: two
-- slices of one set (SLICE_COUNT 2, SET_COUNT 1), a slice with one credit (SLICE_CREDITS
-- 1), a table of one entry (ENTRY_COUNT 1) and two snoops per transaction (SNOOP_COUNT 2).
-- The covers at the end show that each size reaches its case.
--
-- The replay head and both channels are matched in every cycle, free entries and queue
-- slots each go round in a rotation of their own, and of two requests for one set the
-- older goes first, with channel 0 first on a tie. With two match ports shared by three
-- sources, or with channel 0 always first, a request can wait for ever.

const
  SLICE_COUNT : 1;
  SET_COUNT : 2;
  KEY_COUNT : SLICE_COUNT * SET_COUNT;
  ENTRY_COUNT : 2;
  QUEUE_DEPTH : 1;
  SLICE_QUEUE_DEPTH : 3;
  SLICE_CREDITS : 3;
  SNOOP_CREDITS : 1;
  SNOOP_COUNT : 1;
  AGE_LIMIT : 3;
  ANSWER_DEPTH : ENTRY_COUNT * SNOOP_COUNT;

type
  entry_t : scalarset(ENTRY_COUNT);
  key_t : 0..KEY_COUNT-1;
  choice_t : 0..KEY_COUNT;
  slice_t : 0..SLICE_COUNT-1;
  set_t : 0..SET_COUNT-1;
  channel_t : 0..1;
  source_t : 0..2;
  age_t : 0..AGE_LIMIT;
  position_t : 0..ENTRY_COUNT-1;
  entry_count_t : 0..ENTRY_COUNT;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  slice_index_t : 0..SLICE_QUEUE_DEPTH-1;
  slice_count_t : 0..SLICE_QUEUE_DEPTH;
  stage_t : 0..4;
  snoop_count_t : 0..SNOOP_COUNT;
  answer_index_t : 0..ANSWER_DEPTH-1;
  answer_choice_t : 0..ANSWER_DEPTH;

  entry_state_t : enum { FREE, LOOKUP, SNOOPING, DONE, OUTPUT };

  input_t : record
    valid : boolean;
    key : key_t;
    age : age_t;
  end;

  waiting_t : record
    key : key_t;
    channel : channel_t;
  end;

  entry_record_t : record
    state : entry_state_t;
    key : key_t;
    channel : channel_t;
    to_send : snoop_count_t;
    outstanding : snoop_count_t;
  end;

  lookup_t : record
    valid : boolean;
    entry : entry_t;
    set : set_t;
  end;

  flight_t : record
    valid : boolean;
    entry : entry_t;
    set : set_t;
    snoop : boolean;
  end;

  response_t : record
    valid : boolean;
    entry : entry_t;
    snoop : boolean;
  end;

  slice_record_t : record
    queue : array [slice_index_t] of lookup_t;
    queue_count : slice_count_t;
    pipe : array [stage_t] of flight_t;
    response : response_t;
    credit_out : boolean;
  end;

  port_record_t : record
    dispatch : array [position_t] of entry_t;
    dispatch_count : entry_count_t;
    lookup : lookup_t;
    credits : 0..SLICE_CREDITS;
    credit_in : boolean;
    response : response_t;
  end;

  fifo_t : record
    item : array [position_t] of entry_t;
    count : entry_count_t;
  end;

  output_t : record
    valid : boolean;
    entry : entry_t;
  end;

  answer_t : record
    valid : boolean;
    entry : entry_t;
  end;

  cluster_t : record
    item : array [answer_index_t] of entry_t;
    count : answer_choice_t;
  end;

  system_t : record
    movable : array [channel_t] of boolean;
    readable : array [slice_t] of boolean;
    draining : boolean;
    accepted : 0..2 + QUEUE_DEPTH + ENTRY_COUNT;
    inputs : array [channel_t] of input_t;
    channel1_older : boolean;
    queue : array [queue_index_t] of waiting_t;
    queue_count : queue_count_t;
    head_age : age_t;
    entry_turn : source_t;
    park_turn : channel_t;
    entries : array [entry_t] of entry_record_t;
    ports : array [slice_t] of port_record_t;
    slices : array [slice_t] of slice_record_t;
    snoops : fifo_t;
    snoop_credits : 0..SNOOP_CREDITS;
    snoops_owed : 0..SNOOP_CREDITS;
    cluster : cluster_t;
    answer : answer_t;
    done : array [channel_t] of fifo_t;
    outputs : array [channel_t] of output_t;
  end;

var
  now : system_t;

-- Key fields

function slice_of(key : key_t) : slice_t;
begin
  return key % SLICE_COUNT;
end;

function set_of(key : key_t) : set_t;
begin
  return key / SLICE_COUNT;
end;

-- Table and queue queries on the state at the start of the cycle

function live(key : key_t) : boolean;
begin
  return exists e : entry_t do now.entries[e].state != FREE & now.entries[e].key = key endexists;
end;

function waiting(key : key_t) : boolean;
begin
  return exists i : queue_index_t do i < now.queue_count & now.queue[i].key = key endexists;
end;

function free_entries() : entry_count_t;
var count : entry_count_t;
begin
  count := 0;
  for e : entry_t do
    if now.entries[e].state = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Read slot rule of a slice

function read_allowed(s : slice_t) : boolean;
begin
  if now.slices[s].pipe[4].valid | now.slices[s].pipe[0].valid then
    return false;
  endif;

  -- The newest pending read must lie an even number of cycles back
  for i : stage_t do
    if i >= 1 & i <= 3 & now.slices[s].pipe[i].valid then
      return i % 2 = 1;
    endif;
  endfor;
  return true;
end;

function reads(s : slice_t) : boolean;
begin
  return now.slices[s].queue_count > 0 & read_allowed(s);
end;

function may_move(c : channel_t) : boolean;
begin
  if !now.inputs[c].valid then
    return true;
  endif;
  if live(now.inputs[c].key) | waiting(now.inputs[c].key) then
    return now.queue_count < QUEUE_DEPTH;
  endif;
  return free_entries() > 0;
end;

function slice_holds(s : slice_t; t : set_t) : 0..SLICE_QUEUE_DEPTH + 5;
var count : 0..SLICE_QUEUE_DEPTH + 5;
begin
  count := 0;
  for i : slice_index_t do
    if i < now.slices[s].queue_count & now.slices[s].queue[i].set = t then
      count := count + 1;
    endif;
  endfor;
  for i : stage_t do
    if now.slices[s].pipe[i].valid & now.slices[s].pipe[i].set = t then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- FIFO updates

procedure fifo_push(var fifo : fifo_t; e : entry_t);
begin
  assert fifo.count < ENTRY_COUNT "entry FIFO overflow";
  fifo.item[fifo.count] := e;
  fifo.count := fifo.count + 1;
end;

procedure fifo_pop(var fifo : fifo_t);
begin
  for i : position_t do
    if i + 1 < fifo.count then
      fifo.item[i] := fifo.item[i + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.item[fifo.count];
end;

procedure clear_entry(var entry : entry_record_t);
begin
  undefine entry;
  entry.state := FREE;
end;

-- Table allocation

procedure allocate(var next : system_t; key : key_t; channel : channel_t);
var found : boolean;
    s : slice_t;
begin
  found := false;
  for e : entry_t do
    if !found & next.entries[e].state = FREE then
      found := true;
      next.entries[e].state := LOOKUP;
      next.entries[e].key := key;
      next.entries[e].channel := channel;
      next.entries[e].to_send := 0;
      next.entries[e].outstanding := 0;
      s := slice_of(key);
      assert next.ports[s].dispatch_count < ENTRY_COUNT "dispatch queue overflow";
      next.ports[s].dispatch[next.ports[s].dispatch_count] := e;
      next.ports[s].dispatch_count := next.ports[s].dispatch_count + 1;
    endif;
  endfor;
  assert found "transaction table overflow";
end;

-- Keep the rule guards cheap by noting what the state allows
procedure refresh();
begin
  for ch : channel_t do
    now.movable[ch] := may_move(ch);
  endfor;
  for s : slice_t do
    now.readable[s] := reads(s);
  endfor;
end;

-- One clock cycle

procedure clock(request0 : choice_t; request1 : choice_t; ready0 : boolean; ready1 : boolean;
                answer : answer_choice_t; credit : boolean;
                snoop0 : boolean; snoop1 : boolean);
var next : system_t;
    e : entry_t;
    c : channel_t;
    key : key_t;
    source : source_t;
    matched : array [source_t] of boolean;
    needs_entry : array [source_t] of boolean;
    needs_slot : array [source_t] of boolean;
    moved : array [source_t] of boolean;
    alone : array [source_t] of boolean;
    blocked : boolean;
    free_left : entry_count_t;
    slots_left : queue_count_t;
    head_issued : boolean;
    parked : array [0..1] of waiting_t;
    parked_count : 0..2;
    request : choice_t;
    captured : array [channel_t] of boolean;
    snoop : boolean;
begin
  next := now;

  -- Accept completions and free their entries
  for ch : channel_t do
    if now.outputs[ch].valid & ((ch = 0 & ready0) | (ch = 1 & ready1)) then
      clear_entry(next.entries[now.outputs[ch].entry]);
      next.accepted := next.accepted - 1;
      next.outputs[ch].valid := false;
      undefine next.outputs[ch].entry;
    endif;
  endfor;

  -- Count the registered snoop response
  if now.answer.valid then
    e := now.answer.entry;
    assert now.entries[e].state = SNOOPING & now.entries[e].outstanding > 0 "unexpected snoop response";
    next.entries[e].outstanding := next.entries[e].outstanding - 1;
    if next.entries[e].to_send = 0 & next.entries[e].outstanding = 0 then
      next.entries[e].state := DONE;
      fifo_push(next.done[next.entries[e].channel], e);
    endif;
  endif;

  -- Register a response from the cluster, in any order
  next.answer.valid := answer < ANSWER_DEPTH;
  if answer < ANSWER_DEPTH then
    next.answer.entry := now.cluster.item[answer];
    for i : answer_index_t do
      if i >= answer & i + 1 < now.cluster.count then
        next.cluster.item[i] := now.cluster.item[i + 1];
      endif;
    endfor;
    next.cluster.count := now.cluster.count - 1;
    undefine next.cluster.item[next.cluster.count];
  else
    undefine next.answer.entry;
  endif;

  -- Take a snoop credit back
  if credit then
    next.snoops_owed := next.snoops_owed - 1;
    next.snoop_credits := next.snoop_credits + 1;
  endif;

  -- Send one snoop on a credit
  if now.snoops.count > 0 & now.snoop_credits > 0 then
    e := now.snoops.item[0];
    next.entries[e].to_send := next.entries[e].to_send - 1;
    next.entries[e].outstanding := next.entries[e].outstanding + 1;
    next.snoop_credits := next.snoop_credits - 1;
    next.snoops_owed := next.snoops_owed + 1;
    assert next.cluster.count < ANSWER_DEPTH "snoop response list overflow";
    next.cluster.item[next.cluster.count] := e;
    next.cluster.count := next.cluster.count + 1;
    if next.entries[e].to_send = 0 then
      fifo_pop(next.snoops);
    endif;
  endif;

  for s : slice_t do
    -- Take the registered slice response
    if now.ports[s].response.valid then
      e := now.ports[s].response.entry;
      assert now.entries[e].state = LOOKUP "response for an entry with no lookup";
      if now.ports[s].response.snoop then
        next.entries[e].state := SNOOPING;
        next.entries[e].to_send := SNOOP_COUNT;
        fifo_push(next.snoops, e);
      else
        next.entries[e].state := DONE;
        fifo_push(next.done[next.entries[e].channel], e);
      endif;
    endif;
    next.ports[s].response := now.slices[s].response;

    -- Write the set read five cycles ago
    if now.slices[s].pipe[4].valid then
      assert slice_holds(s, now.slices[s].pipe[4].set) = 1 "set read again before its write";
    endif;

    -- Register the response and advance the pipe
    next.slices[s].response.valid := now.slices[s].pipe[3].valid;
    if now.slices[s].pipe[3].valid then
      next.slices[s].response.entry := now.slices[s].pipe[3].entry;
      next.slices[s].response.snoop := now.slices[s].pipe[3].snoop;
    else
      undefine next.slices[s].response.entry;
      undefine next.slices[s].response.snoop;
    endif;
    for i : stage_t do
      if i < 4 then
        next.slices[s].pipe[i + 1] := now.slices[s].pipe[i];
      endif;
    endfor;

    -- Read from the queue head when the slot rule allows
    undefine next.slices[s].pipe[0];
    next.slices[s].pipe[0].valid := false;
    next.slices[s].credit_out := false;
    if reads(s) then
      assert !now.slices[s].pipe[4].valid "read and write in one cycle";
      if s = 0 then
        snoop := snoop0;
      else
        snoop := snoop1;
      endif;
      next.slices[s].pipe[0].valid := true;
      next.slices[s].pipe[0].entry := now.slices[s].queue[0].entry;
      next.slices[s].pipe[0].set := now.slices[s].queue[0].set;
      next.slices[s].pipe[0].snoop := snoop;
      for i : slice_index_t do
        if i + 1 < now.slices[s].queue_count then
          next.slices[s].queue[i] := now.slices[s].queue[i + 1];
        endif;
      endfor;
      next.slices[s].queue_count := now.slices[s].queue_count - 1;
      undefine next.slices[s].queue[next.slices[s].queue_count];
      next.slices[s].credit_out := true;
    endif;

    -- Capture a lookup into the slice queue
    if now.ports[s].lookup.valid then
      assert next.slices[s].queue_count < SLICE_QUEUE_DEPTH "slice queue overflow";
      next.slices[s].queue[next.slices[s].queue_count] := now.ports[s].lookup;
      next.slices[s].queue_count := next.slices[s].queue_count + 1;
    endif;

    -- Return a slice credit through the top register
    if now.ports[s].credit_in then
      next.ports[s].credits := next.ports[s].credits + 1;
    endif;
    next.ports[s].credit_in := now.slices[s].credit_out;

    -- Dispatch the oldest lookup on a credit
    undefine next.ports[s].lookup;
    next.ports[s].lookup.valid := false;
    if now.ports[s].dispatch_count > 0 & now.ports[s].credits > 0 then
      e := now.ports[s].dispatch[0];
      next.ports[s].lookup.valid := true;
      next.ports[s].lookup.entry := e;
      next.ports[s].lookup.set := set_of(now.entries[e].key);
      next.ports[s].credits := next.ports[s].credits - 1;
      for i : position_t do
        if i + 1 < now.ports[s].dispatch_count then
          next.ports[s].dispatch[i] := now.ports[s].dispatch[i + 1];
        endif;
      endfor;
      next.ports[s].dispatch_count := now.ports[s].dispatch_count - 1;
      undefine next.ports[s].dispatch[next.ports[s].dispatch_count];
    endif;
  endfor;

  -- Match the replay head and both channels every cycle (0 replay head, 1 channel 0, 2 channel 1)
  for source : source_t do
    if source = 0 then
      matched[source] := now.queue_count > 0;
    else
      matched[source] := now.inputs[source - 1].valid;
    endif;
  endfor;

  -- Sort the matched sources into those needing an entry and those needing a slot
  free_left := free_entries();
  slots_left := QUEUE_DEPTH - now.queue_count;
  for source : source_t do
    moved[source] := false;
    needs_entry[source] := false;
    needs_slot[source] := false;
    if source = 0 then
      alone[source] := matched[source] & !live(now.queue[0].key) & free_left > 0;
      needs_entry[source] := matched[source] & !live(now.queue[0].key);
    elsif matched[source] then
      c := source - 1;
      key := now.inputs[c].key;
      blocked := live(key) | waiting(key);
      if blocked then
        alone[source] := slots_left > 0;
      else
        alone[source] := free_left > 0;
      endif;

      -- Of two requests for one key, the older goes first, and channel 0 on a tie
      if c = 1 & now.inputs[0].valid & now.inputs[0].key = key & !now.channel1_older then
        blocked := true;
      endif;
      if c = 0 & now.inputs[1].valid & now.inputs[1].key = key & now.channel1_older then
        blocked := true;
      endif;
      needs_entry[source] := matched[source] & !blocked;
      needs_slot[source] := matched[source] & blocked;
    else
      alone[source] := false;
    endif;
  endfor;

  -- Hand out free entries in rotation
  head_issued := false;
  for i : source_t do
    source := (now.entry_turn + i) % 3;
    if needs_entry[source] & free_left > 0 then
      if source = 0 then
        allocate(next, now.queue[0].key, now.queue[0].channel);
        head_issued := true;
      else
        c := source - 1;
        allocate(next, now.inputs[c].key, c);
      endif;
      free_left := free_left - 1;
      moved[source] := true;
      next.entry_turn := (source + 1) % 3;
    endif;
  endfor;

  -- Hand out queue slots to the channels in rotation
  parked_count := 0;
  for i : channel_t do
    c := (now.park_turn + i) % 2;
    if needs_slot[c + 1] & slots_left > 0 then
      parked[parked_count].key := now.inputs[c].key;
      parked[parked_count].channel := c;
      parked_count := parked_count + 1;
      slots_left := slots_left - 1;
      moved[c + 1] := true;
      next.park_turn := (c + 1) % 2;
    endif;
  endfor;

  for ch : channel_t do
    if moved[ch + 1] then
      undefine next.inputs[ch];
      next.inputs[ch].valid := false;
    endif;
  endfor;

  -- Update the replay queue
  if head_issued then
    for i : queue_index_t do
      if i + 1 < now.queue_count then
        next.queue[i] := now.queue[i + 1];
      endif;
    endfor;
    next.queue_count := now.queue_count - 1;
    undefine next.queue[next.queue_count];
  endif;
  for i : 0..1 do
    if i < parked_count then
      assert next.queue_count < QUEUE_DEPTH "replay queue overflow";
      next.queue[next.queue_count] := parked[i];
      next.queue_count := next.queue_count + 1;
    endif;
  endfor;

  -- Count arbitration losses of requests that could have moved
  if head_issued then
    next.head_age := 0;
  elsif alone[0] then
    assert next.head_age < AGE_LIMIT "replay head starves";
    next.head_age := next.head_age + 1;
  endif;
  for ch : channel_t do
    if !moved[ch + 1] & alone[ch + 1] then
      assert next.inputs[ch].age < AGE_LIMIT "channel request starves";
      next.inputs[ch].age := next.inputs[ch].age + 1;
    endif;
  endfor;

  -- Capture new requests where the input stage is free
  for ch : channel_t do
    if ch = 0 then
      request := request0;
    else
      request := request1;
    endif;
    captured[ch] := request < KEY_COUNT & !next.inputs[ch].valid;
    if captured[ch] then
      next.accepted := next.accepted + 1;
      next.inputs[ch].valid := true;
      next.inputs[ch].key := request;
      next.inputs[ch].age := 0;
    endif;
  endfor;

  -- Remember which input holds the older request
  if !next.inputs[0].valid | !next.inputs[1].valid | captured[1] then
    next.channel1_older := false;
  elsif captured[0] then
    next.channel1_older := true;
  endif;

  -- Load the completion registers
  for ch : channel_t do
    if !next.outputs[ch].valid & next.done[ch].count > 0 then
      e := next.done[ch].item[0];
      next.outputs[ch].valid := true;
      next.outputs[ch].entry := e;
      next.entries[e].state := OUTPUT;
      fifo_pop(next.done[ch]);
    endif;
  endfor;

  -- Leave the drain once nothing is left
  if (forall f : entry_t do next.entries[f].state = FREE endforall) &
     next.queue_count = 0 & !next.inputs[0].valid & !next.inputs[1].valid then
    next.draining := false;
  endif;

  now := next;
  refresh();
end;

-- Reset

startstate "cleared"
begin
  undefine now;
  now.draining := false;
  now.accepted := 0;
  for ch : channel_t do
    now.inputs[ch].valid := false;
    now.done[ch].count := 0;
    now.outputs[ch].valid := false;
  endfor;
  now.channel1_older := false;
  now.queue_count := 0;
  now.head_age := 0;
  now.entry_turn := 0;
  now.park_turn := 0;
  for e : entry_t do
    now.entries[e].state := FREE;
  endfor;
  for s : slice_t do
    now.ports[s].dispatch_count := 0;
    now.ports[s].lookup.valid := false;
    now.ports[s].credits := SLICE_CREDITS;
    now.ports[s].credit_in := false;
    now.ports[s].response.valid := false;
    now.slices[s].queue_count := 0;
    for i : stage_t do
      now.slices[s].pipe[i].valid := false;
    endfor;
    now.slices[s].response.valid := false;
    now.slices[s].credit_out := false;
  endfor;
  now.snoops.count := 0;
  now.snoop_credits := SNOOP_CREDITS;
  now.snoops_owed := 0;
  now.cluster.count := 0;
  now.answer.valid := false;
  refresh();
end;

-- Clock with every combination of inputs

function cooperative(request0 : choice_t; request1 : choice_t; ready0 : boolean; ready1 : boolean;
                     answer : answer_choice_t; credit : boolean) : boolean;
begin
  return request0 = KEY_COUNT & request1 = KEY_COUNT &
         ready0 = now.outputs[0].valid & ready1 = now.outputs[1].valid &
         credit = (now.snoops_owed > 0) &
         ((now.cluster.count > 0 & answer = 0) | (now.cluster.count = 0 & answer = ANSWER_DEPTH));
end;

ruleset request0 : choice_t; request1 : choice_t; ready0 : boolean; ready1 : boolean;
        answer : answer_choice_t; credit : boolean; snoop0 : boolean; snoop1 : boolean do
  rule "clock"
    (!ready0 | now.outputs[0].valid) &
    (!ready1 | now.outputs[1].valid) &
    (!credit | now.snoops_owed > 0) &
    (answer = ANSWER_DEPTH | answer < now.cluster.count) &
    (!snoop0 | now.readable[0]) &
    (!snoop1 | (SLICE_COUNT > 1 & now.readable[SLICE_COUNT - 1])) &
    (request0 = KEY_COUNT | now.movable[0]) &
    (request1 = KEY_COUNT | now.movable[1]) &
    (!now.draining | cooperative(request0, request1, ready0, ready1, answer, credit))
  ==>
  begin
    clock(request0, request1, ready0, ready1, answer, credit, snoop0, snoop1);
  end;
endruleset;

-- The cluster stops sending and answers at once, so the pipeline must empty without a stuck cycle
rule "start draining"
  !now.draining
==>
begin
  now.draining := true;
end;

-- Set lock and slice

invariant "at most one live transaction per set"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & now.entries[e].state != FREE & now.entries[f].state != FREE) ->
        now.entries[e].key != now.entries[f].key
    endforall
  endforall;

invariant "a slice never holds two lookups of one set"
  forall s : slice_t do
    forall t : set_t do
      slice_holds(s, t) <= 1
    endforall
  endforall;

-- Nothing lost

function places(e : entry_t) : 0..16;
var count : 0..16;
begin
  count := 0;
  for s : slice_t do
    for i : position_t do
      if i < now.ports[s].dispatch_count & now.ports[s].dispatch[i] = e then
        count := count + 1;
      endif;
    endfor;
    if now.ports[s].lookup.valid & now.ports[s].lookup.entry = e then
      count := count + 1;
    endif;
    for i : slice_index_t do
      if i < now.slices[s].queue_count & now.slices[s].queue[i].entry = e then
        count := count + 1;
      endif;
    endfor;
    for i : stage_t do
      if i < 4 & now.slices[s].pipe[i].valid & now.slices[s].pipe[i].entry = e then
        count := count + 1;
      endif;
    endfor;
    if now.slices[s].response.valid & now.slices[s].response.entry = e then
      count := count + 1;
    endif;
    if now.ports[s].response.valid & now.ports[s].response.entry = e then
      count := count + 1;
    endif;
  endfor;
  for i : position_t do
    if i < now.snoops.count & now.snoops.item[i] = e then
      count := count + 1;
    endif;
  endfor;
  for ch : channel_t do
    for i : position_t do
      if i < now.done[ch].count & now.done[ch].item[i] = e then
        count := count + 1;
      endif;
    endfor;
    if now.outputs[ch].valid & now.outputs[ch].entry = e then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

invariant "every live entry is in exactly one place"
  forall e : entry_t do
    (now.entries[e].state = FREE -> places(e) = 0) &
    (now.entries[e].state = SNOOPING -> places(e) = (now.entries[e].to_send > 0 ? 1 : 0)) &
    ((now.entries[e].state != FREE & now.entries[e].state != SNOOPING) -> places(e) = 1)
  endforall;

invariant "every accepted request is waiting, live or completed"
  now.accepted = (now.inputs[0].valid ? 1 : 0) + (now.inputs[1].valid ? 1 : 0) + now.queue_count +
    ENTRY_COUNT - free_entries();

invariant "no slice credit is lost"
  forall s : slice_t do
    now.ports[s].credits + (now.ports[s].lookup.valid ? 1 : 0) + now.slices[s].queue_count +
      (now.slices[s].credit_out ? 1 : 0) + (now.ports[s].credit_in ? 1 : 0) = SLICE_CREDITS
  endforall;

invariant "no snoop credit is lost"
  now.snoop_credits + now.snoops_owed = SNOOP_CREDITS;

-- Cases that the smaller sizes exist to reach, vacuous where the size rules them out

cover "two slices answer in one cycle"
  SLICE_COUNT = 1 | forall s : slice_t do now.slices[s].response.valid endforall;

cover "a slice out of credits with a lookup to send"
  SLICE_CREDITS >= ENTRY_COUNT |
  exists s : slice_t do now.ports[s].credits = 0 & now.ports[s].dispatch_count > 0 endexists;

cover "a full table with a request for a free set"
  KEY_COUNT <= ENTRY_COUNT |
  (free_entries() = 0 &
   exists ch : channel_t do now.inputs[ch].valid & !live(now.inputs[ch].key) & !waiting(now.inputs[ch].key) endexists);

cover "a transaction waits for a credit to send its next snoop"
  SNOOP_COUNT = 1 |
  exists e : entry_t do
    now.entries[e].state = SNOOPING & now.entries[e].outstanding > 0 & now.entries[e].to_send > 0
  endexists;
