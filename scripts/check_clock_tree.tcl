# Clock insertion delay and global skew over the flip-flops of clk at one corner; exits 1 on a miss

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc verdict {name passed message} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $message"
    if {!$passed} {
        incr ::failures
    }
}

set failures 0
set corner [setting CLOCK_CHECK_CORNER]
set insertion_limit [setting CLOCK_CHECK_INSERTION_NS]
set skew_limit [setting CLOCK_CHECK_SKEW_NS]

proc measure {} {
    foreach lef [concat [list [setting PNR_TECH_LEF]] [setting PNR_LEFS]] {
        read_lef $lef
    }
    foreach liberty [setting CLOCK_CHECK_LIBS] {
        read_liberty $liberty
    }
    read_def [setting CLOCK_CHECK_DEF]
    set ::clock_tree_built 1
    read_sdc [setting CLOCK_CHECK_SDC]
    set_propagated_clock [all_clocks]
    source [setting PNR_RC_TCL]
    if {[info exists ::env(CLOCK_CHECK_SPEF)] && $::env(CLOCK_CHECK_SPEF) ne ""} {
        read_spef $::env(CLOCK_CHECK_SPEF)
    } else {
        estimate_parasitics -placement
    }

    # Rising-edge arrivals at the clock pins of clk's registers, derates included. Flip-flops
    # count for skew and insertion; clock gates are no sinks.
    set flops {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || $late > 1e6} {
            continue
        }
        if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend flops [list [get_full_name $pin] $early $late]
        }
    }

    # Every clock pin of every macro, the BIST clocks included, is reported apart, since their
    # clocks are taken early on purpose. A pin without an arrival is listed with none.
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || ![string match *_CLK [$mterm getName]]} {
                continue
            }
            set pin [get_pins "[$inst getName]/[$mterm getName]"]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($early) > 1e6 || abs($late) > 1e6} {
                lappend srams [list [get_full_name $pin] "" ""]
            } else {
                lappend srams [list [get_full_name $pin] $early $late]
            }
        }
    }
    return [list $flops $srams]
}

if {[catch {measure} result]} {
    puts "FAIL run: the clock tree could not be measured at $corner: $result"
    exit 1
}
lassign $result flops srams
if {[llength $flops] < 1000} {
    puts "FAIL run: only [llength $flops] flip-flop clock pins of clk were timed at $corner"
    exit 1
}

set earliest [lindex [lsort -real -index 1 $flops] 0]
set latest [lindex [lsort -real -index 2 $flops] end]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $flops {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]] / [llength $flops]}]
set insertion [lindex $latest 2]

# Skew is the spread of the late arrivals, derates included. The spread from the earliest early
# arrival to the latest late one is printed too: it counts the derates twice, once as skew and
# once more in every timed path.
set skew [expr {[lindex $latest 2] - [lindex [lsort -real -index 2 $flops] 0 2]}]
set spread [expr {[lindex $latest 2] - [lindex $earliest 1]}]

puts [format "corner %s: %d flip-flops, mean arrival %.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s" \
    $corner [llength $flops] $mean [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 2] [lindex $latest 0]]
verdict insertion_$corner [expr {$insertion <= $insertion_limit}] \
    [format "%.3f ns against %.2f ns" $insertion $insertion_limit]
verdict skew_$corner [expr {$skew <= $skew_limit}] \
    [format "%.3f ns against %.2f ns (%.3f ns from the earliest early arrival)" $skew $skew_limit $spread]

# SRAM clock offset, scheduled on purpose: each macro clock pin's arrival, the mean of its early
# and late arrivals, and how far it leads the mean flop
foreach entry [lsort -index 0 $srams] {
    lassign $entry name early late
    if {$early eq ""} {
        puts [format "INFO sram_offset_%s %s: no clock arrival" $corner $name]
        continue
    }
    set arrival [expr {($early + $late) / 2}]
    puts [format "INFO sram_offset_%s %s: arrival %.3f ns, %.3f ns ahead of the mean flip-flop" $corner $name \
        $arrival [expr {$mean - $arrival}]]
}

if {$failures > 0} {
    puts "check_clock_tree: $failures checks failed at $corner"
    exit 1
}
puts "check_clock_tree: all checks passed at $corner"
