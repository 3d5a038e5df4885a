# ----------------------------------------------------------------------------
# synth.tcl : mcw_top synthesis with black-box partitions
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

# The kit's list, less DFFASRHQN: the reset synchronizers need its
# asynchronous clear.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# Sources
# The partition is a black box with its RTL's ports, and the macros inside
# it are known from their Liberty only.
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top -j 4]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach liberty_cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $liberty_cell
}
read_slang {*}$slang_args {*}$::env(SYNTH_SOURCES)
setattr -unset init
hierarchy -check -top $top

# A black-box cell keeps its RTL's parameter defaults, which the netlist
# reader of OpenROAD refuses.
foreach module $::env(SYNTH_BLACKBOXES) {
  set parameters {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    dict set parameters $name 1
  }
  foreach name [dict keys $parameters] {
    setparam -unset $name t:$module
  }
}

# Registers copied on purpose
# The reset pipeline's last stage has a copy for each partition, which
# synthesis would merge into one.
yosys proc
foreach module $::env(SYNTH_KEEP_REGISTERS) {
  setattr -set keep 1 $module\$*/t:\$*dff*
}

# Spine units
# The units that the floorplan guides keep their hierarchy through mapping,
# and their gates are numbered before they are flattened, so that every cell
# carries its unit's instance name.
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module\$*
}

# Coarse synthesis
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

# Flatten
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Reports
tee -o [file join $reports synth_check.txt] check
tee -o [file join $reports synth_stat.txt] stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
