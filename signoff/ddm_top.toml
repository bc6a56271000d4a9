# ----------------------------------------------------------------------------
# ddm_top.toml : sign-off configuration of the correlator block
# ----------------------------------------------------------------------------

include  = "signoff/ddm_top.limits.toml"
design   = "design.json"
patience = 3                       # 6 mm2 of core with four tiles and ten SRAMs

[files]
synth = "build/ddm_top/1_synth.v"
odb   = "build/ddm_top/6_final.odb"
gds   = "build/ddm_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ddm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddm_top_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name   = "ddm_tile"
lef    = "build/ddm_tile/ddm_tile.lef"
gds    = "build/ddm_tile/6_final.gds"
lib    = { slow = "build/ddm_tile/ddm_tile_slow.lib", typical = "build/ddm_tile/ddm_tile_typ.lib", fast = "build/ddm_tile/ddm_tile_fast.lib" }
report = "build/signoff/ddm_tile/report.json"   # the tile's run from make signoff

# Scan ports in functional mode, held by case analysis; half the period each side
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.07]
output_ns = [0.0, 4.07]

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through ddm_reset_sync"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis"

# Coverage
[[coverage.exclude]]
module = "ddm_detector"
text   = ["shift_clamped = (map_shift_setting > SHIFT_W'(MAX_SHIFT))"]
reason = "the steering unit clamps power_shift to 8 when it loads map_shift_setting, so the detector's own clamp never fires"
