# Lionrock-SPC

Lionrock-SPC is the signal plausibility checker of a vehicle gateway's intrusion detection subsystem. It takes
CAN FD and Ethernet frames from the frame router on a 64-bit AXI4-Stream, extracts and scales up to 16 signals
per frame, checks each against its range and rate-of-change limits and its previous value, evaluates 16 linear
cross-signal rules, and returns a verdict per frame to the router and alerts to the security CPU. Tables, rules
and counters are reached over AXI4-Lite. It is one flat block, `lionrock_spc`, on sky130hd (sky130A) with nine
SRAM macros, built for 78.125 MHz at the aged slow corner.

![routed layout, run r19](runs/r19_layout.png)

**Release 1.3: signed off by the sign-off command, with the clock trunks open.** Its layout and figures are those
of run r19 (RTL of commit 5c96f41, flow of commit f663c2b), judged by `make signoff SIGNOFF_ARGS=--record`. The
sign-off command reads SIGNOFF PASS with 29 groups passed, in both modes at all four corners: setup, hold, every
transition limit, the clock targets, antennas, routing, DRC and LVS. `signoff run --release` on the same build
passes too (30 groups, the record among them). The project's own trunk check fails, so
`make signoff` fails too: it finds 2,709 trunk wire pieces on met1 and met2 on 469 of 616 trunk nets. r19 began
in a fresh clone with an empty build folder. Its stages up to detailed routing ran at commit 70363b6, whose inputs
to those stages equal f663c2b's, and the clone then moved to f663c2b for the repair stage and the rest, in a
second `make` (`runs/r19_release_1_3.rst`). A single `make signoff` from one commit has not been run for this
release. The hand-off views are written by `make handoff` (`doc/integration.rst`, `runs/release_1_3.rst`). The
figures below come from run r19 unless a row names another run.

New in release 1.3:

- The repair stage after detailed routing (`flow/lionrock_spc/eco.tcl`, `eco_repair.tcl`, `eco_route.tcl`) runs
  in rounds. Each round extracts the routed database, places antenna diodes on the detailed wires, buffers a pin
  within 2% of the transition limit, and routes only the changed nets while the other trunk nets are held as
  fixed metal, each wire checked against its checksum afterwards. The stage ends when a round finds nothing to
  repair, or after the third repair. In r19 it took 108 antenna nets to 6, 3 and then none.
- Trunk nets keep their antenna diodes. The repair removes the wires of a net that takes a diode in any case, and
  release 1.2 routed 5 trunk nets again without their diodes, 2 of which kept their miss.
- The transitions are read again after the last route of the stage.

## Exit criteria

