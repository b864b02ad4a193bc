Lionrock-SPC design review
==========================

The plan was reviewed before any design work, a second set of cases was raised against it later, and the clock
tree plan for the trunk rule had a review of its own. The tables keep each finding that held, its fix and what
covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two back-to-back 16-signal frames, the second with one payload beat. The second waits up to 16 cycles in
       its buffer and its verdict leaves 37 to 43 cycles after its last beat.
     - serious
     - The beat with ``fin_tlast`` is accepted only when its frame can start within three cycles; earlier beats
       come at half rate. Descriptors are fetched ahead and state and limit reads moved to E0. Budget 28 cycles.
     - ``test=workload``: ``FIGURE verdict_latency_cycles`` (at most 32) and ``FIGURE frame_cycles`` (at most 17)
   * - O2
     - Two frames with count 0 hold both payload buffers; ``fin_tready`` stays low for good.
     - serious
     - Every frame frees its buffer when its frame-end slot leaves E0 and writes exactly one verdict, at count 0
       from the frame-end slot.
     - ``test=random``: count-0 frames back to back and between full frames
   * - O3
     - A register state write under back-to-back frames of one handle defers for ever, or lands between the read
       and the write of an update in flight.
     - serious
     - The write rides a frame-end slot or idle cycle as a write-only update through E4 and is forwarded.
     - Murphi state pipeline model (data and liveness properties); ``test=tables``
   * - O4
     - With one lane and four-stage lanes the last rule result comes 19 cycles after the commit.
     - serious
     - Staging commits with the last copy, lanes have three stages and rotate while a rule is pending; the
       figure runs from the verdict write. 15 cycles at one lane, 7 at two.
     - ``FIGURE cross_pass_cycles`` in ``test=workload``; ``make check-cross-pass`` at ``EVALUATORS`` 1 and 4 (15 and 3 cycles)
   * - O5
     - A rule is evaluated against an operand slot that no frame has filled, or against the old signal after an
       index rewrite.
     - serious
     - A valid bit per slot, cleared by reset and by an INDEX write, set by a commit; a rule is evaluated only
       when enabled with both slots valid.
     - ``test=cross``: operands from different frames, rule rewrites during a rotation
   * - L1
     - Each reset clears only its own half of the lite-to-core transfer: replays, phantom accesses, writes
       accepted during a core reset.
     - serious
     - Both resets synchronized on assertion and release, one transfer reset from either, a registered core-ready
       flag, SLVERR and no replay for an access caught by a core reset, minimum length two ``clk_lite`` periods.
     - Murphi transfer model; ``test=reset_axi``: each reset in each cycle of a transfer, access in the first cycle
       after
   * - L4
     - A core reset in mid-frame turns the frame's tail into a header.
     - serious
     - An inside-a-frame flop, cleared only by the power-up reset (both synchronized resets low for 16
       ``clk_core`` cycles), discards beats up to ``fin_tlast`` after a core reset, also when the lite reset
       overlaps it.
     - ``test=reset_frame``: core reset after each beat of a frame; ``test=reset_overlap``: lite resets that
       overlap a core reset in mid-frame
   * - B1
     - The scaler's final stage and the rate stage each held two adds, 10.3 ns at the aged corner.
     - serious
     - The offset enters the scaler's compressor as a row; the rate product is compressed with ``-|dv|`` as a
       row. One carry-propagate add per stage.
     - Placed timing at ss_100C_1v60_aged, run r02 (+1.60 ns)
   * - B2
     - The clock tree sits on the insertion cap; the south row had no middle gap.
     - serious
     - Clock pins at the north row's middle gap, root at the band's centre, gates of at most about 20 flops,
       five stages budgeted, trial tree on the first placement.
     - ``make check-clocks`` on the trial tree (r02) and the built tree (r03); skew still 0.12 ns over
   * - B3
     - The SRAM input pins' 0.04 ns transition limit cannot be met.
     - minor
     - Run-time copy of the SRAM view without it, pins listed for sign-off, 0.75 ns applied by the constraints.
     - Sign-off's electrical check
   * - B4
     - SRAM data pins drive at most 27.6 fF, and bank 0 sat far from the checks.
     - minor
     - Capture registers beside each macro's data pins; state banks east of the descriptor macros.
     - Placed timing of the forward stage
   * - L6
     - The macro area taken as 2.19 mm2.
     - none
     - Not taken: the kit gives 2.09 mm2 (five 256x32 and four 512x32 macros).
     - \-
   * - B5
     - Sizing ``EVALUATORS`` to a cell count as padding.
     - none
     - Not taken: the evaluator count is the size lever that the requirements name, and each lane shortens the
       cross pass.
     - \-

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A short frame reuses a payload buffer that a long frame filled, and its signal past its own length reads
       the old frame's bytes and passes.
     - serious
     - Each frame context keeps its byte count from its beats and ``fin_tkeep``. A signal that reaches past it
       fails LENGTH and changes neither state nor cross operands; the extractor reads bytes past the count as
       zero.
     - ``test=malformed``; model case ``formats``
   * - S2
     - The two clock ports can arrive apart by the chip's branch and divider delays, which the block's 50 ps of
       hold uncertainty does not cover.
     - serious
     - An integration limit of 0.3 ns on the arrival difference, added to the setup and hold uncertainty between
       the two clocks in the constraints.
     - The func constraints' inter-clock uncertainty; integration notes. Sign-off timing has not run yet
   * - S3
     - Two short frames 4 cycles apart each change an operand of one rule; the first frame's violating value is
       replaced before the rule is evaluated.
     - serious
     - Commit spacing: per-rule counters make two frames that touch one rule commit at least one rotation apart;
       the wait enters the last-beat pacing. Frames of 16 signals never wait.
     - ``test=cross``: violating value followed two cycles later by a normal one
   * - S4
     - At power-up the frame table holds random words, so frames are checked against random tables.
     - serious
     - Overlapping resets (both synchronized resets low together) also clear the 256 frame-table rows during the
       state sweep.
     - ``test=reset_frame``: frames after a power-up reset get UNKNOWN; gate-level runs start from random memories
   * - S5
     - A rule's index is changed in mid-frame; the old signal's staged value becomes valid at the commit.
     - serious
     - A pending bit per staging slot; valid set only at commit; an INDEX write clears both and wins.
     - ``test=cross``: index rewrite with a copy staged

Clock tree for the trunk rule
-----------------------------

The tree plan for the trunk rule's wires (the specification's tree for the trunk rule) was reviewed with the
requirements alone, before any run of it. The reviewer timed single root-to-sink chains in OpenSTA with the kit's
tables, the plan's trunk RC and the floorplan's lengths.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The latest-sink budget added up only without the 5% OCV that it claimed. With OCV and the floorplan's
       lengths (input net 1.1 mm, outer centre net 1.3 mm) the chain gives 3.26 ns, and the trunk pass's 0.10 ns
       more leaves 0.14 ns under the cap.
     - moderate
     - The budget is redone with OCV and the floorplan's lengths. The global route stage's figures, on the
       trunk RC, must meet the plan before the detailed route starts (trial ``route_trunks.tcl``).
     - Trials r26 to r28 and r32 to r38 on the global route, none within the plan at the end of the stage (best
       latest sink 3.327 ns, r33); the plan check was seen to fail on r27's figures
   * - T2
     - SRAM port-0 clock pins in the channels, up to 1.1 mm of route from the band, hung on a band branch would
       make that branch the latest (3.52 ns), and a 0.2 pF pin would break the transition limit.
     - serious
     - No change to the structure: the span limits of leaves (100 um), branches (150 um) and taps (350 um) give
       each channel pin its own leaf, branch and tap, and the pin is 6.9 fF in the macro's Liberty. On the tree
       stage's estimate of r27 the 18 SRAM clock pins arrive at 2.89 to 3.09 ns against a latest sink of
       3.117 ns, the corner pins of FT and DESC1 at 3.01 ns. The trunk into the channel is a hazard of its own:
       in r26 the global route took ``clk_core_column_5_13_out`` to its two channel taps over a detour of some
       4.6 mm and 1.14 ns of transition, a weakness listed in the record of runs r26 to r38.
     - r27's tree stage (SRAM arrivals). Since r37, branches and taps stay inside the band and only leaf nets
       enter the channels. A full run's ``check-clocks`` has not run yet
   * - T3
     - Leaves are never resized, so a one-flop clkbuf_16 leaf (0.27 ns) and a five-flop gate (0.46 to 0.56 ns)
       spread the sinks by 0.19 to 0.29 ns below the balancing window: 0.54 ns of skew, 0.64 ns with OCV.
     - serious
     - Leaves and clock gates join the balancing, with weaker drives under 0.23 ns at the register clock pins
       at ss (about 150 ps at tt).
     - Open. r26 to r28 show the spread (0.61 to 0.68 ns on the balanced global route, earliest sinks behind
       one-flop leaves). With the fix, r32 to r34 came out worse, since a small buffer with one flop is faster
       than a clkbuf_16; r35 and r36 take back a swap that speeds its subtree up, and kept 0.55 ns at the tree
       stage and 0.54 to 0.72 ns on the global route (r36, r37)
   * - T4
     - The gate split counts flops, not load: five flops in a 60 um box could reach 52 fF and 162 ps at tt. The
       plan's wording read as a one-way cut into strips.
     - minor
     - The grouping is a recursive bisection, which the plan now says. No load limit was added: release 1.4's
       gates, built by the same spans, reached at most 97 ps at tt on sign-off's parasitics (r21).
     - r21's tt transition; a full run's tt figure, not yet run
   * - T5
     - A trunk net that the trunk pass leaves with a router marker is routed with the signals, which can leave
       met1 and met2 pieces and fail the trunk check, and the plan has no end state for that.
     - moderate
     - Not fixed. The given-back nets' guides are moved up to met3 (trial r23: 25 faults on 7 nets against 36 on
       9). A second trunk pass for those nets alone stalled at 41 markers in trial A of run r20.
     - ``check-trunks`` on the route; open
   * - T6
     - A repair that changes a trunk net after the tree's last balancing can move a whole column: a buffer
       halfway on an outer centre net adds 0.18 to 0.43 ns.
     - serious
     - The repair after routing buffers no clock net (its transition repair leaves clock and driver pins to the
       report) and adds only antenna diodes to trunk nets. The repair that routes those nets on met3 and met4
       is trial r25. ``check-clocks`` runs on the final database in ``make signoff``.
     - r22's repair (10 diodes on trunk nets, no clock buffer); a full run, not yet run
   * - T7
     - An input buffer with five centre buffers on a 1.13 mm net gives 0.44 ns at their pins, and 0.5 ns at
       1.35 mm.
     - minor
     - Input buffers take four centre buffers each. Three each (r30) put seven buffer inputs on the port and
       raised the built tree's latest sink to 3.332 ns.
     - r30's and r33's tree stage. The far ends of the centre nets to the outer columns stay the worst pins
       (0.55 to 0.59 ns on the global route), which the case's 1.35 mm figure foresaw: open
   * - T8
     - A trunk R of 0.254 ohm per um is 3.2 times that of 0.6 um met3, so the fit may hold via resistance or
       narrow wires.
     - minor
     - No change. The fit takes the cut resistances out first, every met3 and met4 trunk piece of r21 and r22 is
       0.600 um wide, and single-width met3 signals fit to 0.245 ohm per um in the same extraction: its rules
       hold one width for met3 and met4.
     - The trunk RC comparison in the record of runs r26 to r38

