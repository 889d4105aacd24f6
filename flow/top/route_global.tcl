# Top global routing

source [file dirname [info script]]/open.tcl

set ::clock_tree_built 1
open_top_stage 4_cts {SS FF}

# Route
set_global_routing_layer_adjustment $min_signal_layer-$top_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route_before_repair

# Repair with routed parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Repair antennas with diodes on the routed guides
repair_antennas -iterations 3
check_placement -verbose
check_antennas -report_file $build_dir/reports/antenna_global.rpt

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
