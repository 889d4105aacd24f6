# Top global placement and scan stitching

source [file dirname [info script]]/open.tcl

open_top_stage 2_2_pdn SS
set block [ord::get_db_block]
set db [ord::get_db]

# Tie cells beside their loads
foreach tie [list $tie_high $tie_low] {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
}

# Fence the stages of the networks for global placement
# A register between two distant ends settles anywhere on the way when
# placement follows wire length alone: the quarter bank serving T12 to T15
# stood at the west end and the broadcast root 470 um west of the centre.
# Each stage is therefore fenced where its hop is planned: a collection bank under the
# pins of each tile, a broadcast quarter bank and a collection quarter merge
# under the middle of each group of four tiles, the broadcast root and the
# centre merge at the spine centre, and the wrapper registers of each SRAM
# pair in the pair's channel.
set block [ord::get_db_block]
set halo 2.16
set tiles [numbered_tiles]
set core [$block getCoreArea]
set spine_low [ord::dbu_to_microns [$core yMin]]
set spine_high [expr {[ord::dbu_to_microns [[[lindex $tiles 0] getBBox] yMin]] - $halo}]

proc box_um {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc channel_centre {west east} {
    return [expr {([lindex [box_um $west] 2] + [lindex [box_um $east] 0]) / 2}]
}

set fences {}
proc fence {name x0 y0 x1 y1 pattern} {
    global fences
    dict set fences $name [list $x0 $y0 $x1 $y1 $pattern]
}

for {set tile 0} {$tile < 16} {incr tile} {
    lassign [box_um [lindex $tiles $tile]] x0 y0 x1 y1
    set low [expr {128 * $tile}]
    set high [expr {128 * $tile + 127}]
    fence collect_bank_$tile [expr {$x0 + 4}] [expr {$spine_high - 10.8}] [expr {$x1 - 4}] $spine_high \
        [list collect.bank_data $low $high collect.bank_valid $tile $tile]
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set centre [channel_centre [lindex $tiles [expr {4 * $quarter + 1}]] [lindex $tiles [expr {4 * $quarter + 2}]]]
    fence quarter_$quarter [expr {$centre - 30}] [expr {$spine_low + 10.8}] [expr {$centre + 30}] [expr {$spine_low + 27}] \
        [list broadcast.quarter_data [expr {128 * $quarter}] [expr {128 * $quarter + 127}] \
            broadcast.quarter_op [expr {60 * $quarter}] [expr {60 * $quarter + 59}] \
            broadcast.quarter_sc [expr {32 * $quarter}] [expr {32 * $quarter + 31}] \
            broadcast.quarter_valid $quarter $quarter broadcast.quarter_rst $quarter $quarter \
            collect.quarter_data [expr {128 * $quarter}] [expr {128 * $quarter + 127}] \
            collect.quarter_valid $quarter $quarter]
}
# Half banks and spine stages, half-way along each hop
# Each half bank feeds the two quarter banks on its side, so it stands
# between them. The west request, chunk return and weight push stages
# stand half-way between the west end and the centre, the east request and
# ring return stages half-way between the centre and the rings.
for {set half 0} {$half < 2} {incr half} {
    set centre [channel_centre [lindex $tiles [expr {8 * $half + 3}]] [lindex $tiles [expr {8 * $half + 4}]]]
    fence half_$half [expr {$centre - 30}] [expr {$spine_low + 10.8}] [expr {$centre + 30}] [expr {$spine_low + 27}] \
        [list broadcast.half_data [expr {128 * $half}] [expr {128 * $half + 127}] \
            broadcast.half_op [expr {60 * $half}] [expr {60 * $half + 59}] \
            broadcast.half_sc [expr {64 * $half}] [expr {64 * $half + 63}] \
            broadcast.half_valid $half $half broadcast.half_rst $half $half]
}
set centre [channel_centre [lindex $tiles 2] [lindex $tiles 3]]
fence west_stages [expr {$centre - 30}] [expr {$spine_low + 10.8}] [expr {$centre + 30}] [expr {$spine_low + 27}] \
    {west_request. 0 -1 chunk_return. 0 -1 weight_hop. 0 -1}
set centre [channel_centre [lindex $tiles 11] [lindex $tiles 12]]
fence east_stages [expr {$centre - 30}] [expr {$spine_low + 27.5}] [expr {$centre + 30}] [expr {$spine_low + 43}] \
    {east_request. 0 -1 ring_return. 0 -1}
set centre [channel_centre [lindex $tiles 7] [lindex $tiles 8]]
fence centre [expr {$centre - 40}] [expr {$spine_low + 10.8}] [expr {$centre + 40}] [expr {$spine_low + 27}] \
    {broadcast.root_ 0 -1 collect.data 0 127 collect.valid -1 -1}
# The AXI4-Lite registers stand in the spine between the centre stages and
# the collection banks. Placed beside their pins, they and their logic filled
# the north strip over T7 and T8, where the tiles leave no horizontal layer
# below M7, and global routing overflowed there (25,150 in the probe of the
# track-grid run). From the spine the bus reaches its pins on vertical
# layers alone, down the channel and over the two tiles on M7.
fence axi [expr {$centre - 30}] [expr {$spine_low + 27.5}] [expr {$centre + 30}] [expr {$spine_high - 11.3}] \
    {registers. 0 -1}

# SRAM pairs, west SRAM mirrored
set mirrored {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        lappend mirrored $inst
    }
}
set pair 0
foreach west $mirrored {
    lassign [box_um $west] x0 y0 x1 y1
    foreach east [$block getInsts] {
        if {[[$east getMaster] getName] ne "fakeram_256x128" || [$east getOrient] ne "R0"} continue
        lassign [box_um $east] east_x0 east_y0
        if {$east_y0 == $y0 && $east_x0 > $x1 && $east_x0 - $x1 < 20.0} {
            set wrappers [lmap inst [list $west $east] {regsub {\.macro$} [string map {\\ {}} [$inst getName]] {}}]
            fence sram_pair_$pair [expr {$x1 + $halo}] $y0 [expr {$east_x0 - $halo}] $y1 \
                [list "[lindex $wrappers 0]." 0 -1 "[lindex $wrappers 1]." 0 -1]
            incr pair
        }
    }
}

