Run 08: wire margins at global route, clock leaves cut at the tree, and route repair inside the earlier guides
=============================================================================================================

``make place`` ran from a fresh clone of commit eaa8591 with an empty
``build/`` (8 threads). The clone was then moved on to later commits before
each stage started (clock tree at af4c4bd, global and detailed route at
6f1c2e3, route repair at 75cc32b), so no stage ran on inputs other than the
committed ones named here. A first global route at commit 9b6950f was
stopped after a few minutes, because that commit was rewritten with a
corrected comment, and ran again from the clock-tree database.

.. figure:: r08_routed.png

   The routed block before route repair (run 08).

Global placement again did not repeat run 07 with the same inputs: the
placed design came out at -0.059 ns / -1.320 ns (run 07: -0.038 / -0.166).

Changes and why
---------------

**Wire margins at global route.** Run 07 ended the global-route stage with
about 140 pins over the slew limit, most at 1.51 ns against 1.5 ns, and
1,009 after extraction of the routed design. The first wire repair of the
stage now works to 80% of the slew and capacitance limits. A probe on
run 07's placement with the new clock tree (4 threads) gave:

.. list-table::
   :header-rows: 1

   * - global route, end of stage
     - run 07
     - probe with margins
   * - setup WNS / TNS at ss (ns)
     - -0.098 / -0.277
     - -0.108 / -0.279
   * - hold at ff (ns)
     - +0.030
     - +0.018
   * - slew / capacitance pins over
     - 139 / 26
     - 3 / 0
   * - first wire repair
     - 417 resized, 186 buffers
     - 980 resized, 430 buffers

Run 07's repeater probe lost hold because a second wire repair followed
the hold repair. Here the only wire repair comes before it.

**Clock leaves cut at the tree.** The tree builder gave small gated banks a
single leaf spread over up to a millimetre (u_window's deck 1 bank, 11
sinks over 1,054 um, 0.52 ns at ss on placement estimates). The clock-tree
stage now cuts any leaf over 0.145 ns at ss into groups of at most 200 um,
each behind a clkbuf_8 at its central sink. Placing the buffer at the
group's centre instead put some inside macros, where the legalizer moved
them up to 119 um away, and a second pass then cut the same leaves again.
On run 07's placement the worst leaf estimate fell from 0.521 to 0.183 ns,
with setup +0.051 ns and hold +0.050 ns at the end of the stage. The route
repair no longer splits clock leaves, which was the cause of run 07's hold
misses. ``-balance_levels`` was also tried and changed nothing (same skew
and slack as run 07).

**Route repair inside the earlier guides.** The changed nets of run 07's
repair came out far longer than before. Comparing every net's wire length
in the routed and repaired databases of run 07: 2,207 nets changed, 20 of
them grew by half or more, for example ``_16952_`` from 319 to 2,307 um and
``_17091_`` from 430 to 2,222 um. The guide of ``_16952_`` after the repair
runs up to the die's top edge (y = 1,462.8 to 1,474.2 um) and back: the
global router counts the other nets' routed wires as full tracks, so the
direct corridor looks full. Three versions were tried on run 07's routed
database (4 and 6 threads):

.. list-table::
   :header-rows: 1

   * - route repair on run 07's routed database
     - setup WNS / TNS at ss (ns)
     - hold at ff (ns)
     - slew / cap pins
   * - run 07 (new global-route guides)
     - -0.912 / -5.657
     - -0.072
     - 362 / 41
   * - earlier guides added to the new ones
     - -0.630 / -2.362
     - +0.033
     - 338 / 32
   * - earlier guides only, patched to moved pins
     - stopped: GRT-0116 (overflow) in the global route of the changed nets
     -
     -

With both sets of guides the detailed router still took the long way on
nets that had gained a diode outside their earlier guides (``_17099_``
from 512 to 2,225 um). So the stage now keeps only the earlier guides of a
net routed before, joins each pin outside them (a new diode, a cell moved
by legalization) to the nearest of them by a gcell patch on li1 to met2,
and lets the global router's guides serve only new nets. The global route
of the changed nets allows congestion, since its result is mostly
replaced. Diodes go only to nets over the ratio (the ratios are exact on
a routed database); with the 30% margin of run 07, 764 diodes each sent a
long net through the router again, against 136 without it.

