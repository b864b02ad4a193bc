r25: a repair stage that keeps the changed trunk nets on met3 and met4
======================================================================

r25 is a trial on run r22's databases (commit 1e55888's flow, r22's global route and trunk pass), at four
threads, with the stage scripts run directly in their own build folder. It asks whether the repair after
routing can change a trunk net and still leave it on the trunk rule. Sign-off was not run.

Cause
-----

In r22 the repair stage changed exactly 10 trunk nets, each by one antenna diode (``eco: 249 antenna diodes, 10
of them on trunk nets``), and all 10 failed check-trunks on the final database. Six of them are named by
``check_antennas`` on the detailed wires, each for the met3 side-area ratio at one clock buffer input::

   Net: clk_lite_root_5_0_out
     Pin:   clk_lite_tap_5_0/A (sky130_fd_sc_hd__clkbuf_1)
       Layer: met3  Partial area ratio: 1898.99  Required ratio: 400.00 (Side area) (VIOLATED)

The other four took their diode from ``repair_antennas`` on its own global-route estimate. The repair destroys the
wire of every net that it changes, and its route then took those nets with the signals on met1 to met4
(``clk_core_column_2_9_out`` came out with 236 um of met2 and 196 um of met1).

Fix
---

* A new session of the repair stage (``eco_trunks.tcl``) routes the trunk nets that lost their wire alone,
  under the trunk pass's layer settings (met3 and met4, guides lifted to met3), with the other trunks held as
  special nets and the guides of every signal net set aside. The signal route that follows holds all trunks.
* The second pass of the detailed route lifts the given-back nets' guides to met3 (trial r23), and puts their
  own guides back after the route, since the repair's incremental global route stops on lifted ones
  (``[ERROR GRT-0075] Connection between non-adjacent layers in net clk_core_branch_0_2_out``).

Diodes placed ahead of the trunk pass were not chosen: the repair's own estimate puts diodes on trunk nets that
the detailed-wire check does not name (4 of 10 in r22), and the misses are side-area ratios of the trunk wires
themselves, known only once they are routed.

Run
---

::

   route: 594 trunk nets held, 22 given back to the router with 136 guides lifted to met3
   route: 105 nets break the antenna rule
   eco: round 0: 105 nets break the antenna rule, 1 nets have a transition to mend
   eco: 264 antenna diodes, 10 of them on trunk nets
   eco: 10 trunk nets to route on met3 and met4
   eco: trunk route of round 0 left 1463 markers on 1072 nets
   eco: route 0.0 left 0 markers
   eco: round 1: 4 nets break the antenna rule, 0 nets have a transition to mend
   eco: 16 antenna diodes, 0 of them on trunk nets
   eco: round 3: 0 nets break the antenna rule, 0 nets have a transition to mend

The trunk route's markers (1,459 spacing and 4 shorts, 1,422 on met3) lie beside held trunks, where signal
wires of the first route stand, and only 31 name a changed trunk net. The signal route that follows cleared
every one.

===============================  ====================  ====================
check-trunks                     r22                   r25
===============================  ====================  ====================
Detailed route                   36 faults, 9 nets     25 faults, 7 nets
After the repair stage           231 faults, 19 nets   25 faults, 7 nets
Final database                   231 faults, 19 nets   25 faults, 7 nets
Antenna nets after the repair    0                     0
===============================  ====================  ====================

::

   check-trunks: FAIL 25 trunk wire faults in final.odb

The repair adds no trunk fault: each of the 10 changed nets lies on met3 and met4 at 0.60 um. The 25 faults left
are met1 and met2 pieces near pins on 7 of the 22 nets that the trunk pass gave back (for example
``clk_core_root_4_6_out: 17.43 um of met1 away from a pin``). The trunk route costs about 17 minutes in each round
that changes a trunk net; the whole repair stage took 2,803 s at four threads against r22's 2,056 s at seven.

Not run or not checked
----------------------

* Sign-off, check-clocks, timing and power. The effect of the 10 rerouted trunks on insertion was not measured.
* The first repair run stopped twice (GRT-0075 in rounds 0 and 1). Each cause was fixed, and the whole repair
  stage then ran again in one piece with the final scripts in a second folder: the same log lines and an equal
  check-trunks report. The second pass was not routed again after its guide fix: a one-off script put the
  given-back nets' guides back into its saved database, which is what the fixed script does after its route.
* A marker of the signal route that gives a held trunk back was not met, so that path did not run.
* The held trunks had obstructions grown by 0.15 um, as in r22. The trial flow grows them by 0.3 um; the two
  together are not yet run.