# Units at the ends and at the centre
# The plan puts the stream inputs, the weight path and the transposer at the
# west end, the result FIFO, the drain port and the rings at the east end,
# and the sequencer at the spine centre. Placed by wire length alone, their
# registers spread along the spine towards the far end of their longest
# nets: at placement, m_res_ready reached the result FIFO 930 ps late,
# s_act_valid the stream input 530 ps late and the sequencer missed by
# 400 ps between its own registers. Each end below its SRAMs and two boxes
# beside the centre stages hold them.
set sram_low [ord::dbu_to_microns [[[lindex $mirrored 0] getBBox] yMin]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set west_x1 [expr {[lindex [box_um [lindex $tiles 0]] 0] - $halo}]
set east_x0 [expr {[lindex [box_um [lindex $tiles 15]] 2] + $halo}]
fence west_end $core_x0 $spine_low $west_x1 [expr {$sram_low - $halo}] \
    {activation_input. 0 -1 weight_input. 0 -1 chunk_load. 0 -1}
fence east_end $east_x0 $spine_low $core_x1 [expr {$sram_low - $halo}] \
    {result. 0 -1 drain. 0 -1 writeback. 0 -1 rings. 0 -1}
# The centre stages and their neighbours had the densest routing of the
# spine: detailed routing's first pass found 2,507 of its 34,757 violations
# in the 20 x 10 um beside the broadcast root (5_route of 7e2b858). The
# centre fence is therefore 80 um wide, and the sequencer, command queue and
# feed fences reach up to the AXI4-Lite fence's top.
# The weight FIFO and the activation buffer are read and popped by the
# sequencer in one cycle, so they stand beside it and only their push
# crosses the spine from the stream inputs. Fenced at the west end, their
# read pointers went to the centre and back each cycle (weight FIFO -462 ps,
# activation buffer -696 ps with global routing parasitics, 5_3_global_route
# of 7e2b858).
# The feed fence starts above the quarter banks. Drawn from the spine's low
# edge, it held the whole quarter_1 fence, so two exclusive fences claimed
# the same sites. Raised alone, it took the congestion probe's overflow in
# the spine from 84 to 44 (4_cts of 503ca40).
fence feed [expr {$centre - 220}] [expr {$spine_low + 27.5}] [expr {$centre - 121}] [expr {$spine_high - 11.3}] \
    {weight_fifo. 0 -1 activation_buffer. 0 -1}
fence sequencer [expr {$centre - 120}] [expr {$spine_low + 10.8}] [expr {$centre - 41}] [expr {$spine_high - 11.3}] \
    {sequencer. 0 -1}
fence command_queue [expr {$centre + 41}] [expr {$spine_low + 10.8}] [expr {$centre + 120}] [expr {$spine_high - 11.3}] \
    {command_queue. 0 -1}

# Fill the fences
# Each pattern entry is a register name and a bit range. A range of 0 to -1
# takes every register that begins with the name, and -1 to -1 the single
# register of that name. A register joins the first fence that names it, so
# the SRAM wrappers stay in their pairs' channels.
set members {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*?)(?:\[(\d+)\])?_reg$} $name -> register bit]} continue
    set placed 0
    dict for {fence_name fence_spec} $fences {
        if {$placed} break
        foreach {prefix low high} [lindex $fence_spec 4] {
            if {$low == 0 && $high == -1} {
                set hit [string equal -length [string length $prefix] $prefix $name]
            } elseif {$low == -1} {
                set hit [expr {$register eq $prefix && $bit eq ""}]
            } else {
                set hit [expr {$register eq $prefix && $bit ne "" && $bit >= $low && $bit <= $high}]
            }
            if {$hit} {
                dict lappend members $fence_name $inst
                set placed 1
                break
            }
        }
    }
}

