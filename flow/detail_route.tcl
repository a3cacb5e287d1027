# Fill cells, then detailed routing on the global routes' guides

source [file join [file dirname [info script]] common.tcl]

# Detailed routing starts only from a global route without overflow whose slow-corner setup
# slack is at most 0.1 ns short, which repair on the routed design can still close.
set gate [open $reports/11_global_route_gate.txt r]
set figures [read $gate]
close $gate
if {[dict get $figures overflow] > 0 || [dict get $figures slow_wns] < -0.1} {
    error "global route not fit for detailed routing: $figures"
}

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
report_timing_to $reports/12_detail_route_timing.rpt
write_status 12_detail_route "[slack_figures] drc $violations antenna_nets $antenna_nets"
