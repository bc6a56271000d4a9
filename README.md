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

![Routed block, clean-7](runs/ddm_top_routed.png)

## Status

Release 1.1 is signed off. `make signoff` from a fresh clone of commit
16985e7 with an empty build folder (run clean-7) gave SIGNOFF PASS for
`ddm_tile` and for `ddm_top`, every own check and simulation passed, and
`signoff run --release` passed at both levels after the figures were
recorded. `make handoff` built every view of both levels and read all 31
back. The block draws 112.8 mW flat at the typical corner in `func` over its
sustained workload, 18.6% below release 1.0's 138.6 mW (own-checks-10, run
record power-final-1), against a target of at least 10%.

Release 1.1 is commit c41c2cd. clean-7 ran commit 16985e7, whose stage
inputs c41c2cd leaves unchanged by their content stamps. c41c2cd lengthens
the scan reset simulation's shift to 2,500 cycles, since W1 made the block's
chain 7 2,446 flops long, and that simulation was run again on clean-7's
netlists (scan-reset-gate-5). The commits after c41c2cd add records and
documents only. Release 1.0, the previous release, is commit d617ed6 and
stays buildable from it, with its own README and figures (run clean-6).

Release 1.1 differs from release 1.0 in the following:

- W1: the tile's drain registers load once a block and leave through a
  read-out multiplexer instead of shifting 72 times a block
  (specification, section 2.5). Its plan, its review (design review, P1 to
  P12) and the candidates set aside are in the specification, section 8.
- The block's SRAM clock branch starts each column chain beside its root,
  which brought the block's clock-path slew from 0.222 ns to 0.194 ns
  at the slow corner.
- The ECO bars weak fan-out buffers at both levels (run r11), and the slew
  stage after it sizes the driver of any pin over its bar on the extracted
  layout (run r14).
- The register duplication removes buffers in name order, so that two
  builds of one commit repeat (runs repro-1 and repro-2).
- The flat power measurement (`make own-flat-power`) and the stopped-stream
  bench (`ddm_top_stop_tb`) are new.