**Vias inside li1 pins.** Every detailed route now uses
``-via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1``, so that a via
onto a cell pin never adds li1 outside the pin. Revision B's XOR in run 07
found 23 li1 slivers of 5 to 60 nm where the ECO's routing moved such
vias. Pin access on run 07's database with the rule keeps an access point
on every pin (6,896 via access points against 6,920).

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
     - -0.059
     - -1.320
     - +0.031
     -
   * - clock tree, placement parasitics
     - +0.050
     - 0
     - +0.050
     - 43 leaves cut, 98 clkbuf_8; 1,263 hold buffers
   * - global route, after repair and antennas
     - -0.022
     - -0.037
     - +0.018
     - 484 buffers and 956 resized in the first wire repair; 241
       jumpers, 264 antenna buffers, 1,003 diodes; 4 slew and 1
       capacitance pins over
   * - detailed route, extracted (repair stage's first figures)
     - -0.169
     - -0.294
     - +0.011
     - 42,507 violations in the first pass, 0 at the end (1 h 10 min);
       64 slew and 9 capacitance pins over at ss (run 07: 1,009 and
       212), 86 antenna nets, 3.135 m of wire

Route repair
------------

On this run's routed database the stage started from far fewer misses than
run 07's, and changed far less:

.. list-table::
   :header-rows: 1

   * - route repair
     - run 07
     - run 08
   * - before repair: setup WNS / TNS at ss (ns)
     - -0.203 / -1.704
     - -0.169 / -0.294
   * - before repair: hold at ff (ns)
     - -0.008
     - +0.011
   * - before repair: slew / capacitance pins, antenna nets
     - 1,009 / 212, 61
     - 64 / 9, 86
   * - diodes in the first round
     - 764
     - 136 inserted, 10 removed (no place within reach)
   * - drivers upsized
     - 224
     - 12
   * - after repair, changed nets without wires: setup / hold (ns)
     - +0.025 / +0.030
     - +0.052 / +0.033
   * - after repair: slew / capacitance pins, antenna nets
     - 157 / 17, 31
     - 29 / 1, 2
   * - nets routed again in the first round
     - 931
     - 168 (25 pins outside the earlier guides joined)

The ten diodes that repair_antennas could not legalize (``DPL-0036``, all
on one net) stopped the stage's first attempt; they are now removed and
the rest legalized again. The detailed route of the first round then left
4 violations (metal and cut spacing on met1 and mcon at two flop pins of
``u_prev_field.u_fetch`` near x = 1,740 um), and the second round, which
routed them again inside the same guides, left 8::

    violation type: Metal Spacing
        srcs: net:_17433_ net:u_prev_field.u_fetch.window_word\[0\]\[392\]
        bbox = (1740.3250, 959.0850) - (1740.5350, 959.1950) on Layer met1

The third round stopped inside the global route of its changed nets::

    route repair: wires of 115 nets destroyed, 123 nets changed or on pins with several ports
    Error: route_repair.tcl, 364 vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)

The same global route had run in the second round without trouble; the
cause was not found, since the stage saves no database before it. So
``make -j3 signoff`` ended there (exit 2), and run 08 has no repaired
database, GDS or sign-off. The stage now routes the nets of any violation
that a round leaves from scratch on the global router's guides in the
next round (commit 5d1958f). A run of that version from the same inputs
was started beside make (8 threads) to see whether it clears the spacing
violations; its result is below.

That run (5d1958f, 8 threads, from run 08's routed database and SPEFs)
repeated the first round exactly (4 violations), routed the three nets of
those violations from scratch in the second round, and again ended it
with the same 8 violations at the same two places: the access vias of
``_17433_`` and ``_17440_`` on met1 and mcon, 0.21 um wide, beside a
``u_prev_field.u_fetch.window_word`` flop. Routing the nets again, on any
guides, does not move them, so the fault lies in the pin access at those
two spots rather than in the guides. The original detailed route, with the
same li1 via-in-pin rule, ended with none, so the likely cause is a cell
that the repair resized or moved beside the flop; this was not checked.
Its third round stopped with the same ``vector::_M_range_check`` error in
the global route.

What stays open
---------------

- The route repair must end with 0 violations: read the pin access of the
  two spots (which cells the repair changed there), and find the global
  route crash of the third round from a database saved before it.
- Setup, slew, capacitance and antenna figures after repair are unknown
  for this run; run 07's sign-off figures stay in ``signoff/pending``.
- Revision B's jumper repair with congestion allowed (commit 61cbdd2) and
  the li1 via-in-pin rule have not run through the ECO and the XOR yet.
- Six of the 86 antenna nets after detailed route end at SRAM port 1 pins
  (``addr1``, ``clk1``, ``csb1`` of four line stores and the prefetch
  buffer) with ratios of 10,900 to 12,900, far beyond what diodes can
  cover; their long runs need jumpers or a buffer near the pin.
