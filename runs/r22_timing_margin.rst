Runs 22 and 23: timing margin, first closure attempt
====================================================

Release 1.1 met setup at ss by 0.014 ns, and the plan's section "Timing
margin" gives where the time went (run 21's databases, read with
``scripts/timing_margin.tcl`` and ``scripts/clock_tree_report.tcl``). This
record holds the excerpts behind that section, the tree designs tried on run
21's placement, and two runs of the changed RTL and tree. Neither run reached
the sign-off command: run 22 stopped in the second route repair pass on a
crash of the tool, and run 23, meant to judge later changes up to global
route, stopped in the global route stage's wire repair. Release 1.1 stands.

Diagnosis excerpts (run 21)
---------------------------

The worst routed path, from ``scripts/timing_margin.tcl`` on run 21's
final database and slow SPEF::

    unit              bank                          count  slack depth bufs  tree  logic  wire   skew fanout net
    u_front.u_window  u_front.u_window.stage_deck      14  0.014     8    9 5.011  6.078 0.299 -0.266    112 net700
    u_prev_field...   u_prev_field.u_fetch.mux_bank     5  0.051    20    7 3.795  7.173 0.196 -0.511     74 net681
    (top)             evt_repair_src                   25  0.074    29    2 0.789  9.752 0.092 -0.579     50 net569
    (port)            axi_rvalid                       15  0.085     5    5 2.013  2.502 0.201    n/a     44 net371

      0.314 ^ clk (in)
      0.746 ^ delaybuf_27_clk/X (sky130_fd_sc_hd__clkbuf_16)
      1.058 ^ delaybuf_28_clk/X (sky130_fd_sc_hd__clkbuf_16)
      1.326 ^ clkbuf_regs_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
      1.774 ^ clkbuf_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

After placement with ideal clocks::

    u_prev_field.u_fetch  u_prev_field.u_fetch.beat_bank  144  0.002  23  6  3.113  8.276  0.100  0.000  117  net634
    (top)                 evt_repair_src                   55  0.032  26  2  1.049 10.167  0.033  0.000   51  _10326_
    (top)                 pix_line                          1  0.133  19  4  1.762  9.235  0.019  0.000   15  _26524_

The tree at ss, from ``scripts/clock_tree_report.tcl`` on the final
database (levels 8 to 13 hold the sinks; levels 1 to 7 only buffers)::

    level  clkbuf_8  clkbuf_16  clkdlybuf4s  sdlclkp  sinks  gated  mean  min   max
    8      0         159        21           0        956    956    4379  4123  4699
    9      4         214        10           36       1124   1124   4429  4369  5311
    10     0         705        0            21       7549   0      4209  3961  4451
    11     9         163        0            0        1245   1151   4274  4035  4493
    registers: 11556, min 3961, mean 4263, max 5311, skew 1350

The latest register's branch: ``clock_delay1939`` (clkdlybuf4s50, +0.840
ns) ahead of the deck 3 window gate, ``clkbuf_1_0_0`` at 0.880 ns with
0.59 pF, and ``clkbuf_leaf_25`` at 0.919 ns for two registers 1,127 um
apart.

Tree designs on run 21's placement
----------------------------------

Each design ran the tree stage on run 21's ``placed.odb`` (4 threads) and
was read with ``clock_tree_report.tcl`` at ss on placement estimates.

.. list-table::
   :header-rows: 1

   * - design
     - registers min / mean / max (ns)
     - register skew (ns)
     - what it showed
   * - release 1.1 (run 21's tree stage)
     - 3.971 / 4.199 / 5.181
     - 1.210
     - the register tree is balanced (3.90 to 4.30 ns) but starts 1 ns
       late; gated banks spread from -0.7 to +0.55 ns
   * - builder's own trees, no delay cells
     - 3.428 / 4.017 / 4.698
     - 1.270
     - the delay cells are not the only spread
   * - one tree (``-no_insertion_delay``), nothing else
     - 2.936 / 3.646 / 5.884
     - 2.948
     - ungated registers 2.94 to 3.38 ns; gated banks 1.6 ns late at the
       median, by the gate and its subtree
   * - one tree, gates hung on higher nets of the tree
     - 2.960 / 3.373 / 4.181
     - 1.222
     - banks within -0.13 and +0.27 ns, but the long wires load the tree's
       nets and the ungated registers spread to 0.85 ns
   * - the same with a gate copy per 300 um
     - 2.950 / 3.487 / 4.418
     - 1.468
     - 115 copies, 180 gates on the tree's nets: worse
   * - gates as leaf drivers, a copy per 12 registers
     - 2.968 / 3.535 / 4.727
     - 1.759
     - 731 copies, and the builder still put a subtree below each
   * - one tree, copies per 400 um, a tap per gate
     - 2.912 / 3.360 / 3.724
     - 0.812
     - 128 taps on high nets still load them (ungated 0.79 ns)
   * - shared taps
     - 2.873 / 3.240 / 3.598
     - 0.725
     - 28 taps; banks off by up to 0.33 ns, one level of the tree
   * - shared taps with the ladder of sizes
     - 3.005 / 3.205 / 3.597
     - 0.593
     - banks within -0.02 and +0.42; cut leaves one level deep are the tail
   * - cut leaves in the leaf buffer's place (committed as run 22's tree)
     - 2.986 / 3.221 / 3.523
     - 0.537
     - 
   * - review rows H1 to H4 (committed after run 22)
     - 2.990 / 3.232 / 3.495
     - 0.505
     - 42 taps, 14 banks beyond 0.15 ns