# Put each clock gate into the fence of its registers
# Left out of the fences, the gates settled beside their enable logic, up
# to 690 um from the registers that they clock (the result FIFO's entry
# gates). After the tree each gate stood beside its registers with its
# enable logic left behind, and the enable paths missed by up to 2,362 ps.
# Each gate therefore joins the fence that holds most of its registers, and
# the walk below also starts from its enable pin, because moving the gate
# alone after placement would leave its enable logic behind in the same way.
set register_fence {}
dict for {fence_name registers} $members {
    foreach inst $registers {
        dict set register_fence [$inst getName] $fence_name
    }
}
set gate_fences {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set votes {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $register_fence $name]} {
            dict incr votes [dict get $register_fence $name]
        }
    }
    if {![dict size $votes]} continue
    set fence_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    dict lappend members $fence_name $inst
    dict set gate_fences $inst $fence_name
}
puts "place: [dict size $gate_fences] clock gates join the fences of their registers"

# Put the logic in front of each stage into its fence
# Placed by wire length alone, a gate between sources at both ends of the
# spine and a register at its centre settles anywhere along the way: the
# OR of the chunk and ring data ahead of the broadcast root stood some
# 1,400 um from the chunk register and 600 um from the root, and the path
# missed by 1,319 ps after the tree. Each fence therefore also takes the
# combinational gates that feed its registers' data pins, up to the next
# register, port or macro, eight levels deep. A gate that feeds two fences
# joins the fence of the register that drives it where that fence is among
# those it feeds: an inverter of the chunk read data feeds both the history
# write register beside it and the root, and left free it stood at the
# centre, 650 um from both of its neighbours at the west end (-5,494 ps at
# global placement). Otherwise it joins the middle one, west to east, of the
# fences it feeds: the ring wrappers' slot, value and address selection,
# homed with its sequencer driver at the centre, sent the worst placed path
# across the spine and back (-849 ps, -343 ps homed with the middle SRAM
# pair).
# The result FIFO's read multiplexer is seven levels deep, because the
# output register holds its value through a multiplexer of its own. At six
# levels its first level and its select buffers stood outside the east end
# fence, up to 500 um west of it (-1,107 ps placed).
set sequential_pattern {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIEHI|TIELO)}
set fenced {}
dict for {fence_name registers} $members {
    foreach inst $registers {
        dict set fenced [$inst getName] $fence_name
    }
}
set reached {}
set gate_by_name {}
dict for {fence_name registers} $members {
    set frontier {}
    foreach inst $registers {
        foreach pin {D ENA} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                lappend frontier $iterm
            }
        }
    }
    set seen {}
    for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set gate [$driver getInst]
            set master [$gate getMaster]
            if {[$master isBlock] || [regexp $sequential_pattern [$master getName]]} continue
            set name [$gate getName]
            if {[dict exists $fenced $name] || [dict exists $seen $name]} continue
            dict set seen $name 1
            dict set gate_by_name $name $gate
            dict lappend reached $name $fence_name
            foreach input [$gate getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
}

