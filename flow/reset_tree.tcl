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

proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[string match sg13g2_buf_* [$master getName]] && ![$inst isDoNotTouch]}]
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root of a reset pin: the first net back through buffers whose driver is no buffer
proc reset_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Loads behind a root, through its buffers, which are removed on the way
proc collect_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm X] getNet]
            $iterm disconnect
            if {$output ne "NULL"} {
                lappend loads {*}[collect_loads $output]
                foreach load [$output getITerms] {
                    $load disconnect
                }
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Eight groups by three cuts across the longer side, each at the median
proc split_groups {entries depth} {
    if {$depth == 0 || [llength $entries] <= 1} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
                   [split_groups [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# A buffer for every group of at most eight loads, at the group's centre, and so on up to the
# root. Entries are {input pin, x, y}.
proc build_tree {entries root name} {
    set level 0
    while {[llength $entries] > 8} {
        set depth [expr {int(ceil(log([llength $entries] / 8.0) / log(2)))}]
        set next {}
        foreach group [split_groups $entries $depth] {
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

# Roots with a few loads are left to repair
set index 0
dict for {name count} $roots {
    if {$count < 64} {
        continue
    }
    set root [$block findNet $name]
    set loads [collect_loads $root]
    set entries [lmap load $loads {concat [list $load] [location $load]}]
    set levels [build_tree $entries $root "reset_tree_$index"]
    puts "Reset $name: [llength $loads] loads, $levels buffer levels"
    incr index
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_status 8_reset_tree "ideal clocks: [slack_figures]"

write_stage 8_reset_tree
report_area $reports/8_reset_tree_area.rpt
