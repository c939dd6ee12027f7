Run 06: make signoff from a clean checkout at the outline of RTL freeze
=======================================================================

``make signoff`` ran from a fresh clone of commit a68ec6a with an empty
``build/`` (8 threads), on the outline and arrangement of run 05, the new
synthesis, and the global-route antenna handling. It reached GDS, the
hand-off views, the full sign-off run in both modes at every corner
(``--record``, so ``runs/signoff.csv`` holds its figures) and the own
checks. The make was stopped once, while the detailed route ran, and
resumed with ``-j4`` from the same build folder, so that the final stage,
GDS and the views ran side by side; no stage ran twice.

::

    SIGNOFF OPEN sahand_doc (not signed off): 25 passed; open: antenna,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

.. figure:: r06_routed.png

   The routed block (run 06).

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
     - -0.072
     - -0.387
     - +0.022
     - 44.7% of the free area, spares 3.57%, worst reach 107.9 um
   * - clock tree, placement parasitics
     - -0.003
     - -0.003
     - +0.050
     - clk skew 1.50 ns at ss (``scripts/clock_report.tcl``)
   * - global route, before repair
     - -2.484
     - 
     - +0.028
     - 
   * - global route, after repair and antennas
     - -0.206
     - -0.926
     - +0.039
     - 213 jumpers, 253 antenna buffers, 967 diodes; 1 net over the ratio
   * - detailed route
     - 
     - 
     - 
     - 41,288 violations in the first pass, 0 at the end; 75 antenna nets

The global-route stage inserted 967 diodes, against 7,224 in run 04,
because gates far over the ratio now get a buffer in front of them. After
detailed routing 75 nets are over the ratio again (96 in run 04): the
detailed route changes the layers and the order in which a gate's wire
reaches its driver, and no diode pass follows it yet.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold (ns)
   * - func
     - ss 1.60 V 100 C
     - -0.082 (3 endpoints, TNS -0.230)
     - +0.264
   * - func
     - tt 1.80 V 25 C
     - +2.935
     - +0.077
   * - func
     - ff 1.95 V -40 C
     - +3.940
     - +0.021
   * - shift
     - ss
     - +3.438
     - +0.264
   * - shift
     - tt
     - +8.030
     - +0.077
   * - shift
     - ff
     - +9.753
     - +0.021

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 06
   * - die
     - 2,992 x 1,496 um
     - 2,948.48 x 1,474.24 um (4,346,767 um2)
   * - cells synthesized / placed
     - 50,229 / 63,361
     - 50,223 / 57,007
   * - cell area
     - 0.634 mm2
     - 0.625 mm2
   * - setup at ss (func)
     - -0.239 ns, 16 endpoints
     - -0.082 ns, 3 endpoints
   * - slew / capacitance pins over at ss
     - 1,414 / 194
     - 836 / 177
   * - antenna nets
     - 96
     - 75
   * - clock pins over the tt slew limit
     - 1 (170.6 ps)
     - 32 (481.7 ps)
   * - clk skew at ss (sign-off)
     - 1.18 ns
     - 1.42 ns
   * - port skew at ss
     - 0.367 ns
     - 0.263 ns
   * - RTL against the final netlist
     - 170 registers without a partner
     - pass
   * - DRC, LVS, routing
     - clean
     - clean (0 markers, 0 router violations)
   * - IR drop per rail, power
     - 0.033%, 149.5 mW
     - 0.033%, 150.7 mW (estimates)

The worst setup path now runs from the fetch unit's bank select
(``u_prev_field.u_fetch.mux_bank``) to the prefetch buffer's write data. The
worst slew pins are the inputs of output port buffers (2.99 ns against
1.5 ns), and the worst clock slew at tt is on window registers (481.7 ps
against 150 ps). All four are
the work of the post-route repair stage, which does not yet hold setup.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check`` (floorplan and spares, global-placement database)
     - pass; utilization 42.2% there is listed in ``signoff/pending``
   * - ``scripts/clock_report.tcl`` (final database, nominal SPEF)
     - pass; clk at ss 3,001 to 4,392 ps, skew 1,391 ps, SRAM pins -147 to
       +9 ps from the mean; at ff skew 512 ps
   * - ``scripts/scan_shift.sh`` on the final netlist
     - pass: 8 chains shift 11,673 of 11,673 scan flops, 158 s
   * - ``scripts/x_check.sh``
     - pass: 0 unknowns, 0 wrong reset values, 7 s
   * - ``scripts/latency_sizes.sh 17``
     - failed to start: it read a clock-gate model from an earlier build
       folder (``build/integ/sdlclkp.v``), which a clean checkout lacks, so
       ``make signoff`` ended with status 2. The model is now
       ``tb/sdlclkp_model.v``. Rerun from a fresh clone with that model:
       pass, line + 72 clocks, spread 0, 21 s.

Route repair
------------

``make route-repair`` used to stop in detailed routing on diagonal
segments (``DRT-1010``). The cause was the in-session parasitic extraction:
``extract_parasitics`` rewrites every wire as a tree with short records,
which the detailed router then reads as wire segments, diagonal where the
two points differ in x and y (66 nets on run 04's routed database with no
repair at all)::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2156.71, 530.91)
    end=(2158.55, 531.25), layer met2 on net net557

The stage now reads the sign-off SPEFs. Past that, the router stopped with
``DRT-1231`` on ``RESET_B`` pins of scan flops on nets that no repair had
touched; those nets (118, with pins of several ports) are now routed from
scratch in each round. On run 04's database the stage routes clean in four
rounds, and cuts antenna nets from 96 to 3, slew pins from 1,416 to 700 and
capacitance pins from 194 to 23, but setup at ss, in the stage's own
timing on the sign-off SPEFs, falls from -0.263 to -0.657 ns, because repair times the nets it changes with no wire load
(``EST-0027``). ``make final`` therefore still reads the routed database, and
the stage was not run on this run's database.

Not run or not met
------------------

- ``scripts/latency_sizes.sh`` inside this run (rerun by hand, above).
- The route repair stage on this run's database, and any ECO on it.
- The diode pass after detailed routing.
- Balancing of the gated clock branches.
