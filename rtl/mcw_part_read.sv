// ----------------------------------------------------------------------------
// mcw_part_read.sv : cell read request and read data select
// ----------------------------------------------------------------------------

module mcw_part_read (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         running,
  input  logic         rdreq_valid,
  input  logic [8:0]   rdreq_buf,
  output logic         request_valid,
  output logic [8:0]   request_buffer,
  input  logic [255:0] bank0_data,
  input  logic [255:0] bank1_data,
  output logic         rdata_valid,
  output logic [255:0] rdata_data
);

  logic         data_bank;
  logic         data_valid;
  logic         data_clock;
  logic [255:0] data_select;

  // Request register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid  <= 1'b0;
      request_buffer <= 9'd0;
      data_valid     <= 1'b0;
      rdata_valid    <= 1'b0;
      data_bank      <= 1'b0;
    end else begin
      request_valid  <= rdreq_valid && !running;
      request_buffer <= rdreq_buf;
      data_valid     <= request_valid;
      rdata_valid    <= data_valid;
      if (request_valid) begin
        data_bank <= request_buffer[8];
      end
    end
  end

  // Read data register
  assign data_select = data_bank ? bank1_data : bank0_data;

  mcw_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (data_valid),
    .scan_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rdata_data <= data_select;
  end

endmodule
