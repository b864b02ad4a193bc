r21: release 1.4, one make from an empty folder
===============================================

r21 is a fresh clone of commit 271720c with an empty build folder, at the default eight threads. One command,
``make signoff SIGNOFF_ARGS=--record``, ran the flow to GDS, the hand-off views, the sign-off command in both
modes at all four corners and every own check. It began at 05:33:17 and ended at 09:10:40 UTC (3 h 37 min).
From the global route on, run r22 (seven threads) and the trial r23 (four threads) ran beside it, so its later
stages took longer than r19's.

Commit 271720c's stage scripts equal those of commit f663c2b, which release 1.3 (run r19) ran in two ``make``
steps. r21 makes the same layout in one: every report of the stages up to the global route is byte for byte
r19's, the clock check's summary and ``runs/signoff.csv`` are unchanged, and the final DEF differs from r19's
only in 236 lines of net names. Yosys names some nets after the RTL file with its absolute path
(``u_check.csa_carry$func$/work/r21/rtl/spc_check.v:425$2008.$result[10]``), so the netlist's names depend on
the folder of the checkout. The cells, their places and the wires are the same.

Verdict
-------

::

   SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-scan: PASS 8 chains, 11051 flops, from final.odb
   check-xprop: PASS
   check-clocks: PASS insertion, skew and slew within limits in final.odb
   check-trunks: FAIL 2709 trunk wire faults in final.odb
   check-cross-pass: PASS cross pass within 16 cycles at EVALUATORS 1 and 4
   7 passed, 0 failed
   signoff: failed: check-trunks

The last but one line is the floorplan rules. ``make signoff`` fails on the project's own trunk check alone.

Repair
------

The repair stage took the steps of r19::

   eco: round 0: 108 nets break the antenna rule, 1 nets have a transition to mend
   eco: 253 antenna diodes, 5 of them on trunk nets
   eco: buffer eco_slew_0_0 at (565.0, 355.1) um before sram_input_24227625/A on net24389
   eco: route 0.0 left 2 markers
   eco: clk_core_tap_5_54_out is routed again
   eco: round 1: 6 nets break the antenna rule, 0 nets have a transition to mend
   eco: round 2: 3 nets break the antenna rule, 0 nets have a transition to mend
   eco: round 3: 0 nets break the antenna rule, 0 nets have a transition to mend
   eco: round 3: done

Figures
-------

===================================  ================================================================
Figure                               r21 (equal to r19)
===================================  ================================================================
Setup slack at ss                    +0.061 ns, ``u_regs.access_addr[4]`` to ``u_regs.rdata_q[24]``
Hold slack                           +0.042 ns (ff), +0.045 ns (ff aged), +0.125 ns (tt), +0.36 ns (ss)
Clock insertion at ss                2.899 to 3.441 ns (``clk_core``), 3.082 to 3.244 ns (``clk_lite``)
Clock skew at ss                     0.542 ns
Tree transition at ss                0.496 ns
Worst data transition at ss          0.7154 ns, ``ANTENNA_1780/DIODE``
Antenna nets                         0
Trunk wire faults                    2,709 on 469 of 616 trunk nets
Power (tt, workload)                 128.8 mW
Static IR drop                       0.32% (5.77 mV), VDD
Routed wire                          4,311 mm
===================================  ================================================================

Stage times: synthesis 62 s, global placement 684 s, detailed placement 150 s, tree 1,342 s, global route
2,273 s, detailed route 1,976 s, repair 2,850 s, final 49 s, GDS 67 s, hand-off views 316 s, sign-off about
48 min.

Release bars
------------

``signoff run signoff/lionrock_spc.toml --release`` on r21's build, with its own output folder, reads
``SIGNOFF PASS lionrock_spc: 30 passed`` (``release_1_4.rst``).

Trunk check
-----------

``check-trunks`` now reads the router's patches (commit 1e55888), which it had let pass unread. On r21's final
database it finds the same 2,709 faults. ``make probe-trunk-patch`` on r21's final database adds one stray met3
patch and runs the check on the copy, which fails on it::

   probe: stray met3 patch on clk_core at (1345.485 1951.785) in probe.odb
   trunks: clk_core: patch on met3 away from a pin, a via and the wire, at (1345.48 1951.63)
   probe-trunk-patch: PASS check-trunks names the stray patch on clk_core
