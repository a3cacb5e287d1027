# Simulator (poppy) for the project's own checks

# Every register starts unknown. Netlists run with the kits' cell models without timing, and
# files without a timescale (the sky130 SRAM models) get 1ns/1ps.
CHECK_SIM_THREADS ?= 6
CHECK_SIM_TIMEOUT_S ?= 900

# $(call check_simulate,FILE_LIST,TOP,PLUSARGS,LOG) ends with the simulator's exit status, or 124
# when the run is cut off after CHECK_SIM_TIMEOUT_S seconds
check_simulate = timeout $(CHECK_SIM_TIMEOUT_S) poppy sim -f $(1) +incdir+tb -nospecify --timescale 1ns/1ps \
                 --top $(2) --seed 1 --threads $(CHECK_SIM_THREADS) $(3) > $(4) 2>&1
CHECK_SIM_VERSION := poppy --version
