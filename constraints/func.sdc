# Functional mode: clk at 125 MHz, ring_clk at 20 MHz, scan off
set clk_period 8.0
set ring_clk_period 50.0
set test_value 0
source [file join [file dirname [info script]] meerkat_trr.sdc]
