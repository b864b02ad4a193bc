r26 to r38: a clock tree for the trunk rule's wires
===================================================

Release 1.4's tree was built and balanced on wires that break the trunk rule, and on trunks held to met3 and
met4 (run r22) it missed two caps: 3.542 ns of insertion and 0.520 ns of transition. These runs build a new tree
in the trial flow (``make FLOW_TRIAL=1``), all from r21's placement unless named otherwise, and judge it at the
tree stage and on the global route with the trunk wire's RC, as the specification's tree plan asks. None of them
reached the detailed route: r29 and r30 were full runs stopped in their tree stage, r31 a trial stopped with
r30, and the trials r26 to r28 and r32 to r38 end at the global route by design.

The runs share r21's placement (commit 271720c's flow up to detailed placement), since the RTL is frozen and
the trial flow changes no stage before the tree but synthesis, whose netlist differs only in two names. Each
trial ran the trial tree stage and global route stage directly, at four threads. Figures are the flow's own, at
ss_100C_1v60_aged with 5% OCV: the tree stage's on its placement estimate, the global route's on the routed
guides with met3 and met4 at the trunk wire's RC.

Trunk capacitance of run r22
----------------------------

The trunk pass of r22 gave its 616 trunk nets 8.1% more capacitance than r21's single route (21,996 against
23,776 fF in sign-off's ss SPEF) for 1.8% more path. We compared both final databases and SPEFs net by net and
against every neighbouring wire. Three causes add up to most of the rise:

* Signals on the next met4 track. The held trunks' obstructions were grown by 0.15 um a side, so a met4 signal
  could run 0.47 um from a trunk's edge, where the rule asks 0.6 um. r22 has 10,614 um of such side run, r21
  406 um, and the trunks' same-layer met4 coupling rises by about 630 fF. Trial r24 removed that run and took
  back only 316 fF, since part of the coupling only replaces ground capacitance.
* More and wider metal at the pins. The trunk pass reaches pins and makes short hops on 0.6 um met3 where r21
  used 0.14 um met1 and met2: 12% more metal area, 2.2 times as many met3 and met4 pieces under 5 um (4,619 to
  10,253) and 43% more via3 (1,779 to 2,548 cuts). A fit over all 1,232 nets of both runs gives +481 fF to the
  move from met1 and met2 and +432 fF to the extra via3.
* Trunks beside trunks. Routed alone, the trunks share more channels: their coupling to each other rises from
  539 to 990 fF.

The supply straps, the wire width (0.600 um on every met3 and met4 piece in both runs) and the long met3 runs
(0.153 against 0.154 fF per um) do not change. The three nets named in the review:

==========================  ============  ============  ============  ============  ============  ============
Figure                      input_0 r21   input_0 r22   centre_3 r21  centre_3 r22  root_3_6 r21  root_3_6 r22
==========================  ============  ============  ============  ============  ============  ============
Path met4 / met3 (um)       951 / 61      965 / 83      5 / 395       25 / 455      10 / 81       12 / 84
Path met2 / met1 (um)       16 / 16       0 / 0         31 / 38       0 / 0         5 / 0         0 / 0
Cuts mcon/via/via2/via3     7/7/5/6       6/6/6/5       12/8/6/2      11/11/11/8    2/2/2/2       2/2/2/4
Ground C (fF)               105.1         103.5         61.0          67.4          15.5          16.5
Coupling C (fF)             57.0          88.2          18.0          20.0          5.0           5.9
Total C (fF)                162.1         191.7         79.0          87.4          20.5          22.4
Total R (ohm)               427.7         368.0         397.3         341.4         73.3          72.5
==========================  ============  ============  ============  ============  ============  ============

On ``clk_core_input_0_out`` one met4 signal (``net29252``) runs 317 um on the next track, 0.47 um away, for
27.3 fF; in r21 it ran 1.39 um away for 9.5 fF. The trial flow's held trunks are grown by the rule's spacing over
the layer's (0.3 um a side), as in r24.

The same comparison gives the trunk wire's RC for the tree's estimates. Fitted over the 136 trunk nets of 300 um
and more in r22, with the known cut resistances taken out first: met3 0.254 ohm and 0.172 fF per um, met4 0.235
ohm and 0.178 fF per um. The extraction gives the 0.6 um wire the resistance of a 0.3 um one (its rules hold a
single width for met3 and met4), so a trunk's R is 1.6 times the platform's met3 estimate. Single-width met3
signals of r22 fit to 0.245 ohm per um in the same SPEF. Not read: the tt and ff SPEFs, and no timing was run
for this comparison.

