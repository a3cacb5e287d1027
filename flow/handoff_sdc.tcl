# Hand-off constraints of one mode, from the routed database

foreach liberty $::env(PNR_LIBS) {
    read_liberty $liberty
}
read_db $::env(PNR_DIR)/final.odb
read_spef $::env(PNR_DIR)/final.spef

# The port budgets count from the mean clock arrival of the routed tree, so the mode's SDC is read
# with the tree marked built. write_sdc then gives each budget as a number against the register
# clock pin nearest that mean, and nothing of the mode's Tcl or the sourced procedures is left in the file.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)
