# Tile check after global placement

source flow/common/open.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
puts "check: $design after global placement in $mode mode"
read_db $build_dir/3_1_global_place.odb
read_corners SS
set_parasitic_estimates
estimate_parasitics -placement
set block [ord::get_db_block]
set failed {}
set passed 0

proc verdict {name problems} {
    global failed passed
    if {[llength $problems]} {
        puts "check: FAIL $name"
        foreach problem [lrange $problems 0 19] {
            puts "check:   $problem"
        }
        if {[llength $problems] > 20} {
            puts "check:   and [expr {[llength $problems] - 20}] more"
        }
        lappend failed $name
    } else {
        puts "check: pass $name"
        incr passed
    }
}

# Record every query that matches nothing
namespace eval check {
    variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::check::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::check::COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::check::unmatched "COMMAND $args matches nothing"
        }
        return $found
    }]
}

# Read the constraints of the mode as sign-off reads them
set ::SIGNOFF_MODE $mode
if {[catch {source $sdc_file} message]} {
    lappend check::unmatched "reading $sdc_file: $message"
}
verdict "every constraint matches" $check::unmatched

# Unconstrained endpoints and other setup faults
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the shift mode's endpoints are judged with scan_en free.
set problems {}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
if {![check_setup -verbose]} {
    lappend problems "check_setup reports faults, see the log"
}
set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
foreach entry $unconstrained {
    lappend problems {*}[lrange $entry 1 end]
}
verdict "every endpoint is constrained" $problems

# Macros inside the core, on the grid and apart
set problems {}
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"
verdict "every macro is legal" $problems

# Supply pins on supply nets
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend problems "$net grid: $message"
    }
}
verdict "every supply pin is connected" $problems

puts "check: $passed passed, [llength $failed] failed"
if {[llength $failed]} {
    exit 1
}