Trees
-----

Every tree has six cell stages after the port, with release 1.4's root stage removed, and every grouping cut
into ceil(n / size) parts of nearly equal count. The gate split still gives 3,080 gates (r21: 3,172), since most
gates' flops spread beyond 60 um.

=====  =====================================================================================================
Run    Tree
=====  =====================================================================================================
r26    column buffers of 2 taps, pulled 0.3 toward them; centres of 8 (inner) or 3 (outer) column buffers;
       input buffers of 5 centres: 20 centres and 4 input buffers in clk_core
r27    column buffers of 3 taps, outer centres of 4: 12 centres, 3 input buffers
r28    as r26, with the gate split at 100 um in place of 60 um: 2,093 gates
r32    as r27, with column groups within 500 um, outer column buffers a quarter of the way in, leaves and gates
       in the balancing, transitions read at the driven pins, and input buffers of 3 centres
r33    as r32, with input buffers of 4 centres
r34    as r33, with buf_16 column buffers
r35    as r33, with no balancing swap that makes its subtree earlier (commit b5c3fb6)
r36    as r35, with outer centres of 2 column buffers
r37    as r36, with branches and taps held inside the band, 10 um from the macro rows
r38    r37's tree stage, and a second balancing after the global route stage's repair and its full route
=====  =====================================================================================================

