// ----------------------------------------------------------------------------
// mcw_reg_master.sv : four-phase register port master and monitor
// ----------------------------------------------------------------------------

module mcw_reg_master (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        core_in_reset,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import mcw_model::fail;

  // Outcome of an access
  localparam int DONE    = 1;
  localparam int ABORTED = 0;

  int     edges_out_of_reset = 0;
  int     ack_wait_limit     = 400;
  bit     ack_before         = 0;
  bit     req_before         = 0;
  bit     monitor_on         = 0;
  int     low_edges          = 0;
  event   acked;

  initial begin
    reg_req   = 0;
    reg_we    = 0;
    reg_addr  = 0;
    reg_wdata = 0;
  end

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n)
      edges_out_of_reset <= 0;
    else if (edges_out_of_reset < 100)
      edges_out_of_reset <= edges_out_of_reset + 1;
  end

  // ==========================================================================
  // Handshake monitor
  // ==========================================================================

  // Sampled between edges, clear of the master's falling-edge changes
  always @(posedge mgmt_clk) begin
    #1;
    if (!mgmt_rst_n) begin
      low_edges++;
      if (monitor_on && low_edges > 2 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b during the management reset", reg_ack));
    end else begin
      low_edges = 0;
      if (monitor_on && edges_out_of_reset >= 2) begin
        if (reg_ack === 1'b1 && !ack_before && !req_before && !reg_req)
          fail("reg_ack rose with no request");
        if (reg_ack === 1'b0 && ack_before && reg_req)
          fail("reg_ack fell while the request was still high");
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
          fail("reg_ack unknown");
      end
    end
    ack_before = (reg_ack === 1'b1);
    req_before = reg_req;
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  // Waits until reg_req is sampled at the third edge after the reset at the
  // earliest, and gives up when the management reset cuts the transfer.
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int status);
    int waited;
    rdata  = 0;
    status = ABORTED;
    @(negedge mgmt_clk);
    while (!mgmt_rst_n || edges_out_of_reset < 2 || reg_ack !== 1'b0)
      @(negedge mgmt_clk);
    reg_we      = we;
    reg_addr    = addr;
    reg_wdata   = wdata;
    reg_req     = 1;

    // Request phase
    waited = 0;
    forever begin
      @(negedge mgmt_clk);
      if (!mgmt_rst_n) begin
        reg_req = 0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (!core_in_reset)
        waited++;
      if (waited > ack_wait_limit) begin
        fail($sformatf("register access to %h not acknowledged", addr));
        reg_req = 0;
        return;
      end
    end
    rdata       = reg_rdata;
    reg_req     = 0;
    status      = DONE;
    -> acked;

    // Release phase
    waited = 0;
    while (reg_ack === 1'b1) begin
      @(negedge mgmt_clk);
      if (!mgmt_rst_n)
        break;
      if (!core_in_reset)
        waited++;
      if (waited > ack_wait_limit) begin
        fail($sformatf("reg_ack held after the request to %h fell", addr));
        break;
      end
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int          status;
    access(1, addr, wdata, unused, status);
    if (status != DONE)
      fail($sformatf("register write to %h cut by a reset", addr));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    int status;
    access(0, addr, 0, rdata, status);
    if (status != DONE)
      fail($sformatf("register read of %h cut by a reset", addr));
  endtask

endmodule
