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
       its reset; ``ring_rst_n`` at least 150 ns, ``rst_n`` 200 ns.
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
     - Closed by F6. The 1,746 overflowing edges came from a global route
       of a database that was not yet legalized, whose overlapping cells hid
       about a fifth of the met1 tracks. Legalized, the same arrangement at
       2,948.48 x 1,474.24 um left 3 edges, and the arrangement of F6 none.
     - utilization from the floorplan check; global routes of run 05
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

Islands at the core edges
-------------------------

At the outline fixed at RTL freeze (2,948.48 x 1,474.24 um) the islands were
moved flush with the west and east core edges, and the west and east pins
into the strips beside them. The changed floorplan was reviewed against the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F6
     - With a column of rows between each island and its core edge, the
       edge wires had to turn around the island and met the logic at its
       inner edge, where the global route of run 05 overflowed.
     - serious
     - Islands flush with the core edges, west and east pins in the strips.
     - global route of run 05
   * - F7
     - The free area by the requirements' wording (the core less macros
       and halos) is 1.409 mm2, so 0.576 mm2 of cells fill 40.9%, not 46%.
       46% comes out only when the rows in the six gaps between stores are
       not counted.
     - serious
     - The gaps hold no logic (soft blockages) and carry the port 0 wiring
       and the north and south pins, so the plan counts them with the macro
       rows and says so, with both figures. The outline cannot shrink
       further, since the store row fills the core's width.
     - utilization from the floorplan check
   * - F8
     - The read-data pins of the end stores and of both islands face the
       strips, 100 to 345 um from the logic; at 0.215 fF/um on met3 the
       worst is 74 fF against 27.6 fF.
     - serious
     - The capture mux and flop of every read-data bit are placed in front
       of its pin before the second global placement.
     - capacitance at sign-off
   * - F9
     - The buffer's read address lies on three faces (``addr1[1..3]`` and
       ``csb1`` east, ``addr1[0]`` and ``clk1`` south, ``addr1[4..7]``
       north), so it is wired to both strips.
     - minor
     - The plan says so; the wires route in the east margin and the strips.
     - routing at sign-off
   * - F10
     - The end stores' tied-off port 1 pins (16 in all) lie 400 to 500 um
       from the nearest rows, in the core margins.
     - minor
     - Tie cells are placed by the flow and their nets route in the margins.
     - routing and LVS at sign-off
   * - F11
     - The met1 to met4 via stacks of the supply grid block two of every
       four met3 tracks where they stand, so the pass-through bits on
       consecutive met3 tracks cannot all run straight over rows.
     - minor
     - The bits run straight in the halos next to the store rows and jog
       where a stack stands; the detailed router is the judge.
     - routing at sign-off
   * - F12
     - 57.9 um is the space between halos, not rows; the south-west strip
       holds 20 or 21 rows (54.4 to 57.1 um).
     - minor
     - The plan gives the rows by count.
     - floorplan check

The outline of release 1.1
--------------------------

For release 1.1 the outline was cut to 2,899.52 x 1,449.76 um, with the pin
bands clear of the store rows, the inner stores' pin edges on the route
grid and a 40% met1 reserve (run 18). The changed plan was reviewed
against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The requirements fix the outline at RTL freeze, and the plan now
       changes it after freeze, from 4.347 mm2 to 4.204 mm2.
     - serious
     - None. The RTL is unchanged and the outline is cut to meet the
       utilization target that the frozen one missed; the limits hold the
       die area as a ceiling (4,346,800 um2), which the smaller outline
       meets. Release 1.0 stays buildable from its commit.
     - die-area goal at sign-off
   * - G2
     - 45.2% is not 46%, and by the requirements' wording (the gaps
       between stores counted as free) the same cells fill about 42.5%.
     - serious
     - The plan keeps its definition, with both figures (45.2% and 42.6% on
       run 19's global placement). 46% needs the next smaller spine, where
       the west south strip overflowed (run 18, attempt A); 45.2% is inside
       the specification's band of 2 points.
     - floorplan check on the global placement of run 19
   * - G3
     - 46.5 um between the halos above the history holds only 16 rows
       (43.5 um), below the plan's "46 um of rows", and 18 rows below it.
     - minor
     - The plan gives the strips by rows (18 below, 16 above) and the check
       measures the space between halos, as in F12. The 16 rows hold raw
       store 0's capture cells and a spare cluster (floorplan and spare
       checks).
     - floorplan and spare checks, capacitance at sign-off
   * - G4
     - The plan said that the two west bands hold 186 met3 tracks; with each
       band one route cell clear of the store rows they hold 94 and 89 for
       93 and 87 pins.
     - minor
     - The plan gives 94 and 89. The pin script stops when the bands cannot
       hold the bus and their ports, and the pin placer stops when a port's
       region is too small.
     - floorplan stage of every run

