# Sahand-DOC

Sahand-DOC is the dropout compensator of a four-deck analog-tape ingest
processor. The four genlocked decks arrive as one interleaved 4:2:2 stream on
an 81 MHz clock. For every luma sample the block decides from the deck's RF
flag and an image detector whether it is a dropout, and replaces such pairs
with the repaired line above, the motion-compensated previous field (fetched
over an AXI4 read port) or a directional interpolation, switched with
hysteresis and a four-step crossfade. A repaired pair leaves exactly one line
period plus 72 clocks after it entered. The block is one flat level on
sky130hd with ten kit SRAMs, and carries the host's 137-wire pass-through bus
from its west edge to its east edge.

![Routed layout](runs/routed.png)

The design is described in `doc/plan.rst` (the specification), the ports and
registers in `doc/interface.rst`, verification in `doc/verification.rst` and
the review of the plan in `doc/design_review.rst`.

**Status: not signed off.** `make signoff` from a clean checkout (run 07:
routed at commit 1a50c5b, then pulled to commit 1f3e236 for the post-route
stages in the same build folder) built both revisions to GDS with their hand-off views and
ran the sign-off command on both. Revision A: SIGNOFF FAIL, 25 checks
passed, failed: slack (hold, which the run's `signoff/pending` did not yet
list); open: antenna, clocks, electrical. Revision B: SIGNOFF FAIL, 26 checks passed (the frozen check among them: ports, placement, base layers, pins, pin order, outline and clock sinks unchanged), failed: antenna, slack, clocks, electrical, none of which was listed yet; the base-layer XOR found 23 li1 differences. Each
miss now stands in `signoff/pending` with its figure. The sign-off command
`signoff` is a required tool of the project (see "Tools").

## Targets and results

Figures are from run 07 (`runs/r07_route_repair.rst`, `runs/signoff.csv`,
commit 1f3e236). Every own script passed in that run except revision B's
base-layer XOR. SRAM timing, power
and IR drop rest on the kit's typical-only SRAM models, so those figures
are estimates.