Calibrated gate, delay cells and clock ECO
------------------------------------------

The calibration and gate, the delay cells before early leaves and the lockup latch, the last balancing after the
signal repair, and the clock ECO on the routed database were reviewed by a reviewer who had no part in the work,
against the requirements and the trial flow's scripts. The figures were measured in OpenSTA on run r39's global
route stage database (``9_groute.odb``, 179 delay cells). Its parasitics came from the global route, with the
trunk wire's RC on met3 and met4 as ``calibrate.tcl`` sets it, at ss_100C_1v60_aged, tt_025C_1v80,
ff_n40C_1v95 and ff_n40C_1v95_aged. Other figures come from the calibration data of runs r21 and r22 and the
clock ECO trial on an older routed database. Nothing was timed on extracted parasitics of a tree of the plan,
because no tree of the plan has been routed in detail yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T9
     - Latest and earliest sinks at ss and ff. In r39 the sinks span 2.777 to 3.453 ns at ss_100C_1v60_aged
       (skew 0.676 ns, or 0.466 ns over flops and SRAM pins alone). The span is 1.139 to 1.385 ns at
       ff_n40C_1v95_aged (0.246 ns), 1.075 to 1.311 ns at ff_n40C_1v95 (0.236 ns) and 1.521 to 1.905 ns at tt
       (0.384 ns). The latest sinks sit under ``clk_core_leaf_261`` at every corner and the earliest is
       ``scan_lockup_7`` at every corner. The delay cells take 0.182 to 0.425 ns at ss and 0.064 to 0.145 ns at
       ff aged, about the tree's own ratio between the corners. The 364 sinks behind them lie inside the spread at
       both corners (3.090 to 3.338 ns and 1.197 to 1.284 ns). Balancing at ss leaves no skew problem at ff.
     - none
     - No change for skew or insertion, since ff ends at 0.25 ns against the 0.6 ns cap. The cost of the delay
       cells at ff shows up in hold (T10).
     - Measured on r39's global route (func mode). ``check-clocks`` at the four corners in ``make signoff``
       covers the routed tree; open until a full run finishes
   * - T10
     - The delay cells go in after the last hold repair. The global route stage repairs hold (margin 0.1 ns)
       before its BALANCE part, and no later stage repairs hold. The clock ECO adds delay cells, and stronger
       drives that launch earlier, on the routed database, and its repair rounds only mend antennas and
       transitions. In r39 the worst hold slack behind a delay cell is 0.039 ns at ff aged and 0.035 ns at ff
       fresh (926 data pins, func and shift mode alike), the design's worst hold path (0.04 and 0.03 ns). It runs
       ``u_cross.lane[0].u_lane.stage1_bank[8].bits[17]`` Q straight into ``stage2_bank[6].bits[8]/D``, whose
       clock passes ``clk_core_delay_48`` (0.090 ns at ff aged). The routed parasitics took 0.05 ns more hold at
       the fast corners in run r04, so the path would come out at about -0.01 ns.
     - serious
     - Setup and hold (margin 0.1 ns, both fast corners) are repaired again after the last balancing, inside
       the incremental route, so that the hold buffers' nets are routed with the delay cells' nets. Not done:
       a hold test in ``insert_delays`` itself, so the clock ECO's delay cells get no hold repair before
       sign-off.
     - Full run r47's sign-off hold: +0.050 ns at ff_n40C_1v95 and +0.054 ns at ff_n40C_1v95_aged (r21: +0.042
       and +0.045 ns). The ECO's delay cells: open, since r47's ECO inserted none
   * - T11
     - An SRAM clock pin in a die corner. ``u_frame_in.u_ft.u_macro/clk0`` sits at (49.7, 1897.8) um in the
       north channel. Its leaf ``clk_core_leaf_174`` (clkbuf_16, one pin) stands in the channel at (49, 1904) um,
       and ``clk_core_branch_1_84`` at the band's edge drives it over 580 um of guides along the macro's west
       side. That net feeds only a clkbuf_16, so it is a trunk net on the double-width rule. DESC1 clk0 (511 um),
       STT1 clk0 (607 um), STT0 and STV0 clk0 (628 and 600 um) and LIM0 clk0 (469 um, through the DESC0 to LIM0
       gap) are built the same way. Timing is not at risk: the corner pins arrive at 3.119 to 3.127 ns at ss with
       0.076 to 0.086 ns of transition, and at 1.211 to 1.241 ns at ff aged. The specification says that only
       leaf nets enter the channels, yet every port-0 pin takes a 470 to 630 um trunk through them, where T2's
       detour happened.
     - minor
     - No change to the structure, since the corner pins keep their timing. The specification now says that a
       band branch reaches a channel leaf over a trunk of 470 to 630 um.
     - Full run r47: ``check-trunks`` finds 85 faults on 19 of 472 trunk nets, and sign-off finds a channel
       branch net (``clk_core_branch_3_60_out``, north channel) shorted to VDD on met3 and 0.3 um too close to
       its neighbour. Open
   * - T12
     - Register clock pin transition. The specification sets 150 ps at tt for every register clock pin, but no
       check reads it. ``check-clocks`` reads 0.5 ns at every corner, and the gate compares the sink transition
       with 0.45 ns. In r39, ``u_check.u_lim0.u_macro/clk1`` reaches 0.154 ns at tt and 0.252 ns at ss, against
       the leaf limit of 0.23 ns. Its clock passes a weakened branch (clkdlybuf4s25_1), then
       ``clk_core_delay_177`` (clkbuf_1), then ``clk_core_leaf_517``, itself weakened to clkbuf_1, which reads
       0.189 ns at its output and 0.252 ns at the pin 41 um on. ``u_sequencer.u_desc0.u_macro/clk1`` reaches
       0.211 ns at ss behind a leaf weakened to clkdlybuf4s15_1. The leaf limit is checked when a cell is
       swapped, and nothing reads it again after the later routes. Run r42's tree stage ended exactly at
       0.230 ns.
     - moderate
     - A delay cell is kept only where the leaf behind it keeps its register pins under 0.23 ns at ss. Not done:
       the gate and ``check-clocks`` read no register clock pin against 150 ps at tt. The sign-off command's
       clocks group does.
     - Sign-off's clocks group on full run r47: six flops of ``u_cross.rule[4]`` at 152.5 ps, a fail. Open
   * - T13
     - The clock ECO on an older routed database. It started at 3.018 to 3.552 ns and made five branch cells one
       drive stronger. It stopped at 3.505 ns, above its own target of 3.47 ns, when no stronger drive on the
       path to ``u_cross.rule[15].y_index[6]`` helped, and still wrote the status "repaired". It added no delay
       cell. The nine changed trunk nets were routed alone and stayed on the rule: ``check-trunks`` finds the same
       36 faults before and after, all on older nets, and the nine nets at 0.60 um on met3 and met4. Three of the
       nine (``clk_core_centre_3_out`` with 10 column loads, ``clk_core_column_1_4_out`` and
       ``clk_core_root_3_5_out``) feed no resized cell and still lost their wires. The cause was not traced. On
       the extraction after the route the tree spans 3.018 to 3.499 ns (skew 0.481 ns), and its transition stays
       at 0.520 ns at ``clk_core_column_3_7/A``, over the 0.5 ns cap, which the ECO has no target for. In the flow
       nothing times the tree, or hold, between the ECO and ``make signoff``.
     - serious
     - Not fixed. "repaired" means that the ECO changed the tree, not that it met its targets. ``make signoff``
       runs ``check-clocks`` on the final database, so a tree that the ECO left over a cap fails there. No
       transition target and no re-timing inside the repair stage were added, and the three nets that lost their
       wires without a changed pin were not traced.
     - The ECO trial (r43 in the record of runs r39 to r44). In the flow, open
   * - T14
     - The gate's skew margin. The 0.001 ns skew difference of r22 came from both extremes moving by about
       +0.04 ns together. By top module, sign-off less the estimate ranges from -0.054 to +0.087 ns on the skew
       (``u_state`` +0.087, ``u_sequencer`` +0.084, ``u_scale`` +0.075 ns) and from -0.073 to +0.074 ns on the
       earliest sink. In r39 the extremes sit in different subtrees (the earliest under ``clk_core_leaf_181`` in
       region 1, the latest under ``clk_core_leaf_261`` in region 3), so a tree at the 0.55 ns gate can reach
       about 0.64 ns. The calibration tree also held no delay cell before a leaf, and its earliest sink was a
       rising-edge flop. The latest-sink margin holds: the 353 sinks within 0.10 ns of the estimate's latest
       moved by +0.017 ns on average and +0.137 ns at most.
     - moderate
     - The skew margin is 0.09 ns (gate 0.51 ns) until a tree of the plan has been routed and calibrated.
     - The trial trunk pass's gate. The calibration rests on r22 alone: open until r47's figures are compared
   * - T15
     - The lockup latch's delay cell. At ss in r39 the latch's falling-edge insertion (2.777 ns) is 0.21 ns
       ahead of the earliest flop (2.988 ns) and alone sets the skew. No trial database has held its delay cell:
       in r39, r40 and r41 ``scan_lockup_7/GATE_N`` hangs directly on ``clk_core_leaf_181``, and r42 left no
       database. A cell before GATE_N also delays the closing (rising) edge. With one inserted on r39, at ff aged
       in shift mode, hold at ``scan_lockup_7/D`` fell from 0.313 ns to 0.261 ns (clkbuf_1), 0.192 ns
       (clkdlybuf4s15_1) and -0.028 ns (clkdlybuf4s50_1), and the D path is the same in the functional mode. To
       reach the 0.25 ns window at ss the cell needs about 0.43 ns, so balancing weakens it down the delay
       cells.
     - serious
     - The latch's cell is a clkdlybuf4s15_1 that the balancing never weakens (0.192 ns of hold at its D pin at
       ff aged in the shift mode, measured with the cell put in by hand on r39), and the hold repair after the
       balancing sees it in the functional mode, where the D path is the same.
     - Full run r47's sign-off hold in both modes (+0.050 ns at worst, at ff_n40C_1v95)

