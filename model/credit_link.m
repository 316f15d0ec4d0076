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
  DESC_COUNT  : 4;

type
  bank_t    : 0..BANKS-1;
  tag_t     : 0..TAGS-1;
  credit_t  : 0..CREDITS;
  slot_t    : 0..CREDITS-1;
  ntf_t     : 0..NTF_DEPTH;
  reserve_t : 0..BANK_WAYS;
  number_t  : 0..DESC_COUNT-1;
  source_t  : 0..2;
  kind_t    : enum { DA_LOOKUP, SA_LOOKUP, SA_LEARN, INSTALL, WALK };

  request_t : record
    valid   : boolean;
    kind    : kind_t;
    tag     : tag_t;
    reserve : reserve_t;
  end;

  response_t : record
    valid  : boolean;
    kind   : kind_t;
    tag    : tag_t;
    unused : reserve_t;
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
    number  : number_t;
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
  next_number   : number_t;
  out_number    : number_t;

  ntf_count     : ntf_t;
  reserved      : ntf_t;

  link_out      : array [bank_t] of request_t;
  queue         : array [bank_t] of array [slot_t] of request_t;
  queue_count   : array [bank_t] of credit_t;
  credit_back   : array [bank_t] of boolean;
  link_back     : array [bank_t] of response_t;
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

procedure clear_response(var r: response_t);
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
  if link_out[b].valid then
    total := total + link_out[b].reserve;
  endif;
  if link_back[b].valid then
    total := total + link_back[b].unused;
  endif;
  for i: slot_t do
    if i < queue_count[b] then
      total := total + queue[b][i].reserve;
    endif;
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
    if link_out[b].valid | queue_count[b] > 0 | link_back[b].valid | credit_back[b]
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
    clear_request(link_out[b]);
    for i: slot_t do
      clear_request(queue[b][i]);
    endfor;
    queue_count[b]  := 0;
    credit_back[b]  := false;
    clear_response(link_back[b]);
    bank_events[b]  := 0;
    walk_granted[b] := false;
  endfor;
  for t: tag_t do
    clear_rob(rob[t]);
  endfor;
  rob_head    := 0;
  rob_count   := 0;
  next_number := 0;
  out_number  := 0;
  ntf_count   := 0;
  reserved    := 0;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- new_desc 0 is no descriptor, else bit 0 DA bank, bit 1 SA bank, bit 2 learn.
-- new_install 0 is none, else the bank plus one. ticks holds one age tick
-- bit per bank. events_b is how many reserved events the bank's op uses.
ruleset new_desc: 0..8; new_install: 0..2; ticks: 0..3;
        events_0: reserve_t; events_1: reserve_t;
        res_ready: boolean; ntf_ready: boolean do
rule "cycle"
  events_0 <= head_reserve(0) & events_1 <= head_reserve(1)
  & (new_install = 0 | !install_valid)
  & (ticks % 2 = 0 | !walk_granted[0])
  & (ticks / 2 = 0 | !walk_granted[1])
  & (!res_ready | rob_head_ready())
  & (!ntf_ready | ntf_count > 0)
==>
var
  free         : ntf_t;
  rob_full     : boolean;
  credit_start : array [bank_t] of credit_t;
  link_start   : array [bank_t] of request_t;
  back_start   : array [bank_t] of response_t;
  return_start : array [bank_t] of boolean;
  events       : reserve_t;
  popped       : request_t;
  source       : source_t;
  chosen       : 0..3;
  tail         : tag_t;
