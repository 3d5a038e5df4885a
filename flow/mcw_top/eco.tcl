# ----------------------------------------------------------------------------
# eco.tcl : top repair on the routed database
# ----------------------------------------------------------------------------

source flow/mcw_top/setup.tcl
source flow/mcw_part/clock.tcl
source flow/mcw_top/clock.tcl

# The parasitics of the routed wires are extracted in a session of their
# own (extract.tcl), since extraction drops the router's patches from the
# database in memory. They are read before the SDC, as sign-off reads
# them, so that the port budgets count from the same mean clock arrival.
set eco_source $::env(ECO_SOURCE)
set eco_output $::env(ECO_OUTPUT)
set eco_name   $::env(ECO_NAME)

set ::clock_tree_built 1
set ::clock_stage      $eco_name
read_kit_lefs
read_kit_libs
read_partition_views
read_db $build/$eco_source.odb

# Placement estimates come first and the extracted wires over them, so
# that the nets that the repair makes are timed with a wire. With the
# extracted wires alone they had none (EST-0027), and T18's ECO left a
# hold buffer driving a 39 fF port wire at 318 ps of slew.
set_top_parasitics
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/$eco_source.spef
}
read_top_constraints
set_propagated_clock [all_clocks]
set_kit_dont_use

# The global router sees the layers as in grt.tcl, M8 without capacity, so
# that M7 stays open over the partitions.
set_routing_layers -signal $min_routing_layer-M8 -clock $min_clock_layer-M8
set_global_routing_layer_adjustment $min_routing_layer-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

set block [ord::get_db_block]
file mkdir $build/reports
report_figures ${eco_name}_before $build/${eco_name}_before.figures
append_clock_figures core_clk $build/${eco_name}_before.figures
append_port_skew_figures core_clk $build/${eco_name}_before.figures
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/${eco_name}_before_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  -format full_clock_expanded > $build/reports/${eco_name}_before_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${eco_name}_before_electrical.rpt

# Each net's pins and each cell's master and place before the edits, so
# that only the nets that change lose their wires
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set cells_before [cell_states]

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "PIN/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

# Each standard cell pin's preferred access points, as the detailed router
# left them in the database; see the route below.
proc access_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set list {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend list [list {*}[$point getPoint] [[$point getLayer] getName]]
      }
      dict set points "[$inst getName]/[[$iterm getMTerm] getName]" $list
    }
  }
  return $points
}
set access_before [access_points]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period of the
# registers' mean clock arrival. A port register that the routed tree clocks
# too early gets a delay cell on its own clock pin, as in the partition.
set skew_limit  [expr {0.05 * $clock_period_ps}]
set skew_target [expr {0.8 * $skew_limit}]

set port_registers {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![catch {get_cells -of_objects $pin} cell]} {
    lappend port_registers [get_full_name $cell]
  }
}
set port_registers [lsort -unique $port_registers]

lassign [::clock_arrival::measure core_clk] clock_name arrivals means
set mean [sta::time_sta_ui [dict get $means slow]]
set delayed 0
set late 0
dict for {pin corners} $arrivals {
  set name [get_full_name $pin]
  if {[file dirname $name] ni $port_registers} {
    continue
  }
  set arrival [sta::time_sta_ui [dict get $corners slow]]
  if {$arrival - $mean > $skew_limit} {
    incr late
  }
  if {$mean - $arrival <= $skew_target} {
    continue
  }
  insert_delay_chain [list [sta::sta_to_db_pin $pin]] 1 $port_delay_cell clkdelay_${eco_name}_port_[incr delayed]
}
puts [format "eco: %d port registers delayed, %d later than the mean by more than %.1f ps" $delayed $late $skew_limit]

# ----------------------------------------------------------------------------
# Partition clock feeds
# ----------------------------------------------------------------------------

