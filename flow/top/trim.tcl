# Top trim ECO on the routed database

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/clock_balance.tcl

set ::clock_tree_built 1
open_top_stage 5_4_route {SS FF}
set block [ord::get_db_block]
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_4_route.spef
}
set_thread_count 12
report_stage 5_5_trim_before

# Note each cell's footprint and place as routed
# The cell flavours differ only in their threshold implant, so a cell that
# changes flavour keeps its wires.
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
}
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [footprint $inst] [$inst getLocation]]
}

# Balance the clock branches
# The second routing pass gives the clock nets other wires than the first,
# on which the ECO balanced them, so the branches are balanced once more on
# the final parasitics. Only the changed nets are routed again.
global_route -start_incremental
set touched [balance_branches trim]
read_flow_constraints

# Repair setup by flavour swaps, then slew and hold
# On the repaired top of d3a377c, swaps alone took the worst setup slack
# from -485.0 to -249.7 ps in a minute, and size changes added little
# while moving cells off their wires.
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 100

# Legalize the new and resized cells only
# Cells that kept their footprint are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [footprint $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $legalize_reach
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of the changed nets
set dirty {}
foreach name $touched {
    dict set dirty $name 1
}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]
        && [dict get $routed $name] eq [list [footprint $inst] [$inst getLocation]]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] 1
        }
    }
}
set removed 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "trim: $changed_cells new, resized or moved cells, wires of $removed of [dict size $dirty] changed nets taken up"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_5_trim_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 3
check_antennas -report_file $build_dir/reports/5_5_trim_antenna.rpt
save_stage 5_5_trim

# Time with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_5_trim.spef
read_spef $build_dir/5_5_trim.spef
report_stage 5_5_trim
