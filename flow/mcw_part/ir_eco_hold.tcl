# ----------------------------------------------------------------------------
# ir_eco_hold.tcl : writer partition IR ECO, hold round on the extracted straps
# ----------------------------------------------------------------------------

# The straps' round (ir_eco.tcl) routes the nets under the new metal again,
# and the new neighbours of an untouched wire change its load: in run E5
# the macro clock net of u_cell_b0_lo gained 0.023 fF, its clock came
# 0.028 ps later, and the hold of ingress into its write data fell from the
# closed database's +10.000 ps to +9.973 ps. This round reads the straps'
# database with its own extraction, which gives sign-off's hold figures at
# FF to the femtosecond, and slows each endpoint that the reroute left
# below the ECO's hold goal. The goal is read from the ECO's sign-off
# configuration.

source flow/mcw_part/setup.tcl

set straps_build $::env(STRAPS_BUILD)
set eco_build    $::env(ECO_BUILD)
file mkdir $eco_build/reports

set ::clock_tree_built 1
read_kit_lefs
read_kit_libs
read_db $straps_build/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $straps_build/6_final.spef
}
read_flow_constraints $sdc_func $test_ports
set_propagated_clock [all_clocks]
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Each [[goal]] of the configuration as figure and bound, in ns
proc goal_of {config figure} {
  set stream [open $config]
  set text [read $stream]
  close $stream
  set pattern "figure\\s*=\\s*\"$figure\"\\s*\\n\\s*(min|max)\\s*=\\s*(\[0-9.eE+-\]+)"
  if {![regexp $pattern $text -> bound value]} {
    error "no goal for $figure in $config"
  }
  return $value
}
set config        signoff/mcw_part_ir_eco.toml
set hold_goal     [expr {1000.0 * [goal_of $config hold_slack_ns]}]
set setup_goal    [expr {1000.0 * [goal_of $config setup_slack_ns]}]

# An endpoint within this much of the goal gets a cell too, since the
# round's own reroute moves other wires' loads by a few hundredths of a ps
# (E5: 0.028 ps).
set hold_allowance 0.05
set hold_target    [expr {$hold_goal + $hold_allowance}]

# The endpoint's driver, where it is a standard cell, takes the next slower
# threshold voltage of the same cell (SLVT, LVT, RVT), as long as hold stays
# short and setup keeps this much over its goal. The flavours share their
# footprint and pins, so the wires stay as they are and the partition's
# abstract and timing arcs do not change. An endpoint still short then gets
# a delay cell, ahead of its driver when the driver is a buffer or an
# inverter, so that the driver's wire keeps its extracted parasitics, and
# otherwise beside the endpoint.
set slower_vt       {SL L L R R {}}
set hold_delay_cell BUFx2_ASAP7_75t_SL
set setup_room      25.0

puts [format "ir_eco_hold: hold goal %.3f ps, target %.3f ps, setup goal %.3f ps" $hold_goal $hold_target $setup_goal]

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

set fillers {}
foreach vt $::env(VT_LIST) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Each cell's master and place, each net's pins and each pin's preferred
# access points, as in the partition's ECO (eco.tcl), so that only nets
# whose pins or cells change lose their wires
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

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
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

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

set cells_before  [cell_states]
set pins_before   [net_pins]
set access_before [access_points]

# ----------------------------------------------------------------------------
# Endpoints below the hold goal
# ----------------------------------------------------------------------------

set short {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_target] {
  lappend short [list [get_property $path_end endpoint] [get_property $path_end slack]]
}

set report [open $eco_build/reports/ir_eco_hold.txt w]
puts $report [format "hold goal %.3f ps, target %.3f ps, %d endpoints below the target" \
  $hold_goal $hold_target [llength $short]]

# The same cell in the next slower flavour, or NULL
proc slower_master {master} {
  global slower_vt
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
    return NULL
  }
  set next [dict get $slower_vt $vt]
  if {$next eq "" || $next eq $vt} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$next]
}

# Driver of the endpoint's net, if it is a single standard cell
proc endpoint_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $driver] != 1 || [[[sta::sta_to_db_inst $driver] getMaster] isBlock]} {
    return ""
  }
  return $driver
}

# Worst setup slack of every load of a cell's output
proc driver_setup {driver} {
  return [get_property [get_pins -of_objects $driver -filter "direction == output"] slack_max]
}

set swapped {}
set buffers {}
foreach entry $short {
  lassign $entry pin hold
  set name [get_full_name $pin]
  set driver [endpoint_driver $pin]
  set start_hold $hold
  set steps {}
  if {$driver ne ""} {
    set inst [sta::sta_to_db_inst $driver]
    while {[get_property $pin slack_min] < $hold_target} {
      set master [$inst getMaster]
      set next [slower_master $master]
      if {$next eq "NULL"} {
        break
      }
      $inst swapMaster $next
      if {[driver_setup $driver] < $setup_goal + $setup_room} {
        $inst swapMaster $master
        break
      }
      lappend steps "[$master getName] to [$next getName]"
      dict set swapped [$inst getName] [$next getName]
    }
  }
  set hold [get_property $pin slack_min]
  set line [format "%s hold %.3f ps" $name $start_hold]
  if {[llength $steps]} {
    append line [format ", %s %s, hold %.3f ps, setup %.3f ps" [get_full_name $driver] [join $steps ", "] \
      $hold [driver_setup $driver]]
  }
  if {$hold < $hold_target} {
    lappend buffers [list $pin $driver]
    append line ", still short"
  }
  puts $report $line
}

