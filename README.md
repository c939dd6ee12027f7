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

**Status: not signed off.** The last `make signoff` from a clean checkout
(run 12, commit e62add6, with the flow files of commit c5e140e from the
route repair on) built both revisions to GDS with their hand-off views, ran
the sign-off command on both and every own script. Revision A meets setup
and hold at every corner in both modes, with 0 antenna nets, 0 slew pins
and 0 DRC markers. Both revisions give SIGNOFF OPEN with these listed
misses: 4 clock pins at 155 ps against 150 ps at tt and one pin 0.47 fF
over its capacitance limit; revision B also has 18 slew and 2
capacitance pins on its spare gates, and its sticky-flag change uses 31
spare cells (24 gates and flops and 7 antenna diodes) against 30, so `make
signoff` ends with that check failed. Every miss stands in `signoff/pending`
with its figure and cause. Release 1.0 is not declared. The sign-off command
`signoff` is a required tool of the project (see "Tools").

## Targets and results

Figures are from run 12 (`runs/r12_second_repair_pass.rst`,
`runs/signoff.csv`). SRAM timing, power and IR drop rest on the kit's
typical-only SRAM models, so those figures are estimates.

| target (specification) | revision A | revision B | closed |
|---|---|---|---|
| 81 MHz, setup at ss 1.60 V 100 C with 5% OCV and 0.37 ns uncertainty | func: +0.096 ns at ss, +2.911 ns at tt, +4.001 ns at ff; shift: +4.027 ns at ss | func: +0.096 ns at ss; shift: +3.539 ns at ss | yes |
| hold at ss and ff (and tt) | +0.150 ns at ss, +0.031 ns at tt, +0.030 ns at ff, in both modes | +0.150, +0.031, +0.028 ns | yes |
| slew, capacitance, fanout | 0 slew pins; 1 capacitance pin over at ss (39.85 fF against 39.38 fF); fanout passes | 18 slew and 2 capacitance pins over at ss, on the spare gates of the sticky flags | no |
| antennas | 0 nets over the ratio | 0 nets (7 spare diodes attached by the ECO) | yes |
| clock slew | 4 of 11,676 clock pins over 150 ps at tt (worst 155 ps); clk skew 1.07 ns at ss (no limit) | the same 4 pins (156 ps) | no |
| port budgets and skew at port registers | pass; port-register skew at ss 0.357 ns on clk (limit 0.5) and 0.501 ns on ring_clk (limit 1.5) | pass | yes |
| throughput one pair per clock | 1.0000 pairs per clock | 1.0000 pairs per clock | yes |
| latency at most one line + 72 clocks, constant | line + 72 in every run, spread 0, also at 15 and 17 directions | line + 72, spread 0 | yes |
| about 35,000 cells, 9 to 17 directions | 50,161 synthesized at 9 directions (the nearest); 57,772 placed cells after repair, tree and antenna cells, 0.629 mm2 | same cells as A | size passes |
| 46% of the free area, outline fixed at RTL freeze | 42.2% at global placement (the check's database), 44.7% placed in run 06; die 2,948.48 x 1,474.24 um, 4,346,767 um2 against the 4,346,800 um2 goal | same outline | within the band when placed; the global-placement row is listed |
| static IR drop 3% per rail | 0.033% per rail (estimate, fed over all met5 pin shapes) | 0.033% (estimate) | yes |
| DRC, LVS | 0 KLayout markers; LVS clean | 0 markers; LVS clean | yes |
| routing on met1 to met4 | 0 router violations, 3.14 m of wire | 0 router violations | yes |
| RTL against the netlist, equivalence | pass | pass; ECO netlist proved equal to the synthesized revision B RTL | yes |
| spares 3 to 4% of cell area, every cell within 150 um | 3.48% at global placement, worst 108.7 um | 1 spare cell for change 1; 31 for change 2 (24 gates and flops, 7 diodes) against 30 | A yes, B no |
| metal-only revision B, base layers equal to A | | 0 differences on the 30 layers below mcon | yes |
| eight balanced scan chains | 8 chains of 1,459 or 1,460 flops, 11,675 scan flops; shift simulation passes | same chains | yes |
| bench, coverage 90%, mutants | pass; 98.9% lines, 98.3% branches; 29 of 30 and 16 of 20 mutants caught, the survivors explained in `doc/verification.rst` | pass on the patched RTL | yes |
| power | 152.7 mW on the workload at tt (estimate) | about the same (estimate) | no limit |

What is open, and why. Setup and hold closed once the route repair got a
second pass on the extracted parasitics of its own first pass: rerouting in
the first pass had cost run 11 0.24 ns of setup that it could not see.
The four slow clock pins sit on a leaf behind a clkbuf_16 that the tree
stage did not cut, because it read under its threshold on placement
estimates; the fix is in the tree stage and needs a run from the tree on.
The one capacitance pin is 0.47 fF over in the sign-off extraction and
under in the flow's own. Revision B's sticky flags sit about 1 mm from the
history, whose signals they read, so long nets on spare gates give its
slew misses and need antenna diodes; with the diodes counted the change
uses 31 spare cells. A probe on run 11's database that formed the set
condition next to the history needed 28 cells before any diode and 33 with
them; its slew was not measured. The design is not signed off, and release 1.0 is not
declared.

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
floorplan and spare checks. From a fresh clone with an empty `HOME`, `bash .ci/run` took 6 min 9 s (commit 9b979f1). Detailed placement repair and everything after it
belong to `make signoff`. Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `global`, `place`, `cts`, `groute`, `route` | one stage each, redone when the content of its inputs (and the thread count) changes |
| `make route-repair` | two passes, each on the SPEFs (ss, tt, ff) of its input extracted in sessions of their own: size-only slew, capacitance, clock-slew and setup repair, hold buffers at ss, tt and ff, and diodes on the nets over the antenna ratio, with the changed nets routed again inside the guides of their earlier routing; the first pass works on the routed database, the second on the first's result, and `final` reads the second |
| `make pins` | `doc/pins.rst`, the pin table, from the global-placement database |
| `make revb-sources`, `revb-synth`, `revb-eco`, `revb-gds`, `revb-handoff`, `revb-spares-check`, `revb-xor` | revision B: the patched RTL and bench, its synthesis, the metal-only ECO on revision A's final database, its GDS and hand-off views in `build/revb`, the spare count per change and the base-layer XOR (`eco/revb.mk`) |
| `make final`, `gds`, `handoff` | final database and netlists, GDS, and the hand-off views (SPEF and Liberty per corner, SDC per mode, abstract LEF) in `build/sahand_doc/handoff` |
| `make -j3 signoff` | everything from a clean checkout to GDS for both revisions, the sign-off run on both and every own check; hours long, outside CI |
| `make clocks`, `scan-shift`, `x-check` | the clock record, the scan shift simulation and the four-state run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make sizes` | bench latency at 15 and 17 directions |
| `make image` | picture of the placed design, `build/sahand_doc/placed.png` |

Build outputs go to `build/`, which may be a link to a cache folder.
