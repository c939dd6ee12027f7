Sahand-DOC runs
===============

One row per run that decided something. Timing is at ss 1.60 V 100 C
(setup) and ff 1.95 V -40 C (hold), functional mode, ideal clocks before the
clock tree and the sign-off command's extracted figures after routing. Utilization is of the area that macros and halos leave free.
Overflow and DRC counts come from routed runs, except run 05, which was judged by global routes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - cells
     - utilization
   * - :doc:`r01_size_sweep`
     - f9c03d3
     - synthesis at 9, 15, 17 directions
     - 
     - 
     - 
     - 
     - 
     - 0.429 at 9
     - 50,212 at 9
     - 
   * - :doc:`r02_first_placement`
     - d4e0150
     - placed, no setup repair
     - -3.125
     - -798.9
     - +0.155
     - not routed
     - not routed
     - 0.580
     - 50,229 synthesized
     - 42.0%
   * - :doc:`r03_placement_repair`
     - ccf59be
     - placed, setup repaired
     - -0.151
     - -2.589
     - +0.155
     - not routed
     - not routed
     - 0.556
     - 52,044 placed
     - 42.1%
   * - :doc:`r04_first_route`
     - d452f22
     - routed, GDS, full sign-off (OPEN)
     - -0.239
     - -2.41
     - +0.043
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 96 antenna nets
     - 0.634
     - 63,361 placed
     - 41.7%
   * - :doc:`r05_outline`
     - e5933a7
     - global route of the globally placed design, eight arrangements at
       2,948.48 x 1,474.24 um
     - 
     - 
     - 
     - 0 after 14 rounds (islands at the core edges, legalized); 1,746 for
       run 04's arrangement not legalized, 3 legalized
     - not routed
     - 0.543 at global placement
     - 
     - 42.2% at global placement
   * - :doc:`r06_clean_signoff`
     - a68ec6a
     - make signoff from a clean checkout: routed, GDS, views, full sign-off
       (OPEN)
     - -0.082
     - -0.230
     - +0.021
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 75 antenna nets
     - 0.625
     - 57,007 placed
     - 44.7% placed
   * - :doc:`r07_route_repair`
     - 1a50c5b to routing, 1f3e236 after
     - make signoff from a clean checkout with route repair and revision B:
       routed, repaired, GDS and views of both revisions, full sign-off of
       both (A: FAIL on hold)
     - -0.912
     - -5.657
     - -0.093
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 1 antenna net
     - 0.626
     - 57,806 placed
     - 42.2% at global placement
   * - :doc:`r08_repair_guides`
     - eaa8591 to placement, af4c4bd tree, 6f1c2e3 routing, 75cc32b repair
     - routed; route repair stopped in its third round (8 spacing
       violations left, then a crash in the global route)
     - -0.169 routed, extracted
     - -0.294
     - +0.011
     - 0 (the stage stops on overflow)
     - 0 router violations before repair
     - 
     - 
     - 
   * - :doc:`r09_clean_repair`
     - e8f6c1f, repair 9e43e2b, ECO e0707da
     - make signoff, both revisions; route repair clean in three rounds;
       setup and hold met, electrical and clock slew open
     - +0.025
     - 0
     - +0.033
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.630
     - 57,378 placed
     - 42.2% at global placement
   * - :doc:`r10_balanced_tree`
     - 185785e
     - route repair, stopped in its second round (6 spacing violations
       kept through 64 iterations of the first)
     - +0.058 after the tree
     - 0
     - +0.050
     - 0 (the stage stops on overflow)
     - 
     - 
     - 
     - 
   * - :doc:`r11_signoff`
     - 278c312, repair 8954302, pending 466a11d
     - make signoff, both revisions SIGNOFF OPEN (26 checks passed in
       each); every own script passes
     - -0.188
     - -0.362
     - +0.017
     - 0 (the stage stops on overflow)
     - 0 router violations, 1 KLayout marker (npc.2), 0 antenna nets
     - 0.634
     - 57,722 placed
     - 42.2% at global placement
   * - :doc:`r12_second_repair_pass`
     - e62add6, flow from route repair on c5e140e
     - make signoff, both revisions SIGNOFF OPEN (27 and 28 checks
       passed); setup, hold, slew and antennas met in A; revision B's
       spare check fails (31 cells)
     - +0.096
     - 0
     - +0.030
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.629
     - 57,772 placed
     - 42.2% at global placement
   * - :doc:`r13_clock_span_load_buffers`
     - 323b9cd, flow from route repair on 016020f
     - make signoff, both revisions SIGNOFF OPEN (28 and 29 checks
       passed); A's only miss one slew pin, clock slew met; revision B
       within 28 spare cells
     - +0.122
     - 0
     - +0.039
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.629
     - 57,671 placed
     - 42.2% at global placement
   * - :doc:`r14_flags_at_clock_gates`
     - 236d95f, revision B's ECO on 761d6be
     - route repair ended with 0 slew, capacitance and antenna pins (the
       flow's own extraction); stopped in revision A's sign-off run, no
       sign-off figures
     - +0.123
     - 0
     - +0.035
     - 0 (the stage stops on overflow)
     - 0 router violations
     - 
     - 
     - 42.2% at global placement
   * - run 15
     - 64ec3e2
     - stopped in detailed routing when its machine was shut down, build
       folder lost; no record
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r16_revision_a_pass`
     - 44d3c32, revision B's ECO again on bb98908
     - make signoff: revision A SIGNOFF PASS (29 checks); revision B
       SIGNOFF FAIL on one capacitance pin, then SIGNOFF PASS (30 checks)
       with 2 and 25 spare cells
     - +0.123
     - 0
     - +0.035
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.629
     - 57,670 placed
     - 42.2% at global placement, 44.3% placed
   * - :doc:`r17_release`
     - bb98908
     - make signoff, release build: both revisions SIGNOFF PASS (29 and 30
       checks), every own script passing with the utilization row listed
     - +0.123
     - 0
     - +0.035
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.629
     - 57,670 placed
     - 42.2% at global placement
   * - :doc:`r18_outline_attempts`
     - bb98908's netlist, six outlines
     - floorplan, global placement, placement and a global route of each
       outline; attempt F (45.1%, no overflow at global placement) is
       release 1.1's outline
     - -0.287 (F, placed, ideal clocks)
     - -1.134
     - +0.026
     - 57, 2, 5, 1 and 1 on the repaired placement (A, C, D, E, F); 0
       for F on the global placement
     - not routed
     - 0.541 at global placement
     - 
     - 46.0% (A), 45.1% (C to F)
   * - :doc:`r19_release_1_1`
     - 7319c3f, revision B's ECO again at 0966605
     - make signoff on the release 1.1 outline (fifth start): revision A
       SIGNOFF PASS (29 checks, 30 with ``--release``), every own script
       passing; revision B SIGNOFF FAIL on one capacitance pin (1 and 29
       spare cells), and after the ECO change on one antenna net and one
       capacitance pin (1 and 27)
     - +0.014
     - 0
     - +0.031
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.625
     - 57,479 placed
     - 45.2% at global placement
   * - :doc:`r20_revb_eco`
     - 164bf06 (revision A), 905e478 (ECO)
     - revision A rebuilt from a clean clone, equal to run 19's; four ECO
       trials on run 19's revision A: the third (new nets at twice the
       spacing, flags placed by their drivers' limits) passes routing,
       antenna, electrical, slack, equivalence, LVS and DRC with 1 and 28
       spare cells
     - +0.014
     - 0
     - +0.031
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.625
     - 57,479 placed
     - 45.2% at global placement
   * - :doc:`r21_release_1_1`
     - 905e478
     - make signoff from a clean checkout, both revisions: SIGNOFF PASS for
       revision A (29 checks) and revision B (30), every own script
       passing, ``signoff run --release`` on both; revision B with 1 and 28
       spare cells and 0 XOR differences
     - +0.014
     - 0
     - +0.031
     - 0 (the stage stops on overflow)
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.625
     - 57,479 placed
     - 45.2% at global placement
   * - :doc:`r22_timing_margin` (run 22)
     - 12a2884
     - make signoff from a clean checkout, stopped in the second route
       repair pass by a crash of the tool (signal 11 in the global
       router's callback on a resize); new select stages and clock tree
     - +0.040 after the first repair pass (own extraction); +0.046 placed
     - 0
     - +0.040
     - 0 (the stage stops on overflow)
     - 0 router violations; 0 antenna nets after the first pass
     - 
     - 50,522 synthesized
     - 45.8% at global placement
   * - :doc:`r22_timing_margin` (run 23)
     - 1ff26c1
     - global route, stopped in its wire repair (DPL-0036, two buffers
       without a legal place); judged placement and the tree; the fixed
       global route stage then run by hand on its tree
     - +0.326 placed, +0.383 after the tree, +0.039 at global route
       (estimates)
     - 0
     - +0.050 after the tree
     - not routed
     - 
     - 
     - 
     - 46.1% (the placer's figure)
   * - :doc:`r22_timing_margin` (run 24)
     - e31fafd
     - global route; every RTL change so far, the reviewed tree stage
     - +0.381 placed, +0.135 after the tree, -0.432 at global route
       (estimates)
     - -0.793 at global route
     - +0.044 at global route
     - 0
     - 
     - 
     - 
     - 46.4% at global placement
   * - :doc:`r25_release_1_2` (run 25)
     - 7dbf3f1
     - make signoff from a clean checkout, stopped by hand in detailed
       routing because the global route stage ended under +0.30 ns; the
       interpolator stage
     - +1.266 placed, +1.100 after the tree, +0.047 at global route
       (estimates)
     - 0
     - +0.049 at global route
     - 0
     - 
     - 
     - 51,154 synthesized
     - 46.4% (the placer's figure)
   * - :doc:`r25_release_1_2` (run 26)
     - 616b4d9, continued at aadc62a
     - revision A signed off (SIGNOFF PASS); stopped twice in the first
       route repair pass (resized FIRM cells over their neighbours), fixed
       and continued in its own folder
     - +0.519 (+0.342 at global route, +1.266 placed)
     - 0
     - +0.047
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.639
     - 58,290 placed
     - 46.6% at global placement
   * - :doc:`r30_revb_eco` (trials 1 to 8)
     - 10a8da9 to f605716
     - revision B ECO on run 26's final database; trial 8 passes the spare
       check (2 / 29 cells), the XOR and the sign-off command's antenna,
       electrical, slack, routing and clock checks
     - +0.519
     - 0
     - +0.046
     - 0
     - 0 router violations, 0 antenna nets, 3.195 m
     - 
     - 0 added, removed or moved
     - 
   * - :doc:`r30_revb_eco` (run 30)
     - ab2485d
     - revision A from a clean checkout, SIGNOFF PASS, every own script
       passing; revision B stopped by hand
     - +0.519
     - 0
     - +0.047
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets
     - 0.639
     - 58,290 placed
     - 46.6% at global placement
   * - :doc:`r30_revb_eco` (run 32)
     - f605716
     - both revisions from a clean checkout; revision A SIGNOFF PASS with
       every own script and ``--release`` passing; revision B SIGNOFF FAIL
       (equiv, rtl, gatesim: the ECO's address decode was a wrong net)
     - +0.519
     - 0
     - +0.047 (B +0.046)
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets (A and B)
     - 0.639
     - 58,290 placed
     - 46.6% at global placement
   * - :doc:`r33_release_1_3` (trial)
     - 93d8463
     - the first version of the repair, laid out to detailed routing and
       stopped; 48.1% at global placement, over the floorplan check's band
     - -0.699 at global route
     - -4.186
     - +0.031
     - 0
     - 
     - 
     - 
     - 48.0% at global placement (GPL), 48.1% (check)
   * - :doc:`r33_release_1_3` (run 33)
     - feb0846
     - clean checkout, stopped at global route for the vector queue's
       conclusion paths
     - +0.684 placed, -1.802 at global route before repair
     - 
     - 
     - 
     - 
     - 
     - 
     - 47.4% at global placement
   * - :doc:`r33_release_1_3` (run 34)
     - 667112e
     - clean checkout, stopped at placement for the idle-deck rule
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r33_release_1_3` (run 35)
     - 076c33f
     - both revisions from a clean checkout; revision A SIGNOFF PASS (29 passed); revision B's sign-off stopped before its DRC with antenna and electrical failures on the ECO's own nets
     - +0.353
     - 0
     - +0.032
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets, 3.248 m
     - 0.653
     - 59,819 placed
     - 47.6% at global placement (check)
   * - :doc:`r33_release_1_3` (run 35, ECO trial)
     - 6792027
     - revision B's fixed ECO script on a copy of run 35's A; every check of B's sign-off but ``record`` passes (30 passed)
     - +0.353
     - 0
     - +0.032
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets, 3.257 m
     - 0.653
     - 59,819 placed, spares 1 and 30
     - 
   * - :doc:`r33_release_1_3` (run 36)
     - 6eacd4e, 1367cf9
     - make -k -j3 signoff from a clean checkout, revision B's stages again after the ECO fixes; A SIGNOFF PASS (29 passed, --release 30); B SIGNOFF FAIL on one capacitance and slew pin of A (48.62 against 47.62 fF)
     - +0.389
     - 0
     - +0.034
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets, 3.248 m (B 3.257 m)
     - 0.653
     - 59,816 placed, spares 1 and 29
     - 47.6% at global placement (check)
   * - :doc:`r37_release_1_4` (run 37)
     - c9fdef2
     - release 1.4's RTL from synthesis, stopped after the second route repair of revision A; nothing signed off
     - +0.679
     - 0
     - +0.038
     - 0
     - 0 router violations, 3.217 m
     - 
     - 52,621 synthesized
     - 47.8% at global placement (check)
   * - :doc:`r37_release_1_4` (run 38)
     - ea49dec
     - make -k -j3 signoff on run 37's stage databases: final, GDS, hand-off, revision B's ECO (3 spare diodes, change 2 on 30 cells); A and B SIGNOFF PASS; the four-state check failed on its own stimulus
     - +0.679
     - 0
     - +0.038
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets, 3.225 m (B 3.232 m)
     - 0.654
     - 59,760 placed, spares 1 and 30
     - 47.8% at global placement (check)
   * - :doc:`r37_release_1_4` (run 39)
     - 5c70b1c
     - make -k -j3 signoff again with the four-state stimulus mended; A and B SIGNOFF PASS, every own script passes, --release passes on both
     - +0.679
     - 0
     - +0.038
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets, 3.225 m (B 3.232 m)
     - 0.654
     - 59,760 placed, spares 1 and 30
     - 47.8% at global placement (check)
   * - :doc:`r37_release_1_4` (run 40)
     - e8799d7
     - revision A again from an empty build folder through global route; every database equal to run 37's, byte for byte
     - +0.128 after the tree
     - 0
     - 
     - 
     - 
     - 
     - 
     - 47.8% at global placement (database equal to run 37's)
   * - :doc:`r41_release_1_5` (run 41)
     - af77fb9, a1c7ed8
     - release 1.5's RTL from an empty build folder: final, GDS, hand-off and revision B's ECO; A SIGNOFF FAIL on one net that the second route repair moved to another pin (setup, slew and capacitance)
     - -0.852
     - -4.845
     - +0.038
     - 0
     - 0 router violations, 3.261 m after detailed routing
     - 
     - 52,481 synthesized
     - 47.8% at global placement (check)
   * - :doc:`r42_timing_eco` (run 42)
     - aa9ec90, 663bd9b
     - timing ECO on run 41's second route repair, final, GDS, hand-off, revision B's ECO again; A SIGNOFF PASS and every own script passes; B: second change on 36 spare cells (limit 30), 2 nets over the antenna ratio
     - +0.401
     - 0
     - +0.039
     - 0
     - 0 router violations, 0 KLayout markers, 0 antenna nets, 3.266 m
     - 0.657
     - 59,902 placed, spares 1 and 36
     - 47.8% at global placement (check)
   * - :doc:`r43_revb_antenna` (run 43)
     - 6d87751
     - revision B's ECO on run 42's revision A, B's sign-off; 1 and 29 spare cells, 0 antenna nets; B fails one capacitance pin (``_46440_/Y`` 117.8 against 115.4 fF at ss)
     - 
     - 
     - 
     - 0
     - 0 router violations, 0 antenna nets
     - 
     - spares 1 and 29
     - 
   * - :doc:`r44_release_1_5` (run 44)
     - a28bf6d, 5215e2b, d255a73
     - revision A from an empty build folder to sign-off: SIGNOFF PASS (29 passed), figures equal to run 42's; revision B: ECO with 1 and 29 spare cells and 0 antenna nets, limits stage stopped on ``_11939_`` over its capacitance limit (121.30 against 115.37 fF)
     - +0.401
     - 0
     - +0.039
     - 0
     - A: 0 router violations, 0 KLayout markers, 0 antenna nets, 3.266 m
     - 0.657
     - 59,902 placed, spares 1 and 29
     - 47.8% at global placement (check)
