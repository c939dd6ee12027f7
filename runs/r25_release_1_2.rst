Runs 25 and 26: release 1.2
===========================

Run 24 reached global route at -0.432 ns, all of it in the fetch's
interpolator, where a 21-way tap mux and a 10-bit add shared one clock.
Each interpolator lane now registers its four selected taps, and the
half-pel sums and the buffer write follow a clock later (commit 5b994ba).
The writes move off the video path by one clock, and a slot is read at
least eight clocks after each of its words is written, so no padding stage
is taken. The same commit writes the fetch's record-count decrement bit by
bit, in place of a kept decremented copy whose three cells drove nothing.
Commit 7dbf3f1 indexes the fetch's selects as flat vectors: the four-state
simulation (``scripts/x_check.sh``, Icarus) had stopped compiling on the
two-index packed selects of commit a72b46f, which no full run had reached
since.

Run 25
------

``make -k -j3 signoff`` from a fresh clone of commit 7dbf3f1 (8 threads),
stopped by hand in detailed routing, because the global route stage had
ended at +0.047 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 51,154 cells
   * - global placement
     - 46.4% (the placer's figure), 73 spare clusters, 3.56%
   * - placement (ideal clocks, OCV and uncertainty)
     - setup +1.266 ns, hold +0.013 ns
   * - clock tree
     - 60 gate copies; gated banks -0.126 to +0.117 ns against the
       ungated mean; setup +1.100 ns, hold +0.051 ns (placement estimates)
   * - global route
     - no overflow; -1.334 ns on the first estimate (``mv_valid`` through
       its input buffer before the wire repair), -0.862 ns after the wire
       repair (the fetch's ``compute_step`` to ``step_need``); the setup
       repair, with its 0.02 ns margin, stopped at +0.040 ns after 14
       resizes, and the stage ended at +0.047 ns, hold +0.049 ns

The placement stage gained 0.885 ns on run 24 (+0.381 ns), and the tree
cost 0.17 ns. The global route stage lost its margin only because its
repair stopped at 0.02 ns over zero. With a margin of 0.4 ns (commit
616b4d9) the stage run by hand on run 25's tree (8 threads) resized 27
cells and added 2 buffers, and ended at +0.342 ns, hold -0.025 ns, on
global-route estimates. Its worst paths after the repair::

    compute_step[3] -> step_need[1]            +0.342   (fetch, next step's taps)
    compute_step[3] -> step_need[0]            +0.392
    cfg_pairs_q[5]  -> cfg_groups_q[7]         +0.419   (capture)
    axi_arready     -> (fetch address)         +0.548

The hold miss is left to the route repair, which repairs hold at ss, tt
and ff with a 0.03 ns margin on extracted parasitics.

The same commit carries the fix for the second repair pass's crash. When
every net has a wire, ``repair_timing`` switches to detailed-routing
parasitics and hands each resized cell's nets to the global router, which
holds no nets in that session; the first resize then wrote through a null
net (``addDirtyNet``). The first pass had escaped only because its load
buffers left nets without wires. ``design_is_routed`` now answers no
during the two ``repair_timing`` calls, so both passes repair on the SPEF.
On run 22's first-pass database the second pass then ran to its end (3
threads, 865 s): +0.040 ns before, +0.098 ns after, hold +0.104 ns at tt
and +0.040 ns at ff, no slew, capacitance or antenna misses, 0 routing
violations. The route repair now sizes toward +0.35 ns.

Run 26
------

``make -k -j3 signoff`` from a fresh clone of commit 616b4d9 (8 threads).
Up to the tree it repeated run 25 exactly, and its global route stage
repeated the run by hand above.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement, clock tree
     - as run 25: +1.266 ns placed, +1.100 ns after the tree
   * - global route
     - no overflow; +0.342 ns, TNS 0, hold -0.025 ns (estimates)
   * - detailed route
     - 0 violations after 46 min, 3.182 m of wire
   * - extracted, before the route repair
     - setup +0.588 ns at ss, hold +0.019 ns at tt and -0.015 ns at ff;
       75 pins over the slew limit, 13 over capacitance, 76 antenna nets
   * - route repair, first pass
     - 54 diodes placed, 33 that found no site removed; 22 drivers
       resized and 6 buffered; 3 hold buffers; setup stayed at +0.588 ns
       (above the 0.35 ns margin), hold +0.081 ns at tt and +0.047 ns at
       ff before routing; the changed nets' routing kept 9 violations
       (met1 shorts, met1 and mcon spacing) at three pin-access spots
       through five rounds, and the stage stopped

The three spots lie in the fetch (``mux_bank[17]`` against
``window_word[1][356]``), in the direction search and beside the register
file. At each of them the repair had sized a cell up in place (two
a221oi_1 to a221oi_2, one xor2_1 to xor2_2), and the wider cell lay over
its neighbour: routed cells come back FIRM, and the stage's legalization
freed only PLACED cells, so it never moved them. The first guess, that the
two nets of each violation needed their neighbours' nets free as well, was
tried in the same build folder (commit d99c943, 54 nets routed again for
the nine violations) and left the same nine violations after the second
round; it was reverted. A replay of the pass up to its legalization on run
26's routed database, with the cells listed around each spot, showed the
overlaps. The legalization now makes every resized, new or freed cell
PLACED and gives every cell its status back afterwards (commit aadc62a).

Run 26 continued
----------------

The build folder of run 26 was taken on at commit aadc62a (``make -k -j3
signoff`` in the same clone, 8 threads). Only the route repair and what
follows it ran again; every earlier stage kept its key.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - route repair, first pass
     - 0 routing violations after the first round, two more diode rounds
       clean; setup +0.584 ns, hold +0.080 ns at tt and +0.047 ns at ff;
       10 pins over the slew limit and 2 over capacitance on the stage's
       own extraction, 0 antenna nets; 1,635 s
   * - route repair, second pass
     - 6 drivers resized; 0 routing violations; setup +0.583 ns, hold
       +0.080 / +0.047 ns; 0 slew, capacitance, fanout or antenna misses;
       701 s
   * - revision A sign-off
     - SIGNOFF PASS, 29 passed; every own script passed (floorplan and
       spare checks, clock record, margin report, clock power, scan shift,
       four-state run, latency at 17 directions)

.. image:: r26_routed.png
   :width: 100%

Sign-off figures of revision A (extracted, 5% OCV)::

    setup  func  ss +0.519  tt +3.184  ff +4.166   axi_arready -> axi_araddr[19]
    setup  shift ss +4.356  tt +8.300  ff +10.065
    hold   both  ss +0.206  tt +0.080  ff +0.047   raw store 2 pending_data[21] -> din0[21]
    slew   worst 1.212 ns of 1.5 (rep store 3 addr0[6]); capacitance 24.38 of 25.65 fF
    clock  slew 131.0 ps of 150; port skew clk 0.306 ns of 0.5
    antenna 0 nets; router 0 violations; DRC 0; LVS clean; IR 0.033%

The clock record at ss (``scripts/clock_report.tcl`` on the hand-off
SPEF)::

    clock  corner  sinks  regs  srams   min   mean   max  skew  reg_skew  sram_e  sram_l  slew
    clk    slow    12117 12106   11    3034   3393  3687   653    599      -360    -274    217
    clk    fast    12117 12106   11    1136   1254  1371   234    234      -100     -68     92

The SRAM pins against the registers that talk to each macro
(``scripts/clock_tree_report.tcl`` at ss, ps and ns)::

    pin                          regs  mean  offset  setup_in hold_in setup_out hold_out
    raw_store_0 clk0              75   3206    +79    10.374   0.358    3.649    6.277
    raw_store_2 clk0              75   3326    +65    10.320   0.206    3.566    6.063
    rep_store_0 clk0              73   3487    -97    10.213   0.598    3.582    6.130
    rep_store_3 clk0              73   3234   +128    10.470   0.282    3.318    6.384
    buffer clk1 (read)            41   3326    +26     8.355   0.631    4.338    6.487
    history clk0                  28   3306    +61    10.540   0.278    4.187    6.033

The latest register (``arrive_pair[19]``, 3,687 ps) sits on a leaf at the
west end of a 7-level branch; every level is a clkbuf_16, and no delay cell
is left in the tree. Clock-network power at tt (``make clock-power``,
default activity, an estimate) is 31.090 mW, against 30.890 mW for release
1.1 by the same script on run 21's final database: the 552 registers that
the select stages added and the 60 gate copies and the taps outweigh the
delay cells that are gone. The sign-off command's own clock power, on the
workload's activity, is 31.14 mW.

Revision B on run 26
--------------------

The ECO (``flow/eco_revb.tcl``) on run 26's final database placed change 1
on 1 spare cell and change 2 on 26, with 60 touched nets of which 13 lost
their wires. Its detailed route started from 8,441 violations (run 21's
ECO: 1,586) and reached 0 after about 20 iterations, but afterwards 15
nets broke the antenna rule, most of them nets of revision A that the ECO
did not touch (``ring_hold_data[7]``, a raw store's ``command_addr[8]``, a
clock tap net). The script put 18 spare diodes on them, which brought
change 2 to 31 spare cells, and one net (net2236, ratio 1,382.89 against
400 at ``output2244/A``) stayed over. The sign-off command on revision B::

    FAIL  antenna     net2236 on met2 at output2244/A (ratio 1382.89, at most 400.00)
    FAIL  electrical  slew at ss: 7 pins over, spare_20_nor2_2_18/B 2.339 ns (at most 1.5)
                      capacitance at ss: _56693_/Y 44.7 fF (at most 32.97),
                      spare_71_nand2_2_0/Y 187.3 fF (at most 184)

The cause of the wider reroute was not found in this session. The base-layer
XOR and the sticky-flag check had not run when this was written.

What is open
------------

- Revision B fails the sign-off command on run 26's A (antenna, slew and
  capacitance), and change 2 uses 31 spare cells.

- Run 26 was continued in its own folder at the two route repair fixes, so
  release 1.2 has no sign-off from one clean checkout. Run 27 (a fresh
  clone of aadc62a, 7 cores beside run 26) repeated run 26 exactly up to
  the route repair's input (+0.588 ns at ss, hold +0.019 ns at tt and
  -0.015 ns at ff, 76 antenna nets) and was in its first repair pass when
  this was written.
- Branch coverage (98.09%) and the all-module mutant score (28 of 30) are
  below release 1.1's (98.27%, 29 of 30). The cases are locked for this
  release, so no case was added; ``doc/verification.rst`` gives the causes.
- ``signoff run --release`` was not run, since items are open.
