# Worst setup and hold slack of each port group, and of the crossings against their bound, in one
# mode at one corner; exits 1 when a group has no timed path

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set mode [setting PORT_TIMING_MODE]
set corner [setting PORT_TIMING_CORNER]

# Design and parasitics
foreach lef [concat [list [setting PNR_TECH_LEF]] [setting PNR_LEFS]] {
    read_lef $lef
}
foreach liberty [setting PORT_TIMING_LIBS] {
    read_liberty $liberty
}
read_def [setting PORT_TIMING_DEF]
set ::clock_tree_built 1
read_sdc [setting PORT_TIMING_SDC]
set_propagated_clock [all_clocks]
read_spef [setting PORT_TIMING_SPEF]

# Groups of the interface
set groups [list \
    samples  from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*]}] \
    res_ready from [get_ports res_ready] \
    ring_in  from [get_ports {ring_in_valid ring_in_data[*]}] \
    results  to   [get_ports {res_data[*] res_type[*] res_last res_valid}] \
    ring_out to   [get_ports {ring_out_valid ring_out_data[*]}]]

# SRAM inputs: the functional pins, and the BIST pins apart. Only the function mode times the
# BIST pins, because shift mode holds BIST_EN and BIST_MEN low. BIST_EN has no arc in the Liberty,
# so its pins are counted but never timed.
set sram_inputs {}
set bist_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[regexp {/[AB]_BIST_(ADDR|DIN|MEN|WEN|REN|EN)(\[\d+\])?$} $name]} {
        lappend bist_inputs $pin
    } elseif {![string match */*_BIST_* $name] && ![string match */*_CLK $name]} {
        lappend sram_inputs $pin
    }
}
lappend groups sram_in to $sram_inputs
if {$mode eq "func"} {
    lappend groups sram_bist to $bist_inputs
}
if {$mode eq "shift"} {
    lappend groups scan_in from [get_ports {scan_in[*]}] scan_out to [get_ports {scan_out[*]}]
}

proc worst {direction objects delay} {
    set ends [find_timing_paths -$direction $objects -path_delay $delay -group_path_count 1 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    set best ""
    set where ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack > 1e6} {
            continue
        }
        if {$best eq "" || $slack < $best} {
            set best $slack
            set where "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
    }
    return [list $best $where]
}

set failures 0
foreach {name direction ports} $groups {
    foreach delay {max min} check {setup hold} {
        if {[llength $ports] == 0} {
            lassign {"" ""} slack where
        } else {
            lassign [worst $direction $ports $delay] slack where
        }
        if {$slack eq ""} {
            puts "FAIL $mode $corner $name $check: no timed path"
            incr failures
            continue
        }
        puts [format "PORT %s %s %-9s %-5s %7.3f ns  %s" $mode $corner $name $check $slack $where]
    }
}

# How many pins of each SRAM group end a timed path, the BIST pins by kind
proc timed_count {pins} {
    set timed 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            incr timed
        }
    }
    return "$timed of [llength $pins]"
}
puts [format "PINS %s %s %-9s %s inputs timed" $mode $corner sram_in [timed_count $sram_inputs]]
if {$mode eq "func"} {
    set counts {}
    foreach kind {ADDR DIN MEN WEN REN EN} {
        set pattern [format {_BIST_%s(\[\d+\])?$} $kind]
        set pins [lmap pin $bist_inputs {expr {[regexp $pattern [get_full_name $pin]] ? $pin : [continue]}}]
        lappend counts "$kind [timed_count $pins]"
    }
    puts [format "PINS %s %s %-9s %s inputs timed" $mode $corner sram_bist [join $counts ", "]]
}

# The SRAM inputs' worst hold path in full, with the clock paths to the macro and the launching flop
report_checks -path_delay min -to $sram_inputs -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Crossings: the bound is a max delay, so only the late paths are timed
foreach {from to} {clk ring_clk ring_clk clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1 -endpoint_path_count 1]
    set slack ""
    foreach end $ends {
        set slack [get_property $end slack]
        set where "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
    if {$slack eq ""} {
        puts "FAIL $mode $corner crossing $from to $to: no timed path"
        incr failures
        continue
    }
    puts [format "CROSSING %s %s %s to %s %7.3f ns against the 6.6 ns bound  %s" $mode $corner $from $to $slack $where]
}

if {$failures > 0} {
    puts "port_timing: $failures groups without a timed path"
    exit 1
}
puts "port_timing: done at $mode $corner"
