Lionrock-SPC integration notes
==============================

Lionrock-SPC is delivered as one hardened block, ``lionrock_spc``, on sky130hd. The die is 2945.38 x 1980.16 um.
Signals route on met1 to met4 inside it, and met5 carries only its power straps, so the top can route met5 over
the block between the straps. Release 1.6 is the layout of run r79, with the RTL of commit a94c6d5, built from a
fresh clone with an empty build folder by the flow of commit 2947dad (``runs/r79_release_1_6.rst``). The figures
in this note come from r79. Synthesis reads the RTL by paths relative to the checkout, so the netlists and the
SPEF do not depend on the checkout's folder.

Sign-off of run r79 ends in SIGNOFF PASS with 29 groups passed, antenna and electrical included, and every check of the project's own
passes. No net breaks the antenna rule, and every pin meets the 0.75 ns transition limit at ss_100C_1v60_aged in
both modes, the worst ``u_check.lim_rdata[47]$_DFF_P_/D`` at 0.727 ns. ``make check-trunks`` finds every one of the 469 trunk
nets on met3 and met4 at double width, with no fault.

Views
-----

Every view is written from the final routed database by ``make handoff``, which also builds the GDS. Paths are
under ``build/lionrock_spc/``.

======================================  ================================================  ===========
View                                    File                                              Make target
======================================  ================================================  ===========
GDS with fill                           ``final.gds``                                     ``gds``
LEF abstract                            ``handoff/lionrock_spc.lef``                      ``handoff``
Liberty model, ss_100C_1v60_aged        ``handoff/lionrock_spc_ss_100C_1v60_aged.lib``    ``handoff``
Netlist                                 ``handoff/lionrock_spc.v``                        ``handoff``
Netlist with supply pins and taps       ``handoff/lionrock_spc_pg.v``                     ``handoff``
SPEF, rc max                            ``handoff/lionrock_spc_rc_max.spef``              ``handoff``
SPEF, rc min                            ``handoff/lionrock_spc_rc_min.spef``              ``handoff``
SDC after the tree, functional mode     ``handoff/lionrock_spc_func.sdc``                 ``handoff``
SDC after the tree, shift mode          ``handoff/lionrock_spc_shift.sdc``                ``handoff``
Model against the block's own timing    ``reports/handoff_model_compare.txt``             ``handoff``
======================================  ================================================  ===========

The released copies are those that run r79's ``make signoff`` wrote (release 1.6). None is kept in the
repository. The netlists leave out the fill cells, and the one without supply pins also leaves out the tap cells. The SPEF
files are extracted with the kit's max and min OpenRCX rules and the kit's cut resistances. They match the
parasitics that sign-off extracts at ss_100C_1v60_aged and at both fast corners (compared in run r21, and not
compared again since). The SDC files are the
constraints of each mode as read after clock tree synthesis, with propagated clocks and every port budget given
against a register clock pin near the mean arrival at both extraction corners. The run records are in ``runs/``
of the repository.

Outline and pins
----------------

The LEF abstract gives the outline, every signal pin with its layer, VDD and VSS as pins on the full length of
every met5 strap, and obstructions on the wells, li1 and met1 to met4 over the whole outline above
y = 19.05 um, where the block's shapes begin. No obstruction covers met5.

Positions below are pin centres along the edge, in um: y from the south edge for the west and east edges, and
x from the west edge for the north edge. The table is written by ``scripts/pin_table.tcl`` from the LEF abstract
of run r79.

====================  =====================  =========  =====  =====  ====  ==================
Interface             Port                   Direction  Side   Layer  Pins  Position (um)
====================  =====================  =========  =====  =====  ====  ==================
Clocks, resets, test  ``clk_core``           input      north  met2   1     1397.71
                      ``clk_lite``           input      north  met2   1     1400.01
                      ``rst_core_n``         input      north  met2   1     1404.61
                      ``rst_lite_n``         input      north  met2   1     1425.31
                      ``scan_en``            input      north  met2   1     1423.01
                      ``scan_in[7:0]``       input      north  met2   8     1379.31 to 1395.41
                      ``scan_out[7:0]``      output     north  met2   8     1402.31 to 1427.61
                      ``test_mode``          input      north  met2   1     1420.71
