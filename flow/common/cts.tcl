# Clock tree

source [file dirname [info script]]/open.tcl

open_stage 3_place {SS FF}
estimate_parasitics -placement

# Build the tree
# Dummy loads are left out, because the tree builder stops (CTS-0118) on the
# kit's clock inverter that it picks for them.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_stage 4_1_cts_before_repair

# Repair setup at SS and hold at SS and FF
# The setup margin covers what routing costs after the global route's
# estimate (6 ps on the first routed run). The hold margin covers the few
# picoseconds that flat timing across both levels loses against the tile alone.
repair_timing -setup -hold -setup_margin 20 -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
