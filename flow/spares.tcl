# Spare cells for metal-only changes, spread over the lanes and the canceller

source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# A group at each point of a 14 by 7 grid over the core, with the gates that small logic fixes
# use most and one scan flop. Points over a macro or its halo get no group.
set spare_gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_a21oi_2 sg13g2_mux2_2
                 sg13g2_xor2_1 sg13g2_and2_2}
set spare_flop sg13g2_sdfrbpq_1
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set columns 14
set rows 7
set halo [dbu 20]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Tied inputs: a tie cell takes at most eight of them, the fanout limit
proc tie_inputs {pins master output name x y} {
    set index 0
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set tie [odb::dbInst_create [ord::get_db_block] $master ${name}_$index]
        set net [odb::dbNet_create [ord::get_db_block] ${name}_net_$index]
        [$tie findITerm $output] connect $net
        lappend ::kept $tie
        foreach pin [lrange $pins $first [expr {$first + 7}]] {
            $pin connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr index
    }
}

set clock_net [[$block findBTerm clk] getNet]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
set gate_count 0
set flop_count 0
set kept {}
set group 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $step_x)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $step_y)}]
        if {[over_macro $x $y]} {
            continue
        }
        set low_pins {}
        set high_pins {}
        set offset 0
        foreach name [concat $spare_gates [list $spare_flop]] {
            set master [$db findMaster $name]
            set kind [expr {$name eq $spare_flop ? "flop" : "gate"}]
            set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_[regsub {^sg13g2_} $name {}]"]
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            incr offset [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$kind eq "flop" && $pin eq "RESET_B"} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
            if {$kind eq "gate"} {
                lappend kept $inst
                incr gate_count
            } else {
                incr flop_count
            }
        }
        tie_inputs $low_pins $tie_low L_LO "spare_${group}_tie_low" $x [expr {$y + [dbu 4]}]
        tie_inputs $high_pins $tie_high L_HI "spare_${group}_tie_high" [expr {$x + $offset}] $y
        incr group
    }
}

# Gates and their ties are kept whole by later repairs. A spare flop stays free, because the
# tree builder stops on a clock sink that it may not touch.
foreach inst $kept {
    $inst setDoNotTouch 1
}

detailed_placement
check_placement -verbose

set report [open $reports/7_spares.rpt w]
puts $report "spare_groups $group\nspare_gates $gate_count\nspare_flops $flop_count"
close $report
puts "Spares: $group groups, $gate_count gates, $flop_count flops"
write_status 7_spares "spare_gates $gate_count spare_flops $flop_count"

write_stage 7_spares
report_area $reports/7_spares_area.rpt