Frame input           ``fin_tdata[63:0]``    input      west   met3   64    880.94 to 1060.46
                      ``fin_tkeep[7:0]``     input      west   met3   8     903.38 to 1066.58
                      ``fin_tlast``          input      west   met3   1     1035.98
                      ``fin_tready``         output     west   met3   1     1038.02
                      ``fin_tvalid``         input      west   met3   1     952.34
Verdict               ``vrd_data[15:0]``     output     west   met3   16    889.10 to 1068.62
                      ``vrd_ready``          input      west   met3   1     1027.82
                      ``vrd_valid``          output     west   met3   1     913.58
Alerts                ``alt_tdata[63:0]``    output     east   met3   64    940.10 to 1276.70
                      ``alt_tlast``          output     east   met3   1     1140.02
                      ``alt_tready``         input      east   met3   1     921.74
                      ``alt_tvalid``         output     east   met3   1     1023.74
AXI4-Lite             ``axil_araddr[15:0]``  input      east   met3   16    509.66 to 1268.54
                      ``axil_arready``       output     east   met3   1     966.62
                      ``axil_arvalid``       input      east   met3   1     1152.26
                      ``axil_awaddr[15:0]``  input      east   met3   16    513.74 to 1260.38
                      ``axil_awready``       output     east   met3   1     1048.22
                      ``axil_awvalid``       input      east   met3   1     1162.46
                      ``axil_bready``        input      east   met3   1     1231.82
                      ``axil_bresp[1:0]``    output     east   met3   2     931.94 to 950.30
                      ``axil_bvalid``        output     east   met3   1     1180.82
                      ``axil_rdata[31:0]``   output     east   met3   32    917.66 to 1262.42
                      ``axil_rready``        input      east   met3   1     970.70
                      ``axil_rresp[1:0]``    output     east   met3   2     960.50 to 1111.46
                      ``axil_rvalid``        output     east   met3   1     1060.46
                      ``axil_wdata[31:0]``   input      east   met3   32    923.78 to 1274.66
                      ``axil_wready``        output     east   met3   1     1091.06
                      ``axil_wstrb[3:0]``    input      east   met3   4     1042.10 to 1264.46
                      ``axil_wvalid``        input      east   met3   1     954.38
====================  =====================  =========  =====  =====  ====  ==================

Frame input and verdicts face the frame router on the west edge, with 4.5 ns of the clock period outside the
block in each direction. Alerts and AXI4-Lite face the east edge. Alerts have 6.4 ns outside the block, and
AXI4-Lite has 11.5 ns of its 25.6 ns period. Clock, reset and test pins enter at the north edge between DESC0
and LIM0. Every output is driven from a flop through a buffer, and every input reaches a flop through little
logic.

Clocks
------

==============  ===========  ==========================================  ===================================
Port            Period       Source                                      Pin capacitance, ss (run r79)
==============  ===========  ==========================================  ===================================
``clk_core``    12.8 ns      the gateway's core clock                    72.2 fF
``clk_lite``    25.6 ns      ``clk_core`` divided by two outside         10.2 fF
==============  ===========  ==========================================  ===================================

* The rising edges of ``clk_lite`` coincide with every other rising edge of ``clk_core``. The paths between the
  two clocks inside the block are ordinary synchronous paths.
* The two clock ports must arrive within 0.3 ns of each other, in either direction, at every corner. The block's
  paths between the clocks are signed off with this difference added to their uncertainty. A larger difference
  is not covered, and the Liberty model does not show these paths to the top.
* Both clocks must run while either reset is asserted.
* The block is built to the insertion delay of the router and the security CPU, at most 3.5 ns to every flop and
  SRAM clock pin.

The insertion delay below is measured by ``make check-clocks`` on the final database, in a session for each
corner, from the clock edge at the input of the buf_4 driver that the SDC places at each port to every flop,
latch and SRAM clock pin, with 5% of late OCV. Clock gates are not counted as sinks.

===================  =============  =============  =============  =============
Corner               clk_core min   clk_core max   clk_lite min   clk_lite max
===================  =============  =============  =============  =============
ss_100C_1v60_aged    2.825 ns       3.290 ns       2.955 ns       3.150 ns
tt_025C_1v80         1.479 ns       1.717 ns       1.552 ns       1.642 ns
ff_n40C_1v95         0.981 ns       1.135 ns       1.026 ns       1.084 ns
ff_n40C_1v95_aged    1.037 ns       1.200 ns       1.087 ns       1.147 ns
===================  =============  =============  =============  =============

