# Scan shift mode: both clocks at 25 MHz, scan enable and test mode high
set clk_period 40.0
set ring_clk_period 40.0
set test_value 1
source [file join [file dirname [info script]] meerkat_trr.sdc]
