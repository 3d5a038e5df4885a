// ----------------------------------------------------------------------------
// mcw_top_max4.sv : largest of four ages
// ----------------------------------------------------------------------------

module mcw_top_max4 #(
  parameter int WIDTH = 15
) (
  input  logic [3:0][WIDTH-1:0] value,
  output logic [WIDTH-1:0]      maximum
);

  logic       ge01;
  logic       ge02;
  logic       ge03;
  logic       ge12;
  logic       ge13;
  logic       ge23;
  logic [3:0] select;

  // All six comparisons side by side, ties to the lower index
  assign ge01 = value[0] >= value[1];
  assign ge02 = value[0] >= value[2];
  assign ge03 = value[0] >= value[3];
  assign ge12 = value[1] >= value[2];
  assign ge13 = value[1] >= value[3];
  assign ge23 = value[2] >= value[3];

  assign select[0] = ge01 && ge02 && ge03;
  assign select[1] = !ge01 && ge12 && ge13;
  assign select[2] = !ge02 && !ge12 && ge23;
  assign select[3] = !ge03 && !ge13 && !ge23;

  always_comb begin
    maximum = '0;
    for (int i = 0; i < 4; i++) begin
      maximum |= {WIDTH{select[i]}} & value[i];
    end
  end

endmodule