All figures are from run r79, and both modes give the same. The skew over both clocks is 0.465 ns at
ss_100C_1v60_aged, within 0.6 ns, and the latest sink is at 3.290 ns, within 3.5 ns by 210 ps. The skew is 0.238 ns
at tt_025C_1v80 and 0.154 ns and 0.163 ns at the fast corners. The slowest clock edge at a pin of the tree is
0.476 ns at ss_100C_1v60_aged, within the 0.5 ns clock slew limit, and the slowest at a register clock pin is
129.8 ps at tt_025C_1v80, within 150 ps.

Part of these figures is the SDC's buf_4 driver, its own delay and the slower edge it gives the first buffers,
together with the OCV that the model leaves out: the Liberty model's clock tree path arcs below lie 0.43 to
0.54 ns under the ``clk_core`` figures and 0.22 to 0.23 ns under the ``clk_lite`` figures at ss_100C_1v60_aged
(run r79). How much of that is the driver was not measured. The top's own tree takes the driver's place. The
Liberty model carries the insertion without that driver and without OCV, as its clock tree path arcs:
``clk_core`` 2.29 to 2.86 ns and ``clk_lite`` 2.74 to 2.92 ns for a rising edge (run r79).

Resets
------

Both resets are active low and asynchronous at the ports. Each goes through a two-flop synchronizer in its own
clock domain, on assertion and on release. The Lionrock-SPC interface document, section Clocks and resets, gives
the exact edges at which each takes effect.

==================  ==========  =========================  ===========================================================
Port                Domain      Minimum assertion          Effect when asserted alone
==================  ==========  =========================  ===========================================================
``rst_core_n``      clk_core    51.2 ns (two ``clk_lite``  Clears the pipeline, the verdict and alert FIFOs, counters,
                                periods)                   cross rules, control registers and the write staging
                                                           register, then clears every state entry over 256 cycles.
                                                           The frame, descriptor and limit tables keep their
                                                           contents. ``fin_tready`` and the AXI4-Lite readies stay
                                                           low until the state clear ends. Frames accepted before
                                                           the reset get no verdict. An AXI4-Lite access in
                                                           progress ends with OKAY if it took effect, else SLVERR.
``rst_lite_n``      clk_lite    51.2 ns (two ``clk_lite``  Returns the AXI4-Lite slave to idle. The core keeps
                                periods)                   running, and frames, verdicts and alerts are not affected.
                                                           An access that the core holds is performed at most once
                                                           and gets no response.
==================  ==========  =========================  ===========================================================

* Power-up holds both resets low together for at least ten ``clk_lite`` periods (256 ns), and the router then
  starts with a new frame. An overlap shorter than six ``clk_lite`` periods (153.6 ns) is not a power-up reset,
  so a frame that it cuts is dropped to its end. An overlap between the two is not supported.
* Overlapping resets also clear every frame table entry, so every handle starts disabled, and software must write
  the tables, limits and rules before it enables a handle.
* A pulse shorter than the minimum assertion may be ignored or act in part, and is not supported.
* The block constrains the wire from each reset port to its synchronizer's first stage to 6.4 ns. The Liberty
  model shows a setup arc from ``rst_core_n`` to ``clk_core`` and from ``rst_lite_n`` to ``clk_lite``, to that
  first stage. The top can treat both ports as asynchronous.
* ``test_mode`` must be held low in functional operation.

Shift mode and scan
-------------------

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Seven hold 1,384 flops on ``clk_core``. Chain 7
holds 1,279 ``clk_core`` flops, a lockup latch and 101 ``clk_lite`` flops, so ``scan_out[7]`` changes on
``clk_lite`` (run r79, ``make check-scan``).

* The tester shifts both clocks at 25 MHz (40 ns) from one time zero.
* ``test_mode`` is high throughout scan test. It hands the reset ports straight to the flops, past the
  synchronizers.
* ``scan_en`` is high while shifting. Every flop then takes its scan input and every clock gate passes the clock.
* Both resets are held released (high) while the chains shift.
* The scan ports have 10 ns outside the block in shift mode and 4.5 ns in functional mode. ``scan_out`` has no
  function outside scan test.

``handoff/lionrock_spc_shift.sdc`` holds these settings. ``scan_en`` and ``test_mode`` are static in the
functional SDC and have no arcs in the Liberty model.

Power
-----

