# Tile outline

# Size the die from the cells after scan
# The die holds the cells after routing at 60% utilization. The full-size
# runs grew 3.6% from the scan netlist to the routed tile (5,242 to
# 5,433 um2), so 4% is added for the clock tree and repair. The width is the
# multiple of the 2.7 um M5 strap pitch whose die comes nearest that area,
# and the height, twice the width, is then a multiple of the 5.4 um M6 strap
# pitch and of the row height. A 1.08 um margin (four rows) lies between the
# die edge and the rows.
set strap_pitch 2.7
set core_margin 1.08
set scan_area [dict get [cell_summary] area]
set needed_die [expr {$scan_area * 1.04 / 0.60}]
set pitches [expr {max(1, round(sqrt($needed_die / 2) / $strap_pitch))}]
set width [expr {$pitches * $strap_pitch}]
set core_width [expr {$width - 2 * $core_margin}]
set core_height [expr {2 * $width - 2 * $core_margin}]
set height [expr {2 * $width}]
set die_area [list 0 0 $width $height]
set core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts [format "floorplan: %.1f um2 of cells after scan needs %.1f um2 of die" $scan_area $needed_die]
puts [format "floorplan: outline %.2f um by %.2f um, die %.1f um2, core %.1f um2, %.1f%% of the core used after scan" \
    $width $height [expr {$width * $height}] [expr {$core_width * $core_height}] \
    [expr {100 * $scan_area / ($core_width * $core_height)}]]
