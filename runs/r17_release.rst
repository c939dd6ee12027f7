Run 17: both revisions in one make, the release build
=====================================================

``make -k -j3 signoff`` ran from a fresh clone of commit bb98908 with an
empty ``build/`` (8 threads, the make held to 10 of the 15 cores), from
22:40 to 01:23, in 2 h 43 min, and ended with "every sign-off run
and own script passed". It is the run of record for release 1.0: one make built
revision A and revision B to GDS with their hand-off views, ran the
sign-off command on both with ``--record`` and every own script.

Revision A repeated run 16 exactly. The final DEF is byte for byte that of
run 16, and so are the clock record and every sign-off figure below.

.. figure:: r16_routed.png

   Revision A as routed in runs 16 and 17 (the same final DEF).

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - placement
     - 22:56
     - -0.274 / -0.979 ns (ideal clocks), hold +0.034 ns
   * - clock tree
     - 22:58
     - +0.076 ns, hold +0.050 ns, 30 delay cells on gated banks
   * - global route
     - 23:10
     - overflow 0
   * - detailed route
     - 23:54
     - 0 violations in 41 min
   * - route repair, two passes
     - 00:33
     - +0.123 ns, TNS 0, hold +0.059 ns tt, +0.035 ns ff; 0 slew, 0
       capacitance, 0 antenna
   * - revision A sign-off
     - 01:00
     - SIGNOFF PASS, 29 passed
   * - revision B ECO
     - 01:06
     - 2 and 25 spare cells
   * - revision B sign-off
     - 01:21
     - SIGNOFF PASS, 30 passed

::

    SIGNOFF PASS sahand_doc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sahand_doc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - func setup at ss / tt / ff (ns)
     - +0.123 / +2.920 / +4.007
     - +0.123 / +2.920 / +4.007
   * - shift setup at ss (ns)
     - +4.125
     - +3.429
   * - hold at ss / tt / ff, both modes (ns)
     - +0.209 / +0.059 / +0.035
     - +0.209 / +0.059 / +0.035
   * - slew / capacitance / fanout pins over
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - antenna nets, DRC markers, router violations
     - 0, 0, 0
     - 0 (a spare diode on ``net368``), 0, 0
   * - clock slew at tt, ``clk`` skew at ss
     - 125.2 ps, 0.98 ns
     - 125.9 ps, 0.98 ns
   * - worst port-register skew at ss
     - 0.458 ns (``ring_clk``)
     - 0.458 ns (``ring_clk``)
   * - placed cells, cell area, wire
     - 57,670, 0.629 mm2, 3.14 m
     - 57,670, 0.629 mm2, 3.14 m
   * - power at tt, IR drop (estimates)
     - 152.7 mW, 0.033%
     - 152.7 mW, 0.033%
   * - spare cells per change
     -
     - 2 (and2_2, diode); 25 (24 gates and flops, the strobe's buf_2); 0 cells added, removed, moved or resized
   * - base-layer XOR against A
     -
     - 0 differences on the 30 layers drawn below mcon

The own scripts: the floorplan check passed every row but utilization,
which is listed (42.2% of the 1.286 mm2 free area at global placement);
the spare check, the clock record, scan shift through 8 chains of 11,675
flops, the four-state check and the latency at 17 directions passed.
Revision B's spare check, the XOR and the sticky-flag check passed. Revision B's
final DEF is byte for byte that of run 16's second ECO.

``signoff run --release`` was run on run 16's build folder, where both
revisions had the same inputs as here: SIGNOFF PASS for ``sahand_doc`` (30
passed) and for ``sahand_doc_revb`` (31 passed). It was not run on this
run's build folder.

What is open
------------

The floorplan check's utilization row. The outline was fixed at RTL freeze
for 46% of the first full pass's placed cells (run 05), and at global
placement, which the check reads, the cells fill 42.2%; 44.3% after
detailed placement and 48.6% after the clock tree and hold repair (run 16).
The design is not signed off while that row stands.
