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

![Placed layout](runs/placed.png)

The design is described in `doc/plan.rst` (the specification), the ports and
registers in `doc/interface.rst`, verification in `doc/verification.rst` and
the review of the plan in `doc/design_review.rst`.

**Status: not signed off.** The block is placed but not yet routed; see
"Targets and results" and `signoff/pending`. The sign-off command `signoff`
is a required tool of the project (see "Tools").

## Targets and results

Figures are from the runs named in `runs/index.rst` at commit ccf59be or
the bench at 9 directions. SRAM timing rests on the kit's typical-only
models, so every SRAM path figure is an estimate.

| target (specification) | measured | run |
|---|---|---|
| 81 MHz, setup at ss 1.60 V 100 C with 5% OCV and 0.37 ns uncertainty | placed, ideal clocks: WNS -0.151 ns, TNS -2.6 ns (within the 5% allowed before the clock tree) | r03 |
| hold at ss and ff | placed, ideal clocks: +0.155 ns at ff; not yet with a clock tree | r03 |
| throughput one pair per clock | 1.0000 pairs per clock | bench `workload` |
| latency at most one line + 72 clocks, constant | line + 72 in every run, spread 0, also at 15 and 17 directions | bench, `scripts/latency_sizes.sh` |
| about 35,000 cells, 9 to 17 directions | 50,229 synthesized at 9 directions (the nearest), 52,044 placed | r01, r03 |
| 46% of the free area | 42.1% (open, fixed with the outline at RTL freeze) | r03 |
| spares 3 to 4% of cell area, every cell within 150 um | 3.76%, worst 109.5 um | r03 |
| eight balanced scan chains | 8 chains of 1,460 or 1,461 flops, 11,682 scan flops | r02, r03 |
| bench, coverage 90%, mutants 85% / 70% | bench pass; coverage 98.9% of lines, 98.3% of branches; 29 of 30 and 16 of 20 mutants caught | `signoff run --only lock,design,bench,mutants,coverage` |
| static IR drop 3% per rail | not run (no routed database yet) | |
| clock tree, routing, DRC, LVS, antennas, full sign-off | not run | |

What is closed: the specification and review table, the RTL at size with its
testbench, reference model and mutants, the floorplan with all ten SRAMs, scan
flops, clock gates and spare clusters, and placed timing within 5% of the
period. What is open: the clock tree, routing, GDS, every layout and deck check
of the sign-off command, the utilization target, and RTL freeze.

### Own checks

| check | what it holds | seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, halos and island clearances, pin sides and pass-through order, macro orientation, routing layers, scan flops and chains | a database with one scan input cut; cells inside halos; unstitched chains; a missing database |
| `scripts/check_spares.tcl` | spare share of cell area, reach of every cell, spare flops on clock, reset and chains | no spares; cells over 150 um from a spare |
| `scripts/latency_sizes.sh` | bench latency at 15 and 17 directions (9 is the bench's own size) | a copy of the RTL with one more padding stage |
| `scripts/scan_shift.sh` | a marker and 2,922 PRBS bits shift through each of the eight chains of a gate-level netlist in shift mode; lengths balanced and adding up to the scan flops | a netlist with one chain link cut; one with two links swapped |
| `scripts/x_check.sh` | four-state Icarus run from an unknown start: no unknown on a control output, a valid data output or an SRAM select, enable or address after reset | copies of the RTL with the reset of `vec_count` or of `rep_valid` removed |
| `scripts/clock_report.tcl` | record of insertion delay, skew and slew over every register and SRAM clock pin, per clock and corner | the placed database, which has no tree |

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
the flow through placement, `signoff run --early` on the placed database and
the floorplan check. Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `place` | one stage each, redone when the content of its inputs changes |
| `make cases` | regenerates `tests/cases/` from the model |
| `make sizes` | bench latency at 15 and 17 directions |
| `make image` | picture of the placed design, `build/sahand_doc/placed.png` |

Build outputs go to `build/`, which may be a link to a cache folder.
