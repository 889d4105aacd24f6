# Tile pins

# Order ports by bit
proc ports_by_bit {pattern} {
    set named {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend named [list $name $bit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -index 0 $named]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# Spread pins evenly along one edge
proc spread_pins {names layer edge from to size} {
    global width height
    set count [llength $names]
    set step [expr {double($to - $from) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
            east { set location [list $width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d on the %s edge, %.3f um apart on %s" $count $edge $step $layer]
}

# Chain ports on the west and east edges
# Each chain output sits level with the same bit of the chain input, so the
# wires to the next tile run straight across the channel.
set chain_in [concat [ports_by_bit chain_in_data*] [ports_by_bit chain_in_valid]]
set chain_out [concat [ports_by_bit chain_out_data*] [ports_by_bit chain_out_valid]]
spread_pins $chain_in M4 west $core_margin [expr {$height - $core_margin}] {0.2 0.024}
spread_pins $chain_out M4 east $core_margin [expr {$height - $core_margin}] {0.2 0.024}

# Every other port on the south edge
# Broadcast and collection bits alternate along the edge, with the operation,
# scatter, clock, reset and test ports in the middle.
set data_in [ports_by_bit bc_data*]
set data_out [ports_by_bit col_data*]
set half [expr {[llength $data_in] / 2}]
set middle {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match chain_* $name] || [string match bc_data* $name] || [string match col_data* $name]} continue
    lappend middle $name
}
set middle [lsort -dictionary $middle]
set south {}
for {set bit 0} {$bit < $half} {incr bit} {
    lappend south [lindex $data_in $bit] [lindex $data_out $bit]
}
lappend south {*}$middle
for {set bit $half} {$bit < [llength $data_in]} {incr bit} {
    lappend south [lindex $data_in $bit] [lindex $data_out $bit]
}
spread_pins $south M5 south $core_margin [expr {$width - $core_margin}] {0.024 0.2}
