// ----------------------------------------------------------------------------
// mcw_top_skid.sv : two-entry skid buffer with registered ready
// ----------------------------------------------------------------------------

module mcw_top_skid #(
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign push = in_valid && in_ready;

  // Occupancy
  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (head_pop) begin
      head_valid_next  = spare_valid || push;
      spare_valid_next = spare_valid && push;
    end else if (push) begin
      head_valid_next  = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= !spare_valid_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (head_pop && spare_valid) begin
      head_data <= spare_data;
    end else if (push && (head_pop || !head_valid)) begin
      head_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      spare_data <= in_data;
    end
  end

endmodule
