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

![Routed block, clean-11](runs/ddm_top_routed.png)

## Status

The design at commit 3d175bb is signed off. Run clean-11 ran `make
signoff` on it from clean-10's build folder, rebuilding the stages that
3d175bb changes (the slew stage of both levels and everything after it). It
gave SIGNOFF PASS for `ddm_tile` and `ddm_top`, passed every own check and
simulation and ended with `make signoff: 0 steps failed`. Run clean-10,
whose stages up to the ECO clean-11 reuses, had built both levels from an
empty build folder on commit 7a36ac4. `signoff run --release` passed at
both levels after the figures were recorded, and `make handoff` built every
view of both levels from clean-11's layouts and read all 31 back
(handoff-8). The commits after 3d175bb add records and documents only.
Every figure below comes from clean-11 unless its row names another run.

Commit 7a36ac4 buffers the tile's clock port (design review, S4). Signed off
alone under its own constraints, clean-9's tile read 0.351 ns at
`clkbuf_0_clk/A`, 0.349 ns at `delaybuf_28_clk/A` and 0.349 ns at the port
at the slow corner in both modes, against the 0.230 ns clock-path limit,
since the constraints' `sg13g2_buf_2` on `clk` drove the tree's roots
directly. The tree stage now puts a `sg13g2_buf_8` beside the port, as the
block's ports have, and the tile alone reads 0.045 ns at the port and 0.177
ns at worst. The project's clock-path slew check now judges the tile alone
as well as flat, and fails clean-9's tile, rebuilt from empty, on those
three pins (clock-slew-alone-1). The slew stage no longer skips clock pins
on a port's net.

The buffer adds a stage to the tile's insertion delay (1.698 ns at the slow
corner, against 1.517 ns), so the block's tile clock branch is tuned to
targets 0.18 ns earlier. In clean-10 the routed pins of `u_tile2` and
`u_tile3` then arrived 0.115 and 0.139 ns after their targets at the slow
corner, over the 0.10 ns that the tile clock check allows (design review,
S5). The slew stage now balances those pins again on its extraction by
swapping a delay cell of a tile's chain, and in clean-11 every tile clock
pin is within 0.038 ns of its target.

