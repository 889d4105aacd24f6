# Tile outline

# Size the core from the cells after scan
# The core holds the scan netlist, with 10% more for the clock tree and
# repair, at 60% utilization. The first full-size run grew from 5,611 um2
# after scan to 5,933 um2 after the tree and hold repair (+5.7%), and routing
# repair adds a little more. The width is a multiple of the 2.7 um M5 strap
# pitch, so the height, twice the width, is a multiple of the 5.4 um M6 strap
# pitch and of the row height. A 1.08 um margin (four rows) lies between the
# die edge and the rows.
set strap_pitch 2.7
set core_margin 1.08
set scan_area [dict get [cell_summary] area]
set needed_core [expr {$scan_area * 1.10 / 0.60}]
set pitches 1
while {1} {
    set width [expr {$pitches * $strap_pitch}]
    set core_width [expr {$width - 2 * $core_margin}]
    set core_height [expr {2 * $width - 2 * $core_margin}]
    if {$core_width * $core_height >= $needed_core} break
    incr pitches
}
set height [expr {2 * $width}]
set die_area [list 0 0 $width $height]
set core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts [format "floorplan: %.1f um2 of cells after scan needs %.1f um2 of core" $scan_area $needed_core]
puts [format "floorplan: outline %.2f um by %.2f um, core %.1f um2, %.1f%% used after scan" \
    $width $height [expr {$core_width * $core_height}] [expr {100 * $scan_area / ($core_width * $core_height)}]]