# Delay cells where the swaps left an endpoint short
set delayed 0
if {[llength $buffers]} {
  # Fill leaves no room for a new cell; it is placed again after the edits.
  remove_fillers
  global_route -start_incremental
}
foreach entry $buffers {
  lassign $entry pin driver
  set name [get_full_name $pin]
  set inputs {}
  if {$driver ne ""} {
    set inputs [get_pins -of_objects $driver -filter "direction == input"]
  }
  set buffer_name ir_hold_[expr {$delayed + 1}]
  if {[llength $inputs] == 1} {
    set setup [driver_setup $driver]
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    set load_pins [list [lindex $inputs 0]]
    set place "ahead of [get_full_name $driver]"
  } else {
    set setup [get_property $pin slack_max]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set load_pins [list $pin]
    set place "beside the endpoint"
  }
  if {$setup < $setup_goal + $setup_room} {
    puts $report [format "%s setup %.3f ps: no delay cell, setup has no room" $name $setup]
    continue
  }
  insert_buffer -buffer_cell $hold_delay_cell -load_pins $load_pins \
    -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
  incr delayed
  puts $report [format "%s setup %.3f ps: %s %s" $name $setup $hold_delay_cell $place]
}
close $report
puts "ir_eco_hold: [dict size $swapped] cells to a slower flavour, $delayed delay cells, for [llength $short] endpoints below the target"

# ----------------------------------------------------------------------------
# Legalization and fill
# ----------------------------------------------------------------------------

# Cells that the edits left alone stay where they are. A cell that only
# changed flavour counts as left alone: it keeps its place and its wires.
dict for {inst_name master_name} $swapped {
  dict set cells_before $inst_name [lreplace [dict get $cells_before $inst_name] 0 0 $master_name]
}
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
if {$delayed} {
  filler_placement $fillers
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Only delay cells change nets. With flavour swaps alone the wires stay as
# they are, and neither router runs: a first version, which ran the
# incremental global route and pin access on a database with one swap and
# no other change, left 409 nets without wires.
if {$delayed} {
  # Nets whose pins changed, or whose cells changed or moved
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
    if {[$net getSigType] eq "CLOCK"} {
      error "clock net $name would be routed again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "ir_eco_hold: $rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $eco_build/reports/ir_eco_hold_congestion.rpt

  # Pin access is computed again on the edited database, and each untouched
  # pin whose preferred access point moved has its net's wires taken out, as
  # in the partition's ECO.
  pin_access
  set access_after [access_points]
  set moved_nets 0
  dict for {key points} $access_before {
    if {![dict exists $access_after $key] || [dict get $access_after $key] eq $points} {
      continue
    }
    set inst_name [file dirname $key]
    if {[dict get $cells_before $inst_name] ne [dict get $cells_after $inst_name]} {
      continue
    }
    set net [[$block findITerm $key] getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "access point of the clock pin $key moved"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr moved_nets
    }
  }
  puts "ir_eco_hold: $moved_nets more nets to route again for moved access points"

  # A pin without an access point, or violations at the end of a route: the
  # nets that the router names lose their wires and the route runs again, as
  # in the partition's ECO.
  set route_attempts 8
  set route_rounds   20
  for {set attempt 1} {1} {incr attempt} {
    file delete $eco_build/reports/ir_eco_hold_drc.rpt
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -droute_end_iter      $route_rounds \
        -output_drc           $eco_build/reports/ir_eco_hold_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose              1
    } message]
    set messages [utl::teeStringEnd]

    set nets {}
    if {$failed} {
      foreach {whole name} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {\\ {}} $name]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "detailed route stopped on $name: $message"
        }
        lappend nets [$iterm getNet]
      }
    } elseif {[file exists $eco_build/reports/ir_eco_hold_drc.rpt]} {
      set stream [open $eco_build/reports/ir_eco_hold_drc.rpt]
      set text [read $stream]
      close $stream
      foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    set nets [lsort -unique $nets]
    if {!$failed && ![llength $nets]} {
      break
    }
    if {$attempt >= $route_attempts || ![llength $nets]} {
      error "detailed route left violations or stopped: $message"
    }
    foreach net $nets {
      if {[$net getSigType] eq "CLOCK"} {
        error "detailed route names the clock net [$net getName]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ir_eco_hold: route attempt $attempt, [llength $nets] nets routed again"
  }
}

if {![design_is_routed]} {
  error "unrouted nets remain"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_db      $eco_build/6_final.odb
write_def     $eco_build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $eco_build/6_final.v
