# Placed timing at the slow corner under the functional constraints, and routing demand

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $results/6_detail_place.odb
read_sdc [setting PNR_REPORT_SDC]
source [setting PNR_RC_TCL]
set_routing_layers -signal [setting PNR_MIN_LAYER]-[setting PNR_MAX_LAYER]

estimate_parasitics -placement
set timing $reports/6_detail_place_timing.rpt
report_worst_slack -max > $timing
report_wns >> $timing
report_tns >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing

# Routing demand from a trial global route that is not kept
global_route -verbose -allow_congestion -congestion_report_file $reports/6_detail_place_congestion.rpt
