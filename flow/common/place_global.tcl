# Global placement and scan stitching

source [file dirname [info script]]/open.tcl

open_stage 2_2_pdn SS

# Place for timing
# The density leaves the cells room to spread, so repair and the clock tree
# find space beside their loads.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
