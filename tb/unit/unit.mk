# Unit testbenches in the simulator, each with its own log under build/unit

UNIT_DIR ?= $(BUILD)/unit
UNIT_MODELS ?= $(BENCH_MODELS)
UNIT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
UNIT_LOOP_TESTS := codes report pullin misaligned wrap
UNIT_LANES := $(sort 52 100 $(LANES))

# Files the rejects targets swap for broken copies
UNIT_DELAY_RAM ?= rtl/ihp/delay_ram.sv
UNIT_CODE_NCO ?= rtl/code_nco.sv
UNIT_CORRELATOR_LANE ?= rtl/correlator_lane.sv
UNIT_MBIST_COMPARE ?= rtl/mbist_compare.sv
UNIT_RESULT_ARBITER ?= rtl/result_arbiter.sv
UNIT_RTL = $(patsubst rtl/correlator_lane.sv,$(UNIT_CORRELATOR_LANE), \
             $(patsubst rtl/ihp/delay_ram.sv,$(UNIT_DELAY_RAM),$(RTL_IHP)))

# Four threads a run, and a hung bench is cut off after five minutes
unit-%: CHECK_SIM_THREADS = 4
unit-%: CHECK_SIM_TIMEOUT_S = 300

# $(call unit_run,NAME,TOP,FILES,PLUSARGS) runs one bench in $(UNIT_DIR)/NAME. The run passes when
# the simulator ends with status 0 (124 is the time-out), no line starts with FAIL or ERROR or
# says BENCH FAIL, and the last line is BENCH PASS.
define unit_run
@rm -rf $(UNIT_DIR)/$(1) && mkdir -p $(UNIT_DIR)/$(1)
@printf '%s\n' $(3) > $(UNIT_DIR)/$(1)/files.f
@start=$$(date +%s%N); status=0; \
$(call check_simulate,$(UNIT_DIR)/$(1)/files.f,$(2),$(4),$(UNIT_DIR)/$(1)/simulation.log) || status=$$?; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
seconds=$$((milliseconds / 1000)).$$(printf '%03d' $$((milliseconds % 1000))); \
log=$(UNIT_DIR)/$(1)/simulation.log; \
if [ $$status -ne 0 ]; then tail -n 20 $$log; echo "FAIL $(1): simulator status $$status after $$seconds s"; exit 1; fi; \
if grep -E -m 20 '^(FAIL|ERROR)|BENCH FAIL' $$log; then echo "FAIL $(1) after $$seconds s"; exit 1; fi; \
if ! tail -n 1 $$log | grep -q '^BENCH PASS$$'; then tail -n 5 $$log; echo "FAIL $(1): last line is not BENCH PASS"; exit 1; fi; \
echo "PASS $(1) in $$seconds s"
endef

.PHONY: unit unit-rejects unit-gate-test unit-code-wrap unit-canceller unit-ring unit-mbist-compare \
        unit-result-arbiter
unit: unit-gate-test unit-code-wrap unit-canceller $(addprefix unit-chip-timing-loop-,$(UNIT_LOOP_TESTS)) \
      $(addprefix unit-lane-array-,$(UNIT_LANES)) unit-ring unit-mbist-compare unit-result-arbiter
unit-rejects: unit-gate-test-rejects unit-code-wrap-rejects unit-lane-array-rejects unit-mbist-compare-rejects \
              unit-result-arbiter-rejects
.NOTPARALLEL: unit unit-rejects

# Every clock gate of the top passes every clk edge in test mode and in shift mode, and every
# gate stays closed in idle functional mode
unit-gate-test:
	$(call unit_run,gate_test,gate_test_tb,$(UNIT_RTL) $(UNIT_MODELS) tb/unit/gate_test_tb.sv,+lanes=$(LANES))

# Half-chip count and code taps every epoch, across the wrap from 2,018,939 to 0
unit-code-wrap:
	$(call unit_run,code_wrap,code_wrap_tb,$(UNIT_CODE_NCO) rtl/code_register.sv rtl/pn_generator.sv \
	    tb/unit/code_wrap_tb.sv,)

unit-canceller:
	$(call unit_run,canceller,canceller_tb,$(UNIT_RTL) $(UNIT_MODELS) tb/unit/canceller_tb.sv,)