# Keep read multiplexers beside the registers that they read
# Reached from the broadcast root, the weight FIFO's read multiplexer joined
# the centre fence, so 890 storage and index nets ran from the feed fence
# across the whole sequencer fence, and global routing ran out of horizontal
# tracks in the column at the sequencer's west edge (x = 579 to 585 um, over
# the full spine height). A gate in a fence's cone whose inputs all come
# from the feed's registers, directly or through such gates, joins the feed
# fence instead, and only the FIFO's head crosses to the root. The nets
# crossing x = 580 um fell from 2,234 to 1,444 and the probe's overflow in
# the spine from 44 to 2.
# The ring read multiplexer, which merges the read registers of the six ring
# SRAMs, likewise joined the fence of the ring return stage 350 um west of
# the rings. Its 128 AND4 and AND3 gates stood abutted at that fence's east
# edge, each fed by a long-wire buffer, and that box of 1.2 x 2.6 um held
# 71 of the 109 violations left by detailed routing (5_4_route of
# 2aa9cc1). It joins the east end fence below the rings instead, where the
# density spreads it, and only its 128 outputs cross to the return stage.
# A gate that feeds only fences matching keep stays with them.
proc pull_to_sources {target sources {keep ""}} {
    upvar reached reached gate_by_name gate_by_name
    set source_side {}
    foreach inst $sources {
        dict set source_side [$inst getName] 1
    }
    set grown 1
    while {$grown} {
        set grown 0
        dict for {name fence_names} $reached {
            if {[dict exists $source_side $name]} continue
            set inputs 0
            foreach input [[dict get $gate_by_name $name] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set driver [[$input getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    set inputs 0
                    break
                }
                set source [$driver getInst]
                if {[string match TIE* [[$source getMaster] getName]]} continue
                if {![dict exists $source_side [$source getName]]} {
                    set inputs 0
                    break
                }
                incr inputs
            }
            if {$inputs} {
                dict set source_side $name 1
                set grown 1
            }
        }
    }
    set pulled 0
    dict for {name fence_names} $reached {
        if {[dict exists $source_side $name] && $fence_names ne $target} {
            if {$keep ne "" && [llength [lsearch -all -inline -not -glob $fence_names $keep]] == 0} continue
            dict set reached $name $target
            incr pulled
        }
    }
    return $pulled
}
set feed_gates [pull_to_sources feed [dict get $members feed]]
puts "place: $feed_gates gates driven by the feed's registers alone join its fence"
set ring_registers {}
dict for {fence_name registers} $members {
    if {![string match sram_pair_* $fence_name]} continue
    foreach inst $registers {
        if {[string match {rings.*} [string map {\\ {}} [$inst getName]]]} {
            lappend ring_registers $inst
        }
    }
}
if {![llength $ring_registers]} {
    error "place: no ring SRAM wrapper register in the SRAM pair fences"
}
set ring_gates [pull_to_sources east_end $ring_registers sram_pair_*]
if {!$ring_gates} {
    error "place: no gate is driven by the ring SRAMs' registers alone"
}
puts "place: $ring_gates gates driven by the ring SRAMs' registers alone join the east end fence"

set cone_counts {}
set shared 0
dict for {fence_name registers} $members {
    dict set cone_counts $fence_name 0
}
dict for {name fence_names} $reached {
    if {[llength $fence_names] == 1} {
        set fence_name [lindex $fence_names 0]
        dict lappend members $fence_name [dict get $gate_by_name $name]
        dict incr cone_counts $fence_name
    } else {
        set gate [dict get $gate_by_name $name]
        set fed [lsort -unique $fence_names]
        set home ""
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set driver [[$input getNet] getFirstOutput]
            if {$driver ne "NULL" && [dict exists $fenced [[$driver getInst] getName]]} {
                set driver_fence [dict get $fenced [[$driver getInst] getName]]
                if {$driver_fence in $fed} {
                    set home $driver_fence
                    break
                }
            }
        }
        if {$home eq "" && [llength $fed] > 1} {
            # The middle one, west to east, of the fences that it feeds
            set by_x [lsort -real -index 1 [lmap fence_name $fed {
                list $fence_name [expr {([lindex [dict get $fences $fence_name] 0] + [lindex [dict get $fences $fence_name] 2]) / 2.0}]
            }]]
            set home [lindex $by_x [expr {[llength $by_x] / 2}] 0]
        }
        if {$home ne ""} {
            dict lappend members $home $gate
            dict incr cone_counts $home
        } else {
            incr shared
        }
    }
}
puts "place: $shared gates feed more than one fence and join none"

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {fence_name fence_spec} $fences {
    lassign $fence_spec x0 y0 x1 y1
    if {![dict exists $members $fence_name]} {
        error "place: fence $fence_name holds no register"
    }
    set region [odb::dbRegion_create $block $fence_name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $fence_name]
    foreach inst [dict get $members $fence_name] {
        $group addInst $inst
    }
    set gates [dict get $cone_counts $fence_name]
    puts [format "place: fence %-16s %4d registers and %4d gates in %.1f %.1f %.1f %.1f" $fence_name \
        [expr {[llength [dict get $members $fence_name]] - $gates}] $gates $x0 $y0 $x1 $y1]
}

