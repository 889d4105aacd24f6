# Flat timing across the tile boundary
# Usage: [TOP_NETLIST=.. TILE_NETLIST=.. TOP_SPEF=.. TILE_SPEF=.. TOP_SDC=.. CORNERS="SS FF" MODES="func capture shift"] sta -no_init -no_splash -exit scripts/flat_timing.tcl

source flow/common/platform.tcl

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top_netlist [setting TOP_NETLIST build/cae_top/6_final.v]
set tile_netlist [setting TILE_NETLIST build/cae_tile/6_final.v]
set top_spef [setting TOP_SPEF build/cae_top/6_final.spef]
set tile_spef [setting TILE_SPEF build/cae_tile/6_final.spef]
set sram_lib $platform_lib_dir/fakeram_256x128.lib
set sdc_file [setting TOP_SDC constraints/cae_top.sdc]
set skew_limit 100.0

# Worker: one corner and one mode in a session of its own
# Several corners in one session mix their clock latencies, and OpenSTA
# crashed when a second mode was read into a session, so every corner and
# mode gets a fresh session.
if {[info exists ::env(FLAT_TIMING_CORNER)]} {
    set corner $::env(FLAT_TIMING_CORNER)
    set mode $::env(FLAT_TIMING_MODE)
    sta::set_thread_count 3
    suppress_msg 1212
    set start [clock seconds]

    proc progress {message} {
        global start
        puts "flat_timing: $message ([expr {[clock seconds] - $start}] s)"
    }

    # Read the cells, the SRAM and both netlists
    define_corners $corner
    foreach library [concat [corner_libs $corner] $sram_lib] {
        read_liberty -corner $corner $library
    }
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design cae_top
    set tiles [get_cells -quiet -filter "ref_name == cae_tile" *]
    progress "linked cae_top with [llength $tiles] tiles"
    if {[llength $tiles] != 16} {
        fail "[llength $tiles] instances of cae_tile, 16 expected"
    }

    # Read the parasitics, each tile's at its own path
    proc read_parasitics {} {
        global top_spef tile_spef tiles
        read_spef $top_spef
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $tile_spef
        }
    }

    read_parasitics
    progress "parasitics read"

    # Read the top's constraints for the mode
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    source $sdc_file
    set_propagated_clock [all_clocks]
    progress "$sdc_file read in $mode mode"

    # Loads set by the SDC are timed only once the parasitics are read again.
    read_parasitics
    progress "parasitics read again"

    # Report the slack
    foreach {check side} {setup max hold min} {
        set wns [worst_slack -$side]
        set tns [total_negative_slack -$side]
        if {abs($wns) > 1e20} {
            puts "flat_timing: figure $check none"
            continue
        }
        puts [format "flat_timing: figure %s %.2f %.2f" $check $wns $tns]
        set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path_end ne ""} {
            set path [$path_end path]
            puts "flat_timing: worst $check path [get_full_name [[$path start_path] pin]] -> [get_full_name [$path pin]]"
        }
    }

    # Find the register pairs that cross a tile boundary
    set tile_names [lmap tile $tiles {get_full_name $tile}]
    set boundary {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile] {
            if {[get_property $pin direction] in {input output} && [$pin port_name] ne "clk"} {
                lappend boundary $pin
            }
        }
    }

    proc partition {name} {
        global tile_names
        set prefix [lindex [split $name /] 0]
        return [expr {$prefix in $tile_names ? $prefix : "top"}]
    }

    proc clock_pin {pin} {
        set instance [get_full_name [$pin instance]]
        return [get_pins -quiet $instance/CLK]
    }

    set pairs {}
    set skipped 0
    foreach side {max min} {
        foreach path_end [find_timing_paths -through $boundary -path_delay $side \
                -group_path_count 200000 -endpoint_path_count 1] {
            set launch [clock_pin [[[$path_end path] start_path] pin]]
            set capture [clock_pin [$path_end pin]]
            if {$launch eq "" || $capture eq ""} {
                incr skipped
                continue
            }
            set from [get_full_name $launch]
            set to [get_full_name $capture]
            if {[partition $from] ne [partition $to]} {
                dict set pairs "$from $to" [list $launch $capture]
            }
        }
    }
    progress "[dict size $pairs] register pairs cross a tile boundary, $skipped paths from or to a port"

    # Skew is the difference of the mean clock arrivals at the two registers.
    proc latency {pin} {
        return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }

    set worst_skew -1
    set worst_pair ""
    dict for {key pins} $pairs {
        lassign $pins launch capture
        set skew [expr {[latency $capture] - [latency $launch]}]
        if {abs($skew) > $worst_skew} {
            set worst_skew [expr {abs($skew)}]
            set worst_pair "$key ([format %.1f $skew] ps)"
        }
    }
    if {$worst_skew < 0} {
        puts "flat_timing: figure skew none"
    } else {
        puts [format "flat_timing: figure skew %.2f" $worst_skew]
        puts "flat_timing: worst skew between $worst_pair"
    }
    exit 0
}

