Run 18: a smaller outline, judged at global route
=================================================

Release 1.0 fills 42.2% of the free area at global placement, against
46% +/- 2. This run looked for a smaller 2:1 outline on which the same
netlist fills 46%. Every attempt started from the synthesized netlist of
commit bb98908 (the frozen RTL) in a build folder of its own, at 8
threads, and ran the flow's floorplan, global placement and placement
(setup repair included) on its outline. It was judged by ``make probe``
(``scripts/groute_probe.tcl``): a global route with the flow's layer
reserves and up to 100 congestion iterations, the channel report and a
congestion picture (``scripts/congestion_map.py``, guide demand per
6.9 um cell, macros grey, overflowing cells red).

We first routed the placement after setup repair (``placed.odb``), which
has the repair's buffers and is closer to what the global-route stage
sees. The judgement that the outline needs is the global route of the
legalized global placement (``global.odb``), so the attempts still in the
running were also routed there. Both figures are given. The same probe
on run 17's placement gives the baseline.

The arithmetic of the plan (channel and strip loads) was checked against
run 17's database first. The spine between the store rows is 604.7 um,
and the history column needs 446.5 um, four 10 um halos and the rows
beside it, so with 55 um of rows on each side only 8.2 um was to spare,
not the 24.7 um that the plan had stated. 46% therefore needs the rows
beside the history cut to about 44 um.

