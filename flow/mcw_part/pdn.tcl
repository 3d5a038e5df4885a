# ----------------------------------------------------------------------------
# pdn.tcl : writer partition power grid, M1 to M6
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top feeds from
# M7. The M5 and M6 pitches are half of the stock grid's, for the 0.4% drop
# that the partition may take.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Macro supplies are M4 rails across each macro. Cell banks take M5 straps
# at the core pitch. The control column's register files and group table
# draw 4 to 5 W/mm2, about twice a bank, and take M5 straps at half pitch.
set banks   [lmap inst [find_instances fakeram_256x128 * 4] {$inst getName}]
set control [lmap inst [concat \
  [find_instances fakeregfile_* * 3] \
  [find_instances fakeram7_256x32 * 1]] {$inst getName}]

define_pdn_grid -name banks -macro -instances $banks -voltage_domains CORE \
  -halo [lrepeat 4 $macro_row_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name control -macro -instances $control -voltage_domains CORE \
  -halo [lrepeat 4 $macro_row_halo]
add_pdn_stripe -grid control -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid control -layers {M4 M5}
add_pdn_connect -grid control -layers {M5 M6}

pdngen
