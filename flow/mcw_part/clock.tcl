# ----------------------------------------------------------------------------
# clock.tcl : macro clock pins and clock tree figures
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net for the build
# and are hung on the register tree afterwards.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend pins $iterm
      }
    }
  }
  if {![llength $pins]} {
    error "no macro clock pin"
  }
  return $pins
}

proc detach_macro_clocks {clock_port} {
  set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [macro_clock_pins] {
    if {[$iterm getNet] ne $clock_net} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on $clock_port"
    }
    $iterm disconnect
    lappend detached $iterm
  }
  puts "clock: detached [llength $detached] macro clock pins"
  return $detached
}

# True when the net is reached from the clock port through tree buffers
# alone, with no clock gate on the way.
proc ungated_clock_net {net clock_port} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# The registers beside the macros sit behind clock gates, so the ungated
# tree has no leaf near most macros. Each macro gets a pair of buffers of
# its own: a driver at a tap of the ungated tree, which drives the long wire,
# and a second buffer at the macro's clock pins, which drives their 25 fF
# each.
# The macro should be clocked ahead of the registers' mean arrival by the
# lead at the slow corner: that relieves the 50 ps hold of its inputs, and
# its outputs, read by registers, take it as setup margin. The tap is the
# tree net, before the target arrival, that is best by its arrival's
# distance from the target plus half a picosecond per micron of wire.
proc attach_macro_clocks {pins clock clock_port lead chain_delay} {
  set block [ord::get_db_block]
  set_propagated_clock [get_clocks $clock]
  estimate_parasitics -placement
  set tap_target [expr {[mean_clock_arrival $clock slow] - $lead - $chain_delay}]

  set tree_buffer {^(clkbuf|delaybuf)}
  set branches {}
  foreach inst [$block getInsts] {
    if {![regexp $tree_buffer [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated_clock_net $net $clock_port]} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [regexp $tree_buffer [[$sink getInst] getName]]} {
        lassign [$inst getLocation] x y
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        lappend branches [list $x $y $net $arrival]
        break
      }
    }
  }
  set early {}
  foreach branch $branches {
    if {[lindex $branch 3] <= $tap_target} {
      lappend early $branch
    }
  }
  if {![llength $early]} {
    set early [lrange [lsort -real -index 3 $branches] 0 0]
  }
  if {![llength $early]} {
    error "no branch net in the ungated clock tree"
  }

  set by_macro {}
  foreach iterm $pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set pin_master    [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  dict for {macro_name macro_pins} $by_macro {
    set sum_x 0
    set sum_y 0
    foreach iterm $macro_pins {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {$sum_x / [llength $macro_pins]}]
    set pin_y [expr {$sum_y / [llength $macro_pins]}]

    set best ""
    foreach branch $early {
      lassign $branch x y net arrival
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set cost [expr {$tap_target - $arrival + 0.5 * [microns $distance]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $branch
        set best_cost $cost
        set best_distance $distance
      }
    }
    lassign $best tap_x tap_y tap_net tap_arrival

    set name [string map {. _ / _} $macro_name]
    set driver [odb::dbInst_create $block $driver_master clkbuf_macro_drive_$name]
    set buffer [odb::dbInst_create $block $pin_master clkbuf_macro_$name]
    set wire [odb::dbNet_create $block clknet_macro_drive_$name]
    set net  [odb::dbNet_create $block clknet_macro_$name]
    $wire setSigType CLOCK
    $net setSigType CLOCK
    [$driver findITerm A] connect $tap_net
    [$driver findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    foreach iterm $macro_pins {
      $iterm connect $net
    }
    $driver setLocation $tap_x $tap_y
    $driver setPlacementStatus PLACED
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s from %s (%.0f ps slow, target %.0f), %.1f um away" \
      $macro_name [$tap_net getName] $tap_arrival $tap_target [microns $best_distance]]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Register clock arrivals at each corner, as sign-off measures them: the
# mean is the insertion delay, and the spread between the earliest and the
# latest register is the skew.
proc append_clock_figures {clock file} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals $corner $time
    }
  }
  set handle [open $file a]
  dict for {corner times} $arrivals {
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts $handle [format "%-12s %.1f" latency_$corner [sta::time_sta_ui [dict get $means $corner]]]
    puts $handle [format "%-12s %.1f" skew_$corner [sta::time_sta_ui $spread]]
  }
  close $handle
  puts [exec cat $file]
}
