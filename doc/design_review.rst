Sahand-DOC design review
========================

The plan was reviewed by reading it against the requirements only, working
concrete cases through it and recomputing its budgets. Each finding below
gives the failing case, its severity, the fix now in the plan or the reason
for none, and the test or run that covers it. The second group came from a
later reading of the plan and was settled in the specification before the RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 64 us line is 864 pairs a deck, but a 512 x 32 store holds 768
       pairs at three in two words, so a whole-line delay would return a
       pair 96 pairs old.
     - serious
     - Only the active window (at most 720 pairs) is carried and stored;
       ``cap_valid`` is low in horizontal blanking.
     - bench case ``nominal`` (720-pair lines, two-in-three cadence,
       blanking)
   * - R2
     - After an empty slot the loop's first stage would read the bubble
       launched four clocks earlier as the left neighbour, and hysteresis
       and crossfade would count slots.
     - serious
     - A bubble carries its deck's loop state unchanged; hysteresis and
       crossfade count pairs.
     - bench cases ``nominal`` and ``dropouts`` (dropouts that start right
       after an empty slot)
   * - R3
     - At 17 directions the search needs ``x + 9`` (``K`` = 56) and a fifth
       tree level; with ``P`` = 24 a pair would leave at one line plus 80.
     - serious
     - ``K + P`` = 72 at every size, ``P`` = 72 - ``K``.
     - latency checked on every pair in every bench run; the bench rebuilt at 15 and 17
       directions by a project script
   * - R4
     - The first outline neither held the north row nor reached 46%.
     - serious
     - AXI gap 80 um, 10 um margins, outline 2.88 x 1.44 mm; outline and
       halos fixed at RTL freeze from the placed area.
     - utilization script at every placement, recorded in the runs table
   * - R5
     - Islands placed against the north row covered line-store read-data
       pins with halos, 170 to 270 um from any row, beyond the 27.6 fF
       reach.
     - serious
     - Islands at mid-height with at least 70 um of rows to either row.
     - floorplan check in CI; capacitance and slew of SRAM output nets after
       placement
   * - R6
     - The centre units did not fit between the two islands at the centre,
       so the buses that would cross the corridor were not counted.
     - serious
     - Islands apart; the heavy datapath in the half with fewer crossings;
       track budget counted on met1 and met3.
     - global-route overflow and congestion map of the first placed run
   * - R7
     - After a core reset in mid-field the first processed line never
       entered, history bits land on wrong line pairs, and unwritten SRAM
       reaches ``rep_data`` in four-state simulation.
     - serious
     - Nothing before a deck's first field start; first line without the
       line above, first field without the previous field; unavailable data
       forced to zero where it enters the datapath.
     - bench case ``resets``; gate-level runs from random and all-ones
       starts; the four-state Icarus run
   * - R8
     - A ring write during ``rst_n`` lands on reset registers after release;
       a ring reset after ``req`` rises clears the held address while the
       core still sees ``req``.
     - serious
     - Core-ready level synchronized into the ring domain, accesses refused
       while low and a waiting ``req`` dropped; holding registers not
       cleared by ``ring_rst_n``; the ring side waits for ``ack`` low after
       its reset; both resets at least 150 ns.
     - bench case ``resets`` (each reset alone in mid-traffic, a ring reset
       in each ring clock of an access, an access in the first ring clock
       after each reset)
   * - R9
     - A missing motion vector shifted every later vector by one block.
     - serious
     - Vectors are numbered from ``first``; late ones are discarded and
       counted (see S4).
     - bench case ``vectors``
   * - R10
     - A vector pointing past the field's last line read another deck's or
       field's buffer.
     - serious
     - Displaced lines clamped to the field, pairs by the line-end rule,
       before the address is formed; the address layout keeps each deck and
       parity apart.
     - bench case ``vectors`` (vectors past every edge)
   * - R11
     - Clock gates enabled in a deck's slot would stop rings that advance
       every clock.
     - minor
     - Only per-deck banks are gated.
     - bench runs; gate-level runs; scan shift simulation
   * - R12
     - Three prefetch blocks a deck left about 72 clocks for the AXI round
       trip at full rate.
     - minor
     - Four blocks a deck, fetched 48 pairs ahead; the frame store must
       answer within 128 clocks.
     - bench case ``axi`` (128-clock latency at one pair per clock)
   * - R13
     - A line-length change at a field start left pairs of the old field's
       last line without a trigger.
     - minor
     - Settings take effect at fixed points; a longer line loses nothing,
       and a shorter one truncates the old last line, which is counted and
       specified.
     - bench case ``geometry``
   * - R14
     - The spare budget of 1,200 cells was 2.3% of the cell area.
     - minor
     - Spares budgeted as 14,000 to 18,000 um2.
     - spare-cell script at every placement
   * - S1
     - The block could only toggle field parity from a reset value; a core
       reset released so that the next field has the other parity would
       make every fetch read the field being written, for good.
     - serious
     - Parity is coded on ``sof`` (pair 0 only, or pairs 0 and 1) at the
       input and repeated on ``rep_data``; the fetch uses the parity that the
       previous field was coded with.
     - bench case ``resets`` (core reset in mid-field, next field of
       parity 1)
   * - S2
     - Bursts outstanding at a core reset return after release and would be
       taken as data for later blocks, shifting every block.
     - serious
     - After a core reset ``axi_rready`` is high and every beat is discarded
       until the next address handshake, which comes one field later at the
       earliest.
     - bench case ``resets`` (reset with bursts outstanding)
   * - S3
     - Vertical vectors in whole field lines could not express the half-line
       offset of an interlaced previous field.
     - serious
     - ``vy`` is in half field lines; an odd ``vy`` fetches both lines and
       the fetch engine stores their average, so the buffer's traffic and
       size stay as planned (the buffer holds finished samples).
     - bench case ``vectors`` (odd and even ``vy``)
   * - S4
     - With ``first`` on every line, an estimator stall of just over one
       line lets the block accept line 100's vectors for line 101, for good.
     - serious
     - ``first`` marks only the first vector of a field; vectors are
       numbered from it, late ones discarded, and an early ``first`` waits
       for its field.
     - bench case ``vectors`` (stall of just over one line)
   * - S5
     - If the history recorded detector hits or substitutions, revision B's
       gate would open for stage-light sparkle after one field, or never
       close after one real dropout.
     - serious
     - A history bit is set only by an aligned RF flag on the line pair in
       that field.
     - bench case ``dropouts`` (sparkle on one line pair in every field
       keeps the normal threshold)

