// ----------------------------------------------------------------------------
// mcw_part_bist.sv : drain control and March C- memory test
// ----------------------------------------------------------------------------

module mcw_part_bist (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         start,
  input  logic         drained,
  output logic         draining,
  output logic         running,
  output logic         done,
  output logic         pass,
  output logic [7:0]   fail,
  output logic         finish,
  output logic         march_read,
  output logic         march_write,
  output logic         march_data,
  output logic [7:0]   march_address,
  input  logic [3:0][127:0] cell_data,
  input  logic [63:0]  epoch_data,
  input  logic [1:0][63:0]  free_data,
  input  logic [31:0]  group_data
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [1:0] settle;
  logic [2:0] element;
  logic       phase;
  logic       descending;
  logic       paired;
  logic       last_address;
  logic       step_address;
  logic       sequence_end;
  logic       closing;

  assign descending   = element == 3'd3 || element == 3'd4;
  assign paired       = element != 3'd0 && element != LAST_ELEMENT;
  assign last_address = descending ? march_address == 8'd0 : march_address == 8'd255;
  assign step_address = running && !closing && settle == 2'd0 && (!paired || phase);
  assign sequence_end = step_address && last_address && element == LAST_ELEMENT;

  // Reads come first in a paired element; element 0 only writes
  assign march_read  = running && !closing && settle == 2'd0 && element != 3'd0 && !phase;
  assign march_write = running && !closing && settle == 2'd0 && (element == 3'd0 || (paired && phase));
  assign march_data  = march_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [7:0] mismatch;

  assign finish = closing;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      draining      <= 1'b0;
      running       <= 1'b0;
      done          <= 1'b0;
      pass          <= 1'b0;
      fail          <= 8'd0;
      settle        <= 2'd0;
      element       <= 3'd0;
      phase         <= 1'b0;
      closing       <= 1'b0;
      march_address <= 8'd0;
    end else begin
      fail <= fail | mismatch;
      if (start && !draining && !running) begin
        draining <= 1'b1;
        done     <= 1'b0;
        pass     <= 1'b0;
        fail     <= 8'd0;
      end
      if (draining && drained) begin
        draining      <= 1'b0;
        running       <= 1'b1;
        settle        <= 2'd3;
        element       <= 3'd0;
        phase         <= 1'b0;
        march_address <= 8'd0;
      end
      if (running && settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (running && !closing && settle == 2'd0 && paired) begin
        phase <= !phase;
      end
      if (step_address) begin
        if (!last_address) begin
          march_address <= descending ? march_address - 8'd1 : march_address + 8'd1;
        end else begin
          element       <= element + 3'd1;
          march_address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
      if (sequence_end) begin
        closing <= 1'b1;
      end
      if (closing) begin
        closing <= 1'b0;
        running <= 1'b0;
        done    <= 1'b1;
        pass    <= (fail | mismatch) == 8'd0;
      end
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [7:0] check;
  logic       expect_one;
  logic [7:0] in_range;

  // Smaller macros take part only while the address is within their depth
  assign in_range = {1'b1, march_address[7:6] == 2'd0, march_address[7:6] == 2'd0, march_address[7] == 1'b0, 4'b1111};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check      <= 8'd0;
      expect_one <= 1'b0;
    end else begin
      check      <= {8{march_read}} & in_range;
      expect_one <= march_data;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mismatch[m] = check[m] && cell_data[m] != {128{expect_one}};
    end
    mismatch[4] = check[4] && epoch_data != {64{expect_one}};
    mismatch[5] = check[5] && free_data[0] != {64{expect_one}};
    mismatch[6] = check[6] && free_data[1] != {64{expect_one}};
    mismatch[7] = check[7] && group_data != {32{expect_one}};
  end

endmodule
