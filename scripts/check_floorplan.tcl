# Floorplan and scan targets

# Inputs
set failed {}
set passed 0
set missing {}
foreach name {DESIGN DATABASE TOP_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing "environment variable $name is not set"
    }
}
if {![llength $missing]} {
    set design $::env(DESIGN)
    set database $::env(DATABASE)
    set top_layer $::env(TOP_LAYER)
    set limits_file signoff/$design.limits.toml
    if {$design ni {cae_tile cae_top}} {
        lappend missing "design $design is neither cae_tile nor cae_top"
    }
    foreach file [list $database $limits_file] {
        if {![file readable $file]} {
            lappend missing "$file is missing"
        }
    }
}
if {[llength $missing]} {
    foreach problem $missing {
        puts "check: FAIL input: $problem"
    }
    puts "check: 0 passed, 1 failed"
    exit 1
}
source flow/common/platform.tcl
puts "check: floorplan and scan targets of $design in $database"

proc verdict {name problems {detail ""}} {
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
        puts "check: pass $name$detail"
        incr passed
    }
}

# Read the routing limits
set file [open $limits_file]
set limits [read $file]
close $file
set limit_layer ""
set limit_supply_layer ""
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc layer_level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

# Find the macros
set tiles {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "cae_tile"} {
        lappend tiles $inst
    } elseif {[$master getName] eq "fakeram_256x128"} {
        lappend srams $inst
    } elseif {![$master isBlock]} {
        lappend cells $inst
    }
}

# Every cell placed
set problems {}
foreach inst [concat $tiles $srams $cells] {
    if {![$inst isPlaced]} {
        lappend problems "[plain [$inst getName]] is not placed"
    }
}
verdict "every instance is placed" $problems ", [llength $cells] cells"

# Utilization
# The tile's die is sized to hold the routed cells at 60%, and the clock tree
# and repair add 4% of cell area after placement, so the placed cells must
# fill 60 / 1.04 = 57.7% of the die. The 2-point tolerance covers the
# buffers that global placement removes, about 1.5% of cell area. The top's
# free area is reported only.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_box [$block getDieArea]
set die_area [expr {[um [$die_box dx]] * [um [$die_box dy]]}]
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst [concat $tiles $srams] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set die_fill [expr {100.0 * $cell_area / $die_area}]
set problems {}
if {$design eq "cae_tile" && abs($die_fill - 60.0 / 1.04) > 2.0} {
    lappend problems [format "cells fill %.1f%% of the %.1f um2 die, outside 55.7%% to 59.7%%" $die_fill $die_area]
}
verdict "utilization" $problems [format ", cells %.1f%% of the %.1f um2 die, %.1f%% of %.1f um2 free core" \
    $die_fill $die_area $utilization [expr {$core_area - $macro_area}]]

# Keep-outs
# No cell may lie within the 2.16 um halo of a macro or in a channel
# between two tiles.
set halo [expr {round(2.16 * $dbu)}]
set problems {}
set zones {}
foreach inst [concat $tiles $srams] {
    set box [$inst getBBox]
    lappend zones [list [plain [$inst getName]] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row [lsort -integer -index 1 [lmap inst $tiles {list $inst [[$inst getBBox] xMin]}]]
for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row [expr {$index - 1}] 0] getBBox]
    set east [[lindex $row $index 0] getBBox]
    lappend zones [list "channel $index" [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend problems "[plain [$inst getName]] lies in the keep-out of $name"
        }
    }
}
verdict "keep-outs" $problems ", [llength $zones] zones"

