// ----------------------------------------------------------------------------
// mcw_top_reg_mgmt.sv : register port handshake on the management clock
// ----------------------------------------------------------------------------

module mcw_top_reg_mgmt (
  input  logic        mgmt_clk,
  input  logic        mgmt_reset_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  logic acknowledge_synced;
  logic start;
  logic finish;

  mcw_sync u_acknowledge_sync (
    .clk (mgmt_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_synced)
  );

  // A new request waits until the core has dropped the previous acknowledge
  assign start  = reg_req && !reg_ack && !request && !acknowledge_synced;
  assign finish = request && acknowledge_synced;

  // Handshake
  // The request to the core falls in the same cycle that the acknowledge is
  // latched, so a core reset after that cycle cannot repeat the access.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Access held for the core
  always_ff @(posedge mgmt_clk) begin
    if (start) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Read data
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_reset_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
