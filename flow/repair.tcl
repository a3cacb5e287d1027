# Timing repair behind the clock tree, at the slow and the fast corner

source [file join [file dirname [info script]] common.tcl]

# Port budgets count from the mean clock arrival, which the SDC finds once the tree is marked built
set ::clock_tree_built 1
read_stage 9_cts both

estimate_parasitics -placement
puts "Before repair: [slack_figures]"

# Every port that switches gets a buffer of its own, which the repairs keep. Setup repair had
# taken out some of those that synthesis put in.
buffer_ports

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

# Hold at both corners. The margin of 0.1 ns is kept for the SRAM inputs, which need long hold
# times, and for the change from estimated to extracted wires.
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_to $reports/10_repair_timing.rpt
puts "After repair: [slack_figures]"
write_status 10_repair [slack_figures]

write_stage 10_repair
report_area $reports/10_repair_area.rpt
