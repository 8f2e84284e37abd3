-- Tongatapu-ROB release pipeline, one rule firing per lclk cycle

const
  SLOTS       : 4;
  BANKS       : 2;
  LINES       : 2;
  CHAIN_LIMIT : 2;   -- 16 in the design
  FIFO_STALLS : true;

  -- Set true for the old link-memory timing: the record used at a release was
  -- addressed a cycle earlier, and only a link made in the releasing cycle is forwarded.
  OLD_REGISTERED_RECORD : false;

  -- rule inputs, quiet values first so that traces stay short
  NO_RESPONSE   : 0;
  UNORDERED     : 1;
  NO_DESCRIPTOR : 0;

type
  slot_t       : 0..SLOTS-1;
  bank_t       : 0..BANKS-1;
  line_t       : 0..LINES-1;
  run_t        : 0..CHAIN_LIMIT-1;
  response_t   : 0..SLOTS+1;
  descriptor_t : 0..LINES;
  freeing_t    : enum { KEEP, FREE_EMPTY, FREE_READ };

  slot_state_t : record
    free       : boolean;
    pending    : boolean;
    tail       : boolean;
    line       : line_t;
    pred       : slot_t;
    pred_valid : boolean;
    linked     : boolean;
    walk       : boolean;
    freeing    : freeing_t;
    responded  : boolean;
    older      : array [slot_t] of boolean;
  end;

  slot_table_t : array [slot_t] of slot_state_t;

  link_record_t : record
    successor : slot_t;
    tag       : slot_t;
  end;

  link_memory_t : array [slot_t] of link_record_t;

  stage_t : record
    full       : boolean;
    ordered    : boolean;
    slot       : slot_t;
    tag        : slot_t;
    pred       : slot_t;
    pred_valid : boolean;
  end;

  candidate_t : record
    valid : boolean;
    slot  : slot_t;
    tag   : slot_t;
    run   : run_t;
  end;

  read_register_t : record
    valid  : boolean;
    slot   : slot_t;
    linked : boolean;
    entry  : link_record_t;
  end;

var
  slots       : slot_table_t;
  link_memory : link_memory_t;
  buffer      : array [slot_t] of slot_t;
  c2          : stage_t;
  c3          : stage_t;
  c4          : stage_t;
  candidate   : candidate_t;
  pointer     : slot_t;
  registered  : read_register_t;
  stopped     : boolean;

function bank(s : slot_t) : bank_t;
begin
  return s % BANKS;
end;

-- response 2 + s is the ordered response of slot s
function response_slot(r : response_t) : slot_t;
begin
  return r - 2;
end;

function response_allowed(r : response_t) : boolean;
begin
  if r = NO_RESPONSE | r = UNORDERED then
    return true;
  end;
  if slots[response_slot(r)].pending then
    return !slots[response_slot(r)].responded;
  end;
  return false;
end;

-- descriptor 1 + l is an ordered descriptor on line l
function descriptor_allowed(d : descriptor_t) : boolean;
begin
  if d = NO_DESCRIPTOR then
    return true;
  end;
  return exists s : slot_t do slots[s].free endexists;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.full := false;
end;

procedure clear_candidate(var next : candidate_t);
begin
  undefine next;
  next.valid := false;
end;

-- checks at the decision, which fixes the FIFO order
procedure deliver(s : slot_t);
begin
  assert slots[s].pending "delivery of a slot that is not pending";
  for q : slot_t do
    assert !slots[s].older[q] "ordered read delivered ahead of an older read on its line";
  end;
  for x : slot_t do
    if !slots[x].free then
      slots[x].older[s] := false;
    end;
  end;
end;

procedure allocate(line : line_t; before : slot_table_t);
var
  n     : slot_t;
  p     : slot_t;
  found : boolean;
begin
  found := false;
  for q : slot_t do
    if before[q].pending then
      if before[q].tail & before[q].line = line then
        assert !found "two tails on one line";
        found := true;
        p := q;
      end;
    end;
  end;

  for q := SLOTS-1 to 0 by -1 do
    if before[q].free then
      n := q;
    end;
  end;

  slots[n].free := false;
  slots[n].pending := true;
  slots[n].tail := true;
  slots[n].line := line;
  slots[n].linked := false;
  slots[n].walk := false;
  slots[n].freeing := KEEP;
  slots[n].responded := false;
  if found then
    slots[n].pred := p;
    slots[n].pred_valid := true;
    slots[p].tail := false;
  else
    undefine slots[n].pred;
    slots[n].pred_valid := false;
  end;

  for q : slot_t do
    slots[n].older[q] := false;
    if before[q].pending then
      if before[q].line = line then
        slots[n].older[q] := true;
      end;
    end;
  end;
end;

