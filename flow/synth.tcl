# Synthesis of dmvd
yosys -import
source [file join [file dirname [info script]] common.tcl]

set hier [expr {[info exists ::env(HIER)] && $::env(HIER)}]
set suffix [expr {$hier ? "_hier" : ""}]
set libs [lib_files SS]
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
file mkdir $build/reports

# Cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib $lib
}

# RTL
set keep [expr {$hier ? {--keep-hierarchy} : {}}]
read_slang --top $design --ignore-assertions {*}$keep {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic logic
# The kit's adder cells are left out because ripple chains of FAx1 missed the core clock.
# No flop is merged into a table lookup, so that every input still lands in a register and keeps its RTL name.
set flatten [expr {$hier ? {} : {-flatten}}]
synth -top $design {*}$flatten -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Register names
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops from the first Vt
dfflibmap -liberty [lindex $libs [lsearch -glob $libs *SEQ_[lindex $vt_tags 0]VT_*]] {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $build/abc.constr -D $::env(CLOCK_PS)

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports and netlist
tee -o $build/reports/synth${suffix}_stat.txt stat -top $design {*}$liberty_args
write_verilog -noexpr -nohex -nodec -noattr $build/1_synth${suffix}.v
