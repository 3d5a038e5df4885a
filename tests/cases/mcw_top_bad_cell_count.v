// ----------------------------------------------------------------------------
// mcw_top_bad_cell_count.v : top netlist with a cell outside every unit
// ----------------------------------------------------------------------------

module mcw_top(core_clk, desc_valid, scan_out
);
  input core_clk;
  output desc_valid;
  output scan_out;
  wire _000_;
  wire \u_crossbar._1_ ;
  wire \u_spare._2_ ;
  TIELOx1_ASAP7_75t_R _001_ (
    .L(_000_)
  );
  BUFx2_ASAP7_75t_R _002_ (
    .A(_000_),
    .Y(scan_out)
  );
  INVx1_ASAP7_75t_R \u_crossbar._3_  (
    .A(\u_spare._2_ ),
    .Y(\u_crossbar._1_ )
  );
  BUFx2_ASAP7_75t_R _004_ (
    .A(\u_crossbar._1_ ),
    .Y(desc_valid)
  );
  DFFHQNx1_ASAP7_75t_R \u_spare.hold_reg  (
    .CLK(core_clk),
    .D(\u_crossbar._1_ ),
    .QN(\u_spare._2_ )
  );
endmodule
