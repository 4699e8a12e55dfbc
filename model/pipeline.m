-- SIZES

const
  SLOTS: 3;
  LINKS: 2;
  ORDER_DEPTH: 3;
  RETIRE_DEPTH: 3;
  TAG_CREDITS: 2;         -- per link
  OUT_CREDITS: 1;         -- flits
  FLITS: 4;               -- a 64-byte read is flits 0 and 1
  UNORDERED: LINKS;       -- source number of the unordered set
  NONE: LINKS + 1;

type
  slot_t: scalarset(SLOTS);
  link_t: 0..LINKS-1;
  source_t: 0..LINKS+1;
  flit_t: 0..FLITS-1;
  size_t: enum { Bytes64, Bytes128 };
  alloc_t: 0..8;          -- 0 none, else 1 + link + 2 * size + 4 * ordered
  flit_kind_t: enum { Next, Stray };

  entry_t: record
    allocated: boolean;
    ordered: boolean;
    link: link_t;
    size: size_t;
    mask: array [flit_t] of boolean;
    good: array [flit_t] of boolean;    -- payload
  end;

  slot_fifo_t: record
    count: 0..SLOTS;
    entries: array [0..SLOTS-1] of slot_t;
  end;

  flit_in_t: record
    valid: boolean;
    slot: slot_t;
    flit: flit_t;
    good: boolean;
    stray: boolean;       -- sent to be dropped
    taken: boolean;       -- slot taken by an allocation in the same cycle
  end;

  readout_t: record
    active: boolean;
    slot: slot_t;
    flit: flit_t;
  end;

  read_t: record
    active: boolean;
    size: size_t;
    sent: 0..FLITS;
  end;

  choice_t: record
    valid: boolean;
    slot: slot_t;
  end;

  order_list_t: record
    head: choice_t;
    next: choice_t;
    storage: slot_fifo_t;
  end;

var
  -- ALLOCATION
  free_list: slot_fifo_t;
  slots: array [slot_t] of entry_t;

  -- COMPLETION
  completion: flit_in_t;

  -- ORDER
  order: array [link_t] of order_list_t;
  unordered: array [slot_t] of boolean;
  last_source: source_t;
  tag_credits: array [link_t] of 0..TAG_CREDITS;
  pick: source_t;         -- Winner() of the state, kept for the guards

  -- READOUT
  retire_queue: slot_fifo_t;
  readout: readout_t;
  out_credits: 0..OUT_CREDITS;

  -- VAULT CONTROLLER, TOP AND CHECKS
  reads: array [slot_t] of read_t;
  tags_owed: array [link_t] of 0..TAG_CREDITS;
  expected_order: array [link_t] of slot_fifo_t;

-- FIFOS

procedure Push(var fifo: slot_fifo_t; s: slot_t; limit: 0..SLOTS);
begin
  assert fifo.count < limit "fifo overflow";
  fifo.entries[fifo.count] := s;
  fifo.count := fifo.count + 1;
end;

