# ----------------------------------------------------------------------------
# views.tcl : top abstract and timing views
# ----------------------------------------------------------------------------

source flow/mcw_top/setup.tcl

set source_stage $::env(VIEW_SOURCE)
set corner       $::env(VIEW_CORNER)
set views        $build/views
file mkdir $views

# One corner a session, as for the partition: with several loaded, the fast
# view takes the slow clock-to-output and hides hold in the chip.
read_kit_lefs
read_lef $::env(PART_LEF)
read_kit_libs $corner
read_liberty -corner $corner $::env(PART_LIB)
read_db $build/$source_stage.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's own nets. The partitions are timed by their views, whose arcs
# already hold the partitions' parasitics.
read_spef $build/$source_stage.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's functional SDC sets the input driver without a guard, and
# write_timing_model would count that driver into every arc, the clocks'
# included. A copy without the line is read instead.
set handle [open $sdc_func]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc $views/${design}_func_view.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $handle

# Test ports stay free, so that the model keeps the scan arcs for the
# chip's shift mode.
set ::clock_tree_built 1
read_flow_constraints $view_sdc $test_ports
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the model.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every occupied layer is closed over the die, and the PLL keep-out is then
# opened again on every layer but M9, whose straps cross it. The hole is
# the box of the floorplan's one placement blockage.
if {$corner eq "slow"} {
  set blockages [[ord::get_db_block] getBlockages]
  if {[llength $blockages] != 1} {
    error "expected one placement blockage for the PLL keep-out, found [llength $blockages]"
  }
  set box [[lindex $blockages 0] getBBox]
  set hole [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]

  set closed_lef $views/${design}_closed.lef
  write_abstract_lef -bloat_occupied_layers $closed_lef
  set handle [open $closed_lef]
  set lines [split [read $handle] "\n"]
  close $handle

  set output {}
  set in_obstructions 0
  set layer ""
  set opened 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && $layer ne "M9" &&
              [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 < $x1 && $hx1 > $x0 && $hy0 < $y1 && $hy1 > $y0} {
        set pieces [list \
          [list $x0 $y0 $x1 [expr {max($y0, $hy0)}]] \
          [list $x0 [expr {min($y1, $hy1)}] $x1 $y1] \
          [list $x0 [expr {max($y0, $hy0)}] [expr {max($x0, $hx0)}] [expr {min($y1, $hy1)}]] \
          [list [expr {min($x1, $hx1)}] [expr {max($y0, $hy0)}] $x1 [expr {min($y1, $hy1)}]]]
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$px1 > $px0 && $py1 > $py0} {
            lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $px0 $py0 $px1 $py1]
          }
        }
        incr opened
        continue
      }
    }
    lappend output $line
  }
  if {!$opened} {
    error "no obstruction of the abstract covers the PLL keep-out"
  }

  set handle [open $views/$design.lef w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  file delete $closed_lef
  puts "views: keep-out opened in $opened obstructions of $views/$design.lef"
}
