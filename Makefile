# MEERKAT-TRR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

export TMPDIR := /tmp
THREADS ?= 8
DESIGN ?= meerkat_trr
BUILD := build
STAMPS := $(BUILD)/stamps

include flow/design/$(DESIGN).mk
include flow/kit/ihp.mk
include flow/kit/sky130.mk
include tools/tools.mk

# Content stamps
# A stage depends on a stamp, not on its inputs, so it is redone when what it reads changes and
# not when a file is merely touched. In a stamp's recipe, $(call write_stamp,FILES,SETTINGS)
# rewrites $@ only when the contents of FILES or the SETTINGS text differ from the last run.
# $(call stage_stamp,NAME,FILES,SETTINGS) makes such a rule for $(STAMPS)/NAME.sha and gives its path.
.PHONY: FORCE
FORCE:
stamp_quote = '$(subst ','\'',$(1))'
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; printf '%s\n' $(call stamp_quote,$(2)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef
define stamp_rule
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call write_stamp,$(2),$(3))
endef
stage_stamp = $(eval $(call stamp_rule,$(1),$(2),$(shell printf '%s' $(call stamp_quote,$(3)) | sha256sum)))$(STAMPS)/$(1).sha

# Layout tools outside tools/: pictures and DEF reading in OpenROAD
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# RTL file lists, one path a line, # for comments
read_file_list = $(shell sed -e 's/\#.*//' $(1) 2>/dev/null)
RTL_COMMON := $(call read_file_list,rtl/files_common.f)
RTL_IHP := $(RTL_COMMON) $(call read_file_list,rtl/files_ihp.f)
RTL_SKY130 := $(RTL_COMMON) $(call read_file_list,rtl/files_sky130.f)
RTL_PARAMETERS := LANES=$(LANES)
FUNC_SDC := constraints/func.sdc
SYNTH_MODE_SDC := constraints/synth.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(SYNTH_MODE_SDC) $(FUNC_SDC) $(SHIFT_SDC) constraints/meerkat_trr.sdc

# Register enables of at least eight bits become clock gates
SYNTH_GATING := -min_bits 8

# IHP synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST_IHP := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_IHP_LIBS := $(IHP_CELL_LIB_SLOW) $(IHP_MACRO_LIB_SLOW)
SYNTH_IHP_STAMP := $(call stage_stamp,synth,$(RTL_IHP) $(SDC_FILES) $(SYNTH_TOOL_INPUTS),$(DESIGN_TOP) \
    $(RTL_PARAMETERS) $(SYNTH_IHP_LIBS) $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_DONT_USE) $(IHP_CLOCK_GATE) \
    $(IHP_TIE_HIGH) $(IHP_TIE_LOW) $(IHP_PORT_DRIVER) $(SYNTH_GATING) $(value SYNTHESIZE))

$(SYNTH_NETLIST_IHP): SYNTH_TOP := $(DESIGN_TOP)
$(SYNTH_NETLIST_IHP): SYNTH_FILES := $(RTL_IHP)
$(SYNTH_NETLIST_IHP): SYNTH_PARAMETERS := $(RTL_PARAMETERS)
$(SYNTH_NETLIST_IHP): SYNTH_LIBS := $(SYNTH_IHP_LIBS)
$(SYNTH_NETLIST_IHP): SYNTH_TECH_LEF := $(IHP_TECH_LEF)
$(SYNTH_NETLIST_IHP): SYNTH_CELL_LEF := $(IHP_CELL_LEF)
$(SYNTH_NETLIST_IHP): SYNTH_DONT_USE := $(IHP_DONT_USE)
$(SYNTH_NETLIST_IHP): SYNTH_CLOCK_GATE := $(IHP_CLOCK_GATE)
$(SYNTH_NETLIST_IHP): SYNTH_CLOCK_GATING := $(SYNTH_GATING)
$(SYNTH_NETLIST_IHP): SYNTH_TIE_HIGH := $(IHP_TIE_HIGH)
$(SYNTH_NETLIST_IHP): SYNTH_TIE_LOW := $(IHP_TIE_LOW)
$(SYNTH_NETLIST_IHP): SYNTH_PORT_BUFFER := sg13g2_buf_1
$(SYNTH_NETLIST_IHP): SYNTH_PORT_DRIVER := $(IHP_PORT_DRIVER)
$(SYNTH_NETLIST_IHP): SYNTH_SDC := $(SYNTH_MODE_SDC)
$(SYNTH_NETLIST_IHP): SYNTH_RESETS := rst_n ring_rst_n
$(SYNTH_NETLIST_IHP): SYNTH_OUT_DIR := $(SYNTH_DIR)
$(SYNTH_NETLIST_IHP): SYNTH_NETLIST := $(SYNTH_NETLIST_IHP)
$(SYNTH_NETLIST_IHP): $(SYNTH_IHP_STAMP)
	@test -n "$(strip $(SYNTH_FILES))" || { echo "no RTL in the file lists"; exit 1; }
	@mkdir -p $(SYNTH_OUT_DIR)
	$(SYNTHESIZE)
	@$(SYNTH_SUMMARY) > $(SYNTH_OUT_DIR)/summary.txt
	@cat $(SYNTH_OUT_DIR)/summary.txt