| target (specification) | revision A | revision B | closed |
|---|---|---|---|
| 81 MHz, setup at ss 1.60 V 100 C with 5% OCV and 0.37 ns uncertainty | func: WNS -0.912 ns, TNS -5.657 ns (21 endpoints) at ss; +3.068 ns at tt, +4.092 ns at ff. shift: +4.273 ns at ss | func: -0.912 ns at ss (21 endpoints), +3.068 tt, +4.092 ff; shift +2.690 at ss | no |
| hold at ss and ff | -0.091 ns at ss, -0.093 ns at tt, -0.072 ns at ff, in both modes | -0.088 ns at ss, -0.092 tt, -0.072 ff | no |
| slew, capacitance, fanout | 362 slew and 41 capacitance pins over at ss; fanout passes | 403 slew and 50 capacitance pins over at ss | no |
| antennas | 1 net over the ratio (a tie net at an SRAM's `csb1`) | 6 nets (A's tie net and 5 spare nets of the ECO) | no |
| clock slew | 17 of 11,672 clock pins over 150 ps at tt (worst 413.0 ps); clk skew 1.40 ns at ss (no limit) | 17 pins, 413.0 ps, as in A | no |
| port budgets and skew at port registers | pass; port skew 0.405 ns at ss (limit 0.5) | pass; 0.404 ns | yes |
| throughput one pair per clock | 1.0000 pairs per clock | 1.0000 pairs per clock | yes |
| latency at most one line + 72 clocks, constant | line + 72 in every run, spread 0, also at 15 and 17 directions | line + 72, spread 0 | yes |
| about 35,000 cells, 9 to 17 directions | 50,223 synthesized at 9 directions (the nearest); 57,806 placed cells after repair, tree and antenna cells, 0.626 mm2 | same cells as A | size passes |
| 46% of the free area, outline fixed at RTL freeze | 42.2% at global placement (the check's database), 44.7% placed in run 06; die 2,948.48 x 1,474.24 um, 4,346,767 um2 against the 4,346,800 um2 goal | same outline | within the band when placed; the global-placement row is listed |
| static IR drop 3% per rail | 0.033% per rail (estimate, fed over all met5 pin shapes) | 0.033% (estimate) | yes |
| DRC, LVS | 0 KLayout markers; LVS clean | 0 KLayout markers; LVS clean | yes |
| routing on met1 to met4 | 0 router violations, 3.13 m of wire | 0 router violations, 3.14 m | yes |
| RTL against the netlist, equivalence | pass | pass; ECO netlist proved equal to the synthesized revision B RTL (11,480 registers) | yes |
| spares 3 to 4% of cell area, every cell within 150 um | 3.45% at global placement, worst 109.3 um | 1 spare cell for change 1, 25 for change 2 | yes |
| metal-only revision B, base layers equal to A | | 23 differences on li1 (mcon via enclosures at spare pins), every other layer below mcon equal | no |
| eight balanced scan chains | 8 chains of 1,458 or 1,459 flops, 11,671 scan flops | same chains | yes |
| bench, coverage 90%, mutants | pass; 29 of 30 and 16 of 20 mutants caught, the five survivors explained in `doc/verification.rst` | pass on the patched RTL; coverage 99.1% lines, 98.4% branches; 29 of 30 and 16 of 20 mutants | yes |
| power | 150.5 mW on the workload at tt (estimate) | 150.5 mW (estimate) | no limit |

Run 08 (`runs/r08_repair_guides.rst`, commits af4c4bd to 75cc32b) did not
reach sign-off. Wire repair to 80% of the limits at global route and clock
leaves cut at the tree stage brought the routed design to -0.169 ns at ss,
+0.011 ns hold at ff, 64 slew and 9 capacitance pins (run 07: -0.203 ns,
-0.008 ns, 1,009 and 212). Its route repair, which now keeps each rerouted
net inside the guides of its earlier routing, read +0.052 ns setup and
+0.033 ns hold before rerouting, but left 4 and then 8 spacing violations
at two flop pins and stopped in the global route of its third round, so
the table below still comes from run 07.

What is open, and why. The route repair stage, now in the chain before
`make final`, cut slew pins from 1,009 to 362, capacitance pins from 212 to
41, antenna nets from 61 to 1 and clock-slew pins from 32 to 17, but it
lost setup (-0.203 to -0.912 ns) and hold (-0.008 to -0.093 ns). The nets it
routed again came out longer than before (one went from 319 to 2,307 um),
because the global router counts the other nets' wires as full tracks and
sends a rerouted net round them, and the clock leaves it split had no wire
while hold was repaired. Run 08 moved the splits to the tree stage and
keeps rerouted nets in their earlier guides; a clean route repair round,
then sign-off of both revisions, is the next work. Revision B
uses 1 spare cell for change 1 and 25 for change 2 and routes clean, but 5
of its rerouted spare nets break the antenna rule, and the mcon vias that
its routing adds or moves at spare pins leave 23 slivers of li1 enclosure
that differ from revision A (5 to 60 nm wide), so its base layers are not
yet identical below mcon. The design is not signed off, and release 1.0 is
not declared.

## RTL freeze

The RTL is frozen at commit 2046f11 (the last change to `rtl/`). The outline
is fixed at 2,948.48 x 1,474.24 um (4.347 mm2) with 10 um halos, the size
at which the placed cell area of the first full pass fills 46% of the free
area (`runs/r05_outline.rst`, review rows F6 to F12). Synthesis now maps
register arrays word by word and gives every flop a zero start value, so
that the RTL-to-netlist comparison can pair every register; that is a
synthesis setting, not an RTL change.

### Own checks

| check | what it holds | seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, halos and island clearances, pin sides and pass-through order, macro orientation, routing layers, scan flops and chains | a database with one scan input cut; cells inside halos; unstitched chains; a missing database |
| `scripts/check_spares.tcl` | spare share of cell area, reach of every cell, spare flops on clock, reset and chains | no spares; cells over 150 um from a spare |
| `scripts/latency_sizes.sh` | bench latency at 15 and 17 directions (9 is the bench's own size) | a copy of the RTL with one more padding stage |
| `scripts/scan_shift.sh` | a marker and 2,922 PRBS bits shift through each of the eight chains of a gate-level netlist in shift mode; lengths balanced and adding up to the scan flops | a netlist with one chain link cut; one with two links swapped |
| `scripts/x_check.sh` | four-state Icarus run from an unknown start: no unknown on a control output, a valid data output or an SRAM select, enable or address after reset | copies of the RTL with the reset of `vec_count` or of `rep_valid` removed |
| `scripts/clock_report.tcl` | record of insertion delay, skew and slew over every register and SRAM clock pin, per clock and corner | the placed database, which has no tree |
| `scripts/pin_table.tcl` | every signal pin on its edge, `pt_out` bit i at the height of `pt_in` bit i; writes `doc/pins.rst` | a database with one pass-through pin moved, one with two swapped, one pin without a shape |
| `scripts/check_eco_spares.tcl` | revision B uses at most 30 spare cells per change and adds, removes, moves or resizes no cell | an ECO variant with 31 cells for one change; one filler moved by a site |
| `scripts/xor_base_layers.py` | revision B's GDS equals revision A's on every layer below mcon | a GDS with one cell moved by 0.46 um; a missing file |

A miss of an own check stands in `signoff/pending` under a key without a
colon, and `make check` fails on any miss that is not listed there.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `sahand_doc` |
| `tb/` | self-checking testbench and behavioural SRAM models |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated cases (stimulus, events, expected output) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow for OpenROAD and Yosys, driven by the Makefile |
| `scripts/` | the project's own checks (floorplan, spares, sizes) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | plan, interface, verification, design review |

## Tools

The flow needs the tools of this machine's image: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and the sky130A PDK
with `sky130_sram_macros` under `$PDK_ROOT`, and OpenROAD-flow-scripts'
sky130hd platform under `$FLOW_HOME` (technology and cell LEFs). Sign-off is
the installed `signoff` command, which the project needs and does not
contain.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/sahand_doc.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement (with scan flops, chains, spares and a
final legalization), `signoff run --early` on that database and the
floorplan and spare checks. From a fresh clone with an empty `HOME` it took
1,116 s (commit a68ec6a), and CI passed in 913 s on commit 1a50c5b. Detailed placement repair and everything after it
belong to `make signoff`. Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `global`, `place`, `cts`, `groute`, `route` | one stage each, redone when the content of its inputs (and the thread count) changes |
| `make route-repair` | the routed database's SPEFs in sessions of their own, then size-only slew, capacitance and setup repair, hold buffers and diodes on the nets over the antenna ratio, with the changed nets routed again inside the guides of their earlier routing; `final` reads its output |
| `make pins` | `doc/pins.rst`, the pin table, from the global-placement database |
| `make revb-sources`, `revb-synth`, `revb-eco`, `revb-gds`, `revb-handoff`, `revb-spares-check`, `revb-xor` | revision B: the patched RTL and bench, its synthesis, the metal-only ECO on revision A's final database, its GDS and hand-off views in `build/revb`, the spare count per change and the base-layer XOR (`eco/revb.mk`) |
| `make final`, `gds`, `handoff` | final database and netlists, GDS, and the hand-off views (SPEF and Liberty per corner, SDC per mode, abstract LEF) in `build/sahand_doc/handoff` |
| `make -j3 signoff` | everything from a clean checkout to GDS for both revisions, the sign-off run on both and every own check; hours long, outside CI |
| `make clocks`, `scan-shift`, `x-check` | the clock record, the scan shift simulation and the four-state run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make sizes` | bench latency at 15 and 17 directions |
| `make image` | picture of the placed design, `build/sahand_doc/placed.png` |

Build outputs go to `build/`, which may be a link to a cache folder.
