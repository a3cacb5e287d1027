# One mode's hand-off constraints on the hand-off netlist and parasitics, with the kit alone

foreach liberty $::env(HANDOFF_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_TOP)

# The SDC goes in ahead of the parasitics, since a port load set after read_spef is timed wrongly
puts "handoff: read_sdc begin"
read_sdc $::env(HANDOFF_SDC)
puts "handoff: read_sdc end"
read_spef $::env(HANDOFF_SPEF)

puts "handoff: check_setup begin"
check_setup -verbose
puts "handoff: check_setup end"

# Test mode bypasses the reset synchronizers, so in shift mode a synchronizer's first stage can see
# a reset pin alone. That path has no clock at its start, and only its set_max_delay bound.
foreach name $::env(HANDOFF_BYPASS_ENDPOINTS) {
    with_output_to_variable text [list report_checks -to [get_pins $name] -path_delay max -unconstrained]
    set start none
    regexp {Startpoint: (\S+)} $text -> start
    set bound none
    if {[regexp {\smax_delay\n} $text]} {
        set bound max_delay
    } elseif {[regexp {clock network delay} $text]} {
        set bound clock
    }
    puts "handoff: bypass $name from $start by $bound"
}

puts "handoff: summary begin"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min_max -format end -group_path_count 3
puts "handoff: summary end"
