r63 to r66: trunk pass, detailed route and repair stage on r57's and r62's global routes, and two tree trials
=============================================================================================================

Four trials follow the one make r62 (``r62_one_make.rst``). r63 and r64 take the stages after the gate on a
copy of a run's build folder, with the gate waived for the trial alone (``TRIAL_GATE_WAIVE``, which no release
run uses): r63 on r57's global route (latest sink waived), r64 on r62's (latest sink and skew waived). r65 and
r66 run the tree stage and the global route stage on r62's placement. Each names the commit of its scripts; a
stage run again after a fix names both.

r63: r57's global route
-----------------------

Commit d091086, seven threads. The trunk pass, with met3 and met4 blocked in front of the 1,097 macro pins for
the trunk-alone route, left no marker on the 469 trunk nets, and the signal route after it left none, where r60
(the same global route, no blockages) had four at the read pin of ``u_check.lim0_rdata[8]``::

    trunks: met3 and met4 blocked in front of 1097 macro pins for the trunk route
    route: the trunk pass left 0 markers on trunk nets
    route: the signal route left 0 markers, 0 of them on trunk nets
    route: 114 nets break the antenna rule

The repair stage's clock ECO read the routed tree at 2.966 to 3.460 ns, 0.494 ns of skew and 0.467 ns of
transition. r57's tree was built under the rule of ac96173, and the ECO's delay-cell step applied the narrow rule
of 0f6c6ce to it: 156 cells between two trunk nets went to clkbuf_8 and 218 of the 469 trunk nets changed. The
ECO's report::

    target                limit_ns  before_ns   after_ns  verdict
    latest sink              3.470      3.460      3.425  met
    skew                     0.570      0.494      0.782  short by 0.212 ns
    tree transition          0.450      0.467      0.467  short by 0.017 ns
    register clock pins      0.225      0.236      0.219  met
    hold ff_n40C_1v95_aged       0.071      0.039          0.039            0.063
    hold ff_n40C_1v95            0.069      0.038          0.038            0.062
    hold endpoints under 0.06 ns 10, buffers 10, left 0

The 0.06 ns hold target of 55aac6c ran here for the first time: 10 scan and data inputs took a buf_1. The ECO
wrote "repaired" with the skew over the cap, and commit 38325b1 now stops the stage when a target that was met
goes short. The trunk routes of the 218 nets then left 35 markers, and the passes took the marker nets from 29
to 8, 6 and 6, ending on 8 markers between the input and output trunks of three clkbuf_8 cells
(``clk_core_branch_3_36``, ``clk_lite_column_5_1``, ``clk_core_branch_5_17``). Around each one every met3 and
met4 track within a few microns held a signal routed by the first route, so the output trunk could leave only
across the input's via stack.

Commit 6a97114 clears the signal wires within 5 um of each trunk marker before the pass, and the signal route
after the trunk route routes them again. The repair stage was run again from the detailed route::

    trunks: 136 signal nets within 5.0 um of 35 trunk markers lose their wires
    trunks: 11_eco_clock_trunks_again_1 left 2 markers for a trunk route, 261 for the signal route, 4394 on no trunk
    trunks: 5 signal nets within 5.0 um of 2 trunk markers lose their wires
    trunks: 11_eco_clock_trunks_again_2 left 0 markers for a trunk route, 255 for the signal route, 4394 on no trunk
    eco: route clock.0 left 0 markers

The 4,394 markers "on no trunk" are signal wires under the macro pin blockages, which this commit still laid
in the repair stage; 38325b1 lays them only where the pin's net has no wire. The repair rounds that follow route
their changed trunks the same way (round 0: 6 trunk markers, 0 after one pass; rounds 1 and 2: 1 and 3, 0
after one and two passes), and every signal route of the stage ended with 0 markers. The last round left two
nets over the antenna rule to the reports.

.. image:: r63_layout.png
   :alt: final layout of trial r63