# Place
# The top's own logic covers a small part of the core, so the density keeps
# each group of registers tight beside the pins that it serves. Placement is
# driven by wire length alone, because the timing-driven passes spent half an
# hour buffering the long spine nets, which repair does again afterwards.
global_placement -density $::env(PLACE_DENSITY)

# Lift the fences
# Held through legalization and repair, the fences left the legalizer no room
# for the buffers that repair put beside them (DPL-0036, exclusive and
# inclusive alike), so they serve global placement only. The registers then
# move no further than legalization and repair take them.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "place: fences lifted after global placement"

# Centre of the loads of some nets, through buffers and inverters
proc load_centre {nets} {
    set x 0.0
    set y 0.0
    set count 0
    set seen {}
    set names [lmap net $nets {$net getName}]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                    continue
                }
                set box [$load getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        set nets $next
    }
    if {!$count} {
        error "place: no loads on $names"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Gates of a reset stage's test bypass
proc test_bypass {stage} {
    set gates {}
    foreach iterm [[[$stage findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gates [$iterm getInst]
        }
    }
    return $gates
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Set each clock gate among its registers, inside its fence
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [load_centre [list [[$inst findITerm GCLK] getNet]]] x y
    if {[dict exists $gate_fences $inst]} {
        lassign [lmap value [lrange [dict get $fences [dict get $gate_fences $inst]] 0 3] {expr {$value * $dbu}}] x0 y0 x1 y1
        set x [expr {min(max($x, $x0), $x1)}]
        set y [expr {min(max($y, $y0), $y1)}]
    }
    place_centred $inst $x $y
}
puts "place: clock gates set among their registers"

# Set each unit reset stage among its loads
# Global placement left the unit stages up to 490 um from the logic that
# they reset: collect_reset.stage stood 490 um east of it (-337 ps placed)
# and result_reset.stage 380 um west (-501 ps). Each stage and its test
# bypass gates move to the centre of the bypass's loads. The hop from the
# branch stage takes the distance instead, since it had 400 ps or more to
# spare.
set stages 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *_reset.stage $name] || [string match *_branch_reset.stage $name]} continue
    set bypass [test_bypass $inst]
    set bypass_nets {}
    foreach gate $bypass {
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend bypass_nets [$iterm getNet]
            }
        }
    }
    lassign [load_centre $bypass_nets] x y
    foreach cell [concat $inst $bypass] {
        place_centred $cell $x $y
    }
    incr stages
}
if {!$stages} {
    error "place: no unit reset stage"
}
puts "place: $stages unit reset stages set among their loads"

# Set the reset branch stages half-way along the spine
# Placed by wire length alone, a branch stage settles among the unit stages
# that it feeds, and the hop from the synchronizer at the centre would again
# cross the whole half of the spine. Each branch stage is therefore moved to
# the middle of its part of the spine, in the lower spine below the fences,
# and legalization puts it on the nearest free site. Its test bypass gate
# goes with it: left where global placement put it, the centre branch's
# gate stood 590 um east of the stage (-533 ps after the tree).
set branch_y [expr {$spine_low + 6.0}]
foreach {branch x} [list west_branch_reset.stage [expr {($west_x1 + $centre) / 2.0}] \
        centre_branch_reset.stage $centre east_branch_reset.stage [expr {($centre + $east_x0) / 2.0}]] {
    set inst [$block findInst $branch]
    if {$inst eq "NULL"} {
        error "place: no reset branch stage $branch"
    }
    foreach cell [concat $inst [test_bypass $inst]] {
        $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $branch_y]
        $cell setPlacementStatus PLACED
    }
    puts [format "place: %s at %.1f %.1f" $branch $x $branch_y]
}

