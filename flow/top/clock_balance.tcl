# Clock branch balancing on extracted parasitics

# The delay buffers above a branch net, from the loads up
proc delay_chain {net} {
    set chain {}
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^clk_delay_\d+$} [$inst getName]]} break
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getITerms]] != 2} break
        lappend chain $inst
        set net $input
    }
    return $chain
}

# Arrival at a pin at SS
proc pin_arrival {inst pin} {
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "clock: no clock arrival at [$inst getName]/$pin"
    }
    return $arrival
}

# Bring every branch to one arrival
# Each branch ends a chain of delay buffers at its root, as the tree left
# it. The chains are shortened or lengthened so that every branch meets one
# target, the earliest that each chain can reach, a buffer being worth the
# chain's own delay per buffer. Returns the nets whose loads changed.
proc balance_branches {stage} {
    global cts_buffers trunk_count tile_insertion
    set block [ord::get_db_block]
    set tile_insertion [tile_insertion_delay]
    set delay_master [lindex $cts_buffers 0]
    set trunk_count 0
    foreach inst [$block getInsts] {
        if {[regexp {^clk_(?:trunk|delay|delay_tile)_(\d+)$} [$inst getName] -> number]} {
            set trunk_count [expr {max($trunk_count, $number)}]
        }
    }

    set means [branch_arrivals]
    set sorted [lsort -real -stride 2 -index 1 $means]
    puts [format "%s: %d clock branches from %.1f to %.1f ps at SS, extracted" $stage [dict size $means] \
        [lindex $sorted 1] [lindex $sorted end]]
    set chains {}
    set target -1e9
    dict for {branch mean} $means {
        set chain [delay_chain [$block findNet $branch]]
        set rate 25.0
        if {[llength $chain]} {
            set first [lindex $chain end]
            set last [lindex $chain 0]
            set rate [expr {([pin_arrival $last Y] - [pin_arrival $first A]) / [llength $chain]}]
        }
        dict set chains $branch [list $chain $rate]
        set target [expr {max($target, $mean - $rate * [llength $chain])}]
    }
    puts [format "%s: target arrival %.1f ps" $stage $target]

    set touched {}
    set added 0
    set removed 0
    dict for {branch mean} $means {
        lassign [dict get $chains $branch] chain rate
        set change [expr {int(round(($target - $mean) / $rate))}]
        if {$change > 0} {
            set root [expr {[llength $chain] ? [[[lindex $chain end] findITerm A] getNet] : [$block findNet $branch]}]
            lappend touched [$root getName]
            delay_group $root $change $delay_master
            incr added $change
        } elseif {$change < 0} {
            # Take buffers off at the root end, so that the branch net and
            # its wiring stay as routed
            for {set k 0} {$k < -$change && $k < [llength $chain]} {incr k} {
                set inst [lindex $chain end-$k]
                set root [[$inst findITerm A] getNet]
                set out [[$inst findITerm Y] getNet]
                set loads [lsearch -all -inline -not -exact [$out getITerms] [$inst findITerm Y]]
                odb::dbInst_destroy $inst
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $root
                }
                odb::dbNet_destroy $out
                lappend touched [$root getName]
                incr removed
            }
        }
    }
    puts "$stage: $removed delay buffers taken off and $added added at the branch roots"
    return [lsort -unique $touched]
}

# Give each register far from its leaf driver a clock buffer beside it
# The tree builder clusters a register with the leaf nearest its group. The
# register that drives T0's chain_in_valid pin, at the top of the tile's west
# edge, is placed in the north strip about 175 um from its spine leaf, too
# far for the clock pin slew limit at TT. Clock gates are left out, since
# their stubs are long by design.
# Returns the number of buffers added.
proc buffer_far_sinks {stage limit_um master} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [$inst getMaster]
            if {[$cell isBlock] || [string match ICG* [$cell getName]]} continue
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $limit} continue
            incr added
            set name clk_sink_$added
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            [$buffer findITerm A] connect $net
            set out_net [odb::dbNet_create $block ${name}_out]
            $out_net setSigType CLOCK
            [$buffer findITerm Y] connect $out_net
            $iterm disconnect
            $iterm connect $out_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "%s: %s is %.1f um from its clock driver, %s placed beside it" $stage \
                [$inst getName] [ord::dbu_to_microns $distance] $name]
        }
    }
    return $added
}
