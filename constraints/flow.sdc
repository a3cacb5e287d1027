# Layout mode: functional clocks, with scan_en and test_mode left free so that repair also sees
# the shift paths and their hold. Sign-off holds them by case analysis in func and shift.
# With test_mode free the resets also take the shift mode's input delays, scaled to these clocks
# like the scan budget, instead of the functional bound, so that repair sees recovery and removal
# where test mode joins the reset pins straight to the flops.
set clk_period 6.6
set ring_clk_period 50.0
set test_value free
source [file join [file dirname [info script]] meerkat_trr.sdc]
