# SLVT share of a level
# Usage: DESIGN=cae_tile|cae_top [DATABASE=build/DESIGN/6_final.odb] openroad -no_init -exit scripts/vt_share.tcl

set_thread_count 3

proc fail {message} {
    puts "vt_share: FAIL $message"
    exit 1
}

# Inputs
if {![info exists ::env(DESIGN)] || $::env(DESIGN) ni {cae_tile cae_top}} {
    fail "set DESIGN to cae_tile or cae_top"
}
set design $::env(DESIGN)
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
} else {
    set database build/$design/6_final.odb
}
if {![file readable $database]} {
    fail "$database is missing"
}
puts "vt_share: $design in $database"
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
if {[$block getName] ne $design} {
    fail "$database holds [$block getName], not $design"
}

# Count standard cells by flavour
# Taps, fillers and other physical-only cells have their own LEF classes and
# are left out, as are macros and hardened blocks.
set counts {L 0 R 0 SL 0}
set unplaced {}
set unknown {}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE_* $type]} {
        incr physical
        continue
    }
    if {$type ne "CORE"} continue
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown "[$inst getName] ([$master getName])"
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {[llength $unknown]} {
    fail "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] standard cells are not placed, first [lindex $unplaced 0]"
}
if {$total == 0} {
    fail "$database holds no standard cells"
}

# Report the shares
puts "vt_share: flavour  cells  share"
foreach {flavour name} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $flavour]
    puts [format "vt_share: %-7s %6d %6.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts "vt_share: $total standard cells placed, $physical physical-only cells left out"

# Judge the SLVT share
set slvt_limit 28.0
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is over the limit of %.0f%%" $slvt_share $slvt_limit]
}
puts [format "vt_share: PASS SLVT share %.1f%%, limit %.0f%%" $slvt_share $slvt_limit]
