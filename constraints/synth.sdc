# Synthesis mode: functional clocks, with the reset and test pins timed as in shift
set clk_period 6.6
set ring_clk_period 50.0
set test_value free
set synthesis_mode 1
source [file join [file dirname [info script]] meerkat_trr.sdc]

# Test pins
# Synthesis turns a register enable into a clock gate only where every path to the register's
# clear is timed, and test mode joins rst_n to the clears. Timing test_mode and scan_en as inputs
# of clk lets it gate the registers. The layout and sign-off modes keep them static.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
