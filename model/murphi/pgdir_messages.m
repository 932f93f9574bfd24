-- Palletjack-DIR message model
--
-- Two pages share one set of one way, so acquires of both pages recall each other. Only
-- one transaction can be live in the set, so the second entry is never used at once with
-- the first. A lookup is one atomic step at the slice. The pipeline timing, slice
-- credits, format and ECC errors and a full table are not modelled.
-- Each host has one request outstanding. The cluster hands a completion to its host some
-- time after accepting it and holds back any snoop for that host sent in the meantime.
--
-- An owner that asks for a shared copy stops writing when it sends the request, because
-- another host can be granted a copy before the owner sees its own completion. When both
-- channels must park and one queue slot is free, the channels take it in turn, or a
-- channel can wait for ever.

const
  HOST_COUNT : 3;
  PAGE_COUNT : 2;
  SET_COUNT : 1;
  ENTRY_COUNT : 2;
  QUEUE_DEPTH : 1;
  SNOOP_CREDITS : 2;

type
  host_t : scalarset(HOST_COUNT);
  entry_t : scalarset(ENTRY_COUNT);
  page_t : 0..PAGE_COUNT-1;
  set_t : 0..SET_COUNT-1;
  channel_t : 0..1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  credit_t : 0..SNOOP_CREDITS;
  age_t : 0..HOST_COUNT;

  opcode_t : enum { ACQ_SHARED, ACQ_OWNED, RELEASE };
  status_t : enum { GRANT_SHARED, GRANT_OWNED, RELEASED, NOT_HELD };
  hold_t : enum { NONE, SHARED, OWNED };
  kind_t : enum { INVALIDATE, DOWNGRADE };
  snoop_step_t : enum { IDLE, TO_SEND, BUFFERED, BEHIND_COMPLETION, ANSWERED };
  entry_state_t : enum { FREE, LOOKUP, SNOOPING, COMPLETING, OUTPUT };

  request_t : record
    host : host_t;
    opcode : opcode_t;
    page : page_t;
  end;

  input_t : record
    valid : boolean;
    request : request_t;
  end;

  waiting_t : record
    request : request_t;
    channel : channel_t;
  end;

  entry_record_t : record
    state : entry_state_t;
    channel : channel_t;
    request : request_t;
    status : status_t;
    kind : kind_t;
    snoop_page : page_t;
    snoop : array [host_t] of snoop_step_t;
  end;

  way_t : record
    valid : boolean;
    page : page_t;
    owned : boolean;
    sharers : array [host_t] of boolean;
  end;

  output_t : record
    valid : boolean;
    entry : entry_t;
  end;

  delivery_t : record
    valid : boolean;
    status : status_t;
    page : page_t;
  end;

  host_record_t : record
    hold : array [page_t] of hold_t;
    pending : boolean;
    opcode : opcode_t;
    page : page_t;
    age : age_t;
  end;

var
  hosts : array [host_t] of host_record_t;
  inputs : array [channel_t] of input_t;
  queue : array [queue_index_t] of waiting_t;
  queue_count : queue_count_t;
  park_turn : channel_t;
  entries : array [entry_t] of entry_record_t;
  ways : array [set_t] of way_t;
  snoop_credits : credit_t;
  credit_return : credit_t;
  outputs : array [channel_t] of output_t;
  deliveries : array [host_t] of delivery_t;

-- Table and queue queries

function set_of(page : page_t) : set_t;
begin
  return page / 2;
end;

function set_live(set : set_t) : boolean;
begin
  for e : entry_t do
    if entries[e].state != FREE & set_of(entries[e].request.page) = set then
      return true;
    endif;
  endfor;
  return false;
end;

function set_waiting(set : set_t) : boolean;
begin
  for i : queue_index_t do
    if i < queue_count & set_of(queue[i].request.page) = set then
      return true;
    endif;
  endfor;
  return false;
end;

function entry_free() : boolean;
begin
  return exists e : entry_t do entries[e].state = FREE endexists;
end;

function head_can_issue() : boolean;
begin
  return queue_count > 0 & !set_live(set_of(queue[0].request.page)) & entry_free();
end;

function input_can_move(c : channel_t) : boolean;
var set : set_t;
begin
  if !inputs[c].valid then
    return false;
  endif;
  set := set_of(inputs[c].request.page);
  if set_live(set) | set_waiting(set) then
    return queue_count < QUEUE_DEPTH;
  endif;
  return entry_free();
end;

function must_park(c : channel_t) : boolean;
begin
  return inputs[c].valid &
         (set_live(set_of(inputs[c].request.page)) | set_waiting(set_of(inputs[c].request.page)));
end;

