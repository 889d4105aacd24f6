# Logic synthesis

yosys -import
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $build_dir/reports
puts "synth: $design at the SS corner, $period_ps ps"

# Read the kit cells as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}[corner_libs SS]
set libs [corner_libs SS $synth_vt_tags]

# Read the RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design

# Elaborate with every module kept
# The lanes are one module, so they are mapped once and placed sixteen times,
# and every register keeps its module's path in its name.
synth -top $design -run :fine
keep_hierarchy
synth -top $design -run coarse:fine -booth -extra-map +/choices/kogge-stone.v

# Map to generic gates without ABC
# ABC runs once below against the cell libraries, because the kit's adder
# cells and ABC's fast script both leave the multipliers slow at this size.
synth -top $design -run fine: -noabc

# Name registers after their outputs
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Map flops to cells with scan twins
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Write the ABC script and constraints
set abc_script $build_dir/abc_speed.abc
set script [open $abc_script w]
puts $script "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 5} {incr round} {
    puts $script "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $script "&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script
set abc_constraints $build_dir/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898"
close $constraints

# Map logic for delay
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $abc_constraints -D $period_ps
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Check and count
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -top $design {*}$lib_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