No release has been declared after release 1.1. Release 1.1 (commit
c41c2cd, layouts of clean-7) stays the last declared release and carries
faults S1 and S4. Release 1.0 is commit d617ed6 (run clean-6). Each stays
buildable from its commit, with its own README and figures. Release 1.1
differed from release 1.0 in the tile's drain (W1, specification, section
8), the SRAM clock branch, the ECO's bar on weak fan-out buffers, the slew
stage, the ordered buffer removal and the flat power measurement.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lags per tile | even, 12 to 20, placed tile nearest 17,000 cells | 12 (tile placed at 18,607 cells; 17,465 in release 1.0) | tile-place-3, tile-place-5, clean-10 |
| Lags (bench_lags) | 48 to 80 | 48 | signoff-top-16 |
| Despread-accumulates per lag and cycle | at least 1.0 | 1.0 (48 a cycle) | signoff-top-16 |
| Sample pass-through | fixed, at most 12 cycles | 10, in every cycle of every top run | v3-top-3 |
| Tile west edge to accumulator | fixed, at most 6 cycles | 6 (first drain word in tile cycle 11) | v2-tile-final |
| Status read after a reset | 0 in every field once the handshake has run (specification, section 4.2) | 0 in 5 of 5 captures 0.17 to 0.31 us after a compute release, and in 12 of 12 power-ups | signoff-top-16, four-state-13 |
| Tile sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (27 checks; the lock check has no lock beside a fresh clone, `signoff lock` passes here) | signoff-tile-20 |
| Block sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (29 checks) | signoff-top-16 |
| Release bars (`signoff run --release`) | SIGNOFF PASS | tile SIGNOFF PASS (28 checks), block SIGNOFF PASS (30 checks), both after the figures were recorded | release-tile-11, release-top-8 |
| Setup and hold, tile | slack not negative | setup +0.378 ns, hold +0.058 ns (clean-9 and 1.1: +0.437, +0.054) | signoff-tile-20 |
| Setup and hold, block | slack not negative | setup +0.101 ns, hold +0.048 ns (clean-9: +0.189, +0.030; 1.1: +0.272, +0.052) | signoff-top-16 |
| Flat setup and hold across the hierarchy | slack not negative | setup +0.101 ns slow, hold +0.048 ns fast in `func` (clean-9: +0.189, +0.030; 1.1: +0.272, +0.052) | own-checks-14 |
| Port skew, tile and block | 0.3 ns and 0.5 ns | 0.236 ns and 0.341 ns slow (clean-9: 0.240 and 0.356; 1.1: 0.240 and 0.323) | signoff-tile-20, signoff-top-16 |
| Clock-pin slew at typical, tile and block | 150 ps | 116.3 ps and 106.1 ps (clean-9: 119.2 and 99.1) | signoff-tile-20, signoff-top-16 |
| Clock-path slew (0.230 ns, specification, section 7) | every pin of each tree, flat and the tile alone | flat: tile 0.177 ns and block 0.181 ns at the slow corner, none of 27,012 and 9,440 pins over; tile alone under its own constraints: 0.177 ns, none of 6,754 over, port `clk` 0.045 ns (clean-9's tile alone: 3 pins over, 0.351 ns at `clkbuf_0_clk/A`) | own-checks-14, clock-slew-alone-1 |
| Tile clock pins against their targets | within 0.10 ns | slow -0.038 to +0.014 ns, fast -0.032 to -0.009 ns (clean-10: `u_tile2` +0.115 and `u_tile3` +0.139 ns slow, before the slew stage balanced them; clean-9: +0.006 to +0.072 ns slow) | own-checks-14, own-checks-13 |
| Utilization, tile and block | 52% (band 50 to 54%) | 53.8% and 53.8% | own-checks-14 |
| Die area, tile and block | 768,100 to 797,200 and 6,030,800 to 6,140,100 um2 | 774,132 and 6,065,380 um2 | signoff-tile-20, signoff-top-16 |
| Channels between tiles | 25 um or less | 20.16 um | own-checks-14 |
| Clock insertion at the sample ports | 5.1 ns or less | 3.459 ns slow, 1.434 ns fast (clean-9: 3.427 and 1.421; 1.1: 3.643 and 1.503) | own-checks-14 |
| Static IR drop, tile and block | 2.0% and 1.0% | 0.03% and 0.16% | signoff-tile-20, signoff-top-16 |
| Current density, tile and block | each layer and cut within its limit | every layer and cut within its limit, at most 38.1% of it (block Metal1, VDD; clean-9: 38.4%; 1.1: 26.3%) | own-checks-14 |
| Block grid | Metal5, TopMetal1, TopMetal2 | Metal5 straps over the block's rows outside the SRAM band | clean-11, run record top-route-8 |
| Power, tile, sign-off (tile's own run) | reported | 15.67 mW (clean-9: 15.65 mW; 1.0: 20.93 mW) | signoff-tile-20, signoff-tile-12 |
| Power, block with four tiles, sign-off | reported | 92.66 mW (clean-9: 92.63 mW; 1.1: 90.68 mW; 1.0: 113.46 mW; tiles counted at the tile's own run) | signoff-top-16, signoff-top-11, signoff-top-9 |
| Power, block flat, sustained workload, `func` | 124.7 mW or less at typical (release 1.1) | typical 114.8 mW, slow 97.4 mW, fast 140.1 mW (clean-9: 114.7, 97.4, 140.1; 1.1: 112.8, 95.7, 137.8; 1.0: 138.6, 117.0, 169.2; SRAMs from access counts), 17.2% below release 1.0 at typical | power-final-5, power-final-3, power-final-1, power-baseline-1 |
| Power, block flat, `shift` at 25 MHz | reported | typical 87.0 mW, slow 73.0 mW, fast 105.7 mW (1.1: 86.6, 72.6, 105.2; 1.0: 85.5, 71.6, 104.0) | power-final-5, power-baseline-1 |
| Coverage, lines and branches | 90% | top 100% and 100%, tile 100% and 99.1% | signoff-top-16, signoff-tile-20 |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 15, tile 29 and 19 | signoff-top-16, signoff-tile-20 |
| Reset after scan shift | first map equals the model's | 3 of 3 seeds pass, RTL and final netlists, after a shift of 2,500 cycles | scan-reset-1, scan-reset-gate-9 |
| Scan shift, every chain of both levels | each chain its length | 17 passed, 0 failed (block chain 7 at 2,446 flops, within the 2,500-cycle shift) | scan-shift-12 |
| Four-state start from reset | no unknown control output | 13 passed, 0 failed: the control outputs (6 checks in one run) and 12 power-ups reading the status part | four-state-13 |
| Antenna ratios at the tile and SRAM edges (strict deck) | none over 220 (sign-off's notes for this deck) | none over 220: 4 gates at 200.25 within 220, 20 markers (clean-9: 4 gates at 200.86 to 205.04; clean-8: 2 gates at 414.46 by `u_tile0`; 1.1: 0 markers) | antenna-strict-9 |

Closed: the specification, the bit-exact model, the RTL of both levels
(frozen; the ring crossing gained an assertion on the status snapshot's
hold and, after release 1.1, the status request's wait for compute-ready,
and W1 changed the tile's drain), both testbenches with coverage and
mutants, which CI runs, the stopped-stream bench, the constraints by mode and
level with a clock-path transition limit, sign-off and the release bars of
both levels from `make signoff`, the block grid on Metal5, TopMetal1
and TopMetal2, the clock-path slew of both levels, the strict antenna deck
on the block's GDS, the port skew of both
levels, flat timing across the hierarchy, the clock-path slew of the tile
alone, the tile clock branch balance, antennas in sign-off, the flat power
measurement, stages rebuilt by content stamps, the hand-off views with their read-back check (`make handoff`), the
integration notes (doc/integration.rst), release 1.1's power target, and
faults S1 to S5 of the design review.

Open: signoff/pending is empty. W2 (clock buffers sized to their loads)
and W4 (a clock gate on the block's SRAM read registers) were not built
(specification, section 8.3).

Weaknesses seen in the runs:

- The block's setup slack at sign-off is +0.101 ns (clean-9: +0.189 ns),
  on its own path from `u_slice2/partial_q[9]` to `u_slice2/sum_q[20]`
  through a `sg13g2_buf_1` fan-out buffer with 1.14 ns of slew. Its hold
  slack is +0.048 ns (release 1.1: +0.052 ns), and the slew stage's
  report, on the flow's own port constraints, reads +0.015 ns.
- The sample input ports' setup slack at the slow corner fell from 2.757 ns
  (clean-7) to 1.526 ns, so the upstream copy's output may now lead the
  block's clock by at most 3.28 ns less the wire delay, against 4.49 ns
  before (integration notes, section 4.2).
- `test_mode` gets no port buffer at placement, because buffer_ports skips
  an input under case analysis. The slew stage adds one only when the net
  is over its bar, as in clean-8 to clean-11. Buffering such inputs at
  placement would change every later stage of the block and was not done.
- The slew stage mends four kinds of fault after routing that earlier
  stages leave: port nets and drivers over the slew bar, clock nets over
  0.200 ns, tile inputs that hold repair cut off from their diode and tile
  clock pins off their balance targets. The
  clock tree and the global route stage do not prevent them. Its clock bar
  leaves 30 ps for sign-off's extraction, a margin not derived.
- The block's tree stage tunes the tile clock pins on its placement
  estimates, and routed they moved by -0.096 to +0.129 ns in clean-10. The
  slew stage balances them again only by swapping one cell at a time on
  each tile's chain among the tree stage's delay cells and `sg13g2_buf_2`,
  so a chain without a cell to swap, or a miss larger than the steps
  between those cells, would be left. Its bar of 0.05 ns is a judgement,
  not derived. In clean-11 its offsets after the reroute equal the tile
  clock check's on sign-off's extraction.
- `make` writes a stage's stamp when it visits the stage. A clone moved to
  a new commit while `make signoff` runs can therefore run a stage twice
  and rewrite a file that a sign-off has judged, as in clean-9's first
  invocation (run record clean-9, section 1).
- The slew stage's list of changes goes to the report file that its stage
  summary then overwrites. The stage log keeps the counts only.
- The block's case `status_release` runs as an extra bench of sign-off,
  since the design's bench has its twelve runs, so it counts for coverage
  and mutants but not for the bench check at a release. It does not catch
  the status snapshot's enable mutant, because every count after the
  release is 0 with or without it.
- One of the twelve four-state power-ups (ring first, `rst_n` 0.1 us
  later, capture 0.15 us after it) samples the capture in the cycle in
  which the status copy first loads. It fails on the RTL before the fix only
  because that RTL ran its handshake a cycle earlier.
- The block's ECO estimates new nets as short. In clean-8 to clean-10 its
  first reroute met setup (+0.107 ns in clean-10), where clean-7's missed
  by 0.016 ns and needed a second round.
- The slew stage's bar in the block, 1.75 ns at the slow corner, is 70% of
  `sg13g2_buf_1`'s Liberty limit. It was chosen because a bar of 1.25 ns
  left 16 pins (ports and reset synchronizers) that sizing cannot clear,
  not from a derivation.
- Mutant survivors, each read in its run record: the block's six of
  release 1.0 (run record verification), among them the status snapshot's
  enable, which the mutant check cannot catch because it simulates the
  design without assertions while the snapshot's assertion fails 11 of 12
  bench runs on the same change made by hand; and the tile's two that came
  with W1 (run record verif-mutants-3). The locked benches wait for the
  next release that changes them.
- The failing cases of the own checks are not part of `make signoff`, and
  were run beside it on the same build (own-checks-fail-8).
- Stamps do not hash ORFS's own scripts or the tool binaries.
- The flow's scan chain report of the tile gives 474 to 475 flops a chain,
  while the scan shift simulation of the final netlist counts 474 to 500.
  The simulation's lengths are the ones used, and the cause of the
  difference in the report was not read.
- Sign-off's record check compares the recorded figures exactly, so a
  machine whose tools give other layouts would fail it while every other
  check can pass.
- Sign-off's block power counts each tile at the tile's own run and the
  timer squares the tied SRAM enables' duty, so it lies below the flat
  figure with the SRAMs counted. Sign-off's power groups of release 1.0
  were not recorded, so only its total (113.46 mW) can be compared.
- Verilator stops with an internal error when the block's bench is built
  with tracing, so the power measurement records the bench's port changes
  and traces a replay of them, whose outputs are compared with the bench's.
- The new four-state bench repeats the locked bench's clocks and design
  instance, since the locked file cannot be shared.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: model self-checks, lock, design, bench, coverage and mutants of both levels, the tile flow through global placement with the floorplan check and its failing case, early sign-off of both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan, power grid, placement and register duplication of each level |
| `make tile-final`, `make top-final` | each level to its final database and GDS (clock tree, global route, detailed route, repair after routing, slew sizing, fill) |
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
