.. ----------------------------------------------------------------------------
.. top-route-2.rst : block's second and third pass to GDS
.. ----------------------------------------------------------------------------

===================================================
Runs top-route-2 and top-route-3: block to GDS again
===================================================

1. What changed since signoff-top-1
-----------------------------------

Both passes start from a new synthesis of the block (ring crossing fixes of
commit c6f19aa) and read the views of the tile of signoff-tile-5, which now
carry the tile's routed wires (run record top-eco-1). The flow changes are
listed in the following table, each against the miss of signoff-top-1 that
called for it.

===========================================  =================================================
Miss in signoff-top-1                        Change
===========================================  =================================================
setup -1.707 ns, recovery -0.714 ns,         the routed reports read extracted wires, and a
31 pins over their capacitance limit         repair stage (``10_eco``) follows detailed routing
one tie cell on 2,301 resets (61.9 ns)       ties split into groups of at most 24 loads within
                                             100 um (393 ties added)
M1.b and M1.e along the I row, LVS faults    rows cut 1 um short of every macro
at six SRAM edges
``u_tile0/scan_in`` in equiv and rtl         chains 0 to 7 enter the tiles first
===========================================  =================================================

2. Second pass (top-route-2)
----------------------------

The tile views now place the tile's registers 1.9 ns behind its clock pin at
the slow corner, and the block's register tree grew to 3.65 ns to meet them.
The SRAM branch stayed at three buffers, so it led the registers by 1.93 ns
(slow) and 0.60 ns (fast). After detailed routing, setup missed by 1.102 ns.
A timing run on the routed database with its own SPEF gave the misses listed
in the following table.

==============================================  ==========  ==================
Endpoints                                       Count       Worst
==============================================  ==========  ==================
SRAM read enables (``B_MEN``, ``B_REN``)        15          -1.102 ns
``u_detector/collected_q``                      6
others (``u_tile2/rst_n``, steering, slice 2)   3
==============================================  ==========  ==================

The SRAM read data had 3.55 ns of setup slack and the SRAM inputs 0.53 ns of
hold slack at the fast corner, so the branch led by more than the SRAMs
need. The worst path also had a ``sg13g2_buf_2`` driving 0.48 pF with 1.5 ns
of slew, inside the Liberty limit of 2.5 ns.

The repair stage reached -0.457 ns on its estimate, but the run was lost:
``eco.tcl`` was edited while the stage ran, OpenROAD read the changed file
(``invalid command name "10_eco"`` on its last line), and make deleted the
database. The pass was not taken further.

3. Third pass (top-route-3)
---------------------------

Two changes went in (commit 7129a74): the SRAM branch is tuned at the slow
corner, and the block's ``repair_design`` keeps half the slew limit and 80%
of the capacitance limit. A delay cell now also follows any hold endpoint
that repair leaves. The figures are listed in the following table, from the
flow's extraction (setup slow, hold at both corners).

==============  ===========  ===========  ===========  ============
Stage           Setup (ns)   Hold slow    Hold fast    Utilization
==============  ===========  ===========  ===========  ============
clock tree      +0.330       +0.065       +0.064       53.23%
global route    +0.190       -0.277       -0.079       53.45%
detailed route  -0.010       +0.051       -0.005       53.45%
repair, final   +0.218       +0.061       +0.044       53.47%
==============  ===========  ===========  ===========  ============

One ``sg13g2_dlygate4sd3_1`` ahead of the branch brought its lead to 1.28 ns
(slow) and 0.32 ns (fast). The hold miss at global route (tile 3's drain
outputs to ``u_slice3``, left by ``repair_timing`` with RSZ-0064) was gone
after routing. The repair stage added 16 buffers and resized 38 cells for
slew and capacitance, resized one for setup and added 10 hold buffers, then
routed the block again with 0 markers and 0 antenna violations. The pass took
35 minutes from floorplan to the final database at four threads.

The block's GDS merge stopped with exit 8 on the kit's SRAM layouts, whose
BITKIT edge and corner cells are empty; the merge now names them in
``GDS_ALLOW_EMPTY``.

.. image:: ddm_top_routed.png

4. Sign-off of the third pass (signoff-top-2)
---------------------------------------------

``signoff run signoff/ddm_top.toml`` on top-route-3 took 25 minutes. DRC,
LVS, equivalence (``equiv`` and ``rtl``), crossings, antenna, IR drop,
recovery, hold and slew pass. The rows of signoff/pending for those checks
had nothing left under them. The three misses are listed in the following
table.