| Criterion | How it is shown | Result (r19) |
|---|---|---|
| Sign-off passes in both modes with the aging derate, the transition limits and the clock targets | `make signoff`: the sign-off command over the `func` and `shift` modes at four corners, the slow one with cell delays +6%, then the own checks | met: SIGNOFF PASS, 29 passed |
| Every clock trunk net on met3 or met4 at double width; insertion delay and skew against the cap | `make check-trunks` and `make check-clocks` on the final database, the latter in every mode at every corner with sign-off's parasitics | trunks not met: 2,709 wire pieces off met3 and met4 on 469 of 616 trunk nets; clocks met: insertion 3.441 ns and skew 0.542 ns at ss |
| One signal per cycle and the 32-cycle verdict bound on the sustained workload | bench `test=workload`, on the RTL (`bench`) and on the final netlist (`gatesim`) | met: 17 cycles per 16-signal frame and a verdict latency of 27 cycles on the RTL; the bench also passes on the final netlist (`gatesim`) |

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss, 1.60 V, 100 C, +6% aging | setup slack +0.061 ns | r19 |
| Hold | every corner | +0.042 ns (ff), +0.045 ns (ff aged), +0.125 ns (tt), +0.36 ns (ss) | r19 |
| Throughput | 17 cycles per 16-signal frame | 17 | r19, bench `test=workload` |
| Verdict latency | at most 32 cycles | 27 | r19, bench `test=workload` |
| Cross pass | at most 16 cycles | 15 at one lane, 3 at four | r19, `make check-cross-pass` |
| Clock insertion | at most 3.5 ns | 3.441 ns at ss | r19, `make check-clocks` |
| Clock skew | at most 0.6 ns | 0.542 ns at ss | r19, `make check-clocks` |
| Clock transition | at most 0.5 ns, and 150 ps at register pins at tt | 0.496 ns in the tree at ss, 97 ps at register pins at tt | r19 |
| Port skew | at most 0.5 ns | 0.17 ns | r19 |
| Clock trunks | met3 and met4, double width and spacing | 2,709 wire pieces off met3 and met4 on 469 of 616 trunk nets: open | r19, `make check-trunks` |
| Data transition | at most 0.75 ns | 0.715 ns at worst, on an antenna diode | r19 |
| Antenna | clean | clean | r19 |
| Static IR drop | at most 3% per rail | 0.32% (5.8 mV) | r19 |
| Power | about 40 mW planned | 128.8 mW, 68.4 mW of it in the SRAMs (Liberty and 4 mW each) and 41.0 mW in the clock tree | r19 |
| DRC, LVS | clean | clean | r19 |
| Size | about 51,000 cells planned (first estimate 36,000), at most 72,000 | 50,804 synthesized (48,037 logic cells), 70,424 placed | r19 |
| Utilization | 45% at the start | 51.2% routed | r19 |
| Coverage | 90% lines and branches | 99.7% lines, 99.4% branches | r19 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r19 |
| CI time | 20 minutes | 1,109 s in a fresh clone with an empty HOME | commit f663c2b |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement, then `signoff run --early` on the placed database and the floorplan and scan rules (1,109 s in a fresh clone of commit f663c2b) |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off command (both modes, four corners) and every own check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make place` | synthesis to detailed placement in `build/lionrock_spc/` |
| `make cts`, `make detail-route`, `make eco`, `make final`, `make gds` | clock tree, routing, the repair after routing, the final database with fill, and GDS |
| `make handoff` | the hand-off views in `build/lionrock_spc/handoff/`: LEF, Liberty model, netlists, SPEF, SDC (see the integration notes) |
| `make check-scan`, `check-xprop`, `check-clocks`, `check-trunks`, `check-cross-pass`, `floorplan-rules` | the project's own checks |
| `make layout-picture` | a picture of the routed layout for the run records (needs ImageMagick) |
| `make model` | the Murphi models (outside CI) |
| `make model-test` | the reference model's unit tests |

`.ci/run` installs what the run needs and calls `make ci`. `build/` is the output folder; every result is rebuilt
from the committed files, and a stage runs again only when the content of its inputs changes.

## Open items

The pending list (`signoff/pending`) holds each known miss with its figure.

- Trunk wires: the detailed router has no layer range for clock nets and runs short trunk pieces on met1 and met2
  to save vias: 2,709 pieces on 469 of 616 trunk nets in r19 (2,727 in r18). Four attempts are recorded: the clock
  layer range for the global router (r08); the trunks routed first and alone with met1 and met2 blocked away from
  their pins (r09, r14); the tree cells held in place during the repair (r12, r13); and a trunk pass with the
  router's layers set to met3 and met4 (r16, r17). The last one passed `check-trunks` on its detailed route (616
  trunk nets), but left two met3 shorts and six spacing faults between trunk nets at the via stacks of one
  buffer's input and output, which sign-off's routing and LVS checks found, so the release keeps the single
  route. A fifth attempt, on r17's trunk route (r20, a trial outside the flow), gave the 22 nets of those markers
  back to the second pass without their wires: no router marker, 36 trunk faults on 9 of 616 nets, and one met3
  spacing fault against a held trunk's via stack, whose cause is not known (growing the held via boxes did not
  remove it). That is the best
  trunk figure so far, on a detailed route before the repair stage; the clock check and the rest of sign-off were
  not run on it. The repair stage holds the trunks at the default spacing to new wires, not at the rule's double
  spacing.
- A single `make signoff` from one commit in a fresh clone with an empty build folder was not run for release
  1.3. r19 built every stage once from an empty folder, in two `make` steps at two commits whose inputs to the
  stages up to detailed routing are equal (see above). It takes about 3 h 20 min at eight threads.
- In every round of the repair stage the held trunk net `clk_core_tap_5_54_out` met a router marker and was routed
  again in the marker session. The cause was not traced.
- Setup margin: +0.061 ns at ss in r19 (+0.199 ns in r13), on the register read multiplexer
  (`u_regs.access_addr[4]` to `u_regs.rdata_q[24]`). The capture clock arrives 0.37 ns before the launch clock
  (2.848 against 3.219 ns, behind the centre buffers `clk_core_centre_7` and `_8`), and the data path crosses the
  die through 15 buffers. The margin fell from r13 to r15, when the trunk rule reached 38 more clock nets and the
  routes changed from the tree stage on.
- Size: the first estimate was about 36,000 cells. The design synthesizes to 50,804 cells, because the arithmetic
  is mapped for delay (a full adder takes about 1.2 ns at the aged slow corner, and area recovery misses timing in
  the dv subtract and the cross lane's sum, run r01) and because it holds 11,052 flops against about 8,500
  planned. The specification now plans about 51,000 cells, under the ceiling of 72,000.
- Power: 128.8 mW (r19) against the plan's estimate of about 40 mW. The SRAMs' share (68.4 mW) rests on their
  typical-only view, and the clock tree takes 41.0 mW for its clkbuf_16 leaves and 3,172 clock gates. The placed
  cells (70,424) come within 1,600 of the ceiling of 72,000.
- Mutants that survive: `u_state.e2_write` never reset, and `u_sequencer.transfer` stuck at 1. Neither can change
  an output that the interface defines: the reset lasts at least three clock edges, which reload `e2_write` from a
  register held in reset, and a last beat is taken at the earliest one cycle before the end slot, where the frame
  registers load the same values either way.
- The descriptor fetch-ahead queue fills only when a rule index is rewritten between a short frame's admission and
  its start (bench `test=cross`); other legal traffic never fills it.
- The locked limits hold the size to at most 72,000 cells, and the requirements' figure of about 36,000 was an
  estimate, so the size check is looser than that figure.
