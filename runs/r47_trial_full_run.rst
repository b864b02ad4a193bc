r47: the trial flow's tree to sign-off
======================================

r47 is a fresh clone of commit dc2c8f5 with an empty build folder, at eight threads, running ``make signoff
FLOW_TRIAL=1 SIGNOFF_ARGS=--record``. It is the first tree of the specification's tree plan to reach the
detailed route and sign-off. It began at 20:37:29 UTC and was taken on three times from the stage that changed,
each time in the same build folder after a ``git pull`` to the named commit:

=========  ============================================================  =========================================
Time       Stop                                                          Taken on from
=========  ============================================================  =========================================
21:02      start of the global route stage, for trial r46's finding      global route, commit 9320513
21:29      the repair after the balancing stopped with EST-0104          global route, commit f6a8886
22:06      the trunk pass's gate, on the tree transition (0.458 ns)      trunk pass, commit a674f83, with
                                                                         ``TRIAL_GATE_WAIVE=slew``
=========  ============================================================  =========================================

So r47 is not one ``make`` from an empty folder. Its stages up to the tree stage ran once, and every stage from
the global route on ran at commit a674f83 or at one whose scripts for that stage equal it.

Gate
----

The global route stage ended exactly as trial r40 (3.015 to 3.370 ns, 0.355 ns of skew, 0.458 ns of tree
transition), on its own wires and on its saved guides. The gate stopped the trunk pass on the transition::

    route: on the saved guides: clk_core 3.015 to 3.370 ns, skew 0.355 ns, tree transition 0.458 ns
    Error: route_trunks.tcl, 54 route: the tree misses its gate: tree transition 0.458 ns, slew 0.458 ns on the saved guides

With the estimate's measured light reading the transition comes to 0.482 ns, within the cap of 0.5 ns, and every
calibrated figure is within its cap. We waived the transition for this run (``TRIAL_GATE_WAIVE=slew``, written to
``10_droute_gate.txt``), so that the tree could be judged at sign-off. The miss is the gate's own and stands.

Route and clock ECO
-------------------

The trunk pass routed 472 trunk nets alone on met3 and met4 (63,147 um of met3, 53,759 um of met4, no met1 or
met2), and 13 nets that the global router had left off the rule took it back. The detailed route ended with 0
violations and 96 antenna nets. ``check-trunks`` on the detailed route finds 89 faults on 20 nets, the branch and
tap nets that the trunk pass gave back to the signal route.

On the flow's extraction (rc max) of the detailed route the tree spans 3.017 to 3.509 ns, 0.493 ns of skew,
against 3.015 to 3.370 ns on the global route: the latest sink is 0.139 ns later than the estimate, where the
calibration on r22 measured 0.042 ns. The clock ECO made two branches one drive stronger and added no delay
cell::

    eco: clock tree on the routed wires: 3.017 to 3.509 ns, skew 0.493 ns
    eco: clk_core_branch_7_3 from sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_8, latest sink 3.509 to 3.472 ns
    eco: clk_core_branch_5_19 from sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_8, latest sink 3.472 to 3.445 ns
    eco: 2 clock cells resized, 0 delay cells, 2 cells moved or new, 4 nets to route again; on the old wires 3.017 to 3.445 ns, skew 0.429 ns

The two changed tap nets were routed alone on met3 and met4 and the signal route after them left 0 markers. The
antenna rounds then followed::

    eco: round 0: 96 nets break the antenna rule, 2 nets have a transition to mend
    eco: 196 antenna diodes, 34 of them on trunk nets

Sign-off
--------

The sign-off command fails r47 on three groups::

   FAIL  clocks       18 of 20 items passed
           fail slew/func/tt_025C_1v80: 152.5 ps (at most 150), u_cross.rule[4].field_bank[2].bits[9]$_DFF_PN0_/CLK; 6 of 11052 pins over
           fail slew/shift/tt_025C_1v80: 152.5 ps (at most 150), u_cross.rule[4].field_bank[2].bits[9]$_DFF_PN0_/CLK; 6 of 11052 pins over
   FAIL  routing      4 of 7 items passed
           fail shorts: 2 shorts: VDD to clk_core_tap_1_0_out on met3 at 60.950 1020.102 um, VDD to clk_core_branch_3_60_out on met3 at 1255.110 1912.160 um
   FAIL  lvs          10 of 11 items passed

* Six flops of ``u_cross.rule[4]`` reach 152.5 ps at tt_025C_1v80 against 150 ps. The balancing holds leaves and
  gates under 0.23 ns at ss, which on these pins is not quite 150 ps at tt.
* Two trunk nets touch VDD on met3, one at the west edge and one in the north channel, and two channel branch
  nets sit too close on met3 there. The repair stage's trunk routes, which route the changed trunk nets alone,
  left markers in every round (11, 63, 17 and 4), and the signal route after them holds the trunks fixed and so
  does not see them. The markers of rounds 0 and 2 name exactly these nets: VDD with ``clk_core_tap_1_0_out``
  and ``clk_core_branch_3_60_out``, and ``clk_core_branch_3_58_out`` with ``clk_core_branch_3_60_out``. The LVS
  short is the same two contacts.

