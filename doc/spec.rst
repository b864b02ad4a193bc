Lionrock-SPC specification
==========================

Lionrock-SPC is the signal plausibility checker of the vehicle gateway's intrusion detection subsystem. It takes
frames from the frame router, extracts and scales up to 16 signals per frame, checks each signal against its
range and rate-of-change limits and against its previous value, evaluates 16 linear cross-signal rules, and
returns one verdict per frame to the router and alerts to the security CPU. It is one flat hardened block,
``lionrock_spc``, on sky130hd, closed at 12.8 ns at the aged slow corner. The gateway carries one instance.

What is seen at the ports and registers is in the interface document. This document gives the design behind it:
the pipeline cycle by cycle, the memories, the clocks and resets, the floorplan and the budgets.

Targets
-------

=====================================  ==============================================================
Item                                   Target
=====================================  ==============================================================
Clock                                  clk_core 12.8 ns, clk_lite 25.6 ns, scan shift 40 ns
Setup                                  ss, 1.60 V, 100 C, cell delays +6% for aging, 5% OCV, 0.4 ns
Hold                                   ff, 1.95 V, -40 C, fresh and aged, 5% OCV, 50 ps
Transition                             0.75 ns on data nets, 0.5 ns on clock nets
Clock insertion and skew               at most 3.5 ns and 0.6 ns at every flop and SRAM clock pin
Clock trunks                           met3 and met4, double width and double spacing
Port budgets                           frame input and verdict 4.5 ns, alerts 6.4 ns, AXI4-Lite 11.5 ns
Static IR drop                         3% per rail, 4 mW per SRAM macro
Throughput                             one signal per cycle, 17 cycles per 16-signal frame
Verdict latency                        at most 32 cycles from the last beat, 16-signal frames
Cross pass                             every pending rule within 16 cycles of its frame's verdict
Size                                   about 51,000 cells and nine SRAM macros (first estimate 36,000)
=====================================  ==============================================================

The aged corners are the kit's ss_100C_1v60 and ff_n40C_1v95 Liberty with every cell_rise and cell_fall value
scaled by 1.06. A script writes them into the build folder at build time and fails if any value would come out
lower than the kit's. The project's corners are ss_100C_1v60_aged (setup), ff_n40C_1v95 and ff_n40C_1v95_aged
(hold) and tt_025C_1v80.

Clocks and resets
-----------------

``clk_lite`` is divided from ``clk_core`` outside the block and arrives on its own port. Both clocks are declared
from a common time zero and timed together, so every path between them is an ordinary synchronous path with
12.8 ns in the worst case. There are no clock groups and no asynchronous crossings inside the block.

The divider and the chip's clock branches can shift one port against the other. We specify at most 0.3 ns of
arrival difference between the two clock ports, in either direction, as an integration limit. The constraints
add it to the setup and hold uncertainty between the two clocks, so the lite-to-core and core-to-lite paths are
signed off with that margin.

Only the AXI4-Lite slave and its request and acknowledge registers run on ``clk_lite``. Everything else, the
SRAMs included, runs on ``clk_core``.

Each reset goes through a two-flop synchronizer in its own domain, on assertion and on release, so every
reset-driven change happens at a clock edge and the paths between the domains stay timed. The core logic takes
its reset two ``clk_core`` cycles after the synchronizer, so the AXI4-Lite slave sees a core reset before the core
enters it (section Models). ``test_mode`` bypasses the synchronizers and the lag. The minimum reset length is two ``clk_lite`` periods (51.2 ns, four ``clk_core`` cycles). It
covers the two synchronizer stages of the slower clock, and the transfer reset then holds both toggles for at
least one ``clk_lite`` edge.

A core reset clears the pipeline and every control register, then sweeps the four state SRAMs for 256 cycles,
both banks at once, and clears every state entry to zero. When the two synchronized resets overlap, the same sweep also
clears the 256 frame-table rows. Only the power-up reset, both synchronized resets low in 16 consecutive
``clk_core`` cycles, clears the inside-a-frame flop. A 16-bit shift register holds the overlap history, so the
power-up reset is found whatever the register held at power-on, and a minimum-length overlap of two or three
cycles never reaches it. Core ready, a registered flag, rises when the sweep ends. ``fin_tready`` and the
AXI4-Lite readies wait for it.

The transfer between the clocks uses a request toggle in the lite domain and an acknowledge toggle in the core
domain. A transfer reset, asserted by either synchronized reset, clears both. The decisions that the transfer
model settled are in the section Models.

Data path
---------

A frame enters as a header and up to eight payload beats. ``spc_frame_in`` parses the header, looks up the frame
table on port 1 of FT, and writes the payload into one of two 512-bit buffers, used alternately. The frame then
waits in a frame context until the sequencer takes it. ``spc_sequencer`` fetches descriptors ahead of
extraction into a four-entry queue and issues one signal per cycle, from the first signal of the frame to the
last, then one frame-end slot. The pipeline never stalls between extraction and the verdict. Flow control acts
only at extraction, by credits on the verdict FIFO, and at ``fin_tready``.

===========  ================================================================================================
Stage        Work
===========  ================================================================================================
E0           window select, five bytes at ``start[8:3]`` from the frame's buffer, masked to the bytes received;
             state read issued (bank ``index[0]``, row ``index[8:1]``) and limit read issued
E1           byte order, bit shift ``start[2:0]``, mask to length, sign extension; state and limit data
             registered beside the macros
E2           scaler partial products with the offset as one more row, compressed to two rows
E3           scaler final add, shift and saturation; forward select: the index is compared with the updates at
             E4 to E7 and the newest value, timestamp and valid flag are taken
E4           state write on port 0; operand copy into cross staging, commit on the frame's last signal; range
             compare; ``v - v_last`` and ``t - t_last`` with ``dt`` saturated to 16 bits
E5           ``rate * dt`` partial products with ``-|dv|`` as one more row, compressed to two rows
E6           sign of the sum (rate verdict), signal verdict, alert word
E7           verdict FIFO write on the frame's last signal, or on its frame-end slot when it checks no signal;
             alert request to the alert FIFO
