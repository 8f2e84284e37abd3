-- Tongatapu-ROB message-level protocol, one message per rule firing

const
  READS        : 5;
  SLOTS        : 4;
  LINES        : 2;
  FIFO_DEPTH   : 3;
  CREDIT_LIMIT : 2;   -- at most FIFO_DEPTH - 1, as 63 of 64 in the design

  -- Set true for the old link-memory timing: a release uses the candidate's
  -- record as read by an earlier step.
  OLD_REGISTERED_RECORD : false;

type
  read_t  : scalarset(READS);
  slot_t  : 0..SLOTS-1;
  line_t  : 0..LINES-1;
  count_t : 0..FIFO_DEPTH;
  entry_t : 0..FIFO_DEPTH-1;
  slot_state_t : enum { FREE, PENDING, WALK };

  read_info_t : record
    issued  : boolean;
    ordered : boolean;
    line    : line_t;
    at_link : boolean;
    older   : array [read_t] of boolean;
  end;

  link_record_t : record
    successor : slot_t;
    tag       : read_t;
  end;

  slot_info_t : record
    state      : slot_state_t;
    tag        : read_t;
    line       : line_t;
    tail       : boolean;
    pred       : slot_t;
    pred_valid : boolean;
    linked     : boolean;
    arrived    : boolean;
    link       : link_record_t;
    data       : read_t;
  end;

  candidate_t : record
    valid : boolean;
    slot  : slot_t;
    tag   : read_t;
  end;

  read_register_t : record
    valid  : boolean;
    linked : boolean;
    link   : link_record_t;
  end;

  fifo_entry_t : record
    tag  : read_t;
    data : read_t;
    copy : boolean;
  end;

var
  reads      : array [read_t] of read_info_t;
  slots      : array [slot_t] of slot_info_t;
  candidate  : candidate_t;
  registered : read_register_t;
  fifo       : array [entry_t] of fifo_entry_t;
  used       : count_t;
  owed       : 0..CREDIT_LIMIT;
  copied     : boolean;
  stopped    : boolean;

procedure push(tag : read_t; data : read_t; copy : boolean);
begin
  assert used < FIFO_DEPTH "response with no FIFO entry";
  fifo[used].tag := tag;
  fifo[used].data := data;
  fifo[used].copy := copy;
  used := used + 1;
end;

procedure free_slot(s : slot_t; record_read : boolean);
begin
  assert slots[s].state != FREE "slot freed twice";
  assert isundefined(slots[s].data) "slot freed with a waiting response";
  if !record_read then
    assert !slots[s].linked "slot freed with an unread record";
  end;

  undefine slots[s];
  slots[s].state := FREE;

  for q : slot_t do
    if slots[q].state != FREE then
      if slots[q].pred_valid then
        if slots[q].pred = s then
          slots[q].pred_valid := false;
          undefine slots[q].pred;
        end;
      end;
    end;
  end;
end;

procedure check_record(holder : slot_t; link : link_record_t);
var
  s : slot_t;
begin
  s := link.successor;
  assert slots[s].state = PENDING "record names a slot that is not pending";
  assert !isundefined(slots[s].data) "record names a slot with no waiting response";
  assert slots[s].tag = link.tag "record carries the tag of another read";
  assert slots[s].pred_valid "record names a slot without a predecessor";
  assert slots[s].pred = holder "record names a slot of another predecessor";
end;

-- tag match over the pending slots that have no response yet
function pending_slot(r : read_t; var s : slot_t) : boolean;
begin
  for q : slot_t do
    if slots[q].state = PENDING & !slots[q].arrived then
      if slots[q].tag = r then
        s := q;
        return true;
      end;
    end;
  end;
  return false;
end;

-- Descriptor, NoC to block
ruleset r : read_t; line : line_t do
rule "ordered descriptor"
  !stopped & !reads[r].issued & exists s : slot_t do slots[s].state = FREE endexists
==>
var
  n     : slot_t;
  p     : slot_t;
  found : boolean;
