Runs 28 to 32: the revision B ECO on the new A, and release 1.2 from one clean checkout
======================================================================================

Run 26's revision B failed sign-off: its ECO rerouted far more of revision
A than release 1.1's had, 15 nets ended over the antenna ratio, the spare
diodes took change 2 to 31 cells, and 7 slew and 2 capacitance pins were
over their limits. This record gives the cause, the seven ECO trials on run
26's final database that led to the present script, and the clean-checkout
runs.

Why the ECO rerouted revision A
-------------------------------

We compared every net's wire between run 26's A and B databases (wire
length and decoded segments, read with the database's Python API). 1,469
of the 54,125 nets of A had changed and the wire had grown by 27.3 mm, to
3.214 m. The largest changes were long repeater nets and a clock net::

    net                 A (um)   B (um)   B's guides reach down to
    net2638              1,012    2,431   y = 0 (the die edge; the pins lie at y = 466)
    net658                 899    2,149   y = 0
    clknet_0_ring_clk    1,934    3,094   y = 0

The ECO's ``global_route -start_incremental`` routes every net again while
it counts the other nets' wires as full tracks, so untouched nets were sent
round to the die edge, and the detailed router followed the new guides.
The guides kept in A's database do not describe A's wires either: they are
the last global route's, and 7,130 of the 54,114 routed nets had wire
points outside them. The ECO therefore gives every routed net guides drawn
from its own wires (``wire_guide_boxes`` in ``flow/guides.tcl``: each
segment and via on its gcells, each pin's gcell on li1 and met1) after each
global route.

The trials
----------

Each trial ran the ECO on run 26's final database with 8 threads. The
first routing iteration's violations and wire show how much of A the
router moved; the antenna column counts the nets over the ratio after the
first detailed route, before any spare diode.

.. list-table::
   :header-rows: 1

   * - trial
     - guides of A's nets
     - new nets
     - first iteration
     - antenna nets
     - spare cells (change 1 / 2)
   * - run 26's ECO
     - global router's
     - double spacing
     - 8,441, 3.216 m
     - 15 (11 of A)
     - 2 / 31, one net left over
   * - 1 (10a8da9)
     - stored in A's database
     - double spacing
     - 5,399, 3.199 m
     - stopped
     -
   * - 2 (9ab3152)
     - from their wires
     - double spacing
     - 5,266, 3.198 m
     - 10 (6 of A)
     - stopped on DRT-0218 in the diode round
   * - 3 (by hand)
     - from their wires
     - no rule
     - 1,090, 3.195 m
     - 8, all new; 3 more after the diodes
     - 1 / 37
   * - 4 (29a9d54)
     - from their wires
     - kept below met4
     - 1,120, 3.195 m
     - 11 (8 new, 3 extended)
     - 2 / 36
   * - 5 (4db1c46)
     - from their wires
     - jumpers on their global routes
     - stopped: no jumper was inserted
     -
     -
   * - 6 (ab2485d)
     - from their wires, joins on li1 to met4
     - double spacing
     - 5,118, 3.198 m
     - 11 (6 of A); 2 more after the diodes
     - 1 / 32
   * - 7 (fbfa3a9)
     - from their wires, joins on li1 to met4
     - planned guides, no rule
     - 1,142, 3.195 m
     - 4 (3 extended, 1 new)
     - 2 / 29
   * - 8 (f605716)
     - as trial 7
     - as trial 7, keep gates toward the flags, inverter and mux select
     - 1,103, 3.195 m
     - 4 (1 of A, 2 extended, 1 new)
     - 2 / 29, 1 diode on a net of A
   * - 9 (ac0a926)
     - as trial 7
     - as trial 8, the right address decode, no inverter
     - 1,154, 3.195 m
     - 4 (1 of A, 2 extended, 1 new); 2 of them again after the diodes
     - 2 / 29, 2 diodes on nets of A, one net of A left over

Without the double-spacing rule the router moved little of A (trial 3),
but the new nets, 300 to 860 um long between the history in the west and
the ring registers in the east, broke the antenna ratio at met3 with no
diffusion joined (``revb_scratch_next_3`` 3,080 against 400). With the
rule fewer new nets broke it, but the router rerouted along them and put
long repeater nets of A over the ratio (trials 2 and 6). Keeping the new
nets below met4 did not help, and ``repair_antennas -jumper_only`` on the
ECO's global routes found 257 violations and inserted no jumper.

Trial 7 draws the new nets' guides itself (``planned_guides`` in
``flow/eco_revb.tcl``): a met3 trunk along the driver's gcell row, one
gcell either side, and a met4 leg down to each load. Up to met3 each load
then sees only its own via stack while the trunk is joined to the driver;
at met4 the whole net is joined. Only one new net and three extended nets
of A were over the ratio, 4 spare diodes cleared them, and change 2 used
29 cells. The spare check and the base-layer XOR passed. The sign-off
command's antenna, parasitics and slack checks passed on trial 7, but
electrical failed on three nets::

    slew at ss         spare_20_nor2_2_18/B 2.314 ns, _56693_/Y 2.314 ns (at most 1.5),
                       spare_20_nor2_2_18/Y 1.898 ns, read gates' A1 1.898 ns,
                       spare_71_nand2_2_0/Y 1.693 ns
    capacitance at ss  _56693_/Y 44.2 fF (32.97), spare_20_nor2_2_18/Y 111.0 fF (86.07),
                       spare_71_nand2_2_0/Y 206.8 fF (184)

The address decode's a221oi_1 drove a 179 um wire to the select gate, the
nor2_2 select drove the four read gates over 443 um, and deck 3's keep gate
sat 120 um east of its register while its flag is 665 um west. Trial 8
takes the keep gate within 130 um of the register that lies nearest the
flag, puts an inv_2 beside the a221oi_1, and makes the select a mux2_2
(X = !S & A0), which costs one more spare cell.

Trial 8 used 1 spare cell and a diode for change 1, 27 cells and 2 diodes
for change 2, and one diode on ``pix_valid``, a net of A that the router
moved (``eco_spares.rpt``). The ECO took 1,532 s beside two full runs. The
spare check passed (no cell added, removed, moved or resized) and the
base-layer XOR found 0 differences on the 30 layers below mcon. The sign-off
command on trial 8 (``--only antenna,electrical,parasitics,slack,routing,clocks``)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed   worst capacitance 24.38 of 25.65 fF
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed   setup +0.519 ns, hold +0.046 ns
    PASS  routing      6 of 6 items passed     3.195 m
    PASS  clocks       16 of 16 items passed

The clean-checkout runs
-----------------------

All ran ``make -k -j3 signoff`` with 8 threads in a fresh clone whose
``build/`` linked to an empty folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - outcome
   * - 28
     - 4d6a542
     - stopped by hand in detailed routing once the ECO's cause was found;
       its revision B would have been run 26's
   * - 29
     - 29a9d54
     - stopped by hand after placement: its ECO was trial 4
   * - 30
     - ab2485d
     - revision A: every stage repeated run 26 exactly (global route log
       equal line for line, route repair +0.584 ns, hold +0.080 / +0.047 ns),
       SIGNOFF PASS with 29 checks passed and every own script passing;
       its revision B (trial 6's ECO) was stopped by hand
   * - 31
     - fbfa3a9
     - stopped by hand in its first stages: its ECO was trial 7
   * - 32
     - f605716
     - revision A: SIGNOFF PASS (29 passed), every own script passing,
       figures equal to runs 26 and 30, ``signoff run --release`` passes;
       revision B: the ECO repeated trial 8 exactly (the same spare report),
       SIGNOFF FAIL on equiv, rtl and gatesim

Run 32's revision B
-------------------

.. image:: r32_revb_routed.png
   :width: 100%

The sign-off command on run 32's revision B passed 27 checks, among them
antenna, electrical, slack, routing, frozen, crossings and coverage, and
failed three::

    FAIL  gatesim  20 of 22 items passed
            fail final/case=revb_sticky, final/case=revb_flag_resets: fails from seed1, seed2, seed3, ones
                 FAIL at clock 12986: register 0f read 00000004, expected 000f0004
    FAIL  equiv    4 of 12032 registers' next states differ from the synthesised netlist:
                   ring_ack_data[16], ring_ack_data[17], ring_ack_data[18], ring_ack_data[19]
    FAIL  rtl      the same four registers differ from the RTL

The flags themselves matched; their read-back did not. The ECO finds the
address decode (``ring_hold_address == 0x0F``) by comparing nets on 62
random words, but an eight-bit decode is true in one random word of 256,
so on such words it looks like any net that is almost always zero or one.
The search took ``_21185_``, an a221oi_1 that gates bit 4 onto the read
data, for the decode's inverse (run 26's ECO had taken the same net, which
that run's other failures hid). The ECO's own check of the patched cones
uses the same words and so passed. Commit 768baa3 sets half the bit
positions of the address registers to 0x0F before the search, which then
finds ``_21140_``, the decode in true polarity, and commit ac0a926 keeps
the inverter of trial 8 only for an address that comes inverted.

Trial 9 (ac0a926) ran the ECO on run 32's final database. The search
found the decode as ``_21140_`` in true polarity, so the select is a mux2_2
with no inverter and change 2 has 26 logic cells. Change 1 used 1 cell and
1 diode, change 2 26 cells and 3 diodes (29), and 2 diodes went on nets of
A that the router moved; the spare check and the XOR passed. But after the
script's two diode rounds one net of A, ``cfg_line_pairs[0]``, was still
over the antenna ratio, so trial 9 fails the antenna check as it stands.
The sign-off command on trial 9 (``--only
equiv,rtl,gatesim,antenna,electrical,slack``)::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed   revb_sticky and revb_flag_resets pass on the final netlist
    PASS  slack        42 of 42 items passed   setup +0.519 ns, hold +0.046 ns
    FAIL  antenna      cfg_line_pairs[0] on met3 at u_front.u_capture.cfg_pairs_q[0]/D (ratio 4505.39, at most 3125.96 with its diode)
    FAIL  electrical   _56647_/Y 64.57 fF (at most 50.36), 8 slew pins (worst 1.864 ns, at most 1.479)

The address fix is right. The true decode's own gate, ``_56647_``, is as
weak as the wrong net's was, and drives the wire to the select gate over
its limit, so the inverter of trial 8 is needed by drive strength, not by
polarity: a spare buffer beside ``_56647_`` would bring change 2 to 30
cells with its three diodes. ``cfg_line_pairs[0]`` needs a second diode or
a reroute that keeps it below the ratio.

What is open
------------

- Revision B is not signed off. Run 32's B fails equivalence on the wrong
  address net; trial 9 has the right one and passes equivalence, the RTL
  comparison and the gate-level bench, but fails the antenna check on one
  moved net of A and the electrical check on the decode's weak gate. No
  clean-checkout ``make signoff`` has run at ac0a926.
- ``signoff run --release`` passed on revision A of run 32 and was not run
  on revision B.
- Branch coverage and the all-module mutant score stay below release 1.1's
  (cases locked).
