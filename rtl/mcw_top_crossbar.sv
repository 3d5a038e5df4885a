// ----------------------------------------------------------------------------
// mcw_top_crossbar.sv : descriptor crossbar from partitions to egress ports
// ----------------------------------------------------------------------------

module mcw_top_crossbar (
  input  logic              core_clk,
  input  logic              core_reset_n,

  input  logic [7:0]        part_valid,
  output logic [7:0]        part_ready,
  input  logic [7:0][4:0]   part_port,
  input  logic [7:0][24:0]  part_data,

  output logic [31:0]       desc_valid,
  output logic [31:0][27:0] desc_data
);

  logic [7:0]        head_valid;
  logic [7:0][4:0]   head_port;
  logic [7:0][24:0]  head_data;
  logic [7:0]        head_pop;
  logic [31:0][7:0]  request;
  logic [31:0][7:0]  grant;

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  for (genvar p = 0; p < 8; p++) begin : g_skid
    mcw_top_skid #(
      .WIDTH (30)
    ) u_skid (
      .clk        (core_clk),
      .reset_n    (core_reset_n),
      .in_valid   (part_valid[p]),
      .in_ready   (part_ready[p]),
      .in_data    ({part_port[p], part_data[p]}),
      .head_valid (head_valid[p]),
      .head_data  ({head_port[p], head_data[p]}),
      .head_pop   (head_pop[p])
    );
  end

  // ==========================================================================
  // Arbiters
  // ==========================================================================

  for (genvar q = 0; q < 32; q++) begin : g_request
    for (genvar p = 0; p < 8; p++) begin : g_head
      assign request[q][p] = head_valid[p] && head_port[p] == 5'(q);
    end
  end

  for (genvar q = 0; q < 32; q++) begin : g_port
    mcw_top_arbiter u_arbiter (
      .clk       (core_clk),
      .reset_n   (core_reset_n),
      .request   (request[q]),
      .head_data (head_data),
      .grant     (grant[q]),
      .out_valid (desc_valid[q]),
      .out_data  (desc_data[q])
    );
  end

  // A head names one port, so at most one arbiter grants it
  always_comb begin
    head_pop = '0;
    for (int q = 0; q < 32; q++) begin
      head_pop |= grant[q];
    end
  end

endmodule