procedure free_slot(x : slot_t);
begin
  assert !slots[x].pending & !slots[x].walk "freed slot still in use";
  assert isundefined(buffer[x]) "freed slot still holds a response";
  if slots[x].freeing = FREE_EMPTY then
    assert !slots[x].linked "slot freed with an unread record";
  end;

  slots[x].free := true;
  slots[x].freeing := KEEP;
  undefine slots[x].tail;
  undefine slots[x].line;
  undefine slots[x].pred;
  undefine slots[x].pred_valid;
  undefine slots[x].linked;
  undefine slots[x].responded;
  undefine slots[x].older;
  undefine link_memory[x];

  for q : slot_t do
    if !slots[q].free then
      if slots[q].pred_valid then
        if slots[q].pred = x then
          slots[q].pred_valid := false;
          undefine slots[q].pred;
        end;
      end;
    end;
  end;
end;

procedure check_record(holder : slot_t; memory : link_memory_t);
var
  s : slot_t;
begin
  s := memory[holder].successor;
  assert !isundefined(buffer[s]) "record names a slot with no waiting response";
  assert slots[s].pred_valid "record names a slot without a predecessor";
  assert slots[s].pred = holder "record names a slot of another predecessor";
end;

ruleset response : response_t; descriptor : descriptor_t; stall : boolean do
rule "cycle"
  response_allowed(response) & descriptor_allowed(descriptor) & (!stall | FIFO_STALLS) &
  (!stopped | (response != UNORDERED & descriptor = NO_DESCRIPTOR))
==>
var
  before      : slot_table_t;
  memory      : link_memory_t;
  next        : candidate_t;
  s           : slot_t;
  p           : slot_t;
  c           : slot_t;
  w           : slot_t;
  bypass      : boolean;
  wait        : boolean;
  own         : boolean;
  walk_found  : boolean;
  may_follow  : boolean;
  forward     : boolean;
  ready       : boolean;
  released    : boolean;
begin
  before := slots;
  memory := link_memory;
  clear_candidate(next);

  -- allocation, A1 and A2 in one cycle
  if descriptor != NO_DESCRIPTOR then
    allocate(descriptor - 1, before);
  end;

  -- C4 release decision
  bypass := false;
  wait := false;
  if c4.full then
    if c4.ordered then
      s := c4.slot;
      if c4.pred_valid then
        p := c4.pred;
        wait := before[p].pending;
      end;
    end;
    bypass := !wait;
  end;

  if bypass & c4.ordered then
    assert c4.tag = s "bypassed tag belongs to another read";
    deliver(s);
    slots[s].pending := false;
    if before[s].linked then
      slots[s].walk := true;
    else
      slots[s].freeing := FREE_EMPTY;
    end;
  end;

  if wait then
    assert isundefined(buffer[s]) "buffer slot already holds a response";
    assert !before[p].linked "second record for one predecessor";
    buffer[s] := c4.tag;
    link_memory[p].successor := s;
    link_memory[p].tag := c4.tag;
    slots[p].linked := true;
  end;

  -- link memory address
  own := false;
  may_follow := false;
  if candidate.valid then
    c := candidate.slot;
    may_follow := candidate.run < CHAIN_LIMIT - 1;
    if may_follow then
      own := OLD_REGISTERED_RECORD | before[c].linked;
    end;
  end;

  walk_found := false;
  if !own then
    for i : slot_t do
      if !walk_found & before[(pointer + i) % SLOTS].walk then
        walk_found := true;
        w := (pointer + i) % SLOTS;
      end;
    end;
  end;

  -- release of the candidate
  released := false;
  if candidate.valid then
    ready := !bypass & !stall;
    if wait then
      if bank(s) = bank(c) then
        ready := false;
      end;
    end;
    if OLD_REGISTERED_RECORD & may_follow then
      ready := ready & registered.valid;
    end;

    if ready then
      released := true;
      assert !isundefined(buffer[c]) "release of an empty buffer slot";
      assert buffer[c] = c "released data belongs to another read";
      assert candidate.tag = c "released tag belongs to another read";
      deliver(c);
      slots[c].pending := false;
      undefine buffer[c];

      forward := false;
      if wait then
        forward := p = c;
      end;

      if may_follow & forward then
        next.valid := true;
        next.slot := s;
        next.tag := c4.tag;
        next.run := candidate.run + 1;
        slots[c].freeing := FREE_READ;
      elsif may_follow & own & !OLD_REGISTERED_RECORD then
        check_record(c, memory);
        next.valid := true;
        next.slot := memory[c].successor;
        next.tag := memory[c].tag;
        next.run := candidate.run + 1;
        slots[c].freeing := FREE_READ;
      elsif may_follow & own then
        assert registered.slot = c "registered record of another slot";
        if registered.linked then
          check_record(c, memory);
          next.valid := true;
          next.slot := registered.entry.successor;
          next.tag := registered.entry.tag;
          next.run := candidate.run + 1;
          slots[c].freeing := FREE_READ;
        else
          slots[c].freeing := FREE_EMPTY;
        end;
      else
        -- At the chain limit the record, even a forwarded one, is left for the walk vector.
        if !may_follow & (before[c].linked | forward) then
          slots[c].walk := true;
        else
          slots[c].freeing := FREE_EMPTY;
        end;
        if walk_found then
          check_record(w, memory);
          next.valid := true;
          next.slot := memory[w].successor;
          next.tag := memory[w].tag;
          next.run := 0;
          slots[w].walk := false;
          slots[w].freeing := FREE_READ;
          pointer := (w + 1) % SLOTS;
        end;
      end;
    else
      next := candidate;
    end;
  elsif walk_found then
    check_record(w, memory);
    next.valid := true;
    next.slot := memory[w].successor;
    next.tag := memory[w].tag;
    next.run := 0;
    slots[w].walk := false;
    slots[w].freeing := FREE_READ;
    pointer := (w + 1) % SLOTS;
  end;

  -- old read register: address in this cycle, data used in the next
  undefine registered;
  registered.valid := false;
  if OLD_REGISTERED_RECORD & own & !released then
    registered.valid := true;
    registered.slot := c;
    registered.linked := before[c].linked;
    if before[c].linked then
      registered.entry := memory[c];
    end;
  end;

  -- slots retired or walked in the previous cycle
  for x : slot_t do
    if before[x].freeing != KEEP then
      free_slot(x);
    end;
  end;

  -- arrival stages
  if c3.full & c3.ordered then
    c4 := c3;
    c4.pred_valid := before[c3.slot].pred_valid;
    if c4.pred_valid then
      c4.pred := before[c3.slot].pred;
    end;
  else
    c4 := c3;
  end;
  c3 := c2;
  clear_stage(c2);
  if response = UNORDERED then
    c2.full := true;
    c2.ordered := false;
  elsif response != NO_RESPONSE then
    s := response_slot(response);
    c2.full := true;
    c2.ordered := true;
    c2.slot := s;
    c2.tag := s;
    slots[s].responded := true;
  end;

  candidate := next;
