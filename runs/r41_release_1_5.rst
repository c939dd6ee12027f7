Run 41: release 1.5, the line length in groups taken with the other settings
============================================================================

Release 1.5 repairs one defect that release 1.4 and every release before
it had (the design review's row D9). The capture keeps per-deck copies of
``GEOMETRY`` that a field start pair takes. The copy of the line length in
groups was formed from the capture's own copy of ``LINE_PAIRS``, so it
changed one clock after the pairs and lines copies. A field start pair in
that clock took the new pairs and lines with the old groups, and the first
pair taken after a core reset took 720 pairs with 0 groups, since the
copies reset to zero. The sequencer places every raw-store read of a field
by its groups, so that deck's whole field was read from the wrong places.

RTL change
----------

``doc_capture`` now forms the product ``L * 683`` from the register's
``LINE_PAIRS`` (``cfg_line_pairs``) instead of from ``cfg_pairs_q``, so the
groups copy loads in the same clock as the pairs and lines copies, the
first clock after a core reset included (af77fb9). No other copy that a
field start takes is derived from another copy; the repair settings, the
sequencer's copies and the fetch queue's take their values from one
register each in one clock. The same commit corrects the pass-through
module's comment, which said that the floorplan places the two stages at
the edges. No rule of the interface changed.

Tests
-----

The sign-off bench allows twelve runs, so the new scenarios run at the end
of the existing ``geometry`` case, whose earlier part is unchanged
(a1c7ed8). The first is three 17-clock core resets, the last two in
mid-field with the pairs going on, each followed by a ``GEOMETRY`` read in
the first ring clock after it. Each reset ends so that deck 0's field start
pair is on the second rising edge after ``rst_n`` rises and is not taken,
and deck 1's, on the third edge, is the first pair taken, at ``GEOMETRY``'s
reset value (720 pairs, 312 lines). The second is ten fields of 384 pairs a
deck at a pair in every slot, legal both as 96 x 4 and as 48 x 8, with a
``GEOMETRY`` write before each so that the new value first holds in the
clock of deck 0's, 1's, 2's or 3's field start pair, in both directions.

On release 1.4's capture (af77fb9^) the case fails. The bench stops after
20 misses, all of deck 1 after the first reset::

    FAIL at clock 42836: output pair 95ada4 at clock 42833, expected 956d87 (deck 1 line 0 x 0, t_in 39881)
    FAIL at clock 42840: output pair 17f1b9 at clock 42837, expected 17cd90 (deck 1 line 0 x 1, t_in 39885)
    stopping after 20 failures
    BENCH FAIL

Built without the miss limit, the same bench counts 7,834 misses: 1,502 of
deck 1 after each of the three resets (lines 0 and 1 whole and 62 pairs of
line 2) and 3,328 of the deck whose field start met the change in the
second scenario, in every swept field. Decks 2 and 3 after the resets are
right, as the defect predicts. With af77fb9 the case passes::

    case geometry: 41358 pairs compared, 3 not compared near a reset, ...
    BENCH PASS

The reference model had taken pairs only from the fourth clock after a
core reset's release; it now takes them from the third rising edge after
``rst_n`` rises, as the interface states (section "Capture stream"). The
bench's read after a reset (event kind 7) no longer takes a clock of its
own, so the reset after it starts in the clock of its time; the resets
that such reads precede in ``resets``, ``registers`` and
``revb_flag_resets`` therefore come one clock earlier than before, and
those cases still pass. Expected words carry a pair's own line period
where it differs from its scenario's. The clock in which a ring write
first holds in the core is not fixed by the interface; the generator
works it out from the bench's clock phases and the ring node's handshake,
so a change of that latency fails the second scenario on any RTL.

Layout
------

Run 41 is one ``make -k -j3 signoff`` at 8 threads from an empty build
folder in a clean checkout of af77fb9, whose design, flow and ECO files
are release 1.5's (the bench, cases and documents changed after it,
nothing that a layout stage reads). Synthesis gives 52,481 cells (release
1.4: 52,621). The global placement database equals the one that CI built
at a1c7ed8 byte for byte, and the floorplan check there passes at 47.8% of
1.199 mm2 (0.573 mm2 of cells) with spares at 3.49% and every cell within
104.7 um of one.

.. list-table:: worst setup slack in ``func`` at ss (ns)
   :header-rows: 1

   * - stage
     - release 1.4 (run 37)
     - run 41
   * - placement, ideal clocks
     - +0.545
     - +0.743
   * - after the tree
     - +0.128
     - +0.542
   * - global route, before / after repair
     - -1.781 / +0.219
     - -2.292 / +0.400
   * - routed, before the first route repair
     - +0.683
     - +0.022
   * - after the first route repair
     - +0.679
     - +0.285
   * - after the second route repair
     - +0.679
     - -0.852 (TNS -4.845)

