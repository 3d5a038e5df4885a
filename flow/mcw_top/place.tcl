# ----------------------------------------------------------------------------
# place.tcl : top spine guidance, placement and repair
# ----------------------------------------------------------------------------

source flow/mcw_top/setup.tcl

read_top_stage $build/2_floorplan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spine guidance
# ----------------------------------------------------------------------------

# The spine west of the PLL keep-out holds the register port's management
# side at its west end, the watermark tree and epoch counter next to it, the
# crossbar as a compact block over the middle of the egress ports, and the
# register port's core side east of it. The core side drives the register
# bus of all eight partitions, and from the west end it missed the far
# column by 68 ps. Every arbiter reads
# every partition's head, so a crossbar spread along all 32 ports misses the
# cycle, and the epoch reaches all 40 age subtractors in the cycle, so the
# watermark tree stays on one side of the crossbar. Port buffers, repeaters
# and the reset copies stay free.
set north_row    [find_instance mcw_part u_part0]
set south_row    [find_instance mcw_part u_part4]
set spine_bottom [microns [[$south_row getBBox] yMax]]
set spine_top    [microns [[$north_row getBBox] yMin]]
set keepout_west [microns [[[lindex [$block getBlockages] 0] getBBox] xMin]]

proc spine_region {name west east units} {
  global block spine_bottom spine_top
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $west] [dbu $spine_bottom] [dbu $east] [dbu $spine_top]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] .] 0] in $units} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no cell of $units for region $name"
  }
  puts [format "place: %d cells in %s, x %.3f to %.3f um" $count $name $west $east]
}

set crossbar_west [expr {[microns [[[find_instance mcw_part u_part5] getBBox] xMin]] + 10.0}]
set crossbar_east [expr {$crossbar_west + $crossbar_width}]
if {$crossbar_east + $register_core_width > $keepout_west} {
  error "the crossbar and register regions reach the PLL keep-out"
}
spine_region register_port 0.0                $register_port_end {u_reg_mgmt}
spine_region watermark     $register_port_end $crossbar_west     {u_watermark u_epoch}
spine_region crossbar      $crossbar_west     $crossbar_east     {u_crossbar}
spine_region register_core $crossbar_east     [expr {$crossbar_east + $register_core_width}] {u_reg_core}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synthesis buffers are dropped for the placer's own repair.
remove_buffers

# The timing-driven mode diverged on this floorplan (GPL-0305), so cells are
# placed by wire length and timing is repaired after it.
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding

# The crossbar's output stage, an inverter after each register whose QN
# drives a port, is pulled toward the port repeaters east of the region
# and piled up against the region's east edge: 134 cells on 9 um2 at 92%
# in T22's placement, where the route kept 129 violations and detoured
# port wires up to 67 fF. Each such cell moves beside its register.
set output_stage 0
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] ne "u_crossbar"} {
    continue
  }
  set inputs {}
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {$output eq "" || [llength $inputs] != 1} {
    continue
  }
  set output_net [$output getNet]
  if {![llength [$output_net getBTerms]] || [llength [$output_net getITerms]] != 1} {
    continue
  }
  set register ""
  foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} {
    continue
  }
  lassign [$register getLocation] x y
  $inst setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
  incr output_stage
}
puts "place: $output_stage crossbar output cells moved beside their registers"

