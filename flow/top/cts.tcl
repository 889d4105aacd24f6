# Top clock tree

source [file dirname [info script]]/open.tcl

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

# Build the tree
# Each tile's clock pin is reached early by the tile's own insertion delay,
# which the tree builder reads from the tile's Liberty view. Dummy loads are
# left out, because the builder finds no layout for the inverter that it picks
# for them (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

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
join_fences
detailed_placement

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew
report_stage 4_1_cts_before_repair

# Repair setup at SS and hold at SS and FF
repair_timing -setup -hold -hold_margin 10
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
save_stage 4_cts
