# Lionrock-SPC

Lionrock-SPC is the signal plausibility checker of a vehicle gateway's intrusion detection subsystem. It takes
CAN FD and Ethernet frames from the frame router on a 64-bit AXI4-Stream, extracts and scales up to 16 signals
per frame, checks each against its range and rate-of-change limits and its previous value, evaluates 16 linear
cross-signal rules, and returns a verdict per frame to the router and alerts to the security CPU. Tables, rules
and counters are reached over AXI4-Lite. It is one flat block, `lionrock_spc`, on sky130hd (sky130A) with nine
SRAM macros, built for 78.125 MHz at the aged slow corner.

![routed layout, run r76](runs/r75_layout.png)

**The current RTL is not signed off.** Since commit d81e491 only the power-up reset (both synchronized resets low
in 16 consecutive `clk_core` cycles) clears the dropping of a cut frame, so a lite reset that overlaps a core reset
no longer turns the frame's tail into a header (bench `test=reset_overlap`). Run r78 built this RTL from a fresh
clone of commit a94c6d5 and ran `make signoff` at commit 115a862: the sign-off command reads SIGNOFF FAIL with 27
groups passed. The antenna group fails on one net (`u_frame_in.beat_data[55]`, ratio 556.72 against 400 on met1)
and the gate-level group on `test=regs` (a handle read as disabled after the bench's reset, on both netlists),
while DRC, LVS, timing (setup +0.039 ns, hold +0.066 ns) and every own check pass (`runs/r78_power_up_reset.rst`).
Both items stand in `signoff/pending`. The figures below are still those of release 1.5, the RTL before the fix.

**Release 1.5: signed off by the sign-off command, with every clock trunk on met3 and met4.** Its layout and
figures are those of run r76: RTL of commit 5c96f41, built from a fresh clone of commit ae987ba with an empty
build folder by one `make signoff FLOW_TRIAL=1 SIGNOFF_ARGS=--record` in 3 h 30 min at eight threads
(`runs/r76_one_make.rst`). The flow of that run was then merged into the flow (commit bf8f6e4, so that one flow
remains and `FLOW_TRIAL` is gone), and run r77, one `make signoff SIGNOFF_ARGS=--record` of the merged flow from
a fresh clone at seven threads, made the same layout: its databases, DEF, netlists, LEF abstract, Liberty model
and SDC files are byte for byte r76's, and its GDS and SPEF differ only in their time stamps
(`runs/r77_merged_flow_rebuild.rst`). Every stage hash computed at commit 5259b55, where the merge reached
`main`, equals r77's, so `make signoff` there rebuilds release 1.5. `runs/release_1_5.rst` is the release record. The sign-off command reads
SIGNOFF PASS with 29 groups passed in both modes at all four corners, and every own check passes:
`check-trunks` finds no fault on the 626 trunk nets, and `check-clocks` reads 2.995 to 3.427 ns of insertion,
0.431 ns of skew and 0.479 ns of tree transition at ss. `signoff run --release` passes on r76's build
(30 groups, the record among them) and on r77's build. The figures below come from run r76 unless a row names another run. The hand-off views are
written by `make handoff` (`doc/integration.rst`).

The clock tree is the specification's tree for the trunk rule, sized and balanced on the trunk wire's RC as
sign-off's extraction gives it, with a gate before the detailed route (latest sink 3.358 ns, skew 0.436 ns, tree
transition 0.451 ns on the global route, from two calibrations against sign-off). The trunk pass routes the
trunk nets alone on met3 and met4 and routes the nets of its markers again, alone, in new sessions, moving a
trunk cell off a power strap or an antenna diode clear of its net's other pins; no net goes back to the signal
route, and markers left after three passes stop the flow. The repair stage starts with a clock ECO that reports
each target as met or short, and routes every trunk net that it changes in the same way. Synthesis reads the RTL
by paths relative to the checkout, so that two clones at different paths write byte-equal netlists.

The path there is recorded in `runs/`: release 1.4 (run r21) met the clock targets only on wires that break the
trunk rule (2,709 pieces on met1 and met2); runs r22 to r75 built the tree for the rule's wires, its gate, the
trunk pass and the repair stage's trunk routes (the run table `runs/runs.rst` lists each run and its record).
The one makes r49, r57 and r62 stopped at the gate, r68 and r74 in the repair stage on one trunk marker among
antenna diodes, which commit 074a364's diode move clears (trial r75).

