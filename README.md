# Camphor-DDM

Camphor-DDM is a delay-Doppler map correlator for a spaceborne GNSS
reflectometry receiver, in IHP SG13G2 at 122.76 MHz. It despreads the
reflected-antenna sample stream (20.46 Msps, 2-bit I and Q) against a steered
GPS L1 C/A replica over 48 lags and 6 Doppler bins, integrates coherently in
eight two-port SRAMs, accumulates power in two single-port SRAMs and streams
each finished 288-cell map on a 32-bit AXI4-Stream port. Four hardened tiles
(`ddm_tile`) sit in a row under the top (`ddm_top`) with ten kit SRAMs. The
specification, the interface (ports, ring registers and access rules) and the
design review are in doc/.

![Routed block](runs/ddm_top_routed.png)

## Status

RTL freeze: commit c6f19aa (specification, section 1.2). All figures come
from the flow as committed here (the commit that adds pass top-route-7
to run record top-route-6): the tile of tile-route-7 and its sign-off run signoff-tile-7,
the block of top-route-7 and its sign-off run signoff-top-5. Records are in
runs/, and each figure names its run (runs/table.csv).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lags per tile | even, 12 to 20, placed tile nearest 17,000 cells | 12 (tile placed at 17,465 cells) | tile-place-3, tile-place-5 |
| Lags (bench_lags) | 48 to 80 | 48 | signoff-top-5 |
| Despread-accumulates per lag and cycle | at least 1.0 | 1.0 (48 a cycle) | signoff-top-5 |
| Sample pass-through | fixed, at most 12 cycles | 10, in every cycle of every top run | v3-top-3 |
| Tile west edge to accumulator | fixed, at most 6 cycles | 6 (first drain word in tile cycle 11) | v2-tile-final |
| Tile sign-off, whole | SIGNOFF PASS | SIGNOFF PASS | signoff-tile-7 |
| Setup and hold, tile, every mode and corner | slack not negative | setup +0.473 ns, hold +0.047 ns | signoff-tile-7 |
| Block sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (30 checks pass) | signoff-top-5 |
| Setup and hold, block, every mode and corner | slack not negative | setup +0.479 ns, hold +0.045 ns | signoff-top-5 |
| Flat setup and hold across the hierarchy | slack not negative | setup +0.140 ns, hold +0.052 ns | own-checks-5 |
| Utilization, tile | 52% (band 50 to 54%) | 53.6% | signoff-tile-7, own-checks-5 |
| Utilization, block | 52% (band 50 to 54%) | 53.4% | own-checks-5 |
| Channels between tiles | 25 um or less | 20.16 um | own-checks-5 |
| Clock insertion at the sample ports | 5.1 ns or less | 3.328 ns slow, 1.360 ns fast | own-checks-5 |
| Static IR drop, tile | 2.0% | 0.05% at 20.9 mW | signoff-tile-7 |
| Static IR drop, block | 1.0% | 0.14% at 109.4 mW | signoff-top-5 |
| Placed cells, both levels | about 83,000 | 83,696 (four tiles of 15,911 and the block's 20,052, without buffers and ties) | tile-route-7, top-route-7 |
| Coverage, lines and branches | 90% | top 100% and 99.8%, tile 100% and 100% | v3-top-cm, v2-cov-tile-final |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 15, tile 30 and 19 | v3-top-cm, signoff-tile-7 |
| Scan shift, every chain of both levels | each chain its length | 17 passed, 0 failed | scan-shift-4 |
| Four-state start from reset | no unknown control output | 6 passed, 0 failed | four-state-4 |

Closed: the specification, the bit-exact model, the RTL of both levels
(frozen), both testbenches with coverage and mutants, which CI runs, the
constraints by mode and level, both levels to GDS on the current flow, the
tile signed off (signoff-tile-7) and the block signed off (signoff-top-5),
both recorded in runs/signoff.csv, flat timing across the hierarchy with one
stitched SPEF (own-checks-5), the scan shift and four-state simulations, and
the project's own checks run by `make signoff`. signoff/pending is empty.

The block's tiles are clocked by a branch of their own, balanced to the
tile's insertion delay that the views' sessions write (run record
top-route-6). Before it, the tree builder clocked ``u_tile1`` 1.2 ns after
``u_tile0`` and hold repair put delay cells on the nets between them. The
SRAM branch leads the block registers by 1.136 ns at the slow corner and
0.265 ns at the fast one (top-route-7), as the specification plans (section
6).

Open, and weaknesses seen in the runs:

- The tile branch leaves ``u_tile3``, the farthest from the port, 0.32 ns
  later than its target at the slow corner (0.18 ns fast), and the tiles
  spread by 0.30 ns (top-route-6 and top-route-7). Sign-off passes with
  it; a faster chain to the far tiles would narrow it.
- Flat setup across the hierarchy has 0.140 ns on the compute reset into
  ``u_tile1`` (a recovery check, own-checks-5), the least margin of any
  path across the tile edges.
- The block's grid has no Metal5 straps over its own cells (specification,
  section 6).
- Six top control mutants survive, with the readings in the run record on
  testbench, coverage and mutant runs. The status snapshot's hold through a
  handshake is judged by no check.
- The clock slew script has nothing to judge, because the SDC sets no
  clock-path slew limit. Sign-off's own clock slew check stands.
- Timing-driven placement and a wire-length limit in the block were tried
  and are off: the first left the incremental global route running over 30
  minutes, the second raised utilization over the band (top-route-4).
- make decides by file dates. After flow edits that leave a level's stages
  unchanged (a block-only setting, a procedure that those stages do not
  call, a refactor), that level's stage files were touched in order rather
  than rebuilt; re-run stages gave byte-identical databases (tile stages 2
  to 4, the block's tree stage in top-route-6).

`signoff run` gives SIGNOFF PASS at both levels: the tile (signoff-tile-7)
and the block with the tile's views (signoff-top-5). The release bars
(`signoff run --release`) have not been run.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: model self-checks, lock, design, bench, coverage and mutants of both levels, the tile flow through global placement with the floorplan check and its failing case, early sign-off of both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan, power grid, placement and register duplication of each level |
| `make tile-final`, `make top-final` | each level to its final database and GDS (clock tree, global route, detailed route, repair after routing, fill) |
| `make tile-views` | the tile's LEF and its slow, typical and fast Liberty from the routed tile, one session a view |
| `make signoff` | both levels to GDS, `signoff run` on each level, the project's own checks, the scan shift and four-state simulations |
| `make pictures` | placed and routed layout pictures in runs/ |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan check on a placed level |
| `python3 model/gen_tile_cases.py`, `python3 model/gen_top_cases.py` | regenerate the testbench cases in tests/cases from the model |

Runs use `NUM_CORES=4` unless it is given, so that placement repeats. build/
holds every result and is rebuilt from the committed files.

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
| tests/cases/ | generated testbench cases and the floorplan check's failing case |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the Tcl flow stages |
| signoff/ | sign-off configurations, locked limits and pending items |
| scripts/ | the project's own checks |
| doc/ | specification, interface and review |
| runs/ | run table, run records and layout pictures |
