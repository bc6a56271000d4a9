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
from   = ["u_control.u_ring.request", "u_control.u_ring.ack"]
to     = ["u_control.u_ring.u_request_sync.stage1", "u_control.u_ring.u_ack_sync.stage1"]
reason = "request and acknowledge of the four-phase set transfer, each a level held until the other side answers, through a ddm_sync two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_ring.status_request", "u_control.u_ring.status_ack"]
to     = ["u_control.u_ring.u_status_request_sync.stage1", "u_control.u_ring.u_status_ack_sync.stage1"]
reason = "request and acknowledge of the four-phase status handshake, each a level held until the other side answers, through a ddm_sync two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_ring.compute_ready"]
to     = ["u_control.u_ring.u_ready_sync.stage1"]
reason = "compute-ready level, low for the whole compute reset (at least 16 clk cycles, so three ring_clk edges see it), through a ddm_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ring.committed"]
to     = ["u_control.u_ring.pending_set"]
reason = "committed set is held from a ring_clk cycle before the request until the synchronized acknowledge, at least 2 ring_clk cycles after the pending clock gate, enabled by the synchronized request, captures it; no update commits during a ring reset"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ring.status_snapshot"]
to     = ["u_control.u_ring.status_mirror"]
reason = "status snapshot is loaded with the status request and held until the synchronized acknowledge falls, and through a compute reset, at least 2 ring_clk cycles before and 3 after the mirror load that the synchronized request enables"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_control.u_compute_reset_sync.stage1", "u_control.u_compute_reset_sync.stage2"]
modes  = ["func"]
reason = "compute reset asserts asynchronously and is released synchronously through the ddm_reset_sync two-flop chain on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_control.u_ring.u_ring_reset_sync.stage1", "u_control.u_ring.u_ring_reset_sync.stage2"]
modes  = ["func"]
reason = "ring reset asserts asynchronously and is released synchronously through the ddm_reset_sync two-flop chain on ring_clk"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis"

# Start from what a scan shift leaves: flops and SRAMs random, then both
# resets at their minimum lengths (design review, R4)
[[extra_bench]]
top      = "ddm_top_tb"
files    = ["tb/ddm_top_tb.sv"]
plusargs = ["+test=scan_reset +verilator+rand+reset+2 +verilator+seed+11",
            "+test=scan_reset +verilator+rand+reset+2 +verilator+seed+12",
            "+test=scan_reset +verilator+rand+reset+2 +verilator+seed+13"]

# Long stops of the sample stream across a map's end, a ring update, a
# status read and both resets (design review, P5)
[[extra_bench]]
top      = "ddm_top_stop_tb"
files    = ["tests/cases/stream_stop/ddm_top_stop_tb.sv"]
plusargs = ["+test=map_end", "+test=ring_update", "+test=status_read", "+test=resets"]

# Status read right after a compute release that held a ring reset, at five
# capture times from 0.17 to 0.31 us (design review, S1). The bench's twelve
# runs are taken, so it runs here, under coverage and mutants only.
[[extra_bench]]
top      = "ddm_top_tb"
files    = ["tb/ddm_top_tb.sv"]
plusargs = ["+test=status_release"]

# Coverage
[[coverage.exclude]]
module = "ddm_detector"
text   = ["shift_clamped = (map_shift_setting > SHIFT_W'(MAX_SHIFT))"]
reason = "the steering unit clamps power_shift to 8 when it loads map_shift_setting, so the detector's own clamp never fires"
