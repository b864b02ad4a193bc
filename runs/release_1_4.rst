Release 1.4
===========

Release 1.4 of ``lionrock_spc`` is the layout of run r21: RTL of commit 5c96f41, laid out by the flow of commit
271720c from a fresh clone with an empty build folder, in one ``make signoff SIGNOFF_ARGS=--record``
(``runs/r21_release_1_4.rst``), in 3 h 37 min at eight threads. The sign-off command signs it off. The project's
own trunk check still fails, so ``make signoff`` fails on it. ``runs/signoff.csv`` holds r21's figures.

The stage scripts equal release 1.3's (commit f663c2b), and r21 made release 1.3's layout again, now from one
commit in one command: every recorded figure is r19's, and the final DEF differs from r19's only in net names
that carry the checkout's folder (see the run record). The stage scripts at commit 1302c6e equal 271720c's, and
every stage hash computed there equals r21's.

Verdict
-------

::

   SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ==================================  ==========================================
Target                            Specification                       r21
================================  ==================================  ==========================================
setup, ss_100C_1v60_aged          12.8 ns, uncertainty 0.4, OCV 5%    +0.061 ns
hold                              every corner                        +0.042 ns (ff), +0.045 ns (ff aged),
                                                                      +0.125 ns (tt), +0.36 ns (ss)
clock insertion                   at most 3.5 ns                      3.441 ns at ss
clock skew                        at most 0.6 ns                      0.542 ns at ss
clock transition                  0.5 ns; 150 ps at register pins,    0.496 ns in the tree at ss; 97 ps
                                  tt
data transition                   0.75 ns                             0.715 ns
antenna                           clean                               clean
clock trunks                      met3 and met4, double width         2,709 pieces on met1 and met2 (open)
IR drop                           3% per rail                         0.32%
power                             about 40 mW planned                 128.8 mW
throughput, verdict latency       17 cycles, at most 32               17, 27
================================  ==================================  ==========================================

Own checks on r21's database: ``check-scan``, ``check-xprop``, ``check-clocks`` and ``check-cross-pass`` pass,
the floorplan rules pass, and ``check-trunks`` fails with 2,709 faults on 469 of 616 trunk nets.

Release bars
------------

``signoff run signoff/lionrock_spc.toml --release`` on r21's build, with its own output folder, from 09:10:46 to
09:51:55 UTC (2,469 s, beside the end of run r22's sign-off and a route trial)::

   SIGNOFF PASS lionrock_spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Beside the 29 groups of the plain run, the release bars judge the record (22 of 22 items, the figures against
``runs/signoff.csv``), which the plain run with ``--record`` had written and not compared. The project's own
trunk check is not part of it.

Hand-off views
--------------

``make signoff`` wrote every view of r21 from its final database. The model against the block's own timing at
ss_100C_1v60_aged, rc max, outputs at 10 fF (``handoff_model_compare.txt``, equal to r19's):

===================  =======  ==========  ===========  ========  =================
Port                 Figure   Clock       Model (ns)   STA (ns)  STA, no OCV (ns)
===================  =======  ==========  ===========  ========  =================
``fin_tlast``        setup    clk_core    1.589        1.777     1.444
``fin_tvalid``       setup    clk_core    1.363        1.855     1.518
``fin_tready``       output   clk_core    4.715        5.137     4.893
``vrd_ready``        setup    clk_core    2.615        2.894     2.500
``vrd_valid``        output   clk_core    5.612        6.090     5.800
``alt_tready``       setup    clk_core    1.400        1.579     1.250
``alt_tdata[0]``     output   clk_core    4.740        5.164     4.919
``axil_wvalid``      setup    clk_lite    2.976        3.383     2.956
``axil_rdata[14]``   output   clk_lite    4.730        5.011     4.772
===================  =======  ==========  ===========  ========  =================

On ``clk_lite`` the model lies within 0.05 ns of the timing without OCV. On ``clk_core`` it lies 0.12 to 0.19 ns
from it, since the SDC's buf_4 driver at the clock port is left out of the model. The block's figures with OCV
lie 0.18 to 0.49 ns above the model's. The integration notes give the full table.

Not closed
----------

* The clock trunks: 2,709 pieces off met3 and met4. Seven attempts are recorded. The best full run is r22
  (231 faults on 19 nets), which misses the insertion cap (3.542 ns) and the tree transition (0.520 ns); the
  best route is trial r23 (25 faults on 7 nets before the repair stage). See the README.
* The netlist's net names carry the folder of the checkout (Yosys names after the RTL file's absolute path),
  so two clones at different folders write hand-off netlists and SPEF that differ in those names.
