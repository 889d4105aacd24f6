# Top clock tree

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clock_trunk.tcl

open_top_stage 3_place {SS FF}
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on one macro tree with the tiles and
# clock them well before their own registers. Each SRAM joins the register
# tree after it is built instead.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set clock_pin [$inst findITerm clk]
    dict set srams $inst [$clock_pin getNet]
    $clock_pin disconnect
}
puts "cts: [dict size $srams] SRAM clock pins held off the tree"

# Take the core clock's sinks off the port
# Registers go to the trunk's taps, clock gates to the nets that feed the
# taps' buffers, one buffer earlier, since the gate itself and the tree below
# it come on top, and each tile to a buffer of its own on the trunk node that
# reaches it early by the tile's own insertion delay.
set clk_net [[$block findBTerm clk] getNet]
set core_sinks {}
set gate_sinks {}
set tile_sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal]} {
        error "cts: the clk port net has a driver inside the macro"
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gate_sinks $iterm
    } elseif {$master eq "cae_tile"} {
        lappend tile_sinks $iterm
    } else {
        lappend core_sinks $iterm
    }
}
foreach iterm [concat $core_sinks $gate_sinks $tile_sinks] {
    $iterm disconnect
}
puts "cts: [llength $core_sinks] register clock pins, [llength $gate_sinks] clock gates, [llength $tile_sinks] tiles"

# Build the trunk along the middle of the spine
set halo 2.16
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set spine_low [ord::dbu_to_microns [$core yMin]]
set spine_high [expr {[ord::dbu_to_microns [[[lindex [numbered_tiles] 0] getBBox] yMin]] - $halo}]
set trunk_y [expr {($spine_low + $spine_high) / 2.0}]
set trunk_levels 5
set trunk_count 0
# The port enters on the north edge, so a first buffer below it drives the
# root at the spine.
set port_box [[$block findBTerm clk] getBBox]
set entry_net [trunk_buffer $cts_root_buffer [ord::dbu_to_microns [$port_box xMin]] \
    [expr {[ord::dbu_to_microns [$core yMax]] - 2 * $row_height}] $clk_net]
set taps [lsort -real -index 2 [trunk_node $cts_root_buffer 0 $trunk_levels \
    [expr {($core_x0 + $core_x1) / 2.0}] $trunk_y [expr {$core_x1 - $core_x0}] $entry_net 160.0]]
set tap_pitch [expr {($core_x1 - $core_x0) / [llength $taps]}]
puts [format "cts: trunk of %d buffers to %d taps %.1f um apart at y %.1f um" \
    $trunk_count [llength $taps] $tap_pitch $trunk_y]

proc nearest_tap {iterm} {
    global taps tap_pitch core_x0
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set index [expr {int(floor(($x - $core_x0) / $tap_pitch))}]
    return [lindex $taps [expr {max(0, min([llength $taps] - 1, $index))}]]
}
foreach iterm $core_sinks {
    $iterm connect [lindex [nearest_tap $iterm] 0]
}
set gated_nets {}
foreach iterm $gate_sinks {
    $iterm connect [lindex [nearest_tap $iterm] 1]
    lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
}

# Build the local trees
# Each tap, each clock gate's output and the axi_clk port get a tree of
# their own. Dummy loads are left out, because the builder finds no layout for the inverter that it
# picks for them (CTS-0118).
set axi_net [[$block findBTerm axi_clk] getNet]
set loaded_taps {}
foreach tap $taps {
    if {[llength [[lindex $tap 0] getITerms]] > 1} {
        lappend loaded_taps $tap
    }
}
set clock_roots [concat [lmap tap $loaded_taps {[lindex $tap 0] getName}] \
    [lmap net $gated_nets {$net getName}] [list [$axi_net getName]]]
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $clock_roots " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the branches
# A branch is a tap, a clock gate's output, a tile's buffer or the axi_clk
# port. Its arrival is the mean over its registers at SS, a tile counting as
# its insertion delay after its clock pin. Every branch is
# brought to the latest by delay buffers at its root. axi_clk is balanced to
# the same arrival, because the paths between the two clocks are timed.
set tile_insertion [tile_insertion_delay]
puts [format "cts: tile insertion delay %.1f ps" $tile_insertion]