Timing margin of release 1.2
----------------------------

For release 1.2 the select stages named in the plan's section "Timing
margin" were changed in the RTL and the clock tree stage was designed anew.
The change to the RTL and to ``flow/cts.tcl`` was reviewed against the
requirements and that section alone. The RTL was worked through cycle by
cycle (resets, the fetch engine's re-read of a
window word, a clear meeting a count, the vector queue at counts 7 to 9,
fold and wrap with a new line length, direction sums at the extremes), and
no fault was shown in it. The four findings are all in the tree stage, and
were seen on the tree of run 21's placement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The tap ladder does not settle: a tap for two counter gates and four
       window gates went from clkbuf_4 (+0.291 ns) to clkbuf_8 (-0.136 ns)
       and back in the last round, and its banks ended 0.26 to 0.32 ns
       late. The first choice of level was judged at the driver's output
       while the tap joins its input, so all 26 taps that moved in the
       first round were early.
     - serious
     - The level is judged at the net the tap joins; every setting is kept
       with its offset, a tap stops when its offset changes sign, and each
       tap ends on its best setting, measured once more.
     - the gated-bank list at the end of the tree stage, and the clock
       record of the next full run
   * - H2
     - A clkbuf_16 leaf whose only sinks were counter gates drove nothing
       once the gates moved to taps.
     - minor
     - Clock buffers with no load are removed after the taps, up the tree
       (the builder's dummy loads stay).
     - tree stage log ("clock buffers with no load removed")
   * - H3
     - The gate copies share their gate's enable net, and nothing buffered
       it before global route: a window gate's enable reached 5.2 ns of slew
       on estimates, so the tree stage's repair and its clock-gating checks
       worked on those slews.
     - minor
     - ``repair_design`` runs right after the copies are made.
     - tree stage's slack; electrical check at sign-off
   * - H4
     - Tap nets were made after the leaf cut and shrunk along the ladder
       with no slew check; two clkbuf_4 taps reached 0.165 ns at ss on
       estimates, about 170 ps at tt once routed by the stage's own factors.
     - minor
     - The ladder keeps a size only if the tap's slew stays at or under the
       leaf limit (0.145 ns at ss on estimates).
     - clock slew at sign-off

The interpolator stage added after run 24 was reviewed in the same way,
against the requirements, the changed rows of the plan and the diff. Slots
read as soon as they are done, a newer decision in the two clocks after the
last issue, stale blocks, back-to-back blocks, error beats, a reset in the
middle of a block and the record count at 0, 1, 31 and 32 were worked
through, and a differential simulation of the new and the previous fetch
module (20 seeds of 200,000 clocks, writes compared a clock apart) showed no
difference. No fault was shown in the function; the rows below give what
was found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H5
     - The plan said that every select-stage change keeps its module's
       ports the same in every clock. With the interpolator stage, a step
       issued at clock T is written at T + 3, not T + 2, and
       ``doc_prev_interp`` takes the clock.
     - minor
     - The plan names the exception, the proof against the previous module
       with its write block a clock later, and the margin that keeps the
       top the same.
     - the fetch's equivalence proof (commit 5b994ba) and the bench
   * - H6
     - The margin between a buffer write and the first read of its word is
       exactly eight clocks (word 0 of a slot whose last step issued at T),
       and nothing checks it. A later change that delays the writes again
       would pass unless a case reads a slot right after it is done.
     - minor
     - None in this release, since the bench is locked. The plan states
       the margin and that a later change must count it anew.
     - the plan's section "Timing margin"
   * - H7
     - ``axi_rready`` is high from a core reset's assertion, so the R
       channel takes beats while the fetch engine is in reset, against the
       rule that no port accepts a transfer while the logic behind it is in
       reset.
     - minor
     - ``axi_rready`` resets to low, so the beats wait in the interconnect
       during the reset. From the release it is high until the next address
       handshake and every beat is discarded, as before.
     - the bench's reset checks of ``axi_rready``

Defects found against the interface after release 1.2
------------------------------------------------------

Five defects were found by working cases through the interface description
and the RTL of release 1.2. They were repaired together and the block was
laid out again. The rules that changed are stated in the interface document,
sections "Motion vectors", "AXI4 read master" and "Resets".

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A ``first`` held back until after its field's first fetch point left
       that field without vectors and was taken as the next field's start,
       so every later field used the vectors of the field before. A core
       reset while the estimator ran on did the same, since the queue lost
       the next field's ``first`` and rule 1 bound the one after it.
     - serious
     - A ``first`` belongs to the field in whose first half a lookup finds
       it, so a late one serves its own field and one found in the second
       half waits. Vectors after a reset wait for a ``first`` and are
       discarded until it comes.
     - bench case ``late_first`` (with the scenario of a reset while the
       estimator runs on)
   * - D2
     - With deck 2 four lines behind the other decks, every lookup of the
       other field bit started rule 1 again and discarded the vectors of
       the decks in lock, so 532 of their 540 blocks had no burst.
     - serious
     - Each deck keeps whether it is in the vectors' run, waits for its
       next field or has left the run, and its last lookup. A ``first`` is
       not taken while another deck is past the middle of the same field,
       and a deck that never joins a run (out of lock, or without field
       starts) has its vectors discarded once a deck has left the run.
     - bench case ``lock_loss`` (deck 2 four lines behind, deck 0 and deck
       3 without field starts)
   * - D3
     - A long run of discards (a cut of the line length) or a held address
       channel filled the request queue, and the fetch points that came
       then were lost with no count. A decision taken while the address
       unit was busy was dropped by the fetch engine.
     - minor
     - A lookup never waits for the address unit and ends within 15
       steps, passed vectors are discarded between lookups, and fetch
       decisions wait in a queue of three before the address unit.
     - bench case ``line_cut`` (both scenarios)
   * - D4
     - The ring node used its core-ready level, which ``rst_n`` clears at
       any moment, as data in several registers, so one ``ring_clk`` edge
       could find it low in one and high in another. A held write was then
       performed after the reset, and the next read took its stale
       acknowledge.
     - serious
     - The level passes one more synchronizer, and the reset crossing entry
       of the sign-off configuration names only the synchronizers' reset
       inputs. ``rst_n`` is at least 200 ns.
     - the crossing check; bench case ``resets``
   * - D5
     - ``axi_rready`` was high during a core reset (row H7).
     - minor
     - It resets to low.
     - the bench's reset checks of ``axi_rready``


Defects found against the interface after release 1.3
------------------------------------------------------

Three defects were found in the same way in release 1.3's RTL. Two of them
are further cases of the causes of D1 and D2. They were repaired together
and the block was laid out again. The rules that changed are stated in the
interface document, section "Motion vectors".

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D6
     - A field start in another deck's slot, with pairs in the pipeline,
       moved one deck's repaired-store write position on by one pair and
       held another's back, because a pair in flight left with the new
       slot counter's deck bits. The above substitute, the interpolation and
       the detector's reference of those two decks were one pair off in
       every later field, until a core reset.
     - serious
     - Every pair keeps the deck that it arrived with through the
       sequencer's delay and the window, and the history word, the selector
       state and the repair settings are indexed by that deck.
     - bench case ``realign``
   * - D7
     - A core reset early in a field, with the estimator running on, left
       that field's ``first`` at the head of the queue. The first lookup of
       the next field took it, and every later field used the vectors of
       the field before, with no count.
     - serious
     - After a core reset every vector at the head before the block's first
       field start is discarded and counted.
     - bench case ``late_first`` (its third scenario, the early reset)
   * - D8
     - A deck out of lock still cost the decks in lock their vectors. With a
       deck one line behind, its last vector of a run held the head after
       the others had left the run, and a deck in the field before joined
       the others' run with its first lookup and discarded their vectors.
     - serious
     - A deck joins a run only with a field of the run's field. A lookup of
       a deck that has left the run discards the run's vectors that no deck
       awaits, and only the deck that took the run's ``first``, or one at
       most 7 indices ahead of the head, discards below its needed vector.
     - bench case ``lock_loss`` (its last three scenarios, decks out of
       lock behind and ahead)

Defect found against the interface after release 1.4
-----------------------------------------------------

One older defect was found in the same way in release 1.4's RTL and
repaired, and the block was laid out again. No rule of the interface
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D9
     - The capture's copy of the line length in groups was formed from its
       copy of ``LINE_PAIRS`` and lagged the other ``GEOMETRY`` copies by one
       clock. A field start pair in the clock after ``LINE_PAIRS`` changed,
       or the first pair taken after a core reset, took the new pairs and
       lines with the old (or zero) groups, and every raw-store read of that
       deck's field came from the wrong place.
     - serious
     - The groups are formed from the register, so every copy that a field
       start takes changes in the same clock.
     - bench case ``geometry`` (its second and third scenarios)
