# ----------------------------------------------------------------------------
# mcw_part_func.sdc : writer partition, functional mode
# ----------------------------------------------------------------------------

# Units are ps and fF, from the cell libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 943

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro views are typical only, so their delays carry 10% instead of 5%.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Electrical environment
# ----------------------------------------------------------------------------

# The timing views are written without the input driver, because
# write_timing_model would count it into every arc, the clock's included.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 250 [current_design]
set_max_transition -clock_path 150 [get_clocks core_clk]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Outside delays count from the mean clock arrival at the port registers.
# Edge ports take the top's pin budget plus 100 ps of top-level wire between
# pin and partition: ingress 425 + 100, read request 380 + 100, read data
# 470 + 100. Spine ports meet a register in the top and split the cycle with
# it at 500 ps. Test ports take 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress, north edge
set ingress_in [get_ports {ing_valid ing_group[*] ing_data[*]}]
set_input_delay  {*}$outside -max 525 $ingress_in
set_input_delay  {*}$outside -min 0   $ingress_in
set_output_delay {*}$outside -max 525 [get_ports ing_ready]
set_output_delay {*}$outside -min 0   [get_ports ing_ready]

# Read port, south edge
set read_in [get_ports {rdreq_valid rdreq_buf[*]}]
set_input_delay  {*}$outside -max 480 $read_in
set_input_delay  {*}$outside -min 0   $read_in
set read_out [get_ports {rdata_valid rdata_data[*]}]
set_output_delay {*}$outside -max 570 $read_out
set_output_delay {*}$outside -min 0   $read_out

# Spine: descriptors, in-flight epoch, epoch, watermark, register bus, reset
set spine_in [get_ports {desc_ready epoch[*] gwm[*] rbus_req rbus_we rbus_addr[*] rbus_wdata[*] core_rst_n}]
set_input_delay  {*}$outside -max 500 $spine_in
set_input_delay  {*}$outside -min 0   $spine_in
set spine_out [get_ports {desc_valid desc_port[*] desc_data[*] infl_valid infl_epoch[*] rbus_ack rbus_rdata[*]}]
set_output_delay {*}$outside -max 500 $spine_out
set_output_delay {*}$outside -min 0   $spine_out

# Test
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max [expr {0.4 * $period}] $test_in
set_input_delay  {*}$outside -min 0                       $test_in
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0                       [get_ports {scan_out[*]}]
