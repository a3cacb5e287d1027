# Physical stages: floorplan to GDS, one script and one checkpoint each

ifndef IHP_TECH_LEF
include flow/kit/ihp.mk
endif
ifndef DESIGN_TOP
include flow/design/meerkat_trr.mk
endif
ifndef ROUTER_RUN
THREADS ?= 8
include tools/tools.mk
endif
OPENROAD_RUN ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/$(DESIGN_TOP).v
PNR_SDC ?= constraints/flow.sdc
PNR_REPORT_SDC ?= constraints/func.sdc

export PNR_DIR PNR_NETLIST PNR_SDC PNR_REPORT_SDC DESIGN_TOP DIE_SIZE CORE_UTILIZATION

# Sign-off reads a layout with the open flow's platform LEFs, whose via rules are named apart
# from the kit's own copy (viaTop1Array there, viagen56 here), so the layout is made with them.
# Macros that the platform lacks come from the kit.
PNR_PLATFORM_LEF_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef
export PNR_TECH_LEF := $(PNR_PLATFORM_LEF_DIR)/sg13g2_tech.lef
export PNR_LEFS := $(PNR_PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
    $(foreach macro,$(IHP_MACROS),$(firstword $(wildcard $(PNR_PLATFORM_LEF_DIR)/$(macro).lef) $(IHP_SRAM)/lef/$(macro).lef))
export PNR_LIBS := $(IHP_CELL_LIB_SLOW) $(IHP_MACRO_LIB_SLOW)
export PNR_FAST_LIBS := $(IHP_CELL_LIB_FAST) $(IHP_MACRO_LIB_FAST)
export PNR_TYP_LIBS := $(IHP_CELL_LIB_TYP) $(IHP_MACRO_LIB_TYP)
export PNR_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export PNR_FILL_CELLS := $(IHP_FILL_CELLS)
export PNR_ANTENNA_CELL := $(IHP_ANTENNA_CELL)
export PNR_ROUTE_TIME_LIMIT ?= 7200
export PNR_RC_TCL ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export PNR_SITE := $(IHP_SITE)
export PNR_TRACK_PITCH_X := $(IHP_TRACK_PITCH_X)
export PNR_TRACK_PITCH_Y := $(IHP_TRACK_PITCH_Y)
export PNR_MIN_LAYER := $(IHP_MIN_ROUTING_LAYER)
export PNR_MAX_LAYER := $(IHP_MAX_ROUTING_LAYER)
export PNR_DONT_USE := $(filter-out sg13g2_IOPad% sg13g2_sdf% sg13g2_dlygate%,$(IHP_DONT_USE))
export SCAN_PAIRS := $(IHP_SCAN_PAIRS)
export SCAN_CHAINS
export CLOCK_GATE_CELL := $(IHP_CLOCK_GATE)
export PIN_PLACES := flow/design/$(DESIGN_TOP)_pins.tcl
export CTS_BUFFERS ?= sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_BUFFER ?= sg13g2_buf_4
export CTS_CLUSTER_DIAMETER ?= 100
export PNR_SCAN_AND := sg13g2_and2_1
export PNR_SCAN_BUFFER := sg13g2_buf_4

# Content stamps, as the top Makefile makes them, for a run of this file alone
ifndef stage_stamp
STAMPS ?= build/stamps
.PHONY: FORCE
FORCE:
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef
define stamp_rule
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call write_stamp,$(2),$(3))
endef
stage_stamp = $(eval $(call stamp_rule,$(1),$(2),$(3)))$(STAMPS)/$(1).sha
endif

PNR_SETTINGS = $(PNR_TECH_LEF) $(PNR_LEFS) $(PNR_LIBS) $(PNR_SITE) $(PNR_TRACK_PITCH_X) \
               $(PNR_TRACK_PITCH_Y) $(PNR_MIN_LAYER) $(PNR_MAX_LAYER) $(PNR_DONT_USE) \
               $(DIE_SIZE) $(SCAN_PAIRS) $(SCAN_CHAINS) $(CLOCK_GATE_CELL) \
               $(CTS_BUFFERS) $(CTS_LEAF_BUFFER) $(CTS_CLUSTER_DIAMETER)

