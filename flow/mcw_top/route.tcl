# ----------------------------------------------------------------------------
# route.tcl : top detailed route
# ----------------------------------------------------------------------------

source flow/mcw_top/setup.tcl

set ::clock_tree_built 1
read_top_stage $build/5_1_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

if {![grt::have_routes]} {
  error "no global route in 5_1_grt.odb"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Global routing saw M8 without capacity (grt.tcl); signals stay on M2 to
# M7, as set above. On T9c's global route, which kept 1,709 overflowed
# edges, the first round took 36 minutes on 8 threads and left 32,276
# violations, and five rounds left 875; from a route without overflow the
# rounds run on until the count is zero or the bound is reached.
detailed_route \
  -droute_end_iter      $route_rounds \
  -output_drc           $build/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build/5_2_route.odb
