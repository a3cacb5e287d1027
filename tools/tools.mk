# Tool commands and their options. Nothing outside tools/ names the tools themselves.

# Synthesis (gatesyn), by tools/synth.tcl
# A rule sets SYNTH_TOP, SYNTH_FILES, SYNTH_PARAMETERS, SYNTH_LIBS, SYNTH_TECH_LEF, SYNTH_CELL_LEF,
# SYNTH_DONT_USE, SYNTH_CLOCK_GATE, SYNTH_CLOCK_GATING, SYNTH_TIE_HIGH, SYNTH_TIE_LOW, SYNTH_PORT_BUFFER, SYNTH_SDC, SYNTH_RESETS,
# SYNTH_OUT_DIR and SYNTH_NETLIST for its target, and runs $(SYNTHESIZE).
SYNTH_SDC_DIR := /opt/signoff
SYNTH_TOOL_INPUTS := tools/synth.tcl
SYNTH_VARIABLES := SYNTH_TOP SYNTH_FILES SYNTH_PARAMETERS SYNTH_LIBS SYNTH_TECH_LEF SYNTH_CELL_LEF \
                   SYNTH_DONT_USE SYNTH_CLOCK_GATE SYNTH_CLOCK_GATING SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_PORT_BUFFER SYNTH_SDC SYNTH_SDC_DIR \
                   SYNTH_RESETS SYNTH_OUT_DIR SYNTH_NETLIST THREADS
SYNTHESIZE = env $(foreach name,$(SYNTH_VARIABLES),$(name)='$($(name))') PORT_DRIVER='$(SYNTH_PORT_DRIVER)' \
             TMPDIR=/tmp gatesyn tools/synth.tcl > $(SYNTH_OUT_DIR)/synth.log 2>&1 \
             || { tail -30 $(SYNTH_OUT_DIR)/synth.log; exit 1; }
SYNTH_VERSION := gatesyn --version

# Summary of a synthesis run from its reports: all cells, those that are not buffers or ties,
# flops, macros, area, and the worst slack by ideal clocks
SYNTH_SUMMARY = { awk '$$3 ~ /^(sg13g2_|sky130_fd_sc_hd__|RM_IHPSG13_|sky130_sram_)/ { cells += $$1; area += $$2; \
                    if ($$3 ~ /(_buf_|_tie|__conb_)/) buffers += $$1; \
                    if ($$3 ~ /(_df|__edf|_sdf)/) flops += $$1; \
                    if ($$3 ~ /^(RM_IHPSG13_|sky130_sram_)/) macros += $$1 } \
                    END { printf "cells %d\nlogic_cells %d\nflops %d\nmacros %d\narea_um2 %.0f\n", \
                          cells, cells - buffers, flops, macros, area }' $(SYNTH_OUT_DIR)/cells.rpt; \
                  awk '/^worst slack/ { print "worst_slack_ns", $$3 }' $(SYNTH_OUT_DIR)/results.rpt; \
                  grep -h 'FLOW-040' $(SYNTH_OUT_DIR)/synth.log; }

# Router (laypnr), for every physical stage: $(ROUTER_RUN) -log LOG SCRIPT
# It takes OpenROAD's commands; a stage script reads its settings from the environment.
ROUTER_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)
# Settings that only this router takes; the stage scripts source the file if it is named
export PNR_ROUTER_SETUP := tools/router_setup.tcl
ROUTER_VERSION := laypnr -version
# Floorplan and clock-tree checks, on a layout read as DEF: $(LAYOUT_CHECK_RUN) SCRIPT
LAYOUT_CHECK_RUN = $(ROUTER_RUN)

# Simulator (poppy): $(call simulate,FILE_LIST_OPTIONS,TOP,PLUSARGS)
SIMULATOR := poppy
simulate = $(SIMULATOR) sim $(1) --top $(2) --seed 1 $(3)
SIMULATOR_VERSION := poppy --version

# Equivalence (eqcheck) of a netlist against the RTL.
# The reference is written by synthesis's own reader, and the check runs in a real folder with its
# inputs one folder below, since the checker refuses symbolic links and inputs in its working folder.
EQUIV_TEMPLATE := tools/equiv.yaml
EQUIV_BUDGET_S := 3600
EQUIV_CLOCKS := clk ring_clk
EQUIV_RESETS := rst_n ring_rst_n
# $(call equiv_reference,TOP,FILES,PARAMETERS,LIBS,OUTPUT,REMOVED_PORTS)
equiv_reference = gatesyn ref --top $(1) $(foreach parameter,$(3),-G $(parameter)) \
                  $(foreach liberty,$(4),--lib $(liberty)) $(foreach port,$(6),--remove-port $(port)) \
                  --threads $(THREADS) --findings $(5).findings -o $(5) $(2)
# $(call equiv_job,TOP,LIBS,CONSTANTS,FINDINGS) writes the job file to standard output. CONSTANTS
# is a map such as {scan_en: 0}, or empty where the netlist has nothing that the RTL lacks. Where
# the reference's findings name an x, undriven net or case pragma, the x of the reference may take
# any value that serves (golden_x: dont_care), since synthesis picks one.
equiv_job = sed -e "s|@TOP@|$(1)|g" \
                -e "s|@LIBS@|$(foreach liberty,$(2),'$(liberty)',)|; s|,]|]|" \
                -e "s|@CLOCKS@|$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)|; s|,]|]|" \
                -e "s|@RESETS@|$(foreach reset,$(EQUIV_RESETS),$(reset): 0,)|; s|,}|}|" \
                -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(4) && echo dont_care || echo free)|" \
                -e "/@CONSTANTS@/{s|@CONSTANTS@|$(if $(3),constants: $(3))|;/^$$/d}" \
                -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|; s|@THREADS@|$(THREADS)|" $(EQUIV_TEMPLATE)
EQUIV_CHECK := eqcheck --config job.yaml
EQUIV_VERSION := eqcheck --version
