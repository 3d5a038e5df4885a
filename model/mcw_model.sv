// ----------------------------------------------------------------------------
// mcw_model.sv : reference model followed by the testbench scoreboard
// ----------------------------------------------------------------------------

package mcw_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int PARTS   = 8;
  localparam int PORTS   = 32;
  localparam int BUFFERS = 512;
  localparam int GROUPS  = 256;

  // Allowance for the epoch broadcast pipeline and the partition's own stage
  localparam int EPOCH_PIPE = 16;
  localparam int GUARD_SPAN = 32768 - 1024;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors      = 0;
  bit debug_on    = 0;
  int error_limit = 30;
  bit stop_asked  = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL %s", text);
    if (errors >= error_limit)
      stop_asked = 1;
  endfunction

  // ==========================================================================
  // Epoch arithmetic
  // ==========================================================================

  // a older than b
  function automatic bit older(int a, int b);
    int diff;
    diff = (b - a) & 16'hffff;
    return diff >= 1 && diff < 32768;
  endfunction

  // a not newer than b
  function automatic bit not_newer(int a, int b);
    return ((b - a) & 16'hffff) < 32768;
  endfunction

  // ==========================================================================
  // Epoch counter bounds
  // ==========================================================================

  // The counter is known as a pair of anchors. The low anchor steps only
  // after the slow bound of the step period, the high anchor after the fast
  // bound, so a change of k applied at an unknown cycle stays inside them.
  // Segments of the bounds, each valid from its start cycle on
  typedef struct {
    longint start;
    int     low_k;
    longint low_t;
    int     low_e;
    int     high_k;
    longint high_t;
    int     high_e;
  } segment_t;

  segment_t segments [$];
  int       step_k         = 4;
  bit       guard_possible = 0;

  function automatic int segment_at(longint t);
    for (int i = segments.size() - 1; i > 0; i--)
      if (segments[i].start <= t)
        return i;
    return 0;
  endfunction

  function automatic int epoch_low(longint t);
    segment_t s;
    s = segments[segment_at(t)];
    if (t <= s.low_t)
      return s.low_e;
    return (s.low_e + int'((t - s.low_t) >> s.low_k)) & 16'hffff;
  endfunction

  function automatic int epoch_high(longint t);
    segment_t s;
    s = segments[segment_at(t)];
    if (t <= s.high_t)
      return s.high_e;
    return (s.high_e + int'((t - s.high_t) >> s.high_k)) & 16'hffff;
  endfunction

  function automatic void add_segment(longint start, int low_k, longint low_t, int low_e,
                                      int high_k, longint high_t, int high_e);
    segment_t s;
    s.start  = start;
    s.low_k  = low_k;
    s.low_t  = low_t;
    s.low_e  = low_e;
    s.high_k = high_k;
    s.high_t = high_t;
    s.high_e = high_e;
    segments.push_back(s);
  endfunction

  // Counter restarts from 0 in cycle first_cycle
  function automatic void epoch_restart(longint first_cycle);
    segments.delete();
    step_k = 4;
    add_segment(first_cycle, 4, first_cycle + 2, 0, 4, first_cycle - 2, 0);
  endfunction

  // New k written somewhere between cycles t0 and t1. The step under way
  // ends within one old period, so until then the low bound stands still and
  // the high bound runs at the faster of both periods.
  function automatic void epoch_new_k(int k, int old_k, longint t0, longint t1);
    int     lo;
    int     hi;
    int     fast;
    longint settle;
    settle = t1 + (longint'(1) << old_k) + 2;
    fast   = k < old_k ? k : old_k;
    lo     = epoch_low(t0);
    hi     = (epoch_high(t1) + 1) & 16'hffff;
    add_segment(t0, k, settle, lo, fast, t0, hi);
    add_segment(settle, k, settle, lo, k, settle, epoch_high(settle));
    step_k = k;
  endfunction

  // Guard band held the counter: re-anchor both bounds on a read value
  function automatic void epoch_seen(int value, longint t0, longint t1);
    add_segment(t0, step_k, t1 + 2, value, step_k, t0 - 2, value);
  endfunction

  function automatic bit epoch_in_range(int e, longint t_low, longint t_high);
    int lo;
    int hi;
    lo = epoch_low(t_low);
    hi = epoch_high(t_high);
    if (!not_newer(e, hi))
      return 0;
    if (!guard_possible && !not_newer(lo, e))
      return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Group tables
  // ==========================================================================

  logic [31:0] table_mask     [PARTS][GROUPS];
  logic [31:0] table_previous [PARTS][GROUPS];
  bit          table_valid    [PARTS][GROUPS];
  longint      change_from    [PARTS][GROUPS];
  longint      change_until   [PARTS][GROUPS];
  int          change_settled [PARTS][GROUPS];

  // A write between req and ack cycles leaves the cells accepted around it
  // with either mask until their first descriptor shows which.
  function automatic void group_write_begin(int p, int g, logic [31:0] mask, longint t);
    table_previous[p][g] = table_mask[p][g];
    if (table_valid[p][g] && table_previous[p][g] != mask) begin
      change_from[p][g]    = t - 32;
      change_until[p][g]   = -1;
      change_settled[p][g] = -1;
    end
    table_mask[p][g]  = mask;
    table_valid[p][g] = 1;

    // Cells already accepted in the window may still be looked up after it
    if (change_until[p][g] == -1)
      foreach (stream[p][i]) begin
        int id;
        id = stream[p][i];
        if (cells[id].group == g && cells[id].t_accept >= change_from[p][g] && !cells[id].open_choice &&
            cells[id].pending == cells[id].mask) begin
          cells[id].mask_other  = cells[id].mask;
          cells[id].mask        = mask;
          cells[id].pending     = mask;
          cells[id].open_choice = 1;
          if (lowest(cells[id].mask) == lowest(cells[id].mask_other))
            fail("testbench: group rewrite during traffic needs distinct first ports");
        end
      end
  endfunction

  function automatic void group_write_end(int p, int g, longint t);
    if (change_until[p][g] == -1)
      change_until[p][g] = t;
  endfunction

  function automatic void groups_lost(int p);
    for (int g = 0; g < GROUPS; g++) begin
      table_valid[p][g]  = 0;
      change_until[p][g] = 0;
      change_from[p][g]  = 0;
    end
  endfunction

  // ==========================================================================
  // Cells
  // ==========================================================================

  typedef struct {
    int           part;
    int           seq;
    int           group;
    logic [31:0]  mask;
    logic [31:0]  mask_other;
    bit           open_choice;
    logic [255:0] data;
    longint       t_accept;
    longint       t_first;
    longint       t_last;
    int           buffer;
    int           epoch;
    logic [31:0]  pending;
    int           held;
    int           empties_before;
  } cell_t;

  cell_t  cells [int];
  int     next_id = 1;
  int     stream  [PARTS][$];
  int     part_seq       [PARTS];
  int     empties        [PARTS];
  int     last_epoch     [PARTS];
  int     prev_epoch     [PARTS];

  // Counters seen at the register port
  longint cells_accepted [PARTS];
  longint descs_issued   [PARTS];

  // ==========================================================================
  // Buffers
  // ==========================================================================

  int     owner    [PARTS][BUFFERS];
  longint released [PARTS][BUFFERS];

  // Free-list order after reset: revealed indices of a bank rise from 0, with
  // gaps only for cells of empty mask whose buffer is never named.
  int last_index [PARTS][2];
  int hidden     [PARTS][2];
  bit init_done  [PARTS][2];

  function automatic void partition_clear(int p);
    while (stream[p].size() > 0)
      void'(stream[p].pop_front());
    for (int b = 0; b < BUFFERS; b++) begin
      owner[p][b]    = -1;
      released[p][b] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      last_index[p][k] = -1;
      hidden[p][k]     = 0;
      init_done[p][k]  = 0;
    end
    last_epoch[p]    = -1;
    prev_epoch[p]    = -1;
    empties[p]       = 0;
  endfunction

  function automatic void drop_cells(int p);
    int ids[$];
    foreach (cells[id])
      if (cells[id].part == p)
        ids.push_back(id);
    foreach (ids[i])
      cells.delete(ids[i]);
  endfunction

  // Core reset: every descriptor is void, the tables stay as written
  function automatic void core_reset(longint first_cycle);
    for (int p = 0; p < PARTS; p++) begin
      drop_cells(p);
      partition_clear(p);
      cells_accepted[p] = 0;
      descs_issued[p]   = 0;
      part_seq[p]       = 0;
    end
    for (int p = 0; p < PARTS; p++)
      for (int g = 0; g < GROUPS; g++) begin
        change_until[p][g] = 0;
        change_from[p][g]  = 0;
      end
    epoch_restart(first_cycle);
  endfunction

  function automatic void model_init();
    for (int p = 0; p < PARTS; p++) begin
      groups_lost(p);
      for (int g = 0; g < GROUPS; g++) begin
        table_mask[p][g]     = 0;
        table_previous[p][g] = 0;
        change_settled[p][g] = -1;
      end
    end
    core_reset(0);
  endfunction

  // BIST end: free lists as after reset, counters kept
  function automatic void bist_done(int p);
    if (stream[p].size() != 0)
      fail($sformatf("part %0d: BIST ran with %0d cells owing descriptors", p, stream[p].size()));
    drop_cells(p);
    partition_clear(p);
    groups_lost(p);
  endfunction

  // ==========================================================================
  // Ingress
  // ==========================================================================

  function automatic int cell_accepted(int p, int g, logic [255:0] data, longint t);
    cell_t c;
    int    id;
    if (!table_valid[p][g])
      fail($sformatf("part %0d: cell sent with unwritten group %0d", p, g));
    c.part        = p;
    c.seq         = part_seq[p]++;
    c.group       = g;
    c.mask        = table_mask[p][g];
    c.mask_other  = table_mask[p][g];
    c.open_choice = 0;
    if (change_until[p][g] == -1 || (t >= change_from[p][g] && t <= change_until[p][g])) begin
      c.mask_other  = table_previous[p][g];
      c.open_choice = 1;
      if (c.mask == 0 || c.mask_other == 0 || lowest(c.mask) == lowest(c.mask_other))
        fail("testbench: group rewrite during traffic needs distinct nonzero first ports");
    end
    c.data     = data;
    c.t_accept = t;
    c.t_first  = -1;
    c.t_last   = -1;
    c.buffer   = -1;
    c.epoch    = -1;
    c.pending  = c.mask;
    c.held     = 0;
    c.empties_before = empties[p];
    id = next_id++;
    cells_accepted[p]++;
    if (c.mask == 0) begin
      empties[p]++;
      return id;
    end
    empties[p] = 0;
    cells[id] = c;
    stream[p].push_back(id);
    return id;
  endfunction

  function automatic int lowest(logic [31:0] mask);
    for (int q = 0; q < PORTS; q++)
      if (mask[q])
        return q;
    return -1;
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  function automatic void reveal(int id, int p, int buffer, int epoch, longint t);
    int bank;
    int index;
    int prev;
    bank  = buffer >> 8;
    index = buffer & 255;

    // Ownership
    prev = owner[p][buffer];
    if (prev != -1) begin
      if (released[p][buffer] < 0)
        fail($sformatf("part %0d: buffer %0d given to cell %0d while cell %0d still owes or holds descriptors",
                       p, buffer, cells[id].seq, cells.exists(prev) ? cells[prev].seq : -1));
      if (cells.exists(prev))
        cells.delete(prev);
    end
    owner[p][buffer]    = id;
    released[p][buffer] = -1;

    // Free-list order after reset
    hidden[p][0] += cells[id].empties_before;
    hidden[p][1] += cells[id].empties_before;
    if (!init_done[p][bank]) begin
      if (index > last_index[p][bank] && index - last_index[p][bank] - 1 <= hidden[p][bank]) begin
        last_index[p][bank] = index;
        hidden[p][bank]     = 0;
        if (index == 255)
          init_done[p][bank] = 1;
      end else if (last_index[p][bank] + hidden[p][bank] >= 255) begin
        init_done[p][bank] = 1;
      end else begin
        fail($sformatf("part %0d: bank %0d gave index %0d after %0d before its list was used once",
                       p, bank, index, last_index[p][bank]));
        init_done[p][bank] = 1;
      end
    end

    // Epoch, against the previous cell while both can still be live
    if (last_epoch[p] >= 0 && ((epoch_high(t) - last_epoch[p]) & 16'hffff) < GUARD_SPAN && !not_newer(last_epoch[p], epoch))
      fail($sformatf("part %0d: cell %0d epoch %0d older than the previous cell's %0d",
                     p, cells[id].seq, epoch, last_epoch[p]));
    if (!epoch_in_range(epoch, cells[id].t_accept - EPOCH_PIPE, t)) begin
      fail($sformatf("part %0d: cell %0d epoch %0d outside [%0d, %0d], accepted in cycle %0d, first descriptor in %0d",
                     p, cells[id].seq, epoch, epoch_low(cells[id].t_accept - EPOCH_PIPE), epoch_high(t),
                     cells[id].t_accept, t));
      if (debug_on)
        foreach (segments[i])
          $display("  segment from %0d: low k %0d %0d at %0d, high k %0d %0d at %0d", segments[i].start,
                   segments[i].low_k, segments[i].low_e, segments[i].low_t, segments[i].high_k,
                   segments[i].high_e, segments[i].high_t);
    end
    prev_epoch[p] = last_epoch[p];
    last_epoch[p] = epoch;
  endfunction

  // Returns the cell, or 0 for a descriptor that matches nothing
  function automatic int descriptor(int q, int p, int buffer, int epoch, longint t);
    int id;
    int want;
    if (stream[p].size() == 0) begin
      fail($sformatf("port %0d: descriptor from part %0d (buffer %0d epoch %0d) with none owed", q, p, buffer, epoch));
      return 0;
    end
    id = stream[p][0];

    // First descriptor settles an open mask choice
    if (cells[id].open_choice && cells[id].pending == cells[id].mask) begin
      if (lowest(cells[id].mask_other) == q) begin
        if (change_settled[p][cells[id].group] > cells[id].seq)
          fail($sformatf("part %0d: cell %0d used the old mask of group %0d after a later cell used the new one",
                         p, cells[id].seq, cells[id].group));
        cells[id].mask    = cells[id].mask_other;
        cells[id].pending = cells[id].mask_other;
      end else if (lowest(cells[id].mask) == q) begin
        if (change_settled[p][cells[id].group] < cells[id].seq)
          change_settled[p][cells[id].group] = cells[id].seq;
      end
      cells[id].open_choice = 0;
    end

    want = lowest(cells[id].pending);
    if (q != want) begin
      fail($sformatf("port %0d: descriptor from part %0d cell %0d group %0d, expected port %0d (mask %h, other %h)",
                     q, p, cells[id].seq, cells[id].group, want, cells[id].mask, cells[id].mask_other));
      if (debug_on)
        for (int i = 0; i < 3 && i < stream[p].size(); i++)
          $display("  next cell %0d group %0d mask %h pending %h accepted %0d", cells[stream[p][i]].seq,
                   cells[stream[p][i]].group, cells[stream[p][i]].mask, cells[stream[p][i]].pending, cells[stream[p][i]].t_accept);
      return 0;
    end

    // Within one cell the next descriptor follows the last within a head's wait
    if (cells[id].t_last >= 0 && t - cells[id].t_last > 9)
      fail($sformatf("part %0d: cell %0d descriptor to port %0d came %0d cycles after the previous one",
                     p, cells[id].seq, q, t - cells[id].t_last));

    if (cells[id].buffer < 0) begin
      cells[id].buffer  = buffer;
      cells[id].epoch   = epoch;
      cells[id].t_first = t;
      reveal(id, p, buffer, epoch, t);
    end else if (buffer != cells[id].buffer || epoch != cells[id].epoch) begin
      fail($sformatf("part %0d: cell %0d port %0d names buffer %0d epoch %0d, first descriptor had %0d %0d",
                     p, cells[id].seq, q, buffer, epoch, cells[id].buffer, cells[id].epoch));
    end

    cells[id].t_last = t;
    cells[id].pending[q] = 0;
    cells[id].held++;
    descs_issued[p]++;
    if (cells[id].pending == 0)
      void'(stream[p].pop_front());
    return id;
  endfunction

  // ==========================================================================
  // Readers
  // ==========================================================================

  function automatic bit data_check(int id, logic [255:0] data, int q);
    if (!cells.exists(id)) begin
      fail($sformatf("port %0d: read of a cell that the model no longer knows", q));
      return 0;
    end
    if (data !== cells[id].data) begin
      fail($sformatf("port %0d: part %0d buffer %0d cell %0d read %h, expected %h", q, cells[id].part,
                     cells[id].buffer, cells[id].seq, data[63:0], cells[id].data[63:0]));
      return 0;
    end
    return 1;
  endfunction

  function automatic void finished(int id, longint t);
    int p;
    if (!cells.exists(id))
      return;
    cells[id].held--;
    if (cells[id].held == 0 && cells[id].pending == 0) begin
      p = cells[id].part;
      if (owner[p][cells[id].buffer] == id)
        released[p][cells[id].buffer] = t;
    end
  endfunction

  // ==========================================================================
  // Queries
  // ==========================================================================

  function automatic int owed(int p);
    int n;
    n = 0;
    foreach (stream[p][i])
      n += $countones(cells[stream[p][i]].pending);
    return n;
  endfunction

  function automatic int owed_all();
    int n;
    n = 0;
    for (int p = 0; p < PARTS; p++)
      n += owed(p);
    return n;
  endfunction

endpackage