begin
  -- snapshot of registered state
  free     := NTF_DEPTH - ntf_count - reserved;
  rob_full := rob_count = TAGS;
  for b: bank_t do
    credit_start[b] := credits[b];
    link_start[b]   := link_out[b];
    back_start[b]   := link_back[b];
    return_start[b] := credit_back[b];
  endfor;

  -- result output
  if res_ready then
    assert rob[rob_head].number = out_number "result out of descriptor order";
    clear_rob(rob[rob_head]);
    rob_head   := (rob_head + 1) % TAGS;
    rob_count  := rob_count - 1;
    out_number := (out_number + 1) % DESC_COUNT;
  endif;

  -- notification output
  if ntf_ready then
    ntf_count := ntf_count - 1;
  endif;

  -- responses into the reorder buffer
  for b: bank_t do
    if back_start[b].valid then
      switch back_start[b].kind
      case DA_LOOKUP:
        assert rob[back_start[b].tag].valid "DA response to an unallocated tag";
        assert !rob[back_start[b].tag].da_done "second DA response for a tag";
        rob[back_start[b].tag].da_done := true;
      case SA_LOOKUP, SA_LEARN:
        assert rob[back_start[b].tag].valid "SA response to an unallocated tag";
        assert !rob[back_start[b].tag].sa_done "second SA response for a tag";
        rob[back_start[b].tag].sa_done := true;
      else
      endswitch;
      assert reserved >= back_start[b].unused "release of more than is reserved";
      reserved := reserved - back_start[b].unused;
    endif;
  endfor;

  -- events into the notification queue
  for b: bank_t do
    if bank_events[b] > 0 then
      assert reserved > 0 "event with no reservation";
      assert ntf_count < NTF_DEPTH "event into a full notification queue";
      reserved       := reserved - 1;
      ntf_count      := ntf_count + 1;
      bank_events[b] := bank_events[b] - 1;
    endif;
  endfor;

  -- bank takes one op, the walker ahead of the queue
  for b: bank_t do
    if b = 0 then
      events := events_0;
    else
      events := events_1;
    endif;
    clear_request(popped);
    credit_back[b] := false;
    if walk_granted[b] then
      popped.valid   := true;
      popped.kind    := WALK;
      popped.reserve := BANK_WAYS;
      walk_granted[b] := false;
    elsif queue_count[b] > 0 then
      popped := queue[b][0];
      for i: slot_t do
        if i + 1 < queue_count[b] then
          queue[b][i] := queue[b][i + 1];
        endif;
      endfor;
      clear_request(queue[b][queue_count[b] - 1]);
      queue_count[b] := queue_count[b] - 1;
      credit_back[b] := true;
    endif;
    clear_response(link_back[b]);
    if popped.valid then
      link_back[b].valid  := true;
      link_back[b].kind   := popped.kind;
      if popped.kind = DA_LOOKUP | popped.kind = SA_LOOKUP | popped.kind = SA_LEARN then
        link_back[b].tag  := popped.tag;
      endif;
      link_back[b].unused := popped.reserve - events;
      assert bank_events[b] + events <= NTF_DEPTH "bank event buffer overflow";
      bank_events[b] := bank_events[b] + events;
    endif;
  endfor;

  -- link into the bank input queue
  for b: bank_t do
    if link_start[b].valid then
      assert queue_count[b] < CREDITS "request into a full bank queue";
      queue[b][queue_count[b]] := link_start[b];
      queue_count[b] := queue_count[b] + 1;
    endif;
    clear_request(link_out[b]);
  endfor;

  -- dispatch, one request per bank in round-robin order
  for b: bank_t do
    credits[b] := credit_start[b];
    if return_start[b] then
      credits[b] := credits[b] + 1;
    endif;
    chosen := 3;
    if credit_start[b] > 0 then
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
    endif;
    if chosen != 3 then
      round_robin[b] := (chosen + 1) % 3;
      credits[b]     := credits[b] - 1;
      link_out[b].valid := true;
      if chosen = 0 then
        link_out[b].kind    := DA_LOOKUP;
        link_out[b].tag     := dispatch.tag;
        link_out[b].reserve := 0;
        dispatch.da_sent    := true;
      elsif chosen = 1 then
        link_out[b].tag := dispatch.tag;
        if dispatch.learn & free >= LEARN_SLOTS then
          link_out[b].kind    := SA_LEARN;
          link_out[b].reserve := LEARN_SLOTS;
          free     := free - LEARN_SLOTS;
          reserved := reserved + LEARN_SLOTS;
        else
          link_out[b].kind    := SA_LOOKUP;
          link_out[b].reserve := 0;
        endif;
        dispatch.sa_sent := true;
      else
        link_out[b].kind    := INSTALL;
        link_out[b].reserve := 1;
        free          := free - 1;
        reserved      := reserved + 1;
        install_valid := false;
        undefine install_bank;
      endif;
    endif;
  endfor;

  -- aging walker grants from what dispatch left
  for b: bank_t do
    if (b = 0 & ticks % 2 = 1) | (b = 1 & ticks / 2 = 1) then
      if free >= BANK_WAYS then
        walk_granted[b] := true;
        free     := free - BANK_WAYS;
        reserved := reserved + BANK_WAYS;
      endif;
    endif;
  endfor;

  -- intake
  if dispatch.valid & dispatch.da_sent & dispatch.sa_sent then
    undefine dispatch;
    dispatch.valid := false;
  endif;
  if new_desc != 0 & !dispatch.valid & !rob_full then
    tail := (rob_head + rob_count) % TAGS;
    assert !rob[tail].valid "tag allocated twice";
    rob[tail].valid   := true;
    rob[tail].da_done := false;
    rob[tail].sa_done := false;
    rob[tail].number  := next_number;
    rob_count   := rob_count + 1;
    next_number := (next_number + 1) % DESC_COUNT;
    dispatch.valid   := true;
    dispatch.da_bank := (new_desc - 1) % 2;
    dispatch.sa_bank := ((new_desc - 1) / 2) % 2;
    dispatch.learn   := (new_desc - 1) / 4 = 1;
    dispatch.da_sent := false;
    dispatch.sa_sent := false;
    dispatch.tag     := tail;
  endif;
  if new_install != 0 then
    install_valid := true;
    install_bank  := new_install - 1;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved per bank"
  forall b: bank_t do
    credits[b] + (link_out[b].valid ? 1 : 0) + queue_count[b]
      + (credit_back[b] ? 1 : 0) = CREDITS
  end;

invariant "reservations match the ops that hold them"
  reserved = reserve_held(0) + reserve_held(1);

invariant "notification queue and reservations fit"
  ntf_count + reserved <= NTF_DEPTH;

invariant "dispatch holds an allocated tag"
  dispatch.valid -> rob[dispatch.tag].valid;

invariant "descriptor numbers follow the tags"
  forall i: 0..TAGS-1 do
    i < rob_count -> rob[(rob_head + i) % TAGS].number = (out_number + i) % DESC_COUNT
  end;

liveness "everything drains" system_idle();

cover "both requests of one descriptor in one bank queue"
  exists b: bank_t do
    queue_count[b] = 2
    & queue[b][0].kind != INSTALL & queue[b][1].kind != INSTALL
    & queue[b][0].tag = queue[b][1].tag
  end;

cover "learn sent as a plain lookup"
  exists b: bank_t do
    link_out[b].valid & link_out[b].kind = SA_LOOKUP & rob_count > 0
  end & ntf_count + reserved > NTF_DEPTH - LEARN_SLOTS;

cover "notification queue full"
  ntf_count = NTF_DEPTH;

cover "reorder buffer full"
  rob_count = TAGS;
