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
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental
estimate_parasitics -global_routing
# Repair hold at SS and FF
# Setup is not repaired here: the worst placed paths miss by 1.5 to 1.7 ns
# because the network stages were placed far from their hops, which repair
# cannot mend, and its setup passes over those 600 endpoints ran for more
# than half an hour without progress. Setup stays open until the placement
# holds the stages in place, and hold is repaired even where that costs
# setup on the failing paths. The clock's insertion of about 1 ns leaves
# each branch some 50 ps of derate against its neighbours, which took more
# than the default share of hold buffers (RSZ-0060 at 11,506), so the share is
# lifted.
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 100
global_route -start_incremental
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental
check_placement -verbose

# Repair antennas with diodes on the routed guides
repair_antennas -iterations 3
check_placement -verbose
check_antennas -report_file $build_dir/reports/antenna_global.rpt

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
