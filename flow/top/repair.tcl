# Top repair ECO on the routed database

source [file dirname [info script]]/open.tcl

set ::clock_tree_built 1
# REPAIR_FROM is the routed stage to repair, REPAIR_SPEF its parasitics and
# REPAIR_TO the stage written, as the make file sets them.
foreach name {REPAIR_FROM REPAIR_SPEF REPAIR_TO REPAIR_THREADS REPAIR_SETUP_MARGIN_PS
        REPAIR_HOLD_MARGIN_PS REPAIR_END_ITER REPAIR_WIRES} {
    if {![info exists ::env($name)]} {
        error "repair: $name is not set"
    }
}
set to_stage $::env(REPAIR_TO)
open_top_stage $::env(REPAIR_FROM) {SS FF}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$::env(REPAIR_SPEF).spef
}
set_thread_count $::env(REPAIR_THREADS)

source [file dirname [info script]]/../common/eco_route.tcl

# Port budgets count from the register nearest the mean clock arrival, as
# sign-off picks it on the routed parasitics (the trim reads them the same
# way).
read_flow_constraints
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$::env(REPAIR_SPEF).spef
}
report_stage ${to_stage}_before

# Note each cell's master and place before the repair; every signal net
# must have its wire
set old_cells [eco_note_cells $block]
set no_access [eco_pins_without_access $block 0]
puts "repair: [llength $no_access] signal pins had no access point in the routed database"
set unwired [eco_unwired_nets $block]
if {[llength $unwired]} {
    error "repair: [llength $unwired] signal nets have no wire in $::env(REPAIR_FROM), such as [lrange $unwired 0 4]"
}

# Repair on the final parasitics
# The trim before this stage repairs setup, clock pin slew, slew and hold by
# flavour swaps, which keep every wire; what is left needs new cells: hold
# misses with no cell to slow (a tile's output straight into a register,
# the ring SRAMs' data inputs) and slew on hold and long-wire buffers
# (runs/top_stub_trim.rst). The clock branches are not balanced again here,
# since that would take up the clock nets. The resizer needs the
# incremental global router open for its callbacks; the router takes up the
# wire of every net whose cells change and routes those nets when the
# session ends. An earlier version of this stage gave the changed nets
# guides of its own and never ended the session, and the detailed router
# then reported 117,054 violations at 40% of its first iteration
# (runs/top_ring_fence.rst).
global_route -start_incremental

# Move setup-critical port loads ahead of their hold buffers
# Only loads that keep the hold margin after the move are moved, and their
# nets are routed again below.
source [file dirname [info script]]/port_chains.tcl
set port_ports {s_act_valid s_wgt_valid m_res_ready drain_valid drain_tile[0] drain_tile[1] drain_tile[2] drain_tile[3]}
set port_loads [unshare_port_chains repair $port_ports 30.0 $::env(REPAIR_HOLD_MARGIN_PS)]
report_worst_slack -max -digits 1

set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $weak_buffers
report_worst_slack -max -digits 1
if {$::env(REPAIR_SETUP_MARGIN_PS) ne ""} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -skip_last_gasp
    report_worst_slack -max -digits 1
}
# Hold buffers may not cost setup: no -allow_setup_violations, and the
# setup margin is kept where one is given.
set setup_keep {}
if {$::env(REPAIR_SETUP_MARGIN_PS) ne ""} {
    set setup_keep [list -setup_margin $::env(REPAIR_SETUP_MARGIN_PS)]
}
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS) {*}$setup_keep -max_buffer_percent 100
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Place the new and resized cells only
lassign [eco_place_new $block $old_cells $legalize_reach] new_cells resized
puts "repair: [llength $new_cells] cells added, [llength $resized] resized"
set taken [eco_take_up [concat $new_cells $resized $port_loads]]
puts "repair: wires of $taken more nets on those cells taken up"
puts "repair: [llength [eco_unwired_nets $block]] signal nets without a wire before global routing"
global_route -end_incremental -congestion_report_file $build_dir/reports/${to_stage}_congestion.rpt
set unwired_count [llength [eco_unwired_nets $block]]
puts "repair: $unwired_count signal nets without a wire after global routing"
set blocked [eco_clear_access $block $old_cells [concat $new_cells $resized] $no_access $legalize_reach 1.0 3 3]
if {[llength $blocked]} {
    puts "repair: [llength $blocked] pins lost their access points and no changed cell stands beside them"
}
# Global routing may take up only the wires of the nets that changed
set signal_count [llength [eco_signal_nets $block]]
set unwired_count [llength [eco_unwired_nets $block]]
if {$unwired_count > $signal_count / 20} {
    error "repair: $unwired_count of $signal_count signal nets have no wire before detailed routing"
}

# Take up the data wires where the top's data nets are routed again
# Routing only the changed nets stopped twice with DRT-1231 at the start of
# the router's third iteration (its last that rips up every net in a
# worker, offset by five global routing cells), on untouched register pins
# (collect.bank_data[151]_reg/D, then collect.bank_data[1364]_reg/SE) that
# no new cell stands beside, after about 40 minutes each time
# (runs/top_repair_route.rst). The second routing pass, which laid every
# wire along the same global routes, passed that iteration. With "data",
# every wire but the clock nets' is taken up and laid again along its
# global route. The router's first three iterations still rip up and lay
# again the clock wires in their workers: on the top of 8305ca6 the
# axi_clk root net from clk_delay_355 to clkbuf_0_axi_clk came out 22 ps
# faster at FF either way, and hold from the AXI4-Lite registers into the
# command queue then missed by 18.9 ps.
switch -- $::env(REPAIR_WIRES) {
    changed {}
    data {
        set taken 0
        set kept 0
        foreach net [eco_signal_nets $block] {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            if {[$net getSigType] eq "CLOCK"} {
                incr kept
                continue
            }
            odb::dbWire_destroy $wire
            incr taken
        }
        puts "repair: $taken more data wires taken up, $kept clock wires kept"
    }
    default {
        error "repair: REPAIR_WIRES is $::env(REPAIR_WIRES), not changed or data"
    }
}

# Lay the nets without a wire; every other wire stays as routed
set route_bound {}
if {$::env(REPAIR_END_ITER) ne ""} {
    set route_bound [list -droute_end_iter $::env(REPAIR_END_ITER)]
}
set tries [eco_detailed_route $block $build_dir/reports/${to_stage}_drc.rpt $build_dir/logs/${to_stage}.log 4 {*}$route_bound]
puts "repair: detailed routing ended on try $tries"
check_antennas -report_file $build_dir/reports/${to_stage}_antenna.rpt
save_stage $to_stage

# Time with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$to_stage.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$to_stage.spef
}
report_stage $to_stage
