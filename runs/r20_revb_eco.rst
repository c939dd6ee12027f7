Run 20: revision B's ECO on release 1.1's revision A
====================================================

Run 19 left revision B failing the sign-off command on the new outline:
one antenna net (``net3103``, the enable of the history's deck 2 clock gate)
and one capacitance pin (``cfg_bias_above[7]`` Q, 116.3 fF against
115.4 fF). This run found the causes and changed the ECO. Every trial ran
``flow/eco_revb.tcl`` (or a copy of it with the change under test) on run
19's revision A final database, 8 threads, and then ``signoff run
signoff/sahand_doc_revb.toml --only routing,antenna,electrical,slack`` on
the result. In parallel a clean clone of commit 164bf06 rebuilt revision A
and reproduced run 19's stage figures line for line (the detailed router's
violation counts per iteration are the same), so run 19's database is the
one that the release build starts revision B from.

Causes
------

The capacitance pin is coupling. The wire of ``cfg_bias_above[7]`` is the
same in revision A and B, but its total capacitance in the sign-off SPEF
rose from 96.4 to 101.9 fF. Of that, 14.8 fF is coupling to
``revb_scratch_keep_2``, a new net of the ECO that ran 139 um on met3 at
y = 440.98 um, on the track next to ``cfg_bias_above[7]``'s own met3 run at
y = 440.30 um::

    cfg_bias_above[7]     met3 1066.74 440.30 -> 1342.74 440.30   276.0 um
    revb_scratch_keep_2   met3 1095.49 440.98 -> 1234.18 440.98   138.7 um

The antenna net is one of the nets that the ECO rips up. In revision A it
was routed on met1 to met3 alone, so its driver's diffusion joined the
gate's met3 piece (48 um) at the met3 step. After the ECO the driver joined
through a met4 jog, and the gate's met3 piece (about 140 um) had no
diffusion at that step. The two spare diodes that the ECO attached
joined through met4 as well and did not count.

The ECO also ripped up 147 nets that it did not change: every net on a
pin with several ports (RESET_B of sdfrtp, 110 nets), kept from run 06 for
fear of ``DRT-1231``, and its own touched nets.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ECO
     - result
   * - 1
     - rip up only nets that lost a pin (13 wires instead of 147)
     - 383 s, 0 router violations, no ``DRT-1231``
     - antenna: ``u_front.u_raw_store_2.tag0_valid[0]``, a net the ECO did
       not touch but the router moved, ratio 1,512.8 on met3; electrical:
       ``cfg_bias_above[7]`` 117.5 fF, the same keep wire beside it
   * - 2
     - 1, new nets at twice the minimum spacing, antenna check of every
       net
     - 2,878 s; the router needed 14 iterations; 6 nets over the ratio,
       two jumper rounds inserted nothing, 7 spare diodes (5 on moved nets)
     - antenna pass, ``cfg_bias_above[7]`` pass (96 fF); deck 2's
       next-state net 198.6 fF against 187.7 fF, 4 slew pins at 1.577 ns
   * - 3
     - 2, flags placed by their drivers' limits, a buffer on the 0xFF wire,
       no jumper rounds
     - 2,524 s on shared cores; 3 nets over the ratio, 3 spare diodes
     - routing, antenna, electrical, slack pass
   * - 4
     - 3 without the spacing rule
     - 2,611 s; 4 nets over the ratio, then 2 more after the first diode
       round
     - 32 spare cells for the flags, over the limit of 30

The wire capacitance of the flags' long nets in the sign-off SPEF at ss
(fF, coupling included):

.. list-table::
   :header-rows: 1

   * - net
     - trial 1
     - trial 2
     - trial 3
   * - next state, decks 0 to 3
     - 110, 81, 148, 94
     - 92, 80, 194, 85
     - 114, 75, 91, 42
   * - keep, decks 0 to 3
     - 101, 103, 137, 163
     - 73, 74, 97, 165
     - 77, 80, 100, 40
   * - 0xFF wire (AND, then buffer)
     - 136
     - 120
     - 74, 109
   * - ``cfg_bias_above[7]``
     - 103
     - 96
     - 94

In trial 2 the spacing rule took the coupling off, but deck 2's flag still
sat at the spare flop nearest its clock gate, which lies west of the gate,
480 um from its read register, and the wider wire took a longer way. Trial
3 chooses each flag among the free spare flops by the largest share of a
driver's limit over its three long wires at 0.25 fF/um: decks 0 and 1,
whose enables have nor3_4 drivers (91.6 fF), stay beside their gates at 63
and 64%; decks 2 and 3, whose enables have a buf_2 and a clkbuf_4, move
100 to 200 um towards the register file (42 and 34%). The 0xFF wire then
reaches 700 um, so a spare buffer two thirds of the way along takes the
flags' end.

Without the spacing rule (trial 4) the long nets broke the antenna rule
more often, and a diode at one end moved the violation to the other gate.

Trial 3 in full
---------------

Trial 3 is commit 905e478. Its spare cells, from ``eco_spares.rpt``:
change 1 uses one and2; change 2 uses four sdfrtp, seven gates for the
0xFF test and its buffer, the strobe buffer, four nand2 and four a22o for
set and keep, a mux for the read select, four a22o for the read-back and
two spare diodes (on ``net3104`` and the 0xFF buffer's net), 28 cells; one
diode went to ``tag0_valid[0]``, which the router moved (``antenna_only``).
``scripts/check_eco_spares.tcl`` passed (1, 28 and 1 cells, none added,
removed, moved or resized), and the base-layer XOR against run 19's
revision A showed 0 differences on 30 layers. The whole sign-off command on
the trial's database passed routing, antenna, electrical, slack, clocks,
equivalence, LVS and the structural checks; the function checks did not
run there, since the trial's folder held no patched sources, and its
pending list still held the two rows that the commit removes.

After trial 3 was committed, the clean clone of this run, whose revision A
had passed the sign-off command, was moved to 905e478 and ``make -k -j3
signoff`` ran again in the same build folder. By the content of their
inputs every revision A stage was up to date, and only revision B was
built again: SIGNOFF PASS for both (29 and 30 checks), every own script
passing, and ``signoff run --release`` passed on both (30 and 31 checks).
Run 21 repeats this from a clean checkout.

Not run or still open
---------------------

- The 0.25 fF/um figure and the two-thirds buffer position are estimates
  from this run's nets, not a model of the router.
