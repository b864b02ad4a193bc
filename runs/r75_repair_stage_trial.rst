r75: the repair stage of 074a364 on run r74's detailed route, taken through the physical sign-off groups
========================================================================================================

Trial r75 runs the repair stage, the final database and the GDS of commit 074a364 (the trial flow with the diode
move of a trunk marker against its own net) on a copy of run r74's ``10_droute.odb`` (``r74_one_make.rst``,
commit af989ee at seven threads), at eight threads, from 23:36 UTC. It is a trial, not one make: r74's stages up
to the detailed route come from af989ee, whose scripts of those stages differ from 074a364's only in the strap
move's handling of cells already moved in a pass (c0165b8) and in the diode move, neither of which acted in r74's
trunk pass (one marker, against a VSS strap, one cell moved). Then the sign-off command's physical groups ran with
``signoff run --only routing,antenna,drc,lvs,parasitics,slack,clocks,electrical`` and an output folder of their
own, followed by ``check-trunks`` and ``check-clocks`` on the final database. The first sign-off call ran from a
checkout without its ``build`` link and found no file (its lines are kept in the trial's log); the second, with
the link, is the one below.

Stages::

    t75: 11_eco done in 2367 s
    t75: 12_final done in 28 s
    t75: 13_gds done in 43 s

Repair stage
------------

The clock ECO changed nothing (its lines equal r74's: 2.996 to 3.419 ns, skew 0.423 ns, tree transition 0.462 ns,
short of its own 0.45 ns target by 0.012 ns at ``clk_core_centre_outer3_4/A``; register clock pins at worst
0.225 ns against 0.225 ns), so ``11_eco_clock_trunk_nets.txt`` lists no changed trunk net.

Round 0 read 112 antenna nets and 2 transition misses, placed 228 diodes (32 on trunk nets) and 2 buffers, and
routed the 19 trunk nets that took diodes alone on met3 and met4; the other 607 trunk nets were held and each was
given back with its wire unchanged (``607 held nets given back, 607 of them rewritten by the router and restored``).
That route left 25 trunk markers. Pass 1 routed four trunk nets again and moved diodes: three of
``clk_core_branch_3_79_out`` clear of the net's other pins (the diode move of 074a364), five off the VSS strap at
x 1457.86 um, and one of ``clk_core_branch_1_96_out``; ``clk_core_delay_401`` was mirrored. It left 3 markers on
``clk_core_branch_3_79_out``; pass 2 moved three of its diodes again and left 0. The signal route left 0 markers.
Round 1 read 8 antenna nets, placed 21 diodes (4 on trunk nets), routed ``clk_core_branch_3_58_out`` and
``clk_core_tap_3_10_out`` alone with 0 trunk markers, and its signal route left 0 markers: the trunk marker that
stopped r68 and r74 at that net did not come back. Round 2 read 0 antenna nets and 0 transition misses.

Sign-off's physical groups
--------------------------

::

    PASS  antenna      1 of 1 items passed, 216 s
    PASS  parasitics   4 of 4 items passed, 328 s
    PASS  electrical   25 of 25 items passed, 329 s
    PASS  slack        56 of 56 items passed, 335 s
    PASS  clocks       20 of 20 items passed, 452 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  lvs          11 of 11 items passed, 954 s
    PASS  drc          3 of 3 items passed, 1641 s
    SIGNOFF PARTIAL lionrock_spc (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, ...

The other 26 groups were not run, so this is no sign-off. Slack from the same report, in ns:

===================  ==============  ==============  ==============  ==============
Corner               setup (func)    hold (func)     setup (shift)   hold (shift)
===================  ==============  ==============  ==============  ==============
ss_100C_1v60_aged    +0.613          +0.408          +15.305         +0.422
tt_025C_1v80         +3.675          +0.139          +17.275         +0.139
ff_n40C_1v95         +4.407          +0.049          +18.007         +0.049
ff_n40C_1v95_aged    +4.341          +0.051          +17.941         +0.051
===================  ==============  ==============  ==============  ==============

Against release 1.4 (run r21: setup +0.061 ns at ss, hold +0.042 ns at ff) setup gained 0.55 ns and hold
0.007 ns; against r47 (+0.640, +0.050 ns) setup is 0.027 ns and hold 0.001 ns less. The register clock pins'
worst transition is 133.8 ps at tt (against sign-off's 150 ps; r47 152.5 ps), the clock skew that the clocks
group reads is 0.411 ns and the port skew 0.204 ns. The power group did not run, so clock power was not read.

Own checks
----------

``check-trunks`` on ``final.odb``::

    trunks: 626 trunk nets and 4394 leaf nets in final.odb
    check-trunks: PASS every trunk net on met3 and met4 at double width

``check-clocks`` with the parasitics of the sign-off groups above (in every mode; both modes read alike)::

    corner             clock      min_ns   max_ns  skew_ns  max_slew_ns
    ss_100C_1v60_aged  both        2.995    3.427    0.431
    ss_100C_1v60_aged  clk_core    2.995    3.427    0.431        0.479
    ss_100C_1v60_aged  clk_lite    3.122    3.409    0.286        0.439
    tt_025C_1v80       both        1.564    1.797    0.233
    ff_n40C_1v95       both        1.030    1.194    0.164
    ff_n40C_1v95_aged  both        1.089    1.262    0.173
    check-clocks: PASS insertion, skew and slew within limits in final.odb

The gate's figures on r74's global route against these: latest sink 3.354 against 3.427 ns (0.073 ns light,
within the 0.082 ns reading that the gate allows for), skew 0.352 against 0.431 ns (0.079 ns light, 0.005 ns more
than the 0.074 ns allowed for), tree transition 0.436 against 0.479 ns (0.043 ns light, 0.019 ns more than the
0.024 ns allowed for). The caps of 3.5, 0.6 and 0.5 ns are met all the same; the skew and transition readings
are a third calibration point that the gate does not yet take in.

Layout picture: ``r75_layout.png`` (``scripts/layout_picture.tcl`` on the trial's ``final.odb``).

This is the first database of a tree of one commit on which ``check-trunks`` passes together with every physical
group of the sign-off command. It is still a trial: the stages up to the detailed route are r74's.
