Run 04: islands at the ends of the spine, clock tree and first route
====================================================================

The flow of this run at ``NUM_DIRECTIONS`` = 9 and 8 threads, from
synthesis to GDS. It settled the floorplan, the clock tree and the routing
stages.

Global route of the old floorplan
---------------------------------

A global route of run 03's placed database (met1 to met4, adjustments
0.45, 0.35, 0.1 and 0.1) ended its first pass with these lines::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    met1        273637   133529     48.80%        6 /  1 / 16043
    met2        289617   136270     47.05%        1 /  7 /  4058
    met3        315103   140775     44.68%        6 /  1 /  4351
    met4        195603    54312     27.77%        1 /  4 /   545
    Total      1073960   464886     43.29%       14 / 13 / 24997

Usage is under half, so the overflow is local. Binned by 200 x 100 um, it
sat in the strips above and below the history island (x 400 to 1000 um) and,
to a lesser degree, beside the prefetch buffer (x 1200 to 1800 um). The
rest were routes pushed over the SRAMs. 628 nets had pins on both sides of
the history's centre line, against about 500 horizontal tracks in its two
86 um strips, and those strips also carried the port 0 wiring of the four
western stores, whose pins face them.

We moved the islands and judged each arrangement by a global route of the
globally placed design (nets of over 64 pins left out, as the tree and
repair buffer them):

.. list-table::
   :header-rows: 1

   * - arrangement
     - overflow after 3 rounds
     - after 30 rounds
   * - history before the west pair channel, buffer under the AXI gap
     - about 24,000
     - not converged in run 03
   * - history at the west end, buffer under the AXI gap
     - 20,024, now beside the buffer
     - 
   * - both islands at the ends, 100 um of rows to the core edge
     - 2,451
     - 159
   * - the same with a placement density of 0.45
     - 11,643
     - 
   * - the same at 2,948.48 x 1,474.24 um, 55 um of rows by the history
     - 
     - 1,746

The islands now sit at the two ends of the spine, and the density stays at
0.55. The smaller outline, which would give 46% utilization, is kept open
(review row F2).

Clock tree
----------

The tree builder puts clock gates and SRAM clock pins on one macro tree,
clusters it coarsely and then pads it with delay buffers. On run 03's
database it clocked the repaired stores and the prefetch buffer 0.75 to
0.78 ns after the register mean at ss, with 1.71 ns of register skew.
``-balance_levels``, macro clustering limits and ``-obstruction_aware``
changed little, and a macro cluster size of 1 crashed the builder. The SRAM
``clk0`` pins are now taken off before the tree is built and joined to the
nearest register leaf afterwards. From ``scripts/clock_report.tcl`` on this
run's tree (placement parasitics, ps):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - min
     - mean
     - max
     - skew
     - SRAM pins against the mean
   * - clk, ss
     - 11,568
     - 3,262
     - 4,017
     - 4,433
     - 1,172
     - -296 to -20
   * - clk, ff
     - 11,568
     - 1,284
     - 1,600
     - 1,743
     - 459
     - -106 to +13
   * - ring_clk, ss
     - 114
     - 1,371
     - 1,606
     - 1,618
     - 247
     - 
   * - ring_clk, ff
     - 114
     - 558
     - 641
     - 646
     - 88
     - 

The earliest registers are the window banks behind their clock gates; the
-296 ps pin is the prefetch buffer's port 1 clock, which stays on the
builder's macro tree.

Global route and repair
-----------------------

Three faults stopped the first tries of the global-route stage, each now
handled in ``flow/global_route.tcl``:

- ``GRT-0183`` (heap underflow) on a gated clock net during incremental
  routing. The tree's non-default rules are removed before routing.
- ``DPL-0036``: two wire buffers from electrical repair were left in the
  middle of an island, beyond the legalizer's default reach. The legalizer
  may now move cells 1,000 sites and 200 rows.
- Slew and capacitance misses at the end of the stage on the input ports'
  nets (up to 2.6 ns at ``axi_rdata[39]`` against 1.5 ns) and on the
  ``test_mode`` net (6.6 ns, because repair skips a net under case
  analysis). Every switching port now gets a buffer at its pin
  (``buffer_ports`` crashed unless the legalizer had run once in the
  session), and ``test_mode`` is left free during repair like ``scan_en``.

.. list-table::
   :header-rows: 1

   * - step (run 04)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placed, ideal clocks
     - -0.082
     - -1.101
     - +0.016
   * - clock tree, placement parasitics
     - +0.017
     - 0
     - +0.050
   * - global route, before repair
     - -3.338
     - 
     - +0.047
   * - global route, after repair and antennas
     - -0.026
     - -0.079
     - +0.033

The worst path before repair ran from ``pix_deck[0]`` to ``u_repair.rf_hit``
through about 30 cells, several of them single-drive cells on long wires
(0.8 to 1.3 ns each). Antenna repair added 7,224 diodes over five rounds,
and their load brought back 582 slew misses of up to 1.05 ns over the
limit, mostly on hold buffers driving long nets. These are left to the
route repair stage.

Detailed route and sign-off
---------------------------

