# Lionrock-SPC

Lionrock-SPC is the signal plausibility checker of a vehicle gateway's intrusion detection subsystem. It takes
CAN FD and Ethernet frames from the frame router on a 64-bit AXI4-Stream, extracts and scales up to 16 signals
per frame, checks each against its range and rate-of-change limits and its previous value, evaluates 16 linear
cross-signal rules, and returns a verdict per frame to the router and alerts to the security CPU. Tables, rules
and counters are reached over AXI4-Lite. It is one flat block, `lionrock_spc`, on sky130hd (sky130A) with nine
SRAM macros, built for 78.125 MHz at the aged slow corner.

![routed layout, run r08](runs/r08_layout.png)

**Release 1.0: not signed off.** Its layout and figures are those of run r08 (RTL of commit 5c96f41, flow of
commit 9cd5f61), the best routed database with a full sign-off: 24 sign-off checks pass, among them bench, gate simulation, equivalence, setup and
hold at every corner, routing, DRC, LVS, power and IR drop, and antennas, the clock transition at the register
clock pins and data transition stay open. The stage scripts in this commit are the ones that built r08; a rebuild from this commit has not been run. The
closure flow (rebuilt clock tree, SRAM pin buffers, repair after the antenna diodes) has not reached a routed
database: its release run r10, from a fresh clone, stopped three times in global routing. It is kept on the
branch `closure` until it routes and signs off. The hand-off views of r08's database are
written by `make handoff` (`runs/release_1_0.rst`). The figures below come from run r08 unless a row names
another run.

## Exit criteria

