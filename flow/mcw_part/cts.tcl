# ----------------------------------------------------------------------------
# cts.tcl : writer partition clock tree and post-tree repair
# ----------------------------------------------------------------------------

source flow/mcw_part/setup.tcl
source flow/mcw_part/clock.tcl

read_stage $build/3_place.odb $sdc_func $test_ports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers, the flops' own Vt. BUFx12 drives the trunk on M5; BUFx4 and
# BUFx8 drive clusters of at most 16 flops within 25 um, which keeps the
# clock-pin slew under 60 ps at the typical corner.
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_cluster_size     16
set clock_cluster_diameter 25

# Macros lead the registers' mean arrival by 30 ps at the slow corner. The
# two buffers and the wire between them take about 90 ps there.
set macro_clock_lead  30
set macro_clock_chain 90

set macro_clocks [detach_macro_clocks core_clk]

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

attach_macro_clocks $macro_clocks core_clk core_clk $macro_clock_lead $macro_clock_chain
estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Post-tree constraints
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_flow_constraints $sdc_func $test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement

# The buffer at a macro's clock pins stood at the very end of a row beside
# the macro's halo, where the rails have the fewest vias up to the straps,
# and took the worst drop of the partition (0.460% on VDD on run S3). It
# moves 4 um along its row, away from the macro, once the tree is legalized
# and ahead of the repair, so that hold into the macro is repaired on the
# wire that is routed.
set block [ord::get_db_block]
set moved_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_macro_(u_.*)_u_macro$} [$inst getName]]} {
    continue
  }
  set macro_box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
          set macro_box [[$sink getInst] getBBox]
        }
      }
    }
  }
  if {$macro_box eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x + $width <= [$macro_box xMin]} {
    set x [expr {$x - [dbu 4.0]}]
  } elseif {$x >= [$macro_box xMax]} {
    set x [expr {$x + [dbu 4.0]}]
  } else {
    continue
  }
  $inst setLocation $x $y
  lappend moved_buffers [$inst getName]
}
puts "cts: [llength $moved_buffers] macro clock buffers moved away from their macros"

estimate_parasitics -placement
report_figures cts_tree $build/cts_tree.figures
append_clock_figures core_clk $build/cts_tree.figures

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10

# Hold inside the partition reads 4 to 6 ps worse in flat timing than
# alone, so the partition keeps a 10 ps hold margin at both corners.
set hold_margin 10

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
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

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  -format full_clock_expanded > $build/reports/cts_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $build/reports/cts_hold_slow.rpt
report_clock_skew > $build/reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
global_connect
report_figures cts $build/cts.figures
append_clock_figures core_clk $build/cts.figures

write_db $build/4_cts.odb
