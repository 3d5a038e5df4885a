# ----------------------------------------------------------------------------
# grt.tcl : top global route and repair
# ----------------------------------------------------------------------------

source flow/mcw_top/setup.tcl
source flow/mcw_part/clock.tcl

set ::clock_tree_built 1
read_top_stage $build/4_cts.odb
set_propagated_clock [all_clocks]

# The global router closes the top routing layer over a block that obstructs
# the layer below it, as if no via could leave it, so with M7 on top every
# corridor over the partitions (which fill M1 to M6) had no capacity, and the
# router sent the corridor nets along the channels. M8 is given to the
# router with no capacity at all, which keeps it free of signals as the grid
# needs and leaves M7 open over the partitions.
#
# M7 keeps its full capacity: over the partitions it carries only straight
# corridor wires, without pins below, and the ports' wires over the south
# row need it. With the adjustment of the lower layers, three congestion
# rounds on T7's placement left 29,850 overflowed edges, over the
# south-row partitions below the crossbar; without it, 1,733.
set_routing_layers -signal $min_routing_layer-M8 -clock $min_clock_layer-M8
set_global_routing_layer_adjustment $min_routing_layer-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow left.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_figures grt_routed $build/grt_routed.figures
append_clock_figures core_clk $build/grt_routed.figures

# ----------------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------------

# Wider margins than after the tree, for what detailed routing adds
set hold_margin 14

repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
settle_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
settle_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/grt_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/grt_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $build/reports/grt_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.rpt
report_figures grt $build/grt.figures
append_clock_figures core_clk $build/grt.figures
append_clock_figures mgmt_clk $build/grt.figures

write_db $build/5_1_grt.odb
report_signoff_slack $build/grt_signoff.figures
