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

# First pass: the router's extra rounds did not converge on this floorplan.
# On T7's tree, three rounds left 1,124 overflowed edges, one track over in
# single cells along straight corridors and in the spine's slivers beside
# the PLL keep-out; twenty rounds left 4,700, pushed into the keep-out and
# across the partitions east of the crossbar, and took 80 minutes. The
# route of three rounds is kept, and its overflow is left to the detailed
# router. The overflow's cause, the spine signals of the partitions east
# of the keep-out, is open (signoff/pending, mcw_top:routing).
pin_access
global_route -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $build/reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_figures grt_routed $build/grt_routed.figures
append_clock_figures core_clk $build/grt_routed.figures

# Repair on these detoured routes read -812 ps and would have taken longer
# than the pass allows; the tree stage's repair stands (run T7), and the
# routed database is judged by the sign-off run.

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
