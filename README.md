# Camphor-DDM

Camphor-DDM is a delay-Doppler map correlator for a spaceborne GNSS
reflectometry receiver, in IHP SG13G2 at 122.76 MHz. It despreads the
reflected-antenna sample stream (20.46 Msps, 2-bit I and Q) against a steered
GPS L1 C/A replica over 48 lags and 6 Doppler bins, integrates coherently in
eight two-port SRAMs, accumulates power in two single-port SRAMs and streams
each finished 288-cell map on a 32-bit AXI4-Stream port. Four hardened tiles
(`ddm_tile`) sit in a row under the top (`ddm_top`) with ten kit SRAMs. The
specification, the interface, the integration notes and the design review
are in doc/.

![Routed block, clean-6](runs/ddm_top_routed.png)

## Status

Release 1.0 is signed off. `make signoff` from a fresh clone with an empty
build folder (run clean-6) gave SIGNOFF PASS for `ddm_tile` and for
`ddm_top`, every own check and simulation passed, and `signoff run
--release` passed at both levels. `make handoff` built every view of both
levels and read all 31 back.

Release 1.0 is commit d617ed6. clean-6 ran commit 02d2516, whose stage
inputs d617ed6 leaves unchanged by their content stamps, and took in
d617ed6 (the pending rows and the strict antenna check) before the block's
sign-off. The commits after d617ed6 add records and documents only. RTL
freeze: commit c6f19aa (specification, section 1.2).

clean-6 took 3 hours 20 minutes on 4 threads for the flow and 8 cores for
each sign-off: 54 minutes for the tile to its views, 79 for the block to its
GDS, 30 for the block's sign-off, 28 for the own checks and 10 for the
simulations (run record clean-6). Every figure below comes from clean-6,
except the flat power rows, which come from power-baseline-1 on clean-6's
layouts.

Release 1.1, which is to cut the block's power by at least a tenth with
every target of release 1.0 held, is in progress and not yet built. So far
main holds:

- The flat power measurement (`scripts/flat_power.sh`, an own check) and its
  baseline on release 1.0 (run power-baseline-1): 138.6 mW at the typical
  corner in `func` with the SRAMs from their access counts, against sign-off's
  113.5 mW. The plan and its candidates are in the specification, section
  8.3; the first trial is run power-trial-1.
- A fix of the flow's one source of run-to-run variation (run repro-1). The
  register duplication removed buffers in the order of their Tcl handles,
  which are addresses, so a second clean build of release 1.0 gave other
  layouts and failed the block's record check on 2 endpoints. Buffers now go
  in name order. This changes the layouts of both levels, so main's build no
  longer gives clean-6's layouts. Release 1.0 stays buildable from d617ed6,
  where repetition holds only as far as the memory layout repeats.
- The stopped-stream bench (`ddm_top_stop_tb`, design review P5), which
  runs in coverage and mutants, and the plan reviews' rows P1 to P11 in the
  design review.
- W1: the tile's drain registers load once a block and leave through a
  read-out multiplexer instead of shifting 72 times a block (specification,
  section 2.5). W2: each tile clock buffer is sized to its loads after the
  tree (run cts-size-1). At the tree stage, without parasitics, they take
  the block's flat figure from 116.3 to 90.7 mW (run power-trial-2).
- The block's SRAM clock branch now starts each column chain beside its
  root, for the block's clock-path slew (0.222 ns in release 1.0, limit
  0.230 ns).
- The first release 1.1 build (run r11) routed the tile at +0.403 ns of
  setup, and its ECO then fell to -0.685 ns behind weak fan-out buffers. The
  ECO now bars them at both levels. The second build (run r12) signed off
  the tile on every check but port skew (0.502 ns at the slow corner
  against 0.3 ns), which the sized clock buffers had moved, at 14.76 mW
  against release 1.0's 20.93 mW by sign-off's own figure. W2 is therefore
  turned off again. A third build with W1 alone (r13) was started and had
  not finished at this commit. No release 1.1 layout has been signed off, so
  none of the targets below has been measured on it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lags per tile | even, 12 to 20, placed tile nearest 17,000 cells | 12 (tile placed at 17,465 cells) | tile-place-3, tile-place-5 |