# Driver: check the inputs
set corners [setting CORNERS "SS FF"]
set modes [setting MODES "func capture shift"]
set out [setting FLAT_TIMING_DIR build/flat_timing]
set missing {}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sram_lib $sdc_file] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
foreach corner $corners {
    if {$corner ni {SS FF}} {
        fail "corner $corner is neither SS nor FF"
    }
    foreach library [corner_libs $corner] {
        if {![file readable $library]} {
            lappend missing $library
        }
    }
}
foreach mode $modes {
    if {$mode ni {func capture shift}} {
        fail "mode $mode is not one of func, capture and shift"
    }
}
if {[llength $missing]} {
    fail "missing [join $missing {, }]"
}
file mkdir $out
puts "flat_timing: cae_top from $top_netlist with $tile_netlist"
puts "flat_timing: parasitics $top_spef and $tile_spef"

# Run one session for each corner and mode
set figures {}
set problems {}
foreach corner $corners {
    foreach mode $modes {
        set log $out/${corner}_$mode.log
        puts "flat_timing: $mode at $corner, log $log"
        set start [clock seconds]
        set ::env(FLAT_TIMING_CORNER) $corner
        set ::env(FLAT_TIMING_MODE) $mode
        set session [open "|[list timeout 3600 sta -no_init -no_splash -exit [info script]] 2>@1" r]
        set file [open $log w]
        set black_boxes {}
        while {[gets $session line] >= 0} {
            puts $file $line
            if {[regexp {module (\S+) not found} $line -> cell]} {
                dict incr black_boxes $cell
                continue
            }
            if {[regexp {^flat_timing: figure (\S+) (.*)$} $line -> name values]} {
                if {$values eq "none"} {
                    lappend problems "$mode $corner: no $name figure"
                } elseif {[regexp {^(-?[0-9.]+)(?: (-?[0-9.]+))?$} $values -> first second]} {
                    dict set figures $corner $mode $name [list $first $second]
                } else {
                    lappend problems "$mode $corner: figure line not read: $line"
                }
                continue
            }
            if {[regexp {^flat_timing: |^Error|^\[ERROR} $line]} {
                puts "  $line"
            }
        }
        close $file
        if {[catch {close $session} message]} {
            lappend problems "$mode $corner: session failed ($message), see $log"
        }
        unset ::env(FLAT_TIMING_CORNER) ::env(FLAT_TIMING_MODE)

        # Only physical cells may be black boxes
        dict for {cell count} $black_boxes {
            if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$} $cell]} {
                lappend problems "$mode $corner: $count instances of $cell have no timing model"
            }
        }
        puts "flat_timing: $mode at $corner took [expr {[clock seconds] - $start}] s"
    }
}

# Table of figures
# Setup is judged at SS only, and hold at both corners.
proc figure {corner mode name index} {
    global figures
    if {![dict exists $figures $corner $mode $name]} {
        return ""
    }
    return [lindex [dict get $figures $corner $mode $name] $index]
}

puts ""
puts [format "%-8s %-6s %10s %14s %10s %14s %8s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Skew"]
foreach corner $corners {
    foreach mode $modes {
        set row {}
        foreach {name index} {setup 0 setup 1 hold 0 hold 1 skew 0} {
            set value [figure $corner $mode $name $index]
            if {$value eq ""} {
                lappend row missing
                if {$index == 0} {
                    lappend problems "$mode $corner: $name figure missing"
                }
                continue
            }
            lappend row [format %.1f $value]
            if {$name eq "setup" && $corner ne "SS"} {
                continue
            }
            if {$name eq "skew" && $value > $skew_limit} {
                lappend problems "$mode $corner: skew across the tile boundary [format %.1f $value] ps, limit $skew_limit ps"
            } elseif {$name ne "skew" && $value < 0} {
                lappend problems "$mode $corner: $name [expr {$index ? {TNS} : {WNS}}] [format %.1f $value] ps"
            }
        }
        puts [format "%-8s %-6s %10s %14s %10s %14s %8s" $mode $corner {*}$row]
    }
}
puts "Times in ps. Setup is judged at SS, hold at SS and FF, skew against $skew_limit ps."
puts ""

if {[llength $problems]} {
    foreach problem $problems {
        puts "flat_timing: FAIL $problem"
    }
    exit 1
}
puts "flat_timing: PASS"
