# Simulation checks of the final netlist, the RTL and the sky130 netlist, each with a target
# that shows it failing on a broken copy

ifndef IHP_CELLS
include flow/kit/ihp.mk
endif
ifndef SKY130_CELLS
include flow/kit/sky130.mk
endif
ifndef DESIGN_TOP
include flow/design/meerkat_trr.mk
endif
ifndef check_simulate
include tools/checks.mk
endif

PNR_DIR ?= build/pnr
CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(PNR_DIR)/final.v
CHECK_STITCH_REPORT ?= $(PNR_DIR)/logs/5_scan_stitch.log
CHECK_SKY130_NETLIST ?= $(or $(SYNTH_NETLIST_SKY130),build/sky130/$(DESIGN_TOP).v)
CHECK_CASE ?= tests/cases/workload
CHECK_RTL ?= $(or $(RTL_IHP),$(shell sed -e 's/\#.*//' rtl/files_common.f rtl/files_ihp.f))
CHECK_IHP_MODELS := $(IHP_CELL_MODELS) $(IHP_CELLS)/verilog/sg13g2_udp.v $(IHP_MACRO_MODELS)

# A rejects target runs its check again in a second make on the broken copy
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks checks-rejects
checks: check-scan-shift check-reset-x check-netlist-match
checks-rejects: check-scan-shift-rejects check-reset-x-rejects check-netlist-match-rejects
.NOTPARALLEL: checks checks-rejects check-reset-x

# Scan shift: shift mode, both clocks at 40 ns, a pattern through all chains at once. Chain
# lengths come from the stitch report and are traced in the netlist as well.
.PHONY: check-scan-shift check-scan-shift-rejects
SCAN_CHECK_DIR ?= $(CHECK_DIR)/scan_shift
check-scan-shift: $(CHECK_NETLIST)
	@test -f $(CHECK_STITCH_REPORT) || { echo "FAIL no stitch report $(CHECK_STITCH_REPORT)"; exit 1; }
	rm -rf $(SCAN_CHECK_DIR) && mkdir -p $(SCAN_CHECK_DIR)
	cp $(CHECK_NETLIST) $(SCAN_CHECK_DIR)/netlist.v
	python3 scripts/scan_shift/chains.py prepare --netlist $(SCAN_CHECK_DIR)/netlist.v \
	    --report $(CHECK_STITCH_REPORT) --chains $(SCAN_CHAINS) --plusargs $(SCAN_CHECK_DIR)/plusargs \
	    --structure $(SCAN_CHECK_DIR)/structure.txt > $(SCAN_CHECK_DIR)/prepare.log
	printf '%s\n' +define+FUNCTIONAL tb/scan_shift_tb.sv $(SCAN_CHECK_DIR)/netlist.v $(CHECK_IHP_MODELS) \
	    > $(SCAN_CHECK_DIR)/files.f
	status=0; $(call check_simulate,$(SCAN_CHECK_DIR)/files.f,scan_shift_tb,$$(cat $(SCAN_CHECK_DIR)/plusargs),\
	    $(SCAN_CHECK_DIR)/simulation.log) || status=$$?; \
	python3 scripts/scan_shift/chains.py judge --log $(SCAN_CHECK_DIR)/simulation.log --status $$status \
	    --chains $(SCAN_CHAINS) --structure $(SCAN_CHECK_DIR)/structure.txt

# The check must fail on a netlist in which one flop of chain 5 skips the flop before it
check-scan-shift-rejects: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/cases
	python3 tests/cases/broken_scan_chain/generate.py $(CHECK_NETLIST) $(CHECK_DIR)/cases/broken_scan_chain.v
	if $(CHECK_MAKE) check-scan-shift CHECK_NETLIST=$(CHECK_DIR)/cases/broken_scan_chain.v \
	    SCAN_CHECK_DIR=$(CHECK_DIR)/cases/broken_scan_chain > $(CHECK_DIR)/cases/broken_scan_chain.log 2>&1; then \
	    echo "scan shift check passed a broken chain"; exit 1; fi
	grep "^FAIL" $(CHECK_DIR)/cases/broken_scan_chain.log
	grep -q "^FAIL chain 5: " $(CHECK_DIR)/cases/broken_scan_chain.log

