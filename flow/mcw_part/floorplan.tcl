# ----------------------------------------------------------------------------
# floorplan.tcl : writer partition outline, macros, taps, pins and grid
# ----------------------------------------------------------------------------

source flow/mcw_part/setup.tcl
source flow/mcw_part/pins.tcl

read_kit_lefs
read_kit_libs
read_verilog $build/1_synth.v
link_design $design
read_flow_constraints $sdc_func $test_ports
set_kit_dont_use

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps take about 0.5% of the core at this spacing.
set core_area [expr {($cell_area * $growth + $macro_area) / ($target_utilization - 0.005)}]

# Die height in steps of two rows keeps the 3:2 outline, core rows and sites
# all on grid.
set step [expr {2 * $row_height}]
set height_exact [expr {(2 * $core_margin * (1 + $aspect_ratio) + \
  sqrt(pow(2 * $core_margin * (1 + $aspect_ratio), 2) - 4 * $aspect_ratio * (4 * pow($core_margin, 2) - $core_area))) \
  / (2 * $aspect_ratio)}]
set die_height [expr {round($height_exact / $step) * $step}]
set die_width  [expr {$aspect_ratio * $die_height}]
set core_llx   $core_margin
set core_lly   $core_margin
set core_urx   [expr {$die_width - $core_margin}]
set core_ury   [expr {$die_height - $core_margin}]

puts [format "floorplan: cells %.1f um2 (x %.2f), macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $growth $macro_area $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site asap7sc7p5t
make_kit_tracks

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Slice A (cell bits 127:0) at the west, slice B (bits 255:128) at the east.
# The two banks of a slice face each other across the slice channel, so that
# their pin edges meet the slice logic, and stand flush with the core's
# north edge: write data arrives from the north pins and read data leaves
# from the macros' lower pins towards the south pins.
set bank_width  16.72
set bank_height 84.0
set small_width 8.36

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set bank_top [snap_down [expr {$core_ury - $bank_height}] $macro_grid_y]

set b0_lo_x $core_llx
set b1_lo_x [snap_up [expr {$b0_lo_x + $bank_width + $slice_channel}] $macro_grid_x]
set b1_hi_x [snap_down [expr {$core_urx - $bank_width}] $macro_grid_x]
set b0_hi_x [snap_down [expr {$b1_hi_x - $slice_channel - $bank_width}] $macro_grid_x]

place_fixed [find_instance fakeram_256x128 *u_cell_b0_lo*] $b0_lo_x $bank_top MY
place_fixed [find_instance fakeram_256x128 *u_cell_b1_lo*] $b1_lo_x $bank_top R0
place_fixed [find_instance fakeram_256x128 *u_cell_b0_hi*] $b0_hi_x $bank_top MY
place_fixed [find_instance fakeram_256x128 *u_cell_b1_hi*] $b1_hi_x $bank_top R0

# Control column: the group table and bank 0's free list stand against the
# back of slice A's east bank, the epoch table and bank 1's free list against
# the back of slice B's west bank, all with pins facing the control logic.
# Each free list stands at its bank's south end, flush with the bank's lower
# edge, so that no row lies behind it. With rows behind a macro, the placer
# puts logic there that reaches the macro's pins and its clock only around
# the macro.
set control_west [expr {$b1_lo_x + $bank_width}]
set control_east [expr {$b0_hi_x - $small_width}]

set group_table [find_instance fakeram7_256x32 *u_group_table*]
set epoch_table [find_instance fakeregfile_128x64 *u_epoch_table*]
set free_b0     [find_instance fakeregfile_64x64 *u_free_b0*]
set free_b1     [find_instance fakeregfile_64x64 *u_free_b1*]

place_fixed $group_table $control_west [snap_down [expr {$core_ury - 42.0}] $macro_grid_y] MY
place_fixed $free_b0     $control_west $bank_top MY
place_fixed $epoch_table $control_east [snap_down [expr {$core_ury - 33.6}] $macro_grid_y] R0
place_fixed $free_b1     $control_east $bank_top R0

# Macros must lie inside the core and apart.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [[ord::get_db_block] getCoreArea]
foreach a $macros {
  set box [$a getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$a getName] leaves the core"
  }
  foreach b $macros {
    if {$a eq $b} continue
    set other [$b getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows shorter than a tap pitch beside a macro would get no tap, so the
# macros stand flush with the core edges and with each other.
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_partition_pins

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/mcw_part/pdn.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_figures floorplan $build/floorplan.figures
write_db $build/2_floorplan.odb
