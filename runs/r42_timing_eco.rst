Run 42: timing ECO of release 1.5's revision A, and revision B made again
========================================================================

Run 41 left release 1.5's revision A with one net over its limits after
the second route repair (``runs/r41_release_1_5.rst``). That pass swapped
the inputs C1 and B1 of the a2111oi_4 ``_43205_``, so that net ``_09005_``
from the o21ai_1 ``_43176_`` moved to B1, and the net was routed again at
76.7 fF instead of 19.9 fF. Setup at ss fell to -0.852 ns, and the driver's
slew and capacitance failed at sign-off.

Cause
-----

The wires confirm the detour. In the first pass's database the wire of
``_09005_`` runs straight on met4 between its two pins, in the gcell
column from x = 1711.2 to 1718.1 um, but the net's guides in the database
are those of an older global route that went east to x = 1828.5 um and
back. The detailed router had left them, which it may do. The second pass
destroyed the wire of every net that it changed and gave each one its
database guides back, and this time the router kept to them, so the wire
of the second pass covers the gcells of those old guides up to x = 1828.5
um. The pin swap itself moved the pin by 1.9 um.

Fix
---

We did not change the route repair, because both passes would then run
again. A new stage, ``flow/timing_eco.tcl``, runs on the second pass's
database and its parasitics, extracted in sessions of their own. It takes
the repair passes' procedures and sizes cells only: drivers within 3% of a
slew or capacitance limit first, then ``repair_timing`` with sizing as its
only move, for setup with a 0.05 ns margin and for hold. Swaps, buffers and
clones are not used. Each net that changes is routed again inside the
gcells of its pins' box and one gcell around it, on met1 to met4, and no
longer inside its database guides. The final database now reads the ECO's
result (cb54e69).

On run 41's database the stage sized two cells and routed seven nets and
the nets on pins with several ports again, with 0 violations after the
first round, in 25 min at 8 threads::

    before ECO: setup WNS -0.852 ns, TNS -4.845 ns at slow, hold WNS 0.076 ns at typical, 0.039 ns at fast
    before ECO: 2 pins over -max_slew
    before ECO: 1 pins over -max_capacitance
    timing ECO: 7 changed nets take the box of their pins as guides
    route repair: 0 routing violations after round 1
    after ECO: setup WNS 0.401 ns, TNS 0.000 ns at slow, hold WNS 0.076 ns at typical, 0.039 ns at fast
    after ECO: 0 pins over -max_slew
    after ECO: 0 pins over -max_capacitance
    after ECO: 0 antenna nets

.. list-table:: revision A before and after the timing ECO
   :header-rows: 1

   * - figure
     - second route repair (run 41)
     - timing ECO (run 42)
   * - ``_43176_``
     - o21ai_1
     - o21ai_4 (two rounds of the electrical sizing)
   * - ``_43191_``
     - nand2_1
     - nand2_2 (setup sizing)
   * - ``_09005_`` at ss (SPEF)
     - 76.7 fF
     - 25.4 fF
   * - setup WNS at ss, flow's extraction
     - -0.852 ns (TNS -4.845)
     - +0.401 ns (``beat_write[7]`` to ``window_old[43]``)
   * - hold WNS at tt and ff
     - +0.076, +0.039 ns
     - +0.076, +0.039 ns
   * - pins over slew and capacitance limits
     - 2 and 1
     - 0 and 0
   * - wire on met1 to met4
     - 3.267 m
     - 3.266 m

.. image:: r42_final.png
   :alt: Run 42, revision A, final database after the timing ECO

Sign-off of revision A
----------------------

The first ``make -k -j3 signoff`` of run 42 ran at aa9ec90, with the
timing ECO, final, GDS and hand-off on run 41's stage databases. Its
sign-off of revision A failed only on the five rows of ``signoff/pending``
that named run 41's misses, since nothing failed under them any more::

    fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row sahand_doc:slack:setup/func/ss_100C_1v60: remove the row

