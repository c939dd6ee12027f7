Run 19: release 1.1 on the smaller outline
==========================================

``make -k -j3 signoff`` ran from fresh clones of ``main`` with an empty
``build/`` under ``/var/cache`` (8 threads, the make held to 12 of the 15
cores). It is the run of record for release 1.1: the outline of run 18
(2,899.52 x 1,449.76 um), the frozen RTL, both revisions to GDS with their
hand-off views, the sign-off command on both with ``--record`` and every
own script.

Four starts stopped early on faults that the new outline brought out, and
each was fixed in the flow before the next start. No stage ran on flow
files other than those of its start.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - stopped in
     - cause and fix
   * - 1
     - 2c5f114
     - the clock tree (stopped by hand)
     - The CI run of the same commit failed the early sign-off on taps:
       25 cells of one spare cluster lay in the rows of the north-west
       pair channel, 10.48 um long between the halos, which the tap placer
       leaves without a tap. Fix aa80e49: a tap in every row without one.
   * - 2
     - aa80e49
     - global route, ``DPL-0036``
     - The wire repair's repeaters ``wire3414`` (under repaired store 3 at
       (2390, 16)) and ``wire3416`` (in the south-west channel) could not
       be legalized: with the added tap in the middle of a channel row,
       neither half held a buf_12. Fix 68678d3: the tap at the row's west
       end.
   * - 3
     - 68678d3
     - global placement, ``DPL-0036``
     - Spare cluster 8 had been seeded in a pair channel, whose rows are too
       short for its flops (run 18's attempt B). Fix 438b54e: seeds below a
       store or in a pair channel are moved into the spine, 15 um inside
       the store rows' halos; seeds in the AXI and south pin gaps stay.
   * - 4
     - 438b54e
     - global placement, spare check (stopped by hand)
     - One cell beyond the 150 um reach: the tie cell ``_76291_`` that
       drives all 97 tied-off macro pins, left by global placement at the
       bottom of the south-west channel. Fix 7319c3f: that tie cell is
       moved into the spine before the clusters are seeded (placement
       replaces it by one tie per load anyway).
   * - 5
     - 7319c3f
     - ran to the end (below)
     - 

The fifth start began at 07:42 and reached GDS at 09:22. Up to the route
repair it ran as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - setup WNS / TNS at ss (ns)
     - hold (ns)
     - slew / cap / antenna
   * - global placement
     - 07:44
     - 45.2% of 1.199 mm2, 74 spare clusters, early sign-off pass
     -
     -
   * - placement
     - 07:56
     - +0.002 / 0 (ideal clocks)
     - +0.029
     -
   * - clock tree
     - 07:58
     - +0.037 / 0, 39 delay cells on gated banks
     - +0.050
     -
   * - global route, no overflow at the first pass
     - 08:06
     - -0.101 / -0.274
     - +0.033
     -
   * - detailed route, 0 violations, 41 min, 3.12 m
     - 08:47
     - -0.297 / -1.143 (extracted)
     - +0.074 tt, +0.030 ff
     - 42 / 13 / 71
   * - route repair, first pass
     - 09:12
     - -0.024 / -0.024
     - +0.076 tt, +0.031 ff
     - 11 / 1 / 1
   * - route repair, second pass
     - 09:20
     - +0.014 / 0
     - +0.076 tt, +0.031 ff
     - 0 / 0 / 0

The global route of the final global placement with the probe of run 18
(``make probe`` with ``PROBE_DB`` set to it) left one overflowing edge
after 100 iterations, on met4 at (1,780.2, 434.7), where two read-data nets
of repaired store 2 enter the route cell that holds the store's top edge.
Attempt F, which differed only by the tap positions and the spare seeds,
had none. The global-route stage of the flow, which stops on overflow,
routed the design after the tree with no overflow at its first pass.


Revision A
----------

The sign-off command gave SIGNOFF PASS for ``sahand_doc``::

    PASS  slack        42 of 42 items passed, 160 s
    PASS  electrical   19 of 19 items passed, 157 s
    PASS  lvs          12 of 12 items passed, 719 s
    SIGNOFF PASS sahand_doc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own script passed: the floorplan check (utilization 45.2% of
1.199 mm2 at global placement), the spare check (74 clusters, 3.49%,
worst reach 108.8 um), the clock record, the scan shift simulation (8
chains of 1,458 or 1,459 flops, 11,667 scan flops), the four-state run and
latency at 17 directions.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 17)
     - release 1.1 (run 19)
   * - func setup at ss / tt / ff (ns)
     - +0.123 / +2.920 / +4.007
     - +0.014 / +2.868 / +3.935
   * - shift setup at ss (ns)
     - +4.125
     - +4.513
   * - hold at ss / tt / ff, both modes (ns)
     - +0.209 / +0.059 / +0.035
     - +0.206 / +0.076 / +0.031
   * - slew / capacitance / antenna
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - clock slew, worst (ps)
     - 125.2
     - 128.4
   * - port-register skew at ss, clk / ring_clk (ns)
     - 0.328 / 0.458
     - 0.302 / 0.462
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - placed cells, cell area, wire
     - 57,670, 0.629 mm2, 3.14 m
     - 57,479, 0.625 mm2, 3.12 m
   * - die
     - 4,346,767 um2
     - 4,203,608 um2
   * - IR drop, power (estimates)
     - 0.033%, 152.7 mW
     - 0.033%, 152.4 mW

Setup at ss and hold at ff fall below release 1.0's, by 0.109 ns and
0.004 ns. The causes are given under the notes below: the worst path is a
select fanout on the denser corridor, and the clock spread is wider.

Revision B
----------