begin
  reads[r].issued := true;
  reads[r].ordered := true;
  reads[r].line := line;
  reads[r].at_link := true;
  for q : read_t do
    reads[r].older[q] := false;
    if reads[q].issued & q != r then
      if reads[q].ordered then
        reads[r].older[q] := reads[q].line = line;
      end;
    end;
  end;

  found := false;
  for q : slot_t do
    if slots[q].state = PENDING then
      if slots[q].tail & slots[q].line = line then
        assert !found "two tails on one line";
        found := true;
        p := q;
      end;
    end;
  end;

  for q := SLOTS-1 to 0 by -1 do
    if slots[q].state = FREE then
      n := q;
    end;
  end;

  slots[n].state := PENDING;
  slots[n].tag := r;
  slots[n].line := line;
  slots[n].tail := true;
  slots[n].linked := false;
  slots[n].arrived := false;
  slots[n].pred_valid := found;
  if found then
    slots[n].pred := p;
    slots[p].tail := false;
  end;
end;
end;

ruleset r : read_t do
rule "unordered descriptor"
  !stopped & !reads[r].issued
==>
begin
  reads[r].issued := true;
  reads[r].ordered := false;
  reads[r].at_link := true;
  for q : read_t do
    reads[r].older[q] := false;
  end;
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
  stopped & forall r : read_t do !reads[r].issued endforall
==>
begin
  stopped := false;
end;

-- A credit leaves one entry unclaimed, because in the design a release and a
-- credit can each take an entry in the same cycle.
rule "credit"
  owed < CREDIT_LIMIT & used + owed < FIFO_DEPTH - 1
==>
begin
  owed := owed + 1;
end;

-- Response, link to block
procedure arrive(r : read_t; copy : boolean);
var
  s    : slot_t;
  p    : slot_t;
  wait : boolean;
begin
  owed := owed - 1;

  if !pending_slot(r, s) then
    assert copy | !reads[r].ordered "ordered response finds no pending slot";
    push(r, r, copy);
  else
    assert reads[r].ordered "unordered response matches a slot";
    slots[s].arrived := true;
    wait := false;
    if slots[s].pred_valid then
      p := slots[s].pred;
      wait := slots[p].state = PENDING;
    end;

    if wait then
      assert isundefined(slots[s].data) "slot already holds a response";
      assert !slots[p].linked "second record for one predecessor";
      slots[s].data := r;
      slots[p].link.successor := s;
      slots[p].link.tag := r;
      slots[p].linked := true;
    else
      push(r, r, false);
      if slots[s].linked then
        slots[s].state := WALK;
      else
        free_slot(s, false);
      end;
    end;
  end;
end;

ruleset r : read_t do
rule "response"
  reads[r].issued & reads[r].at_link & owed > 0
==>
begin
  reads[r].at_link := false;
  arrive(r, false);
end;
end;

-- The link may send a second response with the tag of a read whose first
-- response waits in the buffer. It must go out unordered. One at a time is
-- enough, and none after the NoC stops, so that a stuck read is still seen.
ruleset r : read_t do
rule "second response"
  !stopped & !copied & reads[r].issued & !reads[r].at_link & owed > 0 &
  exists s : slot_t do
    slots[s].state = PENDING & slots[s].tag = r & !isundefined(slots[s].data)
  endexists
==>
begin
  copied := true;
  arrive(r, true);
end;
end;

-- Walk vector read, any retired slot with a record
ruleset w : slot_t do
rule "walk"
  !candidate.valid & slots[w].state = WALK
==>
begin
  assert slots[w].linked "walk slot without a record";
  check_record(w, slots[w].link);
  candidate.valid := true;
  candidate.slot := slots[w].link.successor;
  candidate.tag := slots[w].link.tag;
  free_slot(w, true);
end;
end;

rule "candidate record read"
  OLD_REGISTERED_RECORD & candidate.valid
==>
begin
  registered.valid := true;
  registered.linked := slots[candidate.slot].linked;
  if registered.linked then
    registered.link := slots[candidate.slot].link;
  else
    undefine registered.link;
  end;
end;

-- Release, buffer to output. Not following a record stands for the chain limit.
ruleset follow : boolean do
rule "release"
  candidate.valid & used + owed < FIFO_DEPTH &
  (!OLD_REGISTERED_RECORD | registered.valid)
==>
var
  c      : slot_t;
  known  : boolean;
  link   : link_record_t;
