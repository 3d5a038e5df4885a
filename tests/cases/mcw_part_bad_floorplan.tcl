# ----------------------------------------------------------------------------
# mcw_part_bad_floorplan.tcl : placed partition with four floorplan faults
# ----------------------------------------------------------------------------

# Usage: openroad -exit -no_init tests/cases/mcw_part_bad_floorplan.tcl with
# BAD_INPUT and BAD_OUTPUT naming the placed database and the faulty copy.

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# A cell bank turned so that its pins face the control column
foreach inst [$block getInsts] {
  if {[string match *u_cell_b1_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# A free list moved to the core's south edge, below its bank's back
foreach inst [$block getInsts] {
  if {[string match *u_free_b1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set x [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [[$block getCoreArea] yMin]
    $inst setPlacementStatus FIRM
  }
}

# An ingress pin moved to the south edge
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name {ing_data[0]} -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary

# A scan chain broken at its first flop
set first [lindex [[[$block findBTerm {scan_in[1]}] getNet] getITerms] 0]
$first disconnect

write_db $::env(BAD_OUTPUT)
