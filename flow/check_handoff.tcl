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

puts "handoff: summary begin"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min_max -format end -group_path_count 3
puts "handoff: summary end"
