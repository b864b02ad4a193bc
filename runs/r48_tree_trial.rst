r48: the input stage and the leaf limit on r47's placement
==========================================================

r48 is a trial of commit a888864's tree stage and global route stage on r47's placed database, at six threads
beside other jobs (tree stage 2,150 s, global route stage 2,524 s). It ends at the global route and is judged on
the gate that the specification derives from the calibration points r22 and r47.

Cause and fix
-------------

r47's worst tree pins were the port net and the input nets. On its sign-off SPEF at ss the port's buf_4 drove
six buf_16 inputs at 0.441 ns, and the input buffer with four outer centre buffers gave them 0.472 ns, where the
one with two gave 0.386 ns. The input stage became a clkbuf_16 (input pin 7.5 fF against 13.3 fF, the same
transition on the input nets), and each class of centre buffers is split into groups of nearly equal size of at
most three, so ``clk_core`` has seven input buffers.

r47 also failed sign-off on six register clock pins at 152.5 ps at tt (0.253 ns at ss), behind gates weakened
to sdlclkp_1. The balancing's leaf limit went from 0.23 to 0.20 ns, from the tt/ss ratio of those pins on r47's
sign-off (0.635 at most above 0.2 ns) and the estimate's light reading there (0.023 ns).

Result
------

=================================  =============  =============
Figure (ns)                        r47            r48
=================================  =============  =============
Built tree, latest sink            3.237          3.128
Tree stage, balanced               2.923-3.239    2.822-3.128
Global route, balanced             3.072-3.373    2.956-3.256
End of the global route stage      3.015-3.370    2.941-3.271
Skew at the end                    0.355          0.330
Tree transition at the end         0.458          0.449
Register pins at the end           0.264          0.210
Delay cells                        393            260
=================================  =============  =============

The worst tree pin is now ``clk_core_leaf_21/A``, a leaf in a channel at the end of a branch net, no longer an
input net. On the saved guides the figures are the same (2.941 to 3.271 ns, 0.449 ns). Against the gate of
3.358 ns, 0.436 ns and 0.451 ns the tree passes with 0.087, 0.106 and 0.002 ns to spare. Setup at the slow
corner on the global route's estimate is +0.25 ns.

The worst tree pin sits at the balancing's own limit of 0.45 ns: ``clk_core_branch_0_10`` was weakened to
clkbuf_1 up to it. The global route stage's balancing limit is therefore 0.43 ns from the commit after this
trial, 0.02 ns under the gate; that change was not run before run r49. The
register pins end 0.010 ns over the leaf limit after the repair and the incremental route that follow the
balancing; the clock ECO's limit of 0.225 ns on the routed extraction covers that.

Trunk pass
----------

The trunk pass of commit f22f648 ran on r48's global route as a test of the marker passes and the strap move,
on this tree, which still has clkbuf_1 and clkbuf_2 cells between trunk nets. It passed the new gate::

    route: on the saved guides: clk_core 2.941 to 3.271 ns, skew 0.330 ns, tree transition 0.449 ns
    route: the trunk pass left 29 markers on trunk nets
    trunks: pass 1 routes 27 nets of 10_droute_trunks again
    trunks: clk_core_delay_256 moves -1.38 um off the VSS strap at x 2299.20 um
    trunks: 10_droute_trunks_again_1 left 31 markers for a trunk route, 0 for the signal route, 0 on no trunk
    trunks: pass 2 routes 30 nets of 10_droute_trunks_again_1 again
    trunks: clk_core_branch_3_31 moves 1.84 um off the VSS strap at x 1376.44 um

We stopped it in its second pass, once the move and the legalisation had run. The trunk pass left 29 markers on
this tree, against 105 on r47's.
