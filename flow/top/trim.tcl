# Top trim ECO on the routed database: flavour swaps only

source [file dirname [info script]]/open.tcl

set ::clock_tree_built 1
# TRIM_FROM is the routed stage that the trim reads, with its parasitics,
# and TRIM_TO the stage written; the make file sets them.
foreach name {TRIM_FROM TRIM_TO} {
    if {![info exists ::env($name)]} {
        error "trim: $name is not set"
    }
}
set from_stage $::env(TRIM_FROM)
set to_stage $::env(TRIM_TO)
open_top_stage $from_stage {SS FF}
set block [ord::get_db_block]
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$from_stage.spef
}
# Port budgets count from the register whose clock arrival is nearest the
# mean, which the constraints pick when they are read: read before the
# parasitics, they took another register than sign-off, and the top of
# 8fd8794 met setup at +0.1 ps here and missed by 14.8 ps at sign-off on
# s_act_valid (runs/top_stub_trim.rst). They are read again on the routed
# parasitics, which are then read again for the loads that they set.
read_flow_constraints
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$from_stage.spef
}
set_thread_count 12
report_stage ${to_stage}_before

# Note each cell's footprint and place as routed
# The cell flavours differ only in their threshold implant, so a cell that
# changes flavour keeps its wires and the routed database stays valid
# without any routing. An earlier trim that also added delay, slew and hold
# buffers had its detailed routing redo the whole top and stop with
# DRT-1231 on an unchanged register's pin (runs/top_eco_pass.rst).
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
}
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [footprint $inst] [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before [llength [$block getNets]]

# The resizer's timing callbacks need the incremental global router open.
global_route -start_incremental

# Speed the drivers of slow clock pins
# On the top of 2aa9cc1 sign-off found one register clock pin at 74.4 ps at
# TT, over its limit of 60 ps, on a leaf buffer with ten pins
# (runs/top_ring_fence.rst). Clock pins over 78 ps at SS (about 56 ps at TT)
# get a faster driver, before setup and hold are repaired around them.
source [file dirname [info script]]/vt_trim.tcl
set clock_count [clock_slew_swaps 78.0]

# Repair setup by flavour swaps
# On the repaired top of d3a377c, swaps alone took the worst setup slack
# from -485.0 to -249.7 ps in a minute (runs/top_eco_pass.rst). Swaps keep
# 20 ps of margin, because the top of 8fd8794 met setup here at +0.1 ps and
# missed by 14.8 ps at sign-off on s_act_valid, whose data path sign-off
# timed 18 ps slower for a cause not yet found (runs/top_stub_trim.rst).
repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp
report_worst_slack -max -digits 1
# With TRIM_LEAF_SWAPS set (the second trim), registers that still miss
# setup get a slower clock leaf where hold allows: on the repaired top of
# 8305ca6 drain_valid to drain.ready_q missed by 6.4 ps with every cell of
# its data path already SLVT (runs/top_repair_route.rst).
set leaf_count 0
if {[info exists ::env(TRIM_LEAF_SWAPS)] && $::env(TRIM_LEAF_SWAPS) ne ""} {
    set leaf_count [leaf_setup_swaps 5 $::env(TRIM_LEAF_SWAPS)]
}

# Repair slew and hold by flavour swaps
# On the top of 2aa9cc1 the second routing pass left slew misses at 153 pins
# (long-wire buffers) and hold misses of up to 27.6 ps at SS and FF, which
# the ECO before it had met with 25 ps of margin on the first pass's wires
# (runs/top_ring_fence.rst). Adding buffers here would need routing, which
# on the routed top did not converge, so drivers of slow nets are made
# faster and cells on short paths slower, each one flavour at a time. Slew
# goes first, since faster drivers take hold slack. A driver is sped up only
# with 15 ps of hold slack left, a cell slowed only with 30 ps of setup slack
# left (a step costs a buffer about 5 to 10 ps at SS), and hold is repaired
# to 5 ps, the margin that flat timing needs over a block alone.
set slew_count [slew_swaps 15 3 $build_dir/reports/${to_stage}_slew.rpt]
# A clock branch late enough for hold into another clock's registers
# On the repaired top of 8305ca6 the router laid the axi_clk root net again
# 22 ps faster at FF, and hold from the AXI4-Lite registers into the
# command queue missed by 18.9 ps with no data cell left to slow
# (runs/top_repair_route.rst). TRIM_CLOCK_CHAIN, "from to" (the second
# trim sets axi_clk clk), names a clock whose delay chain between its port
# and its tree is slowed one buffer at a time while its paths into the
# other clock miss hold.
set hold_count 0
if {[info exists ::env(TRIM_CLOCK_CHAIN)] && $::env(TRIM_CLOCK_CHAIN) ne ""} {
    lassign $::env(TRIM_CLOCK_CHAIN) chain_from chain_to
    incr hold_count [clock_chain_swaps $chain_from $chain_to 5 15 30 12]
}
incr hold_count [hold_swaps 5 30 2 8]
# Tiles whose outputs still miss hold get a later clock
incr hold_count [tile_branch_swaps 5 15 30 8]
puts "trim: $clock_count clock slew, $leaf_count clock leaf, $slew_count slew and $hold_count hold swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold the result to flavour swaps
# Every cell must keep its name, footprint and place, and no cell or net
# may be added or removed; anything else would need routing.
set swapped 0
set count 0
foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    if {![dict exists $routed $name]} {
        error "trim: new cell $name ([[$inst getMaster] getName])"
    }
    lassign [dict get $routed $name] was_footprint was_location was_master
    if {[footprint $inst] ne $was_footprint || [$inst getLocation] ne $was_location} {
        error "trim: $name changed from $was_master at $was_location to [[$inst getMaster] getName] at [$inst getLocation]"
    }
    if {[[$inst getMaster] getName] ne $was_master} {
        incr swapped
    }
}
if {$count != [dict size $routed] || [llength [$block getNets]] != $nets_before} {
    error "trim: $count cells and [llength [$block getNets]] nets after the swaps, against [dict size $routed] and $nets_before"
}
puts "trim: $swapped cells changed flavour, no cell added, moved or resized"

