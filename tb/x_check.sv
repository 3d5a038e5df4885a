// ----------------------------------------------------------------------------
// x_check.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module x_check;

  // ==========================================================================
  // Design
  // ==========================================================================

  reg            core_clk    = 0;
  reg            mgmt_clk    = 0;
  reg            core_rst_n  = 0;
  reg            mgmt_rst_n  = 0;
  reg  [7:0]     ing_valid   = 0;
  wire [7:0]     ing_ready;
  reg  [63:0]    ing_group   = 0;
  reg  [2047:0]  ing_data    = 0;
  reg  [7:0]     rdreq_valid = 0;
  reg  [71:0]    rdreq_buf   = 0;
  wire [7:0]     rdata_valid;
  wire [2047:0]  rdata_data;
  wire [31:0]    desc_valid;
  wire [895:0]   desc_data;
  reg  [31:0]    wm_valid    = 0;
  reg  [511:0]   wm_epoch    = 0;
  reg            reg_req     = 0;
  reg            reg_we      = 0;
  reg  [15:0]    reg_addr    = 0;
  reg  [31:0]    reg_wdata   = 0;
  wire           reg_ack;
  wire [31:0]    reg_rdata;
  wire [36:0]    scan_out;

  mcw_top dut (
    .core_clk    (core_clk),
    .mgmt_clk    (mgmt_clk),
    .core_rst_n  (core_rst_n),
    .mgmt_rst_n  (mgmt_rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_group   (ing_group),
    .ing_data    (ing_data),
    .rdreq_valid (rdreq_valid),
    .rdreq_buf   (rdreq_buf),
    .rdata_valid (rdata_valid),
    .rdata_data  (rdata_data),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .wm_valid    (wm_valid),
    .wm_epoch    (wm_epoch),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (37'h0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.4715 core_clk = ~core_clk;
  always #5.0    mgmt_clk = ~mgmt_clk;

  // ==========================================================================
  // Checks from the first cycle in which the core leaves reset
  // ==========================================================================

  integer errors   = 0;
  integer checking = 0;
  integer cycles   = 0;

  always @(negedge core_clk) begin
    cycles = cycles + 1;
    if (checking) begin
      if ((^ing_ready) === 1'bx || (^rdata_valid) === 1'bx || (^desc_valid) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK FAIL cycle %0d: ing_ready %b rdata_valid %b desc_valid %h",
                   cycles, ing_ready, rdata_valid, desc_valid);
      end
    end
  end

  always @(negedge mgmt_clk)
    if (checking && mgmt_rst_n && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("XCHECK FAIL reg_ack %b", reg_ack);
    end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task reg_access(input we, input [15:0] addr, input [31:0] data);
    integer waited;
    begin
      @(negedge mgmt_clk);
      reg_we    = we;
      reg_addr  = addr;
      reg_wdata = data;
      reg_req   = 1;
      waited    = 0;
      while (reg_ack !== 1'b1 && waited < 100) begin
        @(negedge mgmt_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        errors = errors + 1;
        $display("XCHECK FAIL register access to %h not acknowledged", addr);
      end
      reg_req = 0;
      waited  = 0;
      while (reg_ack !== 1'b0 && waited < 100) begin
        @(negedge mgmt_clk);
        waited = waited + 1;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer i;
  integer p;

  initial begin
    repeat (5) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    repeat (70) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;

    // First cycle out of reset is edge R + 5
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    checking    = 1;
    rdreq_valid = 8'hff;

    // Partitions 0 and 1: group 0 to port 4p, ingress on
    for (p = 0; p < 2; p = p + 1) begin
      reg_access(1, 16'h1001 | (p << 8), 0);
      reg_access(1, 16'h1002 | (p << 8), 32'h1 << (4 * p));
      reg_access(1, 16'h1000 | (p << 8), 1);
    end

    // Cells every cycle with reads of both banks, so that stamps meet the
    // scanner's row reads and reads return memory never written
    for (i = 0; i < 600; i = i + 1) begin
      @(negedge core_clk);
      ing_valid = 8'h03;
      ing_data  = {64{i[31:0]}};
      rdreq_buf = {8{i[8:0]}};
    end
    ing_valid   = 0;
    rdreq_valid = 0;
    repeat (400) @(negedge core_clk);
    reg_access(0, 16'h0000, 0);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown control outputs", errors);
    $finish;
  end

endmodule
