-- ----------------------------------------------------------------------------
-- mcw_pipe.m : cycle model of the partition pipeline and crossbar path
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  BANKS        : 2;
  SLOTS        : 1;
  BUFFERS      : BANKS * SLOTS;
  PORTS        : 1;
  MASKS        : 1 << PORTS;
  EPOCHS       : 8;
  HALF         : 4;
  GUARD        : 1;
  QUEUE_DEPTH  : 2;
  SKID_DEPTH   : 2;
  PARTITIONS   : 2;
  REFLECT      : 4;
  INFL_HOLD    : 6;
  LINE_DEPTH   : 3;
  GWM_STAGES   : 6;
  EPOCH_STAGES : 2;
  CHECK_DRAIN  : false;

  -- deliberately broken variants, selected by VARIANT
  DESIGN            : 0;
  SHORT_HOLD        : 1;
  NO_ROW_SKIP       : 2;
  IDLE_INFL_INVALID : 3;
  NARROW_GUARD      : 4;
  NO_INUSE_CHECK    : 5;
  SKID_OUT_OF_ORDER : 6;

  VARIANT      : DESIGN;
  GARBAGE      : (VARIANT = NO_ROW_SKIP ? EPOCHS - 1 : 0);

type
  epoch_t  : 0..EPOCHS-1;
  bank_t   : 0..BANKS-1;
  slot_t   : 0..SLOTS-1;
  buffer_t : 0..BUFFERS-1;
  port_t   : 0..PORTS-1;
  mask_t   : 0..MASKS-1;

  report_t : record
    valid : boolean;
    epoch : epoch_t;
  end;

  desc_t : record
    port   : port_t;
    buffer : buffer_t;
    epoch  : epoch_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH-1] of desc_t;
  end;

  skid_t : record
    count : 0..SKID_DEPTH;
    entry : array [0..SKID_DEPTH-1] of desc_t;
  end;

  slots_t : record
    count : 0..SLOTS;
    entry : array [slot_t] of slot_t;
  end;

  head_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  repl_t : record
    valid  : boolean;
    buffer : buffer_t;
    epoch  : epoch_t;
    mask   : mask_t;
  end;

  read_t : record
    valid  : boolean;
    port   : port_t;
    buffer : buffer_t;
  end;

  present_t : record
    valid  : boolean;
    buffer : buffer_t;
    epoch  : epoch_t;
  end;

  -- phase counts cycles since the descriptor was presented, REFLECT means
  -- it is in the reader's watermark; read is 0 before the request, 1 while
  -- the read is in flight, 2 once the data has returned
  copy_t : record
    phase : 0..REFLECT;
    read  : 0..2;
    epoch : epoch_t;
  end;

  -- one entry per epoch handed off in the last INFL_HOLD cycles, oldest first
  line_t : record
    valid : boolean;
    epoch : epoch_t;
    age   : 1..INFL_HOLD;
  end;

  scan_t : record
    valid : boolean;
    row   : bank_t;
    skip  : boolean;
    epoch : array [slot_t] of epoch_t;
  end;

  pipe_t : record
    epoch      : epoch_t;
    epoch_line : array [0..EPOCH_STAGES-1] of epoch_t;

    rdreq      : read_t;
    rdata      : read_t;
    inuse      : array [buffer_t] of boolean;
    stamp      : array [buffer_t] of epoch_t;
    staging    : array [bank_t] of slots_t;
    ring       : array [bank_t] of slots_t;
    head       : array [bank_t] of head_t;
    position   : bank_t;
    scan       : scan_t;
    repl       : repl_t;
    queue      : queue_t;
    line       : array [0..LINE_DEPTH-1] of line_t;
    infl_part  : report_t;

    skid       : skid_t;
    rr         : array [port_t] of 0..PARTITIONS-1;
    present    : array [port_t] of present_t;
    copy       : array [port_t] of array [buffer_t] of copy_t;

    wm_reg     : array [port_t] of report_t;
    infl_top   : report_t;
    gwm_line   : array [0..GWM_STAGES-1] of epoch_t;
  end;

var
  s : pipe_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function hold() : 0..INFL_HOLD;
begin
  if VARIANT = SHORT_HOLD then
    return INFL_HOLD - 1;
  endif;
  return INFL_HOLD;
end;

function guard_band() : epoch_t;
begin
  if VARIANT = NARROW_GUARD then
    return GUARD - 1;
  endif;
  return GUARD;
end;

function distance(a : epoch_t; b : epoch_t) : epoch_t;
begin
  return (b + EPOCHS - a) % EPOCHS;
end;

function older(a : epoch_t; b : epoch_t) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF;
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