function snoop_pending(h : host_t; page : page_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state = SNOOPING & entries[e].snoop_page = page & entries[e].snoop[h] != IDLE
  endexists;
end;

function snoops_in_cluster() : 0..ENTRY_COUNT * HOST_COUNT;
var count : 0..ENTRY_COUNT * HOST_COUNT;
begin
  count := 0;
  for e : entry_t do
    for h : host_t do
      if entries[e].snoop[h] = BUFFERED | entries[e].snoop[h] = BEHIND_COMPLETION then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

-- Entry and queue updates

procedure clear_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for h : host_t do
    entries[e].snoop[h] := IDLE;
  endfor;
end;

procedure allocate(request : request_t; channel : channel_t);
var found : boolean;
begin
  -- Count the transactions that start in a set while a request for it waits.
  for g : host_t do
    if g != request.host & !isundefined(hosts[g].age) then
      if set_of(hosts[g].page) = set_of(request.page) then
        assert hosts[g].age < HOST_COUNT - 1 "waiting request overtaken in its own set";
        hosts[g].age := hosts[g].age + 1;
      endif;
    endif;
  endfor;
  undefine hosts[request.host].age;

  found := false;
  for e : entry_t do
    if !found & entries[e].state = FREE then
      found := true;
      entries[e].state := LOOKUP;
      entries[e].channel := channel;
      entries[e].request := request;
    endif;
  endfor;
  assert found "transaction table overflow";
end;

procedure push(request : request_t; channel : channel_t);
begin
  assert queue_count < QUEUE_DEPTH "replay queue overflow";
  queue[queue_count].request := request;
  queue[queue_count].channel := channel;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i : queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Slice lookup

procedure clear_way(s : set_t);
begin
  ways[s].valid := false;
  undefine ways[s].page;
  undefine ways[s].owned;
  for h : host_t do
    ways[s].sharers[h] := false;
  endfor;
end;

procedure recall(e : entry_t; s : set_t);
begin
  entries[e].kind := INVALIDATE;
  entries[e].snoop_page := ways[s].page;
  for g : host_t do
    if ways[s].sharers[g] then
      entries[e].snoop[g] := TO_SEND;
    endif;
  endfor;
end;

procedure install(s : set_t; page : page_t; h : host_t; owned : boolean);
begin
  clear_way(s);
  ways[s].valid := true;
  ways[s].page := page;
  ways[s].owned := owned;
  ways[s].sharers[h] := true;
end;

procedure lookup(e : entry_t);
var h : host_t;
    page : page_t;
    s : set_t;
    hit : boolean;
    remaining : boolean;
begin
  h := entries[e].request.host;
  page := entries[e].request.page;
  s := set_of(page);
  hit := ways[s].valid & ways[s].page = page;

  switch entries[e].request.opcode
  case ACQ_SHARED:
    entries[e].status := GRANT_SHARED;
    if !hit then
      if ways[s].valid then
        recall(e, s);
      endif;
      install(s, page, h, false);
    else
      -- Downgrade an owner that is another host
      if ways[s].owned & !ways[s].sharers[h] then
        entries[e].kind := DOWNGRADE;
        entries[e].snoop_page := page;
        for g : host_t do
          if ways[s].sharers[g] then
            entries[e].snoop[g] := TO_SEND;
          endif;
        endfor;
      endif;
      ways[s].owned := false;
      ways[s].sharers[h] := true;
    endif;

  case ACQ_OWNED:
    entries[e].status := GRANT_OWNED;
    if !hit then
      if ways[s].valid then
        recall(e, s);
      endif;
      install(s, page, h, true);
    else
      -- Invalidate every other sharer
      for g : host_t do
        if g != h & ways[s].sharers[g] then
          entries[e].kind := INVALIDATE;
          entries[e].snoop_page := page;
          entries[e].snoop[g] := TO_SEND;
          ways[s].sharers[g] := false;
        endif;
      endfor;
      ways[s].owned := true;
      ways[s].sharers[h] := true;
    endif;

  case RELEASE:
    if hit & ways[s].sharers[h] then
      entries[e].status := RELEASED;
      ways[s].sharers[h] := false;
      remaining := exists g : host_t do ways[s].sharers[g] endexists;
      if !remaining then
        clear_way(s);
      endif;
    else
      entries[e].status := NOT_HELD;
    endif;
  endswitch;

  if exists g : host_t do entries[e].snoop[g] = TO_SEND endexists then
    entries[e].state := SNOOPING;
  else
    entries[e].state := COMPLETING;
  endif;
end;

-- Host side

function may_issue(hold : hold_t; opcode : opcode_t) : boolean;
begin
  switch opcode
  case ACQ_SHARED:
    return hold != SHARED;
  case ACQ_OWNED:
    return hold != OWNED;
  case RELEASE:
    return hold != NONE;
  endswitch;
end;

procedure receive_snoop(h : host_t; kind : kind_t; page : page_t);
var releasing : boolean;
    sharing : boolean;
begin
  -- A host that gave up its copy or write ownership on asking can still be snooped
  releasing := hosts[h].pending & hosts[h].opcode = RELEASE & hosts[h].page = page;
  sharing := hosts[h].pending & hosts[h].opcode = ACQ_SHARED & hosts[h].page = page;
  if kind = INVALIDATE then
    assert hosts[h].hold[page] != NONE | releasing "invalidate for a page the host does not hold";
    hosts[h].hold[page] := NONE;
  else
    assert hosts[h].hold[page] = OWNED | releasing | sharing "downgrade for a page the host does not own";
    if hosts[h].hold[page] = OWNED then
      hosts[h].hold[page] := SHARED;
    endif;
  endif;
end;

procedure receive_completion(h : host_t; status : status_t; page : page_t);
begin
  assert hosts[h].pending "completion for a host with no request";
  assert hosts[h].page = page "completion for another page";
  switch hosts[h].opcode
  case ACQ_SHARED:
    assert status = GRANT_SHARED "acquire shared not granted shared";
    hosts[h].hold[page] := SHARED;
  case ACQ_OWNED:
    assert status = GRANT_OWNED "acquire owned not granted owned";
    hosts[h].hold[page] := OWNED;
  case RELEASE:
    assert status = RELEASED | status = NOT_HELD "release answered with a grant";
  endswitch;
  hosts[h].pending := false;
  undefine hosts[h].opcode;
  undefine hosts[h].page;
  undefine hosts[h].age;
end;

-- Reset

startstate "reset"
begin
  undefine hosts;
  for h : host_t do
    for p : page_t do
      hosts[h].hold[p] := NONE;
    endfor;
    hosts[h].pending := false;
    deliveries[h].valid := false;
    undefine deliveries[h].status;
    undefine deliveries[h].page;
  endfor;

  for c : channel_t do
    inputs[c].valid := false;
    undefine inputs[c].request;
    outputs[c].valid := false;
    undefine outputs[c].entry;
  endfor;

  undefine queue;
  queue_count := 0;
  park_turn := 0;

  for e : entry_t do
    clear_entry(e);
  endfor;

  for s : set_t do
    clear_way(s);
  endfor;

  snoop_credits := SNOOP_CREDITS;
  credit_return := 0;
end;

-- Hosts issue requests

ruleset h : host_t; c : channel_t; p : page_t; op : opcode_t do
  rule "host issues request"
    !hosts[h].pending & !inputs[c].valid & may_issue(hosts[h].hold[p], op)
  ==>
  begin
    inputs[c].valid := true;
    inputs[c].request.host := h;
    inputs[c].request.opcode := op;
    inputs[c].request.page := p;
    hosts[h].pending := true;
    hosts[h].opcode := op;
    hosts[h].page := p;
    hosts[h].age := 0;

    -- Give up the copy, or write ownership, before asking
    if op = RELEASE then
      hosts[h].hold[p] := NONE;
    elsif op = ACQ_SHARED & hosts[h].hold[p] = OWNED then
      hosts[h].hold[p] := SHARED;
    endif;
  end;
endruleset;

-- Table matches the replay head and both channels

rule "table matches"
  head_can_issue() | input_can_move(0) | input_can_move(1)
==>
var set : set_t;
begin
  -- Issue the replay head
  if head_can_issue() then
    allocate(queue[0].request, queue[0].channel);
    pop();
  endif;

  -- Match channel 0, then channel 1 against it
  for c : channel_t do
    if inputs[c].valid then
      set := set_of(inputs[c].request.page);
      if set_live(set) | set_waiting(set) then
        -- Give the last queue slot to the channels in turn, or a full queue starves one
        if queue_count + 1 < QUEUE_DEPTH |
           (queue_count + 1 = QUEUE_DEPTH & (park_turn = c | !must_park(1 - c))) then
          push(inputs[c].request, c);
          park_turn := 1 - c;
          inputs[c].valid := false;
          undefine inputs[c].request;
        endif;
      elsif entry_free() then
        allocate(inputs[c].request, c);
        inputs[c].valid := false;
        undefine inputs[c].request;
      endif;
    endif;
  endfor;
end;

-- Slice looks up a set

ruleset e : entry_t do
  rule "slice looks up"
    entries[e].state = LOOKUP
  ==>
  begin
    lookup(e);
  end;
endruleset;

-- Snoop engine sends on a credit

ruleset e : entry_t; h : host_t do
  rule "top sends snoop"
    entries[e].state = SNOOPING & entries[e].snoop[h] = TO_SEND & snoop_credits > 0
  ==>
  begin
    snoop_credits := snoop_credits - 1;
    if deliveries[h].valid then
      entries[e].snoop[h] := BEHIND_COMPLETION;
    else
      entries[e].snoop[h] := BUFFERED;
    endif;
  end;
endruleset;

-- Cluster delivers a snoop and the host answers

ruleset e : entry_t; h : host_t do
  rule "cluster delivers snoop"
    entries[e].snoop[h] = BUFFERED
  ==>
  begin
    receive_snoop(h, entries[e].kind, entries[e].snoop_page);
    entries[e].snoop[h] := ANSWERED;
    credit_return := credit_return + 1;
  end;
endruleset;

rule "cluster returns credit"
  credit_return > 0
==>
begin
  credit_return := credit_return - 1;
  snoop_credits := snoop_credits + 1;
end;

-- Top counts a snoop response

ruleset e : entry_t; h : host_t do
  rule "top takes snoop response"
    entries[e].snoop[h] = ANSWERED
  ==>
  begin
    assert entries[e].state = SNOOPING "snoop response for an entry that is not snooping";
    entries[e].snoop[h] := IDLE;
    if forall g : host_t do entries[e].snoop[g] = IDLE endforall then
      entries[e].state := COMPLETING;
      undefine entries[e].kind;
      undefine entries[e].snoop_page;
    endif;
  end;
endruleset;

-- Completion register loads and the cluster accepts

ruleset e : entry_t do
  rule "top forms completion"
    entries[e].state = COMPLETING & !outputs[entries[e].channel].valid
  ==>
  begin
    outputs[entries[e].channel].valid := true;
    outputs[entries[e].channel].entry := e;
    entries[e].state := OUTPUT;
  end;
endruleset;

ruleset c : channel_t do
  rule "cluster accepts completion"
    outputs[c].valid
  ==>
  var e : entry_t;
      h : host_t;
  begin
    e := outputs[c].entry;
    h := entries[e].request.host;
    assert entries[e].state = OUTPUT "completion register holds an entry that is not done";
    assert !deliveries[h].valid "second completion for one host";
    deliveries[h].valid := true;
    deliveries[h].status := entries[e].status;
    deliveries[h].page := entries[e].request.page;

    -- Free the entry and its set lock only on acceptance
    clear_entry(e);
    outputs[c].valid := false;
    undefine outputs[c].entry;
  end;
endruleset;

-- Cluster delivers a completion, then any snoop held behind it

ruleset h : host_t do
  rule "cluster delivers completion"
    deliveries[h].valid
  ==>
  begin
    receive_completion(h, deliveries[h].status, deliveries[h].page);
    deliveries[h].valid := false;
    undefine deliveries[h].status;
    undefine deliveries[h].page;
    for e : entry_t do
      if entries[e].snoop[h] = BEHIND_COMPLETION then
        entries[e].snoop[h] := BUFFERED;
      endif;
    endfor;
  end;
endruleset;

-- Ownership

invariant "at most one owner, and an owner is the only holder"
  forall p : page_t do
    forall h : host_t do
      hosts[h].hold[p] = OWNED ->
        forall g : host_t do g = h | hosts[g].hold[p] = NONE endforall
    endforall
  endforall;

invariant "every holder is listed or has a snoop on its way"
  forall p : page_t do
    forall h : host_t do
      hosts[h].hold[p] != NONE ->
        ((ways[set_of(p)].valid & ways[set_of(p)].page = p & ways[set_of(p)].sharers[h]) |
         snoop_pending(h, p))
    endforall
  endforall;

invariant "every owner is the listed owner or has a snoop on its way"
  forall p : page_t do
    forall h : host_t do
      hosts[h].hold[p] = OWNED ->
        ((ways[set_of(p)].valid & ways[set_of(p)].page = p & ways[set_of(p)].owned &
          ways[set_of(p)].sharers[h]) |
         snoop_pending(h, p))
    endforall
  endforall;

-- Directory and table

invariant "a valid way has a sharer, an owned way exactly one"
  forall s : set_t do
    ways[s].valid ->
      (exists h : host_t do ways[s].sharers[h] endexists &
       (ways[s].owned ->
          forall h : host_t do
            forall g : host_t do (ways[s].sharers[h] & ways[s].sharers[g]) -> h = g endforall
          endforall))
  endforall;

invariant "at most one live transaction per set"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entries[e].state != FREE & entries[f].state != FREE) ->
        set_of(entries[e].request.page) != set_of(entries[f].request.page)
    endforall
  endforall;

invariant "no snoop credit is lost"
  snoop_credits + credit_return + snoops_in_cluster() = SNOOP_CREDITS;

-- Progress

liveness "every request completes"
  forall h : host_t do !hosts[h].pending endforall;
