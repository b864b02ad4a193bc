r68: one make of c54d8e5, the first tree of one commit past the gate without a waiver
=====================================================================================

``make signoff FLOW_TRIAL=1 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of commit c54d8e5 with an
empty build folder, started at 20:00 UTC, not restarted, no waiver. It stopped in the repair stage's round 1.

Stages::

    flow: 5_global done in 488 s
    flow: 7_placed done in 104 s
    flow: 8_cts done in 1348 s
    flow: 9_groute done in 3233 s
    flow: 10_droute_trunks done in 649 s
    flow: 10_droute done in 1186 s
    Error: eco.tcl, 144 trunks: 1 markers on trunk nets after 3 passes, listed in 11_eco_trunks_1_again_3_markers.txt

Tree stage and global route stage
---------------------------------

The tree stage is r67's (72c6dcd's scripts; c54d8e5 changed no script of the stage), and the global route stage
repeats trial r69 (``r69_correction_trials.rst``) line for line: the balancing's incremental route
took the latest sink to 3.414 ns, and the latest-sink correction took clk_core to 3.337 ns in three steps of 11,
5 and 2 swaps. The stage's figures against the gate::

    figure                        stage       saved guides     gate
    latest sink                   3.358       3.337 (core)     3.358
    skew                          0.356       0.334 (core)     0.436
    tree transition               0.436       0.436            0.451

The gate passed without a waiver, the first time for a tree of one commit (runs r49, r57 and r62 stopped there).
It passed on the reports' three-decimal figures: clk_lite's latest sink is 3.3582 ns, 0.0002 ns over the gate
at full precision (review rows T31 and T32). Setup and hold on the global route: worst negative slack 0, setup
+0.42 ns, hold +0.10 ns at the slow and fast corners.

Trunk pass and detailed route
-----------------------------

The trunk pass routed 626 trunk nets alone and left one marker, against the VSS strap of r67's stop; the strap
move's free site (trial r70) took ``clk_core_tap_7_17`` 3.22 um right, and pass 1 left 0 markers. The signal
route left 0 markers, with 109 nets over the antenna rule for the repair stage.

Repair stage
------------

The clock ECO timed the routed tree on its extraction at ss and changed nothing::

    eco: clock tree on the routed wires: 2.990 to 3.427 ns, skew 0.437 ns, tree transition 0.462 ns, 0 register clock pins over 0.225 ns (worst 0.222 ns)
    eco: target                limit_ns  before_ns   after_ns  verdict
    eco: latest sink              3.470      3.427      3.427  met
    eco: skew                     0.570      0.437      0.437  met
    eco: tree transition          0.450      0.462      0.462  short by 0.012 ns    clk_core_centre_outer3_4/A
    eco: register clock pins      0.225      0.222      0.222  met

That is within every clock cap (3.5, 0.6 and 0.5 ns) on the detailed wires; the ECO's own transition target of
0.45 ns is missed by 0.012 ns, and it has no step for a centre buffer's input. Round 0 read 109 antenna nets and 3
transition misses, placed 220 diodes (32 on trunk nets) and 3 buffers; its trunk routes left 8, then 9, then 0
trunk markers over two passes, and its signal route left 0 markers. In pass 1 the strap move sent four antenna
diodes of one trunk net to the same site (x 1460.96 um), and the legalizer put three of them back; commit
c0165b8 counts the cells already moved in a pass as obstacles. Round 1 read 5 antenna nets (two trunk nets,
``clk_core_branch_3_58_out`` and ``clk_core_tap_3_10_out``), placed 25 diodes (4 on trunk nets), and its trunk
route left a met3 spacing marker of ``clk_core_branch_3_58_out`` against itself at (988.24, 1906.68) um through
three passes. The net feeds one leaf, ``clk_core_leaf_261`` (clkbuf_4), and the two rounds had put seven diodes
round its input pin, three of them side by side in one row 0.92 um apart, each with a via stack up to met3 at the
trunk rule. Commit 074a364 moves the nearest diode of such a marker along its row until its pin stands 1.2 um
clear of the net's other pins; on this run's last database it moves ``ANTENNA_5381`` 3.22 um (a session on the
database, not a stage run). The stages after the repair stage, sign-off and the checks did not run.
