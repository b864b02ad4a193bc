r39 to r46: calibration, delay cells, the last balancing and a clock ECO
=========================================================================

Runs r26 to r38 judged each tree on one figure, the global route stage's on the trunk wire's RC, which had never
been compared with sign-off on a tree routed to the trunk rule. We measured that difference, set a gate for the
detailed route from it, and tried three fixes to the trial flow on r21's placement: delay cells on the earliest
sinks, the last balancing after the signal repair, and the outer centre buffers moved toward their columns. A
clock ECO for the routed database was tried on r22's detailed route. The full run that follows is r47 (its own
record); r44 and r45 were its first starts, stopped in their tree stage and their placement when r40 showed
the better centre placement and a review found the hold loss behind the delay cells.

Calibration
-----------

r21's final global route database was timed with ``flow/lionrock_spc/trial/calibrate.tcl`` at ss_100C_1v60_aged,
with met3 and met4 at the trunk wire's RC, and r22's final database on sign-off's ss SPEF. r22 is r21's tree on
r22's trunk pass, and the two files time the same 10,969 register clock pins. ``scripts/calibration_table.py``
gives:

===============  ========  ========  ==========
Figure (ns)      Estimate  Sign-off  Difference
===============  ========  ========  ==========
Latest sink      3.500     3.542     +0.042
Earliest sink    2.969     3.010     +0.041
Skew             0.531     0.532     +0.001
Tree transition  0.496     0.520     +0.024
===============  ========  ========  ==========

Sink by sink the difference averages +0.030 ns (standard deviation 0.046 ns, from -0.154 to +0.160 ns). On
sign-off's latest path it grows down the tree:

==========================================  ========  ========  ==========
Pin                                         Estimate  Sign-off  Difference
==========================================  ========  ========  ==========
clk_core_input_0/X                          0.665     0.635     -0.030
clk_core_centre_3/X                         1.160     1.160     +0.000
clk_core_column_1_4/X                       1.700     1.718     +0.018
clk_core_root_3_6/X                         2.070     2.109     +0.039
clk_core_tap_3_5/X                          2.418     2.483     +0.065
clk_core_branch_3_41/X                      2.942     3.055     +0.113
u_cross.rule[4].y_index[7]$_DFF_PN0_/CLK    3.405     3.542     +0.137
==========================================  ========  ========  ==========

The gate is the cap less the light reading less a margin for the routes: 3.40 ns, 0.51 ns and 0.45 ns
(specification, "Calibration and gate"). The trunk pass's gate was seen to fail on r37's figures::

    route: the tree misses its gate: latest sink 3.411 ns, skew 0.628 ns, tree transition 0.507 ns

On the gate, r33, r36 and r37 all miss (see the runs table). With the measured difference added, r37 would
reach 3.453 ns, 0.629 ns and 0.531 ns at sign-off, within 0.1 ns of each cap, so a full run was called for once a
tree met the gate.

The earliest sink
-----------------

r37's earliest sink is not a flop. It is the lockup latch ``scan_lockup_7``, which opens on the falling edge,
and the tree passes that edge about 0.4 ns faster than the rising one (3.213 ns rising at its pin, 2.783 ns
falling). Its flops alone start at 2.865 ns. The latch shares a leaf with flops, so no drive change can delay it
alone. The balancing now puts a delay cell between the leaf and a sink that is far ahead of its leaf, as well as
before leaf cells and clock gates whose sinks are all more than 0.30 ns ahead of the latest.

Trials
------

Each trial ran the trial tree stage and global route stage directly at four threads. r39 reused r37's tree
stage. "Before" is the global route after the repair and the diodes, "balanced" after the last balancing, "end"
the stage's saved database, all on the trunk wire's RC.

=====  ======================================  ======================  ======================  ======================
Run    Change                                  Before                  Balanced                End
=====  ======================================  ======================  ======================  ======================
r39    balancing after the repair, swaps in    2.777-3.739 (0.962)     2.777-3.330 (0.553)     2.777-3.453 (0.676)
       the incremental route, 179 delay cells  0.845                   0.458                   0.472
r40    r39 with the latch's delay cell and     2.756-3.552 (0.796)     3.073-3.373 (0.300)     3.015-3.370 (0.355)
       outer centres pulled a quarter out      0.588                   0.458                   0.458
=====  ======================================  ======================  ======================  ======================

