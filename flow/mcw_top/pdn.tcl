# ----------------------------------------------------------------------------
# pdn.tcl : top power grid from the bumps to the partitions
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails and the M5 and M6 straps exist only where the top has rows, in the
# spine and the channels. M7 runs over everything and lands on the
# partitions' M6 straps. M8 and M9 carry only power. The M9 straps repeat
# every 10 um, VSS 2.5 um west of each bump column and VDD 5 um from VSS, so
# that each 16 um pad covers two straps of either net.
set m9_offset [expr {fmod($bump_offset - 2.5 - $core_margin, 10.0)}]

define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 0.9
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset $m9_offset -starts_with GROUND

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays break the V6 and V8 cut spacing of the rule deck
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Corridors over the south row
# ----------------------------------------------------------------------------

# The partition's south-edge pins stand at a 0.096 um pitch, six to a global
# routing cell. Over the south row their wires run straight on M7, up to the
# spine from the south row's own pins and down to the ports from the north
# row's read pins, and no layer over a partition can take a jog. Where an M7
# strap crossed such a bundle, the cells beside it kept four tracks for five
# or six wires, and the global route overflowed by one cell along the whole
# partition height (run T9c). A strap over the south row is therefore left
# out where more than a few pins lie within its reach. Leaving out every
# strap over the pin groups took the partition's own drop from 0.231% to
# 0.546% (trials R13a and R13b, runs/top_route_t10.rst), so only the
# crowded ones go. The clock and reset pins, fed from the channel, count
# for nothing.
set corridor_reach 0.6
set corridor_pins  6

# A corridor goes on past the south row's north edge into the spine. Where
# it ended at the edge, the strap above took its track again 72 nm north of
# the edge, so every corridor wire had to leave M7 in that gap, on the one
# M6 track there, 8 nm from the M6 blockage over the partition, and beside
# the ingress pins' M5 wires on every second track: T22's route kept 224
# violations there from its fifth round on (runs/top_route_t22.rst,
# section 7). The corridor now reaches over the rows' halo, the port
# repeaters' row and seven rows more, so that a corridor wire stays on M7
# up to its repeater and leaves it over the rows, on any of some fifty M6
# tracks.
set corridor_overhang [expr {$partition_row_halo_y + 8 * 0.27}]

proc corridor_pin_xs {master} {
  set xs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {core_clk core_rst_n}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return $xs
}

# The pin groups over the south row, {x0 x1} in die coordinates, which the
# egress ports leave to the partitions' own wires
set south_corridors {}
foreach inst [find_instances mcw_part * 8] {
  set box [$inst getBBox]
  if {[$box yMax] > [dbu $spine_middle]} {
    continue
  }
  set spans {}
  foreach x [lsort -integer [corridor_pin_xs [$inst getMaster]]] {
    set x [expr {[$box xMin] + $x}]
    if {[llength $spans] && $x - [lindex $spans end 1] <= [dbu 2.0]} {
      lset spans end 1 $x
    } else {
      lappend spans [list $x $x]
    }
  }
  foreach span $spans {
    lappend south_corridors [list [expr {[lindex $span 0] - [dbu $corridor_reach]}] [expr {[lindex $span 1] + [dbu $corridor_reach]}]]
  }
}

