# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing across the partition boundary
# ----------------------------------------------------------------------------

# Usage: sta -no_init -exit scripts/flat_timing.tcl from the repository root,
# one mode and one corner a session. FLAT_DESIGN is mcw_top (both netlists,
# one partition SPEF for each copy) or mcw_part (the partition alone).

set design      $::env(FLAT_DESIGN)
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set output      $::env(FLAT_OUTPUT)
set part_count  8

set failures {}
proc fail {message} {
  global failures
  puts "FAIL  $message"
  lappend failures $message
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$mode ni {func shift} || $corner ni {slow fast} || $design ni {mcw_top mcw_part}} {
  error "flat_timing: no such design, mode or corner: $design $mode $corner"
}
set cell_libs [switch $corner slow {set ::env(SLOW_LIBS)} fast {set ::env(FAST_LIBS)}]
set macro_libs $::env(MACRO_LIBS)
set sdc constraints/${design}_$mode.sdc
set part_netlist $::env(FLAT_PART_NETLIST)
set part_spef    $::env(FLAT_PART_SPEF)
set inputs [concat $cell_libs $macro_libs $sdc $part_netlist $part_spef]
if {$design eq "mcw_top"} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef    $::env(FLAT_TOP_SPEF)
  lappend inputs $top_netlist $top_spef
}
# Every Vt of the corner, and the four macros
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  if {![llength [lsearch -all -glob $cell_libs *_${vt}_${process}_*]]} {
    error "flat_timing: no $vt library at $process among the cell libraries"
  }
}
if {[llength [lsearch -all -not -glob $cell_libs *_${process}_*]]} {
  error "flat_timing: cell libraries of another corner than $process"
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
if {[lsort [lmap lib $macro_libs {file rootname [file tail $lib]}]] ne [lsort $macros]} {
  error "flat_timing: macro libraries $macro_libs are not those of $macros"
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: missing $file"
  }
}
file mkdir $output
set tag ${mode}_$corner

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

read_verilog $part_netlist
if {$design eq "mcw_top"} {
  read_verilog $top_netlist
}
link_design -no_black_boxes $design

set partitions {}
if {$design eq "mcw_top"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "mcw_part"} {
      lappend partitions [get_full_name $cell]
    }
  }
  if {[llength $partitions] != $part_count} {
    error "flat_timing: $part_count partitions expected, found [llength $partitions]"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The divider is taken from each file, because instance names from the
# flattened RTL hold dots.
proc read_parasitics {file {path ""}} {
  set divider /
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

set level_spef [expr {$design eq "mcw_top" ? $top_spef : $part_spef}]
read_parasitics $level_spef
foreach partition $partitions {
  read_parasitics $part_spef $partition
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC asks for the mean register arrival of the built tree, so the
# parasitics come first, and its loads are set ahead of that query. They are
# read only once, because the top's SPEF read again would drop the partition
# parts of every net that crosses a partition edge.
set ::clock_tree_built 1
source $sdc

# The top's constraints see the partitions through their views. Flat, the
# macros inside them rest on typical views and take the partition's 10%.
if {$design eq "mcw_top"} {
  foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  }
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Leaf pins and ports that a net connects and that it drives.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  return $count
}

# A driver without a load (a tree's dummy load, an unused test port) has no
# wire to extract and is left out. A driver that reaches only some of its
# loads through parasitics counts as unannotated.
set annotation_file $output/annotation_$tag.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set listed {}
set counts {}
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partially unannotated"} {
    dict lappend listed loads $name
  } elseif {[string trim $line] ne ""} {
    fail "annotation report line not understood: $line"
  }
}
close $handle

