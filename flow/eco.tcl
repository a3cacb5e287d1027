# ECO on the routed design: repairs on extracted wires, then the touched nets are routed again

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 12_detail_route both
set block [ord::get_db_block]

proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting PNR_RCX_RULES]
    write_spef $::results/$name.spef
    read_spef $::results/$name.spef
}

extract_and_read 13_eco_before
puts "Routed: [slack_figures]"

# Cells and their nets before the edits, to find the nets whose pins change or move
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

remove_fillers
global_route -start_incremental

# Slew, capacitance and fanout on the extracted wires
# Timing repair before routing removes buffers that it finds idle on setup, and a long net can
# then lose the one that kept its slew: a read-select gate of the delay line reached 3.3 ns.
# The margins cover the sign-off's own extraction, which put two bank read-data pins 5% over
# their 64 fF and two delay-line address pins 6% over their slew limit where this one had them
# just under.
repair_design -slew_margin 15 -cap_margin 15

# Hold first at both corners, then setup. Setup is repaired up to 0.4 ns of slack: a result
# output, driven through a buf_1 on a long wire, had kept only 0.28 ns of its 2.35 ns at sign-off.
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.4
detailed_placement
check_placement -verbose

# Cells that drive nothing
# Placement buffers the tie net that holds the scan inputs before the chains are stitched, and
# the stitch leaves those buffers and their tie without loads. Spare cells stay.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]
            || ![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
            continue
        }
        set outputs 0
        set loaded 0
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            lappend nets $net
            if {[$iterm isOutputSignal]} {
                incr outputs
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set loaded 1
                }
            }
        }
        if {$outputs == 0 || $loaded} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
        set found 1
    }
}
puts "ECO: $removed cells that drove nothing removed"

# Wires of every net that lost, gained or moved a pin go, and the incremental global route
# gives them new guides
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    if {![dict exists $before $name]} {
        foreach net $nets {
            dict set touched $net 1
        }
        continue
    }
    lassign [dict get $before $name] location master old_nets
    if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName] || $old_nets ne $nets} {
        foreach net [concat $nets $old_nets] {
            dict set touched $net 1
        }
    }
    dict unset before $name
}
dict for {name entry} $before {
    foreach net [lindex $entry 2] {
        dict set touched $net 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets touched, wires of $destroyed removed"
global_route -end_incremental

detailed_route -output_drc $reports/13_eco_drc.rpt -droute_time_limit [setting PNR_ROUTE_TIME_LIMIT] -verbose 1
filler_placement [setting PNR_FILL_CELLS]
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/13_eco_drc_check.rpt
set violations [drc_count $reports/13_eco_drc_check.rpt]
set antenna_nets [check_antennas -report_file $reports/13_eco_antenna.rpt]

write_stage 13_eco

extract_and_read 13_eco
report_timing_to $reports/13_eco_timing.rpt
puts "After the ECO: [slack_figures]"
write_status 13_eco "[slack_figures] drc $violations antenna_nets $antenna_nets touched_nets [dict size $touched]"
report_area $reports/13_eco_area.rpt