The final database went through the sign-off command's layout and timing groups (``signoff run --only
routing,antenna,drc,lvs,parasitics,slack,clocks,electrical`` with its own ``--out``), ``check-trunks`` and
``check-clocks``. The other groups did not run. This is the first tree of the trunk rule since r47 with DRC,
LVS, routing and slack clean, and the first database of the project on which ``check-trunks`` passes::

    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        56 of 56 items passed
    PASS  clocks       20 of 20 items passed
    PASS  electrical   25 of 25 items passed
    PASS  parasitics   4 of 4 items passed
    FAIL  antenna      2 nets break an antenna rule: net24776 on met2 at sram_input_527229/A (ratio 1222.37,
                       at most 400.00), clk_core_branch_3_58_out on met3 at clk_core_leaf_261/A (ratio 537.80)
    trunks: 469 trunk nets and 4463 leaf nets in final.odb
    check-trunks: PASS every trunk net on met3 and met4 at double width
    clocks: ss_100C_1v60_aged func clk_core: skew 0.795 ns over 0.6 ns
    check-clocks: FAIL 4 clock targets missed in final.odb

=======================================  ===========  ===========  ===========
Figure                                   r21          r47          r63
=======================================  ===========  ===========  ===========
Setup at ss_100C_1v60_aged (func)        +0.061 ns    +0.640 ns    +0.723 ns
Hold at ff_n40C_1v95                     +0.042 ns    +0.050 ns    +0.044 ns
Hold at ff_n40C_1v95_aged                +0.045 ns    \-           +0.056 ns
Hold at tt_025C_1v80                     +0.125 ns    \-           +0.129 ns
Insertion at ss (check-clocks)           3.441 ns     3.452 ns     2.624 to 3.420 ns
Skew at ss (check-clocks)                0.542 ns     0.429 ns     0.795 ns
Register clock pin transition at tt      97 ps        152.5 ps     138 ps
Trunk faults (check-trunks)              2,709        85           0
=======================================  ===========  ===========  ===========

What r63 shows and what it does not:

- Item by item, the trunk route rules now hold on a whole die: no trunk net was given back, every trunk marker of
  the trunk pass and of the repair stage's trunk routes was cleared by a trunk-alone route, and the final
  database has every one of the 469 trunk nets on met3 and met4 at double width.
- The skew is the clock ECO's: the routed tree read 0.494 ns before it and 0.782 ns after its narrow rule widened
  156 cells of a tree built before that rule. A run of one commit has no such cells; 38325b1 stops the stage
  when it happens.
- The antenna miss is two nets that the repair stage's last round left to the reports; the round limit, not a
  rule, ended the repair.
- The tree is r57's, which missed the gate on its global route, and the run mixes commits (d091086 up to the
  detailed route, 6a97114 after it). It is a trial, not a release candidate. Power, the function groups and the
  record did not run.

r64: r62's global route
-----------------------

r62's tree has 798 trunk nets (469 in r57's), since the delay cells before leaf buffers start at clkbuf_8 and
sit between two trunk nets. Eight threads.

The first trunk pass (commit 6a97114) left three markers in two places and kept them through three passes, and
the stage stopped:

- ``clk_core_column_1_6_out`` against VDD at (575.53, 1079.29) um. The strap move shifted the column buffer by
  -3.22 um in each pass, but with every other cell locked the legalizer put it back on its old site each time, so
  the marker never moved.
- ``clk_core_branch_1_59_out`` against ``clk_core_tap_1_17_out`` on met3, a short across the input pin's via
  stack of the clkbuf_8 ``clk_core_branch_1_59``, whose input and output trunks both leave toward the west.

Commits d77fc09, 46c03c7 and fd60214 let the non-clock cells within 15 um of a moved cell make room, route again
the trunk nets within 5 um of a trunk marker with the marker's nets, and mirror a cell whose own input and output
trunks meet in a marker. With them (fd60214) the trunk pass ended after one pass::

    route: the trunk pass left 2 markers on trunk nets
    trunks: 5 trunk nets within 5.0 um of 2 trunk markers lose their wires
    trunks: clk_core_column_1_6 stands -3.22 um from its place before the move
    trunks: 1 cells beside the moved ones made room
    trunks: clk_core_branch_1_59 is mirrored from R0 to MY for clk_core_tap_1_17_out and clk_core_branch_1_59_out
    trunks: 10_droute_trunks_again_1 left 0 markers for a trunk route, 0 for the signal route, 0 on no trunk

