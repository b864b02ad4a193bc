r10: release run of the rebuilt tree, stopped in global routing
===============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 73b03d3 with an empty build folder. It is
the flow of the closure work: SRAM pin buffers at placement, the rebuilt clock tree, design repair after the
antenna diodes and the tree cells held during the repair after the tree. It stopped in the global route stage,
was started again in the same clone after each fix, and stopped there three times. No sign-off figure of this layout exists
at the time of this record.

Stages that ran
---------------

===============  =========  ==============================================================================
Stage            Time       Result
===============  =========  ==============================================================================
synthesis        40 s       unchanged RTL of commit 5c96f41
global place     479 s
placement        166 s      503 SRAM inputs and 283 SRAM outputs buffered beside their pins
clock tree       1148 s     2,962 gates (2,488 copies), 516 trunk nets on the double-width rule,
                            balanced in eight passes
===============  =========  ==============================================================================

Insertion at ss_100C_1v60_aged on placement parasitics, after the tree stage's timing repair
(``8_cts_insertion.txt``):

==========  ======  ========  ========  ========  ========  =============
Clock       Sinks   Min (ns)  Mean      Max       Skew      Max slew
==========  ======  ========  ========  ========  ========  =============
clk_core    10,969  3.040     3.291     3.473     0.433     0.147
clk_lite    101     3.190     3.270     3.296     0.105     0.078
both                3.040               3.473     0.433
==========  ======  ========  ========  ========  ========  =============

On the first global route's parasitics the same tree read 2.881 to 3.598 ns (skew 0.717 ns), so the placement
estimate is optimistic for the latest sinks, and the 3.5 ns limit is likely to be missed once routed.

First stop: balancing on the global route
-----------------------------------------

The global route stage balanced the tree a second time on the global route's parasitics. That took the skew from
0.717 to 0.642 ns in five passes, and the next command stopped::

   [ERROR EST-0104] inconsistent parasitics state
   Error: route_global.tcl, 86 EST-0104

``replace_cell`` on the global route's estimate left the estimator in a state that the resizer refuses.
Commit afb7359 took the second balancing out. A comment edit in the shared balancing script in that commit also
changed the tree stage's inputs. The edit was reverted in commit fa16b0f, so the script is the one that built the
tree, and the tree stage's hash file was written again by ``make`` from the unchanged inputs and dated before the
tree's database, so that the run went on from the global route without building the tree again.

Second stop: the incremental route after the repair
---------------------------------------------------

The timing repair added 538 buffers, resized 2,235 cells and inserted 148 hold buffers. The incremental global
route that followed gave up the trunk rule on 12 nets in region 5, where the logic is densest, and stopped::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_root_5_18_out
   ...
   [ERROR GRT-0183] Net clk_core_tap_5_49_out: heap underflow during 3D maze routing.
   Error: route_global.tcl, 78 GRT-0183

Commit 0b2657d routes the block again in full after each repair, as the first global route did, which reached 0
overflow with every trunk rule kept. The third start ran from the global route.

Third stop: the repair after the antenna diodes
-----------------------------------------------

The full route after the timing repair ended, with the trunk rule given up on 17 nets in region 5. The antenna
repair then inserted 3,640, 967 and 307 diodes in its first rounds, with routes of its own, and the repair after
the diodes stopped on the estimate of the full route::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_root_5_7_out
   [ERROR EST-0104] inconsistent parasitics state
   Error: route_global.tcl, 80 EST-0104

By then 32 trunk nets had lost their rule. Commit c7dab78, on the branch ``closure``, keeps the incremental route
for that repair, as in the global route of run r09, which passed it; it has not run. The third start ended at
11:37 after 61 minutes in the global route stage, and the session's time did not allow another.

Not run
-------

Detailed routing, sign-off, the hand-off views and the own checks of this layout. The release figures stay
those of run r08, and the flow of the release commit is r08's.
