# Hand-off views

source [file dirname [info script]]/open.tcl

set ::clock_tree_built 1
file mkdir $build_dir/views
read_db $build_dir/6_final.odb

if {[info exists ::env(VIEW_CORNER)]} {
    # Write the timing view of one corner
    # Each corner has a session of its own, because with several loaded every
    # view gets the slow clock to output. The clock port has no driver here.
    set corner $::env(VIEW_CORNER)
    read_corners $corner
    set ::writing_views 1
    source $sdc_file
    read_spef $build_dir/6_final.spef
    write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
    puts "views: wrote $build_dir/views/${design}_$corner.lib"
} else {
    # Write the abstract, netlist, parasitics and constraints
    read_corners SS
    source $sdc_file
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
    write_verilog $build_dir/views/$design.v
    write_sdc $build_dir/views/$design.sdc
    file copy -force $build_dir/6_final.spef $build_dir/views/$design.spef
    puts "views: wrote the abstract, netlist, parasitics and constraints in $build_dir/views"
}
