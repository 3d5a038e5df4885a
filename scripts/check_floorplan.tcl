# ----------------------------------------------------------------------------
# check_floorplan.tcl : writer partition floorplan and scan targets
# ----------------------------------------------------------------------------

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with CHECK_ODB naming the database and CHECK_SETUP the flow settings.

set odb_file   $::env(CHECK_ODB)
set setup_file $::env(CHECK_SETUP)

# Utilization is held to 53% within 3 points from placement on: the tree and
# the hold buffers add 1 to 3 points after placement.
set target_utilization 53.0
set utilization_tolerance 3.0
set aspect_tolerance 0.005

set failures 0
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

read_db $odb_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# Flow settings, read without running the flow's setup.
set settings [interp create -safe]
$settings eval {proc source {args} {}; array set ::env {PART_BUILD {}}}
$settings invokehidden source $setup_file
foreach name {max_routing_layer min_routing_layer supply_pin_layer scan_chains} {
  if {![$settings eval [list info exists $name]]} {
    error "$setup_file does not set $name"
  }
  set $name [$settings eval [list set $name]]
}
interp delete $settings

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.5) <= 1.5 * $aspect_tolerance}] \
  [format "outline %.3f x %.3f um is 3:2 (%.4f)" [um [$die dx]] [um [$die dy]] $aspect]

set used 0.0
set placed 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    set placed 0
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.2f%% within %.1f of %.1f%%" $utilization $utilization_tolerance $target_utilization]
verdict $placed "every instance is placed"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pin edges face the slice logic: west banks and the control column's west
# macros mirrored (pins east), the others unmirrored (pins west).
set expected_macros {
  fakeram_256x128    *u_cell_b0_lo*   MY
  fakeram_256x128    *u_cell_b1_lo*   R0
  fakeram_256x128    *u_cell_b0_hi*   MY
  fakeram_256x128    *u_cell_b1_hi*   R0
  fakeram7_256x32    *u_group_table*  MY
  fakeregfile_64x64  *u_free_b0*      MY
  fakeregfile_128x64 *u_epoch_table*  R0
  fakeregfile_64x64  *u_free_b1*      R0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 8}] "8 macros, found [llength $macros]"