procedure Pop(var fifo: slot_fifo_t);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < fifo.count then
      fifo.entries[i] := fifo.entries[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entries[fifo.count];
end;

function Holds(fifo: slot_fifo_t; s: slot_t): boolean;
begin
  for i := 0 to SLOTS - 1 do
    if i < fifo.count then
      if fifo.entries[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ORDER LISTS

function Listed(list: order_list_t; s: slot_t): boolean;
begin
  if list.head.valid then
    if list.head.slot = s then
      return true;
    end;
  end;
  if list.next.valid then
    if list.next.slot = s then
      return true;
    end;
  end;
  return Holds(list.storage, s);
end;

function ListCount(list: order_list_t): 0..ORDER_DEPTH;
var n: 0..ORDER_DEPTH;
begin
  n := list.storage.count;
  if list.head.valid then
    n := n + 1;
  end;
  if list.next.valid then
    n := n + 1;
  end;
  return n;
end;

-- A pop moves the next register into the head and refills the next register
-- from the storage, so the loop itself never reads the storage.
procedure UpdateList(var list: order_list_t; pop: boolean; push: choice_t);
begin
  if pop then
    assert list.head.valid "pop of an empty order list";
    list.head := list.next;
    if list.storage.count > 0 then
      list.next.valid := true;
      list.next.slot := list.storage.entries[0];
      Pop(list.storage);
    else
      undefine list.next;
      list.next.valid := false;
    end;
  end;

  if push.valid then
    if !list.head.valid then
      list.head := push;
    elsif !list.next.valid then
      list.next := push;
    else
      Push(list.storage, push.slot, ORDER_DEPTH - 2);
    end;
  end;
end;

-- SLOT STATE

function Flits(z: size_t): 0..FLITS;
begin
  if z = Bytes64 then
    return FLITS / 2;
  end;
  return FLITS;
end;

function Complete(s: slot_t): boolean;
begin
  if !slots[s].allocated then
    return false;
  end;
  for f: flit_t do
    if f < Flits(slots[s].size) & !slots[s].mask[f] then
      return false;
    end;
  end;
  return true;
end;

-- HEAD-RETIRE PICK

function Candidate(source: source_t): boolean;
begin
  if source = UNORDERED then
    for s: slot_t do
      if unordered[s] then
        if tag_credits[slots[s].link] > 0 then
          return true;
        end;
      end;
    end;
    return false;
  end;
  if !order[source].head.valid | tag_credits[source] = 0 then
    return false;
  end;
  return Complete(order[source].head.slot);
end;

function Winner(): source_t;
var source: source_t;
begin
  for i := 1 to LINKS + 1 do
    source := (last_source + i) % (LINKS + 1);
    if Candidate(source) then
      return source;
    end;
  end;
  return NONE;
end;

function UnorderedChoice(u: slot_t): boolean;
begin
  if !unordered[u] then
    return false;
  end;
  return tag_credits[slots[u].link] > 0;
end;

-- ENVIRONMENT

function AllocationPossible(a: alloc_t): boolean;
begin
  -- without a free slot one allocation stands for every header
  return a <= 1 | free_list.count > 0;
end;

function FlitPossible(s: slot_t; kind: flit_kind_t): boolean;
begin
  switch kind
  case Next:
    return reads[s].active;
  case Stray:
    return !reads[s].active;
  end;
  return false;
end;

function FlitInput(s: slot_t; kind: flit_kind_t): flit_in_t;
var c: flit_in_t;
begin
  c.valid := true;
  c.slot := s;
  c.stray := kind != Next;
  c.good := kind = Next;
  if kind = Next then
    c.flit := reads[s].sent;
  else
    c.flit := 0;
  end;
  return c;
end;

-- ONE CORE_CLK CYCLE

procedure Cycle(a: alloc_t; c: flit_in_t; u: choice_t);
var
  alloc_taken: boolean;
  alloc_slot: slot_t;
  push: choice_t;
  alloc_link: link_t;
  alloc_ordered: boolean;
  merge_accept: boolean;
  merged: slot_t;
  winner: source_t;
  picked: slot_t;
  picked_link: link_t;
  bypass: boolean;
  send: boolean;
  last: boolean;
  loadable: boolean;
  released: slot_t;
  released_link: link_t;
begin
  -- ALLOCATION, dropped and counted in ERRORS without a free slot
  alloc_taken := a != 0 & free_list.count > 0;
  if alloc_taken then
    alloc_slot := free_list.entries[0];
    alloc_link := (a - 1) % 2;
    alloc_ordered := (a - 1) / 4 = 1;
  end;

  -- MASK MERGE from the input register
  merge_accept := false;
  if completion.valid then
    merged := completion.slot;
    if slots[merged].allocated & !completion.taken then
      if completion.flit < Flits(slots[merged].size) then
        merge_accept := !slots[merged].mask[completion.flit];
      end;
    end;
    assert merge_accept = !completion.stray "completion flit handled against its case";
  end;

  -- HEAD-RETIRE PICK
  winner := pick;
  if winner = UNORDERED then
    assert u.valid "unordered pick without a choice";
    picked := u.slot;
  elsif winner != NONE then
    picked := order[winner].head.slot;
  end;
  if winner != NONE then
    picked_link := slots[picked].link;
  end;

  -- READOUT
  send := readout.active & out_credits > 0;
  last := false;
  if send then
    assert Complete(readout.slot) "slot read out before it is complete";
    assert slots[readout.slot].good[readout.flit] "stray flit in a response";
    if readout.flit = 0 & slots[readout.slot].ordered then
      assert expected_order[slots[readout.slot].link].entries[0] = readout.slot
        "ordered response out of order";
      Pop(expected_order[slots[readout.slot].link]);
    end;
    last := readout.flit + 1 = Flits(slots[readout.slot].size);
    if last then
      released := readout.slot;
      released_link := slots[released].link;
    end;
  end;
  loadable := !readout.active | last;

  -- UPDATE ORDER LISTS AND THE UNORDERED SET
  -- An allocation that finds its order list full is made unordered and counted
  -- in ERRORS. The list's occupancy is taken before this cycle's pop.
  if alloc_taken then
    alloc_ordered := alloc_ordered & ListCount(order[alloc_link]) < ORDER_DEPTH;
  end;
  for l: link_t do
    undefine push;
    push.valid := alloc_taken & alloc_ordered & alloc_link = l;
    if push.valid then
      push.slot := alloc_slot;
    end;
    UpdateList(order[l], winner = l, push);
  end;
  if winner = UNORDERED then
    unordered[picked] := false;
  end;
  if winner != NONE then
    last_source := winner;
  end;

  -- UPDATE READOUT AND RETIRE QUEUE
  -- The queue is bypassed when it is empty and the readout is idle or sends its
  -- last flit in this cycle, so back-to-back responses leave without a gap.
  bypass := false;
  if send then
    out_credits := out_credits - 1;
    if !last then
      readout.flit := readout.flit + 1;
    end;
  end;
  if loadable then
    if retire_queue.count > 0 then
      readout.active := true;
      readout.slot := retire_queue.entries[0];
      readout.flit := 0;
      Pop(retire_queue);
    elsif winner != NONE then
      bypass := true;
      readout.active := true;
      readout.slot := picked;
      readout.flit := 0;
    else
      undefine readout;
      readout.active := false;
    end;
  end;
  if winner != NONE & !bypass then
    Push(retire_queue, picked, RETIRE_DEPTH);
  end;

  -- CREDITS
  if winner != NONE then
    tag_credits[picked_link] := tag_credits[picked_link] - 1;
  end;

  -- SLOT STATE: merge, allocation, release
  if merge_accept then
    assert slots[merged].allocated "flit written to a slot that is not allocated";
    slots[merged].mask[completion.flit] := true;
    slots[merged].good[completion.flit] := completion.good;
    if Complete(merged) & !slots[merged].ordered then
      unordered[merged] := true;
    end;
  end;

  if alloc_taken then
    Pop(free_list);
    slots[alloc_slot].allocated := true;
    slots[alloc_slot].link := alloc_link;
    slots[alloc_slot].size := ((a - 1) / 2) % 2 = 1 ? Bytes128 : Bytes64;
    slots[alloc_slot].ordered := alloc_ordered;
    for f: flit_t do
      slots[alloc_slot].mask[f] := false;
    end;
    if alloc_ordered then
      Push(expected_order[alloc_link], alloc_slot, SLOTS);
    end;
  end;

  if last then
    assert slots[released].allocated & !Holds(free_list, released) "slot freed twice";
    undefine slots[released];
    slots[released].allocated := false;
    Push(free_list, released, SLOTS);
    tags_owed[released_link] := tags_owed[released_link] + 1;
  end;

  -- INPUT REGISTER AND CONTROLLER
  -- The slot is free in the cycle that allocates it, so a flit to it in that
  -- cycle is marked here and dropped by the merge.
  completion := c;
  if c.valid then
    completion.taken := alloc_taken & c.slot = alloc_slot;
  end;
  if c.valid & !c.stray then
    reads[c.slot].sent := reads[c.slot].sent + 1;
    if reads[c.slot].sent = Flits(reads[c.slot].size) then
      undefine reads[c.slot];
      reads[c.slot].active := false;
    end;
  end;
  if alloc_taken then
    reads[alloc_slot].active := true;
    reads[alloc_slot].size := slots[alloc_slot].size;
    reads[alloc_slot].sent := 0;
  end;

  pick := Winner();
end;

-- INPUTS OF A CYCLE

ruleset a: alloc_t do
  rule "cycle"
    pick != UNORDERED & AllocationPossible(a)
  ==>
  var c: flit_in_t;
      u: choice_t;
  begin
    undefine c;
    c.valid := false;
    undefine u;
    u.valid := false;
    Cycle(a, c, u);
  end;

  ruleset s: slot_t; kind: flit_kind_t do
    rule "cycle with a flit"
      pick != UNORDERED & FlitPossible(s, kind) & AllocationPossible(a)
    ==>
    var u: choice_t;
    begin
      undefine u;
      u.valid := false;
      Cycle(a, FlitInput(s, kind), u);
    end;
  end;

  ruleset p: slot_t do
    rule "cycle with an unordered pick"
      pick = UNORDERED & UnorderedChoice(p) & AllocationPossible(a)
    ==>
    var c: flit_in_t;
        u: choice_t;
    begin
      undefine c;
      c.valid := false;
      u.valid := true;
      u.slot := p;
      Cycle(a, c, u);
    end;

    ruleset s: slot_t; kind: flit_kind_t do
      rule "cycle with a flit and an unordered pick"
        pick = UNORDERED & UnorderedChoice(p) & FlitPossible(s, kind) & AllocationPossible(a)
      ==>
      var u: choice_t;
      begin
        u.valid := true;
        u.slot := p;
        Cycle(a, FlitInput(s, kind), u);
      end;
    end;
  end;
end;

-- CREDIT RETURNS

-- A returned credit only counts from the next cycle on, so a return is a step
-- between two cycles.
ruleset l: link_t do
  rule "tag credit return"
    tags_owed[l] > 0
  ==>
  begin
    tags_owed[l] := tags_owed[l] - 1;
    tag_credits[l] := tag_credits[l] + 1;
    pick := Winner();
  end;
end;

rule "out credit return"
  out_credits < OUT_CREDITS
==>
begin
  out_credits := out_credits + 1;
end;

-- RESET

startstate "reset"
begin
  undefine slots;
  undefine completion;
  undefine order;
  undefine retire_queue;
  undefine readout;
  undefine reads;
  undefine expected_order;
  undefine free_list;

  free_list.count := 0;
  for s: slot_t do
    slots[s].allocated := false;
    unordered[s] := false;
    reads[s].active := false;
    Push(free_list, s, SLOTS);
  end;
  completion.valid := false;
  last_source := UNORDERED;
  for l: link_t do
    order[l].head.valid := false;
    order[l].next.valid := false;
    order[l].storage.count := 0;
    expected_order[l].count := 0;
    tag_credits[l] := TAG_CREDITS;
    tags_owed[l] := 0;
  end;
  retire_queue.count := 0;
  readout.active := false;
  out_credits := OUT_CREDITS;
  pick := NONE;
end;

-- OWNERSHIP

-- Owners are the free list, the controller until its last flit is merged, the
-- partition while the slot is complete and listed, and the retire queue with
-- the readout.
function SlotConsistent(s: slot_t): boolean;
var owners: 0..4;
    listed: boolean;
    retiring: boolean;
begin
  if Holds(free_list, s) = slots[s].allocated then
    return false;
  end;
  listed := unordered[s];
  for l: link_t do
    if Listed(order[l], s) then
      if listed then
        return false;
      end;
      listed := true;
    end;
  end;
  retiring := Holds(retire_queue, s);
  if readout.active then
    if readout.slot = s then
      if retiring then
        return false;
      end;
      retiring := true;
    end;
  end;
  if listed & retiring then
    return false;
  end;

  owners := 0;
  if !slots[s].allocated then
    owners := owners + 1;
  end;
  if reads[s].active | (completion.valid & !completion.stray & completion.slot = s) then
    owners := owners + 1;
  end;
  if Complete(s) & listed then
    owners := owners + 1;
  end;
  if retiring then
    owners := owners + 1;
  end;
  return owners = 1;
end;

invariant "slot owned exactly once"
  forall s: slot_t do SlotConsistent(s) end;

-- DEADLOCK

-- While a slot is in use, some input of the next cycle moves it on. The
-- controller is assumed to send its flits, and the top to return every out
-- credit and every tag credit of the links that are not held.
function Progress(held: source_t): boolean;
begin
  if completion.valid | readout.active | retire_queue.count > 0 then
    return true;
  end;
  for s: slot_t do
    if reads[s].active then
      return true;
    end;
  end;
  for source := 0 to LINKS do
    if Candidate(source) then
      return true;
    end;
  end;
  for l: link_t do
    if l != held & tags_owed[l] > 0 then
      return true;
    end;
  end;
  return false;
end;

function Drained(held: source_t): boolean;
begin
  for s: slot_t do
    if slots[s].allocated then
      if slots[s].link != held then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "no deadlock, with or without one tag port held"
  forall held: 0..LINKS do Drained(held) | Progress(held) end;
