-- ----------------------------------------------------------------------------
-- mcw_msg.m : message model of buffer ownership and lazy free
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  BANKS       : 2;
  SLOTS       : 2;
  PORTS       : 2;
  EPOCHS      : 4;
  HALF        : 2;
  GUARD       : 1;
  QUEUE_DEPTH : 2;
  LINK_DEPTH  : 1;
  RESETS      : 1;

  -- deliberately broken variants, selected by VARIANT
  DESIGN              : 0;
  IDLE_INFL_INVALID   : 1;
  RELEASE_AT_HANDOFF  : 2;
  SCANNER_STOPS_DRAIN : 3;
  INFL_INVALID_BIST   : 4;
  BIST_WITHOUT_DRAIN  : 5;
  NO_GUARD_BAND       : 6;

  VARIANT     : DESIGN;

type
  epoch_t : 0..EPOCHS-1;
  bank_t  : 0..BANKS-1;
  slot_t  : scalarset(SLOTS);
  port_t  : scalarset(PORTS);
  mode_t  : enum { NORMAL, DRAINING, RUNNING };

  report_t : record
    valid : boolean;
    epoch : epoch_t;
  end;

  desc_t : record
    port  : port_t;
    bank  : bank_t;
    slot  : slot_t;
    epoch : epoch_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH-1] of desc_t;
  end;

  link_t : record
    count : 0..LINK_DEPTH;
    entry : array [0..LINK_DEPTH-1] of desc_t;
  end;

  freelist_t : record
    count : 0..SLOTS;
    entry : array [0..SLOTS-1] of slot_t;
  end;

  table_t : array [bank_t] of array [slot_t] of report_t;

  reader_t : record
    void : boolean;
    held : table_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  epoch       : epoch_t;
  resets_left : 0..RESETS;

  gwm_part    : epoch_t;
  enable      : boolean;
  mode        : mode_t;
  stamp       : table_t;
  freelist    : array [bank_t] of freelist_t;
  queue       : queue_t;
  handed      : array [port_t] of table_t;

  link        : array [port_t] of link_t;
  reader      : array [port_t] of reader_t;

  tree_infl   : report_t;
  sent        : array [port_t] of boolean;

-- ----------------------------------------------------------------------------
-- Epoch arithmetic
-- ----------------------------------------------------------------------------

function distance(a : epoch_t; b : epoch_t) : epoch_t;
begin
  return (b + EPOCHS - a) % EPOCHS;
end;

function older(a : epoch_t; b : epoch_t) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF;
end;

function guard_band() : epoch_t;
begin
  if VARIANT = NO_GUARD_BAND then
    return 0;
  endif;
  return GUARD;
end;