r29 (tree of r26, commit 3964aa1) and r30 (tree of r32 with input buffers of 3 centres, commit 2a5773f) were
full runs from fresh clones with empty build folders, ``make signoff FLOW_TRIAL=1 SIGNOFF_ARGS=--record``. Both
were stopped in their tree stage: r29 once trial r26 had shown its global route, r30 once its built tree had
put seven input buffers on the port and reached 3.332 ns before balancing (r26's: 3.159 ns). r31 was r30's tree
as a trial and was stopped with it. The two full runs' syntheses, from /work/r29 and /work/r30, gave byte-equal
netlists, equal to r21's with its folder taken out of the names.

.. image:: r27_clock_tree.png

The tree of r27 at its tree stage: trunk nets in blue, leaf nets in green, macros shaded. The lines are drawn
from each driver to its loads, not along the routes; the vertical ones over the macros go to taps in the north
channel.

Figures
-------

Insertion at ss as min-max (skew) in ns, over every register and SRAM clock pin of both clocks, on the flow's
estimates. The tree transition is the worst at the tree's cell pins on the final global route. Setup is the
worst slack at ss and hold the worst at the two fast corners, on the final global route.

=====  =====================  =====================  =====================  ==========  =============
Run    Tree stage             Global route,          Global route,          Tree        Setup / hold
                              balanced               final                  trans.      at global
=====  =====================  =====================  =====================  ==========  =============
r26    2.582-3.175 (0.593)    2.589-3.265 (0.676)    2.594-3.935 (1.341)    1.143       -0.250 / -0.17
r27    2.662-3.117 (0.455)    2.652-3.297 (0.645)    2.644-3.373 (0.729)    0.566       +0.280 / +0.07
r28    2.761-3.259 (0.499)    2.756-3.370 (0.614)    2.770-3.432 (0.662)    0.591       +0.330 / +0.06
r32    2.643-3.323 (0.680)    2.694-3.339 (0.646)    2.684-3.496 (0.812)    0.571       +0.440 / +0.07
r33    2.616-3.272 (0.656)    2.649-3.281 (0.632)    2.651-3.327 (0.676)    0.549       +0.410 / +0.08
r34    2.504-3.137 (0.633)    2.654-3.329 (0.675)    2.650-3.415 (0.766)    0.564       +0.500 / +0.05
r35    2.635-3.190 (0.555)    \-                     \-                     \-          \-
r36    2.670-3.220 (0.549)    2.699-3.299 (0.600)    2.700-3.419 (0.720)    0.566       +0.380 / +0.04
r37    2.723-3.208 (0.486)    2.746-3.291 (0.544)    2.783-3.411 (0.628)    0.507       +0.220 / +0.06
r38    2.723-3.208 (0.486)    2.746-3.291 (0.544)    \-                     \-          \-
=====  =====================  =====================  =====================  ==========  =============

r21's own tree stage gave 3.103-3.573 (0.470) and its final global route 2.969-3.510 (0.540), both on the
platform's wire RC, which the trunks do not get in sign-off.

r35's first global route ended with 12 overflows, all in the north channel beside the SRAMs' port-0 pins
(``[ERROR GRT-0116] Global routing finished with congestion``, met2 4 and met4 8), and the stage stopped there.

Causes of the misses
--------------------

* Long trunks at the trunk wire's resistance. A buf_16 centre buffer drives an outer column's buffers 1.0 to
  1.2 mm away over 1.3 to 1.6 mm of route: in r27, ``clk_core_centre_10_out`` reaches four column buffers at x =
  2,456 to 2,605 um from x = 1,440 um, on guides of 1,264 um of met3 and 722 um of met4, and
  ``clk_core_column_7_2/A`` sees 0.566 ns. With 0.25 ohm and 0.175 fF per um such a net carries about 290 fF,
  which no buf_16 drives under 0.45 ns at the far end. Moving the outer columns' buffers in (r32 to r34) only
  moved the worst pin to the taps behind them (0.55 to 0.62 ns).
* Detours into the north channel. The SRAMs' port-0 pins and their capture registers lie in the 60 um channel
  between the north macro row and the core's edge, and their taps stand there. In r26 the column buffer
  ``clk_core_column_5_13`` at (1,747, 1,262) um drove a tap at (1,562, 1,909) um and one at (1,704, 1,912) um,
  and the global route took the net over guides spanning x = 1,559 to 2,704 um and y = 703 to 1,952 um, about
  4.6 mm, which gave 1.143 ns at ``clk_core_tap_5_26/A`` and a latest sink of 3.935 ns. The same channel held
  r35's overflows. r37 keeps branches and taps inside the band, so that only leaf nets enter the channels.
* Skew below the window. On r27's tree stage the earliest sinks sit behind clkbuf_16 leaves with one sink
  (0.266 ns, 87 leaves), and the latest behind gates with four or five flops (0.405 ns). Leaves and gates in the
  balancing (r32 to r34) first made it worse: a small buffer with one flop is faster than a clkbuf_16, so the
  earliest sink fell to 2.504 ns (r34). Rejecting a swap that speeds its subtree up (r35) brought the tree
  stage's skew from 0.656 ns (r33) to 0.555 ns, still above r27's 0.455 ns without leaf balancing.
* In r32 and r33 the latest sink rose by 0.10 ns between the balancing and the end of the tree stage (3.171 to
  3.272 ns in r33), in its timing repair and legalization; r27 moved by 0.004 ns there. Not traced.
* The global route stage's last routes. r37, which keeps branches and taps out of the channels, met the plan's
  latest sink (3.291 ns) and transition (0.449 ns) after its balancing and missed the skew by 0.044 ns (0.544
  ns). The signal repair, the antenna diodes and the routes after them then took it to 3.411 ns, 0.628 ns and
  0.507 ns (``clk_core_column_7_5/A``): the stage routes the whole block again after the last balancing, and
  the clock nets come out longer. r21 lost 0.05 ns the same way (3.457 to 3.510 ns). r38 shows that the
  repair's full route takes nearly all of it (2.781 to 3.407 ns, 0.626 ns, after that route) and that a second
  balancing there cannot give it back: its strengthening pass found nothing to strengthen on the latest path
  (``latest sink 3.407 to 3.407 ns``) and its weakening left 2.782 to 3.404 ns. r38 then stopped in the
  legalization after its diodes (``DPL-0033``: two resized tree cells, held in place, overlapped tap cells),
  and the second balancing is not in the trial flow.
* Runtime. With leaves and gates in it, the tree stage's balancing took 30 to 40 minutes at four threads (r21's
  whole tree stage: 22 minutes at eight), since each pass steps a cell one drive down.

Setup and hold in both modes
----------------------------

The global route's own timing covers the func mode at three corners. Each database of the final global route
was also timed at the four sign-off corners in both modes, in one OpenROAD session a corner (a one-off script), on a placement
estimate of the wires (the platform's RC, the trunk RC on clock nets). That estimate is lighter than the global
route's (r27's setup at ss reads +1.157 ns there against +0.28 ns), so the tables compare the trees with r21's
database timed the same way, not with sign-off. Setup / hold in ns:

========  =================  =================  =================  =================
Run       ss aged func       tt func            ff func            ff aged func
========  =================  =================  =================  =================
r21       +1.122 / +0.309    +3.717 / +0.051    +4.330 / +0.011    +4.263 / +0.012
r27       +1.157 / +0.335    +3.820 / +0.116    +4.411 / +0.028    +4.349 / +0.033
r28       +1.147 / +0.365    +3.752 / +0.132    +4.393 / +0.033    +4.330 / +0.037
r33       +1.134 / +0.335    +3.752 / +0.095    +4.442 / +0.031    +4.380 / +0.032
r34       +1.087 / +0.324    +3.887 / +0.105    +4.450 / +0.025    +4.388 / +0.024
r36       +1.144 / +0.394    +3.850 / +0.128    +4.423 / +0.049    +4.360 / +0.057
r37       +0.862 / +0.442    +3.815 / +0.145    +4.396 / +0.043    +4.331 / +0.061
========  =================  =================  =================  =================

========  =================  =================  =================  =================
Run       ss aged shift      tt shift           ff shift           ff aged shift
========  =================  =================  =================  =================
r21       +15.561 / +0.323   +17.317 / +0.078   +17.930 / +0.011   +17.863 / +0.012
r27       +15.848 / +0.418   +17.451 / +0.155   +18.011 / +0.054   +17.949 / +0.061
r28       +15.768 / +0.365   +17.422 / +0.136   +17.993 / +0.036   +17.930 / +0.053
r33       +15.855 / +0.335   +17.477 / +0.095   +18.042 / +0.031   +17.980 / +0.032
r34       +15.837 / +0.324   +17.487 / +0.105   +18.050 / +0.025   +17.988 / +0.024
r36       +15.801 / +0.394   +17.450 / +0.128   +18.023 / +0.049   +17.960 / +0.057
r37       +15.747 / +0.461   +17.415 / +0.145   +17.996 / +0.043   +17.931 / +0.061
========  =================  =================  =================  =================

On this estimate no tree loses hold against r21 at any corner. r34 loses 0.035 ns of setup at ss and r37 0.26 ns,
on the register read multiplexer (``u_regs.rdata_q[6]``, +0.22 ns at ss on r37's global route against r21's
+0.39 ns there), the path family of release 1.4's worst slack. The
shift mode's setup is the 40 ns period's; its hold equals or exceeds the func mode's.

Figures beside the tree
-----------------------

* SRAM clock pins (6.9 fF in the macro's Liberty) on r27's tree stage: the 18 pins arrive at 2.889 to 3.090 ns,
  against a latest sink of 3.117 ns, the corner pins of FT (50, 1,898 um) and DESC1 (21, 130 um) at 3.012 and
  3.008 ns.
* Clock network power on one estimate at the tree stage (tt_025C_1v80, placement wires, input activity 0.1):
  r21 44.4 mW, r27 41.6 mW, r28 33.5 mW, r33 37.5 mW. The drop comes from the root stage's 135 clkbuf_16 and
  the 208 fewer branches (r27), from 2,093 gates against 3,080 (r28) and from weaker leaves and gates (r33). Sign-off's
  figure for r21's clock tree is 41.0 mW; no trial reached sign-off.
* Setup at ss on the final global route is +0.28 to +0.50 ns in r27 to r34 against r21's +0.39 ns there, and
  -0.25 ns in r26 (``u_regs.rdata_q[4]``, the register read multiplexer of release 1.4's worst path). Hold at
  the fast corners is +0.05 ns or more in r27 to r34 and -0.17 ns in r26.

Plan review
-----------

The tree plan was reviewed with the requirements alone before these runs; its eight cases and their fixes are in
the design review. Three of them came true here: the far ends of the long trunks (case T7 and the first cause
above), the leaf spread (T3) and the SRAM channel (T2, as a routing hazard rather than a load).

Not run
-------

No trial reached the detailed route, sign-off or the project's own checks, so no figure here is sign-off's. The
flow's stop before the trunk pass (``route: the tree misses its plan``) was seen to fail on r27's figures and pass
on a made-up report within the plan, and no trial reached it in the flow.