## Exit criteria

| Criterion | How it is shown | Result (r76) |
|---|---|---|
| Sign-off passes in both modes with the aging derate, the transition limits and the clock targets | `make signoff`: the sign-off command over the `func` and `shift` modes at four corners, the slow one with cell delays +6%, then the own checks | met: SIGNOFF PASS, 29 passed |
| Every clock trunk net on met3 or met4 at double width; insertion delay and skew against the cap | `make check-trunks` and `make check-clocks` on the final database, the latter in every mode at every corner with sign-off's parasitics | met: 626 trunk nets, no fault; insertion 3.427 ns and skew 0.431 ns at ss |
| One signal per cycle and the 32-cycle verdict bound on the sustained workload | bench `test=workload`, on the RTL (`bench`) and on the final netlist (`gatesim`) | met: 17 cycles per 16-signal frame and a verdict latency of 27 cycles on the RTL; the bench also passes on the final netlist (`gatesim`) |

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss, 1.60 V, 100 C, +6% aging | setup slack +0.613 ns | r76 |
| Hold | every corner | +0.049 ns (ff), +0.051 ns (ff aged), +0.139 ns (tt), +0.408 ns (ss) | r76 |
| Throughput | 17 cycles per 16-signal frame | 17 | r76, bench `test=workload` |
| Verdict latency | at most 32 cycles | 27 | r76, bench `test=workload` |
| Cross pass | at most 16 cycles | 15 at one lane, 3 at four | r76, `make check-cross-pass` |
| Clock insertion | at most 3.5 ns | 3.427 ns at ss | r76, `make check-clocks` |
| Clock skew | at most 0.6 ns | 0.431 ns at ss | r76, `make check-clocks` |
| Clock transition | at most 0.5 ns, and 150 ps at register pins at tt | 0.479 ns in the tree at ss, 133.8 ps at register pins at tt | r76 |
| Port skew | at most 0.5 ns | 0.156 ns (clk_core), 0.204 ns (clk_lite, at most 0.768 ns) | r76 |
| Clock trunks | met3 and met4, double width and spacing | every one of 626 trunk nets | r76, `make check-trunks` |
| Data transition | at most 0.75 ns | 0.711 ns at worst, on an SRAM input buffer | r76 |
| Antenna | clean | clean | r76 |
| Static IR drop | at most 3% per rail | 0.31% (5.7 mV) | r76 |
| Power | about 40 mW planned | 123.7 mW, 68.4 mW of it in the SRAMs (Liberty and 4 mW each) and 36.0 mW in the clock tree | r76 |
| DRC, LVS | clean | clean | r76 |
| Size | about 51,000 cells planned (first estimate 36,000), at most 72,000 | 50,804 synthesized (48,037 logic cells), 70,312 placed | r76 |
| Utilization | 45% at the start | 51.0% routed | r76 |
| Coverage | 90% lines and branches | 99.7% lines, 99.4% branches | r76 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r76 |
| CI time | 20 minutes | 900 s in a fresh clone of commit 4ef0e64 with an empty HOME, at low priority beside runs r76 and r77 | commit 4ef0e64 |

## RTL freeze

Release 1.5's RTL is commit 5c96f41. The power-up reset fix (commits d81e491 and a94c6d5) is the only change
since, made for a failing test. The outline is unchanged: die 2945.38 x 1980.16 um, core 2904.90 x 1936.64 um from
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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement, then `signoff run --early` on the placed database and the floorplan and scan rules (900 s in a fresh clone of commit 4ef0e64, beside two full runs) |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off command (both modes, four corners) and every own check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; the global route stage must meet the tree's gate before the detailed route starts |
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

The pending list (`signoff/pending`) holds the two failures of run r78: the antenna net and the gate-level
`test=regs`. Every other item of the sign-off command and every own check passes on r78. What remains open is
listed here.

- The antenna net of r78 needs an ECO stage on the routed database: its met1 run from the scan pin is 125 um, and
  the repair stage's diodes join it through met2. `repair_antennas -jumper_only` on the routed database changed
  nothing.
- The gate-level failure of `test=regs` in r78 is not traced. The bench's reset model was changed for the new
  power-up rule in commit 115a862, and the test passes on the RTL.
- `signoff run --release` was not run on r78, and r78 has no layout picture.
- CI at commit 115a862 passed in 1,663 s, beside run r78's global route, over the 20-minute target.