Trunk markers, narrow cells and the second calibration point
------------------------------------------------------------

The trial flow's changes after run r47 (the clkbuf_16 input stage, the leaf limit of 0.20 ns, the gate from two
calibration points, the narrow cells kept off trunk nets, the marker passes of the trunk routes and the clock
ECO's verdicts, pin repair and hold check) were reviewed independently of that work, against the requirements and
the scripts. Register clock pins and hold were timed in OpenSTA on r47's final database, on sign-off's SPEFs at
ss_100C_1v60_aged, tt_025C_1v80 and ff_n40C_1v95 and on the flow's rc max extraction, and r47's global route stage
was timed on its saved guides with the trunk wire's RC, as the gate times it. The supply markers of r47's trunk
pass and repair rounds and of trial r48's trunk pass were put through the strap move's arithmetic on their
databases, without changing them. One marker pass (``eco_trunks.tcl``) ran on a copy of r47's last repair-stage
trunk route, once as committed and once with the strap move switched off. Run r49's tree stage and run r50's
repair stage were read. r50 stopped in its first repair round on a trunk marker left after three passes, and r49's
global route had not finished, so no tree of this commit has been routed in detail or signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T16
     - A trunk-alone route leaves a marker against VDD or VSS. The marker sorts as a trunk marker, and the next
       pass moves the cell of the nearest pin of the marker's trunk nets, antenna diodes included, by the shift
       that takes that one pin 1.2 um clear of the met4 strap. The cell is legalized with every other placed cell
       locked, every net on it loses its wire, and the trunk nets among them are routed alone. A leaf net of the
       moved cell, or in the repair stage any of its signal nets, waits for the signal route on the guides of the
       cell's old place. The other trunk pin of the cell is not cleared. At r47's clkbuf_1 delay cells it would
       end 0.46 to 0.67 um from the strap, and in r48's first pass ``clk_core_delay_256``'s A pin would have stood
       0.69 um from it had the legalizer not moved the cell 1.38 um further (2.76 um in all, where the log prints
       1.38 um). Nothing reads the strap again after the legalization, and the nearest pin need not stand near the
       strap, so a marker in the middle of a trunk run would pull a distant cell toward it. That was not seen,
       since each of the ten supply markers replayed had a trunk pin 0.86 to 1.73 um away. At r47's two sign-off
       shorts the nearest pin is an antenna diode (``ANTENNA_5430``, ``ANTENNA_5423``), which moves 2.30 um. The
       pass on r47's last trunk route left none of its four markers, and none with the move switched off as well,
       so routing the marker nets again cleared that short and no marker has yet been shown to need the move. A
       move that leaves its marker is made again from the cell's new place in the next pass, and after three
       passes the stage stops with the markers listed. In r50's first repair round the first pass moved two diodes
       2.30 um and ``clk_core_branch_1_0`` 0.46 um off VDD straps, and both of r47's sign-off shorts were gone
       after it.
     - minor
     - Not fixed. The stop after three passes keeps a marker that the move does not clear away from the signal
       route and from sign-off, so the cost is a run. The shift would have to clear every trunk pin of the cell,
       be checked after the legalization and apply only to a pin at the strap.
     - r47 (replay, and the pass on ``11_eco_trunks_2``), r48 (passes 1 and 2), r50 (round 0). r49's trunk pass:
       open
   * - T17
     - A trunk net with a marker after the fix. ``route_detail.tcl`` gives no net back. It stops unless the last
       marker pass left no trunk-class marker and every net on the clock_trunk rule has a wire, and it holds all
       of them as fixed metal. In the repair stage a held net named in a marker of the signal route loses its wire
       and is routed alone, and a second signal route that still leaves a marker stops the stage. r48's pass file
       (27 marker nets, then 30) would stop ``route_detail.tcl``. r50 stopped in its first repair round after
       three passes (25 marker nets, then 2, 2 and 1), on a met4 spacing marker of ``clk_core_tap_4_1_out``
       against itself, so the stop holds but a marker that moves from net to net ends the run. One path is left,
       because the route goes by the rule while ``check-trunks`` goes by the loads. A delay cell that the clock
       ECO puts before a clock gate that is the only load of its branch net other than buffers makes that net a
       trunk without the rule, since ``insert_delays`` gives the rule only to the delay cell's output net. The
       branch net's pins changed, so it loses its wire and ``eco_route.tcl`` routes it with the signals at the
       default width on met1 to met4. In r47's final database 21 branch nets drive exactly one gate and one to
       three buffers (``clk_core_branch_1_37_out`` among them). The clock ECO trials on r47 put their delay cells
       only before leaf buffers (none, or four with tighter targets), so this has not been seen. The signal route
       of ``route_detail.tcl`` also prints its markers and goes on, and the repair stage routes only what it
       changes, so a signal marker against held trunk metal there would reach sign-off (r47 had none).
     - minor
     - The delay cell's input net now takes the rule too when it feeds only buffers after the insertion. From
       88a45b4 the signal route's markers send their nets to one more route in a session of their own, and
       markers left stop the stage (r60). From d091086 the trunk-alone routes keep clear of the macro pins, and on
       r57's global route the trunk pass and the signal route left no marker (r63).
     - r47 (count of branch nets), r50 (the stop), r60 and r63 (detailed route)
   * - T18
     - Register clock pins at tt behind the weakest leaf drivers. On r47's sign-off SPEFs the tt over ss
       transition of the 11,070 register clock pins lies between 0.532 and 0.652, and over the 489 pins above
       0.2 ns at ss it is 0.632 at most (0.606 on average). By driver it is at most 0.638 behind sdlclkp_1 gates
       (972 pins, up to 0.257 ns at ss), 0.641 behind clkbuf_2 leaves with five flops (at 0.15 to 0.19 ns), 0.639
       behind clkdlybuf4s15_1 leaves with one to three pins, 0.628 behind the one clkbuf_1 leaf (two pins) and 0.634
       over the 959 pins behind a delay cell. At the ECO's 0.225 ns the worst ratio
       gives 144 ps at tt, 6 ps under the limit. The flow's rc max extraction and sign-off's ss SPEF give every
       register clock pin the same transition on the same database (``11_eco_routed_2``), so the 0.011 ns that the
       ECO keeps for a difference between extractions is margin for the antenna rounds after it. The leaf limit on
       the estimate keeps no margin. Against sign-off, r47's global route estimate read the pins above 0.19 ns up
       to 0.036 ns light (the gate of ``u_cross.rule[6].ts_bank[1]``, 0.221 ns against 0.257 ns and 150.05 ps at
       tt) and up to 0.099 ns heavy, where the derivation takes 0.023 ns from the six failing pins. 0.20 ns and
       0.036 ns make 0.236 ns, which is 150 ps at 0.635. The stage itself ended above its limit in r47 (0.264 ns
       in ``9_groute_insertion.txt``; the record of r48 quotes 0.234 ns, the figure after the balancing) and in
       r48 (0.210 ns). So 150 ps at tt rests on the clock ECO's pin repair.
     - minor
     - Not fixed. The clock ECO mends every pin over 0.225 ns on the routed extraction, which keeps 6 ps under
       150 ps at the measured ratios. A pin that it cannot mend is reported and left (T20). On r47's route the
       ECO of this commit took 60 pins over 0.225 ns to none (r50).
     - r47 (measured), r50's clock ECO. Sign-off at tt of r49 and r50: open
   * - T19
     - The gate on r40's figures. At the end of r40's global route stage (3.015 to 3.370 ns, 0.355 ns of skew,
       0.458 ns of tree transition) the latest sink misses 3.358 ns by 0.012 ns and the transition misses
       0.451 ns by 0.007 ns, and the skew meets 0.436 ns with 0.081 ns to spare. Each gate's sum is right, but
       r47's point does not compare the estimate with the routed tree. Its sign-off figures come after the clock
       ECO, which took the latest sink from 3.509 to 3.445 ns with two stronger branches. On the flow's extraction,
       which reads as sign-off's does (T18), r47's detailed route read 0.139 ns light on the latest sink and
       0.138 ns on the skew (3.017 to 3.509 ns), against 0.082 and 0.074 ns in the table. From those readings the
       gate would be 3.301 ns and 0.372 ns, and the transition's stays 0.451 ns (0.473 ns before the ECO, 0.015 ns
       light). A tree at the present gate that reads like r47 reaches about 3.497 ns and 0.574 ns on its detailed
       route, 0.003 and 0.026 ns under the caps. The margins of 0.06 and 0.09 ns for a different tree's routes are
       then spent, and what they were to cover falls to the ECO. The two points also differ from each other by
       0.04 ns on the latest sink and 0.07 ns on the skew, about as much as the margins.
     - serious
     - Not fixed. The gate stays at 3.358, 0.436 and 0.451 ns. Trial r48 (3.271 ns, 0.330 ns, 0.449 ns) would also
       meet a gate taken from the route alone, with 0.030 and 0.042 ns to spare.
     - r47 (figures), r48. r49's gate and detailed route: open
   * - T20
     - A clock ECO that misses a target. ``11_eco_clock.txt`` and the log give "met" or "short by" per target, and
       the status says only whether the database changed. ``eco.tcl`` prints the status and goes on into the
       antenna rounds, which route the trunk nets that take diodes again (34 in r47) and time no clock. No stage
       after the ECO reads its verdicts, so ``make`` writes the GDS and hand-off views of a tree over a cap, and
       only ``check-clocks`` (3.5 ns, 0.6 ns and 0.5 ns at every corner) and the sign-off command's clocks group
       (150 ps at tt) in ``make signoff`` fail it. In r50 the ECO left the tree transition at 0.473 ns, short by
       0.023 ns of its 0.45 ns target, with the status "repaired", and an ECO trial on r47 with targets of 3.40
       and 0.40 ns ended short by 0.045 ns on the latest sink. The ECO has no step for the tree transition, and it
       changes nothing (status "none") whenever the latest sink, the skew and the register pins are within their
       targets, whatever the transition, so a tree at r43's 0.520 ns would pass through it unchanged.
     - minor
     - Not fixed, since ``make signoff`` fails every tree over a cap on the final database. A check of the ECO's
       figures against the caps at the end of the repair stage would stop the flow some hours earlier.
     - r50's clock ECO, the clock ECO trials on r47. Open in the flow
   * - T21
     - The clock ECO judges hold on the rc max extraction at both fast corners, and sign-off times them on rc min.
       On r47's final database at ff_n40C_1v95 the worst hold slack is 0.046 ns on rc max and 0.050 ns on
       sign-off's rc min, but endpoint by endpoint rc max reads from 0.019 ns less to 0.056 ns more slack (0.006 ns
       more on average). Of the 42 register-to-register endpoints under 0.1 ns it reads up to 0.054 ns more
       (``u_frame_in.access_wdata[13]`` 0.105 against 0.075 ns, ``u_regs.staging[6]`` 0.073 against 0.052 ns). The
       ECO buffers only data pins under 0.0 ns on rc max, so an endpoint that its changes leave at a few tens of
       picoseconds can fail at sign-off. ff_n40C_1v95_aged was not timed.
     - minor
     - Changed in 55aac6c: the clock ECO mends hold behind its changes up to 0.06 ns on rc max at both fast
       corners. In trial r63 it buffered 10 endpoints and ended at 0.063 and 0.062 ns. Registers away from its
       changes are not timed, and the flow still extracts rc max only.
     - r47 (measured), r63 (clock ECO). Sign-off hold of a run with the target: open
   * - T22
     - Narrow cells between trunk nets. A cell between two trunk nets now goes from clkbuf_4 straight to
       clkdlybuf4s15_1. On r47's placement the tree stage of this commit (r49) balances to 2.793 to 3.128 ns,
       0.335 ns of skew, against 2.822 to 3.128 ns and 0.307 ns for commit a888864 (r48), from the same built tree
       and with 38 delay cells against 40. It leaves no clkbuf_1 or clkbuf_2 between two clock nets that feed only
       buffers, where r48 had 25 at the tree stage and 53 at the end of the global route stage, and r47 77 there.
       The rule rests on pin spacing, yet a clkbuf_4's A and X pins stand 0.235 um apart at their nearest edges,
       closer than a clkbuf_1's (0.59 um), and only the 1.65 um run of its X pin leaves room for two via stacks.
       Taken by the nearest pin, 80 of r47's 105 trunk-pass markers sit at a clkbuf_1 or clkbuf_2 between trunk
       nets (the commit counts 99), and 17 at a clkbuf_4 that is not between two trunk nets, which the rule does
       not touch.
     - minor
     - Changed in 0f6c6ce: clkbuf_4 joins the narrow masters, so a cell between two trunk nets is a clkbuf_8 or
       stronger and never a delay master, and from 280c56f the delay cell before a leaf buffer starts at clkbuf_8.
       On r49's placement the latest sink on the global route fell from 3.345 ns (r57) to 3.250 ns (r58, r61). The
       trunk pass on r57's tree, where clkbuf_4 still stood between trunk nets, left no marker (r60, r63). Between
       two trunk nets a clkbuf_8 can still hold a short across its input's via stack (r62's trunk pass and r63's
       repair stage), which d77fc09 and fd60214 clear by routing the near trunks and signals again and by
       mirroring the cell (trial r64).
     - r49 (tree stage), r48, r47, r58, r61 (global route), r60, r63, r64 (trunk routes)