# Pin sides
set die [$block getDieArea]
set pin_sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    dict set pin_sides $name [list $sides [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set problems {}
if {$design eq "cae_tile"} {
    set rules {
        {chain_in_*} west
        {chain_out_*} east
        * south
    }
} else {
    set rules {
        {s_act_*} west
        {s_wgt_*} west
        {m_res_*} east
        {drain_*} east
        {s_axi_*} centre
        irq centre
        clk centre
        axi_clk centre
        rst_n centre
        axi_rst_n centre
        * ends
    }
    # Name the row's span and the channel between T7 and T8
    set tile_edges [lsort -real [lmap inst $tiles {um [[$inst getBBox] xMin]}]]
    set row_west [lindex $tile_edges 0]
    set row_east [expr {[lindex $tile_edges end] + [um [[[lindex $tiles 0] getMaster] getWidth]]}]
    set centre [expr {([lindex $tile_edges 7] + [um [[[lindex $tiles 0] getMaster] getWidth]] + [lindex $tile_edges 8]) / 2}]
}
dict for {name placement} $pin_sides {
    lassign $placement sides x
    foreach {pattern want} $rules {
        if {[string match $pattern $name]} break
    }
    switch $want {
        centre {
            if {$sides ne "north" || abs($x - $centre) > 60.0} {
                lappend problems [format "%s is on {%s} at x %.1f, not north within 60 um of %.1f" $name $sides $x $centre]
            }
        }
        ends {
            if {$sides ne "north" || ($x > $row_west && $x < $row_east)} {
                lappend problems [format "%s is on {%s} at x %.1f, not north over an end region" $name $sides $x]
            }
        }
        default {
            if {$sides ne $want} {
                lappend problems "$name is on {$sides}, not $want"
            }
        }
    }
}
verdict "pin sides" $problems ", [dict size $pin_sides] pins"

# Number the tiles by their tied tile_id
proc tile_number {inst} {
    set number 0
    for {set bit 0} {$bit < 4} {incr bit} {
        set driver [[[$inst findITerm "tile_id\[$bit\]"] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
            set number [expr {$number | (1 << $bit)}]
        }
    }
    return $number
}

if {$design eq "cae_top"} {
    # Tiles in one row, T0 to T15 from west to east, all R0
    set problems {}
    if {[llength $tiles] != 16} {
        lappend problems "[llength $tiles] tiles, expected 16"
    }
    set order [lsort -integer -index 1 [lmap inst $tiles {list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]}]]
    set index 0
    foreach entry $order {
        lassign $entry inst x y
        set name [plain [$inst getName]]
        if {[$inst getOrient] ne "R0"} {
            lappend problems "$name is [$inst getOrient], not R0"
        }
        if {$y != [lindex $order 0 2]} {
            lappend problems "$name is out of the row"
        }
        if {[tile_number $inst] != $index} {
            lappend problems "$name has tile_id [tile_number $inst] in place $index from the west"
        }
        incr index
    }

    # SRAMs in facing pairs, MY to the west and R0 to the east
    set mirrored {}
    set upright {}
    foreach inst $srams {
        switch [$inst getOrient] {
            MY { lappend mirrored $inst }
            R0 { lappend upright $inst }
            default { lappend problems "[plain [$inst getName]] is [$inst getOrient], not MY or R0" }
        }
    }
    if {[llength $srams] != 8 || [llength $mirrored] != 4} {
        lappend problems "[llength $srams] SRAMs with [llength $mirrored] mirrored, expected 8 in four pairs"
    }
    foreach west $mirrored {
        set west_box [$west getBBox]
        set partner ""
        foreach east $upright {
            set east_box [$east getBBox]
            set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
            if {[$east_box yMin] == [$west_box yMin] && $gap > 0 && $gap <= 20.0} {
                set partner $east
            }
        }
        if {$partner eq ""} {
            lappend problems "[plain [$west getName]] faces no R0 SRAM within 20 um to its east"
        }
    }
    verdict "macro orientation" $problems ", 16 tiles R0 west to east, [llength $mirrored] SRAM pairs"

    # Channels between neighbouring tiles
    set problems {}
    set widths {}
    for {set index 1} {$index < [llength $order]} {incr index} {
        set west [lindex $order [expr {$index - 1}] 0]
        set east [lindex $order $index 0]
        set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        lappend widths $width
        if {$width <= 0 || $width > 10.0} {
            lappend problems [format "channel T%d to T%d is %.3f um" [expr {$index - 1}] $index $width]
        }
    }
    verdict "channel widths" $problems [format ", %.3f to %.3f um" \
        [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]
}

# Scan chains
# Each chain is traced from its scan_in port through buffers, inverters and
# scan_en gates, scan flops (SI to QN) and tiles (scan_in[k] to scan_out[k])
# to a scan_out port. A tile's own chains are checked on the tile.
# An AND gate with one input on scan_en passes the chain in shift
proc scan_gate {inst} {
    global block
    if {![string match AND2* [[$inst getMaster] getName]]} {
        return 0
    }
    set enable [[$block findBTerm scan_en] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $enable} {
            return 1
        }
    }
    return 0
}

proc chain_steps {net} {
    global scan_flop_pattern
    set steps {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend steps [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp $scan_flop_pattern $master] && $pin eq "SI"} {
                lappend steps [list flop $inst]
            } elseif {$master eq "cae_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend steps [list tile $inst $chain]
            } elseif {[regexp {^(BUF|INV|HB)} $master] || [scan_gate $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $steps
}

set expected_chains [expr {$design eq "cae_tile" ? 2 : 36}]
set problems {}
set on_chain {}
set chain_lengths {}
for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] is missing or drives nothing"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set tiles_passed 0
    set end ""
    while {$end eq ""} {
        set steps [chain_steps $net]
        if {[llength $steps] != 1} {
            set next {}
            foreach step $steps {
                lappend next [expr {[lindex $step 0] eq "port" ? [lindex $step 1] : [plain [[lindex $step 1] getName]]}]
            }
            set end "a fork or break after $flops flops (next: [join [lrange $next 0 2] {, }])"
            break
        }
        lassign [lindex $steps 0] kind object index
        switch $kind {
            port {
                set end $object
            }
            flop {
                if {[dict exists $on_chain $object]} {
                    set end "a loop at [plain [$object getName]]"
                    break
                }
                dict set on_chain $object $chain
                incr flops
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set end "an open output at [plain [$object getName]]"
                }
            }
            tile {
                incr tiles_passed
                set net [[$object findITerm "scan_out\[$index\]"] getNet]
                if {$net eq "NULL"} {
                    set end "an open scan_out\[$index\] of [plain [$object getName]]"
                }
            }
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain from scan_in\[$chain\] ends at $end"
    } elseif {$flops == 0 && $tiles_passed == 0} {
        lappend problems "chain $chain passes no flop and no tile"
    }
    lappend chain_lengths $flops
}
set scan_flops 0
foreach inst $cells {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain $inst]} {
            lappend problems "[plain [$inst getName]] is on no chain"
        }
    }
}
if {[$block findBTerm "scan_in\[$expected_chains\]"] ne "NULL"} {
    lappend problems "more than $expected_chains scan inputs"
}
verdict "scan chains" $problems ", $expected_chains chains over [dict size $on_chain] of $scan_flops scan flops"

