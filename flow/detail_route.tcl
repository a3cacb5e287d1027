# Fill cells, then detailed routing on the global routes' guides

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 11_global_route both

# Fill cells only: decap cells break rule M1.b of the kit's deck. Placed before routing, the
# router sees them and leaves them clean.
filler_placement [setting PNR_FILL_CELLS]
global_connect
check_placement -verbose

# A file of this name stops the router at the end of its current pass, with the violations left
set stop_file $results/12_detail_route.stop
file delete $stop_file
detailed_route -output_drc $reports/12_detail_route_drc.rpt -droute_stop_file $stop_file \
    -droute_time_limit [setting PNR_ROUTE_TIME_LIMIT] -verbose 1
detailed_route -check_only -output_drc $reports/12_detail_route_drc_check.rpt
set violations [drc_count $reports/12_detail_route_drc_check.rpt]
set antenna_nets [check_antennas -report_file $reports/12_detail_route_antenna.rpt]

write_stage 12_detail_route

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PNR_RCX_RULES]
write_spef $results/12_detail_route.spef
read_spef $results/12_detail_route.spef
set timing $reports/12_detail_route_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_clock_latency -clocks clk >> $timing
write_status 12_detail_route "[slack_figures] drc $violations antenna_nets $antenna_nets"