Clock tree and route changes after r57
--------------------------------------

The trial flow's commits after ac96173 (0f6c6ce, 55aac6c, 280c56f, 75dd361, 88a45b4, d091086) were reviewed
independently of that work, against the requirements, the specification's tree for the trunk rule with its
calibration and gate, and the scripts. Measurements were made in OpenROAD at one or two threads on copies of these
databases: r61's tree stage (``8_cts.odb``) and balanced database (``9_groute_balanced_failed.odb``), r60's trunk
pass and second signal route (``10_droute_trunks.odb``, ``11_eco_routed_droute.odb``), r50's routed clock ECO with
its rc max extraction (``11_eco_routed_clock``), and the trunk pass of trial r63 (d091086 on r57's global route,
gate waived for the trial). The logs of r57 to r61, of r63 and of run r62 (one make of d091086) were read to their
ends. r62 stopped at the gate after its global route stage, and r63 stopped in the trunk passes after its clock
ECO, so no tree of these commits has been routed in detail under the gap rule or signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T23
     - A trunk-alone route with a supply marker, and the new macro pin blockages. A marker that names a trunk net
       and VDD or VSS sorts as a trunk marker. The next pass of ``trunk::route_again`` takes the wire off the
       marker's trunk nets, moves the cell of the nearest trunk pin off the met4 strap (``trunk::clear_straps``, as
       in T16) and routes the trunk nets alone again, up to three passes, then stops. ``trunk::reserve_macro_pins``
       is called after that move, so the legalizer never sees the blockages, and the hard halo of 5 um keeps every
       cell out of them. On r63's trunk pass it blocked met3 and met4 in front of 1,097 macro pins (968 pin shapes
       on met4, 129 on met3) with 2,194 obstructions, at most 4.4 um of any macro edge in one run. No trunk pin
       lies in a blockage. The nearest is ``clk_core_leaf_174/A``, 3.46 um from the blockage of ``u_frame_in.u_ft``
       clk0. 10 blockages overlap met4 supply shapes and 26 more stand within 1.2 um of one, metal that a trunk
       avoids in any case. On r57's global route, r60's trunk pass (no blockages) put 17 met3 and met4 shapes of 12
       trunk nets inside the future blockages: ``clk_core_input_5_out`` (4, the r60 short) and 11 branch nets
       turning round macro corners. r63's pass with the blockages put none there and left 0 markers, as r60 did
       (violations 1,622, 253, 189, 13, 3, 3, 0 against 1,581, 249, 224, 9, 2, 2, 0). The 12 nets changed by -3.9
       to +36.1 um and all trunk wire by +160 um (128,843 to 129,003 um). r63's signal route then left 0 markers,
       where r60's left four at ``u_check.lim0_rdata[8]``. So no supply marker and no pin without access was seen.
       A trunk marker against a blockage names no net, so it sorts as a trunk marker that the strap move does not
       touch, and three passes against the same blockage end in the stop. In the repair stage ``eco_trunks.tcl``
       puts the same obstructions over signal wires that are already routed (on r60's second signal route 2,840
       met3 and met4 shapes of 928 of the 1,097 macro pin nets lie inside them). In r63's first trunk route after
       the clock ECO (218 trunk nets) the router ended its 12 iterations at about 4,800 violations, and the report
       held 4,402 markers between a signal net and an obstruction, which sort as "on no trunk" and are only
       counted, beside 341 for the signal route and 35 for a trunk route (r50's same route on r47's tree: 12
       markers, 2 and 10). The real markers are thus buried in the count, and the router spends its iterations on
       shorts it cannot clear. Whether it changed any signal wire there was not checked. The first pass after it
       moved four branch cells off supply straps (``clk_core_branch_5_16`` 3.22 um, ``clk_core_branch_4_12`` 3.68
       um, ``clk_core_branch_3_50`` 2.76 um, ``clk_core_branch_1_90`` 1.84 um), the first strap moves seen with the
       blockages in place. The passes went from 35 trunk markers (29 nets) to 8, and 8 markers between trunk nets
       (``clk_core_branch_3_36_out`` against ``clk_core_tap_3_9_out``, ``clk_lite_column_5_1_out`` against
       ``clk_lite_centre_1_out``, ``clk_core_branch_5_17_out`` against ``clk_core_tap_5_5_out``) stopped the stage
       after three, with the 4,402 blockage markers in every pass. None of the 8 is at a macro pin.
     - minor
     - Changed in 38325b1: in the repair stage a macro pin whose net is routed gets no blockage, so the
       router sees no marker that it cannot clear. In d77fc09 the cells beside a cell moved off a strap may make
       room for it, after the legalizer put r62's ``clk_core_column_1_6`` back on its site in every pass (trial
       r64). In trial r67 a moved tap with no non-clock cell beside it went back to its site again, and its marker
       against VSS stopped the trunk pass, so the move is not fixed. A trunk marker against a blockage has not
       been seen.
     - r60 and r63 trunk passes (counted on ``10_droute_trunks.odb``), r60's ``11_eco_routed_droute.odb``, r63's
       first repair stage trunk route (``11_eco_clock_trunks_drc.rpt``). A repair stage on a tree built under the
       narrow rule: open
   * - T24
     - A given-back net after 88a45b4, and a signal marker against a held trunk. No trunk net reaches the signal
       route. ``route_detail.tcl`` routes again only nets without a non-default rule, and its second route runs
       ``eco_route.tcl`` with ``ECO_MARKER_ROUND=1``, which holds every net on a rule as a special net and gives
       none back. In the repair stage a held trunk named in a round-0 marker loses its wire and is routed alone by
       ``eco_trunks.tcl``, and markers left after round 1 stop the stage. The trunk pass gives the rule back to
       every clock net that feeds only buffers, and the clock ECO's delay cells give it to their input nets when
       those feed only buffers. No clock net that feeds only buffers lacks the rule on r63's trunk pass or on r61's
       balanced database, and no net on the rule has another load. In the first signal route the trunks are
       obstructions, so a marker against one names only the signal net and an unnamed obstruction. It is counted as
       "on no trunk" (r60 printed "4 markers, 0 of them on trunk nets" for four markers against
       ``clk_core_input_5_out``). Its signal net is routed again once and the stage stops if the marker stays, as
       in r60 (two met4 markers left). Nothing in ``route_detail.tcl`` maps such a marker back to its trunk and
       routes the trunk again. d091086 keeps trunks away from macro pins only, so the same stop can come from a
       trunk that crowds a standard cell pin or another signal's only access. A marker between a macro pin and a
       held trunk with no signal net named stops the stage at once ("on no signal net"). The antenna report of
       ``10_droute`` is read before the second route.
     - minor
     - Not fixed. The pin blockages of d091086 keep the one case seen away (r63's signal route: 0 markers, r60:
       4). A signal marker against another held trunk still stops the stage unnamed.
     - r60 (``10_droute.log``, second route). r63's signal route, with d091086's blockages in its trunk pass, left
       0 markers, so the second route did not run there
   * - T25
     - The register pin limit at tt on the smallest leaf. On r61's balanced database the stage itself printed 0.200
       ns at ``u_sequencer.queue_desc[2][0]$_DFFE_PP_/CLK`` behind the clkbuf_4 leaf ``clk_core_leaf_185``, exactly
       at the leaf limit. The saved database gives a later session no global route, so it was timed here on the
       placement estimate with the trunk RC, at ss_100C_1v60_aged and at tt_025C_1v80 on the same wires. The worst
       pin is then 0.204 ns behind the sdlclkp_1 gate ``u_cross.slot[31].bank[1].u_commit_gate.u_cell_split3``. No
       clkbuf_1 leaf drives a register pin any more (r59's SRAM pins behind clkbuf_1 now sit behind clkbuf_2), and
       the worst SRAM clock pin is ``u_check.u_lim1.u_macro/clk1`` at 0.125 ns. Over the 216 pins above 0.18 ns at
       ss the tt over ss ratio is 0.622 to 0.655 (mean 0.636). Over the pins above 0.15 ns it is at most 0.658
       behind clkbuf_2 leaves, 0.646 behind clkbuf_4 leaves and 0.642 behind sdlclkp_1 gates. These ratios use the
       ss wire RC at tt too, so they are likely to read high against sign-off's, where T18 found 0.641 at most.
       0.20 ns at ss gives 124 to 132 ps at tt. With the estimate up to 0.036 ns light (T18) a pin reaches 0.236 ns
       at sign-off, which is 150 to 155 ps at 0.635 to 0.658. As in T18, 150 ps at tt rests on the clock ECO's pin
       repair at 0.225 ns (144 ps at 0.641, 148 ps at 0.658). The narrow rule and the clkbuf_8 delay cells do not
       change that. r62 shows the smallest leaf back over the limit, as in r59. Its tree stage ended at 0.222 ns,
       and its global route stage at 0.252 ns at ``u_frame_in.u_ft.u_macro/clk1`` behind the clkbuf_1 leaf
       ``clk_core_leaf_173``, after the three stronger steps of 75dd361, which did not take that leaf up. That is
       158 to 162 ps at tt at T18's 0.628 to 0.641. The same pin is r62's earliest sink (2.793 ns), with no delay
       cell before its leaf. Why the leaf stayed at clkbuf_1 was not traced.
     - minor
     - Changed in 329f045: on the global route a cell over its limit takes stronger steps until it is within
       it, so r62's leaf of ``u_frame_in.u_ft`` would leave clkbuf_1. 150 ps at tt still rests on the clock ECO's
       pin repair at 0.225 ns.
     - r61 (``9_groute.log`` and its balanced database, timed at ss and tt on the placement estimate), r62
       (``9_groute.log``, ``9_groute_saved_clock.txt``). Sign-off at tt of a tree of these commits: open
   * - T26
     - The gate on r40's and r57's figures, and the drift after the balancing. The gate is 3.358 ns, 0.436 ns and
       0.451 ns. r40 (3.370, 0.355, 0.458 ns) misses the latest sink by 0.012 ns and the transition by 0.007 ns.
       r57 ends at 3.375 ns (clk_lite), 0.406 ns and 0.435 ns and misses the latest sink by 0.017 ns. Its balanced
       tree read 2.972 to 3.348 ns, and the repair and incremental route after the balancing moved the latest sink
       of clk_core by +0.020 ns and of clk_lite by +0.054 ns. In r40 the latest sink moved by 0.003 ns and the
       earliest by 0.058 ns. Nothing in the global route stage aims below the gate. The balancing works up to the
       latest sink that the strengthening leaves, and only its transition limit keeps a margin (0.43 against 0.451
       ns). r57's latest stood 0.010 ns under the gate before the drift. r61's balanced tree (2.950 to 3.250 ns,
       0.300 ns, 0.415 ns, clk_lite 2.969 to 3.121 ns) has 0.108 ns there, which comes from the narrow rule's lower
       latest sink on the global route (3.250 against 3.345 ns), not from a target. With r57's drift it would end
       near 3.304 ns and 0.36 ns, inside the gate by 0.054 and 0.079 ns, but over the gate that T19 derived from
       the route alone (3.301 ns) by 0.003 ns. Any later rise of the latest sink on the global route falls on that
       margin alone, and r62 shows one: its global route reads 2.812 to 3.453 ns before any change (r61: 2.687 to
       3.337 ns), 172 cells take back drive for the transition limit (r61: 63), and the strengthening leaves the
       latest sink at 3.386 ns, 0.028 ns over the gate before the balancing. Its balanced tree read 2.792 to 3.390
       ns (skew 0.598 ns) and the drift of +0.034 ns took the end of the stage to 2.793 to 3.424 ns, 0.630 ns of
       skew and 0.429 ns of transition, so r62 stopped at the gate on the latest sink (by 0.066 ns) and the skew
       (by 0.194 ns). Its latest sink, ``u_sequencer.queue_index[2][3]``, sits behind the clkbuf_1 delay cell
       ``clk_core_delay_898`` (0.304 ns) before ``clk_core_leaf_203``, so the latest path runs through a delay
       cell, as r57's did. Its earliest is the SRAM pin of T25.
     - serious
     - Changed in 329f045: on the global route a weakened cell or delay cell keeps its subtree 0.03 ns under the
       latest sink, and a branch at a gap hangs from its column buffer, which put the tree stage of trial r65 at
       2.628 to 3.133 ns (r62: 2.745 to 3.206 ns). Trial r67 ends its global route stage at 3.002 to 3.411 ns,
       0.409 ns of skew and 0.436 ns of transition: the skew and transition meet the gate, and the latest sink
       misses it by 0.053 ns behind a delay cell that moved up by 0.057 ns, more than the margin of 0.03 ns.
       Not fixed.
     - r40, r57 (record), r61 (``9_groute.log``), r62 (``9_groute.log``, ``9_groute_saved_clock.txt``, the gate)
   * - T27
     - A clock ECO that misses a target after 55aac6c. The report is unchanged: ``11_eco_clock.txt`` and the log
       give "met" or "short by" per target, a table of hold per fast corner, and "hold endpoints under 0.06 ns N,
       buffers M, left K". The status says only whether the database changed, ``eco.tcl`` prints it and goes on,
       and neither a short target nor a hold endpoint left stops the flow (T20). The count left does not tell
       endpoints between 0 and 0.06 ns from those under zero. r63 shows a worse case than T20's. Its tree is r57's,
       built before 0f6c6ce, and the ECO's ``insert_delays`` inserted no delay cell but ran ``widen_narrow`` all
       the same, which took 156 cells between two trunk nets to clkbuf_8. The balancing after it cannot weaken them
       again, so the ECO took the skew from 0.494 to 0.782 ns (short by 0.212 ns, over the 0.6 ns cap) and left the
       tree transition at 0.467 ns (short by 0.017 ns), changed 218 of the 469 trunk nets, wrote "repaired", and
       the stage went on into the trunk routes, which stopped after three passes on 8 markers between trunk nets
       (T23). No step of the ECO is taken back when it makes a target worse. In a run whose tree was built under
       the narrow rule the global route stage has already widened those cells, so this depends on the tree, but the
       stop is missing either way. The hold target costs little. In r63, behind 188 changed cells, hold fell from
       0.071 and 0.069 ns to 0.039 and 0.038 ns, 10 endpoints (9 of them scan inputs) took a buf_1, and hold ended
       at 0.063 and 0.062 ns with none left. With the old target of 0.0 ns none would have been added. On r50's
       routed clock ECO (its own rc max extraction) the whole design has 8 endpoints under 0.06 ns at each fast
       corner (worst 0.005 ns aged, 0.000 ns fresh), all D pins of ``u_axil.addr_q`` with 10.8 to 11.0 ns of setup
       slack at ss, and behind r50's 31 changed cells the worst hold was 0.065 and 0.070 ns. The ECO mends only
       registers behind its changes, so ``u_axil.addr_q[11]`` stays at 0.000 ns on rc max at ff_n40C_1v95, where
       sign-off's rc min can read up to 0.019 ns less (T21). ``eco::mend_hold`` stops at a master that takes setup
       at ss below 0.0 ns on the same extraction, so the hold side keeps 0.06 ns for the difference between
       extractions and the setup side keeps none.
     - serious
     - Changed in 38325b1: the clock ECO stops when a target that was met before it is short after it. A
       target already short before the ECO is still reported and passed on to ``make signoff``.
     - r63 (clock ECO log), r50 (clock ECO log, and hold timed on ``11_eco_routed_clock`` at both fast corners). A
       clock ECO on a tree built under the narrow rule: open
   * - T28
     - d091086's gap rule. On r61's tree stage 24 branches feed 36 leaves that stand beyond a macro row over a
       macro. r62's tree stage moved 22 of them, 11 into the middle north gap (x 1308.7 to 1434.3 um, where the
       clock ports enter at x 1397.6 um) in three rows at y 1471.8, 1463.8 and 1455.8 um. Put at r62's places on
       r61's tree, with the taps where r61 put them and no new balancing, the 22 moves take the branch to far leaf
       placement estimate from 10,014 to 14,169 um in all and the tap to branch nets from 1,244 to 4,648 um. The
       tree stage's latest sink then rises from 3.131 to 3.230 ns (skew 0.504 to 0.603 ns), 86 sinks pass the old
       latest, the largest rise is 0.256 ns (``u_frame_in.access_rdata[7]``), and the worst moved branch net reads
       0.381 ns at its leaf pins (``clk_core_branch_1_96``). r62's own built tree, with its taps placed after the
       moves, reads 2.507 to 3.206 ns against 2.507 to 3.128 ns for r58's on the same placement, and its tree stage
       ends at 2.733 to 3.198 ns (skew 0.465 ns) against r58's 2.628 to 3.131 ns (0.504 ns). The built tree's 0.078
       ns is the rule's alone, since 280c56f and 75dd361 change only the balancing, and the balancing spends the
       later latest sink on a smaller skew. On the routes it changes less. In r57's global route and r63's trunk
       pass all 11 already ran through the middle north gap, which carried 22 trunk nets with the input nets among
       them, so there the route trades branch net for tap net. The one leaf of a moved group that is not beyond a
       row (``clk_core_leaf_180``, in the gap) stays about as far (447 um before). The rule reads the leaves' build
       places, and the legalizer decides later which side of a macro a leaf ends on. ``clk_core_leaf_0`` and
       ``clk_core_leaf_174`` are built at their SRAM's clk0 pin, inside the macro's outline at (20.77, 129.63) and
       (49.67, 1897.77) um, and legalized to y 78.9 and 1904.0 um, beyond the row. Their branches were therefore
       not moved, and r57's routes reached them round the west end of the SRAMs through the 20 um between core and
       die (``clk_core_branch_0_0_out`` 445.7 um, ``clk_core_branch_1_84_out`` 509.2 um). ``gap_location`` counts
       only stretches inside the core, so had they been moved they would have gone 490 to 700 um east (tap net 8 to
       697 um), and on the estimate ``u_sequencer.u_desc1.u_macro/clk0`` would have become 0.50 ns later (3.427
       ns). r62's global route stage finished, its incremental route after the balancing included, with no
       GRT-0183, so on that run the move cleared it. On r62's global route the latest sink after the strengthening
       is 3.386 ns against r61's 3.250 ns (T26), and the initial global route gave up the trunk rule on two of the
       moved nets (GRT-0273 on ``clk_core_branch_3_59_out`` and ``clk_core_branch_5_112_out``, both sent to the
       middle north gap). r62's tree stage also differs from r61's by 280c56f and 75dd361, so the 0.136 ns is not
       the gap rule's alone. Its first round inserted 649 delay cells (r61: 305), and the stage ended with 912.
     - minor
     - Changed in e390c11 and 72c6dcd: a gap takes at most six branches, after trial r65's eleven in the middle
       north gap lost the trunk rule on eight nets and stopped the diodes' incremental route with GRT-0232, and a
       full gap sends a branch only to the gap on the other side of its macro (trial r66 sent two 1.4 mm west).
       The leaves built inside a macro's outline are not handled.
     - r61 (``8_cts.odb``, moves timed on its placement estimate), r62 (tree stage and global route stage logs),
       r57 and r63 (trunk routes). A route of the moved branches in detail: open
   * - T29
     - The specification lags behind the flow. It still gives the delay cell before a leaf buffer as a
       clkdlybuf4s15_1 and a narrow delay cell taking the rule again as clkdlybuf4s15_1, where ``balance.tcl``
       starts the first at clkbuf_8 (280c56f) and ``widen_narrow`` makes the second a clkbuf_8. It does not
       describe the second round of delay cells, the up to three stronger steps of 75dd361, the second route of the
       signal route's marker nets, the branch at the gap for leaves beyond a macro row, or the met3 and met4
       blockages in front of the macro pins. In r61 the second round of delay cells inserted none.
     - minor
     - Fixed in d02543c and the commits after it: the tree plan gives the clkbuf_8 delay cells, the second round,
       the stronger steps, the gap rule, the pin blockages and the signal route's second route.
     - The specification's tree for the trunk rule against the commits. No run

