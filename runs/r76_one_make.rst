r76: one make of ae987ba, the trial flow signed off with its trunks on the rule
===============================================================================

``make signoff FLOW_TRIAL=1 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of commit ae987ba with an
empty build folder, started at 03:25 UTC and ended at about 06:55 UTC (3 h 30 min), not restarted, no waiver.
Run r77 (seven threads) ran beside it from 03:51, and a CI run from 06:42. Every step passed::

    SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-scan: PASS 8 chains, 11051 flops, from final.odb
    check-xprop: PASS
    check-clocks: PASS insertion, skew and slew within limits in final.odb
    check-trunks: PASS every trunk net on met3 and met4 at double width
    check-cross-pass: PASS cross pass within 16 cycles at EVALUATORS 1 and 4
    floorplan rules: 7 passed, 0 failed
    signoff: every step passed

Stages::

    flow: 1_synth done in 47 s
    flow: 5_global done in 536 s
    flow: 7_placed done in 94 s
    flow: 8_cts done in 1305 s
    flow: 9_groute done in 3306 s
    flow: 10_droute_trunks done in 658 s
    flow: 10_droute done in 1214 s
    flow: 11_eco done in 2574 s
    flow: 12_final done in 33 s
    flow: 13_gds done in 55 s
    (hand-off views 14_layout_views to 16_model_compare: 222 s)

The same database as run r74 and trial r75
------------------------------------------

At eight threads this run made run r74's stages again (seven threads, commit af989ee): ``10_droute.odb`` is byte
for byte r74's, and the global route stage's reports are equal. Its repair stage, of commit 074a364's scripts
like trial r75's, wrote an ``11_eco.odb`` and a ``final.odb`` byte for byte r75's. The figures of the stages up
to the detailed route are therefore r74's (``r74_one_make.rst``): the gate passed at 3.354 ns, 0.352 ns and
0.436 ns, the trunk pass moved ``clk_core_tap_7_17`` 3.22 um off a VSS strap and then left 0 markers, and the
signal route left 0 markers with 112 antenna nets. The repair stage's lines are r75's
(``r75_repair_stage_trial.rst``): the clock ECO changed nothing and no trunk net, round 0 placed 228 diodes and 2
buffers and routed 19 trunk nets alone (the other 607 given back unchanged), pass 1 and 2 moved diodes clear of
``clk_core_branch_3_79_out``'s other pins and off a VSS strap and ended with 0 trunk markers, round 1 routed
``clk_core_branch_3_58_out`` and ``clk_core_tap_3_10_out`` with 0 markers, and round 2 found nothing to repair.
The layout picture is r75's (``r75_layout.png``).

Sign-off
--------

Every group's line::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  bench        15 of 15 items passed, 147 s
    PASS  crossings    3 of 3 items passed, 186 s
    PASS  placement    4 of 4 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  parasitics   4 of 4 items passed, 362 s
    PASS  electrical   25 of 25 items passed, 363 s
    PASS  slack        56 of 56 items passed, 365 s
    PASS  corners      16 of 16 items passed, 368 s
    PASS  antenna      1 of 1 items passed, 431 s
    PASS  grid         7 of 7 items passed, 486 s
    PASS  power        4 of 4 items passed, 528 s
    PASS  exceptions   3 of 3 items passed, 601 s
    PASS  constrained  19 of 19 items passed, 601 s
    PASS  clocks       20 of 20 items passed, 601 s
    PASS  sdc          23 of 23 items passed, 602 s
    PASS  macros       11 of 11 items passed, 640 s
    PASS  routing      6 of 6 items passed, 687 s
    PASS  gatesim      22 of 22 items passed, 692 s
    PASS  rtl          6 of 6 items passed, 713 s
    PASS  ir           2 of 2 items passed, 729 s
    PASS  mutants      4 of 4 items passed, 834 s
    PASS  lvs          11 of 11 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 2040 s
    SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold (ns), with release 1.4 (run r21) and run r47 at ss and ff:

===================  ==============  ==============  ==============  ==============  ================  ================
Corner               setup (func)    hold (func)     setup (shift)   hold (shift)    r21 setup, hold   r47 setup, hold
===================  ==============  ==============  ==============  ==============  ================  ================
ss_100C_1v60_aged    +0.613          +0.408          +15.305         +0.422          +0.061, +0.36     +0.640, +0.351
tt_025C_1v80         +3.675          +0.139          +17.275         +0.139          \-, +0.125        +3.638, +0.131
ff_n40C_1v95         +4.407          +0.049          +18.007         +0.049          \-, +0.042        +4.366, +0.050
ff_n40C_1v95_aged    +4.341          +0.051          +17.941         +0.051          \-, +0.045        +4.298, +0.054
===================  ==============  ==============  ==============  ==============  ================  ================

Against r21, setup at ss gained 0.552 ns; r21's worst path was the register read multiplexer, whose capture clock
arrived 0.37 ns before its launch clock, and r76's worst setup path was not traced for this record. Against r47
the margin spent is 0.027 ns of setup at ss and 0.001 to 0.003 ns of hold at the fast corners. Hold at ff
(+0.049 ns) is 0.007 ns above r21's.

Other figures from the same report: register clock pins at worst 133.75 ps at tt (at most 150 ps;
``u_cross.slot[26].bank[1].stage_bits[9]``), against r47's 152.5 ps; clock skew 0.411 ns and port skew 0.156 ns
(clk_core) and 0.204 ns (clk_lite) at ss; data transition at worst 0.711 ns at ``sram_input_23827621/A`` (at most
0.75 ns); IR drop 0.314% (5.66 mV); power 123.7 mW on the workload at tt, 35.97 mW of it in the clock tree
(r21 41.0 mW of 128.8 mW, r47 35.0 mW of 122.7 mW) and 68.4 mW in the SRAMs; cell area 719,752 um2 (r21 733,029),
70,312 placed cells, 48,037 logic cells, utilization 51.0%; mutants 29 of 30 and 19 of 20 (the two survivors of
r21); lines 99.7% and branches 99.4%.

Own checks
----------

``check-clocks`` with sign-off's parasitics, in both modes (which read alike)::

    corner             clock      sinks   min_ns  mean_ns   max_ns  skew_ns  max_slew_ns
    ss_100C_1v60_aged  clk_core   14049    2.995    3.211    3.427    0.431        0.479
    ss_100C_1v60_aged  clk_lite     101    3.122    3.337    3.409    0.286        0.439
    ss_100C_1v60_aged  both                2.995             3.427    0.431
    tt_025C_1v80       clk_core   14049    1.564    1.679    1.784    0.221        0.291
    tt_025C_1v80       clk_lite     101    1.615    1.749    1.797    0.182        0.273
    tt_025C_1v80       both                1.564             1.797    0.233
    ff_n40C_1v95       clk_core   14049    1.030    1.110    1.179    0.149        0.210
    ff_n40C_1v95       clk_lite     101    1.056    1.161    1.194    0.138        0.198
    ff_n40C_1v95       both                1.030             1.194    0.164
    ff_n40C_1v95_aged  clk_core   14049    1.089    1.174    1.248    0.159        0.214
    ff_n40C_1v95_aged  clk_lite     101    1.118    1.227    1.262    0.144        0.201
    ff_n40C_1v95_aged  both                1.089             1.262    0.173

That is within 3.5 ns, 0.6 ns and 0.5 ns at every corner. ``check-trunks`` reads 626 trunk nets and 4,394 leaf
nets with no fault.

The gate against sign-off
-------------------------

=====================  ===========  ==================  ============  ==========  =================
Figure                 gate         global route stage  clock ECO     sign-off    estimate light by
=====================  ===========  ==================  ============  ==========  =================
latest sink            3.358        3.354               3.419         3.427       0.073
skew                   0.436        0.352               0.423         0.431       0.079
tree transition        0.451        0.436               0.462         0.479       0.043
=====================  ===========  ==================  ============  ==========  =================

The latest sink lies within the gate's 0.082 ns allowance; the skew and the tree transition read 0.005 ns and
0.019 ns more light than the allowances of 0.074 ns and 0.024 ns that the gate was derived with. The caps hold
all the same, with 0.073 ns, 0.169 ns and 0.021 ns to spare. The gate is not derived again from this third point
in this run (review row T32 and the README's open items).
