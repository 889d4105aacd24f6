# Top synthesis

yosys -import
source [file dirname [info script]]/../common/platform.tcl

set build_dir $::env(BUILD_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $build_dir/reports
puts "synth: cae_top at the SS corner, $period_ps ps, tiles and SRAMs as macros"

# Read the kit cells and the SRAM as black boxes
set libs [corner_libs SS]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -lib $platform_lib_dir/fakeram_256x128.lib

# Read the tile as a black box
# Only its ports are taken, so the top never depends on the tile's logic.
read_verilog -sv -lib $::env(TILE_RTL)

# Read the RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top cae_top

# Keep the quarter banks apart
# The four banks of the broadcast network hold equal data, and synthesis
# would merge them into one bank that could not reach all sixteen tiles in a
# cycle. Their flops are split into single bits and kept, because word-size
# reduction would also fold the four copies of a one-bit register.
yosys proc
opt_dff cae_broadcast
simplemap {cae_broadcast/t:$dff} {cae_broadcast/t:$sdff}
setattr -set keep 1 {cae_broadcast/t:$_*DFF*}

# Elaborate and flatten
synth -top cae_top -flatten -run coarse:fine
synth -top cae_top -run fine: -noabc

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
tee -o $build_dir/reports/synth_stat.txt stat -top cae_top {*}$lib_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
