# sky130 kit settings, for the reference synthesis

SKY130_PDK := $(PDK_ROOT)/sky130A
SKY130_CELLS := $(SKY130_PDK)/libs.ref/sky130_fd_sc_hd
SKY130_SRAM := $(SKY130_PDK)/libs.ref/sky130_sram_macros

# The SRAMs have a typical view only, so the reference is built at the typical corner to keep
# cells and macros at one operating point.
SKY130_CORNER := tt_025C_1v80
SKY130_CELL_LIB := $(SKY130_CELLS)/lib/sky130_fd_sc_hd__$(SKY130_CORNER).lib
SKY130_TECH_LEF := $(SKY130_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
SKY130_CELL_LEF := $(SKY130_CELLS)/lef/sky130_fd_sc_hd.lef
SKY130_CELL_MODELS := $(SKY130_CELLS)/verilog/primitives.v $(SKY130_CELLS)/verilog/sky130_fd_sc_hd.v

# SRAM macros: 1RW+1R, 512x32 for the delay line and 256x32 in pairs for the accumulator
SKY130_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_MACRO_LIB := $(foreach macro,$(SKY130_MACROS),$(SKY130_SRAM)/lib/$(macro)_TT_1p8V_25C.lib)
SKY130_MACRO_LEF := $(foreach macro,$(SKY130_MACROS),$(SKY130_SRAM)/lef/$(macro).lef)
SKY130_MACRO_MODELS := $(foreach macro,$(SKY130_MACROS),$(SKY130_SRAM)/verilog/$(macro).v)

# Rows
SKY130_SITE := unithd

# Special cells
SKY130_TIE_HIGH := sky130_fd_sc_hd__conb_1 HI
SKY130_TIE_LOW := sky130_fd_sc_hd__conb_1 LO
SKY130_PORT_DRIVER := sky130_fd_sc_hd__buf_4
SKY130_CLOCK_GATE := sky130_fd_sc_hd__sdlclkp_1

# Cells that synthesis must not pick: probes, low-power and isolation cells, tri-state drivers,
# latches, clock gates, scan flops, delay cells, and diode, fill, tap and decap cells.
SKY130_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
                   sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_* \
                   sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb* \
                   sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_* \
                   sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
                   sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* \
                   sky130_fd_sc_hd__diode_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tap* \
                   sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__macro_sparecell
