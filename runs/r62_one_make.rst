r62: one make of the trial flow, stopped at the gate on the latest sink and the skew
===================================================================================

r62 is ``make signoff FLOW_TRIAL=1 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` of commit d091086 in a fresh clone with
an empty build folder, at eight threads, started at 14:58 UTC with no waiver, beside trial r63 at seven threads.
It was not restarted. The global route stage ran through, with no GRT-0183 after the balancing for the first time
since r57, and the run stopped at the trunk pass's gate, 1 h 31 min in::

    route: tree on the global route: clock        sinks    min_ns   mean_ns    max_ns   skew_ns max_slew_ns
    clk_core     10969     2.793     3.205     3.424     0.630       0.252
    clk_lite       101     3.104     3.196     3.296     0.192       0.199
    all                    2.793               3.424     0.630
    tree_slew_ns 0.429 u_cross.lane[0].u_lane.stage1_bank[8].u_gate.u_cell/CLK
    route: on the saved guides: clk_core 2.793 to 3.424 ns, skew 0.630 ns, tree transition 0.429 ns
    Error: route_trunks.tcl, 72 route: the tree misses its gate: latest sink 3.424 ns, skew 0.630 ns, ...

The detailed route, the repair stage and sign-off did not run, so r62 gives no sign-off, ``check-trunks``,
``check-clocks``, power or register-pin figures of its own. Trial r64 takes its global route on to sign-off's
groups with the gate waived (``r63_route_and_repair_trials.rst``).

Stages
------

=====================  ========  ===========================================================
Stage                  Time      Note
=====================  ========  ===========================================================
synthesis to 7_placed  12 min    the netlist and placement of r49 and r57
tree stage             1,567 s   r57: 2,090 s
global route stage     3,131 s   r57: 5,532 s; no GRT-0183 (r58, r59 and r61 stopped there)
=====================  ========  ===========================================================

Tree
----

Commit d091086 moves the branch of every leaf beyond a macro row, over a macro, to the nearest gap of that row:
22 branches of ``clk_core`` moved, by up to 361 um. The net of ``clk_core_branch_5_156``, on which r58, r59 and
r61 stopped with GRT-0183, now starts at the gap between ``u_check.u_lim0`` and ``u_check.u_lim1``, and the
incremental route after the balancing ended without error.

=================================  =============  =============  =============
Figure (ns)                        r57            r61            r62
=================================  =============  =============  =============
Tree stage, balanced               2.793-3.128    2.628-3.131    2.745-3.206
Global route, before the restore   3.345          3.337          3.453
Global route, after strengthening  3.345          3.250          3.386
Balanced                           2.972-3.348    2.950-3.250    2.792-3.390
End of the stage                   2.969-3.375    \-             2.793-3.424
Skew at the end                    0.406          \-             0.630
Tree transition at the end         0.435          \-             0.429
Delay cells                        389            360            912
=================================  =============  =============  =============

Two things miss the gate:

- The skew is one sink. The SRAM clock pin ``u_frame_in.u_ft.u_macro/clk1`` arrives at 2.793 ns, and the next
  earliest sink at 2.993 ns, which would give 0.431 ns. The tree stage had left that pin's leaf
  ``clk_core_leaf_173`` at clkdlybuf4s25_1 (3.086 ns, 0.222 ns of transition on placement). On the global route
  the restore took the leaf three steps stronger, the limit of commit 75dd361, to clkbuf_1, where the pin still
  saw 0.249 ns against the leaf limit of 0.20 ns, so no delay cell could go before it.
- The latest sink. At the tree stage it is now a channel leaf behind a gap branch (``u_check.lim_rdata[7]``
  behind ``clk_core_leaf_510`` and ``clk_core_branch_5_115`` at the gap between ``u_sequencer.u_desc0`` and
  ``u_check.u_lim0``, 3.198 ns, with 0.46 ns on the branch's trunk of about 780 um). The tree stage balanced every
  other path up to it, 0.067 ns later than r61's tree, and the global route stage then ended 0.136 ns later than
  r61's. r61's tree stage read those nets at the straight distance through the macro, and its global route stage
  strengthened the few channel paths that came out late. The latest sink at the end, ``u_sequencer.queue_index
  [2][3]``, sits behind the delay cell ``clk_core_delay_898`` (clkbuf_1), which the balancing had left just under
  the latest (3.390 ns), and which the repair after it moved up by 0.034 ns, as in r57.

Setup at ss on the global route is +0.11 ns (``u_regs.rdata_q[7]``) and hold +0.10 ns at both fast corners.

Fixes
-----

Commit 329f045 takes the three causes on: a branch at a gap hangs from its column buffer, a tap stage earlier;
cells over their limit on the global route take stronger steps until they are within it; and weakened cells and
delay cells keep their subtrees 0.03 ns under the latest sink on the global route. Trial r65 runs its tree stage
and global route stage on r62's placement (``r63_route_and_repair_trials.rst``).
