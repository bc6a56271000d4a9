.. ----------------------------------------------------------------------------
.. top-route.rst : block from placement to GDS and its sign-off
.. ----------------------------------------------------------------------------

===============================================
Runs top-place-7 to signoff-top-1: block to GDS
===============================================

1. Tile views
-------------

The block now reads views of the routed tile (``6_final.odb``). The abstract
and each Liberty view are written in a session of their own, and each
Liberty session loads one corner, extracts the routed wires and reads the
functional constraints without the input driving cell. The views carry the
tile's clock insertion delay as clock tree paths on ``clk``, as listed in the
following table.

=========  ============  ============
Corner     Early (ns)    Late (ns)
=========  ============  ============
slow       1.003         1.365
typical    0.644         0.819
fast       0.432         0.563
=========  ============  ============

The tile's stage files were brought into date order by touching them stage
by stage, so ``make`` keeps the signed-off tile.

2. Placement with the routed views (top-place-7)
------------------------------------------------

The routed abstract has the tile's Metal5 straps as supply pins, where the
placed one had them as obstructions. ``pdngen`` then could not reach the
Metal1 rails left in the channels between the tiles::

    [WARNING PDN-0178] Remaining channel (3240.4800, 332.4200) - (3261.9000, 363.1000) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

The channels already carried a placement blockage, so their rows are now
removed in the floorplan. The block then placed as before, at 51.1% and with
setup met. Hold misses by 0.64 ns (slow) and 0.41 ns (fast) at the 2P SRAM
data inputs with ideal clocks.

3. Clock tree (top-cts-1 to 3)
------------------------------

The clock enters at the north edge. The tree builder takes the four tiles as
macro sinks and balances them by the insertion delay in their views, so the
tiles' clock pins are reached about 1.3 ns before the block's registers at
the slow corner. The SRAM clock pins are taken off the tree before it is
built and fed by a branch of their own from the clock port (one
``sg13g2_buf_8`` at the port, then one for each SRAM column in the
integrator channel and one for the power row). Delay cells would be added
ahead of that branch while it leads the registers by more than 1 ns at both
corners. It leads by 1.52 ns at the slow corner and only 0.41 ns at the fast
one, so none was added.

The first tree stopped on the stage's own fanout check::

    Error: cts.tcl, 62 3 clock nets over the fanout limit, first clknet_0_u_stream\/gen_entry\[2\].entry_clk (16)

The three 64-flop clocks of the map stream's entries got a root that drives
16 leaf buffers. The stage now splits any clock net over eight loads by
position, each group of eight behind an ``sg13g2_buf_4`` of its own. A first
version used ``insert_buffer`` by pin name, which crashed (signal 11 in
``rsz::insert_buffer_before_loads_cmd``) on the escaped net names, and the
split is now made in the database directly.

4. Global route (top-grt-1)
---------------------------

Global routing has no overflow, with 20% of the resources used (Metal2 32%,
Metal3 44%). Before it, 162 ``sg13g2_antennanp`` diodes are placed beside
the tiles' inputs and beside the gates that the tiles drive. Nets that only
cross a 20 um channel from one tile to the next get none. Repair then added
60 diodes and 83 jumpers, and ``check_antennas`` is clean.

Repair on the global-route wires left one hold miss::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    u_tile0 drain_i[6] -> u_slice0/word_i[6]$_DFF_PN0_/D    -0.032 (fast)

At the fast corner the tiles' registers are clocked about 0.1 ns ahead of the
block's, because the tree was balanced at the slow corner and the tile's
insertion delay scales less between corners than the block's buffers.

5. Detailed route and final layout (top-route-1)
------------------------------------------------

Detailed routing on Metal2 to Metal5 ended with no marker. The antenna check
then found six nets, repair added 14 diodes, and the second pass was clean::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Fill cells close the rows, and the GDS merges the kit's SRAM layouts and the
tile's own ``6_final.gds`` in place of their abstracts. The block holds
564,600 um2 of cells at 52.9% of its free area.