Run 22
------

``make -k -j3 signoff`` from a fresh clone of commit 12a2884 with an empty
``build/`` under ``/var/cache`` (8 threads), 17:59 to 19:09. It carried the
window, output and register file, fetch (first change), vector queue
(``mv_ready``), sequencer, direction, flag fusion (raw or held span) and
capture changes, and the tree stage of the table's tenth row.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 50,522 cells, 11,813 registers (run 21: 50,171 and 11,519)
   * - global placement
     - 45.8% of 1.199 mm2 (floorplan check, run afterwards), 74 spare
       clusters, 3.51% of cell area
   * - placement
     - -2.352 ns before repair (26 endpoints), +0.046 ns after, at
       ``vec_rd_ptr[0]`` to ``evt_vector_realign``; then ``req_count``
       +0.109, ``pix_deck`` to ``rf_hit`` +0.299, ``mux_taps`` to
       ``buf_wr_data`` +0.316
   * - clock tree
     - 54 gate copies, 17 cut leaves in place, 27 taps; gated banks -0.18 to
       +0.32 ns; registers 3.119 / 3.317 / 3.628 ns, skew 0.509 ns at ss on
       estimates; +0.016 ns after the stage's repair
   * - global route
     - no overflow; -0.110 ns after the stage's repair (``req_count[2]``),
       hold +0.049 ns; before the repair the clock-gating checks of the
       window's gate copies stood at -2.3 ns (review row H3)
   * - detailed route
     - 0 violations, 35 min, 3.11 m
   * - route repair, first pass
     - extracted before: -0.089 ns, hold +0.100 ns at tt and +0.038 ns at
       ff, 61 slew, 14 capacitance and 79 antenna nets; after: +0.040 ns,
       hold +0.104 / +0.040 ns, 0 slew, capacitance, fanout and antenna
       (the stage's own extraction)
   * - route repair, second pass
     - crashed in ``repair_timing``: ``Signal 11`` in
       ``grt::GlobalRouter::addDirtyNet`` called from
       ``odb::dbInst::swapMaster``, on the first resize; the same again on a
       second start

.. image:: r22_repaired.png
   :width: 100%

Run 22 after the first route repair pass (``flow/image.tcl`` on
``repaired.odb``).

The clock record (``scripts/clock_report.tcl``) of the first pass's
database and its slow and fast extraction::

    clock     corner  sinks   regs srams    min   mean    max   skew reg_skew sram_e sram_l   slew
    clk       slow    11861  11850    11   2975   3310   3646    671      563   -335   -163    189
    clk       fast    11861  11850    11   1106   1219   1309    203      203    -84    -19     89

Against run 21 (3,961 / 4,263 / 5,311 ps, register skew 1,350 ps) the
latest register is 1.67 ns earlier and the register skew is 0.563 ns. The
SRAM pins are 0.16 to 0.34 ns early against the register mean on their
read edge. ``clock_tree_report.tcl`` stops on this database, because the
leaf ``clkbuf_leaf_690_clk`` drives nothing and its net has no parasitics
(review row H2, fixed in the tree stage since).

The database going into the second pass holds 13 signal nets with one pin.
Besides ports and SRAM outputs that nothing reads, these are the dead leaf
above and three bits of the fetch's ``count_popped``, which the RTL marks
``keep`` so that synthesis keeps the pop's two counts apart; synthesis
then drove three of its bits into nothing (an inverter and two nand2). The
global router keeps no net for a net with one pin, so a resize of a cell
on such a net was suspected. Two copies of the pass were started by hand
in a scratch folder on the first pass's database: with those four cells
removed first, the pass crashed the same way; with an incremental global
route started and ended before the repair (so that the router holds every
net, as it does after the first pass's diode round), it stopped later with
``vector::_M_range_check`` at the global route of the changed nets. The
crash is a fault of the tool that the flow must avoid, and neither attempt
is in the flow.

Run 23
------

``make NUM_CORES=4 groute check`` from a fresh clone of commit 1ff26c1
(4 threads), meant to judge the vector queue, flag fusion and fetch tap
changes and review rows H1 to H4 up to global route.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - global placement
     - 46.1% (the placer's own figure)
   * - placement
     - no violation before repair; +0.326 ns, at ``mux_bank[1]`` to
       ``buf_wr_data[29]``; every other group at +0.736 ns or more
   * - clock tree
     - 59 gate copies, 12 cut leaves, 37 taps, 1 clock buffer with no load
       removed; gated banks -0.22 to +0.26 ns; +0.383 ns after the stage's
       repair
   * - global route
     - stopped in ``repair_design``: ``DPL-0036``, two buf_12 repeaters of
       the wire repair (``wire3153`` at (369.4, 1436.2) and ``wire3239`` at
       (296.2, 1436.2)) found no legal place; they sit on pass-through bit
       95's net (``stage_west[95]`` to ``pt_out[95]``), in the margin
       between the north-west store row and the core edge

The global route stage now catches that stop and legalizes the repeaters
with the stage's wider step (commit after abc90df). That stage, run by hand
on run 23's tree database in a scratch folder (6 threads), legalized both
repeaters and ended with +0.039 ns of setup and +0.023 ns of hold at ss on
global-route estimates, TNS 0, against -0.110 ns in run 22. Its repair
started from -1.376 ns (75 endpoints, ``u_fetch.intake_hc`` the worst) with
the port buffers and repeaters in.

The fetch's bank select was then copied per 10-bit pair (commit abc90df).
It has not been through a placement.

Run 24
------

``make groute check`` from a fresh clone of commit e31fafd (8 threads, the
release's count), with every RTL change so far, the reviewed tree stage
and the fixed global route stage.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - global placement
     - 46.4% of 1.199 mm2 (floorplan check), 73 spare clusters, 3.50%
   * - placement
     - no violation before repair; +0.381 ns, at ``mux_bank[30]`` to
       ``buf_wr_data[29]``, then the same bank select to ``carry_bits``
       (+0.566) and ``buf_wr_data[28]`` (+0.581); every other path above
       +0.7 ns
   * - clock tree
     - 60 gate copies, 10 cut leaves (8 in place), 38 taps; gated banks
       -0.27 to +0.15 ns; +0.135 ns after the stage's repair
   * - global route
     - no overflow; the pre-route repair reached +0.053 ns from -1.107 ns
       (69 endpoints, the fetch's intake), but on the routes -0.432 ns,
       TNS -0.793 ns, all at the fetch's interpolator (``mux_bank`` to
       ``buf_wr_data`` and ``carry_bits``)

The 42 bank-select copies gained only 0.055 ns after placement: that path
is 23 cells, a 21-way AND-OR tap mux, the 10-bit add with two maj3 stages
and the write-data logic, on weak cells (the copy's sdfxtp_1 at 1.18 ns,
a clkinv_1 at 0.93 ns). The placement stage repaired only to zero, so those
cells were never sized. The stage now repairs to +0.6 ns: on run 24's
global placement (by hand, 3 threads) it resized three cells and ended at
+0.612 ns. On the routes, the interpolator's one clock of tap mux and add
is the limit; splitting it is the next change.

Targets against these runs
--------------------------

.. list-table::
   :header-rows: 1

   * - target
     - best figure
     - run
   * - placed setup at ss at least +0.60 ns
     - +0.612 ns with the placement stage's repair to +0.6 ns (by hand on
       run 24's global placement); +0.381 ns in run 24 itself
     - 24
   * - +0.30 ns at the tree and global route before detailed routing
     - +0.383 ns after the tree; +0.039 ns at global route (the stage by
       hand, see above)
     - 23
   * - setup in func at ss at least +0.30 ns, routed
     - +0.040 ns after the first repair pass, own extraction
     - 22
   * - hold at least +0.031 ns
     - +0.104 ns at tt, +0.040 ns at ff, own extraction
     - 22
   * - register skew at most 0.60 ns at ss, largest insertion at most 4.3 ns
     - 0.563 ns, 3.646 ns (first pass, extracted)
     - 22
   * - utilization 44% to 48% at global placement
     - 45.8% (run 22), 46.4% (run 24)
     - 22, 24

Still open
----------

- The crash of the second repair pass is not resolved, and the flow has
  no way round it yet.
- Three cells with no load come out of synthesis on the fetch's kept
  ``count_popped`` bits, against the rule that every cell serves the
  function; the kept nets need a form that synthesis cannot leave without
  load. The dead clock leaf is covered by row H2.
- Global route keeps +0.039 ns on run 23's tree and -0.432 ns on run 24's,
  against the +0.30 ns that detailed routing waits for. The fetch's
  interpolator (tap mux and add in one clock) is the limit in both, and
  the intake paths are next; the interpolator needs a stage of its own.
- Clock-network power was not measured on run 22. Run 21's estimate at tt
  (OpenSTA ``report_power``, default activity, the second repair pass's
  typical extraction) is 30.9 mW for the clock group.
- Revision B was not built on these runs.
