Runs 37 to 39: release 1.4, three more interface defects repaired, laid out and signed off
===========================================================================================

Release 1.4 repairs three defects of release 1.3 that were found by working
cases through the interface description (the design review's rows D6 to
D8). A field start in another deck's slot, with pairs in the pipeline, left
two decks' repaired-store write positions one pair off in every later
field; a core reset early in a field, with the estimator running on, left
every later field on the vectors of the field before; and a deck out of
lock still cost the decks in lock their vectors, when it was a line behind
them, a few lines behind after a core reset, or a line ahead. Revision A was
laid out again from synthesis, and revision B's ECO was made again on the
new A.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``doc_sequencer``, ``doc_window``, ``doc_front``, ``doc_capture``
     - every pair keeps the deck it arrived with through the sequencer's
       K delay and the window (48 flops at 9 directions), so the history
       word, the selector state, the repair settings and the repaired
       store's write position follow that deck and not the slot counter;
       the capture's slot deck output is gone
   * - ``doc_capture``, ``doc_front``, ``doc_prev_field``
     - a ``field_started`` level (a deck's field start since the core
       reset) runs to the vector queue
   * - ``doc_vector_queue``
     - vectors at the head before the first field start after a core reset
       are discarded; a waiting deck joins the run only with a field of the
       run's field bit; a lookup of a deck that has left the run discards
       the run's vectors that no other deck awaits; only the lookup that
       took the run's ``first``, or one at most 7 indices ahead of the
       head, discards below its needed vector

The interface's rules 2 and 3 of section "Motion vectors", its sentence on
a core reset and its paragraph on a deck out of lock were rewritten with
the repair. The plan's section on deck labels gives why the rings that
advance every clock need no deck of their own.

Tests
-----

The sign-off bench allows twelve runs, so the new scenarios run inside
existing cases, each after a core reset. ``realign`` (new: field starts 1,
7, 2 and 5 clocks late at 48 pairs and a pair in every slot, then 1 and 7
clocks late at 144 pairs and two pairs in three slots) compares every pair
but those in the pipeline at a realignment. ``late_first``'s third scenario
is the core reset 43 clocks into field 2, and ``lock_loss``'s fourth to
sixth are a deck one line behind, a deck three lines behind after a core
reset and a deck one line ahead. Each of these failed on release 1.3's
RTL (1fdd3b8) as a case of its own before it was folded in; the folded
``realign``, ``late_first`` and ``lock_loss`` fail there too. ``line_cut``
now also holds ``arready_hold``. The expected values of ``late_first``'s
second scenario changed by the new core reset rule: the vectors that the
estimator sends after the reset and before the first field start are
discarded, so ``VECTORS_DROPPED`` reads 0x4c (was 0x10),
``VECTORS_MISSING`` 0x3c (was 0) and ``STATUS.vector`` is set.

Layout
------

Run 37 is one ``make -k -j3`` of revision A's and B's layout targets, 8
threads, from a clean checkout of commit c9fdef2, whose ``rtl/``, ``flow/``,
constraints and ECO script are those of the release (the cases, the bench
and the documents changed after it, nothing that a layout stage reads).
The clock tree stage now visits its taps by name (1fdd3b8), so that
it should repeat between runs at 8 threads; no second run has yet shown
that. Synthesis gives 52,621 cells (release 1.3: 52,366), and the scan chains
hold 1,567 flops each (release 1.3: 1,560 or 1,561), 48 of them the carried
deck labels. The floorplan check passes at 47.8% of 1.199 mm2 free area
(0.573 mm2 of cells), inside its band of 44% to 48%, and the spares take
3.48% of the cell area with every cell within 107.8 um of one.

.. list-table:: worst setup slack in ``func`` at ss (ns)
   :header-rows: 1

   * - stage
     - release 1.3 (run 35)
     - run 37
   * - placement, ideal clocks
     - +0.470
     - +0.545
   * - after the tree
     - +0.123
     - +0.128
   * - global route, before / after repair
     - -2.031 / -0.620
     - -1.781 / +0.219
   * - routed, before the first route repair
     - -1.157
     - +0.683
   * - after the first route repair
     - -0.436
     - +0.679
   * - after the second route repair
     - +0.353
     - +0.679
   * - sign-off (extracted, 5% OCV), setup ss / hold ff
     - +0.389 / +0.034 (run 36)
     - +0.679 / +0.038 (runs 38 and 39)

Detailed routing ended with 0 violations and 3.217 m of wire, and the
first route repair started from::

    before repair: setup WNS 0.683 ns, TNS 0.000 ns at slow, hold WNS 0.064 ns at typical, 0.012 ns at fast
    before repair: 51 pins over -max_slew
    before repair: 12 pins over -max_capacitance
    before repair: 84 antenna nets

It resized 28 drivers, buffered 2 and the loads of two drivers of the
largest size, routed its changes with 0 violations, and its four diode
rounds left 4, 3, 1 and then 0 antenna nets of the 84::

    after repair: setup WNS 0.679 ns, TNS 0.000 ns at slow, hold WNS 0.109 ns at typical, 0.037 ns at fast
    after repair: 15 pins over -max_slew
    after repair: 3 pins over -max_capacitance
    after repair: 0 antenna nets

That pass took 4,605 s, twice run 35's, because each diode round routes
its nets again. The second pass resized 5 drivers, routed 109 nets again
in 1,453 s and left no pin over a limit by the flow's own checks::

    after repair: setup WNS 0.679 ns, TNS 0.000 ns at slow, hold WNS 0.110 ns at typical, 0.038 ns at fast
    after repair: 0 pins over -max_slew
    after repair: 0 pins over -max_capacitance
    after repair: 0 antenna nets

