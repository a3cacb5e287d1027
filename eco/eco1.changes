# Release 1.1: STATUS.DROP and BUILD version 2, on the spare cells of release 1.0
#
# One line a pin: INSTANCE PIN NET. The pin leaves its net of release 1.0 and joins NET, which is
# made when no net of that name exists. Net and instance names are those of the 1.0 database
# (build/pnr/final.odb of commit 0e48d8e). eco/README.rst derives each line.

# Drop event, group 29 beside the sequencer's hold logic
# _055347_ is dump_now inverted, _005102_ readout_busy inverted, _045485_ dwell_complete and
# _015538_ stopping. The mux's A0 stays on its tie low, so it passes A1 only while S is high.
spare_29_gate_nor2_2   A   _055347_
spare_29_gate_nor2_2   B   _005102_
spare_29_gate_nor2_2   Y   eco1_dump_busy
spare_29_gate_and2_2   A   _045485_
spare_29_gate_and2_2   B   _015538_
spare_29_gate_and2_2   X   eco1_complete_stopping
spare_29_gate_mux2_2   S   eco1_dump_busy
spare_29_gate_mux2_2   A1  eco1_complete_stopping
spare_29_gate_mux2_2   X   eco1_drop_local

# Repeater for the 1 mm run down to the register bank, group 7
spare_7_gate_buf_4     A   eco1_drop_local
spare_7_gate_buf_4     X   eco1_drop

# DROP flag, group 5 beside the register bank
# _045630_ is the STATUS write strobe inverted, so the mux gives low only for a write of 1 to
# bit 0. The flag's next state is drop | (flag & ~clear), an event winning over the clear.
spare_5_gate_mux2_2    S   u_reg_bank.access_data[0]
spare_5_gate_mux2_2    A0  spare_5_tie_high_net_0
spare_5_gate_mux2_2    A1  _045630_
spare_5_gate_mux2_2    X   eco1_status_keep
spare_5_gate_a21oi_2   A1  u_reg_bank.status[0]
spare_5_gate_a21oi_2   A2  eco1_status_keep
spare_5_gate_a21oi_2   B1  eco1_drop
spare_5_gate_a21oi_2   Y   eco1_status_next_n
spare_5_gate_inv_4     A   eco1_status_next_n
spare_5_gate_inv_4     Y   eco1_status_next
spare_5_flop_sdfrbpq_1 D   eco1_status_next
spare_5_flop_sdfrbpq_1 Q   u_reg_bank.status[0]

# Core reset (a leaf of the core reset tree with one load) and scan enable (a leaf with two)
spare_5_flop_sdfrbpq_1 RESET_B reset_tree_0_0_0_535
spare_5_flop_sdfrbpq_1 SCE     net7003

# Scan: the flag joins chain 5 between rate_base[30] and rate_base[25], 20 um away
spare_5_flop_sdfrbpq_1 SCD     u_chip_timing_loop.u_loop_filter.rate_base[30]
u_chip_timing_loop.u_loop_filter.rate_base[25]$_DFFE_PP0P_ SCD u_reg_bank.status[0]

# The flop's tie low loses all three pins, so one input of the unused xor moves onto it
spare_5_gate_xor2_1    B   spare_5_tie_low_net_2

# STATUS read, group 6: bit 0 of the read value takes the flag while the address is 0x10
# _037017_ is that address decoded, and _045380_ one of the two halves of bit 0's read value,
# which are both low at that address.
spare_6_gate_mux2_2    S   _037017_
spare_6_gate_mux2_2    A0  _045380_
spare_6_gate_mux2_2    A1  u_reg_bank.status[0]
spare_6_gate_mux2_2    X   eco1_read_status
_137482_               A2  eco1_read_status

# BUILD version 1 -> 2: bits 16 and 17 swap their address terms. _036822_ is high at ID and
# BUILD, _036824_ at ID alone, and ID reads 1 in both bits.
_119132_               B1  _036824_
_119141_               B1  _036822_
