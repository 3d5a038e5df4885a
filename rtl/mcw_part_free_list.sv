// ----------------------------------------------------------------------------
// mcw_part_free_list.sv : free buffer ring of one cell bank
// ----------------------------------------------------------------------------

module mcw_part_free_list (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        pop,
  input  logic        free_enable,
  input  logic [3:0]  free_vector,
  input  logic [5:0]  free_row,
  output logic [7:0]  head,
  output logic        head_valid,
  output logic [8:0]  level,
  output logic [8:0]  level_next,
  output logic        ring_read_enable,
  output logic [5:0]  ring_read_address,
  input  logic [63:0] ring_read_data,
  output logic        ring_write_enable,
  output logic [5:0]  ring_write_address,
  output logic [63:0] ring_write_data,
  output logic [63:0] ring_write_mask
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STAGE_DEPTH = 8;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [8:0] fresh;
  logic [7:0] queue [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [7:0] stage [STAGE_DEPTH];
  logic [3:0] stage_count;
  logic [8:0] write_slot;
  logic [8:0] read_slot;
  logic [2:0] pending_count;
  logic [2:0] pending_offset;
  logic [2:0] arrived;

  // ==========================================================================
  // Decision compaction
  // ==========================================================================

  logic [7:0] incoming [4];
  logic [2:0] incoming_count;

  always_comb begin
    incoming_count = 3'd0;
    for (int j = 0; j < 4; j++) begin
      incoming[j] = 8'd0;
    end
    for (int j = 0; j < 4; j++) begin
      if (free_enable && free_vector[j]) begin
        incoming[incoming_count[1:0]] = {free_row, j[1:0]};
        incoming_count                = incoming_count + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Staging to ring or straight to the head queue
  // ==========================================================================

  logic       fresh_done;
  logic [8:0] ring_count;
  logic       ring_empty;
  logic [2:0] queue_space;
  logic       bypass_open;
  logic [2:0] bypass_count;
  logic [3:0] stage_rest;
  logic [3:0] write_room;
  logic [3:0] write_count;
  logic [3:0] drain_count;

  assign fresh_done  = fresh[8];
  assign ring_count  = write_slot - read_slot;
  assign ring_empty  = ring_count == 9'd0;
  assign queue_space = 3'(QUEUE_DEPTH) - queue_count - pending_count;

  // Staged frees go straight to the head queue only when nothing older is
  // ahead of them; whatever does not fit follows through the ring
  assign bypass_open  = fresh_done && ring_empty && pending_count == 3'd0;
  assign bypass_count = !bypass_open ? 3'd0 : ({1'b0, queue_space} < stage_count ? queue_space : stage_count[2:0]);
  assign stage_rest   = stage_count - {1'b0, bypass_count};
  assign write_room   = 4'd8 - {1'b0, write_slot[2:0]};
  assign write_count  = stage_rest < write_room ? stage_rest : write_room;
  assign drain_count  = {1'b0, bypass_count} + write_count;

  assign ring_write_enable  = write_count != 4'd0;
  assign ring_write_address = write_slot[8:3];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [2:0] position;
      position                  = 3'(m) - write_slot[2:0];
      ring_write_data[8*m +: 8] = stage[position + bypass_count];
      ring_write_mask[8*m +: 8] = {8{{1'b0, position} < write_count}};
    end
  end

  // ==========================================================================
  // Ring read into the head queue
  // ==========================================================================

  logic [3:0] read_room;
  logic       read_conflict;
  logic [2:0] read_count;

  assign read_room     = 4'd8 - {1'b0, read_slot[2:0]};
  assign read_conflict = ring_write_enable && write_slot[8:3] == read_slot[8:3];

  // A row written in this cycle reads back undefined, so the read waits a cycle
  always_comb begin
    read_count = queue_space;
    if (ring_count < 9'(read_count)) begin
      read_count = ring_count[2:0];
    end
    if ({1'b0, read_count} > read_room) begin
      read_count = read_room[2:0];
    end
    if (!fresh_done || read_conflict) begin
      read_count = 3'd0;
    end
  end

  assign ring_read_enable  = read_count != 3'd0;
  assign ring_read_address = read_slot[8:3];

  // ==========================================================================
  // Head queue
  // ==========================================================================

  logic       fresh_append;
  logic [2:0] append_count;
  logic [7:0] append [QUEUE_DEPTH];
  logic [2:0] queue_base;

  assign fresh_append = !fresh_done && queue_space != 3'd0;
  assign queue_base   = queue_count - {2'd0, pop};

  always_comb begin
    append_count = pending_count;
    if (fresh_append) begin
      append_count = 3'd1;
    end else if (bypass_count != 3'd0) begin
      append_count = bypass_count;
    end
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      logic [2:0] slot;
      slot      = pending_offset + 3'(j);
      append[j] = ring_read_data[8*slot +: 8];
      if (fresh_append) begin
        append[j] = fresh[7:0];
      end else if (bypass_count != 3'd0) begin
        append[j] = stage[j];
      end
    end
  end

  logic [7:0] queue_next [QUEUE_DEPTH];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [2:0] offset;
      offset        = 3'(i) - queue_base;
      queue_next[i] = queue[i];
      if (pop && i < QUEUE_DEPTH - 1) begin
        queue_next[i] = queue[i+1];
      end
      if (3'(i) >= queue_base && offset < append_count) begin
        queue_next[i] = append[offset[1:0]];
      end
    end
  end

  assign head       = queue[0];
  assign head_valid = queue_count != 3'd0;

  // ==========================================================================
  // Staging register
  // ==========================================================================

  logic [7:0] stage_next [STAGE_DEPTH];
  logic [3:0] stage_remain;

  assign stage_remain = stage_count - drain_count;

  always_comb begin
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      logic [2:0] source;
      logic [3:0] offset;
      source        = 3'(i) + drain_count[2:0];
      offset        = 4'(i) - stage_remain;
      stage_next[i] = stage[i];
      if (4'(i) < stage_remain) begin
        stage_next[i] = stage[source];
      end else if (offset < {1'b0, incoming_count}) begin
        stage_next[i] = incoming[offset[1:0]];
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  assign level_next = level - {8'd0, pop} + {6'd0, arrived};

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      fresh          <= 9'd0;
      queue_count    <= 3'd0;
      stage_count    <= 4'd0;
      write_slot     <= 9'd0;
      read_slot      <= 9'd0;
      pending_count  <= 3'd0;
      pending_offset <= 3'd0;
      arrived        <= 3'd0;
      level          <= 9'd256;
    end else begin
      fresh          <= fresh + {8'd0, fresh_append};
      queue_count    <= queue_base + append_count;
      stage_count    <= stage_remain + {1'b0, incoming_count};
      write_slot     <= write_slot + {5'd0, write_count};
      read_slot      <= read_slot + {6'd0, read_count};
      pending_count  <= read_count;
      pending_offset <= read_slot[2:0];
      arrived        <= incoming_count;
      level          <= level_next;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue[i] <= queue_next[i];
    end
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      stage[i] <= stage_next[i];
    end
  end

endmodule
