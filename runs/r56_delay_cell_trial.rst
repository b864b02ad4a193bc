r56: the delay cells' batch rule on r49's placement
===================================================

r56 runs the tree stage and the global route stage of commit 645c440 on r49's placed database, at eight
threads. It tests the change made after r49: a delay cell comes out only when the latest sink lies below it,
in rounds, rather than all of them at once.

The tree stage equals r49's (2.793 to 3.128 ns, 0.335 ns of skew), since no delay cell came out there. On the
global route the delay cells now stay, but the rounds took out one cell each, and after the eighth the latest
sink stood 0.054 ns later than before the delay cells::

    balance: pass 8, latest sink 3.348 ns, 0 clock cells weakened, 0 passed by
    balance: 1 delay cells above the latest sink taken out        (eight times)
    balance: 367 delay cells before leaf cells, clock gates and sinks more than 0.30 ns ahead, 31 taken out
    balance: pass 0, latest sink 3.402 ns, 139 clock cells weakened, 49 passed by

=================================  =============  =============  =============
Figure (ns)                        r48            r49            r56
=================================  =============  =============  =============
Global route, balanced             2.956-3.256    2.857-3.348    2.972-3.402
Skew, balanced                     0.300          0.492          0.430
Tree transition, balanced          0.449          0.429          0.429
Delay cells                        260            38             405
=================================  =============  =============  =============

At the end of the stage (4,588 s), after the repair and its incremental route, the tree spans 2.942 to 3.431
ns, 0.489 ns of skew, with 0.435 ns of transition, and the same on the saved guides. So the balanced skew comes
back within the gate's 0.436 ns, the latest sink goes over its 3.358 ns, and by the end of the stage the skew
misses too: the latest sink moved 0.029 ns later and the earliest 0.030 ns earlier after the balancing. 82 of the 405
delay cells are clkdlybuf4s15_1, before leaf buffers on trunk nets, whose delay is larger than a clkbuf_1's,
and their sinks pass the latest one by one. The change after r56 takes out every
delay cell with a sink past the limit in each round; it has not been run.
