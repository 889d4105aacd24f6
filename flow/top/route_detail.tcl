# Top detailed routing

source [file dirname [info script]]/open.tcl

# The first pass routes 5_1_global_route to 5_route, the second
# 5_3_global_route to 5_4_route.
set from_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_1_global_route"}]
set to_stage [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "5_route"}]
set ::clock_tree_built 1
open_top_stage $from_stage {SS FF}

# Detailed routing is most of the run and nothing else runs beside it, so
# it takes fourteen of the fifteen cores (iteration 0 of the first pass ran
# at about 10.5 cores' worth with twelve threads).
set_thread_count 14

# Route
# The first pass stops after iteration ROUTE_END_ITER (from the make file),
# 0 by default, because it only gives the repair ECO its extracted
# parasitics. The second pass routes the repaired top and has no bound
# (ROUTE_END_ITER empty): the database that it makes goes to sign-off.
if {![info exists ::env(ROUTE_END_ITER)]} {
    error "route: ROUTE_END_ITER is not set"
}
if {$::env(ROUTE_END_ITER) eq ""} {
    set bound {}
    puts "route: $from_stage to $to_stage, router not bounded"
} elseif {[string is integer -strict $::env(ROUTE_END_ITER)]} {
    set bound [list -droute_end_iter $::env(ROUTE_END_ITER)]
    puts "route: $from_stage to $to_stage, router bounded at iteration $::env(ROUTE_END_ITER)"
} else {
    error "route: ROUTE_END_ITER is $::env(ROUTE_END_ITER), not an iteration number"
}
detailed_route -output_drc $build_dir/reports/${to_stage}_drc.rpt -save_guide_updates -verbose 1 \
    {*}$bound
check_antennas -report_file $build_dir/reports/${to_stage}_antenna.rpt
save_stage $to_stage

# Time with extracted parasitics
# Extraction drops the router's patches, so it comes after the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$to_stage.spef
read_spef $build_dir/$to_stage.spef
report_stage $to_stage
