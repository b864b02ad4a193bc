Lionrock-SPC runs
=================

Every run that decided something has a record beside this table. Slack is in ns at ss_100C_1v60_aged (setup)
with 5% OCV and 0.4 ns uncertainty; hold is the worst hold slack at the corners the run read. Area is standard
cells only.

=====  ===============================  ==============  ======  =====  ======  =========  =====  ==========
Run    Record                           Stage reached   WNS     TNS    Hold    Overflow   DRC    Cell area
=====  ===============================  ==============  ======  =====  ======  =========  =====  ==========
r01    r01_first_synthesis.rst          synthesis       \-      \-     \-      \-         \-     436,743 um2
r02    r02_first_placement.rst          trial tree      +1.60   0      +0.06   0          \-     437,376 um2
r03    r03_clock_tree.rst               clock tree      +1.24   0      +0.05   \-         \-     437,376 um2
r04    r04_first_route.rst              GDS             +0.45   0      -0.05   0          0      437,376 um2
r05    r05_rebuild_and_repair.rst       GDS             +0.29   0      -0.21   0          0      659,158 um2
r06    r06_first_signoff.rst            sign-off        +0.04   0      -0.30   \-         268    659,158 um2
r07    r07_route_without_repair.rst     sign-off        -0.86   -2.07  +0.035  \-         0      657,906 um2
r08    r08_frozen_rtl.rst               sign-off        +0.22   0      +0.030  0          0      663,063 um2
r09    r09_closure_trials.rst           global route    +0.24   0      \-      0          \-     \-
r10    r10_release_attempt.rst          global route    \-      \-     \-      0          \-     \-
r11    r11_release_rebuild.rst          sign-off        +0.22   0      +0.030  0          0      663,063 um2
r12    r12_closure_flow.rst             sign-off        +0.55   0      +0.050  0          0      732,271 um2
r13    r13_release_1_1.rst              sign-off        +0.20   0      +0.040  0          0      731,467 um2
r14    r14_trunk_route_trial.rst        detailed route  \-      \-     \-      \-         15     \-
r15    r15_rule_fix_rebuild.rst         sign-off        +0.07   0      +0.041  0          0      732,344 um2
r16    r16_repair_and_trunk_trials.rst  detailed route  \-      \-     \-      \-         2      \-
r17    r17_trunk_pass_and_repair.rst    sign-off        +0.14   0      +0.041  0          8      733,027 um2
r18    r18_release_1_2.rst              sign-off        +0.06   0      +0.042  0          0      732,979 um2
r19    r19_release_1_3.rst              sign-off        +0.06   0      +0.042  0          0      733,029 um2
r20    r20_trunk_marker_trials.rst      detailed route  \-      \-     \-      \-         0      \-
r21    r21_release_1_4.rst              sign-off        +0.06   0      +0.042  0          0      733,029 um2
r22    r22_trunk_pass_run.rst           sign-off        +0.11   0      +0.041  0          0      733,069 um2
r25    r25_trunk_repair_trial.rst       repair stage    \-      \-     \-      \-         0      \-
r26    r26_tree_trials.rst              global route    -0.25   -3.10  -0.17   0          \-     \-
r27    r26_tree_trials.rst              global route    +0.28   0      +0.07   0          \-     \-
r28    r26_tree_trials.rst              global route    +0.33   0      +0.06   0          \-     \-
r29    r26_tree_trials.rst              clock tree      \-      \-     \-      \-         \-     \-
r30    r26_tree_trials.rst              clock tree      \-      \-     \-      \-         \-     \-
r31    r26_tree_trials.rst              clock tree      \-      \-     \-      \-         \-     \-
r32    r26_tree_trials.rst              global route    +0.44   0      +0.07   0          \-     \-
r33    r26_tree_trials.rst              global route    +0.41   0      +0.08   0          \-     \-
r34    r26_tree_trials.rst              global route    +0.50   0      +0.05   0          \-     \-
r35    r26_tree_trials.rst              global route    \-      \-     \-      12         \-     \-
r36    r26_tree_trials.rst              global route    +0.38   0      +0.04   0          \-     \-
r37    r26_tree_trials.rst              global route    +0.22   0      +0.06   0          \-     \-
r38    r26_tree_trials.rst              global route    \-      \-     \-      0          \-     \-
r39    r39_tree_trials.rst              global route    +0.37   0      +0.04   0          \-     \-
r40    r39_tree_trials.rst              global route    +0.55   0      +0.02   0          \-     \-
r41    r39_tree_trials.rst              clock tree      \-      \-     \-      \-         \-     \-
r42    r39_tree_trials.rst              clock tree      \-      \-     \-      \-         \-     \-
r43    r39_tree_trials.rst              repair stage    \-      \-     \-      \-         0      \-
r44    r39_tree_trials.rst              clock tree      \-      \-     \-      \-         \-     \-
r45    r39_tree_trials.rst              placement       \-      \-     \-      \-         \-     \-
r46    r39_tree_trials.rst              global route    +0.55   0      +0.02   0          \-     \-
r47    r47_trial_full_run.rst           sign-off        +0.64   0      +0.050  0          1      716,387 um2
r48    r48_tree_trial.rst               global route    +0.25   0      +0.10   0          \-     \-
r49    r49_one_make.rst                 global route    +0.35   0      +0.10   0          \-     \-
r50    r50_repair_stage_trial.rst       repair stage    \-      \-     \-      \-         1      \-
r51    r51_trunk_marker_trials.rst      trunk pass      \-      \-     \-      \-         115    \-
r52    r51_trunk_marker_trials.rst      trunk pass      \-      \-     \-      \-         26     \-
r53    r51_trunk_marker_trials.rst      repair stage    \-      \-     \-      \-         \-     \-
r54    r51_trunk_marker_trials.rst      repair stage    \-      \-     \-      \-         \-     \-
r55    r51_trunk_marker_trials.rst      repair stage    \-      \-     \-      \-         \-     \-
r56    r56_delay_cell_trial.rst         global route    \-      \-     \-      \-         \-     \-
r57    r57_one_make.rst                 global route    +0.35   0      +0.08   0          \-     \-
r58    r58_narrow_rule_trial.rst        global route    \-      \-     \-      \-         \-     \-
r59    r59_global_route_trials.rst      global route    \-      \-     \-      \-         \-     \-
r60    r60_detailed_route_trial.rst     detailed route  \-      \-     \-      \-         2      \-
r61    r59_global_route_trials.rst      global route    \-      \-     \-      \-         \-     \-
r62    r62_one_make.rst                 global route    +0.11   0      +0.10   0          \-     \-
r63    r63_route_and_repair_trials.rst  repair stage    \-      \-     \-      \-         0      \-
r64    r63_route_and_repair_trials.rst  repair stage    \-      \-     \-      \-         \-     \-
r65    r63_route_and_repair_trials.rst  global route    \-      \-     \-      \-         \-     \-
r66    r63_route_and_repair_trials.rst  clock tree      \-      \-     \-      \-         \-     \-
r67    r63_route_and_repair_trials.rst  global route    +0.42   0      +0.10   0          \-     \-
r68    r68_one_make.rst                 repair stage    +0.42   0      +0.10   0          1      \-
r69    r69_correction_trials.rst        global route    +0.42   0      +0.10   0          \-     \-
r70    r69_correction_trials.rst        trunk pass      \-      \-     \-      \-         0      \-
r71    r69_correction_trials.rst        repair stage    \-      \-     \-      \-         0      \-
r72    r69_correction_trials.rst        placement       \-      \-     \-      \-         \-     \-
r73    r69_correction_trials.rst        placement       \-      \-     \-      \-         \-     \-
r74    r74_one_make.rst                 repair stage    +0.42   0      +0.10   0          3      \-
r75    r75_repair_stage_trial.rst       sign-off        +0.61   0      +0.049  \-         0      \-
r76    r76_one_make.rst                 sign-off        +0.61   0      +0.049  0          0      719,752 um2
r77    r77_merged_flow_rebuild.rst      sign-off        +0.61   0      +0.049  0          0      719,752 um2
r78    r78_power_up_reset.rst           sign-off        +0.04   0      +0.066  0          0      730,503 um2
r79    r79_release_1_6.rst              sign-off        +0.04   0      +0.066  0          0      730,508 um2
r80    r80_shared_repair_scripts.rst    sign-off (LVS)  \-      \-     \-      0          \-     730,508 um2
=====  ===============================  ==============  ======  =====  ======  =========  =====  ==========

