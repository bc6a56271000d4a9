.. ----------------------------------------------------------------------------
.. specification.rst : Camphor-DDM correlator specification
.. ----------------------------------------------------------------------------

==========================================
Camphor-DDM delay-Doppler map correlator
==========================================

1 Design
========

Camphor-DDM forms delay-Doppler maps of the GPS L1 C/A signal reflected from
one tracked specular point. It takes the reflected-antenna sample stream at
20.46 Msps, passes it on unchanged to the next correlator of the chip, and
accumulates a map of 4L lags by 6 Doppler bins, where L is the number of lags
in each tile (48 lags and 288 cells at L = 12). Each map cell is
the power of a coherent sum, added over a configured number of coherent
intervals. The compute clock ``clk`` runs at 122.76 MHz, six times the sample
rate, so each sample is processed in six cycles, one Doppler bin a cycle, and
every cycle performs 4L complex despread-accumulates, one for each lag.

The block has two levels. The tile ``ddm_tile`` is a hardened partition placed
four times in a row (``u_tile0`` to ``u_tile3``, west to east) from one layout.
Each tile holds an L-lag code delay segment, two carrier rotators and L lag
accumulators. The top ``ddm_top`` holds the sample input and output registers,
the block timer, the code generator, the steering unit, the configuration ring,
four coherent integrator slices, the power detector, the map stream and ten
SRAMs.

The sizing parameter is ``LAGS_PER_TILE`` (L) in ``ddm_pkg``, even, from 12 to
20. It is set to 12, the value that brings the placed tile nearest its planned
17,000 cells (15,868 cells at synthesis and 17,484 placed, against 19,291 and
21,330 at L = 16). Map depth, SRAM occupancy and throughput scale with it.
Figures below are for L = 12 unless a formula is given.

1.1 Main figures
----------------

The main figures of the block are listed in the following table.

================================  ==========================================
Figure                            Value
================================  ==========================================
Compute clock ``clk``             122.76 MHz (8.1459 ns)
Ring clock ``ring_clk``           25 MHz, asynchronous to ``clk``
Sample rate                       20.46 Msps, one strobe in six cycles
Lags                              4L = 48, spaced 0.2 chip (4 samples)
Doppler bins                      6 per lag
Map                               24L = 288 cells of 32 bits
Block                             31 samples (186 cycles)
Coherent interval                 16 to 2640 blocks (1 ms = 660 blocks)
Pass-through latency              10 cycles, fixed
Tile west edge to accumulator     6 cycles, fixed
Despread-accumulates per cycle    4L = 48
================================  ==========================================

1.2 RTL freeze
--------------

The RTL of both levels (rtl/) is frozen at commit c6f19aa, which holds the
ring crossing fixes (design review, section 3). A later change to the RTL needs
a reason from a report, a review finding or a failing test, and is entered
in the design review with its covering test. W1 changed the tile's drain for
release 1.1 (section 8). After release 1.1, commit 34d8800 made the status
request wait for compute-ready (design review, S1).

1.3 Release
-----------

After release 1.1 the status request was mended (design review, S1, commit
34d8800), and the slew stage was made to buffer an input port whose own net
is over its bar (commit a4f7473), to split a clock net whose load pin reads
over 0.200 ns at the middle of its routed path, and to give a diode to each
tile input that hold repair cut off from its own (design review, S2 and S3,
commit 962161d). The tile's clock port was then given a buffer of its own,
so that the tile meets the clock-path limit under its own constraints
(design review, S4, commit 7a36ac4), and the slew stage was made to balance
the tile clock pins again after routing (design review, S5, commit
3d175bb). The layouts of that design come from run clean-11, a ``make
signoff`` with its figures recorded, which rebuilt the slew stages and all
that follows on the build of run clean-10, itself a ``make signoff`` from an
empty build. Both levels gave SIGNOFF PASS (signoff-tile-20,
signoff-top-16), the release bars passed after the figures were recorded
(release-tile-11, release-top-8), every own check and simulation passed
(own-checks-14), and the hand-off views of both levels were built and read
back from the same layouts (handoff-8). That design is signed off. No
release has been declared from it.

Release 1.1 is commit c41c2cd. Its layouts come from run clean-7, a ``make
signoff`` from an empty build of commit 16985e7, whose stage inputs are
those of c41c2cd, with its figures recorded. Both levels gave SIGNOFF PASS
(signoff-tile-14, signoff-top-11), the release bars passed after the figures
were recorded (release-tile-5, release-top-4), every own check and
simulation passed, and the scan reset simulation of c41c2cd passed on the
same netlists (scan-reset-gate-5). The hand-off views of both levels were
built and read back from the same layouts (handoff-4). The block's power,
measured as section 8.1 gives, is listed in section 8.4.

