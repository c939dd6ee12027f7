Run 03: placement with setup repair
===================================

The flow of commit ccf59be at ``NUM_DIRECTIONS`` = 9, 8 threads. The
placement stage now removes the 2,832 buffers that synthesis left (the chains
of run 02), runs electrical repair, and repairs setup at ss with the
functional case analysis (``scan_en`` and ``test_mode`` at 0). Gap-filling
spare clusters are placed after repair and before legalization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - standard cells, taps aside
     - 54,078
     - 52,044 (2,070 buffers, 2,406 spare cells)
   * - cell area
     - 0.554 mm2
     - 0.556 mm2
   * - utilization of the free area
     - 42.0%
     - 42.1%
   * - WNS / TNS at ss
     - -3.125 / -799 ns
     - -0.151 / -2.589 ns
   * - hold at ff
     - +0.155 ns
     - +0.155 ns
   * - spares
     - 3.56%, 45 cells beyond 150 um
     - 3.76% in 109 clusters, worst 109.5 um
   * - early sign-off on the placed database
     - 
     - PARTIAL: lock, exceptions, constrained, sdc, placement pass

Setup repair reached +0.006 ns before legalization, which cost about
0.15 ns; the largest move was 434 um. Twenty endpoints still miss by 0.04 to
0.15 ns, all inside the 5% that the plan allows before the clock tree:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
   * - ``u_repair.rf_hit`` from ``pix_line[0]``
     - -0.151
   * - ``u_reg_file.g_repairs[*].value[23]``
     - -0.13
   * - ``u_prev_field.u_fetch.window_word[*]``
     - -0.04 to -0.05

Stage times: synthesis 1:11, floorplan 0:11, global placement 2:17,
placement 23:24 (of which electrical repair about 19 minutes), checks 1:30,
early sign-off 1:25.

The setup repair uses a flow-only false path to the scan-data pins of the
scan flops, with a written reason: OpenSTA times their setup check even with
``scan_en`` at 0, because the Liberty gives it no condition. The functional
SDC has no such exception, so the full sign-off may still report those
cross-clock checks; that is for the clock-tree stage to settle.

SRAM read data (R5 of the review): on this database, with placement
parasitics, 295 of the 296 read-data nets stay under the macros' 27.6 fF
output limit. The worst is the prefetch buffer's ``dout1[0]`` at 28.7 fF
(estimate); the worst slew at a read-data pin is 17 ps. Each read-data pin
drives one cell, the enable gate in front of its capture register, so the
capture registers are not quite the first cells after the pins.

The same run from a fresh copy of the tree (``make ci`` with an empty HOME,
6 threads) gave the same WNS and TNS to the picosecond and passed the early
sign-off and both own checks, in 32 minutes in all.

Global-route congestion of the corridor strips (R6 of the review) was not
read. A global route of this database (met1 to met4, capacity adjustments
0.45, 0.35, 0.1 and 0.1) found overflow after its first pass and was stopped
during its 49th extra iteration, about 45 minutes in, without a result.

Not run: clock tree, routing and the full sign-off. The picture is
``runs/placed.png``.
