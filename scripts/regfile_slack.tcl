# Register file port slack
# Usage: [DATABASE=build/cae_tile/6_final.odb] [SPEF=build/cae_tile/6_final.spef] [SDC=constraints/cae_tile.sdc] openroad -no_init -exit scripts/regfile_slack.tcl

set_thread_count 3
source flow/common/platform.tcl

proc fail {message} {
    puts "regfile_slack: FAIL $message"
    exit 1
}

# Inputs
# A database named without its SPEF is timed with placement estimates.
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
} else {
    set database build/cae_tile/6_final.odb
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/cae_tile/6_final.spef"}]
}
set sdc_file [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/cae_tile.sdc"}]
foreach file [concat $database $spef $sdc_file] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
puts "regfile_slack: cae_tile in $database"
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
if {[[ord::get_db_block] getName] ne "cae_tile"} {
    fail "$database does not hold cae_tile"
}

# Read setup and hold corners
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
    foreach library [corner_libs $corner] {
        read_liberty -corner $corner $library
    }
}

# Read the parasitics
proc read_parasitics {} {
    global spef platform_dir
    if {$spef ne ""} {
        foreach corner {SS FF} {
            read_spef -corner $corner $spef
        }
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}

read_parasitics
if {$spef ne ""} {
    puts "regfile_slack: parasitics from $spef"
} else {
    puts "regfile_slack: parasitics estimated from placement, figures are estimates"
}

# Read the functional constraints
# Clocks are propagated once the tree is built, which shows as a clock port
# that drives a few buffers instead of every register.
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "cae_tile has no clk port"
}
set clock_sinks [llength [[$clock_port getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 100}]
puts "regfile_slack: clk drives $clock_sinks pins, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
set ::SIGNOFF_MODE func
if {[catch {source $sdc_file} message]} {
    fail "reading $sdc_file: $message"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Loads set by the SDC are timed only once the parasitics are read again.
if {$spef ne ""} {
    read_parasitics
}

# Find the registers and nets of each port
proc registers {pattern} {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
        fail "no register matches $pattern"
    }
    return $found
}

# Data pins only, so that scan paths into SI are left out
proc data_pins {pattern} {
    set found [get_pins -quiet $pattern/D]
    if {![llength $found]} {
        fail "no register matches $pattern"
    }
    return $found
}

proc port_nets {pattern} {
    set found [get_nets -quiet $pattern]
    if {![llength $found]} {
        fail "no net matches $pattern"
    }
    return $found
}

set entries {regfile/entry[*].data[*]_reg}
set ports [list \
    "read 0" [list {regfile/read_select0[*]_reg} $entries] {read_data0[*]} \
        [list {funnel/funnel_data[*]_reg} {softmax/*_reg}] \
    "read 1" [list {regfile/read_select1[*]_reg} $entries] {read_data1[*]} \
        [list {funnel/funnel_data[*]_reg}] \
    "read 2" [list {regfile/read_select2[*]_reg} {regfile/read_byte_select2[*]_reg} $entries] {read_byte2[*]} \
        [list {lane[*].mac_lane/operand_b[*]_reg}] \
    "write 0" [list {regfile/write_select0[*]_reg} {regfile/write_source0_reg} \
        {requant/result_lane[*].data[*]_reg} {softmax/result_byte[*].data[*]_reg}] {} [list $entries] \
    "write 1" [list {regfile/write_select1[*]_reg} {broadcast_data[*]_reg}] {} [list $entries] \
]

# Worst path of one port at a corner: slack in ps and endpoint
proc worst_path {from through to delay corner} {
    set arguments [list -from $from -to $to -path_delay $delay -scenes [sta::find_scene $corner] -group_path_count 1]
    if {[llength $through]} {
        lappend arguments -through $through
    }
    set path_ends [find_timing_paths {*}$arguments]
    if {![llength $path_ends]} {
        return {}
    }
    set path_end [lindex $path_ends 0]
    return [list [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
}

# Time each port
set rows {}
set problems {}
foreach {port from_patterns through_pattern to_patterns} $ports {
    puts "regfile_slack: timing $port"
    set from {}
    foreach pattern $from_patterns {
        lappend from {*}[registers $pattern]
    }
    set to {}
    foreach pattern $to_patterns {
        lappend to {*}[data_pins $pattern]
    }
    set through {}
    if {$through_pattern ne ""} {
        set through [port_nets $through_pattern]
    }
    set setup [worst_path $from $through $to max SS]
    set hold {}
    foreach corner {SS FF} {
        set found [worst_path $from $through $to min $corner]
        if {[llength $found] && (![llength $hold] || [lindex $found 0] < [lindex $hold 0])} {
            set hold [concat $found $corner]
        }
    }
    if {![llength $setup] || ![llength $hold]} {
        fail "no timed path for $port"
    }
    lappend rows [list $port {*}$setup {*}$hold]
    if {[lindex $setup 0] < 0} {
        lappend problems "$port misses setup by [format %.1f [expr {-[lindex $setup 0]}]] ps"
    }
    if {[lindex $hold 0] < 0} {
        lappend problems "$port misses hold by [format %.1f [expr {-[lindex $hold 0]}]] ps"
    }
}

# Print the table in reStructuredText
set header [list Port "Setup slack (ps)" "Setup endpoint" "Hold slack (ps)" "Hold endpoint"]
set lines {}
foreach row $rows {
    lassign $row port setup_slack setup_end hold_slack hold_end hold_corner
    lappend lines [list $port [format %.1f $setup_slack] $setup_end "[format %.1f $hold_slack] ($hold_corner)" $hold_end]
}
set widths {}
foreach column {0 1 2 3 4} {
    set width [string length [lindex $header $column]]
    foreach line $lines {
        set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format "%-*s" $width $cell]
    }
    return [string trimright [join $parts "  "]]
}
puts ""
puts $rule
puts [table_line $header $widths]
puts $rule
foreach line $lines {
    puts [table_line $line $widths]
}
puts $rule
puts ""
puts "Setup at SS and hold at the worse of SS and FF, functional mode."

if {[llength $problems]} {
    foreach problem $problems {
        puts "regfile_slack: FAIL $problem"
    }
    exit 1
}
puts "regfile_slack: PASS, every port meets setup and hold"
