r57: one make of the trial flow, stopped at the gate on the latest sink
=======================================================================

r57 is ``make signoff FLOW_TRIAL=1 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` of commit ac96173 in a fresh clone with
an empty build folder, at eight threads, started at 06:47 UTC with no waiver, beside trials r58 and r59 at seven
threads. It was not restarted. It stopped at the trunk pass's gate, 2 h 22 min in, on the latest sink::

    route: tree on the global route: clock        sinks    min_ns   mean_ns    max_ns   skew_ns max_slew_ns
    clk_core     10969     2.969     3.166     3.368     0.399       0.212
    clk_lite       101     3.068     3.177     3.375     0.307       0.154
    all                    2.969               3.375     0.406
    tree_slew_ns 0.435 u_cross.slot[9].bank[1].u_commit_gate.u_cell/CLK
    route: on the saved guides: clk_core 2.969 to 3.368 ns, skew 0.399 ns, tree transition 0.435 ns
    Error: route_trunks.tcl, 72 route: the tree misses its gate: latest sink 3.375 ns, latest 3.368 ns on the saved guides

So the detailed route, the repair stage and sign-off did not run, and r57 gives no sign-off, ``check-trunks``,
``check-clocks``, power or register-pin figures. The commit's changes after r49 that it exercised are the delay
cells' rounds (every late cell out in each round) and the three-corner session procedure of the global route
stage; the trunk rule on a delay cell's input net and the detailed route's stop on signal markers come after the
gate and did not run.

Stages
------

=====================  ========  ===========================================================
Stage                  Time      Note
=====================  ========  ===========================================================
synthesis to 7_placed  15 min    equal to r49's (synthesis statistics and tree stage alike)
tree stage             2,090 s   equal to r49's: 2.793 to 3.128 ns, 38 delay cells
global route stage     5,532 s   r49: 4,905 s
=====================  ========  ===========================================================

Tree
----

=================================  =============  =============  =============
Figure (ns)                        r49            r56            r57
=================================  =============  =============  =============
Global route, after strengthening  3.345          3.345          3.345
Delay cells kept                   0              405            389
Global route, balanced             2.857-3.348    2.972-3.402    2.972-3.348
Skew, balanced                     0.492          0.430          0.377
End of the stage                   2.851-3.349    2.942-3.431    2.969-3.375
Skew at the end                    0.498          0.489          0.406
Tree transition at the end         0.435          0.435          0.435
=================================  =============  =============  =============

The rounds now work as meant: one round took out the 24 delay cells whose sinks had passed the latest, and the
latest sink came back to 3.348 ns with 389 delay cells kept (339 clkbuf_1, 5 clkbuf_2, 45 clkdlybuf4s15_1)::

    balance: 24 delay cells above the latest sink taken out
    balance: 351 delay cells before leaf cells, clock gates and sinks more than 0.30 ns ahead, 31 taken out

The balanced tree (2.972 to 3.348 ns, 0.377 ns) meets every gate. The repair after the balancing and its
incremental route then moved the latest sink of clk_core by 0.020 ns and that of clk_lite by 0.054 ns (3.321 to
3.375 ns), 0.017 ns over the gate's 3.358 ns. On the saved guides the latest clk_core sink,
``u_frame_in.context_timestamp[61]``, sits behind the delay cell ``clk_core_delay_364`` (clkdlybuf4s15_1,
0.419 ns) before the clkbuf_4 leaf ``clk_core_leaf_57``, through the clkbuf_4 branch ``clk_core_branch_1_41``.
The skew (0.406 ns against 0.436 ns) and the tree transition (0.435 ns against 0.451 ns) pass.

What r57 shows: the balancing meets the gate, and the end of the stage misses it on the latest sink because
the drift after the balancing (+0.020 and +0.054 ns) meets sinks that the balancing left right at the latest.
The present rule leaves the tree no margin there. The larger cause is the latest sink on the global route
itself: after the strengthening it is 3.345 ns, 0.095 ns later than trial r58's (3.250 ns) on the same
placement (``r58_narrow_rule_trial.rst``), whose narrow rule of commit 0f6c6ce keeps delay masters off trunk
nets.
