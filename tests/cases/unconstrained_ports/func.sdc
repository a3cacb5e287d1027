# Functional clocks with no port budgets: every port group is then untimed
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
