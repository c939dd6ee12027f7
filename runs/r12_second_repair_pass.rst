Run 12: a second route repair pass, revision A's timing and electrical limits met
=================================================================================

``make -k -j3 signoff`` ran from a fresh clone of commit e62add6 with an
empty ``build/`` (8 threads). It was stopped twice after detailed routing,
and the clone took the later route repair and make files; make then ran
again in the same build folder from the route repair on, so no stage before
it ran twice. The stages after routing ran at commit c5e140e, whose flow
files are those of the record's figures. The first stop came after probes
on run 11's databases (below) showed a second repair pass to work. The
second came after the first sign-off run of revision A, whose only clock
miss was six leaf groups behind a clkbuf_8 (81 pins up to 175 ps at tt);
the route repair now sizes such drivers.

.. figure:: r12_routed.png

   The repaired and routed block (run 12).

What changed against run 11
---------------------------

- The cells that the kit's OpenLane configuration keeps out of
  sky130_fd_sc_hd designs for DRC are dont_use everywhere (5,730 o21ai_0
  in run 11 became o21ai_1; CTS delay cells are clkdlybuf4s15_2 and up;
  antenna and port buffers are at most buf_12).
- Hold is repaired at tt as well as ss and ff after routing, on a SPEF
  extracted with the kit's nominal rules.
- A second route repair pass works on the first pass's database and its
  extracted parasitics, and final reads its result.
- Both passes give a clock buffer whose sinks exceed 140 ps at tt the next
  size up.
- Every spare cluster holds two diode_2 on its tie net, and revision B's
  ECO attaches the nearest one to a net that still breaks the antenna rule.

Probes on run 11's databases
----------------------------

The route repair was first tried on run 11's routed database and its
sign-off SPEFs, to find why run 11 lost 0.24 ns of setup between the
repair's estimate (+0.053 ns) and its extracted result (-0.188 ns).

Net ``_16786_`` (``_51251_``, a nand2_1, into four gates about 190 um
east) was routed on 239 um before the repair and 403 um after, with a met4
and met1 detour 90 um to the north, and its guides after the repair
follow that detour. The diode round runs ``repair_antennas`` inside an
incremental global route, which routes each net that gains a diode again,
round the other nets' wires, which it counts as full tracks. It also takes
those nets' wires: of the 237 nets that the first routing round changed,
the 74 that gained diodes had no wire left, so the step that keeps a net's
earlier guides never saw them.

.. list-table::
   :header-rows: 1

   * - probe
     - setup ss (ns)
     - hold tt / ff (ns)
     - antenna nets after rounds 1, 2, 3
     - result
   * - guides of routed nets taken before the diodes (commit 41a2777)
     - -0.196, TNS -0.378
     - -0.005 / +0.018
     - 2, 2, 0
     - no change: the diode nets had lost their wires
   * - the same, also for nets without a wire
     - not reached
     -
     - 7, 7, 6 (57 diodes added in each round)
     - stopped in round 4; on the old guides the diodes were joined on
       the wrong layers
   * - old and new guides together
     - not reached
     -
     - 6 after round 1 (29 diodes)
     - stopped
   * - second pass on run 11's repaired database and its extracted SPEFs
     - +0.052, TNS 0
     - +0.063 / +0.031
     - 0 (no diode round)
     - adopted

