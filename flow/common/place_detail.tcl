# Repair and detailed placement

source [file dirname [info script]]/open.tcl

open_stage 3_1_global_place SS
estimate_parasitics -placement

# Buffer every switching port
# Sign-off wants a buffer between each port and the logic behind it.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
repair_design

# Repair setup before the clock tree
# Only setup is repaired here, because hold needs the real clock arrivals.
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
