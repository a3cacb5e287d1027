# Floorplan: outline, rows, tracks, macros, keep-outs and pins

source [file join [file dirname [info script]] common.tcl]

# Netlist
read_lef [setting PNR_TECH_LEF]
foreach lef [setting PNR_LEFS] {
    read_lef $lef
}
read_libraries
read_verilog [setting PNR_NETLIST]
link_design [setting DESIGN_TOP]
read_sdc [setting PNR_SDC]

set db [ord::get_db]
set block [ord::get_db_block]
foreach library [$db getLibs] {
    set found [$library findSite [setting PNR_SITE]]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Area as placed
# The scan swap comes later and makes every flop larger, so flops count at their scan twin's size.
set twins [dict create]
foreach pair [setting SCAN_PAIRS] {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]]} {
        set master [$db findMaster [dict get $twins [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die is frozen at the outline of release 1.0, which the core's target utilization gave
# then. Sides are whole sites and rows, and the margins keep the rows on the 0.48 x 0.42 um
# track grid.
lassign [setting DIE_SIZE] die_width die_height
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "the die [setting DIE_SIZE] leaves no whole number of sites and rows"
}
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [setting PNR_SITE] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
set pitch_x [setting PNR_TRACK_PITCH_X]
set pitch_y [setting PNR_TRACK_PITCH_Y]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal [setting PNR_MIN_LAYER]-[setting PNR_MAX_LAYER]

# Macros
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

proc hard_blockage {x1 y1 x2 y2} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set delay_macros [find_macros RM_IHPSG13_2P_512x32*]
set bank_macros [find_macros RM_IHPSG13_1P_256x64*]
if {[llength $delay_macros] != 8 || [llength $bank_macros] != 2} {
    error "expected 8 delay-line and 2 accumulator macros, found [llength $delay_macros] and [llength $bank_macros]"
}

# Keep-outs
# A hard halo of one row on a macro's pin edge keeps the pins reachable. Its other edges get
# a wider hard halo.
set halo 10.0
set pin_halo $row_height

# Delay line
# Two columns of four macros west of the middle, rows A to D from the south. A and C are
# mirrored so that their pins face up, B and D face down, so each channel is faced by two rows.
# B and C stand back to back. The gap between the columns is 40 um: wires between the north
# and south bands and those at the pin ends of the inner macros all pass upright through it, and
# at 20 um its Metal2 overflowed in global routing.
set delay_master [[$block findInst [lindex $delay_macros 0]] getMaster]
set delay_width [microns [$delay_master getWidth]]
set delay_height [microns [$delay_master getHeight]]
set column_gap [expr {84 * $site_width}]
set channel [expr {32 * $row_height}]
set back_gap [expr {8 * $row_height}]
set stack_height [expr {4 * $delay_height + 2 * $channel + $back_gap}]

set delay_x0 [expr {$core_x0 + [snap [expr {0.12 * $core_width}] $site_width]}]
set delay_x1 [expr {$delay_x0 + [snap [expr {$delay_width + $column_gap}] $site_width] + $delay_width}]
set row_a [expr {$core_y0 + [snap [expr {($core_height - $stack_height) / 2}] $row_height]}]
set row_b [expr {$core_y0 + [snap [expr {$row_a + $delay_height + $channel - $core_y0}] $row_height]}]
set row_c [expr {$core_y0 + [snap [expr {$row_b + $delay_height + $back_gap - $core_y0}] $row_height]}]
set row_d [expr {$core_y0 + [snap [expr {$row_c + $delay_height + $channel - $core_y0}] $row_height]}]
set rows [list $row_a MX $row_b R0 $row_c MX $row_d R0]

set index 0
foreach name $delay_macros {
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    set x [expr {$delay_x0 + $column * [snap [expr {$delay_width + $column_gap}] $site_width]}]
    place $name $x [lindex $rows [expr {2 * $row}]] [lindex $rows [expr {2 * $row + 1}]]
    incr index
}

# Halos of the delay line: its outer backs, its sides and the gaps between macros
set top_a [expr {$row_a + $delay_height}]
set top_b [expr {$row_b + $delay_height}]
set top_c [expr {$row_c + $delay_height}]
set top_d [expr {$row_d + $delay_height}]
hard_blockage [expr {$delay_x0 - $halo}] [expr {$row_a - $halo}] [expr {$delay_x1 + $halo}] [expr {$top_a + $pin_halo}]
hard_blockage [expr {$delay_x0 - $halo}] [expr {$row_b - $pin_halo}] [expr {$delay_x1 + $halo}] [expr {$top_c + $pin_halo}]
hard_blockage [expr {$delay_x0 - $halo}] [expr {$row_d - $pin_halo}] [expr {$delay_x1 + $halo}] [expr {$top_d + $halo}]

# Pin channels
# Soft blockages keep ordinary logic out of the middle of each channel, where the write and read
# buses run. Rows along both pin edges stay open for the registers at the macro pins and for
# hold buffers.
set kept_rows [expr {8 * $row_height}]
foreach {bottom top} [list $top_a $row_b $top_c $row_d] {
    set low [expr {$core_y0 + [snap [expr {$bottom + $pin_halo + $kept_rows - $core_y0}] $row_height]}]
    set high [expr {$core_y0 + floor(($top - $pin_halo - $kept_rows - $core_y0) / $row_height + 1e-6) * $row_height}]
    soft_blockage $delay_x0 $low $delay_x1 $high
}

# Gap mouths
# Between the two channels every wire runs through the column gap, and it enters the gap at the
# channels' inner edges. Cells there would take the Metal2 that those wires need to turn into
# the gap, so six rows on each side of the gap's width stay empty at both inner edges.
set mouth_rows [expr {6 * $row_height}]
set gap_x0 [expr {$delay_x0 + $delay_width}]
set gap_x1 [expr {$delay_x1 - $delay_width}]
hard_blockage [expr {$gap_x0 - 16.0}] [expr {$row_b - $pin_halo - $mouth_rows}] [expr {$gap_x1 + 16.0}] [expr {$row_b - $pin_halo}]
hard_blockage [expr {$gap_x0 - 16.0}] [expr {$top_c + $pin_halo}] [expr {$gap_x1 + 16.0}] [expr {$top_c + $pin_halo + $mouth_rows}]

# Accumulator banks
# Bank 0 in the southeast corner, mirrored so that its pins face north, bank 1 in the northeast
# corner, upright with its pins facing south. Both are flush with the core edges.
set bank_master [[$block findInst [lindex $bank_macros 0]] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_x [expr {$core_x1 - $bank_width}]
place [lindex $bank_macros 0] $bank_x $core_y0 MX
place [lindex $bank_macros 1] $bank_x [expr {$core_y1 - $bank_height}] R0
hard_blockage [expr {$bank_x - $halo}] $core_y0 $core_x1 [expr {$core_y0 + $bank_height + $pin_halo}]
hard_blockage [expr {$bank_x - $halo}] [expr {$core_y1 - $bank_height - $pin_halo}] $core_x1 $core_y1

cut_rows -halo_width_x $halo -halo_width_y $pin_halo

# Pins
# Every signal pin stands where release 1.0 put it, which the chip's wiring and the frozen
# pin order need. The file is made from that release's routed DEF (scripts/pin_places.py).
# The placer's own assignment follows the netlist and moved the ring pins once the netlist changed.
source [setting PIN_PLACES]
foreach name $placed_pins {
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
        $bpin setPlacementStatus PLACED
    }
}

write_stage 1_floorplan
report_area $reports/1_floorplan_area.rpt