# Apply the swaps to the routed database as read
# With the incremental global router open, each swap marks the cell's nets
# dirty and the router takes up their wires: the trim of the top of 2003859
# swapped 811 cells and left 1,538 nets without a wire, which its finish
# stage and sign-off then timed with no wire at all. The swaps are therefore
# made again by odb alone on a second copy of the routed database, which has
# no router attached, and every net must keep its wire.
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne [lindex [dict get $routed $name] 2]} {
        lappend swaps $name $master
    }
}
set routed_db [odb::dbDatabase_create]
if {[odb::read_db $routed_db $build_dir/$from_stage.odb] eq "NULL"} {
    error "trim: cannot read $build_dir/$from_stage.odb"
}
set routed_block [[$routed_db getChip] getBlock]
proc wired_nets {block} {
    set wired {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            lappend wired [$net getName]
        }
    }
    return [lsort $wired]
}
set wired_before [wired_nets $routed_block]
foreach {name master} $swaps {
    set inst [$routed_block findInst $name]
    set new_master [$routed_db findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL" || ![$inst swapMaster $new_master]} {
        error "trim: cannot swap $name to $master in the routed database"
    }
}
set wired_after [wired_nets $routed_block]
if {$wired_after ne $wired_before} {
    error "trim: [expr {[llength $wired_before] - [llength $wired_after]}] nets lost their wires in the swaps"
}
foreach {name master} $swaps {
    set inst [$routed_block findInst $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "trim: [$inst getName] [$mterm getName] has no supply after the swaps"
        }
    }
}
puts "trim: [expr {[llength $swaps] / 2}] swaps made on the routed database, [llength $wired_after] nets keep their wires"
odb::write_db $routed_db $build_dir/$to_stage.odb
puts "save: $build_dir/$to_stage.odb"

# Time on the second pass's parasitics, which the swaps leave unchanged
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$from_stage.spef
}
report_stage $to_stage
