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

![Placed block](runs/ddm_top_placed.png)

## Status

The figures below come from the flow runs of commit afbb256 (the tile's
sign-off runs signoff-tile-3 and signoff-tile-4, placement runs tile-place-6
and top-place-6) and the bench, coverage and mutant runs recorded in the run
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
| Setup at 8.1459 ns, slow corner, block | slack not negative | -0.071 ns placed (estimate on placed tile views) | top-place-6 |
| Hold, block | slack not negative | -0.643 ns placed, ideal clocks, SRAM inputs | top-place-6 |
| Utilization, tile | 52% | 52.9% | signoff-tile-4 |
| Utilization, block | 52% | 51.1% placed | top-place-5 |
| Channels between tiles | 25 um or less | 20.16 um | top-place-5 |
| Tile clock insertion | about 2 ns | 1.93 ns mean at the slow corner | signoff-tile-4 |
| Clock insertion at the sample ports | 5.1 ns or less | not measured yet | |
| Static IR drop, tile | 2.0% | 0.05% at 20.9 mW | signoff-tile-4 |
| Static IR drop, block | 1.0% | not measured yet | |
| Coverage, lines and branches | 90% | top 100% and 99.8%, tile 100% and 100% | v2-cov-top-final, v2-cov-tile-final |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 and 15, tile 30 and 19 | v2-mut-top-after, v2-mut-tile-after |

Closed: the specification, the bit-exact model, the RTL of both levels, both
testbenches passing on the RTL with mutants and coverage, the constraints by
mode and level, the flow through placement at both levels, and the tile from
placement to GDS, which passes `signoff run` whole (SIGNOFF PASS,
signoff-tile-4).

Open:

- Clock tree, routing, GDS and a whole `signoff run` of the block.
- Block hold at the SRAM data inputs (-0.643 ns with ideal clocks at
  placement), left to the early SRAM clock branch.
- Register clones from the duplication stage take scan data but sit on no
  chain (scripts/scan_shift_sim.sh, 2 failures).
- The project's own checks for flat timing, clock insertion at the sample
  ports, utilization on the final layout, grid current density and clock
  slew are not yet run on a final layout.
- Six top control mutants survive, with the readings in that record.
- The block's grid has no Metal5 straps over its own cells (see the
  specification, section 6).

The design is not signed off: the tile is, the block is not. Only `signoff
run` giving SIGNOFF PASS at both levels signs it off.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: model self-checks, lock, design, bench and mutants of both levels, the tile flow through global placement with the floorplan check and its failing case, early sign-off of both levels |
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
