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
