r20: trunk pass with its marker nets given back, three trials on r17's trunk route
==================================================================================

r20 holds three trials on run r17's database ``10_droute_trunks.odb``, the trunk pass of commit a044dd1 (every
trunk net routed alone on met3 and met4), which left 20 router markers on 22 trunk nets. In r17 the second pass
held every trunk as fixed metal, so those markers were never routed again, and sign-off found two met3 shorts
and six spacing faults between trunk nets. Trials A and B ran at four threads and trial C at eight, outside
``make``, from scripts under the build folder. None is part of the flow.

Trial A: the marker nets alone again
------------------------------------

The 22 nets lost their wires and were routed again alone on met3 and met4, with the other 594 trunk nets held as
fixed metal. The count stalled above the first pass's::

   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 41.

The held trunks' wires are grown by 0.15 um a side to keep the rule's spacing, which leaves little room at the
via stacks where the markers sit. The trial was stopped after the sixth round.

Trial B: the marker nets routed with the signals
------------------------------------------------

The detailed route script of commit a044dd1 ran with one change: the 22 trunk nets named in the trunk pass's
markers lose their wires and are not held, so the second pass routes them with the signal nets on met1 to met4,
still under their rule. The other 594 trunk nets are held as before::

   if {[$net getName] in $again} {
       odb::dbWire_destroy [$net getWire]
       continue
   }

The second pass ended with no marker in 3,048 s::

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   route: 103 nets break the antenna rule

``make check-trunks`` on that database::

   check-trunks: FAIL 36 trunk wire faults in 10_droute.odb

The 36 faults lie on 9 of the 22 nets given back (``clk_core_root_4_0_out``, ``clk_core_root_5_33_out`` and 7
more). The 20 that the log lists are pieces of met1 or met2 of up to 5.3 um and vias next to them. Sign-off's routing group on the
same database (``--only routing``, no repair stage, no fill) found the shorts of r17 gone and one spacing fault
left::

   FAIL  routing      5 of 6 items passed, 334 s
   fail rules/Metal_Spacing/met3: 3 in violations.txt: clk_core_branch_2_3_out and u_state.stv0_capture[24] at 1281.993 506.847 um

``clk_core_branch_2_3_out`` is a held trunk. The hold grows its wires by 0.15 um a side but not the metal of its
vias, so the via boxes were the first suspect.

Trial C: trial B with the held via boxes grown
----------------------------------------------

The same route, at eight threads, with each held via's met3 and met4 boxes grown like the wires. It ended with no
marker in 1,568 s, and ``check-trunks`` found 39 faults, again on 9 nets. Sign-off's routing group found the same
fault at the same place::

   fail rules/Metal_Spacing/met3: 3 in violations.txt: clk_core_branch_2_3_out and u_state.stv0_capture[24] at 1281.993 506.847 um

So the via boxes are not the cause. It was not traced further in this run.

=====================================  ============  ============  ============  ============
Figure                                 r19           r17           r20 B         r20 C
=====================================  ============  ============  ============  ============
Trunk route                            single        trunk pass    markers back  B, vias grown
Router markers, second pass            0             0             0             0
Trunk wire faults                      2,709         0             36            39
Trunk nets with faults                 469 of 616    0 of 616      9 of 616      9 of 616
Sign-off routing faults                0             8             3             3
=====================================  ============  ============  ============  ============

r19's figures are on its final database, after the repair stage. r17's and r20's are on the detailed route
before it. r17's trunk figure is the one before its repair stage, whose final database had 169 faults.

Not run on r20: the repair stage, the final database, GDS, the other sign-off groups and ``check-clocks``. The
trunk pass changes the trunk routes, so the insertion at ss must be read again (r17 read 3.539 ns against the
3.5 ns limit after its repair stage). The next step is trial B in the flow, the cause of the one spacing fault,
and the repair stage after it, which routes the signal net again if the router sees the fault.

.. image:: r20_layout.png
