# MEERKAT-TRR on IHP SG13G2, flat, as implemented
include = "signoff/meerkat_trr.limits.toml"
design = "design.json"

# The judged files; -D layout=PATH (and gds, synth) judge others, such as a placed stage or a copy
[vars]
layout = "build/pnr/final.def"
gds = "build/pnr/final.gds"
synth = "build/synth/meerkat_trr.v"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories: delay line and accumulator banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Crossings between clk and ring_clk
# In test mode the reset pins reach every flop directly, past the synchronizers, and both resets
# are held inactive while the chains shift.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "test mode bypasses the reset synchronizers, and the resets stay inactive while shifting"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset enters through its own two-flop synchronizer, and the core reset also sets the ring node's flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ring_ready", "u_reg_bank.acknowledge", "u_reg_bank.wake[4]"]
reason = "request and acknowledge toggles, and each side's ready level (wake[4] is the core's), through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.write_data", "u_ring_node.write", "u_reg_bank.read_data", "u_reg_bank.bad_address"]
reason = "held stable from before the toggle until it is acknowledged, and taken only once the toggle has passed its synchronizer"

# In functional mode scan_en keeps the scan inputs off the flops. They still get a delay, so no
# input is unconstrained, at the shift budget scaled to each clock's functional period.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 12.5]

# Resets in shift mode, where test mode bypasses their synchronizers: 0 to 2 ns after each shift
# clock's edge (constraints/meerkat_trr.sdc gives the reason for 2 ns)
[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.65]

# Release 1.4 against the routed layout of release 1.3, which make releases rebuilds from its
# commit. The ports, pins and outline stay, and so do the chip's layers above the block and the
# block's TopMetal1 supply straps, where doc/integration.rst puts them. Cells, placement and the
# lower layers are free; the macros keep their places by the floorplan script.
[frozen]
start = "build/release_1.3/src/build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]

# The 150 MHz speed grade of release 1.3, kept in release 1.4
[[goal]]
figure = "period_ns"
max = 6.6

# Energy of one cycle of the sustained workload at the typical corner, at the signed-off period:
# at most 800 pJ (release 1.3 spends 723 pJ at 6.6 ns)
[[goal]]
figure = "energy_pj_per_cycle"
value = "power_mw * period_ns"
max = 800

# Faults planted in the DROP flag of release 1.1 (doc/interface.rst, STATUS); each must fail the bench
[[fault]]
name = "drop_without_stopping"
patch = "tests/faults/no_stopping_term.patch"
fails = "bench"

[[fault]]
name = "drop_not_sticky"
patch = "tests/faults/not_sticky.patch"
fails = "bench"

[[fault]]
name = "drop_clear_wins"
patch = "tests/faults/clear_wins.patch"
fails = "bench"

# Faults planted in the memory self-test of release 1.4; each must fail the run holding the full test
[[fault]]
name = "mbist_line_data_stuck"
patch = "tests/faults/mbist_line_data_stuck.patch"
fails = "bench:run/test=short_symbols"

[[fault]]
name = "mbist_bank_address_stuck"
patch = "tests/faults/mbist_bank_address_stuck.patch"
fails = "bench:run/test=short_symbols"

[[fault]]
name = "mbist_compare_blind"
patch = "tests/faults/mbist_compare_blind.patch"
fails = "bench:run/test=short_symbols"

# A miss path of release 1.4 that only the injection at every macro reaches: delay-line macro 3's
# compare never checks, so its misses reach neither MACRO_FAIL nor the record
[[fault]]
name = "mbist_line3_miss_dropped"
patch = "tests/faults/mbist_line3_miss_dropped.patch"
fails = "bench:run/test=short_symbols"
