# Top repair ECO on the routed database

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/clock_balance.tcl

set ::clock_tree_built 1
open_top_stage 5_route {SS FF}
set block [ord::get_db_block]
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_route.spef
}
set_thread_count 12

# Count the violations in a report of report_check_types
proc count_violations {file} {
    set handle [open $file]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    return $count
}
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_before.rpt
puts "eco: before repair, [count_violations $build_dir/reports/eco_before.rpt] slew or capacitance violations (reports/eco_before.rpt)"
report_stage 5_2_eco_before_repair

# Balance the clock branches on the extracted parasitics
# The tree was balanced on placement estimates, with clock wire timed as
# M5. Routed, parts of the trunk went down to M2 and M3, and the branch
# arrivals at SS spread by 272 ps, which put 275 ps of skew against the
# worst setup path (runs/top_single_pass.rst).
balance_branches eco
set far_sinks [buffer_far_sinks eco 60.0 [lindex $cts_buffers 0]]
puts "eco: $far_sinks register clock pins over 60 um from their leaf driver buffered"
# Port budgets count from the mean clock arrival at the registers
read_flow_constraints

# Repair slew, capacitance, setup and hold
# Setup is repaired after slew: on the top of d3a377c the slew repair put a
# BUFx2 on the 700 um wire of the worst path (ring read data to the
# broadcast root), which cost about 200 ps there, and nothing sized it up
# again (runs/top_eco_pass.rst). The wires are taken up below, so sizing and
# buffering are free to move cells here. Hold is repaired last, at SS and FF,
# even where that costs setup on the failing paths, with the share of hold
# buffers lifted as at the tree.
# The slew repair is kept from the two weakest buffers: on that top it put
# BUFx2 cells on 150 to 220 um wires, which met the limit on the placement
# estimates and fed nine of the ten worst of the 1,358 slew misses once
# routed again (runs/top_eco_pass.rst).
# The margins allow for the second routing pass, which lays every wire
# anew: on the top of 2aa9cc1 the ECO met hold (+10.0 ps) and nearly met
# setup (-28.5 ps) on its own view, and the routed top then missed by
# 48.2 ps of hold, 193.8 ps of setup before the trim, and slew at 498 pins
# (runs/top_fence_route.rst). Setup is repaired to 20 ps, hold to 25 ps and
# slew and capacitance to 25% below their limits.
global_route -start_incremental
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 25 -cap_margin 25
unset_dont_use $weak_buffers
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 20 -skip_last_gasp
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin 25 -allow_setup_violations -max_buffer_percent 100

# Move setup-critical port loads ahead of the hold buffers
# The hold buffers that a stream or drain port register needs against its
# port budget sit on the port's net ahead of every load, so the logic behind
# the port pays their delay on its setup path. A load under 30 ps of setup
# slack moves to the earliest net of the chain at which it keeps the 25 ps
# hold margin. The wires are taken up below, so the moved loads are routed
# with the rest.
source [file dirname [info script]]/port_chains.tcl
unshare_port_chains eco {s_act_valid s_wgt_valid m_res_ready drain_valid drain_tile[0] drain_tile[1]
    drain_tile[2] drain_tile[3]} 30.0 25.0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

# Take up every signal wire
# The incremental global router, asked for the 19,882 nets of the new, resized
# and moved cells, had not finished after 20 minutes on the routed top, so the
# repaired top is routed again as a whole in the next two stages, with the
# same settings as the first pass.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: took up the wires of $removed nets"
report_stage 5_2_eco
save_stage 5_2_eco
