-- Tongatapu-ROB release pipeline, one rule firing per lclk cycle

const
  SLOTS       : 4;
  BANKS       : 2;   -- bank = slot mod 2 (slot[1:0] in the design)
  QUARTERS    : 4;
  LINES       : 2;
  CHAIN_LIMIT : 3;   -- 16 in the design
  FIFO_STALLS : true;
  NOC_STOPS   : true;

  -- Set true for the first plan: the record and its valid bit come from a read
  -- made in the cycle before the release, a new candidate waits a cycle for that
  -- read, and only a link made in the releasing cycle is forwarded.
  OLD_REGISTERED_RECORD : false;

  -- Set true to drop the forward of a link made in the cycle before the release (F1).
  NO_SECOND_FORWARD : false;

  -- rule inputs, quiet values first so that traces stay short
  NO_RESPONSE   : 0;
  UNORDERED     : 1;
  NO_DESCRIPTOR : 0;

type
  slot_t       : 0..SLOTS-1;
  count_t      : 0..SLOTS;
  bank_t       : 0..BANKS-1;
  quarter_t    : 0..QUARTERS-1;
  line_t       : 0..LINES-1;
  chain_t      : 0..CHAIN_LIMIT-1;
  response_t   : 0..SLOTS+1;
  descriptor_t : 0..LINES;

  row_t : record
    free      : boolean;
    available : boolean;
    pending   : boolean;
    tail      : boolean;
    line      : line_t;
    pred      : slot_t;
    pred_live : boolean;
    linked    : boolean;
    arrived   : boolean;
    older     : array [slot_t] of boolean;
  end;

  rows_t : array [slot_t] of row_t;

  link_record_t : record
    successor : slot_t;
    tag       : slot_t;
    hint      : boolean;
  end;

  memory_t : array [slot_t] of link_record_t;

  slot_register_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  descriptor_stage_t : record
    valid : boolean;
    line  : line_t;
  end;

  allocation_t : record
    valid     : boolean;
    slot      : slot_t;
    line      : line_t;
    same_line : boolean;
    matched   : boolean;
    pred      : slot_t;
  end;

  match_stage_t : record
    valid : boolean;
    hit   : boolean;
    slot  : slot_t;
  end;

  decision_stage_t : record
    valid        : boolean;
    hit          : boolean;
    slot         : slot_t;
    pred         : slot_t;
    pred_pending : boolean;
    linked       : boolean;
  end;

  forward_t : record
    valid : boolean;
    pred  : slot_t;
    entry : link_record_t;
  end;

  candidate_t : record
    valid : boolean;
    slot  : slot_t;
    tag   : slot_t;
    chain : chain_t;
  end;

  read_port_t : record
    chain : boolean;
    walk  : boolean;
    slot  : slot_t;
  end;

var
  rows        : rows_t;
  link_memory : memory_t;
  buffer      : array [slot_t] of slot_t;
  turn        : quarter_t;
  a1          : descriptor_stage_t;
  a2          : allocation_t;
  c3          : match_stage_t;
  c4          : decision_stage_t;
  retiring    : slot_register_t;
  forward     : forward_t;
  candidate   : candidate_t;
  port        : read_port_t;
  queue       : array [slot_t] of slot_t;
  queued      : count_t;
  inserting   : slot_register_t;
  free_retire : slot_register_t;
  free_walk   : slot_register_t;
  stopped     : boolean;

function bank(s : slot_t) : bank_t;
begin
  return s % BANKS;
end;

function quarter(s : slot_t) : quarter_t;
begin
  return s % QUARTERS;
end;

function waiting(s : slot_t) : boolean;
begin
  return rows[s].pending & !isundefined(buffer[s]);
end;

