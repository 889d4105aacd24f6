# Top repair ECO on the routed database

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/clock_balance.tcl

set ::clock_tree_built 1
# REPAIR_FROM is the routed stage to repair, REPAIR_SPEF its parasitics and
# REPAIR_TO the stage written, as the make file sets them.
foreach name {REPAIR_FROM REPAIR_SPEF REPAIR_TO REPAIR_THREADS REPAIR_SETUP_MARGIN_PS
        REPAIR_HOLD_MARGIN_PS REPAIR_END_ITER} {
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
report_stage ${to_stage}_before

# Signal nets of two pins or more
proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

# Note each cell's master and place, and the wired nets, before the repair
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set unwired 0
foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL"} {
        incr unwired
    }
}
if {$unwired} {
    error "repair: $unwired signal nets have no wire in $::env(REPAIR_FROM)"
}

# Balance the clock branches on the final parasitics
# The second pass routes the clock wires anew, and branches that the repair
# ECO had brought to one arrival spread again: on the top of 2aa9cc1 the
# broadcast root was clocked 129 ps after the half bank that it feeds (63 ps
# after pessimism removal), more than the worst setup miss of 52.4 ps.
set clock_touched [balance_branches repair]
read_flow_constraints

# Repair on the final parasitics
# A second routing pass lays every wire anew, clock wires too: on the top
# of 2aa9cc1 the repair ECO met setup (-28.5 ps) and hold (+10.0 ps) on the
# first pass's parasitics, and the second pass lost both (-193.8 ps and
# -48.2 ps; runs/top_fence_route.rst). The repair here sees the wires that
# go to sign-off and only the nets it touches are routed again. The
# resizer needs the incremental global router open for its callbacks, and
# the router takes up the wire of every net whose cells change, but it is
# never asked to route: on the top of 2003859, ending the incremental
# session for the 3,645 nets of 1,990 hold buffers had not finished after
# 45 minutes. The nets to route get guides of their own below.
# The slew repair is kept from the two weakest buffers, which met the limit
# on placement estimates and then fed most slew misses on long wires
# (runs/top_eco_pass.rst).
global_route -start_incremental
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $weak_buffers
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -skip_last_gasp
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS) -allow_setup_violations -max_buffer_percent 100
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Place the new and resized cells only
# Every unchanged cell is locked, so that legalization moves none of them.
set new_cells {}
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
        lappend new_cells $inst
    } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $legalize_reach
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $locked {
    if {[lrange [dict get $old_cells [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved} {
    error "repair: legalization moved $moved locked cells"
}
puts "repair: [llength $new_cells] cells added, [llength $changed_cells] resized"

# Nets to route again: those on a new buffer, and any that lost its wire
set touched {}
foreach inst [concat $new_cells $changed_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach name $clock_touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
set lost 0
foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr lost
    }
}
puts "repair: [dict size $touched] nets to route, $lost of them off the changed cells"

# Guides for the nets to route
# Each pin gets a guide on its own gcell from M1 up to the top layer, so that
# the router finds an access on any layer, and the net gets its pins'
# bounding box on M2 and M3, with M4 to M6 as well where the box is longer
# than 20 um. Guides are in gcells, 0.57 um on this top.
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set dbu [$block getDbUnitsPerMicron]
set top_index [string range $top_layer 1 end]
proc snap_box {xl yl xh yh gcell} {
    return [list [expr {($xl / $gcell) * $gcell}] [expr {($yl / $gcell) * $gcell}] \
        [expr {($xh / $gcell + 1) * $gcell}] [expr {($yh / $gcell + 1) * $gcell}]]
}
proc add_guide {net layer box} {
    lassign $box xl yl xh yh
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $xl $yl $xh $yh] 0
}
set guides 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [snap_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $gcell]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pin_boxes [snap_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $gcell]
    }
    if {![llength $pin_boxes]} {
        error "repair: net $name has no pins"
    }
    lassign [lindex $pin_boxes 0] net_xl net_yl net_xh net_yh
    foreach box $pin_boxes {
        lassign $box xl yl xh yh
        set net_xl [expr {min($net_xl, $xl)}]
        set net_yl [expr {min($net_yl, $yl)}]
        set net_xh [expr {max($net_xh, $xh)}]
        set net_yh [expr {max($net_yh, $yh)}]
        for {set index 1} {$index <= $top_index} {incr index} {
            add_guide $net [$tech findLayer M$index] $box
            incr guides
        }
    }
    set span [expr {max($net_xh - $net_xl, $net_yh - $net_yl)}]
    set box_layers {M2 M3}
    if {$span > 20 * $dbu} {
        lappend box_layers M4 M5 M6
    }
    foreach layer $box_layers {
        add_guide $net [$tech findLayer $layer] [list $net_xl $net_yl $net_xh $net_yh]
        incr guides
    }
}
puts "repair: $guides guides made"

# Route the nets without wires; all other wires stay as routed
# REPAIR_END_ITER bounds the router's iterations, none where it is empty.
set route_bound {}
if {$::env(REPAIR_END_ITER) ne ""} {
    set route_bound [list -droute_end_iter $::env(REPAIR_END_ITER)]
}
detailed_route -output_drc $build_dir/reports/${to_stage}_drc.rpt -verbose 1 {*}$route_bound
set unwired {}
foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired]} {
    error "repair: [llength $unwired] signal nets left without a wire, such as [lrange $unwired 0 4]"
}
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