Latest-sink correction, strap site and pin access
-------------------------------------------------

The trial flow's commits after 58194e0 (c54d8e5, d5df7d9) were reviewed independently of that work, against the
requirements, the specification's tree for the trunk rule with its calibration and gate, and the scripts.
Measurements were made in OpenROAD at one or two threads: a replay of the correction on trial r69's ``9_groute.odb``
(saved guides with the trunk RC at ss aged, the 18 swaps undone and made again step by step, with hold at both
fast corners), a query of the same database's placement, and the naming of ``route_detail.tcl`` applied to r60's
``10_droute_trunks.odb`` and its signal route markers. The logs of r67, trial r69, trial r70, r64 and trial r71 (its first repair
stage, until it was started again during this review) were read, and the first lines of run r68's global route
stage. No trunk pass had run on trial r69's corrected global route, r68 and r72 had not finished, and no detailed route
or sign-off of these commits existed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T30
     - The correction's swaps against the transition limits, the other sinks and hold. ``correct_latest`` gives a
       cell its next stronger master without the transition checks that every swap in ``balance.tcl`` makes
       (``load_slew``, ``driven_slew_ok``), and judges a step on the latest sink and the late count alone. A stronger
       master loads its input net more, so its siblings see a slower edge and their sinks move later. On trial r69 it made
       18 swaps on 17 cells in three steps: two leaves clkbuf_4 to clkbuf_8, ``clk_core_delay_98`` clkbuf_1 to
       clkbuf_2, five delay cells clkdlybuf4s15_1 to clkbuf_1 (``clk_core_delay_142``, 99, 246, 250, 119), six clock
       gates sdlclkp_2 to sdlclkp_4 (one of them from sdlclkp_1 in two steps) and the three clk_lite match cells
       clkbuf_8 to clkbuf_16. In the replay the first step made 18 sinks later by up to 0.0048 ns
       (``u_cross.slot[27].bank[1].stage_bits[1]``, in the bank whose commit gate was swapped) and took
       ``u_cross.rule[13].u_index_gate.u_cell_split0/CLK`` from 0.188 to 0.232 ns. Steps 2 and 3 made all 101
       clk_lite sinks later (T31). No tree pin crossed 0.43 ns, no register pin crossed 0.20 ns, and no register
       pin's transition rose by more than 0.0003 ns. The worst tree pin (0.4355 ns at
       ``u_cross.slot[9].bank[1].u_commit_gate.u_cell/CLK``, over the balancing's 0.43 ns) and the worst register pin
       (0.232 ns at ``u_cross.rule[2].field_bank[2].bits[5]``, one of 48 over 0.20 ns) are equal with and without the
       correction, and r67 had both (0.436, 0.232 ns). They come from the balancing's incremental route, which the
       correction does not look at. Worst hold is equal in all four states (0.110 ns at ff aged, 0.089 ns at ff
       fresh, ``u_frame_in.inside_frame`` RESET_B), and the repair after the correction sees the corrected tree. Hold
       on the paths through the swapped subtrees alone was not listed. The code keeps a step that leaves the latest
       sink up to 0.001 ns later when the late count falls, though the specification says such a step is taken back.
       In trial r69's log the kept steps took the late count from 13 to 20 and then 45. All 55 late sinks at the end of
       the stage are clk_lite's.
     - minor
     - Changed in af989ee: a step that makes the latest sink later by any amount (over 0.0001 ns) is taken back,
       as the specification says. The transition checks of the balancing are not added to the correction: on
       trial r69 no pin crossed a limit through it, and the pins over the balancing's limits come from its
       incremental route. Hold on the paths through the swapped subtrees is covered by the repair after the
       correction, not listed on its own.
     - trial r69 (``9_groute.log``, lines "route: ..."). Replay of the three steps on trial r69's ``9_groute.odb``, 2 threads.
       No case near the transition limit was built
   * - T31
     - clk_lite's latest sink and the 0.02 ns margin. The walk up from a late sink stops at the first cell with a
       stronger master and takes stronger to mean earlier. At clk_lite's three match cells that is false. The tree
       stage inserts them at clkbuf_8 between the clock pin and the input buffer to bring clk_lite's insertion up to
       clk_core's, and the correction took one of them to clkbuf_16 in each step. In the replay ``match_0`` made
       clk_lite 0.018 ns earlier (3.364 to 3.346 ns), ``match_1`` 0.0026 ns later (to 3.348 ns) and ``match_2``
       0.0098 ns later (to 3.358 ns), for all 101 sinks each time. That is why clk_lite's latest sink has no stronger
       master above it. The path of ``u_axil.rdata_q[13]`` (leaf_17, branch_7_0, tap_7_0, column_7_0,
       centre_outer3_0, input_1, match_0 to match_2) is clkbuf_16 or buf_16 throughout, and the correction itself
       made the last three so. The stage timed its steps before their nets were routed again (its log reads 3.356 to
       3.353 ns for the third step), which is the blind spot that the correction was added to cover. So the margin
       did not hold the gate on trial r69. clk_core ended at 3.337 ns with no drift from the correction to the end of the
       stage, 0.021 ns under the gate. clk_lite never reached the 3.338 ns target. It was 3.353 ns after the
       correction and 3.358 ns at the end of the stage (3.3582 ns on the saved guides in the replay), 0.0002 ns over
       the gate. Without the third match swap it would have ended near 3.348 ns. This is inferred from the replay,
       since the step's clk_core swap (``clk_core_delay_119``) does not touch clk_lite. r68 repeats trial r69's first step
       line for line.
     - serious
     - Changed in af989ee: the walk passes by the match buffers. On r67's global route (the correction alone, in a
       session on its saved database) clk_lite then stays at 3.354 ns and clk_core reaches 3.337 ns. Run r68
       (c54d8e5, before the change) repeats trial r69: its clk_lite ends the stage at 3.3582 ns, which the gate reads
       as 3.358 ns (T32). clk_lite's latest sink stays within about 0.004 ns of the gate, since every cell above it
       is at its strongest master and taking out a match buffer (0.248 ns) would put its mean 0.126 ns under
       clk_core's, outside the tree stage's match tolerance of 0.1 ns.
     - trial r69 (log, ``9_groute_corrected_insertion.txt``, ``9_groute_insertion.txt``). Replay on trial r69's
       ``9_groute.odb``. r68's ``9_groute.log`` (first step only, read while it ran)
   * - T32
     - The gate is compared on rounded figures and clk_lite is not checked on the saved guides. ``route_trunks.tcl``
       compares the three-decimal figures of ``9_groute_insertion.txt`` with the gate, so trial r69's 3.3582 ns passes as
       3.358 ns. The saved-guides check reads ``9_groute_saved_clock.txt``, which ``calibrate.tcl`` writes for
       clk_core alone (3.337 ns on trial r69), so the sink that now sets the latest is checked in the stage's own session
       only. There, and in the replay's new session, it reads 3.3582 ns.
     - minor
     - Not changed. The gate reads the stage's reports at three decimals, and run r68's gate pass rests on it:
       clk_lite at 3.3582 ns, 0.0002 ns over 3.358 ns at full precision. The saved-guides session still times
       clk_core alone.
     - trial r69's reports. The trunk pass did not run on trial r69's global route
   * - T33
     - The strap move's free site. On trial r69's ``9_groute.odb`` no cell that ``trunk::free_shift`` does not see can
       take the site. The 46,139 tap cells are LOCKED and the nine macros FIRM, so both count as obstacles. No cell
       is taller than one row. The seven channel blockages are soft and there is no hard one. The macros carry no
       instance halo, and ``cut_rows`` takes their 5 um halo out of the rows (up to four segments at one y), so the
       row-end test keeps a move out of it. The search does not look at the straps. The met4 straps alternate VDD and
       VSS 13.57 um apart at 1.6 um width (VDD 33.01 to 34.61 um, VSS 46.58 to 48.18 um). With the 1.2 um clearance a
       trunk pin has 9.57 um between two keep-outs, less its own width, but the search runs to 15 um either way.
       Where the nearer sites hold clock or locked cells, the move can put the pin on or beside the next strap, of
       the other supply. The cell's other pins are checked against no strap either. A clkbuf_16 has A at x 0.09 to
       0.40 um and X from 2.28 to 9.03 um, so the shortest move right that clears X leaves A about 0.7 um inside the
       strap that X has just left. The old rule did the same. The moved cell stays PLACED in the legalization, so the
       legalizer can still move it, and that is only printed. A cell with no free site stays and is printed. Its
       marker then goes unchanged through the remaining passes, and the stop after three passes fails the stage, so
       nothing passes in its place. On trial r70 ``clk_core_tap_7_17`` moved 3.22 um right, off the VSS strap at x 2896.28
       um, stayed there, and pass 1 left 0 markers.
     - minor
     - Changed in af989ee: a site is taken only where none of the cell's trunk pins stands within 1.2 um of any met4
       strap over its row. The moved cell still stays PLACED in the legalization; a cell that leaves its target is
       printed, not stopped.
     - Query of trial r69's ``9_groute.odb`` (statuses, heights, blockages, halos, rows, straps). trial r70
       (``10_droute_trunks.log``). No case with a blocked site was run
   * - T34
     - The DRT-1231 hold. The detailed router raises DRT-1231 when none of a pin's access points lies inside the
       worker's route box (the router's worker initialization). ``eco::hold_net`` disconnects the net's pins and
       makes its wire fixed special metal, so the router builds no net for the pin and sees only a blocked cell pin.
       The trunks get the same treatment, and the wire comes back unchanged (the digest check). On trial r71 the first
       session stopped at the same pin as r64, and the next one held ``net22668`` with the 797 trunks and routed. It
       gave back 798 held nets and left 1 trunk marker (``clk_core_branch_1_93_out`` against
       ``clk_core_delay_897_out``), 0 for the signal route and 321 on no trunk (sram_input nets against unnamed
       obstructions, the class that T23 counts). Pass 1 held the net again. This clears the pin that was seen, not
       the class. Any routed signal pin that crosses a worker's edge in a trunk's windows can stop the route, one pin
       per session, and a fourth stop fails the stage. Since the session is meant to leave every signal alone,
       holding every routed signal net with a pin inside the changed trunks' guides from the first session would
       clear the class at once. Markers against the held net read "obstruction:". With a trunk named they sort as
       trunk markers and send only the trunk to ``route_again``, which holds the net again. With no trunk named they
       are only counted. The hold file is deleted at the start of the repair stage and of the trunk pass, is read by
       no other stage and is in no hash, so it does not leak across stages or runs. trial r71, started again during this
       review, deleted it as designed. Within the repair stage it lasts through all rounds and passes, so a pin held
       in round 1 stays held in rounds 2 and 3. No failure passes. A DRT-1231 whose pin is not parsed raises the
       error again. A pin whose net is skipped (no wire, special, or a trunk being routed) stops every session until
       the fourth fails, and that error neither names the pin nor says that it was skipped.
     - minor
     - Changed in 395ecec: trial r71 (the repair stage again on r64's detailed route) found the signal route after
       the trunk route stopping on the same pin, so every trunk and signal route of the stage holds the nets of the
       named pins while they have a wire, and every session of the stage runs again on the stop. The class is not
       cleared at once: holding every routed signal net in the changed trunks' guides from the first session is not
       done. A skipped pin (its net has no wire) is now printed.
     - r64 and trial r71 (``11_eco.log``, ``11_eco_clock_trunks_markers.txt``, ``trunk_hold_pins.txt``). The router's
       source was read for the error's condition. A second pin without access was not made
   * - T35
     - The held-trunk naming. Applied to r60's ``10_droute_trunks.odb`` (38,902 held boxes, grown as in
       ``route::hold_net``), both Short markers on met3 at (1677.08, 1481.23) um name ``clk_core_input_5_out`` alone,
       and no other trunk lies within 2 um. The database holds no other obstruction before the hold. The macro's own
       obstruction is reported as ``inst:u_check.u_lim0.u_macro``, not "obstruction:", so it is never taken for a
       trunk. A marker can name two trunks, because on met3 the grown boxes of 39 pairs of different trunks touch.
       That over-names a trunk but never names a wrong one alone, and a marker touching no held trunk is printed as
       such. The comment in ``route_detail.tcl`` says that four r60 markers read "obstruction:". Two did, and the two
       Metal Spacing markers name the macro. The naming is printed only. Such a marker still stops the stage, and no
       trunk is routed again for it (T24).
     - minor
     - The comment in ``route_detail.tcl`` now says two Short markers. The naming stays a print, and a marker against
       a held trunk still stops the stage with no trunk routed again (T24).
     - Naming rule applied to r60's trunk pass and ``10_droute_markers.txt``, 1 thread. No signal route of d5df7d9
       has run
   * - T36
     - The gate now stands in ``clock_estimate.tcl``, which is an input of the tree stage's hash (``TRIAL_CLOCK``),
       so a change to the gate alone builds the tree again (1,348 s in r68), though the tree stage does not read the
       gate.
     - minor
     - Not changed: the gate stands beside the clock wire estimate, which both stages read, and a change to the gate
       alone rebuilds the tree.
     - Makefile read. Not run

