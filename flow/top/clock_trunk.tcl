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

# The tile's insertion delay in ps, from its clock pin's max_clock_tree_path
# in the SS timing view
proc tile_insertion_delay {} {
    set file [open $::env(TILE_LIB_SS)]
    set tile_lib [read $file]
    close $file
    if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $tile_lib -> insertion]} {
        error "clock: no insertion delay on the tile's clock pin in $::env(TILE_LIB_SS)"
    }
    return $insertion
}

# The branch above a clock pin
# A branch starts at the first net up the tree that a trunk or delay buffer,
# a copy of one that the builder made, a clock gate or a port drives.
proc branch_of {net} {
    global branch_by_net
    set path {}
    while 1 {
        set name [$net getName]
        if {[dict exists $branch_by_net $name]} {
            set branch [dict get $branch_by_net $name]
            break
        }
        lappend path $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set branch $name
            break
        }
        set inst [$driver getInst]
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^clk_(trunk|delay)_|clone} $inst_name] || [string match ICG* $master]} {
            set branch $name
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "cts: the clock path [join $path { <- }] ends on $inst_name ($master)"
        }
        set net [$input getNet]
    }
    foreach name $path {
        dict set branch_by_net $name $branch
    }
    return $branch
}

proc branch_arrivals {} {
    global branch_by_net tile_insertion
    set branch_by_net {}
    set sums {}
    set weights {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *DFF* $master] || [string match SDF* $master]} {
            set extra 0.0
            set weight 1
        } elseif {$master eq "cae_tile"} {
            set extra $tile_insertion
            set weight 1
        } else {
            continue
        }
        if {[$iterm getNet] eq "NULL"} continue
        set branch [branch_of [$iterm getNet]]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "cts: no clock arrival at [get_full_name $pin]"
        }
        dict incr weights $branch $weight
        if {![dict exists $sums $branch]} {
            dict set sums $branch 0.0
        }
        dict set sums $branch [expr {[dict get $sums $branch] + $weight * ($arrival + $extra)}]
    }
    set means {}
    dict for {branch sum} $sums {
        dict set means $branch [expr {$sum / [dict get $weights $branch]}]
    }
    return $means
}
