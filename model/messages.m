-- SIZES

const
  SLOTS: 3;
  LINKS: 2;
  TAGS: 2;                -- per link
  TAG_CREDITS: 1;         -- per link
  OUT_CREDITS: 1;         -- responses
  STAGING: 1;             -- responses
  RESPONSES: 2;           -- room of a response fifo
  ORDER_DEPTH: 3;
  FLITS: 4;               -- a 64-byte read is flits 0 and 1

type
  slot_t: scalarset(SLOTS);
  tag_t: scalarset(TAGS);
  link_t: 0..LINKS-1;
  held_t: 0..LINKS;       -- LINKS when no tag port is held
  flit_t: 0..FLITS-1;
  size_t: enum { Bytes64, Bytes128 };
  tag_state_t: enum { Home, Issued, Answered };

  header_t: record
    link: link_t;
    tag: tag_t;
    size: size_t;
  end;

  token_t: record
    link: link_t;
    tag: tag_t;
  end;

  entry_t: record
    allocated: boolean;
    retired: boolean;
    ordered: boolean;
    header: header_t;
    mask: array [flit_t] of boolean;
    data: array [flit_t] of token_t;
  end;

  read_t: record
    active: boolean;
    header: header_t;
    sent: array [flit_t] of boolean;
  end;

  response_t: record
    header: header_t;
    data: array [flit_t] of token_t;
  end;

  slot_fifo_t: record
    count: 0..SLOTS;
    entries: array [0..SLOTS-1] of slot_t;
  end;

  tag_fifo_t: record
    count: 0..TAGS;
    entries: array [0..TAGS-1] of tag_t;
  end;

  response_fifo_t: record
    count: 0..RESPONSES;
    entries: array [0..RESPONSES-1] of response_t;
  end;

var
  -- LINK LAYER
  tags: array [link_t] of array [tag_t] of tag_state_t;
  allocated_ordered: array [link_t] of array [tag_t] of boolean;
  expected_order: array [link_t] of tag_fifo_t;

  -- VAULT CONTROLLER
  credits: 0..SLOTS;
  outstanding: array [link_t] of 0..SLOTS;
  reads: array [slot_t] of read_t;

  -- PARTITION
  free: array [slot_t] of boolean;
  slots: array [slot_t] of entry_t;
  order: array [link_t] of slot_fifo_t;
  unordered: array [slot_t] of boolean;
  retire_queue: slot_fifo_t;
  tag_credits: array [link_t] of 0..TAG_CREDITS;
  out_credits: 0..OUT_CREDITS;

  -- TOP
  merge_input: response_fifo_t;
  staging: response_fifo_t;
  tag_queue: array [link_t] of tag_fifo_t;

  -- MESSAGES IN FLIGHT
  slot_credit_messages: array [link_t] of 0..SLOTS;
  tag_credit_messages: array [link_t] of 0..TAG_CREDITS;
  out_credit_messages: 0..OUT_CREDITS;

-- FIFOS

procedure PushSlot(var fifo: slot_fifo_t; s: slot_t; limit: 0..SLOTS);
begin
  assert fifo.count < limit "slot fifo overflow";
  fifo.entries[fifo.count] := s;
  fifo.count := fifo.count + 1;
end;

