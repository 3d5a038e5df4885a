# ----------------------------------------------------------------------------
# shift_gate_report.tcl : shift timing of registers behind clock gates
# ----------------------------------------------------------------------------

# Usage: openroad -exit -no_init scripts/shift_gate_report.tcl from the
# repository root, with GATE_ODB, GATE_SDC, GATE_OUTPUT, optionally GATE_SPEF,
# and the flow's kit variables.

set odb    $::env(GATE_ODB)
set sdc    $::env(GATE_SDC)
set output $::env(GATE_OUTPUT)
set spef   [expr {[info exists ::env(GATE_SPEF)] ? $::env(GATE_SPEF) : ""}]

# A failed run leaves no report behind.
file delete -force $output
foreach file [concat $odb $sdc $spef] {
  if {![file readable $file]} {
    error "shift_gate_report: missing $file"
  }
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

read_kit_lefs
read_kit_libs
read_db $odb
set_kit_parasitics

if {$spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC places its port budgets at the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Gates and their registers
# ----------------------------------------------------------------------------

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks $pin 1
}

# Registers on the gated clock, through the tree's buffers. The tree's
# dummy loads are buffers with no output net.
proc gated_registers {gate} {
  global register_clocks
  set registers {}
  set nets [list [[pin_named $gate GCLK] net]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $net] {
      if {![$pin is_load]} {
        continue
      }
      set cell [$pin instance]
      if {[dict exists $register_clocks $pin]} {
        lappend registers [list [get_full_name $cell] $cell]
      } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend nets [[pin_named $cell Y] net]
      }
    }
  }
  return [lsort -index 0 -unique $registers]
}

set gates {}
foreach cell [get_cells *] {
  if {[string match ICGx1_ASAP7_75t_R* [get_property $cell ref_name]]} {
    lappend gates [list [get_full_name $cell] $cell]
  }
}
if {![llength $gates]} {
  error "shift_gate_report: no ICGx1_ASAP7_75t_R instance in $odb"
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

proc worst_slack_to {pin delay corner} {
  set ends [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {![llength $ends]} {
    return "no path"
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
  return [format "%.1f" [sta::time_sta_ui $worst]]
}

# A gate counts as timed when either data pin of its register has a path.
set lines {}
set setup_timed 0
set hold_timed 0
foreach gate [lsort -index 0 $gates] {
  lassign $gate gate_name gate_cell
  set registers [gated_registers $gate_cell]
  if {![llength $registers]} {
    error "shift_gate_report: $gate_name clocks no register"
  }
  set register [lindex $registers 0 1]

  set setup_found 0
  set hold_found 0
  foreach name {D SI} {
    set pin [pin_named $register $name]
    if {$pin eq ""} {
      continue
    }
    set setup [worst_slack_to $pin max slow]
    set hold  [worst_slack_to $pin min fast]
    if {$setup ne "no path"} { set setup_found 1 }
    if {$hold ne "no path"}  { set hold_found 1 }
    lappend lines [format "%-48s %-52s %10s %10s" $gate_name [get_full_name $pin] $setup $hold]
  }
  incr setup_timed $setup_found
  incr hold_timed $hold_found
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "database    $odb"
puts $handle "parasitics  [expr {$spef ne "" ? $spef : "placement estimate"}]"
puts $handle "constraints $sdc"
puts $handle ""
puts $handle [format "%-48s %-52s %10s %10s" gate "register pin" "setup slow" "hold fast"]
puts $handle [join $lines \n]
puts $handle ""
puts $handle [format "gates %d  timed for setup %d  timed for hold %d" [llength $gates] $setup_timed $hold_timed]
close $handle
puts [exec cat $output]