# Four-state reset: from an unknown start, both resets, traffic with a core reset in mid-packet
# and a ring reset alone. No control output may be unknown after the first reset.
.PHONY: check-reset-x check-reset-x-netlist check-reset-x-rtl check-reset-x-rejects
RESET_CHECK_DIR ?= $(CHECK_DIR)/reset_x
check-reset-x: check-reset-x-netlist check-reset-x-rtl

check-reset-x-netlist: $(CHECK_NETLIST)
	rm -rf $(RESET_CHECK_DIR)/netlist && mkdir -p $(RESET_CHECK_DIR)/netlist
	cp $(CHECK_NETLIST) $(RESET_CHECK_DIR)/netlist/netlist.v
	printf '%s\n' +define+FUNCTIONAL tb/reset_x_tb.sv $(RESET_CHECK_DIR)/netlist/netlist.v $(CHECK_IHP_MODELS) \
	    > $(RESET_CHECK_DIR)/netlist/files.f
	status=0; $(call check_simulate,$(RESET_CHECK_DIR)/netlist/files.f,reset_x_tb,+case=$(CHECK_CASE),\
	    $(RESET_CHECK_DIR)/netlist/simulation.log) || status=$$?; \
	python3 scripts/check_reset_x.py --log $(RESET_CHECK_DIR)/netlist/simulation.log --status $$status --label netlist

check-reset-x-rtl:
	rm -rf $(RESET_CHECK_DIR)/rtl && mkdir -p $(RESET_CHECK_DIR)/rtl
	printf '%s\n' +define+FUNCTIONAL tb/reset_x_tb.sv $(CHECK_RTL) $(CHECK_IHP_MODELS) > $(RESET_CHECK_DIR)/rtl/files.f
	status=0; $(call check_simulate,$(RESET_CHECK_DIR)/rtl/files.f,reset_x_tb,+case=$(CHECK_CASE),\
	    $(RESET_CHECK_DIR)/rtl/simulation.log) || status=$$?; \
	python3 scripts/check_reset_x.py --log $(RESET_CHECK_DIR)/rtl/simulation.log --status $$status --label rtl

# The check must fail on a netlist in which the flop behind res_type[0] has no reset
check-reset-x-rejects: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/cases
	python3 tests/cases/reset_removed/generate.py $(CHECK_NETLIST) $(CHECK_DIR)/cases/reset_removed.v \
	    --flop '\u_result_arbiter.res_type[0]$$_DFFE_PP0P_'
	if $(CHECK_MAKE) check-reset-x-netlist CHECK_NETLIST=$(CHECK_DIR)/cases/reset_removed.v \
	    RESET_CHECK_DIR=$(CHECK_DIR)/cases/reset_removed > $(CHECK_DIR)/cases/reset_removed.log 2>&1; then \
	    echo "reset check passed a flop without reset"; exit 1; fi
	grep "^FAIL\|^RESETX signal" $(CHECK_DIR)/cases/reset_removed.log
	grep -q "^RESETX signal res_type unknown" $(CHECK_DIR)/cases/reset_removed.log

