Run 43: revision B's ECO with trunk bands away from the loads
==============================================================

Run 42 left revision B of release 1.5 with two nets over the antenna ratio
on met3 and 36 spare cells in its second change, 7 of them antenna diodes
(``runs/r42_timing_eco.rst``). Run 43 is the ECO stage of 6d87751 on run
42's revision A, at 8 threads, and the sign-off of its result.

Cause
-----

Run 42's ECO drew each new net's met3 trunk in a band of three gcell rows
at least three rows from every load, and a met4 leg from the band to each
load. Trials were routed from the ECO's first route
(``eco_first_route.odb``) with other band distances, and the antenna
report and each load's wire by layer were read. The router takes guides as a cost,
not a bound. With only one free row between band and load it joined them
by a short met2 jog instead of the met4 leg, so the load's gate saw the
whole trunk on met3. At the ``a22o_2`` input ``A2`` of
``revb_scratch_keep_2`` that was 570 um of met3 and a ratio of 2,093.6
against 400. A spare diode raises the allowed ratio by only about 175, and
the net's driver could not take one (170.7 fF estimated against
184.03 fF). ``revb_word_full`` could not get a wider distance on its own
side, since the west macros (10 to 465 um in x, 506 to 953 um in y) and
the south row bound its band.

.. list-table:: trials on run 42's first ECO route, band distance from the loads
   :header-rows: 1

   * - band distance
     - result after the route
   * - 3 rows (run 42's rule)
     - ``revb_word_full`` and ``revb_scratch_keep_2`` over the ratio
   * - 7 rows
     - ``revb_scratch_keep_2`` within the ratio (the other nets were not read)
   * - 8 rows, down to 3 where macros bound the band
     - every new net within the ratio, 0 router violations

Fix
---

``flow/eco_revb.tcl`` at 6d87751 puts each trunk as far as eight rows
from every load and steps down to three only where macros leave no room.
A net of A that gains a load takes it as a branch of its own guides, and
a net over the ratio after the route is first routed again on such guides,
which costs no spare cell, before it gets a diode. A net driven by an SRAM
takes no diode.

Result
------

The ECO stopped in its first attempt on DRT-1231 at ``net500``, a flop's
``RESET_B`` net, as in run 42, and the second attempt finished in 1,574 s.
Four nets of A were over the ratio after the first route (``net2235``,
``cfg_line_pairs[2]``, ``u_ring_node.frame[31]``, ``net2909``). Routed
again on planned guides, they left none::

    eco: 0 routing violations after antenna round 1
    eco: 0 spare diodes connected, 0 nets break the antenna rule

.. list-table:: revision B's ECO, runs 42 and 43
   :header-rows: 1

   * - figure
     - run 42
     - run 43
   * - change 1 (``det_only_hit``)
     - 1 spare cell
     - 1 spare cell
   * - change 2 (``scratch_flag``)
     - 36 spare cells, 7 of them diodes
     - 29 spare cells, no diode
   * - nets over the antenna ratio
     - 2
     - 0
   * - ``revb_word_full`` on met3 and met4
     - 3,647.6 against 3,205.2 with three diodes
     - 330.3 and 66.6 um, within the ratio
   * - ``revb_scratch_keep_2`` on met3 and met4
     -
     - 469.4 and 97.0 um, within the ratio

.. image:: r43_revb_final.png
   :alt: Run 43, revision B, final database

Revision A's sign-off ran again in the same session and gave SIGNOFF PASS
(29 passed), with its figures in ``runs/signoff.csv`` unchanged. Its
gate-level runs on the final netlist included the ``geometry`` case's
48 x 2 scenario.
Revision B's sign-off failed on one capacitance pin in both modes at ss::

    _46440_/Y  117.8 fF against 115.4 fF

``_46440_`` is an inv_1 of revision A that drives net ``_11939_`` to eight
loads between x = 1,088 and 1,210 um and y = 575 and 690 um. The ECO did
not touch the net, but its detailed route ripped it up and routed it
again, 28 um longer:

.. list-table:: wire of ``_11939_`` by layer, um
   :header-rows: 1

   * - layer
     - revision A
     - revision B (run 43)
   * - met1
     - 87.0
     - 89.3
   * - met2
     - 93.7
     - 86.4
   * - met3
     - 65.8
     - 80.3
   * - met4
     - 161.8
     - 179.5
   * - total
     - 408
     - 436

Release 1.3's revision B missed the same way on an ``o21ai_1``
(``_54667_/Y``, 48.62 fF against 47.62 fF). The antenna check passed, so
the pending row that named run 42's antenna nets failed as no longer met.
The rest of revision B's sign-off run was not kept: the build folder was
lost before its end, and the spares check, the XOR and the sticky-flag
check of run 43 were not read. Run 44 (``runs/r44_release_1_5.rst``) adds
a stage after the ECO that routes such nets again and builds both
revisions from an empty build folder.