# Routing layers
# The flow's top layer must be the limit's, no pin or wire may lie above it,
# and the supply must reach its own top layer and go no higher.
set problems {}
if {$limit_layer eq "" || $limit_supply_layer eq ""} {
    lappend problems "$limits_file gives no top_layer or top_supply_layer"
}
if {$top_layer ne $limit_layer} {
    lappend problems "the flow routes up to $top_layer, the limit is $limit_layer"
}
set signal_level [layer_level $limit_layer]
set supply_level [layer_level $limit_supply_layer]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$supply && $level != $supply_level} {
                lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
            } elseif {!$supply && $level > $signal_level} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [$wire getTechLayer]
                if {[$layer getRoutingLevel] > 0} {
                    dict set supply_layers [$layer getName] [$layer getRoutingLevel]
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_level} {
                lappend problems "net [plain [$net getName]] is routed on [$layer getName]"
                break
            }
        }
    }
}
set highest [tcl::mathfunc::max 0 {*}[dict values $supply_layers]]
if {$highest != $supply_level} {
    lappend problems "the supply grid reaches routing level $highest, the limit is $limit_supply_layer"
}
if {$design eq "cae_top"} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers $layer]} {
            lappend problems "the supply mesh has no straps on $layer"
        }
    }
}
verdict "routing layers" $problems ", signals up to $top_layer, supply on [lsort [dict keys $supply_layers]]"

puts "check: $passed passed, [llength $failed] failed"
if {[llength $failed]} {
    exit 1
}
