# Taps and power grid

source [file dirname [info script]]/open.tcl

read_db $build_dir/2_1_floorplan.odb

# Place taps and end caps
# The kit allows 30 um from any cell to a tap, and taps 25 um apart in
# staggered rows keep every cell well inside that.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the grid
source $level_dir/pdn.tcl
pdngen
global_connect

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_stage 2_2_pdn
save_stage 2_2_pdn
