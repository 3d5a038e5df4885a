# ----------------------------------------------------------------------------
# clock.tcl : partition clock feeds balanced against the top's tree
# ----------------------------------------------------------------------------

# The tree builder balanced the partitions' clock pins against their views'
# insertion delay only coarsely: the pins arrived 300 ps apart. The pins
# therefore leave the clock net for the build, and each partition gets a
# buffered feed of its own. A trunk from the clock port to the register
# tree's root carries both the tree and the feeds, so that the path that
# they share is credited back in timing (clock reconvergence pessimism);
# with feeds and tree parting at the port, the derates took 80 ps from
# every path between the top and a partition (run T5). The feeds are
# delayed to the latest one, and the top's register tree to the partitions'
# registers' arrival, the feeds' mean plus the partition's own mean
# insertion delay, less a lead.

proc detach_partition_clocks {clock_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach inst [find_instances mcw_part * 8] {
    set iterm [$inst findITerm $clock_port]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$clock_port is not on $clock_port"
    }
    $iterm disconnect
    lappend detached $iterm
  }
  puts "clock: detached [llength $detached] partition clock pins"
  return $detached
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers along a path of points (dbu), at most a step apart, each driving
# the next; returns the first buffer's input net and the last buffer.
proc buffer_path {name points step master_name first_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set places {}
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {$index + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set part 0} {$part < $count} {incr part} {
      lappend places [list [expr {$x0 + ($x1 - $x0) * $part / $count}] [expr {$y0 + ($y1 - $y0) * $part / $count}]]
    }
  }
  lappend places [lindex $points end]

  set net $first_net
  set number 0
  foreach place $places {
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$number]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_${name}_$number]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign $place x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr number
  }
  return $net
}

# The trunk runs along the spine's middle from the clock port to the
# register tree's root; returns the net that its last buffer drives.
proc build_clock_trunk {clock_port root_x step master_name spine_middle_dbu} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_port] getNet]
  lassign [pin_center [lindex [[$block findBTerm $clock_port] getBPins] 0]] port_x port_y
  set points [list [list [expr {$port_x + [dbu 3.0]}] $spine_middle_dbu] [list $root_x $spine_middle_dbu]]
  set net [buffer_path trunk $points $step $master_name $port_net]
  puts [format "clock: trunk from the port to x %.3f um" [microns $root_x]]
  return $net
}

# Moves the loads of one net to another
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Feeds run from the trunk's end along the spine's middle to the
# partition's column, then to its pin: straight up or down in the north
# row, and through the channel west of the partition and along the south
# edge in the south row.
proc attach_partition_clocks {pins trunk_net trunk_x step master_name spine_middle_dbu} {
  foreach iterm $pins {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    lassign [pin_center $iterm] pin_x pin_y
    set start [list $trunk_x $spine_middle_dbu]
    if {$pin_y >= $spine_middle_dbu} {
      set points [list $start [list $pin_x $spine_middle_dbu] [list $pin_x [expr {$pin_y - [dbu 2.0]}]]]
    } else {
      set channel_x [expr {[$box xMin] - [dbu 6.0]}]
      set points [list $start [list $channel_x $spine_middle_dbu] [list $channel_x [expr {$pin_y - [dbu 2.0]}]] \
                    [list $pin_x [expr {$pin_y - [dbu 2.0]}]]]
    }
    set name [$inst getName]
    set net [buffer_path $name $points $step $master_name $trunk_net]
    $iterm connect $net
  }
}

# The cell that drives a net, which insert_buffer may name otherwise than
# asked
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

# The clock arrival at a partition's clock pin at the slow corner, in ps
proc partition_pin_arrival {inst_name clock_port} {
  return [get_property [get_pins $inst_name/$clock_port] arrival_max_rise]
}

# The clock arrival at a partition's clock pin at the slow corner, midway
# between early and late as sign-off measures the registers' mean, in ps
proc partition_pin_mid_arrival {inst_name clock_port} {
  sta::worst_slack_cmd max
  set pin [get_pins $inst_name/$clock_port]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $found core_clk slow]]
}

# Delay cells at the head of each early feed, one at a time, until every
# partition pin lies within the tolerance of the latest one.
proc balance_partition_feeds {clock_port delay_cell tolerance} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_port] getNet]
  set names [lmap inst [find_instances mcw_part * 8] {$inst getName}]
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach name $names {
      dict set arrivals $name [partition_pin_arrival $name $clock_port]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early {}
    dict for {name arrival} $arrivals {
      if {$latest - $arrival > $tolerance} {
        lappend early $name
      }
    }
    if {![llength $early]} {
      break
    }
    foreach name $early {
      set head [$block findInst clkbuf_${name}_0]
      set net [[$head findITerm A] getNet]
      incr added
      insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins [list clkbuf_${name}_0/A] \
        -buffer_name clkdelay_feed_$added -net_name clknet_delay_feed_$added
      set buffer [net_driver [[$head findITerm A] getNet]]
      $buffer setLocation {*}[$head getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement
  foreach name $names {
    puts [format "clock: %s pin at %.1f ps" $name [partition_pin_arrival $name $clock_port]]
  }
  puts "clock: $added delay cells on the partition feeds"
  return [tcl::mathfunc::max {*}[lmap name $names {partition_pin_arrival $name $clock_port}]]
}

# Delay cells between the trunk's end and the register tree's roots until
# the registers' mean arrival reaches the target. Each new cell becomes the
# root that the next one goes in front of.
proc delay_register_tree {clock trunk_net trunk_x trunk_y roots delay_cell target tolerance} {
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    if {$target - $mean <= $tolerance} {
      break
    }
    set names [lmap iterm $roots {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    incr added
    insert_buffer -buffer_cell $delay_cell -net [$trunk_net getName] -load_pins $names \
      -buffer_name clkdelay_root_$added -net_name clknet_delay_root_$added
    set buffer [net_driver [[lindex $roots 0] getNet]]
    $buffer setLocation $trunk_x $trunk_y
    $buffer setPlacementStatus PLACED
    set roots [list [$buffer findITerm A]]
  }
  puts [format "clock: %d delay cells before the register tree, mean %.1f ps for a target of %.1f ps" \
    $added [mean_clock_arrival $clock slow] $target]
}