===========  ================================================================================================

Every SRAM read lands in a register placed beside the macro's data pins, with no logic in front of it, because
the macros give read data after the falling edge and drive at most 27.6 fF. No stage holds more than one
carry-propagate add.

State forwarding
~~~~~~~~~~~~~~~~

The write data of a signal does not depend on any check result, so a forwarded value is always ready at E3. A
write issued at E4 is sampled by the macro at the end of E4 and written at the following falling edge. A read
issued five or more cycles after the write's E0 samples its address at a later edge and sees it. A read issued
exactly four cycles later samples in the same edge as the write. The macro returns undefined data for that read
when the row is the same, and the forward select discards it, because the update is then at E7. So four updates
in flight (E4 to E7) cover every distance, and the forward depth is fixed at four.

A register state write rides a frame-end slot or an idle cycle as a write-only update through E4. It is forwarded
like a pipeline update and lands between two frames. Register state reads use the same slots and return the
forwarded entry at E4. There is no deferral on the state banks.

Frame pacing and latency
~~~~~~~~~~~~~~~~~~~~~~~~

A beat carrying ``fin_tlast`` is accepted only when its frame can start extraction within three cycles. Until
then ``fin_tready`` rises only after a waiting beat has been seen without ``fin_tlast``, so earlier beats arrive
at half rate and the last one waits at the router. The latency is then counted from a point at which the block
is ready for the frame.

=============================================  =======
Event, 16-signal frame                          Cycle
=============================================  =======
last beat accepted                              0
written to its payload buffer                   1
first signal at E0                              at most 5
last signal at E0                               at most 20
verdict FIFO write (E7 of the last signal)      at most 27
``vrd_valid``                                   at most 28
=============================================  =======

The 28 cycles leave four cycles to the bound of 32. Back-to-back 16-signal frames take 16 signal slots and one
frame-end slot, 17 cycles per frame. The second buffer fills while the first is read, and a buffer is freed when
its frame-end slot leaves E0. Every frame, count 0 included, frees its buffer and writes exactly one verdict.

Length check
~~~~~~~~~~~~

Each frame context keeps the number of payload bytes received. The sequencer compares every signal's last byte,
``(start + length) / 8`` with ``length`` as stored (one less than the bit count), against it at E0 and marks the
signal. The extractor reads bytes past the count as zero, so a buffer that still holds an older, longer frame
never feeds a signal. A marked signal sets LENGTH in the verdict, raises a LENGTH alert, and neither writes its
state entry nor is copied into cross operands.

Cross rules
-----------

Each rule holds enable, x and y signal indices, a and b (signed, 8 fractional bits), c (signed 32-bit) and a
tolerance (unsigned 32-bit). It fails when ``|a*x + b*y + c| > tol``, computed at full width (42 bits).

The 32 operand slots (slot ``2r`` is x of rule ``r``, slot ``2r+1`` is y) each have a staging register with a
pending bit, and a committed value with a valid bit. At E4 a signal is copied into the staging of every slot that
names it. In the cycle the frame's last signal is copied, every pending staging value moves to its slot,
bypassing that last copy, so a rule never sees half of a frame. Valid is set only at this commit. A write to a
rule's INDEX register clears both slots' pending and valid bits and wins over a copy or commit in the same cycle.

A commit that writes a slot of an enabled rule with both slots valid makes the rule pending. The ``EVALUATORS``
lanes rotate while any rule is pending, rule ``r`` on lane ``r mod EVALUATORS``, one rule per lane per cycle,
through three stages: operand select, compression, and sum with compare. A full rotation takes
``R = ceil(16 / EVALUATORS)`` cycles. An evaluation of a pending rule clears its pending bit and raises one alert
if it fails.

Commit spacing
~~~~~~~~~~~~~~

A rule must be evaluated on the values of every commit before the next commit replaces them. The sequencer keeps
one counter per rule. A frame with ``n`` signals started in cycle ``t`` commits in cycle ``t + n + 3``. On its
start, every enabled rule whose x or y index lies in the frame's run gets ``quiet = max(quiet, n + 3 + R)``, and
the counters count down. A frame may start only if ``quiet <= n + 3`` for every enabled rule that it touches.
Two frames that touch one rule therefore commit at least ``R`` cycles apart, and every evaluation after the first
commit reads its values before the second lands. Back-to-back 16-signal frames commit 17 cycles apart and
``R`` is at most 16, so they never wait. The spacing also enters the last-beat pacing, so a waiting short frame
holds its last beat at the router and its latency bound is kept.

Evaluator count
~~~~~~~~~~~~~~~

The number of lanes is the block's size lever. The first synthesis of the full design counted 50,614 cells at one
lane and 58,895 at two with the flow's delay-driven mapping, and 39,053 and 43,131 with area recovery. One lane
is nearest the first estimate of 36,000 either way, so ``EVALUATORS`` is 1. One lane still meets the cross pass.

The planned size is therefore about 51,000 cells (50,804 at the frozen RTL, run r08), against the first estimate
of 36,000. Two things account for the difference. The arithmetic of the scaler, the checks and the cross lane is
mapped for delay, since at the aged slow corner a full adder takes about 1.2 ns, and that mapping gives about 30%
more cells than area recovery, which misses timing in the dv subtract and the lane sum (run r01). And the design
holds 11,052 flops against about 8,500 in the estimate, most of the difference in the rule registers (3,168
flops against 1,840). The
design is neither padded nor cut to reach a count, and it stays under the ceiling of 72,000 cells.

Cross pass
~~~~~~~~~~

The verdict write (E7) comes three cycles after the commit (E4). From the commit, every pending rule is issued
within ``R`` cycles and its result is ready two cycles after issue. The pass from the verdict write to the last
result that includes the frame is therefore ``R + 2 - 3`` cycles: 15 at one lane, 7 at two, 3 at four, against
16.

Memories
--------

Nine macros, all on ``clk_core`` at both ports.