PNR_STAGES := 1_floorplan 2_scan_swap 3_pdn 4_global_place 5_scan_stitch 6_detail_place
PNR_SCRIPT_1_floorplan := flow/floorplan.tcl
PNR_SCRIPT_2_scan_swap := flow/scan_swap.tcl
PNR_SCRIPT_3_pdn := flow/pdn.tcl
PNR_SCRIPT_4_global_place := flow/global_place.tcl
PNR_SCRIPT_5_scan_stitch := flow/scan_stitch.tcl
PNR_SCRIPT_6_detail_place := flow/detail_place.tcl

# Continuous integration takes the design through detailed routing and holds the placement to
# the floorplan and scan targets
PHYSICAL_CI_TARGETS := pnr-route check-floorplan

.PHONY: pnr-place pnr-picture check-floorplan check-floorplan-rejects pnr-clean
.SECONDARY: $(foreach stage,$(PNR_STAGES),$(PNR_DIR)/$(stage).def)

pnr-place: $(PNR_DIR)/6_detail_place.odb $(PNR_DIR)/reports/6_detail_place_timing.rpt \
           $(PNR_DIR)/6_detail_place.png

# A stage reruns when its script, its settings or the stage before it change: NAME, the stage
# before it, further inputs, settings of this stage alone
define pnr_stage
$(PNR_DIR)/$(1).odb: $(call stage_stamp,$(notdir $(PNR_DIR))_$(1),$(PNR_SCRIPT_$(1)) flow/common.tcl $(PNR_ROUTER_SETUP) $(3) \
        $(if $(2),$(STAMPS)/$(notdir $(PNR_DIR))_$(2).sha),$(PNR_SETTINGS) $(4)) $(if $(2),$(PNR_DIR)/$(2).odb)
	@mkdir -p $(PNR_DIR)/logs
	$(ROUTER_RUN) -log $(PNR_DIR)/logs/$(1).log $(PNR_SCRIPT_$(1))
endef

$(eval $(call pnr_stage,1_floorplan,,$(PNR_NETLIST) $(PNR_SDC) constraints/meerkat_trr.sdc $(PIN_PLACES)))
$(eval $(call pnr_stage,2_scan_swap,1_floorplan,))
$(eval $(call pnr_stage,3_pdn,2_scan_swap,))
$(eval $(call pnr_stage,4_global_place,3_pdn,))
$(eval $(call pnr_stage,5_scan_stitch,4_global_place,))
$(eval $(call pnr_stage,6_detail_place,5_scan_stitch,$(PNR_REPORT_SDC)))

# Placed timing under the functional constraints, and congestion from a trial global route
$(PNR_DIR)/reports/6_detail_place_timing.rpt: $(PNR_DIR)/6_detail_place.odb flow/report_place.tcl $(PNR_REPORT_SDC)
	$(ROUTER_RUN) -log $(PNR_DIR)/logs/report_place.log flow/report_place.tcl
	@head -3 $@
	@sed -n '/GRT-0096/,/^Total /p' $(PNR_DIR)/logs/report_place.log | head -10

# Setup slack of every endpoint below SLACK_BOUND at one checkpoint, grouped by path class and unit
STAGE ?= 10_repair
SLACK_BOUND ?= 0.0
.PHONY: report-endpoints
report-endpoints:
	STAGE=$(STAGE) SLACK_BOUND=$(SLACK_BOUND) PNR_SDC=$(PNR_REPORT_SDC) $(ROUTER_RUN) \
	    -log $(PNR_DIR)/logs/report_endpoints_$(STAGE).log flow/report_endpoints.tcl
	$(PYTHON) scripts/group_endpoints.py $(PNR_DIR)/reports/$(STAGE)_endpoints.tsv

# Pictures of checkpoints, from their DEF
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

# Cells show only when drawn large, so the picture is drawn at 1600 pixels and then reduced.
$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl
	PNR_PICTURE_DEF=$< PNR_PICTURE=$(PNR_DIR)/$*_full.png $(OPENROAD_RUN) flow/picture.tcl > $(PNR_DIR)/logs/$*_picture.log 2>&1
	convert $(PNR_DIR)/$*_full.png -resize 800x -colors 32 $@
	rm $(PNR_DIR)/$*_full.png

