# Release 1.1: the patched sources, their synthesis, and the metal-only ECO on the 1.0 layout
#
# The 1.0 sources stay as they are. The patches in eco/ are applied, in order, to a copy under
# build/eco1/src, and that copy is what the ECO's sign-off, bench and synthesis read.

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/bench.patch)
ECO_COPIED := rtl tb model tests design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

# Source copy with the patches applied, and its design description with paths from the root
ECO_SRC_STAMP := $(call stage_stamp,eco1_src,$(ECO_COPIED_FILES) $(ECO_PATCHES) eco/design_paths.py,$(ECO_PATCHES))
$(ECO_SRC)/applied: $(ECO_SRC_STAMP)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	touch $@
$(ECO_DIR)/design.json: $(ECO_SRC)/applied ;

ECO_RTL_COMMON := $(addprefix $(ECO_SRC)/,$(RTL_COMMON))
ECO_RTL_IHP := $(addprefix $(ECO_SRC)/,$(RTL_IHP))
ECO_RTL_SKY130 := $(addprefix $(ECO_SRC)/,$(RTL_SKY130))
$(sort $(ECO_RTL_IHP) $(ECO_RTL_SKY130)): $(ECO_SRC)/applied ;

# Synthesis of the patched RTL, for both kits, as the 1.0 synthesis
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_IHP := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_SKY130_DIR := $(ECO_DIR)/sky130
ECO_SYNTH_SKY130 := $(ECO_SKY130_DIR)/$(DESIGN_TOP).v

$(ECO_SYNTH_IHP): SYNTH_TOP := $(DESIGN_TOP)
$(ECO_SYNTH_IHP): SYNTH_FILES := $(ECO_RTL_IHP)
$(ECO_SYNTH_IHP): SYNTH_PARAMETERS := $(RTL_PARAMETERS)
$(ECO_SYNTH_IHP): SYNTH_LIBS := $(SYNTH_IHP_LIBS)
$(ECO_SYNTH_IHP): SYNTH_TECH_LEF := $(IHP_TECH_LEF)
$(ECO_SYNTH_IHP): SYNTH_CELL_LEF := $(IHP_CELL_LEF)
$(ECO_SYNTH_IHP): SYNTH_DONT_USE := $(IHP_DONT_USE)
$(ECO_SYNTH_IHP): SYNTH_CLOCK_GATE := $(IHP_CLOCK_GATE)
$(ECO_SYNTH_IHP): SYNTH_TIE_HIGH := $(IHP_TIE_HIGH)
$(ECO_SYNTH_IHP): SYNTH_TIE_LOW := $(IHP_TIE_LOW)
$(ECO_SYNTH_IHP): SYNTH_PORT_BUFFER := sg13g2_buf_1
$(ECO_SYNTH_IHP): SYNTH_PORT_DRIVER := $(IHP_PORT_DRIVER)
$(ECO_SYNTH_IHP): SYNTH_SDC := $(FUNC_SDC)
$(ECO_SYNTH_IHP): SYNTH_RESETS := rst_n ring_rst_n
$(ECO_SYNTH_IHP): SYNTH_OUT_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_IHP): SYNTH_NETLIST := $(ECO_SYNTH_IHP)
$(ECO_SYNTH_IHP): $(ECO_SRC)/applied $(SYNTH_IHP_STAMP)
	@mkdir -p $(SYNTH_OUT_DIR)
	$(SYNTHESIZE)
	@$(SYNTH_SUMMARY) > $(SYNTH_OUT_DIR)/summary.txt
	@cat $(SYNTH_OUT_DIR)/summary.txt

