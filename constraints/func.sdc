# Functional mode: clk at 150 MHz (6.6 ns, a 1% guard band), ring_clk at 20 MHz, scan off
set clk_period 6.6
set ring_clk_period 50.0
set test_value 0
source [file join [file dirname [info script]] meerkat_trr.sdc]