- The gate before the detailed route reads the global route stage's reports at three decimals (review row T32),
  and clk_lite's latest sink stays within about 0.004 ns of it (3.354 ns against 3.358 ns in r76), since every
  cell above it is at its strongest master. A tree that comes out a few picoseconds later stops the flow at the
  gate, as the one makes r57 and r62 stopped.
- The gate passes without a word when a line of the global route stage's reports is missing (review row T40): a
  missing `all` or clock row in `9_groute_insertion.txt`, or an empty `9_groute_tree_slew.txt`, skips the check
  it feeds. It is left as it is in release 1.5, since a change to `route_trunks.tcl` changes the detailed route
  stage's hash and the release flow would then no longer be the flow that built the release.
- Run r76 is a third calibration point of the gate's estimate against sign-off: it reads the latest sink
  0.073 ns light (allowance 0.082 ns), the skew 0.079 ns light (allowance 0.074 ns) and the tree transition
  0.043 ns light (allowance 0.024 ns). The caps hold with 0.073, 0.169 and 0.021 ns to spare, but the gate is not
  yet derived again from all three points, so the transition's allowance is too small by 0.019 ns.
- The clock ECO has no step that mends the tree transition (0.462 ns on r76's routed wires against its own
  0.45 ns target, at `clk_core_centre_outer3_4/A`, reported as short; sign-off reads 0.479 ns against 0.5 ns),
  and it checks hold on the flow's rc max extraction to 0 ns, with no margin for sign-off's parasitics at the
  fast corners.
- A router stop on a pin without access (DRT-1231) is cleared by holding that one net and routing again, one pin
  per session, at most four sessions a route (review row T34); holding every routed signal net in the changed
  trunks' guides from the first session is not done.
- The Liberty model leaves out the SDC's buf_4 driver at the clock ports. clk_core's pin now carries 72.4 fF
  (34.2 fF in release 1.4), and on clk_core's outputs the model lies 0.38 ns under the block's own timing without
  OCV (0.12 to 0.19 ns in release 1.4; `reports/handoff_model_compare.txt`). The top's own tree drives the pin in
  the driver's place (`doc/integration.rst`); the split of the 0.38 ns between the driver and the model was not
  measured.
- The flow's scripts still share some lines: `duplicates` lists ten pairs of 6 to 17 lines in `flow/` (the
  session setup of the three-corner timing, the trunk route's library between the trunk pass and the repair
  stage), none of them a whole stage script. The trunk check's reader of router patches
  (`checks/wire_patches.tcl`) shares 35 lines with the flow's `wire_shapes.tcl`; the check sources its own copy and
  none of the flow's scripts.
- Setup margin: +0.613 ns at ss (+0.061 ns in release 1.4, where the register read multiplexer's capture clock
  arrived 0.37 ns before its launch clock). r76's worst setup path is not traced in its record.
- Size: the first estimate was about 36,000 cells. The design synthesizes to 50,804 cells, because the arithmetic
  is mapped for delay (a full adder takes about 1.2 ns at the aged slow corner, and area recovery misses timing in
  the dv subtract and the cross lane's sum, run r01) and because it holds 11,052 flops against about 8,500
  planned. The specification now plans about 51,000 cells, under the ceiling of 72,000.
- Power: 123.7 mW (r76) against the plan's estimate of about 40 mW. The SRAMs' share (68.4 mW) rests on their
  typical-only view, and the clock tree takes 36.0 mW (41.0 mW in release 1.4, 35.0 mW in run r47) for its
  leaves and clock gates. On one estimate at the tree stage (tt, placement wires, default activity), r21's tree
  takes 44.4 mW, r27's 41.6 mW, r33's 37.5 mW (weakened leaves and gates) and r28's 33.5 mW (2,093 gates). The
  placed cells (70,312) come within 1,700 of the ceiling of 72,000.
- Mutants that survive: `u_state.e2_write` never reset, and `u_sequencer.transfer` stuck at 1. Neither can change
  an output that the interface defines: the reset lasts at least three clock edges, which reload `e2_write` from a
  register held in reset, and a last beat is taken at the earliest one cycle before the end slot, where the frame
  registers load the same values either way.
- The descriptor fetch-ahead queue fills only when a rule index is rewritten between a short frame's admission and
  its start (bench `test=cross`); other legal traffic never fills it.
- The locked limits hold the size to at most 72,000 cells, and the requirements' figure of about 36,000 was an
  estimate, so the size check is looser than that figure.