# Each copy of the last reset stage stands beside the reset pin of the
# partition that it drives, below the pin, where the spine or the south
# channel lies.
foreach partition [find_instances mcw_part * 8] {
  set pin  [$partition findITerm core_rst_n]
  set copy [[[$pin getNet] getFirstOutput] getInst]
  set box  [$pin getBBox]
  $copy setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {[$box yMin] - [dbu 1.5] - [[$copy getMaster] getHeight]}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_top_chains 10.0 $build/scan_chains.txt

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The egress and watermark ports lie on the south edge below columns 0 to
# 2, and their wires reach the crossbar and the watermark tree in the
# spine. Left to itself, the global router took each straight down from the
# unit and then along the 8 um south channel to the port, and overflowed
# there and over the partition below the crossbar (run T6). A repeater in
# the spine straight above each port, on the row nearest the south row,
# holds the wire over the partition to the port's own track on M7 and puts
# the horizontal leg in the spine.
set spine_repeater   BUFx4f_ASAP7_75t_R
set spine_repeater_y [expr {$spine_bottom + $partition_row_halo_y}]
set spine_repeaters  0

# An input's buffer drives the 123 um wire over the south row alone, since
# no cell can stand over the partition. As a BUFx2 it gave that wire up to
# 309 ps of slew, and the hold repair put its BUFx2 cells on the same wire,
# up to 383 ps of slew and 200 ps in the repeater after it (T25's final,
# wm_epoch[51]). The buffer is therefore a BUFx6f and the wire is kept from
# the repair, so that hold buffers go ahead of the port buffer or behind the
# repeater.
set port_input_driver BUFx6f_ASAP7_75t_R

# An input port within reach of a vertical channel of the south row had its
# wire taken up the channel on M3 rather than over the partition on M7: ten
# spine repeater inputs read up to 286 ps of slew after 122 um on M3 at the
# west edge (T31). Such a wire gets a second repeater halfway up the channel.
set channel_reach   6.0
set south_partitions {}
foreach inst [find_instances mcw_part * 8] {
  if {[[$inst getBBox] yMax] <= [dbu $spine_bottom]} {
    lappend south_partitions [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set south_partitions [lsort -real -index 0 $south_partitions]
set channel_edges [list [microns [[$block getCoreArea] xMin]]]
foreach span $south_partitions {
  lappend channel_edges {*}$span
}
lappend channel_edges [microns [[$block getCoreArea] xMax]]
set south_channels {}
foreach {west east} $channel_edges {
  lappend south_channels [list $west $east]
}
set channel_repeaters 0

foreach port [get_ports {desc_valid[*] desc_data[*] wm_valid[*] wm_epoch[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_net [$bterm getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
  }
  if {$buffer eq "" || [llength [$port_net getITerms]] != 1} {
    error "port [$bterm getName] has no single port buffer"
  }
  incr spine_repeaters
  if {[$bterm getIoType] eq "INPUT"} {
    set net [[$buffer findITerm Y] getNet]
    insert_buffer -buffer_cell $spine_repeater -net [$net getName] \
      -location [list [microns $port_x] $spine_repeater_y] \
      -buffer_name spine_repeater_$spine_repeaters -net_name spine_net_$spine_repeaters
    replace_cell [$buffer getName] $port_input_driver
    set port_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    foreach channel $south_channels {
      lassign $channel west east
      if {[microns $port_x] < $west - $channel_reach || [microns $port_x] > $east + $channel_reach} {
        continue
      }
      set net [[$buffer findITerm Y] getNet]
      insert_buffer -buffer_cell $spine_repeater -net [$net getName] \
        -location [list [expr {($west + $east) / 2}] [expr {($port_y + $spine_repeater_y) / 2}]] \
        -buffer_name channel_repeater_[incr channel_repeaters] -net_name channel_net_$channel_repeaters
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set_dont_touch [get_nets [[[[$iterm getInst] findITerm Y] getNet] getName]]
        }
      }
      break
    }
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  } else {
    set net [[$buffer findITerm A] getNet]
    insert_buffer -buffer_cell $spine_repeater -net [$net getName] -load_pins [list [$buffer getName]/A] \
      -location [list [microns $port_x] $spine_repeater_y] \
      -buffer_name spine_repeater_$spine_repeaters -net_name spine_net_$spine_repeaters
  }
}
puts "place: $spine_repeaters port repeaters in the spine above the south-edge ports"
puts "place: $channel_repeaters repeaters halfway up the south row's channels"

# The south-row partition east of the PLL keep-out has its spine pins on
# its south edge. Its wires went up the column channel that ends at the
# keep-out and through the spine's slivers beside it, where the global
# route overflowed (run T7r). Each of them now runs west along the south
# channel to a repeater at the foot of the next column channel west, up
# that channel, where M3, M5 and M7 are all free, to a second repeater in
# the spine, and on west of the keep-out. Over the south row itself, the
# egress wires and the north row's read data fill the M7 corridor (runs T9
# and T9b, runs/top_route_t6.rst).
set keepout_west_dbu [dbu $keepout_west]
set east_south {}
foreach inst [find_instances mcw_part * 8] {
  if {[[$inst getBBox] xMin] > $keepout_west_dbu && [[$inst getBBox] yMax] <= [dbu $spine_bottom]} {
    lappend east_south $inst
  }
}
if {[llength $east_south] != 1} {
  error "expected one south-row partition east of the keep-out, found [llength $east_south]"
}
set east_part  [lindex $east_south 0]
set west_part  [$block findInst u_part[expr {[string range [$east_part getName] 6 end] - 1}]]
set channel_y  [expr {[[$east_part getBBox] yMin] - [dbu 1.5] - [dbu 0.27]}]
set spine_y    [dbu $spine_repeater_y]
set crossing_pins {}
foreach iterm [$east_part getITerms] {
  set pin_name [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} ||
      [regexp {^(core_clk|core_rst_n|rdata_|rdreq_|ing_)} $pin_name]} {
    continue
  }
  lappend crossing_pins $iterm
}
# The timer's name of a pin, whose brackets the database keeps escaped
proc iterm_name {iterm} {
  return [get_full_name [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]]
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver on [[$iterm getNet] getName]"
}
# A buffer in front of the given loads, which stay on one net, at a place
# (insert_buffer crashes without a buffer name; it appends a number to it.)
proc buffer_loads {loads x y name {cell ""}} {
  global spine_repeater
  if {$cell eq ""} {
    set cell $spine_repeater
  }
  insert_buffer -buffer_cell $cell -net [[[lindex $loads 0] getNet] getName] \
    -load_pins [lmap iterm $loads {iterm_name $iterm}] -buffer_name $name -net_name ${name}_net
  set buffer [driver_of [lindex $loads 0]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The crossings are spread over the column channel's width.
set channel_west [expr {[[$west_part getBBox] xMin] - [dbu 11.0]}]
set channel_east [expr {[[$west_part getBBox] xMin] - [dbu 1.0]}]
set crossings {}
set index 0
foreach iterm $crossing_pins {
  if {[llength [[$iterm getNet] getITerms]] < 2} {
    continue
  }
  lappend crossings [list [expr {round($channel_west + ($channel_east - $channel_west) * ($index % 40) / 39.0)}] $iterm]
  incr index
}

# The leg along the south channel runs on M2, up to 290 um from the column
# channel to u_part7's watermark pins. With one repair buffer at its middle
# each half of 144 um still gave 348 ps of slew at the pin (T27's final,
# gwm[11]). The leg is cut into pieces of at most 75 um by repeaters.
# As BUFx4f cells they added about 190 ps to the crossings into u_part7,
# which missed setup by up to 48.5 ps on T30's final database. The same
# routes with BUFx6f cells in their place left no crossing into u_part7
# among the eight worst paths, the worst above -26.9 ps.
set channel_piece    [dbu 75.0]
set channel_repeater BUFx6f_ASAP7_75t_R
set count 0
set pieces 0
foreach pair $crossings {
  lassign $pair x iterm
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set leg_repeaters [expr {int(ceil(abs($pin_x - $x) / double($channel_piece))) - 1}]
  if {[$iterm isOutputSignal]} {
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    buffer_loads $loads $x $spine_y east_spine_$count
    set last [buffer_loads [list [[driver_of [lindex $loads 0]] findITerm A]] $x $channel_y east_channel_$count $channel_repeater]
    for {set piece 1} {$piece <= $leg_repeaters} {incr piece} {
      set piece_x [expr {round($x + ($pin_x - $x) * $piece / double($leg_repeaters + 1))}]
      set last [buffer_loads [list [$last findITerm A]] $piece_x $channel_y east_leg_${count}_$piece $channel_repeater]
    }
  } else {
    buffer_loads [list $iterm] $x $spine_y east_spine_$count
    buffer_loads [list $iterm] $x $channel_y east_channel_$count $channel_repeater
    for {set piece 1} {$piece <= $leg_repeaters} {incr piece} {
      set piece_x [expr {round($x + ($pin_x - $x) * $piece / double($leg_repeaters + 1))}]
      buffer_loads [list $iterm] $piece_x $channel_y east_leg_${count}_$piece $channel_repeater
    }
  }
  incr pieces $leg_repeaters
  incr count
}
puts "place: $count wires of [$east_part getName] run up the column channel west of [$west_part getName], with $pieces repeaters along the south channel"

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_slew_and_capacitance

settle_new_cells
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Ideal clocks until the tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

settle_new_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

file mkdir $build/reports
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
report_figures place $build/place.figures

set figures [design_figures]
if {[dict get $figures slvt_pct] > $max_slvt_pct} {
  puts "WARNING: SLVT at [format %.1f [dict get $figures slvt_pct]]% of cells, above $max_slvt_pct%"
}

write_db $build/3_place.odb
write_verilog $build/3_place.v
report_signoff_slack $build/place_signoff.figures