array set macro_box {}
foreach {master pattern orient} $expected_macros {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "one $master matches $pattern, found [llength $found]"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set macro_box($pattern) $box
  verdict [expr {[$inst getOrient] eq $orient}] "[$inst getName] in $orient, is [$inst getOrient]"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                 [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "[$inst getName] lies in the core"
}

# Slices from west to east: A, control, B.
set spans {}
if {[info exists macro_box(*u_cell_b1_lo*)] && [info exists macro_box(*u_cell_b0_hi*)]} {
  set a_end   [um [$macro_box(*u_cell_b1_lo*) xMax]]
  set b_start [um [$macro_box(*u_cell_b0_hi*) xMin]]
  set spans [dict create slice_a [list [um [$die xMin]] $a_end] control [list $a_end $b_start] \
    slice_b [list $b_start [um [$die xMax]]]]
  verdict [expr {[um [$macro_box(*u_cell_b0_lo*) xMin]] < $a_end && $a_end <= $b_start && \
                 $b_start < [um [$macro_box(*u_cell_b1_hi*) xMax]]}] "slice A west, control column, slice B east"
  foreach pattern {*u_group_table* *u_free_b0* *u_epoch_table* *u_free_b1*} {
    if {[info exists macro_box($pattern)]} {
      set box $macro_box($pattern)
      verdict [expr {[um [$box xMin]] >= $a_end - 0.001 && [um [$box xMax]] <= $b_start + 0.001}] \
        "$pattern in the control column"
    }
  }
}

# Each control-column macro backs onto a cell bank, so that no row lies
# behind it, across the macro from its pins.
foreach {pattern bank back} {
  *u_group_table* *u_cell_b1_lo* west
  *u_free_b0*     *u_cell_b1_lo* west
  *u_epoch_table* *u_cell_b0_hi* east
  *u_free_b1*     *u_cell_b0_hi* east
} {
  if {![info exists macro_box($pattern)] || ![info exists macro_box($bank)]} {
    continue
  }
  set box $macro_box($pattern)
  set bank_box $macro_box($bank)
  if {$back eq "west"} {
    set gap [expr {[um [$box xMin]] - [um [$bank_box xMax]]}]
  } else {
    set gap [expr {[um [$bank_box xMin]] - [um [$box xMax]]}]
  }
  verdict [expr {abs($gap) <= 0.001 && [$box yMin] >= [$bank_box yMin] && [$box yMax] <= [$bank_box yMax]}] \
    [format "%s backs onto %s (gap %.3f um, y %.3f to %.3f um)" $pattern $bank $gap [um [$box yMin]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  if {[$box yMin] <= [$die yMin]} { return [list south $x] }
  if {[$box xMin] <= [$die xMin]} { return [list west $y] }
  if {[$box xMax] >= [$die xMax]} { return [list east $y] }
  return [list inside $x]
}

proc expected_place {name} {
  if {[regexp {^ing_data\[(\d+)\]$} $name -> bit]} {
    return [list north [expr {$bit < 128 ? "slice_a" : "slice_b"}]]
  }
  if {[regexp {^rdata_data\[(\d+)\]$} $name -> bit]} {
    return [list south [expr {$bit < 128 ? "slice_a" : "slice_b"}]]
  }
  if {[regexp {^ing_} $name]} {
    return {north control}
  }
  if {[regexp {^(core_clk|core_rst_n|rdreq_|rdata_valid|desc_|infl_|epoch|gwm|rbus_|scan_|test_mode)} $name]} {
    return {south control}
  }
  return {}
}

set pin_misses 0
set pin_count 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  incr pin_count
  set expected [expected_place $name]
  if {![llength [$bterm getBPins]]} {
    puts "      $name has no pin"
    incr pin_misses
    continue
  }
  lassign [pin_side $bterm] side position
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {![llength $expected]} {
    puts "      $name has no rule"
    incr pin_misses
    continue
  }
  lassign $expected edge slice
  set ok [expr {$side eq $edge}]
  if {$ok && [llength $spans]} {
    lassign [dict get $spans $slice] from to
    set ok [expr {[um $position] >= $from - 0.001 && [um $position] <= $to + 0.001}]
  }
  if {[scan $layer M%d level] != 1 || $level > [scan $max_routing_layer M%d]} {
    set ok 0
  }
  if {!$ok} {
    puts [format "      %s on %s %s at %.3f, expected %s %s" $name $side $layer [um $position] $edge $slice]
    incr pin_misses
  }
}
verdict [expr {$pin_misses == 0}] "$pin_count signal pins on their edge and slice, $pin_misses misses"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

verdict [expr {$max_routing_layer eq "M6" && $min_routing_layer in {M1 M2}}] \
  "flow routes $min_routing_layer to $max_routing_layer, within M1 to M6"
verdict [expr {$supply_pin_layer eq "M6" && [llength $supply_layers] && [lsort -unique $supply_layers] eq "M6"}] \
  "supply pins on M6 straps ([lsort -unique $supply_layers])"

set high_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
        lappend high_layers [$layer getName]
      }
    }
  }
}
verdict [expr {![llength $high_layers]}] "no supply wire above M6 [lsort -unique $high_layers]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flops 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    if {![string match SDF* $name]} {
      lappend plain [$inst getName]
    }
  }
}
verdict [expr {$flops && ![llength $plain]}] \
  "[expr {$flops - [llength $plain]}] of $flops flops are scan flops[expr {[llength $plain] ? ", e.g. [lindex $plain 0]" : ""}]"

# Chains are traced from scan_in[i] through SI and QN to scan_out[i], across
# any buffers that port buffering and repair put on the way.
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[reached $out]
      }
    } elseif {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set visited {}
  set reaches_out 0
  while {$net ne "NULL"} {
    set next ""
    foreach sink [reached $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq "scan_out\[$index\]"} {
          set reaches_out 1
        }
      } elseif {[[$sink getMTerm] getName] eq "SI" && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
        set next [$sink getInst]
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] 1
    set reaches_out 0
    set net [[$next findITerm QN] getNet]
  }
  return [list [dict size $visited] $reaches_out]
}

set stitched 0
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  lassign [trace_chain $i] length reaches_out
  lappend lengths $length
  if {$length} {
    incr stitched
    verdict $reaches_out "chain $i of $length flops ends at scan_out\[$i\]"
  }
}
if {$stitched} {
  set total [tcl::mathop::+ {*}$lengths]
  verdict [expr {$stitched == $scan_chains}] "$stitched of $scan_chains chains stitched"
  verdict [expr {$total == $flops}] "chains hold $total of $flops flops"
  verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths balanced"
} else {
  puts "NOTE  no chain stitched yet"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures in $odb_file"
  exit 1
}
puts "check_floorplan: all targets met in $odb_file"
exit 0
