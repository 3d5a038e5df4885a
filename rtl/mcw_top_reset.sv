// ----------------------------------------------------------------------------
// mcw_top_reset.sv : reset synchronizers and core reset pipeline
// ----------------------------------------------------------------------------

module mcw_top_reset (
  input  logic       core_clk,
  input  logic       mgmt_clk,
  input  logic       core_rst_n,
  input  logic       mgmt_rst_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic [7:0] partition_reset_n,
  output logic       mgmt_reset_n
);

  logic core_release_n;
  logic stage1_n;
  logic stage2_n;

  // Synchronizers
  mcw_reset_sync u_core_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_release_n)
  );

  mcw_reset_sync u_mgmt_sync (
    .clk         (mgmt_clk),
    .reset_in_n  (mgmt_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (mgmt_reset_n)
  );

  // Core reset pipeline
  always_ff @(posedge core_clk) begin
    stage1_n <= core_release_n;
    stage2_n <= stage1_n;
  end

  // The last stage has one copy per partition and one for the top, so each
  // copy can sit beside the logic it resets. Synthesis merges equal
  // registers, so the flow marks these copies keep.
  for (genvar p = 0; p < 8; p++) begin : g_partition
    always_ff @(posedge core_clk) begin
      partition_reset_n[p] <= stage2_n;
    end
  end

  always_ff @(posedge core_clk) begin
    core_reset_n <= stage2_n;
  end

endmodule