.. list-table::
   :header-rows: 1

   * - attempt
     - outline (um)
     - pair channels, AXI gap (um)
     - rows below / above the history (um)
     - utilization at global placement
     - placed WNS / TNS (ns)
     - overflow, repaired placement
     - overflow, global placement
   * - release 1.0 (run 17)
     - 2,948.48 x 1,474.24
     - 57.75 / 57.75, 80
     - 57.9 / 60.3
     - 42.2% of 1.286 mm2
     - -0.274 / -0.979
     - 0
     - 
   * - A: width from the pair channels
     - 2,894.08 x 1,447.04
     - 30.61 / 30.61, 80
     - 44.1 / 46.5
     - 46.0% of 1.174 mm2
     - -0.235 / -0.462
     - 57 (met1 24, met2 26, met3 7)
     - 585 (stopped after 81 iterations)
   * - B: A, history one 6.9 um step higher
     - 2,894.08 x 1,447.04
     - 30.61 / 30.61, 80
     - 51.0 / 39.6
     - stopped in legalization
     - 
     - 
     - 
   * - C: the next spine step
     - 2,899.52 x 1,449.76
     - 33.37 / 33.37, 80
     - 51.0 / 46.5
     - 45.1% of 1.199 mm2
     - -0.011 / -0.011
     - 2 (met1 1, met2 1)
     - not finished
   * - D: C, pin bands clear of the store rows
     - 2,899.52 x 1,449.76
     - 33.37 / 33.37, 80
     - 51.0 / 46.5
     - 45.1% of 1.199 mm2
     - -0.060 / -1.327
     - 5 (met1 2, met3 2, met4 1)
     - 
   * - E: D, met1 reserve 0.40
     - 2,899.52 x 1,449.76
     - 33.37 / 33.37, 80
     - 51.0 / 46.5
     - 45.1% of 1.199 mm2
     - (D's placement)
     - 1 (met3)
     - 5 (met2 2, met3 2, met4 1)
   * - F: E, inner stores on the route grid
     - 2,899.52 x 1,449.76
     - 30.48 / 31.86, 84.4
     - 51.0 / 46.5
     - 45.1% of 1.199 mm2
     - -0.287 / -1.134
     - 1 (met2)
     - 0 after 63 iterations

Placed WNS and TNS are the placement stage's own figures at ss with ideal
clocks and 5% derates; hold after placement was +0.022 to +0.028 ns in
every attempt. Every attempt that reached global placement passed the
spare-cell check (75 to 77 clusters, 3.47 to 3.49% of the cell area,
worst reach 105 to 108 um) and every floorplan item but utilization.

Attempt A
---------

A took all 54.4 um of width from the two pair channels, which carry about
20 port 0 nets each, and kept the AXI gap, which is full at its mouth. The
spine lost 27.6 um, all of it beside the history. The pass-through bus was
split by the tracks each band had left after its port (65 bits south,
72 north), since the west edge now needs 180 of the 186 met3 tracks of its
two bands. On the repaired placement the router ended::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            228587        111617           48.83%             1 /  1 / 24
    met2            236268        126549           53.56%             0 /  1 / 26
    met3            263834        138676           52.56%             1 /  1 /  7
    met4            159526         40550           25.42%             0 /  0 /  0
    Total           888215        417392           46.99%             2 /  3 / 57

Of the 57 overflowing edges, 37 are routes laid over the history itself
(capacity 0), 19 are in the west south strip at its inner end and one at
the south row's edge. At the history's inner edge the south strip (64.1 um
between the macros) carries 87 nets on met1 and 88 on met3 against 103
and 84 usable tracks; the north strip 77 and 84 against 107 and 87. The
south strip also holds the capture port, so it is the fuller one, and the
router pushed what it could not fit over the macro.

.. figure:: r18_a_congestion.png

   Attempt A: the overflow (red) in the west south strip and over the
   history.

Attempt B
---------

B kept A's outline and moved the history one 6.9 um step up, giving the
south strip 51.0 um of rows and the north strip 39.6 um, with the bus split
in proportion to the tracks left in each band (73 bits south, 64 north).
Global placement stopped in the legalizer::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  spare_9_sdfrtp_1_13
    [INFO DPL-0035]  spare_9_sdfrtp_1_14
    [ERROR DPL-0036] Detailed placement failed.

Spare cluster 9 had been seeded at a tie cell (``_76291_``) that global
placement left over raw store 2 and the legalizer put at the bottom of the
south-west pair channel, at (705, 31), where a 30.6 um channel leaves
10.6 um of rows between the halos. A cluster of 27 cells does not fit
there. B was not judged at global route. The same kind of seed, in F's
placement, put a whole cluster into the rows of the north-west channel
(see taps below).

Attempt C
---------

The north row's top edge must lie 0.8 um above a multiple of 6.9 um, so
the spine shrinks in 6.9 um steps, and A's spine (577.1 um) is the one step
that gives 46%. C took the next step (584.0 um) at the smallest die that
has it, 2,899.52 x 1,449.76 um, which places the north row 0.16 um below
the core edge. The history then has 51.0 um of rows below and 46.5 um
above, and the south strip, which A showed to be the fuller one, has the
larger share. The router ended::

    met1            228631        110682           48.41%             0 /  1 /  1
    met2            240656        124413           51.70%             0 /  1 /  1
    met3            264863        138146           52.16%             0 /  0 /  0
    met4            162875         40814           25.06%             0 /  0 /  0
    Total           897025        414055           46.16%             0 /  2 /  2

Both overflowing edges are vertical, at x = 55 to 69 um in the route cell
that holds raw store 2's top edge (434.7 to 441.6 um). One is the tie net
of the store's ``addr1[7]``, a tied-off port 1 address pin at (77, 435),
the other a pass-through stage output. That cell has no vertical capacity,
and the lowest pass-through pins (bits 0 to 6) and their met3 wires filled
it as well.

.. figure:: r18_c_congestion.png

   Attempt C: two overflowing cells at the west end of the south strip.

Attempts D and E
----------------

D is C with each band of edge pins one route cell clear of the store rows,
so that the cell at a store's edge is left to the stores' own pins. The
bands then hold 94 and 89 tracks for 93 and 87 pins, and the split is
unchanged (68 bits south, 69 north). The two overflows of C went, but the
placement moved and the router left five edges: four at the inner end of
the west south strip (x = 455 to 462 um) and one over the history. There
the south strip carried 95 nets on met1 and 88 on met3 against 114 and 93
usable tracks.

met1 was the least used horizontal layer (48.9% against 51.2% for met3),
and the strips that overflow hold few cells, so E routed D's placement
with a lighter met1 reserve. A reserve of 0.30 for the history's strips
alone, by a region adjustment, made the router count 8,084,693 met1
resources against 444,812 tracks before the reserve (run 05 saw the same
wrap on met2), so region adjustments are not used. With met1 at 0.40
everywhere the strips cleared. One overflowing edge was left, and the
router's report named 13 cells of capacity 0 with no net: all in the route
cells that hold the west edge of raw stores 1 and 3 (x = 724.5 to
731.4 um) and the east edge of repaired stores 0 and 2 (x = 2,159.7 to
2,166.6 um), next to their port 0 pins. Those edges lay 4.8 um and 6.2 um
inside their route cells, where release 1.0's lay 1.1 and 3.0 um inside,
because only the channel widths placed them.

Attempt F
---------

F is E with the inner stores placed by the rule that the top edges already
follow: raw store 1's west edge 0.8 um left of a 6.9 um line and repaired
store 0's east edge 0.8 um right of one. The first channel and the AXI gap
are the smallest that allow it (at least 30 um and 80 um), which gives
channels of 30.48 and 31.86 um and an 84.4 um AXI gap. On the repaired
placement one vertical edge of capacity 0 with no net was left, at
(2,159.7, 434.7), inside repaired store 2's top edge. On the legalized
global placement the router ended::

    met1            255347        144114           56.44%             0 /  0 /  0
    met2            240771        145304           60.35%             0 /  0 /  0
    met3            264849        146345           55.26%             0 /  0 /  0
    met4            163000         58066           35.62%             0 /  0 /  0
    Total           923967        493829           53.45%             0 /  0 /  0

.. figure:: r18_f_congestion.png

   Attempt F: the global route of the legalized global placement, no
   overflow.

Taps in the channel rows
------------------------

The early sign-off on F's global placement (the first CI run on the new
outline) failed on taps::

    FAIL  placement    1 of 2 items passed, 34 s
            fail taps: 25 cells lie over 15 um from a tap: spare_12_tie at (704.03, 1028.16), ...

