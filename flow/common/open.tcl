# OpenROAD session setup

source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set level_dir $::env(LEVEL_DIR)
set sdc_file $::env(SDC_FILE)
set top_layer $::env(TOP_LAYER)
file mkdir $build_dir/reports

# Level settings
# A level with macros or hardened blocks lists their views here as
# extra_lefs and extra_libs (a dict by corner).
set extra_lefs {}
set extra_libs {}
if {[file exists $level_dir/settings.tcl]} {
    source $level_dir/settings.tcl
}

# Keep runs repeatable
set_thread_count 6

proc read_corners {corners} {
    global platform_dir extra_libs
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set libs [corner_libs $corner]
        if {[dict exists $extra_libs $corner]} {
            lappend libs {*}[dict get $extra_libs $corner]
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_platform_lefs {} {
    global tech_lef cell_lefs extra_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $extra_lefs] {
        read_lef $lef
    }
}

# Read the flow constraints
# The flow leaves test_mode and scan_en free, so that shift paths get hold
# repair together with functional paths.
proc read_flow_constraints {} {
    global sdc_file
    set ::free_test_pins 1
    source $sdc_file
}

proc set_parasitic_estimates {} {
    global platform_dir min_signal_layer min_clock_layer top_layer
    source $platform_dir/setRC.tcl
    # Estimate clock wires on M5, where the tree is routed, instead of the
    # platform's average of 51 ohm/um.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $min_signal_layer-$top_layer -clock $min_clock_layer-$top_layer
}

proc open_stage {name corners} {
    global build_dir place_dont_use
    puts "open: $name.odb with corners $corners"
    read_db $build_dir/$name.odb
    read_corners $corners
    set_dont_use $place_dont_use
    set_parasitic_estimates
    read_flow_constraints
}

# Save a stage
# Buffers added by the placer and the resizer have no supply until they are
# connected here.
proc save_stage {name} {
    global build_dir
    global_connect
    write_db $build_dir/$name.odb
    puts "save: $build_dir/$name.odb"
}

# Cell count, area and threshold voltage mix
proc cell_summary {} {
    set cells 0
    set area 0.0
    set by_vt {L 0 R 0 SL 0}
    set flops 0
    set scan_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            dict incr by_vt $vt
        }
        if {[string match DFF* $name]} { incr flops }
        if {[string match SDF* $name]} { incr scan_flops }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area [expr {$area / $dbu / $dbu}]
    set slvt [expr {$cells ? 100.0 * [dict get $by_vt SL] / $cells : 0}]
    return [list cells $cells area $area lvt [dict get $by_vt L] rvt [dict get $by_vt R] \
        slvt [dict get $by_vt SL] slvt_pct $slvt flops $flops scan_flops $scan_flops]
}

# Worst paths as slack, delay, start and end
# The delay runs from the start pin (a register output or an input port) to
# the end pin, so it leaves out clock to output and the port budget.
proc report_worst_paths {count} {
    set lines {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set path [$path_end path]
        set start_path [$path start_path]
        set start [get_full_name [$start_path pin]]
        set end [get_full_name [$path pin]]
        lappend lines [format "%8.1f %8.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
            [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$start_path arrival]}]] $start $end]
    }
    return $lines
}

# Summary of a stage
# Figures go to the stage's report and to the log. Setup is worst at SS and
# hold at FF when both corners are loaded.
proc report_stage {name} {
    global build_dir
    set summary [cell_summary]
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {$core_area > 0 ? 100.0 * [dict get $summary area] / $core_area : 0}]
    set lines {}
    lappend lines [format "stage %s" $name]
    lappend lines [format "cells %d, area %.1f um2, utilization %.1f%% of %.1f um2" \
        [dict get $summary cells] [dict get $summary area] $utilization $core_area]
    lappend lines [format "flops %d, scan flops %d" [dict get $summary flops] [dict get $summary scan_flops]]
    lappend lines [format "LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $summary lvt] \
        [dict get $summary rvt] [dict get $summary slvt] [dict get $summary slvt_pct]]
    if {[llength [sta::all_clocks]]} {
        lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
        lappend lines [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        lappend lines "worst paths: slack, delay, start -> end"
        lappend lines {*}[report_worst_paths 20]
    }
    set file [open $build_dir/reports/$name.rpt w]
    foreach line $lines {
        puts $file $line
        puts "report: $line"
    }
    close $file
}