# M7 straps of the grid as built, {x0 x1} in dbu
proc m7_straps {} {
  global block tech
  set m7 [$tech findLayer M7]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} {
          lappend straps [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  return [lsort -unique $straps]
}

proc crowded_straps {} {
  global block spine_middle corridor_reach corridor_pins corridor_overhang
  set crowded {}
  set straps [m7_straps]
  foreach inst [find_instances mcw_part * 8] {
    set box [$inst getBBox]
    if {[$box yMax] > [dbu $spine_middle]} {
      continue
    }
    set pin_xs [lmap x [corridor_pin_xs [$inst getMaster]] {expr {[$box xMin] + $x}}]
    foreach strap $straps {
      lassign $strap x0 x1
      if {$x1 < [$box xMin] || $x0 > [$box xMax]} {
        continue
      }
      set count 0
      foreach x $pin_xs {
        if {$x >= $x0 - [dbu $corridor_reach] && $x <= $x1 + [dbu $corridor_reach]} {
          incr count
        }
      }
      if {$count > $corridor_pins} {
        lappend crowded [list $x0 $x1 [expr {[$box yMax] + [dbu $corridor_overhang]}]]
      }
    }
  }
  return $crowded
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The top's straps stop half a row short of the rows' own 1.08 um halo, so
# that the M5 straps cross the rails of the rows next to a partition. With
# equal halos the straps ended on those rails, and the spine's first VSS
# rail had 4 via stacks to M5 where its neighbours had 98 (run TS1).
#
# On the die's outer edges the halo is a quarter of a row. With half a row
# the M5 straps of the south channel ended 33 nm inside its last VDD M6
# strap, and those of the north channel began inside its first VSS M6
# strap, so the clipped via arrays there left M6 notches that the rule deck
# reads as bends (M6.AUX.3, 113 markers in run TS4).
set south_partitions {}
set north_partitions {}
foreach inst [find_instances mcw_part * 8] {
  if {[[$inst getBBox] yMax] > [dbu $spine_middle]} {
    lappend north_partitions [$inst getName]
  } else {
    lappend south_partitions [$inst getName]
  }
}
define_pdn_grid -name partitions_north -voltage_domains CORE -macro -instances $north_partitions \
  -halo {0.54 0.54 0.54 0.27}
define_pdn_grid -name partitions_south -voltage_domains CORE -macro -instances $south_partitions \
  -halo {0.54 0.27 0.54 0.54}
foreach grid {partitions_north partitions_south} {
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# The grid is built a second time with the crowded straps blocked over the
# south row and the south channel. The blocks are then taken away, so that
# the corridors stay open to signal wires.
set corridor_blocks {}
set m7 [$tech findLayer M7]
foreach strap [crowded_straps] {
  lassign $strap x0 x1 y1
  lappend corridor_blocks [odb::dbObstruction_create $block $m7 $x0 [[$block getDieArea] yMin] $x1 $y1]
}

# The top's M5 and M6 straps stay off the partitions. Over the mirrored
# north row the VSS M6 straps fall on the partitions' own VSS M6 pins, and
# the first build ran 21 of them across the whole row, over the gaps of
# those pins where the partition's M6 wires pass 29 nm away (M6.S.1, 36
# markers in runs TS4 and TS5). One M5 strap of each net also ran 0.15 to
# 0.46 um inside the east edge of each row's second partition. Blocks over
# each partition, taken away with the corridor blocks, keep them out.
set partition_blocks {}
foreach inst [find_instances mcw_part * 8] {
  set box [$inst getBBox]
  foreach layer_name {M5 M6} {
    lappend partition_blocks [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen -ripup
pdngen
foreach obstruction [concat $corridor_blocks $partition_blocks] {
  odb::dbObstruction_destroy $obstruction
}
puts "pdn: [llength $corridor_blocks] crowded M7 straps left out over the south row"

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# VDD where the bump's column and row indices add to an even number, VSS
# where odd. A bump is left out where its pad overlaps the keep-out or leaves
# the die. Sign-off feeds each bump at points on its net's M9 straps under
# the pad, and the committed copy of this file must equal the built one.
proc m9_straps {net_name} {
  global block tech
  set m9 [$tech findLayer M9]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
        lappend straps [list [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]]]
      }
    }
  }
  return $straps
}

set pad_half [expr {$bump_pad / 2}]
set die_x    [microns [[$block getDieArea] xMax]]
set die_y    [microns [[$block getDieArea] yMax]]
set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set points(VDD) {}
set points(VSS) {}
set bumps   0
set omitted {}

for {set column 0} {$bump_offset + $column * $bump_pitch + $pad_half <= $die_x} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch + $pad_half <= $die_y} {incr row} {
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    if {$x + $pad_half > $keepout_x0 && $x - $pad_half < $keepout_x0 + $keepout_size &&
        $y + $pad_half > $keepout_y0 && $y - $pad_half < $keepout_y0 + $keepout_size} {
      lappend omitted [format "(%.0f, %.0f)" $x $y]
      continue
    }
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set strap_x [expr {($strap_x0 + $strap_x1) / 2}]
      if {abs($strap_x - $x) > $pad_half || $y - $pad_half < $strap_y0 || $y + $pad_half > $strap_y1} {
        continue
      }
      foreach offset {-6.0 -2.0 2.0 6.0} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
      }
      incr fed
    }
    if {!$fed} {
      error "no $net strap on M9 under the bump at ($x, $y) um"
    }
    incr bumps
  }
}
puts "pdn: $bumps bumps, left out at [join $omitted {, }]"

set handle [open $build/bumps.toml w]
puts $handle "# Bump feed points of mcw_top, written by flow/mcw_top/pdn.tcl from the grid"
puts $handle "# that it builds: $bumps bumps, left out at [join $omitted {, }]."
foreach net {VDD VSS} {
  puts $handle "power.sources.$net = \["
  puts $handle "  [join $points($net) ",\n  "],"
  puts $handle "\]"
}
close $handle

# ----------------------------------------------------------------------------
# Partition feed points
# ----------------------------------------------------------------------------

# The partition's own drop is counted from the vias that join the top's M7
# straps to its M6 pins, in partition coordinates, at the position with the
# fewest of them. The committed copy of this file must equal the built one.
proc landing_points {inst} {
  global block
  set box [$inst getBBox]
  set points {}
  foreach net_name {VDD VSS} {
    set pin_boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] eq "M6"} {
          lappend pin_boxes [list [expr {[$box xMin] + [$pin_box xMin]}] [expr {[$box yMin] + [$pin_box yMin]}] \
                                  [expr {[$box xMin] + [$pin_box xMax]}] [expr {[$box yMin] + [$pin_box yMax]}]]
        }
      }
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
          continue
        }
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        set on_pin 0
        foreach pin_box $pin_boxes {
          lassign $pin_box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          continue
        }
        lappend points [list $net_name [microns [expr {$x - [$box xMin]}]] [microns [expr {$y - [$box yMin]}]]]
      }
    }
  }
  return [lsort -unique $points]
}

set sparsest {}
foreach inst [find_instances mcw_part * 8] {
  set landings [landing_points $inst]
  puts "pdn: [$inst getName] has [llength $landings] M7 landings"
  if {![llength $landings]} {
    error "no M7 landing on [$inst getName]"
  }
  if {![llength $sparsest] || [llength $landings] < [llength [lindex $sparsest 1]]} {
    set sparsest [list [$inst getName] $landings]
  }
}
lassign $sparsest sparsest_name sparsest_points

set handle [open $build/part_sources.toml w]
puts $handle "# Feed points of mcw_part, written by flow/mcw_top/pdn.tcl from the top's"
puts $handle "# grid: its M7 landings on the partition's M6 pins at $sparsest_name."
foreach net {VDD VSS} {
  set net_points {}
  foreach point $sparsest_points {
    lassign $point point_net x y
    if {$point_net eq $net} {
      lappend net_points [format {["M6", %.3f, %.3f]} $x $y]
    }
  }
  puts $handle "power.sources.$net = \["
  puts $handle "  [join $net_points ",\n  "],"
  puts $handle "\]"
}
close $handle
