# ----------------------------------------------------------------------------
# ir_eco.tcl : writer partition local straps over IR hot spots
# ----------------------------------------------------------------------------

source flow/mcw_part/setup.tcl

set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/reports

read_db $build/6_final.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Strap copies
# ----------------------------------------------------------------------------

# A new strap pair is a copy of the grid's own pair at source_x (the VSS
# strap's left edge), moved by shift_um: the M5 straps, the via stacks down
# to the M2 rails with their M3 fill, and the M5 to M6 vias, inside the rows
# from y_low to y_high. The copies use the grid's own vias, so their cut
# pitch and enclosures are those of the signed-off grid.
set pair_width  0.312
set new_shapes  {}
set new_regions {}

proc copy_strap_pair {name source_x shift_um y_low y_high} {
  global pair_width new_shapes new_regions
  set block [ord::get_db_block]
  set x_low  [dbu $source_x]
  set x_high [dbu [expr {$source_x + $pair_width}]]
  set dx     [dbu $shift_um]
  set y0     [dbu $y_low]
  set y1     [dbu $y_high]
  set vias   0

  foreach net_name {VSS VDD} {
    set net    [$block findNet $net_name]
    set copies {}
    set strap  ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $x_low || [$box xMax] > $x_high} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$y < $y0 || $y > $y1} {
            continue
          }
          lappend copies [list via $via [expr {([$box xMin] + [$box xMax]) / 2 + $dx}] $y [$box getWireShapeType]]
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5"} {
          set strap $box
        } elseif {$layer eq "M3" && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          lappend copies [list rect [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                            [expr {[$box xMax] + $dx}] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
    if {$strap eq "" || ![llength $copies]} {
      error "$name: no $net_name strap at x $source_x"
    }

    # The new strap runs from its lowest via to its highest.
    set strap_low  ""
    set strap_high ""
    set swire [odb::dbSWire_create $net ROUTED]
    foreach copy $copies {
      lassign $copy kind object
      if {$kind eq "rect"} {
        lassign $copy kind layer x_min y_min x_max y_max shape_type
        odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max $shape_type
        lappend new_shapes [list [$layer getName] $x_min $y_min $x_max $y_max]
        continue
      }
      lassign $copy kind via x y shape_type
      set sbox [odb::dbSBox_create $swire $via $x $y $shape_type]
      incr vias
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend new_shapes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[$layer getName] ne "M5"} {
          continue
        }
        if {$strap_low eq "" || [$sbox yMin] < $strap_low} {
          set strap_low [$sbox yMin]
        }
        if {$strap_high eq "" || [$sbox yMax] > $strap_high} {
          set strap_high [$sbox yMax]
        }
      }
    }
    set x_min [expr {[$strap xMin] + $dx}]
    set x_max [expr {[$strap xMax] + $dx}]
    odb::dbSBox_create $swire [$strap getTechLayer] $x_min $strap_low $x_max $strap_high STRIPE
    lappend new_shapes [list M5 $x_min $strap_low $x_max $strap_high]
    puts [format "ir_eco: %s %s strap at x %.3f from y %.3f to %.3f" $name $net_name \
            [microns $x_min] [microns $strap_low] [microns $strap_high]]
  }
  puts "ir_eco: $name adds $vias vias"

  set region_x_min [expr {$x_low + $dx}]
  set region_x_max [expr {$x_high + $dx}]
  lappend new_regions [list $region_x_min $y0 $region_x_max $y1]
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
# layer loses its wires and is routed again. Vias count on both of their
# metal layers.
set spacing_margin [dbu 0.05]

proc touches_new_metal {layer x_min y_min x_max y_max} {
  global new_shapes new_regions spacing_margin
  set near 0
  foreach region $new_regions {
    lassign $region region_x_min region_y_min region_x_max region_y_max
    if {$x_min < $region_x_max + 2 * $spacing_margin && $x_max > $region_x_min - 2 * $spacing_margin &&
        $y_min < $region_y_max + 2 * $spacing_margin && $y_max > $region_y_min - 2 * $spacing_margin} {
      set near 1
    }
  }
  if {!$near} {
    return 0
  }
  foreach shape $new_shapes {
    lassign $shape shape_layer shape_x_min shape_y_min shape_x_max shape_y_max
    if {$shape_layer eq $layer &&
        $x_min < $shape_x_max + $spacing_margin && $x_max > $shape_x_min - $spacing_margin &&
        $y_min < $shape_y_max + $spacing_margin && $y_max > $shape_y_min - $spacing_margin} {
      return 1
    }
  }
  return 0
}

proc net_touches_new_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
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
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {[touches_new_metal $layer {*}$box]} {
          return 1
        }
      }
    }
  }
  return 0
}

global_route -start_incremental

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[net_touches_new_metal $net]} {
    lappend touched $net
  }
}

set report [open $eco_build/reports/ir_eco_nets.txt w]
foreach net $touched {
  puts $report "[$net getName] [$net getSigType]"
  odb::dbWire_destroy [$net getWire]
}
close $report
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