function age(r : report_t) : epoch_t;
begin
  if !r.valid then
    return 0;
  endif;
  if distance(r.epoch, s.epoch) >= HALF then
    return 0;
  endif;
  return distance(r.epoch, s.epoch);
end;

function bank_of(b : buffer_t) : bank_t;
begin
  return b / SLOTS;
end;

function buffer_of(k : bank_t; t : slot_t) : buffer_t;
begin
  return k * SLOTS + t;
end;

function lowest_port(m : mask_t) : port_t;
begin
  if m % 2 = 1 then
    return 0;
  endif;
  return 1;
end;

function stamp_epoch() : epoch_t;
begin
  return s.epoch_line[EPOCH_STAGES - 1];
end;

function free_count(k : bank_t) : 0..SLOTS;
var c : 0..SLOTS;
begin
  c := 0;
  for t : slot_t do
    if !s.inuse[buffer_of(k, t)] then
      c := c + 1;
    endif;
  endfor;
  return c;
end;

function in_freelist(b : buffer_t) : boolean;
var k : bank_t;
begin
  k := bank_of(b);
  if s.head[k].valid & buffer_of(k, s.head[k].slot) = b then
    return true;
  endif;
  for i : slot_t do
    if i < s.ring[k].count & buffer_of(k, s.ring[k].entry[i]) = b then
      return true;
    endif;
    if i < s.staging[k].count & buffer_of(k, s.staging[k].entry[i]) = b then
      return true;
    endif;
  endfor;
  return false;
end;

function referenced(b : buffer_t) : boolean;
begin
  if s.repl.valid & s.repl.buffer = b then
    return true;
  endif;
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.queue.count & s.queue.entry[i].buffer = b then
      return true;
    endif;
  endfor;
  for i : 0..SKID_DEPTH-1 do
    if i < s.skid.count & s.skid.entry[i].buffer = b then
      return true;
    endif;
  endfor;
  for q : port_t do
    if s.present[q].valid & s.present[q].buffer = b then
      return true;
    endif;
    if s.copy[q][b].phase > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Watermark terms
-- ----------------------------------------------------------------------------

function infl_now() : report_t;
var r : report_t;
begin
  r.valid := false;
  undefine r.epoch;
  for i : 0..LINE_DEPTH-1 do
    if s.line[i].valid then
      take_oldest(r, s.line[i].epoch);
    endif;
  endfor;
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.queue.count then
      take_oldest(r, s.queue.entry[i].epoch);
    endif;
  endfor;
  if s.repl.valid then
    take_oldest(r, s.repl.epoch);
  endif;
  if !r.valid & VARIANT != IDLE_INFL_INVALID then
    r.valid := true;
    r.epoch := stamp_epoch();
  endif;
  return r;
end;

function wm_pins(q : port_t) : report_t;
var r : report_t;
begin
  r.valid := false;
  undefine r.epoch;
  for b : buffer_t do
    if s.copy[q][b].phase = REFLECT then
      take_oldest(r, s.copy[q][b].epoch);
    endif;
  endfor;
  return r;
end;

function gwm_now() : epoch_t;
var oldest : epoch_t;
    a      : epoch_t;
begin
  oldest := age(s.infl_top);
  for q : port_t do
    a := age(s.wm_reg[q]);
    if a > oldest then
      oldest := a;
    endif;
  endfor;
  return (s.epoch + EPOCHS - oldest) % EPOCHS;
end;

function gwm_part() : epoch_t;
begin
  return s.gwm_line[GWM_STAGES - 1];
end;

-- ----------------------------------------------------------------------------
-- Input choices
-- ----------------------------------------------------------------------------

function can_read(q : port_t) : boolean;
begin
  for b : buffer_t do
    if s.copy[q][b].phase > 0 then
      if s.copy[q][b].read = 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function can_finish(q : port_t) : boolean;
begin
  for b : buffer_t do
    if s.copy[q][b].phase > 0 then
      if s.copy[q][b].read = 2 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the counter compares against the watermark that the partitions hold
function step_allowed() : boolean;
begin
  return distance(gwm_part(), s.epoch) < HALF - guard_band();
end;

function repl_retires() : boolean;
begin
  if !s.repl.valid then
    return false;
  endif;
  if s.repl.mask = 0 then
    return true;
  endif;
  return s.queue.count < QUEUE_DEPTH & s.repl.mask = (1 << lowest_port(s.repl.mask));
end;

-- the registered read request selects the bank read, the other is written
function write_bank() : bank_t;
begin
  if s.rdreq.valid then
    return 1 - bank_of(s.rdreq.buffer);
  endif;
  if free_count(1) > free_count(0) then
    return 1;
  endif;
  return 0;
