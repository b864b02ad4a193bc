r06: first full sign-off run
============================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 5ee47fa on the r05 layout: every group of the sign-off
command in both modes (``func``, ``shift``) at all four corners, then the project's own checks on the final
database. The command took 32 minutes at eight threads and ended::

   SIGNOFF FAIL lionrock_spc (not signed off): 18 passed; failed: rtl, structure, routing, antenna, drc, lvs,
   parasitics, clocks, goals; open: slack, electrical

Antenna and goals failed only because the pending list still held rows for them, and structure because two
``[[allow]]`` entries named address bits as a range and two constant response bits were not listed. The
configuration is corrected, and ``--only structure`` now passes. The figures went into ``runs/signoff.csv``.

.. image:: r05_layout.png

Results
-------

===========================  ===================================  ==========================================
Item                         Figure                               Limit
===========================  ===================================  ==========================================
setup slack                  +0.04 ns at ss_100C_1v60_aged        0
hold slack                   -0.30 ns (ss), -0.23 (tt), -0.18     0
                             (ff, fresh and aged)
port skew                    0.76 ns at ss                        0.5 ns
clock pin transition, tt     324 ps, 7,882 of 11,040 pins over    150 ps
data transition              6.0 ns at place22149/A               0.75 ns
power                        103.6 mW (SRAMs 68.4, clock 15.8)    \-
static IR drop               0.30% (5.3 mV)                       3%
router and DRC markers       268 (m3.6 138, m4.4a 130)            0
opens (routing and LVS)      95 clock trunk nets                  0
registers against the RTL    418 of 11,112 differ                 0
cells                        50,788 synthesized, 66,685 placed    108,000 (1.5 x 72,000 locked), plan 36,000
utilization                  49.9%                                \-
coverage                     99.7% lines, 99.4% branches          90%
mutants                      29/30, 19/20 in control logic        26/30, 14/20
===========================  ===================================  ==========================================

Bench, gate simulation (both netlists, four starts), equivalence of the final to the synthesized netlist,
crossings, placement, macros, grid, antenna, power, IR drop, corners, SDC, constraints and exceptions pass.

Own checks: ``check-scan`` passes (8 chains, 11,039 flops shifted intact on the final netlist) and
``check-xprop`` passes. ``check-clocks`` fails: 1.80 ns of skew at ss against 0.6 ns, 3.73 ns of insertion at an
SRAM clock pin, 0.88 ns of transition on a trunk pin. ``check-trunks`` fails with 2,807 wire faults: the trunk
nets carry met1 and met2 wire away from their pins. The check also stopped on antenna diodes that hang on clock
nets, which it took for unknown loads. It now skips them.

Diagnosis
---------

**Opens on the clock trunks.** All 95 open nets, and all 268 minimum-area markers, are trunk nets on the
double-width rule. The routed database before the repair stage passes the routing check (6 of 6 items, run with
``--only routing`` on ``10_droute.odb``). So the damage comes from routing the database again after reading it
back. A plain ``detailed_route`` on ``10_droute.odb``, with no edit at all, stops at once on the same pin as in
r05 (``DRT-1231 ... bits\[12\]$_DFF_PN0_/RESET_B does not have access point``). Routing a read-back database
is not safe with this router and these rules, so the repair after routing needs another form, or the repairs
must all happen before detailed routing. The hold misses and the port skew sit on these nets too and are not
judged until the opens are gone.

**Clock transition at the typical corner.** Leaf cells drive up to 16 flops over 150 um, so most register clock
pins see more than 150 ps (r05 has the figures by driver). The leaf stage needs to be rebuilt.

**Data transition.** The repair stage buffered a 1.24 mm net with a clkbuf_1 placed 180 um from its driver, and
left it 1.06 mm from its loads (place22149/A at 6.0 ns).

**Registers against the RTL.** Synthesis replaces registers whose next state is constant by constants: three
stage-2 bits of the cross lane (the sum row's top bit is always 1 and the carry row's two low bits always 0), and
``u_check.e6_sum_row[1:0]`` and ``u_scale.e3_sum[1:0]``. The proof leaves the RTL's copies free, and every
register that the lane result feeds then differs from an unreachable start. The bench and gate simulation agree,
since the state is never reached. This calls for an RTL change (no register stores a constant bit).

``check-cross-pass`` passes (15 cycles at one lane, 3 at four). The floorplan rules were pointed at the final
database, where fill cells count as utilization (0.98) and hold buffers sit in the scan paths, so they failed
there. They belong to the placed database, and ``make signoff`` now runs them on it: 7 of 7 rules pass
(utilization 0.488).

Not run: a second sign-off run after the configuration fix.
