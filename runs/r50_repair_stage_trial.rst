r50: the repair stage of commit f22f648 on run r47's detailed route
===================================================================

r50 runs the trial flow's repair stage of commit f22f648 alone, at four threads, on a copy of r47's build folder
from its detailed route (``10_droute.odb`` and its extraction), beside run r49. It was to end with the final
database, its GDS and sign-off's routing, DRC and LVS groups, as a test of the marker rule on the route where
r47's shorts came from. It stopped in the first repair round, as the rule asks when markers are left, so no
final database was written and the sign-off groups did not run.

Clock ECO
---------

The ECO's verdicts match trial r54: the latest sink went from 3.509 to 3.445 ns, the skew from 0.493 to 0.429
ns and the register pins over 0.225 ns from 60 to 0, and the tree transition stays short by 0.023 ns (0.473 ns
at ``clk_core_centre_outer3_2/A``). Its trunk route left two markers for a trunk route, and the pass after it
none::

    trunks: clock left 2 markers for a trunk route, 10 for the signal route, 0 on no trunk
    trunks: 11_eco_clock_trunks_again_1 left 0 markers for a trunk route, 10 for the signal route, 0 on no trunk
    eco: route clock.0 left 0 markers

Repair round 0
--------------

The round found 98 antenna nets and 2 nets with a transition to mend. Its trunk route left 25 markers for a
trunk route, and the first pass moved two diodes and one branch off the VDD straps at both places of r47's
sign-off shorts::

    trunks: 0 left 25 markers for a trunk route, 39 for the signal route, 0 on no trunk
    trunks: ANTENNA_5427 moves -2.30 um off the VDD strap at x 1254.31 um
    trunks: ANTENNA_5420 moves 2.30 um off the VDD strap at x 60.15 um
    trunks: clk_core_branch_1_0 moves 0.46 um off the VDD strap at x 60.15 um
    trunks: 11_eco_trunks_0_again_1 left 2 markers for a trunk route, 33 for the signal route, 0 on no trunk
    trunks: 11_eco_trunks_0_again_3 left 1 markers for a trunk route, 35 for the signal route, 0 on no trunk
    trunks: left clk_core_tap_4_1_out met4 Metal Spacing at (1597.1000, 524.3200) against itself
    Error: eco.tcl, 144 trunks: 1 markers on trunk nets after 3 passes, listed in 11_eco_trunks_0_again_3_markers.txt

=====  ===========================  ==========================
Pass   Markers for a trunk route    Against routed signals
=====  ===========================  ==========================
0      25                           39
1      2                            33
2      2                            35
3      1                            35
=====  ===========================  ==========================

The marker left is a gap of 0.18 um between two met4 pieces of ``clk_core_tap_4_1_out`` (0.18 by 1.28 um), under
the layer's 0.3 um, which three routes of the net alone did not close. In the passes before, the same net also
met ``clk_core_branch_4_4_out`` and a signal on met2 and met3 around (1597, 515) um. This is r47's tree, with
clkbuf_1 cells between trunk nets; the class has not been traced further.

A fourth pass on the stopped database, with a scratch change that also took the wire off the signal named in
the net's signal-class marker (``u_state.stt1_capture[18]``, on met2 at the tap net's pin), cleared the
self-spacing marker but left two met3 markers between ``clk_core_tap_4_1_out`` and the output nets of two of its
branches, ``clk_core_branch_4_4`` and ``clk_core_branch_4_1``. Both are clkbuf_4 cells two rows apart, 2.3 um
apart in x, with a diode beside the first. A clkbuf_4's A and X pins stand 0.235 um apart, closer than a
clkbuf_1's, so it is a narrow cell too when it stands between two trunk nets; the rule of commit f22f648 leaves
it out. The scratch change was not kept.

What r50 shows: the supply markers of r47's shorts are cleared by the strap move, and the stage no longer ends
with a marker that it has not read. What it does not show: a repair stage that ends with 0 markers, and sign-off's
routing, DRC and LVS groups on its output.
