# Top global placement and scan stitching

source [file dirname [info script]]/open.tcl

open_top_stage 2_2_pdn SS
set block [ord::get_db_block]
set db [ord::get_db]

# Tie cells beside their loads
foreach tie [list $tie_high $tie_low] {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
}

# No fences
# Regions around the network stages and the SRAM wrappers, exclusive and
# then inclusive, both left the legalizer unable to place a few hundred cells
# after repair (DPL-0036), so the stages are placed by wire length alone.

# Place
# The top's own logic covers a small part of the core, so the density keeps
# each group of registers tight beside the pins that it serves. Placement is
# driven by wire length alone, because the timing-driven passes spent half an
# hour buffering the long spine nets, which repair does again afterwards.
global_placement -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source [file dirname [info script]]/../common/scan_stitch.tcl

# Gate the scan ports with scan_en
# Every scan port lies at an end of the die, far from its chain, so an AND
# gate beside each pin holds it low unless scan_en is high. The ports then
# carry data only in shift, where they are timed at 5 ns.
set gate_master [$db findMaster AND2x2_ASAP7_75t_$primary_vt]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain]} continue
    set port_net [$bterm getNet]
    set gate [odb::dbInst_create $block $gate_master scan_${direction}_gate_$chain]
    set gated_net [odb::dbNet_create $block scan_${direction}_gated_$chain]
    if {$direction eq "in"} {
        foreach iterm [$port_net getITerms] {
            $iterm connect $gated_net
        }
        [$gate findITerm A] connect $port_net
        [$gate findITerm Y] connect $gated_net
    } else {
        # The stitcher's buffer before the port is no longer needed.
        set driver [$port_net getFirstOutput]
        set source_net $port_net
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set source_net [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
        }
        $bterm disconnect
        $bterm connect $gated_net
        # The inner net keeps no port name, or the written netlist would
        # drive the port twice.
        if {$source_net eq $port_net} {
            $port_net rename scan_out_source_$chain
        }
        [$gate findITerm A] connect $source_net
        [$gate findITerm Y] connect $gated_net
        if {$source_net ne $port_net && ![llength [$port_net getITerms]]} {
            odb::dbNet_destroy $port_net
        }
    }
    [$gate findITerm B] connect $scan_enable
    set box [$bterm getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.0]}]
    $gate setPlacementStatus PLACED
    incr gates
}
puts "scan: $gates scan ports gated with scan_en"

# Buffer scan_en by location
# scan_en reaches every flop of the top. Left whole, the repair's Steiner
# estimate of an 11,000-pin net is rebuilt at every buffer and repair took
# hours, so the net gets a tree here: its loads are taken in order of x in
# groups of 24, each group behind a buffer at its centre, and the buffers in
# turn, until the port drives at most 24 loads.
proc buffer_tree {net master group} {
    set block [ord::get_db_block]
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $loads] <= $group} break
        incr level
        set loads [lsort -integer -index 1 $loads]
        set count 0
        for {set first 0} {$first < [llength $loads]} {incr first $group} {
            set members [lrange $loads $first [expr {$first + $group - 1}]]
            set x 0
            set y 0
            foreach member $members {
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            set name [$net getName]_tree_${level}_$count
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
        puts "place: [$net getName] level $level has $count buffers"
    }
}
buffer_tree [[$block findBTerm scan_en] getNet] [$db findMaster BUFx4_ASAP7_75t_$primary_vt] 24

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