The other 25 groups pass, among them slack, corners, electrical, sdc, antenna, ir, power and gatesim. The kit's
DRC deck finds one m3.2 spacing fault, at (1252.93, 1910.97) um, the same place as the router's checker's
spacing fault::

   SIGNOFF FAIL lionrock_spc (not signed off): 25 passed; failed: routing, drc, lvs, clocks; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold by sign-off, worst slack in ns against release 1.4 (run r21):

=====  ===================  ====================  ====================
Mode   Corner               Setup r21 to r47      Hold r21 to r47
=====  ===================  ====================  ====================
func   ss_100C_1v60_aged    +0.061 to +0.640      +0.360 to +0.351
func   tt_025C_1v80         +3.737 to +3.638      +0.125 to +0.131
func   ff_n40C_1v95         +4.436 to +4.366      +0.042 to +0.050
func   ff_n40C_1v95_aged    +4.371 to +4.298      +0.045 to +0.054
shift  ss_100C_1v60_aged    +15.455 to +15.304    +0.360 to +0.351
shift  tt_025C_1v80         +17.337 to +17.238    +0.125 to +0.131
shift  ff_n40C_1v95         +18.036 to +17.966    +0.042 to +0.050
shift  ff_n40C_1v95_aged    +17.971 to +17.898    +0.045 to +0.054
=====  ===================  ====================  ====================

The worst setup path is still the register read multiplexer (``u_regs.access_addr[4]`` to ``u_regs.rdata_q[24]``),
now with 0.640 ns to spare: the balancing after the repair no longer leaves its capture clock early. The margin
spent is at the fast corners (0.07 ns of setup, none of it critical) and 0.009 ns of hold at ss. The worst hold
path at the fast corners moved to ``axil_araddr[11]`` into ``u_axil.addr_q[11]``, with 0.008 ns more margin.

Power at tt on the workload is 122.7 mW against r21's 128.8 mW, and the clock network's share 35.0 mW against
41.0 mW. The tree holds 393 delay cells (392 clkbuf_1, 65 of them from the tree stage, and the lockup latch's
clkdlybuf4s15_1), which take 0.99 mW by sign-off's instance power, of 28.3 mW for the tree's 1,853 buffers. Cell area is 716,387 um2 (r21: 733,029 um2) and routed wire 4,279 mm.

Clock figures
-------------

At ss_100C_1v60_aged on sign-off's SPEF (``calibrate.tcl`` on the final database), against the global route
stage's estimate on its saved guides:

===============  ========  ========  ==========  ======
Figure (ns)      Estimate  Sign-off  Difference  Cap
===============  ========  ========  ==========  ======
Latest sink      3.370     3.452     +0.082      3.5
Earliest sink    3.015     3.022     +0.007      \-
Skew             0.355     0.429     +0.074      0.6
Tree transition  0.458     0.472     +0.014      0.5
===============  ========  ========  ==========  ======

.. image:: r47_layout.png

The tree meets the three caps at ss, with 0.048 ns, 0.171 ns and 0.028 ns to spare, where release 1.4's tree on
the same trunk rule reached 3.542 ns and 0.520 ns (run r22). It misses the 150 ps at the register clock pins at tt
by 2.5 ps. ``check-trunks`` on the final database finds 85 faults on 19 of 472 trunk nets (release 1.4: 2,709 on
469 of 616), all on branch and tap nets that the trunk pass gave back to the signal route.

Own checks
----------

::

   check-scan: PASS 8 chains, 11051 flops, from final.odb
   check-xprop: PASS
   check-clocks: PASS insertion, skew and slew within limits in final.odb
   check-trunks: FAIL 85 trunk wire faults in final.odb

``check-clocks`` at every corner, in ns:

===================  =============  =====  ==========
Corner               clk_core       Skew   Transition
===================  =============  =====  ==========
ss_100C_1v60_aged    3.022-3.452    0.429  0.472
tt_025C_1v80         1.583-1.838    0.255  0.296
ff_n40C_1v95         1.040-1.216    0.176  0.219
ff_n40C_1v95_aged    1.100-1.285    0.185  0.223
===================  =============  =====  ==========

clk_lite spans 3.180 to 3.368 ns at ss. The clocks' insertion at every corner is in the table above; the
integration notes keep release 1.4's, since r47 is not released.

``check-cross-pass`` and the floorplan rules pass. ``make signoff`` ends with ``signoff: failed: signoff check-trunks``.

Stage times at eight threads: synthesis 42 s, global placement 451 s, tree 841 s, global route 1,868 s, trunk pass
359 s, detailed route 1,337 s, repair with the clock ECO 3,917 s, final and views 5 min, sign-off about 37 min.

Not done
--------

* No route again for the two shorts and the spacing fault. The cause to fix is the repair stage's trunk routes,
  which leave markers that nothing after them reads: a marker between a trunk net and a supply or another trunk
  must send the net to another trunk route, or stop the stage.
* The register pins over 150 ps at tt need the leaf limit at ss read closer than 0.23 ns, or the limit at tt
  checked by the balancing itself.
* The gate was waived on the transition. A tree that meets it has not been built.
