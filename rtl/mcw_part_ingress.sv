// ----------------------------------------------------------------------------
// mcw_part_ingress.sv : two-entry ingress skid buffer
// ----------------------------------------------------------------------------

module mcw_part_ingress (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         accept_enable,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [7:0]   ing_group,
  input  logic [255:0] ing_data,
  output logic         accept,
  output logic         head_valid,
  output logic [7:0]   head_group,
  output logic [255:0] head_data,
  input  logic         head_pop
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   load;
  logic [1:0]   entry_clock;
  logic [263:0] entry [2];

  // Occupancy and registered ready
  assign accept     = ing_valid && ing_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, head_pop};
  assign head_valid = count != 2'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ing_ready     <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ head_pop;
      ing_ready     <= accept_enable && count_next != 2'd2;
    end
  end

  // Entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign load[i] = accept && write_pointer == i[0];

    mcw_clock_gate u_gate (
      .clock       (clock),
      .enable      (load[i]),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock[i])
    );

    logic [263:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= {ing_group, ing_data};
    end

    assign entry[i] = stored;
  end

  // Head
  assign head_group = entry[read_pointer][263:256];
  assign head_data  = entry[read_pointer][255:0];

endmodule
