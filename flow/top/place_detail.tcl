# Top repair and detailed placement

source [file dirname [info script]]/open.tcl

open_top_stage 3_1_global_place SS
estimate_parasitics -placement

# Buffer every switching port
buffer_ports -inputs -outputs

# Repair slew, capacitance, fanout and long wires
repair_design

# Legalize
# With the tiles raised to the track grid the north strip has one row less,
# and at the default reach ten AXI4-Lite registers found no place beside
# their pins (DPL-0036), so placement uses the wider reach of the later
# stages.
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
check_placement -verbose

# Repair setup against the ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
