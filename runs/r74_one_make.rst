r74: one make of af989ee, past the gate and the signal route, stopped in the repair stage's round 1
===================================================================================================

``make signoff FLOW_TRIAL=1 FLOW_THREADS=7 SIGNOFF_ARGS=--record`` from a fresh clone of commit af989ee with an
empty build folder, started at 21:31 UTC, not restarted, no waiver. It stopped in the repair stage's round 1 on
the same trunk marker as run r68 (``r68_one_make.rst``).

Stages::

    flow: 1_synth done in 48 s
    flow: 5_global done in 499 s
    flow: 7_placed done in 109 s
    flow: 8_cts done in 1486 s
    flow: 9_groute done in 2626 s
    flow: 10_droute_trunks done in 595 s
    flow: 10_droute done in 1019 s
    Error: eco.tcl, 153 trunks: 3 markers on trunk nets after 3 passes, listed in 11_eco_trunks_1_again_3_markers.txt

Tree stage and global route stage
---------------------------------

At seven threads the tree stage built r68's tree again (r68 ran at eight). The balancing's incremental route took
the latest sink to 3.414 ns, and the latest-sink correction, which from af989ee passes by clk_lite's match
buffers, took it back in three steps of 10, 4 and 1 swaps to 3.354 ns (clk_lite; clk_core 3.337 ns). The
stage's figures against the gate (``9_groute_insertion.txt``, ``9_groute_saved_clock.txt``)::

    figure                        stage       saved guides     gate
    latest sink                   3.354       3.337 (core)     3.358
    skew                          0.352       0.334 (core)     0.436
    tree transition               0.436       0.436            0.451

The gate passed without a waiver and with 0.004 ns to spare on the latest sink, where r68 stood 0.0002 ns over at
full precision (review row T32). The worst register clock pin on the global route is 0.200 ns at ss. Setup on
the global route: worst negative slack 0, clk_core +0.42 ns, clk_lite +1.90 ns at ss; hold +0.10 ns at the fast
corners.

Trunk pass and detailed route
-----------------------------

The trunk pass routed 626 trunk nets alone and left one marker, against the VSS strap at x 2896.28 um; the strap
move took ``clk_core_tap_7_17`` 3.22 um clear of it, and pass 1 left 0 markers. The signal route left 0 markers,
with 112 nets over the antenna rule for the repair stage.

Repair stage
------------

The clock ECO timed the routed tree on its extraction at ss and changed nothing::

    eco: clock tree on the routed wires: 2.996 to 3.419 ns, skew 0.423 ns, tree transition 0.462 ns, 0 register clock pins over 0.225 ns (worst 0.225 ns)
    eco: target                limit_ns  before_ns   after_ns  verdict              worst
    eco: latest sink              3.470      3.419      3.419  met
    eco: skew                     0.570      0.423      0.423  met
    eco: tree transition          0.450      0.462      0.462  short by 0.012 ns    clk_core_centre_outer3_4/A
    eco: register clock pins      0.225      0.225      0.225  met

Round 0 read 112 antenna nets and 2 transition misses, placed 228 diodes (32 on trunk nets) and 2 buffers, and
routed 19 trunk nets alone. That route left 25 trunk markers; pass 1 routed four nets again, the strap move took
five diodes of ``clk_core_branch_3_79_out`` off the VSS strap at x 1457.86 um (the legalizer put four of them
beside their targets), and pass 1 left 0 trunk markers. The signal route left 0 markers. Round 1 read 8 antenna
nets, placed 21 diodes (4 on trunk nets), and routed ``clk_core_branch_3_58_out`` and ``clk_core_tap_3_10_out``
alone. That route and passes 1 to 3 each left the same three markers::

    trunks: left clk_core_branch_3_58_out met3 Metal Spacing at (991.3700, 1907.7000) against itself
    trunks: left clk_core_branch_3_58_out met3 Metal Spacing at (991.3700, 1907.8500) against itself
    trunks: left clk_core_branch_3_58_out met4 Metal Spacing at (991.3700, 1907.7000) against itself

That is r68's stop, 3 um right of r68's marker at (988.24, 1906.68) um, among the antenna diodes that the two
rounds put round the input pin of ``clk_core_leaf_261``. Commit af989ee does not yet hold the diode move of
commit 074a364 (a trunk marker against its own net moves the net's nearest diode clear of the net's other pins);
trial r75 (``r75_repair_stage_trial.rst``) runs that commit's repair stage on this run's detailed route. The
stages after the repair stage, sign-off and the checks did not run.
