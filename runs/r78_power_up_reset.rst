r78: layout of the power-up reset fix
=====================================

The power-up reset is now both synchronized resets low in 16 consecutive ``clk_core`` cycles, and only it clears
the inside-a-frame flop (commit d81e491, with a comment label in a94c6d5). Before, every overlapping reset cleared
it, so a lite reset that overlapped a core reset in mid-frame made the frame's tail a header. The change adds 17
flops, so the layout was built again from synthesis.

``make gds handoff FLOW_THREADS=8`` ran from a fresh clone of commit a94c6d5 with an empty build folder, from
18:11 to 21:56 UTC. ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` then ran in a clone of commit 115a862
(bench, model and documents only, so every stage hash was equal and nothing was built again) over the same build
folder, until 23:03 UTC. A CI run shared the machine from 19:55 to 20:22.

Stages::

    flow: 1_synth done in 66 s
    flow: 5_global done in 896 s
    flow: 7_placed done in 224 s
    flow: 8_cts done in 1580 s
    flow: 9_groute done in 3752 s
    flow: 10_droute_trunks done in 546 s
    flow: 10_droute done in 2324 s
    flow: 11_eco done in 3590 s

The synthesized netlist has 51,238 cells and 11,068 flops. The gate passed on the global route at 3.195 ns,
0.321 ns and 0.431 ns (latest sink, skew, tree transition), the trunk pass left 0 markers and the signal route 0
markers. The clock ECO read 2.824 to 3.290 ns, skew 0.466 ns and tree transition 0.475 ns (short of its own
0.45 ns target) and upsized one clock gate. The repair rounds placed 152 diodes and one buffer in round 0 and one
diode in each of rounds 1 and 2, and round 3 left one antenna net to the reports.

Result
------

The sign-off command fails on two groups, and every own check passes::

    FAIL  antenna      0 of 1 items passed, 548 s
            fail nets: 1 nets break an antenna rule: u_frame_in.beat_data[55] on met1 at
            u_frame_in.beat_data[61]$_DFF_P_/SCD (ratio 556.72, at most 400.00)
    FAIL  gatesim      22 of 24 items passed, 1101 s
            fail synth/test=regs,seed=9: fails from seed1, seed2, seed3, ones: BENCH FAIL 61 errors, first:
            verdict mismatch: frame 0 handle 33 ts 00001038 got 1133 expected 0333
            fail final/test=regs,seed=9: (the same)
    SIGNOFF FAIL lionrock_spc (not signed off): 27 passed; failed: gatesim, antenna; not applicable: frozen,
    rebuilt, levels, faults, record
    check-scan: PASS 8 chains, 11068 flops, from final.odb
    check-xprop: PASS
    check-clocks: PASS insertion, skew and slew within limits in final.odb
    check-trunks: PASS every trunk net on met3 and met4 at double width
    check-cross-pass: PASS cross pass within 16 cycles at EVALUATORS 1 and 4
    floorplan rules: 7 passed, 0 failed

The other 27 groups pass, DRC and LVS among them. From the same report: setup slack +0.039 ns at ss (r76
+0.613 ns), hold +0.066 ns, power 126.6 mW, cell area 730,503 um2. ``check-clocks`` reads 2.825 to 3.290 ns and a
tree transition of 0.476 ns for clk_core at ss aged.

The antenna net runs 125 um of met1 from the scan pin ``SCD`` to a met2 via at x = 151 um. The repair stage's
three diodes sit 17 to 19 um away and join the net through met2, so they do not protect the met1 island.
``repair_antennas -jumper_only`` on the routed database found the violation and changed nothing. The gate-level
``test=regs`` failure reads a handle as disabled after the bench's reset, on both netlists and from every initial
memory state, while the test passes on the RTL. Neither cause was traced further in this run, and no layout
picture was made.

Both failures were traced after this run. The bench set ``test_mode`` at the rising ``clk_core`` edge that ends
an AXI4-Lite access; in the zero-delay netlist simulation that race started the frame table clear, so
``test=regs`` read handle 0x33 as disabled. Reasoning from it found the static hazard in the netlist's reset
selection when ``test_mode`` changes with the resets released. The bench of commit 8ebb081 changes ``test_mode``
only inside a power-up reset, and the antenna stage of commit 4d2657a splits the antenna net; run r79 judges both.
