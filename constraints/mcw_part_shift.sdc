# ----------------------------------------------------------------------------
# mcw_part_shift.sdc : writer partition, scan shift mode
# ----------------------------------------------------------------------------

# Units are ps and fF, from the cell libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 8000

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is held on. Scan enable is left free, because an ICG whose SE
# is held at 1 passes no clock edge in the timer and every register behind
# a clock gate would go untimed. Free, it lets the gates pass the clock, and
# both inputs of every scan flop are timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 250 [current_design]
set_max_transition -clock_path 150 [get_clocks core_clk]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port takes 40% of the shift period outside the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay  {*}$outside -min 0                       $inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0                       [all_outputs]
