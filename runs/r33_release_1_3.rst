Runs 33 to 35: release 1.3, the five interface defects repaired and laid out again
==================================================================================

Release 1.3 repairs five defects of release 1.2 that were found by working
cases through the interface description (the design review's rows D1 to
D5): the vector queue bound a late ``first``, or the one after a core
reset, to the wrong field and kept every later field on the field before's
vectors; a deck out of lock made the vector queue discard the vectors of
the decks in lock; fetch points were lost while lookups waited; the ring
node used its asynchronously cleared core-ready level as data; and
``axi_rready`` was high in a core reset. The rules that changed are in the
interface document, sections "Motion vectors", "AXI4 read master" and
"Resets". Revision A was laid out again from synthesis, and revision B's
ECO was made again on the new A.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``doc_vector_queue``
     - lookups one step a clock for at most 15 steps after a start clock,
       never waiting for the address unit; vectors numbered at the head
       from the last ``first``; per deck whether it is in the run, waits for
       its next field or has left it, its field bit, the half of its last
       lookup and the index after it; a ``first`` taken only in the first
       half of a field that no other deck has seen past its middle; passed
       vectors discarded between and during lookups
   * - ``doc_fetch``
     - a decision queue of three entries before the address unit, with a
       stale bit per entry; ``axi_rready`` resets to low
   * - ``doc_ring_node``
     - the core-ready level passes a ``doc_sync`` (reset to ready by the
       ring reset) before any register uses it
   * - ``doc_prev_field``
     - the vector queue no longer sees the address unit's busy state

The reset crossing entry of both sign-off configurations now names only the
synchronizers' own reset inputs. The bench, the model and the cases follow
the rewritten rules; the new scenarios are in ``late_first`` (a late
``first``, and a core reset while the estimator runs on), ``lock_loss``
(deck 2 four lines behind, deck 0 and deck 3 without field starts),
``line_cut`` and ``arready_hold``, and the ring node's refusal after a core
reset is probed on every ring edge in ``resets``. Each new case fails on
release 1.2's RTL (d694d68).

Area
----

The first version of the repair (93d8463) filled 48.1% of the free area at
global placement against the floorplan check's 46% +/- 2 (trial run,
``check_floorplan.tcl``)::

    FAIL floorplan/utilization: 48.1% of 1.199 mm2 free area (0.576 mm2 of cells), target 46% +/- 2

A yosys run of the vector queue alone gave 25,115 um2 against 20,072 um2
for release 1.2's. The decision queue went from four entries to three,
which still hold the four decks' decisions at one pair in every slot with
two bursts each, and the queues keep a line's block count instead of its
pair count (a line is a multiple of 48 pairs). With these, and each
request's index formed at the lookup's start, commit 4006af7
gave 47.5% (0.569 mm2 of cells), and run 35 gives 47.5% as well.

Timing
------

Run 33 (feb0846) was stopped at global route. Its worst paths ran through
the lookup's conclusion into the request queue's count, the decision
registers' enables and the per-deck records::

    u_prev_field.u_vector_queue.req_rd_ptr[1] -> u_prev_field.dec_vy[5]          -1.433 (before repair)
    u_prev_field.u_vector_queue.req_rd_ptr[1] -> ...u_vector_queue.deck_next[39] -1.308

Commit 667112e takes the request queue's read mux and the conclusion's
fanout off the step logic: each request keeps its index again, the lookup
keeps its deck, field bit, half and enable in registers from its start, and
the decision registers load in every clock. Run 34 (667112e) was stopped
at placement when the idle-deck rule below changed the RTL once more.

Run 35 (076c33f) is the clean-checkout run of release 1.3 (``make -k -j3
signoff``, 8 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (run 32)
     - run 33
     - run 35
   * - placement, ideal clocks
     - +1.266
     - +0.684
     - +0.470
   * - after the tree
     - +1.100
     - +0.547
     - +0.123
   * - global route, before / after repair
     - / +0.342
     - -1.802 / stopped
     - -2.031 / -0.620
   * - routed, before the first route repair
     - 
     - 
     - -1.157
   * - after the first and second route repair
     - / +0.519
     - 
     - -0.436 / +0.353
   * - sign-off (extracted, 5% OCV), setup ss / hold ff
     - +0.519 / +0.047
     - 
     - +0.353 / +0.032

Run 35's worst path at the end of global route is not in the vector queue
but the pass-through output ``pt_out[19]``: its east-stage register was
placed at x = 609 um, 2.3 mm from its pin, behind four repeaters and the
port buffer (a ``clkdlybuf4s25_1`` from ``buffer_ports``). The flow does
not hold the two pass-through stages at their edges, although the RTL's
comment says the floorplan does.

Idle deck
---------

A deck that carries no field start makes no lookups. Its last vector of
each field then stood at the head of the queue after the other decks'
last lookups, below no lookup and not passed, and the next field's
``first`` waited behind it. Commit 667112e made every vector of a run that
no deck is in any more passed, which still cost the decks before it in the
rotation their block (0, 0) and a realignment in every field. Commit
076c33f passes the vectors of the decks that never joined a run once a
deck has left it. ``lock_loss``'s third scenario (deck 3 without field
starts for four fields) checks that every block of decks 0 to 2 has its
own vector.

Result
------

.. image:: r35_routed.png
   :alt: Run 35, revision A, routed


Revision A of run 35 gave SIGNOFF PASS (29 passed; frozen, rebuilt,
levels, faults and record not applicable)::

    PASS  slack        42 of 42 items passed
        setup/func/ss_100C_1v60 0.35262 ns, u_prev_field.u_vector_queue.vec_head_first to ...req_count[2]
        hold/func/ff_n40C_1v95 0.031713 ns, u_front.u_window.arrival[979]
    PASS  crossings    5 of 5 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sahand_doc: 29 passed

The crossing table lists ``rst_n`` into the two release stages of
``u_core_reset`` and of ``u_ring_node.u_core_ready`` only, and nothing is
unlisted. The own scripts that had finished (floorplan and spare checks,
scan shift, four-state check, latency at 17 directions) passed. The
first route repair buffered the loads of four ``pt_out`` registers that
were of the largest size, and the second buffered two of those buffers'
loads again; the worst path went from -0.436 ns after the first pass to
+0.353 ns, and it is now the vector queue's conclusion into its request
count.

Revision B's ECO on run 35's A found the address decode as the inverse of
``_21315_`` and the access strobe as the inverse of ``_21284_``, put an
``inv_2`` beside the decode (both came inverted), and needed no buffer by
the new drive check (35 fF against 209.7 fF). Change 1 used 1 cell and 1
diode and change 2 27 cells and 2 diodes (the second in its second diode
round, on the next-state net of flag 1), with 2 diodes on nets of A. Its
last route had 0 violations, but that net stayed over the antenna ratio::

    eco: 0 routing violations after spare diode round 2
    eco: 5 spare diodes connected, 1 nets break the antenna rule revb_scratch_next_1
    eco: scratch_flag uses 29 spare cells in all

Revision B's GDS, sign-off, spare check, XOR and sticky-flag check had not
finished when this record was written, so revision B of release 1.3 is
not signed off and ``--release`` was not run. The antenna miss on a net of
the ECO's own is the next work on the script (a third diode on one net adds
little; the net's met3 trunk needs a shorter span or a met4 jump).

Not done: the pass-through stages are not held at their edges by the flow
(the RTL comment says they are), and run 35's figures for the clock record
and the timing margin report were not read into this record.