# sky130 reference synthesis, synthesis only
SKY130_DIR := $(BUILD)/sky130
SYNTH_NETLIST_SKY130 := $(SKY130_DIR)/$(DESIGN_TOP).v
SYNTH_SKY130_LIBS := $(SKY130_CELL_LIB) $(SKY130_MACRO_LIB)
SYNTH_SKY130_STAMP := $(call stage_stamp,sky130,$(RTL_SKY130) $(SDC_FILES) $(SYNTH_TOOL_INPUTS),$(DESIGN_TOP) \
    $(RTL_PARAMETERS) $(SYNTH_SKY130_LIBS) $(SKY130_TECH_LEF) $(SKY130_CELL_LEF) $(SKY130_DONT_USE) \
    $(SKY130_CLOCK_GATE) $(SKY130_TIE_HIGH) $(SKY130_TIE_LOW) $(SKY130_PORT_DRIVER) $(SYNTH_GATING) $(value SYNTHESIZE))

$(SYNTH_NETLIST_SKY130): SYNTH_TOP := $(DESIGN_TOP)
$(SYNTH_NETLIST_SKY130): SYNTH_FILES := $(RTL_SKY130)
$(SYNTH_NETLIST_SKY130): SYNTH_PARAMETERS := $(RTL_PARAMETERS)
$(SYNTH_NETLIST_SKY130): SYNTH_LIBS := $(SYNTH_SKY130_LIBS)
$(SYNTH_NETLIST_SKY130): SYNTH_TECH_LEF := $(SKY130_TECH_LEF)
$(SYNTH_NETLIST_SKY130): SYNTH_CELL_LEF := $(SKY130_CELL_LEF)
$(SYNTH_NETLIST_SKY130): SYNTH_DONT_USE := $(SKY130_DONT_USE)
$(SYNTH_NETLIST_SKY130): SYNTH_CLOCK_GATE := $(SKY130_CLOCK_GATE)
$(SYNTH_NETLIST_SKY130): SYNTH_CLOCK_GATING := $(SYNTH_GATING)
$(SYNTH_NETLIST_SKY130): SYNTH_TIE_HIGH := $(SKY130_TIE_HIGH)
$(SYNTH_NETLIST_SKY130): SYNTH_TIE_LOW := $(SKY130_TIE_LOW)
$(SYNTH_NETLIST_SKY130): SYNTH_PORT_BUFFER := sky130_fd_sc_hd__buf_1
$(SYNTH_NETLIST_SKY130): SYNTH_PORT_DRIVER := $(SKY130_PORT_DRIVER)
$(SYNTH_NETLIST_SKY130): SYNTH_SDC := $(SYNTH_MODE_SDC)
$(SYNTH_NETLIST_SKY130): SYNTH_RESETS := rst_n ring_rst_n
$(SYNTH_NETLIST_SKY130): SYNTH_OUT_DIR := $(SKY130_DIR)
$(SYNTH_NETLIST_SKY130): SYNTH_NETLIST := $(SYNTH_NETLIST_SKY130)
$(SYNTH_NETLIST_SKY130): $(SYNTH_SKY130_STAMP)
	@test -n "$(strip $(SYNTH_FILES))" || { echo "no RTL in the file lists"; exit 1; }
	@mkdir -p $(SYNTH_OUT_DIR)
	$(SYNTHESIZE)
	@$(SYNTH_SUMMARY) > $(SYNTH_OUT_DIR)/summary.txt
	@cat $(SYNTH_OUT_DIR)/summary.txt

