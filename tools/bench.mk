# Top-level testbench runs, in Verilator (as sign-off builds it) and in poppy
#
# BENCH_RTL lists the design files (rtl/files_common.f and rtl/files_ihp.f), BENCH_MODELS the
# kit's SRAM and cell models, and BENCH_TB the folder of the bench. Every run gets +period_ns last, as sign-off adds it.

BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload short_symbols long_symbols rate_step full_search res_stall tracking ring core_reset ring_reset drop drop_clear
BENCH_PERIOD_NS ?= 6.6
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_TB ?= tb
BENCH_SOURCES = +incdir+$(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)/meerkat_tb.sv

BENCH_VERILATOR_BUILD = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
                        --top-module meerkat_tb -Mdir $(BENCH_DIR)/obj -o meerkat_tb $(BENCH_SOURCES)
BENCH_VERILATOR_RUN = $(BENCH_DIR)/obj/meerkat_tb +test=$(1) +period_ns=$(BENCH_PERIOD_NS)
BENCH_POPPY_RUN = poppy sim $(BENCH_SOURCES) -nospecify --timescale 1ns/1ps --top meerkat_tb \
                  --seed $(BENCH_SEED) --threads $(BENCH_THREADS) +test=$(1) +period_ns=$(BENCH_PERIOD_NS)

# A run passes when its last line is BENCH PASS
BENCH_CHECK = tail -n 1 $(1) | grep -q '^BENCH PASS' || { grep -m 20 -E 'ERROR|BENCH' $(1); echo "FAIL $(1)"; exit 1; }

.PHONY: bench-verilator bench-poppy
bench-verilator:
	mkdir -p $(BENCH_DIR)/logs
	$(BENCH_VERILATOR_BUILD) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@for run in $(BENCH_RUNS); do \
	  $(call BENCH_VERILATOR_RUN,$$run) 2>&1 | grep -v '^- ' > $(BENCH_DIR)/logs/$$run.log; \
	  $(call BENCH_CHECK,$(BENCH_DIR)/logs/$$run.log); echo "PASS $$run"; \
	done

bench-poppy:
	mkdir -p $(BENCH_DIR)/logs_poppy
	@for run in $(BENCH_RUNS); do \
	  $(call BENCH_POPPY_RUN,$$run) > $(BENCH_DIR)/logs_poppy/$$run.log 2>&1; \
	  $(call BENCH_CHECK,$(BENCH_DIR)/logs_poppy/$$run.log); echo "PASS $$run"; \
	done
