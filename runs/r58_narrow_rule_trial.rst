r58: the narrow rule at clkbuf_8 on r49's placement
===================================================

r58 runs the tree stage and the global route stage of commit 0f6c6ce on run r49's placed database, at seven
threads, beside run r57. The commit keeps every tree cell between two trunk nets at clkbuf_8 or stronger
(clkbuf_4 joins clkbuf_1 and clkbuf_2 as a narrow cell, and no delay master drives a trunk net), gives the cells
that delay cells leave between two trunk nets the rule again, and makes the lite clock's matching cells clkbuf_8.
The stage stopped in the incremental route after the balancing with GRT-0183, so no global route database was
saved and the gate was not reached.

Tree stage
----------

Two clkbuf_8 matching cells bring clk_lite's mean to 2.831 ns (clk_core 2.911 ns). The balancing kept 55 delay
cells (41 clkbuf_1, 14 clkdlybuf4s15_1), after 19 cells between two trunk nets took the rule again::

    balance: 19 cells between two trunk nets take the narrow rule again
    balance: 6 delay cells above the latest sink taken out
    balance: 55 delay cells before leaf cells, clock gates and sinks more than 0.30 ns ahead, 19 taken out

=================================  =============  =============
Figure (ns)                        r49            r58
=================================  =============  =============
Tree stage, balanced               2.793-3.128    2.626-3.129
Skew, tree stage                   0.335          0.503
=================================  =============  =============

The earliest sinks sit in region 0 behind a clkbuf_8 tap and a clkbuf_8 branch, which the rule no longer lets
the balancing weaken: ``u_frame_in.context_timestamp[21]`` at 2.628 ns through ``clk_core_tap_0_3``,
``clk_core_branch_0_10`` and the clkbuf_2 leaf ``clk_core_leaf_22`` (calibration on the tree stage's placement
estimate). 287 sinks lie more than 0.30 ns ahead of the latest.

Global route stage
------------------

On the global route, once the cells over the transition limit have their stronger drive back, the latest sink
is 0.116 ns earlier than r49's, and the strengthening found nothing to gain::

    r49: balance: strengthening pass 0, 14 clock cells, latest sink 3.366 to 3.345 ns
    r58: balance: 63 clock cells over the transition limit take a stronger drive
    r58: balance: strengthening pass 0, 147 clock cells, latest sink 3.250 to 3.283 ns   (taken back)

=================================  =============  =============  =============
Figure (ns)                        r48            r49            r58
=================================  =============  =============  =============
Routed, before any change          2.853-3.497    2.835-3.583    2.687-3.337
Latest, transition limit restored  3.304          3.366          3.250
Latest after strengthening         3.256          3.345          3.250
Global route, balanced             2.956-3.256    2.857-3.348    2.792-3.252
Skew, balanced                     0.300          0.492          0.460
Register clock pins, balanced      \-             0.201          0.296
Delay cells                        220            0              292
=================================  =============  =============  =============

So the rule moves the latest sink of the global route 0.1 ns below r49's, to r48's level, but the balanced skew
(0.460 ns) stays over the gate's 0.436 ns: the earliest sinks stay at 2.792 ns. 26 delay cells that started at
clkdlybuf4s15_1 before leaf buffers (about 0.37 ns at ss) made their sinks the latest and came out in the
rounds, and 39 more at insertion. The worst register clock pin after the balancing reads 0.296 ns, over the
leaf limit of 0.20 ns; the stage does not say which pin, and the database was lost with the stop.

The incremental route after the balancing then stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_tap_3_9_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_branch_3_36_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_branch_5_112_out
    [ERROR GRT-0183] Net clk_core_branch_5_156_out: heap underflow during 3D maze routing.

GRT-0183 is the global router's stop when its 3D maze search finds no path for a net; run r10 met it too. It
was not traced further here.

What follows (commit 280c56f, trial r59): the delay cell before a leaf buffer on a trunk net starts at clkbuf_8
(a smaller step, with pins 1 um apart) and is weakened from there; the global route stage inserts delay cells in
two rounds and prints its worst register clock pin with its driver; and a stopped incremental route leaves the
balanced database behind for the record.
