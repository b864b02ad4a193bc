r69 to r73: latest-sink correction, strap site and pin-access trials, and two one makes stopped by hand
======================================================================================================

Three trials follow trial r67 (``r63_route_and_repair_trials.rst``), each on a copy of an earlier run's build
folder, and two one makes were stopped by hand to take later commits. r69 runs the global route stage on r67's
tree stage, r70 the trunk pass on r67's global route (r67's latest-sink miss waived for the trial alone, with
``TRIAL_GATE_WAIVE``, which no release run uses), and r71 the repair stage on trial r64's detailed route. Each
names the commit of its scripts.

r69: global route stage with the latest-sink correction
-------------------------------------------------------

Commit c54d8e5, four threads, on r67's ``8_cts.odb`` (tree of 72c6dcd on run r62's placement). The balancing ended
where r67's did (3.054 to 3.352 ns), and its incremental route took the latest sink to 3.414 ns. The correction
then timed the tree on the routed nets and swapped the nearest cell with a stronger master above each sink over
3.338 ns (the gate's 3.358 ns less 0.02 ns)::

    route: latest sink 3.414 ns, 79 sinks over 3.338 ns, 11 cells above them take a stronger master
    route: clk_core_delay_142 sky130_fd_sc_hd__clkdlybuf4s15_1 to sky130_fd_sc_hd__clkbuf_1
    route: clk_lite_match_028130 sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_16
    route: latest sink 3.358 ns, 13 sinks over 3.338 ns, 5 cells above them take a stronger master
    route: latest sink 3.356 ns, 20 sinks over 3.338 ns, 2 cells above them take a stronger master
    route: latest sink 3.353 ns, 45 sinks over 3.338 ns, 0 cells above them take a stronger master

18 swaps on 17 cells: two leaves clkbuf_4 to clkbuf_8, six delay cells to faster masters (five clkdlybuf4s15_1
to clkbuf_1), six clock gates to a stronger sdlclkp, and the three match buffers at ``clk_lite``'s pin clkbuf_8 to
clkbuf_16. The stage ended on the global route with::

    clock        sinks    min_ns   mean_ns    max_ns   skew_ns max_slew_ns
    clk_core     10969     3.002     3.175     3.337     0.334       0.232
    clk_lite       101     3.103     3.297     3.358     0.255       0.176
    all                    3.002               3.358     0.356
    tree_slew_ns 0.436 u_cross.slot[9].bank[1].u_commit_gate.u_cell/CLK

and clk_core at 3.002 to 3.337 ns on the saved guides. Setup +0.42 ns and hold +0.10 ns at the slow and fast
corners, no slew, capacitance or fanout miss. clk_core came down 0.074 ns with no drift from the correction to the
end of the stage. clk_lite did not: its latest sinks have no cell with a stronger master above them, and review
row T31 found that the correction itself made the match buffers so. Stronger is not earlier there: in a replay
on this database the first match swap made clk_lite 0.018 ns earlier and the other two 0.003 and 0.010 ns later,
and clk_lite ended at 3.3582 ns, which the gate reads as 3.358 ns (T32). Commit af989ee passes the match buffers
by; the correction alone on r67's saved global route then leaves clk_lite at 3.354 ns and clk_core at 3.337 ns
(a session on the database, not a stage run).

Taking out the last match buffer (0.248 ns) was tried in a session on this database and not kept: clk_lite's mean
(3.297 ns) would fall 0.126 ns under clk_core's (3.175 ns), outside the tree stage's match tolerance of 0.1 ns.

r70: trunk pass with the strap move's free site
-----------------------------------------------

Commit c54d8e5, three threads, on r67's ``9_groute.odb`` (latest sink 3.411 ns waived). r67's own trunk pass had
stopped after three passes on one met3 marker of ``clk_core_column_7_5_out`` against VSS at (2896.29, 1468.97) um:
the strap move took ``clk_core_tap_7_17`` 1.84 um left, onto the delay cell ``clk_core_delay_470``, and the
legalizer put it back each time. Here the move looked for the nearest free site either way::

    trunks: clk_core_tap_7_17 moves 3.22 um off the VSS strap at x 2896.28 um
    trunks: clk_core_tap_7_17 stands 3.22 um from its place before the move
    trunks: 10_droute_trunks_again_1 left 0 markers for a trunk route, 0 for the signal route, 0 on no trunk

The pass ended with 0 markers on 626 trunk nets after one pass, in 1,328 s. The detailed route was not run on it.

r71: repair stage with the pin-access hold
------------------------------------------

On trial r64's ``10_droute.odb``, four threads. r64's repair stage had stopped in its clock ECO's trunk route with
DRT-1231 on ``u_cross.rule[11].field_bank[0].bits[8]$_DFF_PN0_/RESET_B``. The pin runs from x 2024.925 to
2028.655 um, 0.055 um over the line of the 6.9 um routing grid at 2028.6 um, beside the VSS via stack at 2027.8 to
2029.4 um, and its net (``net22668``) was routed. The router raises the error when none of a pin's access points
lies inside the routing window that takes in the pin (read in the router's source). The full signal route that
routed the net did not stop there; why its windows passed was not traced.

First run (commit d5df7d9 with the session's route wrapped in ``tee``): the route stopped on the same pin, and the
next session held ``net22668`` as fixed metal with the trunks and ran to its end, but ``tee`` had passed
``$report`` to the router unsubstituted, so its marker report was written under that name and the session
stopped on the missing report. Second run (d5df7d9 as committed)::

    eco: the pin u_cross.rule\[11\]...bits\[8\]$_DFF_PN0_/RESET_B has no access point in a routing window; its net is held in the next session
    eco: signal net net22668 of the pin ... held for the trunk route
    trunks: clock left 1 markers for a trunk route, 0 for the signal route, 321 on no trunk
    trunks: clk_core_delay_897 is mirrored from R0 to MY for clk_core_branch_1_93_out and clk_core_delay_897_out
    trunks: 11_eco_clock_trunks_again_1 left 0 markers for a trunk route, 0 for the signal route, 321 on no trunk
    Error: eco_route.tcl, 43 DRT-1231

The signal route after the trunk route then stopped on the same pin. Commit 395ecec holds the named pins' nets
in the stage's signal routes too, and runs every session of the stage again on that stop. Third run (395ecec)::

    eco: 799 trunk nets held
    eco: signal net net22668 of the pin ... held for the route
    eco: route clock.0 left 0 markers
    eco: round 0: 126 nets break the antenna rule, 1 nets have a transition to mend

The clock ECO's trunk and signal routes ran through with the net held, and the repair rounds started. The run
was stopped by hand in round 0's trunk route (47 diodes on trunk nets, 456 trunk guides lifted), to leave the
machine to the one makes r68 and r74; the repair rounds of this route were not seen to their end.

r72 and r73: one makes stopped by hand
--------------------------------------

r72 (d5df7d9, seven threads, fresh clone) was stopped in global placement after 14 minutes to take 395ecec, and
r73 (395ecec) after 9 minutes, in global placement, to take af989ee, after review row T31. Neither reached a stage
that the next one does not repeat. The one make of af989ee is r74.