# sky130 against IHP: both netlists in one simulation on the same stimulus, outputs compared
# every cycle, res_ready high in the first pass of the workload and from a pattern in the second.
# A third phase runs the memory self-test twice, a pass and then an injected miss in mid-stimulus,
# and checks its registers against their values, since two equally broken netlists still agree.
.PHONY: check-netlist-match check-netlist-match-rejects
MATCH_CHECK_DIR ?= $(CHECK_DIR)/netlist_match
check-netlist-match: $(CHECK_NETLIST) $(CHECK_SKY130_NETLIST)
	rm -rf $(MATCH_CHECK_DIR) && mkdir -p $(MATCH_CHECK_DIR)
	cp $(CHECK_NETLIST) $(MATCH_CHECK_DIR)/ihp.v
	python3 scripts/compare_netlists.py prepare --ihp $(MATCH_CHECK_DIR)/ihp.v --sky130 $(CHECK_SKY130_NETLIST) \
	    --top $(DESIGN_TOP) --renamed $(DESIGN_TOP)_sky130 --output $(MATCH_CHECK_DIR)/sky130.v \
	    --model-dir $(MATCH_CHECK_DIR)/models $(SKY130_MACRO_MODELS)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= tb/netlist_compare_tb.sv $(MATCH_CHECK_DIR)/ihp.v \
	    $(MATCH_CHECK_DIR)/sky130.v $(CHECK_IHP_MODELS) $(SKY130_CELL_MODELS) \
	    $(addprefix $(MATCH_CHECK_DIR)/models/,$(notdir $(SKY130_MACRO_MODELS))) > $(MATCH_CHECK_DIR)/files.f
	status=0; $(call check_simulate,$(MATCH_CHECK_DIR)/files.f,netlist_compare_tb,+case=$(CHECK_CASE),\
	    $(MATCH_CHECK_DIR)/simulation.log) || status=$$?; \
	python3 scripts/compare_netlists.py judge --log $(MATCH_CHECK_DIR)/simulation.log --status $$status

# The check must fail on a sky130 netlist with res_data[5] inverted at its port
check-netlist-match-rejects: $(CHECK_SKY130_NETLIST)
	mkdir -p $(CHECK_DIR)/cases
	python3 tests/cases/inverted_output/generate.py $(CHECK_SKY130_NETLIST) $(CHECK_DIR)/cases/inverted_output.v
	if $(CHECK_MAKE) check-netlist-match CHECK_SKY130_NETLIST=$(CHECK_DIR)/cases/inverted_output.v \
	    MATCH_CHECK_DIR=$(CHECK_DIR)/cases/inverted_output > $(CHECK_DIR)/cases/inverted_output.log 2>&1; then \
	    echo "netlist comparison passed an inverted output"; exit 1; fi
	grep "^FAIL\|^COMPARE signal" $(CHECK_DIR)/cases/inverted_output.log
	grep -q "^COMPARE signal res_data mismatches" $(CHECK_DIR)/cases/inverted_output.log

# Worst setup and hold slack of each port group and of the crossings, per mode and corner, on the
# routed layout. PORT_TIMING_SPEF_<corner> and PORT_TIMING_LIBS_<corner> may name the sign-off run's own
# parasitics and Liberty.
.PHONY: port-timing port-timing-rejects
PORT_TIMING_DIR ?= $(CHECK_DIR)/port_timing
PORT_TIMING_DEF ?= $(PNR_DIR)/final.def
PORT_TIMING_SPEF_slow ?= $(PNR_DIR)/final.spef
PORT_TIMING_SPEF_fast ?= $(PNR_DIR)/final.spef
PORT_TIMING_LIBS_slow ?= $(PNR_VIEW_LIBS_slow)
PORT_TIMING_LIBS_fast ?= $(PNR_VIEW_LIBS_fast)
port_timing = PORT_TIMING_MODE=$(1) PORT_TIMING_CORNER=$(2) PORT_TIMING_LIBS='$(PORT_TIMING_LIBS_$(2))' \
              PORT_TIMING_DEF=$(PORT_TIMING_DEF) PORT_TIMING_SPEF=$(PORT_TIMING_SPEF_$(2)) PORT_TIMING_SDC=$(3) \
              $(OPENROAD_RUN) scripts/port_timing.tcl
port-timing: $(PORT_TIMING_DEF)
	@mkdir -p $(PORT_TIMING_DIR)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	    $(call port_timing,$(mode),$(corner),constraints/$(mode).sdc) > $(PORT_TIMING_DIR)/$(mode)_$(corner).log 2>&1 \
	        || status=1; \
	    grep -E '^(PORT|PINS|CROSSING|FAIL|port_timing)' $(PORT_TIMING_DIR)/$(mode)_$(corner).log || status=1;)) \
	exit $$status

