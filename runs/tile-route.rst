.. ----------------------------------------------------------------------------
.. tile-route.rst : tile from placement to GDS and its sign-off
.. ----------------------------------------------------------------------------

===========================================
Runs tile-route-1 to 3: tile to GDS
===========================================

1. Flow
-------

The tile is taken from its placed database to GDS by four stages, each
saving a database (``make tile-final``).

===============  ==========================  ==================================================
Stage            Database                    Steps
===============  ==========================  ==================================================
clock tree       ``7_cts.odb``               scan enable tree, clock tree, constraints read
                                             again, repair of design, setup and hold
global route     ``8_grt.odb``               route on Metal2 to Metal4, repair on its wires,
                                             antenna diodes
detailed route   ``9_route.odb``             route, antenna check and repair
final            ``6_final.odb``, ``.gds``   fill cells only, DEF, netlist, GDS by KLayout
===============  ==========================  ==================================================

Setup is repaired with a margin of 0.25 ns and hold with 0.08 ns. Both corners
are loaded, so hold repair works at the fast corner.

2. First route and sign-off
---------------------------

The first routed tile (tile-route-1) had no router marker and no antenna, and
``signoff run signoff/ddm_tile.toml --out build/signoff-tile-1`` failed on the
items in the following table.

================  ===================================================  =============================================
Check             Seen                                                 Cause and fix
================  ===================================================  =============================================
structure, rtl,   ``drivers that can fight: east_steer_data[12]``,     Synthesis tied ``scan_out[0]`` with the same
gatesim, equiv    words displaced in bit 12, 20 registers differ       cell as 20 constant inputs. Stitching moved
                                                                       the port and left that net under the port's
                                                                       name, which the netlist joined to the port.
                                                                       The net is now renamed.
electrical        ``clkbuf_0_u_rotator_a/step_clk[0]/X 16 (at most     One level of 300 um clusters. The tree now
                  8)``                                                 uses 150 um trunk spacing, and the clock tree
                                                                       stage stops on any clock net over eight pins.
electrical        ``74 ports meet logic with no buffer``               ``buffer_ports`` in the placement stage.
slack             setup -0.048 ns at four bin registers                Setup margin raised from 0.05 to 0.25 ns.
routing, drc      ``Min_Area/Metal2: 9112``, ``M2.d: 14831``           Extraction dropped the router's patches
                                                                       before the database was written. Views are
                                                                       now written first.
================  ===================================================  =============================================

Before the tree, ``scan_en`` was one net of 3,814 pins with a slew of 93 ns,
because case analysis keeps repair off a constant net. Repair at global route
then ran six minutes without an iteration (tile-grt-1). The clock tree stage
now frees ``scan_en`` for one ``repair_design``, which builds 666 buffers.

3. Second sign-off
------------------

On tile-route-2 (``--out build/signoff-tile-2``) every check passed but two.
Clock pin slew was 159.7 ps at the typical corner on 16 of 3,774 pins (limit
150 ps), on the word store's clock, whose leaves were ``sg13g2_buf_2``. Hold
slack at the fast corner was 1.8 ps. The leaves are now ``sg13g2_buf_4``
(160 ps of slew at the slow corner with placement estimates, against 254 ps)
and the hold margin is 0.08 ns. The record check needs a row in
``runs/signoff.csv``.

4. Third sign-off
-----------------

The third routed tile (tile-route-3) gave SIGNOFF PASS with 27 checks passed,
in a run with ``--record`` that wrote ``runs/signoff.csv``. The three runs
compare as follows, with sign-off's figures.

==================  ==============  ==============  ==============
Figure              signoff-tile-1  signoff-tile-2  signoff-tile-3
==================  ==============  ==============  ==============
Setup slack (ns)    -0.048          +0.235          +0.176
Hold slack (ns)     +0.012          +0.002          +0.041
Clock slew (ps)                     159.7           125.2
Clock latency (ns)                  1.97            1.93
Cells                               19,839          19,929
Utilization         51.9%           52.7%           52.9%
DRC markers         15,980          0               0
Failed checks       11              2               0
==================  ==============  ==============  ==============

Power is 20.9 mW on the testbench's workload and the static IR drop is 0.05%
against the tile's 2.0%. Of the growth from 362,300 um2 at placement to
403,400 um2, the clock tree takes 1,336 buffers, the scan enable tree 666 and
hold repair 299 delay cells.

4. Not checked
--------------

The flow's own timing after routing (``9_route.rpt``) reads setup about
1.7 ns better than sign-off, so only sign-off's figures are used. The block's
views of the tile are written from this routed database (see "Runs top-place-7
to signoff-top-1", section 1).

.. image:: ddm_tile_routed.png