end;
end;

-- The NoC may stop issuing reads at any time. What is in flight must then drain,
-- or the state stops changing and is reported as a deadlock.
rule "last descriptor"
  !stopped
==>
begin
  stopped := true;
end;

rule "first descriptor"
  stopped & !c2.full & !c3.full & !c4.full &
  forall s : slot_t do !slots[s].pending endforall
==>
begin
  stopped := false;
end;

startstate
begin
  undefine slots;
  for s : slot_t do
    slots[s].free := true;
    slots[s].pending := false;
    slots[s].walk := false;
    slots[s].freeing := KEEP;
  end;
  undefine link_memory;
  undefine buffer;
  clear_stage(c2);
  clear_stage(c3);
  clear_stage(c4);
  clear_candidate(candidate);
  pointer := 0;
  undefine registered;
  registered.valid := false;
  stopped := false;
end;

-- Ownership
invariant "a slot is free, pending or in the walk vector"
  forall s : slot_t do
    (slots[s].free -> (!slots[s].pending & !slots[s].walk & slots[s].freeing = KEEP)) &
    !(slots[s].pending & slots[s].walk)
  endforall;

invariant "a waiting response belongs to a pending slot"
  forall s : slot_t do
    !isundefined(buffer[s]) -> slots[s].pending
  endforall;

invariant "the candidate waits in the buffer"
  candidate.valid -> (slots[candidate.slot].pending & !isundefined(buffer[candidate.slot]));

invariant "one pending tail per line"
  forall s : slot_t do
    forall q : slot_t do
      (s != q & slots[s].pending & slots[q].pending) ->
        !(slots[s].tail & slots[q].tail & slots[s].line = slots[q].line)
    endforall
  endforall;

-- No stuck state
invariant "every waiting response is the candidate or named by a live record"
  forall s : slot_t do
    !isundefined(buffer[s]) ->
      ((candidate.valid & candidate.slot = s) |
       exists p : slot_t do
         !slots[p].free & (slots[p].pending | slots[p].walk) &
         (slots[p].linked & link_memory[p].successor = s)
       endexists)
  endforall;

-- Collisions the run must reach
cover "a bypass in C4 while a candidate waits"
  candidate.valid & c4.full &
  (!c4.ordered | !c4.pred_valid | !slots[c4.pred].pending);

cover "a response in C4 waits on the candidate's bank"
  candidate.valid & c4.full & c4.ordered & c4.pred_valid &
  slots[c4.pred].pending & c4.pred != candidate.slot &
  bank(c4.slot) = bank(candidate.slot);

cover "a response in C4 links to the candidate"
  candidate.valid & c4.full & c4.ordered & c4.pred_valid & c4.pred = candidate.slot;

cover "the candidate reaches the chain limit with a record"
  candidate.valid & candidate.run = CHAIN_LIMIT - 1 & slots[candidate.slot].linked;

cover "three responses wait"
  exists s : slot_t do
    exists q : slot_t do
      exists r : slot_t do
        s < q & q < r &
        !isundefined(buffer[s]) & !isundefined(buffer[q]) & !isundefined(buffer[r])
      endexists
    endexists
  endexists;

cover "every slot in use"
  forall s : slot_t do !slots[s].free endforall;
