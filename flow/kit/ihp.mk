# IHP SG13G2 kit settings

IHP_PDK := $(PDK_ROOT)/ihp-sg13g2
IHP_CELLS := $(IHP_PDK)/libs.ref/sg13g2_stdcell
IHP_SRAM := $(IHP_PDK)/libs.ref/sg13g2_sram

# Corners, named as the Liberty files end
IHP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
IHP_CORNER_SLOW := slow_1p08V_125C
IHP_CORNER_TYP := typ_1p20V_25C
IHP_CORNER_FAST := fast_1p32V_m40C

# Standard cells
IHP_CELL_LIB_SLOW := $(IHP_CELLS)/lib/sg13g2_stdcell_$(IHP_CORNER_SLOW).lib
IHP_CELL_LIB_TYP := $(IHP_CELLS)/lib/sg13g2_stdcell_$(IHP_CORNER_TYP).lib
IHP_CELL_LIB_FAST := $(IHP_CELLS)/lib/sg13g2_stdcell_$(IHP_CORNER_FAST).lib
IHP_TECH_LEF := $(IHP_CELLS)/lef/sg13g2_tech.lef
IHP_CELL_LEF := $(IHP_CELLS)/lef/sg13g2_stdcell.lef
IHP_CELL_GDS := $(IHP_CELLS)/gds/sg13g2_stdcell.gds
IHP_CELL_MODELS := $(IHP_CELLS)/verilog/sg13g2_stdcell.v

# SRAM macros: delay line and accumulator banks.
# Their fast view is characterised at -55 C, the nearest the kit gives to the cells' -40 C.
IHP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
IHP_MACRO_LIB_SLOW := $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
IHP_MACRO_LIB_TYP := $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
IHP_MACRO_LIB_FAST := $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
IHP_MACRO_LEF := $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lef/$(macro).lef)
IHP_MACRO_GDS := $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/gds/$(macro).gds)
IHP_MACRO_MODELS := $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/verilog/$(macro).v) \
                    $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Rows and tracks. The cells sit on a 0.48 x 0.42 um grid, which the stock tracks miss.
IHP_SITE := CoreSite
IHP_TRACK_PITCH_X := 0.48
IHP_TRACK_PITCH_Y := 0.42
IHP_MIN_ROUTING_LAYER := Metal2
IHP_MAX_ROUTING_LAYER := Metal5

# Special cells
IHP_TIE_HIGH := sg13g2_tiehi L_HI
IHP_TIE_LOW := sg13g2_tielo L_LO
IHP_PORT_DRIVER := sg13g2_buf_4
IHP_CLOCK_GATE := sg13g2_slgcp_1
IHP_LOCKUP_LATCH := sg13g2_dllrq_1
IHP_ANTENNA_CELL := sg13g2_antennanp
IHP_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
IHP_DECAP_CELLS := sg13g2_decap_4 sg13g2_decap_8
IHP_HOLD_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Scan flops, each plain flop beside its scan twin
IHP_SCAN_PAIRS := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# Cells that synthesis must not pick: pads, the bus holder, tri-state drivers, latches, the
# clock gate without a test enable, scan flops (the scan swap puts them in), hold delay cells,
# and antenna, fill and decap cells.
IHP_DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* \
                sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_* \
                sg13g2_lgcp_* sg13g2_sdf* sg13g2_dlygate* \
                sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