# The measurement must fail when the constraints give the ports no budget
port-timing-rejects: $(PORT_TIMING_DEF)
	@mkdir -p $(PORT_TIMING_DIR)
	if $(call port_timing,func,slow,tests/cases/unconstrained_ports/func.sdc) \
	    > $(PORT_TIMING_DIR)/unconstrained_ports.log 2>&1; then \
	    echo "port timing passed constraints without port budgets"; exit 1; fi
	grep '^FAIL' $(PORT_TIMING_DIR)/unconstrained_ports.log
	grep -q '^FAIL func slow samples setup: no timed path' $(PORT_TIMING_DIR)/unconstrained_ports.log

# Every clock pin of each SRAM macro, the BIST clocks included, on one net that a buffer drives
# from clk for that macro alone, on the clock-tree checkpoint and on the final layout
.PHONY: check-macro-clocks check-macro-clocks-rejects
MACRO_CLOCK_DEFS ?= $(PNR_DIR)/9_cts.def $(PNR_DIR)/final.def
macro_clock_check = MACRO_CLOCK_DEF=$(1) MACRO_CLOCK_COUNT=$(2) $(LAYOUT_CHECK_RUN) scripts/check_macro_clocks.tcl
check-macro-clocks: $(MACRO_CLOCK_DEFS)
	@mkdir -p $(CHECK_DIR)/macro_clocks
	@status=0; \
	$(foreach def,$(MACRO_CLOCK_DEFS),\
	    echo "$(def)"; \
	    $(call macro_clock_check,$(def),10) > $(CHECK_DIR)/macro_clocks/$(basename $(notdir $(def))).log 2>&1 \
	        || status=1; \
	    grep -E '^(PASS|FAIL|check_macro_clocks)' $(CHECK_DIR)/macro_clocks/$(basename $(notdir $(def))).log \
	        || status=1;) \
	exit $$status

# The check must fail on a small layout in which one macro has a BIST clock on a flop's leaf net,
# one shares a leaf net with a flop, one has a BIST clock unconnected and one is clocked from a tie
check-macro-clocks-rejects:
	@mkdir -p $(CHECK_DIR)/cases
	if $(call macro_clock_check,tests/cases/split_macro_clock/layout.def,5) \
	    > $(CHECK_DIR)/cases/split_macro_clock.log 2>&1; then \
	    echo "macro clock check passed split macro clocks"; exit 1; fi
	grep -E '^(PASS|FAIL)' $(CHECK_DIR)/cases/split_macro_clock.log
	grep -q '^PASS macro_clocks u_good: 4 clock pins on sram_clock_0' $(CHECK_DIR)/cases/split_macro_clock.log
	grep -q '^FAIL macro_clocks u_split: clock pins on 2 nets' $(CHECK_DIR)/cases/split_macro_clock.log
	grep -q '^FAIL macro_clocks u_tree: clknet_leaf_1 has 1 other sinks' $(CHECK_DIR)/cases/split_macro_clock.log
	grep -q '^FAIL macro_clocks u_open: unconnected clock pins' $(CHECK_DIR)/cases/split_macro_clock.log
	grep -q '^FAIL macro_clocks u_tied: tie_net_0 is driven by tie_0 from no port' $(CHECK_DIR)/cases/split_macro_clock.log

# Clock arrival and lead of every SRAM clock pin at slow and fast, as one table for the run record.
# The lead is counted from the mean flip-flop, as SRAM_CLOCK_LEAD is.
.PHONY: sram-clock-leads
sram-clock-leads: $(CLOCK_CHECK_DEF) $(CLOCK_CHECK_SPEF)
	@mkdir -p $(CHECK_DIR)/sram_clock_leads
	@$(foreach corner,slow fast,\
	    $(call clock_check,$(corner),$(CLOCK_CHECK_DEF),$(CLOCK_CHECK_SPEF)) \
	        > $(CHECK_DIR)/sram_clock_leads/$(corner).log 2>&1 || true;)
	$(PYTHON) scripts/sram_clock_leads.py $(foreach corner,slow fast,$(corner)=$(CHECK_DIR)/sram_clock_leads/$(corner).log)
