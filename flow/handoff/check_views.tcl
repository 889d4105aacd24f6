# Hand-off view checks

source [file dirname [info script]]/../common/platform.tcl

set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set check $::env(VIEW_CHECK)
set_thread_count $::env(VIEW_THREADS)

proc fail {message} {
    error "check: FAIL $message"
}

# Note a figure for the hand-off note
proc note {key value} {
    global view_dir
    set file [open $view_dir/summary a]
    puts $file "$key $value"
    close $file
    puts "check: $key $value"
}

# Compare two lists of names
proc same_names {what expected found} {
    set missing {}
    foreach name $expected {
        if {$name ni $found} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $found {
        if {$name ni $expected} {
            lappend extra $name
        }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "$what: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    }
}

# Read the outline, cell count and pins of the final layout
set file [open $::env(LAYOUT_DEF)]
set layout_pins {}
set in_pins 0
while {[gets $file line] >= 0} {
    if {$in_pins} {
        if {[string match "END PINS*" $line]} break
        if {[regexp {^\s*- (\S+) \+ NET .*\+ USE (\w+)} $line -> name use]} {
            dict set layout_pins $name $use
        }
        continue
    }
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
    regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> die_width die_height
    regexp {^COMPONENTS (\d+) ;} $line -> component_count
    if {[regexp {^PINS (\d+) ;} $line -> pin_count]} {
        set in_pins 1
    }
}
close $file
foreach {name statement} {def_units UNITS die_width DIEAREA component_count COMPONENTS pin_count PINS} {
    if {![info exists $name]} {
        fail "$::env(LAYOUT_DEF) has no readable $statement line"
    }
}
if {[dict size $layout_pins] != $pin_count} {
    fail "$::env(LAYOUT_DEF) lists $pin_count pins and describes [dict size $layout_pins]"
}
set supply_pins {}
set signal_pins {}
dict for {name use} $layout_pins {
    if {$use in {POWER GROUND}} {
        lappend supply_pins $name
    } else {
        lappend signal_pins $name
    }
}
puts "check: $design layout [expr {double($die_width) / $def_units}] x [expr {double($die_height) / $def_units}] um,\
    $pin_count pins ([llength $supply_pins] supply), $component_count cells"

if {$check eq "abstract"} {
    # Check the abstract against the layout
    read_lef $tech_lef
    read_lef $view_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$design.lef holds no macro $design"
    }
    if {[$master getType] ne "BLOCK"} {
        fail "$design.lef gives $design class [$master getType], not BLOCK"
    }
    set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[$master getWidth] * $def_units != $die_width * $lef_units
        || [$master getHeight] * $def_units != $die_height * $lef_units} {
        fail "$design.lef is [expr {double([$master getWidth]) / $lef_units}] x [expr {double([$master getHeight]) / $lef_units}] um,\
            the layout [expr {double($die_width) / $def_units}] x [expr {double($die_height) / $def_units}] um"
    }
    set lef_pins {}
    set lef_signal_pins {}
    foreach mterm [$master getMTerms] {
        lappend lef_pins [$mterm getName]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_signal_pins [$mterm getName]
        }
        if {![llength [$mterm getMPins]]} {
            fail "$design.lef pin [$mterm getName] has no shape"
        }
    }
    same_names "$design.lef pins against the layout's" [dict keys $layout_pins] $lef_pins
    same_names "$design.lef signal pins against the layout's" $signal_pins $lef_signal_pins
    set outline_area [expr {double([$master getWidth]) * [$master getHeight] / $lef_units / $lef_units}]
    note outline "[expr {double([$master getWidth]) / $lef_units}] x [expr {double([$master getHeight]) / $lef_units}]"
    note pins "[llength $lef_pins] ([llength $lef_signal_pins] signal)"

    # Check the timing models against the abstract
    # The models list the supply pins as plain inputs, so they are allowed
    # but not required.
    source $platform_dir/liberty_suppressions.tcl
    foreach corner {SS FF} {
        set library ${design}_$corner
        read_liberty $view_dir/$library.lib
        set cell [get_lib_cells -quiet $library/$design]
        if {![llength $cell]} {
            fail "$library.lib has no cell $design"
        }
        set model_pins {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_bus]} {
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    lappend model_pins [get_name [$bits next]]
                }
                $bits finish
            } else {
                lappend model_pins [get_name $port]
            }
        }
        $ports finish
        set model_signal_pins {}
        foreach name $model_pins {
            if {$name ni $supply_pins} {
                lappend model_signal_pins $name
            }
        }
        same_names "$library.lib signal pins against $design.lef" $lef_signal_pins $model_signal_pins

        # The model's area is its cells' area, which must fit the outline
        set area [get_property $cell area]
        if {!($area > 0 && $area <= $outline_area)} {
            fail "$library.lib gives $design an area of $area um2 against an outline of $outline_area um2"
        }

        # Hold each model to its corner's operating point in the kit
        set nominal {}
        foreach model [list $view_dir/$library.lib [lsearch -inline -glob [corner_libs $corner R] *_SEQ_*]] {
            set file [open $model]
            set header [read $file 20000]
            close $file
            if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]
                || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature]} {
                fail "[file tail $model] gives no nominal voltage and temperature"
            }
            lappend nominal [list [expr {double($voltage)}] [expr {double($temperature)}]]
        }
        if {[lindex $nominal 0] ne [lindex $nominal 1]} {
            fail "$library.lib is at [lindex $nominal 0] (V, C), the kit's $corner cells at [lindex $nominal 1]"
        }
        note area_$corner [format %.1f $area]
        note conditions_$corner "[lindex $nominal 0 0] V, [format %g [lindex $nominal 0 1]] C"
        puts "check: $library.lib has [llength $model_signal_pins] signal pins"
    }
    puts "check: $design abstract and timing models pass"
    exit
}

