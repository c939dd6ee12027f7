Run 44: release 1.5 from an empty build folder; revision B stops at its limits stage
===================================================================================

Run 43 (``runs/r43_revb_antenna.rst``) left revision B of release 1.5 with
0 antenna nets and 1 and 29 spare cells, but one capacitance pin over its
limit at ss (``_46440_/Y``, 117.8 fF against 115.4 fF) on a net of A that
the ECO's detailed route had rerouted. Run 44 builds revision A again from
an empty build folder and revision B after it, with a stage after the ECO
(``flow/eco_revb_limits.tcl``) that routes nets near or over a slew or
capacitance limit again. Every stage ran at 8 threads.

Revision A
----------

``make -k -j2 signoff-a signoff-scripts NUM_CORES=8`` in ``/work/main`` with
``build/`` linked to an empty folder. The checkout was a28bf6d, whose files
that revision A's stages read are those of 6d87751. The build took 5 h 27
min to the end of the sign-off run and the own scripts::

    SIGNOFF PASS sahand_doc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own script passed (check, clocks, margin, clock-power, scan-shift,
x-check, latency at 17 directions). The 17 figures that the sign-off run
wrote to ``runs/signoff.csv`` left the file unchanged, so they are run 42's:
setup +0.401 ns at ss in the functional mode, hold +0.039 ns at ff, 52,471
synthesized cells, 3.266 m of wire, 154.71 mW (an estimate, on the kit's
typical-only SRAM models). The sign-off bench's gate-level runs on the
final netlist passed, 24 of 24 items, among them the ``geometry`` case,
whose input holds its four scenarios with the 48 x 2 one, at three seeds
and the all-ones run.

Revision B
----------

``make -k signoff-b NUM_CORES=8``, started when revision A's sign-off run
began, ran the ECO of 6d87751 and the limits stage of 5215e2b.

The ECO's first attempt stopped on DRT-1231 at ``net500`` (a ``RESET_B``
net), and the second finished in 2,087 s with the result of run 43::

    eco: 0 routing violations after antenna round 1
    eco: 0 spare diodes connected, 0 nets break the antenna rule
    eco: det_only_hit uses 1 spare cells in all
    eco: scratch_flag uses 29 spare cells in all

The limits stage read two nets within 3% of a limit on the ECO's own slow
extraction::

    limits: round 1, spare_8_a22o_2_23/A2 on revb_scratch_keep_2 at -max_slew: 1473.99 against 1500.00
    limits: round 1, _46440_/Y on _11939_ at -max_capacitance: 117.82 against 115.37

.. list-table:: rounds of the limits stage on ``_11939_`` (inv_1, eight loads), at ss
   :header-rows: 1

   * - round
     - route of ``_11939_``
     - wire (um)
     - capacitance at ``_46440_/Y`` (fF, limit 115.37)
   * - revision A (final)
     - 
     - 408.3
     - within the limit (A's sign-off: 0 pins over)
   * - ECO
     - the ECO's windows ripped it up
     - 435.5
     - 117.82
   * - 1
     - guides of its revision A wire
     - 430.7
     - 117.70
   * - 2
     - its pin box
     - 
     - 121.30
   * - trial on round 1's database
     - its revision A wire copied from A's database
     - 408.3
     - 115.53

Round 1 also routed ``revb_scratch_keep_2`` (a new net of the second
change) in its pin box, and it was no longer within 3% of its limit in
round 2. Each round routed the 91 nets on pins with several ports again
on their own guides, ended with 0 routing violations and left no net over
the antenna ratio. Round 3 found ``_11939_`` still over after its pin-box
route and stopped the stage, as it must::

    limits: round 3, _46440_/Y on _11939_ at -max_capacitance: 121.30 against 115.37
    Error: eco_revb_limits.tcl, 126 limits: _11939_ is still over -max_capacitance after routing in its pin box

So revision B has no final database from this run: its GDS, hand-off,
sign-off run, spares check, XOR and sticky-flag check did not run. The
picture is round 2's database.

.. image:: r44_revb_limits.png
   :alt: Run 44, revision B after the second round of the limits stage

Cause
-----

The trial copied the revision A wire of ``_11939_`` op by op into round 1's
database (345 ops; five patch rectangles, whose offsets the Tcl interface
does not return, were left to the router) and routed the rest again in a
session of its own at 4 threads: 0 router violations and no new antenna
net in 958 s. With the wire of revision A the net still reads 115.53 fF.
The coupling part of its SPEF capacitance shows why:

.. list-table:: ``_11939_`` in the slow SPEF, fF
   :header-rows: 1

   * - database
     - total of the wire
     - to ground
     - coupling
     - neighbour not among A's twelve largest couplings (the smallest of them 1.0)
   * - revision A (hand-off)
     - 90.8
     - 47.1
     - 43.7
     - 
   * - revision B after the ECO
     - 98.0
     - 49.4
     - 48.6
     - ``clknet_0_u_reg_file\.g_repairs[8]\.counter_clk``, 2.6
   * - trial with A's wire
     - 95.7
     - 49.5
     - 46.1
     - the same clock net, 2.6

The ECO's detailed route moved nets that it did not change around
``_11939_`` as well (``_12080_`` went from 304.1 to 297.0 um), and a clock
net of the repair counters now runs beside it. Restoring one net's wire
cannot undo its neighbours' moves. The mend that this points to is in the
ECO itself: every net that the ECO did not change should end with its
revision A wire, so that only the changed nets and the wires that must make
room for them differ. That has not been written or run.

Not run
-------

Revision B's GDS, hand-off views, sign-off run, gate-level runs on its
final netlist (the ``geometry`` case's 48 x 2 scenario among them), spares
check, XOR and sticky-flag check. The last finished layout of revision B
remains run 42's, of 663bd9b, with its two misses
(``runs/r42_timing_eco.rst``). CI (``bash .ci/run`` in a clean clone, empty
``HOME``) passed at a28bf6d in 1,267 s.
