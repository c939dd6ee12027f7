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

Revision B
----------

Run 35's revision B sign-off had passed all but its DRC when the run was
stopped, and it failed two checks (``record`` failed too, since
``--record`` had not yet written B's new figures)::

    FAIL  antenna      revb_scratch_next_1 on met3 at spare_8_sdfrtp_1_14/D (ratio 6114.94, at most 3125.96)
    FAIL  electrical   worst _74839_/Y 35.42 fF (at most 26.56), spare_8_a22o_2_23/X 195.4 fF (at most 187.7)

Both come from where the script put its gates. ``_74839_`` is an
``a211oi_1`` that drives ``det_only_hit``'s D pin, and change 1 put the AND
gate with ``recent`` at the spare nearest the mean of its inputs, which the
long ``recent`` net pulled 115 um away (cluster 20, 97 um west and 30 um
north). The nearest cluster to the a211oi_1 is 98 um away, so no spare gate
could take that input within its limit. Flag 1 sits 730 um from its read
register, near the clock gate of deck 1's history word, whose ``nor3_4``
driver holds it there. Its next-state ``a22o_2`` then drove the whole wire
to the read-back gate (540 um of met3, 810 um in all), and the flag's D
pin, which sits beside the gate, was on the met3 trunk with only the small
gate area of a flop input.

Commit 6792027 changes the script in two ways.

* The fusion rule first tries each input of the cells that feed only the
  D pin, tied low and tied high on eight sets of random words. The
  ``nor2_1`` that forms the a211oi_1's C1 input has ``recent`` on one pin,
  and with its other pin (``late_hit_normal``) tied low C1 carries
  ``!recent``, so the a211oi_1 itself computes ``det_hit && !late_rf_hit &&
  recent``. That pin goes to the tie cell of cluster 25, 97 um away,
  and change 1 uses that one tie cell. Where no input serves, the AND gate
  goes beside the weaker of its two drivers.
* A next-state wire estimated above 70% of its gate's limit at 0.25 fF/um
  gets a spare ``buf_2`` a quarter of the way to the read register. That
  is flag 1 alone (142 fF estimated).

The fixed script was first run on a copy of run 35's final database of A,
with revision B's views, sign-off, spare check, XOR and sticky-flag check
after it::

    eco: det_only_hit by _74838_/A on the LO net of spare_25_tie, 97 um away
    eco: scratch_flag[1] next state about 142 fF to its read register, buffered
    eco: 0 routing violations
    eco: 3 nets break the antenna rule: {u_front.u_capture.cfg_lines_q\[0\]} revb_word_full_buffer revb_scratch_next_3
    eco: 3 spare diodes connected, 0 nets break the antenna rule
    eco: scratch_flag uses 30 spare cells in all
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed   (worst _58066_/Y 24.8 fF, at most 25.65)
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    eco spares check: PASS
    PASS 0 differences on 30 base layers drawn
    revb_flag_check: PASS

Every check of that sign-off passed but ``record`` (30 passed), which
compares with the figures of release 1.2's revision B, since that run had
no ``--record``. Setup at ss was +0.353 ns in func mode and +2.857 ns in
shift mode, where the new read path (``ring_hold_address[1]`` to
``ring_ack_data[17]``) is now the worst. Change 2 uses all 30 of its spare
cells, diodes included, so it has no cell to spare.

Run 36
------

Run 36 is one ``make -k -j3 signoff`` from a clean checkout of 6eacd4e
(build/ a link to an empty folder, 8 threads), started at 01:56. The fixed
ECO script (6792027) was pulled into the checkout at 03:06, while revision
A was in detailed routing and before any revision B stage that reads it.
Its stages up to placement gave databases identical to run 35's; the clock
tree stage did not, because ``flow/cts.tcl`` visits the clock taps in the
order of ``array names`` on object handles, which changes from one session
to the next (the tap sizes were the same, the order of the log lines was
not). Detailed routing then differed by a few wires (93 against 96 antenna
nets before repair), and the route repairs left -0.335 ns after the first
pass (run 35: -0.436).

.. image:: r36_routed.png
   :alt: Run 36, revision A, routed

Revision A gave SIGNOFF PASS again::

    PASS  slack        42 of 42 items passed
        setup/func/ss_100C_1v60 0.38928 ns, u_prev_field.u_fetch.read_select[0] to ...window_old[41]
        hold/func/ff_n40C_1v95 0.033869 ns, u_front.u_window.arrival[979]
    PASS  electrical   19 of 19 items passed   (worst _46418_/Y 28.39 fF, at most 29.31)
    SIGNOFF PASS sahand_doc: 29 passed

Every own script passed (floorplan and spare checks, clock record, margin
report, clock power, scan shift, four-state check, latency at 17
directions). The clock record gives ``clk`` at ss a register range of
2.991 to 3.651 ns (mean 3.399 ns, register skew 0.500 ns, 0.660 ns with the
SRAM clock pins), and 1.140 to 1.356 ns at ff. The worst paths after
routing are the fetch engine's read select into ``window_old``, behind
7.384 ns of fanout tree (17 buffers), and the vector queue's head into the
request count (23 levels of logic, 9.354 ns).

Revision B's ECO on run 36's A first stopped in its detailed route::

    [ERROR DRT-1231] Pin cfg_det_threshold\[1\]$_DFF_PN0_/RESET_B does not have access point
    eco: DRT-1231 on cfg_det_threshold\[1\]$_DFF_PN0_/RESET_B, net net517 is routed again

The script's retry within the same session then stayed at 314 violations
from its tenth iteration to its 64th (shorts and spacing on met1 to met3
between x = 1,100 and 1,300 um, where the new nets run), and the stage
failed. Commit 1367cf9 ends the attempt at DRT-1231 instead, writes the
net to ``eco_unroute.txt`` and lets the make target start the stage again
from A's database with that net unrouted. The second attempt routed with
10 violations after its first iteration and 0 at its end::

    eco: net517 is routed again, after DRT-1231 in an earlier attempt
    eco: 0 routing violations
    eco: 3 nets break the antenna rule: _00006_ {cfg_bias_above\[6\]} revb_word_full_buffer
    eco: 0 routing violations after spare diode round 1
    eco: 3 spare diodes connected, 0 nets break the antenna rule
    eco: det_only_hit uses 1 spare cells in all
    eco: scratch_flag uses 29 spare cells in all

Change 1 took the same tie as in the trial and change 2 took 28 cells and
one diode (two in the trial), with 2 diodes on nets of A. One of those, ``_00006_``, is the
D net of raw store 2's ``tag_slot[0][0]`` at x = 665 um, beside flag 1's
new nets, driven by an ``o21ai_1``. The router moved it, it broke the
antenna ratio, and its diode and the longer wire took the gate 1 fF over
its limit::

    FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 3 pins over; worst _54667_/Y 1.518 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst _54667_/Y 48.62 fF (at most 47.62)

Every other check of revision B passed (SIGNOFF FAIL, 29 passed; record
not applicable with ``--record``). Setup at ss was +0.389 ns in func mode
and +2.860 ns in shift mode, hold +0.308 / +0.110 / +0.033 ns at ss / tt /
ff, 0 antenna nets, 0 KLayout markers, LVS clean, 3.257 m of wire. The
spare check, the XOR (0 differences on 30 base layers) and the sticky-flag
check passed. ``signoff run --release`` passed on revision A (30 passed);
on revision B it was stopped by hand once its electrical check had failed.

The diode step does not look at the driver's headroom. A net of A that
the router only moved, whose driver is weak, should first be routed again
without a diode, and get one only where the driver can take it. That is
the next work on the script; run 35's A did not show it, since there the
router did not move ``_00006_``.

Not done: revision B of release 1.3 is not signed off (above). The
pass-through stages are not held at their edges by the flow (the RTL
comment says they are), and the clock tree stage's tap order, which keeps
runs from repeating exactly, is not fixed, since either change would
build revision A again.