begin
  c := candidate.slot;
  assert slots[c].state = PENDING "release of a slot that is not pending";
  assert slots[c].tag = candidate.tag "candidate tag belongs to another read";
  assert !isundefined(slots[c].data) "release of an empty buffer slot";
  push(candidate.tag, slots[c].data, false);
  undefine slots[c].data;

  if OLD_REGISTERED_RECORD then
    known := registered.linked;
    if known then
      link := registered.link;
    end;
  else
    known := slots[c].linked;
    if known then
      link := slots[c].link;
    end;
  end;
  undefine registered;
  registered.valid := false;

  if known & follow then
    check_record(c, link);
    candidate.slot := link.successor;
    candidate.tag := link.tag;
    free_slot(c, true);
  elsif known then
    slots[c].state := WALK;
    undefine candidate;
    candidate.valid := false;
  else
    free_slot(c, false);
    undefine candidate;
    candidate.valid := false;
  end;
end;
end;

-- Delivery, block to NoC
rule "delivery"
  used > 0
==>
var
  r : read_t;
begin
  r := fifo[0].tag;
  assert reads[r].issued "delivery of a read that is not outstanding";
  assert !reads[r].at_link "delivery ahead of the response";
  assert fifo[0].data = r "delivery carries the data of another read";

  -- A second response comes out ahead of the first, which still waits.
  if fifo[0].copy then
    copied := false;
  else
    for q : read_t do
      assert !reads[r].older[q] "ordered read delivered ahead of an older read on its line";
    end;

    undefine reads[r];
    reads[r].issued := false;
    for q : read_t do
      if reads[q].issued then
        reads[q].older[r] := false;
      end;
    end;
  end;

  for i : entry_t do
    if i + 1 < used then
      fifo[i] := fifo[i + 1];
    end;
  end;
  used := used - 1;
  undefine fifo[used];
end;

startstate
begin
  undefine reads;
  for r : read_t do
    reads[r].issued := false;
  end;
  undefine slots;
  for s : slot_t do
    slots[s].state := FREE;
  end;
  undefine candidate;
  candidate.valid := false;
  undefine registered;
  registered.valid := false;
  undefine fifo;
  used := 0;
  owed := 0;
  copied := false;
  stopped := false;
end;

-- Ownership
invariant "a pending slot belongs to one outstanding ordered read"
  forall s : slot_t do
    slots[s].state = PENDING ->
      (reads[slots[s].tag].issued & reads[slots[s].tag].ordered &
       forall q : slot_t do
         (q != s & slots[q].state = PENDING) -> slots[q].tag != slots[s].tag
       endforall)
  endforall;

invariant "the candidate waits in the buffer"
  candidate.valid ->
    (slots[candidate.slot].state = PENDING & !isundefined(slots[candidate.slot].data));

invariant "credits and FIFO entries stay within the FIFO"
  used + owed <= FIFO_DEPTH;

-- No stuck state
invariant "every waiting response is the candidate or named by a live record"
  forall s : slot_t do
    (slots[s].state = PENDING & !isundefined(slots[s].data)) ->
      ((candidate.valid & candidate.slot = s) |
       exists p : slot_t do
         slots[p].state != FREE &
         (slots[p].linked & slots[p].link.successor = s)
       endexists)
  endforall;

-- Deadlock
liveness "every read is delivered"
  forall r : read_t do !reads[r].issued endforall;

-- Collisions the run must reach
cover "three responses wait"
  exists s : slot_t do
    exists q : slot_t do
      exists r : slot_t do
        s < q & q < r &
        !isundefined(slots[s].data) & !isundefined(slots[q].data) & !isundefined(slots[r].data)
      endexists
    endexists
  endexists;

cover "a slot in the walk vector while a candidate waits"
  candidate.valid & exists s : slot_t do slots[s].state = WALK endexists;

cover "a waiting candidate finds every FIFO entry taken or owed"
  candidate.valid & used + owed = FIFO_DEPTH;

cover "every slot in use"
  forall s : slot_t do slots[s].state != FREE endforall;

cover "a second response in the FIFO"
  exists i : entry_t do i < used & fifo[i].copy endexists;

cover "two slots in the walk vector"
  exists s : slot_t do
    exists q : slot_t do s != q & slots[s].state = WALK & slots[q].state = WALK endexists
  endexists;