The first sign-off attempt stopped at once in Yosys, because the clock split
named each buffer and its net alike::

    ERROR: Cannot add cell `\clock_split_1' because a signal with the same name was already created

The nets are now named ``clock_split_net_N``. The six nets of the final
database were renamed, and the DEF, netlist and GDS written again, with no
other change.

6. Sign-off (signoff-top-1)
---------------------------

``signoff run signoff/ddm_top.toml --out build/signoff-top-1`` ran whole, with
``patience = 3`` for the block's size, and the tile's passing run named by
the tile's ``[[macro]]`` (``report``). It ended in SIGNOFF FAIL with 23
checks passed, and DRC took 29 minutes::

    SIGNOFF FAIL ddm_top (not signed off): 23 passed; failed: equiv, rtl, crossings, drc, lvs, slack, electrical, record

The failed items are listed in the following table, each with a row in
``signoff/pending``.

=============  ==============================================  ===============================================
Check          Seen                                            Cause
=============  ==============================================  ===============================================
crossings      1,183 crossings with no ``[[crossing]]``        Reset and handshake synchronisers of the ring
               entry; the ``rst_n`` entry matches none         and the two reset inputs are not yet listed.
electrical     3,136 pins over the slew limit (slow), worst    One ``sg13g2_tiehi`` drives the 2,301 unused
               61.93 ns at ``u_control/u_ring/committed``      resets of the ring's register banks, and
               ``RESET_B``                                     repair leaves a constant net alone.
electrical     31 pins over 300 fF (slow), worst               No repair runs after detailed routing.
               ``u_sram_q3/read_data[22]`` 440.3 fF
slack          recovery -0.714 ns on 28 endpoints (slow)       Reset tree of ``sg13g2_buf_1`` from
                                                               ``u_compute_reset_sync``, up to 1.6 ns of slew.
slack          setup -1.707 ns on 48 endpoints (slow),         A ``sg13g2_nand2_1`` in the detector drives
               ``u_detector/collected_q``                      327 fF over 1.26 mm of the integrator
                                                               channel, unbuffered.
slack          hold -0.090 ns (slow) and -0.078 ns (fast),     Tile drain outputs to the slice word
               11 to 31 endpoints                              registers, left by hold repair (RSZ-0064).
lvs            6 faults at the SRAMs' edge: a wire touches     Net that ties every BIST pin of a south-facing
               inner Metal1 at the BIST_MEN pin                SRAM to one ``sg13g2_tielo``.
drc            M1.b 1,130 and M1.e 520 markers, most along     The spine row's top Metal1 rail reaches the
               y = 771 um                                      south edge of the I-row SRAMs.
equiv, rtl     8 of 3,244 macro inputs differ:                 The block's chains end on the tile's scan
               ``u_tile0/scan_in[0]`` to ``[7]``               inputs, which the RTL takes from the ports.
rtl            9 of 5,876 registers undecided                  Left open while the scan inputs differ
               (``u_control.u_code_gen`` jump bits)
record         ``runs/signoff.csv has no row for ddm_top``     No passing run has recorded the block yet.
=============  ==============================================  ===============================================

Design, bench, coverage, mutants, gate simulation, structure, placement,
grid, parasitics, corners, clocks, constraints, exceptions, macros, antenna,
power, IR drop, routing, levels and goals pass, and the DRC decks of the
front end, the wells and the extra rules have no marker. Power is 109.1 mW,
with each tile counted at its own run's 20.9 mW, and the block has 2.39 m of
signal wire. The flow's own figures after routing read
setup +1.52 ns and hold -0.78 ns, far from sign-off's, so they are not used.

A first try at the tie net, ``repair_tie_fanout`` before legalisation, gave
5,370 tie cells and a setup slack of -4.0 ns at placement, and was dropped.

7. Open
-------

Each miss above needs new placement or routing, which is left for the next
round together with the stitched scan clones ("Run scanfix-1: clones on the
chains"). The following changes are planned:

- tie cells in groups of eight loads instead of one for 2,301 resets
- a gap between the rows and the SRAMs' edges, so no rail reaches them
- repair on extracted wires after detailed routing, for slew, capacitance and
  setup, with a stronger reset tree
- delay cells on the tiles' drain nets where hold repair stops
- the block's chains ordered so that the scan ports still feed ``u_tile0``
- crossing entries for the two reset inputs and the ring's synchronisers

The flow's estimates after global routing (setup +0.283 ns, hold -0.032 ns)
were far from sign-off's, so margins alone will not close the block.

.. image:: ddm_top_routed.png
