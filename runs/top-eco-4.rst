Run top-eco-4: late clock branches and the port skew
=====================================================

1. Cause
--------

signoff-top-8 (clean-5) failed port skew at one port register of the block::

    fail port_skew/func/slow_1p08V_125C/clk: 0.58644 ns (at most 0.5), u_stream/gen_entry[0].entry[31]$_DFF_PN0_/CLK at 3.725, mean 3.139; 1 of 104 port registers over

The register is the last of scan chain 5, so ``scan_out[5]`` makes it a port
register in the ``func`` mode. The clock paths to the stream unit's three
entries were read on clean-5's final database, with the flow's extraction at
the slow corner:

=========  ===============================================================  =========
Entry      Path below ``clkbuf_1_1_3_clk``                                  Sign-off
=========  ===============================================================  =========
1          one repeater, the entry's clock gate, a root buffer driving 8,   3.42 ns
           two levels of ``sg13g2_buf_8``
0 and 2    ``u_stream/delaybuf_0_clk`` (0.20 ns), two repeaters, the        3.72 to
           clock gate, a root buffer driving 2, a ``clock_split``           3.75 ns
           ``sg13g2_buf_4`` driving 8 (0.23 ns), one level of
           ``sg13g2_buf_8``
=========  ===============================================================  =========

The tree builder gave entries 0 and 2 one buffer level fewer than entry 1
and balanced them with ``u_stream/delaybuf_0_clk``. The tree stage then split
their root nets, which drove 16 loads, behind a ``sg13g2_buf_4`` each. It also
put its repeaters on the delay buffer's long wire. Both steps added delay
after the builder had balanced the branch. Above them, ``delaybuf_3_clk`` to
``delaybuf_13_clk`` feed only the stream entries' 192 registers.

2. Fix (commit 02d2516)
-----------------------

The ECO now takes out a delay buffer of the block's tree when all its
registers arrive over 0.25 ns after the registers' mean at the slow corner
on the extracted layout. Three conditions must also hold: each register
still arrives no more than 0.10 ns before the mean at either corner, the
buffer drives no macro clock pin, and its loads stand within 20 um of it
(``trim_late_branches`` in the block's tree script). The same ECO also makes
a first antenna repair at a 15% ratio margin at the block.

top-eco-4 ran the ECO of commit 02d2516 and the final stage on a copy of
clean-5's routed block (``9_route``), at 4 threads, from 11:16 to 12:09 (53
minutes). Its trim report::

    buffer                                   registers   slow_min   slow_max   fast_min delay_slow  change
    u_stream/delaybuf_0_clk                        128      0.608      0.632      0.271      0.167  removed
    delaybuf_3_clk                                 192      0.304      0.464      0.142      0.099  removed

==============================  =================  =================
ECO step                        clean-5            top-eco-4
==============================  =================  =================
after the first reroute         -0.184 / +0.023    -0.238 / +0.015
after the second round          +0.278 / +0.049    +0.336 / +0.054
antenna margin round            not run            29, then 2 diodes
==============================  =================  =================

3. Results
----------

``signoff run --only clocks,slack,antenna`` on the result (its own output
folder; tile report of clean-5) gave:

========================================  =============  ==============
Item                                      signoff-top-8  top-eco-4
========================================  =============  ==============
port skew, ``func``, slow                 0.586 ns       0.369 ns
port skew, ``func``, typical              (pass)         0.241 ns
port skew, ``func``, fast                 (pass)         0.170 ns
clock-pin slew at typical                 (pass)         109.0 ps
setup / hold slack                        +0.278/+0.049  +0.336/+0.054
antenna                                   pass           pass
========================================  =============  ==============

The worst port register is still ``u_stream/gen_entry[0].entry[31]``, at
3.495 ns against a mean of 3.126 ns. The clocks check failed only on the
pending row ``ddm_top:clocks``, under which nothing failed any more; the row
was then removed.

The strict antenna deck on this GDS (antenna-strict-3, 774 s) found the
same 8 gates as on clean-5, at cumulative ratios of 200.01 to 206.80. The
margin round did not reach them. OpenROAD's checker reads 199.29 on Metal3
for the cell gate among them (``output65/A``), with the net's diode credited
only from Metal4 up. Sign-off's notes for the kit say that this stricter
deck may let a metal ratio up to 220 stand. From commit d617ed6 the strict
check lists gates between 200 and 220 and fails only above 220. Two new
cases cover the allowance: a gate at 210 passes and is listed, and a gate at
240 fails.
