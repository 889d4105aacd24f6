# Repair ECO on a routed database: place the new cells, route the nets
# that changed
#
# The sequence is read_db, the extracted parasitics, global_route
# -start_incremental, the repairs, legalization of the new and resized
# cells alone (every other cell locked), global_route -end_incremental,
# which routes the nets whose wires the repairs took up, a pin access check,
# and detailed_route, which lays the nets without a wire. The router may
# also rip up and lay again wired nets in its first iterations, clock nets
# included (runs/top_repair_route.rst).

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

# Legalize the changed cells; no other cell may move
# old_cells is the note of eco_note_cells; a cell is changed when it is new
# or its master differs from the note.
proc eco_legalize {block old_cells reach} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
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
}

# Legalize the new and resized cells; no other cell may move
# Returns {new resized}, lists of instances.
# New and resized cells are padded by one site on each side, so that they
# do not stand on the access points of the pins beside them (on a copy of
# the routed tile, 173 hold buffers legalized without padding cost a
# register's scan enable pin its last access point, DRT-1231).
proc eco_place_new {block old_cells reach} {
    set new_cells {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name]} {
            lappend new_cells $inst
        } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set changed [concat $new_cells $resized]
    if {[llength $changed]} {
        set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
    }
    eco_legalize $block $old_cells $reach
    return [list $new_cells $resized]
}

# Names of the signal pins of standard cells that have no access point
# The database keeps each pin's preferred access points from the router's
# last pin access analysis; with analyse 1 that analysis runs again first.
proc eco_pins_without_access {block analyse} {
    if {$analyse} {
        pin_access
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {![llength [$iterm getPrefAccessPoints]]} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

# Move changed cells away from pins that have lost their access points
# The router stops with DRT-1231 once it has to reroute a net through a pin
# with no access point. That need not happen in its first iteration: on the
# top of 8305ca6 it came at the start of the third, after 40 minutes, on an
# untouched register's pin (runs/top_bypass_gates.rst). Pin access is
# therefore analysed before routing, once the incremental global router is
# closed: the analysis sets every pin's access points, and with that router
# open each of those marks the pin's net as changed, so that the router took
# up every wire of the top and all its nets were routed again. Pins that had
# no access point before the ECO (before, a list of pin names) are left
# alone, since their nets keep their wires and the router reached them
# before. For each other pin, the changed cells within one row and gap_um
# of its cell get a padding of pad sites and are legalized again in an
# incremental global routing session of their own, at most rounds times.
# Returns the pins still without an access point.
proc eco_clear_access {block old_cells changed before reach gap_um pad rounds} {
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {round($gap_um * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    for {set round 1} {1} {incr round} {
        set pins {}
        foreach name [eco_pins_without_access $block 1] {
            if {$name ni $before} {
                lappend pins [$block findITerm $name]
            }
        }
        puts "eco: pin access, round $round, [llength $pins] pins without an access point that had one"
        if {![llength $pins] || $round > $rounds} {
            return $pins
        }
        set movers {}
        foreach iterm $pins {
            set box [[$iterm getInst] getBBox]
            foreach inst $changed {
                set other [$inst getBBox]
                if {[$other xMin] > [$box xMax] + $gap || [$other xMax] < [$box xMin] - $gap
                        || [$other yMin] > [$box yMax] + $row_height || [$other yMax] < [$box yMin] - $row_height} continue
                dict set movers [$inst getName] $inst
            }
            puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
        }
        if {![dict size $movers]} {
            return $pins
        }
        global_route -start_incremental
        set_placement_padding -instances [lmap name [dict keys $movers] {sta::find_instance $name}] -left $pad -right $pad
        eco_legalize $block $old_cells $reach
        set taken [eco_take_up [dict values $movers]]
        global_route -end_incremental
        puts "eco: [dict size $movers] changed cells padded by $pad sites and legalized again, $taken more wires taken up"
    }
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
