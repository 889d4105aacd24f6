# Top clock trunk and branch balancing
#
# The tree builder, left to the whole row, gave the top's registers from 490
# to 700 ps of insertion and over 200 ps of skew: the tiles cover the row's
# height, so its branch points were pushed off their places, and the clock
# gates were balanced as macros. The trunk is therefore built here as a
# binary tree along the spine, with equal wire and equal buffers from the
# root to each of its taps. The tree builder then builds only the local tree
# under each tap and under each clock gate, and the branches are balanced
# afterwards by delay buffers at their roots, from the arrivals at their
# registers.

# Create a clock buffer at a location in microns, driven by a net
proc trunk_buffer {master x y in_net} {
    global trunk_count
    set block [ord::get_db_block]
    incr trunk_count
    set name clk_trunk_$trunk_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $in_net
    set out_net [odb::dbNet_create $block ${name}_out]
    $out_net setSigType CLOCK
    [$inst findITerm Y] connect $out_net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $out_net
}

# Build the trunk below a node
# Each level halves the span. A branch longer than the longest segment gets
# repeaters at equal spacing, the same on both sides, so every path from the
# root has the same buffers and wire.
proc trunk_node {master level levels x y span in_net max_segment} {
    set out_net [trunk_buffer $master $x $y $in_net]
    if {$level == $levels} {
        return [list [list $out_net $in_net $x]]
    }
    set offset [expr {$span / 4.0}]
    set repeaters [expr {int(ceil($offset / $max_segment)) - 1}]
    set taps {}
    foreach side {-1 1} {
        set net $out_net
        for {set k 1} {$k <= $repeaters} {incr k} {
            set net [trunk_buffer $master [expr {$x + $side * $offset * $k / ($repeaters + 1)}] $y $net]
        }
        lappend taps {*}[trunk_node $master [expr {$level + 1}] $levels \
            [expr {$x + $side * $offset}] $y [expr {$span / 2.0}] $net $max_segment]
    }
    return $taps
}

# Insert delay buffers between a group's root net and its loads
# Returns the new load-side net.
proc delay_group {root_net count master} {
    set block [ord::get_db_block]
    global trunk_count
    set loads [$root_net getITerms]
    set driver [$root_net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
    } else {
        set box [[lindex [$root_net getBTerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set net $root_net
    for {set k 0} {$k < $count} {incr k} {
        incr trunk_count
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_delay_$trunk_count]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block clk_delay_${trunk_count}_out]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}
