Release 1.6
===========

Release 1.6 of ``lionrock_spc`` is the layout of run r79 (``runs/r79_release_1_6.rst``): the RTL of commit
a94c6d5, in which only the power-up reset (both synchronized resets low in 16 consecutive ``clk_core`` cycles)
clears the dropping of a cut frame, laid out by the flow of commit 2947dad, which adds the antenna stage after
the repair stage. The build folder started empty, in a fresh clone. The sign-off command signs it off, and every
check of the project's own passes. ``runs/signoff.csv`` holds r79's figures.

Verdict
-------

::

   SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-scan: PASS 8 chains, 11068 flops, from final.odb
   check-xprop: PASS
   check-clocks: PASS insertion, skew and slew within limits in final.odb
   check-trunks: PASS every trunk net on met3 and met4 at double width
   check-cross-pass: PASS cross pass within 16 cycles at EVALUATORS 1 and 4
   floorplan rules: 7 passed, 0 failed

================================  ==================================  ==========================================
Target                            Specification                       r79 (release 1.5, run r76)
================================  ==================================  ==========================================
setup, ss_100C_1v60_aged          12.8 ns, uncertainty 0.4, OCV 5%    +0.039 ns (+0.613 ns)
hold                              every corner                        +0.066 ns (ff), +0.071 ns (ff aged),
                                                                      +0.157 ns (tt), +0.389 ns (ss)
clock insertion                   at most 3.5 ns                      3.290 ns at ss (3.427 ns)
clock skew                        at most 0.6 ns                      0.465 ns at ss (0.431 ns)
clock transition                  0.5 ns; 150 ps at register pins,    0.476 ns in the tree at ss; 129.8 ps
                                  tt                                  (0.479 ns; 133.8 ps)
data transition                   0.75 ns                             0.727 ns (0.711 ns)
antenna                           clean                               clean
clock trunks                      met3 and met4, double width         469 trunk nets, no fault (626)
IR drop                           3% per rail                         0.32% (0.31%)
power                             about 40 mW planned                 126.6 mW, 38.7 mW in the clock network
                                                                      (123.7 mW, 36.0 mW)
cell area                         \-                                  730,508 um2 (719,752 um2)
throughput, verdict latency       17 cycles, at most 32               17, 27
================================  ==================================  ==========================================

Release bars
------------

``signoff run signoff/lionrock_spc.toml --release`` on r79's build, with its own output folder, ran from a clone
of commit 5d88452 (whose flow and sign-off configuration are those of 2947dad) from 08:23 to 09:18 UTC and passed::

   PASS  mutants      4 of 4 items passed, 493 s
   PASS  gatesim      24 of 24 items passed, 515 s
   PASS  lvs          11 of 11 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 3306 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lionrock_spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record group found every measured figure in ``runs/signoff.csv`` and each within its tolerance of r79's
recorded value (setup slack 0.03886 ns, hold slack 0.06641 ns, power 126.62 mW, wire length 4.3383e+06 um,
51,238 synthesized cells). The goals group read 17 cycles per frame (at most 17), a verdict latency of 27 cycles
(at most 32), a cross pass of 15 cycles (at most 16) and a die area of 5.8323e+06 um2 (5.83e+06 to 5.835e+06).
The mutants group kept its two survivors (``u_state.e2_write`` never reset, and ``u_sequencer.transfer`` stuck at 1
in the logic of ``u_sequencer.frame_buffer``), which the README lists.
