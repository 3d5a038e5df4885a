# ----------------------------------------------------------------------------
# mcw_part_ir_eco_p6.tcl : IR straps of the P6 partition layout
# ----------------------------------------------------------------------------

source flow/mcw_part/setup.tcl

set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/reports

read_db $build/6_final.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# Each shape of a net's wire as {layer x_min y_min x_max y_max}, a via on
# both of its metal layers
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths      [odb::dbWirePathItr]
  set path       [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

proc overlaps {shape other margin} {
  lassign $shape layer x_min y_min x_max y_max
  lassign $other other_layer other_x_min other_y_min other_x_max other_y_max
  return [expr {$layer eq $other_layer &&
                $x_min < $other_x_max + $margin && $x_max > $other_x_min - $margin &&
                $y_min < $other_y_max + $margin && $y_max > $other_y_min - $margin}]
}

proc overlaps_any {shapes others margin} {
  foreach shape $shapes {
    foreach other $others {
      if {[overlaps $shape $other $margin]} {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Strap copies
# ----------------------------------------------------------------------------

# A new strap pair is a copy of the grid's own pair at source_x (the VSS
# strap's left edge), moved by shift_um: the M5 straps, the via stacks down
# to the M2 rails with their M3 fill, and the M5 to M6 vias, inside the rows
# from y_low to y_high. The copies use the grid's own vias, so their cut
# pitch and enclosures are those of the signed-off grid.
#
# The port budgets count from the registers' mean clock arrival, and a first
# version that rerouted the register tree's root at u_free_b1 moved that mean
# by 1.5 ps and took 2 ps of setup from the desc_ready port. A via stack that
# would come within clock_margin of a clock wire is therefore left out, and
# the strap is cut where a clock wire crosses it, so that no clock net is
# routed again. A strap piece without a via up to M6 is left out as well.
set pair_width    0.312
set clock_margin  [dbu 0.1]
set new_shapes    {}
set new_regions   {}

proc copy_strap_pair {name source_x shift_um y_low y_high} {
  global pair_width clock_margin new_shapes new_regions
  set block  [ord::get_db_block]
  set x_low  [dbu $source_x]
  set x_high [dbu [expr {$source_x + $pair_width}]]
  set dx     [dbu $shift_um]
  set y0     [dbu $y_low]
  set y1     [dbu $y_high]

  # Clock wires near the new pair
  set region [list any [expr {$x_low + $dx}] $y0 [expr {$x_high + $dx}] $y1]
  set clock_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach shape [wire_shapes $net] {
      if {[overlaps [lreplace $region 0 0 [lindex $shape 0]] $shape [expr {2 * $clock_margin}]]} {
        lappend clock_wires $shape
      }
    }
  }

  foreach net_name {VSS VDD} {
    set net    [$block findNet $net_name]
    set stacks [dict create]
    set strap  ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $x_low || [$box xMax] > $x_high} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set moved [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
        if {[$box isVia]} {
          if {$y < $y0 || $y > $y1} {
            continue
          }
          set via [$box getBlockVia]
          set shapes [list [list [[$via getBottomLayer] getName] {*}$moved] [list [[$via getTopLayer] getName] {*}$moved]]
          dict lappend stacks $y [list via $via [expr {([$box xMin] + [$box xMax]) / 2 + $dx}] $y \
                                    [$box getWireShapeType] $shapes]
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5"} {
          set strap $box
        } elseif {$layer eq "M3" && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          dict lappend stacks $y [list rect [$box getTechLayer] {*}$moved [$box getWireShapeType] \
                                    [list [list M3 {*}$moved]]]
        }
      }
    }
    if {$strap eq "" || ![dict size $stacks]} {
      error "$name: no $net_name strap at x $source_x"
    }
    set strap_x_min [expr {[$strap xMin] + $dx}]
    set strap_x_max [expr {[$strap xMax] + $dx}]

    # Stacks clear of the clock wires
    set kept    {}
    set dropped 0
    foreach y [lsort -integer [dict keys $stacks]] {
      set shapes {}
      foreach copy [dict get $stacks $y] {
        lappend shapes {*}[lindex $copy end]
      }
      if {[overlaps_any $shapes $clock_wires $clock_margin]} {
        incr dropped
      } else {
        dict set kept $y [dict get $stacks $y]
      }
    }

    # Strap pieces between the clock wires that cross the strap
    set crossings {}
    foreach wire $clock_wires {
      if {[overlaps [list M5 $strap_x_min $y0 $strap_x_max $y1] $wire $clock_margin]} {
        lappend crossings [list [expr {[lindex $wire 2] - $clock_margin}] [expr {[lindex $wire 4] + $clock_margin}]]
      }
    }
    set pieces {}
    set piece  {}
    foreach y [dict keys $kept] {
      set low  ""
      set high ""
      set up   0
      foreach copy [dict get $kept $y] {
        foreach shape [lindex $copy end] {
          if {[lindex $shape 0] eq "M5"} {
            lassign $shape layer x_min y_min x_max y_max
            set low  [expr {$low eq "" ? $y_min : min($low, $y_min)}]
            set high [expr {$high eq "" ? $y_max : max($high, $y_max)}]
          }
          if {[lindex $shape 0] eq "M6"} {
            set up 1
          }
        }
      }
      if {$low eq ""} {
        incr dropped
        continue
      }
      if {[llength $piece]} {
        lassign $piece piece_low piece_high piece_up piece_keys
        set cut 0
        foreach crossing $crossings {
          if {[lindex $crossing 0] < $low && [lindex $crossing 1] > $piece_high} {
            set cut 1
          }
        }
        if {!$cut} {
          set piece [list $piece_low $high [expr {$piece_up || $up}] [concat $piece_keys $y]]
          continue
        }
        lappend pieces $piece
      }
      set piece [list $low $high $up [list $y]]
    }
    if {[llength $piece]} {
      lappend pieces $piece
    }

    # Rail stacks below a piece reach the strap only through that piece, so
    # stacks whose piece has no via to M6 are left out with it.
    set swire    [odb::dbSWire_create $net ROUTED]
    set vias     0
    set made     0
    set on_piece {}
    foreach piece $pieces {
      lassign $piece low high up keys
      if {!$up} {
        incr dropped [llength $keys]
        continue
      }
      odb::dbSBox_create $swire [$strap getTechLayer] $strap_x_min $low $strap_x_max $high STRIPE
      lappend new_shapes [list M5 $strap_x_min $low $strap_x_max $high]
      puts [format "ir_eco: %s %s strap at x %.3f from y %.3f to %.3f" $name $net_name \
              [microns $strap_x_min] [microns $low] [microns $high]]
      incr made
      lappend on_piece {*}$keys
    }
    foreach y $on_piece {
      foreach copy [dict get $kept $y] {
        if {[lindex $copy 0] eq "rect"} {
          lassign $copy kind layer x_min y_min x_max y_max shape_type
          odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max $shape_type
        } else {
          lassign $copy kind via x y_via shape_type
          odb::dbSBox_create $swire $via $x $y_via $shape_type
          incr vias
        }
        lappend new_shapes {*}[lindex $copy end]
      }
    }
    puts "ir_eco: $name $net_name has $made strap pieces, $vias vias, $dropped stacks left out beside clock wires"
  }

  lappend new_regions [list [expr {$x_low + $dx}] $y0 [expr {$x_high + $dx}] $y1]
}

# ----------------------------------------------------------------------------
# Hot spot H1 and H2: north end of the west bank column
# ----------------------------------------------------------------------------

# The rows beside u_cell_b0_lo start 1.9 um west of the first strap pair,
# and their north end holds the bank's clock buffer among about 70 input
# and hold buffers. A pair at half the strap pitch feeds the rail ends.
copy_strap_pair h1_h2 20.760 -1.080 103.9 112.9

# ----------------------------------------------------------------------------
# Hot spot H3: row ends beside u_free_b1
# ----------------------------------------------------------------------------

# The rows west of u_free_b1 end 1.4 um past the last strap pair, where
# three BUFx12 clock buffers stand at the row ends.
copy_strap_pair h3 105.000 1.080 18.9 30.3

# ----------------------------------------------------------------------------
# Nets under the new metal
# ----------------------------------------------------------------------------

# A signal wire or via within the spacing margin of a new shape on the same
# layer loses its wires and is routed again. A clock net among them stops
# the run, since the straps were cut to keep clear of every clock wire.
set spacing_margin [dbu 0.05]

proc net_touches_new_metal {net} {
  global new_shapes new_regions spacing_margin
  foreach shape [wire_shapes $net] {
    set near 0
    foreach region $new_regions {
      if {[overlaps [list [lindex $shape 0] {*}$region] $shape [expr {2 * $spacing_margin}]]} {
        set near 1
      }
    }
    if {$near && [overlaps_any [list $shape] $new_shapes $spacing_margin]} {
      return 1
    }
  }
  return 0
}

global_route -start_incremental

set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [net_touches_new_metal $net]} {
    lappend touched $net
  }
}

set report [open $eco_build/reports/ir_eco_nets.txt w]
foreach net $touched {
  puts $report "[$net getName] [$net getSigType]"
}
close $report
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} {
    error "clock net [$net getName] lies under the new metal"
  }
}
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "ir_eco: [llength $touched] nets lose their wires under the new metal"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $eco_build/reports/ir_eco_congestion.rpt
detailed_route \
  -output_drc           $eco_build/reports/ir_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

if {![design_is_routed]} {
  error "unrouted nets remain"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

set physical_cells {}
foreach vt $::env(VT_LIST) {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
lappend physical_cells TAPCELL_ASAP7_75t_R

write_db      $eco_build/6_final.odb
write_def     $eco_build/6_final.def
write_verilog -remove_cells $physical_cells $eco_build/6_final.v