$(ECO_SYNTH_SKY130): SYNTH_TOP := $(DESIGN_TOP)
$(ECO_SYNTH_SKY130): SYNTH_FILES := $(ECO_RTL_SKY130)
$(ECO_SYNTH_SKY130): SYNTH_PARAMETERS := $(RTL_PARAMETERS)
$(ECO_SYNTH_SKY130): SYNTH_LIBS := $(SYNTH_SKY130_LIBS)
$(ECO_SYNTH_SKY130): SYNTH_TECH_LEF := $(SKY130_TECH_LEF)
$(ECO_SYNTH_SKY130): SYNTH_CELL_LEF := $(SKY130_CELL_LEF)
$(ECO_SYNTH_SKY130): SYNTH_DONT_USE := $(SKY130_DONT_USE)
$(ECO_SYNTH_SKY130): SYNTH_CLOCK_GATE := $(SKY130_CLOCK_GATE)
$(ECO_SYNTH_SKY130): SYNTH_TIE_HIGH := $(SKY130_TIE_HIGH)
$(ECO_SYNTH_SKY130): SYNTH_TIE_LOW := $(SKY130_TIE_LOW)
$(ECO_SYNTH_SKY130): SYNTH_PORT_BUFFER := sky130_fd_sc_hd__buf_1
$(ECO_SYNTH_SKY130): SYNTH_PORT_DRIVER := $(SKY130_PORT_DRIVER)
$(ECO_SYNTH_SKY130): SYNTH_SDC := $(FUNC_SDC)
$(ECO_SYNTH_SKY130): SYNTH_RESETS := rst_n ring_rst_n
$(ECO_SYNTH_SKY130): SYNTH_OUT_DIR := $(ECO_SKY130_DIR)
$(ECO_SYNTH_SKY130): SYNTH_NETLIST := $(ECO_SYNTH_SKY130)
$(ECO_SYNTH_SKY130): $(ECO_SRC)/applied $(SYNTH_SKY130_STAMP)
	@mkdir -p $(SYNTH_OUT_DIR)
	$(SYNTHESIZE)
	@$(SYNTH_SUMMARY) > $(SYNTH_OUT_DIR)/summary.txt
	@cat $(SYNTH_OUT_DIR)/summary.txt

.PHONY: eco-src eco-synth eco-sky130
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_SYNTH_IHP)
eco-sky130: $(ECO_SYNTH_SKY130)

# The ECO stage on the routed 1.0 database, then the same finish and views as 1.0
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_CHANGES := eco/eco1.changes
ECO_SCAN_CHAIN := 5
ECO_STAGE_STAMP := $(call stage_stamp,eco1_stage,eco/metal_eco.tcl $(ECO_CHANGES) flow/common.tcl $(PNR_ROUTER_SETUP) \
    $(STAMPS)/pnr_final.sha,$(PNR_SETTINGS) $(ECO_SCAN_CHAIN))
ECO_RUN = PNR_DIR=$(ECO_PNR_DIR) ECO_START_DB=$(PNR_DIR)/final.odb ECO_CHANGES=$(ECO_CHANGES) \
          ECO_STITCH_REPORT=$(PNR_DIR)/logs/5_scan_stitch.log ECO_SCAN_CHAIN=$(ECO_SCAN_CHAIN) $(ROUTER_RUN)

$(ECO_PNR_DIR)/13_eco.odb: $(ECO_STAGE_STAMP) $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(ECO_RUN) -log $(ECO_PNR_DIR)/logs/eco.log eco/metal_eco.tcl
	@grep -E '^ECO: (cells|[0-9]+ nets)|^(Before|After):' $(ECO_PNR_DIR)/logs/eco.log

$(ECO_PNR_DIR)/final.odb: $(call stage_stamp,eco1_final,flow/finish.tcl flow/common.tcl $(PNR_REPORT_SDC) \
        constraints/meerkat_trr.sdc $(STAMPS)/eco1_stage.sha,$(PNR_SETTINGS)) $(ECO_PNR_DIR)/13_eco.odb
	PNR_DIR=$(ECO_PNR_DIR) $(ROUTER_RUN) -log $(ECO_PNR_DIR)/logs/final.log flow/finish.tcl
$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.spef $(ECO_PNR_DIR)/final.sdc \
    $(ECO_PNR_DIR)/final.lef $(ECO_PNR_DIR)/final_model.sdc: $(ECO_PNR_DIR)/final.odb ;

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --lef $(PNR_TECH_LEF) $(PNR_LEFS) --gds $(PNR_GDS) \
	    --map $(PNR_GDS_MAP) --top $(DESIGN_TOP) --out $(ECO_PNR_DIR)/final.part.gds > $(ECO_PNR_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -5 $(ECO_PNR_DIR)/logs/merge_gds.log; exit 1; }
	mv $(ECO_PNR_DIR)/final.part.gds $@
	tail -1 $(ECO_PNR_DIR)/logs/merge_gds.log