=======  =================================  ====================================  ========  ===================
Macro    Kit cell                           Content                               Port 1    Port 0
=======  =================================  ====================================  ========  ===================
FT       sky130_sram_1kbyte_1rw1r_32x256_8  frame table by handle                 lookup    AXI4-Lite
DESC0/1  sky130_sram_2kbyte_1rw1r_32x512_8  descriptor, low and high word         fetch     AXI4-Lite
LIM0/1   sky130_sram_2kbyte_1rw1r_32x512_8  limits, low and high word             E0 read   AXI4-Lite
STV0/1   sky130_sram_1kbyte_1rw1r_32x256_8  value and valid flag, bank 0 and 1    E0 read   E4 write, sweep,
                                                                                            slots
STT0/1   sky130_sram_1kbyte_1rw1r_32x256_8  timestamp, bank 0 and 1               E0 read   as STV
=======  =================================  ====================================  ========  ===================

The SRAMs sit behind ``spc_sram_256x32`` and ``spc_sram_512x32``. On the table macros, an AXI4-Lite write to a
row that port 1 reads in the same cycle waits one cycle, so the read returns the old entry whole. A 64-bit entry
is written in one cycle, from the staged low word and the written high word.

Units
-----

================  ==============================================================================================
Unit              Job
================  ==============================================================================================
spc_frame_in      header parse, FT lookup, two payload buffers, byte count, two frame contexts, last-beat pacing,
                  the inside-a-frame flop, FT clear on overlapping resets
spc_sequencer     descriptor fetch ahead (four-entry queue), signal issue, frame-end slots, verdict credits,
                  commit spacing, state register slots, length check
spc_extract       byte window, byte order, shift, mask, sign
spc_scale         ``sat24((raw * scale + offset * 256) >>> 8)``
spc_state         state banks, forwarding, state write, reset sweep, register state access
spc_check         limits, range and rate checks, signal verdict, alert word
spc_verdict       verdict accumulation, 8-entry verdict FIFO, credits
spc_cross         rules, operand staging and slots, pending rules, rotation, ``EVALUATORS`` lanes
spc_cross_lane    one evaluator: operand select, compression, sum and compare
spc_alert         alert arbitration, 16-entry FIFO, last alert
spc_regs          register decode, counters, write staging, table and state access
spc_axil          AXI4-Lite slave on ``clk_lite``, request and acknowledge toggles
================  ==============================================================================================

Clock gates (``spc_clock_gate``, on ``sky130_fd_sc_hd__sdlclkp`` with ``scan_en`` as test enable) cover the payload
buffers, rule registers, operand staging and slots, alert FIFO entries and idle cross lanes. The gate is the last
stage of the clock tree, and the layout splits it into copies with the same enable, each next to its flops (see
the clock tree section).

Floorplan
---------

The outline is sized from the first synthesis as ``(cell area + macro area) / 0.45``, 1.5 times as wide as tall.
The macros take 2.09 mm2: five 256x32 macros of 479.78 x 397.50 um (0.191 mm2) and four 512x32 macros of
683.10 x 416.54 um (0.285 mm2). The outline is frozen with the RTL: the die is 2945.38 x 1980.16 um, and the core
2904.90 x 1936.64 um from (20.24, 21.76) um, with 49% of the core in cells, taps and macros after placement.

* North row, mirrored so port 1 faces south, west to east: FT, DESC0, LIM0, LIM1 (2529 um of macros).
* South row, unmirrored so port 1 faces north: DESC1, STV0, STT0, STV1, STT1 (2602 um).
* Each row stands 60 um in from the core edge, so port 0 has a routing channel with tapped rows. The rest of the
  width is shared out as gaps between macros, at least 60 um each, and the row-end macros sit flush with the
  core's west and east edges. At a core of about 2.92 x 1.95 mm the north gaps are about 130 um, the south gaps
  about 80 um, and the logic band between the rows about 0.99 mm tall.
* Logic follows the data. Frame input, payload buffers and sequencer sit at the west end under FT, the
  extractor and scaler between DESC0 and DESC1, the state capture registers beside each state macro, forwarding
  and checks in the east half between the limit and state macros, and the cross engine, alerts and AXI4-Lite
  slave at the east end. The verdict FIFO sits near the west pins.
* Frame input and verdict pins are on the west edge, alert and AXI4-Lite pins on the east edge, each within the
  band's height. Clock, reset and test pins enter at the north row's gap between DESC0 and LIM0, near the core's
  centre, and the clock root buffer stands at the centre of the band.
* If the measured area gives a core too narrow for a row, the gaps shrink before any macro is rotated.

Clock tree, power and scan
--------------------------

The clock trunks, from the root to the last buffer level, run on met3 and met4 with a double-width,
double-spacing rule. Leaf nets use the default rule. Every sink, flop or SRAM clock pin, gets at most 3.5 ns of
insertion delay and at most 0.6 ns of skew, in both clocks at every corner, and every register clock pin sees at
most 150 ps of transition at tt_025C_1v80. The ``clk_lite`` tree is built the same way and delayed at its pin to
match ``clk_core``.

Release 1.4's tree, which the tree for the trunk rule below replaces from release 1.5, has seven stages after the port. Two input buffers stand beside the clock pin, centre buffers at the
band's centre, and column buffers at the centre of each quarter of the band. Each region (a quarter of the band's
width and half its height) has roots a third of the way from its centre to their taps, taps over up to five
branches within 350 um, and branches over up to eight leaf cells within 150 um. The leaf stage holds the clock
gates and the clkbuf_16 cells over ungated sinks. The input and centre stages use buf_16, which drives their
1.3 mm wires faster than a clkbuf_16, and every other stage up to the leaves uses clkbuf_16 on the trunk rule.

The leaf stage is sized for the transition limit first. The limit holds at the driver's pin with room
for the routed wire's resistance, which added up to 40 ps at the far flops of run r08. From the kit's
tt_025C_1v80 tables (rise transition, which is the slower edge):

================================  ==================  ==================  =============================================
Leaf cell                         Transition          Load for 150 ps     Leaf group
================================  ==================  ==================  =============================================
``clkbuf_16``                     50 ps at 28 fF,     about 135 fF        at most 10 flops or SRAM clock pins within
                                  123 ps at 105 fF                        100 um (half perimeter), about 60 fF