The global route repair now ends with positive slack (+0.219 ns against
-0.620 ns in run 35) and the routed design starts at +0.683 ns (-1.157 ns).
We have not traced the gain to one path; the vector queue's new terms sit
beside the conclusion logic that was the worst path of run 35, and the
design changed by 255 cells, so placement differs everywhere.

.. image:: r37_routed.png
   :alt: Run 37, revision A, after detailed routing

Sign-off (runs 38 and 39)
-------------------------

Run 38 was ``make -k -j3 signoff`` at 8 threads in a clean checkout of
ea49dec, with ``build/`` linked to run 37's folder. That commit's design,
flow and ECO files are those of c9fdef2, and the stage keys hash the
content of their inputs, so every stage that run 37 had finished kept its
database. It wrote the final database, the GDS and the hand-off views, and
made revision B's ECO on the new A in 4,034 s. The ECO's diode step
(ecb55fb) ran on a full database for the first time. It found two of
change 2's nets over the antenna rule and connected spare diodes in two
rounds::

    eco: 2 nets break the antenna rule: net2457 revb_word_full
    eco: 0 routing violations after spare diode round 2
    eco: 3 spare diodes connected, 0 nets break the antenna rule
    eco: det_only_hit uses 1 spare cells in all
    eco: scratch_flag uses 30 spare cells in all

Both revisions gave SIGNOFF PASS (A 29 checks, B 30), and revision B's
spares check, base-layer XOR and sticky-flag check passed. Run 36's one
miss on revision B, an output of A's logic 1 fF over its capacitance limit,
is gone: the worst capacitance of both revisions is ``_63760_/Y`` at
24.57 fF against 25.65 fF. Change 2 now uses all 30 of its spare cells,
three of them diodes.

One own script failed in run 38, the four-state check::

    X_CHECK bench error at 63182.001 ns: STATUS reads 00000004 after the traffic
    X_CHECK FAIL: 0 unknowns, 0 wrong reset values, 1 bench errors

Its stimulus sent the first vector in the clock of the first field start
pair. Release 1.4 discards every vector at the head of the queue up to the
clock after that pair (interface, section "Motion vectors"), so field 0
lost its vectors and ``STATUS.vector`` was set. The stimulus broke the
rule, not the RTL. The check now sends the first vector one clock later,
the earliest clock whose vector is kept (8bd084d, d8893ef), and passes with
``STATUS`` at zero. It therefore holds the end of the discards after a core
reset to its documented clock from both sides: one clock earlier it fails
as above.

Run 39 was ``make -k -j3 signoff`` again, in a clean checkout of 5c70b1c
with ``build/`` on the same folder. Revision B's sources were copied again,
because the testbench folder had changed, and every later key matched, so
only the sign-off runs and the own scripts ran. Both revisions gave
SIGNOFF PASS, every own script passed, and ``--record`` left
``runs/signoff.csv`` unchanged from run 38::

    SIGNOFF PASS sahand_doc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sahand_doc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    x_check: PASS (rtl, 23 s)
    eco spares check: PASS
    PASS 0 differences on 30 base layers drawn
    revb_flag_check: PASS
    every sign-off run and own script passed

``signoff run --release`` then passed on both revisions in the same
checkout, with the record check holding the figures to
``runs/signoff.csv``::

    SIGNOFF PASS sahand_doc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sahand_doc_revb: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: sign-off figures, release 1.3 (run 36) and release 1.4 (run 39)
   :header-rows: 1

   * - figure
     - 1.3 A
     - 1.4 A
     - 1.4 B
   * - setup, func at ss (ns)
     - +0.389
     - +0.679
     - +0.679
   * - hold at ff (ns)
     - +0.034
     - +0.038
     - +0.038
   * - setup, shift at ss (ns)
     - +3.537
     - +3.237
     - +2.837
   * - worst capacitance (fF)
     - 28.39 of 29.31
     - 24.57 of 25.65
     - 24.57 of 25.65
   * - synthesized cells
     - 52,366
     - 52,611
     - 52,504
   * - wire (m)
     - 3.248
     - 3.225
     - 3.232
   * - power on the workload at tt (mW, estimate)
     - 156.7
     - 154.2
     - 154.2

The worst setup path at ss in ``func`` now runs in the vector queue,
from ``vec_head_first`` to ``req_count[2]``, and the worst hold path at ff
is a scan path in the window (``above[661]`` to ``above[445]``). The
figures that rest on the kit's typical-only SRAM models (SRAM timing,
power and IR drop) are estimates.

.. image:: r38_final.png
   :alt: Release 1.4, revision A, final database

Repeat (run 40)
---------------

Run 40 built revision A again at 8 threads from an empty build folder in
a clean checkout of e8799d7, through global route (``make cts``, then
``make groute``). Every stage key and database matched run 37's byte for
byte, the clock tree's included, so the tap order by name (1fdd3b8) makes
the clock tree stage repeat::

    cmp sahand-r40/sahand_doc/cts.odb sahand-r37/sahand_doc/cts.odb          (no output)
    cmp sahand-r40/sahand_doc/grouted.odb sahand-r37/sahand_doc/grouted.odb  (no output)
    cmp sahand-r40/sahand_doc/route.guide sahand-r37/sahand_doc/route.guide  (no output)

Not done
--------

Run 40 stopped after global route, so the repeat of detailed routing and
the later stages is not shown. The sign-off bench still does not hold the
exact clock at which the discards after a core reset end; the four-state
check does, on the RTL only.
