Run 07: route repair in the chain, from a clean checkout
=======================================================

``make route`` ran from a fresh clone of commit 1a50c5b with an empty
``build/`` (8 threads). The post-route stages were then written and
committed, the clone was pulled to commit 1f3e236, and ``make -j3 signoff``
went on in the same build folder: the keys of synthesis to detailed routing
were unchanged, so those stages did not run again. It is the first run with
the route repair stage in the chain (``make final`` reads its output),
per-corner hand-off SPEFs, and revision B built, signed off and compared in
the same ``make signoff``.

::

    SIGNOFF FAIL sahand_doc (not signed off): 25 passed; failed: slack;
    open: antenna, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

The failure is hold, which the route repair broke and which
``signoff/pending`` did not list when the run started. It is listed now.

.. figure:: r07_routed.png

   The routed block after route repair (run 07).

Global placement did not repeat run 06, although its inputs, synthesis and
floorplan databases and thread count were the same: the second placement
pass started from 2,981,974.9 um2 of fixed cells against 2,981,849.8 in
run 06, and every later figure differs. The cause was not found.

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
     - -0.038
     - -0.166
     - +0.038
     - 
   * - clock tree, placement parasitics
     - +0.041
     - 0
     - +0.050
     - 
   * - global route, after repair and antennas
     - -0.098
     - -0.277
     - +0.030
     - 227 jumpers, 238 antenna buffers, 974 diodes
   * - detailed route, extracted (repair stage's first figures)
     - -0.203
     - -1.704
     - -0.008
     - 41,004 violations in the first pass, 0 at the end (1 h 15 min);
       1,009 slew and 212 capacitance pins over at ss, 61 antenna nets
   * - route repair, before rerouting (stale wires on changed nets)
     - +0.025
     - 0
     - +0.030
     - 764 diodes, 8 clock leaves split, 224 drivers upsized, 6 hold
       buffers; 157 slew and 17 capacitance pins
   * - route repair, after three routing rounds, extracted
     - -0.912
     - -5.657
     - -0.072
     - 0 router violations; 362 slew, 41 capacitance pins, 1 antenna net
       (1 h 2 min)

Route repair
------------

Run 06's repair attempt bought its slew fixes with setup. Its worst path
after extraction shows why::

    7 0.131 1.020 1.419 5.924 ^ u_prev_field.u_fetch.beat_word_index[0]$_DFFE_PP_/Q (sdfxtp_2)
   30 0.166 0.640 0.925 6.866 v clone4048/Y (clkinv_4)
   ...
                             -0.657   slack (VIOLATED)

``clone4048`` was made by ``repair_timing`` on the sign-off SPEFs. A net
that a repair creates or changes is not in the SPEF, so it was timed with no
wire at all (``EST-0027``); once routed, the flop drives 0.131 pF. Two other
parasitic sources were tried on run 06's routed database and rejected:

.. list-table::
   :header-rows: 1

   * - parasitics in the repair session
     - setup WNS at ss (ns)
     - slew / capacitance pins
   * - sign-off SPEF (the truth for the routed wires)
     - -0.082
     - 836 / 177
   * - placement estimate
     - +0.458
     - 0 / 0
   * - full global route, then its estimate
     - +1.224
     - 0 / 0

The placement estimate misses what the routed wires cost, and the global
router routes nothing on a routed database (``Minimum degree: 2147483647``,
demand 0 on every layer): it skips every net that has a wire. So the stage
now keeps the SPEF and only makes changes that leave the routed nets as
they are:

- each driver of a net over the slew or capacitance limit takes the next
  larger size of its cell, for up to three rounds;
- ``repair_timing -setup -sequence "sizeup,swap"``;
- clock leaves whose sinks see more than 0.22 ns at ss (the 150 ps limit
  at tt, times about 1.6) get two clkbuf_8, each driving the half of the
  sinks on its side;
- hold buffers at their load pins, and antenna diodes (margin 30%) first.

Changed nets lose their wires; a plain ``global_route`` then routes exactly
those nets, because it skips the rest, and ``detailed_route`` follows. Up
to two more diode rounds follow while any net is over the ratio. The routed
database's SPEFs come from ``flow/extract.tcl`` in sessions of their own
(``build/sahand_doc/parasitics/routed.{slow,fast}.spef``), since an
extraction in the repair session turns wires into diagonal segments for the
router (``DRT-1010``).

Causes of the misses
--------------------

The worst slew pins of run 06 were the inputs of output port buffers. Net
``net3397`` into ``output3405`` is driven by ``wire1166`` (buf_16) and
spans 2,226 um; its SPEF at ss gives 5,317 ohm and 0.533 pF, with one
segment of 2,471 ohm between two met1-met2 cuts, so the long run lies on
met1 and met2 (about 2.4 ohm/um), while the global-route estimate takes
about 0.9 ohm/um there. Upsizing cannot help a buf_16; a repeater can, and
that belongs in the global-route stage (below).

The worst clock pin at tt (481.7 ps) is on
``clknet_1_0__leaf_u_front.u_window.g_deck[1].u_window_gate.gated_clk``:
one clkbuf_16 drives 11 sinks spread over 1,054 um by 370 um (0.38 pF of
wire, 0.47 pF in all; 0.76 ns at ss). The tree builder gives a gated bank
of few, scattered registers a leaf as wide as the bank.

What the run showed
-------------------

The stage cut slew pins from 1,009 to 362, capacitance pins from 212 to
41, antenna nets from 61 to 1 and clock pins over the tt limit from 32 (run
06) to 17, but it lost setup and hold. The worst setup path at sign-off::

    44  310.5374  0.2019  0.2252   6.6986 v _49907_/Y (sky130_fd_sc_hd__inv_16)
     4  389.6173  4.0840  3.0088  10.9511 ^ _51417_/Y (sky130_fd_sc_hd__o21ai_4)
    ...
                                  -0.9117   slack (VIOLATED)

Net ``_16952_`` behind ``_51417_`` held 82 fF in the routed database's SPEF
and 383 fF after the repair. The cell was upsized and moved by at most
36.9 um, so the growth is in the new route. The likely cause is the way
changed nets are routed again: a global route of the unwired nets alone
counts no demand from the other nets' wires, so its guides run through
full tracks and the detailed router detours. This was read from one net
and not confirmed on others.

The hold misses (-0.091 ns at ss, -0.072 ns at ff, 49 endpoints at ff) end
on window registers behind split clock leaves, for example
``u_repair.bank_hist_mask[23]`` to ``u_front.u_window.flags[83]/SCD``. The
new leaf nets had no wire in the repair's timing, so the later clock at
those registers was not seen when hold buffers were placed.

Repeaters at global route, not adopted
--------------------------------------

A run of the global-route stage on run 06's clock-tree database (4
threads) tried repeaters every 700 um with 20% slew and capacitance
margins, in the first wire repair and again after the antenna cells:

