Run 14: route repair to 0 electrical pins, revision B's flags at their clock gates
===================================================================================

``make -k -j3 signoff`` ran from a fresh clone of commit 236d95f with an
empty ``build/`` (8 threads). The clone was moved on to commit 761d6be
before revision B's ECO started, so the ECO ran with the flag structure
below. Synthesis of revision B had already run from the earlier patch at
the start of the make, so revision B's equivalence in this run could not
pass and its sign-off was to run again afterwards.

The run stopped while revision A's sign-off command was running, when its
machine was shut down, and its build folder was lost. There is no sign-off
figure and no picture from this run. The figures below were read from the
stage logs while it ran, and the trials from a copy of run 13's final
database. Run 15 repeats the whole make from commit 64ec3e2.

Route repair
------------

Up to detailed routing the run repeated run 13 exactly (same placement,
tree and routing at 8 threads): 61 slew, 16 capacitance pins and 93
antenna nets on the routed, extracted database. The route repair of commit
70f9dee, which finds a macro's bus pin such as ``din0[18]`` by its plain
name, then ran its two passes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at ss (ns)
     - hold tt / ff (ns)
     - slew / cap / antenna
     - time
   * - routed, extracted
     - +0.067 / 0
     - +0.072 / +0.039
     - 61 / 16 / 93
     -
   * - first repair pass (29 drivers resized, 3 buffered)
     - +0.121 / 0
     - +0.018 / +0.002
     - 12 / 2 / 0
     - 1,773 s
   * - second repair pass (5 drivers resized)
     - +0.123 / 0
     - +0.059 / +0.035
     - 0 / 0 / 0
     - 404 s

``din0[18]`` of ``u_front.u_rep_store_2``, run 13's last slew pin, is no
longer over: its driver was sized up in the first pass. With that, the
electrical rows of revision A and B were taken out of ``signoff/pending``
(commit 64ec3e2).

Revision B's sticky flags
-------------------------

In run 13 two flags' Q nets ran from the register file to the next-state
gate about 300 um west and to the read-back gate, over the 115.4 fF limit
of the spare sdfrtp_1. The flags' set signal comes from the history deck's
word, whose register sits behind the deck's history clock gate. We tried
the ECO on run 13's final database with the flags at four places, and
measured each with a trial extraction at ss.

.. list-table::
   :header-rows: 1

   * - trial
     - spare cells (flags, fusion)
     - electrical (trial extraction at ss)
   * - run 13's ECO, flags at the read registers
     - 24 + 4 diodes, 1
     - flag Q nets 165.4 and 115.0 fF against 115.4 fF
   * - flags halfway between clock gate and read register, next-state
       gate at each flag
     - 24 + 3 diodes, 1
     - 16 slew and 4 capacitance pins: word AND 213.7 against 189.5 fF,
       two nor3 enables 106.3 and 104.3 against 91.6 fF
   * - the same, moved toward the read strobe
     - 24 + 4 diodes, 1 + 1 diode
     - not measured
   * - flags at their deck's clock gate, next-state gate beside them,
       the read returning the next state
     - 24 + 3 diodes, 1 + 1 diode
     - 3 slew and 1 capacitance pins: the old D driver (53.2 against
       47.6 fF), the read gate 100 um west of its register
   * - the same, each read gate at its read register
     - 24 + 2 diodes, 1 + 1 diode
     - 0 pins over; setup +0.123 ns, hold +0.210 ns at ss

The last trial became the ECO (commit 745f133). A flag's Q pin now runs
only to its next-state gate beside it and to its scan chain. Reading the
next state through the status register, rather than the flag, is a change
to revision B's RTL patch and to the register description: a read in the
cycle where a set or a clear takes effect returns the new value. The
equivalence, RTL and bench checks of the sign-off command passed on the
trial's netlist against the changed RTL (``--only bench,frozen,equiv,rtl``),
and the sticky-flag check passed on the changed RTL and failed on a copy
in which the clear wins over the set.

What was not run
----------------

Revision A's and B's sign-off runs, the own scripts, the GDS XOR and the
CI check of this run did not finish or did not start.
