Run 16: revision A passes sign-off, revision B's status strobe
==============================================================

``make -k -j3 signoff`` ran from a fresh clone of commit 44d3c32 with an
empty ``build/`` (8 threads), from 20:15 to 22:58, in 2 h 43 min. Run 15
had started the same make from commit 64ec3e2 and stopped in detailed
routing, when its machine was shut down, and its build folder was lost.
The flow files of run 16 are those of run 15, so run 16 stands in for it.

Up to the route repair the run repeated runs 13 and 14 exactly: placed
setup -0.274 / -0.979 ns, hold +0.034 ns; after the tree +0.076 ns, hold
+0.050 ns; 0 violations after detailed routing.

.. figure:: r16_routed.png

   The repaired and routed block of revision A (run 16).

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - setup WNS / TNS at ss (ns)
     - hold (ns)
     - slew / cap / antenna
   * - placement
     - 20:31
     - -0.274 / -0.979 (ideal clocks)
     - +0.034
     -
   * - clock tree
     - 20:34
     - +0.076 / 0
     - +0.050
     -
   * - global route
     - 20:47
     - -0.117 / -0.360
     - +0.044
     -
   * - detailed route, 0 violations, 42 min
     - 21:32
     - +0.067 / 0 (extracted)
     - +0.072 tt, +0.041 ff
     - 61 / 16 / 93
   * - route repair, first pass
     - 22:01
     - +0.121 / 0
     - +0.018 tt, +0.002 ff
     - 12 / 2 / 0
   * - route repair, second pass
     - 22:10
     - +0.123 / 0
     - +0.059 tt, +0.035 ff
     - 0 / 0 / 0

Revision A
----------

The sign-off command gave SIGNOFF PASS for ``sahand_doc``::

    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  lvs          12 of 12 items passed, 818 s
    SIGNOFF PASS sahand_doc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 16
   * - func setup at ss / tt / ff (ns)
     - +0.122 / +2.921 / +4.007
     - +0.123 / +2.920 / +4.007
   * - shift setup at ss (ns)
     - +4.126
     - +4.125
   * - hold at ss / tt / ff, both modes (ns)
     - +0.210 / +0.070 / +0.039
     - +0.209 / +0.059 / +0.035
   * - slew / capacitance pins over at ss
     - 1 / 0
     - 0 / 0
   * - antenna nets, DRC markers, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - clock slew at tt (ps)
     - 125.2
     - 125.2
   * - ``clk`` skew at ss (ns)
     - 0.98
     - 0.98
   * - worst port-register skew at ss (ns)
     - 0.468
     - 0.458 (``ring_clk``; 0.328 on ``clk``)
   * - placed cells, cell area
     - 57,671, 0.629 mm2
     - 57,670, 0.629 mm2
   * - wire
     - 3.14 m
     - 3.14 m

The worst setup path is the one of runs 13 and 14, from the fetch unit's
bank select through its buffer tree to the prefetch buffer's write data::

    u_prev_field.u_fetch.mux_bank$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_4)    4.7050
    load_slew808/X (sky130_fd_sc_hd__buf_12)                                   5.8408
    _49865_/Y (sky130_fd_sc_hd__clkinv_16)                                     8.4432
    u_prev_field.buf_wr_data[27]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)     15.7615
                                                                               0.1232   slack (MET)

The worst capacitance at ss is ``_56266_/Y`` at 45.78 fF against 47.62 fF,
and the worst slew a raw store's ``addr0[4]`` at 1.345 ns against 1.5 ns.
Power is 152.7 mW on the workload at tt and the static IR drop 0.033% per
rail; both rest on 4 mW per SRAM and are estimates.

The own scripts all passed except the floorplan check's utilization row,
which is listed: 42.2% of the 1.286 mm2 free area at global placement
against 46% +/- 2%. The scan shift simulation passed on 8 chains of 1,459
or 1,460 flops (11,675 scan flops), the four-state check, the latency at
17 directions (line + 72, spread 0), the spare and clock checks.

Revision B
----------

Revision B's ECO used 2 spare cells for the fusion rule (a gate and a
spare diode) and 25 for the sticky flags (24 gates and flops and a spare
diode). The spare check, the base-layer XOR (0 differences on the 30
layers drawn below mcon) and the sticky-flag check passed. The sign-off
command gave SIGNOFF FAIL on one capacitance pin::

    FAIL  electrical   17 of 19 items passed, 128 s
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_reg_file.status_write$_DFF_PN0_/Q 116 fF (at most 115.4)
    SIGNOFF FAIL sahand_doc_revb (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The flags' four keep gates, placed between the flags and the register
file 50 to 180 um from the strobe's register, read the status write
strobe, whose sdfrtp_1 already drives six nand2_1 inputs of the status
register logic and a scan input. In the trial on run 13's database,
from which this structure came, the net stayed under the limit. Commit
bb98908 puts a spare buf_2 beside the strobe's register (68 um from it, in
the nearest cluster), and the keep gates read its output, so the register
gains one input pin and a short wire.

Revision B again
----------------

The run 16 clone was moved on to commit bb98908 and ``make -k signoff-b``
ran in the same build folder. Only revision B's ECO, its views and its
checks ran again; revision A's database, GDS and views were reused.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16, first ECO
     - run 16, ECO of bb98908
   * - verdict
     - SIGNOFF FAIL, 29 passed
     - SIGNOFF PASS, 30 passed
   * - capacitance pins over at ss
     - 1 (status write strobe, 116 fF against 115.4 fF)
     - 0 (worst ``_56266_/Y`` 45.82 fF against 47.62 fF)
   * - func setup at ss / tt / ff (ns)
     - +0.121 / +2.920 / +4.006
     - +0.123 / +2.920 / +4.007
   * - shift setup at ss (ns)
     - +3.490
     - +3.429
   * - hold at ss / tt / ff, both modes (ns)
     - +0.209 / +0.059 / +0.035
     - +0.209 / +0.059 / +0.035
   * - spare cells, fusion rule
     - 2 (and2_2, diode on ``net368``)
     - 2 (and2_2, diode on ``net368``)
   * - spare cells, sticky flags
     - 25 (24 gates and flops, a diode on ``net3363``)
     - 25 (24 gates and flops, the strobe's buf_2)
   * - touched nets, wire
     - 181, 3.144 m
     - 182, 3.145 m
   * - antenna nets, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - base-layer XOR against A
     - 0 differences on 30 layers
     - 0 differences on 30 layers

The sign-off command gave::

    PASS  electrical   19 of 19 items passed, 246 s
    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS sahand_doc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The two jumper rounds inserted no jumper on ``net368``, the fusion rule's
recent-dropout input, and the ECO connected the cluster's spare diode to
it. In the second ECO the flags' word net no longer broke the antenna
rule, so the sticky flags used no diode. The spare check (at most 30 per
change, no cell added, removed, moved or resized), the XOR, whose report
gives 0 differences on every layer below mcon, and the sticky-flag check
passed. The equivalence checks proved the ECO netlist equal to the
synthesized revision B RTL (11,480 registers, 226 outputs, 563 macro
inputs).

What is open
------------

Both revisions pass the sign-off command. The design is still not signed
off, since the floorplan check's utilization row stays listed at 42.2%
against 46%. The sign-off of revision A and the ECO of revision B ran in
two makes in one build folder here; a single make of both from one
commit is run 17.
