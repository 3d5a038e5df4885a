# ----------------------------------------------------------------------------
# setup.tcl : writer partition settings by stage
# ----------------------------------------------------------------------------

set design     mcw_part
set build      $::env(PART_BUILD)
set sdc_func   constraints/mcw_part_func.sdc
set sdc_shift  constraints/mcw_part_shift.sdc
set test_ports {scan_en test_mode}

source flow/common/kit.tcl
source flow/common/util.tcl
source flow/common/scan.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is a 3:2 rectangle. Its core holds cells, taps and macros at
# 53% once the tree and the timing repairs have added their cells, which
# the growth factor estimates from the scan netlist.
set aspect_ratio       1.5
set target_utilization 0.53
set growth             1.15
set core_margin        1.08
set row_height         0.27
set site_width         0.054

# Macro pins sit on M4 tracks when a macro's origin lies on this grid.
set macro_grid_y       0.048
set macro_grid_x       0.216

# Slice channels between the two cell banks of a slice.
set slice_channel      20.0

# Rows beside a macro are cut this far from it, and taps stand this far
# apart, which keeps every cell within 30 um of a tap.
set macro_row_halo     1.08
set tap_distance       25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M4
set pin_layer_hor      M4
set pin_layer_ver      M5
set supply_pin_layer   M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set scan_chains        4
set setup_margin       0
set max_slvt_pct       35.0
