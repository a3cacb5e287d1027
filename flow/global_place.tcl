# Global placement

source [file join [file dirname [info script]] common.tcl]

read_stage 3_pdn

# Target density
# Cells spread over the rows that hard and soft blockages leave free, with some air above their
# own share of that area, so that the placer neither packs the lanes nor smears them thin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set free_area [expr {$free_area - [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set density [expr {min(0.90, $cell_area / $free_area + 0.10)}]
puts [format "Cells %.0f um2 on %.0f um2 of free rows, target density %.2f" $cell_area $free_area $density]

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_wns
report_tns
report_design_area

write_stage 4_global_place
