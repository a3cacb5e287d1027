# Detailed placement

source [file join [file dirname [info script]] common.tcl]

read_stage 5_scan_stitch

# Channel middles
# The global placer treats soft blockages as a density target, so a little logic can land in
# the middle of a pin channel. It is moved to the nearer edge of the blockage, into the rows kept
# for interface registers; buffers and delay cells may stay.
set block [ord::get_db_block]
set moved 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set zone [$blockage getBBox]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master findMTerm A] ne "NULL" && [llength [$master getMTerms]] == 4)} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= [$zone xMin] || [$box xMin] >= [$zone xMax]
            || [$box yMax] <= [$zone yMin] || [$box yMin] >= [$zone yMax]} {
            continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$middle - [$zone yMin] < [$zone yMax] - $middle} {
            set y [expr {[$zone yMin] - [$box getDY]}]
        } else {
            set y [$zone yMax]
        }
        $inst setLocation [$box xMin] $y
        incr moved
    }
}
puts "Moved $moved cells out of the channel middles"

# Slew, capacitance and fanout, with the scan cells in place
estimate_parasitics -placement
repair_design

# The legalizer does not honour soft blockages either, so hard copies stand over the channel
# middles while it runs.
set guards {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set zone [$blockage getBBox]
        lappend guards [odb::dbBlockage_create $block [$zone xMin] [$zone yMin] [$zone xMax] [$zone yMax]]
    }
}
detailed_placement
foreach guard $guards {
    odb::dbBlockage_destroy $guard
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_design_area

write_stage 6_detail_place
report_area $reports/6_detail_place_area.rpt