end;

function can_write() : boolean;
begin
  return s.head[write_bank()].valid & (!s.repl.valid | repl_retires());
end;

-- another partition's head matters only where it is ahead in round robin
function other_useful(other : mask_t) : boolean;
begin
  for q : port_t do
    if (other >> q) % 2 = 1 & s.rr[q] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

ruleset pointer : 0..PARTITIONS-1 do
startstate
begin
  undefine s;

  s.epoch := 0;
  for i : 0..EPOCH_STAGES-1 do
    s.epoch_line[i] := 0;
  endfor;

  s.rdreq.valid   := false;
  s.rdata.valid   := false;
  for b : buffer_t do
    s.inuse[b] := false;
  endfor;

  -- free lists full, slot 0 prefetched at the head
  for k : bank_t do
    s.staging[k].count := 0;
    s.head[k].valid := true;
    s.head[k].slot  := 0;
    s.ring[k].count := SLOTS - 1;
    for t : slot_t do
      if t > 0 then
        s.ring[k].entry[t - 1] := t;
      endif;
    endfor;
  endfor;

  s.position   := 0;
  s.scan.valid := false;
  s.repl.valid := false;
  s.queue.count := 0;
  for i : 0..LINE_DEPTH-1 do
    s.line[i].valid := false;
  endfor;
  s.infl_part.valid := true;
  s.infl_part.epoch := 0;

  s.skid.count := 0;
  for q : port_t do
    s.rr[q] := pointer;
    s.present[q].valid := false;
    for b : buffer_t do
      s.copy[q][b].phase := 0;
    endfor;
    s.wm_reg[q].valid := false;
  endfor;

  s.infl_top.valid := true;
  s.infl_top.epoch := 0;
  for i : 0..GWM_STAGES-1 do
    s.gwm_line[i] := 0;
  endfor;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- cell    : 0 none, a cell with that port mask, MASKS a cell with an empty mask;
--           the ingress skid buffer is left out and a cell is offered only
--           in a cycle in which the write stage can take it
-- read    : 0 none, q + 1 reader q requests its lowest unread buffer
-- finish  : 0 none, q + 1 reader q finishes its lowest buffer with data back
-- other   : ports on which another partition's head is ahead in round robin
-- garbage : the epoch table's undefined row data, used by one variant only
ruleset cell : 0..MASKS; read : 0..PORTS; finish : 0..PORTS; step : boolean;
        other : mask_t; garbage : 0..GARBAGE do
rule "cycle"
  (cell = 0 | can_write())
  & (!step | step_allowed())
  & other_useful(other)
  & (read = 0 | can_read(read - 1))
  & (finish = 0 | can_finish(finish - 1))
==>
var n          : pipe_t;
    bank       : bank_t;
    write      : boolean;
    retire     : boolean;
    push       : boolean;
    pushed     : desc_t;
    handoff    : boolean;
    handed     : desc_t;
    sent       : boolean;
    pick       : 0..SKID_DEPTH-1;
    port       : port_t;
    b          : buffer_t;
    k          : bank_t;
    refill     : boolean;
    last       : 0..LINE_DEPTH;
    merge      : boolean;
    done       : boolean;