Release 1.0, the previous release, is commit d617ed6. Its layouts come from
run clean-6, a ``make signoff`` from an empty build of commit 02d2516,
whose stage inputs are those of d617ed6. Both levels gave SIGNOFF PASS
(signoff-tile-12, signoff-top-9), the release bars passed (release-tile-3,
release-top-3), and every own check and simulation passed. Its hand-off
views were read back from the same layouts (handoff-3).

2 Data flow
===========

2.1 Sample chain
----------------

A sample is a 2-bit sign/magnitude value for each of I and Q. Bit 1 is the
sign (1 is negative) and bit 0 the magnitude (0 means 1, 1 means 3), so a
component is one of -3, -1, 1 and 3.

``sample_in_strobe`` marks a sample for one cycle. Strobes must be at least six
cycles apart. In normal operation they are exactly six cycles apart, which is
the rate that the throughput figures assume. A longer gap is allowed and
changes nothing but the throughput.

The top's input register takes ``sample_in_*`` in every cycle. The block timer
and the code generator add three fields to each strobed sample there: the code
chip, ``dump`` (the first sample of a 31-sample block) and ``epoch`` (the first
sample of a coherent interval). The chain of strobe, I, Q, chip, dump and epoch
then runs west to east through the four tiles, two registers in each tile, and
leaves through the top's output register. The pass-through registers (strobe,
I and Q) have no reset, so ``sample_out_*`` equals ``sample_in_*`` delayed by
exactly 10 cycles in every state, including during and after a compute reset.

The pipeline of one sample is listed in the following table. Cycle 0 is the
cycle in which the sample is on ``sample_in_*``, and a register loaded at the
end of cycle k holds the value in cycle k + 1.

=====  ================================  ==================================================
Cycle  Unit                              Action
=====  ================================  ==================================================
1      top input register                sample registered, chip, dump and epoch added
2      tile 0 west register              chain registered at the tile's west edge
3      tile 0 east register              chain registered at the tile's east edge
2t+2   tile t west register              (t = 0 to 3)
7      tile 0 accumulators               bin 0 of the sample accumulated (tile cycle 6)
10     top output register               ``sample_out_*`` driven
=====  ================================  ==================================================

2.2 Tile timing
---------------

Inside a tile, cycles are counted from the cycle in which the sample is on the
tile's ``west_*`` pins (tile cycle 0). The west register holds it in tile cycle
1. The rotator forms the bin phase (cycle 2), reads the sine/cosine table
(cycle 3), forms the complex product (cycle 4) and rounds and saturates it
(cycle 5). Bin 0 of the sample is in its accumulator register in tile cycle 6,
and bins 1 to 5 follow in cycles 7 to 11. This latency of 6 cycles is fixed.

The west register is loaded by the next strobe six cycles later, while bins 3
to 5 of the sample are still in the rotator. The tile therefore holds each
sample's I, Q and chip beside the rotator for its six bins, and advances the
code delay segment at the end of tile cycle 10, in the cycle in which bin 5 of
the sample is accumulated. Every bin of every lag therefore uses its own
sample's I, Q and chips.

2.3 Code delay and lags
-----------------------

Each tile holds a code delay segment of 4L chips. Lag l of tile t is global lag
g = tL + l, and it correlates sample n with the chip that the code generator
attached to sample n - 4g. Lag spacing is 4 samples, which is 0.2 chip at the
nominal code rate (20 samples a chip). The chip on a tile's ``west_code`` is
the chip of sample n - 4Lt, and the chip that the tile sends on ``east_code``
is 4L samples older again. Chips of samples before the last compute reset are
taken as 0.

2.4 Carrier rotators
--------------------

Each tile has rotator A for lags 0 to L/2 - 1 and rotator B for lags L/2 to
L - 1. Rotator r of the block (r = 2t for A of tile t, 2t + 1 for B) holds
32-bit registers for phase, frequency, rate, bin spacing and bin offset. For
each sample n, in the order of the samples:

- bin k (0 to 5) uses the phase ``theta = phase(n) + k * offset(n)`` modulo
  2^32, and the table index is ``theta[31:24]``;
- after the sample, ``phase(n+1) = phase(n) + frequency(n)``,
  ``frequency(n+1) = frequency(n) + rate`` and
  ``offset(n+1) = offset(n) + spacing``, all modulo 2^32.

At an epoch sample that loads a steering set (section 2.7), the rotator takes
phase, frequency, rate and spacing from its stored words, and offset 0, before
the sample is used. All registers are zero after a compute reset.

The table holds ``sin[i] = round(127 sin(2 pi i / 256))`` and
``cos[i] = round(127 cos(2 pi i / 256))`` for i = 0 to 255, as 8-bit signed
values. No entry is a tie.

For a sample with components I and Q, the rotated sample is

- ``x = I cos[i] + Q sin[i]`` and ``y = Q cos[i] - I sin[i]`` (at most 762 in
  magnitude);
