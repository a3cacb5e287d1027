# Reset distribution: a buffer tree by location behind each reset synchronizer

source [file join [file dirname [info script]] common.tcl]

read_stage 7_spares

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffers and inverters that placement put on the reset nets; kept ones are left alone
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {([string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name])
                  && ![$inst isDoNotTouch]}]
}

proc repeater_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    return $output
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root of a reset pin: the first net back through repeaters whose driver is none
proc reset_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Loads behind a root, each with its polarity (1 behind an odd number of inverters), through
# the repeaters, which are removed on the way
proc collect_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[repeater_output $inst] getNet]
            set polarity [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
            $iterm disconnect
            if {$output ne "NULL"} {
                lappend loads {*}[collect_loads $output $polarity]
                foreach load [$output getITerms] {
                    $load disconnect
                }
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

# Groups of at most eight by cuts across the longer side, each cut leaving a whole number of
# groups of eight on one side
proc split_groups {entries} {
    set count [llength $entries]
    if {$count <= 8} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $entries]
    set half [expr {8 * int(ceil($count / 16.0))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_groups [lrange $sorted $half end]]]
}

# A buffer for every group of at most eight loads, at the group's centre, and so on up to the
# root. Entries are {input pin, x, y}.
proc build_tree {entries root name} {
    set level 0
    while {[llength $entries] > 8} {
        set next {}
        foreach group [split_groups $entries] {
            if {[llength $group] == 0} {
                continue
            }
            set index [llength $next]
            set master [$::db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
            set buffer [odb::dbInst_create $::block $master "${name}_buffer_${level}_$index"]
            set net [odb::dbNet_create $::block "${name}_${level}_$index"]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry pin x y
                $pin connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm X] connect $net
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set entries $next
        incr level
    }
    foreach entry $entries {
        [lindex $entry 0] connect $root
    }
    return $level
}

# Roots by the flops' reset pins
set roots [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || ![is_flop $inst] || [$pin getNet] eq "NULL"} {
        continue
    }
    set root [reset_root [$pin getNet]]
    if {[driver_of $root] ne ""} {
        dict incr roots [$root getName]
    }
}

# Roots with a few loads are left to repair. Loads of the other polarity, if any, hang on one
# inverter at the root with a tree of their own.
set index 0
dict for {name count} $roots {
    if {$count < 64} {
        continue
    }
    set root [$block findNet $name]
    set loads [collect_loads $root]
    foreach polarity {0 1} {
        set entries {}
        foreach load $loads {
            lassign $load iterm inverted
            if {$inverted == $polarity} {
                lappend entries [concat [list $iterm] [location $iterm]]
            }
        }
        if {[llength $entries] == 0} {
            continue
        }
        set source $root
        if {$polarity} {
            set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] "reset_tree_${index}_inverter"]
            set source [odb::dbNet_create $block "reset_tree_${index}_inverted"]
            [$inverter findITerm A] connect $root
            [$inverter findITerm Y] connect $source
            set driver_box [[[driver_of $root] getInst] getBBox]
            $inverter setLocation [$driver_box xMin] [$driver_box yMax]
            $inverter setPlacementStatus PLACED
        }
        set levels [build_tree $entries $source "reset_tree_${index}_$polarity"]
        puts "Reset $name: [llength $entries] loads of polarity $polarity, $levels buffer levels"
    }
    incr index
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The trees, with the repeaters that repair put on their long wires, are kept as built: setup
# repair would otherwise take most of their buffers out again and chain new ones by timing.
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_repeater $inst]} {
            lappend found $inst
            lappend found {*}[tree_buffers [[repeater_output $inst] getNet]]
        }
    }
    return $found
}
set kept 0
dict for {name count} $roots {
    if {$count >= 64} {
        foreach inst [tree_buffers [$block findNet $name]] {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "Reset trees: $kept buffers kept"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_status 8_reset_tree "ideal clocks: [slack_figures]"

write_stage 8_reset_tree
report_area $reports/8_reset_tree_area.rpt