====================  ========================================  ==============================================
Check                 Seen                                      Cause
====================  ========================================  ==============================================
slack, setup          -0.355 ns on 3 endpoints,                 the flow's extraction read +0.218 ns: sign-off
                      ``u_slice2/partial_q[9]`` to              takes the slow corner's capacitance 12% above
                      ``u_slice2/sum_q[20]``                    the nominal rules, the flow did not
electrical,           ``u_sram_i1/u_macro/B_DOUT[2]``           the same 12%
capacitance           66.2 fF, limit 64 fF
clocks, slew          167 ps at the typical corner, limit       two leaf nets of the steering unit's frozen
                      150 ps, on 6 register clock pins          clock, long wires behind one ``sg13g2_buf_8``
====================  ========================================  ==============================================

A script that wrote one SPEF a corner with the capacitance scaled as sign-off
scales it then read -0.36 ns on ``u_slice2/sum_q[20]`` and the 66 fF pin,
as sign-off did. In the same script, a buffer at the centre of each leaf
whose registers saw more than 0.19 ns of clock slew at the slow corner (two
leaves, 0.22 ns before) brought them to about 0.04 ns before rerouting.

5. Repair rounds on scaled wires (top-eco-2, top-eco-3)
-------------------------------------------------------

The repair stage was run twice more on the routed database of top-route-3,
with the scaled wires, the clock leaf buffers and the tile's views written
with scaled wires as well. Both rounds were judged by the flow's own
extraction after the full reroute, and neither was signed off. The figures
are listed in the following table.

==========  ====================================  ==============  =============
Run         Repair                                Estimate        After reroute
==========  ====================================  ==============  =============
top-eco-2   25 buffers, 69 resized (slew, cap),   +0.292 ns       -1.186 ns
            35 hold buffers; new nets without
            any wire (EST-0027)
top-eco-3   as top-eco-2 with placement           +0.232 ns       -0.866 ns
            estimates for new nets; 51 buffers,
            135 resized, 20 hold buffers
==========  ====================================  ==============  =============

In top-eco-2 the worst path after the reroute was ``u_control/sample_taken``
to the steering unit's ``word_onehot``, with nets of 0.17 to 0.25 pF that
repair had not touched. In top-eco-3 it was slice 2 again, with buffers
driving 0.26 to 0.29 pF. The full reroute of the crowded integrator channel
moves these nets by more than the repair gains, so each round that changes
many cells loses more than it mends. Global-route estimates for the new nets
could not be had on the routed database (EST-0005), and a buffer inserted
after the incremental global route had started crashed the placer (SIGFPE in
``pointOffMacro``).

Those changes were taken out of the flow again. The landed block is
top-route-3 with signoff-top-2, made by the flow of commit 7129a74, and its
three misses stand in signoff/pending. The next pass should scale the wires
from the first repair after routing onwards, so that the block is repaired
once with the right capacitance, and should reroute only the nets that
repair changed.

6. Project checks on the landed layouts (own-checks-2)
------------------------------------------------------

``make own-checks`` on signoff-tile-5 and signoff-top-2 gave the results in
the following table.

=======================  ======================================================  ======
Check                    Result                                                  Status
=======================  ======================================================  ======
flat timing              setup -0.355 ns (the slice 2 path), hold -0.292 ns      fail
                         slow and -0.195 ns fast at the tile drain outputs
clock insertion          4.054 ns slow, 1.683 ns fast at the sample registers    pass
utilization, channels    tile 53.0%, block 53.5%, channels 20.16 um              pass
current density          tile at most 21.1% of a limit, block at most 23.2%      pass
clock slew               the SDC sets no clock-path slew limit                   n/a
=======================  ======================================================  ======

The first current-density run failed the block's Metal5 at 106.9% of the
limit (2.14 mA/um). The resistor lay on a tile's Metal5 strap, a supply pin
of the abstract that the DEF does not hold, and the script judged it at the
layer's minimum width of 0.20 um. The script now reads the supply pins of
placed macros from their LEF (``--macro-lef``), and the same resistor reads
0.194 mA/um over the strap's 2.20 um (9.7%). A LEF without supply pins is
refused.

Flat hold disagrees with the block's sign-off, which reads at least +0.020
ns at the same tile outputs through the tile's views. The tile's internal
clock path reads about 0.1 ns earlier flat than its fast view gives, and 256
drivers at the tile boundary have no parasitics in the flat run. Which of
the two is right is not settled, so the flat figure stands as a miss.

The scan shift simulation on both final databases gave 17 passed, 0 failed
(scan-shift-2), and the four-state simulation 6 passed, 0 failed
(four-state-2).

.. image:: ddm_top_routed.png
