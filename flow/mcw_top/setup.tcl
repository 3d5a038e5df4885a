# ----------------------------------------------------------------------------
# setup.tcl : top level settings by stage
# ----------------------------------------------------------------------------

set design     mcw_top
set build      $::env(TOP_BUILD)
set sdc_func   constraints/mcw_top_func.sdc
set sdc_shift  constraints/mcw_top_shift.sdc
set test_ports {scan_en test_mode}

source flow/common/kit.tcl
source flow/common/util.tcl
source flow/common/scan.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four partitions with the spine between them. The outline is a
# 5:2 rectangle with its long edges north and south, sized from the
# partition's own outline and these channels.
set aspect_ratio       2.5
set column_channel     12.0
set edge_channel_x     10.0
set edge_channel_y     8.0
set core_margin        1.08

# Partition origins sit on the site and M5 grids in x, so that their M5 pins
# meet the top's tracks, and on double rows in y, so that the rails beside
# them alternate as in the rows.
set partition_grid_x   0.432
set partition_grid_y   0.54

# PLL keep-out, centred at this fraction of the die width in the spine
set keepout_size       40.0
set keepout_x_fraction 0.75

# Rows stop this far from a partition, and taps stand this far apart, which
# keeps every cell within 30 um of a tap.
set partition_row_halo_x 1.0
set partition_row_halo_y 1.08
set tap_distance         25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Bumps at a 50 um pitch from (25, 25) um, each with a 16 um pad
set bump_pitch         50.0
set bump_offset        25.0
set bump_pad           16.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only power.
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4
set supply_pin_layer   M9
set pin_length         0.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.55
set setup_margin       0
set max_slvt_pct       35.0

# Spine guidance: the register port from the west end of the spine to this
# x, and the crossbar over this width from 10 um east of column 1.
set register_port_end  40.0
set crossbar_width     180.0

# ----------------------------------------------------------------------------
# Design load
# ----------------------------------------------------------------------------

# The partition's views are written at each corner and join the kit's.
proc read_partition_views {} {
  read_lef $::env(PART_LEF)
  read_liberty -corner slow $::env(PART_LIB_SLOW)
  read_liberty -corner fast $::env(PART_LIB_FAST)
}

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. These are the extraction rules' figures.
proc set_top_parasitics {} {
  set_kit_parasitics
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_top_stage {odb} {
  global sdc_func test_ports
  read_kit_lefs
  read_kit_libs
  read_partition_views
  read_db $odb
  read_flow_constraints $sdc_func $test_ports
  set_top_parasitics
  set_kit_dont_use
}
