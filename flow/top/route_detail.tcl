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
# The router stops after iteration ROUTE_END_ITER (from the make file), 3 in
# both passes: the first gives the repair ECO its extracted parasitics, the
# second routes the repaired top. On the retimed top the violations fell
# from 38,104 to 4,774 in iterations 0 to 3, and then only to 3,620 in five
# more iterations of up to an hour each, without the router ending
# (runs/top_retimed.rst, second detailed routing). The bound lets each pass
# end in about an hour; what is left is for a fix of its cause, not for more
# iterations.
if {![info exists ::env(ROUTE_END_ITER)] || ![string is integer -strict $::env(ROUTE_END_ITER)]} {
    error "route: ROUTE_END_ITER is not set to an iteration number"
}
set bound [list -droute_end_iter $::env(ROUTE_END_ITER)]
puts "route: $from_stage to $to_stage, router bounded at iteration $::env(ROUTE_END_ITER)"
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