set unannotated {}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section]} {
    fail "annotation report gives no $section count, see $annotation_file"
    continue
  }
  set names [expr {[dict exists $listed $section] ? [dict get $listed $section] : {}}]
  if {[llength $names] != [dict get $counts $section]} {
    fail "annotation report lists [llength $names] $section drivers of [dict get $counts $section]"
  }
  foreach name $names {
    if {$section ne "unannotated" || [load_count $name]} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without parasitics, e.g. [lrange $unannotated 0 2], see $annotation_file"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The worst paths of each check are reported in full, and the least slack
# that the report shows must equal the timer's worst slack.
proc worst_path {min_max file} {
  report_checks -path_delay $min_max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set slack [sta::worst_slack -$min_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $min_max path is timed, see $file"
    return ""
  }
  set shown {}
  foreach {match value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    lappend shown $value
  }
  if {![llength $shown]} {
    fail "no slack in $file"
    return ""
  }
  set least [tcl::mathfunc::min {*}$shown]
  if {abs($least - $slack) > 0.1} {
    fail "report slack $least differs from worst slack $slack in $file"
  }
  if {![regexp -line {^Endpoint: (\S+)} $text -> endpoint]} {
    fail "no endpoint in $file"
    set endpoint none
  }
  return [list $slack $endpoint]
}

lassign [worst_path max $output/setup_$tag.rpt] setup setup_endpoint
lassign [worst_path min $output/hold_$tag.rpt] hold hold_endpoint
foreach {check slack} [list setup $setup hold $hold] {
  if {$slack ne "" && $slack < 0} {
    fail [format "%s slack %.1f ps in %s at %s" $check $slack $mode $corner]
  }
}

# Hold inside each partition, from and to its own registers, which the
# partition alone reads 4 to 6 ps better than the hierarchy does
set inner_hold ""
set inner_endpoint none
if {[llength $partitions]} {
  set registers [all_registers -cells]
  foreach partition $partitions {
    set own {}
    foreach cell $registers {
      if {[string first $partition/ [get_full_name $cell]] == 0} {
        lappend own $cell
      }
    }
    if {![llength $own]} {
      fail "no register inside $partition"
      continue
    }
    set paths [find_timing_paths -path_delay min -from $own -to $own -group_path_count 1]
    if {![llength $paths]} {
      fail "no hold path inside $partition"
      continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    if {$inner_hold eq "" || $slack < $inner_hold} {
      set inner_hold $slack
      set inner_endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
  }
  if {$inner_hold ne "" && $inner_hold < 0} {
    fail [format "hold slack %.1f ps inside a partition in %s at %s" $inner_hold $mode $corner]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival by level
# ----------------------------------------------------------------------------

# Mean register arrival of the top's own registers and of each partition,
# which the top's tree is meant to make equal. Macros are no registers here,
# and a register that no clock edge reaches is a failure.
set groups {}
set clocked {}
dict for {clock pins} [::clock_arrival::latencies $macros] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    dict set clocked $name 1
    set level $design
    foreach partition $partitions {
      if {[string first $partition/ $name] == 0} {
        set level $partition
      }
    }
    dict for {arrival_corner time} $corners {
      dict lappend groups $clock,$level [sta::time_sta_ui $time]
    }
  }
}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macros && ![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins get no clock edge, e.g. [lrange $unclocked 0 2]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures $output/$tag.figures
set handle [open $figures w]
puts $handle [format "%-28s %s" design $design]
puts $handle [format "%-28s %s" mode $mode]
puts $handle [format "%-28s %s" corner $corner]
foreach {check slack endpoint} [list setup $setup $setup_endpoint hold $hold $hold_endpoint] {
  puts $handle [format "%-28s %s" ${check}_slack_ps [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
  puts $handle [format "%-28s %s" ${check}_endpoint [expr {$endpoint eq "" ? "none" : $endpoint}]]
}
if {[llength $partitions]} {
  puts $handle [format "%-28s %s" inner_hold_slack_ps [expr {$inner_hold eq "" ? "none" : [format %.1f $inner_hold]}]]
  puts $handle [format "%-28s %s" inner_hold_endpoint $inner_endpoint]
}
puts $handle [format "%-28s %d" unannotated_drivers [llength $unannotated]]
puts $handle [format "%-28s %d" unclocked_registers [llength $unclocked]]
dict for {key times} $groups {
  lassign [split $key ,] clock level
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%-28s %.1f (%d registers)" arrival_${clock}_$level $mean [llength $times]]
}
puts $handle [format "%-28s %s" verdict [expr {[llength $failures] ? "fail" : "pass"}]]
close $handle
puts [exec cat $figures]

if {[llength $failures]} {
  puts "flat_timing: [llength $failures] failures in $design $mode $corner"
  exit 1
}
puts "flat_timing: $design $mode $corner met"
exit 0