# Buffer each tile input that a net shares with other tiles
# A quarter bank drives the same bit into four tiles, whose pins all lie on
# one line along the tiles' south edges, so the Steiner tree of each such net
# ran its trunk along that line, in the routing cells that the tile
# abstracts leave without capacity: the first global routing pass left
# 312,688 overflow, most of it in the tiles' first rows. A buffer below each
# such pin makes the pin a net of its own, and the buffers of one net stand
# at one height, the heights of successive nets spread over the lower spine
# in steps of 2.7 um, so that the trunks share the spine's horizontal tracks
# instead of one line (96,406 overflow with all buffers at the spine's top,
# 47,644 spread, first pass after global placement).
set tile_buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
set tile_buffer_low [expr {$spine_low + 3.0}]
set tile_buffer_levels [expr {int(($spine_high - 12.0 - $tile_buffer_low) / 2.7) + 1}]
set tile_buffers 0
set tile_buffer_nets 0
foreach net [$block getNets] {
    # Port nets (scan_en, test_mode) are left to the port buffers and the
    # scan_en tree below.
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
    set tile_pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "cae_tile" && [$iterm isInputSignal]} {
            lappend tile_pins $iterm
        }
    }
    if {[llength $tile_pins] < 2} continue
    set level [expr {$tile_buffer_low + ($tile_buffer_nets % $tile_buffer_levels) * 2.7}]
    incr tile_buffer_nets
    foreach iterm $tile_pins {
        incr tile_buffers
        set buffer [odb::dbInst_create $block $tile_buffer_master tile_input_buffer_$tile_buffers]
        set pin_net [odb::dbNet_create $block tile_input_net_$tile_buffers]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pin_net
        set box [$iterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [ord::microns_to_dbu $level]
        $buffer setPlacementStatus PLACED
    }
}
if {$tile_buffers == 0} {
    error "place: no tile input is shared between tiles, which the broadcast network must do"
}
puts "place: $tile_buffers tile input buffers on $tile_buffer_nets nets, at $tile_buffer_levels heights"

# Stitch the scan chains by location
source [file dirname [info script]]/../common/scan_stitch.tcl

# Gate the scan ports with scan_en
# Every scan port lies at an end of the die, far from its chain, so an AND
# gate beside each pin holds it low unless scan_en is high. The ports then
# carry data only in shift, where they are timed at 5 ns.
set gate_master [$db findMaster AND2x2_ASAP7_75t_$primary_vt]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain]} continue
    set port_net [$bterm getNet]
    # Skip the tiles' chain inputs, which the RTL already gates
    if {$direction eq "in"} {
        set loads [lmap iterm [$port_net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength $loads] && [lsearch -not -glob $loads AND2*] < 0} continue
    }
    set gate [odb::dbInst_create $block $gate_master scan_${direction}_gate_$chain]
    set gated_net [odb::dbNet_create $block scan_${direction}_gated_$chain]
    if {$direction eq "in"} {
        foreach iterm [$port_net getITerms] {
            $iterm connect $gated_net
        }
        [$gate findITerm A] connect $port_net
        [$gate findITerm Y] connect $gated_net
    } else {
        # The stitcher's buffer before the port is no longer needed.
        set driver [$port_net getFirstOutput]
        set source_net $port_net
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set source_net [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
        }
        $bterm disconnect
        $bterm connect $gated_net
        # The inner net keeps no port name, or the written netlist would
        # drive the port twice.
        if {$source_net eq $port_net} {
            $port_net rename scan_out_source_$chain
        }
        [$gate findITerm A] connect $source_net
        [$gate findITerm Y] connect $gated_net
        if {$source_net ne $port_net && ![llength [$port_net getITerms]]} {
            odb::dbNet_destroy $port_net
        }
    }
    [$gate findITerm B] connect $scan_enable
    set box [$bterm getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.0]}]
    $gate setPlacementStatus PLACED
    incr gates
}
puts "scan: $gates scan ports gated with scan_en"

# Buffer scan_en by location
# scan_en reaches every flop of the top. Left whole, the repair's Steiner
# estimate of an 11,000-pin net is rebuilt at every buffer and repair took
# hours, so the net gets a tree here: its loads are taken in order of x in
# groups of 24, each group behind a buffer at its centre, and the buffers in
# turn, until the port drives at most 24 loads.
proc buffer_tree {net master group} {
    set block [ord::get_db_block]
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $loads] <= $group} break
        incr level
        set loads [lsort -integer -index 1 $loads]
        set count 0
        for {set first 0} {$first < [llength $loads]} {incr first $group} {
            set members [lrange $loads $first [expr {$first + $group - 1}]]
            set x 0
            set y 0
            foreach member $members {
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            set name [$net getName]_tree_${level}_$count
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
        puts "place: [$net getName] level $level has $count buffers"
    }
}
buffer_tree [[$block findBTerm scan_en] getNet] [$db findMaster BUFx4_ASAP7_75t_$primary_vt] 24

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
