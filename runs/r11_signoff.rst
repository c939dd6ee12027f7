Run 11: repeaters on long nets and balanced gated banks, both revisions SIGNOFF OPEN
====================================================================================

``make -k -j3 signoff`` ran from a fresh clone of commit 278c312 with an
empty ``build/`` (8 threads). Before its route repair started, the clone
took the route repair of commit 8954302 (a named congestion report and
rounds of at most 20 detailed-route iterations). After the first sign-off
run, the pending rows of commit 466a11d were taken in and ``make -k -j3
signoff`` ran again in the same build folder, where every stage was up to
date, so only the sign-off runs and the own scripts ran again. The first
pass took 4 h 18 min beside runs 09 and 10.

.. figure:: r11_routed.png

   The repaired and routed block (run 11).

What changed against run 09
---------------------------

- Global placement repeats exactly (capture cells placed in name order).
- The clock tree gives delay cells to early gated banks (38 here) and, on
  a branch net that also carries registers, groups only the registers
  behind their own clkbuf_8.
- Global route's wire repair puts repeaters on every net over 1 mm, for
  the 2.3 mm pass-through nets that reached 4.5 ns in run 09.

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
     - -0.216
     - -0.397
     - +0.029
     -
   * - clock tree, placement parasitics
     - +0.051
     - 0
     - +0.050
     - 39 leaves cut (77 clkbuf_8), 38 delay cells, 748 hold buffers
       (1,089 in run 09)
   * - global route, end of stage
     - -0.126
     - -0.247
     - +0.033
     - 794 buffers in the first wire repair (448 in run 09); 231 jumpers,
       1,359 diodes; 1 slew pin over (1.50 ns)
   * - detailed route, extracted
     - -0.020
     - -0.118
     - +0.033
     - 43,417 violations in the first pass, 0 at the end (36 min);
       3.109 m; 32 slew and 11 capacitance pins, 74 antenna nets
   * - route repair before routing, changed nets without wires
     - +0.053
     - 0
     - +0.033
     - 11 drivers upsized; 2 slew pins
   * - route repair, extracted
     - -0.188
     - -0.362
     - +0.017
     - 0 routing violations in each of three rounds; 17 slew and 3
       capacitance pins, 0 antenna nets

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - run 09, revision A
     - run 11, revision A
     - run 11, revision B
   * - setup func ss / tt / ff (ns)
     - +0.025 / +3.009 / +4.067
     - -0.188 (2 endpoints) / +2.971 / +4.041
     - -0.188 (2 endpoints)
   * - setup shift ss (ns)
     - +4.299
     - +4.641
     -
   * - hold ss / tt / ff (ns)
     - +0.190 / +0.067 / +0.033
     - +0.139 / -0.007 (1 endpoint) / +0.017
     - met at ss and ff, -0.015 at tt (1 endpoint)
   * - slew / capacitance pins over at ss
     - 69 / 7
     - 17 / 3
     - 52 / 10
   * - antenna nets
     - 0
     - 0
     - 4
   * - clock pins over 150 ps at tt (worst)
     - 1 (220.6 ps)
     - 0 (121.3 ps)
     - 0
   * - clk skew at ss (sign-off)
     - 1.68 ns
     - 0.71 ns
     -
   * - DRC markers
     - 0
     - 1 (npc.2)
     - 1 (the same)
   * - LVS, router
     - clean, 0
     - clean, 0
     - clean, 0
   * - power at tt (estimate)
     - 151.3 mW
     - 152.4 mW
     -
   * - base-layer XOR against A
     -
     -
     - 0 differences on 30 layers below mcon

The first sign-off runs gave SIGNOFF FAIL for both revisions, because the
pending rows still held run 09's misses: the clock-slew rows no longer
failed, and the new misses (setup, hold at tt, the npc.2 marker) were not
yet listed. With the rows of commit 466a11d the second runs gave::

    SIGNOFF OPEN sahand_doc (not signed off): 26 passed; open: drc, slack, electrical
    SIGNOFF OPEN sahand_doc_revb (not signed off): 26 passed; open: antenna, drc, slack, electrical
    every sign-off run and own script passed

and their figures are in ``runs/signoff.csv``. Every own
script passed: floorplan and spare checks (utilization listed), the clock
record, scan shift through 8 chains of 11,669 flops, the four-state check,
latency at 17 directions, revision B's spare check (1 cell for change 1,
25 for change 2) and the XOR.

Causes of the misses
--------------------

**Setup.** The two endpoints are ``u_prev_field.buf_wr_data`` bits behind
``u_prev_field.u_fetch.mux_bank``, the path of run 07's miss. On it,
``_51251_`` (a nand2_1) drives net ``_16786_``, which gained a diode in the
repair and was routed again: 239 um before, 403 um after, 94.7 fF and
1.21 ns. The repair read +0.053 ns before routing. Routing a whole net
again for one diode is what still costs setup; routing only the diode's
branch, or keeping diodes off nets with little slack, is the next step.

**Hold at tt.** The repair stages load the ss and ff corners only, where
hold is met (+0.139 and +0.017 ns). The one endpoint is the scan input of a
window register of a gated bank that now has delay cells; why tt is worse
than ff on this path was not checked.

**Slew and capacitance.** None of the 17 slew pins is on the pass-through
any more. The worst is ``_74401_/Y`` at 2.134 ns.

**npc.2.** One marker at (762.30, 629.92) um, where an and2_0 abuts an
o21ai_1. The kit's DRC exclusion list for sky130_fd_sc_hd names and2_0,
and also buf_16, clkdlybuf4s15_1, or2_0, o21ai_0 and a few others, which
the flow does not yet keep out of synthesis and repair. Run 09 had the
same cells and no marker, so the rule depends on the neighbours.

**Revision B antennas.** Four nets that the ECO routed again are over the
ratio (worst 1,017.5 against 400 on met1 at ``spare_0_and2_2_2/A``). Both
jumper rounds found the violations in their global route and inserted no
jumper. On a database saved before the jumper rounds of run 09's ECO, moving the guides of those nets from
met3 to met1 left the detailed router without a connected guide
(DRT-0229), so that was not pursued. A metal-only change can add no
diode; spare diodes in revision A's clusters would give the ECO one.

Also seen
---------

The incremental global route inside the repair's antenna rounds again
wrote a congestion report to a file named by a control character in the
checkout (twice, in rounds 2 and 3), although the global-route calls of the
stage now name their report. The file is not committed; its writer was not
found.