.PHONY: $(addprefix unit-chip-timing-loop-,$(UNIT_LOOP_TESTS))
$(addprefix unit-chip-timing-loop-,$(UNIT_LOOP_TESTS)): unit-chip-timing-loop-%:
	$(call unit_run,chip_timing_loop_$*,chip_timing_loop_tb,$(UNIT_RTL) tb/unit/chip_timing_loop_tb.sv,+test=$*)

# The lane bench at each LANES of the design review and at the build's own, through a wrapper
# that sets its parameter
.PHONY: $(addprefix unit-lane-array-,$(UNIT_LANES))
$(addprefix unit-lane-array-,$(UNIT_LANES)): unit-lane-array-%:
	@mkdir -p $(UNIT_DIR)
	@printf '%s\n' 'module lane_array_bench;' '  lane_array_tb #(.LANES($*)) lane_array_tb ();' 'endmodule' \
	    > $(UNIT_DIR)/lane_array_$*.sv
	$(call unit_run,lane_array_$*,lane_array_bench,$(UNIT_RTL) $(UNIT_MODELS) tb/unit/lane_array_tb.sv \
	    $(UNIT_DIR)/lane_array_$*.sv,)

unit-ring:
	$(call unit_run,ring,ring_tb,$(UNIT_RTL) tb/unit/ring_tb.sv,)

# Every bit of both word widths injected and failing at the memory self-test's compare
unit-mbist-compare:
	$(call unit_run,mbist_compare,mbist_compare_tb,$(UNIT_MBIST_COMPARE) tb/unit/mbist_compare_tb.sv,)

# Packet choice, order and drops on the result stream, with the port stalled on last words
unit-result-arbiter:
	$(call unit_run,result_arbiter,result_arbiter_tb,rtl/capture_fifo.sv $(UNIT_RESULT_ARBITER) \
	    tb/unit/result_arbiter_tb.sv,)

# The gate check must fail when the delay RAM's gates lose their test enable
.PHONY: unit-gate-test-rejects unit-code-wrap-rejects unit-lane-array-rejects unit-mbist-compare-rejects \
        unit-result-arbiter-rejects
unit-gate-test-rejects:
	rm -rf $(UNIT_DIR)/cases/gate_test_stuck && mkdir -p $(UNIT_DIR)/cases/gate_test_stuck
	$(PYTHON) tests/cases/gate_test_stuck/generate.py rtl/ihp/delay_ram.sv $(UNIT_DIR)/cases/gate_test_stuck/delay_ram.sv
	if $(UNIT_MAKE) unit-gate-test UNIT_DIR=$(UNIT_DIR)/cases/gate_test_stuck \
	    UNIT_DELAY_RAM=$(UNIT_DIR)/cases/gate_test_stuck/delay_ram.sv > $(UNIT_DIR)/cases/gate_test_stuck.log 2>&1; then \
	    echo "gate check passed a delay RAM without test enable"; exit 1; fi
	grep -c "^FAIL .*u_delay_ram" $(UNIT_DIR)/cases/gate_test_stuck/gate_test/simulation.log
	grep "^FAIL .*u_delay_ram\.u_select_gate passed 0 of 64 clock edges in test mode$$" \
	    $(UNIT_DIR)/cases/gate_test_stuck/gate_test/simulation.log
	grep "^FAIL .*u_delay_ram\.u_select_gate passed 0 of 64 clock edges in shift mode$$" \
	    $(UNIT_DIR)/cases/gate_test_stuck/gate_test/simulation.log

# The wrap check must fail when bit 13 of the last half-chip is inverted
unit-code-wrap-rejects:
	rm -rf $(UNIT_DIR)/cases/half_chip_wrap && mkdir -p $(UNIT_DIR)/cases/half_chip_wrap
	$(PYTHON) tests/cases/half_chip_wrap/generate.py rtl/code_nco.sv $(UNIT_DIR)/cases/half_chip_wrap/code_nco.sv
	if $(UNIT_MAKE) unit-code-wrap UNIT_DIR=$(UNIT_DIR)/cases/half_chip_wrap \
	    UNIT_CODE_NCO=$(UNIT_DIR)/cases/half_chip_wrap/code_nco.sv > $(UNIT_DIR)/cases/half_chip_wrap.log 2>&1; then \
	    echo "wrap check passed a code NCO with the wrong last half-chip"; exit 1; fi
	grep "^FAIL cycle [0-9]*: half-chip 2018940 follows 2018939$$" \
	    $(UNIT_DIR)/cases/half_chip_wrap/code_wrap/simulation.log

