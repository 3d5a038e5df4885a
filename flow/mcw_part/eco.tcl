# ----------------------------------------------------------------------------
# eco.tcl : writer partition repair on the routed database
# ----------------------------------------------------------------------------

source flow/mcw_part/setup.tcl
source flow/mcw_part/clock.tcl

# The parasitics of the routed wires are extracted in a session of their
# own, since extraction drops the router's patches from the database in
# memory. They are read before the SDC, as sign-off reads them, so that the
# port budgets count from the same mean clock arrival.
set ::clock_tree_built 1
read_kit_lefs
read_kit_libs
read_db $build/5_2_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
read_flow_constraints $sdc_func $test_ports
set_propagated_clock [all_clocks]
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
file mkdir $build/reports
report_figures eco_before $build/eco_before.figures
append_clock_figures core_clk $build/eco_before.figures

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
# registers' mean clock arrival. A port register that the tree clocks too
# early gets a delay cell on its own clock pin.
set skew_limit      [expr {0.05 * 943}]
set skew_target     [expr {0.8 * $skew_limit}]
set clock_delay_cell HB1xp67_ASAP7_75t_R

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
dict for {pin corners} $arrivals {
  set name [get_full_name $pin]
  set cell [file dirname $name]
  if {$cell ni $port_registers} {
    continue
  }
  set arrival [sta::time_sta_ui [dict get $corners slow]]
  if {$mean - $arrival <= $skew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set suffix [incr delayed]
  insert_buffer -buffer_cell $clock_delay_cell -net [$net getName] -load_pins [list $name] \
    -location [list [microns $x] [microns $y]] -buffer_name clkdelay_eco_$suffix -net_name clknet_delay_eco_$suffix
  puts [format "eco: %s at %.1f ps against a mean of %.1f ps gets %s" $name $arrival $mean $clock_delay_cell]
}
puts "eco: $delayed port registers delayed"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# repair_design judges slew on estimated wires and misses nets that the
# extracted wires take over the limit, so each such net's driver is sized up
# a step, by the extracted slews.
proc larger_master {master} {
  if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} [$master getName] -> family whole fraction suffix vt]} {
    return ""
  }
  set strength [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} [$other getName] -> other_family other_whole other_fraction other_suffix other_vt]} {
        continue
      }
      if {$other_family ne $family || $other_vt ne $vt || $other_suffix ne $suffix} {
        continue
      }
      set other_strength [expr {$other_whole + ($other_fraction eq "" ? 0 : double("0.[string range $other_fraction 1 end]"))}]
      if {$other_strength > $strength && ($best eq "" || $other_strength < $best_strength)} {
        set best $other
        set best_strength $other_strength
      }
    }
  }
  return $best
}

set slew_limit 250
set sized {}
set buffered_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.97 * $slew_limit} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[dict exists $sized [$driver getName]]} {
      continue
    }
    set larger [larger_master [$driver getMaster]]
    if {$larger eq ""} {
      puts "eco: no larger cell for [$driver getName] ([[$driver getMaster] getName]) on [$net getName]"
      dict set buffered_nets [$net getName] $net
      continue
    }
    puts [format "eco: %s at %.1f ps, driver %s to %s" [get_full_name $pin] $slew [$driver getName] [$larger getName]]
    dict set sized [$driver getName] [$larger getName]
    $driver swapMaster $larger
  }
}
puts "eco: [dict size $sized] drivers sized up for slew"

# A driver already at the largest size drives its loads through a buffer
# beside them. A rebuild on 26Q2 left a BUFx16f east of u_free_b1's macro
# driving eight mask pins on the macro's west edge, around the macro: 408 ps
# of slew and 178 ps of wire. A buffer centred on pins inside a macro's
# outline stands just off the macro's nearer side edge.
set slew_buffer BUFx12f_ASAP7_75t_SL
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set slew_buffers 0
dict for {net_name net} $buffered_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      if {$x - [$box xMin] <= [$box xMax] - $x} {
        set x [expr {[$box xMin] - [dbu 2.0]}]
      } else {
        set x [expr {[$box xMax] + [dbu 1.0]}]
      }
    }
  }
  insert_buffer -buffer_cell $slew_buffer -net $net_name -location [list [microns $x] [microns $y]] \
    -buffer_name slew_buffer_[incr slew_buffers] -net_name slew_net_$slew_buffers
}
puts "eco: $slew_buffers buffers beside the loads of drivers at their largest size"

# ----------------------------------------------------------------------------
# Setup on the extracted wires
# ----------------------------------------------------------------------------

# The estimated wires read the reset path into the free list's head counter
# a few ps better than sign-off (-1.7 ps on run S3), so the combinational
# cells of each path within the margin are sized up a step, by the
# extracted timing.
set setup_eco_margin 3.0
set path_sized 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max $setup_eco_margin] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|ASYNC)} $master_name] || [dict exists $sized [$driver getName]]} {
      continue
    }
    set larger [larger_master [$driver getMaster]]
    if {$larger eq ""} {
      continue
    }
    puts [format "eco: %s on a path at %.1f ps to %s" [$driver getName] [get_property $path_end slack] [$larger getName]]
    dict set sized [$driver getName] [$larger getName]
    $driver swapMaster $larger
    incr path_sized
  }
}
puts "eco: $path_sized cells sized up on setup paths"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The hold margin of the tree stage, for flat timing
set hold_margin 10

# Setup on estimated wires reads a few ps better than sign-off, hence the
# margin.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# Cells that the edits left alone stay where they are, and only new and
# resized cells are legalized.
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

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# The tree's nets carry the tree builder's double-spacing rules. Read back
# from the routed database, untouched gated-clock wires break them against
# the rails: the ECO route of run P8 kept 150 such violations through forty
# rounds, and the router reads none on the same database once the rules are
# taken off. The wires keep their shapes, and sign-off judges the kit's own
# spacing. The rules go before pin access, which loads the router's copy of
# the design.
set ruled_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled_nets
  }
}
puts "eco: $ruled_nets clock nets lose the tree's spacing rule"

# An untouched pin can lose the access point that its wire lands on, and
# the router then stops with DRT-1231 after its first rounds (run P8, on
# u_free_list_b1.stage[1][0]_reg/D), as at the top. Pin access is computed
# again on the edited database, and each untouched pin whose preferred
# access point moved has its net's wires taken out.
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


# A pin that still has no access point stops the router the same way, and
# a route can end with violations. Either way the nets named by the router
# lose their wires and the route is run again. The caught error carries
# only its code, so a pin's name is read from the router's messages. P6's
# ECO route converged in six rounds, so a route is cut at twenty.
set route_attempts 8
set route_rounds   20
for {set attempt 1} {1} {incr attempt} {
  file delete $build/reports/eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter      $route_rounds \
      -output_drc           $build/reports/eco_drc.rpt \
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
      puts "eco: $name has no access point"
    }
  } elseif {[file exists $build/reports/eco_drc.rpt]} {
    set stream [open $build/reports/eco_drc.rpt]
    set report [read $stream]
    close $stream
    foreach {whole name} [regexp -all -inline {net:(\S+)} $report] {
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: route attempt $attempt, [llength $nets] nets routed again"
}

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build/5_3_eco.odb
