# Clock tree: a root buffer at the southwest pin, the tree builder below it, SRAM clocks taken early

source [file join [file dirname [info script]] common.tcl]

read_stage 8_reset_tree

set db [ord::get_db]
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# SRAM clock pins
# Every clock input of a macro, the BIST clocks included, leaves the tree while it is built and
# joins it again at an earlier level below. With BIST_EN high a macro runs from its BIST clock,
# and the Liberty times its read data from A_CLK and B_CLK alone, so a BIST clock left in the
# tree would be late by the whole lead without any report showing it. A clock pin that is not on
# clk here is an error, since the macro would then run its test from a tie or a stray net.
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || ![string match *_CLK [$mterm getName]]} {
            continue
        }
        set iterm [$inst getITerm $mterm]
        set net [$iterm getNet]
        if {$net ne $clock_net} {
            set found [expr {$net eq "NULL" ? "unconnected" : "on net [$net getName]"}]
            error "[$inst getName]/[$mterm getName] is $found, not on clk"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}
puts "[llength $sram_pins] SRAM clock pins held out of the tree"

# Root buffer
# The pin is at the southwest corner, and the tree starts from a strong buffer right beside it,
# kept as placed.
set core [$block getCoreArea]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_master [$db findMaster sg13g2_buf_16]
set root [odb::dbInst_create $block $root_master clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
$root setLocation [expr {[$core xMin] + [dbu 2]}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$root_master getHeight] / 2}]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
$root setDoNotTouch 1

# Tree
# IHP's fanout limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks. The
# upper levels are built of the two strongest buffers and aim at 150 ps on the clock pins, the
# limit of clock slew at the typical corner. Leaf clusters get their own, smaller driver: with
# the strong buffers at the leaves, a cluster of four flops was driven to 50 ps, and those
# buffers drew a third of the block's power. A skew bound keeps the builder from spending skew
# on data paths.
set cluster_diameter [setting CTS_CLUSTER_DIAMETER]
set leaf_options {}
if {[info exists ::env(CTS_LEAF_BUFFER)] && $::env(CTS_LEAF_BUFFER) ne ""} {
    set leaf_options [list -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)]
}
set_cts_config -sink_clustering_size 8 -sink_clustering_max_diameter $cluster_diameter
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list [setting CTS_BUFFERS] -max_slew 0.15 {*}$leaf_options \
    -sink_clustering_size 8 -sink_clustering_max_diameter $cluster_diameter -max_skew 0.25 -apply_ndr none

estimate_parasitics -placement

