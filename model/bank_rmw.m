-- ----------------------------------------------------------------------------
-- bank_rmw.m  Bank read-modify-write pipeline against an atomic reference
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WAYS        : 2;
  KEYS        : 3;
  ATTACHES    : 2;
  SEQ_MOD     : 4;
  MOVE_LIMIT  : 2;
  AGE_MAX     : 1;
  WB_DEPTH    : 2;
  DRAIN_LIMIT : 8;
  INSTALLS    : true;

type
  way_t    : 0..WAYS-1;
  key_t    : scalarset(KEYS);
  attach_t : scalarset(ATTACHES);
  seq_t    : 0..SEQ_MOD-1;
  moves_t  : 0..MOVE_LIMIT;
  age_t    : 0..AGE_MAX;
  wb_t     : 0..WB_DEPTH-1;
  kind_t   : enum { LOOKUP, LEARN, INSTALL, AGE };

  -- Moves at MOVE_LIMIT is the frozen bit. Remote entries carry no
  -- attachment and no age.
  entry_t : record
    valid  : boolean;
    key    : key_t;
    local  : boolean;
    attach : attach_t;
    seq    : seq_t;
    moves  : moves_t;
    age    : age_t;
  end;

  row_t : array [way_t] of entry_t;

  op_t : record
    valid  : boolean;
    kind   : kind_t;
    key    : key_t;
    attach : attach_t;
    seq    : seq_t;
    way    : way_t;
  end;

  stage_t : record
    op   : op_t;
    data : row_t;
  end;

  write_t : record
    valid : boolean;
    way   : way_t;
    entry : entry_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  sram      : row_t;
  input     : op_t;
  compare   : stage_t;
  decide    : stage_t;
  last      : write_t;
  wb        : array [wb_t] of write_t;
  wb_count  : 0..WB_DEPTH;

  reference : row_t;
  announced : array [key_t] of boolean;
  idle_run  : 0..DRAIN_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.op.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  if a.key != b.key | a.local != b.local | a.seq != b.seq | a.moves != b.moves then
    return false;
  endif;
  if a.local then
    return a.attach = b.attach & a.age = b.age;
  endif;
  return true;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  for w: way_t do
    if !same_entry(a[w], b[w]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- serial-number arithmetic, half the space apart counts as not newer
function newer(a: seq_t; b: seq_t): boolean;
var
  distance : seq_t;
begin
  distance := (a + SEQ_MOD - b) % SEQ_MOD;
  return distance > 0 & distance < SEQ_MOD / 2;
end;

function stalled(): boolean;
begin
  -- may stall: the decision stage holds an op that can write into a full buffer
  return input.valid & wb_count = WB_DEPTH & decide.op.valid;
end;

function pipeline_empty(): boolean;
begin
  return !input.valid & !compare.op.valid & !decide.op.valid & wb_count = 0;
end;

-- ----------------------------------------------------------------------------
-- Decision, the same for the pipeline and the reference
-- ----------------------------------------------------------------------------

-- Oldest local way for replacement, WAYS when there is none.
function victim(row: row_t): 0..WAYS;
var
  best : 0..WAYS;
begin
  best := WAYS;
  for w: way_t do
    if row[w].valid & row[w].local then
      if best = WAYS then
        best := w;
      elsif row[w].age < row[best].age then
        best := w;
      endif;
    endif;
  endfor;
  return best;
end;

function free_way(row: row_t): 0..WAYS;
begin
  for w: way_t do
    if !row[w].valid then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function hit_way(row: row_t; k: key_t): 0..WAYS;
begin
  for w: way_t do
    if row[w].valid & row[w].key = k then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- Applies op to row and returns the written way, WAYS for no write. Events
-- go straight to the announced table: learn, move and freeze set the key,
-- eviction and age-out clear it.
procedure apply(o: op_t; var row: row_t; var written: 0..WAYS);
var
  w     : 0..WAYS;
  slot  : 0..WAYS;
begin
  written := WAYS;
  switch o.kind
  case LOOKUP:

  case LEARN:
    w := hit_way(row, o.key);
    if w != WAYS then
      if row[w].moves = MOVE_LIMIT then
      elsif row[w].local & row[w].attach = o.attach then
        if row[w].age != AGE_MAX then
          row[w].age := AGE_MAX;
          written    := w;
        endif;
      else
        row[w].seq    := (row[w].seq + 1) % SEQ_MOD;
        row[w].local  := true;
        row[w].attach := o.attach;
        row[w].moves  := row[w].moves + 1;
        row[w].age    := AGE_MAX;
        written       := w;
        announced[o.key] := true;
      endif;
    else
      slot := free_way(row);
      if slot = WAYS then
        slot := victim(row);
        if slot != WAYS then
          announced[row[slot].key] := false;
        endif;
      endif;
      if slot != WAYS then
        row[slot].valid  := true;
        row[slot].key    := o.key;
        row[slot].local  := true;
        row[slot].attach := o.attach;
        row[slot].seq    := 0;
        row[slot].moves  := 0;
        row[slot].age    := AGE_MAX;
        written          := slot;
        announced[o.key] := true;
      endif;
    endif;

  case INSTALL:
    w := hit_way(row, o.key);
    if w != WAYS then
      if !row[w].local | newer(o.seq, row[w].seq) then
        row[w].local := false;
        row[w].seq   := o.seq;
        undefine row[w].attach;
        undefine row[w].age;
        written      := w;
      endif;
    else
      slot := free_way(row);
      if slot = WAYS then
        slot := victim(row);
        if slot != WAYS then
          announced[row[slot].key] := false;
        endif;
      endif;
      if slot != WAYS then
        undefine row[slot];
        row[slot].valid := true;
        row[slot].key   := o.key;
        row[slot].local := false;
        row[slot].seq   := o.seq;
        row[slot].moves := 0;
        written         := slot;
      endif;
    endif;

  case AGE:
    if row[o.way].valid & row[o.way].local then
      if row[o.way].age > 0 then
        row[o.way].age := row[o.way].age - 1;
      else
        announced[row[o.way].key] := false;
        clear_entry(row[o.way]);
      endif;
      written := o.way;
    endif;
  endswitch;
end;

-- SRAM row overlaid with the write buffer, oldest entry first
procedure committed(var row: row_t);
begin
  row := sram;
  for i: wb_t do
    if i < wb_count then
      row[wb[i].way] := wb[i].entry;
    endif;
  endfor;
end;

function committed_is_reference(): boolean;
var
  row : row_t;
begin
  committed(row);
  return same_row(row, reference);
end;

function committed_holds(k: key_t): boolean;
var
  row : row_t;
begin
  committed(row);
  return hit_way(row, k) != WAYS;
end;

-- ----------------------------------------------------------------------------
-- Reset, after the sweep to invalid
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for w: way_t do
    clear_entry(sram[w]);
    clear_entry(reference[w]);
  endfor;
  clear_op(input);
  clear_stage(compare);
  clear_stage(decide);
  clear_write(last);
  for i: wb_t do
    clear_write(wb[i]);
  endfor;
  wb_count := 0;
  for k: key_t do
    announced[k] := false;
  endfor;
  idle_run := 0;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

procedure cycle(arriving: op_t);
var
  merged   : stage_t;
  read     : stage_t;
  written  : 0..WAYS;
  decision : write_t;
  view     : row_t;
begin
  -- compare stage merges the write buffer as it stands in this cycle
  clear_stage(merged);
  if compare.op.valid then
    merged := compare;
    for i: wb_t do
      if i < wb_count then
        merged.data[wb[i].way] := wb[i].entry;
      endif;
    endfor;
  endif;

  -- decision stage adds the previous cycle's decision
  clear_write(decision);
  if decide.op.valid then
    view := decide.data;
    if last.valid then
      view[last.way] := last.entry;
    endif;
    assert same_row(view, reference) "decision saw a stale row";
    apply(decide.op, view, written);
    reference := view;
    if written != WAYS then
      decision.valid := true;
      decision.way   := written;
      decision.entry := view[written];
    endif;
  endif;

  -- SRAM port, reads first unless a decided write waits for a full buffer
  clear_stage(read);
  if (wb_count = WB_DEPTH & decision.valid) | (!input.valid & wb_count > 0) then
    sram[wb[0].way] := wb[0].entry;
    for i: wb_t do
      if i + 1 < wb_count then
        wb[i] := wb[i + 1];
      endif;
    endfor;
    clear_write(wb[wb_count - 1]);
    wb_count := wb_count - 1;
  elsif input.valid then
    read.op   := input;
    read.data := sram;
  endif;

  -- decided write enters the buffer
  if decision.valid then
    assert wb_count < WB_DEPTH "write buffer overflow";
    wb[wb_count] := decision;
    wb_count := wb_count + 1;
  endif;

  -- registers advance, a stalled request stays in the input register
  decide  := merged;
  compare := read;
  last    := decision;
  if !input.valid | read.op.valid then
    input := arriving;
  endif;
  if arriving.valid then
    idle_run := 0;
  elsif idle_run < DRAIN_LIMIT then
    idle_run := idle_run + 1;
  endif;
end;

rule "idle cycle"
  true
==>
var
  o : op_t;
begin
  clear_op(o);
  cycle(o);
end;

rule "lookup"
  !stalled()
==>
var
  o : op_t;
begin
  clear_op(o);
  o.valid := true;
  o.kind  := LOOKUP;
  cycle(o);
end;

ruleset k: key_t; a: attach_t do
rule "learn"
  !stalled()
==>
var
  o : op_t;
begin
  clear_op(o);
  o.valid  := true;
  o.kind   := LEARN;
  o.key    := k;
  o.attach := a;
  cycle(o);
end;
end;

ruleset k: key_t; q: seq_t do
rule "install"
  INSTALLS & !stalled()
==>
var
  o : op_t;
begin
  clear_op(o);
  o.valid := true;
  o.kind  := INSTALL;
  o.key   := k;
  o.seq   := q;
  cycle(o);
end;
end;

ruleset w: way_t do
rule "age op"
  !stalled()
==>
var
  o : op_t;
begin
  clear_op(o);
  o.valid := true;
  o.kind  := AGE;
  o.way   := w;
  cycle(o);
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "SRAM and write buffer hold the reference"
  committed_is_reference();

invariant "one valid way per key"
  forall v: way_t do
    forall w: way_t do
      (v < w & reference[v].valid & reference[w].valid)
        -> reference[v].key != reference[w].key
    end
  end;

invariant "every announced learn is in the table"
  forall k: key_t do
    announced[k] -> committed_holds(k)
  end;

-- Idle input for DRAIN_LIMIT cycles must empty the pipeline, which bounds the
-- drain and is cheaper to check than a liveness property.
invariant "pipeline drains"
  idle_run = DRAIN_LIMIT -> pipeline_empty();

cover "write buffer full"
  wb_count = WB_DEPTH;

cover "read stalled by a full write buffer"
  stalled();

cover "decision bypasses the previous decision"
  decide.op.valid & last.valid;
