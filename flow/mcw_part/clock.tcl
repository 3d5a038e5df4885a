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
# tree has no leaf near most macros. Each macro gets a buffer of its own,
# fed from the nearest branch of the ungated tree (a net that drives further
# tree buffers) and placed beside that branch's driver, so that it drives
# the long wire to the macro itself. Branch plus buffer plus wire lands
# close to the registers' leaf arrival.
proc attach_macro_clocks {pins clock_port buffer_master} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated_clock_net $net $clock_port]} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [string match clkbuf* [[$sink getInst] getName]]} {
        lassign [$inst getLocation] x y
        lappend branches [list $x $y $net]
        break
      }
    }
  }
  if {![llength $branches]} {
    error "no branch net in the ungated clock tree"
  }

  set by_macro {}
  foreach iterm $pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set master [[ord::get_db] findMaster $buffer_master]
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
    set best_distance 0
    foreach branch $branches {
      lassign $branch x y net
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_x $x
        set best_y $y
      }
    }

    set name [string map {. _ / _} $macro_name]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $macro_pins {
      $iterm connect $net
    }
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on its own buffer, fed from %s %.1f um away" \
      $macro_name [$best getName] [microns $best_distance]]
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
