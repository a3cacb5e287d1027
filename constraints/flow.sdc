# Layout mode: functional clocks, with scan_en and test_mode left free so that repair also sees
# the shift paths and their hold. Sign-off holds them by case analysis in func and shift.
set clk_period 8.0
set ring_clk_period 50.0
set test_value free
source [file join [file dirname [info script]] meerkat_trr.sdc]