Floorplan after the first global route
--------------------------------------

The first global route of the placed design overflowed in the strips beside
the history island. The islands were moved to the ends of the spine, and the
changed plan was reviewed the same way, against the requirements and the plan
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With the history in front of the west pair channel, about 630 nets
       cross its column, against about 500 horizontal tracks on met1 and met3
       in its two 86 um strips, which also carry the port 0 wiring of four
       stores. The global route kept about 24,000 overflowing edges.
     - serious
     - The history sits at the west end of the spine and the prefetch buffer
       at the east end, each with 100 um of rows to its core edge.
     - global route of run 04
   * - F2
     - The 46% utilization cannot be met at 2:1 with 70 um of rows around the
       history. 46% needs about 8.7% less free area, a die of about
       2,948 x 1,474 um, where the spine leaves 58 and 60 um beside the
       history. At the ends of the spine a strip carries about 150 nets
       against about 225 tracks at 55 um.
     - serious
     - Open. A global route at 2,948.48 x 1,474.24 um with 55 um of rows
       left 1,746 overflowing edges after 30 rounds, against 159 at the
       current outline, so the outline is kept until the arrangement is
       reworked (for example a shorter history macro).
     - utilization from the floorplan check; global route of each outline
   * - F3
     - The plan said that only edge nets pass the islands, but 80% of the
       port 0 pins of raw stores 0 and 2, and 84% of those of repaired stores
       1 and 3, face an island's strips.
     - minor
     - The plan counts those nets in each strip's load.
     - global route of run 04
   * - F4
     - The tree was to be balanced over ten SRAM clock pins, but the prefetch
       buffer reads on port 1, so eleven are live.
     - minor
     - The plan names eleven; the clock record counts all of them.
     - clock record of run 04
   * - F5
     - The 6.9 um edge rule was stated for the macro's top edge, but the
       flipped macros are aligned by their placed top edge.
     - minor
     - The plan states the placed top edge, which is what the flow aligns.
     - floorplan check
