Run 13: clock leaves cut by span, load buffers in the route repair, revision B within 30 spare cells
====================================================================================================

``make -k -j3 signoff`` ran from a fresh clone of commit 323b9cd with an
empty ``build/`` (8 threads). Make was stopped three times to take a fix
found on this run's own results, and ran again in the same build folder,
where a stage runs again only when the content of its inputs changed:

- during global routing, for commit 13ae4a2 (the guide procedures moved to
  ``flow/guides.tcl``); synthesis to the clock tree did not run again;
- after the first sign-off run of revision A, whose only misses were two
  nets on o21ai_4 drivers (below), for commit b0c7204; revision B's ECO of
  that make was stopped for commit 2990817 before it ended;
- in the first route repair pass, for commit 016020f, from which the route
  repair and every later stage ran.

The sign-off run of revision A in the last make had started before the
pending rows of commit 259c049 came in, so it was stopped and ``make -k
signoff-a`` ran it again with those rows. Revision B's sign-off run read
them from the start.

.. figure:: r13_routed.png

   The repaired and routed block (run 13).

What changed against run 12
---------------------------

- The tree stage cuts every clock leaf whose sinks span more than 300 um,
  whatever its estimate. Each history deck's leaf joined three word
  registers and the ``hist_recent`` register 420 to 460 um away; at 0.131
  to 0.140 ns on estimates none was cut in run 12, and one was routed round
  the history to 155 ps at tt. No other leaf spans more than 245 um.
- The route repair upsizes drivers within 3% of a slew or capacitance
  limit, not only over it, since the sign-off extraction read
  ``_52421_/Y`` 0.47 fF over where the stage's own read it under.
- A driver that is over a limit at its largest size gets a buf_8 beside it
  that takes over its loads, and the buffer's net takes the routed net's
  guides.
- Cells are looked up by name with their brackets escaped. As a pattern,
  ``u_front.u_rep_store_2.pending_data[18]$_DFFE_PP_`` matched nothing and
  the repair silently skipped it.
- The diode rounds' incremental global route runs in the build folder.
  No congestion report under a name of stray bytes appeared in the
  checkout in this run (three did in run 12).
- Revision B's ECO keeps run 12's structure, with the last gate of the
  history word's AND at the read register nearest the flags.

Revision B's sticky flags
-------------------------

The ECO was tried on run 12's final database before this run reached it.
Every trial needs 24 gates and flops, or 25 with a buffer; the rest are
spare diodes on rerouted nets that break the antenna rule after two
jumper rounds, which inserted no jumper in any trial.

.. list-table::
   :header-rows: 1

   * - trial
     - spare cells
     - antenna nets left
     - electrical (trial extraction at ss)
   * - run 12's ECO, AND placed by its inputs (run 12)
     - 24 + 7 diodes = 31
     - 0
     - 18 slew, 2 capacitance pins (sign-off)
   * - keep and next gates at each flag, buffer halfway on the word
     - 25 + 6 diodes, and a second diode on the word net
     - stopped
     -
   * - the same, rerouted nets keeping their earlier guides
     - 25 + 7 diodes = 32
     - 1 (the word net, two diodes on it)
     - not measured
   * - run 12's ECO, last AND gate at the nearest read register
     - 24 + 4 diodes = 28
     - 0
     - flag Q nets 149.8 and 124.0 fF against 115.4 fF, 8 slew pins; the
       word net passes

The trials show that a new branch of a few hundred um on a spare gate's
small input (0.13 to 0.25 um2 of gate) breaks the antenna rule unless the
router joins it to the driver below the long run, and that a diode then
raises the allowed ratio only about seven times. Moving the gates to the
flags made the set nets longer, not fewer. The last trial became the ECO.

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
     - -0.274
     - -0.979
     - +0.034
     - the same as run 12
   * - clock tree, placement parasitics
     - +0.076
     - 0
     - +0.050
     - 50 leaves cut (95 buffers), the four history leaves among them; 30
       delay cells, 832 hold buffers
   * - global route, end of stage
     - -0.117
     - -0.360
     - +0.044
     - 721 buffers in the wire repair, 211 jumpers, 1,296 diodes
   * - detailed route, extracted
     - +0.067
     - 0
     - +0.072 tt, +0.039 ff
     - 0 violations in 38 min, 3.133 m; 61 slew and 16 capacitance pins,
       93 antenna nets
   * - first repair pass, extracted
     - +0.123
     - 0
     - +0.005 tt, -0.004 ff
     - 9 clock buffers and 25 drivers upsized, 3 drivers buffered, 249
       diodes in four rounds; 13 slew and 2 capacitance pins, 1 antenna
       net; 1,418 s
   * - second repair pass, extracted
     - +0.122
     - 0
     - +0.070 tt, +0.039 ff
     - 4 drivers upsized, 1 diode, 5 hold buffers; one routing round, 0
       violations; 1 slew pin, 0 capacitance pins, 0 antenna nets; 523 s

