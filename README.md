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

RTL freeze: commit c6f19aa (specification, section 1.2). The tile's figures
come from the flow as committed here (the commit that adds run record
top-route-4): tile-route-7 and its sign-off run signoff-tile-7. The block's
figures come from the flow of commit 7129a74 with the tile of signoff-tile-5:
runs top-route-3 to signoff-top-2. The block has no layout from the current
flow yet (top-route-5 stopped, see Open). Records are in runs/, and each
figure names its run (runs/table.csv).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lags per tile | even, 12 to 20, placed tile nearest 17,000 cells | 12 (tile placed at 17,465 cells) | tile-place-3, tile-place-5 |
| Lags (bench_lags) | 48 to 80 | 48 | signoff-top-2 |
| Despread-accumulates per lag and cycle | at least 1.0 | 1.0 (48 a cycle) | signoff-top-2 |
| Sample pass-through | fixed, at most 12 cycles | 10, in every cycle of every top run | v3-top-3 |
| Tile west edge to accumulator | fixed, at most 6 cycles | 6 (first drain word in tile cycle 11) | v2-tile-final |
| Tile sign-off, whole | SIGNOFF PASS | SIGNOFF PASS | signoff-tile-7 |
| Setup and hold, tile, every mode and corner | slack not negative | setup +0.473 ns, hold +0.047 ns | signoff-tile-7 |
| Block sign-off, whole | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass, among them DRC, LVS, equivalence, crossings, antenna and IR drop; three misses, each in signoff/pending | signoff-top-2 |
| Setup and hold, block | slack not negative | setup -0.355 ns on 3 slice 2 endpoints, hold +0.020 ns | signoff-top-2 |
| Utilization, tile | 52% (band 50 to 54%) | 53.6% | signoff-tile-7 |
| Utilization, block | 52% (band 50 to 54%) | 53.5% | own-checks-2 |
| Channels between tiles | 25 um or less | 20.16 um | own-checks-2 |
| Clock insertion at the sample ports | 5.1 ns or less | 4.054 ns slow, 1.683 ns fast | own-checks-2 |
| Static IR drop, tile | 2.0% | 0.05% at 20.9 mW | signoff-tile-7 |
| Static IR drop, block | 1.0% | 0.14% at 109.6 mW | signoff-top-2 |
| Placed cells, both levels | about 83,000 | 83,288 (four tiles and the block's own, without buffers) | signoff-top-2 |
| Coverage, lines and branches | 90% | top 100% and 99.8%, tile 100% and 100% | v3-top-cm, v2-cov-tile-final |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 15, tile 30 and 19 | v3-top-cm, signoff-tile-7 |
| Scan shift, every chain of both levels | each chain its length | 17 passed, 0 failed | scan-shift-2 |
| Four-state start from reset | no unknown control output | 6 passed, 0 failed | four-state-2 |

Closed: the specification, the bit-exact model, the RTL of both levels
(frozen), both testbenches with coverage and mutants, which CI runs, the
constraints by mode and level, the tile to GDS with SIGNOFF PASS on the
current flow (signoff-tile-7, recorded in runs/signoff.csv), the block to GDS
with DRC, LVS, equivalence, crossings and IR drop passing (signoff-top-2),
flat timing across the hierarchy with one stitched SPEF, which agrees with
sign-off (own-checks-3), the scan shift and four-state simulations, and the
project's own checks run by `make signoff`.

Open, each with its figure in signoff/pending or in the run records:

- Block setup misses by 0.355 ns on 3 endpoints in slice 2 (signoff-top-2).
  That flow timed nominal wires, while sign-off takes 12% more capacitance
  at the slow corner. The flow now times the wires as sign-off scales them
  (run record top-route-4), but its first block pass on them (top-route-5)
  read -1.746 ns after detailed routing: global-route hold repair put delay
  cells on the tile-to-tile steering nets above the 20 um channel, which
  has no rows, and the repair after routing then stopped at GRT-0232 after
  146 more hold buffers. The block therefore has no layout from the current
  flow, and `make signoff` stops there until the next pass.
- One SRAM output (``u_sram_i1`` ``B_DOUT[2]``) drives 66.2 fF against its
  64 fF limit (signoff-top-2), from the same 12%.
- Clock slew at the typical corner is 167 ps against 150 ps on 6 register
  clock pins of the steering unit's frozen registers (signoff-top-2). The
  flow now buffers such leaves at their registers (four in top-route-5),
  not yet judged by sign-off.
- Flat setup across the hierarchy misses by the same 0.355 ns; flat hold
  passes (+0.113 ns slow, +0.013 ns fast, own-checks-3).
- signoff-top-2 read the tile views of signoff-tile-5; the tile of
  signoff-tile-7 has new views, against which the block has not been run.
- runs/signoff.csv has no block row yet, since no whole block run passes.
- Timing-driven placement and a wire-length limit in the block were tried
  and are off: the first left the incremental global route running over 30
  minutes, the second raised utilization over the band (top-route-4).
- The block's grid has no Metal5 straps over its own cells (specification,
  section 6).
- Six top control mutants survive, with the readings in the run record on
  testbench, coverage and mutant runs. The status snapshot's hold through a
  handshake is judged by no check.
- The clock slew script has nothing to judge, because the SDC sets no
  clock-path slew limit. Sign-off's own clock slew check stands.
- make decides by file dates. After flow edits that leave a level's stages
  unchanged (a block-only setting, a procedure that those stages do not
  call), that level's stage files were touched in order rather than rebuilt;
  three re-run stages of the tile gave byte-identical databases.

The design is not signed off: the tile is, the block is not. Only `signoff
run` giving SIGNOFF PASS at both levels signs it off.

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
