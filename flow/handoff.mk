# Hand-off views for chip integration, gathered with a manifest into one folder

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_RELEASE ?= 1.4
HANDOFF_README ?= flow/handoff_readme.txt
HANDOFF_MODES := func shift
HANDOFF_CLOCK_ARRIVAL := /opt/signoff/sdc.tcl
HANDOFF_MODEL_TOP := $(DESIGN_TOP)_model_top
HANDOFF_MODEL_TOLERANCE_PS := 5

# Inputs with no input delay, by mode: the resets in functional mode, where set_max_delay bounds
# them. Shift mode times them against the shift clocks, so there every input needs a delay.
HANDOFF_UNTIMED_INPUTS_func := rst_n ring_rst_n
HANDOFF_UNTIMED_INPUTS_shift :=

HANDOFF_COPIES := $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP).spef \
                  $(foreach corner,$(PNR_VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib)
HANDOFF_FILES := README.txt $(HANDOFF_COPIES) $(DESIGN_TOP)_pg.v \
                 $(foreach mode,$(HANDOFF_MODES),$(DESIGN_TOP)_$(mode).sdc check_setup_$(mode).rpt) \
                 model_compare.rpt $(DESIGN_TOP)_sky130.v sky130_summary.txt

.PHONY: check-handoff-rejects
handoff: $(HANDOFF_DIR)/MANIFEST

# Routed views, copied as they are
$(HANDOFF_DIR)/$(DESIGN_TOP).%: $(PNR_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(PNR_DIR)/final_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/README.txt: $(HANDOFF_README)
	@mkdir -p $(@D)
	cp $< $@

# Netlist with supply pins
$(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v: $(PNR_DIR)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_PG_NETLIST=$@.part $(ROUTER_RUN) -log $(HANDOFF_WORK)/netlist.log flow/handoff_netlist.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	mv $@.part $@

# Constraints of each mode, written from the routed database
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc constraints/meerkat_trr.sdc $(PNR_DIR)/final.odb \
        $(PNR_DIR)/final.spef flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@.part $(ROUTER_RUN) -log $(HANDOFF_WORK)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	mv $@.part $@

# Each mode read back with the hand-off netlist, parasitics and the kit's Liberty alone
HANDOFF_CHECK_LIBS := $(IHP_CELL_LIB_SLOW) $(IHP_MACRO_LIB_SLOW)
handoff_check = HANDOFF_LIBS='$(HANDOFF_CHECK_LIBS)' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v \
                HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP).spef HANDOFF_SDC=$(2) \
                $(ROUTER_RUN) -log $(3) flow/check_handoff.tcl > /dev/null; \
                $(PYTHON_EXE) scripts/check_handoff.py --mode $(1) --log $(3) --sdc $(2) --report $(4) \
                    --untimed-inputs $(HANDOFF_UNTIMED_INPUTS_$(1))
$(HANDOFF_DIR)/check_setup_%.rpt: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc $(HANDOFF_DIR)/$(DESIGN_TOP).v \
        $(HANDOFF_DIR)/$(DESIGN_TOP).spef flow/check_handoff.tcl scripts/check_handoff.py
	$(call handoff_check,$*,$<,$(HANDOFF_WORK)/check_$*.log,$@.part)
	mv $@.part $@

# Liberty models against the routed block, each corner and each side in a session of its own
$(HANDOFF_WORK)/model_top.v: $(HANDOFF_DIR)/$(DESIGN_TOP).v scripts/model_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/model_wrapper.py $< $(DESIGN_TOP) $(HANDOFF_MODEL_TOP) $@
$(HANDOFF_WORK)/routed_%.log: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef flow/model_compare.tcl
	@mkdir -p $(@D)
	HANDOFF_COMPARE_SOURCE=routed HANDOFF_COMPARE_CORNER=$* HANDOFF_COMPARE_LIBS='$(PNR_VIEW_LIBS_$*)' \
	HANDOFF_CLOCK_ARRIVAL=$(HANDOFF_CLOCK_ARRIVAL) $(ROUTER_RUN) -log $@.part flow/model_compare.tcl > /dev/null \
	    || { tail -20 $@.part; exit 1; }
	mv $@.part $@
$(HANDOFF_WORK)/model_%.log: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_WORK)/model_top.v flow/model_compare.tcl
	HANDOFF_COMPARE_SOURCE=model HANDOFF_COMPARE_CORNER=$* HANDOFF_COMPARE_LIBS=$< \
	HANDOFF_COMPARE_WRAPPER=$(HANDOFF_WORK)/model_top.v HANDOFF_COMPARE_TOP=$(HANDOFF_MODEL_TOP) \
	$(ROUTER_RUN) -log $@.part flow/model_compare.tcl > /dev/null || { tail -20 $@.part; exit 1; }
	mv $@.part $@

HANDOFF_FIGURES := $(foreach corner,$(PNR_VIEW_CORNERS),$(HANDOFF_WORK)/routed_$(corner).log $(HANDOFF_WORK)/model_$(corner).log)
model_compare = $(PYTHON_EXE) scripts/model_compare.py --tolerance-ps $(HANDOFF_MODEL_TOLERANCE_PS) \
                --corners $(PNR_VIEW_CORNERS) --figures $(1) \
                --libs $(foreach corner,$(PNR_VIEW_CORNERS),$(corner)=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
$(HANDOFF_DIR)/model_compare.rpt: $(HANDOFF_FIGURES) scripts/model_compare.py
	$(call model_compare,$(HANDOFF_FIGURES)) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	tail -1 $@

# sky130 reference synthesis: its netlist, and a summary with the macros it uses
$(HANDOFF_DIR)/$(DESIGN_TOP)_sky130.v: $(SYNTH_NETLIST_SKY130)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/sky130_summary.txt: $(SYNTH_NETLIST_SKY130)
	@mkdir -p $(@D)
	{ echo "kit sky130A $(SKY130_CORNER), synthesis only"; grep -v "^Note:" $(SKY130_DIR)/summary.txt; \
	  awk '$$3 ~ /^sky130_sram_/ { print "macro", $$3, $$1 }' $(SKY130_DIR)/cells.rpt; } > $@

# Manifest, rewritten on every run so that it names the commit checked out
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py FORCE
	HANDOFF_RELEASE=$(HANDOFF_RELEASE) $(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_DIR) $@ $(HANDOFF_FILES)

# The checks must reject an SDC with a port that the block lacks, a shift SDC whose resets have
# no input delay, and a model that is 20 ps off
HANDOFF_BAD_DIR := $(HANDOFF_WORK)/cases
check-handoff-rejects: $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc \
        $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP).spef $(HANDOFF_FIGURES)
	@mkdir -p $(HANDOFF_BAD_DIR)
	tests/cases/handoff_wrong_port/generate.sh $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_BAD_DIR)/wrong_port.sdc
	if $(call handoff_check,func,$(HANDOFF_BAD_DIR)/wrong_port.sdc,$(HANDOFF_BAD_DIR)/wrong_port.log,$(HANDOFF_BAD_DIR)/wrong_port.rpt) \
	    > $(HANDOFF_BAD_DIR)/wrong_port.out 2>&1; then echo "hand-off check passed an SDC with a wrong port"; exit 1; fi
	grep '^FAIL' $(HANDOFF_BAD_DIR)/wrong_port.rpt
	grep -q '^set_input_delay .*get_ports {rst_n}' $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
	grep -v '^set_input_delay .*get_ports {\(ring_\)\?rst_n}' $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc > $(HANDOFF_BAD_DIR)/untimed_reset.sdc
	if $(call handoff_check,shift,$(HANDOFF_BAD_DIR)/untimed_reset.sdc,$(HANDOFF_BAD_DIR)/untimed_reset.log,$(HANDOFF_BAD_DIR)/untimed_reset.rpt) \
	    > $(HANDOFF_BAD_DIR)/untimed_reset.out 2>&1; then echo "hand-off check passed a shift SDC with untimed resets"; exit 1; fi
	grep '^FAIL' $(HANDOFF_BAD_DIR)/untimed_reset.rpt
	tests/cases/model_offset/generate.sh $(HANDOFF_WORK)/model_slow.log $(HANDOFF_BAD_DIR)/model_slow.log
	if $(call model_compare,$(filter-out $(HANDOFF_WORK)/model_slow.log,$(HANDOFF_FIGURES)) $(HANDOFF_BAD_DIR)/model_slow.log) \
	    > $(HANDOFF_BAD_DIR)/model_offset.rpt 2>&1; then echo "model comparison passed a model 20 ps off"; exit 1; fi
	grep '^FAIL' $(HANDOFF_BAD_DIR)/model_offset.rpt