Figures are min-max (skew) and tree transition, in ns. Two more trials ended at the tree stage. r41 pulled the
outer centres half of the way out and balanced to 2.716 to 3.239 ns (0.523 ns) with 0.543 ns at an outer
centre's input. r42 kept them at the spine, in r37's grid, and balanced to 2.942 to 3.278 ns (0.336 ns) with
0.441 ns; its global route was stopped. r40 used 337 delay cells at the global route (400
clkbuf_1 and one clkdlybuf4s25_1 with the tree stage's) and met the gate on the latest sink and the skew (0.355 ns against 0.51). Its
tree transition missed the gate by 0.008 ns, at ``clk_core_centre_outer3_3/A``. The tree stage ends with a
picture of the tree, whose save stopped r40's and r41's first tree stages on the offscreen display after their
databases were saved; both were taken on from the saved database.

In r39 the stage's end lost 0.123 ns against the balanced tree on two flops. Their leaf sits in the north
channel above DESC0, and its branch in the band below: the branch net came back from the incremental route with
2.1 mm of guides around the SRAM. With the swaps inside the incremental route, every net of a swapped cell is
routed again. r40 lost 0.003 ns on the latest sink and 0.058 ns on the earliest there, so the latest sink meets
the 0.03 ns asked of the last routes and the earliest does not.

Trial r46 made the swaps before the incremental route, on r40's tree stage, so that the router would take only
the delay cells' nets and moved cells again. In the stage it ended as r40 did (3.015 to 3.373 ns, 0.357 ns,
0.458 ns). Timed again in a new session on its saved guides, it read 2.811 to 3.370 ns (0.559 ns): 176 tree cells
had a pin outside their nets' guides, and the branch net ``clk_core_branch_5_112_out`` into the north channel
read 0.052 ns of transition where r40's read 0.344 ns. Swapping those cells to another master and back inside an
incremental route on r46's database changed nothing. The flow went back to the swaps inside the incremental
route, with a hold and setup repair after the balancing and the tree timed again on the saved guides for the
gate. r40's saved guides give its in-stage figures exactly.

On a placement estimate of the global route databases at all four corners in both modes (worst slack in ns,
both modes alike but at ss):

=====================  ===============  ===============  ===============
Corner                 r21 setup, hold  r39 setup, hold  r40 setup, hold
=====================  ===============  ===============  ===============
ss_100C_1v60_aged      +1.122, +0.309   +1.054, +0.370   +1.324, +0.384
tt_025C_1v80           +3.717, +0.051   +3.774, +0.106   +3.611, +0.124
ff_n40C_1v95           +4.330, +0.011   +4.399, +0.019   +4.267, +0.001
ff_n40C_1v95_aged      +4.263, +0.012   +4.334, +0.038   +4.195, +0.021
=====================  ===============  ===============  ===============

r40 spends 0.010 ns of hold at ff_n40C_1v95, which the repair after the balancing is there to give back.

Setup and hold
--------------

The flow's own figures at the end of the stage, on the platform RC:

=====  ===========  ============  ======================================
Run    Setup (ss)   Hold (fast)   Worst setup endpoint
=====  ===========  ============  ======================================
r21    +0.39        \-            \-
r37    +0.22        +0.06         ``u_regs.rdata_q[6]``
r39    +0.37        +0.04         ``u_cross.cnt_xdrop_n[0]``
r40    +0.55        +0.02         ``u_cross.cnt_xdrop_n[0]``
=====  ===========  ============  ======================================

With the repair after the last balancing, the register read multiplexer is no longer the worst path.

Clock ECO on r22's route (r43)
-------------------------------

The trial repair stage now starts with a clock ECO (``eco_clock.tcl``). We ran it on r22's detailed route, whose
flow extraction gives 3.018 to 3.552 ns. It strengthened five branches on the latest paths, one step each,
and found no stronger drive that helped further:

==========================  ===========  ===========  =================
Cell                        Before       After        Latest sink (ns)
==========================  ===========  ===========  =================
clk_core_branch_3_41        clkbuf_4     clkbuf_8     3.552 to 3.548
clk_core_branch_3_19        clkbuf_4     clkbuf_8     3.548 to 3.537
clk_core_branch_3_63        clkbuf_4     clkbuf_8     3.537 to 3.529
clk_core_branch_3_25        clkbuf_4     clkbuf_8     3.529 to 3.517
clk_core_branch_5_129       clkbuf_2     clkbuf_4     3.517 to 3.505
==========================  ===========  ===========  =================

The 9 nets of those cells lost their wires. The trunk nets among them were routed alone on met3 and met4 and the
rest with the signals (0 markers). On the new route's extraction the tree gives 3.018 to 3.499 ns, 0.481 ns of
skew and 0.520 ns of tree transition (at ``clk_core_column_3_7/A``, behind a buf_16 centre buffer, which the ECO
cannot strengthen). ``check-trunks`` found the same 36 faults before and after; the changed nets all pass. The
ECO inserted no delay cell here, since the skew was already under its target. Not run on this database: the
antenna rounds, sign-off and ``check-clocks``.

Not done
--------

* r42's global route was stopped once r40's pull was taken into the flow.
* No trial of this record reached a detailed route. The trials' hold on the routed wires and their clock power
  are not measured here.
