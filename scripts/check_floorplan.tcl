# Placed design against the floorplan and scan targets; exits 1 on any miss

set failures 0

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc verdict {name passed message} {
    if {$passed} {
        puts "PASS $name: $message"
    } else {
        puts "FAIL $name: $message"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_buffer {master} {
    return [expr {[$master findMTerm A] ne "NULL" && [llength [$master getMTerms]] == 4
                  && ([$master findMTerm X] ne "NULL" || [$master findMTerm Y] ne "NULL")}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port behind a net, back through buffers, inverters and clock gates
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" && [is_buffer [$inst getMaster]]} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc has_inputs {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            return 1
        }
    }
    return 0
}

proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {![has_inputs $source]} {
            return 1
        }
        if {[$source findITerm SCD] ne "NULL"} {
            return [expr {[source_port [[$source findITerm CLK] getNet]] ne $domain}]
        }
        if {![is_buffer [$source getMaster]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# Scan loads of a net, forward through buffers: flop SCD pins and scan output gates
proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer [$inst getMaster]]} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} {
                    set output [$inst findITerm Y]
                }
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[[$inst getMaster] getName] eq [setting PNR_SCAN_AND]
                      && [string match scan_out* [output_port [[$inst findITerm X] getNet]]]} {
                lappend found [list gate $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}

proc output_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]] && [$inst findITerm X] ne "NULL"} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Side of a macro that its signal pins face, from where the pin shapes lie in its box
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set middle [expr {($sum_y / $count - [$box yMin]) / [$box getDY]}]
    if {$middle < 0.1} { return south }
    if {$middle > 0.9} { return north }
    return other
}