# The lane bench must fail when the dump register inputs follow the sums behind the shut dump gate
unit-lane-array-rejects:
	rm -rf $(UNIT_DIR)/cases/dump_gating_removed && mkdir -p $(UNIT_DIR)/cases/dump_gating_removed
	$(PYTHON) tests/cases/dump_gating_removed/generate.py rtl/correlator_lane.sv \
	    $(UNIT_DIR)/cases/dump_gating_removed/correlator_lane.sv
	if $(UNIT_MAKE) unit-lane-array-52 UNIT_DIR=$(UNIT_DIR)/cases/dump_gating_removed \
	    UNIT_CORRELATOR_LANE=$(UNIT_DIR)/cases/dump_gating_removed/correlator_lane.sv \
	    > $(UNIT_DIR)/cases/dump_gating_removed.log 2>&1; then \
	    echo "lane bench passed a lane with ungated dump register inputs"; exit 1; fi
	grep -m 1 "^FAIL lane [0-9]*: dump register inputs [0-9a-fx]* behind the shut dump gate at [0-9]*$$" \
	    $(UNIT_DIR)/cases/dump_gating_removed/lane_array_52/simulation.log
	grep "^DUMP HOLD [1-9][0-9]* lane cycles .*, [1-9][0-9]* failures$$" \
	    $(UNIT_DIR)/cases/dump_gating_removed/lane_array_52/simulation.log
	! grep -m 5 "^ERROR at" $(UNIT_DIR)/cases/dump_gating_removed/lane_array_52/simulation.log

# The compare bench must fail when the injected inversion is dropped at bit 55 (both widths see it
# only at 64, where bit 55 lies)
unit-mbist-compare-rejects:
	rm -rf $(UNIT_DIR)/cases/compare_bit_dropped && mkdir -p $(UNIT_DIR)/cases/compare_bit_dropped
	$(PYTHON) tests/cases/compare_bit_dropped/generate.py rtl/mbist_compare.sv \
	    $(UNIT_DIR)/cases/compare_bit_dropped/mbist_compare.sv
	if $(UNIT_MAKE) unit-mbist-compare UNIT_DIR=$(UNIT_DIR)/cases/compare_bit_dropped \
	    UNIT_MBIST_COMPARE=$(UNIT_DIR)/cases/compare_bit_dropped/mbist_compare.sv \
	    > $(UNIT_DIR)/cases/compare_bit_dropped.log 2>&1; then \
	    echo "compare bench passed a compare without the injection at bit 55"; exit 1; fi
	grep "^FAIL width 64, halves [0-3], bit 55 injected, good read: miss 0 bit 0, expected miss 1 bit 55$$" \
	    $(UNIT_DIR)/cases/compare_bit_dropped/mbist_compare/simulation.log
	! grep "^FAIL width 32" $(UNIT_DIR)/cases/compare_bit_dropped/mbist_compare/simulation.log

# The arbiter bench must fail when a report or dwell packet starts as soon as the skid register is
# free, ahead of capture words that come due while the port holds a last word
unit-result-arbiter-rejects:
	rm -rf $(UNIT_DIR)/cases/early_packet_choice && mkdir -p $(UNIT_DIR)/cases/early_packet_choice
	$(PYTHON) tests/cases/early_packet_choice/generate.py rtl/result_arbiter.sv \
	    $(UNIT_DIR)/cases/early_packet_choice/result_arbiter.sv
	if $(UNIT_MAKE) unit-result-arbiter UNIT_DIR=$(UNIT_DIR)/cases/early_packet_choice \
	    UNIT_RESULT_ARBITER=$(UNIT_DIR)/cases/early_packet_choice/result_arbiter.sv \
	    > $(UNIT_DIR)/cases/early_packet_choice.log 2>&1; then \
	    echo "arbiter bench passed an arbiter that starts a packet before the port word is taken"; exit 1; fi
	grep -m 1 "^FAIL seed [0-9]* cycle [0-9]*: dwell packet starts while the capture word of cycle [0-9]* waits$$" \
	    $(UNIT_DIR)/cases/early_packet_choice/result_arbiter/simulation.log
	grep -m 1 "^FAIL seed [0-9]* cycle [0-9]*: dwell packet starts while the report of cycle [0-9]* waits$$" \
	    $(UNIT_DIR)/cases/early_packet_choice/result_arbiter/simulation.log