| Criterion | How it is shown | Result (r08) |
|---|---|---|
| Sign-off passes in both modes with the aging derate, the transition limits and the clock targets | `make signoff`: the sign-off command over the `func` and `shift` modes at four corners, the slow one with cell delays +6%, then the own checks | not met: SIGNOFF FAIL, open in antenna (94 nets), clocks (337 ps at register clock pins at tt) and electrical (1.01 ns) |
| Every clock trunk net on met3 or met4 at double width; insertion delay and skew against the cap | `make check-trunks` and `make check-clocks` on the final database, the latter in every mode at every corner with sign-off's parasitics | not met: 847 trunk wire faults off met3 and met4 on 176 trunk nets; skew 0.79 ns at ss against 0.6 ns; insertion 3.34 ns against 3.5 ns meets |
| One signal per cycle and the 32-cycle verdict bound on the sustained workload | bench `test=workload`, on the RTL (`bench`) and on the final netlist (`gatesim`) | met: 17 cycles per 16-signal frame and a verdict latency of 27 cycles on the RTL; the bench also passes on the final netlist (`gatesim`) |

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss, 1.60 V, 100 C, +6% aging | setup slack +0.22 ns | r08 |
| Hold | every corner | +0.030 ns (ff), +0.088 ns (tt), +0.34 ns (ss) | r08 |
| Throughput | 17 cycles per 16-signal frame | 17 | r08, bench `test=workload` |
| Verdict latency | at most 32 cycles | 27 | r08, bench `test=workload` |
| Cross pass | at most 16 cycles | 15 at one lane, 3 at four | r08, `make check-cross-pass` |
| Clock insertion | at most 3.5 ns | 3.34 ns at ss; the rebuilt tree 3.47 ns on placement and 3.60 ns on global-route parasitics | r08, `make check-clocks`; r10 |
| Clock skew | at most 0.6 ns | 0.79 ns at ss: open; the rebuilt tree 0.43 ns on placement and 0.72 ns on global-route parasitics | r08, `make check-clocks`; r10 |
| Clock transition | at most 0.5 ns, and 150 ps at register pins at tt | 0.75 ns on a tap input at ss, 337 ps at register pins at tt: open; the rebuilt tree 0.15 ns at the sinks at ss on placement parasitics | r08; r10 |
| Port skew | at most 0.5 ns | 0.25 ns | r08 |
| Clock trunks | met3 and met4, double width and spacing | 847 wire faults off met3 and met4 on 176 trunk nets: open | r08, `make check-trunks` |
| Data transition | at most 0.75 ns | 1.01 ns on 112 pins, worst on antenna diodes: open | r08 |
| Antenna | clean | 94 nets: open | r08 |
| Static IR drop | at most 3% per rail | 0.30% (5.4 mV) | r08 |
| Power | about 40 mW planned | 108.5 mW, 68.4 mW of it in the SRAMs (Liberty and 4 mW each) | r08 |
| DRC, LVS | clean | clean | r08 |
| Size | about 51,000 cells planned (first estimate 36,000), at most 72,000 | 50,804 synthesized (48,037 logic cells), 66,769 placed | r08 |
| Utilization | 45% at the start | 50.0% routed | r08 |
| Coverage | 90% lines and branches | 99.7% lines, 99.4% branches | r08 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r08 |
| CI time | 20 minutes | 1018 s in a fresh clone with an empty HOME | commit 9adc7c4 |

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
| `checks/` | own checks: scan shift, four-state reset, clock tree, trunk layers, cross pass |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement, then `signoff run --early` on the placed database and the floorplan and scan rules (1018 s in a fresh clone of commit 9adc7c4) |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off command (both modes, four corners) and every own check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make place` | synthesis to detailed placement in `build/lionrock_spc/` |
| `make cts`, `make detail-route`, `make final`, `make gds` | clock tree, routing, the final database with fill, and GDS |
| `make handoff` | the hand-off views in `build/lionrock_spc/handoff/`: LEF, Liberty model, netlists, SPEF, SDC (see the integration notes) |
| `make check-scan`, `check-xprop`, `check-clocks`, `check-trunks`, `check-cross-pass`, `floorplan-rules` | the project's own checks |
| `make layout-picture` | a picture of the routed layout for the run records (needs ImageMagick) |
| `make model` | the Murphi models (outside CI) |
| `make model-test` | the reference model's unit tests |

`.ci/run` installs what the run needs and calls `make ci`. `build/` is the output folder; every result is rebuilt
from the committed files, and a stage runs again only when the content of its inputs changes.

## Open items

The pending list (`signoff/pending`) holds each known miss with its figure.

- Antennas (94 nets), data transition (1.01 ns on 112 pins, and 32 fF on two SRAM output pins against 27.6 fF),
  the clock transition at the register clock pins at tt (337 ps against 150 ps), clock skew at ss (0.79 ns) and
  the trunks' layers (847 faults) are open in r08. The closure flow answers each at its cause: SRAM inputs, and
  outputs with far loads, get a buffer beside the pin; design repair runs again after the antenna diodes; the
  leaves are clkbuf_16 over at most 10 sinks within 100 um and clock gates are split to 5 flops within 60 um,
  sized from the cell tables for 150 ps at tt; the tree above them is a symmetric spine, balanced by delay above
  the leaves only; the tree cells are held in place during the repair. That flow, on the branch `closure`, has
  not reached a routed database (runs r09 and r10): its global route stage stopped on the estimator's
  EST-0104 after cell swaps and after the antenna repair, and on GRT-0183 in the incremental route, where region
  5 is crowded enough that the router gives up the trunk rule on up to 32 nets.
- Clock insertion of the rebuilt tree: 3.47 ns on placement parasitics and 3.60 ns on the global route's, against
  3.5 ns. Seven stages at the aged slow corner leave little room (r09 records the trials).
- Trunk wires: the detailed router has no layer range for clock nets and runs short trunk pieces on met1 and met2
  to save vias (546 faults with the trunks routed alone on clean guides). Three attempts are recorded: the clock
  layer range for the global router (r08), the trunks routed first and alone with met1 and met2 blocked away
  from their pins (100 faults, but the second pass ran about fifty times slower and was stopped, r09), and the
  tree cells held during the repair with stacked cells spread out (r10, stopped before detailed routing). In the
  crowded region 5 the global router also gives up the trunk rule on some nets under congestion (r09, r10).
- Size: the first estimate was about 36,000 cells. The design synthesizes to 50,804 cells, because the arithmetic
  is mapped for delay (a full adder takes about 1.2 ns at the aged slow corner, and area recovery misses timing in
  the dv subtract and the cross lane's sum, run r01) and because it holds 11,052 flops against about 8,500
  planned. The specification now plans about 51,000 cells, under the ceiling of 72,000.
- Power: 108.5 mW (r08) against the plan's estimate of about 40 mW. The SRAMs' share rests on their typical-only
  view.
- Mutants that survive: `u_state.e2_write` never reset, and `u_sequencer.transfer` stuck at 1. Neither can change
  an output that the interface defines: the reset lasts at least three clock edges, which reload `e2_write` from a
  register held in reset, and a last beat is taken at the earliest one cycle before the end slot, where the frame
  registers load the same values either way.
- The descriptor fetch-ahead queue fills only when a rule index is rewritten between a short frame's admission and
  its start (bench `test=cross`); other legal traffic never fills it.
- A repair stage on the routed database is not in the flow. The router reads stored clock trunk wires back at
  the layer's default width and rips them up, and a stage that held them as fixed metal left a 5.2 ns transition
  and stopped the sign-off routing check (run r09). Antenna diodes and timing repair come before detailed
  routing instead, and on the branch `closure` the SRAM pin buffers and a second design repair after the diodes
  too.
- The locked limits hold the size to at most 72,000 cells, and the requirements' figure of about 36,000 was an
  estimate, so the size check is looser than that figure.
