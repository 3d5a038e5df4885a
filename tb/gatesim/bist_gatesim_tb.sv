// ----------------------------------------------------------------------------
// bist_gatesim_tb.sv : memory BIST of every partition on netlists
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_gatesim_tb;

  localparam int          PARTS         = 8;
  localparam logic [31:0] ID_VALUE      = 32'h4D435701;
  localparam logic [31:0] STATUS_PASS   = 32'h0000_000c;
  localparam int          BIST_CTRL     = 8'h03;
  localparam int          BIST_STATUS   = 8'h04;
  localparam int          ACK_LIMIT     = 400;
  localparam longint      CYCLE_LIMIT   = 40000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    core_period = 0.943;
  real    mgmt_period = 10.0;
  logic   core_clk    = 0;
  logic   mgmt_clk    = 0;
  longint cycle       = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          core_rst_n = 0;
  logic          mgmt_rst_n = 0;
  logic          reg_req    = 0;
  logic          reg_we     = 0;
  logic [15:0]   reg_addr   = 0;
  logic [31:0]   reg_wdata  = 0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [7:0]    ing_ready;
  logic [7:0]    rdata_valid;
  logic [2047:0] rdata_data;
  logic [31:0]   desc_valid;
  logic [895:0]  desc_data;
  logic [36:0]   scan_out;

  mcw_top dut (
    .core_clk    (core_clk),
    .mgmt_clk    (mgmt_clk),
    .core_rst_n  (core_rst_n),
    .mgmt_rst_n  (mgmt_rst_n),
    .ing_valid   (8'd0),
    .ing_ready   (ing_ready),
    .ing_group   (64'd0),
    .ing_data    (2048'd0),
    .rdreq_valid (8'd0),
    .rdreq_buf   (72'd0),
    .rdata_valid (rdata_valid),
    .rdata_data  (rdata_data),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .wm_valid    (32'd0),
    .wm_epoch    (512'd0),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (37'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Register port master
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BIST GATESIM ERROR %s", text);
  endfunction

  function automatic logic [15:0] part_reg(int p, int offset);
    return 16'h1000 | 16'(p << 8) | 16'(offset);
  endfunction

  // Four-phase handshake, driven and sampled at the falling edge of mgmt_clk
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    rdata = 0;
    @(negedge mgmt_clk);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1;

    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("access to %h not acknowledged within %0d mgmt_clk cycles", addr, ACK_LIMIT));
      finish_bench();
    end
    rdata   = reg_rdata;
    reg_req = 0;

    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack to %h held after the request fell", addr));
      finish_bench();
    end
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    access(0, addr, 32'd0, data);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_bench();
    $display("FIGURE simulated_ns %0.1f", $realtime);
    $display("FIGURE core_cycles %0d", cycle);
    if (errors == 0)
      $display("BIST GATESIM PASS");
    else
      $display("BIST GATESIM FAIL %0d errors", errors);
    $finish;
  endtask

  logic [31:0] status     [PARTS];
  bit          done       [PARTS];
  bit          ran        [PARTS];
  longint      started    [PARTS];
  longint      finished   [PARTS];

  initial begin
    logic [31:0] data;
    int          left;

    fork
      forever begin
        #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #3.3;
        forever #(mgmt_period / 2.0) mgmt_clk = ~mgmt_clk;
      end
      begin
        wait (cycle >= CYCLE_LIMIT);
        fail($sformatf("watchdog: still running after %0d core_clk cycles", CYCLE_LIMIT));
        finish_bench();
      end
    join_none

    // Resets
    // core_rst_n is held for 100 periods, over the specification's 64.
    repeat (6) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    repeat (100) @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    repeat (3) @(posedge mgmt_clk);

    // Register port
    reg_read(16'h0000, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    for (int p = 0; p < PARTS; p++) begin
      reg_read(part_reg(p, BIST_STATUS), data);
      if (data !== 32'h0)
        fail($sformatf("part %0d: BIST_STATUS reads %h after reset, expected 0", p, data));
    end

    // Start
    for (int p = 0; p < PARTS; p++) begin
      started[p] = cycle;
      reg_write(part_reg(p, BIST_CTRL), 1);
      done[p] = 0;
      ran[p]  = 0;
    end
    $display("BIST started on %0d partitions by cycle %0d (%0.1f ns)", PARTS, cycle, $realtime);

    // Poll for done
    left = PARTS;
    while (left > 0)
      for (int p = 0; p < PARTS; p++) begin
        if (done[p])
          continue;
        reg_read(part_reg(p, BIST_STATUS), data);
        ran[p] |= data[1];
        if (data[2]) begin
          done[p]     = 1;
          status[p]   = data;
          finished[p] = cycle;
          left--;
        end
      end

    // Status
    for (int p = 0; p < PARTS; p++) begin
      $display("part %0d BIST_STATUS %08h done %0d pass %0d fail %02h, seen running %0d, cycles %0d to %0d",
               p, status[p], status[p][2], status[p][3], status[p][15:8], ran[p], started[p], finished[p]);
      if (!ran[p])
        fail($sformatf("part %0d: BIST_STATUS never showed running", p));
      if (status[p] !== STATUS_PASS)
        fail($sformatf("part %0d: BIST_STATUS %h, expected %h", p, status[p], STATUS_PASS));
    end
    finish_bench();
  end

endmodule