# The feeds were delayed on the global routes' parasitics. Their routed
# wires may read faster, which only more delay mends: the feeds are delayed
# again here to the registers' mean less the partition's own insertion
# delay, both read midway between early and late.
set partition_latency [partition_insertion]
set feed_target [expr {$mean + $register_tree_lead - $partition_latency}]
set pin_arrivals [lmap inst [find_instances mcw_part * 8] {partition_pin_mid_arrival [$inst getName] core_clk}]
puts [format "eco: partition pins %.1f to %.1f ps, registers' mean %.1f ps, pin target %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $mean $feed_target]
set cells_before_feeds [llength [$block getInsts]]
delay_partition_feeds core_clk $feed_target $clock_delay_cell $delay_cell_ps $root_tolerance
incr delayed [expr {[llength [$block getInsts]] - $cells_before_feeds}]

# A delay cell changes the netlist under the parasitics, and the repair
# below then stopped with EST-0104 (T25's ECO), so the estimates and the
# extracted wires are read again in the same order.
if {$delayed} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_source.spef
  }
}

# ----------------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------------

# The tree stage repaired on placement estimates. The routed wires detour
# along the channels (run T9c: one BUFx16f drove a 285 um leg along the
# south channel at 1.41 ns of slew), so slew and capacitance are repaired
# first, then setup, hold and setup again, as in the tree stage.
# Buffers are not removed: with the estimates the setup repair stopped
# with GRT-0703 in the incremental global route (run T18b), and without
# buffer removal it ran through (run T18c).
#
# No buffer is removed here, so the south channel's repeaters are free to be
# resized: kept, they held T30's ECO at -33.6 ps on u_part7/desc_ready.
# Hold keeps the flow's margin. With 20 ps (run T31) the repair added 2,118
# hold buffers against T30's 458, 7,051 nets were routed again, and the
# final extraction read -61.5 ps of setup in the crossbar, 330 ps of slew
# on its long select nets and still -10.8 ps of hold at FF.
repair_slew_and_capacitance
unset_dont_touch [get_cells {east_channel_* east_leg_*}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# ----------------------------------------------------------------------------
# Partition inputs left short of hold
# ----------------------------------------------------------------------------

# The hold repair leaves some partition input pins short in every round
# (ing_valid of four partitions at FF in T32, with 16 to 43 ps of setup to
# spare at SS). Each such pin gets a delay cell, the slowest of the list
# that keeps its setup, ahead of the buffer that drives the pin's wire. The
# long wire to the pin then keeps its extracted parasitics, and only the
# short new net is estimated: placed at the pin, the cell's input wire was
# estimated at 89 ps where the extraction read a few.
set pin_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set pin_hold_target  [expr {$hold_margin / 2.0}]
set pin_setup_target [expr {$hold_margin / 2.0}]
set pin_room         15.0

set short_pins {}
foreach partition [find_instances mcw_part * 8] {
  foreach pin [get_pins -of_objects [get_cells [$partition getName]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $pin_hold_target} {
      continue
    }
    lappend short_pins [list $pin $iterm $hold [get_property $pin slack_max]]
  }
}

set pin_buffers {}
foreach entry $short_pins {
  lassign $entry pin iterm hold setup
  set name [get_full_name $pin]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set inputs {}
  if {[llength $driver] == 1} {
    set inputs [get_pins -of_objects $driver -filter "direction == input"]
  }
  if {$setup < $pin_room || [llength $inputs] != 1} {
    puts [format "eco: %s hold %.1f ps, setup %.1f ps, %d driver inputs: left as it is" \
      $name $hold $setup [llength $inputs]]
    continue
  }
  set input [lindex $inputs 0]
  lassign [[sta::sta_to_db_inst $driver] getLocation] x y
  set buffer_name hold_pin_${eco_name}_[llength $pin_buffers]
  insert_buffer -buffer_cell [lindex $pin_delay_cells 0] -load_pins [list $input] \
    -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
  lappend pin_buffers [list $pin $name $input]
}

# Each pin takes the next slower cell while its hold is short and its setup
# keeps the target. A cell that breaks setup goes back one step.
foreach entry $pin_buffers {
  lassign $entry pin name driver_input
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $driver_input] -filter "direction == output"]]
  set step 0
  while {1} {
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup < $pin_setup_target && $step > 0} {
      incr step -1
      replace_cell $buffer [lindex $pin_delay_cells $step]
      set hold  [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      break
    }
    if {$hold >= $pin_hold_target || $setup < $pin_setup_target || $step + 1 >= [llength $pin_delay_cells]} {
      break
    }
    incr step
    replace_cell $buffer [lindex $pin_delay_cells $step]
  }
  puts [format "eco: %s behind %s %s, hold %.1f ps, setup %.1f ps" $name [get_full_name $buffer] \
    [lindex $pin_delay_cells $step] $hold $setup]
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# New cells over a partition move off it; cells that the edits left alone
# stay where they are, and only new and resized cells are legalized.
settle_new_cells
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells changed or moved, are routed again.
set cells_after [cell_states]
set pins_after  [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [dict get $cells_after $inst_name]} {
      set changed 1
      break
    }
  }
  if {!$changed} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Closing the incremental mode takes up the router's congestion rounds
