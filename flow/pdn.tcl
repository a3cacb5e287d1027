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

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
