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

  // Read port
  // A read of the row written in the same cycle is undefined, so it returns
  // random data to expose any use of it in a two-state simulation.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {$urandom, $urandom};
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