Detailed routing of the global-route database took 47 minutes on 8
threads and nine rounds: 40,158, 18,466, 17,408, 2,965, 317, 99, 20, 7 and
0 violations, with 3.14 m of wire and 476,136 vias. The met1 shorts of the
first rounds (15,159) came down with the others. ``check_antennas`` then
found 96 nets over their ratio.

The route repair stage (``flow/route_repair.tcl``) did not finish. Its first
version read no wire RC (``RSZ-0089``); the next saw a clean design, because
extracted parasitics reach the timer only through a SPEF; the next stopped
in detailed routing on diagonal wire segments (``DRT-1010``) in nets such as
``net556``, a reset net, whose wires in the routed database are orthogonal.
Leaving out antenna repair's jumpers did not change that, so the cause is
still open. The final stage reads the routed database as it left detailed
routing, and the sign-off run below is on that.

``signoff run signoff/sahand_doc.toml --record`` on that database (GDS
streamed by ``flow/gds.py``) ended::

    SIGNOFF FAIL sahand_doc (not signed off): 23 passed; failed: rtl,
    crossings, antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
   * - func
     - ss 1.60 V 100 C
     - -0.239
     - -2.41 (16 endpoints)
     - +0.321
   * - func
     - tt 1.80 V 25 C
     - +2.787
     - 0
     - +0.103
   * - func
     - ff 1.95 V -40 C
     - +3.946
     - 0
     - +0.043
   * - shift
     - ss
     - +10.774
     - 0
     - -2.162 (177 endpoints)
   * - shift
     - tt
     - +12.610
     - 0
     - -1.242
   * - shift
     - ff
     - +13.379
     - 0
     - -0.857

Passed: DRC (236 KLayout rules, 0 markers), LVS (223,132 instances, 57,272
nets, 507 ports), routing (0 violations, opens or shorts), placement, grid,
IR drop (0.033% on each rail, fed over all 54 met5 pin shapes, so an
estimate), power (149.5 mW on the workload at tt, of which 63.0 mW is the
SRAMs' stated 4 mW each plus their Liberty figures), gate-level runs on both
netlists, equivalence of the synthesized and final netlists, port skew
(0.367 ns at ss against 0.5 ns), coverage and mutants.

The failures and what follows from them:

- Hold in shift mode: every one of the 177 endpoints is a ring_clk
  handshake register into a clk register, which ``shift.sdc`` timed as a
  synchronous path at 40 ns. ``shift.sdc`` now bounds the crossing as
  ``func.sdc`` does; ``signoff run --only slack,crossings`` on the same
  database then left only the func setup miss.
- Crossings: the shift-mode reset entry matched nothing, because the
  crossing search covers func only. The entry is removed, and the same
  rerun passes.
- Setup at ss: 16 endpoints in the fetch unit's window address path, with
  0.7 to 1.0 ns single-drive cells on long wires.
- Electrical: 1,414 slew and 194 capacitance misses at ss, most of them
  antenna diodes and hold buffers on long nets; the SRAM read-data pins
  reach 32.4 fF against 27.6 fF (estimate).
- Antenna: 96 nets; clock slew: one spare flop's clock pin at 170.6 ps
  against 150 ps at tt.
- RTL against the final netlist: 170 RTL registers have no partner, since
  synthesis merged equal registers.

Each stands in ``signoff/pending`` with its figure. A second full run on
the same layout, with the shift constraints and the crossing entries as they
are now, ended ``SIGNOFF OPEN sahand_doc (not signed off): 24 passed; open:
rtl, antenna, slack, clocks, electrical``. Hold then passes in both modes at
every corner (+0.321, +0.103 and +0.043 ns at ss, tt and ff), and shift
setup is +3.077 ns at ss under the crossing bounds. ``runs/signoff.csv``
holds that run's figures.

Own checks on the final database and netlist
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.sh`` on the final netlist
     - pass: 8 chains of 1,458 or 1,459, 11,670 scan flops, 231 s
   * - ``scripts/x_check.sh``
     - pass: no unknown after reset, 3,840 pairs out, 16 s
   * - ``scripts/check_floorplan.tcl`` and ``check_spares.tcl`` on the
       placed database
     - pass, but utilization 41.7% (pending); spares 3.80% in 98 clusters,
       worst reach 114.9 um
   * - ``scripts/clock_report.tcl`` on the final database with the
       sign-off SPEFs
     - clk at ss: 3,187 to 4,367 ps, mean 3,999, skew 1,180 ps, SRAM pins
       -294 to +32 ps from the mean; at ff: skew 456 ps. ring_clk at ss:
       skew 192 ps
   * - ``scripts/latency_sizes.sh 17``
     - pass: line + 72 clocks, spread 0

The floorplan and spare checks are placement checks: on the final database
they count filler cells as logic and reject routed wires, so ``make
signoff`` runs them on the placed database.

The hand-off views were written from the final database by the stage
scripts of ``flow/handoff.mk`` (netlist, nominal SPEF of 77 MB, SDC for
``func`` and ``shift``, abstract LEF, and a Liberty model for ss and for ff,
each in its own session). The SPEF is nominal only, since the platform's
extraction rules hold one model.

Not run in this pass: ``make signoff`` from a clean checkout. The stages
were run one by one through make, and the final stage, the GDS and the
views by their scripts on the same files.
