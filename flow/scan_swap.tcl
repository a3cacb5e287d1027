# Scan swap: every flop becomes its scan twin, scan enable joined, scan data left for the stitch

source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set twins [dict create]
foreach pair [setting SCAN_PAIRS] {
    lassign [split $pair :] plain scan
    dict set twins $plain [$db findMaster $scan]
}

set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has more pins, so the database refuses a master swap: the flop is made anew under
# its own name, with the same connections.
proc replace_flop {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    return $flop
}

# This must run before the power grid is built, where the stock scan commands crash on this kit.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        set flop [replace_flop $inst [dict get $twins $name]]
        [$flop findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[is_flop $inst] && [$inst findITerm SCD] eq "NULL"} {
        lappend missing "[$inst getName] ($name)"
    }
}
if {[llength $missing] > 0} {
    error "flops without a scan twin: [lrange $missing 0 9]"
}
puts "Swapped $swapped flops for their scan twins"

# Test enable of the clock gates
# Synthesis turns register enables into clock gates of its own and ties their test enable low.
# Test mode and shift must open them, as they open the gates of the RTL, so every gate's test
# enable joins the one net that the RTL's gates share.
set test_nets {}
set gates {}
foreach inst [$block getInsts] {
    set test_pin [$inst findITerm SCE]
    if {[[$inst getMaster] getName] ne [setting CLOCK_GATE_CELL] || $test_pin eq "NULL"} {
        continue
    }
    lappend gates $test_pin
    if {[string match *.u_cell [$inst getName]]} {
        dict set test_nets [[$test_pin getNet] getName] [$test_pin getNet]
    }
}
if {[dict size $test_nets] != 1} {
    error "the RTL's clock gates share [dict size $test_nets] test enable nets, not one"
}
set test_net [lindex [dict values $test_nets] 0]
set joined 0
foreach test_pin $gates {
    if {[$test_pin getNet] ne $test_net} {
        $test_pin disconnect
        $test_pin connect $test_net
        incr joined
    }
}
puts "Joined $joined of [llength $gates] clock gates to test enable [$test_net getName]"

write_stage 2_scan_swap
report_area $reports/2_scan_swap_area.rpt
