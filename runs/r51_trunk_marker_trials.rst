r51 to r55: trunk markers and the clock ECO on run r47's databases
=================================================================

These trials ran on copies of run r47's databases at four threads, beside other jobs. r51 to r53 try the trunk
routes that read their own markers (commits c2e41fd and 31f02f3), and r54 and r55 the clock ECO's verdicts,
register-pin repair, hold check and wire keeping (commits 69c2f58 and 1713155).

Trace of r47's trunk pass
-------------------------

r47's trunk pass left 105 markers on 64 trunk nets, and its detailed route gave those nets back to the signal
route. Sorted by what each marker is against:

============================================================  =======  ===========================================
Class                                                         Markers  Notes
============================================================  =======  ===========================================
A and X pins of a clkbuf_1 between two trunk nets             94       89 spacing, 5 shorts; 38 of the 53 such
                                                                       cells carry one, pins 0.9 um apart
The same at a larger buffer                                   5        2 of 24 clkbuf_2 and one clkbuf_8; none of
                                                                       31 clkdlybuf4s* cells
A supply: the met3 pad of a power via stack                   5        met1 rails to met4 straps, 1.6 x 0.33 um
The net itself, on met4                                       1        ``clk_core_branch_2_27_out``
============================================================  =======  ===========================================

The 19 nets that failed ``check-trunks`` carry markers of these classes only, ``clk_core_branch_2_15_out`` (27)
and ``clk_core_branch_2_27_out`` (20) the most. The VDD metal of sign-off's two shorts is such a via stack pad,
at (60.16-61.74, 1019.84-1020.16) um and (1254.32-1255.90, 1911.99-1912.33) um, about 1.2 um above the pins
``clk_core_branch_1_0/A`` and ``clk_core_leaf_465/A``. The repair stage's trunk route reported those markers
and left them to the signal route, which holds the trunks as special nets and never checks them against the
supply: it ended with 0 markers.

Trials
------

r51 runs the trunk pass of commit 31f02f3 on r47's global route: the marker nets are routed again alone in a new
session, up to three passes, and the stage stops on what is left. It did not converge and stopped with the
naming error::

    trunks: 10_droute_trunks_again_3 left 115 markers for a trunk route, 0 for the signal route, 0 on no trunk
    Error: route_trunks.tcl, 208 trunks: 115 markers on trunk nets after 3 passes: ...

=====  ===========================  =========  ========  ========  ========
Trial  Tree                         First      Pass 1    Pass 2    Pass 3
=====  ===========================  =========  ========  ========  ========
r51    r47's                        105 (64)   120 (66)  117 (65)  115 (64)
r52    r47's, 48 clkbuf_1 between   19 (30)    26 (38)   20 (32)   26 (37)
       trunks made clkbuf_2
=====  ===========================  =========  ========  ========  ========

Figures are markers with the nets in brackets. In r52 the swap, legalised with the rest locked, moved cells 2.7
um at most, but those clkbuf_1 cells were delay cells, and on the global route the earliest sink came 0.244 ns
earlier, so the skew reached 0.600 ns. The fix taken in the flow (commit f22f648) keeps clkbuf_1 and clkbuf_2
off every cell between two trunk nets inside the balancing, so that the tree is balanced with the cells that are
routed, and moves a trunk cell at a supply marker off its strap.

r53 ran the repair stage's trunk route of commit 31f02f3 on r47's ``11_eco_repaired_0``, whose 63 markers sort
into 24 for a trunk route (both short places among them) and 39 against routed signal wires. Its second pass
was still at 80 markers in the router's seventh stubborn-tiles iteration when the session that ran it ended, so
it has no result.

r54 runs the clock ECO session of commit 1713155 alone on r47's detailed route and its extraction:

=====================  ============  ==========  ==========  ====================================
Target                 Limit (ns)    Before      After       Verdict
=====================  ============  ==========  ==========  ====================================
Latest sink            3.47          3.509       3.445       met
Skew                   0.57          0.493       0.429       met
Tree transition        0.45          0.473       0.473       short by 0.023 ns
Register pins at ss    0.225         0.257 (60)  0.225 (0)   met
=====================  ============  ==========  ==========  ====================================

It made two branches clkbuf_8, 28 gates sdlclkp_2, and one leaf delay cell a clkbuf_2 (an SRAM clock pin from
0.227 to 0.139 ns), 110 nets to route again. Hold behind the 31 changed cells (118 registers) went from 0.081 to
0.070 ns at ff_n40C_1v95_aged and from 0.078 to 0.065 ns at ff_n40C_1v95, with no endpoint under 0 ns. Three
trunk nets changed, each because its driver's master changed, and 469 kept identical wires. Routed and
extracted again in an earlier run of the same code, the register pins were at most 0.225 ns at ss and 0.147 ns
at tt, against 24 pins over 150 ps (0.164 ns at worst) on r47's detailed route. With targets tightened to 3.40
and 0.40 ns in a scratch copy, the ECO wrote "latest sink short by 0.045 ns", added four delay cells and five
hold buffers.

r55 repeats the clock ECO on r43's data (r22's detailed route). In r43 five nets with unchanged pins lost their
wires, four of them trunks (``clk_core_centre_3_out``, ``clk_core_column_1_4_out``, ``clk_core_root_3_5_out``,
``clk_core_tap_3_8_out``): a swap that is tried and taken back inside the incremental global route leaves its
nets rerouted when that route ends. The ECO now saves the wires and guides of every net on a clock cell and gives
them back to each net whose pins did not change, and it stops if an unchanged trunk net's wire differs. In r55
all five nets kept their wires and the trunk route took the 5 nets whose masters changed, with 611 held. Its
verdicts show a real miss under the status "repaired": the latest sink short by 0.035 ns and the tree
transition by 0.071 ns.

What these trials leave open: the ECO has no step that mends the tree transition, it checks hold on the flow's
rc max extraction at the fast corners to 0 ns with no margin, and none of r51 to r55 ran sign-off.
