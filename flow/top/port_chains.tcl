# Hold chains on input ports

# The buffers from an input port to its first net of several loads
# Returns {nets buffers}: the nets from the port's own net to that net, and
# the buffers between them.
proc port_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set nets [list $net]
    set buffers {}
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
            lappend buffers $inst
            lappend nets $net
        } else {
            break
        }
    }
    return [list $nets $buffers]
}

# Earliest arrival at a pin
proc earliest_arrival {pin} {
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Move setup-critical loads of each port ahead of its hold buffers
# The hold buffers that a port register needs against the port budget sit
# on the port's net ahead of every load, so the logic behind the port (the
# drain's completion, the stream readies) pays their delay on its setup
# path. A load whose setup slack is under setup_limit (ps) is moved to the
# earliest net of the chain at which its hold slack, less the delay that it
# skips, keeps hold_margin (ps). Returns the instances whose nets changed.
proc unshare_port_chains {stage ports setup_limit hold_margin} {
    set touched {}
    set moved 0
    foreach port $ports {
        lassign [port_chain $port] nets buffers
        if {![llength $buffers]} continue
        set last [lindex $nets end]
        # Loads stay behind the port's input buffer, which drives the wire
        set first 1
        set input_index [lsearch -regexp [lmap buffer $buffers {$buffer getName}] {^input\d+$}]
        if {$input_index >= 0} {
            set first [expr {$input_index + 1}]
        }
        # A chain net's arrival is read at the buffer that it drives
        set arrivals {}
        foreach buffer $buffers {
            lappend arrivals [earliest_arrival [get_pins [$buffer getName]/A]]
        }
        foreach iterm [$last getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {$setup >= $setup_limit} continue
            set target ""
            set load_arrival [earliest_arrival $pin]
            foreach net [lrange $nets $first end-1] arrival [lrange $arrivals $first end] {
                set skipped [expr {$load_arrival - $arrival}]
                if {$hold - $skipped >= $hold_margin} {
                    set target $net
                    break
                }
            }
            if {$target eq ""} continue
            $iterm disconnect
            $iterm connect $target
            incr moved
            lappend touched $inst [lindex $buffers [expr {[lsearch -exact $nets $target]}]]
            puts [format "%s: %s moved from %s to %s, setup %.1f ps, hold %.1f ps less %.1f skipped" $stage \
                [get_full_name $pin] [$last getName] [$target getName] $setup $hold $skipped]
        }
    }
    puts "$stage: $moved port loads moved ahead of their hold buffers"
    return [lsort -unique [lsearch -all -inline -not -exact $touched ""]]
}
