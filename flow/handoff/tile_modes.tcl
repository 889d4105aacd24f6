# Tile constraints by mode

source [file dirname [info script]]/../common/open.tcl

set_thread_count $::env(VIEW_THREADS)
set ::clock_tree_built 1
read_db $build_dir/6_final.odb

# Write the constraints of one mode
# The tile's views hold the functional mode only. The other modes are
# written here the same way, from SIGNOFF_MODE, which the SDC reads.
set mode $::env(SIGNOFF_MODE)
read_corners SS
source $sdc_file
write_sdc $::env(VIEW_DIR)/${design}_$mode.sdc
puts "views: wrote $::env(VIEW_DIR)/${design}_$mode.sdc"
