# Placed-tile abstract

source [file dirname [info script]]/../common/open.tcl

# Write the early views from the placed tile
# The top can be floorplanned and placed before the tile is routed. The
# clock tree is not built yet, so the timing model leaves out the tile's
# insertion delay, and figures that rest on it are estimates.
set view_dir $build_dir/abstract
file mkdir $view_dir
read_db $build_dir/3_place.odb

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_corners $corner
    set ::writing_views 1
    source $sdc_file
    estimate_parasitics -placement
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    puts "abstract: wrote $view_dir/${design}_$corner.lib"
} else {
    read_corners SS
    source $sdc_file
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "abstract: wrote $view_dir/$design.lef"
}
