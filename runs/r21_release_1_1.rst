Run 21: release 1.1, both revisions
===================================

``make -k -j3 signoff`` ran from a fresh clone of commit 905e478 with an
empty ``build/`` under ``/var/cache`` (8 threads, the make held to 10 of
the 15 cores). It is the run of record for release 1.1: the outline of run
18, the frozen RTL, both revisions to GDS with their hand-off views, the
sign-off command on both with ``--record``, every own script, and then
``signoff run --release`` on both.

Revision A
----------

Every stage of revision A repeated run 19 (commit 7319c3f, whose flow
files for revision A are those of 905e478): the same global-placement
utilization, the same detailed-router violation counts per iteration and
the same sign-off figures. Run 19's record gives the stage table, the
clock tree and the worst path; they are not repeated here.

The run started at 12:40, reached global placement at 12:44, detailed
routing at 13:57 and revision A's GDS at 14:34, and ``make`` ended at
15:15 with exit code 0 (every sign-off run and own script passed). The
global-route stage, which stops on overflow, finished at its first pass.

The sign-off command gave SIGNOFF PASS for ``sahand_doc``, and all 95
figures of its report equal run 19's::

    PASS  antenna      1 of 1 items passed, 201 s
    PASS  electrical   19 of 19 items passed, 293 s
    PASS  slack        42 of 42 items passed, 297 s
    PASS  lvs          12 of 12 items passed, 923 s
    PASS  drc          3 of 3 items passed, 1370 s
    SIGNOFF PASS sahand_doc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Utilization of the 1.199 mm2 free area by the floorplan check's measure
(``CHECK_DB`` set to each database of the same flow): 45.2% at global
placement (0.541 mm2 of cells, the database that the check and CI judge),
47.3% after placement and its repair (0.567 mm2) and 51.7% after the clock
tree (0.620 mm2).

Revision B
----------

The ECO of run 20's third trial ran on this run's revision A.

The ECO ran 1,246 s and wrote the same spare report as run 20's third
trial: 1 cell for change 1, 28 for change 2 (26 gates and flops and 2
diodes) and 1 diode on a net that the router moved::

    eco: scratch_flag[0] at spare_59_sdfrtp_1_13, longest wire about 64% of its driver's limit
    eco: scratch_flag[1] at spare_8_sdfrtp_1_13, longest wire about 63% of its driver's limit
    eco: scratch_flag[2] at spare_12_sdfrtp_1_14, longest wire about 42% of its driver's limit
    eco: scratch_flag[3] at spare_62_sdfrtp_1_13, longest wire about 34% of its driver's limit
    eco: 62 touched nets, 15 lose their wires
    eco: 3 nets break the antenna rule: {u_front.u_raw_store_2.tag0_valid\[0\]} net3104 revb_word_full_buffer
    eco: 3 spare diodes connected, 0 nets break the antenna rule

The spare check passed (no cell added, removed, moved or resized, 30
spare cells rewired), the base-layer XOR showed 0 differences on the 30
layers below mcon, the sticky-flag check passed, and the sign-off command
gave::

    PASS  antenna      1 of 1 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 404 s
    SIGNOFF PASS sahand_doc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Its report counts 424 nets whose wiring differs from revision A's, the
changed nets and those that the router moved in its windows.

.. image:: r21_revb_routed.png
   :alt: revision B's final database of run 21, routed

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - A setup
     - A hold
     - B setup
     - B hold
   * - func, ss
     - +0.014
     - +0.206
     - +0.014
     - +0.206
   * - func, tt
     - +2.868
     - +0.076
     - +2.868
     - +0.075
   * - func, ff
     - +3.935
     - +0.031
     - +3.935
     - +0.031
   * - shift, ss
     - +4.513
     - +0.206
     - +4.269
     - +0.206
   * - shift, tt
     - +8.507
     - +0.076
     - +8.312
     - +0.075
   * - shift, ff
     - +10.182
     - +0.031
     - +9.956
     - +0.031

TNS is 0 everywhere. ``clk`` at ss (clock record): insertion 3.91 / 4.26 /
5.31 ns (min / mean / max), register skew 1.35 ns; at ff 1.47 / 1.58 /
1.93 ns, skew 0.46 ns. Worst clock slew 128.4 ps (A) and 129.2 ps (B);
port-register skew 0.302 ns on ``clk`` and 0.462 ns on ``ring_clk``.

Release bars
------------

``signoff run --release`` then ran on the same build, each revision with
its own output folder, and passed on both with nothing listed::

    SIGNOFF PASS sahand_doc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sahand_doc_revb: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff.csv`` holds this run's figures for both revisions.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (ECO of 0966605)
     - run 21
   * - revision B sign-off
     - SIGNOFF FAIL on antenna and electrical
     - SIGNOFF PASS (30 checks)
   * - antenna nets
     - 1 (``net3103``, ratio 1,423.8 against 400)
     - 0
   * - capacitance / slew pins
     - 1 / 11
     - 0 / 0
   * - spare cells, change 1 / change 2 / moved nets
     - 1 / 27 / 0
     - 1 / 28 / 1
   * - nets routed again by the ECO (ripped up)
     - 147
     - 15
   * - ECO run time
     - 1,315 s
     - 1,246 s

Not run or still open
---------------------

- The clock tree was not restructured, and the worst path's drivers were
  not placed by query. Setup at ss (+0.014 ns) and hold at ff
  (+0.031 ns) stay below release 1.0's (+0.123 and +0.035 ns), for the
  causes given in run 19's record.
- The ECO's wire estimate (0.25 fF/um) and the position of the 0xFF
  buffer come from run 20's nets; a revision A with other wiring may need
  them again.
