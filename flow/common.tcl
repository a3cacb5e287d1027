# Set-up shared by the physical stages

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set results [setting PNR_DIR]
set reports $results/reports
file mkdir $reports

proc read_libraries {} {
    foreach liberty [setting PNR_LIBS] {
        read_liberty $liberty
    }
}

# Slow and fast corners, each with the macros' views, for the stages from the clock tree on
proc read_corner_libraries {} {
    define_corners slow fast
    foreach liberty [setting PNR_LIBS] {
        read_liberty -corner slow $liberty
    }
    foreach liberty [setting PNR_FAST_LIBS] {
        read_liberty -corner fast $liberty
    }
}

# Every stage after the floorplan starts from the checkpoint before it. Behind the clock tree the
# SDC is read with the tree marked built, so that port budgets follow the registers' mean arrival.
proc read_stage {stage {corners single}} {
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $::results/$stage.odb
    read_sdc [setting PNR_SDC]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source [setting PNR_RC_TCL]
    set_routing_layers -signal [setting PNR_MIN_LAYER]-[setting PNR_MAX_LAYER]
    set_dont_use [setting PNR_DONT_USE]
    if {[info exists ::env(PNR_ROUTER_SETUP)] && $::env(PNR_ROUTER_SETUP) ne ""} {
        source $::env(PNR_ROUTER_SETUP)
    }
}

proc write_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {micron_value} {
    return [expr {round($micron_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flops by their scan pins; after the swap every flop has SCD
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
                  && [$master findMTerm Q] ne "NULL"}]
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc report_area {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        } else {
            incr fill
        }
    }
    set die [$block getDieArea]
    set text [format "die_um %.2f x %.2f\ncore_um %.2f x %.2f\ncells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilization_pct %.2f\n" \
        [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] \
        [expr {[llength [$block getInsts]] - $fill}] $cell_area $macro_area \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts -nonewline $text
}

# One line a stage in STATUS.txt: the last figures of each stage replace its earlier line
proc write_status {stage figures} {
    set file $::results/STATUS.txt
    set lines {}
    if {[file exists $file]} {
        set channel [open $file r]
        foreach line [split [string trim [read $channel]] "\n"] {
            if {$line ne "" && [lindex $line 0] ne $stage} {
                lappend lines $line
            }
        }
        close $channel
    }
    lappend lines [format "%-16s %s  %s" $stage [clock format [clock seconds] -format %H:%M] $figures]
    set channel [open $file w]
    puts $channel [join [lsort -dictionary $lines] "\n"]
    close $channel
}

proc slack_figures {} {
    set figures {}
    foreach corner [sta::scenes] {
        set name [$corner name]
        lappend figures [format "%s_wns %.3f %s_tns %.2f %s_hold %.3f" \
            $name [expr {1e9 * [sta::worst_slack_scene $corner max]}] \
            $name [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            $name [expr {1e9 * [sta::worst_slack_scene $corner min]}]]
    }
    return [join $figures " "]
}

# Slack, limits, the worst paths and the clock latency of a stage
proc report_timing_to {file} {
    report_worst_slack -max > $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 10 -digits 3 >> $file
    report_clock_latency -clocks clk >> $file
    report_clock_skew -clocks clk >> $file
}

# Markers in a report of the router's checker
proc drc_count {file} {
    if {![file exists $file]} {
        return -1
    }
    set channel [open $file r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
