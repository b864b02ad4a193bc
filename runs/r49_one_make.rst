r49: one make of the trial flow, stopped at the gate
====================================================

r49 is ``make signoff FLOW_TRIAL=1 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` of commit f22f648 in a fresh clone with
an empty build folder, at eight threads, started at 02:50 UTC with no waiver. It was not restarted. It stopped
at the trunk pass's gate, 1 h 53 min in, on the skew::

    route: on the saved guides: clk_core 2.851 to 3.349 ns, skew 0.498 ns, tree transition 0.435 ns
    Error: route_trunks.tcl, 72 route: the tree misses its gate: skew 0.498 ns, skew 0.498 ns on the saved guides
    flow: 10_droute_trunks FAILED, see build/lionrock_spc/logs/10_droute_trunks.log

So the detailed route, the repair stage and sign-off did not run, and r49 gives no sign-off, ``check-trunks``,
``check-clocks``, power or register-pin figures.

Stages
------

=====================  ========  ===========================================================
Stage                  Time      Note
=====================  ========  ===========================================================
synthesis to 7_placed  9.4 min   placement equal to r21's and r47's, so r48's tree stage
                                 started from the same database
tree stage             1,287 s   built tree equal to r48's (3.128 ns latest sink)
global route stage     4,905 s   r48: 2,524 s at six threads beside other jobs
=====================  ========  ===========================================================

Tree
----

=================================  =============  =============
Figure (ns)                        r48            r49
=================================  =============  =============
Tree stage, balanced               2.822-3.128    2.793-3.128
Tree stage skew                    0.307          0.335
Global route, after strengthening  3.256          3.345
Global route, balanced             2.956-3.256    2.857-3.348
End of the stage                   2.941-3.271    2.851-3.349
Skew at the end                    0.330          0.498
Tree transition at the end         0.449          0.435
Register pins at the end           0.210          0.212
Delay cells                        260            38
Setup at ss, hold at ff (flow)     +0.25, +0.10   +0.35, +0.10
=================================  =============  =============

Against the gate of 3.358, 0.436 and 0.451 ns, r49 meets the latest sink by 0.009 ns and the transition by
0.016 ns, and misses the skew by 0.062 ns.

Cause
-----

Commit f22f648 keeps clkbuf_1 and clkbuf_2 off cells between two trunk nets. On the global route the balancing
then weakened 2,076 cells in its first pass (r48: 1,313), and the strengthening of the cells above the latest
sinks took the latest sink from 3.366 ns only to 3.345 ns. The delay cells before early leaves then failed as a
batch::

    balance: 375 delay cells moved the latest sink and were taken out
    balance: 0 delay cells before leaf cells, clock gates and sinks more than 0.30 ns ahead, 31 taken out

31 cells made their own sinks the latest and were taken out one by one. The latest sink then stood 0.003 ns
later than before the delay cells, and the batch rule took out all 375 others, although the latest sink lay
below none of them: with all of them out it stayed at 3.348 ns. Without those delay cells the earliest sinks
stay 0.5 ns ahead. The fix (commit 645c440) takes a delay cell out only when the latest sink lies below it; trial
r56 runs it on r49's placement.

What r49 does not show: any of the marker rule, the strap move or the clock ECO on a tree of the present plan.