procedure PopSlot(var fifo: slot_fifo_t);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < fifo.count then
      fifo.entries[i] := fifo.entries[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entries[fifo.count];
end;

procedure PushTag(var fifo: tag_fifo_t; t: tag_t; limit: 0..TAGS);
begin
  assert fifo.count < limit "tag fifo overflow";
  fifo.entries[fifo.count] := t;
  fifo.count := fifo.count + 1;
end;

procedure PopTag(var fifo: tag_fifo_t);
begin
  for i := 0 to TAGS - 2 do
    if i + 1 < fifo.count then
      fifo.entries[i] := fifo.entries[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entries[fifo.count];
end;

procedure PushResponse(var fifo: response_fifo_t; r: response_t; limit: 0..RESPONSES);
begin
  assert fifo.count < limit "response fifo overflow";
  fifo.entries[fifo.count] := r;
  fifo.count := fifo.count + 1;
end;

procedure PopResponse(var fifo: response_fifo_t);
begin
  for i := 0 to RESPONSES - 2 do
    if i + 1 < fifo.count then
      fifo.entries[i] := fifo.entries[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entries[fifo.count];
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
    if f < Flits(slots[s].header.size) & !slots[s].mask[f] then
      return false;
    end;
  end;
  return true;
end;

function Eligible(s: slot_t): boolean;
var l: link_t;
begin
  if !Complete(s) then
    return false;
  end;
  if slots[s].retired then
    return false;
  end;
  l := slots[s].header.link;
  if tag_credits[l] = 0 then
    return false;
  end;
  if slots[s].ordered then
    return order[l].count > 0 & order[l].entries[0] = s;
  end;
  return unordered[s];
end;

function FlitDue(s: slot_t; f: flit_t): boolean;
begin
  if !reads[s].active then
    return false;
  end;
  if f >= Flits(reads[s].header.size) | reads[s].sent[f] then
    return false;
  end;
  return f % 2 = 0 | reads[s].sent[f - 1];
end;

-- GUARDS OF THE STEPS THAT MOVE A READ ON

function CanRead(): boolean;
begin
  return retire_queue.count > 0 & out_credits > 0;
end;

function CanMerge(): boolean;
begin
  return merge_input.count > 0 & staging.count < STAGING;
end;

function CanRespond(): boolean;
begin
  return staging.count > 0;
end;

function CanReturnTag(l: link_t): boolean;
begin
  return tag_queue[l].count > 0;
end;

function CanCreditTag(l: link_t): boolean;
begin
  return tag_credit_messages[l] > 0;
end;

function CanCreditSlot(l: link_t): boolean;
begin
  return slot_credit_messages[l] > 0;
end;

function CanCreditOut(): boolean;
begin
  return out_credit_messages > 0;
end;

-- PARTITION INPUTS

procedure Allocation(s: slot_t; h: header_t; ordered_mode: boolean);
begin
  -- no free slot: dropped, counted in ERRORS
  if !free[s] then
    assert forall x: slot_t do !free[x] end "allocation named a slot in use while one was free";
    return;
  end;

  free[s] := false;
  slots[s].allocated := true;
  slots[s].retired := false;
  slots[s].header := h;
  for f: flit_t do
    slots[s].mask[f] := false;
  end;

  -- a full order list makes the slot unordered, counted in ERRORS
  slots[s].ordered := ordered_mode & order[h.link].count < ORDER_DEPTH;
  if slots[s].ordered then
    PushSlot(order[h.link], s, ORDER_DEPTH);
  end;
end;

function Accepts(s: slot_t; f: flit_t): boolean;
begin
  if !slots[s].allocated then
    return false;
  end;
  if f >= Flits(slots[s].header.size) then
    return false;
  end;
  return !slots[s].mask[f];
end;

procedure Completion(s: slot_t; f: flit_t; token: token_t);
begin
  assert Accepts(s, f) "completion flit handled against its case";
  slots[s].mask[f] := true;
  slots[s].data[f] := token;
  if Complete(s) & !slots[s].ordered then
    unordered[s] := true;
  end;
end;

-- ALLOCATION

-- CONTROL may change between any two allocations, so each allocation may find
-- its link in either mode.
ruleset l: link_t; t: tag_t; z: size_t; s: slot_t; ordered_mode: boolean do
  rule "allocate"
    tags[l][t] = Home & credits > 0 & free[s]
  ==>
  var h: header_t;
  begin
    h.link := l;
    h.tag := t;
    h.size := z;
    tags[l][t] := Issued;
    credits := credits - 1;
    outstanding[l] := outstanding[l] + 1;
    reads[s].active := true;
    reads[s].header := h;
    for f: flit_t do
      reads[s].sent[f] := false;
    end;

    Allocation(s, h, ordered_mode);

    -- the link layer expects order whenever CONTROL said ordered
    allocated_ordered[l][t] := ordered_mode;
    if ordered_mode then
      PushTag(expected_order[l], t, TAGS);
    end;
  end;
end;

-- The controller has spent every credit and none is on its way back, so the
-- partition shows a slot that is in use.
ruleset s: slot_t do
  rule "allocate without a free slot"
    credits = 0 & forall l: link_t do slot_credit_messages[l] = 0 end
  ==>
  var h: header_t;
  begin
    undefine h;
    Allocation(s, h, false);
  end;
end;

-- COMPLETION

-- Flits of one half arrive in index order, the halves in either order.
ruleset s: slot_t; f: flit_t do
  rule "completion flit"
    FlitDue(s, f)
  ==>
  var token: token_t;
      done: boolean;
  begin
    token.link := reads[s].header.link;
    token.tag := reads[s].header.tag;
    reads[s].sent[f] := true;
    done := forall k: flit_t do k >= Flits(reads[s].header.size) | reads[s].sent[k] end;
    if done then
      undefine reads[s];
      reads[s].active := false;
    end;

    Completion(s, f, token);
  end;
end;

-- RETIREMENT

ruleset s: slot_t do
  rule "retire"
    Eligible(s)
  ==>
  var l: link_t;
  begin
    l := slots[s].header.link;
    if slots[s].ordered then
      PopSlot(order[l]);
    else
      unordered[s] := false;
    end;
    tag_credits[l] := tag_credits[l] - 1;
    slots[s].retired := true;
    PushSlot(retire_queue, s, SLOTS);
  end;
end;

rule "readout"
  CanRead()
==>
var s: slot_t;
    r: response_t;
begin
  s := retire_queue.entries[0];
  PopSlot(retire_queue);

  undefine r;
  r.header := slots[s].header;
  for f: flit_t do
    if f < Flits(r.header.size) then
      r.data[f] := slots[s].data[f];
    end;
  end;
  PushResponse(merge_input, r, OUT_CREDITS);
  out_credits := out_credits - 1;

  -- release
  slot_credit_messages[r.header.link] := slot_credit_messages[r.header.link] + 1;
  undefine slots[s];
  slots[s].allocated := false;
  free[s] := true;
end;

-- TOP

rule "merge into staging"
  CanMerge()
==>
begin
  PushResponse(staging, merge_input.entries[0], STAGING);
  PopResponse(merge_input);
  out_credit_messages := out_credit_messages + 1;
end;

rule "response port"
  CanRespond()
==>
var h: header_t;
begin
  h := staging.entries[0].header;
  assert tags[h.link][h.tag] = Issued "response for a tag that is not outstanding";
  tags[h.link][h.tag] := Answered;
  for f: flit_t do
    if f < Flits(h.size) then
      assert staging.entries[0].data[f].link = h.link & staging.entries[0].data[f].tag = h.tag
        "response carries another read's data";
    end;
  end;
  PopResponse(staging);

  if allocated_ordered[h.link][h.tag] then
    assert expected_order[h.link].count > 0 "ordered response with none expected";
    assert expected_order[h.link].entries[0] = h.tag "ordered response out of order";
    PopTag(expected_order[h.link]);
  end;
  undefine allocated_ordered[h.link][h.tag];

  PushTag(tag_queue[h.link], h.tag, TAG_CREDITS);
end;

ruleset l: link_t do
  rule "tag return"
    CanReturnTag(l)
  ==>
  var t: tag_t;
  begin
    t := tag_queue[l].entries[0];
    PopTag(tag_queue[l]);
    assert tags[l][t] = Answered "tag returned twice";
    tags[l][t] := Home;
    tag_credit_messages[l] := tag_credit_messages[l] + 1;
  end;
end;

-- CREDITS

ruleset l: link_t do
  rule "tag credit to partition"
    CanCreditTag(l)
  ==>
  begin
    assert tag_credits[l] < TAG_CREDITS "tag credit beyond the limit";
    tag_credit_messages[l] := tag_credit_messages[l] - 1;
    tag_credits[l] := tag_credits[l] + 1;
  end;

  rule "slot credit to controller"
    CanCreditSlot(l)
  ==>
  begin
    assert credits < SLOTS "slot credit beyond the total";
    assert outstanding[l] > 0 "slot credit for a link with nothing outstanding";
    slot_credit_messages[l] := slot_credit_messages[l] - 1;
    credits := credits + 1;
    outstanding[l] := outstanding[l] - 1;
  end;
end;

rule "out credit to partition"
  CanCreditOut()
==>
begin
  assert out_credits < OUT_CREDITS "out credit beyond the limit";
  out_credit_messages := out_credit_messages - 1;
  out_credits := out_credits + 1;
end;

-- RESET

startstate "reset"
begin
  undefine tags;
  undefine allocated_ordered;
  undefine expected_order;
  undefine reads;
  undefine slots;
  undefine order;
  undefine retire_queue;
  undefine merge_input;
  undefine staging;
  undefine tag_queue;

  credits := SLOTS;
  out_credits := OUT_CREDITS;
  out_credit_messages := 0;
  retire_queue.count := 0;
  merge_input.count := 0;
  staging.count := 0;
  for l: link_t do
    for t: tag_t do
      tags[l][t] := Home;
    end;
    expected_order[l].count := 0;
    outstanding[l] := 0;
    order[l].count := 0;
    tag_credits[l] := TAG_CREDITS;
    tag_queue[l].count := 0;
    slot_credit_messages[l] := 0;
    tag_credit_messages[l] := 0;
  end;
  for s: slot_t do
    reads[s].active := false;
    free[s] := true;
    slots[s].allocated := false;
    unordered[s] := false;
  end;
end;

-- OWNERSHIP

function Retiring(s: slot_t): boolean;
begin
  for i := 0 to SLOTS - 1 do
    if i < retire_queue.count then
      if retire_queue.entries[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function Listings(s: slot_t): 0..SLOTS * 4;
var n: 0..SLOTS * 4;
begin
  n := 0;
  for i := 0 to SLOTS - 1 do
    if i < retire_queue.count then
      if retire_queue.entries[i] = s then
        n := n + 1;
      end;
    end;
    for l: link_t do
      if i < order[l].count then
        if order[l].entries[i] = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  if unordered[s] then
    n := n + 1;
  end;
  return n;
end;

-- Owners are the free list, the controller while it owes flits, the
-- partition while the slot is complete, and the retire queue.
function SlotConsistent(s: slot_t): boolean;
var owners: 0..4;
    retiring: boolean;
    complete: boolean;
begin
  if free[s] = slots[s].allocated then
    return false;
  end;
  if Listings(s) > 1 then
    return false;
  end;
  retiring := Retiring(s);
  complete := Complete(s);
  if slots[s].allocated then
    if slots[s].retired != retiring then
      return false;
    end;
  end;
  owners := 0;
  if free[s] then
    owners := owners + 1;
  end;
  if reads[s].active then
    owners := owners + 1;
  end;
  if complete & !retiring then
    owners := owners + 1;
  end;
  if retiring then
    owners := owners + 1;
  end;
  return owners = 1;
end;

invariant "slot owned exactly once"
  forall s: slot_t do SlotConsistent(s) end;

-- FLITS SENT IN ERROR

-- A flit sent in error must be dropped, which changes no state, so the error
-- cases are checked in every state rather than taken as steps: a duplicate, an
-- index outside a 64-byte read, and a flit to a slot without a read, which is
-- then free, complete or retiring.
function SentInError(s: slot_t; f: flit_t): boolean;
begin
  if !reads[s].active then
    return true;
  end;
  if f >= Flits(reads[s].header.size) then
    return true;
  end;
  return reads[s].sent[f];
end;

invariant "flits sent in error are dropped"
  forall s: slot_t do
    forall f: flit_t do !SentInError(s, f) | !Accepts(s, f) end
  end;

-- CREDITS

function SlotCreditsBalance(): boolean;
var n: 0..SLOTS * 4;
begin
  n := credits;
  for l: link_t do
    n := n + slot_credit_messages[l];
  end;
  for s: slot_t do
    if !free[s] then
      n := n + 1;
    end;
  end;
  return n = SLOTS;
end;

function TagCreditsBalance(l: link_t): boolean;
var n: 0..SLOTS * 4;
begin
  n := tag_credits[l] + tag_credit_messages[l] + tag_queue[l].count;
  for s: slot_t do
    if slots[s].allocated then
      if slots[s].retired & slots[s].header.link = l then
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to RESPONSES - 1 do
    if i < merge_input.count then
      if merge_input.entries[i].header.link = l then
        n := n + 1;
      end;
    end;
    if i < staging.count then
      if staging.entries[i].header.link = l then
        n := n + 1;
      end;
    end;
  end;
  return n = TAG_CREDITS;
end;

invariant "slot credits and slots in use make the total"
  SlotCreditsBalance();

invariant "tag credits conserved"
  forall l: link_t do TagCreditsBalance(l) end;

invariant "out credits conserved"
  out_credits + out_credit_messages + merge_input.count = OUT_CREDITS;

-- DEADLOCK

-- Some step of the partition, the top or the controller's flits is enabled
-- until every read of a link other than the held one has ended and its credits
-- are back. The link layer is assumed to take every response and every tag of
-- the other links.
function Progress(held: held_t): boolean;
begin
  for s: slot_t do
    if Eligible(s) then
      return true;
    end;
    for f: flit_t do
      if FlitDue(s, f) then
        return true;
      end;
    end;
  end;
  if CanRead() | CanMerge() | CanRespond() | CanCreditOut() then
    return true;
  end;
  for l: link_t do
    if CanCreditTag(l) | CanCreditSlot(l) then
      return true;
    end;
    if CanReturnTag(l) & l != held then
      return true;
    end;
  end;
  return false;
end;

function Drained(held: held_t): boolean;
begin
  for l: link_t do
    if l != held then
      for t: tag_t do
        if tags[l][t] != Home then
          return false;
        end;
      end;
      if tag_credits[l] < TAG_CREDITS | slot_credit_messages[l] > 0 then
        return false;
      end;
    end;
  end;
  if held = LINKS then
    return credits = SLOTS & out_credits = OUT_CREDITS;
  end;
  return true;
end;

invariant "no deadlock, with or without one tag port held"
  forall held: held_t do Drained(held) | Progress(held) end;
