// ----------------------------------------------------------------------------
// mcw_reader.sv : egress reader models and partition read scheduling
// ----------------------------------------------------------------------------

package mcw_reader;

  import mcw_model::*;

  // ==========================================================================
  // Held descriptors
  // ==========================================================================

  typedef struct {
    int     cell_id;
    int     port;
    int     part;
    int     buffer;
    int     epoch;
    longint t_reflect;
    longint t_read;
    longint t_done;
    int     state;
  } held_t;

  localparam int WAITING  = 0;
  localparam int READING  = 1;
  localparam int RETURNED = 2;

  // Every buffer of every partition named on every port at most
  localparam int POOL = PARTS * BUFFERS * PORTS / 2;

  held_t  book [];
  bit     live [];
  int     spare [$];
  int     live_count = 0;
  int     port_tokens [PORTS][$];
  int     read_queue  [PARTS][$];

  // Work per port is skipped until its next event or a policy change
  longint next_event   [PORTS];
  bit     wm_dirty     [PORTS];
  bit     was_stopped  [PORTS];
  bit     was_holding  [PORTS];
  bit     wm_any       [PORTS];
  int     wm_oldest    [PORTS];
  int     unreflected  [PORTS][$];
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // ==========================================================================
  // Policy
  // ==========================================================================

  int reflect_min [PORTS];
  int reflect_max [PORTS];
  int read_min    [PORTS];
  int read_max    [PORTS];
  int finish_min  [PORTS];
  int finish_max  [PORTS];
  bit stopped     [PORTS];
  bit holding     [PORTS];

  // Stale watermark driven after a core reset until the first descriptor
  bit stale       [PORTS];
  int stale_epoch [PORTS];

  // Reads with no descriptor behind them: 0 none, 1 any bank, 2 bank given
  int dummy_mode [PARTS];
  int dummy_bank [PARTS];
  bit dummy_all  = 0;

  // ==========================================================================
  // Pins and read pipeline
  // ==========================================================================

  bit          wm_valid  [PORTS];
  int          wm_epoch  [PORTS];
  bit          req_valid [PARTS];
  int          req_buffer[PARTS];

  // Request of cycle n at slot n mod 4: token, -1 none, -2 unchecked
  int          pipe_token  [PARTS][4];
  int          pipe_expect [PARTS][4];


  function automatic void set_speed(int q, int rmin, int rmax, int dmin, int dmax, int fmin, int fmax);
    reflect_min[q] = rmin;
    reflect_max[q] = rmax;
    read_min[q]    = dmin;
    read_max[q]    = dmax;
    finish_min[q]  = fmin;
    finish_max[q]  = fmax;
  endfunction

  function automatic void set_speed_all(int rmin, int rmax, int dmin, int dmax, int fmin, int fmax);
    for (int q = 0; q < PORTS; q++)
      set_speed(q, rmin, rmax, dmin, dmax, fmin, fmax);
  endfunction

  function automatic void drop_all();
    if (book.size() != POOL) begin
      book = new[POOL];
      live = new[POOL];
    end
    spare.delete();
    for (int i = POOL - 1; i >= 0; i--) begin
      live[i] = 0;
      spare.push_back(i);
    end
    live_count = 0;
    for (int q = 0; q < PORTS; q++) begin
      while (port_tokens[q].size() > 0)
        void'(port_tokens[q].pop_front());
      wm_valid[q]     = 0;
      wm_epoch[q]     = 0;
      next_event[q]   = NEVER;
      wm_dirty[q]     = 1;
      unreflected[q].delete();
      wm_any[q]       = 0;
      wm_oldest[q]    = 0;
      was_stopped[q]  = 0;
      was_holding[q]  = 0;
    end
    for (int p = 0; p < PARTS; p++) begin
      while (read_queue[p].size() > 0)
        void'(read_queue[p].pop_front());
      for (int s = 0; s < 4; s++) begin
        pipe_token[p][s]  = -1;
        pipe_expect[p][s] = 0;
      end
      req_valid[p]  = 0;
      req_buffer[p] = 0;
    end
  endfunction

  function automatic void reader_init();
    set_speed_all(1, 4, 0, 4, 1, 2);
    for (int q = 0; q < PORTS; q++) begin
      stopped[q]     = 0;
      holding[q]     = 0;
      stale[q]       = 0;
      stale_epoch[q] = 0;
    end
    for (int p = 0; p < PARTS; p++) begin
      dummy_mode[p] = 0;
      dummy_bank[p] = 0;
    end
    drop_all();
  endfunction

  function automatic int pick(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'($urandom_range(hi - lo));
  endfunction

  // ==========================================================================
  // Descriptor arrival
  // ==========================================================================

  function automatic void take(int q, int cell_id, int p, int buffer, int epoch, longint t);
    held_t h;
    int    token;
    h.cell_id      = cell_id;
    h.port      = q;
    h.part      = p;
    h.buffer    = buffer;
    h.epoch     = epoch;
    h.t_reflect = t + pick(reflect_min[q], reflect_max[q]);
    h.t_read    = t + pick(read_min[q], read_max[q]);
    h.t_done    = -1;
    h.state     = WAITING;
    if (spare.size() == 0) begin
      fail("testbench: reader pool exhausted");
      return;
    end
    token = spare.pop_back();
    book[token] = h;
    live[token] = 1;
    live_count++;
    port_tokens[q].push_back(token);
    unreflected[q].push_back(token);
    stale[q] = 0;
    if (h.t_read < next_event[q])
      next_event[q] = h.t_read;
  endfunction

  function automatic int held_count(int q);
    return port_tokens[q].size();
  endfunction

  function automatic int held_total();
    return live_count;
  endfunction

  function automatic void release_token(int token);
    live[token] = 0;
    live_count--;
    spare.push_back(token);
  endfunction

  // ==========================================================================
  // Read data, sampled in cycle t for the request of cycle t - 3
  // ==========================================================================

  // Returns 0 for no request, 1 and 2 for an unchecked read answered or
  // ignored, 3 for a read of a held descriptor
  function automatic int read_return(int p, bit valid, logic [255:0] data, longint t);
    int slot;
    int token;
    int code;
    slot  = int'((t - 3) & 3);
    token = pipe_token[p][slot];
    code  = 0;
    if (token == -1) begin
      if (valid)
        fail($sformatf("part %0d: rdata_valid in cycle %0d with no request three cycles before", p, t));
    end else if (token == -2) begin
      if (pipe_expect[p][slot] == 1 && !valid)
        fail($sformatf("part %0d: read request of cycle %0d got no data", p, t - 3));
      if (pipe_expect[p][slot] == 0 && valid)
        fail($sformatf("part %0d: read request of cycle %0d answered while it must be ignored", p, t - 3));
      code = valid ? 1 : 2;
    end else begin
      code = 3;
      if (!valid) begin
        fail($sformatf("part %0d: read of held buffer %0d in cycle %0d got no data", p,
                       live[token] ? book[token].buffer : -1, t - 3));
        if (live[token]) begin
          book[token].state  = WAITING;
          book[token].t_read = t;
          next_event[book[token].port] = t;
        end
      end else if (live[token]) begin
        void'(data_check(book[token].cell_id, data, book[token].port));
        book[token].state  = RETURNED;
        book[token].t_done = t + pick(finish_min[book[token].port], finish_max[book[token].port]);
        if (book[token].t_done < next_event[book[token].port])
          next_event[book[token].port] = book[token].t_done;
      end
    end
    pipe_token[p][slot] = -1;
    return code;
  endfunction

  // ==========================================================================
  // One cycle: finish, queue reads, issue reads, drive watermarks
  // ==========================================================================

  // accept[p]: 1 the request of this cycle must be answered, 0 ignored, 2 either
  function automatic void step(longint t, int accept [PARTS]);
    int token;
    int slot;
    int oldest;
    bit any;

    // Finish and queue
    for (int q = 0; q < PORTS; q++) begin
      longint soonest;
      if (stopped[q] || (t < next_event[q] && holding[q] == was_holding[q] && stopped[q] == was_stopped[q])) begin
        was_stopped[q] = stopped[q];
        was_holding[q] = holding[q];
        continue;
      end
      was_stopped[q] = stopped[q];
      was_holding[q] = holding[q];
      soonest = NEVER;
      for (int i = 0; i < port_tokens[q].size(); i++) begin
        token = port_tokens[q][i];
        if (book[token].state == RETURNED && !holding[q] && t >= book[token].t_done) begin
          finished(book[token].cell_id, t);
          release_token(token);
          port_tokens[q].delete(i);
          i--;
          wm_dirty[q] = 1;
          continue;
        end
        if (book[token].state == WAITING && t >= book[token].t_read) begin
          book[token].state = READING;
          read_queue[book[token].part].push_back(token);
        end
        if (book[token].state == WAITING && book[token].t_read < soonest)
          soonest = book[token].t_read;
        if (book[token].state == RETURNED && !holding[q] && book[token].t_done < soonest)
          soonest = book[token].t_done;
      end
      next_event[q] = soonest;
    end

    // Issue one read per partition
    slot = int'(t & 3);
    for (int p = 0; p < PARTS; p++) begin
      req_valid[p] = 0;
      pipe_token[p][slot]  = -1;
      pipe_expect[p][slot] = accept[p];
      while (read_queue[p].size() > 0 && !live[read_queue[p][0]])
        void'(read_queue[p].pop_front());
      if (read_queue[p].size() > 0 && accept[p] != 0) begin
        token = read_queue[p].pop_front();
        req_valid[p]  = 1;
        req_buffer[p] = book[token].buffer;
        pipe_token[p][slot] = token;
      end else if (dummy_mode[p] != 0 || dummy_all) begin
        req_valid[p]  = 1;
        req_buffer[p] = int'($urandom_range(511));
        if (dummy_mode[p] == 2)
          req_buffer[p] = (dummy_bank[p] << 8) | (req_buffer[p] & 255);
        pipe_token[p][slot] = -2;
      end
    end

    // Watermarks: a finish rebuilds the port's minimum, a reflection only
    // folds the new epoch into it
    for (int q = 0; q < PORTS; q++) begin
      if (wm_dirty[q]) begin
        any    = 0;
        oldest = 0;
        unreflected[q].delete();
        foreach (port_tokens[q][i]) begin
          token = port_tokens[q][i];
          if (book[token].t_reflect <= t) begin
            if (!any || older(book[token].epoch, oldest))
              oldest = book[token].epoch;
            any = 1;
          end else begin
            unreflected[q].push_back(token);
          end
        end
        wm_any[q]    = any;
        wm_oldest[q] = oldest;
        wm_dirty[q]  = 0;
      end else begin
        for (int i = 0; i < unreflected[q].size(); i++) begin
          token = unreflected[q][i];
          if (!live[token]) begin
            unreflected[q].delete(i);
            i--;
          end else if (book[token].t_reflect <= t) begin
            if (!wm_any[q] || older(book[token].epoch, wm_oldest[q]))
              wm_oldest[q] = book[token].epoch;
            wm_any[q] = 1;
            unreflected[q].delete(i);
            i--;
          end
        end
      end
      if (stale[q]) begin
        wm_valid[q] = 1;
        wm_epoch[q] = stale_epoch[q];
      end else begin
        wm_valid[q] = wm_any[q];
        wm_epoch[q] = wm_any[q] ? wm_oldest[q] : int'($urandom_range(65535));
      end
    end
  endfunction

  function automatic int unread(int q);
    int n;
    n = 0;
    foreach (port_tokens[q][i])
      if (book[port_tokens[q][i]].state != RETURNED)
        n++;
    return n;
  endfunction

endpackage
