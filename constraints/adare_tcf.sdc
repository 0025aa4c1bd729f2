set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "adare_tcf.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
    create_clock -name core_clk -period 7.272 [get_ports core_clk]
    create_clock -name apb_clk -period 50.0 [get_ports apb_clk]
    create_clock -name link_clk -period 12.5 [get_ports link_clk]
} else {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
    create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
    create_clock -name link_clk -period 40.0 [get_ports link_clk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the flow sources this file again once the trees are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
if {$mode eq "func"} {
    # Mission mode ties scan_mode and scan_en low, so the scan muxes, the clock gates' test
    # enables and the reset synchronizers' bypass muxes are timed on their functional inputs.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds scan_mode and scan_en high: chains shift, clock gates stay open,
    # reset pins pass straight through the synchronizers and the SRAM enables are off.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# electrical
# A timing view would count the clock ports' driver into every arc, so the session that
# writes the top's views sets ::timing_view to 1 and the clock ports go undriven.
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
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set link_outside [at_mean_arrival link_clk]

set adc_inputs [get_ports {adc_data[*] adc_valid[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set link_inputs [get_ports link_ready]
set link_outputs [get_ports {link_data[*] link_valid}]

if {$mode eq "func"} {
    # ADC
    set_input_delay {*}$core_outside -max 3.6 $adc_inputs
    set_input_delay {*}$core_outside -min 0.0 $adc_inputs

    # APB
    set_input_delay {*}$apb_outside -max 20.0 $apb_inputs
    set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
    set_output_delay {*}$apb_outside -max 20.0 $apb_outputs
    set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

    # stream
    set_input_delay {*}$link_outside -max 5.6 $link_inputs
    set_input_delay {*}$link_outside -min 0.0 $link_inputs
    set_output_delay {*}$link_outside -max 5.6 $link_outputs
    set_output_delay {*}$link_outside -min 0.0 $link_outputs
} else {
    set_input_delay {*}$core_outside -max 10.0 $adc_inputs
    set_input_delay {*}$core_outside -min 0.0 $adc_inputs
    set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
    set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
    set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
    set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
    set_input_delay {*}$link_outside -max 10.0 $link_inputs
    set_input_delay {*}$link_outside -min 0.0 $link_inputs
    set_output_delay {*}$link_outside -max 10.0 $link_outputs
    set_output_delay {*}$link_outside -min 0.0 $link_outputs
}

# scan chains, on the clock of their domain
# Scan flops keep their setup check on the scan input with scan_en held low, so in mission
# mode the chain ports get budgets within the core period, as static pins. The budget is
# 0.5 ns, since the chains of partition 3 cross up to 4.5 mm of the strip from the west edge
# (top-8 missed by 0.51 ns at u_partition3/scan_in[1] with 2.0 ns).
if {$mode eq "func"} {
    set scan_budget 0.5
} else {
    set scan_budget 10.0
}
# chain 37 is the top's APB chain and chain 38 its link chain, every other chain is core
set scan_inputs {core {} apb {} link {}}
set scan_outputs {core {} apb {} link {}}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    regexp {^scan_(in|out)\[([0-9]+)\]$} [get_full_name $port] -> direction chain
    switch $chain {
        37 { set domain apb }
        38 { set domain link }
        default { set domain core }
    }
    dict lappend scan_${direction}puts $domain $port
}
foreach domain {core apb link} {
    set outside [set ${domain}_outside]
    set_input_delay {*}$outside -max $scan_budget [dict get $scan_inputs $domain]
    set_input_delay {*}$outside -min 0.0 [dict get $scan_inputs $domain]
    set_output_delay {*}$outside -max $scan_budget [dict get $scan_outputs $domain]
    set_output_delay {*}$outside -min 0.0 [dict get $scan_outputs $domain]
}


# resets
set core_period [get_property [get_clocks core_clk] period]
set reset_inputs [get_ports {core_rst_n apb_rst_n link_rst_n}]

# The reset pins are asynchronous and release only through a synchronizer in each domain
# that sees them, the core domain among them. Their assertion is bounded to one core period
# and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings
# Every path between two clocks ends in a two-flop synchronizer (bridge handshake levels,
# Gray pointers, resets) or is bridge data that is read only after its request has crossed.
# Each is bounded to one period of the faster clock, core_clk, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# register bus
# The bridge loads its command registers (address, write data, write flag) only when it is
# idle, and raises a partition's request at least three core cycles later, after its two
# checking cycles; the registers then hold until every partition has answered and the bridge
# is idle again. A partition uses its copy of the bus only from the cycle after its request,
# so the bus to the four partitions, up to 5.8 mm long, is timed over two cycles, with the
# hold check kept at the launching edge. The proof is formal/bridge_bus_hold.sv
# (make prove-bus). In shift mode the partitions' bus registers take their scan inputs, so
# nothing captures the bus there. The paths are named through the pins, which are a macro's
# pins here and a module's pins in flat timing across both levels.
set bus_pins [get_pins {u_partition*/cfg_addr[*] u_partition*/cfg_wdata[*] u_partition*/cfg_write}]
set_multicycle_path -setup 2 -through $bus_pins
set_multicycle_path -hold 1 -through $bus_pins
