-- ----------------------------------------------------------------------------
-- credit_link.m  Top-to-bank credit links and reorder buffer
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  BANKS       : 2;
  CREDITS     : 2;
  TAGS        : 3;
  NTF_DEPTH   : 3;
  BANK_WAYS   : 2;
  LEARN_SLOTS : 2;

type
  bank_t    : scalarset(BANKS);
  tag_t     : 0..TAGS-1;
  credit_t  : 0..CREDITS;
  slot_t    : 0..CREDITS-1;
  ntf_t     : 0..NTF_DEPTH;
  reserve_t : 0..BANK_WAYS;
  source_t  : 0..2;
  kind_t    : enum { DA_LOOKUP, SA_LOOKUP, SA_LEARN, INSTALL, WALK };

  request_t : record
    valid   : boolean;
    kind    : kind_t;
    tag     : tag_t;
    reserve : reserve_t;
  end;

  descriptor_t : record
    valid   : boolean;
    da_bank : bank_t;
    sa_bank : bank_t;
    learn   : boolean;
    da_sent : boolean;
    sa_sent : boolean;
    tag     : tag_t;
  end;

  rob_entry_t : record
    valid   : boolean;
    da_done : boolean;
    sa_done : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  dispatch      : descriptor_t;
  install_valid : boolean;
  install_bank  : bank_t;
  credits       : array [bank_t] of credit_t;
  round_robin   : array [bank_t] of source_t;

  rob           : array [tag_t] of rob_entry_t;
  rob_head      : tag_t;
  rob_count     : 0..TAGS;

  ntf_count     : ntf_t;
  reserved      : ntf_t;

  queue         : array [bank_t] of array [slot_t] of request_t;
  queue_count   : array [bank_t] of credit_t;
  credit_back   : array [bank_t] of credit_t;
  bank_events   : array [bank_t] of ntf_t;
  walk_granted  : array [bank_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_rob(var e: rob_entry_t);
begin
  undefine e;
  e.valid := false;
end;

function head_reserve(b: bank_t): reserve_t;
begin
  if walk_granted[b] then
    return BANK_WAYS;
  elsif queue_count[b] > 0 then
    return queue[b][0].reserve;
  else
    return 0;
  endif;
end;

function reserve_held(b: bank_t): ntf_t;
var
  total : 0..NTF_DEPTH * 4;
begin
  total := bank_events[b];
  if walk_granted[b] then
    total := total + BANK_WAYS;
  endif;
  for i: slot_t do
    if i < queue_count[b] then
      total := total + queue[b][i].reserve;
    endif;
  endfor;
  return total;
end;

function reserve_total(): ntf_t;
var
  total : 0..NTF_DEPTH * 8;
begin
  total := 0;
  for b: bank_t do
    total := total + reserve_held(b);
  endfor;
  return total;
end;

function rob_head_ready(): boolean;
begin
  return rob_count > 0 & rob[rob_head].da_done & rob[rob_head].sa_done;
end;

function system_idle(): boolean;
begin
  if dispatch.valid | install_valid | rob_count > 0 | ntf_count > 0 | reserved > 0 then
    return false;
  endif;
  for b: bank_t do
    if queue_count[b] > 0 | credit_back[b] > 0
       | bank_events[b] > 0 | walk_granted[b] then
      return false;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine dispatch;
  dispatch.valid := false;
  install_valid  := false;
  undefine install_bank;
  for b: bank_t do
    credits[b]      := CREDITS;
    round_robin[b]  := 0;
    for i: slot_t do
      clear_request(queue[b][i]);
    endfor;
    queue_count[b]  := 0;
    credit_back[b]  := 0;
    bank_events[b]  := 0;
    walk_granted[b] := false;
  endfor;
  for t: tag_t do
    clear_rob(rob[t]);
  endfor;
  rob_head    := 0;
  rob_count   := 0;
  ntf_count   := 0;
  reserved    := 0;
end;

-- ----------------------------------------------------------------------------
-- Intake and install arrival
-- ----------------------------------------------------------------------------

ruleset da_bank: bank_t; sa_bank: bank_t; learn: boolean do
rule "descriptor enters dispatch"
  !dispatch.valid & rob_count < TAGS
==>
var
  tail : tag_t;
begin
  tail := (rob_head + rob_count) % TAGS;
  assert !rob[tail].valid "tag allocated twice";
  rob[tail].valid   := true;
  rob[tail].da_done := false;
  rob[tail].sa_done := false;
  rob_count   := rob_count + 1;

  dispatch.valid   := true;
  dispatch.da_bank := da_bank;
  dispatch.sa_bank := sa_bank;
  dispatch.learn   := learn;
  dispatch.da_sent := false;
  dispatch.sa_sent := false;
  dispatch.tag     := tail;
end;
end;

ruleset b: bank_t do
rule "install arrives"
  !install_valid
==>
begin
  install_valid := true;
  install_bank  := b;
end;
end;

-- ----------------------------------------------------------------------------
-- Dispatch, one request per bank per cycle in round-robin order
-- ----------------------------------------------------------------------------

ruleset b: bank_t do
rule "dispatch"
  credits[b] > 0
  & ((dispatch.valid & ((!dispatch.da_sent & dispatch.da_bank = b)
                        | (!dispatch.sa_sent & dispatch.sa_bank = b)))
     | (install_valid & install_bank = b & reserved + ntf_count < NTF_DEPTH))
==>
var
  free   : ntf_t;
  sent   : request_t;
  source : source_t;
  chosen : 0..3;
begin
  free   := NTF_DEPTH - ntf_count - reserved;
  chosen := 3;
  for step: 0..2 do
    if chosen = 3 then
      source := (round_robin[b] + step) % 3;
      if source = 0 & dispatch.valid & !dispatch.da_sent & dispatch.da_bank = b then
        chosen := 0;
      elsif source = 1 & dispatch.valid & !dispatch.sa_sent & dispatch.sa_bank = b then
        chosen := 1;
      elsif source = 2 & install_valid & install_bank = b & free >= 1 then
        chosen := 2;
      endif;
    endif;
  endfor;
  assert chosen != 3 "dispatch guard without a candidate";

  round_robin[b] := (chosen + 1) % 3;
  credits[b]     := credits[b] - 1;
  sent.valid     := true;
  if chosen = 0 then
    sent.kind        := DA_LOOKUP;
    sent.tag         := dispatch.tag;
    sent.reserve     := 0;
    dispatch.da_sent := true;
  elsif chosen = 1 then
    sent.tag := dispatch.tag;
    if dispatch.learn & free >= LEARN_SLOTS then
      sent.kind    := SA_LEARN;
      sent.reserve := LEARN_SLOTS;
      reserved     := reserved + LEARN_SLOTS;
    else
      sent.kind    := SA_LOOKUP;
      sent.reserve := 0;
    endif;
    dispatch.sa_sent := true;
  else
    sent.kind     := INSTALL;
    sent.reserve  := 1;
    undefine sent.tag;
    reserved      := reserved + 1;
    install_valid := false;
    undefine install_bank;
  endif;

  assert queue_count[b] < CREDITS "request into a full bank queue";
  queue[b][queue_count[b]] := sent;
  queue_count[b] := queue_count[b] + 1;

  if dispatch.valid & dispatch.da_sent & dispatch.sa_sent then
    undefine dispatch;
    dispatch.valid := false;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Links and bank
-- ----------------------------------------------------------------------------

ruleset b: bank_t do
rule "credit returns"
  credit_back[b] > 0
==>
begin
  credit_back[b] := credit_back[b] - 1;
  credits[b]     := credits[b] + 1;
end;
end;

-- The walker's op goes ahead of the queue. events is how many of the op's
-- reserved notification entries its decision uses. The response is applied
-- in the same step, so that every event of the op arrives after the release
-- of the entries it left unused.
ruleset b: bank_t; events: reserve_t do
rule "bank decides one op"
  (walk_granted[b] | queue_count[b] > 0) & events <= head_reserve(b)
==>
var
  taken : request_t;
begin
  if walk_granted[b] then
    undefine taken;
    taken.valid     := true;
    taken.kind      := WALK;
    taken.reserve   := BANK_WAYS;
    walk_granted[b] := false;
  else
    taken := queue[b][0];
    for i: slot_t do
      if i + 1 < queue_count[b] then
        queue[b][i] := queue[b][i + 1];
      endif;
    endfor;
    clear_request(queue[b][queue_count[b] - 1]);
    queue_count[b] := queue_count[b] - 1;
    credit_back[b] := credit_back[b] + 1;
  endif;

  switch taken.kind
  case DA_LOOKUP:
    assert rob[taken.tag].valid "DA response to an unallocated tag";
    assert !rob[taken.tag].da_done "second DA response for a tag";
    rob[taken.tag].da_done := true;
  case SA_LOOKUP, SA_LEARN:
    assert rob[taken.tag].valid "SA response to an unallocated tag";
    assert !rob[taken.tag].sa_done "second SA response for a tag";
    rob[taken.tag].sa_done := true;
  else
  endswitch;
  reserved := reserved - (taken.reserve - events);

  assert bank_events[b] + events <= NTF_DEPTH "bank event buffer overflow";
  bank_events[b] := bank_events[b] + events;
end;
end;

ruleset b: bank_t do
rule "event reaches the notification queue"
  bank_events[b] > 0
==>
begin
  assert reserved > 0 "event with no reservation";
  assert ntf_count < NTF_DEPTH "event into a full notification queue";
  reserved       := reserved - 1;
  ntf_count      := ntf_count + 1;
  bank_events[b] := bank_events[b] - 1;
end;
end;

-- A tick that finds too little space is skipped, which leaves the state as
-- it was, so only the granting tick is a rule.
ruleset b: bank_t do
rule "walker tick granted"
  !walk_granted[b] & NTF_DEPTH - ntf_count - reserved >= BANK_WAYS
==>
begin
  walk_granted[b] := true;
  reserved        := reserved + BANK_WAYS;
end;
end;

-- ----------------------------------------------------------------------------
-- Outputs, each ready at any time
-- ----------------------------------------------------------------------------

rule "result leaves"
  rob_head_ready()
==>
begin
  clear_rob(rob[rob_head]);
  rob_head   := (rob_head + 1) % TAGS;
  rob_count  := rob_count - 1;
end;

rule "notification leaves"
  ntf_count > 0
==>
begin
  ntf_count := ntf_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved per bank"
  forall b: bank_t do
    credits[b] + queue_count[b] + credit_back[b] = CREDITS
  end;

invariant "reservations match the ops that hold them"
  reserved = reserve_total();

invariant "notification queue and reservations fit"
  ntf_count + reserved <= NTF_DEPTH;

invariant "dispatch holds an allocated tag"
  dispatch.valid -> rob[dispatch.tag].valid;

invariant "tags allocated from the head in order"
  forall i: 0..TAGS-1 do
    rob[(rob_head + i) % TAGS].valid = (i < rob_count)
  end;

liveness "everything drains" system_idle();

cover "both requests of one descriptor in one bank queue"
  exists b: bank_t do
    queue_count[b] = 2
    & queue[b][0].kind != INSTALL & queue[b][1].kind != INSTALL
    & queue[b][0].tag = queue[b][1].tag
  end;

cover "learn sent as a plain lookup"
  dispatch.valid & dispatch.learn & !dispatch.sa_sent
  & ntf_count + reserved > NTF_DEPTH - LEARN_SLOTS;

cover "notification queue full"
  ntf_count = NTF_DEPTH;

cover "reorder buffer full"
  rob_count = TAGS;
