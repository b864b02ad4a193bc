# Lionrock-SPC

Lionrock-SPC is the signal plausibility checker of a vehicle gateway's intrusion detection subsystem. It takes
CAN FD and Ethernet frames from the frame router on a 64-bit AXI4-Stream, extracts and scales up to 16 signals
per frame, checks each against its range and rate-of-change limits and its previous value, evaluates 16 linear
cross-signal rules, and returns a verdict per frame to the router and alerts to the security CPU. Tables, rules
and counters are reached over AXI4-Lite. It is one flat block, `lionrock_spc`, on sky130hd (sky130A) with nine
SRAM macros, built for 78.125 MHz at the aged slow corner.

![routed layout, run r21](runs/r21_layout.png)

**Release 1.4: signed off by the sign-off command, with the clock trunks open.** Its layout and figures are those
of run r21: RTL of commit 5c96f41, flow of commit 271720c, built from a fresh clone with an empty build folder by
one `make signoff SIGNOFF_ARGS=--record` in 3 h 37 min at eight threads (`runs/r21_release_1_4.rst`,
`runs/release_1_4.rst`). The sign-off command reads SIGNOFF PASS with 29 groups passed, in both modes at all four
corners: setup, hold, every transition limit, the clock targets, antennas, routing, DRC and LVS. `signoff run
--release` on the same build passes too (30 groups, the record among them). The project's own trunk check fails,
so `make signoff` fails too: it finds 2,709 trunk wire pieces on met1 and met2 on 469 of 616 trunk nets. The
hand-off views are written by `make handoff` (`doc/integration.rst`). The figures below come from run r21 unless
a row names another run.

The release flow's stage scripts at the head of `main` equal those of commit 271720c, and every stage hash
computed at the head without `FLOW_TRIAL` equals r21's, so `make signoff` there rebuilds release 1.4. r21 made release 1.3's layout (run r19, built in two
`make` steps) again: every recorded figure is r19's.

The next release's flow stands beside the release flow as a trial (`make FLOW_TRIAL=1`, scripts in
`flow/lionrock_spc/trial/`), since a tree that meets its caps only on wires that break the trunk rule is not the
tree that the requirements ask for. It is not released:

- A clock tree for the trunk rule's wires (the specification's tree for the trunk rule), with one stage fewer
  than release 1.4's, sized and balanced on the trunk wire's RC as sign-off's extraction gives it (0.25 ohm and
  0.175 fF per um). Its input stage is clkbuf_16 over groups of at most three centre buffers, the outer centre
  buffers stand a quarter of the way toward their columns, and delay cells go before early leaves and the
  lockup latch. Its leaves are held to 0.20 ns at ss, from the tt/ss ratio of r47's register pins, and no
  clkbuf_1 or clkbuf_2 stands between two trunk nets, whose pins are too close for two trunk via stacks.
- A gate before the detailed route (latest sink 3.358 ns, skew 0.436 ns, tree transition 0.451 ns on the global
  route), from two calibrations of the estimate against sign-off, on release 1.4's tree routed to the rule (run
  r22) and on r47: the larger light readings are 0.082, 0.074 and 0.024 ns.
- A trunk pass that routes the trunk nets alone on met3 and met4 and then routes the nets of its markers again,
  alone, in new sessions, moving a trunk cell off a power strap where a marker is against the supply. No net goes
  back to the signal route, and markers left after three passes stop the flow. The repair stage starts with a
  clock ECO that reports each target as met or short, mends register pins over 0.225 ns and repairs hold behind
  its changes, and it routes every trunk net that it changes in the same way.
- Synthesis that reads the RTL by paths relative to the checkout. Two syntheses from clones at different paths
  give byte-equal netlists; the release flow's differ in 193 lines.