pnr-picture: $(PNR_DIR)/6_detail_place.png

# Floorplan and scan targets on the placed design
PNR_CHECK_DEF ?= $(PNR_DIR)/6_detail_place.def
check-floorplan:
	PNR_CHECK_DEF=$(PNR_CHECK_DEF) $(LAYOUT_CHECK_RUN) scripts/check_floorplan.tcl

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.spef $(PNR_DIR)/final* $(PNR_DIR)/STATUS.txt \
	    $(PNR_DIR)/reports $(PNR_DIR)/logs $(STAMPS)/$(notdir $(PNR_DIR))_*.sha

# The check must reject a placed design with one macro rotated
PNR_BAD_DEF := $(PNR_DIR)/cases/rotated_macro.def
check-floorplan-rejects: $(PNR_CHECK_DEF)
	tests/cases/rotated_macro/generate.sh $(PNR_CHECK_DEF) $(PNR_BAD_DEF)
	if PNR_CHECK_DEF=$(PNR_BAD_DEF) $(LAYOUT_CHECK_RUN) scripts/check_floorplan.tcl > $(PNR_DIR)/cases/rotated_macro.log 2>&1; then \
	    echo "floorplan check passed a rotated macro"; exit 1; fi
	grep "^FAIL" $(PNR_DIR)/cases/rotated_macro.log
	grep -q "^FAIL no_rotation" $(PNR_DIR)/cases/rotated_macro.log

# Layout: spares, reset tree, clock tree, repair, routing, ECO and finish
PNR_ROUTE_STAGES := 7_spares 8_reset_tree 9_cts 10_repair 11_global_route 12_detail_route 13_eco
PNR_SCRIPT_7_spares := flow/spares.tcl
PNR_SCRIPT_8_reset_tree := flow/reset_tree.tcl
PNR_SCRIPT_9_cts := flow/cts.tcl
PNR_SCRIPT_10_repair := flow/repair.tcl
PNR_SCRIPT_11_global_route := flow/global_route.tcl
PNR_SCRIPT_12_detail_route := flow/detail_route.tcl
PNR_SCRIPT_13_eco := flow/eco.tcl
PNR_SETTINGS += $(PNR_FAST_LIBS) $(PNR_RCX_RULES) $(PNR_FILL_CELLS) $(PNR_ANTENNA_CELL)
.SECONDARY: $(foreach stage,$(PNR_ROUTE_STAGES),$(PNR_DIR)/$(stage).def)

$(eval $(call pnr_stage,7_spares,6_detail_place,))
$(eval $(call pnr_stage,8_reset_tree,7_spares,))
$(eval $(call pnr_stage,9_cts,8_reset_tree,$(PNR_REPORT_SDC),$(SRAM_CLOCK_LEAD)))
$(eval $(call pnr_stage,10_repair,9_cts,$(PNR_FAST_LIBS)))
$(eval $(call pnr_stage,11_global_route,10_repair,))
$(eval $(call pnr_stage,12_detail_route,11_global_route,$(PNR_RCX_RULES)))
$(eval $(call pnr_stage,13_eco,12_detail_route,))

# Final database, GDS and the views handed over
PNR_GDS_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
PNR_CELL_GDS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
PNR_GDS := $(PNR_CELL_GDS) $(IHP_MACRO_GDS)
PYTHON_EXE ?= python3
PNR_VIEW_CORNERS := slow typ fast
PNR_VIEW_LIBS_slow := $(PNR_LIBS)
PNR_VIEW_LIBS_typ := $(PNR_TYP_LIBS)
PNR_VIEW_LIBS_fast := $(PNR_FAST_LIBS)

$(PNR_DIR)/final.odb: $(call stage_stamp,$(notdir $(PNR_DIR))_final,flow/finish.tcl flow/common.tcl \
        $(PNR_REPORT_SDC) constraints/meerkat_trr.sdc $(STAMPS)/$(notdir $(PNR_DIR))_13_eco.sha,$(PNR_SETTINGS)) \
        $(PNR_DIR)/13_eco.odb
	$(ROUTER_RUN) -log $(PNR_DIR)/logs/final.log flow/finish.tcl
