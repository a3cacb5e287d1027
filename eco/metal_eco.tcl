# Metal-only ECO on the routed database of release 1.0: spare pins are reconnected as the change
# list says, and only the nets that gain or lose a pin are routed again

source flow/common.tcl

set ::clock_tree_built 1
set start_db [setting ECO_START_DB]
set changes_file [setting ECO_CHANGES]
set stitch_report [setting ECO_STITCH_REPORT]

read_corner_libraries
read_db $start_db
read_sdc [setting PNR_SDC]
set_propagated_clock [all_clocks]
source [setting PNR_RC_TCL]
set_routing_layers -signal [setting PNR_MIN_LAYER]-[setting PNR_MAX_LAYER]
set_dont_use [setting PNR_DONT_USE]
if {[info exists ::env(PNR_ROUTER_SETUP)] && $::env(PNR_ROUTER_SETUP) ne ""} {
    source $::env(PNR_ROUTER_SETUP)
}
set block [ord::get_db_block]

# Names in the database escape the brackets of flattened names
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    return $net
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

proc net_drivers {net} {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    return $drivers
}

# Cells before the change: place, orientation and master of each
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "ECO: start [llength [$block getInsts]] instances from $start_db"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PNR_RCX_RULES]
write_spef $results/eco_before.spef
read_spef $results/eco_before.spef
puts "Before: [slack_figures]"

global_route -start_incremental

# Pins reconnected as listed
set touched [dict create]
set new_nets {}
set line_number 0
set channel [open $changes_file r]
foreach line [split [read $channel] "\n"] {
    incr line_number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 3} {
        error "ECO: $changes_file line $line_number is not INSTANCE PIN NET"
    }
    lassign $line inst_name pin_name net_name
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin_name"
    }
    # Spares are kept from repairs by dont_touch, which also bars their pins from changing
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        if {[$old_net getSigType] in {POWER GROUND CLOCK}} {
            error "ECO: $inst_name/$pin_name is on [$old_net getName], a [$old_net getSigType] net"
        }
        dict set touched [$old_net getName] 1
        $iterm disconnect
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped $net_name]]
        $net setSigType SIGNAL
        lappend new_nets [$net getName]
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set touched [$net getName] 1
    puts "ECO: $inst_name/$pin_name [expr {$old_net eq "NULL" ? "(open)" : [$old_net getName]}] -> [$net getName]"
}
close $channel

# Every touched net keeps one driver and at least one load, ties included
set problems 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers [net_drivers $net]
    set loads [net_loads $net]
    if {$drivers != 1 || $loads == 0} {
        puts "ECO: FAIL net $name has $drivers drivers and $loads loads"
        incr problems
    }
    if {$loads > 8} {
        puts "ECO: FAIL net $name has $loads loads, more than the fanout limit of 8"
        incr problems
    }
}
if {$problems} {
    error "ECO: $problems nets are badly driven or loaded after the change"
}

# Wires of the touched nets go, and the incremental global route gives them new guides
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets touched, [llength $new_nets] of them new, wires of $destroyed removed"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit [setting PNR_ROUTE_TIME_LIMIT] -verbose 1
detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
set violations [drc_count $reports/eco_drc_check.rpt]
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]

# No cell added, removed, moved, turned or resized
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "ECO: FAIL cell $name added"
        incr added
        continue
    }
    lassign [dict get $cells_before $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        puts "ECO: FAIL cell $name moved"
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        puts "ECO: FAIL cell $name resized"
        incr resized
    }
    dict unset cells_before $name
}
set removed [dict size $cells_before]
puts "ECO: cells added $added removed $removed moved $moved resized $resized"

write_db $results/13_eco.odb
write_def $results/13_eco.def

# Touched nets, for the run record
set channel [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel

# Chain lengths as the stitch reported them, with the chain that gained the flag
set channel [open $stitch_report r]
set report_text [read $channel]
close $channel
set channel [open $reports/eco_scan_chains.rpt w]
foreach line [split $report_text "\n"] {
    if {[regexp {^Chain (\d+): (\d+) flops, (.*)$} $line -> chain length rest]} {
        if {$chain == [setting ECO_SCAN_CHAIN]} {
            incr length
        }
        puts $channel "Chain $chain: $length flops, $rest"
    }
}
close $channel

# Timing after the change, with the new wires extracted
extract_parasitics -ext_model_file [setting PNR_RCX_RULES]
write_spef $results/13_eco.spef
read_spef $results/13_eco.spef
report_timing_to $reports/eco_timing.rpt
# Paths through each new net's driver, at both corners
set paths $reports/eco_paths.rpt
file delete $paths
foreach name $new_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach corner {slow fast} {
            report_checks -through $pin -path_delay max -corner $corner -fields {slew cap fanout} -digits 3 >> $paths
            report_checks -through $pin -path_delay min -corner $corner -digits 3 >> $paths
        }
    }
}
puts "After: [slack_figures]"
write_status eco "[slack_figures] drc $violations antenna_nets $antenna_nets touched_nets [dict size $touched] cells_added $added cells_removed $removed cells_moved $moved cells_resized $resized"
if {$added || $removed || $moved || $resized} {
    error "ECO: the change list added, removed, moved or resized cells"
}
