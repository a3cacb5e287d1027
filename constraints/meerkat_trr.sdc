# MEERKAT-TRR constraints shared by the modes; the mode's file sets the periods and test_value

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Register ring clock
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
if {$test_value ne "free"} {
    # The chip ties scan_en and test_mode low in functional use and holds both high while shifting.
    set_case_analysis $test_value [get_ports scan_en]
    # Test mode opens the clock gates and bypasses the reset synchronizers, so it is held per mode.
    set_case_analysis $test_value [get_ports test_mode]
}

# Drivers and loads, also on the clock ports
set port_driver sg13g2_buf_4
if {[info exists ::env(PORT_DRIVER)]} {
    set port_driver $::env(PORT_DRIVER)
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Samples, west edge
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*]}]
set_input_delay {*}$outside -max 3.0 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# Result stream, east edge
set result_outputs [get_ports {res_data[*] res_type[*] res_last res_valid}]
set_input_delay {*}$outside -max 4.0 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 4.0 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan chains, north edge: chains 0 to 14 on clk, chain 15 on ring_clk.
# The 10 ns budget belongs to the 40 ns shift clock, and the other modes scale it to their own
# period. In functional mode scan_en holds the scan inputs off the flops, but they still get a
# delay so that no input is left unconstrained.
set scan_budget [expr {10.0 * $clk_period / 40.0}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {10.0 * $ring_clk_period / 40.0}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {10.0 * $ring_clk_period / 40.0}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# One functional core period, the bound on the resets and on the paths between the clocks
set crossing_bound 6.6

# Resets
if {$test_value eq "0"} {
    # In functional use rst_n and ring_rst_n are asynchronous and reach the flops only through the
    # reset synchronizers. A bound of one functional core period keeps their wiring short, and
    # hold means nothing for them.
    set reset_inputs [get_ports {rst_n ring_rst_n}]
    set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
} else {
    # Test mode bypasses the synchronizers, so the reset pins reach the flops directly, and
    # recovery and removal are timed at every flop. rst_n also clears the ring domain's core-up
    # flag and reaches its synchronizer's first stage, so it carries a delay on each clock.
    # The budget is 2 ns of the 40 ns shift clock, scaled like the scan budget, but a fifth of it:
    # each of rst_n's two delays also reaches the other clock's flops, where the 6.6 ns bound
    # between the clocks must hold the budget and the reset tree (about 4.3 ns at slow) together.
    set core_reset [get_ports rst_n]
    set ring_reset [get_ports ring_rst_n]
    set ring_reset_budget [expr {2.0 * $ring_clk_period / 40.0}]
    set_input_delay {*}$outside -max [expr {2.0 * $clk_period / 40.0}] $core_reset
    set_input_delay {*}$outside -min 0.0 $core_reset
    set_input_delay {*}$ring_outside -max $ring_reset_budget $ring_reset
    set_input_delay {*}$ring_outside -min 0.0 $ring_reset
    # Synthesis leaves a register's enable as a multiplexer, where it could be a clock gate,
    # whenever the register's clear can be reached from a path of another clock. Its mode
    # (constraints/synth.sdc) gives rst_n the core clock alone.
    if {![info exists synthesis_mode]} {
        set_input_delay {*}$ring_outside -max $ring_reset_budget -add_delay $core_reset
        set_input_delay {*}$ring_outside -min 0.0 -add_delay $core_reset
    }
}

# Crossings between clk and ring_clk
# The clocks are asynchronous. Toggles and reset flags pass two-flop synchronizers, and address,
# data and read data are held stable until the toggle is seen, so one functional core period
# bounds every path in every mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A hold check between unrelated edges has no meaning, and the bound above keeps the path short.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
