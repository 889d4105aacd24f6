# Repair ECO on a routed database: place the new cells, route only the nets
# that changed
#
# The sequence is read_db, the extracted parasitics, global_route
# -start_incremental, the repairs, legalization of the new and resized
# cells alone (every other cell locked), global_route -end_incremental,
# which routes the nets whose wires the repairs took up, and detailed_route,
# which lays only the nets without a wire and keeps every other wire.

# Each cell's master, place and orientation
proc eco_note_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Signal nets of two pins or more
proc eco_signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

proc eco_unwired_nets {block} {
    set names {}
    foreach net [eco_signal_nets $block] {
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Legalize the new and resized cells; no other cell may move
# Returns {new resized}, lists of instances.
# New cells are padded by one site on each side, so that they do not stand
# on the access points of the pins beside them (on a copy of the routed
# tile, 173 hold buffers legalized without padding cost a register's scan
# enable pin its last access point, DRT-1231).
proc eco_place_new {block old_cells reach} {
    set new_cells {}
    set resized {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name]} {
            lappend new_cells $inst
        } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $new_cells]} {
        set padded {}
        foreach inst $new_cells {
            lappend padded [sta::find_instance [$inst getName]]
        }
        set_placement_padding -instances $padded -left 1 -right 1
    }
    detailed_placement -max_displacement $reach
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
        error "eco: legalization moved $moved locked cells"
    }
    return [list $new_cells $resized]
}

# Take up the wire of each signal net on the given cells
proc eco_take_up {cells} {
    set count 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
    }
    return $count
}

# Detailed routing of the nets without a wire
# The router stops with DRT-1231 where a cell that the ECO did not touch
# has lost every access point to its pin, most often because a new cell
# was legalized beside it; the wires of that cell's nets are then taken up
# too and the router is run again, at most max_tries times. The router's
# error gives only its number, so the pin is read from the session's log,
# log_file.
proc eco_detailed_route {block drc_report log_file max_tries args} {
    for {set try 1} {$try <= $max_tries} {incr try} {
        puts "eco: detailed routing, try $try, [llength [eco_unwired_nets $block]] nets without a wire"
        if {![catch {detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 {*}$args} message]} {
            set unwired [eco_unwired_nets $block]
            if {[llength $unwired]} {
                error "eco: [llength $unwired] signal nets left without a wire, such as [lrange $unwired 0 4]"
            }
            return $try
        }
        if {![string match *DRT-1231* $message]} {
            error "eco: detailed routing failed: $message"
        }
        set handle [open $log_file]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
        close $handle
        if {![llength $pins]} {
            error "eco: detailed routing stopped with DRT-1231 and $log_file names no pin"
        }
        set pin [lindex $pins end]
        regsub {/[^/]+$} $pin {} inst_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: detailed routing failed on $pin, whose cell is not found: $message"
        }
        set taken [eco_take_up [list $inst]]
        puts "eco: $pin has no access point; wires of $taken nets of $inst_name taken up"
        # Those nets keep their guides from global routing, which the router
        # lays them by.
    }
    error "eco: detailed routing failed after $max_tries tries"
}
