Run 10: balanced gated banks, stopped in route repair
=====================================================

``make -k -j3 signoff`` ran from a fresh clone of commit 185785e (8 threads,
at a lower priority than runs 09 and 11 beside it), with revision B's ECO
script and the pending rows taken from later commits before the stages
that read them. It was stopped in its route repair after 3 h 16 min, to
leave the cores to run 11.

Clock tree
----------

Commit 185785e gives delay cells to every gated bank that sees the clock
more than 0.1 ns before the ungated registers' mean at ss. On run 09's
placement, with the rest of the stage unchanged (placement estimates):

.. list-table::
   :header-rows: 1

   * - clock tree, run 09's placement
     - without
     - with delay cells
   * - ``clk`` at ss: min / mean / max (ps)
     - 3,367 / 4,193 / 4,907
     - 3,997 / 4,303 / 4,907
   * - skew at ss / ff (ps)
     - 1,540 / 595
     - 910 / 345
   * - delay cells
     -
     - 15 (``clkdlybuf4s15`` to ``s50``)
   * - hold buffers after the tree
     - 1,089
     - 841
   * - setup / hold at the end of the stage (ns)
     - +0.056 / +0.050
     - +0.056 / +0.050

The early banks were the window registers of ``u_window`` (240 and 280
flops a deck, up to 0.84 ns early) and small sequencer and capture banks.
Moving the late banks' gates (the register file's counters) one level up
the tree was tried as well: it piled them onto a few of the tree builder's
delay nets and left 1.05 ns of skew, so it was dropped.

Run 10 itself placed differently from run 09 (-0.064 ns after placement,
see run 09 for the cause) and inserted 27 delay cells; its tree ended at
+0.058 / +0.050 ns.

Route repair
------------

The routed, extracted design started at -0.451 / -0.792 ns, hold +0.008 ns,
94 slew and 13 capacitance pins and 77 antenna nets, and the size-only
repair took it to +0.059 / +0.030 ns with 38 slew pins before routing. The
first routing round then kept 6 violations through all 64 iterations of
the detailed router, the last ones over ten minutes each (1 h 25 min for
the round), all metal and cut spacing on met1 and mcon at a cell pin::

    violation type: Metal Spacing
        srcs: inst:_51895_ net:net802
        bbox = (1748.5700, 961.1250) - (1748.8350, 961.2350) on Layer met1

Its second round found the four nets of those violations but no cell near
them (``route repair: 4 nets and 0 cells``), so no cell was moved. The
same report on run 10's routed database gives 8 cells, placed and of the
core type, within 2 um of the violations; why the stage found none after
routing was not found. The stage now takes those cells in any placement
status but fixed, prints the cells it finds for each violation, and ends a
routing round after 20 iterations, since the rounds that clear do so
within five.

What stays open
---------------

- The cell-moving round for leftover violations has still not run on a
  real violation.