.PHONY: synth sky130
synth: $(SYNTH_NETLIST_IHP)
sky130: $(SYNTH_NETLIST_SKY130)

# Physical flow: floorplan to GDS. Layout times against flow.sdc, which leaves the scan enable free.
PNR_SDC := constraints/flow.sdc
-include flow/physical.mk
include flow/checks.mk
include flow/pictures.mk
include flow/releases.mk
PHYSICAL_CI_TARGETS ?= $(if $(PNR_STAGES),pnr-place)
PLACED_STAGE ?= $(if $(PNR_STAGES),$(PNR_DIR)/$(lastword $(PNR_STAGES)))
PLACED_DEF ?= $(if $(PLACED_STAGE),$(PLACED_STAGE).def)

# Equivalence of the last netlist against the RTL. After scan insertion the scan outputs are
# left out of the comparison, and scan_en and test_mode are held low: test mode opens the clock
# gates that synthesis made of register enables.
EQUIV_DIR := $(BUILD)/equiv
LAST_NETLIST ?= $(if $(PNR_STAGES),$(PNR_DIR)/final.v)
EQUIV_NETLIST = $(or $(LAST_NETLIST),$(SYNTH_NETLIST_IHP))
EQUIV_SCAN = $(filter-out $(SYNTH_NETLIST_IHP),$(EQUIV_NETLIST))
comma := ,
EQUIV_CONSTANTS = $(if $(EQUIV_SCAN),{scan_en: 0$(comma) test_mode: 0})
EQUIV_REMOVED = $(if $(EQUIV_SCAN),scan_out)
EQUIV_LIBS := $(IHP_CELL_LIB_SLOW) $(IHP_MACRO_LIB_SLOW)

# $(call equiv_recipe,FOLDER,RTL_FILES)
define equiv_recipe
	rm -rf $(1) && mkdir -p $(1)/in
	$(call equiv_reference,$(DESIGN_TOP),$(2),$(RTL_PARAMETERS),$(EQUIV_LIBS),$(1)/in/ref.v,$(EQUIV_REMOVED)) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(if $(EQUIV_REMOVED),$(PYTHON) scripts/strip_ports.py $(EQUIV_NETLIST) $(1)/in/net.v $(DESIGN_TOP) $(EQUIV_REMOVED), \
	    cp $(EQUIV_NETLIST) $(1)/in/net.v)
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	$(call equiv_job,$(DESIGN_TOP),$(EQUIV_LIBS),$(EQUIV_CONSTANTS),$(1)/in/ref.v.findings) > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(EQUIV_CHECK) > run.log 2>&1 \
	    || { tail -30 run.log; echo "equivalence: not proved"; exit 1; }
	tail -5 $(1)/run.log
	touch $(1)/passed
endef

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed
$(EQUIV_DIR)/passed: $(call stage_stamp,equiv,$(RTL_IHP) $(EQUIV_TEMPLATE),$(RTL_PARAMETERS) $(EQUIV_LIBS) \
    $(EQUIV_CONSTANTS) $(EQUIV_REMOVED) $(value equiv_reference) $(value equiv_job) $(EQUIV_CHECK)) $(EQUIV_NETLIST)
	$(call equiv_recipe,$(EQUIV_DIR),$(RTL_IHP))

# Release 1.4 has no proof against the RTL of an earlier release. BUILD reads version 3 and the
# addresses 0x30 to 0x34 answer, where every earlier RTL reads 2 and answers BAD_ADDRESS, so such a
# proof cannot pass. The locked bench stands for the function of release 1.3, and make releases
# rebuilds every earlier layout to its recorded hash.

# Early sign-off: constraints and taps on the placed DEF, or on the netlist until placement exists
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST_IHP))
.PHONY: early
early: $(if $(PLACED_STAGE),$(PLACED_STAGE).odb,$(SYNTH_NETLIST_IHP))
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

