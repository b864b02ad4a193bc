Release 1.5
===========

Release 1.5 of ``lionrock_spc`` is the layout of run r76: RTL of commit 5c96f41, laid out by the trial flow of
commit ae987ba from a fresh clone with an empty build folder, in one ``make signoff FLOW_TRIAL=1
SIGNOFF_ARGS=--record`` at eight threads (``runs/r76_one_make.rst``). That flow then became the only flow (commit
bf8f6e4), and run r77 made the same layout from a fresh clone of bf8f6e4 at seven threads
(``runs/r77_merged_flow_rebuild.rst``): its databases, DEF, netlists, LEF abstract, Liberty model and SDC files
are byte for byte r76's, and its GDS and SPEF differ only in their time stamps. The sign-off command signs it
off, and every check of the project's own passes, the trunk check among them. ``runs/signoff.csv`` holds r76's
figures.

Verdict
-------

::

   SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-scan: PASS 8 chains, 11051 flops, from final.odb
   check-xprop: PASS
   check-clocks: PASS insertion, skew and slew within limits in final.odb
   check-trunks: PASS every trunk net on met3 and met4 at double width
   check-cross-pass: PASS cross pass within 16 cycles at EVALUATORS 1 and 4
   floorplan rules: 7 passed, 0 failed

================================  ==================================  ==========================================
Target                            Specification                       r76 (release 1.4, run r21)
================================  ==================================  ==========================================
setup, ss_100C_1v60_aged          12.8 ns, uncertainty 0.4, OCV 5%    +0.613 ns (+0.061 ns)
hold                              every corner                        +0.049 ns (ff), +0.051 ns (ff aged),
                                                                      +0.139 ns (tt), +0.408 ns (ss)
clock insertion                   at most 3.5 ns                      3.427 ns at ss (3.441 ns)
clock skew                        at most 0.6 ns                      0.431 ns at ss (0.542 ns)
clock transition                  0.5 ns; 150 ps at register pins,    0.479 ns in the tree at ss; 133.8 ps
                                  tt                                  (0.496 ns; 97 ps)
data transition                   0.75 ns                             0.711 ns (0.715 ns)
antenna                           clean                               clean
clock trunks                      met3 and met4, double width         626 trunk nets, no fault (2,709 pieces
                                                                      on met1 and met2)
IR drop                           3% per rail                         0.31% (0.32%)
power                             about 40 mW planned                 123.7 mW, 36.0 mW in the clock tree
                                                                      (128.8 mW, 41.0 mW)
cell area                         \-                                  719,752 um2 (733,029 um2)
throughput, verdict latency       17 cycles, at most 32               17, 27
================================  ==================================  ==========================================

Release bars
------------

``signoff run signoff/lionrock_spc.toml --release`` on r76's build, with its own output folder, from 06:55:45 to
07:23:18 UTC (1,653 s, beside run r77's sign-off)::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lionrock_spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Beside the 29 groups of the plain run, the release bars judge the record (22 of 22 items, the figures against
``runs/signoff.csv``), which the plain run with ``--record`` had written and not compared.

The same command on r77's build, with its own output folder, from 07:26:21 to 07:50:33 UTC (1,452 s), read the
same: goals 5 of 5, record 22 of 22, and ``SIGNOFF PASS lionrock_spc: 30 passed``.

Stage hashes and the merged flow
--------------------------------

The merged flow's stage hashes do not equal r76's, because the Makefile hashes each stage's file names with
their contents and the scripts moved out of ``flow/lionrock_spc/trial/``. Run r77 therefore built the merged flow
again from a fresh clone, and its layout is r76's (see above). Every stage hash computed at commit 5259b55, where
the merge reached ``main``, equals r77's (the hash targets made in a clone of 5259b55 over a copy of r77's hash
folder, which wrote no changed hash), so ``make signoff`` there rebuilds release 1.5. At bf8f6e4, ``duplicates`` over ``flow/`` lists ten
pairs of 6 to 17 shared lines and no stage script twice.

Hand-off views
--------------

``make signoff`` wrote every view of r76 from its final database; the integration notes give the insertion at
every corner for each clock, the clock pin capacitance (clk_core 72.4 fF, clk_lite 9.3 fF at ss) and the model
against the block's own timing (``handoff_model_compare.txt``).

Not closed
----------

* The gate reads the global route stage's figures at three decimals, and clk_lite's latest sink stands 0.004 ns
  under it (review row T32). r76, as a third calibration point, reads the skew and the tree transition more light
  than the gate allows for (0.079 against 0.074 ns, 0.043 against 0.024 ns); the gate is not derived again yet.
* The clock ECO reports its own tree transition target of 0.45 ns as short by 0.012 ns and has no step to mend it.
* The Liberty model lies 0.38 ns under the block's own timing without OCV on clk_core's outputs, since it leaves
  out the SDC's port driver, which now drives 72.4 fF.
* Power is 123.7 mW against the plan's estimate of about 40 mW, 68.4 mW of it in the SRAMs' typical-only view.
