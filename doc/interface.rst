.. ----------------------------------------------------------------------------
.. interface.rst : ports, ring registers and access rules
.. ----------------------------------------------------------------------------

======================================
Camphor-DDM interface
======================================

1 Top ports
===========

All ports of ``ddm_top`` are listed in the following table. Inputs marked with
a clock are sampled on its rising edge, and outputs change only after it.
Budgets count from the mean clock arrival at the port registers.

=====================  ===  =====  ======  ==========  =========  ================================================
Port                   Dir  Width  Edge    Clock       Budget     Use
=====================  ===  =====  ======  ==========  =========  ================================================
``clk``                in   1      north                          compute clock
``rst_n``              in   1      north   async                  compute reset, active low
``sample_in_strobe``   in   1      west    ``clk``     2.9 ns     sample valid, one cycle
``sample_in_i``        in   2      west    ``clk``     2.9 ns     I, sign and magnitude
``sample_in_q``        in   2      west    ``clk``     2.9 ns     Q, sign and magnitude
``steer_valid``        in   1      west    ``clk``     4.1 ns     residual valid
``steer_data``         in   32     west    ``clk``     4.1 ns     residual phase, 2^-32 cycle
``steer_ready``        out  1      west    ``clk``     4.1 ns     high while the compute domain is out of reset
``sample_out_strobe``  out  1      east    ``clk``     3.3 ns     ``sample_in_strobe`` 10 cycles later
``sample_out_i``       out  2      east    ``clk``     3.3 ns     ``sample_in_i`` 10 cycles later
``sample_out_q``       out  2      east    ``clk``     3.3 ns     ``sample_in_q`` 10 cycles later
``map_tdata``          out  32     north   ``clk``     4.4 ns     map cell power
``map_tvalid``         out  1      north   ``clk``     4.4 ns     beat valid
``map_tlast``          out  1      north   ``clk``     4.4 ns     last beat of a map
``map_tready``         in   1      north   ``clk``     4.4 ns     sink ready
``ring_clk``           in   1      north                          ring clock
``ring_rst_n``         in   1      north   async                  ring reset, active low
``ring_si``            in   1      north   ``ring``    18 ns      ring serial in
``ring_shift``         in   1      north   ``ring``    18 ns      shift the chain one bit
``ring_capture``       in   1      north   ``ring``    18 ns      load status into the chain
``ring_update``        in   1      north   ``ring``    18 ns      commit the configuration part
``ring_so``            out  1      north   ``ring``    18 ns      ring serial out, a register
``scan_en``            in   1      west    static                 scan shift enable
``test_mode``          in   1      west    static                 test mode, bypasses reset synchronizers
``scan_in``            in   9      west                20 ns      scan chains 0 to 7 west, chain 8 north
``scan_out``           out  9      east                20 ns      scan chains 0 to 7 east, chain 8 north
=====================  ===  =====  ======  ==========  =========  ================================================

2 Tile ports
============

The ports of ``ddm_tile`` are listed in the following table. Their budgets are
the tile's own, half the period on each side (4.07 ns).

======================  ===  =====  ==============================  ===========================================
Port                    Dir  Width  Edge                            Use
======================  ===  =====  ==============================  ===========================================
``clk``                 in   1      north, beside the I SRAM        compute clock
``rst_n``               in   1      north, beside the I SRAM        reset from the top's synchronizer
``west_strobe``         in   1      west                            sample valid
``west_i``, ``west_q``  in   2      west                            sample
``west_code``           in   1      west                            chip of this sample, delayed 4L samples a tile
``west_dump``           in   1      west                            first sample of a block
``west_epoch``          in   1      west                            first sample of an interval
``west_steer_valid``    in   1      west                            rotator word valid
``west_steer_data``     in   32     west                            rotator word
``east_*``              out  same   east, facing the west pins      the chain to the next tile
``drain_valid``         out  1      north, beside the I SRAM        partial sum valid
``drain_epoch``         out  1      north, beside the I SRAM        the drained block began an interval
``drain_i``             out  10     north, beside the I SRAM        partial sum, I
``drain_q``             out  10     north, beside the I SRAM        partial sum, Q
``scan_en``             in   1      west                            scan shift enable and clock gate test enable
``scan_in``             in   8      west                            scan chains
``scan_out``            out  8      east                            scan chains
======================  ===  =====  ==============================  ===========================================