``sdlclkp_4`` (clock gate)        69 ps at 16 fF,     about 47 fF         at most 5 flops within 60 um, about 30 fF
                                  164 ps at 52 fF
================================  ==================  ==================  =============================================

A flop clock pin is 1.8 to 2.4 fF and a leaf net's wire about 0.17 fF per um. The routed leaves of run r08 bear
the sizing out: a ``clkbuf_16`` with 8 to 11 flops reached at most 124 ps, a gate with four or five flops at most
138 ps, and a gate with eight flops 200 ps. At ss_100C_1v60_aged the same loads give about 0.15 ns and 0.2 ns,
well inside the 0.5 ns clock transition limit. Leaf cells are not weakened to balance the tree.

The tree is balanced by delay above the leaves, twice. The tree stage weakens cells whose sinks are all more
than 0.25 ns ahead of the latest one, down to delay cells, on placement parasitics. The global route stage
balances again on the global route's parasitics, which come closer to the routed ones. There, every weakened cell
above the latest sinks first takes back a stronger drive, and early cells are weakened as before. In run r13 the
first step took the latest sink from 3.65 to 3.45 ns on the global route, and on the routed parasitics at
ss_100C_1v60_aged the sinks lie between 2.907 and 3.476 ns, with 0.569 ns of skew and at most 0.481 ns of
transition in the tree.

The SRAM address and mask pins carry a 0.04 ns transition limit in their Liberty that no cell meets. The flow uses
a run-time copy of the SRAM view without it, the constraints apply 0.75 ns, and the sign-off configuration lists
the pins with that reason.

Power uses met1 rails, met4 vertical straps in the logic area, and met5 horizontal straps across the die and over
the macros, joined to each SRAM's met4 supply bars. The block is fed at both ends of every met5 strap on the west
and east edges. The drop limit is 3% per rail, 54 mV at 1.8 V. At about 40 mW, 36 mW of it in the SRAMs, the
block draws about 22 mA per rail. Signals route on met1 to met4 only.

Full scan uses eight chains, stitched by placement after global placement. A chain does not mix clocks without a
lockup latch, and no chain ends on a synchronizer's first stage.

Tree for the trunk rule
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's tree meets its caps only where the detailed router breaks the trunk rule: on trunks held to met3
and met4 (run r22) the same tree reached 3.542 ns of insertion and 0.520 ns of transition. From release 1.5 the flow builds the tree
below for the rule's own wires, in place of the tree above.

The tree is sized and balanced with the trunk wire's RC as sign-off's extraction gives it at ss_100C_1v60_aged.
The figures are fitted over the 136 trunk nets of 300 um and more of run r22, whose trunks lie on met3 and met4
at 0.600 um:

==============  ===============  =============
Trunk wire      R (ohm per um)   C (fF per um)
==============  ===============  =============
met3            0.254            0.172
met4            0.235            0.178
==============  ===============  =============

The extraction gives the double width no lower resistance than a single-width wire, so a trunk's R is 1.6 times
the platform's met3 estimate and its C 20% below it. The tree stage takes 0.245 ohm and 0.175 fF per um for
every clock net in its placement estimate. The global route stage times the tree with met3 and met4 at the
values of the table and goes back to the platform's values for the signal repairs.

Planned figures, by the measurement of ``make check-clocks`` (from the SDC's port driver, a buf_4, with 5% late
OCV on cells and nets, over every flop, latch and SRAM clock pin):

=========================================  ==============  ==============
Figure                                     Plan            Cap
=========================================  ==============  ==============
Latest sink at ss_100C_1v60_aged           3.30 ns         3.5 ns
Skew at ss_100C_1v60_aged                  0.50 ns         0.6 ns
Transition in the tree at ss               0.45 ns         0.5 ns
Register clock pin transition at tt        150 ps          150 ps
=========================================  ==============  ==============

The plan is the design target of the structure. What a global route must meet before the detailed route starts
is the gate below, which comes from a calibration of the estimate against sign-off.

Calibration and gate
^^^^^^^^^^^^^^^^^^^^

Run r22 is the one tree that has been routed to the trunk rule and signed off: release 1.4's tree (run r21) on
r22's trunk pass. Its global route (r21's) was timed the way the trials are, with the trunk wire's RC on met3
and met4 (``flow/lionrock_spc/calibrate.tcl``), and compared with r22's final database on sign-off's
extraction at ss_100C_1v60_aged, over the same 10,969 register clock pins (``scripts/calibration_table.py``):

===============  ========  ========  ==========
Figure (ns)      Estimate  Sign-off  Difference
===============  ========  ========  ==========
Latest sink      3.500     3.542     +0.042
Earliest sink    2.969     3.010     +0.041
Skew             0.531     0.532     +0.001
Tree transition  0.496     0.520     +0.024
===============  ========  ========  ==========

Sink by sink, sign-off less the estimate averages +0.030 ns with a standard deviation of 0.046 ns, from -0.154
to +0.160 ns (1st and 99th percentiles -0.087 and +0.128 ns). Stage by stage, the estimate reads 0.01 to 0.04 ns
heavy on the port, input and centre stages, and 0.02 to 0.10 ns light from the column stage down, where the
routed nets are on met1 and met2 near their pins. Sign-off's latest sink (3.542 ns, a gate in u_cross) was 3.405
ns on the estimate: on its path the difference grows from +0.007 ns at the column buffer to +0.066 ns at the
branch and +0.137 ns at the flop. The estimate's latest sink (3.500 ns) came to 3.475 ns.

The gate is each cap less the larger of the two calibration points' light readings (r22 above, r47 below),
less a margin for the routes of a different tree. The skew's small difference on r22 came from both extremes
moving by about 0.04 ns together. By top module the skew's difference ranges from -0.054 to +0.087 ns, so a tree
whose earliest and latest sinks sit in other subtrees can lose about 0.09 ns, and that is the skew's margin. The
latest sink takes 0.06 ns, since the 353 sinks within 0.1 ns of the estimate's latest moved by +0.017 ns on
average and +0.137 ns at most, and the transition 0.025 ns.