# Trunk
# The first levels run from the root buffer to a branch point above the delay line near the
# middle of the die, and out from there to the regions. The middle itself lies over the delay
# line, so no buffer can stand there. These nets take Metal4 and Metal5 at double width and
# spacing, which halves their resistance and keeps neighbours from coupling onto them.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_levels 5
set trunk_nets {}
set level_nets [list $clock_net]
for {set level 0} {$level <= $trunk_levels} {incr level} {
    set next {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            set output [[$iterm getInst] findITerm X]
            if {![$iterm isOutputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    foreach net $next {
        lappend trunk_nets $net
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    set level_nets $next
}
set_net_routing -layers Metal4-Metal5 [get_nets [lmap net $trunk_nets {$net getName}]]
puts "[llength $trunk_nets] trunk nets on Metal4 and Metal5"

# Late rising-edge clock arrival at every flop
proc flop_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[is_flop $inst]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# SRAM clocks
# Each macro gets its own buffer at its clock pins, fed from the tree net whose arrival puts the
# pins ahead of the mean flop by the lead of its class (SRAM_CLOCK_LEAD, derived in doc/plan.rst).
# The early clock gives the read, whose clock-to-output takes most of the cycle, that much more
# time, and adds the same to the hold margin of the macro inputs. It costs address and data setup
# into the macros.
set sram_leads [setting SRAM_CLOCK_LEAD]
set arrivals [flop_arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Flops of clk: mean arrival %.3f ns" $mean]

set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        # Only nets of the core clock's tree; the ring clock's tree arrives early too
        if {$driver ne "" && [[$driver getInst] findITerm X] eq $driver
            && [clock_root [[$driver getInst] findITerm A]] eq "clk"} {
            set pin [get_pins [[$driver getInst] getName]/X]
            lappend tree_nets [list $net $driver [get_property $pin arrival_max_rise]]
        }
    }
}

set buffer_master [$db findMaster sg13g2_buf_8]
set by_macro [dict create]
foreach iterm $sram_pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
}
set sram_report {}
dict for {name pins} $by_macro {
    set master_name [[[$block findInst $name] getMaster] getName]
    if {![dict exists $sram_leads $master_name]} {
        error "SRAM_CLOCK_LEAD has no lead for $master_name"
    }
    set target [expr {$mean - [dict get $sram_leads $master_name]}]
    set box [[[$block findInst $name] findITerm A_CLK] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [[$block findInst $name] getBBox]
    set y [expr {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])
                 ? [$macro_box yMin] - [dbu 6] : [$macro_box yMax] + [dbu 4]}]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_[llength $sram_report]"]
    set net [odb::dbNet_create $block "sram_clock_[llength $sram_report]"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED

    # Candidates arrive somewhat before the target, and the nearest few are timed in place. The
    # window reaches 1.0 ns early so that the trunk above the first branch can take a macro when
    # the branch nets in reach are full. The longer lead costs input budget, and the load on the
    # trunk adds to the insertion delay of every flop.
    set earliest [expr {$target - 1.0}]
    set latest [expr {$target - 0.05}]
    set candidates {}
    foreach entry $tree_nets {
        lassign $entry tree_net driver arrival
        if {$arrival < $earliest || $arrival > $latest} {
            continue
        }
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $y)}]
        lappend candidates [list $tree_net $distance]
    }
    # A candidate must take one more load within the fanout limit of 8
    set candidates [lmap candidate $candidates {
        expr {[llength [[lindex $candidate 0] getITerms]] - 1 < 8 ? $candidate : [continue]}
    }]
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 5] {
        set tree_net [lindex $candidate 0]
        [$buffer findITerm A] connect $tree_net
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
        if {abs($arrival - $target) < $best_error} {
            set best_error [expr {abs($arrival - $target)}]
            set best [list $tree_net $arrival]
        }
        [$buffer findITerm A] disconnect
    }
    if {$best eq ""} {
        set in_window [lmap entry $tree_nets {
            lassign $entry tree_net driver arrival
            expr {$arrival >= $earliest && $arrival <= $latest
                  ? [format "%s %.3f %d" [$tree_net getName] $arrival [expr {[llength [$tree_net getITerms]] - 1}]]
                  : [continue]}
        }]
        puts "Tree nets arriving from [format %.3f $earliest] to [format %.3f $latest] ns\
              (name, arrival, loads): [join $in_window {, }]"
        error "no tree net for the clock of $name"
    }
    lassign $best tree_net arrival
    [$buffer findITerm A] connect $tree_net
    $buffer setDoNotTouch 1
    lappend sram_report [format "%s %s %.3f target %.3f" $name [$tree_net getName] $arrival $target]
}
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# Arrival and lead of every macro clock pin
estimate_parasitics -placement
foreach iterm $sram_pins {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    lappend sram_report [format "%s %s %.3f lead %.3f" $pin_name [[$iterm getNet] getName] $arrival \
        [expr {$mean - $arrival}]]
}

set report [open $reports/9_cts_sram_clocks.rpt w]
puts $report [format "flop_mean_arrival_ns %.3f" $mean]
puts $report [join $sram_report "\n"]
close $report
puts [join $sram_report "\n"]

report_clock_latency -clocks clk
report_clock_skew -clocks clk
write_status 9_cts [slack_figures]

write_stage 9_cts
