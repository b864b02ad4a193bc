r22: the trunk pass in the flow, and trial r23
==============================================

r22 is the first full run of the trunk pass with its marker nets given back to the second pass (trial B of run
r20), at commit 1e55888, at seven threads. Its stages up to the global route were copied from r21's folder when
r21 had finished them: commit 1e55888 changes no input of those stages, so make took them as they were (``flow:
inputs of route_detail changed`` was its first stage line), and ``make signoff SIGNOFF_ARGS=--record`` ran the
rest, from 06:49:40 to 09:21:54 UTC. It is not a rebuild from an empty folder.

Changes against r21
-------------------

* ``route_trunks.tcl`` routes the 616 trunk nets alone on met3 and met4, and ``route_detail.tcl`` routes every
  other net with the trunks held as obstructions, at their rule width plus 0.15 um a side. The nets named in the
  trunk pass's markers lose their wires and are routed in the second pass with the signals.
* A held net keeps the router's patches. The router stores them as RECT entries of a wire, and odb's path
  iterator leaves them out, so before this change no held trunk had them as obstructions. The one met3 spacing
  fault of trial B (run r20) was a signal 0.185 um from such a patch of ``clk_core_branch_2_3_out``::

     - clk_core_branch_2_3_out + NONDEFAULTRULE clock_trunk + ROUTED met3 ( 1280870 506770 300 ) ...
     NEW met3 TAPER  ( 1281330 506770 ) RECT ( 0 -150 570 150 ) ;
     u_state.stv0_capture[24]: via M2M3 at 1282250 506940, met3 enclosure from x = 1282085

  The trunks of r17's trunk pass had 927 patches, all on met3. The repair stage's held trunks take them too.

Route
-----

::

   route: 616 trunk nets routed alone
   route: 7254 trunk guides lifted to met3
   route: the trunk pass left 20 markers on 22 nets
   route: 594 trunk nets held, 22 given back to the router
   [INFO DRT-0199]   Number of violations = 0.
   route: 102 nets break the antenna rule

The trunk pass took 1,618 s and the second pass 1,699 s. The trunk pass on r21's global route met the same 22
nets as r17's on r15's, and the second pass routed clean. On the detailed route, check-trunks found 36 faults
on 9 of 616 trunk nets, all of them among the 22 given back, as in trial B.

Repair
------

::

   eco: round 0: 102 nets break the antenna rule, 1 nets have a transition to mend
   eco: 249 antenna diodes, 10 of them on trunk nets
   eco: route 0.0 left 0 markers
   eco: round 1: 7 nets break the antenna rule, 0 nets have a transition to mend
   eco: route 1.0 left 0 markers
   eco: round 2: 1 nets break the antenna rule, 0 nets have a transition to mend
   eco: route 2.0 left 0 markers
   eco: round 3: 0 nets break the antenna rule, 0 nets have a transition to mend

No route of the repair stage left a marker, so no held trunk was routed again. In r21 the held trunk
``clk_core_tap_5_54_out`` met a marker in every round; with the patches held, r22 met none. The repair routes a
net that it changes on every signal layer, and 10 trunk nets that it routed again (6 of them in its antenna
list) came out with met1 and met2 pieces: check-trunks on the final database found 231 faults on 19 nets.

Verdict
-------

::

   SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-scan: PASS 8 chains, 11051 flops, from final.odb
   check-xprop: PASS
   check-clocks: FAIL 4 clock targets missed in final.odb
   check-trunks: FAIL 231 trunk wire faults in final.odb

check-cross-pass and the floorplan rules pass. check-clocks misses insertion and tree transition at ss, in both
modes::

   worst func clk_core insertion 3.542429 {u_cross.rule\[4\].y_index\[7\]$_DFF_PN0_/CLK}
   worst func clk_core slew 0.520045 clk_core_column_3_7/A

66 sinks lie above 3.5 ns, and 7 tree pins above 0.5 ns.

Cause of the insertion
----------------------

Every stage of the worst sink's path is later in r22, by 0.102 ns in all, at about the same wire length. Arrival
at ss on sign-off's parasitics, rise:

======================================  ========  ========  =====================================
Pin                                     r21 (ns)  r22 (ns)  Net before it
======================================  ========  ========  =====================================
``clk_core_input_0/A``                  0.137     0.139     ``clk_core`` (port)
``clk_core_centre_3/A``                 0.652     0.688     ``clk_core_input_0_out``
``clk_core_column_1_4/A``               1.119     1.176     ``clk_core_centre_3_out``
``clk_core_root_3_6/A``                 1.659     1.729     ``clk_core_column_1_4_out``
``clk_core_tap_3_5/A``                  2.034     2.111     ``clk_core_root_3_6_out``
``clk_core_branch_3_41/A``              2.400     2.485     ``clk_core_tap_3_5_out``
clock gate ``..u_cell_split5/CLK``      2.962     3.057     ``clk_core_branch_3_41_out``
flop ``u_cross.rule[4].y_index[7]``     3.440     3.542     gate output
======================================  ========  ========  =====================================

The trunk nets carry more capacitance for the same length. ``clk_core_input_0_out`` is 1,043 um long in r21 and
1,048 um in r22, and sign-off's SPEF gives it 162 fF and 192 fF; ``clk_core_centre_3_out`` has 79 and 87 fF,
``clk_core_root_3_6_out`` 20.5 and 22.4 fF. The held trunks' obstructions are grown by 0.15 um a side, so the
second pass keeps signals 0.45 um from trunk metal, where the trunk rule's double spacing asks 0.6 um, which the
router applies itself in r21's single route. Trial r24 below grew them by 0.3 um a side: that removed only about
a fifth of the rise, so the spacing is not the main cause. The rest is not traced.

================================  ============  ============
Figure                            r21           r22
================================  ============  ============
Sign-off                          PASS, 29      PASS, 29
Setup slack at ss                 +0.061 ns     +0.111 ns
Hold slack (ff)                   +0.042 ns     +0.041 ns
Hold slack (ff aged)              +0.045 ns     +0.044 ns
Hold slack (tt)                   +0.125 ns     +0.126 ns
Hold slack (ss)                   +0.36 ns      +0.36 ns
Clock insertion at ss (ns)        2.899-3.441   3.010-3.542
Clock skew at ss                  0.542 ns      0.532 ns
Tree transition at ss             0.496 ns      0.520 ns
Worst data transition at ss       0.715 ns      0.710 ns
Antenna nets                      0             0
Trunk wire faults                 2,709         231
Trunk nets with faults            469 of 616    19 of 616
Power                             128.8 mW      129.2 mW
Routed wire                       4,311 mm      4,314 mm
================================  ============  ============

The flow went back to r21's after this run (commit 1302c6e), since r22 trades the trunk check for two clock
targets that r21 meets. The scripts stay in commit 1e55888.

Trial r23
---------

A trial outside the flow, on r22's trunk-pass database at four threads: the 22 given-back nets also had their
guides below met3 moved up to met3 before the second pass. The route ended with 0 markers after 9 iterations
(the flow's second pass took 6), with 105 antenna nets, and check-trunks found 25 faults on 7 nets against 36 on
9: the router still leaves the guides near some pins. Sign-off was not run on it.

Trial r24
---------

A trial outside the flow, on r22's trunk-pass database at four threads: the held trunks' segments and patches
grown by the rule's spacing over the layer's (0.3 um a side) in place of the width difference (0.15 um), so the
second pass keeps signals 0.6 um from trunk metal. The route ended with 0 markers after 8 iterations and 103
antenna nets; check-trunks found 49 faults on 9 nets. The flow's own extraction (rc max, the kit's rules) of the
detailed routes, before any repair:

==============================  ============  ============  ============
Net                             r21 (fF)      r22 (fF)      r24 (fF)
==============================  ============  ============  ============
``clk_core_input_0_out``        167.3         196.0         188.8
``clk_core_centre_3_out``       79.2          87.1          87.4
``clk_core_centre_7_out``       258.3         279.6         266.9
``clk_core_column_1_4_out``     81.3          86.0          84.5
``clk_core_root_3_6_out``       20.5          22.5          22.2
1,267 clock nets above leaves   30,931        32,764        32,421
==============================  ============  ============  ============

The wider spacing takes back 343 of r22's 1,833 fF. Neither the repair stage nor sign-off ran on r24.
