Run 09: route repair ends clean, setup and hold met at every corner
===================================================================

``make -k -j3 signoff`` ran from a fresh clone of commit e8f6c1f with an
empty ``build/`` (8 threads). Before its route repair started, the clone
was moved on to commit 9e43e2b (route repair), and revision B's ECO script
was taken from commit e0707da (jumper repair with congestion allowed in
its global route). No stage ran twice. The whole run, both revisions to
GDS, their hand-off views, the sign-off command on both and the own
scripts, took 2 h 6 min.

.. figure:: r09_routed.png

   The repaired and routed block (run 09).

Route repair
------------

Run 08's repair left 4, then 8 met1 and mcon spacing violations at two
flop pins, and its third round crashed in the global route of its changed
nets. Routing those nets again, on any guides, left the same violations,
so later rounds now give the cells within 2 um of a leftover violation one
free site on each side, legalize them again and route their nets inside
their earlier guides. No later round runs the full global route unless a
net has no earlier guides, and a last round drops the li1 via-in-pin rule
for the nets that still break a rule. A report line that cannot be read
stops the stage.

On this run's database the first round already ended with 0 violations,
so none of this was needed. Two more rounds ran for antennas (3 nets, then
1, then 0)::

    route repair: 0 routing violations after round 1
    route repair: 0 routing violations after round 2
    route repair: 0 routing violations after round 3
    after repair: setup WNS 0.025 ns, TNS 0.000 ns at slow, hold WNS 0.033 ns at fast
    after repair: 69 pins over -max_slew
    after repair: 7 pins over -max_capacitance
    after repair: 0 antenna nets

The padding of cells at leftover violations was tried on run 09's global
placement only (five abutting cells moved by legalization); it has not yet
been exercised by a real violation.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - placed, ideal clocks
     - +0.007
     - 0
     - +0.030
     - run 08 from the same inputs: -0.059 (see below)
   * - clock tree, placement parasitics
     - +0.056
     - 0
     - +0.050
     - 46 leaves cut, 111 clkbuf_8; 1,089 hold buffers
   * - global route, end of stage
     - -0.120
     - -0.277
     - +0.030
     - 246 jumpers, 1,005 diodes; 4 slew pins over, all on 2.3 mm
       pass-through nets
   * - detailed route, extracted
     - -0.397
     - -1.360
     - +0.041
     - 41,743 violations in the first pass, 0 at the end (32 min);
       3.114 m; 72 slew and 14 capacitance pins, 83 antenna nets
   * - route repair, extracted
     - +0.025
     - 0
     - +0.033
     - 16 drivers upsized; 184, 117 and 116 nets routed again in three
       rounds; 69 slew and 7 capacitance pins, 0 antenna nets

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - revision A
     - revision B
   * - verdict
     - SIGNOFF FAIL, 25 passed; failed: antenna, slack; open: clocks,
       electrical
     - SIGNOFF FAIL, 26 passed; failed: slack; open: antenna, clocks,
       electrical
   * - setup func ss / tt / ff (ns)
     - +0.025 / +3.009 / +4.067
     - +0.025 / +3.008 / +4.067
   * - setup shift ss (ns)
     - +4.299
     - +3.077
   * - hold ss / tt / ff, both modes (ns)
     - +0.190 / +0.067 / +0.033
     - +0.190 / +0.067 / +0.033
   * - slew / capacitance pins over at ss
     - 69 / 7
     - 95 / 13
   * - antenna nets
     - 0
     - 4 spare nets of the ECO
   * - clock pins over 150 ps at tt
     - 1 (220.6 ps)
     - 1 (220.6 ps)
   * - clk skew at ss (sign-off, clock record)
     - 1.68 ns
     -
   * - port skew at ss
     - 0.431 ns
     -
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - power at tt, IR drop
     - 151.3 mW, 0.033% (estimates)
     - 151.3 mW (estimate)
   * - base-layer XOR against A
     -
     - 0 differences on 30 layers below mcon

The failed antenna and slack checks of revision A, and the failed slack
check of B, are all pending rows under which nothing fails any more
(``nothing fails under the pending row ...: remove the row``): setup,
hold and A's antenna net are closed. ``signoff/pending`` now holds run
09's figures. Every own script passed: floorplan and spare checks (with
utilization listed), the clock record, scan shift through 8 chains of
11,671 flops, the four-state check, latency at 17 directions, revision
B's spare check (1 cell for change 1, 25 for change 2) and the XOR. The
li1 via-in-pin rule, used by every detailed route since run 08, removed
run 07's 23 li1 slivers.

What the misses are
-------------------

**Slew.** 53 of the 69 pins are on 23 pass-through nets of about 2.3 mm
from a buf_16 near the west stage to the east port buffers. The
detailed router put much of them on met1 and met2 (``net3352``: about
2.3 mm of met1 and 1.9 mm of met2), which gave 4.5 ns at ss. Sizing cannot
help a buf_16. Global route's wire repair now also puts repeaters on nets
over 1 mm (commit 34eea0c). On this run's clock-tree database that stage
then ended with 1 slew pin over instead of 8, at setup -0.154 / -1.656 ns
and hold -0.001 ns (this run: -0.120 / -0.277 and +0.030).

**Clock slew.** The one pin is a flop on a branch net that the leaf
cutting put behind a clkbuf_8 together with the eight clkbuf_16 leaf
buffers of that branch. Only registers are now grouped on such a net
(commit 709e71f); on this run's placement the worst clock pin estimate at
ss fell from 327 to 241 ps.

**Revision B antennas.** Four spare nets keep a long met3 run into a spare
gate (worst ratio 834 against 400). Both jumper rounds found the
violations in the global route (``GRT-0012 Found 142 antenna
violations``) but inserted no jumper, and a metal-only change can add no
diode.

Global placement did not repeat
-------------------------------

Run 10 started from the same floorplan database (identical size and
content) and gave another placement (setup -0.064 ns after placement
against +0.007). Two runs of the global stage with a hash of every cell's
location after each step showed the first global placement equal at 8
threads, and the first difference right after the capture cells were
placed. ``place_capture_cells`` sorted the cells as database objects,
whose names are their addresses, so their order, and the rows they took,
changed from run to run. With the cells sorted by name (commit ea12571),
two runs at 8 threads gave the same placement after every step.

What stays open
---------------

- Revision A: 16 slew and 7 capacitance misses that are not on the
  pass-through, and the pass-through fix and the clock-leaf fix, which
  only run 11 exercises.
- Revision B: four spare nets over the antenna ratio.
- The register file's gated banks stay up to 0.6 ns late on the clock
  tree (the early banks are balanced from run 10 on).