proc run_checks {} {
    read_lef [setting PNR_TECH_LEF]
    foreach lef [setting PNR_LEFS] {
        read_lef $lef
    }
    read_def [setting PNR_CHECK_DEF]
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set core [$block getCoreArea]
    set die [$block getDieArea]

    # Utilization
    set cell_area 0.0
    set macro_area 0.0
    set cells {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            lappend cells $inst
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set target [setting CORE_UTILIZATION]
    verdict utilization [expr {$measured >= $target - 8.0 && $measured <= $target + 4.0}] \
        [format "%.2f%% of the core (planned %s%%, placed design may lie 8 below to 4 above)" $measured $target]
    lassign [setting DIE_SIZE] die_width die_height
    verdict outline [expr {abs([microns [$die dx]] - $die_width) < 0.001 && abs([microns [$die dy]] - $die_height) < 0.001}] \
        [format "die %.2f x %.2f um (frozen %s x %s)" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]

    # Macro orientation
    set delay {}
    set banks {}
    foreach inst $macros {
        set name [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_2P_512x32* $name]} {
            lappend delay $inst
        } elseif {[string match RM_IHPSG13_1P_256x64* $name]} {
            lappend banks $inst
        }
    }
    verdict macro_count [expr {[llength $delay] == 8 && [llength $banks] == 2 && [llength $macros] == 10}] \
        "[llength $delay] delay-line and [llength $banks] accumulator macros of [llength $macros]"
    set rows [lsort -integer -unique [lmap inst $delay {[$inst getBBox] yMin}]]
    set columns [lsort -integer -unique [lmap inst $delay {[$inst getBBox] xMin}]]
    verdict delay_grid [expr {[llength $rows] == 4 && [llength $columns] == 2}] \
        "[llength $rows] rows and [llength $columns] columns"
    set wanted {MX R0 MX R0}
    set faces {north south north south}
    set bad {}
    foreach inst $delay {
        set row [lsearch $rows [[$inst getBBox] yMin]]
        if {$row < 0 || $row > 3} {
            continue
        }
        set orient [$inst getOrient]
        set side [pin_side $inst]
        if {$orient ne [lindex $wanted $row] || $side ne [lindex $faces $row]} {
            lappend bad "[$inst getName] in row [string index ABCD $row] is $orient with pins $side"
        }
    }
    verdict delay_orientation [expr {[llength $bad] == 0}] \
        [expr {[llength $bad] ? [join $bad {; }] : "rows A and C MX with pins up, B and D R0 with pins down"}]
    if {[llength $rows] == 4} {
        set height [[[lindex $delay 0] getMaster] getHeight]
        set channel_1 [microns [expr {[lindex $rows 1] - [lindex $rows 0] - $height}]]
        set back [microns [expr {[lindex $rows 2] - [lindex $rows 1] - $height}]]
        set channel_2 [microns [expr {[lindex $rows 3] - [lindex $rows 2] - $height}]]
        verdict channels [expr {$channel_1 >= 100 && $channel_2 >= 100 && $back >= 25 && $back <= 40}] \
            [format "pin channels %.1f and %.1f um (at least 100), B and C %.1f um apart (about 30)" \
                $channel_1 $channel_2 $back]
    }
    set bad {}
    foreach inst $banks {
        set box [$inst getBBox]
        set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
        set corner [expr {[$box xMax] == [$core xMax] && ($north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin])}]
        set side [pin_side $inst]
        set wanted_orient [expr {$north ? "R0" : "MX"}]
        set wanted_side [expr {$north ? "south" : "north"}]
        if {!$corner || [$inst getOrient] ne $wanted_orient || $side ne $wanted_side} {
            lappend bad "[$inst getName] is [$inst getOrient] with pins $side, corner $corner"
        }
    }
    verdict bank_orientation [expr {[llength $bad] == 0 && [llength $banks] == 2}] \
        [expr {[llength $bad] ? [join $bad {; }] : "northeast bank R0 with pins down, southeast bank MX with pins up"}]
    set rotated {}
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MX}} {
            lappend rotated "[$inst getName] [$inst getOrient]"
        }
    }
    verdict no_rotation [expr {[llength $rotated] == 0}] \
        [expr {[llength $rotated] ? [join $rotated {, }] : "every macro R0 or MX"}]

    # Keep-outs
    # Halos of 10 um on a macro's back and sides and one row on its pin edge hold no cell. Each
    # delay-line channel has a soft blockage over its middle that leaves at most ten rows open
    # along each pin edge for the interface registers and hold buffers. Only buffers, inverters
    # and delay cells may stand under it.
    set halo [expr {round(10.0 * $dbu)}]
    set pin_halo [expr {round($row_height * $dbu) - 1}]
    set kept [expr {round(10 * $row_height * $dbu)}]
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        set side [pin_side $inst]
        set bottom [expr {$side eq "south" ? $pin_halo : $halo}]
        set top [expr {$side eq "north" ? $pin_halo : $halo}]
        lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $bottom}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $top}]]
    }
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft [$blockage getBBox]
        }
    }
    set uncovered 0
    set planned 0
    if {[llength $rows] == 4} {
        set height [[[lindex $delay 0] getMaster] getHeight]
        set width [[[lindex $delay 0] getMaster] getWidth]
        set x1 [lindex $columns 0]
        set x2 [expr {[lindex $columns 1] + $width}]
        foreach {low high} [list [lindex $rows 0] [lindex $rows 1] [lindex $rows 2] [lindex $rows 3]] {
            incr planned
            set covered 0
            foreach box $soft {
                if {[$box xMin] <= $x1 && [$box xMax] >= $x2
                    && [$box yMin] <= $low + $height + $kept && [$box yMax] >= $high - $kept} {
                    set covered 1
                }
            }
            if {!$covered} {
                incr uncovered
            }
        }
    }
    verdict channel_blockages [expr {$planned == 2 && $uncovered == 0}] \
        "[llength $soft] soft blockages, $uncovered of $planned channels without one over their middle"
    set in_halo {}
    set in_channel {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach zone $zones {
            if {[overlaps $box {*}$zone]} {
                lappend in_halo [$inst getName]
            }
        }
        set master [$inst getMaster]
        if {[is_buffer $master] || [string match *dlygate* [$master getName]]} {
            continue
        }
        foreach zone $soft {
            if {[overlaps $box [$zone xMin] [$zone yMin] [$zone xMax] [$zone yMax]]} {
                lappend in_channel [$inst getName]
            }
        }
    }
    verdict halos [expr {[llength $in_halo] == 0}] \
        "[llength $in_halo] cells in macro halos [lrange $in_halo 0 4]"
    verdict channel_keepout [expr {[llength $in_channel] == 0}] \
        "[llength $in_channel] logic cells in the channel middles [lrange $in_channel 0 4]"

    # Pin sides
    set bad {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set edge [edge_of $bterm]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set y [expr {double([$box yMin] - [$die yMin]) / [$die dy]}]
        switch -glob -- $name {
            s_axis_* { set ok [expr {$edge eq "west"}] }
            clk - rst_n { set ok [expr {$edge eq "west" && $y < 0.1}] }
            res_* { set ok [expr {$edge eq "east" && $y > 0.25 && $y < 0.75}] }
            ring_* { set ok [expr {$edge eq "south"}] }
            scan_* - test_mode { set ok [expr {$edge eq "north"}] }
            default { set ok 0 }
        }
        if {!$ok} {
            lappend bad [format "%s on %s at %.0f%% of the height" $name $edge [expr {100 * $y}]]
        }
    }
    verdict pin_sides [expr {[llength $bad] == 0}] \
        [expr {[llength $bad] ? [join [lrange $bad 0 9] {; }] : "samples, clock and reset west (clock at the southwest corner), results east, ring south, test north"}]

    # Scan chains
    set chains [setting SCAN_CHAINS]
    set chained [dict create]
    set lengths {}
    set problems {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend problems "chain $chain has no scan_in"
            continue
        }
        set want [expr {$chain == $chains - 1 ? "ring_clk" : "clk"}]
        set net [$bterm getNet]
        set length 0
        set last ""
        set ended 0
        while {!$ended} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                lappend problems "chain $chain forks or stops after $length flops ([llength $sinks] scan loads)"
                break
            }
            lassign [lindex $sinks 0] kind object
            if {$kind eq "flop"} {
                if {[dict exists $chained [$object getName]]} {
                    lappend problems "chain $chain meets [$object getName] a second time"
                    break
                }
                dict set chained [$object getName] $chain
                set domain [source_port [[$object findITerm CLK] getNet]]
                if {$domain ne $want} {
                    lappend problems "chain $chain ($want) holds [$object getName] on '$domain'"
                }
                incr length
                set last $object
                set net [[$object findITerm Q] getNet]
            } elseif {$kind eq "gate"} {
                set other ""
                foreach pin {A B} {
                    set input [[$object findITerm $pin] getNet]
                    if {$input ne "NULL" && $input ne $net} {
                        set other [source_port $input]
                    }
                }
                set port [output_port [[$object findITerm X] getNet]]
                if {$other ne "test_mode" || $port ne "scan_out\[$chain\]"} {
                    lappend problems "chain $chain ends at $port through a gate on '$other'"
                }
                set ended 1
            } else {
                lappend problems "chain $chain reaches [$object getName] without the test_mode gate"
                set ended 1
            }
        }
        if {$last ne "" && [first_stage $last $want]} {
            lappend problems "chain $chain ends on synchronizer stage [$last getName]"
        }
        lappend lengths $length
    }
    set unchained 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
            && ![dict exists $chained [$inst getName]]} {
            incr unchained
        }
    }
    if {$unchained > 0} {
        lappend problems "$unchained flops are on no chain"
    }
    set core_lengths [lrange $lengths 0 end-1]
    if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        lappend problems "clk chains are unbalanced: $core_lengths"
    }
    verdict scan_chains [expr {[llength $problems] == 0 && [llength $lengths] == $chains}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "$chains chains of $lengths flops, chain [expr {$chains - 1}] on ring_clk"}]

    # Routing layers
    set max_layer [$tech findLayer [setting PNR_MAX_LAYER]]
    set min_layer [$tech findLayer [setting PNR_MIN_LAYER]]
    set metal5 [$tech findLayer Metal5]
    verdict layer_setting [expr {[$max_layer getRoutingLevel] <= [$metal5 getRoutingLevel] && [$min_layer getRoutingLevel] >= 1}] \
        "signals on [$min_layer getName] to [$max_layer getName]"
    set high_pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > [$metal5 getRoutingLevel] && [$bterm getSigType] ni {POWER GROUND}} {
                    lappend high_pins [$bterm getName]
                }
            }
        }
    }
    set top2 [$tech findLayer TopMetal2]
    set special_top 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $top2} {
                    incr special_top
                }
            }
        }
    }
    set signal_top 0
    set file [open [setting PNR_CHECK_DEF]]
    set in_nets 0
    while {[gets $file line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
        } elseif {[string match "END NETS*" $line]} {
            set in_nets 0
        } elseif {$in_nets && [string match "*TopMetal*" $line]} {
            incr signal_top
        }
    }
    close $file
    verdict layers [expr {[llength $high_pins] == 0 && $special_top == 0 && $signal_top == 0}] \
        "[llength $high_pins] signal pins above Metal5, $signal_top signal wires on TopMetal, $special_top supply shapes on TopMetal2"
}

if {[catch run_checks message]} {
    puts "FAIL check: could not run: $message"
    exit 1
}
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