In the first sign-off run of revision A (route repair of commit 323b9cd),
clock slew passed and the only misses were two o21ai_4 at 161.0 and
151.2 fF against 137.3 fF, with 17 slew pins on their nets. Both drive
loads about 300 um east round a macro, on 683 and 658 um of wire, and
could not be sized up. The load buffers of commit b0c7204 cleared them.


Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - run 12, revision A
     - run 13, revision A
     - run 13, revision B
   * - setup func ss / tt / ff (ns)
     - +0.096 / +2.911 / +4.001
     - +0.122 / +2.921 / +4.007
     - +0.122 / +2.920 / +4.007
   * - setup shift ss (ns)
     - +4.027
     - +4.126
     - +3.702
   * - hold ss / tt / ff (ns)
     - +0.150 / +0.031 / +0.030
     - +0.210 / +0.070 / +0.039
     - +0.210 / +0.070 / +0.041
   * - slew / capacitance pins over at ss
     - 0 / 1
     - 1 / 0 (``din0[18]`` of a line store, 1.653 ns)
     - 5 / 1 (two flag Q nets, worst 165.4 fF against 115.4 fF)
   * - antenna nets
     - 0
     - 0
     - 0 (4 spare diodes)
   * - worst clock slew at tt
     - 155 ps (4 pins over)
     - 125.2 ps
     - 125.1 ps
   * - clk skew at ss (own clock record)
     - 1.07 ns
     - 0.98 ns
     -
   * - worst port-register skew at ss
     - 0.501 ns (ring_clk)
     - 0.468 ns
     -
   * - DRC markers, LVS, router
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - placed cells, wire
     - 57,772, 3.14 m
     - 57,671, 3.14 m
     - 57,671, 3.15 m
   * - power at tt, IR drop (estimates)
     - 152.7 mW, 0.033%
     - 152.7 mW, 0.033%
     - 152.7 mW, 0.033%
   * - spare cells per change
     -
     -
     - 1 and 28 (24 gates and flops, 4 diodes)
   * - base-layer XOR against A
     -
     -
     - 0 differences on 30 layers below mcon

The two sign-off runs gave::

    SIGNOFF OPEN sahand_doc (not signed off): 28 passed; open: electrical
    SIGNOFF OPEN sahand_doc_revb (not signed off): 29 passed; open: electrical

``make -k -j3 signoff`` ended with exit 2, because its own run of
revision A's sign-off had been stopped (above); ``make -k signoff-a``
ended with exit 0. Every own script passed: floorplan and spare checks
(utilization at global placement listed), the clock record, scan shift
through 8 chains of 11,675 flops, the four-state check, latency at 17
directions, revision B's spare check and the XOR.

What is open
------------

**Revision A's slew pin.** ``din0[18]`` of ``u_front.u_rep_store_2`` is
driven by an sdfxtp_1 over 330 um of wire. The route repair read the pin
in its slew report but looked it up by its escaped name, which does not
find a macro's bus pin, and passed over it without an error. Commit
70f9dee looks such a pin up by its plain name and stops on a pin that it
cannot find; run on run 13's repaired database, the upsizing step then
took ``pending_data[18]`` to sdfxtp_2. No full run has been made with it.

**Revision B's flag nets.** The flags of decks 0 and 2 sit in the register
file, and their next-state gates about 300 um west, between the flags and
the history. Each flag's Q net joins that gate, the read-back gate and its
scan chain on an sdfrtp_1, whose limit is 115.4 fF. A spare flop with a
larger output, or a next-state gate nearer the flag with the set signal
buffered, would meet it, but the trials above show that every added long
branch risks a spare diode, and the change has 2 cells in hand.
