// ----------------------------------------------------------------------------
// mcw_part_scanner.sv : reclaim scanner and buffer in-use bits
// ----------------------------------------------------------------------------

module mcw_part_scanner (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        running,
  input  logic [15:0] gwm,
  input  logic        write0,
  input  logic        write1,
  input  logic [7:0]  head0,
  input  logic [7:0]  head1,
  output logic [6:0]  epoch_read_address,
  input  logic [63:0] epoch_read_data,
  output logic [3:0]  free_vector,
  output logic [6:0]  free_row,
  output logic        any_in_use
);

  logic [6:0]  scan_row;
  logic [6:0]  decide_row;
  logic [3:0]  row_in_use;
  logic        row_skip;
  logic        decide_enable;
  logic [15:0] gwm_register;
  logic [3:0]  in_use [128];
  logic [3:0]  older;
  logic [3:0]  decision;
  logic        write_hits_row;
  logic        in_use_seen;

  // Row read
  assign epoch_read_address = scan_row;
  assign write_hits_row     = (write0 && {1'b0, head0[7:2]} == scan_row) || (write1 && {1'b1, head1[7:2]} == scan_row);

  always_ff @(posedge clock) begin
    gwm_register <= gwm;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      scan_row      <= 7'd0;
      decide_row    <= 7'd0;
      row_in_use    <= 4'd0;
      row_skip      <= 1'b0;
      decide_enable <= 1'b0;
    end else begin
      scan_row      <= scan_row + 7'd1;
      decide_row    <= scan_row;
      row_in_use    <= in_use[scan_row];
      row_skip      <= write_hits_row;
      decide_enable <= !running;
    end
  end

  // Decision
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] age;
      age      = gwm_register - epoch_read_data[16*j +: 16];
      older[j] = age != 16'd0 && !age[15];
    end
  end

  assign decision = row_in_use & older & {4{decide_enable && !running && !row_skip}};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_vector <= 4'd0;
      free_row    <= 7'd0;
    end else begin
      free_vector <= decision;
      free_row    <= decide_row;
    end
  end

  // In-use bits, cleared one edge after the decision
  always_ff @(posedge clock) begin
    for (int r = 0; r < 128; r++) begin
      for (int s = 0; s < 4; s++) begin
        if (!reset_n) begin
          in_use[r][s] <= 1'b0;
        end else if (r[6] ? (write1 && head1 == {r[5:0], s[1:0]}) : (write0 && head0 == {r[5:0], s[1:0]})) begin
          in_use[r][s] <= 1'b1;
        end else if (free_row == r[6:0] && free_vector[s]) begin
          in_use[r][s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    in_use_seen = 1'b0;
    for (int r = 0; r < 128; r++) begin
      in_use_seen = in_use_seen || in_use[r] != 4'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      any_in_use <= 1'b0;
    end else begin
      any_in_use <= in_use_seen;
    end
  end

endmodule
