r79: release 1.6, the power-up reset fix with the antenna stage
===============================================================

Run r79 builds the RTL of commit a94c6d5 (the power-up reset fix, laid out first in run r78) with the flow of
commit 2947dad. Against r78 it adds the antenna stage (commit 4d2657a), which splits by a buffer each net that
still breaks the antenna rule after the repair stage, and the bench of commit 8ebb081, which changes
``test_mode`` only inside a power-up reset (r78's gate-level ``test=regs`` failure came from the bench changing it
at a rising clock edge).

``make eco FLOW_THREADS=8`` ran from a fresh clone of commit 699ec89 with an empty build folder, from 01:49 to
05:31 UTC. The clone then moved to commit 4d2657a and ran ``make antenna`` (05:32 to 05:43), and then to commit
2947dad and ran ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` (05:44 to 07:05). The stage scripts
up to the repair stage are the same at all three commits, so every stage hash up to ``eco`` stayed equal and no
stage before the antenna stage was built again. A CI run at low priority shared the machine from 01:52 to 02:16,
a gate-level run of the new bench on the synthesized netlist from 01:52 to 01:55, and a trial of the antenna
stage on this run's detailed route (before the repair stage) from 04:20 to 04:45.

Stages::

    flow: 1_synth done in 68 s
    flow: 5_global done in 813 s
    flow: 7_placed done in 236 s
    flow: 8_cts done in 1413 s
    flow: 9_groute done in 3428 s
    flow: 10_droute_trunks done in 417 s
    flow: 10_droute done in 2084 s
    flow: 11_eco done in 3513 s
    flow: 11_antenna done in 666 s

The synthesized netlist (51,238 cells, 11,068 flops), the global route's clock figures (latest sink 3.195 ns,
skew 0.321 ns) and the repair stage's log equal r78's: the clock ECO read 2.824 to 3.290 ns, skew 0.466 ns and
tree transition 0.475 ns, and the repair rounds placed 152 diodes and one buffer in round 0 and one diode in each
of rounds 1 and 2, with one net over the antenna rule left after round 3.

Antenna stage
-------------

From ``logs/11_antenna.log``::

    antenna: round 0: 1 nets, 1 gate pins break the antenna rule
    antenna: buffer antenna_eco_0_029461 beside the driver u_frame_in.beat_data\[55\]$_DFF_P_/Q, taking far
             loads (1) of u_frame_in.beat_data\[61\]$_DFF_P_/SCD (12.17 um from its driver)
    antenna: antenna_eco_0_029461 placed at (33.12, 987.36) um
    antenna: 1 buffers, 2 nets to route again: {u_frame_in.beat_data\[55\]} antenna_eco_0_0_out29458
    antenna: round 1: 0 nets, 0 gate pins break the antenna rule

The route left no marker. The scan pin ``SCD`` now shares a short net with its driver, and the far load (125 um
away) hangs behind the new buffer.

Result
------

The sign-off command signs the layout off, and every own check passes::

    PASS  antenna      1 of 1 items passed, 337 s
    PASS  gatesim      24 of 24 items passed, 800 s
    PASS  lvs          11 of 11 items passed, 1908 s
    PASS  drc          3 of 3 items passed, 2985 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-scan: PASS 8 chains, 11068 flops, from final.odb
    check-xprop: PASS
    check-clocks: PASS insertion, skew and slew within limits in final.odb
    check-trunks: PASS every trunk net on met3 and met4 at double width
    check-cross-pass: PASS cross pass within 16 cycles at EVALUATORS 1 and 4
    floorplan rules: 7 passed, 0 failed

From the same report: setup slack +0.039 ns at ss (``u_regs.access_addr[4]`` to ``u_regs.rdata_q[18]``, as in
r78), hold +0.066 ns (ff), +0.071 ns (ff aged), +0.157 ns (tt), +0.389 ns (ss); power 126.6 mW, 38.7 mW of it in
the clock network; IR drop 0.32% (VDD, 5.71 mV); worst data transition 0.727 ns at
``u_check.lim_rdata[47]$_DFF_P_/D``; port skew 0.221 ns (clk_core) and 0.109 ns (clk_lite); cell area
730,508 um2; 70,640 placed cells; utilization 51.2%. ``check-clocks`` reads 2.825 to 3.290 ns of insertion,
0.465 ns of skew and 0.476 ns of tree transition for clk_core at ss aged, and 129.8 ps at register clock pins at
tt.

``signoff run --release`` on this build is recorded in ``release_1_6.rst``.

Layout picture: ``r79_layout.png`` (``make layout-picture``).