# Lint of the RTL for each kit, with port-only stand-ins for the SRAMs and clock-gate cells, whose
# kit models hold timing checks and primitives that the linter reads as unused logic
LINT_DIR := $(BUILD)/lint
LINT_OPTIONS := --lint-only -Wall --top-module $(DESIGN_TOP) -GLANES=$(LANES)
macro_stub = { echo '/* verilator lint_off UNUSEDSIGNAL */'; echo '/* verilator lint_off UNUSEDPARAM */'; echo '/* verilator lint_off UNDRIVEN */'; \
               echo '/* verilator lint_off DECLFILENAME */'; \
               awk '/^module /{head=1} head{print} head&&/\);/{head=0; body=1; next} \
                    body&&/^[ \t]*(parameter|input|output|inout|`ifdef|`else|`endif)/{print} /^endmodule/{print; exit}' $(1); }
LINT_IHP_STUBS := $(foreach macro,$(IHP_MACROS),$(LINT_DIR)/$(macro).v)
LINT_SKY130_STUBS := $(foreach macro,$(SKY130_MACROS),$(LINT_DIR)/$(macro).v)
$(LINT_IHP_STUBS): $(LINT_DIR)/%.v: $(IHP_SRAM)/verilog/%.v
	@mkdir -p $(@D)
	$(call macro_stub,$<) > $@
$(LINT_SKY130_STUBS): $(LINT_DIR)/%.v: $(SKY130_SRAM)/verilog/%.v
	@mkdir -p $(@D)
	$(call macro_stub,$<) > $@

gate_stub = printf '%s\n' '/* verilator lint_off UNUSEDSIGNAL */' '/* verilator lint_off UNDRIVEN */' \
                        'module $(1) (output GCLK, input GATE, input CLK, input SCE);' 'endmodule'
LINT_IHP_STUBS += $(LINT_DIR)/$(IHP_CLOCK_GATE).v
LINT_SKY130_STUBS += $(LINT_DIR)/$(SKY130_CLOCK_GATE).v
$(LINT_DIR)/$(IHP_CLOCK_GATE).v $(LINT_DIR)/$(SKY130_CLOCK_GATE).v:
	@mkdir -p $(@D)
	$(call gate_stub,$(basename $(@F))) > $@

.PHONY: lint
lint: $(LINT_IHP_STUBS) $(LINT_SKY130_STUBS)
	verilator $(LINT_OPTIONS) $(RTL_IHP) $(LINT_IHP_STUBS)
	verilator $(LINT_OPTIONS) $(RTL_SKY130) $(LINT_SKY130_STUBS)

# Reference model cases
.PHONY: model
model:
	python3 tests/cases/generate.py

# Top-level testbench on the RTL, every run, in the simulator that sign-off uses
BENCH_RTL = $(RTL_IHP)
BENCH_MODELS = $(IHP_CELL_MODELS) $(dir $(IHP_CELL_MODELS))sg13g2_udp.v $(IHP_MACRO_MODELS)
include tools/bench.mk
include tb/unit/unit.mk

.PHONY: bench model-test
bench: bench-verilator

# Reference model tests, and the committed cases against a fresh generation
MODEL_CASES := workload short_symbols long_symbols rate_step full_search res_stall tracking
PYTHON ?= python3
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	CASES_OUT=$(BUILD)/cases $(PYTHON) tests/cases/generate.py
	for case in $(MODEL_CASES); do diff -r tests/cases/$$case $(BUILD)/cases/$$case || exit 1; done

# Sign-off
.PHONY: signoff-ci signoff signoff-release
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
signoff: $(SYNTH_NETLIST_IHP) $(SYNTH_NETLIST_SKY130) $(SIGNOFF_TARGETS) releases
	$(MAKE) --no-print-directory check-floorplan check-route check-macro-clocks checks port-timing equiv
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff_full

# The release bars on the layout that make signoff built
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff_release

# Router DRC and routed slack, against the rows of signoff/pending. The DRC is read twice: after the
# ECO's routing, and from the check of the finished layout after the fillers are placed again, which
# is what the DEF and GDS are written from.
ROUTE_STAGE ?= $(PNR_DIR)/reports/13_eco
.PHONY: check-route check-route-rejects
check-route: $(PNR_DIR)/13_eco.odb
	$(PYTHON) scripts/check_route.py $(ROUTE_STAGE)_timing.rpt signoff/pending $(ROUTE_STAGE)_drc.rpt \
	    $(ROUTE_STAGE)_drc_check.rpt
