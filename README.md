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

**Status: release 1.5's revision A is signed off, its revision B is not.
Release 1.4 is signed off, revisions A and B, with one defect that
release 1.5 repairs.** A field start pair in the clock after `LINE_PAIRS`
changed, or the first pair taken after a core reset, took the new line
length with the old length in groups, and that deck's whole field was
read from the wrong raw-store places (the design review's row D9; every
release up to 1.4 has it). Release 1.5's revision A was laid out again
from synthesis in run 41 (`runs/r41_release_1_5.rst`), and a timing ECO
after the second route repair mended the one net that failed there (run
42, `runs/r42_timing_eco.rst`). Run 44 built revision A again from an
empty build folder at a28bf6d, whose revision A files are those of
6d87751, at 8 threads: SIGNOFF PASS (29 passed), every own script passes,
and the 17 figures that the sign-off run writes to `runs/signoff.csv` are
run 42's, unchanged. The last finished layout of revision B is run 42's,
of 663bd9b: its second change uses more spare cells than its 30 and it
leaves nets over the antenna ratio, so revision B of release 1.5 has not
passed sign-off. The misses stand in `signoff/pending`. Run 44's revision
B (the ECO of 6d87751) had 0 antenna nets and 1 and 29 spare cells, but
the stage after the ECO (`flow/eco_revb_limits.tcl`) stopped with net
`_11939_` of revision A over its driver's capacitance limit at ss (121.30
fF against 115.37 fF after its last route), so that layout has no final
database and was not signed off (`runs/r44_release_1_5.rst`). The ECO
and the stage are described in the plan's section "Revision B".
Releases 1.1 (run 21, commit 905e478), 1.2 (run 32, commit f605716), 1.3
(run 36, commit 1367cf9) and 1.4 (run 39, commit 5c70b1c) stay as they
were built, with their defects. The sign-off command `signoff` is a
required tool of the project (see "Tools").

## Release 1.5

Release 1.5's RTL is release 1.4's with one change at commit af77fb9: the
capture forms the line length in groups from the `GEOMETRY` register, so
every copy that a field start takes changes in the same clock. The
`geometry` case's second and third scenarios test it (a1c7ed8). They fail on
release 1.4's capture (7,834 misses) and pass on af77fb9, and every other
case passes. Run 41 built revision A from an empty build folder at
af77fb9, at 8 threads. Its second route repair swapped two inputs of one
gate, and the moved net was routed again inside stale guides at four
times its capacitance, so setup missed by 0.852 ns. The flow now has a
timing ECO stage after the second route repair (`flow/timing_eco.tcl`,
cb54e69), which only sizes cells on the extracted parasitics and routes
the changed nets inside the box of their pins. Run 42 is one `make -k -j3
signoff` in a clean checkout of 663bd9b on run 41's stage databases, so
only the timing ECO and what follows it ran. CI (`bash .ci/run`, empty
`HOME`) passes at 663bd9b in 21 min 15 s. Run 44 built revision A again
from an empty build folder at a28bf6d with the same sign-off figures, and
CI passes at a28bf6d in 21 min 7 s. SRAM timing, power and IR drop
rest on the kit's typical-only SRAM models, so those figures are
estimates.