Run r47 (`runs/r47_trial_full_run.rst`) took the earlier tree to sign-off with the gate's transition waived. On
sign-off's parasitics at ss it gives 3.022 to 3.452 ns, 0.429 ns of skew and 0.472 ns of tree transition, and
`check-trunks` finds 85 faults on 19 of 472 trunk nets. The sign-off command fails it on six register clock pins
at 152.5 ps at tt and on two trunk shorts to VDD that the repair stage's trunk routes left. Trial r48
(`runs/r48_tree_trial.rst`) built the present tree on r47's placement: its global route stage ends at 2.941 to
3.271 ns, 0.330 ns of skew and 0.449 ns of transition, within the new gate. Run r49, one `make signoff
FLOW_TRIAL=1 SIGNOFF_ARGS=--record` of commit f22f648 from a fresh clone (`runs/r49_one_make.rst`), stopped at
that gate on the skew (0.498 ns against 0.436 ns): with the narrow cells kept out, the balancing's batch rule
took out all 375 delay cells of the global route stage. With that rule changed, trial r56
(`runs/r56_delay_cell_trial.rst`) kept 405 delay cells and balanced the skew to 0.430 ns, but its latest sink
rose to 3.402 ns, over the gate's 3.358 ns, because the rounds took the late delay cells out one at a time, and
the stage ended at 2.942 to 3.431 ns with 0.489 ns of skew. Run r50 (`runs/r50_repair_stage_trial.rst`) ran the
repair stage of the same commit on r47's route: the strap move cleared both places of r47's shorts, and the stage
stopped on one marker left after three passes, next to two clkbuf_4 branches. Release 1.4 stays the signed-off
release. Run r57, a second one make (commit ac96173, `runs/r57_one_make.rst`), stopped at the gate on the latest sink
(3.375 ns against 3.358 ns). Trials r58 to r61 kept the tree cells between trunk nets at clkbuf_8 and balanced
the global route to 2.950 to 3.250 ns with 0.300 ns of skew (r61), but stopped with GRT-0183 on a branch net
that crossed an SRAM. Run r62, a third one make (commit d091086, `runs/r62_one_make.rst`), moves such branches
to the gaps between the macros and ran its global route stage through, but stopped at the gate on the latest
sink (3.424 ns) and the skew (0.630 ns, 0.2 ns of it one SRAM clock pin). Trials r63 and r64
(`runs/r63_route_and_repair_trials.rst`) took r57's and r62's global routes past the gate with it waived: with
the trunks kept clear of the macro pins, the trunk pass and the signal route left no marker on either, and with
the signals near a trunk marker routed again, r63's repair stage cleared its trunk markers. r63's final database
is the first of the project on which `check-trunks` passes (469 trunk nets, no fault), and it passes the sign-off
command's routing, DRC, LVS, slack (setup +0.723 ns at ss, hold +0.044 ns) and clocks groups, but fails antenna on
two nets and `check-clocks` on 0.795 ns of skew, which the clock ECO caused by widening 156 cells of r57's older
tree. r64 stopped in its repair stage on a router error (DRT-1231). Trials r65 to r67 rebuild the tree with the
branches at the gaps driven from the column buffers: r67's global route stage ends at 3.002 to 3.411 ns, 0.409 ns
of skew and 0.436 ns of transition, within the gate but for the latest sink (0.053 ns over 3.358 ns, behind a
delay cell that the drift after the balancing moved up by 0.057 ns); its trunk pass, with that miss waived for the
trial, stopped on one marker against a VSS strap whose tap cell the strap move could not shift. The global route
stage now times the tree again on the routed nets after the balancing and gives the nearest cell above each
sink later than the gate less 0.02 ns its stronger master, and a strap move takes the nearest free site either
way. Run r68, a fourth one make (commit c54d8e5, `runs/r68_one_make.rst`), is the first tree of one commit past
the gate without a waiver: 3.002 to 3.358 ns, 0.356 ns of skew and 0.436 ns of transition on the global route
(clk_lite's latest sink is 3.3582 ns, which the gate reads at three decimals as 3.358 ns). Its trunk pass and
signal route left no marker, and its clock ECO read the routed tree within every clock cap (2.990 to 3.427 ns,
0.437 ns of skew, 0.462 ns of transition) and changed nothing; it stopped in the repair stage's second round on a
trunk marker among seven antenna diodes round one leaf's input. Trials r69 to r71
(`runs/r69_correction_trials.rst`) show the correction, the free site (r67's trunk pass then ends with 0
markers) and a hold of the net whose pin stopped r64's repair stage with DRT-1231. Run r74, a fifth one make
(commit af989ee, seven threads, `runs/r74_one_make.rst`), met the gate at 3.002 to 3.354 ns with the same tree
and stopped on the same trunk marker. Trial r75 (`runs/r75_repair_stage_trial.rst`) ran the repair stage of
commit 074a364, which moves such a diode clear of the net's other pins, on r74's detailed route: it ends with
no marker and no antenna net, and its final database passes the sign-off command's eight physical groups
(routing, antenna, DRC, LVS, parasitics, slack, clocks, electrical; setup +0.613 ns at ss, hold +0.049 ns at ff,
register clock pins 133.8 ps at tt), `check-trunks` on all 626 trunk nets and `check-clocks` at every corner
(3.427 ns, 0.431 ns of skew, 0.479 ns of transition at ss). That is the best trunk figure; it is a trial, not one
make, and the other 26 sign-off groups did not run on it.

## Exit criteria

| Criterion | How it is shown | Result (r21) |
|---|---|---|
| Sign-off passes in both modes with the aging derate, the transition limits and the clock targets | `make signoff`: the sign-off command over the `func` and `shift` modes at four corners, the slow one with cell delays +6%, then the own checks | met: SIGNOFF PASS, 29 passed |
| Every clock trunk net on met3 or met4 at double width; insertion delay and skew against the cap | `make check-trunks` and `make check-clocks` on the final database, the latter in every mode at every corner with sign-off's parasitics | trunks not met: 2,709 wire pieces off met3 and met4 on 469 of 616 trunk nets; clocks met: insertion 3.441 ns and skew 0.542 ns at ss |
| One signal per cycle and the 32-cycle verdict bound on the sustained workload | bench `test=workload`, on the RTL (`bench`) and on the final netlist (`gatesim`) | met: 17 cycles per 16-signal frame and a verdict latency of 27 cycles on the RTL; the bench also passes on the final netlist (`gatesim`) |

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss, 1.60 V, 100 C, +6% aging | setup slack +0.061 ns | r21 |
| Hold | every corner | +0.042 ns (ff), +0.045 ns (ff aged), +0.125 ns (tt), +0.36 ns (ss) | r21 |
| Throughput | 17 cycles per 16-signal frame | 17 | r21, bench `test=workload` |
| Verdict latency | at most 32 cycles | 27 | r21, bench `test=workload` |
| Cross pass | at most 16 cycles | 15 at one lane, 3 at four | r21, `make check-cross-pass` |
| Clock insertion | at most 3.5 ns | 3.441 ns at ss | r21, `make check-clocks` |
| Clock skew | at most 0.6 ns | 0.542 ns at ss | r21, `make check-clocks` |
| Clock transition | at most 0.5 ns, and 150 ps at register pins at tt | 0.496 ns in the tree at ss, 97 ps at register pins at tt | r21 |
| Port skew | at most 0.5 ns | 0.17 ns | r21 |
| Clock trunks | met3 and met4, double width and spacing | 2,709 wire pieces off met3 and met4 on 469 of 616 trunk nets: open | r21, `make check-trunks` |
| Data transition | at most 0.75 ns | 0.715 ns at worst, on an antenna diode | r21 |
| Antenna | clean | clean | r21 |
| Static IR drop | at most 3% per rail | 0.32% (5.8 mV) | r21 |
| Power | about 40 mW planned | 128.8 mW, 68.4 mW of it in the SRAMs (Liberty and 4 mW each) and 41.0 mW in the clock tree | r21 |
| DRC, LVS | clean | clean | r21 |
| Size | about 51,000 cells planned (first estimate 36,000), at most 72,000 | 50,804 synthesized (48,037 logic cells), 70,424 placed | r21 |
| Utilization | 45% at the start | 51.2% routed | r21 |
| Coverage | 90% lines and branches | 99.7% lines, 99.4% branches | r21 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r21 |
| CI time | 20 minutes | 1079 s in a fresh clone with an empty HOME, at low priority beside runs r49 and r56 (632 s alone at commit 3e23910) | commit 12fe1f5 |

## RTL freeze

The RTL is frozen at commit 5c96f41, with the outline: die 2945.38 x 1980.16 um, core 2904.90 x 1936.64 um from
(20.24, 21.76) um. Its last changes came from two reports: the `rtl` check of r06 (registers that stored constant
or unread bits) and the setup check of r07 (the register read multiplexers decoding the AXI4-Lite slave's address
across the die). After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `lionrock_spc` |
| `tb/` | self-checking top-level bench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | replay cases generated by `model/gen_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow library, the block's stage scripts and the hand-off rules (`flow/handoff.mk`) |
| `scripts/` | aged Liberty, SRAM run-time views, floorplan and scan rules, pin table, pictures |
| `checks/` | own checks: scan shift, four-state reset, clock tree, trunk layers, cross pass; a probe of the trunk check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |

## Tools

The project needs the machine's sign-off command `signoff`, Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, and OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`. `make model` also needs Rumur
(Debian package `rumur`), and `make layout-picture` ImageMagick. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement, then `signoff run --early` on the placed database and the floorplan and scan rules (856 s in a fresh clone of commit a674f83, beside a full run) |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off command (both modes, four corners) and every own check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff FLOW_TRIAL=1` | the same with the trial flow of the next release; its global route stage must meet the gate of the tree plan before the detailed route starts |
| `make place` | synthesis to detailed placement in `build/lionrock_spc/` |
| `make cts`, `make detail-route`, `make eco`, `make final`, `make gds` | clock tree, routing, the repair after routing, the final database with fill, and GDS |
| `make handoff` | the hand-off views in `build/lionrock_spc/handoff/`: LEF, Liberty model, netlists, SPEF, SDC (see the integration notes) |
| `make check-scan`, `check-xprop`, `check-clocks`, `check-trunks`, `check-cross-pass`, `floorplan-rules` | the project's own checks |
| `make probe-trunk-patch` | `check-trunks` on a copy of the routed database with one stray patch added; passes only if the check names it |
| `make layout-picture` | a picture of the routed layout for the run records (needs ImageMagick) |
| `make model` | the Murphi models (outside CI) |
| `make model-test` | the reference model's unit tests |

`.ci/run` installs what the run needs and calls `make ci`. `build/` is the output folder; every result is rebuilt
from the committed files, and a stage runs again only when the content of its inputs changes.

## Open items

The pending list (`signoff/pending`) holds each known miss with its figure.

- Trunk wires: the detailed router has no layer range for clock nets and runs short trunk pieces on met1 and met2
  to save vias: 2,709 pieces on 469 of 616 trunk nets in r21 (and r19). Seven attempts on the route are recorded:
  1. the clock layer range for the global router (r08);
  2. the trunks routed first and alone with met1 and met2 blocked away from their pins (r09, r14);
  3. the tree cells held in place during the repair (r12, r13);
  4. a trunk pass with the router's layers set to met3 and met4 (r16, r17), which passed `check-trunks` on its
     detailed route but left two met3 shorts and six spacing faults at one buffer's via stacks;
  5. the trunk pass with the 22 nets of its markers given back to the second pass (r20, a trial on r17's
     database): no router marker, 36 faults on 9 nets, and one met3 spacing fault, which was a signal 0.185 um
     from a router patch that the held trunk had not kept;
  6. the same with the patches held, as a full run (r22, commit 1e55888): SIGNOFF PASS with setup +0.111 ns, 36
     faults on 9 nets after the route and 231 on 19 after the repair stage, which routes the trunk nets that it
     changes on every layer. check-clocks fails: insertion 3.542 ns and tree transition 0.520 ns at ss. The trunk
     nets carry 9 to 18% more capacitance at the same length (162 against 192 fF on `clk_core_input_0_out`).
     Keeping signals 0.6 um from the held trunks in place of 0.45 um (trial r24) took back only 343 of the
     1,833 fF that the tree's nets gained; the rest is not traced;
  7. the given-back nets' guides moved up to met3 (r23, a trial on r22's trunk pass): 25 faults on 7 nets on
     the route, without the repair stage or sign-off.

  The release keeps the single route, which meets the clock targets on wires that break the rule. The trial flow
  carries the work since: the cause of r22's extra trunk capacitance (signals on the next met4 track, more metal
  at the pins, trunks beside trunks; record of r26 to r38), a tree rebuilt for the rule's wires, and a repair that
  keeps changed trunks on the rule (r25: 25 faults on 7 nets, all on nets that the trunk pass gave back to the
  signal route). New attempts on the tree itself are recorded, none of which meets its plan on the global
  route:
  8. the root stage removed and groups of equal count (r26, r27), and gates split at 100 um (r28): latest sink
     3.37 to 3.94 ns, skew 0.66 to 1.34 ns, transition 0.57 to 1.14 ns on the final global route;
  9. leaves and gates in the balancing, outer columns moved in, column groups within 500 um (r32 to r34): 3.33
     to 3.50 ns, 0.68 to 0.81 ns, 0.55 to 0.57 ns;
  10. no balancing swap that makes a subtree earlier (r35), and outer centre buffers of two column buffers
      (r36): 3.419 ns, 0.720 ns, 0.566 ns (r36); r35's global route stopped on 12 overflows in the north
      channel;
  11. branches and taps held inside the band, so that only leaf nets enter the channels (r37): 3.291 ns,
      0.544 ns and 0.449 ns after the balancing, 3.411 ns, 0.628 ns and 0.507 ns at the end of the stage;
  12. a second balancing after the stage's repair and its full route (r38): 3.407 to 3.404 ns and 0.626 to
      0.623 ns, nothing to strengthen on the latest path;
  13. the last balancing after the repair and the diodes, with delay cells before early leaves (r39): 3.330 ns
      and 0.553 ns balanced, 3.453 ns and 0.676 ns at the end of the stage, after a channel branch net came back
      from the incremental route with 2.1 mm of guides;
  14. the lockup latch's own delay cell and the outer centre buffers a quarter of the way out (r40): 3.370 ns,
      0.355 ns and 0.458 ns at the end of the stage, the first tree within the gate's latest sink and skew;
  15. the balancing's swaps before the incremental route (r46): its saved guides missed 176 tree cells' pins
      and timed 0.2 ns early, so the flow keeps r40's order;
  16. a clkbuf_16 input stage over groups of at most three centre buffers and a leaf limit of 0.20 ns (r48):
      2.941 to 3.271 ns, 0.330 ns and 0.449 ns at the end of the stage, within the gate of 3.358, 0.436 and
      0.451 ns.

  What limits them: the far pins of the input nets were bound by their load (0.472 ns at sign-off in r47 with
  four centre buffers on one net, 0.386 ns with two); the lockup latch opens on the falling edge, which the tree
  passes about 0.4 ns faster than the rising one; leaves in the channels hang on 470 to 630 um trunks from the
  band, and in r48 the worst pin is such a leaf's input behind a branch weakened up to the balancing's limit.
  The balancing of leaves and gates also makes the tree stage slow (about 15 minutes at eight threads, 35 at six
  beside other jobs).
- The trial flow's trunk rule holds on r63's final database (`runs/r63_route_and_repair_trials.rst`), a trial on
  run r57's global route with r57's gate miss waived, which is not one make: antenna fails on two nets that the
  repair stage's last round left, and `check-clocks` on the clock ECO's skew. The one makes r49, r57 and r62
  stopped at the gate, r62 on a latest sink of 3.424 ns and a skew of 0.630 ns, because its branches at the gaps
  between the macros became the tree stage's latest paths and one SRAM clock pin stayed over its limit and early.
  Review rows T23 to T29 list what remains open in these changes, T26 (the gate and the drift) and T27 (a clock
  ECO that breaks a target) as serious. Run r68 (`runs/r68_one_make.rst`) met the gate without a waiver and
  stopped in the repair stage's second round on a met3 marker of `clk_core_branch_3_58_out` against itself among
  seven antenna diodes that two rounds placed round its one leaf's input; commit 074a364 moves such a diode clear,
  and trial r75 took it through the sign-off command's physical groups on r74's detailed route, but no one make
  has yet reached sign-off. The gate reads clk_lite's 3.3582 ns as 3.358 ns (review row T32), and
  clk_lite's latest sink stays within about 0.004 ns of the gate, since every cell above it is at its strongest
  master. Review rows T30 to T36 list what remains open in the correction, the strap site and the pin-access
  hold.
- Run r47, the trial flow's tree at sign-off, fails on three counts: six flops of `u_cross.rule[4]` at
  152.5 ps at tt behind gates weakened to sdlclkp_1, and two trunk shorts to VDD and one met3 spacing fault where
  the repair stage's trunk routes left markers that nothing read. 94 of its trunk pass's 105 markers sat at a
  clkbuf_1 between two trunk nets, and routing the marker nets again alone did not clear them (trials r51 and
  r52, `runs/r51_trunk_marker_trials.rst`). The flow now keeps those cells out of the balancing, lowers the leaf
  limit and moves cells off the power straps. Run r49 stopped at the gate before the trunk pass, and r50 ended
  its repair stage on one marker beside two clkbuf_4 branches, whose pins are closer still; no tree of the
  present plan has reached the detailed route.
- The clock ECO has no step that mends the tree transition (0.473 ns on r47's route against its own 0.45 ns,
  reported as short), and it checks hold on the flow's rc max extraction to 0 ns, with no margin for sign-off's
  parasitics at the fast corners.
- The trial flow's three-corner session (`open_corner_session`) repeats the session setup of the release tree
  stage and global route stage, until the trial flow replaces them (the `duplicates` listing shows the pairs).
- The trial scripts repeat much of the release scripts they replace (the `duplicates` listing shows the pairs),
  until one of them replaces the other.
- The release flow's net names depend on the folder of the checkout: Yosys names two inlined function results
  in `rtl/spc_check.v` after the RTL file with its absolute path, so r21's final DEF differs from r19's in such
  names, and so do the hand-off netlists and SPEF. The cells, places and wires are the same. The trial flow's
  synthesis reads the files by relative paths and gives byte-equal netlists at two paths.
- In every round of r21's repair stage the held trunk net `clk_core_tap_5_54_out` met a router marker and was
  routed again in the marker session. The held trunks lacked the router's patches; r22, which holds them, met no
  marker in any round. That change is not in the release flow.
- Setup margin: +0.061 ns at ss in r21 and r19 (+0.199 ns in r13), on the register read multiplexer
  (`u_regs.access_addr[4]` to `u_regs.rdata_q[24]`). The capture clock arrives 0.37 ns before the launch clock
  (2.848 against 3.219 ns, behind the centre buffers `clk_core_centre_7` and `_8`), and the data path crosses the
  die through 15 buffers. The margin fell from r13 to r15, when the trunk rule reached 38 more clock nets and the
  routes changed from the tree stage on. The trial trees keep +0.22 to +0.50 ns at ss on the global route (r27 to r37), against r21's
  +0.39 ns there, and r26 lost it (-0.25 ns on `u_regs.rdata_q[4]`); r37 spends 0.17 ns on `u_regs.rdata_q[6]`; hold stays at +0.05 ns or more at the fast
  corners in every trial but r26 (-0.17 ns). At sign-off, r47's tree gives +0.640 ns at ss on the same path and
  +0.050 ns of hold at ff, with the balancing after the repair.
- Size: the first estimate was about 36,000 cells. The design synthesizes to 50,804 cells, because the arithmetic
  is mapped for delay (a full adder takes about 1.2 ns at the aged slow corner, and area recovery misses timing in
  the dv subtract and the cross lane's sum, run r01) and because it holds 11,052 flops against about 8,500
  planned. The specification now plans about 51,000 cells, under the ceiling of 72,000.
- Power: 128.8 mW (r21) against the plan's estimate of about 40 mW. The SRAMs' share (68.4 mW) rests on their
  typical-only view, and the clock tree takes 41.0 mW for its clkbuf_16 leaves and 3,172 clock gates. On one
  estimate at the tree stage (tt, placement wires, default activity), r21's tree takes 44.4 mW, r27's 41.6 mW,
  r33's 37.5 mW (weakened leaves and gates) and r28's 33.5 mW (2,093 gates). At sign-off r47's tree takes
  35.0 mW of 122.7 mW. The placed
  cells (70,424) come within 1,600 of the ceiling of 72,000.
- Mutants that survive: `u_state.e2_write` never reset, and `u_sequencer.transfer` stuck at 1. Neither can change
  an output that the interface defines: the reset lasts at least three clock edges, which reload `e2_write` from a
  register held in reset, and a last beat is taken at the earliest one cycle before the end slot, where the frame
  registers load the same values either way.
- The descriptor fetch-ahead queue fills only when a rule index is rewritten between a short frame's admission and
  its start (bench `test=cross`); other legal traffic never fills it.
- The locked limits hold the size to at most 72,000 cells, and the requirements' figure of about 36,000 was an
  estimate, so the size check is looser than that figure.