check-route-rejects:
	! $(PYTHON) scripts/check_route.py tests/cases/route_negative_slack/timing.rpt /dev/null \
	    tests/cases/route_negative_slack/drc.rpt
	$(PYTHON) scripts/check_route.py tests/cases/route_final_check_violation/timing.rpt /dev/null \
	    tests/cases/route_final_check_violation/drc.rpt | grep -q "^check_route: all checks passed$$"
	@mkdir -p $(BUILD)/checks
	! $(PYTHON) scripts/check_route.py tests/cases/route_final_check_violation/timing.rpt /dev/null \
	    tests/cases/route_final_check_violation/drc.rpt tests/cases/route_final_check_violation/drc_check.rpt \
	    > $(BUILD)/checks/route_final_check_violation.log
	grep "^FAIL route_drc: 1 router DRC violations in tests/cases/route_final_check_violation/drc_check.rpt$$" \
	    $(BUILD)/checks/route_final_check_violation.log

# Register-to-register distances of the BIST paths on the placed layout, for the plan's table.
# The DEF is read as it stands and is no prerequisite, so the table never starts a layout run.
BIST_DISTANCES_DEF ?= $(PNR_DIR)/6_detail_place.def
BIST_DISTANCES_DIR := $(BUILD)/distances
BIST_DISTANCES = $(PYTHON) scripts/bist_distances.py --lef $(IHP_CELL_LEF) $(IHP_MACRO_LEF)
.PHONY: bist-distances check-bist-distances-rejects
bist-distances:
	@mkdir -p $(BUILD)/checks
	$(BIST_DISTANCES) --def $(BIST_DISTANCES_DEF) --output $(BUILD)/checks/bist_distances.rst
	@cat $(BUILD)/checks/bist_distances.rst

# The table must refuse a DEF with a net missing, an unknown master, or a row with no pair
check-bist-distances-rejects:
	@mkdir -p $(BIST_DISTANCES_DIR)/cases
	for case in missing-net:"is on no net" unknown-master:"is in none of the LEFs" empty-row:"matched no pin pair"; do \
	    name=$${case%%:*}; \
	    $(PYTHON) tests/cases/bist_distances_bad/generate.py $(BIST_DISTANCES_DEF) \
	        $(BIST_DISTANCES_DIR)/cases/$$name.def --case $$name; \
	    if $(BIST_DISTANCES) --def $(BIST_DISTANCES_DIR)/cases/$$name.def > $(BIST_DISTANCES_DIR)/cases/$$name.log 2>&1; then \
	        echo "BIST distances passed the $$name case"; exit 1; fi; \
	    cat $(BIST_DISTANCES_DIR)/cases/$$name.log; \
	    grep -q "$${case#*:}" $(BIST_DISTANCES_DIR)/cases/$$name.log; \
	done

# Worst paths on the routed layout, from the parasitics and Liberty of a sign-off timing run:
# make signoff-timing runs the sign-off command's timing group alone into its own folder, and
# make worst-paths tabulates its reports (the worst path of each mode, corner and side), then
# writes the worst functional setup paths at slow with cell and wire delay and clock skew, and
# each SRAM macro's worst read. WORST_PATHS_TO may name endpoint pins to report as well, for the
# same path on another layout. Neither target is needed by the build.
WORST_PATHS_SIGNOFF ?= $(BUILD)/signoff_timing
WORST_PATHS_DIR ?= $(BUILD)/worst_paths
WORST_PATHS_SDC ?= $(FUNC_SDC)
WORST_PATHS_CORNER := slow_1p08V_125C
WORST_PATHS = $(PYTHON) scripts/worst_paths.py
worst_paths_sta = $(WORST_PATHS_SIGNOFF)/timing/func/$(WORST_PATHS_CORNER)/sta.tcl
.PHONY: signoff-timing worst-paths check-worst-paths-rejects
signoff-timing:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only timing --out $(WORST_PATHS_SIGNOFF)
worst-paths:
	@test -f $(worst_paths_sta) || { echo "no sign-off timing run in $(WORST_PATHS_SIGNOFF) (make signoff-timing)"; exit 1; }
	@mkdir -p $(WORST_PATHS_DIR)
	$(WORST_PATHS) table $(WORST_PATHS_SIGNOFF)/timing --output $(WORST_PATHS_DIR)/table.rst
	libs="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(worst_paths_sta) | tr -d '"')"; \
	test -n "$$libs" || { echo "no Liberty list in $(worst_paths_sta)"; exit 1; }; \
	WORST_PATHS_MODE=func WORST_PATHS_CORNER=$(WORST_PATHS_CORNER) WORST_PATHS_OUT=$(WORST_PATHS_DIR) \
	WORST_PATHS_COUNT=500 WORST_PATHS_LIBS="$$libs" WORST_PATHS_ODB=$(WORST_PATHS_SIGNOFF)/layout/final.odb \
	WORST_PATHS_SPEF=$(WORST_PATHS_SIGNOFF)/parasitics/$(WORST_PATHS_CORNER).spef WORST_PATHS_SDC=$(WORST_PATHS_SDC) \
	WORST_PATHS_TO='$(WORST_PATHS_TO)' \
	    $(OPENROAD_RUN) scripts/worst_paths.tcl > $(WORST_PATHS_DIR)/worst_paths.log 2>&1 \
	    || { tail -20 $(WORST_PATHS_DIR)/worst_paths.log; exit 1; }
	$(WORST_PATHS) paths $(WORST_PATHS_DIR)/func_$(WORST_PATHS_CORNER)_setup.rpt --distinct 8 \
	    --output $(WORST_PATHS_DIR)/paths.rst
	$(WORST_PATHS) macros $(WORST_PATHS_DIR)/func_$(WORST_PATHS_CORNER)_macros.rpt --output $(WORST_PATHS_DIR)/macros.rst
	$(if $(WORST_PATHS_TO),$(WORST_PATHS) paths $(WORST_PATHS_DIR)/func_$(WORST_PATHS_CORNER)_named.rpt --distinct 100 \
	    --output $(WORST_PATHS_DIR)/named.rst)

