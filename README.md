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
(run 11, commit 278c312, with the route repair of commit 8954302 and the
pending rows of commit 466a11d) built both revisions to GDS with their
hand-off views, ran the sign-off command on both and every own script.
Both revisions give SIGNOFF OPEN (26 checks passed in each): setup misses by 0.188 ns on 2 endpoints,
hold at tt by 0.007 ns on 1, 17 pins are over the slew and 3 over the
capacitance limit, and KLayout finds one npc.2 marker; revision B also has
4 nets over the antenna ratio. Every miss stands in `signoff/pending` with
its figure and cause. Release 1.0 is not declared. The sign-off command
`signoff` is a required tool of the project (see "Tools").

## Targets and results

Figures are from run 11 (`runs/r11_signoff.rst`, `runs/signoff.csv`).
Run 09 (`runs/r09_clean_repair.rst`, commit e8f6c1f) met setup and hold
at every corner on an earlier flow. SRAM timing, power and IR drop rest on
the kit's typical-only SRAM models, so those figures are estimates.

| target (specification) | revision A | revision B | closed |
|---|---|---|---|
| 81 MHz, setup at ss 1.60 V 100 C with 5% OCV and 0.37 ns uncertainty | func: WNS -0.188 ns, TNS -0.362 ns (2 endpoints) at ss; +2.971 ns at tt, +4.041 ns at ff. shift: +4.641 ns at ss. Run 09: +0.025 ns at ss | func: -0.188 ns at ss (2 endpoints); shift +3.08 ns at ss in run 09 | no |
| hold at ss and ff | +0.139 ns at ss, +0.017 ns at ff, -0.007 ns at tt (1 endpoint), in both modes. Run 09: +0.033 ns or more at every corner | -0.015 ns at tt (1 endpoint), met at ss and ff | no |
| slew, capacitance, fanout | 17 slew and 3 capacitance pins over at ss (run 09: 69 and 7); fanout passes | 52 slew and 10 capacitance pins over at ss | no |
| antennas | 0 nets over the ratio | 4 nets rerouted by the ECO | A yes, B no |
| clock slew | 0 of 11,670 clock pins over 150 ps at tt (worst 121.3 ps); clk skew 0.71 ns at ss (run 09: 1.68 ns; no limit) | as A | yes |
| port budgets and skew at port registers | pass; port-register skew at ss 0.306 ns on clk (limit 0.5) and 0.468 ns on ring_clk (limit 1.5) | pass | yes |
| throughput one pair per clock | 1.0000 pairs per clock | 1.0000 pairs per clock | yes |
| latency at most one line + 72 clocks, constant | line + 72 in every run, spread 0, also at 15 and 17 directions | line + 72, spread 0 | yes |
| about 35,000 cells, 9 to 17 directions | 50,223 synthesized at 9 directions (the nearest); 57,722 placed cells after repair, tree and antenna cells, 0.634 mm2 | same cells as A | size passes |
| 46% of the free area, outline fixed at RTL freeze | 42.2% at global placement (the check's database), 44.7% placed in run 06; die 2,948.48 x 1,474.24 um, 4,346,767 um2 against the 4,346,800 um2 goal | same outline | within the band when placed; the global-placement row is listed |
| static IR drop 3% per rail | 0.033% per rail (estimate, fed over all met5 pin shapes) | 0.033% (estimate) | yes |
| DRC, LVS | 1 KLayout marker (npc.2 between an and2_0 and an o21ai_1; 0 in run 09); LVS clean | the same marker; LVS clean | no |
| routing on met1 to met4 | 0 router violations, 3.11 m of wire | 0 router violations | yes |
| RTL against the netlist, equivalence | pass | pass; ECO netlist proved equal to the synthesized revision B RTL | yes |
| spares 3 to 4% of cell area, every cell within 150 um | 3.47% at global placement, worst 110.0 um | 1 spare cell for change 1, 25 for change 2 | yes |
| metal-only revision B, base layers equal to A | | 0 differences on the 30 layers below mcon (run 09 and run 11) | yes |
| eight balanced scan chains | 8 chains of 1,458 or 1,459 flops, 11,669 scan flops; shift simulation passes | same chains | yes |
| bench, coverage 90%, mutants | pass; 98.9% lines, 98.3% branches; 29 of 30 and 16 of 20 mutants caught, the survivors explained in `doc/verification.rst` | pass on the patched RTL | yes |
| power | 152.4 mW on the workload at tt (estimate) | about the same (estimate) | no limit |

What is open, and why. The route repair now ends with 0 routing
violations and keeps rerouted nets inside their earlier guides, but its
rerouting still costs setup on the path from `u_prev_field.u_fetch.mux_bank`
to the prefetch buffer's write data (+0.053 ns before rerouting, -0.188 ns
after) in run 11, while run 09 kept +0.025 ns. Hold at tt is not among the
corners that the flow repairs. The slew misses fell from 69 to 17 with
repeaters on nets over 1 mm at global route; the npc.2 marker comes from a
cell that the kit lists as DRC-prone (and2_0, on the kit's DRC exclusion
list for sky130_fd_sc_hd together with buf_16, clkdlybuf4s15_1 and some
others that the flow still uses). Revision B's jumper repair finds its
antenna violations but inserts no jumper, and a metal-only change cannot
add a diode, so spare diodes in revision A's clusters are the likely fix.
The design is not signed off, and release 1.0 is not declared.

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
floorplan and spare checks. From a fresh clone with an empty `HOME`, `bash .ci/run` took 8 min 49 s (commit e3fd699). Detailed placement repair and everything after it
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