$(foreach corner,$(PNR_VIEW_CORNERS),$(ECO_PNR_DIR)/final_$(corner).lib): $(ECO_PNR_DIR)/final_%.lib: $(ECO_PNR_DIR)/final.odb
	PNR_DIR=$(ECO_PNR_DIR) PNR_VIEW_CORNER=$* PNR_VIEW_LIBS='$(PNR_VIEW_LIBS_$*)' \
	    $(ROUTER_RUN) -log $(ECO_PNR_DIR)/logs/final_$*_lib.log flow/finish.tcl

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.def flow/picture.tcl
	PNR_PICTURE_DEF=$< PNR_PICTURE=$(ECO_PNR_DIR)/final_full.png $(OPENROAD_RUN) flow/picture.tcl \
	    > $(ECO_PNR_DIR)/logs/final_picture.log 2>&1
	convert $(ECO_PNR_DIR)/final_full.png -resize 800x -colors 32 $@
	rm $(ECO_PNR_DIR)/final_full.png

.PHONY: eco eco-final
eco: $(ECO_PNR_DIR)/13_eco.odb
eco-final: $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.png \
           $(foreach corner,$(PNR_VIEW_CORNERS),$(ECO_PNR_DIR)/final_$(corner).lib)

# Equivalence of the ECO netlist against the patched RTL, as for 1.0: scan outputs left out and
# scan_en held low. The hints are the 1.0 synthesis's, whose registers the ECO netlist keeps.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/passed
$(ECO_EQUIV_DIR)/passed: $(ECO_PNR_DIR)/final.v $(ECO_SRC)/applied $(EQUIV_TEMPLATE) $(SYNTH_NETLIST_IHP)
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	$(call equiv_reference,$(DESIGN_TOP),$(ECO_RTL_IHP),$(RTL_PARAMETERS),$(EQUIV_LIBS),$(ECO_EQUIV_DIR)/in/ref.v,scan_out) \
	    > $(ECO_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/strip_ports.py $(ECO_PNR_DIR)/final.v $(ECO_EQUIV_DIR)/in/net.v $(DESIGN_TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	$(call equiv_job,$(DESIGN_TOP),$(EQUIV_LIBS),{scan_en: 0},$(ECO_EQUIV_DIR)/in/ref.v.findings) > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(ECO_EQUIV_DIR)) && $(EQUIV_CHECK) > run.log 2>&1 \
	    || { tail -30 run.log; echo "equivalence: not proved"; exit 1; }
	tail -5 $(ECO_EQUIV_DIR)/run.log
	touch $@

# Own checks on the ECO layout, as for 1.0: router DRC and slack, clock tree, scan shift through
# the new chain lengths, four-state reset on the netlist and the patched RTL, and the patched
# sky130 netlist against the ECO netlist cycle for cycle
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CHECK_OVERRIDES := CHECK_DIR=$(ECO_CHECK_DIR) CHECK_NETLIST=$(ECO_PNR_DIR)/final.v \
    CHECK_STITCH_REPORT=$(ECO_PNR_DIR)/reports/eco_scan_chains.rpt CHECK_SKY130_NETLIST=$(ECO_SYNTH_SKY130) \
    'CHECK_RTL=$(ECO_RTL_IHP)'
.PHONY: eco-checks eco-check-route eco-check-clock-tree eco-checks-rejects
eco-check-route: $(ECO_PNR_DIR)/13_eco.odb
	$(PYTHON) scripts/check_route.py $(ECO_PNR_DIR)/reports/eco_timing.rpt $(ECO_PNR_DIR)/reports/eco_drc.rpt signoff/pending
# The clock check is called here, not through a sub-make with the ECO's PNR_DIR, since the flow's
# stage rules would then build the whole 1.0 flow again in the ECO's folder
eco-check-clock-tree: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.spef
	@mkdir -p $(ECO_PNR_DIR)/logs
	status=0; \
	$(foreach corner,$(PNR_VIEW_CORNERS),\
	    $(call clock_check,$(corner),$(ECO_PNR_DIR)/final.def,$(ECO_PNR_DIR)/final.spef) \
	        > $(ECO_PNR_DIR)/logs/check_clock_tree_$(corner).log 2>&1 || status=1; \
	    grep -E '^(corner|PASS|FAIL|INFO|check_clock_tree)' $(ECO_PNR_DIR)/logs/check_clock_tree_$(corner).log;) \
	exit $$status
eco-checks: $(ECO_PNR_DIR)/final.v $(ECO_SYNTH_SKY130) $(ECO_SRC)/applied eco-check-route eco-check-clock-tree
	$(MAKE) --no-print-directory checks $(ECO_CHECK_OVERRIDES)

# The scan check must also fail on the ECO netlist with the 1.0 chain lengths
eco-checks-rejects: $(ECO_PNR_DIR)/final.v
	if $(MAKE) --no-print-directory check-scan-shift $(ECO_CHECK_OVERRIDES) CHECK_STITCH_REPORT=$(PNR_DIR)/logs/5_scan_stitch.log \
	    SCAN_CHECK_DIR=$(ECO_CHECK_DIR)/cases/old_lengths > $(ECO_CHECK_DIR)/old_lengths.log 2>&1; then \
	    echo "scan shift check passed the ECO netlist with the 1.0 chain lengths"; exit 1; fi
	grep "^FAIL" $(ECO_CHECK_DIR)/old_lengths.log
	grep -q "^FAIL trace chain $(ECO_SCAN_CHAIN) report 1482 netlist 1483" $(ECO_CHECK_DIR)/old_lengths.log

# Sign-off of the ECO, on its own configuration
ECO_SIGNOFF_CONFIG := signoff/meerkat_trr_eco1.toml
ECO_SIGNOFF_TARGETS := $(ECO_SRC)/applied $(ECO_SYNTH_IHP) $(ECO_SYNTH_SKY130) eco-final eco-equiv
.PHONY: eco-signoff eco-signoff-release eco-signoff-ci
eco-signoff: $(ECO_SIGNOFF_TARGETS)
	$(MAKE) --no-print-directory eco-checks
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff_eco1
eco-signoff-release: $(ECO_SIGNOFF_TARGETS)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff_eco1_release
eco-signoff-ci: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_eco1_ci

# Hand-off views of release 1.1 in build/handoff, made by the 1.0 rules from the ECO layout (make
# handoff builds 1.0's in build/handoff_1.0 as well). The sub-make must not remake the ECO's
# finished views, whose rules are these, not the flow's stages.
ECO_HANDOFF_DIR := $(BUILD)/handoff
ECO_FINAL_VIEWS := $(addprefix $(ECO_PNR_DIR)/,final.odb final.def final.v final.spef final.sdc final.lef \
    final_model.sdc final.gds $(foreach corner,$(PNR_VIEW_CORNERS),final_$(corner).lib))
.PHONY: eco-handoff
handoff: eco-handoff
eco-handoff: eco-final $(ECO_SYNTH_SKY130)
	$(MAKE) --no-print-directory $(ECO_HANDOFF_DIR)/MANIFEST $(addprefix -o ,$(ECO_FINAL_VIEWS)) \
	    PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(BUILD)/handoff_work \
	    SYNTH_NETLIST_SKY130=$(ECO_SYNTH_SKY130) SKY130_DIR=$(ECO_SKY130_DIR) HANDOFF_RELEASE=1.1 \
	    HANDOFF_README=eco/handoff_readme.txt

# The patched bench on the patched RTL, every run that its design description lists, and the
# patched ring unit bench
ECO_BENCH_RUNS = $$($(PYTHON) -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in \
    json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_SRC)/design.json)
