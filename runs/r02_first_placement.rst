Run 02: first placement
=======================

The first run of the flow through placement on the full RTL at
``NUM_DIRECTIONS`` = 9 (commit d4e0150): flat synthesis, the floorplan of the
plan with all ten SRAMs, scan replacement and eight chains stitched by
location, spare clusters, global placement, electrical repair
(``repair_design``) and legalization. No setup repair was run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 50,229, of which 11,522 flip-flops
   * - cell area after placement
     - 0.580 mm2 (1,608 buffers added, 1,014 cells resized)
   * - utilization of the free area
     - 42.0% of 1.382 mm2
   * - scan
     - 11,682 scan flops in 8 chains of 1,460 or 1,461, one lockup latch
   * - spares
     - 85 clusters, 3.36% of cell area
   * - setup at ss
     - WNS -3.125 ns, TNS -798.9 ns
   * - hold at ff
     - +0.155 ns

The worst paths start at single registers of the previous-field fetch engine
and run through a chain of eight ``buf_2`` cells in series before about
twelve logic levels::

    _76422_/Q (sdfxtp_1)          1.276
    _47081_/X (clkbuf_1)          2.054
    _47116_/X (buf_2)             2.763
    ...                                      six more buf_2 in series
    _47402_/X (clkbuf_1)          8.848
    ...                                      twelve logic levels
    u_prev_field.buf_wr_data[27]/D 14.658    slack -3.179

The chains are the buffering that synthesis left on high-fanout nets, which
``repair_design`` does not rebuild. On a copy of this database,
``remove_buffers``, ``repair_design`` and ``repair_timing -setup`` met every
functional path. The paths that remained ran from ``scan_in`` and across the
ring and core clocks into scan-data pins, which the placement stage timed
only because it released ``scan_en``. The next run removes the synthesis
buffers and repairs setup at placement with the functional case analysis.

Utilization misses the specification's 46% because the outline was enlarged
to keep 70 um of rows around the history island (see the plan, section
Floorplan). The outline and halos are fixed at RTL freeze; the miss stands in
the pending list until then. After placement 45 repair buffers lay more than
150 um from a spare cluster, because the clusters were placed before repair.

Not run: clock tree, routing, and the full sign-off.