- each rounded to nearest with ties up and saturated to 5 bits signed:
  ``r = min(15, max(-16, floor((x + 16) / 32)))``.

2.5 Lag accumulators and drain
------------------------------

Each lag despreads the rotated sample by its chip (chip 1 negates both
components) and adds it into the register of the current bin. Each lag has six
complex bin registers of 10 bits a component. A partial sum over 31 samples is
at most 496 in magnitude, so 10 bits are exact.

On a dump sample, each bin's register restarts from the sample's own product
and its previous value is copied into the bin's drain register, which holds
it until the next dump. The tile then reads the drain registers out through
one multiplexer and an output register, one word a cycle on ``drain_*`` in
lag-major order (lag 0 bins 0 to 5, then lag 1, and so on), 6L words in 6L
consecutive cycles. Between drains ``drain_*`` hold the last word.
``drain_valid`` is first high in tile cycle 11 after the dump sample was on
``west_*``, in the cycle after bin 5 of the dump sample is accumulated.
``drain_epoch`` is high with every word of a drained block whose first sample
was an epoch sample, and low otherwise. Because a block lasts 186 cycles, a
drain always ends before the next dump.

The first dump after a compute reset drains a block that did not start with a
dump. Its ``drain_epoch`` is low.

2.6 Code generator
------------------

The code generator is a GPS L1 C/A generator. G1 has the feedback
polynomial 1 + x^3 + x^10 and G2 has 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10,
both starting from all ones at chip 0. The chip is G1's output XOR the two G2
taps that the PRN selects (the standard phase selector assignment of PRN 1 to
32). The configuration field ``prn_index`` (0 to 31) selects PRN
``prn_index + 1``.

A 32-bit code NCO gives one chip per sample. Its phase is a fraction of a chip
and its rate, in chips per sample times 2^32, is below one chip per sample. For
each sample n the chip is the generator's output, and then
``{carry, fraction(n+1)} = fraction(n) + rate``, and G1 and G2 step once if
carry is set.

