Run 01: cell count against NUM_DIRECTIONS
=========================================

The first full synthesis (flat, Yosys with ``read_slang``, mapped to
sky130_fd_sc_hd at ss 1.60 V 100 C by ``flow/synth.tcl``) was run at the three
sizes that the specification accepts, to choose the sizing parameter. The RTL
was that of commit f9c03d3, with only the top's default changed for 9 and 17.

.. list-table::
   :header-rows: 1

   * - NUM_DIRECTIONS
     - cells
     - of them buffers, inverters, ties
     - flip-flops
     - standard-cell area (um2)
   * - 9
     - 50,212
     - 6,932
     - 11,521
     - 429,315
   * - 15
     - 57,424
     - 7,824
     - 12,744
     - 479,155
   * - 17
     - 60,400
     - 8,326
     - 13,380
     - 507,636

The area lies inside the plan's 0.45 to 0.5 mm2 at 15 directions, but the
count is well over the planned 35,000 at every size. The average cell is
8.3 um2 against the 13 to 14 um2 that the plan assumed, and the block holds
about 12,700 flip-flops. The largest excess over the plan's split is in the
front end (about 16,700 generic cells for windows, arrival registers and the
sequencer, against 10,000 to 11,000 planned with the stores, capture and
output) and in the previous-field unit (about 8,700 mapped cells against
3,500: two 7-word gather windows, a 32-entry fetch record and two
interpolation lanes).

NUM_DIRECTIONS is set to 9, the value nearest 35,000, as the specification
asks. At 9 the count is still 43% over the estimate; no logic was added or
removed to move it. The direction search is the only part that the parameter
changes (about 2,800 generic cells between 9 and 15).

Not run: a count by unit after mapping (the hierarchical pass,
``make synth-modules``, was run at 15 only), and any count after placement.