2.1 Sample chain through a tile
-------------------------------

``east_strobe``, ``east_i`` and ``east_q`` repeat ``west_strobe``,
``west_i`` and ``west_q`` two cycles later, in every state, because these
registers have no reset. ``east_dump`` and ``east_epoch`` repeat the west
inputs two cycles later and are low during reset. ``east_code`` goes with the
sample on ``east_*`` and is the chip that arrived on ``west_code`` 4L strobes
earlier, or 0 if fewer than 4L strobes have arrived since the reset.
``east_code`` is defined only with ``east_strobe``. A tile ignores
``west_dump``, ``west_epoch`` and ``west_code`` without a strobe, and it
ignores a strobe that was on ``west_strobe`` while ``rst_n`` was low. A strobe
in the first cycle after ``rst_n`` rises is taken.

2.2 Word chain through a tile
-----------------------------

Each tile keeps the last eight words that arrived on ``west_steer_*``. A word
that arrives pushes the oldest kept word out, and that word leaves on
``east_steer_*`` two cycles later with ``east_steer_valid`` high. Of the last
eight words, in order of arrival, the tile takes rotator A's phase, frequency,
rate and spacing, then rotator B's. The kept words are zero after a reset,
and until eight words have arrived these zero words are pushed out east with
``east_steer_valid`` high, as the chain needs.

A tile loads its two rotators from these words on the next ``west_epoch``
sample after a word arrived, and not again until a new word arrives. Words
must not arrive between tile cycles -1 and 6 of that epoch sample.

The top sends 32 words in 32 consecutive cycles, tile 3's eight first and tile
0's last, so each tile keeps its own eight. Word w (0 to 31) is slot w mod 8 of
tile 3 - floor(w / 8).

2.3 Drain
---------

After a ``west_dump`` sample on ``west_*`` in tile cycle 0, ``drain_valid`` is
high in tile cycles 11 to 10 + 6L and low otherwise. Word m of the drain is lag
floor(m / 6), bin m mod 6, as 10-bit two's complement values. ``drain_epoch``
is constant during a drain. A compute reset during a drain ends it at once.
``drain_epoch``, ``drain_i`` and ``drain_q`` are defined only with
``drain_valid``.

3 Configuration ring
====================

3.1 Chain layout
----------------

The chain holds ``RING_BITS`` = 1174 bits, numbered from ``ring_so``. Bit 0
is on ``ring_so``. Each ``ring_shift`` cycle moves bit b + 1 to bit b and
``ring_si`` into bit 1173, so the controller sends bit 0 first and reads bit 0
first. Every field is sent least significant bit first. The fields are listed
in the following table.

==============  ========================  ======  =============================================
Bits            Field                     Part    Meaning
==============  ========================  ======  =============================================
15:0            ``missed_count``          status  freezes without a pending set while tracking
31:16           ``overflow_count``        status  maps dropped because the stream was busy
47:32           ``map_count``             status  maps that started to stream, modulo 2^16
48              ``tracking``              status  a set has been loaded since the compute reset
49 + 128r       ``rotator[r].phase``      config  32 bits, r = 0 to 7, in 2^-32 cycle
81 + 128r       ``rotator[r].frequency``  config  32 bits, phase step per sample
113 + 128r      ``rotator[r].rate``       config  32 bits, frequency step per sample
145 + 128r      ``rotator[r].spacing``    config  32 bits, bin offset step per sample
1073            ``code_phase``            config  32 bits, chip number 31:22, fraction 21:0
1105            ``code_rate``             config  32 bits, chips per sample times 2^32
1137            ``prn_index``             config  5 bits, PRN ``prn_index`` + 1
1142            ``length``                config  12 bits, coherent interval in blocks
1154            ``incoherent_count``      config  16 bits, intervals per map
1170            ``power_shift``           config  4 bits, right shift before squaring
==============  ========================  ======  =============================================