clean-7 took 4 hours 59 minutes on 4 threads for the flow and 8 cores for
each sign-off, with a second build of the same commit beside it (run record
clean-7). The second build gave byte-identical stage files of both levels
through their final databases (repro-2), and r14 gave the same figures on
another machine of the same kind. Every figure below comes from clean-7
unless its row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lags per tile | even, 12 to 20, placed tile nearest 17,000 cells | 12 (tile placed at 18,607 cells; 17,465 in release 1.0) | tile-place-3, tile-place-5, clean-7 |
| Lags (bench_lags) | 48 to 80 | 48 | signoff-top-11 |
| Despread-accumulates per lag and cycle | at least 1.0 | 1.0 (48 a cycle) | signoff-top-11 |
| Sample pass-through | fixed, at most 12 cycles | 10, in every cycle of every top run | v3-top-3 |
| Tile west edge to accumulator | fixed, at most 6 cycles | 6 (first drain word in tile cycle 11) | v2-tile-final |
| Tile sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (27 checks; the lock check has no lock beside a fresh clone, `signoff lock` passes here) | signoff-tile-14 |
| Block sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (29 checks) | signoff-top-11 |
| Release bars (`signoff run --release`) | SIGNOFF PASS | tile SIGNOFF PASS (28 checks), block SIGNOFF PASS (30 checks), both after the figures were recorded | release-tile-5, release-top-4 |
| Setup and hold, tile | slack not negative | setup +0.437 ns, hold +0.054 ns (1.0: +0.381, +0.043) | signoff-tile-14 |
| Setup and hold, block | slack not negative | setup +0.272 ns, hold +0.052 ns (1.0: +0.336, +0.054) | signoff-top-11 |
| Flat setup and hold across the hierarchy | slack not negative | setup +0.272 ns slow, hold +0.052 ns fast in `func` (1.0: +0.306, +0.054) | own-checks-10 |
| Port skew, tile and block | 0.3 ns and 0.5 ns | 0.240 ns and 0.323 ns slow (1.0: 0.250 and 0.369) | signoff-tile-14, signoff-top-11 |
| Clock-pin slew at typical, tile and block | 150 ps | 119.2 ps and 116.8 ps | signoff-tile-14, signoff-top-11 |
| Clock-path slew (0.230 ns, specification, section 7) | every pin of each tree | tile 0.183 ns, block 0.194 ns at slow, none over (1.0: 0.170 and 0.222) | own-checks-10 |
| Tile clock pins against their targets | within 0.10 ns | -0.045 to -0.002 ns slow, -0.035 to -0.005 ns fast | own-checks-10 |
| Utilization, tile and block | 52% (band 50 to 54%) | 53.8% and 53.8% (1.0: 53.6% and 53.9%) | own-checks-10 |
| Die area, tile and block | 768,100 to 797,200 and 6,030,800 to 6,140,100 um2 | 774,132 and 6,065,380 um2 | signoff-tile-14, signoff-top-11 |
| Channels between tiles | 25 um or less | 20.16 um | own-checks-10 |
| Clock insertion at the sample ports | 5.1 ns or less | 3.643 ns slow, 1.503 ns fast (1.0: 3.476 and 1.445) | own-checks-10 |
| Static IR drop, tile and block | 2.0% and 1.0% | 0.03% and 0.14% | signoff-tile-14, signoff-top-11 |
| Current density, tile and block | each layer and cut within its limit | every layer and cut within its limit, at most 26.3% of it (block Metal1, VDD) | own-checks-10 |
| Block grid | Metal5, TopMetal1, TopMetal2 | Metal5 straps over the block's rows outside the SRAM band | clean-7, run record top-route-8 |
| Power, tile, sign-off (tile's own run) | reported | 1.1: 15.65 mW; 1.0: 20.93 mW | signoff-tile-14, signoff-tile-12 |
| Power, block with four tiles, sign-off | reported | 1.1: 90.68 mW; 1.0: 113.46 mW (tiles counted at the tile's own run) | signoff-top-11, signoff-top-9 |
| Power, block flat, sustained workload, `func` | release 1.1: 124.7 mW or less at typical | 1.1: typical 112.8 mW, slow 95.7 mW, fast 137.8 mW; 1.0: typical 138.6 mW, slow 117.0 mW, fast 169.2 mW (SRAMs from access counts) | own-checks-10, power-baseline-1 |
| Power, block flat, `shift` at 25 MHz | reported | 1.1: typical 86.6 mW, slow 72.6 mW, fast 105.2 mW; 1.0: typical 85.5 mW, slow 71.6 mW, fast 104.0 mW | own-checks-10, power-baseline-1 |
| Coverage, lines and branches | 90% | top 100% and 100%, tile 100% and 99.1% | signoff-top-11, signoff-tile-14 |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 15, tile 29 and 19 | signoff-top-11, signoff-tile-14 |
| Reset after scan shift | first map equals the model's | 3 of 3 seeds pass, RTL and final netlists, after a shift of 2,500 cycles | scan-reset-1, scan-reset-gate-5 |
| Scan shift, every chain of both levels | each chain its length | 17 passed, 0 failed | scan-shift-8 |
| Four-state start from reset | no unknown control output | 6 passed, 0 failed | four-state-8 |
| Antenna ratios at the tile and SRAM edges (strict deck) | none over 220 (sign-off's notes for this deck) | no gate over 200 (0 markers) | antenna-strict-5 |

Closed: the specification, the bit-exact model, the RTL of both levels
(frozen; the ring crossing gained an assertion on the status snapshot's
hold, and W1 changed the tile's drain), both testbenches with coverage and
mutants, which CI runs, the stopped-stream bench, the constraints by mode and
level with a clock-path transition limit, sign-off and the release bars of
both levels from one clean `make signoff`, the block grid on Metal5,
TopMetal1 and TopMetal2, the clock-path slew of both levels, the port skew of
both levels, flat timing across the hierarchy, the tile clock branch
balance, antennas in sign-off, the flat power measurement, stages rebuilt by
content stamps and repeated byte for byte, the hand-off views with their
read-back check (`make handoff`), the integration notes
(doc/integration.rst), and release 1.1's power target (18.6% lower by the
flat measurement).

Open: nothing of release 1.1. W2 (clock buffers sized to their loads) and
W4 (a clock gate on the block's SRAM read registers) were not built into
it (specification, section 8.3). Nothing stands in signoff/pending.

Weaknesses seen in the runs:

- The strict antenna deck found no gate over the kit's ratio of 200 on
  release 1.1's block (antenna-strict-5). Release 1.0's block had 8 gates
  at 200.01 to 206.80, within the 220 that sign-off's notes let stand on
  this deck, and no repair was aimed at them, so the next layout may bring
  such gates back.
- The block's ECO estimates new nets as short, so its first reroute misses
  setup (-0.016 ns in clean-7, -0.238 ns in clean-6), and a second round on
  the new extraction meets it.
- The slew stage's bar in the block, 1.75 ns at the slow corner, is 70% of
  `sg13g2_buf_1`'s Liberty limit. It was chosen because a bar of 1.25 ns
  left 16 pins (ports and reset synchronizers) that sizing cannot clear,
  not from a derivation. The tile keeps its Liberty limits, and r14's tile
  had 7 pins at 1.80 to 1.99 ns at the slow corner within them.
- Mutant survivors, each read in its run record: the block's six of
  release 1.0 (run record verification), among them the status snapshot's
  enable, which the mutant check cannot catch because it simulates the
  design without assertions while the snapshot's assertion fails 11 of 12
  bench runs on the same change made by hand; and the tile's two that came
  with W1, a drain register never reset (its value is never read before a
  dump loads it) and the read-out register's enable stuck at 1 (it then
  loads between drains, where the locked tile bench does not look at
  `drain_*`). Both benches are locked for release 1.1, so the better tests
  wait for the next release that changes them.
- The failing cases of the own checks are not part of `make signoff`, and
  were run after it on the same build (own-checks-fail-4).
- Stamps do not hash ORFS's own scripts or the tool binaries.
- The flow's scan chain report of the tile gives 474 to 475 flops a chain,
  while the scan shift simulation of the final netlist counts 474 to 500
  (scan-shift-8). The simulation's lengths are the ones used, and the
  cause of the difference in the report was not read.
- Two builds of release 1.1 on one machine give byte-identical stage files
  (repro-2), and a build on a second machine of the same kind gave the same
  figures (r14, whose files were not kept). The GDS files differ in their
  date records only. On a machine whose tools give other results, the
  layouts would differ, and sign-off's record check, which compares the
  recorded endpoint counts exactly, would fail there while every other
  check can pass.
- Sign-off's block power counts each tile at the tile's own run and the
  timer squares the tied SRAM enables' duty, so its 90.68 mW is 20%
  below the flat figure with the SRAMs counted (own-checks-10). Sign-off's
  power groups of release 1.0 were not recorded, so only its total
  (113.46 mW) can be compared.
- Verilator stops with an internal error when the block's bench is built
  with tracing, so the power measurement records the bench's port changes
  and traces a replay of them, whose outputs are compared with the bench's.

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
