r07: the routed database without repair after routing
======================================================

r06 pointed at the repair stage as the cause of the open clock trunks. To judge the route itself, the r05 database
after detailed routing (``10_droute.odb``, before the repair stage) was given fill and the hand-off views by
``finish.tcl``, streamed to GDS, and judged by the sign-off command with its layout, decks, timing and logic
checks. Bench, gate simulation, mutants, coverage and ``rtl`` were left out, as the RTL and netlist logic are
those of r06::

   SIGNOFF FAIL lionrock_spc_noeco (not signed off): 15 passed; failed: antenna, slack, clocks, electrical

=========================  =====================  =====================
Item                       r06 (after repair)     r07 (route only)
=========================  =====================  =====================
routing                    95 opens, 268 markers  pass
DRC                        268 markers            pass
LVS                        95 opens               pass
parasitics                 95 partial nets        pass
setup slack (ns)           +0.04                  -0.86
hold slack (ns)            -0.30                  +0.035 (ff), +0.33 (ss)
port skew (ns)             0.76                   0.46
clock pin transition, tt   324 ps                 329 ps
data transition            6.0 ns, 89 pins        0.95 ns, 56 pins
antenna                    pass                   104 nets
power                      103.6 mW               105.3 mW
IR drop                    0.30%                  0.30%
=========================  =====================  =====================

So the route is clean, and hold and port skew pass without any repair after it. The repair stage fixed setup and
the antennas but broke the clock trunks and gave one net a 6 ns edge. The flow therefore stops at detailed routing
now: repairs belong in the stages before it, and the repair stage is removed.

What the route leaves:

* Setup misses by 0.86 ns on five endpoints, from ``u_axil.addr_q[4]`` (clk_lite) to ``u_regs.rdata_q[19]``. The
  register read multiplexer decodes the AXI4-Lite slave's address register directly, across the die: 11 ns of
  logic and buffers, with a high-fanout decode through four buf_12 stages of 21 to 32 loads. This calls for an RTL
  change, so that the multiplexer starts from a register of the core clock.
* 104 nets break the antenna rule, many of them into SRAM address pins (``net17400`` on met4 into
  ``u_sequencer.u_desc1.u_macro/addr1[3]``, ratio 24,009 against 13,233). 18 of the 104 end on SRAM pins (11 on
  ``din0``, 6 on address pins, 1 on ``csb1``); most of the rest are logic inputs just over the limit (404 against
  400 on a clock gate's ``GATE``). The diodes from global routing do not cover the detailed router's wiring, so
  more diodes, or a larger margin, are needed before detailed routing.
* Data transition up to 0.95 ns on 56 pins (``place21088/A``), and 30 fF on two SRAM output pins against their
  27.6 fF limit.
* The clock transition at the register pins at the typical corner, as in r05 and r06.

Own checks on this database, with the sign-off command's parasitics: ``check-clocks`` fails with 1.24 ns of skew
at ss (0.68 ns at tt, 0.46 and 0.49 ns at the fast corners), insertion up to 3.78 ns and 208 tree pins over
0.5 ns of transition (0.69 ns at ``clk_core_tap_5_18/A``). ``check-trunks`` fails with 512 wire faults on 99
trunk nets: the router leaves trunk wire on met1 and met2 away from the pins even without a second route.
