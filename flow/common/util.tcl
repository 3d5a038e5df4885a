# ----------------------------------------------------------------------------
# util.tcl : queries, grids and reports shared by the stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instances whose master and hierarchical name match the patterns; a query
# that matches nothing stops the run.
proc find_instances {master_pattern name_pattern {expected 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master_pattern matches $name_pattern"
  }
  if {$expected && [llength $found] != $expected} {
    error "[llength $found] instances of $master_pattern match $name_pattern, expected $expected"
  }
  return $found
}

proc find_instance {master_pattern name_pattern} {
  return [lindex [find_instances $master_pattern $name_pattern 1] 0]
}

# Port names of a bus, low bit first, for bits low to high.
proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Every port whose name matches one of the patterns; none matching stops the run.
proc find_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        set matched 1
      }
    }
    if {!$matched} {
      error "no port matches $pattern"
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Design load
# ----------------------------------------------------------------------------

proc read_stage {odb sdc free_ports} {
  read_kit_lefs
  read_kit_libs
  read_db $odb
  read_flow_constraints $sdc $free_ports
  set_kit_parasitics
  set_kit_dont_use
}

# The flow leaves scan enable and test mode free, so that shift paths get
# their hold repair in the same run as functional paths; sign-off holds each
# mode by case analysis.
proc read_flow_constraints {sdc free_ports} {
  read_sdc $sdc
  unset_case_analysis [get_ports $free_ports]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cell count and area without taps, fill and macros, and utilization as
# sign-off counts it: cells, taps and macros over the core.
proc design_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isCore]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      set name [$master getName]
      if {[string match *_SL $name]} { incr slvt }
      if {[string match DFF* $name]} { incr flops }
      if {[string match SDF* $name]} { incr flops; incr scan_flops }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create \
    cells         $cells \
    cell_area     $cell_area \
    tap_area      $tap_area \
    macro_area    $macro_area \
    core_area     $core_area \
    utilization   [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    slvt_pct      [expr {$cells ? 100.0 * $slvt / $cells : 0}] \
    flops         $flops \
    scan_flops    $scan_flops]
}

proc report_figures {stage file} {
  set figures [design_figures]
  set handle [open $file w]
  puts $handle "stage $stage"
  dict for {key value} $figures {
    if {[string is integer $value]} {
      puts $handle [format "%-12s %d" $key $value]
    } else {
      puts $handle [format "%-12s %.2f" $key $value]
    }
  }
  foreach corner {slow fast} {
    puts $handle [format "%-12s %.1f" wns_$corner [sta::worst_slack -corner $corner -max]]
    puts $handle [format "%-12s %.1f" tns_$corner [sta::total_negative_slack -corner $corner -max]]
    puts $handle [format "%-12s %.1f" hold_$corner [sta::worst_slack -corner $corner -min]]
  }
  close $handle
  puts [exec cat $file]
}
