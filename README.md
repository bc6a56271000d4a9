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

![Routed block, clean-5](runs/ddm_top_routed.png)

## Status

The design is not signed off. The tile is: `make signoff` gave SIGNOFF PASS
for `ddm_tile` and its release bars pass. The block's sign-off of the latest
run passes every check but one, the clock skew at one of its 104 port
registers (0.586 ns against 0.5 ns), and the project's strict antenna deck
finds 8 gates just over its ratio. Both stand in signoff/pending, so release
1.0 is not declared.

RTL freeze: commit c6f19aa (specification, section 1.2). The figures below
come from run clean-5, `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record` at
commit d8e366e, whose design inputs are those of this commit. clean-5 was
rerun by the stamps from the repair stage of each level, on the tree and
routing of clean-3 (commit e4e967d); the whole chain from an empty build was
last run in clean-1 (commit 6fae91c). Run record clean-1 has the stage
times: about 48 minutes for the tile to its views, 55 for the block, 37 for
the block's sign-off, on 4 threads for the flow and 8 for sign-off. clean-5
took 106 minutes from its start to the end of the block's sign-off: 20 for
the tile's repair stage, 48 for the block's two ECO rounds, final stage and
GDS, and 38 for the block's sign-off. Some steps of clean-5 ran beside `make signoff` to save time, as
run record clean-5 says.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lags per tile | even, 12 to 20, placed tile nearest 17,000 cells | 12 (tile placed at 17,465 cells) | tile-place-3, tile-place-5 |
| Lags (bench_lags) | 48 to 80 | 48 | signoff-top-8 |
| Despread-accumulates per lag and cycle | at least 1.0 | 1.0 (48 a cycle) | signoff-top-8 |
| Sample pass-through | fixed, at most 12 cycles | 10, in every cycle of every top run | v3-top-3 |
| Tile west edge to accumulator | fixed, at most 6 cycles | 6 (first drain word in tile cycle 11) | v2-tile-final |
| Tile sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (27 checks; the lock check has no lock beside a fresh clone) | signoff-tile-11 (clean-5) |
| Release bars (`signoff run --release`) | SIGNOFF PASS | tile SIGNOFF PASS (28 checks); block not run on clean-5, since its sign-off fails (**SIGNOFF FAIL** on clean-2) | release-tile-2, release-top-1 |
| Setup and hold, tile | slack not negative | setup +0.381 ns, hold +0.043 ns | signoff-tile-11 |
| Block sign-off, whole | SIGNOFF PASS | **SIGNOFF FAIL**: 27 pass; port skew 0.586 ns (limit 0.5) at one port register; antenna failed only on the stale pending row of clean-2's net, now removed | signoff-top-8 (clean-5) |
| Setup and hold, block | slack not negative | setup +0.278 ns, hold +0.049 ns | signoff-top-8 |
| Flat setup and hold across the hierarchy | slack not negative | setup +0.278 ns, hold +0.049 ns | own-checks-8 |
| Clock-path slew (0.230 ns, specification, section 7) | every pin of each tree | tile 0.170 ns, block 0.216 ns at slow, none over | own-checks-8 |
| Tile clock pins against their targets | within 0.10 ns | -0.036 to +0.025 ns slow, -0.024 to -0.008 ns fast | clean-5, run record clean-5 |
| Utilization, tile and block | 52% (band 50 to 54%) | 53.6% and 53.9% | own-checks-8 |
| Die area, tile and block | 768,100 to 797,200 and 6,030,800 to 6,140,100 um2 | 774,132 and 6,065,380 um2 | signoff-tile-11, signoff-top-8 |
| Channels between tiles | 25 um or less | 20.16 um | own-checks-8 |
| Clock insertion at the sample ports | 5.1 ns or less | 3.463 ns slow, 1.442 ns fast | own-checks-8 |
| Static IR drop, tile and block | 2.0% and 1.0% | 0.05% and 0.18% | signoff-tile-11, signoff-top-8 |
| Block grid | Metal5, TopMetal1, TopMetal2 | Metal5 straps over the block's rows outside the SRAM band | clean-5, run record top-route-8 |
| Power, block with four tiles | reported | 113.5 mW | signoff-top-8 |
| Coverage, lines and branches | 90% | top 100% and 100% (99.8% without the extra bench), tile 100% and 100% | verif-mutants-2 |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 15, tile 30 and 19 | verif-mutants-2 |
| Reset after scan shift | first map equals the model's | 3 of 3 seeds pass, RTL and final netlists | scan-reset-1, scan-reset-gate-2 (clean-5) |
| Scan shift, every chain of both levels | each chain its length | 17 passed, 0 failed | scan-shift-6 (clean-5) |
| Four-state start from reset | no unknown control output | 6 passed, 0 failed | four-state-6 (clean-5) |
| Antenna ratios at the tile and SRAM edges (strict deck) | none over 200 | **8 gates at 200.01 to 206.80** | antenna-strict-2 (clean-5) |

