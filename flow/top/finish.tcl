# Top fill, extraction and GDS

source [file dirname [info script]]/open.tcl

set ::clock_tree_built 1
# FINISH_FROM is 5_route, 5_4_route or 5_5_trim, as the make file sets it.
if {![info exists ::env(FINISH_FROM)]} {
    error "finish: FINISH_FROM is not set"
}
open_top_stage $::env(FINISH_FROM) {SS FF}

# Every signal net with two pins or more must have a wire
# The trim stage of 6fbe29d left 1,538 nets without one, and extraction and
# sign-off's timing took them as wires of no length.
set unwired {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired]} {
    error "finish: [llength $unwired] signal nets have no wire in $::env(FINISH_FROM), such as [lrange $unwired 0 4]"
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage 6_final

# Write a run-time copy of the KLayout technology
# Its LEF paths are made absolute, because KLayout reads them relative to the
# DEF and would drop the vias without an error.
set file [open $klayout_tech]
set technology [read $file]
close $file
set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef $::env(TILE_LEF)]]
regsub {<lef-files>.*</lef-files>} $technology "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" technology
set file [open $build_dir/asap7.lyt w]
puts -nonewline $file $technology
close $file

# Stream out
# The kit ships no layout of the SRAM, so its cell stays empty in the GDS.
puts "finish: writing $build_dir/6_final.gds"
set ::env(GDS_ALLOW_EMPTY) fakeram_256x128
exec klayout -zz -rd design_name=cae_top -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join [concat $cell_gds [list $::env(TILE_GDS)]]] -rd seal_file= -rd layer_map= \
    -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/asap7.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