The second pass read exactly run 11's sign-off figures before it
repaired (setup -0.188 ns, TNS -0.362 ns at ss, hold -0.007 ns at tt, 17
slew and 3 capacitance pins), upsized 5 drivers, sized the setup path,
added hold buffers at tt, routed 144 nets again in one round with 0
violations, and ended with 1 slew pin, 0 capacitance pins and 0 antenna
nets in 588 s. Its nets keep their earlier guides and no diode is added, so
nothing is sent round.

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
     - 50,161 cells synthesized
   * - clock tree, placement parasitics
     - +0.076
     - 0
     - +0.050
     - 46 leaves cut (83 buffers), 34 delay cells, 834 hold buffers
   * - global route, end of stage
     - -0.119
     - -0.119
     - +0.007
     - 718 buffers in the wire repair, 200 jumpers, 1,335 diodes
   * - detailed route, extracted
     - +0.114
     - 0
     - +0.011 tt, +0.006 ff
     - 43,966 violations in the first iteration, 0 at the end (55 min);
       3.133 m; 50 slew and 13 capacitance pins, 93 antenna nets
   * - first repair pass, extracted
     - +0.096
     - 0
     - +0.032 tt, +0.030 ff
     - 9 clock buffers and 15 drivers upsized, 10 hold buffers, 305
       diodes in four rounds (antenna nets 93, 6, 7, 5, 4, 1 left); 11
       slew and 4 capacitance pins
   * - second repair pass, extracted
     - +0.096
     - 0
     - +0.031 tt, +0.030 ff
     - 11 diodes and 4 drivers; one routing round, 0 violations, 555 s;
       0 slew, 0 capacitance pins, 0 antenna nets

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - run 11, revision A
     - run 12, revision A
     - run 12, revision B
   * - setup func ss / tt / ff (ns)
     - -0.188 (2 endpoints) / +2.971 / +4.041
     - +0.096 / +2.911 / +4.001
     - +0.096 / +2.911 / +4.001
   * - setup shift ss (ns)
     - +4.641
     - +4.027
     -
   * - hold ss / tt / ff (ns)
     - +0.139 / -0.007 (1 endpoint) / +0.017
     - +0.150 / +0.031 / +0.030
     - +0.150 / +0.031 / +0.028
   * - slew / capacitance pins over at ss
     - 17 / 3
     - 0 / 1 (39.85 fF against 39.38 fF)
     - 18 / 2 (spare gates)
   * - antenna nets
     - 0
     - 0
     - 0 (7 spare diodes)
   * - clock pins over 150 ps at tt (worst)
     - 0 (121.3 ps)
     - 4 (155 ps)
     - 4 (156 ps)
   * - clk skew at ss (own clock record)
     - 0.71 ns
     - 1.07 ns
     -
   * - port-register skew at ss, clk / ring_clk
     - 0.306 / 0.468 ns
     - 0.357 / 0.501 ns
     -
   * - DRC markers
     - 1 (npc.2)
     - 0
     - 0
   * - LVS, router
     - clean, 0
     - clean, 0
     - clean, 0
   * - power at tt, IR drop (estimates)
     - 152.4 mW, 0.033%
     - 152.7 mW, 0.033%
     -
   * - base-layer XOR against A
     -
     -
     - 0 differences on 30 layers below mcon

The first sign-off runs gave SIGNOFF FAIL for both revisions, because the
pending rows still held run 11's misses (setup, hold, npc.2, and B's
antennas), under which nothing failed any more. With the rows of this
run, ``make -k -j3 signoff`` ran again in the same build folder, where every
stage was up to date, and gave::

    SIGNOFF OPEN sahand_doc (not signed off): 27 passed; open: clocks, electrical
    SIGNOFF OPEN sahand_doc_revb (not signed off): 28 passed; open: clocks, electrical
    FAIL: revb-spares-check

Every other own script passed: floorplan and spare checks (utilization at
global placement listed), the clock record, scan shift through 8 chains of
11,675 flops, the four-state check, latency at 17 directions and the XOR.
The spare check reads::

    eco spares check: det_only_hit     1 spare cells (at most 30)
    eco spares check: scratch_flag    31 spare cells (at most 30)
    eco spares check: 199308 cells in A, 199308 in B, 0 added, removed, moved or resized

Causes of what is open
----------------------

**Clock slew.** Four registers of the history's deck 3 bank sit on a leaf
of the tree builder behind a clkbuf_16, the largest clock buffer, at
155 ps. The tree stage cuts a leaf only when it reads over 0.145 ns at ss
on placement estimates, and this one read under. In the first sign-off
run six leaf groups that the tree stage had made, 10 to 16 sinks each
behind a clkbuf_8 across about 200 um, reached 153 to 175 ps (81 pins);
the route repair now sizes those up, and the tree stage should use
clkbuf_16 for its groups and a lower cut threshold, which needs a run from
the tree on.

**Capacitance.** One pin, ``_52421_/Y``, is 0.47 fF over its 39.38 fF
limit in the sign-off extraction, while the repair's own extraction of the
same wiring read it under the limit.

**Skew.** clk skew at ss rose from 0.71 to 1.07 ns; the latest registers
are the register file's repair counters (``u_reg_file.g_repairs``), whose
gated banks hang on deep leaves. Hold and setup are met.

**Revision B.** The sticky flags take their set condition from the
history, about 1 mm west of the register file that holds them. The ECO
placed each flag's next-state gate between the two, so the history's own
enable gates and the word AND drive long branches (18 slew pins, worst
1.663 ns at ``spare_13_a22o_2_6/B2``). Seven of its rerouted nets broke
the antenna rule after both jumper rounds, and each got a spare diode, all
seven counted with the sticky-flag change: 24 gates and flops and 7
diodes make 31 against 30. A probe on run 11's database that formed the
set condition next to the history, with one and2_2 a deck driving the long
wire, needed 28 cells before any diode and 33 with them; its slew was not
measured.

Also seen
---------

A congestion report of a few hundred bytes still appears in the working
folder under a name of stray bytes during the repair's diode rounds. Naming the report at the start of the incremental route
and running ``repair_antennas`` in the build folder did not stop it, so its
writer is another step of the incremental global route. The files are not
committed.
