# Siljan-CAE top constraints

# Mode
if {[info exists ::SIGNOFF_MODE]} {
    set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set top_mode $::env(SIGNOFF_MODE)
} else {
    set top_mode func
}
if {$top_mode ni {func capture shift}} {
    error "cae_top.sdc: unknown mode $top_mode"
}

# Clocks
if {$top_mode eq "shift"} {
    set clk_period 5000.0
    set axi_period 5000.0
} else {
    set clk_period 941.0
    set axi_period 1882.0
}

# axi_clk is clk divided by two outside the engine and rises with every
# second rising edge of clk, so both are created with aligned waveforms and
# the paths between them are timed as ordinary synchronous paths.
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 30 ps apart at the macro's edge, as the
# integration notes allow, so paths between the clocks carry that too.
set port_skew 30
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {28 + $port_skew}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $port_skew}]
}

# Test controls
if {![info exists ::free_test_pins] || !$::free_test_pins} {
    switch $top_mode {
        func {
            # Functional mode keeps the reset synchronizers in use
            set_case_analysis 0 [get_ports test_mode]
            # Functional mode holds scan_en low
            set_case_analysis 0 [get_ports scan_en]
        }
        capture {
            # Capture runs in test mode, with the synchronizers bypassed
            set_case_analysis 1 [get_ports test_mode]
            # Capture takes functional data into the scan flops
            set_case_analysis 0 [get_ports scan_en]
        }
        shift {
            # Shift runs in test mode, with the synchronizers bypassed
            set_case_analysis 1 [get_ports test_mode]
            # Shift selects the scan inputs
            set_case_analysis 1 [get_ports scan_en]
        }
    }
} else {
    # The flow leaves scan_en and test_mode free so that shift and capture
    # paths get hold repair. Their setup is timed only in sign-off, where they
    # are constant.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    # The scan ports carry data only in shift, whose setup sign-off times at
    # 5 ns, so the flow repairs only their hold.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has only a typical Liberty view, so its cell delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
# Timing views are written without a driver on the clock ports, because
# write_timing_model would add its delay to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]
set core_budget [expr {0.4 * $clk_period}]
set axi_budget [expr {0.4 * $axi_period}]

# Port groups
set stream_inputs [get_ports {s_act_data[*] s_act_valid s_wgt_data[*] s_wgt_valid m_res_ready drain_valid drain_tile[*]}]
set stream_outputs [get_ports {s_act_ready s_wgt_ready m_res_data[*] m_res_valid drain_ready}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set resets [get_ports {rst_n axi_rst_n}]
set test_controls [get_ports {test_mode scan_en}]

# Chains 0 to 34 shift on clk and chain 35 on axi_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]

# Streams and drain on clk
if {$top_mode eq "shift"} {
    set stream_budget $core_budget
} else {
    set stream_budget 380
}
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_output_delay {*}$core_clock -min 0 $stream_outputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs

# AXI4-Lite on axi_clk
if {$top_mode eq "shift"} {
    set axi_port_budget $axi_budget
} else {
    set axi_port_budget 850
}
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_input_delay {*}$axi_clock -max $axi_port_budget $axi_inputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
set_output_delay {*}$axi_clock -max $axi_port_budget $axi_outputs

# Test ports
set_input_delay {*}$core_clock -min 0 [concat $test_controls $core_scan_inputs]
set_input_delay {*}$core_clock -max $core_budget [concat $test_controls $core_scan_inputs]
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$core_clock -max $core_budget $core_scan_outputs
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[35]}]
set_input_delay {*}$axi_clock -max $axi_budget [get_ports {scan_in[35]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[35]}]
set_output_delay {*}$axi_clock -max $axi_budget [get_ports {scan_out[35]}]

# Resets
# rst_n and axi_rst_n are asserted asynchronously and released through a
# synchronizer, and in test mode they change only while the clocks are
# stopped, so they have no clock edge to count a budget from. They are given
# a zero delay and a bound of one axi_clk period from the port to every
# endpoint, outputs included, because rst_n also clears the AXI4-Lite readies
# through a synchronizer on axi_clk.
# The delay counts from the clock's edge at its port, not from the mean
# arrival at the registers, because an asynchronous assertion has no
# relation to the tree; with about 900 ps of insertion at the top the mean
# arrival would have left the assertion paths only a tenth of the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay $axi_period -ignore_clock_latency -from $resets
# The reset ports have no hold requirement, for the same reason.
set_false_path -hold -from $resets