# Read the netlist with the layout and timing views of its cells
if {$check ni {func capture shift}} {
    fail "unknown check $check"
}
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat [corner_libs SS] $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
set block [ord::get_db_block]

# Check the netlist against the layout
set cells [llength [$block getInsts]]
if {$cells != $component_count} {
    fail "$design.v has $cells cells, the layout $component_count"
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
same_names "$design.v ports against the layout's signal pins" $signal_pins $ports

# Every cell without a timing view must be physical only
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical 0
dict for {name master} $masters {
    if {[llength [get_lib_cells -quiet */$name]]} continue
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
        fail "$design.v uses $name, which has no timing view"
    }
    incr physical
}
puts "check: $design.v links with $cells cells of [dict size $masters] masters, $physical of them physical only"

# Check the mode's constraints
read_sdc $view_dir/${design}_$check.sdc
if {![llength [all_clocks]]} {
    fail "${design}_$check.sdc defines no clock"
}
set test_values {func {0 0} capture {1 0} shift {1 1}}
foreach port {test_mode scan_en} value [dict get $test_values $check] {
    set found [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$found ne $value} {
        fail "${design}_$check.sdc sets $port to $found, the $check mode needs $value"
    }
}
set periods {}
foreach clock [all_clocks] {
    lappend periods "[get_name $clock] [format %g [get_property $clock period]]"
}
note periods_$check [join $periods {, }]

# Check the parasitics with the functional mode
# A driver may lack parasitics only where its net has no load and so no
# wire.
if {$check eq "func"} {
    read_spef $view_dir/$design.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [split [sta::redirect_string_end] \n]
    set sections [lsearch -all -regexp $report {^Found \d+ (partially )?unannotated drivers}]
    if {[llength $sections] != 2} {
        fail "the parasitic annotation report has no two sections"
    }
    lassign $sections first second
    regexp {^Found (\d+)} [lindex $report $first] -> listed
    regexp {^Found (\d+)} [lindex $report $second] -> partial
    if {$partial} {
        fail "$design.spef leaves $partial drivers partly without parasitics"
    }
    set unannotated 0
    foreach line [lrange $report $first+1 $second-1] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "the parasitic annotation report names $name, which is no pin"
        }
        set loads [$pin connected_pin_iterator]
        while {[$loads has_next]} {
            set load [$loads next]
            if {$load ne $pin && [$load is_load]} {
                fail "$design.spef has no parasitics for $name, which drives [get_full_name $load]"
            }
        }
        $loads finish
        incr unannotated
    }
    if {$unannotated != $listed} {
        fail "the parasitic annotation report counts $listed drivers without parasitics and names $unannotated"
    }
    note unannotated_drivers $unannotated
    note setup_slack_SS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    note hold_slack_SS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "check: $design netlist and $check constraints pass"
