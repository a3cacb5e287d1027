# Timing repair behind the clock tree, at the slow and the fast corner

source [file join [file dirname [info script]] common.tcl]

# Port budgets count from the mean clock arrival, which the SDC finds once the tree is marked built
set ::clock_tree_built 1
read_stage 9_cts both

estimate_parasitics -placement
puts "Before repair: [slack_figures]"

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

# Hold at both corners. The margin covers the SRAM inputs, whose hold the router's wires and
# extraction move by more than the ordinary paths.
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing $reports/10_repair_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_clock_latency -clocks clk >> $timing
puts "After repair: [slack_figures]"
write_status 10_repair [slack_figures]

write_stage 10_repair
report_area $reports/10_repair_area.rpt