Run r47 is the first tree of this plan routed to the rule and signed off, and gives a second point. Its global
route stage, on its saved guides, against sign-off's ss SPEF of its final database (after the clock ECO, which
made two branches stronger):

===============  ========  ========  ==========
Figure (ns)      Estimate  Sign-off  Difference
===============  ========  ========  ==========
Latest sink      3.370     3.452     +0.082
Earliest sink    3.015     3.022     +0.007
Skew             0.355     0.429     +0.074
Tree transition  0.458     0.472     +0.014
===============  ========  ========  ==========

Sink by sink the difference averages +0.040 ns (standard deviation 0.038 ns, from -0.122 to +0.153 ns). Before the
clock ECO, the flow's own extraction of the detailed route read 3.017 to 3.509 ns. So on this tree the estimate
read the latest sink 0.04 ns lighter and the skew 0.07 ns lighter than on r22's.

==================  ======  ==========================  ==========  =========  ==============
Figure              Cap     Estimate reads (r22, r47)   Larger      Margin     Gate
==================  ======  ==========================  ==========  =========  ==============
Latest sink         3.5 ns  0.042, 0.082 ns light       0.082 ns    0.06 ns    3.358 ns
Skew                0.6 ns  0.001, 0.074 ns light       0.074 ns    0.09 ns    0.436 ns
Tree transition     0.5 ns  0.024, 0.014 ns light       0.024 ns    0.025 ns   0.451 ns
==================  ======  ==========================  ==========  =========  ==============

The first gate, from r22 alone, was 3.40 ns, 0.51 ns and 0.45 ns. On the new gate r40's and r47's global route
(3.370 ns, 0.355 ns, 0.458 ns) misses the latest sink by 0.012 ns and the transition by 0.007 ns.

The trunk pass stops unless the global route stage's last figures meet the gate. Judged on the first
gate, the best trials of the plan miss: r33 (3.327 ns, 0.676 ns, 0.549 ns) on skew and transition, r36 (3.419 ns, 0.720
ns, 0.566 ns) on all three, and r37 (3.411 ns, 0.628 ns, 0.507 ns) on all three, by 0.011, 0.078 and 0.057 ns.
With the measured difference added, r37 would reach 3.453 ns, 0.629 ns and 0.531 ns at sign-off, within 0.1 ns
of every cap. r37's earliest sink is the lockup latch scan_lockup_7 (2.783 ns, on the falling edge); its flops
alone start at 2.865 ns, which gives 0.546 ns of skew.

The tree has six cell stages after the port, one fewer than release 1.4. The band is split into eight regions as
before.

=====  ========  ===========  ===============================================  ==============================
Stage  Cells     Cell         Group                                            Place
=====  ========  ===========  ===============================================  ==============================
1      input     clkbuf_16    up to 3 centre buffers of one class              beside the clock pin
2      centre    buf_16       up to 8 column buffers of an inner column, or    the band's centre, or a
                              2 of an outer one                                quarter of the way out
3      column    clkbuf_16    up to 3 taps of one region within 500 um         a third of the way from the
                                                                               column's point to its taps
4      tap       clkbuf_16    up to 5 branches within 350 um                   centre of its branches,
                                                                               inside the band
5      branch    clkbuf_16    up to 8 leaf cells within 150 um                 centre of its leaves,
                                                                               inside the band
6      leaf      sdlclkp_4    a gate's flops, up to 5 within 60 um             centre of its flops
                 clkbuf_16    up to 10 ungated flops or SRAM clock pins        centre of its sinks
                              within 100 um
=====  ========  ===========  ===============================================  ==============================

Each grouping is a recursive bisection across the longer side of the bounding box, at the count that gives
ceil(n / size) groups of nearly equal size. Release 1.4 cut at the median, which left groups of about half the
size. A gate is split further where its flops spread beyond 60 um, so most gates still drive two to four flops.
The root stage of release 1.4 drove 1.8 taps on average and cost 0.38 to 0.58 ns on every path. The column
buffers now stand pulled toward their taps, which spreads the double-width wires out of the column's point as
the roots did. An inner column's point is its centre on the band's mid-line. An outer column's point lies a
quarter of the way in from its centre toward the band's centre, which shortens the 1.1 mm centre nets to the
outer columns. SRAM clock pins (6.9 fF) in the channels and corners get leaves of their own, which the span
limits keep out of the band's groups.

From the kit's tables with the aging derate and 5% OCV, at the loads of the plan and the floorplan's lengths (an
input net of 1.1 mm and an outer centre net of 1.3 mm), the latest sink comes to about 3.3 ns:

=========  =============================================  ==========  =============
Stage      Load on its output                             Delay       Arrival
=========  =============================================  ==========  =============
port       5 input pins beside the pin                     \-          0.30 ns
input      1.1 mm of trunk and 4 buf_16 pins              0.53 ns     0.83 ns
centre     outer column: 1.3 mm of trunk and 2 pins       0.60 ns     1.43 ns
column     about 600 um of trunk and 3 taps               0.53 ns     1.96 ns
tap        about 600 um of trunk and 5 branches           0.48 ns     2.44 ns
branch     about 300 um and 8 leaf pins                   0.43 ns     2.87 ns
gate       5 flops within 60 um, about 25 fF              0.46 ns     3.33 ns
=========  =============================================  ==========  =============

The table is for the first input stage, buf_16 cells with four loads. A clkbuf_16 is about 0.06 ns slower at an
equal input edge, and the sharper edge of the lighter port net gives that back (below).

The port stage is the port's buf_4 into the input buffers, 0.30 ns in run r37's tree stage: with outer centres
of two column buffers the tree has 18 centre buffers. The routed wires add to the sum (0.10 ns from the
placement estimate to the trunk pass in release 1.4), so on the slowest path nothing is left under the plan and
about 0.1 ns under the cap. The tree is therefore balanced up to the latest path rather than below it, and the
global route stage, which sees the real wires, gives back drive on the latest paths first. The port stage is the
first to shorten.

