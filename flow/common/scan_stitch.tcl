# Scan chain stitching by location

source $level_dir/scan_chains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_buffer [$db findMaster [lindex $buffer_cell 0]]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a tie net that nothing reads any more
proc remove_if_unused {net} {
    if {[llength [$net getBTerms]]} return
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend ties [$iterm getInst]
    }
    foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    odb::dbNet_destroy $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops as a serpentine
# The slice is cut into an even number of upright strips about 5 um wide.
# Strips run up and down in turn, so the chain starts and ends at the south
# edge where its ports are.
proc serpentine {flops} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set located {}
    foreach inst $flops {
        lappend located [list $inst {*}[centre $inst]]
    }
    set located [lsort -integer -index 1 $located]
    set left [lindex $located 0 1]
    set right [lindex $located end 1]
    set strips [expr {max(2, 2 * int(round(($right - $left) / (10.0 * $dbu))))}]
    set per_strip [expr {int(ceil(double([llength $located]) / $strips))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $located [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {$strip % 2} {
            set members [lsort -integer -decreasing -index 2 $members]
        } else {
            set members [lsort -integer -index 2 $members]
        }
        foreach member $members {
            lappend ordered [lindex $member 0]
        }
    }
    return $ordered
}

# Group scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "scan: [$inst getName] has [llength $clocks] clocks"
    }
    dict lappend by_clock [get_name [lindex $clocks 0]] $inst
}

# Split each clock's flops into balanced slices from west to east
set chain_flops {}
dict for {clock flops} $by_clock {
    set chains {}
    foreach chain $scan_chains {
        if {[dict get $chain clock] eq $clock} {
            lappend chains $chain
        }
    }
    if {![llength $chains]} {
        error "scan: no chain for the [llength $flops] flops on $clock"
    }
    set located {}
    foreach inst $flops {
        lappend located [list $inst {*}[centre $inst]]
    }
    set located [lsort -integer -index 1 $located]
    set count [llength $chains]
    set total [llength $located]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set slice {}
        foreach entry [lrange $located $first $last] {
            lappend slice [lindex $entry 0]
        }
        dict set chain_flops [dict get [lindex $chains $index] in] $slice
    }
}

# Stitch each chain
# SDFH has only QN, so every stage inverts the shifted data.
set chain_index 0
foreach chain $scan_chains {
    set scan_in [dict get $chain in]
    set scan_out [dict get $chain out]
    set ordered [serpentine [dict get $chain_flops $scan_in]]
    set previous [port_net $scan_in]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # Free the scan output from its tie
    set out_term [$block findBTerm $scan_out]
    set tied [$out_term getNet]
    if {$tied ne "NULL"} {
        $out_term disconnect
        remove_if_unused $tied
    }

    # Drive the scan output through a buffer beside the last flop
    # The last flop's output may also feed logic or a port, so the scan
    # output gets a net of its own.
    set out_net [odb::dbNet_create $block $scan_out]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block $chain_buffer scan_out_buffer_$chain_index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre [lindex $ordered end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain_index from $scan_in to $scan_out, [llength $ordered] flops"
    incr chain_index
}
