r59 and r61: the global route stage on r58's tree
=================================================

Both trials run the trial flow's global route stage alone, at seven threads, on trial r58's tree stage
(``8_cts.odb`` of commit 0f6c6ce on r49's placement). r59 runs commit 280c56f, r61 commit eeeb8ad (which holds
75dd361). Both stopped in the incremental route after the balancing with GRT-0183 on the same net, so neither
saved a global route database or reached the gate. Each wrote its balanced database to
``9_groute_balanced_failed.odb`` for the trace.

Changes tried
-------------

- r59: the delay cell before a leaf buffer on a trunk net starts at clkbuf_8 (a smaller step than
  clkdlybuf4s15_1), a second round of delay cells, and the worst register clock pin printed with its driver.
- r61: a swap is also taken back when a clock cell that the swapped cell drives breaks its own transition limit,
  and cells over the limit on the global route take up to three stronger steps.

Results
-------

=================================  =============  =============  =============  =============
Figure (ns)                        r57 (ac96173)  r58            r59            r61
=================================  =============  =============  =============  =============
Latest after strengthening         3.345          3.250          3.250          3.250
Delay cells kept                   389            292            354            360
Global route, balanced             2.972-3.348    2.792-3.252    2.792-3.250    2.950-3.250
Skew, balanced                     0.377          0.460          0.458          0.300
Register clock pins, balanced      0.201          0.296          0.296          0.200
Tree transition, balanced          \-             0.415          0.415          0.415
End of the stage                   2.969-3.375    stopped        stopped        stopped
=================================  =============  =============  =============  =============

In r59 the clkbuf_8 start ended the overshoot (3 delay cells out at insertion, none in the rounds, against 39
and 26 in r58), but the skew stayed at 0.458 ns. The printed pin gave the cause::

    balance: worst register clock pin 0.296 ns at u_sequencer.u_desc1.u_macro/clk1, driven by clk_core_leaf_1 (sky130_fd_sc_hd__clkbuf_1)

The earliest sinks were SRAM clock pins behind clkbuf_1 leaves, already over the leaf limit on the global
route, so every delay cell before those leaves broke the limit and came out. r61's restore steps and the check
on driven cells took the pins to 0.200 ns, the delay cells went in, and the balanced tree reads 2.950 to 3.250
ns with 0.300 ns of skew, the best of the trial flow so far and 0.108 ns, 0.136 ns and 0.036 ns inside the
gate before the end-of-stage drift (r57: +0.020 and +0.054 ns).

GRT-0183
--------

In r58, r59 and r61 the incremental route after the balancing stopped on the same net, after disabling the rule
on three others to relieve congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_tap_3_9_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_branch_3_36_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_branch_5_112_out
    [ERROR GRT-0183] Net clk_core_branch_5_156_out: heap underflow during 3D maze routing.

``clk_core_branch_5_156_out`` runs from ``clk_core_branch_5_156`` (clkbuf_16 at 1886.0, 1471.5 um, 10 um
below the SRAM ``u_check.u_lim0``, which spans y 1481.8 to 1898.3 um) to the leaf ``clk_core_leaf_518``
(clkbuf_16 at 1886.0, 1909.4 um, just above it), with the diode ``ANTENNA_3122``. The trunk has to go round
the macro, through the crowded region 5 where run r10's incremental route stopped the same way. In r57 the same
net had a clkbuf_4 leaf and no diode and was routed. A full global route of r61's balanced database, tried as a
fallback, ended in congestion (GRT-0116), so a full route is no way out. The tree stage's branch for a leaf
across a macro, and the diode on that trunk, are the open leads; neither was changed.
