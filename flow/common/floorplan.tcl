# Floorplan

source [file dirname [info script]]/open.tcl

read_db $build_dir/1_scan.odb

# Outline and rows
source $level_dir/floorplan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Pins
source $level_dir/pins.tcl

report_stage 2_1_floorplan
save_stage 2_1_floorplan