Balancing weakens any clock cell whose sinks are all more than 0.25 ns ahead of the latest one, down to a delay
cell, as long as the pins it drives stay under 0.45 ns of transition (0.43 ns in the global route stage, under
the gate) and no sink becomes the latest. Leaf cells
and clock gates take part too, under a leaf limit at the register clock pins. Without that the earliest sinks
sit behind clkbuf_16 leaves with one flop (0.27 ns), against 0.41 ns for a gate with five flops, and the skew
stays near 0.65 ns (runs r26 to r28). The transitions are read at the driven pins, since a long trunk's far end
sees up to 0.1 ns more than its driver.

The leaf limit is derived from run r47's sign-off, where six register pins behind gates weakened to sdlclkp_1
reached 152.5 ps at tt_025C_1v80 against the limit of 150 ps. The balancing had held them to 0.23 ns at ss on
its estimate, and sign-off's parasitics gave them 0.253 ns at ss:

=============================================================  ============
Step                                                           Figure
=============================================================  ============
tt over ss transition, register clock pins above 0.2 ns at ss  0.635 at most (0.606 mean, 487 pins)
150 ps at tt, at ss                                            0.236 ns
Estimate light at those pins (0.253 less 0.23 ns)              0.023 ns
Margin                                                         0.013 ns
Leaf limit at ss on the tree and global route estimates        0.20 ns
Limit of the clock ECO on the routed extraction                0.225 ns
=============================================================  ============

Over all 11,052 register pins the ratio lies between 0.53 and 0.65. The ECO's limit keeps 0.011 ns for the
difference between the flow's extraction and sign-off's. The clock ECO mends hold behind its changes to 0.06 ns on
the rc max extraction at both fast corners, since rc max read up to 0.054 ns more hold slack than sign-off's rc
min on run r47's endpoints. It stops the stage when it leaves short a target that was met before it.

The trunk nets are routed first and alone, with the router's layers set to met3 and met4 and their guides
below met3 moved up. Every other net is routed afterwards with the trunks held as fixed metal, grown by the
rule's spacing over the layer's so that signals stay 0.6 um from trunk metal. The repair after routing adds
antenna diodes to clock nets and no buffer, and routes a trunk net that it changes alone on met3 and met4.

Each trunk route reads its markers. A marker against a routed signal wire is left to the signal route, which
moves the signal. Any other marker on a trunk net (against a supply, another trunk, a pin or the net itself)
sends the net to another trunk-alone route in a new session, with the other trunks held, up to three times, and
markers still left stop the flow. No trunk net is routed with the signals. Where a marker is against VDD or VSS,
the cell of the nearest trunk pin first moves along its row until that pin clears the met4 strap by 1.2 um,
since the met3 pads of the power via stacks leave no room for a trunk via stack beside them (run r47's two
sign-off shorts).

A trunk routed alone does not see where a signal will reach a macro pin. In trial r60 an input-stage trunk ran
on met3 along an SRAM's edge across a met4 read pin, and the signal's route shorted it on met4. Every trunk-alone
route therefore blocks met3 and met4 in front of each macro pin, 3 um out from the macro's edge and 1 um to each
side of the pin, inside the placement halo of 5 um, and removes the blockages before the database is written.
The signal route's own markers send their nets to one more route in a session of their own, with the trunks
held, and markers left after it stop the flow. In the repair stage the signals already hold their pins' access,
so only pins whose nets have no wire are blocked there. A marker of the signal route against a held trunk, which
the router reports as an unnamed obstruction, is printed with the name of the held trunk whose metal it touches.

In the repair stage the signals are routed when a trunk is routed alone, and the router stops (DRT-1231) when
one of its routing windows takes in a pin of a routed net whose access points all lie outside the window. In
trial r64 that was a flop's RESET_B pin running 0.055 um over a line of the 6.9 um routing grid beside a VSS via
stack. A trunk route that stops so names the pin, and the next session holds the pin's net as fixed metal, as
the other trunks, until the trunk route is done; at most four sessions are tried.

Before a trunk net is routed again for a marker, the other nets near the marker lose their wires too: every
trunk net within 5 um is routed again with it, and every signal net with met3 or met4 metal within 5 um goes to
the signal route that follows. Around cells that the clock ECO had widened, the signals of the first route left
the output trunks of three clkbuf_8 cells no track but across their input's via stack (trial r63). A cell whose
own input and output trunks meet in a marker is mirrored in its row, which puts its output pin on the far side.
A cell moved off a strap may push the non-clock cells within 15 um aside, since with all of them locked the
legalizer put the cell back on its old site (trial r64). The move takes the nearest site either way along the
row, within those 15 um, where the cell overlaps no clock cell, no locked or fixed cell and no row end, and
where none of its trunk pins stands within 1.2 um of a met4 strap (the straps stand 13.57 um apart); the
shorter way put ``clk_core_tap_7_17`` onto a delay cell in trial r67, and the legalizer put it back. A cell with
no such site stays, and a cell that the legalizer does not leave on its new site is reported.

A cell between two trunk nets carries two trunk via stacks at its pins. The A and X pins of a clkbuf_1 or
clkbuf_2 stand under 1 um apart, and in run r47 94 of the trunk pass's 105 markers sat at a clkbuf_1 between
two trunk nets. A clkbuf_4's pins are closer still at one end (0.235 um), and run r50 ended on markers at two
clkbuf_4 branches. A tree cell between two trunk nets (branch, tap, column, centre, and the lite clock's
matching cells) is therefore never weaker than a clkbuf_8, and never a delay cell: a delay cell driving a trunk
net is the tree's slowest stage and the one that grows most from the placement estimate to the global route
(in run r49, whose rule let 31 such cells become clkdlybuf4s15_1, the latest sink rose 0.238 ns between the
two, against 0.176 ns in trial r48). The delay cell before a leaf buffer stands between two trunk nets too, on a
stub of a few microns. It starts as a clkbuf_8 and is weakened from there straight to clkdlybuf4s15_1, whose pins
stand 2.7 um apart, and down the delay cells. Started at clkdlybuf4s15_1 (about 0.37 ns at ss), 26 such cells
made their sinks the latest in trial r58 and were taken out again. Once the delay cells are in, a net whose
clock gates all went behind them feeds buffers alone, so every cell between two trunk nets takes the rule again
(a clkbuf_1, clkbuf_2 or clkbuf_4 goes up to clkbuf_8).