# The tables must refuse a report whose path has no slack line, and a timing folder without a corner
check-worst-paths-rejects:
	@mkdir -p $(BUILD)/checks/worst_paths_cases
	if $(WORST_PATHS) paths tests/cases/worst_paths_bad/no_slack.rpt > $(BUILD)/checks/worst_paths_cases/no_slack.log 2>&1; then \
	    echo "worst-path table passed a path without slack"; exit 1; fi
	grep -q "cannot read the group or slack" $(BUILD)/checks/worst_paths_cases/no_slack.log
	if $(WORST_PATHS) table tests/cases/worst_paths_bad > $(BUILD)/checks/worst_paths_cases/no_corner.log 2>&1; then \
	    echo "worst-path table passed a timing folder without reports"; exit 1; fi
	grep -q "no report" $(BUILD)/checks/worst_paths_cases/no_corner.log

# Run times of the kit DRC deck's sets and stamped rules, and the polygons it reports for each layer,
# read from the deck's logs in the drc/ folders of sign-off runs (LABEL=FOLDER each). It reads logs
# and judges nothing.
DRC_LOG_FOLDERS ?= 1.4=$(BUILD)/signoff_drc/drc 1.3=$(RELEASE_1.3_DIR)/src/build/signoff_drc/drc
.PHONY: drc-log-times
drc-log-times:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/drc_log_times.py $(DRC_LOG_FOLDERS) --output $(BUILD)/checks/drc_log_times.rst

# Flat shape counts of each layer in the release GDS and in the rebuilt release 1.3 GDS, to read
# the DRC deck's run time against. The script counts and judges nothing.
GDS_COUNT_FILES ?= 1.4=$(PNR_DIR)/final.gds 1.3=$(RELEASE_1.3_DIR)/src/build/pnr/final.gds
.PHONY: gds-shape-counts
gds-shape-counts:
	@mkdir -p $(BUILD)/checks
	$(PYTHON_EXE) scripts/gds_shape_counts.py --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    $(GDS_COUNT_FILES) --output $(BUILD)/checks/gds_shape_counts.rst

# Continuous integration, in order
CI_STEPS = lint model-test unit unit-rejects signoff-ci synth sky130 $(PHYSICAL_CI_TARGETS) check-route pnr-final check-clock-tree \
           check-macro-clocks early equiv checks handoff check-floorplan-rejects check-clock-tree-rejects \
           check-macro-clocks-rejects check-route-rejects checks-rejects \
           check-handoff-rejects port-timing-rejects pin-table-check pin-table-rejects bist-distances \
           check-bist-distances-rejects check-worst-paths-rejects
.PHONY: ci
ci:
	@passed=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "ci: $$passed passed, 1 failed (at $$step)"; exit 1; fi; \
	done; echo "ci: $$passed passed, 0 failed"

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