Rotator r is rotator A of tile r / 2 for even r and rotator B of tile
(r - 1) / 2 for odd r.

3.2 Ring controls
-----------------

The controls are sampled on ``ring_clk`` while the ring domain is out of reset,
and ignored while it is in reset.

- ``ring_shift`` shifts the chain one bit.
- ``ring_capture`` loads the status part from the newest status copy. If
  ``ring_shift`` is high in the same cycle, the capture is taken and the shift
  is not.
- ``ring_update`` commits the configuration part as it stands. The commit
  happens at once, or, while a transfer holds the committed set, as soon as the
  hold ends (within 12 ``ring_clk`` cycles).

The controller must keep ``ring_shift`` and ``ring_capture`` low in the cycle
of each ``ring_update`` and for the 16 ``ring_clk`` cycles after it, so that
the chain still holds the set when a delayed commit takes it. A set is
pending in the compute domain within 12 ``ring_clk`` cycles after its commit,
plus 33 ``clk`` cycles if a freeze falls in that time. If a second update is
committed before the first was captured, only the newer set is applied.

4 Steering link
===============

``steer_data`` is a carrier phase residual in units of 2^-32 cycle. A transfer
happens in a cycle with ``steer_valid`` and ``steer_ready`` both high.
``steer_ready`` is high whenever the compute domain is out of reset, so the
link never stalls in operation. The newest residual replaces an older one that
was not yet used. A transfer in the cycle in which the freeze sample is on
``sample_in_*`` is kept for the next freeze, and the freeze of that cycle
uses the residual that was waiting before it.

5 Access rules and order
========================

Where two requests can meet on one resource, the outcome is listed in the
following table. Assertions in the RTL check the rules marked as such.

================================================  ==========================================================
Meeting                                           Outcome
================================================  ==========================================================
2P SRAM, port A write and port B read, one cell   never happens: a slice writes a cell three cycles after
                                                  reading it, once a block, and the detector reads the other
                                                  bank (assertion in ``ddm_sram_2p``)
2P SRAM, port B, slice read and detector read     the slice has port B while its tile drains, the detector
                                                  waits in those cycles
1P SRAM, detector and stream                      one owner at a time by the ping-pong state, swapped only
                                                  when the stream is idle (assertion in ``ddm_top``)
1P SRAM, detector read and write                  fixed alternating slots: a word is read, then written three
                                                  cycles later, never both in one cycle
steering words against the epoch                  words are sent in the 32 cycles after the freeze, so every
                                                  tile holds its words over 130 cycles before its epoch sample
ring update against a transfer in flight          remembered and committed when the hold ends, then sent
ring set arriving during freeze and send          captured after the send, pending for the next freeze
residual arriving in the freeze cycle             kept for the next freeze
map finished while the previous map streams       dropped, ``overflow_count`` rises, next map starts clean
capture and shift in one ring cycle               capture taken, shift ignored
================================================  ==========================================================

6 Integration notes
===================

- A compute reset truncates a map in flight without ``map_tlast``. The sink
  must discard a partial map after a reset of the correlator.
- ``sample_out_*`` is never disturbed by a reset of this correlator, so the
  next correlator of the chain keeps its timing.
- ``rst_n`` must be held low at least 16 ``clk`` cycles with ``sample_in_*``
  driven, and ``ring_rst_n`` at least 4 ``ring_clk`` cycles.
- After power-up, the ring controller shifts in a set and pulses
  ``ring_update``. The first map starts at the first epoch that loads it, and
  after the first compute reset the same happens without a new update.
