# Top hand-off views

source [file dirname [info script]]/../top/open.tcl

set_thread_count $::env(VIEW_THREADS)
set ::clock_tree_built 1
set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/6_final.odb

if {[info exists ::env(VIEW_CORNER)]} {
    # Write the timing view of one corner
    # Each corner has a session of its own, as in the tile's views, and the
    # clock ports have no driver here.
    set corner $::env(VIEW_CORNER)
    read_top_corners $corner
    set ::writing_views 1
    source $sdc_file
    read_spef $build_dir/6_final.spef
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    puts "views: wrote $view_dir/${design}_$corner.lib"
} else {
    # Write the constraints of one mode
    # The mode comes from SIGNOFF_MODE, which the SDC reads.
    set mode $::env(SIGNOFF_MODE)
    read_top_corners SS
    source $sdc_file
    write_sdc $view_dir/${design}_$mode.sdc
    puts "views: wrote $view_dir/${design}_$mode.sdc"

    # Write the abstract, netlist and parasitics with the functional mode
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
        write_verilog $view_dir/$design.v
        # Copy the parasitics with cp, which copies the file behind a link
        # where Tcl would copy the link.
        exec cp $build_dir/6_final.spef $view_dir/$design.spef
        puts "views: wrote the abstract, netlist and parasitics in $view_dir"
    }
}
