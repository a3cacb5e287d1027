# Global route on Metal2 to Metal5, antenna repair, and the routed timing that decides on detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 10_repair both

# Capacity
# Detailed routing slows most where Metal2 is crowded, so global routing leaves most of Metal2
# to pin access and half of Metal3, and only a little of the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -verbose -congestion_iterations 100 -congestion_report_file $reports/11_global_route_congestion.rpt

# Antennas
repair_antennas [setting PNR_ANTENNA_CELL] -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
set antenna_nets [check_antennas -report_file $reports/11_global_route_antenna.rpt]

# Timing on the global routes
estimate_parasitics -global_routing
set timing $reports/11_global_route_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_clock_latency -clocks clk >> $timing
report_clock_skew -clocks clk >> $timing

# Overflow: tracks over the adjusted capacity, summed over the congested gcell edges
set overflow 0
set channel [open $reports/11_global_route_congestion.rpt r]
foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
    incr overflow $count
}
close $channel
write_status 11_global_route "[slack_figures] overflow $overflow antenna_nets $antenna_nets"

write_stage 11_global_route
report_area $reports/11_global_route_area.rpt
