# ----------------------------------------------------------------------------
# pins.tcl : writer partition pin sides by slice and prefix
# ----------------------------------------------------------------------------

# Spans in microns along the north and south edges, from the macro columns.
proc slice_spans {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set slice_a_end [microns [[[find_instance fakeram_256x128 *u_cell_b1_lo*] getBBox] xMax]]
  set slice_b_start [microns [[[find_instance fakeram_256x128 *u_cell_b0_hi*] getBBox] xMin]]
  return [dict create \
    slice_a [list [microns [$die xMin]] $slice_a_end] \
    control [list $slice_a_end $slice_b_start] \
    slice_b [list $slice_b_start [microns [$die xMax]]]]
}

proc pin_region {edge span} {
  lassign $span from to
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}

proc constrain_pins {} {
  set spans [slice_spans]
  set slice_a [dict get $spans slice_a]
  set control [dict get $spans control]
  set slice_b [dict get $spans slice_b]

  # North: ingress over its slice
  set_io_pin_constraint -region [pin_region top $slice_a] -pin_names [bus_bits ing_data 0 127]
  set_io_pin_constraint -region [pin_region top $slice_b] -pin_names [bus_bits ing_data 128 255]
  set_io_pin_constraint -region [pin_region top $control] \
    -pin_names [find_ports {ing_valid ing_ready ing_group*}]

  # South: read data under its slice
  set_io_pin_constraint -region [pin_region bottom $slice_a] -pin_names [bus_bits rdata_data 0 127]
  set_io_pin_constraint -region [pin_region bottom $slice_b] -pin_names [bus_bits rdata_data 128 255]

  # South, middle: clock, spine, read request and test
  set_io_pin_constraint -region [pin_region bottom $control] -pin_names [find_ports {
    core_clk core_rst_n rdreq_* rdata_valid desc_* infl_* epoch* gwm* rbus_* scan_* test_mode
  }]
}

proc place_partition_pins {} {
  global pin_layer_hor pin_layer_ver
  constrain_pins
  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}
