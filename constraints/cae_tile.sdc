# cae_tile constraints

# Mode
if {[info exists ::SIGNOFF_MODE]} {
    set tile_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set tile_mode $::env(SIGNOFF_MODE)
} else {
    set tile_mode func
}
if {$tile_mode ni {func capture shift}} {
    error "cae_tile.sdc: unknown mode $tile_mode"
}

# Core clock
if {$tile_mode eq "shift"} {
    set tile_period 5000
} else {
    set tile_period 941
}
create_clock -name clk -period $tile_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test controls
if {![info exists ::free_test_pins] || !$::free_test_pins} {
    switch $tile_mode {
        func {
            # Functional mode holds test_mode low
            set_case_analysis 0 [get_ports test_mode]
            # Functional mode holds scan_en low
            set_case_analysis 0 [get_ports scan_en]
        }
        capture {
            # Capture runs in test mode
            set_case_analysis 1 [get_ports test_mode]
            # Capture takes functional data into the scan flops
            set_case_analysis 0 [get_ports scan_en]
        }
        shift {
            # Shift runs in test mode
            set_case_analysis 1 [get_ports test_mode]
            # Shift selects the scan inputs and opens every lane clock gate
            set_case_analysis 1 [get_ports scan_en]
        }
    }
} else {
    # The flow leaves scan_en and test_mode free so that shift paths get hold
    # repair. Their setup is timed only in sign-off, where they are constant
    # at 941 ps and shift at 5 ns.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
set tile_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tile_inputs
# Timing views are written without a driver on clk, because
# write_timing_model would add its delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# Port budgets
# Every port is registered at the tile's edge, and its far end is a register
# of the top (a quarter bank or a collection register) or of the next tile
# across the 8 um channel. Each side gets 40% of the period from the mean
# clock arrival, which leaves 20% for the wire between them.
source /opt/signoff/sdc.tcl
set tile_reference [at_mean_arrival clk]
set tile_budget [expr {0.4 * $tile_period}]
set_input_delay {*}$tile_reference -max $tile_budget $tile_inputs
set_input_delay {*}$tile_reference -min 0 $tile_inputs
set_output_delay {*}$tile_reference -max $tile_budget [all_outputs]
set_output_delay {*}$tile_reference -min 0 [all_outputs]
