# MEERKAT-TRR on IHP SG13G2, flat, as implemented
include = "signoff/meerkat_trr.limits.toml"
design = "design.json"

# The layout's DEF; -D layout=PATH judges another one, such as a placed stage
[vars]
layout = "build/pnr/final.def"

[files]
synth = "build/synth/meerkat_trr.v"
def = "$layout"
gds = "build/pnr/final.gds"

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