.. list-table::
   :header-rows: 1

   * - global route, end of stage
     - run 06
     - probe
   * - setup WNS / TNS at ss (ns)
     - -0.206 / -0.926
     - -0.184 / -2.220
   * - hold at ff (ns)
     - +0.039
     - -0.182
   * - buffers of the first wire repair
     - 188 in 479 nets
     - 1,101 in 856 nets

Hold fell to -0.182 ns at the end of the stage, where no hold repair
follows the last wire repair, so the change was not taken into this run;
its cause was not read.
Sign-off of revision A
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold (ns)
   * - func
     - ss 1.60 V 100 C
     - -0.912 (21 endpoints, TNS -5.657)
     - -0.091 (6 endpoints)
   * - func
     - tt 1.80 V 25 C
     - +3.068
     - -0.093 (26 endpoints)
   * - func
     - ff 1.95 V -40 C
     - +4.092
     - -0.072 (49 endpoints)
   * - shift
     - ss
     - +4.273
     - -0.091
   * - shift
     - tt
     - +8.337
     - -0.093
   * - shift
     - ff
     - +9.895
     - -0.072

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (routed database)
     - run 07 (after route repair)
   * - setup at ss (func)
     - -0.082 ns, 3 endpoints
     - -0.912 ns, 21 endpoints
   * - hold, worst corner
     - +0.021 ns at ff
     - -0.093 ns at tt
   * - slew / capacitance pins over at ss
     - 836 / 177
     - 362 / 41
   * - antenna nets
     - 75
     - 1 (``net768`` on met3 at the prefetch buffer's ``csb1``, a tie net)
   * - clock pins over 150 ps at tt
     - 32 (481.7 ps)
     - 17 (413.0 ps at ``scan_lockup_7/GATE_N``)
   * - clk skew at ss
     - 1.42 ns
     - 1.40 ns
   * - port skew at ss
     - 0.263 ns
     - 0.405 ns (limit 0.5)
   * - cells placed, cell area
     - 57,007, 0.625 mm2
     - 57,806, 0.626 mm2
   * - wire, vias
     - 3.11 m, 476,346
     - 3.13 m, 478,819
   * - DRC, LVS, router, RTL, equivalence
     - clean, pass
     - clean, pass
   * - IR drop per rail, power
     - 0.033%, 150.7 mW
     - 0.033%, 150.5 mW (estimates)

Own checks
----------

Every own script of ``make signoff`` passed in this run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check`` (global-placement database)
     - pass; utilization 42.2% there is listed in ``signoff/pending``
   * - ``scripts/clock_report.tcl`` (final database, hand-off SPEFs)
     - pass; clk at ss 3,231 to 4,626 ps, skew 1,395 ps, SRAM pins -170 to
       +167 ps from the mean; at ff skew 518 ps
   * - ``scripts/scan_shift.sh``
     - pass: 8 chains shift 11,671 of 11,671 scan flops, 246 s
   * - ``scripts/x_check.sh``
     - pass: 0 unknowns, 0 wrong reset values
   * - ``scripts/latency_sizes.sh 17``
     - pass: line + 72 clocks, spread 0

Revision B
----------

The ECO stage ran on this run's final database of revision A in 2,128 s
(8 threads)::

    eco: det_only_hit uses 1 spare cells
    eco: scratch_flag uses 25 spare cells
    eco: 164 touched nets, 142 lose their wires
    eco: 0 routing violations
    eco: 5 touched nets break the antenna rule spare_20_sdfrtp_1_14_scan_q
         revb_scratch_next_2 spare_59_sdfrtp_1_13_scan_q revb_scratch_next_3
         revb_read_data_17

The 142 nets include the 118 nets on pins with several ports, which are
routed from scratch so that the router does not stop with ``DRT-1231``. The
jumper rounds for touched nets over the antenna ratio found 6 nets on run
06's database and left 1; on this run's database they left all 5.
``scripts/check_eco_spares.tcl`` passed (at most 30 spare cells per change,
no cell added, removed, moved or resized). The spare cells used are in
``build/revb/eco_spares.rpt``: change 1 is one and2 in cluster
``spare_20``, change 2 four sdfrtp, a seven-gate 0xFF tree, four nand2 and
four a22o for set and keep, an and2 with an inverter for the read select
and four a22o for the read-back.

::

    SIGNOFF FAIL sahand_doc_revb (not signed off): 26 passed; failed:
    antenna, slack, clocks, electrical; not applicable: rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup at ss, func
     - -0.912 ns
     - -0.912 ns
   * - setup at ss, shift
     - +4.273 ns
     - +2.690 ns
   * - hold, worst
     - -0.093 ns
     - -0.092 ns
   * - slew / capacitance pins at ss
     - 362 / 41
     - 403 / 50
   * - antenna nets
     - 1
     - 6
   * - frozen (ports, placement, base layers, pins, pin order, outline,
       clock sinks)
     - 
     - 0 changes each
   * - equivalence of the ECO netlist with revision B's RTL
     - 
     - pass, 11,480 of 11,480 registers
   * - bench, coverage, mutants on revision B's RTL
     - 
     - pass; 99.1% lines, 98.4% branches; 29 of 30 and 16 of 20
   * - DRC, LVS, router
     - clean
     - clean

The base-layer XOR (``scripts/xor_base_layers.py``) failed::

    67/20   li1.drawing     1       1       23
    FAIL 23 differences on 30 base layers drawn

Every difference is a sliver 5 to 60 nm wide and 0.17 um high at a spare
cell's pin (for example at 1,254.7 um, 496.5 um in cluster ``spare_20``):
the li1 enclosure of an mcon via that the ECO's routing added, removed or
moved, where it reaches past the pin's own li1. Every other layer below
mcon is equal. The sign-off command's frozen check of the base layers
found no change, because it compares the cells, not the routing's via
enclosures. Keeping li1 identical needs pin access whose mcon enclosure
stays inside the pin, which the stage does not yet ask of the router.

Not run or not met
------------------

- Hold and setup after route repair, at the causes above.
- The antenna repair of the 5 spare nets of revision B.
- li1 equality of revision B at the spare pins.
- Balancing of the gated clock branches.
- ``signoff run --release``, since neither revision passes.
