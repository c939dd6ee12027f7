Run 05: the outline of RTL freeze
=================================

The outline that gives 46% of the free area for the placed cell area of the
first full pass is 2,948.48 um by 1,474.24 um, and it is now a goal of the
limits. Run 04 had kept 2,992 um by 1,496 um, because a global route of that
smaller outline had left 1,746 overflowing edges (review row F2). This run
diagnosed that miss, tried arrangements that differ in kind, and settled the
outline. Every attempt was judged as in run 04, by 30 global-route rounds of
the globally placed design with nets of over 64 pins left out, at 4 threads,
from the synthesized netlist of commit aa8d20c.

The miss of run 04
------------------

The same database routed again with ``-verbose`` ended::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            196106        104160           53.11%             2 /  1 / 717
    met2            264002        170634           64.63%             1 /  2 / 604
    met3            291186        161955           55.62%             3 /  1 / 357
    met4            178643         53225           29.79%             0 /  2 / 68
    Total           929937        489974           52.69%             6 /  6 / 1746

Binned by 200 x 100 um, the overflow lay in two places. At the inner edge of
the history (x 400 to 600 um) 1,096 edges were routes over the macro itself
(capacity 0), most of them ``pt_in`` and ``cap_data`` nets and the outputs of
the pass-through's west stage: the wires from the west pins turned around the
history in the column of rows west of it and met the placed logic at the
history's inner edge. West of the prefetch buffer (x 2,000 to 2,400 um) the
logic's east end took the wires of the east pins and of the two east stores
whose read pins face the buffer's strips. A vertical cut through the history
crossed 237 nets, one at its inner edge 349, and one at the buffer's inner
edge 369.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - kind
     - overflow after 30 rounds
     - demand
   * - run 04's arrangement (the F2 probe)
     - 
     - 1,746
     - 489,974
   * - A: region adjustments in the island strips (met1 0.1, met2 0.2),
       capture cells at the SRAM read pins
     - track capacity
     - 5,702 (not valid, see below)
     - 501,900
   * - A2: A without the met2 adjustment
     - track capacity
     - 5,808
     - 502,057
   * - B: routability-driven global placement, with the router's layer
       adjustments
     - placement density
     - 36,949
     - 619,551
   * - C: islands flush with the core edges, west and east pins in the
       strips beside them (legalized at the end of the stage)
     - arrangement
     - 0 (after 23 rounds)
     - 427,338
   * - D: C with the capture cells, not legalized
     - 
     - 665
     - 468,478
   * - D legalized
     - 
     - 0 (after 14 rounds)
     - 430,603
   * - run 04's arrangement, legalized
     - 
     - 3
     - 449,647

A's met2 region adjustment made the router count 35,773,620 met2 resources
against 429,992 before, so the router's capacity sum had wrapped and A's
met2 figures mean nothing. A2 kept only the met1 adjustment, and it did not
help: the capture cells added wiring at the history's inner edge, where the
strips already met the logic.

B inflated cells by 17% and spread them into all four strips, so the strips carried their own cells' wiring on
top of the through wires. Demand rose by a quarter. The strips must stay
almost empty of cells.

C removed the turn: with the islands at the core edges, the pin wires run
straight along the strips into the corridor, and the corridor gains the
0.12 mm2 of rows that the two columns had held mostly empty.

C's global-placement stage also ended in legalization (the stage now ends so,
for the floorplan checks of CI), and that showed a fault in every earlier
judgement. On a database that is not legalized, overlapping cells hide about
a fifth of the met1 tracks from the router (met1 resources 196,106 against
254,281 on the same placement legalized). Run 04's arrangement at the
smaller outline, legalized, left only 3 overflowing edges, so F2's miss was
mostly the probe's. The arrangement of C is still the better one: no
overflow after 14 rounds against 3 after 30, and 4% less wire.

.. figure:: r05_b_global.png

   Attempt B: routability-driven placement fills the strips.

.. figure:: r05_c_global.png

   Attempt C: islands at the core edges; the strips stay free for the edge
   wires.

Result
------

The outline is 2,948.48 um by 1,474.24 um (4,346,756 um2, under the goal of
4,346,800 um2), with the islands flush with the core edges (review row F6),
the west and east pins in the strips, and the capture cells at the read pins
(review row F8). The plan and the floorplan check follow it. The full pass on
this outline is recorded in run 06.

Not run: the attempts were judged at global route only; timing was judged on
the full pass.
