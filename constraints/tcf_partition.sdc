set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "tcf_partition.sdc: unknown mode $mode"
}

# clock
if {$mode eq "func"} {
    create_clock -name core_clk -period 7.272 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
if {![info exists ::env(SIGNOFF_MODE)]} {
    # The flow leaves scan_en free, so that repair buffers its net and mends hold on the
    # shift paths. It holds scan_mode low as mission mode does: free, it selected core_rst_n
    # straight into every reset pin through the reset synchronizer's test bypass, and repair
    # spent itself on those recovery paths (partition-35 at global route: -1.025 ns, 4,558
    # endpoints, against -0.924 ns in mission mode). The scan_mode net, which the clock gate
    # clones load, is buffered after the tree with the case analysis lifted for that repair.
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "func"} {
    # Mission mode ties scan_mode and scan_en low, so the scan muxes and the root clock
    # gates' test enables are timed on their functional inputs.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds scan_mode and scan_en high: chains shift, clock gates stay open
    # and the snapshot macros' enables are off.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# electrical
# A timing view would count the clock port's driver into every arc, so the session that
# writes the partition's views sets ::timing_view to 1 and the clock port goes undriven.
if {[info exists ::timing_view] && $::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation, cells and nets
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set adc_inputs [get_ports {adc_data[*] adc_valid}]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set filt_outputs [get_ports {filt_data[*] filt_valid}]
set reset_input [get_ports core_rst_n]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {
    # The -min delays of these ports reserve 0.3 ns for hold, as the -max delays do for setup.
    # The tree that the partition and the top do not share is about 3 ns on each side, and 5%
    # OCV derates launch and capture in opposite directions, so a path between the levels loses
    # about 0.3 ns of hold at the slow corner, as it does of setup.

    # ADC pins come straight from the top's pins
    set_input_delay {*}$outside -max 4.0 $adc_inputs
    set_input_delay {*}$outside -min -0.3 $adc_inputs

    # register bus, which crosses the top strip from its west end
    set_input_delay {*}$outside -max 4.5 $cfg_inputs
    set_input_delay {*}$outside -min -0.3 $cfg_inputs
    set_output_delay {*}$outside -max 4.5 $cfg_outputs
    set_output_delay {*}$outside -min -0.3 $cfg_outputs

    # filtered samples, registered again above the partition
    set_output_delay {*}$outside -max 3.5 $filt_outputs
    set_output_delay {*}$outside -min -0.3 $filt_outputs

    # reset, released by the top's synchronizer on core_clk
    set_input_delay {*}$outside -max 4.0 $reset_input
    set_input_delay {*}$outside -min 0.0 $reset_input
} else {
    set_input_delay {*}$outside -max 10.0 [concat $adc_inputs $cfg_inputs $reset_input]
    set_input_delay {*}$outside -min 0.0 [concat $adc_inputs $cfg_inputs $reset_input]
    set_output_delay {*}$outside -max 10.0 [concat $cfg_outputs $filt_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $cfg_outputs $filt_outputs]
}

# scan chains
# Scan flops keep their setup check on the scan input with scan_en held low, so in mission
# mode the chain ports get budgets within the core period, as static pins of the top.
if {$mode eq "func"} {
    set scan_budget 3.0
} else {
    set scan_budget 10.0
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# test pins, free in the flow only
if {![info exists ::env(SIGNOFF_MODE)]} {
    set test_inputs [get_ports {scan_mode scan_en}]
    set_input_delay {*}$outside -max $scan_budget $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
}
