r05: layout of the current RTL, and repair after routing
========================================================

The layout was built again from the RTL of commit af8dbcc onwards (the frame contexts written by halves), from
global placement to GDS, with the flow of commit db499c3 and the fixes below. It is the layout that the sign-off
run r06 reads.

Clock tree
----------

The tree was built as in r03, and its balancing pass did not converge this time. For six passes the latest sink
stayed at 3.39 ns, then each pass moved it later while weakening 70 to 310 cells::

   cts: balance pass 5, latest sink 3.393 ns, 42 clock cells weakened
   cts: balance pass 6, latest sink 3.440 ns, 227 clock cells weakened
   cts: balance pass 11, latest sink 3.832 ns, 69 clock cells weakened

A cell is weakened only while its own sinks stay at or before the latest sink. Its siblings are not checked, and
the new parasitics of the weakened cells are estimated only at the end of each pass, so the pass can move other
sinks later. The tree ended at 2.74 to 3.87 ns of insertion (1.13 ns of skew) after timing repair, against 2.63 to
3.36 ns in r03.

Two other balancing schemes were tried on a copy of the placed database, and neither was taken:

==========================================  =========  ================  =========  ===============
Tree, ss_100C_1v60_aged, placement RC        Cells      Insertion (ns)    Skew (ns)  Note
==========================================  =========  ================  =========  ===============
r03 scheme (this run)                        \-         2.74 to 3.87      1.13       flops and latches
delay cell ahead of each early leaf          1,436      2.81 to 3.61      0.80       flops 3.02 to 3.61
gates of 6 flops within 80 um, clkbuf_8      2,239      2.52 to 3.61      1.09       before balancing
==========================================  =========  ================  =========  ===============

The sign-off command also bounds the clock transition at the register clock pins at the typical corner to
150 ps. On the tree with delay cells, 4,323 of 11,058 register clock pins were over it (median 0.14 ns,
worst 0.22 ns at tt_025C_1v80). By driver:

===========================  =======  =========  ========
Driver and fanout            Pins     Mean (ns)  Worst
===========================  =======  =========  ========
clkbuf_4, 1 to 8 sinks         930    0.086      0.146
clkbuf_4, 13 to 16 sinks     2,935    0.168      0.221
sdlclkp_4, 1 to 8 flops      5,157    0.121      0.189
sdlclkp_4, 9 to 12 flops     2,012    0.149      0.192
===========================  =======  =========  ========

So the leaf stage needs smaller groups or stronger cells, and balancing must not weaken leaf cells. Smaller gate
groups double the gates and raised the insertion before balancing to 3.61 ns. The tree needs another structure
before it can meet insertion, skew and the typical-corner transition together. That work is open.

Routing
-------

Global routing has no overflow. Detailed routing reached 0 violations in 21 minutes. The antenna repair that
followed it in the same stage found 224 violations, inserted 516 diodes, and then stopped::

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO GRT-0015] Inserted 516 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage had not saved its database, so the route was lost. Detailed routing now saves its database first, and
the antenna repair moved to the next stage with one iteration a round.

Repair after routing
--------------------

The new stage reads the routed database with extracted parasitics at the slow and both fast corners, repairs
slew, capacitance, setup and hold, legalizes the new and resized cells with the rest held, removes the wires of
each net whose pins changed, and routes again. Two tool faults stopped its first runs:

* Extraction in the same session rewrote the router's patches as diagonal wires, and the next detailed route
  stopped on them (``[ERROR DRT-1010] Unsupported non-orthogonal wire``). Extraction now runs in a session of its
  own that saves only the SPEF.
* The router stopped on a pin without an access point on a reset net that the repair had not touched
  (``[ERROR DRT-1231] Pin u_cross.rule\[7\]...bits\[12\]$_DFF_PN0_/RESET_B does not have access point``). The
  stage now removes that net's wires and routes again.

With both fixes the stage ran through: 32 cells added and 113 nets routed again, then three antenna rounds
(118 nets, then 2, then 0). With the flow's extraction (platform rules, nominal):

=====================================  ====================  ====================
Figure                                 Routed (10_droute)    After repair (11_eco)
=====================================  ====================  ====================
setup slack, slow (ns)                 -0.52                 +0.29
hold slack, worst corner (ns)          +0.05                 -0.21
antenna nets (flow's check)            104                   0
router violations                      0                     0
worst data transition (ns)             0.91                  5.66
=====================================  ====================  ====================

The setup miss before repair was ``u_regs.rdata_q[19]``, the register read multiplexer. The hold and transition
figures after repair are worse than before it, and r06 shows why: the second route damaged the clock trunks, and
one net was given to a clkbuf_1 a millimetre from its loads. The layout picture is of this database
(``make layout-picture``, scaled to 900 pixels in 64 colours).