$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef $(PNR_DIR)/final.sdc $(PNR_DIR)/final.lef \
    $(PNR_DIR)/final_model.sdc: $(PNR_DIR)/final.odb ;

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --lef $(PNR_TECH_LEF) $(PNR_LEFS) --gds $(PNR_GDS) \
	    --map $(PNR_GDS_MAP) --top $(DESIGN_TOP) --out $(PNR_DIR)/final.part.gds > $(PNR_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/logs/merge_gds.log; exit 1; }
	mv $(PNR_DIR)/final.part.gds $@
	tail -1 $(PNR_DIR)/logs/merge_gds.log

$(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_DIR)/final_$(corner).lib): $(PNR_DIR)/final_%.lib: $(PNR_DIR)/final.odb
	PNR_VIEW_CORNER=$* PNR_VIEW_LIBS='$(PNR_VIEW_LIBS_$*)' $(ROUTER_RUN) -log $(PNR_DIR)/logs/final_$*_lib.log flow/finish.tcl

.PHONY: pnr-route pnr-final handoff check-clock-tree check-clock-tree-rejects
SIGNOFF_TARGETS += handoff check-clock-tree
pnr-route: $(PNR_DIR)/12_detail_route.odb
pnr-final: $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_DIR)/final.png
handoff: pnr-final $(PNR_DIR)/final.lef $(PNR_DIR)/final.v $(PNR_DIR)/final.spef $(PNR_DIR)/final.sdc \
         $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_DIR)/final_$(corner).lib)

# Clock insertion delay and skew over the flip-flops at every corner, on the extracted layout
CLOCK_CHECK_DEF ?= $(PNR_DIR)/final.def
CLOCK_CHECK_SPEF ?= $(PNR_DIR)/final.spef
CLOCK_CHECK_LIMITS := CLOCK_CHECK_INSERTION_NS=3.0 CLOCK_CHECK_SKEW_NS=0.6
clock_check = CLOCK_CHECK_CORNER=$(1) CLOCK_CHECK_LIBS='$(PNR_VIEW_LIBS_$(1))' CLOCK_CHECK_DEF=$(2) \
              CLOCK_CHECK_SPEF=$(3) CLOCK_CHECK_SDC=$(PNR_REPORT_SDC) $(CLOCK_CHECK_LIMITS) \
              $(LAYOUT_CHECK_RUN) scripts/check_clock_tree.tcl
check-clock-tree: $(CLOCK_CHECK_DEF) $(CLOCK_CHECK_SPEF)
	@mkdir -p $(PNR_DIR)/logs
	status=0; \
	$(foreach corner,$(PNR_VIEW_CORNERS),\
	    $(call clock_check,$(corner),$(CLOCK_CHECK_DEF),$(CLOCK_CHECK_SPEF)) \
	        > $(PNR_DIR)/logs/check_clock_tree_$(corner).log 2>&1 || status=1; \
	    grep -E '^(corner|PASS|FAIL|INFO|check_clock_tree)' $(PNR_DIR)/logs/check_clock_tree_$(corner).log;) \
	exit $$status

# The check must reject a layout whose parasitics make one leaf net of the tree far too slow
CLOCK_BAD_SPEF := $(PNR_DIR)/cases/slow_clock_leaf.spef
check-clock-tree-rejects: $(CLOCK_CHECK_DEF) $(CLOCK_CHECK_SPEF)
	@mkdir -p $(PNR_DIR)/cases
	python3 tests/cases/slow_clock_leaf/generate.py $(CLOCK_CHECK_SPEF) $(CLOCK_BAD_SPEF)
	if $(call clock_check,slow,$(CLOCK_CHECK_DEF),$(CLOCK_BAD_SPEF)) > $(PNR_DIR)/cases/slow_clock_leaf.log 2>&1; then \
	    echo "clock tree check passed a slow leaf net"; exit 1; fi
	grep -E '^(corner|PASS|FAIL)' $(PNR_DIR)/cases/slow_clock_leaf.log
	grep -q '^FAIL skew_slow' $(PNR_DIR)/cases/slow_clock_leaf.log

# Hand-off folder with its manifest
include flow/handoff.mk
