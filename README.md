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

The figures below come from the flow of commit afbb256 for the tile (its
sign-off runs signoff-tile-3 and signoff-tile-4) and of commit c3a0f5f for the
block (top-place-7 to signoff-top-1, on the views of that signed-off tile) and the bench, coverage and mutant runs recorded in the run
record on testbench, coverage and mutant runs, on the same RTL apart from the
code generator's constant function (runs cg-top-bench and cg-top-mut).

The table lists the specification's targets against measured results. Each
figure names the run that gave it (runs/table.csv and the records in runs/).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lags per tile | even, 12 to 20, placed tile nearest 17,000 cells | 12 (tile placed at 17,465 cells) | tile-place-3, tile-place-5 |
| Lags (bench_lags) | 48 to 80 | 48 | sign-off bench v2-top-final |
| Despread-accumulates per lag and cycle | at least 1.0 | 1.0 (48 a cycle) | sign-off bench v2-top-final |
| Sample pass-through | fixed, at most 12 cycles | 10, in every cycle of every top run | sign-off bench v2-top-final |
| Tile west edge to accumulator | fixed, at most 6 cycles | 6 (first drain word in tile cycle 11) | sign-off bench v2-tile-final |
| Tile sign-off, whole | SIGNOFF PASS | SIGNOFF PASS | signoff-tile-4 |
| Setup and hold at 8.1459 ns, tile, every mode and corner | slack not negative | setup +0.176 ns, hold +0.041 ns | signoff-tile-4 |
| Block sign-off, whole | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass, every miss in signoff/pending | signoff-top-1 |
| Setup at 8.1459 ns, slow corner, block | slack not negative | -1.707 ns on 48 detector endpoints, recovery -0.714 ns | signoff-top-1 |
| Hold, block | slack not negative | -0.090 ns slow, -0.078 ns fast, tile drain outputs to the slices | signoff-top-1 |
| Utilization, tile | 52% | 52.9% | signoff-tile-4 |
| Utilization, block | 52% | 52.9% routed | top-route-1 |
| Channels between tiles | 25 um or less | 20.16 um | top-route-1 |
| Tile clock insertion | about 2 ns | 1.93 ns mean at the slow corner | signoff-tile-4 |
| Clock insertion at the sample ports | 5.1 ns or less | not measured yet | |
| Static IR drop, tile | 2.0% | 0.05% at 20.9 mW | signoff-tile-4 |
| Static IR drop, block | 1.0% | 0.13% at 109.1 mW | signoff-top-1 |
| Placed cells, both levels | about 83,000 | 83,262 (four tiles and the block's own) | signoff-top-1 |
| Coverage, lines and branches | 90% | top 100% and 99.8%, tile 100% and 100% | v2-cov-top-final, v2-cov-tile-final |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 15, tile 30 and 19 | v2-mut-top-after, v2-mut-tile-after |

Closed: the specification, the bit-exact model, the RTL of both levels, both
testbenches passing on the RTL with mutants and coverage, the constraints by
mode and level, the flow through placement at both levels, and the tile from
placement to GDS, which passes `signoff run` whole (SIGNOFF PASS,
signoff-tile-4).

Open:

- The block fails sign-off (signoff-top-1). Its misses, each in
  signoff/pending with its figure: setup on an unbuffered detector net,
  reset recovery, hold at the tile drain inputs, a tie cell with 2,301
  loads, capacitance on 31 pins, Metal1 spacing where the spine row's rail
  meets the I-row SRAMs, the BIST tie wire at six SRAMs in LVS, the tile
  scan inputs in equivalence, unlisted crossings, and no recorded figures.
- Register clones now join the scan chain after their originals (scanfix-1,
  scan shift 17 passed, 0 failed). That changes the duplication stage, so
  both levels are placed again by the next `make`, and the tile needs a new
  sign-off run on the current flow.
- The project's own checks (flat timing, clock insertion at the sample
  ports, current density, clock slew) have not yet run on a final layout of
  both levels; utilization has (tile 51.9%).
- Six top control mutants survive, with the readings in the run record on
  testbench, coverage and mutant runs.
- The block's grid has no Metal5 straps over its own cells (see the
  specification, section 6), and the SRAM branch leads the registers by
  1.52 ns at the slow corner and 0.41 ns at the fast one.
- RTL freeze is not declared.

The design is not signed off: the tile is, the block is not. Only `signoff
run` giving SIGNOFF PASS at both levels signs it off.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: model self-checks, lock, design, bench, coverage and mutants of both levels, the tile flow through global placement with the floorplan check and its failing case, early sign-off of both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan, power grid, placement and register duplication of each level |
| `make tile-views` | the tile's LEF and its slow, typical and fast Liberty from the placed tile |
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