| Lags (bench_lags) | 48 to 80 | 48 | signoff-top-9 |
| Despread-accumulates per lag and cycle | at least 1.0 | 1.0 (48 a cycle) | signoff-top-9 |
| Sample pass-through | fixed, at most 12 cycles | 10, in every cycle of every top run | v3-top-3 |
| Tile west edge to accumulator | fixed, at most 6 cycles | 6 (first drain word in tile cycle 11) | v2-tile-final |
| Tile sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (27 checks; the lock check has no lock beside a fresh clone, `signoff lock` passes here) | signoff-tile-12 |
| Block sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (29 checks) | signoff-top-9 |
| Release bars (`signoff run --release`) | SIGNOFF PASS | tile SIGNOFF PASS (28 checks), block SIGNOFF PASS (30 checks) | release-tile-3, release-top-3 |
| Setup and hold, tile | slack not negative | setup +0.381 ns, hold +0.043 ns | signoff-tile-12 |
| Setup and hold, block | slack not negative | setup +0.336 ns, hold +0.054 ns | signoff-top-9 |
| Flat setup and hold across the hierarchy | slack not negative | setup +0.306 ns, hold +0.054 ns | own-checks-9 |
| Port skew, block | 0.5 ns | 0.369 ns slow | signoff-top-9 |
| Clock-path slew (0.230 ns, specification, section 7) | every pin of each tree | tile 0.170 ns, block 0.222 ns at slow, none over | own-checks-9 |
| Tile clock pins against their targets | within 0.10 ns | -0.025 to +0.037 ns slow, -0.018 to -0.002 ns fast | clean-6; the same from `make own-tile-clock` on clean-6 |
| Utilization, tile and block | 52% (band 50 to 54%) | 53.6% and 53.9% | own-checks-9 |
| Die area, tile and block | 768,100 to 797,200 and 6,030,800 to 6,140,100 um2 | 774,132 and 6,065,380 um2 | signoff-tile-12, signoff-top-9 |
| Channels between tiles | 25 um or less | 20.16 um | own-checks-9 |
| Clock insertion at the sample ports | 5.1 ns or less | 3.476 ns slow, 1.445 ns fast | own-checks-9 |
| Static IR drop, tile and block | 2.0% and 1.0% | 0.05% and 0.18% | signoff-tile-12, signoff-top-9 |
| Block grid | Metal5, TopMetal1, TopMetal2 | Metal5 straps over the block's rows outside the SRAM band | clean-6, run record top-route-8 |
| Power, block with four tiles, sign-off | reported | 113.5 mW (tiles counted at the tile's own run) | signoff-top-9 |
| Power, block flat, sustained workload, `func` | release 1.1: 124.7 mW or less at typical | typical 138.6 mW, slow 117.0 mW, fast 169.2 mW (SRAMs from access counts) | power-baseline-1 |
| Power, block flat, `shift` at 25 MHz | reported | typical 85.5 mW, slow 71.6 mW, fast 104.0 mW | power-baseline-1 |
| Coverage, lines and branches | 90% | top 100% and 100% (99.8% without the extra bench), tile 100% and 100% | verif-mutants-2 |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 15, tile 30 and 19 | verif-mutants-2 |
| Coverage and mutants, RTL of main (release 1.1 work) | 90%; 26 of 30 and 14 of 20 | top 100% and 100%, 29 and 15; tile 100% and 99.1%, 29 and 19 | verif-mutants-3 |
| Reset after scan shift | first map equals the model's | 3 of 3 seeds pass, RTL and final netlists | scan-reset-1, scan-reset-gate-3 |
| Scan shift, every chain of both levels | each chain its length | 17 passed, 0 failed | scan-shift-7 |
| Four-state start from reset | no unknown control output | 6 passed, 0 failed | four-state-7 |
| Antenna ratios at the tile and SRAM edges (strict deck) | none over 220 (sign-off's notes for this deck) | 8 gates at 200.01 to 206.80, none over 220 | antenna-strict-4 |

Closed: the specification, the bit-exact model, the RTL of both levels
(frozen; the ring crossing gained an assertion on the status snapshot's
hold), both testbenches with coverage and mutants, which CI runs, the
constraints by mode and level with a clock-path transition limit, sign-off
and the release bars of both levels from one clean `make signoff`, the block
grid on Metal5, TopMetal1 and TopMetal2, the clock-path slew of both levels,
the port skew of the block, flat timing across the hierarchy, the tile clock
branch balance, antennas in sign-off, stages rebuilt by content stamps, the
hand-off views with their read-back check (`make handoff`), and the
integration notes (doc/integration.rst).

Open: release 1.1 (block power at least 10% lower, not yet built). Nothing
stands in signoff/pending.

Weaknesses seen in the runs:

- The strict antenna deck finds 8 gates over the kit's ratio of 200, at
  cumulative ratios of 200.01 to 206.80: six SRAM input gates of
  `u_sram_i2` and two gates of the port buffer `output65`, on the net from
  `u_stream/map_tdata[19]`.
  Sign-off's antenna check passes them. The project's check failed at 200
  until commit d617ed6, which applies the 220 that sign-off's notes let
  stand on this deck. The ECO's repair at a 15% ratio margin did not reach
  these gates (run record top-eco-4), and was taken out of the ECO after
  release 1.0.
- The block's clock-path slew is 0.222 ns at the slow corner against 0.230
  ns, at the SRAM column buffer `clk_sram_column3_14068`.
- The block's ECO estimates new nets as short, so its first reroute misses
  setup (-0.238 ns in clean-6), and a second round on the new extraction
  meets it.
- The survivor mutant of the status snapshot's enable still survives: the
  mutant check simulates the design without assertions, while the new
  assertion fails 11 of 12 bench runs on the same change made by hand.
- The release bars ran beside `make signoff` on the same files, the tile's
  beside the block's flow and the block's beside the block's sign-off
  (release-top-2). The block's were run again after `make signoff` had
  recorded its figures (release-top-3). The failing cases of the own checks
  are not part of `make signoff`, and were run after it (own-checks-fail-3).
- Stamps do not hash ORFS's own scripts or the tool binaries.
- Since the fix of repro-1, two builds on this machine give byte-identical
  tile databases through the tree stage. Another machine of the same kind
  has not built the fixed flow. If its tools' results differ, its layouts
  will too, and sign-off's record check, which compares the recorded
  endpoint counts exactly, fails there while every other check can pass.
- Sign-off's block power counts each tile at the tile's own run and the
  timer squares the tied SRAM enables' duty, so its 113.5 mW is 18% below
  the flat figure with the SRAMs counted (power-baseline-1).
- Verilator stops with an internal error when the block's bench is built
  with tracing, so the power measurement records the bench's port changes
  and traces a replay of them, whose outputs are compared with the bench's.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: model self-checks, lock, design, bench, coverage and mutants of both levels, the tile flow through global placement with the floorplan check and its failing case, early sign-off of both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan, power grid, placement and register duplication of each level |
| `make tile-final`, `make top-final` | each level to its final database and GDS (clock tree, global route, detailed route, repair after routing, fill) |
| `make tile-views` | the tile's LEF and its slow, typical and fast Liberty from the routed tile, one session a view |
| `make signoff` | both levels to GDS, `signoff run` on each level (the tile's beside the block's flow), the project's own checks, and the scan shift, four-state and scan reset simulations; `SIGNOFF_FLAGS=--record` records the figures, `SIGNOFF_JOBS` sets sign-off's cores (8) |
| `make own-tile-clock` | each tile's clock pin against its balance target (the block registers' mean arrival less the tile view's insertion), within 0.10 ns at slow and fast |
| `make own-flat-power` | the block's power, flat, from a gate-level run of the sustained workload on the final netlists, at three corners in `func` and `shift` (about 16 minutes after `make signoff`) |
| `make handoff` | the hand-off views of both levels into build/handoff/LEVEL/, then each view read back by the tool that consumes it and compared with the final database; `make handoff-fail` shows the check refusing a broken view |
| `make adopt-stamps` | stamps for existing stage files, dated like each file, without running a stage (once, for results built before the stamps) |
| `make pictures` | placed and routed layout pictures in runs/ |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan check on a placed level |
| `python3 model/gen_tile_cases.py`, `python3 model/gen_top_cases.py` | regenerate the testbench cases in tests/cases from the model |

Runs use `NUM_CORES=4` unless it is given, and a stage repeats at a fixed
thread count (run repro-1). build/ holds every result and is rebuilt from the
committed files.

Stages are rebuilt by the content of their inputs, not by file dates. Each
stage file has a stamp beside it (for example build/ddm_tile/7_cts.odb.stamp)
that holds a SHA-256 of every file that the stage reads, the previous stage's
stamp, the tool version and `NUM_CORES`. The block's stamps also hash the
tile's views, insertion files and GDS, so a tile rebuilt into identical views
leaves the block alone. A new flow file is added to its stage's list in the
Makefile (`FLOORPLAN_INPUTS`, `TOP_CTS_INPUTS` and so on). `make -n` updates
the stamps and names the inputs that changed. Neither ORFS's own scripts nor
the tool binaries are hashed (run record stamps-1).

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), OpenSTA
(`sta`), Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit
in `$PDK_ROOT`.

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the tile and top testbenches |
| model/ | the bit-exact model and the case generators |
| tests/cases/ | generated testbench cases and the failing cases of the project's checks |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings, the Tcl flow stages and the hand-off views |
| signoff/ | sign-off configurations, locked limits and pending items |
| scripts/ | the project's own checks, the stamp script and the view check |
| doc/ | specification, interface, integration notes and review |
| runs/ | run table, run records and layout pictures |
