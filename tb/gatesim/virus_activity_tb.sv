// ----------------------------------------------------------------------------
// virus_activity_tb.sv : switching activity of the workload's virus window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module virus_activity_tb;

  mcw_tb bench ();

  // The bench opens its window just after a rising edge and closes it 2000
  // cycles later. The simulation stops 0.1 ns after the close, before the
  // next falling edge, so no edge outside the window reaches the file.
  initial begin
    string  path;
    realtime start;
    if (!$value$plusargs("saif=%s", path))
      $fatal(1, "no +saif=FILE given");
    @(posedge bench.window_on);
    start = $realtime;
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    @(negedge bench.window_on);
    $display("VIRUS window %0.3f %0.3f ns", start, $realtime);
    #0.1;
    $finish;
  end

endmodule
