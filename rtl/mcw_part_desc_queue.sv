// ----------------------------------------------------------------------------
// mcw_part_desc_queue.sv : descriptor queue with registered output
// ----------------------------------------------------------------------------

module mcw_part_desc_queue #(
  parameter int DEPTH = 32
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        push,
  input  logic [4:0]  push_port,
  input  logic [8:0]  push_buffer,
  input  logic [15:0] push_epoch,
  output logic        room,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [4:0]  desc_port,
  output logic [24:0] desc_data,
  output logic        handoff,
  output logic        oldest_valid,
  output logic [15:0] oldest_epoch,
  output logic        empty
);

  // The output register holds one of the DEPTH descriptors
  localparam int ENTRIES       = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH   = $clog2(DEPTH);

  logic [29:0]              entry [ENTRIES];
  logic [ENTRIES-1:0]       entry_load;
  logic [ENTRIES-1:0]       entry_clock;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     advance;
  logic                     output_clock;
  logic [29:0]              head;

  // Flow
  assign head       = entry[read_pointer];
  assign handoff    = desc_valid && desc_ready;
  assign advance    = count != '0 && (!desc_valid || desc_ready);
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(advance);
  assign empty      = count == '0 && !desc_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      room          <= 1'b0;
      desc_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (advance) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      count      <= count_next;
      room       <= count_next < COUNT_WIDTH'(ENTRIES);
      desc_valid <= advance || (desc_valid && !desc_ready);
    end
  end

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = push && write_pointer == POINTER_WIDTH'(i);

    mcw_clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_load[i]),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock[i])
    );

    logic [29:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= {push_port, push_buffer, push_epoch};
    end

    assign entry[i] = stored;
  end

  // Output register
  mcw_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (advance),
    .scan_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    desc_port <= head[29:25];
    desc_data <= head[24:0];
  end

  // Oldest descriptor held
  assign oldest_valid = desc_valid || count != '0;
  assign oldest_epoch = desc_valid ? desc_data[15:0] : head[15:0];

endmodule
