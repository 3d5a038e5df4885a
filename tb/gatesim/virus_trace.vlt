// ----------------------------------------------------------------------------
// virus_trace.vlt : trace only the nets of the netlists
// ----------------------------------------------------------------------------

`verilator_config

// Nets of the design's own netlists
tracing_off -scope "*"
tracing_on  -scope "virus_activity_tb.bench.dut*"

// Cell and macro models add their ports a second time, so they are left out.
tracing_off -file "*/cells.v"
tracing_off -file "*/scan_shift_icg.v"
tracing_off -file "*/macros/models/*.v"