Revision B's ECO stopped in the same run, after its route, on a script
fault: seven nets were over the antenna ratio, and the load estimate of
a net of A read the wire length with ``dbWire getLength``, which returns
a pointer, not a number, in this build's Tcl interface::

    eco: 7 nets break the antenna rule: _21682_ {u_front.u_capture.cfg_fs_base_q\[3\]} net2909 revb_word_full ...
    Error: eco_revb.tcl, 1161 expected floating-point number but got "_005700c228560000_p_uint64_t"

With the rows removed (dfc1314) and the length taken from the wire's path
points (663bd9b), the second ``make -k -j3 signoff`` ran in a clean
checkout of 663bd9b on the same build folder. Revision A's stages were
not run again, since their inputs were the same. Revision A gave::

    SIGNOFF PASS sahand_doc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own script passed (floorplan and spare checks, clocks, margin,
clock power, scan shift through 12,540 flops, the four-state check and
latency at 17 directions). Setup is +0.401 ns at ss, hold +0.039 ns at
ff, the worst capacitance 45.85 fF against 47.62 fF, wire 3.266 m, power
154.7 mW on the workload at tt (an estimate, as is the IR drop of
0.033%).

Revision B
----------

Revision B's ECO ran again on the new revision A, in two attempts as
before (the first ends on DRT-1231 at ``net500``, a flop's RESET_B net,
and the second routes it again). Change 1 took one spare cell. Change 2
took 29 before any antenna repair, two of them buffers on the next-state
nets of flags 2 and 3, whose spare flops lie far from their read
registers. After the route, seven nets were over the antenna ratio, five
of them the change's own, and the three spare-diode rounds left two::

    eco: 9 spare diodes connected, 2 nets break the antenna rule _21682_ revb_word_full
    eco: antenna_only uses 2 spare cells in all
    eco: det_only_hit uses 1 spare cells in all
    eco: scratch_flag uses 36 spare cells in all

``revb_word_full`` carries a long met3 run into the spare buffer
``spare_8_buf_2_28``. Its met3 side-area ratio was 3,660.7 against 2,857.4
before the diodes and is 3,647.6 against 3,205.2 with three of them, the
second and third from clusters about 170 um away, so each diode raises the
allowed ratio by far less than the net is over. ``_21682_`` is a net of A
that the ECO routed again; its driver cannot take a diode (39.5 fF
estimated against 32.97 fF), so it was routed again on planned guides
and is still over, at 472.8 against 400 on met3. Revision B's sign-off::

    FAIL  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: _21682_ on met3 at _57881_/B2 (ratio 472.79, at most 400.00), revb_word_full on met3 at spare_8_buf_2_28/A (ratio 3647.60, at most 3205.16)

Every other check of revision B passed: bench, gate-level runs, coverage,
mutants, equivalence with the patched RTL, the RTL comparison, the frozen
table, slack (+0.401 ns setup and +0.039 ns hold), electrical limits,
DRC, LVS and routing. The base-layer XOR shows 0 differences on the 30
layers below mcon, no cell was added, removed, moved or resized, and the
sticky-flag check passes. The spare check fails::

    eco spares check: scratch_flag    36 spare cells (at most 30)
    eco spares check: 38 spare cells rewired, 39 reported
    eco spares check: FAIL

The report lists one spare cell more than the database shows rewired; we
have not looked into which one. Both misses stand in ``signoff/pending``.
With the rows, ``signoff lock`` passes.

Not done
--------

Revision B of release 1.5 is not signed off. In revision B's final
database ``revb_word_full`` runs from the spare and2_2 ``spare_2_and2_2_19``
at x = 295 um to ``spare_8_buf_2_28`` at x = 661 um on 358 um of met3 and
only 19.7 um of met4, which points to a short met4 hop that leaves a long
met3 piece on the gate's side until met4 is made (not traced further). ``_21682_`` has 74.5 um of met3 between
an a221oi_1 and an o22ai_1 76 um apart. The ECO needs an antenna repair
that does not spend spare diodes on its own long nets, for example a
route that keeps the met3 run whole from the driver and changes layer at
the gate, or gates of the change nearer each other; none was tried in
this run. Release 1.4's ECO placed change 2 on 30 cells, 3 of them diodes.
The timing ECO stage has been run on run 41's database only, not from
synthesis in an empty build folder.
