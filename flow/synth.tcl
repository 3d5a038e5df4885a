# ----------------------------------------------------------------------------
# synth.tcl : yosys synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import

set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_OUTPUT)
set reports   $::env(SYNTH_REPORTS)
set period_ps $::env(SYNTH_PERIOD_PS)
file mkdir $reports

# Libraries
# Cells come from the SS corner in every Vt, the first Vt giving the flops.
set cell_libs  $::env(SYNTH_CELL_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set dff_lib    [lindex $::env(SYNTH_DFF_LIBS) 0]

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# DFFHQx4 has no scan twin, and the ICG and SDF cells are placed by hand or
# by the scan swap only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# Sources
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top -j 8]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach liberty_cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $liberty_cell
}
read_slang {*}$slang_args {*}$::env(SYNTH_SOURCES)
setattr -unset init
hierarchy -check -top $top

# Coarse synthesis
# The stock full-adder map is left out: the carry chains it builds from FAx1
# and HAxp5 are too slow at SS.
synth -top $top -flatten -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names
yosys rename -wire -suffix _reg t:\$*dff* t:\$*DFF*
opt -purge

# Flops
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $period_ps -constr $constraints {*}$lib_args {*}$dont_use_args

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Reports
tee -o [file join $reports synth_check.txt] check
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o [file join $reports synth_stat.txt] stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