.PHONY: eco-bench eco-bench-poppy eco-unit-ring
eco-bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bench-verilator 'BENCH_RTL=$(ECO_RTL_IHP)' BENCH_TB=$(ECO_SRC)/tb \
	    BENCH_DIR=$(ECO_DIR)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"
eco-bench-poppy: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bench-poppy 'BENCH_RTL=$(ECO_RTL_IHP)' BENCH_TB=$(ECO_SRC)/tb \
	    BENCH_DIR=$(ECO_DIR)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"
eco-unit-ring: CHECK_SIM_THREADS = 4
eco-unit-ring: CHECK_SIM_TIMEOUT_S = 300
eco-unit-ring: $(ECO_SRC)/applied
	$(call unit_run,eco1_ring,ring_tb,$(ECO_RTL_IHP) $(ECO_SRC)/tb/unit/ring_tb.sv,)

# Picture of the rerouted nets, for the run record (generated; committed as runs/eco1_nets.png)
runs/eco1_nets.png: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/13_eco.odb eco/nets_picture.py
	$(PYTHON) eco/nets_picture.py $< $(ECO_PNR_DIR)/reports/eco_nets.txt $(ECO_DIR)/nets.svg
	convert $(ECO_DIR)/nets.svg $@
.PHONY: eco-picture
eco-picture: runs/eco1_nets.png