Spare cluster 12 had been seeded at a cell at the mouth of the north-west
pair channel and legalized into the channel's rows, which are 10.48 um
long between the halos. The tap placer leaves rows that short without a
tap (the release 1.0 channels had 37.75 um rows, which got taps). Keeping
every cluster in the spine was tried first: it pushed the coverage to
100 clusters and left 25 cells beyond the 150 um reach (cells in the AXI
gap), and one logic cell at (704.03, 1014.56) still lay in a channel row
without a tap. The floorplan now adds a tap to every row that the tap
placer left without one, 632 rows, all in the four narrow channels. With a
tap in the middle of each row the early sign-off passed (placement 2 of 2),
and so did the spare check (74 clusters, 3.49%, worst reach 108.3 um) and
every floorplan item. The taps add 790 um2 of cells, which takes the
utilization at global placement from 45.1% to 45.2%. Run 19 then moved the
taps to the rows' west ends and kept the clusters out of the channels and
from below the stores (its record gives why). The global route of that global placement
again had no overflow, after 49 congestion iterations.

Result
------

F is the first attempt that routes the legalized global placement with no
overflow, so its outline (2,899.52 x 1,449.76 um, 4.204 mm2) and
arrangement, with the channel taps, are those of release 1.1, and the plan,
the floorplan check and the flow follow it. Its cells fill 45.2% of the
free area at global placement, 0.8 points under the aim: 46% needs the
577.1 um spine, where the west south strip overflowed (A, and A again on
its global placement with 585 overflowing edges). Placed setup is
-0.287 ns (2.3% of the period).

Not run: detailed routing, the clock tree and sign-off on the new outline
(run 19). The global route of the repaired placement still left one edge
of capacity 0 without a net, so the global-route stage of the full flow,
which stops on overflow, is the next judge.
