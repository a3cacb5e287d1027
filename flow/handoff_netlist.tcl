# Netlist with supply pins, for the chip's LVS

foreach liberty $::env(PNR_LIBS) {
    read_liberty $liberty
}
read_db $::env(PNR_DIR)/final.odb

# Fill cells have no pins and are left out, as in final.v
write_verilog -include_pwr_gnd -remove_cells $::env(PNR_FILL_CELLS) $::env(HANDOFF_PG_NETLIST)
