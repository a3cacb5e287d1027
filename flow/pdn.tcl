# Power grid: Metal1 rails and TopMetal1 straps, Metal5 straps over the SRAMs

source [file join [file dirname [info script]] common.tcl]

read_stage 2_scan_swap

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The supply pins are the TopMetal1 straps. TopMetal2 belongs to the chip and stays empty.
# The rails join TopMetal1 by stacked vias. Metal5 straps over the logic would stand in the way
# of those stacks wherever they cross a rail of the other supply (PDN-0179), so Metal5 carries
# supply only over the SRAMs and is left to signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, so horizontal Metal5 stripes cross every one of them
# and take the current up to TopMetal1. No macro is rotated, which keeps those pins upright.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Rails in the column gap
# Rows in the gap between the delay-line columns lie under hard blockages and never hold a cell.
# Their rails and the via stacks up to the straps feed nothing, but each stack takes vertical
# Metal2 to Metal4 tracks from the only way between the macro rows. The rails and the stacks'
# lower vias are removed. The top vias stay, since they belong to the TopMetal1 straps that the
# frozen layers hold.
set block [ord::get_db_block]
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_blockages [$blockage getBBox]
    }
}
proc under_blockage {sbox blockages} {
    foreach box $blockages {
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set rails {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal1" && [under_blockage $sbox $hard_blockages]} {
                lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                odb::dbSBox_destroy $sbox
            }
        }
        set vias 0
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {![regexp {^via[1-4]_} [$via getName]]} {
                continue
            }
            lassign [$sbox getViaXY] x y
            foreach rail $rails {
                lassign $rail x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $sbox
                    incr vias
                    break
                }
            }
        }
        puts "$net_name: [llength $rails] rails and $vias vias removed from the column gap"
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
