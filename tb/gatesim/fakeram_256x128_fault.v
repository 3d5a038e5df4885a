// ----------------------------------------------------------------------------
// fakeram_256x128_fault.v : 256x128 SRAM model with one stuck bit
// ----------------------------------------------------------------------------

// The project's model runs inside as fakeram_256x128_core. A stuck cell is
// seen only when its word is read, so the fault is applied to the read data
// of the word named by +fault_word, in the one instance whose path ends in
// +fault_macro.
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  wire [127:0] stored;
  reg  [7:0]   read_address;
  reg          faulty;
  reg  [7:0]   fault_word;
  reg  [127:0] fault_mask;
  reg          fault_value;
  string       path;
  string       target;
  integer      word;
  integer      bit_index;
  integer      value;

  fakeram_256x128_core u_core (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (stored)
  );

  always @(posedge clk)
    if (ce_in)
      read_address <= addr_in;

  assign rd_out = (faulty && read_address == fault_word)
                  ? (stored & ~fault_mask) | ({128{fault_value}} & fault_mask)
                  : stored;

  // Fault selection
  initial begin
    faulty      = 1'b0;
    fault_word  = 8'd0;
    fault_mask  = 128'd0;
    fault_value = 1'b0;
    path        = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", target) && target.len() <= path.len()
        && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
      if (!$value$plusargs("fault_word=%d", word) || !$value$plusargs("fault_bit=%d", bit_index)
          || !$value$plusargs("fault_value=%d", value))
        $fatal(1, "+fault_macro needs +fault_word, +fault_bit and +fault_value");
      faulty      = 1'b1;
      fault_word  = word[7:0];
      fault_mask  = 128'd1 << bit_index[6:0];
      fault_value = value[0];
      $display("FAULT stuck-at-%0d at word %0d bit %0d of %s", value[0], word[7:0], bit_index[6:0], path);
    end
  end

endmodule