Merge of the trial flow
-----------------------

Commit bf8f6e4 (the trial flow of ae987ba made the only flow) was reviewed independently of that work, against
the requirements and the specification's tree for the trunk rule. Every merged script was compared with its trial
copy at ae987ba, every ``source``, ``exec openroad`` and ``read_constraints`` of each stage was listed against its
hash list, and four stage hashes were computed again from the Makefile's lists and compared with run r77's. The
build reports and logs of runs r76 and r77 were compared. No stage, sign-off or OpenROAD session was run for the
review, and r77's sign-off had not ended when its log was read.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T37
     - Behaviour and hashes of the merge. Apart from the waiver switch, ``eco::script`` and a comment, the merged
       scripts equal the trial scripts but for their source paths, and the release-only scripts are unchanged. Every
       script that a stage reads is in its stage's hash list, and the recomputed hashes of cts, route_global,
       route_detail and eco equal r77's. r76's and r77's reports and logs are equal once paths, threads, times and
       memory are set aside.
     - note
     - None needed.
     - Comparison of both commits' scripts, the Makefile lists, r76's and r77's build folders (``synth.v``,
       ``final.def`` and ``abc.constr`` equal)
   * - T38
     - Stale names in the documents. At bf8f6e4 the specification still named ``make FLOW_TRIAL=1``, the trial
       folder's ``calibrate.tcl`` and "the trial flow's trunk pass", and described release 1.4's seven-stage tree as
       the present one. The README still documented the switch, which ``make`` now ignores without a word.
     - minor
     - Changed in 4ef0e64 (specification) and with the release record (README).
     - ``git grep`` on the branch
   * - T39
     - ``checks/checks.mk`` falls back to ``8_cts_trial.odb`` for ``CLOCK_DB`` when there is no ``final.odb``. No stage
       writes that file, so ``check-clocks`` then fails on a missing file rather than passing.
     - note
     - Changed with the release record: the default is ``final.odb`` alone.
     - ``checks.mk`` read, ``git log -S``
   * - T40
     - The gate's reading of the global route stage's reports passes without a word when a line is missing. If the
       ``all`` row or a clock row of ``9_groute_insertion.txt`` is absent, the latest-sink and skew checks are not
       made, and an empty ``9_groute_tree_slew.txt`` compares an empty string with the limit, which is false.
       clk_lite's latest sink, the block's latest in r77 at 0.004 ns under the gate, is checked only through the
       ``all`` row. Only the saved-guides read stops on a line that it cannot parse. This was so at ae987ba already.
     - minor
     - Not changed in release 1.5: a change to ``route_trunks.tcl`` changes the detailed route stage's hash, and the
       release flow would no longer be the flow that built the release. Listed as open in the README, for the next
       change of the flow: each of the three reads stops the stage when its line is missing or unparsed.
     - ``route_trunks.tcl`` read, r77's ``reports/9_groute_*``. No bad input was run
   * - T41
     - ``eco_repair.tcl`` now sources the merged ``eco_lib.tcl``, which also sources ``wire_shapes.tcl`` and
       ``trunk_markers.tcl``. No procedure name clashes, the sourced files set only ``trunk::`` variables at their top
       level, and ``SESSION_STATUS`` is never set in the repair stage's environment, so the stage behaves as before
       and its logs match r76's. The merge also closes a gap in ae987ba's trial hash of the repair stage, which
       lacked the release ``eco_lib.tcl`` that ``eco_repair.tcl`` read.
     - note
     - None needed.
     - ``eco_lib.tcl`` compared at both commits, procedure names listed, r76's and r77's ``11_eco.log``
   * - T42
     - The repair stage's hash takes in ``route_trunks.tcl``, which that stage names only in a comment, so a change
       to the gate alone runs the repair stage again.
     - note
     - Not changed: it costs a repair stage when the gate changes, and the detailed route stage, which reads it,
       runs again then in any case.
     - Makefile and ``eco_trunks.tcl`` read
