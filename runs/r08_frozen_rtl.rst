r08: layout and sign-off of the frozen RTL
==========================================

The RTL of commit 5c96f41 was laid out from synthesis to GDS with the flow of commit 9cd5f61, which stops at
detailed routing (r07), and ``make signoff SIGNOFF_ARGS=--record`` judged it::

   SIGNOFF FAIL lionrock_spc (not signed off): 24 passed; failed: rtl, slack; open: antenna, clocks, electrical

``rtl`` and ``slack`` failed only because the pending list still held rows for them: both pass, and the rows are
gone. The clock tree balanced this time in seven passes (2.66 to 3.34 ns of insertion, 0.68 ns of skew with
placement parasitics), and detailed routing reached 0 violations in 27 minutes.

.. image:: r08_layout.png

==========================  ====================  ====================
Item                        r07 (RTL af8dbcc)     r08 (RTL 5c96f41)
==========================  ====================  ====================
setup slack, ss (ns)        -0.86                 +0.22
hold slack (ns)             +0.035                +0.030 (ff), +0.088 (tt), +0.34 (ss)
port skew (ns)              0.46                  0.25
rtl check                   not run (418 differ)  pass
routing, DRC, LVS           pass                  pass
antenna nets                104                   94
clock pin transition, tt    329 ps                337 ps, 4,453 of 11,052 pins over
data transition             0.95 ns, 56 pins      1.01 ns, 112 pins
power                       105.3 mW              108.5 mW (SRAMs 68.4, clock 20.7)
IR drop                     0.30%                 0.30% (5.4 mV)
cells                       50,788 synthesized    50,804 synthesized, 66,769 placed
utilization                 49.9%                 50.0%
==========================  ====================  ====================

Bench, gate simulation, mutants (29 of 30, 19 of 20), coverage (99.7% lines, 99.4% branches), equivalence,
``rtl`` (every register proved equal to the RTL), structure, crossings, placement, macros, grid, power, IR drop,
routing, DRC, LVS, corners, parasitics, slack, SDC, constraints, exceptions and goals pass.

What stays open is the same as in r07: antenna nets after detailed routing (an SRAM address pin at a ratio of
19,340 against 3,669, logic inputs up to 925 against 400), the clock transition at the register clock pins at the
typical corner, and data transition up to 1.01 ns, now worst on antenna diodes, with 32 fF on two SRAM output
pins against 27.6 fF.

Own checks: ``check-scan`` passes (8 chains, 11,051 flops shifted intact on the final netlist) and
``check-xprop`` passes. ``check-clocks`` fails at ss_100C_1v60_aged only: 0.79 ns of skew against 0.6 ns, and 55
tree pins over 0.5 ns of transition, up to 0.75 ns at ``clk_core_tap_5_18/A``; insertion is 3.34 ns at most, and
skew is 0.40 ns at tt and 0.26 ns at the fast corners. ``check-trunks`` fails with 639 wire faults on 140 trunk
nets, trunk wire on met1 and met2 away from the pins.
``check-cross-pass`` passes (15 cycles at one lane, 3 at four), and the floorplan rules pass on the placed
database (7 of 7). ``make signoff`` took 48 minutes after the flow and ended with
``signoff: failed: signoff check-clocks check-trunks``, the first only for the two pending rows above.