The code phase word gives a whole chip number in bits 31:22 and a fraction of a
chip in bits 21:0. At an epoch sample that loads a steering set, G1 and G2 take
the state of that chip number (1023 gives the state of chip 0), the NCO
fraction takes ``{phase[21:0], 10'b0}`` and the rate takes the code rate word,
before the sample's chip is formed. The G1 and G2 states are computed ahead by
a ten-step jump during the last block of the interval, so any chip number can
be loaded at any epoch.

After a compute reset, G1 and G2 are all ones, the fraction and the rate are
zero and the PRN index is 0.

2.7 Block timer, steering and load points
-----------------------------------------

The block timer counts strobed samples while the compute domain is out of
reset. Sample 0 of a block carries ``dump``. The first strobe after a compute
reset, at the third ``clk`` edge after ``rst_n`` rises or later, is sample 0
of block 0 of an interval. An interval has ``length`` blocks, where
``length`` is the active coherent length (16 after a reset).

Settings travel as one set. A set is the configuration part of the ring
(section 4.3): the model set (phase, frequency, rate and spacing of the eight
rotators, code phase and code rate), ``prn_index``, ``length``,
``incoherent_count`` and ``power_shift``. A set written by the ring becomes
pending in the compute domain some cycles later (section 4.4).

The steering unit acts at two points of each interval.

Freeze. On the first sample of the last block of an interval (block
``length`` - 1), if a set is pending, the steering unit freezes it together
with the newest residual from the ``steer_`` link, and the set is no longer
pending. It then sends the 32 rotator words down the word chain in the
following 32 cycles, with the residual added to each rotator's phase word
modulo 2^32. A residual is used once, by the first freeze that takes a set
after it arrived, and a freeze without a pending set leaves it waiting. With
no residual waiting, the residual added is 0. If no set is pending at the freeze
and the correlator is tracking, the missed-update count rises by one,
saturating at 65535.

Load. On the first sample of the next interval, if a set was frozen, the epoch
sample loads it: the rotators load their words, the code generator loads the
PRN index, code phase and code rate, and the block timer takes the new length.
The new ``incoherent_count`` and ``power_shift`` become the map settings in
effect from this interval (section 2.9). From the first loading epoch on, the
correlator is tracking until the next compute reset.

The first sample of an interval carries ``epoch`` only when it loads a set or
the correlator is tracking. Before the first loading epoch after a reset, no
sample carries ``epoch``, so no bank opens and no unsteered interval reaches a
map. A set that becomes pending after the freeze of an interval is frozen one
interval later. With no new set, the rotators, the code NCO and the settings
run on unchanged.

The load points are summarized in the following table.

=====================================  =============================================
Setting                                Takes effect
=====================================  =============================================
rotator words, code phase and rate     at the epoch after the freeze that took them
``prn_index``, ``length``              at the same epoch
``incoherent_count``, ``power_shift``  at the first interval of a map whose epoch
                                       is at or after that epoch
residual (``steer_data``)              frozen with the next set, added to its phases
=====================================  =============================================

A value in ``length`` below 16 is taken as 16, and one above 2640 as 2640. A
``power_shift`` above 8 is taken as 8. An ``incoherent_count`` of 0 is taken
as 1.

2.8 Coherent integrator
-----------------------

Each tile's drain goes to its own integrator slice at the top. The slice owns
the tile's I and Q SRAMs (two-port, 256 words of 32 bits). Each holds two
banks, one for each interval parity. The address of a cell is
``bank * 128 + cell``, where cell (0 to 6L - 1) is the position in drain order.

For each drained word the slice reads the cell on port B, adds the 10-bit
partial sum to the 24-bit coherent sum, and writes the result on port A three
cycles later. In a block with ``drain_epoch`` high the slice changes to the
other bank and adds to zero. The coherent sum over 2640 blocks is at most
1,309,440 in magnitude, so 24 bits are exact. The sum is stored sign-extended
to 32 bits.

After a compute reset a slice ignores drained words until the first block with
``drain_epoch`` high, which opens a bank. Banks are opened only this way, so
power-up contents and partial blocks never reach the detector.

2.9 Power detector and maps
---------------------------

When every slice has opened a new bank, the detector reads the finished bank of
each slice in turn (slice 0 to 3, cells in drain order), one cell a cycle with
I and Q together, in cycles in which that slice's tile is not draining. For
each cell it forms

- ``a = sat16(round(I >> s))`` and ``b = sat16(round(Q >> s))``, where s is the
  power shift (0 to 8) and round adds 2^(s-1) before an arithmetic shift for
  s > 0;
- ``p = a^2 + b^2`` (at most 2^31);
- the map cell, ``p`` in the first interval of a map and
  ``min(2^32 - 1, cell + p)`` in the others.

The accumulating power map is held in one of the two single-port power SRAMs,
two cells to a 64-bit word (even cell in bits 31:0). Word w holds map cells 2w
and 2w + 1.

A map holds ``incoherent_count`` consecutive intervals. The first map after a
reset starts at the first loading epoch. The count and the shift of a map are
those in effect at the epoch of its first interval, and they hold for the whole
map. A setting that changes during a map applies from the next map.

After the detector's last write of a map's last interval, the two power SRAMs
swap and the finished map starts to stream. If the previous map is still
streaming at that point (seen at the ports, if its last beat is taken later
than 7 cycles before the cycle in which the new map's first beat would be
valid), the new map is dropped, the overflow count rises by one (saturating
at 65535) and the next map starts clean in the same SRAM. The map count rises
by one for each map that starts to stream (modulo 2^16).

2.10 Map order and stream
-------------------------

Map cell j (0 to 24L - 1) is global lag g = floor(j / 6), bin k = j mod 6. A
map leaves on ``map_tdata`` as 24L beats in cell order, one 32-bit power value
a beat, with ``map_tlast`` on the last beat. The stream follows the AXI4-Stream
rules: ``map_tdata`` and ``map_tlast`` are stable while ``map_tvalid`` is high
and ``map_tready`` low, and ``map_tvalid`` stays high until the beat is taken.

3 Memories
==========

The ten SRAMs are the kit's macros behind the wrappers ``ddm_sram_2p`` and
``ddm_sram_1p``, which tie ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs
inactive and the bit masks to ones. Every SRAM output is registered at the
macro with no logic in front, so read data is available two cycles after the
address.

===============  ===================================  =====  ========================================  ==========
Wrapper          Macro                                Count  Use                                       Words used
===============  ===================================  =====  ========================================  ==========
``ddm_sram_2p``  RM_IHPSG13_2P_256x32_c2_bm_bist      8      I and Q coherent sums of a tile, 2 banks  2 x 6L
``ddm_sram_1p``  RM_IHPSG13_1P_256x64_c2_bm_bist      2      power map, ping-pong                      12L
===============  ===================================  =====  ========================================  ==========

The access rules are part of the interface (Camphor-DDM interface, section 5) and
are checked by assertions in the wrappers and the top.

4 Clocks, resets and modes
==========================

4.1 Clocks and modes
--------------------

The clocks and modes are listed in the following table.

==============  =============================================================
Name            Value
==============  =============================================================
``clk``         compute clock, 122.76 MHz in ``func``, 25 MHz in ``shift``
``ring_clk``    ring clock, 25 MHz, asynchronous to ``clk``
``func``        functional mode, ``scan_en`` = 0 and ``test_mode`` = 0
``shift``       scan shift, ``scan_en`` = 1 and ``test_mode`` = 1
==============  =============================================================

``ring_clk`` may stop while the ring controls are low and ``rst_n`` is high.
The status copy is not refreshed while it is stopped.

Every flip-flop is scanned. Clock gates are ``ddm_clock_gate`` cells whose test
enable is ``scan_en``. ``test_mode`` bypasses both reset synchronizers, so the
resets come straight from their pins in test. The tile has no reset
synchronizer and no ``test_mode`` port, because its reset comes from the top's
synchronizer.

4.2 Resets
----------

``rst_n`` resets the compute domain, and ``ring_rst_n`` the ring domain. Each
asserts asynchronously and is released through ``ddm_reset_sync`` two cycles
of its own clock after the pin rises. The minimum lengths are listed in the
following table.

==============  ==================  ==========================================================
Reset           Minimum length      Reason
==============  ==================  ==========================================================
``rst_n``       16 ``clk`` cycles   the ring side must see compute-ready low (three
                                    ``ring_clk`` edges), and the inputs must be driven so
                                    that ``sample_out_*`` holds known values afterwards
``ring_rst_n``  4 ``ring_clk``      the synchronizer and the handshake return to idle
==============  ==================  ==========================================================

A compute reset alone does the following.

- The pass-through continues, so ``sample_out_*`` is unaffected.
- The block timer, code generator, rotators, accumulators, slices, detector and
  stream return to their reset state. Strobes are ignored while the reset is
  asserted. A map in flight is truncated without ``map_tlast``.
- ``steer_ready`` is low, the pending residual and the pending set are
  dropped, the missed-update, overflow and map counts return to 0, and the
  correlator is no longer tracking. ``steer_ready`` rises three ``clk``
  cycles after ``rst_n`` rises.
- The ring side sees compute-ready fall, and sends its newest committed set
  again when it rises, so the correlator returns to its configuration without
  a new ``ring_update``. The first map after the reset starts at the first
  epoch that loads that set.
- The status copy in the ring domain keeps the last status taken before the
  reset, which is at most 1 us old while ``ring_clk`` runs. The compute side
  holds that status through the reset, so a load of the ring's copy that the
  reset overtakes is never torn. No status handshake starts while the compute
  domain is in reset, so after a ring reset inside it the copy reads 0 until
  the handshake runs after the release. The first status handshake after the
  release starts in the cycle in which compute-ready rises and carries the
  snapshot taken in that cycle, so the counts read 0 once it has run.

A ring reset alone does the following.

- The ring chain, the request and the committed-set flag are cleared, and
  ``ring_so`` is low. The committed data registers have no reset, so a set
  being captured by the compute side is never torn. A ``ring_update`` while
  the ring reset is asserted, or before its release has passed the
  synchronizer, is ignored and the committed set keeps its value.
- The compute side keeps its settings and its pending set, and carries on.
- No set is sent again until the next ``ring_update``. A set whose
  ``ring_update`` came less than 12 ``ring_clk`` cycles before the ring reset,
  plus 33 ``clk`` cycles if a freeze falls in that time, may or may not reach
  the compute domain, but it is never torn.
- The status copy in the ring domain reads 0 until the status handshake has
  run once after the release (within 0.4 us, while the compute domain is out
  of reset).

4.3 Configuration ring
----------------------

The ring is a shift chain of ``RING_BITS`` = 1174 bits through the block,
status part first. ``ring_shift`` moves it one bit toward ``ring_so``,
``ring_capture`` loads the status part, and ``ring_update`` commits the
configuration part. The layout, the bit order and the rules for the ring
controller are in the Camphor-DDM interface, section 3.

4.4 Ring crossing
-----------------

The ring and the compute domain meet only inside ``ddm_ring``. The committed
set crosses as held data under a four-phase request and acknowledge, each
through a ``ddm_sync`` two-flop synchronizer.

- The ring side raises the request only while the synchronized compute-ready is
  high and the acknowledge is low, and holds the committed set stable from the
  request until it sees the acknowledge.
- The compute side captures the set into its pending copy when it sees the
  request, raises the acknowledge, and drops it when the request falls. It
  waits with the capture while the steering unit freezes and sends a set (33
  cycles), so a pending set never changes while it is used.
- A ``ring_update`` that arrives while the ring side holds the committed set is
  remembered, and it is committed and sent once the hold ends. A newer update
  replaces a remembered one.
- Each rise of the synchronized compute-ready sends the newest committed set
  again.

Status (the three counts and the tracking flag) crosses the other way under a
second four-phase handshake that runs continuously, so the status that
``ring_capture`` loads is at most 1 us old while ``ring_clk`` runs. The map
and overflow counts change when the detector finishes a map's last interval,
up to 8 blocks at L = 12, and 10 blocks at L = 20, after that interval ends.

5 Ports
=======

The ports of both levels, their edges and their timing are listed in
the Camphor-DDM interface.

6 Floorplan
===========

The block's die is 4,360.32 um by 1,391.04 um (3.1:1). The four tiles sit in a
row along the south edge of the core, each 1,050.24 um by 737.10 um, with
channels of 20.16 um and end strips of 39.84 um that hold the top's sample
registers and the chain's entry into tile 0 and exit from tile 3. The tile's
width is set by the column above it (the I SRAM, 702.83 um wide, and the drain
bus and slice beside it), and its height by its cell area. The placed tile
holds about 362,000 um2 of cells, and about 9% more was allowed for the clock
tree and repair, so the core is 761,990 um2. The routed tile came to 52.9%.

Both outlines were fixed at RTL freeze. Each die is held between the die
whose core the frozen cell area fills to 54% and the one it fills to 52%,
with the present margins between core and die edge, as listed in the
following table. For the block the area counts its own cells, the ten SRAMs
and the four tile outlines.

=========  =================  ===================  =====================  =========================
Level      Cell area (um2)    Die at 54% (um2)     Die at 52% (um2)       Die (um)
=========  =================  ===================  =====================  =========================
ddm_tile   408,229            768,100              797,200                1,050.24 x 737.10
ddm_top    578,139            6,030,800            6,140,100              4,360.32 x 1,391.04
=========  =================  ===================  =====================  =========================

The tile's die is 774,132 um2 and the block's 6,065,380 um2, both inside
their goals.

The top region north of the tiles is stacked from south to north as listed in
the following table.

==================  ===========  ====================================================
Row                 Height (um)  Contents
==================  ===========  ====================================================
spine row           26.46        clock spine buffers, access to the tiles' north pins
I row               137          each tile's I SRAM above its tile, pins north
integrator channel  about 70     the four integrator slices
Q row               137          each tile's Q SRAM, pins south
logic band          146.53       detector, steering, code generator, block timer
power row           119          both power SRAMs, pins south, ring and map stream
                                 beside them
==================  ===========  ====================================================

The logic band is 146.53 um rather than the first estimate of 100 um, because the top's own
logic came to 19,790 cells at synthesis (first estimated at 14,500), most of
it the three copies of the 1,125-bit configuration that the ring crossing
needs. The core less the four tiles is 2,876,506 um2, and the top's cells and
SRAMs (512,733 um2 placed and 956,498 um2) fill 51.1% of it at placement.

The tile's north pins (``clk``, ``rst_n`` and the drain) lie between 763.2 um
and 1,029.6 um along its north edge, beside the I SRAM, never under it. The
sample input and the steering link sit on the west edge, the sample output on
the east edge, and the map stream and the ring on the north edge. SRAMs have a
halo of 20 um on their pin side and 5 um elsewhere.

Tiles route on Metal1 to Metal4. Their grid is Metal1 rails, Metal4 stripes and
Metal5 straps, which are their supply pins. The top routes on Metal1 to Metal5
and crosses the tiles on Metal5 only. Its grid is Metal1 rails, Metal5
straps, TopMetal1 stripes and TopMetal2 straps, which are the block's supply
pins. Metal5 runs parallel to the rails in this kit, so a Metal5 strap never
crosses a rail and the grid generator places no via between them. Each
Metal5 strap (2.2 um wide) therefore lies over a rail of its own net, a VDD
rail every 37.80 um and a VSS rail 18.90 um above it. The rail joins its
strap through the rail's via stacks under each TopMetal1 stripe and through
one more stack midway between two stripes, and the strap joins TopMetal1 where
they cross. The straps take about 14% of the Metal5 tracks over the block's
rows, where global routing used 14% of Metal5 before them. Over the SRAMs,
Metal5 stripes in the macro grids cross the SRAMs' Metal4 supply pins. The
static IR-drop limit of 3% per rail is shared as 2.0% inside the tile and 1.0%
at the top.

``clk`` enters at the north edge centre and runs to a spine in the spine row,
which feeds each tile's clock pin, the top's logic, and the SRAMs through an
early branch about 1 ns ahead of the logic, which gives the SRAM read path its
margin and the SRAM inputs their hold time. The tile's own insertion delay is
held to about 2 ns (1.93 ns mean at the slow corner), so the balanced top
stays within 5.1 ns at the sample port registers.

7 Timing
========

The block is timed at slow_1p08V_125C with 5% on-chip variation, 0.25 ns of
setup uncertainty and 50 ps of hold uncertainty, at 8.1459 ns. The port budgets
are listed in the following table, counted from the mean clock arrival at the
port registers.

=====================  ==========  =============================
Ports                  Budget      Other side
=====================  ==========  =============================
``sample_in_*``        2.9 ns in   front-end interface
``sample_out_*``       3.3 ns out  next correlator
``steer_*``            4.1 ns      residual link
``map_*``              4.4 ns      map stream sink
``ring_*``             18 ns       ring controller, of 40 ns
scan ports (shift)     20 ns       tester
=====================  ==========  =============================

Sign-off holds every register clock pin to 150 ps of slew at the typical
corner. The constraints carry that bar to the slow corner, where the block is
timed, as a clock-path transition limit of 230 ps on every clock of both
levels (``clk`` of the tile, ``clk`` and ``ring_clk`` of the block). It holds
at every pin of each tree: the clock port, the inputs and outputs of buffers
and clock gates, and the clock pins of registers, SRAMs and tiles. Pins
inside a tile are held to the tile's limit, which has the same value.

The limit is 150 ps scaled by the slow-to-typical ratio of the clock cells'
own output transition, read from the kit's Liberty at the load that gives
150 ps at the typical corner, and rounded down. The rising edge is the slower
one at these loads and sets the ratio. The ratio moves by less than 0.002
between 50 and 150 ps of input slew and by 0.006 between the cells, which are
listed in the following table (input slew 100 ps at typical, 154 ps at slow).

==================  ==========  ==========  =============  ==========  ======
Cell                Trees       Load (pF)   Typical (ps)   Slow (ps)   Ratio
==================  ==========  ==========  =============  ==========  ======
``sg13g2_buf_2``    block       0.069       150            231.3       1.542
``sg13g2_buf_4``    both        0.136       150            231.7       1.545
``sg13g2_buf_8``    both        0.277       150            231.3       1.542
``sg13g2_slgcp_1``  both        0.035       150            232.0       1.547
==================  ==========  ==========  =============  ==========  ======

150 ps times 1.541 (the lowest ratio, ``sg13g2_buf_2`` at 50 ps of input
slew) is 231 ps, which is rounded down to 230 ps for both levels. On the
routed tile the worst register clock pin reads 114 ps at the typical corner
and 176 ps at the slow one (run clock-slew-1), a ratio of 1.545. The limit binds at the slow
corner, and the same value applies at the typical and fast corners.

Every other pin is held to its Liberty limit. After the ECO, a last flow
stage (``flow/slew.tcl``) reads the extracted wires and sizes the driver of
any pin over the bar: 1.75 ns at the slow corner in the block, 70% of
``sg13g2_buf_1``'s limit, and the Liberty limits themselves in the tile,
whose repair works at them. It was added after sign-off's electrical check
failed a release 1.1 block on one net that the ECO had left at 2.65 ns
(run r14).

The only clock crossing is the ring crossing (section 4.4). Its paths are
bounded by a maximum delay of one compute period and carry no hold check.

8 Power
=======

8.1 Measurement
---------------

The block's power is measured flat, by the project's script
``scripts/flat_power.sh``, on the final netlists of the block and the tiles
with the stitched parasitics that flat timing reads. The block's testbench
runs its sustained workload (``+test=workload``) on those netlists, with cell
models from the typical Liberty, and must pass. Every port change of that run
is recorded and applied again by a replay bench, which writes the activity of
every net. The replay's outputs must equal the recorded run's. The window
covers whole maps 1 to 4 of the workload, 23,808 cycles, in which a strobe
comes every six cycles, every lag and bin accumulates, both coherent banks
alternate and maps stream with ``map_tready`` high. Each tile instance takes
its own activity. At least 95% of the pins, clock pins included, must carry
an activity.

Each corner and mode is timed in an sta session of its own. In ``shift``
every chain shifts random bits at 25 MHz. Each SRAM's power is also computed
from its access counts in the window and the Liberty's energy per access, and
the block's figure carries the SRAMs from the counts, since the timer takes
an SRAM's tied enables as independent pins and squares their duty. Glitch
power is not counted.

8.2 Release 1.0
---------------

Release 1.0 draws the power listed in the following table over the window,
with the SRAMs from their counts (run power-baseline-1). The figure at the
typical corner in ``func``, 138.6 mW, is the reference of release 1.1.

======  ===============  ============  ============
Mode    Typical (mW)     Slow (mW)     Fast (mW)
======  ===============  ============  ============
func    138.6            117.0         169.2
shift   85.5             71.6          104.0
======  ===============  ============  ============

At the typical corner in ``func`` the clock trees take 39.3 mW (tiles 27.5,
block 11.7), the tiles' bin registers 19.5 mW, their drain registers 15.9 mW,
the rotators 11.7 mW, the lag adders and selects 11.7 mW and the SRAMs
23.3 mW. Sign-off's block figure is 113.5 mW (signoff-top-9). It is 10% below
the flat figure at the timer's SRAM power (124.8 mW), because it counts each
tile at the tile's own run, which ends in 734 cycles without strobes, and the
SRAMs over the whole run, including power-up.

8.3 Plan of release 1.1
-----------------------

Release 1.1 must draw at least 10% less than release 1.0 by the same
measurement, 124.7 mW or less, with every target of release 1.0 held. The
candidates are listed in the following table, with the saving estimated from
power-baseline-1 or measured on a trial layout, and their cost. W1 and W4
together are estimated at 13 to 15 mW against the 13.9 mW needed, so W2 is
measured before the target is claimed.

====  ============================================  ==================  ==============================================
ID    Change                                        Saving (mW)         Cost and risk
====  ============================================  ==================  ==============================================
W1    Drain registers loaded once a block and       12 to 14,           A 72-to-1 read-out multiplexer per drain bit
      read out through a multiplexer, instead of    estimated from the  in place of the 1,440 shift multiplexers of a
      shifting 72 times a block. Their clock gates  drain registers'    tile, so area about even. The drained word is
      then open six cycles a block, not 78.         clock share and     registered after the multiplexer, with the
                                                    their gated trees   select one cycle ahead, so ``drain_*`` keeps
                                                                        its timing. The drain order and protocol are
                                                                        unchanged and checked by the tile's bench.
W2    Each tile clock buffer sized to its loads:    about 9, from the   Mean insertion 0.37 ns longer (2.33 to 2.70 ns
      the smallest of ``sg13g2_buf_2``, ``_4`` and  tree and global     at global route), which the block's tile
      ``_8`` that keeps its loads' slew within      route estimates     branches absorb up to about 0.50 ns. Worst
      0.15 ns at the slow corner on placement       (run cts-size-1)    clock pin 0.192 ns at global route against
      estimates. The tree builder had left 1,286                        0.230 ns; the tile's 0.3 ns port skew
      of a tile's 1,336 clock buffers at                                (0.2496 ns in release 1.0) is seen only once
      ``sg13g2_buf_8``, most driving three or four                      routed. Flow change only; 4.8% less tile cell
      registers.                                                        area.
W4    Clock gate on the SRAM read registers of the  about 1             A new clock gate, test enable on ``scan_en``,
      block, opened by the registered read enable.                      enable that follows drains and detector
                                                                        reads.
====  ============================================  ==================  ==============================================

Three candidates were set aside. Holding the bin registers' data at zero
while their gate is shut saves about 6 mW on a trial tile (power-trial-1)
but needs 1,440 two-input gates a tile, 3.4 points of tile utilization,
while the band leaves 0.4 and W1 and W2 together free at most 1.7 (design
review, P10). Holding the drain registers' data at zero raised their power
on the same trial, since each opening then toggles the data from zero and
back. The coherent SRAMs' reads are already skipped on a block that opens a
bank, and fewer accesses would need two blocks summed in the tile, which
doubles the drain registers.

W1 and W2 were built first. At the tree stage, without parasitics, they take
the block's flat figure from 116.3 to 90.7 mW, 22% less, and W1 alone to
94.1 mW, 19% less (run power-trial-2), so W4 was not built. Routed and
signed off, the tile with W2 failed its 0.3 ns port skew at 0.502 ns (run
r12), so W2 is off until its ungated branch is balanced again after sizing.
Release 1.1's figure comes from its routed and signed-off layouts
(section 8.4).

Every RTL change keeps both latencies and bit-exactness against the model,
and is followed by coverage and mutants. An enable that follows the sample
stream is covered by the stopped-stream bench (``ddm_top_stop_tb``), which
stops the stream for 6,000 cycles and more across a map's end, a ring update,
a status read and both resets. Synchronizers, reset synchronizers and the
ring's compute side stay on ungated ``clk``.

8.4 Release 1.1
---------------

Release 1.1, with W1 alone, draws the power listed in the following table
over the same window, with the SRAMs from their counts (run power-final-1
on the layouts of clean-7). At the typical corner in ``func`` it is
112.8 mW, 18.6% below release 1.0's 138.6 mW, so the target of 124.7 mW
or less is met.

======  ===============  ============  ============
Mode    Typical (mW)     Slow (mW)     Fast (mW)
======  ===============  ============  ============
func    112.8            95.7          137.8
shift   86.6             72.6          105.2
======  ===============  ============  ============

The tiles draw 66.9 mW together against 91.0 mW in release 1.0. Their
drain registers fell from 15.9 to 2.1 mW and their clock trees from 27.5 to
13.4 mW, while the read-out added 1.4 mW and the stronger fan-out buffers of
the ECO 2.7 mW. ``shift`` rose by 1.2% to 1.4%. Sign-off's figures fell from
20.93 to 15.65 mW for the tile (signoff-tile-14) and from 113.5 to 90.7 mW
for the block (signoff-top-11).

The layouts of clean-11, after release 1.1, draw 114.8 mW at the typical
corner in ``func`` (power-final-5), 97.4 mW slow and 140.1 mW fast, and
87.0, 73.0 and 105.7 mW in ``shift``, within 0.05 mW of clean-9's
(power-final-3). The SRAMs' share is unchanged at 23.3 mW, so the 2.0 mW
over release 1.1 lie in the cells, whose split between block and tiles was
not read. The figure stays 17.2% below release 1.0.