function queued_at(s : slot_t) : boolean;
begin
  for i : slot_t do
    if i < queued then
      if queue[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function holders(s : slot_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  if rows[s].free then n := n + 1; end;
  if rows[s].pending then n := n + 1; end;
  if a2.valid & a2.slot = s then n := n + 1; end;
  if free_retire.valid & free_retire.slot = s then n := n + 1; end;
  if free_walk.valid & free_walk.slot = s then n := n + 1; end;
  if inserting.valid & inserting.slot = s then n := n + 1; end;
  if queued_at(s) then n := n + 1; end;
  return n;
end;

function reserved() : count_t;
var
  n : count_t;
begin
  n := 0;
  for s : slot_t do
    if !rows[s].free then
      n := n + 1;
    end;
  end;
  if a1.valid & n < SLOTS then
    n := n + 1;
  end;
  return n;
end;

-- response 2 + s carries the tag of slot s
function response_slot(r : response_t) : slot_t;
begin
  return r - 2;
end;

function response_allowed(r : response_t) : boolean;
begin
  if r = NO_RESPONSE | r = UNORDERED then
    return true;
  end;
  return rows[response_slot(r)].pending;
end;

function first_response(r : response_t) : boolean;
begin
  if r = NO_RESPONSE then
    return true;
  end;
  if r = UNORDERED then
    return false;
  end;
  return !rows[response_slot(r)].arrived;
end;

-- descriptor 1 + l is an ordered descriptor on line l
function descriptor_allowed(d : descriptor_t) : boolean;
begin
  if d = NO_DESCRIPTOR then
    return true;
  end;
  if a1.valid & !exists s : slot_t do rows[s].available endexists then
    return false;
  end;
  return reserved() < SLOTS;
end;

-- The hint of a stale record is an input, used only where it can matter: after
-- a wrong guess, with a walk slot waiting and the next candidate below the limit.
function stale_hint_allowed(h : boolean) : boolean;
begin
  if !h then
    return true;
  end;
  return candidate.valid & port.chain & queued > 0 & candidate.chain + 2 < CHAIN_LIMIT &
         !rows[candidate.slot].linked;
end;

-- checks at the decision, which fixes the FIFO order
procedure deliver(s : slot_t);
begin
  assert rows[s].pending "delivery of a slot that is not pending";
  for q : slot_t do
    assert !rows[s].older[q] "ordered read delivered ahead of an older read on its line";
  end;
  for x : slot_t do
    if rows[x].pending then
      rows[x].older[s] := false;
    end;
  end;
end;

procedure retire_row(s : slot_t);
begin
  rows[s].pending := false;
  undefine rows[s].tail;
  undefine rows[s].line;
  undefine rows[s].pred;
  undefine rows[s].pred_live;
  undefine rows[s].arrived;
  undefine rows[s].older;
end;

procedure free_slot(x : slot_t);
begin
  assert !rows[x].free & !rows[x].pending "freed slot is not retired";
  assert !queued_at(x) "freed slot still in the walk queue";
  assert isundefined(buffer[x]) "freed slot still holds a response";
  rows[x].free := true;
  undefine rows[x].linked;
  undefine link_memory[x];
end;

procedure check_record(entry : link_record_t);
begin
  assert waiting(entry.successor) "record names a slot with no waiting response";
  assert entry.tag = entry.successor "record carries the tag of another read";
end;

-- A2 row write
procedure write_row(now : rows_t);
var
  n    : slot_t;
  live : boolean;
begin
  n := a2.slot;
  live := false;
  if a2.same_line then
    live := true;
  elsif a2.matched then
    live := now[a2.pred].pending;
  end;

  rows[n].pending := true;
  rows[n].tail := true;
  rows[n].line := a2.line;
  rows[n].linked := false;
  rows[n].arrived := false;
  rows[n].pred_live := live;
  if live then
    rows[n].pred := a2.pred;
  else
    undefine rows[n].pred;
  end;

  if a2.same_line | a2.matched then
    if now[a2.pred].pending then
      rows[a2.pred].tail := false;
    end;
  end;

  for q : slot_t do
    rows[n].older[q] := false;
    if now[q].pending then
      rows[n].older[q] := now[q].line = a2.line;
    end;
  end;
end;

ruleset response : response_t; descriptor : descriptor_t; stall : boolean; stale_hint : boolean do
rule "cycle"
  response_allowed(response) & descriptor_allowed(descriptor) & (!stall | FIFO_STALLS) &
  stale_hint_allowed(stale_hint) &
  (!stopped | (descriptor = NO_DESCRIPTOR & first_response(response)))
==>
var
  now          : rows_t;
  memory       : memory_t;
  c4_record    : link_record_t;
  read_entry   : link_record_t;
  entry        : link_record_t;
  next         : candidate_t;
  next_port    : read_port_t;
  next_c4      : decision_stage_t;
  next_a2      : allocation_t;
  s            : slot_t;
  c            : slot_t;
  p            : slot_t;
  n            : slot_t;
  tail_slot    : slot_t;
  pred         : slot_t;
  insert_slot  : slot_t;
  k            : quarter_t;
  wait         : boolean;
  bypass       : boolean;
  retire       : boolean;
  grant        : boolean;
  c4_linked    : boolean;
  cand_linked  : boolean;
  chain_open   : boolean;
  follow_open  : boolean;
  forward_now  : boolean;
  forward_last : boolean;
  chain_ready  : boolean;
  follow       : boolean;
  follow_guess : boolean;
  advance      : boolean;
  take_walk    : boolean;
  use_forward  : boolean;
  read_valid   : boolean;
  insert       : boolean;
  walk_ready   : boolean;
  pick_valid   : boolean;
  hint         : boolean;
  to_chain     : boolean;
  take         : boolean;
  matched      : boolean;
  gone         : boolean;
begin
  now := rows;
  memory := link_memory;

  -- C4 decision
  wait := false;
  bypass := false;
  retire := false;
  c4_linked := false;
  if c4.valid then
    if c4.hit then
      wait := c4.pred_pending;
      s := c4.slot;
      c4_linked := c4.linked | (forward.valid & forward.pred = s);
      c4_record.successor := s;
      c4_record.tag := s;
      c4_record.hint := c4_linked;
      if wait then
        p := c4.pred;
      end;
    end;
    bypass := !wait;
    retire := bypass & c4.hit;
  end;

  -- candidate state
  walk_ready := queued > 0;
  cand_linked := false;
  chain_open := false;
  follow_open := false;
  forward_now := false;
  forward_last := false;
  if candidate.valid then
    c := candidate.slot;
    cand_linked := now[c].linked;
    chain_open := candidate.chain != CHAIN_LIMIT - 1 | !walk_ready;
    follow_open := candidate.chain + 2 < CHAIN_LIMIT | !walk_ready;
    forward_now := wait & p = c;
    if !OLD_REGISTERED_RECORD & !NO_SECOND_FORWARD then
      forward_last := forward.valid & forward.pred = c;
    end;
    if OLD_REGISTERED_RECORD & chain_open then
      cand_linked := port.chain & now[c].linked & !(forward.valid & forward.pred = c);
    end;
  end;

  -- release grant
  grant := false;
  if candidate.valid & !stall then
    if !c4.valid then
      grant := true;
    elsif wait then
      grant := bank(s) != bank(c);
    end;
    if OLD_REGISTERED_RECORD & chain_open & !port.chain then
      grant := false;
    end;
  end;

  -- The macro returns the old half-word when the record is written at the
  -- edge of the read, and a slot with no record holds a stale one.
  read_valid := false;
  if port.chain | port.walk then
    if !isundefined(port.slot) then
      if !(forward.valid & forward.pred = port.slot) & !isundefined(memory[port.slot].successor) then
        read_valid := true;
        read_entry := memory[port.slot];
      end;
    end;
  end;

  -- next candidate
  chain_ready := forward_now | forward_last | (port.chain & cand_linked);
  follow := grant & chain_ready & chain_open;
  follow_guess := grant & chain_open & (forward_now | forward_last | port.chain);
  advance := !candidate.valid | grant;
  take_walk := port.walk & advance & !(grant & chain_open & (forward_now | forward_last));
  use_forward := (forward_now | forward_last) & chain_open;

  undefine next;
  next.valid := false;
  if follow then
    if forward_now then
      entry := c4_record;
    elsif use_forward then
      entry := forward.entry;
    else
      assert read_valid "release follows a stale record";
      entry := read_entry;
    end;
    next.valid := true;
    next.slot := entry.successor;
    next.tag := entry.tag;
    next.chain := (candidate.chain = CHAIN_LIMIT - 1) ? CHAIN_LIMIT - 1 : candidate.chain + 1;
  elsif take_walk then
    assert read_valid "walk read returns no record";
    assert port.slot = queue[0] "walk record read from another slot";
    entry := read_entry;
    next.valid := true;
    next.slot := entry.successor;
    next.tag := entry.tag;
    next.chain := 0;
  end;

  -- walk queue insert
  insert := false;
  if grant then
    insert := (cand_linked | forward_now) & !follow;
    insert_slot := c;
  elsif retire then
    insert := c4_linked;
    insert_slot := s;
  end;

  -- link memory read for the next cycle
  undefine next_port;
  next_port.chain := false;
  next_port.walk := false;
  if !advance then
    to_chain := (OLD_REGISTERED_RECORD | cand_linked) & chain_open;
    if to_chain then
      next_port.slot := c;
    end;
  elsif follow_guess then
    if forward_now then
      hint := c4_linked;
    elsif forward_last then
      hint := forward.entry.hint;
    elsif read_valid then
      hint := read_entry.hint;
    else
      hint := stale_hint;
    end;
    to_chain := (hint | !walk_ready) & follow_open & !OLD_REGISTERED_RECORD;
    if to_chain then
      if forward_now then
        next_port.slot := s;
      elsif forward_last then
        next_port.slot := forward.entry.successor;
      elsif read_valid then
        next_port.slot := read_entry.successor;
      end;
    end;
  else
    pick_valid := port.walk ? queued > 1 : walk_ready;
    to_chain := port.walk & (read_entry.hint | !pick_valid) & !OLD_REGISTERED_RECORD;
    if to_chain then
      next_port.slot := read_entry.successor;
    end;
  end;
  if candidate.valid | port.walk | walk_ready then
    if to_chain then
      next_port.chain := true;
    elsif advance & !follow_guess then
      next_port.walk := pick_valid;
      if pick_valid then
        next_port.slot := port.walk ? queue[1] : queue[0];
      end;
    else
      next_port.walk := walk_ready;
      if walk_ready then
        next_port.slot := queue[0];
      end;
    end;
  end;

  -- slots taken in the previous cycle
  if a2.valid then
    write_row(now);
  end;

  -- C4 writes and retirement
  if wait then
    assert now[p].pending "link to a slot that is not pending";
    assert !now[p].linked "second record for one predecessor";
    assert isundefined(buffer[s]) "buffer slot already holds a response";
    buffer[s] := s;
    link_memory[p] := c4_record;
    rows[p].linked := true;
  end;

  if retire then
    deliver(s);
    retire_row(s);
  end;

  if grant then
    if c4.valid & c4.hit then
      assert bank(s) != bank(c) "release read in a bank that C4 writes";
    end;
    assert !isundefined(buffer[c]) "release of an empty buffer slot";
    assert buffer[c] = c "released data belongs to another read";
    assert candidate.tag = c "released tag belongs to another read";
    deliver(c);
    undefine buffer[c];
    retire_row(c);
  end;

  if follow | take_walk then
    check_record(entry);
  end;

  -- predecessor bits, cleared by the slot that retired in the previous cycle
  if retiring.valid then
    for x : slot_t do
      if rows[x].pending & now[x].pending then
        if now[x].pred_live then
          if now[x].pred = retiring.slot then
            rows[x].pred_live := false;
            undefine rows[x].pred;
          end;
        end;
      end;
    end;
  end;

  -- frees decided in the previous cycle
  if free_retire.valid then
    free_slot(free_retire.slot);
  end;
  if free_walk.valid then
    free_slot(free_walk.slot);
  end;

  -- A1: quarters take turns, each offering its lowest slot that was free a cycle ago
  take := false;
  if a1.valid then
    for i : quarter_t do
      if !take then
        k := (turn + i) % QUARTERS;
        for q := SLOTS-1 to 0 by -1 do
          if quarter(q) = k & now[q].available then
            take := true;
            n := q;
          end;
        end;
      end;
    end;
  end;

  for q : slot_t do
    rows[q].available := now[q].free & !(take & n = q);
  end;

  undefine next_a2;
  next_a2.valid := false;
  if take then
    rows[n].free := false;
    turn := (quarter(n) + 1) % QUARTERS;

    matched := false;
    for q : slot_t do
      if now[q].pending then
        if now[q].tail & now[q].line = a1.line then
          assert !matched "two tails on one line";
          matched := true;
          tail_slot := q;
        end;
      end;
    end;

    next_a2.valid := true;
    next_a2.slot := n;
    next_a2.line := a1.line;
    next_a2.same_line := a2.valid & a2.line = a1.line;
    next_a2.matched := matched & !next_a2.same_line;
    if next_a2.same_line then
      next_a2.pred := a2.slot;
    elsif matched then
      next_a2.pred := tail_slot;
    end;
  end;
  a2 := next_a2;

  if !a1.valid | take then
    undefine a1;
    a1.valid := false;
    if descriptor != NO_DESCRIPTOR then
      a1.valid := true;
      a1.line := descriptor - 1;
    end;
  end;

  -- C3 predecessor read, compared with the slots retiring now and in the last cycle
  undefine next_c4;
  next_c4.valid := c3.valid;
  if c3.valid then
    next_c4.hit := c3.hit;
    next_c4.pred_pending := false;
    if c3.hit then
      next_c4.slot := c3.slot;
      next_c4.linked := now[c3.slot].linked;
      if now[c3.slot].pred_live then
        pred := now[c3.slot].pred;
        gone := (retire & pred = s) | (grant & pred = c) | (retiring.valid & pred = retiring.slot);
        if !gone then
          next_c4.pred := pred;
          next_c4.pred_pending := true;
        end;
      end;
    end;
  end;
  c4 := next_c4;

  -- events the run must reach
  cover "a release waits for a C4 write to its bank"
    candidate.valid & !stall & wait & bank(s) = bank(c);
  cover "a link made in this cycle is forwarded"
    follow & forward_now;
  cover "a link made in the last cycle is forwarded"
    follow & forward_last & !forward_now;
  cover "the candidate follows its own record"
    follow & !use_forward;
  cover "a walk record gives the next candidate"
    take_walk & grant;
  cover "the chain limit sends a record to the walk queue"
    grant & !chain_open & insert;
  cover "the chain limit is passed with the walk queue empty"
    follow & candidate.chain = CHAIN_LIMIT - 1;
  cover "a read of the candidate's own half-word finds no record"
    grant & follow_guess & !follow;
  cover "a hint picks the successor's own record with a walk slot waiting"
    follow_guess & to_chain & walk_ready;
  cover "a wrong guess with a walk slot waiting"
    grant & follow_guess & !follow & walk_ready & follow_open;
  cover "a bypassed slot with a record joins the walk queue"
    retire & c4_linked;
  cover "a second response with the tag of a waiting slot"
    response > UNORDERED & now[response_slot(response)].arrived;
  cover "two descriptors on one line in consecutive cycles"
    take & next_a2.same_line;
  cover "an allocation waits for a free slot"
    a1.valid & !take;
  cover "the predecessor retires while the response is in C3"
    c3.valid & c3.hit & now[c3.slot].pred_live & !next_c4.pred_pending;

  -- C2 tag match over the pending slots without a response
  undefine c3;
  c3.valid := response != NO_RESPONSE;
  if c3.valid then
    c3.hit := false;
    if response != UNORDERED then
      if now[response_slot(response)].pending & !now[response_slot(response)].arrived then
        c3.hit := true;
        c3.slot := response_slot(response);
        rows[c3.slot].arrived := true;
      end;
    end;
  end;

  -- walk queue: the insert of the last cycle lands at the tail
  if take_walk then
    for i : slot_t do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
  end;
  if inserting.valid then
    assert queued < SLOTS "walk queue overflow";
    queue[queued] := inserting.slot;
    queued := queued + 1;
  end;

  undefine inserting;
  inserting.valid := insert;
  if insert then
    inserting.slot := insert_slot;
  end;

  -- frees for the next cycle
  undefine free_walk;
  free_walk.valid := take_walk;
  if take_walk then
    free_walk.slot := port.slot;
  end;
  undefine free_retire;
  free_retire.valid := (retire | grant) & !insert;
  if free_retire.valid then
    free_retire.slot := grant ? c : s;
  end;

  undefine retiring;
  retiring.valid := retire | grant;
  if retiring.valid then
    retiring.slot := grant ? c : s;
  end;

  undefine forward;
  forward.valid := wait;
  if wait then
    forward.pred := p;
    forward.entry := c4_record;
  end;

  if advance then
    candidate := next;
  end;
  port := next_port;
end;
end;

-- The NoC may stop issuing reads at any time. What is in flight must then drain,
-- or the state stops changing and is reported as a deadlock.
rule "last descriptor"
  NOC_STOPS & !stopped
==>
begin
  stopped := true;
end;

rule "first descriptor"
  stopped & !a1.valid & !a2.valid & !c3.valid & !c4.valid &
  forall s : slot_t do !rows[s].pending endforall
==>
begin
  stopped := false;
end;

startstate
begin
  undefine rows;
  for s : slot_t do
    rows[s].free := true;
    rows[s].available := true;
    rows[s].pending := false;
  end;
  undefine link_memory;
  undefine buffer;
  turn := 0;
  undefine a1;
  a1.valid := false;
  undefine a2;
  a2.valid := false;
  undefine c3;
  c3.valid := false;
  undefine c4;
  c4.valid := false;
  undefine retiring;
  retiring.valid := false;
  undefine forward;
  forward.valid := false;
  undefine candidate;
  candidate.valid := false;
  undefine port;
  port.chain := false;
  port.walk := false;
  undefine queue;
  queued := 0;
  undefine inserting;
  inserting.valid := false;
  undefine free_retire;
  free_retire.valid := false;
  undefine free_walk;
  free_walk.valid := false;
  stopped := false;
end;

-- Ownership
invariant "a slot is free, taken, pending or retired in exactly one place"
  forall s : slot_t do holders(s) = 1 endforall;

invariant "a slot in the walk queue holds a record"
  forall s : slot_t do
    (queued_at(s) | (inserting.valid & inserting.slot = s)) ->
      (rows[s].linked & !isundefined(link_memory[s].successor))
  endforall;

invariant "the candidate waits in the buffer"
  candidate.valid -> (waiting(candidate.slot) & candidate.tag = candidate.slot);

invariant "one pending tail per line"
  forall s : slot_t do
    forall q : slot_t do
      (s != q & rows[s].pending & rows[q].pending & rows[s].tail & rows[q].tail) ->
        rows[s].line != rows[q].line
    endforall
  endforall;

invariant "a live predecessor is pending or retired in the last cycle"
  forall s : slot_t do
    (rows[s].pending & rows[s].pred_live) ->
      (rows[rows[s].pred].pending | (retiring.valid & retiring.slot = rows[s].pred))
  endforall;

-- No stuck state
invariant "every waiting response is the candidate or named by a live record"
  forall s : slot_t do
    waiting(s) ->
      ((candidate.valid & candidate.slot = s) |
       exists p : slot_t do
         (rows[p].pending | queued_at(p) | (inserting.valid & inserting.slot = p)) &
         rows[p].linked & link_memory[p].successor = s
       endexists)
  endforall;

-- Collisions the run must reach
cover "a bypass in C4 while a candidate waits"
  candidate.valid & c4.valid & !c4.pred_pending;

cover "a response in C4 waits in the candidate's bank"
  candidate.valid & c4.valid & c4.hit & c4.pred_pending & c4.pred != candidate.slot &
  bank(c4.slot) = bank(candidate.slot);

cover "a response in C4 links to the candidate"
  candidate.valid & c4.valid & c4.hit & c4.pred_pending & c4.pred = candidate.slot;

cover "a link to the candidate made in the last cycle"
  candidate.valid & forward.valid & forward.pred = candidate.slot;

cover "the candidate at the chain limit with a record and a walk slot waiting"
  candidate.valid & candidate.chain = CHAIN_LIMIT - 1 & rows[candidate.slot].linked & queued > 0;

cover "two slots in the walk queue"
  queued >= 2;

cover "three responses wait"
  exists s : slot_t do
    exists q : slot_t do
      exists r : slot_t do
        s < q & q < r & waiting(s) & waiting(q) & waiting(r)
      endexists
    endexists
  endexists;

cover "every slot in use"
  forall s : slot_t do !rows[s].free endforall;