begin
  n := s;

  -- read port
  if s.rdreq.valid then
    b := s.rdreq.buffer;
    if !s.inuse[b] then
      error "data: read of a freed buffer";
    endif;
    if s.stamp[b] != s.copy[s.rdreq.port][b].epoch then
      error "data: read returns another cell";
    endif;
  endif;
  n.rdata := s.rdreq;

  -- replicator
  retire := false;
  push   := false;
  if s.repl.valid then
    if s.repl.mask = 0 then
      retire := true;
    elsif s.queue.count < QUEUE_DEPTH then
      push := true;
      pushed.port   := lowest_port(s.repl.mask);
      pushed.buffer := s.repl.buffer;
      pushed.epoch  := s.repl.epoch;
      n.repl.mask := s.repl.mask - (1 << pushed.port);
      retire := n.repl.mask = 0;
    endif;
  endif;
  if retire then
    n.repl.valid := false;
    undefine n.repl.buffer;
    undefine n.repl.epoch;
    undefine n.repl.mask;
  endif;

  -- bank steering and write
  bank  := write_bank();
  write := cell > 0;
  if write then
    b := buffer_of(bank, s.head[bank].slot);
    assert !s.inuse[b] "data: buffer allocated while in use";
    assert !referenced(b) "data: buffer allocated while a descriptor names it";
    n.inuse[b] := true;
    n.stamp[b] := stamp_epoch();
    n.repl.valid  := true;
    n.repl.buffer := b;
    n.repl.epoch  := stamp_epoch();
    if cell = MASKS then
      n.repl.mask := 0;
    else
      n.repl.mask := cell;
    endif;
    n.head[bank].valid := false;
    undefine n.head[bank].slot;
  endif;

  -- hand-off to the spine, desc_ready is registered
  handoff := s.queue.count > 0 & s.skid.count < SKID_DEPTH;
  if handoff then
    handed := s.queue.entry[0];
    for i : 0..QUEUE_DEPTH-1 do
      if i + 1 < s.queue.count then
        n.queue.entry[i] := s.queue.entry[i + 1];
      endif;
    endfor;
    n.queue.count := s.queue.count - 1;
    undefine n.queue.entry[n.queue.count];
    for i : 0..LINE_DEPTH-1 do
      if s.line[i].valid then
        assert !older(handed.epoch, s.line[i].epoch) "order: epochs leave the partition out of order";
      endif;
    endfor;
  endif;
  if push then
    n.queue.entry[n.queue.count] := pushed;
    n.queue.count := n.queue.count + 1;
  endif;

  -- in-flight delay line
  last := 0;
  for i : 0..LINE_DEPTH-1 do
    if s.line[i].valid then
      if s.line[i].age < hold() then
        n.line[last].valid := true;
        n.line[last].epoch := s.line[i].epoch;
        n.line[last].age   := s.line[i].age + 1;
        last := last + 1;
      endif;
    endif;
  endfor;
  for i : 0..LINE_DEPTH-1 do
    if i >= last then
      n.line[i].valid := false;
      undefine n.line[i].epoch;
      undefine n.line[i].age;
    endif;
  endfor;
  if handoff then
    merge := false;
    if last > 0 then
      merge := n.line[last - 1].epoch = handed.epoch;
    endif;
    if merge then
      n.line[last - 1].age := 1;
    else
      assert last < LINE_DEPTH "model: in-flight delay line too short";
      n.line[last].valid := true;
      n.line[last].epoch := handed.epoch;
      n.line[last].age   := 1;
    endif;
  endif;

  -- spine skid buffer and round robin
  -- rr counts the other partitions ahead of this one. A loss moves the
  -- pointer past only the next of them, which gives the longest wait.
  sent := false;
  for q : port_t do
    n.present[q].valid := false;
    undefine n.present[q].buffer;
    undefine n.present[q].epoch;
  endfor;
  if s.skid.count > 0 then
    port := s.skid.entry[0].port;
    pick := 0;
    if VARIANT = SKID_OUT_OF_ORDER & s.skid.count = 2 & s.skid.entry[1].port = port then
      pick := 1;
    endif;
    if (other >> port) % 2 = 1 then
      n.rr[port] := s.rr[port] - 1;
    else
      sent := true;
      n.rr[port] := PARTITIONS - 1;
      for i : 0..SKID_DEPTH-1 do
        if i < pick & s.skid.entry[i].port = port then
          error "order: descriptors reach the port out of order";
        endif;
      endfor;
      n.present[port].valid  := true;
      n.present[port].buffer := s.skid.entry[pick].buffer;
      n.present[port].epoch  := s.skid.entry[pick].epoch;
    endif;
  endif;
  for q : port_t do
    if (other >> q) % 2 = 1 & (s.skid.count = 0 | q != s.skid.entry[0].port) then
      n.rr[q] := 0;
    endif;
  endfor;
  if sent then
    if pick = 0 & s.skid.count = 2 then
      n.skid.entry[0] := s.skid.entry[1];
    endif;
    n.skid.count := s.skid.count - 1;
    undefine n.skid.entry[n.skid.count];
  endif;
  if handoff then
    n.skid.entry[n.skid.count] := handed;
    n.skid.count := n.skid.count + 1;
  endif;

  -- readers
  for q : port_t do
    for c : buffer_t do
      if s.copy[q][c].phase > 0 & s.copy[q][c].phase < REFLECT then
        n.copy[q][c].phase := s.copy[q][c].phase + 1;
      endif;
    endfor;
  endfor;
  if s.rdata.valid then
    n.copy[s.rdata.port][s.rdata.buffer].read := 2;
  endif;
  if finish > 0 then
    done := false;
    for c : buffer_t do
      if !done & s.copy[finish - 1][c].phase > 0 then
        if s.copy[finish - 1][c].read = 2 then
          n.copy[finish - 1][c].phase := 0;
          undefine n.copy[finish - 1][c].read;
          undefine n.copy[finish - 1][c].epoch;
          done := true;
        endif;
      endif;
    endfor;
  endif;
  n.rdreq.valid := false;
  undefine n.rdreq.port;
  undefine n.rdreq.buffer;
  if read > 0 then
    done := false;
    for c : buffer_t do
      if !done & s.copy[read - 1][c].phase > 0 then
        if s.copy[read - 1][c].read = 0 then
          n.copy[read - 1][c].read := 1;
          n.rdreq.valid  := true;
          n.rdreq.port   := read - 1;
          n.rdreq.buffer := c;
          done := true;
        endif;
      endif;
    endfor;
  endif;
  for q : port_t do
    if s.present[q].valid then
      b := s.present[q].buffer;
      if s.copy[q][b].phase > 0 then
        error "ownership: descriptor arrives for a buffer the reader still holds";
      endif;
      n.copy[q][b].phase := 1;
      n.copy[q][b].read  := 0;
      n.copy[q][b].epoch := s.present[q].epoch;
    endif;
  endfor;

  -- watermark inputs and tree
  for q : port_t do
    n.wm_reg[q] := wm_pins(q);
  endfor;
  n.infl_part := infl_now();
  n.infl_top  := s.infl_part;
  n.gwm_line[0] := gwm_now();
  for i : 1..GWM_STAGES-1 do
    n.gwm_line[i] := s.gwm_line[i - 1];
  endfor;

  -- scanner decision on the row read last cycle
  for k : bank_t do
    n.staging[k].count := 0;
    undefine n.staging[k].entry;
  endfor;
  if s.scan.valid & !s.scan.skip then
    k := s.scan.row;
    for t : slot_t do
      b := buffer_of(k, t);
      if (s.inuse[b] | VARIANT = NO_INUSE_CHECK) & !isundefined(s.scan.epoch[t]) then
        if older(s.scan.epoch[t], gwm_part()) then
          assert !referenced(b) "ownership: buffer freed while a copy is outstanding";
          assert !in_freelist(b) "data: buffer freed twice";
          n.inuse[b] := false;
          if VARIANT != NO_INUSE_CHECK then
            undefine n.stamp[b];
          endif;
          n.staging[k].entry[n.staging[k].count] := t;
          n.staging[k].count := n.staging[k].count + 1;
        endif;
      endif;
    endfor;
  endif;

  -- scanner row read; a stamp into the same row makes the read data undefined
  k := s.position;
  n.scan.valid := true;
  n.scan.row   := k;
  n.scan.skip  := write & bank = k & VARIANT != NO_ROW_SKIP;
  for t : slot_t do
    b := buffer_of(k, t);
    if write & bank = k & VARIANT = NO_ROW_SKIP then
      n.scan.epoch[t] := garbage;
    elsif (s.inuse[b] | VARIANT = NO_INUSE_CHECK) & !isundefined(s.stamp[b]) then
      n.scan.epoch[t] := s.stamp[b];
    else
      undefine n.scan.epoch[t];
    endif;
  endfor;
  n.position := (k + 1) % BANKS;

  -- free lists: staging to ring, ring to head
  for k : bank_t do
    refill := (!s.head[k].valid | (write & bank = k)) & s.ring[k].count > 0;
    n.ring[k].count := 0;
    undefine n.ring[k].entry;
    for i : slot_t do
      if i < s.ring[k].count & (i > 0 | !refill) then
        n.ring[k].entry[n.ring[k].count] := s.ring[k].entry[i];
        n.ring[k].count := n.ring[k].count + 1;
      endif;
    endfor;
    for i : slot_t do
      if i < s.staging[k].count then
        assert n.ring[k].count < SLOTS "data: free list overflow";
        n.ring[k].entry[n.ring[k].count] := s.staging[k].entry[i];
        n.ring[k].count := n.ring[k].count + 1;
      endif;
    endfor;
    if refill then
      n.head[k].valid := true;
      n.head[k].slot  := s.ring[k].entry[0];
    endif;
  endfor;

  -- epoch counter and its broadcast
  if step then
    n.epoch := (s.epoch + 1) % EPOCHS;
  endif;
  n.epoch_line[0] := s.epoch;
  for i : 1..EPOCH_STAGES-1 do
    n.epoch_line[i] := s.epoch_line[i - 1];
  endfor;

  s := n;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Deadlock
-- ----------------------------------------------------------------------------

liveness "deadlock: the partition can always drain to idle"
  !CHECK_DRAIN
  | !s.repl.valid & s.queue.count = 0 & s.skid.count = 0
    & forall b : buffer_t do
        !s.inuse[b]
        & forall q : port_t do
            s.copy[q][b].phase = 0
          endforall
      endforall;