# again, 50 unless told, over the whole design; with the overflow that the
# top's routes keep, that ran more than 30 minutes (trials T10b and T12).
# Three rounds serve the changed nets; what overflow is left goes to the
# stage's congestion report.
global_route -end_incremental -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $build/reports/${eco_name}_congestion.rpt

# Signals stay on M2 to M7, as in route.tcl.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# An untouched pin can lose the access point that its wire lands on: the
# router then finds the wire on the pin but no access point inside the
# window it routes, and stops with DRT-1231. Pin access is computed again
# here on the edited database, and each untouched pin whose preferred
# access point moved has its net's wires taken out, so that its net is
# routed again from its guides.
pin_access
set access_after [access_points]
set moved_pins 0
set moved_nets 0
dict for {key points} $access_before {
  if {![dict exists $access_after $key] || [dict get $access_after $key] eq $points} {
    continue
  }
  set inst_name [file dirname $key]
  if {[dict get $cells_before $inst_name] ne [dict get $cells_after $inst_name]} {
    continue
  }
  incr moved_pins
  set net [[$block findITerm $key] getNet]
  if {$moved_pins <= 20} {
    puts "eco: access point of $key moved from $points to [dict get $access_after $key]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr moved_nets
  }
}
puts "eco: $moved_pins untouched pins changed access point, $moved_nets more nets to route again"

# Nets that land on a pin's M2 shape away from its access points stop the
# router the same way (T18: reader_epoch[416]_reg/SE, reached at the far
# end of its M2 shape, stopped the route twice). fragile_pins.py lists them
# from the routed database, and they are routed again from their guides.
set fragile_file $::env(FRAGILE_OUTPUT)
if {![file exists $fragile_file]} {
  error "$fragile_file is missing: run flow/mcw_top/fragile_pins.py first"
}
set stream [open $fragile_file]
set fragile_nets 0
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set net [$block findNet [lindex [split $line " "] 0]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr fragile_nets
  }
}
close $stream
puts "eco: $fragile_nets nets reached off their pins' access points to route again"

# The detailed router can stop with DRT-1231 on a pin of an untouched net
# that has no access point once the database is routed: T15's ECO stopped
# so twice on the scan enable of an unchanged register, with no new cell
# beside it, and pin_access alone found the pin's access point. With that
# net's wires taken out the route went on. The caught error carries only
# its code, so the pin's name is read from the router's messages, the net
# loses its wires and the route is run again. T15's fourth ECO run met a
# second such pin in the first retry, so up to eight runs are allowed.
set route_attempts 8
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter      $route_rounds \
      -output_drc           $build/reports/${eco_name}_drc.rpt \
      -drc_report_iter_step 5 \
      -verbose              1
  } message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pin_name ""
  foreach {whole name} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
    set pin_name $name
  }
  if {$attempt >= $route_attempts || $pin_name eq ""} {
    error "detailed route stopped: $message"
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "detailed route stopped on $pin_name: $message"
  }
  puts "eco: $pin_name has no access point, its net is routed again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}

if {![design_is_routed]} {
  error "unrouted nets remain"
}

global_connect
write_db $build/$eco_output.odb
