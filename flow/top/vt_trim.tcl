# Hold and slew repair by flavour swaps on a routed database
#
# The three flavours of a cell share footprint, pins and wiring, and differ
# only in their threshold implant, so a swap needs no placement and no
# routing. SLVT is the fastest, RVT the slowest. Hold misses are mended by
# slowing cells of the failing paths (SLVT to LVT, LVT to RVT) where their
# setup slack allows, and slew misses by speeding the driver of the failing
# net (RVT to LVT, LVT to SLVT) where its hold slack allows. Clock network
# cells are swapped only by the procedures that move one named branch (a
# tile's clock branch, a clock's delay chain, a register's clock leaf),
# since a swap there moves every arrival below it; each checks the paths
# that the move affects.

set vt_order {SL L R}

# The cell of another flavour, one step slower (1) or faster (-1), or ""
proc flavour_step {inst step} {
    global vt_order
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem tag]} {
        return ""
    }
    set index [expr {[lsearch -exact $vt_order $tag] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} {
        return ""
    }
    set new $stem[lindex $vt_order $index]
    if {[[ord::get_db] findMaster $new] eq "NULL" || ![llength [get_lib_cells -quiet */$new]]} {
        return ""
    }
    return $new
}

# The database pin of a pin name as the timer gives it
# The database keeps brackets in instance names escaped, so a name such as
# collect.bank_data[177]_reg/D is found only with them escaped; without the
# second lookup the first trim of 8fd8794 skipped every register of a bus
# and every buffer named after one.
proc db_pin {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    return $iterm
}

# Cells of the clock network: tree and trunk buffers, clock gates, and any
# cell that drives a clock pin
proc clock_cell {inst} {
    if {[regexp {^(clk_|clkbuf_|clkload|cts_)} [$inst getName]]} {
        return 1
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Worst slack over the pins of a cell, setup (max) or hold (min)
proc cell_slack {inst side} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap cells one step slower on hold paths that miss by more than the margin
# Each round takes the paths that still miss (at most one a endpoint) and,
# on each, up to per_path of its cells, the ones with the most setup slack
# first, each only where its setup slack exceeds the reserve. Returns the
# number of swaps.
proc hold_swaps {margin_ps reserve_ps per_path rounds} {
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set path_ends [find_timing_paths -path_delay min -slack_max $margin_ps \
            -group_path_count 100000 -endpoint_path_count 1]
        # The paths are read out before any swap, since a swap frees them
        set paths {}
        foreach path_end $path_ends {
            set outputs {}
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs [get_full_name $pin]
                }
            }
            lappend paths $outputs
        }
        set path_count [llength $path_ends]
        unset path_ends
        set swapped {}
        set blocked 0
        foreach outputs $paths {
            set candidates {}
            foreach name $outputs {
                set iterm [db_pin $name]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                if {[dict exists $swapped [$inst getName]] || [clock_cell $inst]} continue
                set new [flavour_step $inst 1]
                if {$new eq ""} continue
                set setup [cell_slack $inst max]
                if {$setup <= $reserve_ps} continue
                lappend candidates [list $setup $inst $new]
            }
            if {![llength $candidates]} {
                incr blocked
                continue
            }
            foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$per_path - 1}]] {
                lassign $candidate setup inst new
                replace_cell [$inst getName] $new
                dict set swapped [$inst getName] $new
            }
        }
        set count [dict size $swapped]
        incr total $count
        puts [format "trim: hold round %d, %d paths under %.1f ps, %d swaps, %d paths with no cell to slow, hold WNS %.1f ps, setup WNS %.1f ps" \
            $round $path_count $margin_ps $count $blocked \
            [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        if {!$count} break
    }
    return $total
}

# Pins over their slew limit, as a list of names, from report_check_types
# written to a file
proc slew_violators {file} {
    set pins {}
    report_check_types -max_slew -violators -format end > $file
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "trim: unparsed slew report line: $line"
        }
    }
    return $pins
}