The signal route left no marker (126 nets break the antenna rule). On the routed wires the clock ECO read 2.736
to 3.523 ns, 0.788 ns of skew and 0.468 ns of transition, against 2.793 to 3.424 ns and 0.630 ns on the global
route. One delay cell before a leaf took the skew to 0.529 ns; the latest sink stayed at 3.520 ns, over the cap
of 3.5 ns, with no stronger drive on its path::

    latest sink              3.470      3.523      3.520  short by 0.050 ns
    skew                     0.570      0.788      0.529  met
    tree transition          0.450      0.468      0.468  short by 0.018 ns
    register clock pins      0.225      0.230      0.219  met

The first trunk route of the repair stage (two changed trunk nets) then stopped in the detailed router with
``[ERROR DRT-1231] Pin u_cross.rule[11].field_bank[0].bits[8]$_DFF_PN0_/RESET_B does not have access point``.
The flop did not move, and no trunk shape lies near its pin, which sits under a VSS strap's via stack. The
router's pin access is run with met3 as the bottom routing layer in that session. The cause was not traced
further, and the stage, the final database and sign-off did not run.

r65 and r66: tree stage and global route stage on r62's placement
-----------------------------------------------------------------

Commit 329f045 hangs each branch at a gap from its column buffer, a tap stage earlier (r65). Its tree stage
balanced to 2.628 to 3.133 ns (0.505 ns), against r62's 2.745 to 3.206 ns: the channel leaves are no longer the
latest sinks. Its global route stage stopped in the diodes' incremental route with GRT-0232: the first global
route gave up the trunk rule on eight of the eleven branch nets at the middle north gap (x 1308.7 to 1434.3 um),
where the clock input nets enter too. Commit e390c11 lets a gap take at most six branches and sends the rest to
the next nearest gap with room (r66). That sent two branches for leaves over ``u_check.u_lim0`` 1.4 mm west to
the gap at x 540 um, and r66's tree stage balanced to 2.815 to 3.438 ns (0.623 ns), with 0.568 ns at the input of
``clk_core_leaf_522``. r66 was stopped at the start of its global route stage. Commit 72c6dcd sends a branch from
a full gap only to the gap on the other side of the macro that its leaves stand over (r67).

r67 (commit 72c6dcd, eight threads) is the first tree of the trial flow since r48 to meet the gate's skew and
transition at the end of the global route stage with no GRT-0183 and no stop, and it misses the latest sink:

=================================  =============  =============  =============
Figure (ns)                        r61            r62            r67
=================================  =============  =============  =============
Tree stage, balanced               2.628-3.131    2.745-3.206    2.628-3.140
Global route, after strengthening  3.250          3.386          3.354
Balanced                           2.950-3.250    2.792-3.390    3.054-3.354
End of the stage                   \-             2.793-3.424    3.002-3.411
Skew at the end                    \-             0.630          0.409
Tree transition at the end         \-             0.429          0.436
Worst register clock pin           0.200          0.249          0.200
Delay cells                        360            912            482
=================================  =============  =============  =============

Against the gate of 3.358, 0.436 and 0.451 ns it misses the latest sink by 0.053 ns, on ten sinks. The SRAM pin
that made r62's skew now takes its stronger leaf and a delay cell. The latest sink at the end,
``u_cross.rule[13].x_index[1]``, sits behind the delay cell ``clk_core_delay_142`` (clkdlybuf4s15_1, 0.49 ns)
before a clock gate: the balancing left it 0.03 ns under the latest, and the repair and incremental route after
the balancing moved it up by 0.057 ns, more than the margin. Setup at ss on the global route is +0.42 ns and
hold +0.10 ns at both fast corners; two nets lost the trunk rule in the first global route (GRT-0273), where r65
lost eight.

The trunk pass of the same commit then ran on r67's global route with the latest sink waived for the trial. Of
its 626 trunk nets one kept a marker through three passes, and the stage stopped::

    route: the trunk pass left 1 markers on trunk nets
    trunks: clk_core_tap_7_17 moves -1.84 um off the VSS strap at x 2896.28 um
    trunks: clk_core_tap_7_17 stands 0.00 um from its place before the move
    trunks: 0 cells beside the moved ones made room
    trunks: left clk_core_column_7_5_out met3 Metal Spacing at (2896.2900, 1468.9650) against VSS

The legalizer again put the moved cell back, this time with no non-clock cell within 15 um to make room, 10 um
below the north macro row. The strap move needs a place that it checks before it commits, not only a shift.
The detailed route did not run.