A swap is taken back when a clock cell that the swapped cell drives then sees more than its own transition
limit, which in trial r59 left SRAM clock pins at 0.296 ns behind a leaf weakened to clkbuf_1. On the global
route, a weakened cell over its limit takes stronger steps before the balancing starts, until it is within the
limit. Three steps at most left an SRAM clock pin at 0.249 ns in run r62, 0.2 ns ahead of every other sink,
since a sink over its limit takes no delay cell.

The incremental route and the repair after the balancing move the sinks by a few tens of picoseconds (0.020 to
0.054 ns in runs r57 and r62), and a sink that the balancing left right at the latest then becomes it. On the
global route a weakened cell or a delay cell therefore keeps its subtree 0.03 ns under the latest sink.
That margin did not hold in trial r67: the balancing ended at 3.352 ns and its incremental route took the latest
sink to 3.411 ns, behind a clkdlybuf4s15_1 delay cell before a clock gate, since the balancing times its delay
cells before their nets are routed. The global route stage therefore times the tree again on the routed nets
once the balancing's incremental route is done. Each sink later than the gate's latest sink less 0.02 ns gives
the nearest cell above it that has a stronger master that master (a delay cell becomes faster, a weakened cell
takes its drive back), in steps of one batch, and a step that makes the latest sink later, or that lowers
neither the latest sink nor the number of late sinks, is taken back. The match buffers at ``clk_lite``'s pin
are delay by design and are passed by: made stronger in trial r69, two of the three made ``clk_lite`` later. The swaps are routed incrementally before
the repair after the balancing, so that hold is repaired on the corrected tree.

Branches and taps are held inside the band, 10 um from the macro rows, where the SRAMs' port-0 pins crowd the
channels' tracks and trunks took long detours on the global route (run r37). A leaf cell stands at the centre of
its sinks, so the net from a band branch to a leaf in a channel is a trunk of 470 to 630 um through it.

The SRAMs block met1 to met4, so a trunk to a leaf in the channel beyond a macro runs round the macro. A branch
with such a leaf stands at the mouth of the nearest gap of at least 20 um in that macro row, and branches at one
gap stand in a grid four wide, 15 um by 8 um apart. From a branch straight below the leaf the net's pins did not
span its route: in trial r61 the branch at (1886.0, 1471.5) um under ``u_check.u_lim0`` fed one leaf at (1886.0,
1909.4) um, 438 um away on placement and about 900 um on the global route, and the incremental route after the
balancing stopped on that net with GRT-0183 (a heap underflow in the router's 3D maze search, which keeps to a
window around the pins). 36 leaves of r61's tree stood beyond a macro. A gap takes at most six branches; a full
gap sends a branch to the gap on the other side of the macro that its leaves stand over. With eleven branch
trunks in the middle north gap beside the input nets, the global router gave up the rule on eight of them (trial
r65). The trunk from a gap to such a leaf runs
500 to 800 um, and in run r62 one of them gave the tree stage's latest sink (3.198 ns, 0.46 ns on the branch's
trunk), to which the balancing slowed every other path. A branch at a gap therefore hangs from its column
buffer, a tap stage earlier, and is balanced like any other early path.

Weaker drives alone left 0.54 ns or more between the earliest and the latest sink (runs r33 to r38). After the
drives, each leaf cell or clock gate whose sinks are all more than 0.30 ns ahead of the latest one gets a
clkbuf_1 before its clock input, which the balancing then weakens down the delay cells like any other cell. The
global route stage inserts delay cells in two rounds, so that leaves whose first delay cell came out again, or
that a stronger cell under the narrow rule made early, get a second one.
The lockup latch opens on the falling edge, which the tree passes about 0.4 ns faster than the rising one, so it
sits far ahead of the flops on its leaf. It gets a clkdlybuf4s15_1 of its own, which is never weakened, since a
weaker one takes the hold at its D pin below zero at ff_n40C_1v95_aged in the shift mode. A delay cell must keep
the register pins of the leaf behind it under their limit.

The global route stage balances last, after the signal repair and the diodes, so that the trunks keep the routes
on which they were balanced. The balancing's swaps and delay cells, their legalization and a hold and setup
repair after them are routed incrementally. Only a tree cell that a swap made wider may move. In run r39 one
channel branch net came back from that route 0.123 ns later. With the latch's cell and the pull of the outer
centres (run r40) the latest sink moved by 0.003 ns and the earliest by 0.058 ns. With the swaps made before the
incremental route (trial r46), pins left their nets' guides, and the saved guides no longer gave the timed wires.
The stage times the tree again on its saved guides, in a session of its own, and the gate reads both.

The outer columns' centre buffers stand a quarter of the way from the spine's point toward their column
buffers, so that the input nets carry part of the 2 mm from the port to an outer column. The far pins are bound
by the drive's load, not the wire's resistance: a centre buffer's own pin and its far pins differ by 0.005 ns at
most, and its transition grows with its routed length (0.185 ns at 460 um, 0.28 ns at 890 um and 0.50 ns at
1,060 um of HPWL with a detour, run r37). With every centre buffer at the spine the worst pin was an outer
column's input (0.507 ns in r37); a quarter of the way out it is an outer centre buffer's input (0.458 ns in run
r40), and half of the way out 0.543 ns already at the tree stage (run r41).

In r47 the worst pins were the port net and the input nets (0.441 ns at the input buffers and 0.472 ns at an
outer centre buffer at sign-off), and an input net's far pins were bound by the number of centre buffers on it:
0.386 ns with two, 0.449 ns with four. The input stage is therefore a clkbuf_16, whose transition on those nets
is within 0.01 ns of a buf_16's and whose input pin is 7.5 fF against 13.3 fF, and each class of centre buffers
is split into groups of nearly equal size of at most three. The port then drives seven input buffers of
``clk_core`` at less load than six before. In trial r48 the balanced tree's latest sink came 0.117 ns earlier
than r47's, and the global route stage ended at 2.941 to 3.271 ns, 0.330 ns of skew and 0.449 ns of transition,
at a channel leaf's input.