Detailed routing took 1 h 42 min and ended with 0 violations and 3.261 m
of wire. The first route repair started from::

    before repair: setup WNS 0.022 ns, TNS 0.000 ns at slow, hold WNS 0.074 ns at typical, 0.038 ns at fast
    before repair: 42 pins over -max_slew
    before repair: 6 pins over -max_capacitance
    before repair: 76 antenna nets

and left +0.285 ns, 2 pins over the slew limit, 1 over the capacitance
limit and 0 antenna nets, by the flow's own checks. The second pass ended
worse than it started::

    after repair: setup WNS -0.852 ns, TNS -4.845 ns at slow, hold WNS 0.076 ns at typical, 0.038 ns at fast
    after repair: 2 pins over -max_slew
    after repair: 1 pins over -max_capacitance
    after repair: 0 antenna nets

The five worst endpoints are the fetch engine's ``window_old[43]``,
``[45]``, ``[47]``, ``[48]`` and ``[49]``, from ``read_select[11]``, the
path that was the worst in release 1.3. Against the first pass only two
delays changed, those of the o21ai_1 ``_43176_`` (0.699 to 1.415 ns) and
of the a2111oi_4 ``_43205_`` that it drives (0.953 to 1.366 ns)::

    first pass:   0.699    7.102 v _43176_/Y (sky130_fd_sc_hd__o21ai_1)
    second pass:  1.415    7.815 v _43176_/Y (sky130_fd_sc_hd__o21ai_1)

The second pass's setup repair swapped the inputs of ``_43205_``, so that
the net ``_09005_`` from ``_43176_`` moved from pin C1 to pin B1. The
repair judged the swap with the changed nets unrouted, at +0.354 ns. The
net was then routed again, and its capacitance at ss rose from 19.9 fF to
76.7 fF (``*D_NET`` of ``_09005_`` in the two passes' SPEFs), which the
weakest o21ai drives. The flow routes a changed net inside the guides of
its earlier route, and a moved pin is not where those guides lead, which
is the likely reason for the detour. We have not yet confirmed that from
the wires.

.. image:: r41_routed.png
   :alt: Run 41, revision A, after detailed routing

Sign-off of revision A
----------------------

Before the sign-off runs started, the checkout of run 41 was moved on to
a1c7ed8, which adds the new scenarios of ``geometry`` and changes nothing
that a layout stage reads, so the sign-off bench ran the cases of the
release. Revision A gave SIGNOFF FAIL on two checks, and every miss is the
one net::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst _43176_/Y 2.616 ns (at most 1.5), _43205_/B1 2.616 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst _43176_/Y 85.75 fF (at most 47.62)
    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.85153 ns (at least 0), u_prev_field.u_fetch.read_select[11]$_DFF_PN0_/Q to u_prev_field.u_fetch.window_old[43]$_DFF_P_/D; 9 of 25453 endpoints miss, by 4.845 ns in all

The same slew and capacitance items fail in ``shift``. Bench, gate-level
runs, coverage, mutants (the same five survivors), equivalence, the RTL
comparison, crossings, clocks, routing, antennas, IR drop, power, DRC and
LVS passed::

    SIGNOFF FAIL sahand_doc (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold is +0.039 ns at ff, the shift mode's setup +3.477 ns at ss, the cell
area 0.657 mm2, the wire 3.267 m and the power on the workload 154.7 mW at
tt (an estimate, as is the IR drop of 0.033%). The misses stand in
``signoff/pending``. Run again on the same database with ``--only
slack,electrical`` and those rows, both checks read OPEN::

    SIGNOFF PARTIAL sahand_doc (not signed off): 0 passed; open: slack, electrical; ...

A first look at the fix, on the second pass's database and its ss SPEF
with 5% derating, shows that one cell is enough: with ``_43176_`` as an
o21ai_4 the path has +0.55 ns and the design's worst setup slack is
+0.189 ns; as an o21ai_2, +0.22 ns on the path. That was timing only; the
larger cell was not placed or routed.

Not done
--------

Revision A's setup and electrical misses are not repaired, so release 1.5
is not signed off. The repair will be a scripted stage on the routed
database after the second route repair, which sizes up the driver and
routes its net again, and revision B's ECO must then be made again on
the new revision A. Revision B's ECO on run 41's database was started in the
same run, and neither its result nor its sign-off is recorded here. Why
the moved net's new route is four times as long is not confirmed from the
wires.
