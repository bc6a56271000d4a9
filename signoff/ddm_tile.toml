# ----------------------------------------------------------------------------
# ddm_tile.toml : sign-off configuration of the hardened tile
# ----------------------------------------------------------------------------

include = "signoff/ddm_tile.limits.toml"
design  = "designs/ddm_tile.json"

[files]
synth = "build/ddm_tile/1_synth.v"
odb   = "build/ddm_tile/6_final.odb"
gds   = "build/ddm_tile/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ddm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddm_tile_shift.sdc"]

# Tile port budgets, half the period each side
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.07]
output_ns = [0.0, 4.07]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis"
