# ----------------------------------------------------------------------------
# mcw_top_shift.sdc : mcw_top scan shift mode, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set shift_period 8000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name mgmt_clk -period $shift_period [get_ports mgmt_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Test mode bypasses the reset synchronizers. Scan enable is left free,
# because an ICG whose SE is held at 1 passes no clock edge in the timer and
# every register behind a clock gate would go untimed. Free, it lets the
# gates pass the clock, and both inputs of every scan flop are timed at the
# shift period.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released for the whole of a load and unload,
# and test_mode passes them around the synchronizers, whose flops are off
# the chains. The resets are therefore constant in this mode, and their
# recovery and removal into the synchronizers' first stages are timed in
# func only.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports mgmt_rst_n]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_max_transition 250 [current_design]
set_max_transition -clock_path 150 [all_clocks]
set_max_fanout 32 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

# Every port gets 40% of the shift period against its own clock
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]
set budget       [expr {0.4 * $shift_period}]

set core_inputs [get_ports {core_rst_n scan_en ing_valid[*] ing_group[*] ing_data[*] rdreq_valid[*] rdreq_buf[*] wm_valid[*] wm_epoch[*]}]
set core_outputs [get_ports {ing_ready[*] desc_valid[*] desc_data[*] rdata_valid[*] rdata_data[*]}]
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set mgmt_inputs  [get_ports {mgmt_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[36]}]
set mgmt_outputs [get_ports {reg_ack reg_rdata[*] scan_out[36]}]

set_input_delay  {*}$outside      -max $budget $core_inputs
set_input_delay  {*}$outside      -min 0       $core_inputs
set_output_delay {*}$outside      -max $budget $core_outputs
set_output_delay {*}$outside      -min 0       $core_outputs
set_input_delay  {*}$mgmt_outside -max $budget $mgmt_inputs
set_input_delay  {*}$mgmt_outside -min 0       $mgmt_inputs
set_output_delay {*}$mgmt_outside -max $budget $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0       $mgmt_outputs

# ============================================================================
# Register port crossings
# ============================================================================

# Both clocks come from the tester in shift with no stated phase between
# them, so the crossings keep their exceptions, bounded by one shift period.

# The request enters the core through a two-flop synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_cells {u_reg_core.u_request_sync.first_stage*}]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_cells {u_reg_core.u_request_sync.first_stage*}]

# Address, data and direction are held while the request is high
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_cells {u_reg_core.command_*}]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_cells {u_reg_core.command_*}]

# The acknowledge returns through a two-flop synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_reg_mgmt.u_acknowledge_sync.first_stage*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_reg_mgmt.u_acknowledge_sync.first_stage*}]

# Read data is held while the acknowledge is high
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_reg_mgmt.reg_rdata*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_reg_mgmt.reg_rdata*}]