function same_report(a : report_t; b : report_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  return !a.valid | a.epoch = b.epoch;
end;

procedure take_oldest(var r : report_t; e : epoch_t);
begin
  if !r.valid then
    r.valid := true;
    r.epoch := e;
  elsif older(e, r.epoch) then
    r.epoch := e;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Watermark minimum
-- ----------------------------------------------------------------------------

function infl_report() : report_t;
var r : report_t;
begin
  r.valid := false;
  undefine r.epoch;

  if mode = RUNNING & VARIANT = INFL_INVALID_BIST then
    return r;
  endif;

  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      take_oldest(r, queue.entry[i].epoch);
    endif;
  endfor;
  for q : port_t do
    for k : bank_t do
      for s : slot_t do
        if handed[q][k][s].valid then
          take_oldest(r, handed[q][k][s].epoch);
        endif;
      endfor;
    endfor;
  endfor;

  if !r.valid & VARIANT != IDLE_INFL_INVALID then
    r.valid := true;
    r.epoch := epoch;
  endif;
  return r;
end;

function sampled_wm(q : port_t) : report_t;
var r : report_t;
begin
  r.valid := false;
  undefine r.epoch;
  if sent[q] then
    for k : bank_t do
      for s : slot_t do
        if reader[q].held[k][s].valid then
          take_oldest(r, reader[q].held[k][s].epoch);
        endif;
      endfor;
    endfor;
  endif;
  return r;
end;

function age(r : report_t) : epoch_t;
begin
  if !r.valid then
    return 0;
  endif;
  if distance(r.epoch, epoch) >= HALF then
    return 0;
  endif;
  return distance(r.epoch, epoch);
end;

function global_wm() : epoch_t;
var oldest : epoch_t;
    a      : epoch_t;
begin
  oldest := age(tree_infl);
  for q : port_t do
    a := age(sampled_wm(q));
    if a > oldest then
      oldest := a;
    endif;
  endfor;
  return (epoch + EPOCHS - oldest) % EPOCHS;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function in_link(q : port_t; k : bank_t; s : slot_t) : boolean;
begin
  for i : 0..LINK_DEPTH-1 do
    if i < link[q].count then
      if link[q].entry[i].bank = k & link[q].entry[i].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function referenced(k : bank_t; s : slot_t) : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.entry[i].bank = k & queue.entry[i].slot = s then
        return true;
      endif;
    endif;
  endfor;
  for q : port_t do
    if handed[q][k][s].valid | in_link(q, k, s) then
      return true;
    endif;
    if reader[q].held[k][s].valid & !reader[q].void then
      return true;
    endif;
  endfor;
  return false;
end;

function in_freelist(k : bank_t; s : slot_t) : boolean;
begin
  for i : 0..SLOTS-1 do
    if i < freelist[k].count then
      if freelist[k].entry[i] = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function link_empty() : boolean;
begin
  for q : port_t do
    if link[q].count > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function any_inuse() : boolean;
begin
  for k : bank_t do
    for s : slot_t do
      if stamp[k][s].valid then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Free lists and queue
-- ----------------------------------------------------------------------------

procedure fill_freelists();
var i : 0..SLOTS;
begin
  undefine freelist;
  for k : bank_t do
    i := 0;
    for s : slot_t do
      freelist[k].entry[i] := s;
      i := i + 1;
    endfor;
    freelist[k].count := SLOTS;
  endfor;
end;

procedure push_free(k : bank_t; s : slot_t);
begin
  assert freelist[k].count < SLOTS "data: free list overflow";
  assert !in_freelist(k, s) "data: buffer freed twice";
  freelist[k].entry[freelist[k].count] := s;
  freelist[k].count := freelist[k].count + 1;
end;

procedure push_desc(q : port_t; k : bank_t; s : slot_t);
begin
  queue.entry[queue.count].port  := q;
  queue.entry[queue.count].bank  := k;
  queue.entry[queue.count].slot  := s;
  queue.entry[queue.count].epoch := epoch;
  queue.count := queue.count + 1;
end;

function copies(kind : 0..2) : 0..PORTS;
begin
  if kind = 0 then
    return 0;
  elsif kind = 1 then
    return 1;
  endif;
  return PORTS;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

procedure clear_reader(q : port_t);
begin
  for k : bank_t do
    for s : slot_t do
      reader[q].held[k][s].valid := false;
      undefine reader[q].held[k][s].epoch;
    endfor;
  endfor;
end;

-- The in-flight input of the tree resets to valid with epoch 0, so the
-- minimum holds from the first cycle without a timing argument.
procedure reset_core();
begin
  epoch    := 0;
  gwm_part := 0;
  enable   := false;
  mode     := NORMAL;

  for k : bank_t do
    for s : slot_t do
      stamp[k][s].valid := false;
      undefine stamp[k][s].epoch;
    endfor;
  endfor;
  fill_freelists();

  queue.count := 0;
  undefine queue.entry;

  for q : port_t do
    for k : bank_t do
      for s : slot_t do
        handed[q][k][s].valid := false;
        undefine handed[q][k][s].epoch;
      endfor;
    endfor;
    link[q].count := 0;
    undefine link[q].entry;
    reader[q].void := false;
    for k : bank_t do
      for s : slot_t do
        if reader[q].held[k][s].valid then
          reader[q].void := true;
        endif;
      endfor;
    endfor;
    -- Voided descriptors are cleared at once because the block ignores the
    -- reader until it sends it a new one. The void flag still makes the
    -- reader drop them before it takes that descriptor.
    clear_reader(q);
    sent[q] := false;
  endfor;

  tree_infl.valid := true;
  tree_infl.epoch := 0;
end;

startstate
begin
  resets_left := RESETS;
  for q : port_t do
    for k : bank_t do
      for s : slot_t do
        reader[q].held[k][s].valid := false;
        undefine reader[q].held[k][s].epoch;
      endfor;
    endfor;
  endfor;
  reset_core();
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

-- ----------------------------------------------------------------------------
-- Epoch counter and watermark
-- ----------------------------------------------------------------------------

-- The guard uses the watermark that the scanner holds, the oldest copy. The
-- epoch steps only while a buffer in use waits for it. A sweep of the full
-- table ends long before the epoch moves half its range, which this stands
-- for, and the counter does not rotate through idle states.
rule "epoch step"
  distance(gwm_part, epoch) < HALF - guard_band()
  & exists k : bank_t do
      exists s : slot_t do
        stamp[k][s].valid & !older(stamp[k][s].epoch, gwm_part)
      endexists
    endexists
==>
begin
  epoch := (epoch + 1) % EPOCHS;
end;

rule "in-flight report to tree"
  !same_report(tree_infl, infl_report())
==>
begin
  tree_infl := infl_report();
end;

-- The tree samples every reader at once and the partition takes the result.
-- A sample taken while a reader holds a descriptor ends that descriptor's
-- in-flight term at once. This is the earliest release that the delay line
-- may give, so it is the worst case for ownership.
rule "watermark sample"
  gwm_part != global_wm()
  | exists q : port_t do
      exists k : bank_t do
        exists s : slot_t do
          handed[q][k][s].valid & reader[q].held[k][s].valid & sent[q]
        endexists
      endexists
    endexists
==>
begin
  gwm_part := global_wm();
  for q : port_t do
    if sent[q] then
      for k : bank_t do
        for s : slot_t do
          if reader[q].held[k][s].valid then
            handed[q][k][s].valid := false;
            undefine handed[q][k][s].epoch;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Register port
-- ----------------------------------------------------------------------------

rule "ingress enable"
  mode = NORMAL & !enable
==>
begin
  enable := true;
end;

rule "BIST start"
  mode = NORMAL
==>
begin
  enable := false;
  if VARIANT = BIST_WITHOUT_DRAIN then
    mode := RUNNING;
  else
    mode := DRAINING;
  endif;
end;

rule "BIST drained"
  mode = DRAINING & queue.count = 0 & link_empty() & !any_inuse()
==>
begin
  mode := RUNNING;
end;

rule "BIST end"
  mode = RUNNING
==>
begin
  for k : bank_t do
    for s : slot_t do
      assert !referenced(k, s) "ownership: BIST end frees a buffer that a descriptor names";
      stamp[k][s].valid := false;
      undefine stamp[k][s].epoch;
    endfor;
  endfor;
  fill_freelists();
  enable := false;
  mode   := NORMAL;
end;

-- ----------------------------------------------------------------------------
-- Write and replicate
-- ----------------------------------------------------------------------------

-- kind 0 is an empty mask, 1 port p alone, 2 every port with p first
ruleset k : bank_t; p : port_t; kind : 0..2 do
  rule "write cell"
    enable & mode = NORMAL & freelist[k].count > 0
    & queue.count + copies(kind) <= QUEUE_DEPTH
  ==>
  var s : slot_t;
  begin
    s := freelist[k].entry[0];
    for i : 0..SLOTS-1 do
      if i + 1 < freelist[k].count then
        freelist[k].entry[i] := freelist[k].entry[i + 1];
      endif;
    endfor;
    freelist[k].count := freelist[k].count - 1;
    undefine freelist[k].entry[freelist[k].count];

    assert !stamp[k][s].valid "data: buffer allocated while in use";
    assert !referenced(k, s) "data: buffer allocated while a descriptor names it";

    stamp[k][s].valid := true;
    stamp[k][s].epoch := epoch;

    if kind >= 1 then
      push_desc(p, k, s);
    endif;
    if kind = 2 then
      for q : port_t do
        if q != p then
          push_desc(q, k, s);
        endif;
      endfor;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Hand-off to the crossbar and delivery to a reader
-- ----------------------------------------------------------------------------

rule "hand off"
  queue.count > 0 & mode != RUNNING
  & link[queue.entry[0].port].count < LINK_DEPTH
==>
var d : desc_t;
begin
  d := queue.entry[0];
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];

  for q : port_t do
    for k : bank_t do
      for s : slot_t do
        if handed[q][k][s].valid then
          assert !older(d.epoch, handed[q][k][s].epoch) "order: epochs leave the partition out of order";
        endif;
      endfor;
    endfor;
  endfor;

  if handed[d.port][d.bank][d.slot].valid then
    error "ownership: second descriptor for one buffer and port in flight";
  endif;
  if VARIANT != RELEASE_AT_HANDOFF then
    handed[d.port][d.bank][d.slot].valid := true;
    handed[d.port][d.bank][d.slot].epoch := d.epoch;
  endif;

  link[d.port].entry[link[d.port].count] := d;
  link[d.port].count := link[d.port].count + 1;
