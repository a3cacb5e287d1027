# Port timing of one corner, from the routed block or from its Liberty model in a wrapper.
# Both sessions get the same clocks, loads and zero port delays, so that the slacks turn into
# setup and hold constraints at the inputs and clock-to-output times at the outputs.

set source $::env(HANDOFF_COMPARE_SOURCE)
set corner $::env(HANDOFF_COMPARE_CORNER)
foreach liberty $::env(HANDOFF_COMPARE_LIBS) {
    read_liberty $liberty
}
if {$source eq "routed"} {
    read_db $::env(PNR_DIR)/final.odb
} else {
    read_verilog $::env(HANDOFF_COMPARE_WRAPPER)
    link_design $::env(HANDOFF_COMPARE_TOP)
}

# Functional mode, as the models were written
set clk_period 6.6
set ring_clk_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.010 [all_outputs]

# The chip times the model with the same 5% derates as the block, so both sessions get them
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$source eq "routed"} {
    read_spef $::env(PNR_DIR)/final.spef
}

set core_inputs {s_axis_tdata[0] s_axis_tdata[31] s_axis_tuser[0] s_axis_tvalid res_ready}
set core_outputs {res_data[0] res_data[63] res_valid}
set ring_outputs {ring_out_valid ring_out_data[0]}
set_input_delay 0.0 -clock clk [get_ports $core_inputs]
set_output_delay 0.0 -clock clk [get_ports $core_outputs]
set_output_delay 0.0 -clock ring_clk [get_ports $ring_outputs]

proc worst_slack {side args} {
    with_output_to_variable text [list report_checks -path_delay $side -digits 4 {*}$args]
    if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no $side path for $args"
    }
    return $slack
}

proc figure {item port value} {
    puts [format "figure %s %s %s %s %.4f" $::corner $::source $item $port $value]
}

# Inputs: setup and hold constraints against clk at the port
foreach port $core_inputs {
    figure setup $port [expr {$clk_period - [worst_slack max -from [get_ports $port]]}]
    figure hold $port [expr {-[worst_slack min -from [get_ports $port]]}]
}

# Outputs: latest and earliest clock-to-output
foreach port $core_outputs {
    figure clock_to_output_max $port [expr {$clk_period - [worst_slack max -to [get_ports $port]]}]
    figure clock_to_output_min $port [worst_slack min -to [get_ports $port]]
}
foreach port $ring_outputs {
    figure clock_to_output_max $port [expr {$ring_clk_period - [worst_slack max -to [get_ports $port]]}]
    figure clock_to_output_min $port [worst_slack min -to [get_ports $port]]
}

# Clock insertion of the routed tree, without derates as the model's clock tree arcs give it:
# earliest and latest sink, and the registers' mean as the port budgets count it
if {$source eq "routed"} {
    unset_timing_derate
    with_output_to_variable text [list report_clock_latency -clock clk -digits 4]
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> earliest latest]} {
        error "no clock latency for clk"
    }
    figure insertion_min clk $earliest
    figure insertion_max clk $latest
    set ::clock_tree_built 1
    source $::env(HANDOFF_CLOCK_ARRIVAL)
    figure insertion_mean clk [mean_clock_arrival clk]
}