The ECO used 1 spare cell for change 1 and 29 for change 2 (at most 30
each), the base-layer XOR showed 0 differences on the 30 layers below
mcon, and the sticky-flag check passed. The sign-off command failed on
one capacitance pin and the slews of its net::

    FAIL  electrical   15 of 19 items passed, 104 s
            fail slew/func/ss_100C_1v60: 7 pins over; worst spare_12_nand2_2_17/B 1.599 ns (at most 1.5), ...
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst ring_hold_data[18]$_DFFE_PP_/Q 109.4 fF (at most 102.5)
    SIGNOFF FAIL sahand_doc_revb (not signed off): 29 passed; failed: electrical

The keep gate of deck 2's sticky flag (``spare_12_nand2_2_17``) was placed
at the middle of its inputs, beside the flags, so the write-data register
``ring_hold_data[18]``, a weak DFFE, drove a new wire to it on top of its
own load. Commit 0966605 puts every keep gate beside its write-data
register, so the gate's own output takes the long wire. ``make signoff-b``
ran again in the same build folder from that commit (10:01 to about
10:45). The ECO used 1 and 27 spare cells (25 gates and flops and 2 spare
diodes) and removed the pin above, but the sign-off command failed again::

    FAIL  antenna      0 of 1 items passed, 91 s
            fail nets: 1 nets break an antenna rule: net3103 on met3 at u_repair.u_history.g_deck[2].u_gate.u_gate/GATE (ratio 1423.80, at most 400.00)
    FAIL  electrical   15 of 19 items passed, 105 s
            fail slew/func/ss_100C_1v60: 11 pins over; worst cfg_bias_above[7]$_DFF_PN0_/Q 1.501 ns (at most 1.498), ANTENNA_1375/DIODE 1.501 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst cfg_bias_above[7]$_DFF_PN0_/Q 116.3 fF (at most 115.4)

``net3103``, the enable of the history's deck 2 clock gate, is one of the
nets that the ECO routes again. The ECO's jumper rounds did not clear it
and two spare diodes did not either, where the first ECO's routing of the
same net passed. ``cfg_bias_above[7]`` is 0.8% over its limit after the
ECO's reroute. Neither was diagnosed further in this session; both stand
in ``signoff/pending``.

While the command was still printing, the first start of ``make
signoff-b`` from the detached checkout, which had not taken the new ECO,
had been stopped, but its ``signoff run`` on the first ECO's result went
on to the end and wrote the same failure as above into the build folder's
``runs/signoff.csv``. It changed nothing that the second ECO read.

Notes on release 1.0
--------------------

The clock tree. ``clk`` enters on met2 at x = 1,412.89 um on the south
edge and is assumed to be driven by a clkbuf_8; the tree's root buffer is a
clkbuf_16. The tree builder makes one tree for the registers (a root buffer
and eight clkbuf_16 levels to the leaves, about 3.0 ns at ss) and one from
the port to the clock gates and the SRAMs, and balances the two with
clkbuf_16 delay buffers. In run 19 it put two of them (0.78 ns) ahead of the
register tree, where release 1.0 had four (1.47 ns), and up to six on the
branches to the register file's gates. The port itself adds 0.35 ns. From
the clock record (``make clocks``, extracted, ss):

.. list-table::
   :header-rows: 1

   * - ``clk`` at ss
     - min (ns)
     - mean (ns)
     - max (ns)
     - register skew (ns)
   * - release 1.0 (run 17)
     - 4.23
     - 4.55
     - 5.20
     - 0.98
   * - release 1.1 (run 19)
     - 3.91
     - 4.26
     - 5.31
     - 1.35

So the insertion is what it is because the tree has nine levels over
11,567 sinks on a 2.9 mm die, and the balancing against the gated banks
adds 0.8 ns at the root. The smaller outline took two of the root delay
buffers out, and the mean fell by 0.29 ns. The spread grew: the latest sink
is a register of the window's gated banks (``u_front.u_window.above[207]``
at 5.31 ns), whose gate hangs low on the tree, and the earliest an SRAM
clock pin. The tree was not restructured in this release. Moving the gated
subtrees into the register tree changes every hold margin and needs a run
of its own; in run 09 moving the register file's gates up the tree made the
skew worse (see the plan).

The worst setup path. Release 1.0's worst path, from the fetch unit's
bank select ``u_prev_field.u_fetch.mux_bank`` through a buffer tree to the
prefetch buffer's write data, is not among run 19's worst. After the second
route repair the worst path runs from the window's deck select
``u_front.u_window.stage_deck[0]`` through four buf_12 and three
clkbuf_16 of its fanout tree (4.8 ns of the path) to ``pix_below[75]``, at
+0.014 ns, with 0.27 ns of clock skew against it (launch 4.24 ns, capture
3.98 ns). That is the cause of the lower margin against release 1.0
(+0.123 ns): the same kind of select fanout, on a denser corridor and a
wider clock spread. Its drivers were not placed by query in this run.

Not run or still open
---------------------

- Revision B: the ECO of commit 0966605 fails the sign-off command on one
  antenna net and one capacitance pin (above); not yet fixed.
- The release build: one ``make signoff`` from a clean checkout of the
  final commit, and ``signoff run --release`` on both revisions, were not
  run. Run 19's revision A is that of commit 7319c3f, whose flow files are
  those of the final commit except the ECO. ``signoff run --release`` on
  revision A alone on run 19's build gave SIGNOFF PASS (30 checks).
- The global route of the final global placement with run 18's probe left
  one overflowing edge (above), where attempt F had none.
- The clock tree was not restructured, and the worst path's drivers were
  not placed by query (notes above).
