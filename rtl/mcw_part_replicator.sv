// ----------------------------------------------------------------------------
// mcw_part_replicator.sv : group lookup stage and descriptor replicator
// ----------------------------------------------------------------------------

module mcw_part_replicator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        write_valid,
  input  logic [8:0]  write_buffer,
  input  logic [15:0] write_epoch,
  input  logic [31:0] group_mask,
  output logic        room,
  input  logic        queue_room,
  output logic        emit,
  output logic [4:0]  emit_port,
  output logic [8:0]  emit_buffer,
  output logic [15:0] emit_epoch,
  output logic        lookup_valid,
  output logic [15:0] lookup_epoch,
  output logic        head_valid,
  output logic [15:0] head_epoch,
  output logic        empty
);

  localparam int DEPTH = 4;

  logic [8:0]  lookup_buffer;
  logic [31:0] entry_mask   [DEPTH];
  logic [8:0]  entry_buffer [DEPTH];
  logic [15:0] entry_epoch  [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  owned;
  logic [31:0] mask;
  logic [31:0] lowest;
  logic [31:0] remaining;
  logic        pop;

  // Lookup stage: the group table answers one cycle after the write
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= write_valid;
    end
  end

  always_ff @(posedge clock) begin
    lookup_buffer <= write_buffer;
    lookup_epoch  <= write_epoch;
  end

  // Head cell
  assign head_valid  = count != 3'd0;
  assign mask        = entry_mask[read_pointer];
  assign lowest      = mask & (~mask + 32'd1);
  assign remaining   = mask & ~lowest;
  assign emit        = head_valid && mask != 32'd0 && queue_room;
  assign pop         = head_valid && (mask == 32'd0 || (emit && remaining == 32'd0));
  assign emit_buffer = entry_buffer[read_pointer];
  assign emit_epoch  = entry_epoch[read_pointer];
  assign head_epoch  = entry_epoch[read_pointer];

  always_comb begin
    emit_port = 5'd0;
    for (int q = 0; q < 32; q++) begin
      if (lowest[q]) begin
        emit_port = emit_port | 5'(q);
      end
    end
  end

  // Cell FIFO
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, lookup_valid};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'd0, lookup_valid} - {2'd0, pop};
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (lookup_valid && write_pointer == 2'(i)) begin
        entry_mask[i]   <= group_mask;
        entry_buffer[i] <= lookup_buffer;
        entry_epoch[i]  <= lookup_epoch;
      end else if (emit && read_pointer == 2'(i)) begin
        entry_mask[i] <= remaining;
      end
    end
  end

  // Credit for cells in the lookup stage and the FIFO
  logic [2:0] owned_next;

  assign owned_next = owned + {2'd0, write_valid} - {2'd0, pop};
  assign empty      = owned == 3'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      owned <= 3'd0;
      room  <= 1'b0;
    end else begin
      owned <= owned_next;
      room  <= owned_next < 3'(DEPTH);
    end
  end

endmodule
