r19: release 1.3, the repair stage in rounds, built from an empty folder
=======================================================================

r19 is a fresh clone with an empty build folder, at eight threads. ``make detail-route`` built the stages up to
detailed routing at commit 70363b6. The clone then moved to commit f663c2b, which changes only the repair stage's
scripts and the pending list, and ``make signoff SIGNOFF_ARGS=--record`` went on from the repair stage. Make found
the inputs of every stage up to detailed routing unchanged (``flow: inputs of eco changed`` was the first line), so
every stage ran once, from the committed files, and nothing came from another run. It is not a single ``make``
from one commit: that takes about 3 h 20 min at eight threads and was not run.

Its stages up to detailed routing repeat r15's at the same thread count: the repair stage read the same 108
antenna nets and the same slow SRAM input, and took exactly the steps of the trial below.

Cause and fix
-------------

r18 ran one repair round and left 7 antenna nets. Five were signal nets. Three of them had been made by the repair
route itself, and two kept their miss although a diode stood beside the gate. On ``u_check.lim1_port0[3]`` the
wires show why. The net runs 402 um on met1 from ``sram_output_1827356`` to the flop, and the router joined the two
diodes to the gate through a met2 jog, so at the met1 step of the rule they are not connected::

   seg met1 401.95 um at 2024850 1910900 2426800 1911040
   via M1M2_PR 2024690 1909950
   via M1M2_PR 2024690 1910970

The other two were trunk nets. The antenna repair removes the wires of every net that takes a diode, so r18 routed
its 5 trunk nets again after it had taken their diodes off, and 2 of them kept their miss (met3 at ratios of 417
and 1,599 against 400).

The stage now runs in rounds (``flow/lionrock_spc/eco.tcl``). Each round extracts the routed database, reads its
antenna misses and transitions on the detailed wires, repairs them, and routes what changed, until a round finds
nothing to repair or after three repairs. Trunk nets keep their diodes. A round that finds nothing also reads the
transitions after the last route, which r17 lacked. Each session is an openroad of its own, so no two databases
are held at once.

Repair
------

::

   eco: round 0: 108 nets break the antenna rule, 1 nets have a transition to mend
   eco: 253 antenna diodes, 5 of them on trunk nets
   eco: buffer eco_slew_0_0 at (565.0, 355.1) um before sram_input_24227625/A on net24389
   eco: 1 buffers, 140 nets to route again
   eco: route 0.0 left 2 markers
   eco: clk_core_tap_5_54_out is routed again
   eco: route 0.1 left 0 markers
   eco: round 1: 6 nets break the antenna rule, 0 nets have a transition to mend
   eco: 12 antenna diodes, 1 of them on trunk nets
   eco: round 2: 3 nets break the antenna rule, 0 nets have a transition to mend
   eco: 3 antenna diodes, 0 of them on trunk nets
   eco: round 3: 0 nets break the antenna rule, 0 nets have a transition to mend
   eco: round 3: done

``clk_core_tap_5_54_out`` met a router marker in every round while it was held, and was routed again each time
in the marker session. Its cause was not traced.

Verdict
-------

::

   SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off group passes in both modes at all four corners: antenna (0 nets), electrical (worst transition
``ANTENNA_1780/DIODE`` at 0.7154 ns at ss), routing, DRC and LVS among them. ``make signoff`` itself fails, on the
project's own trunk check alone::

   check-trunks: FAIL 2709 trunk wire faults in final.odb
   signoff: failed: check-trunks

=====================================  ============  ============
Figure                                 r18           r19
=====================================  ============  ============
Sign-off                               FAIL, 27      PASS, 29
Antenna nets                           7             0
Worst data transition at ss            0.715 ns      0.715 ns
Setup slack at ss                      +0.062 ns     +0.061 ns
Hold slack (ff)                        +0.042 ns     +0.042 ns
Clock insertion at ss (ns)             2.900-3.441   2.899-3.441
Clock skew at ss                       0.541 ns      0.542 ns
Trunk wire faults                      2,727         2,709
Trunk nets with faults                 469 of 616    469 of 616
Placed cells                           70,404        70,424
Power                                  128.8 mW      128.8 mW
Routed wire                            4,311 mm      4,311 mm
=====================================  ============  ============

Hold at each corner: +0.042 ns (ff), +0.045 ns (ff aged), +0.125 ns (tt), +0.36 ns (ss), the same path
(``fin_tdata[15]`` to ``u_frame_in.beat_data[15]``) at each. The setup path is the register read multiplexer of
r15 and r18 (``u_regs.access_addr[4]`` to ``u_regs.rdata_q[24]``). Its capture clock arrives 0.37 ns before the
launch clock at ss (2.848 against 3.219 ns, through the centre buffers ``clk_core_centre_7`` and ``_8``), and
the data path crosses the die through 15 buffers.

Own checks on r19's final database: check-scan (8 chains, 11,051 flops), check-xprop, check-clocks (insertion
2.899 to 3.441 ns, skew 0.542 ns, tree transition 0.496 ns at ss), check-cross-pass and the floorplan rules pass.
check-trunks fails with 2,709 faults on 469 of 616 trunk nets.

Stage times: synthesis 68 s, global placement 723 s, detailed placement 135 s, tree 1,334 s, global route
2,002 s, detailed route 1,600 s, repair 2,659 s (four rounds, seven route and check sessions), final 49 s, GDS
71 s, hand-off views about 5 min, sign-off about 48 min beside other work.

Trial
-----

Before r19 reached the repair stage, the same scripts ran on a copy of r18's detailed route at four threads
(4,307 s) and took exactly the steps above. Sign-off's antenna, routing, DRC and LVS groups on that result
passed; antenna failed only on the pending row that the next commit removed.
