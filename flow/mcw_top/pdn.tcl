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
# Partitions
# ----------------------------------------------------------------------------

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mcw_part -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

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
