# Global route on Metal2 to Metal5, antenna repair, and the routed timing that decides on detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 10_repair both
set block [ord::get_db_block]

# Capacity
# Detailed routing slows most where Metal2 is crowded, so global routing leaves most of Metal2
# to pin access and half of Metal3, and only a little of the upper layers. The read data of the
# upper delay-line rows crosses to the read select below them through the gap between the
# columns, and at the gap's mouths a gcell edge can stay a track over on Metal2. The route is
# then made again with a little more of Metal2 each time, and last with a little more of Metal3
# for the channels' buses. The memory self-test's wires also pass through the gap, which stayed
# a track over on Metal2 and Metal4 at every step until Metal4 was left more of its tracks than
# Metal5 and the gap lost its empty rows (run 021).
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15

# The router leaves a marker on each gcell edge over capacity, and an earlier route's markers
# stay until they are removed.
set congestion_report $reports/11_global_route_congestion.rpt
proc overflow_edges {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
proc route_in_steps {congestion_report} {
    set block [ord::get_db_block]
    foreach {metal2 metal3} {0.55 0.5 0.5 0.5 0.45 0.5 0.4 0.5 0.35 0.5 0.3 0.5 0.25 0.5 0.25 0.45 0.2 0.45 0.2 0.4} {
        set category [$block findMarkerCategory "Global route"]
        if {$category ne "NULL"} {
            odb::dbMarkerCategory_destroy $category
        }
        set_global_routing_layer_adjustment Metal2 $metal2
        set_global_routing_layer_adjustment Metal3 $metal3
        global_route -verbose -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_report
        if {[overflow_edges] == 0} {
            break
        }
    }
    puts "Global route with Metal2 adjusted by $metal2 and Metal3 by $metal3: [overflow_edges] gcell edges over capacity"
    return $metal2
}
set metal2 [route_in_steps $congestion_report]

# Timing repair on the global routes. A net whose route goes round the macros can be far
# longer than placement took it to be: a read-data net of the delay line reached 3.3 ns slew and
# missed setup by 2 ns (run 021). Slew and load limits are repaired after detailed routing; here
# they would buffer some 2,500 nets and bring back overflow. Where the global routes already
# meet setup and hold, the placement is left as it is.
estimate_parasitics -global_routing
puts "Before repair on the global routes: [slack_figures]"
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    # The repaired cells can push a gap mouth a track over again. The whole route is then made anew.
    if {[overflow_edges] > 0} {
        set metal2 [route_in_steps $congestion_report]
    }
}

# Antennas
repair_antennas [setting PNR_ANTENNA_CELL] -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
set antenna_nets [check_antennas -report_file $reports/11_global_route_antenna.rpt]

# Timing on the global routes
estimate_parasitics -global_routing
report_timing_to $reports/11_global_route_timing.rpt

set overflow [overflow_edges]
write_status 11_global_route "[slack_figures] overflow $overflow metal2_adjustment $metal2 antenna_nets $antenna_nets"

# Figures that decide whether detailed routing may start
set gate [open $reports/11_global_route_gate.txt w]
puts $gate "overflow $overflow"
puts $gate [format "slow_wns %.3f" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
close $gate

write_stage 11_global_route
report_area $reports/11_global_route_area.rpt
