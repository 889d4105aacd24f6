# Top hold ECO on the routed, trimmed database

source [file dirname [info script]]/open.tcl

set ::clock_tree_built 1
# HOLD_FROM is the routed stage to repair, HOLD_SPEF its parasitics and
# HOLD_TO the stage written, as the make file sets them.
foreach name {HOLD_FROM HOLD_SPEF HOLD_TO HOLD_THREADS} {
    if {![info exists ::env($name)]} {
        error "hold: $name is not set"
    }
}
set to_stage $::env(HOLD_TO)
open_top_stage $::env(HOLD_FROM) {SS FF}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$::env(HOLD_SPEF).spef
}
set_thread_count $::env(HOLD_THREADS)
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

# Note the cells and the wired nets before the repair
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
set unwired 0
foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL"} {
        incr unwired
    }
}
if {$unwired} {
    error "hold: $unwired signal nets have no wire in $::env(HOLD_FROM)"
}

# Repair hold on the final parasitics
# The second routing pass lays every wire anew, clock wires too, and the
# hold that the repair ECO met on the first pass's parasitics moved by up to
# 94 ps on the top of 2003859 (+10.0 ps after the ECO, -84.2 ps routed
# again; runs/top_spine_route.rst). The repair here sees the wires that go
# to sign-off. The resizer needs the incremental global router open for its
# callbacks, but the router is never asked to route: on that top, ending the
# incremental session for the 3,645 nets of 1,990 hold buffers had not
# finished after 45 minutes. The new nets get guides of their own below.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations -max_buffer_percent 100

# Place the new buffers only
# Every routed cell is locked, so that legalization moves none of them.
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend new_cells $inst
    }
}
detailed_placement -max_displacement $legalize_reach
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "hold: [llength $new_cells] hold buffers added"

# Nets to route again: those on a new buffer, and any that lost its wire
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set lost 0
foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr lost
    }
}
puts "hold: [dict size $touched] nets to route, $lost of them unwired by the repair alone"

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
        error "hold: net $name has no pins"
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
puts "hold: $guides guides made"

# Route the nets without wires; all other wires stay as routed
detailed_route -output_drc $build_dir/reports/${to_stage}_drc.rpt -verbose 1 \
    -droute_end_iter $::env(HOLD_END_ITER)
set unwired {}
foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired]} {
    error "hold: [llength $unwired] signal nets left without a wire, such as [lrange $unwired 0 4]"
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
