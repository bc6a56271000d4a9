Run power-baseline-1: block power of release 1.0, flat
======================================================

1. What was run
---------------

``scripts/flat_power.sh`` ran on the final netlists and parasitics of
clean-6 (release 1.0, commit d617ed6; the build's stamps match it), with the
netlists and SPEF that flat timing reads. It took 16 minutes at 4 build
threads and 6 sta sessions side by side.

- The block's bench ran ``+test=workload`` on the final netlists of the
  block and the tiles, with cell models from the typical Liberty, and passed
  (5 maps checked). Every port change was recorded.
- Verilator stops with an internal error (V3Localize, "AstVarRef not under
  function") whenever the bench itself is built with tracing, SAIF or VCD. So
  a replay bench applies the recorded port changes to the same netlists and is
  traced. Its outputs equal the recorded run's in all 86,783 output changes.
- The window runs over maps 1 to 4 of the workload (samples 2,480 to 6,448,
  23,808 cycles of 8.146 ns). Strobes come every 6 cycles throughout it,
  every lag and bin accumulates, the coherent SRAMs alternate banks, and maps
  0 to 3 stream their 288 beats each with ``map_tready`` held high. Map 0 is
  left out because no map streams beside it. The workload has no reset and
  no gap after power-up, so the window is sustained operation.
- In ``shift``, a bench of its own shifts random bits into all nine chains
  at 25 MHz, and the window takes cycles 2,500 to 4,500, after the longest
  chain (2,362 flops) is full.
- Each corner and mode was timed in an sta session of its own, with the
  stitched SPEF of that corner. Each tile instance takes its own activity
  from the run. 419,522 of 421,684 pins (99.49%) carry an activity, against
  sign-off's bar of 95%. The pins without one are outputs left open.
- Each SRAM's power is also computed from its access counts in the window
  times the Liberty's energy per access. The figure "with SRAMs counted"
  puts that in place of the timer's SRAM figure.

2. Results
----------

The block's power over the window is listed in the following table. Glitches
are not counted, since the run has no cell delays.

======  ========  ============  ===========  ==========  ===============  ==============
Mode    Corner    sta (mW)      SRAMs, sta   SRAMs,      With SRAMs       Leakage (mW)
                                (mW)         counted     counted (mW)
======  ========  ============  ===========  ==========  ===============  ==============
func    typical   124.79        9.49         23.27       138.56           0.032
func    slow      105.42        7.97         19.56       117.02           0.151
func    fast      152.05        12.35        29.47       169.16           0.070
shift   typical   83.14         2.48         4.87        85.53            0.032
shift   slow      69.58         2.04         4.10        71.64            0.150
shift   fast      101.32        3.44         6.11        103.99           0.070
======  ========  ============  ===========  ==========  ===============  ==============

The typical corner in ``func`` is broken down by unit in the following table
(all four tiles together, SRAMs at the timer's figure).

================================  =========  ===========  =========
Unit                              Internal   Switching    Total
                                  (mW)       (mW)         (mW)
================================  =========  ===========  =========
tile clock tree                   14.76      12.77        27.54
tile lag bin registers            19.07      0.40         19.48
tile lag drain registers          15.05      0.82         15.88
tile rotators                     7.12       4.62         11.74
block clock tree                  5.35       6.38         11.73
tile lag adders and selects       3.95       7.70         11.66
block SRAMs (timer)               9.49       0            9.49
block slices                      3.60       0.96         4.55
block SRAM read registers         1.92       0.42         2.34
tile fan-out and repair buffers   0.26       2.06         2.32
block detector                    1.64       0.49         2.13
block steering                    1.18       0.03         1.21
block code generator              0.91       0.06         0.98
other tile units                  2.00       0.40         2.35
other block units                 1.20       0.21         1.40
================================  =========  ===========  =========

By sta's groups the typical ``func`` figure is 53.87 mW of registers, 39.84
mW of clock network, 21.59 mW of combinational logic and 9.49 mW of macros.
The four tile instances read 22.75, 22.72, 22.75 and 22.75 mW.

3. SRAMs from their access counts
---------------------------------

Each two-port SRAM writes on 38.7% of the cycles and reads on 38.7%, a
coherent read and write for each of the 72 words that a tile drains in each
186-cycle block. At 33.45 pJ for a write and 26.01 pJ for a read (typical
Liberty), that is 2.82 mW for each, against 1.17 mW from the timer. The power
SRAMs read 0.33 mW each from the counts and 0.05 mW from the timer. The
timer takes ``MEN`` and ``WEN`` as independent pins and so squares the duty,
as the plan review expected. The SRAMs' share is therefore taken from the
counts: 23.27 mW at the typical corner.

4. Against sign-off's figures
-----------------------------

Sign-off gives 113.46 mW for the block (signoff-top-9) and 20.93 mW for the
tile (signoff-tile-12). The flat figure at the timer's SRAMs is 124.79 mW,
10% higher. The difference has three parts:

- The tiles read 91.0 mW in the block's workload against 83.7 mW from four
  copies of the tile's run (+7.3 mW). The tile's run (``+test=arithmetic``,
  the first of its bench) averages over all of its 5,218 cycles. Its strobes
  come every 6 cycles from cycle 20 to cycle 4,484, and the last 734 cycles
  (14%) carry none while the rotators and the tree still clock. In the
  window a strobe comes every 6 cycles throughout.
- The SRAMs read 9.49 mW in the window against 5.8 mW in sign-off's figure
  (+3.7 mW). Sign-off averages over the whole run, including the 1,488
  samples before the first map, in which no bank is open.
- The block's own logic reads 24.3 mW against 23.9 mW (+0.4 mW).

5. What was not checked
-----------------------

Glitch power, and power with the cell delays of the layout, were not
measured. The SRAM counts assume that the wrappers raise ``WEN`` and ``REN``
only with ``MEN`` and never together, as ``ddm_sram_2p`` and ``ddm_sram_1p``
do. In ``shift`` the SRAMs are accessed at random by the chains' bits.