set delay_master [lindex $cts_buffers 0]

# Trunk nodes with their location and arrival
# The taps are left out, since delay is added at their roots.
proc trunk_nodes {} {
    global taps
    set tap_nets [lmap tap $taps {[lindex $tap 0] getName}]
    set nodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clk_trunk_\d+$} [$inst getName]]} continue
        if {[[[$inst findITerm Y] getNet] getName] in $tap_nets} continue
        lappend nodes [list [[$inst findITerm Y] getNet] [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
            [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
    return $nodes
}

# The latest trunk node within reach of x that arrives by limit, or the
# earliest within reach if none does
proc pick_node {nodes x limit reach} {
    set best ""
    set earliest ""
    foreach node $nodes {
        lassign $node net node_x arrival
        if {abs($node_x - $x) > $reach} continue
        if {$earliest eq "" || $arrival < [lindex $earliest 2]} {
            set earliest $node
        }
        if {$arrival <= $limit && ($best eq "" || $arrival > [lindex $best 2])} {
            set best $node
        }
    }
    return [expr {$best ne "" ? $best : $earliest}]
}

# Give each tile a clock buffer of its own, first on the net that feeds the
# nearest tap's buffer
set tile_buffers {}
foreach iterm $tile_sinks {
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [$box yMin]]
    incr trunk_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] clk_delay_tile_$trunk_count]
    [$buffer findITerm A] connect [lindex [nearest_tap $iterm] 1]
    set tile_net [odb::dbNet_create $block clk_delay_tile_${trunk_count}_out]
    $tile_net setSigType CLOCK
    [$buffer findITerm Y] connect $tile_net
    $iterm connect $tile_net
    $buffer setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu [expr {$pin_y - $halo - $row_height}]]
    $buffer setPlacementStatus PLACED
    lappend tile_buffers $buffer
}
estimate_parasitics -placement

# Move the clock gates and the tiles up the trunk
# Each gate's branch and each tile lie a delay of their own after the trunk
# node that feeds them: the gate and the tree below it, or the tile's buffer
# and insertion delay. Each moves to the latest trunk node within 200 um
# that brings it to the taps' arrival, so that little delay is left to add.
set means [branch_arrivals]
set tap_target 0.0
foreach tap $loaded_taps {
    set name [[lindex $tap 0] getName]
    if {[dict exists $means $name]} {
        set tap_target [expr {max($tap_target, [dict get $means $name])}]
    }
}
set nodes [trunk_nodes]
set movable {}
foreach iterm $gate_sinks {
    lappend movable $iterm [[[$iterm getInst] findITerm GCLK] getNet]
}
foreach buffer $tile_buffers {
    lappend movable [$buffer findITerm A] [[$buffer findITerm Y] getNet]
}
foreach {input branch_net} $movable {
    set branch [$branch_net getName]
    set input_pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
    set own_delay [expr {[dict get $means $branch] - [get_property $input_pin arrival_max_rise]}]
    set x [ord::dbu_to_microns [lindex [[$input getInst] getLocation] 0]]
    set node [pick_node $nodes $x [expr {$tap_target - $own_delay - 20.0}] 200.0]
    $input disconnect
    $input connect [lindex $node 0]
    puts [format "cts: %s (%.1f ps after its node) on %s at %.1f ps" [[$input getInst] getName] \
        $own_delay [[lindex $node 0] getName] [lindex $node 2]]
}

