// ----------------------------------------------------------------------------
// fakeregfile_64x64.v : 64x64 register file model, bit-masked write
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // Stuck cell for BIST tests, off unless named by plusargs
  reg        faulty;
  reg [5:0]  fault_word;
  reg [63:0] fault_mask;
  reg        fault_value;

  // Read port
  // A read of the row written in the same cycle is undefined, so it returns
  // random data to expose any use of it in a two-state simulation.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {$urandom, $urandom};
      else if (faulty && raddr_in == fault_word)
        rdata_out <= (memory[raddr_in] & ~fault_mask) | ({64{fault_value}} & fault_mask);
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // ==========================================================================
  // Fault selection
  // ==========================================================================

  // The fault goes to the instance whose path ends in the levels of
  // +regfile_fault_macro. A level of the path matches when it ends in the
  // target's level, because a flattened netlist renames the levels that it
  // merges (u_free_b0 becomes u_u_free_b0). The plusargs carry the model's
  // own prefix, so that a fault meant for another macro never lands here.
  string  path;
  string  target;
  integer word;
  integer bit_index;
  integer value;

  function automatic bit path_matches(input string text, input string levels);
    integer text_end;
    integer text_start;
    integer level_end;
    integer level_start;
    text_end  = text.len() - 1;
    level_end = levels.len() - 1;
    if (level_end < 0)
      return 1'b0;
    while (level_end >= 0) begin
      level_start = level_end;
      while (level_start > 0 && levels[level_start - 1] != ".")
        level_start = level_start - 1;
      if (text_end < 0)
        return 1'b0;
      text_start = text_end;
      while (text_start > 0 && text[text_start - 1] != ".")
        text_start = text_start - 1;
      if (text_end - text_start < level_end - level_start)
        return 1'b0;
      if (text.substr(text_end - (level_end - level_start), text_end) != levels.substr(level_start, level_end))
        return 1'b0;
      level_end = level_start - 2;
      text_end  = text_start - 2;
    end
    return 1'b1;
  endfunction

  initial begin
    faulty      = 1'b0;
    fault_word  = 6'd0;
    fault_mask  = 64'd0;
    fault_value = 1'b0;
    path        = $sformatf("%m");
    if ($value$plusargs("regfile_fault_macro=%s", target) && path_matches(path, target)) begin
      if (!$value$plusargs("regfile_fault_word=%d", word) || !$value$plusargs("regfile_fault_bit=%d", bit_index)
          || !$value$plusargs("regfile_fault_value=%d", value)
          || word < 0 || word > 63 || bit_index < 0 || bit_index > 63 || value < 0 || value > 1)
        $fatal(1, "+regfile_fault_macro needs +regfile_fault_word and +regfile_fault_bit in 0 to 63 and +regfile_fault_value 0 or 1");
      faulty      = 1'b1;
      fault_word  = word[5:0];
      fault_mask  = 64'd1 << bit_index[5:0];
      fault_value = value[0];
      $display("REGFILE FAULT stuck-at-%0d at word %0d bit %0d of %s", value[0], word[5:0], bit_index[5:0], path);
    end
  end

endmodule
