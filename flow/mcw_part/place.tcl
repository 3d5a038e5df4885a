# ----------------------------------------------------------------------------
# place.tcl : writer partition placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/mcw_part/setup.tcl
source flow/mcw_part/pins.tcl

read_stage $build/2_floorplan.odb $sdc_func $test_ports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A first placement without pins lets the pins follow their logic within
# their slice, then the cells follow the pins.
global_placement -skip_io -density $place_density
place_partition_pins
global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_chains scan_in scan_out 10.0 $build/scan_chains.txt

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Ideal clocks until the tree is built.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

file mkdir $build/reports
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
report_figures place $build/place.figures

set figures [design_figures]
if {[dict get $figures slvt_pct] > $max_slvt_pct} {
  puts "WARNING: SLVT at [format %.1f [dict get $figures slvt_pct]]% of cells, above $max_slvt_pct%"
}

write_db $build/3_place.odb
write_verilog $build/3_place.v
