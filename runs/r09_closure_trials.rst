r09: clock tree, trunk and repair trials on the frozen RTL
=========================================================

These runs started from r08's placed database and were judged at the tree and global-route stages, with two
routing experiments on r08's global route. None reached sign-off; the flow of commit 73b03d3 took what held.

Clock tree
----------

r08's leaves were clkbuf_4 cells over up to 16 flops in 150 um and gates over up to 12 flops, and balancing
weakened them down to clkbuf_1 and delay cells. The sign-off ``clocks`` check read 337 ps at the register clock
pins at tt_025C_1v80. Slew by leaf driver on r08's routed parasitics (tt):

===================  =====  ======================  ==========
Driver               Nets   Fanout                  Worst
===================  =====  ======================  ==========
clkbuf_4             139    15                      237 ps
clkbuf_16            50     8                       115 ps
sdlclkp_4            241    4                       138 ps
sdlclkp_4            361    8                       200 ps
sdlclkp_4            52     12                      204 ps
===================  =====  ======================  ==========

So the leaves became clkbuf_16 over at most 10 sinks within 100 um, and gates were split to at most 5 flops
within 60 um (2,962 gates, 2,488 of them copies). The tree's own estimate at the aged corner then gave 0.146 ns
at the sinks. The stages above were rebuilt as a spine of input, centre and column buffers with roots at each
region's centre, and tried at the tree stage (placement parasitics, ss_100C_1v60_aged):

=====================================================  ==================  ======================================
Trial                                                  Insertion (ns)      Result
=====================================================  ==================  ======================================
one column buffer for each region (16 roots each)      2.74 to 3.60        a column buffer at 0.61 ns
column buffers for at most 6 roots                     2.71 to 3.49
buf_16 on the input and centre stages                  2.66 to 3.45        input transition 0.48 ns
balancing cell by cell                                 3.56 to 5.57        diverged, see below
balancing stage by stage                               up to 4.11          diverged after pass 4
roots stacked in a grid, first global route            2.90 to 3.50        overflow, two trunk nets lost the rule
roots halfway to their taps                            2.79 to 3.53        latest sink later
roots a third of the way, checked batches              2.89 to 3.47        skew 0.57 ns; 0.69 on global route
=====================================================  ==================  ======================================

Balancing by swapping cells diverged because ``replace_cell`` drops the estimated wires of the swapped cell's
nets until the next estimate, so each swap was timed on nets without wire. Timing each stage's swaps as a batch on
a fresh estimate still moved the latest sink later by 20 to 200 ps through cells outside the batch::

   cts: balance pass 1 took the latest sink to 3.545 ns and is taken back

The flow now checks the latest sink after every batch and takes back, by halves, every swap that moved it. The
lockup latch, which opens on the falling edge, is timed on that edge. clk_lite's match cell was
clkdlybuf4s25_2, which overshot clk_core's mean by 0.38 ns, and is now a clkbuf_4.

The first global route of the stacked roots did not clear its overflow in 50 rounds, and the router gave up the
double-width rule on two nets that leave region 5's centre, where 34 roots stood::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_root_5_7_out
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_root_5_29_out

With the roots a third of the way to their taps, the global route reached 0 overflow after 40 extra rounds. Its
parasitics moved the skew from 0.57 to 0.69 ns, so the flow balances the tree once more on them before the
timing repair.

Trunk wires
-----------

``check-trunks`` skipped every trunk net that had an antenna diode, since a diode is no clock buffer. With diodes
left out of the trunk test, r08 has 847 faults on 176 trunk nets, not 639 on 140. The route guides of r08 are
clean on met3 and met4 except for eight trunk nets that the incremental global route took again after the repair
moved one of their cells or ``repair_antennas`` added a diode. The rest comes from the detailed router, which has
no layer range for clock nets and takes guides as a cost: routed alone on clean guides, the trunks still had 546
faults, jogs on met2 that save two vias. The flow now holds the tree cells in place during the repair.

A two-pass route was tried on r08's global route: the trunks first and alone, with met1 and met2 blocked outside
1 um windows round their pins, then every other net with the trunks' guides cleared. The first pass routed the
trunks with 0 violations and 100 faults, 98 of them inside another trunk pin's window where the tree stacked
cells 3 um apart (the tree now spaces them 15 by 8 um). The second pass was stopped: its first round stood at
10% after 11 minutes 45 seconds, where r08's single route reached 10% in 14 seconds::

       Completing 10% with 0 violations.
       elapsed time = 00:11:45, memory = 3827.27 (MB).

The flow keeps the single route.

Repair after routing
--------------------

A repair stage on r08's routed database was written and run: extraction in its own session, one round of
antenna diodes checked on the detailed wires, design and timing repair, legalization with unchanged cells locked,
only changed nets ripped up, an incremental global route and a detailed route. Findings:

* The database keeps the trunk rule on its nets and wires, but the router reads a stored wire back at the
  layer's default width. A plain route of r08's unchanged ``10_droute.odb`` therefore starts with
  ``Number of violations = 3274 ... Metal Spacing met3 3271``, every marker between jogs of one trunk net, and
  from its fourth round the router rips the trunks up piece by piece. That is how r06 lost 95 trunk nets.
* Held as special nets with their shapes as fixed metal, 170 of 176 trunk nets came through unchanged; the six
  that got diodes were routed again and took met1 and met2 wire.
* DRT-1231 (a pin without an access point, r06) did not come back on r08's database. Pin access is recomputed
  on every route (4 pins without one, the same count each time).
* Antenna nets fell from 94 to 12 and hold at the fast corners rose from +0.02 to +0.08 ns, but design repair on
  routed parasitics placed a weak repeater that left a 667 um net into ``u_frame_in.u_ft.u_macro/din0[3]`` at
  5.20 ns of transition, and the sign-off routing check stopped on the result::

     ERROR routing 5 of 6 items passed
     Signal 11 in drt::io::Parser::setAccessPoints

  LVS passed on it (11 of 11 items).

The stage is not in the flow: every fix it made is now made before detailed routing. SRAM inputs get a buffer
beside the pin at placement (503 inputs, and 283 outputs whose loads lie over 60 um away), and design repair
runs again after the antenna diodes, which in r08 carried the worst transitions. The global route with both
left 4 antenna nets at its own check, and found 167 slew violations after the diodes, which the repair then
fixed.

Not run: sign-off on any of these trials, and a detailed route of the new tree outside the release run.