# Repeat long stubs off the trunk
# A gate or a tile's buffer may now hang on a trunk node up to 200 um away,
# on a stub that no tree buffers. On the top of 2aa9cc1 such stubs gave the
# result FIFO's entry clock gates 0.53 ns of slew at their clock pins at FF,
# against the limit of 0.32 ns (runs/top_ring_fence.rst). A stub longer than
# 40 um from the nearest trunk buffer on its node's net gets a buffer at its
# middle, which halves each wire and quarters its delay; the balancing below
# then counts the buffer in its branch. Other gates and tiles' buffers on
# the net do not count as near: measured to any pin, the result FIFO's
# eleven gates stood near each other and none was buffered.
set stubs 0
foreach {input branch_net} $movable {
    set node_net [$input getNet]
    set box [$input getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach iterm [$node_net getITerms] {
        if {![regexp {^clk_trunk_\d+$} [[$iterm getInst] getName]]} continue
        set other [$iterm getBBox]
        set ox [expr {([$other xMin] + [$other xMax]) / 2}]
        set oy [expr {([$other yMin] + [$other yMax]) / 2}]
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $ox $oy]
        }
    }
    lassign $nearest distance ox oy
    if {$nearest eq "" || [ord::dbu_to_microns $distance] <= 40.0} continue
    incr stubs
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] clk_stub_$stubs]
    set stub_net [odb::dbNet_create $block clk_stub_${stubs}_out]
    $stub_net setSigType CLOCK
    [$buffer findITerm A] connect $node_net
    [$buffer findITerm Y] connect $stub_net
    $input disconnect
    $input connect $stub_net
    $buffer setLocation [expr {($ox + $x) / 2}] [expr {($oy + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s %.1f um from the trunk on %s, buffered at the middle" [[$input getInst] getName] \
        [ord::dbu_to_microns $distance] [$node_net getName]]
}
puts "cts: $stubs long stubs buffered"
estimate_parasitics -placement

# Add delay at the roots of the early branches
# The target is fixed at the latest branch, and the number of buffers that
# a branch still needs follows from what its earlier buffers gave.
set means [branch_arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
set sorted [lsort -real -stride 2 -index 1 $means]
puts [format "cts: %d branches from %.1f to %.1f ps before balancing" [dict size $means] \
    [lindex $sorted 1] $target]
foreach {branch mean} [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
    puts [format "cts:   %-48s %7.1f ps" $branch $mean]
}
set history {}
for {set round 1} {$round <= 8} {incr round} {
    set inserted 0
    set next_history {}
    dict for {branch mean} $means {
        set deficit [expr {$target - $mean}]
        if {$deficit < 10.0} continue
        set rate 30.0
        if {[dict exists $history $branch]} {
            lassign [dict get $history $branch] before count
            set rate [expr {min(150.0, max(15.0, ($mean - $before) / $count))}]
        }
        set count [expr {max(1, int(floor($deficit / $rate)))}]
        set net [delay_group [[ord::get_db_block] findNet $branch] $count $delay_master]
        dict set next_history [$net getName] [list $mean $count]
        incr inserted $count
    }
    set history $next_history
    if {!$inserted} break
    estimate_parasitics -placement
    set means [branch_arrivals]
    puts [format "cts: round %d inserted %d delay buffers, branches from %.1f to %.1f ps" $round $inserted \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}
set sorted [lsort -real -stride 2 -index 1 $means]
puts [format "cts: %d branches from %.1f to %.1f ps after balancing" [dict size $means] \
    [lindex $sorted 1] [lindex $sorted end]]

# Hang each SRAM on the leaf net of its wrapper's nearest register
dict for {sram root_net} $srams {
    set prefix [regsub {macro$} [$sram getName] {}]
    set box [$sram getBBox]
    set pin_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach inst [$block getInsts] {
        if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no register of [$sram getName] on the clock tree"
    }
    [$sram findITerm clk] connect [[$nearest findITerm CLK] getNet]
    puts "cts: [$sram getName] clocked with [$nearest getName]"
}
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $legalize_reach

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew
report_stage 4_1_cts_before_repair

# Repair hold at SS and FF
# Setup is not repaired here: the worst placed paths miss by 1.5 to 1.7 ns
# because the network stages were placed far from their hops, which repair
# cannot mend, and its setup passes over those 600 endpoints ran for more
# than half an hour without progress. Setup stays open until the placement
# holds the stages in place, and hold is repaired even where that costs
# setup on the failing paths. The clock's insertion of about 1 ns leaves
# each branch some 50 ps of derate against its neighbours, which took more
# than the default share of hold buffers (RSZ-0060 at 11,506), so the share is
# lifted.
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 100
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
save_stage 4_cts