VDD and VSS run as 71 met5 straps each, 1.6 um wide at a 27.2 um pitch, across the whole die from the west edge
to the east edge, over the SRAMs. The block is fed at both ends of every strap, on the west and east edges, and
the top's grid must join the straps there. The LEF abstract gives each strap as a pin, so the top can also join
it anywhere along its length.

=============================  ==========================================================
Item                           Figure (run r79)
=============================  ==========================================================
Static drop, VDD               5.71 mV, 0.32% of 1.8 V
Static drop, VSS               5.59 mV, 0.31% of 1.8 V
Share of the 3% budget         10.6%, leaving 2.68% for the top's grid up to the strap ends
Power on the workload          126.6 mW, 68.4 mW of it in the SRAMs and 38.7 mW in the clock network
=============================  ==========================================================

Sign-off takes the drop with the strap ends as ideal sources, at the workload's power and 4 mW for each SRAM
macro. The top's drop up to the strap ends adds to it.

The SRAM views of the kit are typical only. The SRAMs are timed from the typical view at every corner with a 10%
derate, so every figure of a path through an SRAM is an estimate, and so are the SRAMs' power and the power
above.

Timing model
------------

``handoff/lionrock_spc_ss_100C_1v60_aged.lib`` is written by OpenROAD's ``write_timing_model`` at
ss_100C_1v60_aged with the rc max parasitics, in a session with that corner alone. It is written from the
functional SDC without its ``set_driving_cell``, so that the model counts no port driver.

It covers:

* a setup arc, and a hold arc where a hold check applies, from every timed input to the rising edge of
  ``clk_core`` or ``clk_lite``
* clock-to-output arcs of every timed output, as tables over the output load
* clock tree path arcs on both clock ports, and the capacitance of every pin

It leaves out:

* OCV. The block is signed off with 5% on every cell and net and 10% on the SRAMs, and the top must apply its own.
* The clock edge at the ports, which is taken as ideal. The top's clock slew at ``clk_core`` lengthens every arc
  of that clock.
* Every path inside the block, including those between the two clocks, and the 0.3 ns limit on the clocks'
  arrival difference.
* The fast and typical corners. Hold at the top needs the netlist with the rc min SPEF.
* Shift mode, ``scan_en`` and ``test_mode``.
* Arcs at the constant outputs ``vrd_data[15]``, ``axil_bresp[0]`` and ``axil_rresp[0]``, and at the unread
  inputs ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]``.
* Power.

``make handoff`` compares the model with the block's own timing at the same corner, for the two ports of each
direction of each interface with the largest figures. Setup is the data delay from the port to the register,
less the capture clock latency, plus the library setup time. The output figure is the arrival after the
launching clock edge, at the SDC's 10 fF load. "STA" is the functional SDC as signed off, and "STA, no OCV" is the
same without derates (run r79).

===================  =======  ==========  ===========  ========  =================
Port                 Figure   Clock       Model (ns)   STA (ns)  STA, no OCV (ns)
===================  =======  ==========  ===========  ========  =================
``fin_tlast``        setup    clk_core    1.880        1.859     1.536
``fin_tvalid``       setup    clk_core    1.544        1.790     1.471
``fin_tready``       output   clk_core    4.494        5.117     4.873
``vrd_ready``        setup    clk_core    2.264        2.565     2.189
``vrd_data[1]``      output   clk_core    4.944        5.585     5.319
``vrd_data[3]``      output   clk_core    4.863        5.500     5.238
``alt_tready``       setup    clk_core    1.549        1.509     1.197
``alt_tlast``        output   clk_core    4.944        5.589     5.323
``alt_tvalid``       output   clk_core    4.789        5.424     5.166
``axil_wvalid``      setup    clk_lite    3.268        3.667     3.233
``axil_awvalid``     setup    clk_lite    2.145        2.487     2.125
``axil_rdata[8]``    output   clk_lite    4.734        5.020     4.781
``axil_rdata[24]``   output   clk_lite    4.676        4.958     4.722
===================  =======  ==========  ===========  ========  =================

On ``clk_lite`` the model's output figures lie within 0.05 ns of the timing without OCV, and its setup figures
0.02 to 0.04 ns above it. On ``clk_core`` the buf_4 at the clock port, which drives 72.2 fF, delays the capture
and launch edges in the STA columns, so the model's output figures are 0.37 to 0.38 ns earlier than the timing
without OCV, and its setup figures 0.07 to 0.35 ns larger. The OCV adds 0.24 to 0.43 ns to the block's
own figures. The top must add its own OCV and clock edge to the model.