# Swap the drivers of nets over their slew limit one step faster
# A driver is swapped only where its hold slack exceeds the reserve, and
# never in the clock network. The slew report of each round goes to file.
# Returns the number of swaps.
proc slew_swaps {reserve_ps rounds file} {
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [slew_violators $file]
        set swapped {}
        set blocked 0
        foreach name $pins {
            set iterm [db_pin $name]
            if {$iterm eq "NULL"} {
                incr blocked
                continue
            }
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL"} {
                incr blocked
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $swapped [$inst getName]]} continue
            set new [flavour_step $inst -1]
            if {$new eq "" || [clock_cell $inst] || [cell_slack $inst min] <= $reserve_ps} {
                incr blocked
                continue
            }
            replace_cell [$inst getName] $new
            dict set swapped [$inst getName] $new
        }
        set count [dict size $swapped]
        incr total $count
        puts [format "trim: slew round %d, %d pins over the limit, %d drivers swapped, %d pins with no driver to speed" \
            $round [llength $pins] $count $blocked]
        if {!$count} break
    }
    return $total
}

# Swap the drivers of clock pins whose slew exceeds a limit one step faster
# Sign-off holds register clock pins to a slew limit at TT, which the flow
# does not load; at SS a clock pin's slew is about 1.4 times its slew at TT
# (the tile's tree after placement: 17.0 against 12.0 ps). The swap makes the branch below
# the driver a few ps earlier, which the setup and hold swaps after it see.
# Returns the number of swaps.
proc clock_slew_swaps {limit_ps} {
    set block [ord::get_db_block]
    set drivers {}
    set over 0
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "trim: no slew at [get_full_name $pin]"
        }
        if {$slew <= $limit_ps} continue
        incr over
        set iterm [sta::sta_to_db_pin $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    set count 0
    dict for {name inst} $drivers {
        set new [flavour_step $inst -1]
        if {$new eq ""} continue
        replace_cell $name $new
        incr count
    }
    puts [format "trim: %d clock pins over %.1f ps at SS, %d of their %d drivers swapped" $over $limit_ps \
        $count [dict size $drivers]]
    return $count
}

# Slow the clock branch of a tile whose outputs miss hold
# A tile's output goes straight into a top register in places, so its hold
# path holds no cell to slow. The buffers that feed only the tile's clock
# pin (its own buffer, the delay chain under it and a stub buffer above it)
# are made one flavour slower, one at a time, while the tile's outputs still
# miss by more than the margin, its inputs keep the hold reserve and its
# outputs the setup reserve. On the top of 8fd8794, tile 1's col_data
# outputs missed by up to 5.2 ps into collect.bank_data with four LVT
# buffers of about 14 ps each between the trunk and the tile (runs/top_stub_trim.rst).
# Returns the number of swaps.
proc tile_branch_swaps {margin_ps hold_reserve_ps setup_reserve_ps max_swaps} {
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "cae_tile"} continue
        set name [$inst getName]
        set tile [get_cells $name]
        # The chain above the clock pin, nearest the tile first
        set chain {}
        set net [[$inst findITerm clk] getNet]
        while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set buffer [$driver getInst]
            if {![regexp {^clk_(delay|delay_tile|stub)_\d+$} [$buffer getName]]} break
            lappend chain $buffer
            set net [[$buffer findITerm A] getNet]
        }
        set swaps 0
        while {$swaps < $max_swaps} {
            set out_hold 1e30
            set in_hold 1e30
            set out_setup 1e30
            foreach pin [get_pins -of_objects $tile] {
                set direction [get_property $pin direction]
                set hold [get_property $pin slack_min]
                set setup [get_property $pin slack_max]
                if {![string is double -strict $hold] || ![string is double -strict $setup]} continue
                if {$direction eq "output"} {
                    set out_hold [expr {min($out_hold, $hold)}]
                    set out_setup [expr {min($out_setup, $setup)}]
                } elseif {$direction eq "input" && [get_name $pin] ne "clk"} {
                    set in_hold [expr {min($in_hold, $hold)}]
                }
            }
            if {$out_hold >= $margin_ps || $in_hold <= $hold_reserve_ps || $out_setup <= $setup_reserve_ps} break
            set done 0
            foreach buffer $chain {
                set new [flavour_step $buffer 1]
                if {$new eq ""} continue
                replace_cell [$buffer getName] $new
                incr swaps
                set done 1
                break
            }
            if {!$done} break
        }
        if {$swaps} {
            puts [format "trim: %s clock branch, %d buffers slowed, outputs' hold %.1f ps, inputs' hold %.1f ps, outputs' setup %.1f ps" \
                $name $swaps $out_hold $in_hold $out_setup]
        }
        incr total $swaps
    }
    return $total
}

