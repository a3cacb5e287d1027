# Scan stitch: chains by location, gated scan outputs, scan enable tree

source [file join [file dirname [info script]] common.tcl]

read_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set chains [setting SCAN_CHAINS]
set core_chains [expr {$chains - 1}]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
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

proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL"
                  && [llength [$master getMTerms]] <= 4}]
}

# A synchronizer's first stage samples a flop of the other clock or a constant (a reset
# synchronizer). A chain must not end on one, or its metastable output would reach a port.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {![has_inputs $source]} {
            return 1
        }
        if {[is_flop $source]} {
            return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
        }
        if {![is_buffer $source]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Down the west half of a region and back up its east half, so that both ends come out north
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 0]
    }
    return $order
}

# Flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
        error "flop [$inst getName] is clocked from '$domain', which has no chain"
    }
    dict lappend domains $domain [concat [list $inst] [location $inst]]
}

# Chains 0 to 14 take equal stripes of the clk flops from west to east, as their pins stand on
# the north edge. Chain 15 takes every ring_clk flop.
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $core_flops]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend orders [serpentine [lrange $core_flops $first $last]]
}
lappend orders [serpentine [dict get $domains ring_clk]]

# Chain ends
set final_orders {}
set chain 0
foreach order $orders {
    set domain [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [first_stage [lindex $order $end] $domain]} {
        incr end -1
    }
    if {$end < 0} {
        error "chain $chain has no flop to end on"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    lappend final_orders $order
    incr chain
}

# Stitch
set test_mode [port_net test_mode]
set and_master [$db findMaster [setting PNR_SCAN_AND]]
set chain 0
foreach order $final_orders {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
            $q connect $previous
        }
    }

    # The scan output is held low outside test mode, so it is constant in functional use.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set driver [driver_of $old]
        if {$driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    set output [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $output
    $port connect $output
    set box [[lindex [$port getBPins] 0] getBBox]
    $gate setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - [dbu 10]}]
    $gate setPlacementStatus PLACED

    puts "Chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
    incr chain
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *tie* [$master getName]]} {
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

# Scan enable tree
# Groups of eight enable pins in chain order, which is also a walk through the placement, each
# get a buffer at their centre; groups of eight buffers get the next level, up to the port.
set buffer_master [$db findMaster [setting PNR_SCAN_BUFFER]]
set scan_enable [port_net scan_en]
set loads {}
foreach order $final_orders {
    foreach flop $order {
        lappend loads [$flop findITerm SCE]
    }
}
set level 0
while {[llength $loads] > 8} {
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set index [llength $next]
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            $load disconnect
            $load connect $net
            lassign [location [$load getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
}
puts "Scan enable: $level buffer levels"

write_stage 5_scan_stitch
