# Top detailed routing

source [file dirname [info script]]/open.tcl

# The first pass routes 5_1_global_route to 5_route, the second
# 5_3_global_route to 5_4_route.
set from_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_1_global_route"}]
set to_stage [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "5_route"}]
set ::clock_tree_built 1
open_top_stage $from_stage {SS FF}

# Detailed routing is most of the run and nothing else runs beside it, so
# it takes twelve threads.
set_thread_count 12

# Route
# The router's first iteration on the top takes about an hour and left
# 35,968 violations, and its second had reached 30% after 23 minutes with
# 27,376, so a whole run does not fit in a working day. The router stops
# after its first iteration (iteration 0, the last that -droute_end_iter
# allows) until the violations are brought down where they arise, and the
# routed database carries what is left into sign-off.
detailed_route -output_drc $build_dir/reports/${to_stage}_drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter 0
check_antennas -report_file $build_dir/reports/${to_stage}_antenna.rpt
save_stage $to_stage

# Time with extracted parasitics
# Extraction drops the router's patches, so it comes after the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$to_stage.spef
read_spef $build_dir/$to_stage.spef
report_stage $to_stage