Closed: the specification, the bit-exact model, the RTL of both levels
(frozen; the ring crossing gained an assertion on the status snapshot's
hold), both testbenches with coverage and mutants, which CI runs, the
constraints by mode and level with a clock-path transition limit, the tile
signed off with its release bars, the block grid on Metal5, TopMetal1 and
TopMetal2, the clock-path slew of both levels, flat timing across the
hierarchy, the tile clock branch balance, the block's antennas in sign-off,
stages rebuilt by content stamps, the hand-off views with their read-back
check (`make handoff`), and the integration notes (doc/integration.rst).

Open, each in signoff/pending with its figure:

- Port skew at one block port register,
  `u_stream/gen_entry[0].entry[31]`, 0.586 ns against 0.5 ns at the slow
  corner. The tree stage's repeaters went onto a branch that the tree
  builder had already balanced with delay buffers.
- The strict antenna deck finds 8 gates at cumulative ratios of 200.01 to
  206.80 against 200, six of them SRAM input gates of `u_sram_i2`; sign-off's
  antenna check passes them. The ECO's antenna repair leaves no margin
  below 200.

Weaknesses seen in the runs:

- clean-5 reran each level from its repair stage, on the tree and routing of
  clean-3, and was not made again from an empty build. It ran in a fresh
  clone over a copy of clean-4's stage files and stamps. Beside
  `make signoff`, the strict antenna deck, the scan shift and four-state
  simulations, the scan reset simulation and all own checks but flat timing
  were started by hand on the same files, and `make signoff` was stopped in
  its own checks once these had ended (run record clean-5).
- The block's release bars were not run on clean-5, since its sign-off
  fails; release-top-1 on clean-2 failed on the antenna net of that layout.
- Most figures of doc/integration.rst are from clean-2; the notes give the
  figures that clean-5 changed. `make handoff` rebuilt every view from
  clean-5 and read all 31 back (handoff-2).
- The block's ECO estimates new nets as short, so its first reroute missed
  setup by 0.184 ns in clean-5, and a second round on the new extraction
  met it (run record clean-5).
- The survivor mutant of the status snapshot's enable still survives: the
  mutant check simulates the design without assertions, while the new
  assertion fails 11 of 12 bench runs on the same change made by hand.
- Stamps do not hash ORFS's own scripts or the tool binaries.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: model self-checks, lock, design, bench, coverage and mutants of both levels, the tile flow through global placement with the floorplan check and its failing case, early sign-off of both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan, power grid, placement and register duplication of each level |
| `make tile-final`, `make top-final` | each level to its final database and GDS (clock tree, global route, detailed route, repair after routing, fill) |
| `make tile-views` | the tile's LEF and its slow, typical and fast Liberty from the routed tile, one session a view |
| `make signoff` | both levels to GDS, `signoff run` on each level (the tile's beside the block's flow), the project's own checks, and the scan shift, four-state and scan reset simulations; `SIGNOFF_FLAGS=--record` records the figures, `SIGNOFF_JOBS` sets sign-off's cores (8) |
| `make handoff` | the hand-off views of both levels into build/handoff/LEVEL/, then each view read back by the tool that consumes it and compared with the final database; `make handoff-fail` shows the check refusing a broken view |
| `make adopt-stamps` | stamps for existing stage files, dated like each file, without running a stage (once, for results built before the stamps) |
| `make pictures` | placed and routed layout pictures in runs/ |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan check on a placed level |
| `python3 model/gen_tile_cases.py`, `python3 model/gen_top_cases.py` | regenerate the testbench cases in tests/cases from the model |

Runs use `NUM_CORES=4` unless it is given, so that placement repeats. build/
holds every result and is rebuilt from the committed files.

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
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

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