Timing budgets
--------------

===================================  =====================================================================
Item                                 Figure at ss_100C_1v60_aged
===================================  =====================================================================
Period                               12.8 ns, less 0.4 ns uncertainty and 5% OCV
Flop overhead                        about 1.6 ns, scan flop clock to Q and setup at 0.5 ns clock slew
Logic per stage                      about 10 ns after derates; no stage above 8 ns at synthesis
SRAM read path                       falling edge at 6.4 ns, then the macro's access (10% derate), into a
                                     register beside the pins
Forward stage                        capture register to forward select, up to about 1 mm, inside E3
Lite-to-core paths                   12.8 ns, with 0.3 ns more uncertainty for the clock port difference
===================================  =====================================================================

Verification
------------

The reference model (``model/spc_model.py``) and this specification come before the RTL. The self-checking
top-level bench is written from the interface document by an author other than the RTL's, with a
transaction-level scoreboard, and runs under the sign-off command. Its runs include the sustained workload of
16-signal frames with 1 to 8 payload beats from a source that sends whenever ``fin_tready`` is high, which prints
``FIGURE frame_cycles``, ``FIGURE verdict_latency_cycles`` and ``FIGURE cross_pass_cycles`` and gives the
activity for power. A run of our own at ``EVALUATORS`` 1 and 4 shows the cross pass at those counts.

Two Murphi models under ``model/``, run by ``make model`` outside CI, check the state pipeline cycle by cycle and
the lite-to-core transfer with either reset at any step.

RTL freeze
----------

The RTL is frozen at commit 5c96f41, after the first full sign-off run and the runs that followed it. From then
on an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.
Coverage runs in CI from the freeze on.

Models
------

Two Murphi models are checked with Rumur by ``make model``. Both run in seconds.

State pipeline
~~~~~~~~~~~~~~

The model holds two banks of two rows, the stage registers E1 to E7, the sequencer with frames of one or two
signals and their frame-end slots, one register state access at a time, the core reset and the sweep. Two layouts
of two signal indices are checked: the same row in both banks, and two rows of one bank. A read issued in the
cycle of a same-row write returns undefined data.

It checks that every signal check and every register state read sees exactly the last update of its index in
program order, that undefined read data never passes the forward select, that a register access waits at most
one frame's signals for its slot, and that the sweep leaves every entry invalid. The model found no fault in the
pipeline as planned. With the forward depth cut to three stages it fails: a frame of two signals, its frame-end
slot, one idle cycle, then a frame that starts with the same signal, whose read meets the earlier write in the
same edge. The bench repeats that sequence, with and without a register write in the slot.

The model settles three rules of the design:

* the forward select compares E4, E5, E6 and E7 and takes the newest match; the capture register is used only
  when nothing matches;
* a register state access takes the first frame-end slot or idle cycle after it reaches the core, and at most one
  is in the pipeline at a time;
* the first state read after a reset comes at least one cycle after the sweep's last write, because sweep writes
  are not forwarded.

It leaves out more than two indices and two rows, frames of more than two signals (the slot wait scales to 16),
timestamps as a separate field, the checks, limits, verdicts and cross operands, the table macros, and the lite
side of register accesses.

Lite-to-core transfer
~~~~~~~~~~~~~~~~~~~~~

The model steps both clocks, one ``clk_lite`` edge for every two ``clk_core`` edges, and asserts and releases
either reset at any step, alone or together. It holds both synchronizers, the core's reset lag, the core-ready
flag, a core that performs an access after up to 20 cycles, the AXI4-Lite slave with its registered readies,
request toggle and transfer reset, and a master that keeps the AXI reset rule. Each access carries a tag, so the
checker sees which access the core performs.

It checks that no access is performed twice, or without being issued, or after its response; that every access
gets exactly one response, OKAY exactly when it was performed and SLVERR exactly when it was not, within 24
``clk_core`` cycles; that a message a state does not expect never arrives; that the readies are never high at a
``clk_lite`` edge at which the core is in reset; and that the readies can always rise again.

The plan as first written failed in six ways: readies high for a ``clk_lite`` period after the core reset, an OKAY
for an access never performed when both toggles were cleared, an SLVERR for a table write that had landed, a
request reaching a core in its first reset cycle, a new request lost in the transfer clear, and a core performing
a held access after a lite reset. The rules below remove all of them.

* The core reset synchronizer's output is the early core reset. Two more ``clk_core`` flops delay it, on assertion
  and release, into the internal core reset that clears the core logic and the core-ready flag. The lite slave
  reads the early reset, so its readies fall before the core enters reset.
* The slave's readies are high only when it is idle, core ready is set and neither the early core reset nor its
  own reset is seen.
* The transfer reset is a ``clk_lite`` flop, set at every ``clk_lite`` edge at which either the early core reset or
  the lite reset is seen. It alone clears the acknowledge toggle, so the slave reads an acknowledge before it is
  cleared.
* While waiting, the slave answers OKAY when request equals acknowledge, and otherwise SLVERR at the first
  ``clk_lite`` edge at which it sees the early core reset, clearing its request. An access accepted at such an edge
  is answered SLVERR at once and never passed on.
* The core performs an access, and flips the acknowledge in the same edge, only if it sees neither the early core
  reset nor the transfer reset. From the edge at which the early reset is seen, a held access stays unperformed
  until a reset drops it. OKAY therefore means performed and SLVERR means not performed, also for table writes,
  which survive a core reset.
* A lite reset drops an access that the core holds but has not performed. An access already performed stays
  performed. Neither gets a response, because the master is reset with the slave.
* The core reset must last at least three ``clk_core`` cycles and the lite reset two ``clk_lite`` periods. The
  specified minimum of two ``clk_lite`` periods covers both.

With the lag set to zero or one cycle the strict readies property fails, and ``make model`` checks that it does.
The model leaves out addresses, data and the 64-bit staging, the AXI4-Lite channels one by one and their
backpressure, the 256-cycle sweep (one cycle in the model), a random start state, the ``test_mode`` bypass and the
frame pipeline behind the core. Each counterexample is a case of the bench's reset run.
