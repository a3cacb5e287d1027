# MEERKAT-TRR design settings

DESIGN_TOP := meerkat_trr

# Correlator lanes (52 to 154); a full search takes ceil(154 / LANES) dwells.
# The value is the top's default, so the netlists and the sign-off RTL agree.
LANES := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/meerkat_trr.sv)

# Clocks in ns, functional mode
CLOCK_PERIOD := 6.6
RING_CLOCK_PERIOD := 50.0

# Floorplan: the outline frozen with the RTL (um), and the utilization planned for it (%)
DIE_SIZE := 2981.76 1995.84
CORE_UTILIZATION := 62

# Scan chains: 0 to 14 on clk, 15 on ring_clk
SCAN_CHAINS := 16

# SRAM clock lead ahead of the mean flop arrival at the slow corner, by macro class (ns), from the
# budget tables in doc/plan.rst
export SRAM_CLOCK_LEAD := RM_IHPSG13_2P_512x32_c2_bm_bist 1.45 RM_IHPSG13_1P_256x64_c2_bm_bist 0.9