end;

ruleset q : port_t do
  rule "deliver descriptor"
    link[q].count > 0 & !reader[q].void
  ==>
  var d : desc_t;
  begin
    d := link[q].entry[0];
    for i : 0..LINK_DEPTH-1 do
      if i + 1 < link[q].count then
        link[q].entry[i] := link[q].entry[i + 1];
      endif;
    endfor;
    link[q].count := link[q].count - 1;
    undefine link[q].entry[link[q].count];
    sent[q] := true;

    if reader[q].held[d.bank][d.slot].valid then
      error "ownership: descriptor arrives for a buffer the reader still holds";
    endif;
    for k : bank_t do
      for s : slot_t do
        if reader[q].held[k][s].valid then
          assert !older(d.epoch, reader[q].held[k][s].epoch) "order: descriptors reach the port out of order";
        endif;
      endfor;
    endfor;

    reader[q].held[d.bank][d.slot].valid := true;
    reader[q].held[d.bank][d.slot].epoch := d.epoch;
  end;

  rule "reader drops voided descriptors"
    reader[q].void
  ==>
  begin
    clear_reader(q);
    reader[q].void := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reader reads and finishes
-- ----------------------------------------------------------------------------

-- A reader that finishes has no copy left, so the descriptor's in-flight
-- term ends with it.
ruleset q : port_t; k : bank_t; s : slot_t do
  rule "read and finish"
    reader[q].held[k][s].valid & !reader[q].void
  ==>
  begin
    if mode = RUNNING then
      error "ownership: read request reaches a partition in BIST";
    endif;
    if !stamp[k][s].valid then
      error "data: read of a freed buffer";
    endif;
    if stamp[k][s].epoch != reader[q].held[k][s].epoch then
      error "data: read returns another cell";
    endif;
    reader[q].held[k][s].valid := false;
    undefine reader[q].held[k][s].epoch;
    handed[q][k][s].valid := false;
    undefine handed[q][k][s].epoch;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reclaim scanner
-- ----------------------------------------------------------------------------

ruleset k : bank_t; s : slot_t do
  rule "scanner frees buffer"
    (mode = NORMAL | (mode = DRAINING & VARIANT != SCANNER_STOPS_DRAIN))
    & stamp[k][s].valid
    & older(stamp[k][s].epoch, gwm_part)
  ==>
  begin
    assert !referenced(k, s) "ownership: buffer freed while a copy is outstanding";
    stamp[k][s].valid := false;
    undefine stamp[k][s].epoch;
    push_free(k, s);
  end;
endruleset;