r02's slack is from ideal clocks at detailed placement; its hold figure is at the slow corner only. r04's and
r05's figures are the flow's extraction, and their DRC is the router's count, not the kit's deck. r06 is the
sign-off command on the r05 layout, with its own extraction and the kit's deck, and r07 on that layout's detailed
route before the repair stage. r08 is the sign-off command on the layout of the frozen RTL. r09's figures are
the flow's own at global route, after repair, with the rebuilt clock tree. r10 stopped in its global route
stage; its overflow is that of the first global route. r11 is the release commit rebuilt from a fresh clone, with figures equal to r08's. r12 is the closure flow (rebuilt tree, SRAM pin buffers, repair after the diodes) from a fresh clone. r13 adds balancing on the global route and is release 1.1 (``release_1_1.rst``). r14 is a trial of the detailed route on r12's global route, stopped with 15 router markers. r15 rebuilds the flow from an empty folder with the trunk rule on the nets into delay cells. r16 holds the trials of the repair stage and the trunk pass on r13's databases; its DRC figure is the repair route's last marker count. r17 is the first full run of the trunk pass and the repair stage; its DRC figure is the kit's deck. r18 is the repair stage on r15's detailed route and is release 1.2 (``release_1_2.rst``). r19 is built from an empty folder, with the repair stage in rounds, and is release 1.3 (``release_1_3.rst``), the first that the sign-off command signs off. r20 holds three trials of the trunk pass on r17's database, with the nets of its markers routed again; its DRC figure is the router's marker count. r21 is release 1.3's flow in one ``make signoff`` from an empty folder, and is release 1.4 (``release_1_4.rst``); its figures equal r19's. r22 runs the trunk pass with its marker nets given back and the held patches, from r21's global route; its record holds trials r23 (the given-back nets' guides moved up to met3) and r24 (the held trunks grown by the rule's spacing). r25 is a trial of the repair stage on r22's route, with the trunk nets that it changes routed alone on met3 and met4; its DRC figure is the last route's marker count. r26 to r38 build the clock tree for the trunk rule's wires in the trial flow on r21's placement: r29 and r30 were full runs from empty folders stopped in their tree stage, r31 a trial stopped with r30, and the others end at the global route, whose flow figures (setup at ss, hold at the fast corners) they give; r35's global route stopped on 12 overflows and r38's in a legalization. r39 to r42 are trials of the delay cells, the last balancing after the repair and the outer centre placement, and r43 the clock ECO on r22's detailed route (its DRC figure is the signal route's marker count), all in ``r39_tree_trials.rst``, with r46, a trial of the balancing's swaps before the incremental route; r44 and r45 were full runs stopped in their tree stage and placement. r47 is the trial flow's tree taken to sign-off, which fails it on the register clock pins at tt, two trunk shorts to VDD and one met3 spacing fault (``r47_trial_full_run.rst``); its DRC figure is the kit's deck. r48 is a trial of the clkbuf_16 input stage and the 0.20 ns leaf limit on r47's placement, up to the global route and a short test of the trunk pass (``r48_tree_trial.rst``). r49 is one ``make signoff FLOW_TRIAL=1`` of commit f22f648 from a fresh clone, stopped at the gate on the skew (``r49_one_make.rst``). r50 is the repair stage of commit f22f648 on r47's detailed route, stopped on one marker left after three passes (``r50_repair_stage_trial.rst``); its DRC figure is that marker. r51 to r55 are trials on r47's databases (``r51_trunk_marker_trials.rst``): the trunk pass with its marker nets routed again alone (r51, r52, whose DRC figure is the last pass's marker count), the repair stage's trunk route with them (r53, without result), and the clock ECO on r47's and r43's routes (r54, r55). r56 is a trial of the delay cells' batch rule on r49's placement, judged on its balanced global route (``r56_delay_cell_trial.rst``). r57 is one ``make signoff FLOW_TRIAL=1`` of commit ac96173 from a fresh clone, stopped at the gate on the latest sink (``r57_one_make.rst``). r58, r59 and r61 are trials of the global route stage on r49's placement, all stopped by GRT-0183 after the balancing (``r58_narrow_rule_trial.rst``, ``r59_global_route_trials.rst``). r60 is the trunk pass and detailed route on r57's global route with the gate waived for the trial, stopped on signal markers at an SRAM pin (``r60_detailed_route_trial.rst``); its DRC figure is the marker count after the marker net's second route. r62 is one ``make signoff FLOW_TRIAL=1`` of commit d091086 from a fresh clone, stopped at the gate on the latest sink and the skew (``r62_one_make.rst``). r63 and r64 take the trunk pass, the detailed route and the repair stage on r57's and r62's global routes with the gate waived for the trial, and r65 to r67 are tree trials on r62's placement (``r63_route_and_repair_trials.rst``); r63's DRC figure is the router's marker count after its repair stage's signal routes, and r64 stopped in its repair stage with DRT-1231. r68 is one ``make signoff FLOW_TRIAL=1`` of commit c54d8e5 from a fresh clone, past the gate without a waiver, stopped in its repair stage's round 1 on one trunk marker among antenna diodes (``r68_one_make.rst``); its DRC figure is that marker, and its flow figures are the global route's. r69 to r71 are trials of the latest-sink correction, the strap move's free site and the pin-access hold, and r72 and r73 one makes stopped by hand in placement for later commits (``r69_correction_trials.rst``); r70's and r71's DRC figures are the marker counts of the trunk pass and of the clock ECO's routes. r74 is one ``make signoff FLOW_TRIAL=1`` of commit af989ee from a fresh clone at seven threads, past the gate without a waiver, stopped in its repair stage's round 1 on r68's trunk marker (``r74_one_make.rst``); its DRC figure is the three markers of that stop, and its flow figures are the global route's. r75 is a trial of commit 074a364's repair stage, final database and GDS on r74's detailed route, taken through the sign-off command's eight physical groups, which pass, with ``check-trunks`` and ``check-clocks`` passing on it (``r75_repair_stage_trial.rst``); its DRC figure is the kit's deck. r76 is one ``make signoff FLOW_TRIAL=1`` of commit ae987ba from a fresh clone, signed off with every own check passing, and is release 1.5 (``release_1_5.rst``); r77 is one ``make signoff`` of the merged flow (commit bf8f6e4) from a fresh clone, which made r76's layout again (``r77_merged_flow_rebuild.rst``). r78 is the layout of the power-up reset fix (commit a94c6d5's RTL, signed off at commit 115a862), which fails the sign-off command's antenna group on one net and its gate-level group on ``test=regs`` (``r78_power_up_reset.rst``). r79 is r78's layout with the antenna stage, signed off with every own check passing, and is release 1.6 (``r79_release_1_6.rst``). Release 1.0 is r08's layout (``release_1_0.rst``). The area of r01 to r04 is the
synthesized cell area; from r05 it is the placed cell area with buffers, clock tree and repair cells, without fill
and taps.

Tree trials on the gate
-----------------------

The detailed route starts only on a global route that meets the gate of the specification's tree plan (latest
sink 3.40 ns, skew 0.51 ns, tree transition 0.45 ns up to commit f22f648), set from the calibration of run r22. Figures are the end of
the global route stage on the trunk wire's RC, in ns; "calibrated" adds the estimate's measured light reading
(0.042, 0.001 and 0.024 ns) for the expected sign-off figure against the caps of 3.5, 0.6 and 0.5 ns.

=====  ======  =====  ==========  =======================================  ======================
Run    Latest  Skew   Transition  Gate                                     Calibrated
=====  ======  =====  ==========  =======================================  ======================
r33    3.327   0.676  0.549       misses skew and transition               3.369, 0.677, 0.573
r36    3.419   0.720  0.566       misses all three                         3.461, 0.721, 0.590
r37    3.411   0.628  0.507       misses all three                         3.453, 0.629, 0.531
r39    3.453   0.676  0.472       misses all three                         3.495, 0.677, 0.496
r40    3.370   0.355  0.458       misses transition by 0.008               3.412, 0.356, 0.482
r46    3.373   0.357  0.458       in the stage as r40; on its saved        \-
                                  guides 3.370, 0.559, 0.458
r47    3.370   0.355  0.458       misses transition, waived                3.412, 0.356, 0.482;
                                                                           sign-off 3.452, 0.429, 0.472
=====  ======  =====  ==========  =======================================  ======================

From commit f22f648 the gate takes the larger light reading of the two calibration points r22 and r47 (0.082,
0.074 and 0.024 ns) and is 3.358 ns, 0.436 ns and 0.451 ns. On it r40 and r47 miss the latest sink by 0.012 ns
and the transition by 0.007 ns. "Calibrated" below adds the larger readings.

=====  ======  =====  ==========  =======================================  ======================
Run    Latest  Skew   Transition  Gate                                     Calibrated
=====  ======  =====  ==========  =======================================  ======================
r40    3.370   0.355  0.458       misses latest sink and transition        3.452, 0.429, 0.482
r48    3.271   0.330  0.449       passes                                   3.353, 0.404, 0.473
r49    3.349   0.498  0.435       misses skew by 0.062                     3.431, 0.572, 0.459
r57    3.375   0.406  0.435       misses latest sink by 0.017              3.457, 0.480, 0.459
r62    3.424   0.630  0.429       misses latest sink by 0.066 and skew     3.506, 0.704, 0.453
                                  by 0.194
r67    3.411   0.409  0.436       misses latest sink by 0.053              3.493, 0.483, 0.460
r68    3.358   0.356  0.436       passes (clk_lite 3.3582 at full          3.440, 0.430, 0.460;
                                  precision)                               ECO's extraction 3.427,
                                                                           0.437, 0.462
r74    3.354   0.352  0.436       passes                                   3.436, 0.426, 0.460;
                                                                           ECO's extraction 3.419,
                                                                           0.423, 0.462
r76    3.354   0.352  0.436       passes                                   3.436, 0.426, 0.460;
                                                                           sign-off 3.427, 0.431,
                                                                           0.479
=====  ======  =====  ==========  =======================================  ======================
