# ----------------------------------------------------------------------------
# final.tcl : top fill, extraction and final timing
# ----------------------------------------------------------------------------

source flow/mcw_top/setup.tcl
source flow/mcw_part/clock.tcl

set ::clock_tree_built 1
read_top_stage $build/5_4_eco2.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers in every Vt, no decaps, as in the partition
set fillers {}
foreach vt $::env(VT_LIST) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# global_connect passes over dont_touch cells: the south channel's
# repeaters, kept from timing repair until now, had no supply net in run
# T30 (sign-off's grid check, 1,328 pins).
unset_dont_touch [get_cells {east_channel_* east_leg_*}]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [lmap master [concat $fillers TAPCELL_ASAP7_75t_R] {set master}] $build/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The top's own nets; each partition brings its own SPEF to flat timing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/final_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $build/reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner > $build/reports/final_latency_$corner.rpt
  report_clock_skew -include_internal_latency -scenes $corner > $build/reports/final_skew_$corner.rpt
}

# Fillers are left out of the cell count and the utilization.
remove_fillers
report_figures final $build/final.figures
append_clock_figures core_clk $build/final.figures
append_clock_figures mgmt_clk $build/final.figures
report_signoff_slack $build/final_signoff.figures