| target | revision A (run 42) | revision B (run 42) | met |
|---|---|---|---|
| the defect repaired, with a test that fails on release 1.4's RTL | `geometry`'s second and third scenarios | the same bench on the patched RTL (`revb_geometry`) | yes |
| setup at ss 1.60 V 100 C with 5% OCV, TNS 0 | func +0.401 ns (the fetch engine's `beat_write[7]` to `window_old[43]`), tt +3.095, ff +4.125; shift +3.477 ns at ss | func +0.401 ns, tt +3.094, ff +4.125; shift +3.305 ns at ss (`ring_hold_address[1]` to `ring_ack_data[17]`) | yes |
| hold at ss and ff | +0.207, +0.076 and +0.039 ns at ss, tt and ff, both modes | +0.207, +0.076 and +0.039 ns | yes |
| slew, capacitance, fanout, antennas | 0 pins over at any corner (worst capacitance `_48388_/Y` 45.85 fF against 47.62 fF, worst slew a raw store's `addr0[8]` at 1.422 ns against 1.5 ns); 0 antenna nets | slew, capacitance and fanout as A's; 2 nets over the antenna ratio on met3: `revb_word_full` 3,647.6 against 3,205.2 (with three spare diodes), `_21682_` of A 472.8 against 400 | B no |
| clocks | `clk` mean arrival 3.380 ns at ss, register skew 0.801 ns with the SRAM pins; clock slew at most 145.7 ps; port-register skew 0.419 ns (`clk`), 0.696 ns (`ring_clk`) | same tree, frozen | yes |
| bench, coverage 90%, mutants | 12 of 12 runs, gate-level runs pass; 99.10% lines, 98.62% branches; 29 of 30 and 16 of 20 mutants (the same five survivors) | 12 of 12 runs on the patched RTL, gate-level runs pass; 99.10% lines, 98.47% branches; 29 of 30 and 16 of 20 mutants | yes |
| cells, utilization 44% to 48% | 52,471 synthesized (limit 70,000), 59,902 placed, 0.657 mm2; 47.8% of 1.199 mm2 at global placement | same cells | yes |
| IR drop, DRC, LVS, routing | 0.033% per rail (estimate); 0 KLayout markers; LVS clean; 0 router violations, 3.266 m of wire | 0.033% (estimate); 0 KLayout markers; LVS clean; 0 router violations, 3.275 m | yes |
| scan, spares | 8 chains of 1,567 or 1,568 flops, shift simulation passes; spares 3.49%, worst reach 104.7 um | change 1 on 1 spare cell, change 2 on 36 (7 of them diodes, limit 30), 2 diodes on nets of A | B no |
| metal-only revision B, equivalence | | 0 differences on the 30 layers below mcon; no cell added, removed, moved or resized; equivalence with the patched RTL, the RTL comparison and the sticky-flag check pass | yes |
| latency, throughput | line + 72 at 9 and 17 directions, spread 0; 1.0000 pairs per clock | line + 72, spread 0 | yes |
| power on the workload at tt (estimate) | 154.7 mW; clock network 32.6 mW by `make clock-power` | 154.7 mW | no limit |
| four-state check, scan shift, own scripts | pass | | yes |
| sign-off | SIGNOFF PASS (29 passed); `--release` SIGNOFF PASS (30 passed) | SIGNOFF FAIL, 29 passed, antenna failed | A yes, B no |

The revision B column is run 42's, the last finished layout of revision
B, at 663bd9b: its ECO ends with two nets over the antenna ratio and 36
spare cells in its second change, and both misses stand in
`signoff/pending`. The ECO of 6d87751 (run 43, `runs/r43_revb_antenna.rst`)
clears both, with 0 antenna nets and 29 spare cells, but its detailed route
also moves nets that it did not change. In run 44 that left `_11939_` of
revision A over its driver's capacitance limit, and neither its revision A
wire (115.53 fF in a trial, against 115.37 fF) nor a route in its pin box
brought it under, since the moved neighbours add coupling. Revision B's
layout with the ECO of 6d87751 is the open work of release 1.5.
`runs/signoff.csv` holds the sign-off figures of revision A (run 42's,
which run 44 repeated) and still release 1.4's of revision B.

Listed weaknesses of the tests, new in release 1.5: the bench stops after
20 misses, so on release 1.4's RTL the standard run shows only the first
reset scenario failing, and the sweep's 3,328 misses were counted with the
limit lifted. The model does not follow the slot phase after a core reset,
so `DECK_ERRORS` and `STATUS.deck` are not checked after these resets. The
clock in which a ring write first holds in the core, which the sweep needs,
is worked out from the ring node's handshake, which the interface leaves
open. Those listed for release 1.4 below stand, except the pass-through
comment, which release 1.5 corrects.

Since run 42 the `geometry` case has a fourth scenario, eight fields of
48 x 2 pairs (the shortest geometry) with previous-field substitutes and a
vector for every block. It catches a one-line fault in the sequencer's
fold test at a field start, which every case passed before because no
case had a field of two lines (`doc/verification.rst`, section "Mutants").
The RTL is unchanged. The scenario passes on the RTL of both revisions, on
revision A's synthesized netlist and, in run 44's sign-off run, on
revision A's final netlist. It has not run on a final netlist of revision
B, since no layout of revision B was finished after it was added.

## Release 1.4

Release 1.4's RTL is frozen at commit 2fe4134 (the deck labels of
41dbc54 and the vector queue of 2fe4134), with revision B's RTL patch
regenerated at c9fdef2 for the moved lines of the top. Run 37 built every
layout stage of revision A from synthesis at c9fdef2, whose design, flow
and ECO files are the release's, and stopped after the second route
repair. Run 38 (`make -k -j3 signoff` at ea49dec on the same build folder)
finished revision A, made revision B's ECO and gave SIGNOFF PASS on both,
but the four-state check failed on its own stimulus, which broke the new
rule for vectors after a core reset. With the stimulus mended, run 39 at
5c70b1c passed every sign-off run and own script. To rebuild the release,
check out 5c70b1c or later, link `build/` to an empty folder and run `make
-k -j3 signoff`. At 8 threads, run 37 took 5 h 17 min to the final
database, run 38 67 min for revision B's ECO, and each sign-off run under
an hour. SRAM timing, power and IR drop rest on the kit's typical-only
SRAM models, so those figures are estimates.

| target | revision A (run 39) | revision B (run 39) | met |
|---|---|---|---|
| the three defects repaired, each with a test that fails on release 1.3's RTL | `realign` (two scenarios), `late_first`'s third scenario (a core reset 43 clocks into a field), `lock_loss`'s fourth to sixth (a deck one line behind, three lines behind after a core reset, one line ahead); the four new scenarios also failed as cases of their own | revision B's list runs `revb_realign`; the vector scenarios pass on B's sources (`revb_late_first`, `revb_lock_loss`) but are not in its list, as release 1.3's were not | yes |
| setup at ss 1.60 V 100 C with 5% OCV, TNS 0 | func +0.679 ns (the vector queue's `vec_head_first` to `req_count[2]`), tt +3.315, ff +4.247; shift +3.237 ns at ss | func +0.679 ns, tt +3.314, ff +4.247; shift +2.837 ns at ss (`ring_hold_address[1]` to `ring_ack_data[18]`) | yes |
| hold at ss and ff | +0.286, +0.110 and +0.038 ns at ss, tt and ff, both modes | +0.283, +0.110 and +0.038 ns | yes |
| slew, capacitance, fanout, antennas | 0 pins over at any corner (worst capacitance 24.57 fF against 25.65 fF, worst slew a repaired store's `addr0[8]` at 1.341 ns against 1.5 ns); 0 antenna nets | the same worst pins; 0 antenna nets | yes |
| clocks | `clk` mean arrival 3.371 ns at ss, register skew 0.663 ns with the SRAM pins; clock slew at most 133.4 ps; port-register skew 0.323 ns (`clk`), 0.500 ns (`ring_clk`) | same tree, frozen | yes |
| bench, coverage 90%, mutants | 12 of 12 runs, gate-level runs pass; 99.10% lines, 98.62% branches; 29 of 30 and 16 of 20 mutants | 12 of 12 runs, gate-level runs pass; 99.10% lines, 98.47% branches; 29 of 30 and 16 of 20 mutants | yes |
| crossings | pass | pass | yes |
| cells, utilization 44% to 48% | 52,611 synthesized (limit 70,000), 59,760 placed, 0.654 mm2; 47.8% of 1.199 mm2 at global placement | same cells | yes |
| IR drop, DRC, LVS, routing | 0.033% per rail (estimate); 0 KLayout markers; LVS clean; 0 router violations, 3.225 m of wire | 0.033% (estimate); 0 markers; LVS clean; 0 router violations, 3.232 m | yes |
| scan, spares | 8 chains of 1,567 flops, shift simulation passes; spares 3.48%, worst reach 107.8 um | change 1 on 1 spare cell (a tie), change 2 on 30 (3 of them diodes); no cell added, removed, moved or resized | yes |
| metal-only revision B, equivalence | | 0 differences on the 30 layers below mcon; equivalence with the patched RTL, the RTL comparison and the sticky-flag check pass | yes |
| latency, throughput | line + 72 at 9 and 17 directions, spread 0; 1.0000 pairs per clock | line + 72, spread 0 | yes |
| power on the workload at tt (estimate) | 154.2 mW (release 1.3: 156.7 mW) | 154.2 mW | no limit |
| four-state check, scan shift, own scripts | pass; the first vector goes out in the earliest clock that the block keeps | | yes |
| CI (`bash .ci/run`, empty `HOME`) | passes at e8b765c in 22 min 14 s | | yes |
| `--release` | SIGNOFF PASS (30 passed) | SIGNOFF PASS (31 passed) | yes |

Listed weaknesses of the tests: the sign-off bench does not hold the
exact clock at which the discards after a core reset end (its cases keep
every `first` two clocks or more away from it); only the four-state check
does, on the RTL. The vector counters of a field that a slot realignment
starts, and the history write-back of a line pair in the pipeline at it,
are not checked. The bench stops after 20 misses, so the folded
`lock_loss` on release 1.3's RTL shows only the first of its new
scenarios failing (each failed on its own before the fold). The flow does
not hold the two pass-through stages at their edges, although the RTL's
comment says the floorplan does; the crossing check's failure on the RTL
before release 1.3's ring-node repair (d694d68) has not been shown;
and revision B's second change has no spare margin (30 of its 30 cells).
Run 40 repeated revision A's stages from an empty build folder through
global route, and every database matched run 37's byte for byte, the
clock tree's included; the repeat of detailed routing is not shown.

## Release 1.3

Release 1.3's figures are from run 36 (`runs/r33_release_1_3.rst`), one
`make -k -j3 signoff` with 8 threads from a clean checkout of commit
6eacd4e. Two fixes of the revision B ECO script were pulled into that
checkout during the run: 6792027 before any revision B stage that reads
the script, and 1367cf9 after the ECO stage's first run ended in a routing
error, after which `make -k signoff-b` ran in the same checkout. Neither
touches anything that revision A's stages read, and revision A was not
built again. To rebuild the release, check out 1367cf9 or later, link
`build/` to an empty folder and run `make -k -j3 signoff`. Detailed routing
does not repeat exactly from run to run (the clock tree stage visits its
taps in an order that changes between runs), so a rebuild gives
figures close to these, not equal. SRAM timing, power and IR drop rest on
the kit's typical-only SRAM models, so those figures are estimates.

| target | revision A (run 36) | revision B (run 36) | met |
|---|---|---|---|
| the five defects repaired, each with a test that fails on release 1.2's RTL | late_first (two scenarios), lock_loss (three), line_cut, arready_hold, the ring-edge probes of resets, `axi_rready` in the bench and the four-state check | the same bench on the patched RTL, 15 of 15 runs | yes |
| setup at ss 1.60 V 100 C with 5% OCV, TNS 0 | func +0.389 ns (the fetch engine's `read_select[0]` to `window_old[41]`), tt +3.302, ff +4.256; shift +3.537 ns at ss | func +0.389 ns, tt +3.302, ff +4.255; shift +2.860 ns at ss (`ring_hold_address[1]` to `ring_ack_data[17]`, the new read path) | yes |
| hold at ss and ff | +0.310, +0.110 and +0.034 ns at ss, tt and ff, both modes | +0.308, +0.110 and +0.033 ns | yes |
| slew, capacitance, fanout, antennas | 0 pins over at any corner (worst capacitance 28.39 fF against 29.31 fF); 0 antenna nets | `_54667_/Y` 48.62 fF against 47.62 fF and 1.518 ns against 1.5 ns at ss in both modes (an `o21ai_1` of A whose net the ECO moved and a spare diode loaded); 0 antenna nets | A yes, B no |
| clocks | `clk` at ss 2.991 / 3.399 / 3.651 ns min / mean / max, register skew 0.500 ns (0.660 ns with the SRAM pins); clock slew at most 134.1 ps; port-register skew 0.195 ns (`clk`), 0.544 ns (`ring_clk`) | same tree, frozen | yes |
| bench, coverage 90%, mutants | 16 of 16 runs pass, gate-level runs pass; 99.09% lines, 98.61% branches; 29 of 30 and 16 of 20 mutants (release 1.1: 29 and 16) | 15 of 15 runs on the patched RTL, gate-level runs pass; coverage and mutants pass | yes |
| crossings | pass; `rst_n` reaches only the release stages of its three synchronizers, nothing unlisted | pass | yes |
| cells, utilization 44% to 48% | 52,366 synthesized (limit 70,000), 59,816 placed, 0.653 mm2; 47.6% of 1.199 mm2 at global placement | same cells | yes |
| IR drop, DRC, LVS, routing | 0.033% per rail (estimate); 0 KLayout markers; LVS clean; 0 router violations, 3.248 m of wire | IR drop passes (estimate); 0 KLayout markers; LVS clean; 0 router violations, 3.257 m of wire | yes |
| scan, spares | 8 chains of 1,560 or 1,561 flops, shift simulation passes; spares 3.46%, worst reach 105.1 um | change 1 on 1 spare cell (a tie), change 2 on 29 (1 of them a diode), 2 diodes on nets of A; no cell added, removed, moved or resized | yes |
| metal-only revision B, equivalence | | 0 differences on the 30 layers below mcon; no cell added, removed, moved or resized; equivalence with the patched RTL, the RTL comparison and the sticky-flag check pass | yes |
| latency, throughput | line + 72 at 9 and 17 directions, spread 0; 1.0000 pairs per clock | line + 72, spread 0 | yes |
| power on the workload at tt (estimate) | 156.7 mW (release 1.2: 154.2 mW); clock network 33.2 mW by `make clock-power` | 156.7 mW (estimate) | no limit |
| `--release` | SIGNOFF PASS (30 passed) | not run to its end, since electrical had failed | A yes, B no |

## Targets and results of release 1.1

Release 1.1's figures are from run 21 (`runs/r21_release_1_1.rst`,
`runs/signoff.csv`), built from commit 905e478. SRAM timing, power and IR
drop rest on the kit's typical-only SRAM models, so those figures are
estimates.

| target (specification) | revision A | revision B | closed |
|---|---|---|---|
| 81 MHz, setup at ss 1.60 V 100 C with 5% OCV and 0.37 ns uncertainty | func: +0.014 ns at ss, +2.868 ns at tt, +3.935 ns at ff; shift: +4.513 ns at ss; TNS 0 | func: +0.014 ns at ss, +2.868 ns at tt, +3.935 ns at ff; shift: +4.269 ns at ss | yes |
| hold at ss and ff (and tt) | +0.206 ns at ss, +0.076 ns at tt, +0.031 ns at ff, in both modes | +0.206, +0.075, +0.031 ns | yes |
| slew, capacitance, fanout | 0 pins over at any corner; worst slew a raw store's `addr0[8]` at 1.332 ns against 1.5 ns, worst capacitance 37.68 fF against 39.38 fF | 0 pins over; worst capacitance 37.69 fF against 39.38 fF | yes |
| antennas | 0 nets over the ratio | 0 nets over the ratio (3 spare diodes) | yes |
| clock slew | 0 clock pins over 150 ps (worst 128.4 ps); clk register skew 1.35 ns at ss (no limit) | worst 129.2 ps | yes |
| port budgets and skew at port registers | pass; worst port-register skew at ss 0.462 ns (`ring_clk`), 0.302 ns (`clk`) | pass, 0.462 ns | yes |
| throughput one pair per clock | 1.0000 pairs per clock | 1.0000 pairs per clock | yes |
| latency at most one line + 72 clocks, constant | line + 72 in every run, spread 0, also at 15 and 17 directions | line + 72, spread 0 | yes |
| about 35,000 cells, 9 to 17 directions | 50,161 synthesized at 9 directions (the nearest); 57,479 placed cells after repair, tree and antenna cells, 0.625 mm2 | same cells as A | size passes |
| 46% of the free area | 45.2% of 1.199 mm2 at global placement (the check's database, band 44% to 48%); die 2,899.52 x 1,449.76 um, 4,203,608 um2 against the 4,346,800 um2 goal | same outline | yes |
| static IR drop 3% per rail | 0.033% per rail (estimate, fed over all met5 pin shapes) | 0.033% (estimate) | yes |
| DRC, LVS | 0 KLayout markers; LVS clean | 0 markers; LVS clean | yes |
| routing on met1 to met4 | 0 router violations, 3.12 m of wire | 0 router violations, 3.13 m | yes |
| RTL against the netlist, equivalence | pass | pass; the ECO netlist is proved equal to the synthesized revision B RTL | yes |
| spares 3 to 4% of cell area, every cell within 150 um | 3.49% at global placement, worst 108.8 um | 1 spare cell for change 1, 28 for change 2 (2 of them diodes), 1 diode on a net the router moved; at most 30 each | yes |
| metal-only revision B, base layers equal to A | | 0 differences on the 30 layers below mcon; no cell added, removed, moved or resized; sticky-flag check pass | yes |
| eight balanced scan chains | 8 chains of 1,458 or 1,459 flops, 11,667 scan flops; shift simulation passes | same chains | yes |
| bench, coverage 90%, mutants | pass; 98.9% lines, 98.3% branches; 29 of 30 and 16 of 20 mutants caught, the survivors explained in `doc/verification.rst` | pass on the patched RTL; 99.1% lines, 98.4% branches | yes |
| power | 152.4 mW on the workload at tt (estimate) | 152.4 mW (estimate) | no limit |

Setup at ss and hold at ff are below release 1.0's (+0.123 ns and
+0.035 ns). The worst path runs from the window's deck select through its
fanout tree, on a denser corridor and with 0.27 ns of clock skew against
it; run 19's record (`runs/r19_release_1_1.rst`) gives the path and the
clock tree, which run 21 repeated exactly.

Release 1.0 (run 17, commit bb98908) is compared with releases 1.1 and
1.2 in the section "Release 1.2", which gives how to rebuild each.

What was open in release 1.0, and why. The outline was fixed at RTL
freeze so that the placed cells of the first full pass filled 46% of the
free area, but the floorplan check reads the global-placement database,
where the cells filled 42.2%. Run 18 tried six smaller outlines, judged
at global route; the 584 um spine at 2,899.52 x 1,449.76 um gives 45.2%
and routes, while the next smaller spine (46.0%) overflowed the strip
south of the history island. That outline is release 1.1's.

## Release 1.2

Release 1.2's figures are from run 32 (`runs/r30_revb_eco.rst`), one
`make -k -j3 signoff` from a clean checkout of commit f605716 with 8
threads; every figure of revision A repeated run 26 (`runs/r25_release_1_2.rst`)
exactly. To rebuild it, check out f605716, link `build/` to an empty folder
and run `make -k -j3 signoff`. Release 1.1 is rebuilt the same way from
905e478, and release 1.0 from bb98908.

| target of the release | release 1.2 (run 32) | met |
|---|---|---|
| setup in `func` at ss at least +0.30 ns, TNS 0 | +0.519 ns (`axi_arready` to `axi_araddr[19]`), TNS 0; tt +3.184, ff +4.166 ns; `shift` +4.356 ns at ss | yes |
| hold at least +0.031 ns at ss, tt and ff, both modes | +0.206, +0.080 and +0.047 ns in `func` and in `shift` (into raw store 2's `din0[21]`) | yes |
| `clk` at ss: register skew at most 0.60 ns, largest insertion at most 4.3 ns | 0.599 ns; 3.034 / 3.393 / 3.687 ns min / mean / max (ff: 1.136 / 1.254 / 1.371, skew 0.234 ns) | yes |
| SRAM clock pins beside the registers | 0.27 to 0.36 ns before the register mean at ss (0.07 to 0.10 at ff); -0.10 to +0.13 ns against the registers each macro talks to; into the macros at least +8.36 ns setup and +0.206 ns hold, out of them at least +3.32 ns setup and +6.03 ns hold | yes |
| setup after placement (ideal clocks) at least +0.60 ns | +1.266 ns | yes |
| detailed routing from +0.30 ns at the tree and global route | +1.100 ns after the tree, +0.342 ns at global route (estimates); run 25 reached detailed routing from +0.047 ns and was stopped | yes |
| clock-network power at tt, no rise without a cause | 31.090 mW against 30.890 mW for release 1.1 (`make clock-power`, default activity, an estimate); the 552 added registers, 60 gate copies and the taps against the delay cells removed | cause given |
| outline, utilization 44% to 48% at global placement | same die; 46.6% of 1.199 mm2 | yes |
| cells under the limit | 51,144 synthesized, 58,290 placed (limit 70,000) | yes |
| spares 3% to 4%, every cell within 150 um | 3.49%, worst 104.3 um | yes |
| eight balanced chains, IR drop, DRC, LVS, antennas | 8 chains of 1,527 or 1,528 flops, shift simulation passes; 0.033% IR drop (estimate); 0 DRC markers; LVS clean; 0 antenna nets | yes |
| latency line + 72 at 9, 15 and 17 directions, one pair per clock | line + 72, spread 0, at all three; 1.0000 pairs per clock | yes |
| locked bench, coverage and mutants no lower | bench passes; lines 99.06% (1.1: 98.89%); branches 98.09% (1.1: 98.27%); 28 of 30 and 16 of 20 mutants (1.1: 29 of 30 and 16 of 20) | no |
| revision B on the new A | change 1 on 1 spare cell and 1 diode, change 2 on 27 cells and 2 diodes, 1 diode on a net of A that the router moved; no cell added, removed, moved or resized; 0 XOR differences below mcon; antennas, electrical limits and slack pass (+0.519 ns setup, +0.046 ns hold); equivalence, RTL comparison and the bench on the final netlist fail on `ring_ack_data[19:16]` (wrong address net); with the fix (ac0a926, trial 9 on run 32's A) they pass, but one moved net of A stays over the antenna ratio and the decode's gate is 14.2 fF over its limit | no |
| one clean-checkout `make signoff`, `--release` on both | run 32 (f605716): revision A SIGNOFF PASS and every own script, `--release` on A passes; revision B SIGNOFF FAIL | no |

| figure | release 1.0 | release 1.1 | release 1.2 (run 32) |
|---|---|---|---|
| die | 2,948.48 x 1,474.24 um, 4.347 mm2 | 2,899.52 x 1,449.76 um, 4.204 mm2 | as release 1.1 |
| setup at ss / hold at ff (A) | +0.123 / +0.035 ns | +0.014 / +0.031 ns | +0.519 / +0.047 ns |
| clk insertion at ss, mean / max / register skew | 4.55 / - / 0.98 ns | 4.26 / 5.31 / 1.35 ns | 3.39 / 3.69 / 0.60 ns |
| utilization at global placement | 42.2% of 1.286 mm2 (listed) | 45.2% of 1.199 mm2 | 46.6% of 1.199 mm2 |
| registers, placed cells, cell area, wire | -, 57,670, 0.629 mm2, 3.14 m | 11,519, 57,479, 0.625 mm2, 3.12 m | 12,071, 58,290, 0.639 mm2, 3.19 m |
| power on the workload at tt (estimate) | - | 152.4 mW | 154.2 mW |
| branches, mutants | - | 98.27%, 29 of 30 and 16 of 20 | 98.09%, 28 of 30 and 16 of 20 |
| revision B spares (change 1 / change 2) | 2 / 25 | 1 / 28 | 2 / 29 |
| sign-off | both SIGNOFF PASS, utilization row listed | both SIGNOFF PASS, nothing listed | A: SIGNOFF PASS; B: SIGNOFF FAIL (equiv, rtl, gatesim) |

## RTL freeze

The RTL was frozen at commit 2046f11 for releases 1.0 and 1.1. For release
1.2 the freeze was lifted for the select stages alone, with the path report
of the plan's section "Timing margin" as the reason: commits d81e0c2,
7881fed, e363da7, a72b46f, 39e52aa, 1621ef9, abc90df, 5b994ba and 7dbf3f1
change `rtl/`. Each changed module was proved equal to its previous
version at its ports, except that the fetch's buffer writes come a clock
later (the plan gives why the top is unchanged). The RTL of release 1.2 is
frozen at commit 7dbf3f1. For release 1.3 the freeze was lifted for the
five defects of the design review's rows D1 to D5: commits 5c05b25,
9723486, 4006af7, 9d96961, 667112e and 076c33f change `doc_vector_queue`,
`doc_fetch`, `doc_prev_field` and `doc_ring_node`, with the reasons in
their messages and in `runs/r33_release_1_3.rst`. The RTL of release 1.3
is frozen at commit 076c33f. For release 1.4 the freeze was lifted for
the three defects of rows D6 to D8: commits 41dbc54 and 2fe4134 change
`doc_sequencer`, `doc_window`, `doc_front`, `doc_capture`, `doc_prev_field`,
`doc_vector_queue` and the top, and the RTL of release 1.4 is frozen at
2fe4134. For release 1.5 it was lifted for row D9: commit af77fb9 changes
`doc_capture` and a comment of `doc_pass_through`, and the RTL of release
1.5 is frozen at af77fb9. The outline
was fixed at 2,948.48 x 1,474.24 um (4.347 mm2) with 10 um halos for
release 1.0 (`runs/r05_outline.rst`, review rows F6 to F12) and cut to
2,899.52 x 1,449.76 um (4.204 mm2) for release 1.1 (`runs/r18_outline_attempts.rst`,
review rows G1 to G4). Synthesis now maps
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
| `scripts/clock_tree_report.tcl` | the `clk` tree at one corner: levels, gated banks against the ungated registers, delay cells, SRAM pins beside the registers that talk to them with the slack into and out of each macro | the placed database; a missing SPEF; another database's SPEF; two corners loaded; a clock net without parasitics (run 22's dead leaf) |
| `scripts/clock_power.tcl` | clock-network power at tt on the timing ECO's typical extraction, at the default activity (an estimate) | a missing SPEF; two corners loaded |
| `scripts/timing_margin.tcl` | the 200 worst `func` setup endpoints at ss by start bank, with logic, fanout-tree, wire and skew delays | a missing database; two corners loaded |
| `scripts/pin_table.tcl` | every signal pin on its edge, `pt_out` bit i at the height of `pt_in` bit i; writes `doc/pins.rst` | a database with one pass-through pin moved, one with two swapped, one pin without a shape |
| `scripts/check_eco_spares.tcl` | revision B uses at most 30 spare cells per change and adds, removes, moves or resizes no cell | an ECO variant with 31 cells for one change; one filler moved by a site |
| `scripts/xor_base_layers.py` | revision B's GDS equals revision A's on every layer below mcon | a GDS with one cell moved by 0.46 um; a missing file |
| `tb/revb_flag_check.sh` (from the bench patch, `make revb-flag-check`) | revision B's sticky flags against a monitor on the history read and the `STATUS` write strobe, with a set meeting a clear in one clock for every deck | a copy of revision B's RTL in which the clear wins over the set |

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
floorplan and spare checks. From a fresh clone with an empty `HOME`, `bash .ci/run` took 12 min 15 s on 7 cores beside a full run (commit 370cd69; 7 min 36 s at c2a9647, 8 min 8 s on 5 cores at 905e478). Detailed placement repair and everything after it
belong to `make signoff`. Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `global`, `place`, `cts`, `groute`, `route` | one stage each, redone when the content of its inputs (and the thread count) changes |
| `make route-repair` | two passes, each on the SPEFs (ss, tt, ff) of its input extracted in sessions of their own: slew, capacitance, clock-slew and setup repair by sizing (a driver already at its largest size gets a buffer for its loads), hold buffers at ss, tt and ff, and diodes on the nets over the antenna ratio, with the changed nets routed again inside the guides of their earlier routing; the first pass works on the routed database, the second on the first's result, and `final` reads the second |
| `make pins` | `doc/pins.rst`, the pin table, from the global-placement database |
| `make probe` | a global route of the placed database with the flow's reserves, the channel report (`scripts/channel_report.tcl`, nets and tracks per layer through every gap and strip) and a congestion picture (`scripts/congestion_map.py`); `PROBE_DB` picks another database |
| `make revb-sources`, `revb-synth`, `revb-eco`, `revb-gds`, `revb-handoff`, `revb-spares-check`, `revb-xor`, `revb-flag-check` | revision B: the patched RTL and bench, its synthesis, the metal-only ECO on revision A's final database, its GDS and hand-off views in `build/revb`, the spare count per change, the base-layer XOR and the sticky-flag check (`eco/revb.mk`) |
| `make final`, `gds`, `handoff` | final database and netlists, GDS, and the hand-off views (SPEF and Liberty per corner, SDC per mode, abstract LEF) in `build/sahand_doc/handoff` |
| `make -j3 signoff` | everything from a clean checkout to GDS for both revisions, the sign-off run on both and every own check; hours long, outside CI |
| `make clocks`, `margin`, `clock-power`, `scan-shift`, `x-check` | the clock record and tree report, the worst setup endpoints by bank, the clock-network power, the scan shift simulation and the four-state run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make sizes` | bench latency at 15 and 17 directions |
| `make image` | picture of the placed design, `build/sahand_doc/placed.png` |

Build outputs go to `build/`, which may be a link to a cache folder.
