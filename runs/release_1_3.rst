Release 1.3
===========

Release 1.3 of ``lionrock_spc`` is the layout of run r19: RTL of commit 5c96f41, laid out by the flow of commit
f663c2b and judged by ``make signoff SIGNOFF_ARGS=--record`` (``runs/r19_release_1_3.rst``). r19 began in a fresh
clone with an empty build folder. Its stages up to detailed routing ran at commit 70363b6, whose inputs to those
stages equal f663c2b's, and the rest ran at f663c2b in a second ``make``. The sign-off command signs it off. The
project's own trunk check still fails. ``runs/signoff.csv`` holds r19's figures.

Against release 1.2 (run r18) the repair stage after routing runs in rounds until no antenna net and no
transition to mend is left, and keeps the diodes on trunk nets. The 7 antenna nets of release 1.2 are gone.

Verdict
-------

::

   SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ==================================  ==========================================
Target                            Specification                       r19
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

Own checks on r19's database: ``check-scan``, ``check-xprop``, ``check-clocks`` and ``check-cross-pass`` pass,
the floorplan rules pass, and ``check-trunks`` fails with 2,709 faults on 469 of 616 trunk nets.

Release bars
------------

``signoff run signoff/lionrock_spc.toml --release`` on r19's build, with its own output folder, in 2,750 s::

   SIGNOFF PASS lionrock_spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Beside the 29 groups of the plain run, the release bars judge the record (22 of 22 items, the figures against
``runs/signoff.csv``), which the plain run with ``--record`` had written and not compared. The project's own
trunk check is not part of it.

Hand-off views
--------------

``make signoff`` wrote every view of r19 from its final database. The model against the block's own timing at
ss_100C_1v60_aged, rc max, outputs at 10 fF:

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

Not done
--------

* A single ``make signoff`` from one commit in a fresh clone with an empty build folder. r19 ran in two, with the
  clone moved between them as above. At eight threads the whole flow and sign-off take about 3 h 20 min.
* The clock trunks: 2,709 pieces off met3 and met4, with four attempts recorded (see the README).