# Worst slack in ps of the paths launched by clock from (and captured by
# clock to, unless to is ""), setup (max) or hold (min)
proc clock_path_slack {side from to} {
    set args [list -path_delay $side -from [get_clocks $from]]
    if {$to ne ""} {
        lappend args -to [get_clocks $to]
    }
    set worst 1e30
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Slow the delay chain ahead of a clock's tree while its paths into
# another clock miss hold
# The chain runs from the port of clock from through the clk_delay buffers
# that each drive one load. They are made one flavour slower, one at a
# time, nearest the port first, while the paths from clock from into clock
# to miss hold by more than the margin, the paths from to into from keep
# the hold reserve and every path that from launches keeps the setup
# reserve. Every register of clock from moves alike, so paths inside it
# keep their slack. Returns the number of swaps.
proc clock_chain_swaps {from to margin_ps hold_reserve_ps setup_reserve_ps max_swaps} {
    set block [ord::get_db_block]
    set chain {}
    set net [[$block findBTerm $from] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} break
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {^clk_delay_\d+$} [$buffer getName]]} break
        lappend chain $buffer
        set net [[$buffer findITerm Y] getNet]
    }
    set swaps 0
    while {1} {
        set into [clock_path_slack min $from $to]
        set back [clock_path_slack min $to $from]
        set launched [clock_path_slack max $from ""]
        if {$into >= $margin_ps || $back <= $hold_reserve_ps || $launched <= $setup_reserve_ps
                || $swaps >= $max_swaps} break
        set done 0
        foreach buffer $chain {
            set new [flavour_step $buffer 1]
            if {$new eq ""} continue
            replace_cell [$buffer getName] $new
            incr swaps
            set done 1
            break
        }
        if {!$done} break
    }
    puts [format "trim: %s delay chain of %d buffers, %d slowed, hold into %s %.1f ps, hold back %.1f ps, setup of its paths %.1f ps" \
        $from [llength $chain] $swaps $to $into $back $launched]
    return $swaps
}

# Make the clock leaf of registers that miss setup one flavour slower
# For each endpoint that still misses setup after the swaps on its data
# path, the buffer that drives its register's clock pin is swapped one
# flavour slower, which clocks that register, and the others on the leaf,
# a few ps later. A swap stays only if the endpoint gains, the worst setup
# slack does not get worse and every hold slack stays above the reserve or
# no worse than before; otherwise it is undone. Returns the number of
# swaps kept.
proc leaf_setup_swaps {hold_reserve_ps max_swaps} {
    set kept 0
    set tried {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        if {$kept >= $max_swaps} break
        set end_pin [get_property $path_end endpoint]
        set end_name [get_full_name $end_pin]
        set cell [get_cells -of_objects $end_pin]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {![llength $clock_pin]} continue
        set iterm [sta::sta_to_db_pin $clock_pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {[dict exists $tried [$leaf getName]]} continue
        dict set tried [$leaf getName] 1
        set old [[$leaf getMaster] getName]
        set new [flavour_step $leaf 1]
        if {$new eq ""} continue
        set end_before [get_property $end_pin slack_max]
        set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
        replace_cell [$leaf getName] $new
        set end_after [get_property $end_pin slack_max]
        set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {$end_after > $end_before && $setup_after >= $setup_before
                && ($hold_after >= $hold_reserve_ps || $hold_after >= $hold_before)} {
            incr kept
            puts [format "trim: clock leaf %s to %s for %s, its setup %.1f to %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
                [$leaf getName] $new $end_name $end_before $end_after $setup_after $hold_after]
        } else {
            replace_cell [$leaf getName] $old
            puts [format "trim: clock leaf %s not slowed for %s (its setup %.1f to %.1f ps, setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps)" \
                [$leaf getName] $end_name $end_before $end_after $setup_before $setup_after $hold_before $hold_after]
        }
    }
    return $kept
}
