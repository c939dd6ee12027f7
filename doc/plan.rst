Sahand-DOC design plan
======================

Sahand-DOC repairs tape dropouts in four genlocked videotape decks. The decks
share one 4:2:2 stream on an 81 MHz clock, in which every clock is a slot of
deck ``t mod 4``. For each luma sample we decide whether it is a dropout, from
the deck's RF flag and from an image detector. Where it is, we replace the
pair with the best of three substitutes: the repaired line above, the
previous field displaced by a motion vector, or an interpolation along one of
``NUM_DIRECTIONS`` directions between the lines above and below. A selector
with hysteresis picks the substitute and a four-step crossfade leaves it. The
block is one flat level on sky130hd with ten kit SRAMs, full scan and spare
cells. Revision B is a metal-only change of revision A's routed database.

The ports, the register map and the rules seen from outside are in the
interface document. This plan gives the algorithm exactly, then the
implementation.

Stream and timing
-----------------

A deck's slot recurs every 4 clocks. In the active window of a line a deck
carries a pair in two of its three slots (13.5 MHz, 54 M of 81 M pairs/s),
and nothing in horizontal blanking. Only the active window is carried, up to
720 pairs a deck (``LINE_PAIRS``), but for every line, so every line has a
line below one line period later. The block also takes one pair in every
slot.

Line ``n`` is processed while line ``n + 1`` arrives. Pair ``(n, x)`` is
processed ``K`` clocks after the arrival of the pair below it, ``(n + 1, x)``
(its trigger). The pair of the last line of a field is triggered by pair
``(0, x)`` of the next field. Where the next field's lines are shorter and no
such pair exists, the pair is dropped (a truncation).

The direction search needs the line below up to ``x + W`` with
``W = (NUM_DIRECTIONS + 1) / 2``. At two pairs in three slots that pair
arrives ``1.5 W`` slots after ``(n + 1, x)``, so

``K = 4 * ceil(1.5 * W)``, which is 48 at 15 directions, 56 at 17 and 32 at 9.

``NUM_DIRECTIONS`` is a parameter of the top, odd, from 9 to 17. It is set to
9, the size whose cell count comes nearest the plan's estimate.

The pipeline after the trigger takes ``P = 72 - K`` clocks, so a pair leaves
exactly one line period plus 72 clocks after it entered, at every size. 72 is
a multiple of 4, so the output keeps the input's slot phase. At 17
directions ``P`` is 16, which holds the window, a five-level minimum tree,
the four loop stages and the output register (13 clocks).

A deck's processing sequence is its pairs in arrival order, from its first
field start after a core reset, less truncated pairs. Windows below are
formed over this sequence.

Repair algorithm
----------------

Notation
~~~~~~~~

For a pair ``(n, x)`` in a field with line length ``L`` (even) and field
length ``N`` (``field_lines``):

- ``C`` is raw line ``n`` (the centre line), with luma ``C.y(j)``, chroma
  ``C.c(j)`` and RF flag ``C.rf(j)``.
- ``A`` is repaired line ``n - 1``. It is available (``above_ok``) when
  ``n >= 1``.
- ``B`` is raw line ``n + 1``. It is available (``below_ok``) when the
  trigger is in the same field, so not for a field's last line.
- ``F`` is the previous-field sample, below. It is available (``prev_ok``)
  as described there.

Positions past the ends of a line take the end pair of the same chroma type.
The line-end rule is::

    e(j) = j                   for 0 <= j <= L - 1
    e(j) = j & 1               for j < 0
    e(j) = L - 2 + (j & 1)     for j > L - 1

Values of an unavailable line or block are replaced by zero where they enter
the datapath, so that memory that was never written reaches no decision.

All divisions by powers of two below round toward minus infinity, as an
arithmetic right shift does.

RF flag fusion
~~~~~~~~~~~~~~

Each deck has an alignment ``a`` (-8 to 7) and a stretch ``sb`` before and
``sa`` after (0 to 7). With ``C.rf(j) = 0`` outside ``0 <= j <= L - 1``::

    rf_hit(x)  = OR over k = -sb .. sa of C.rf(x + a + k)
    line_rf(n) = OR over x = 0 .. L - 1 of C.rf(x + a)

The window reaches from ``x - 15`` to ``x + 14``.

Detector
~~~~~~~~

The detector is a rank-order test of the centre luma ``y = C.y(x)`` against
the references that are available among ``A.y(x)``, ``B.y(x)`` and ``F.y``.
With fewer than two references there is no hit. Otherwise, with ``T`` equal
to ``det_threshold_low`` when the history shows a recent dropout
(``hist_recent``) and ``det_threshold`` when it does not::

    det_hit = (y > max(refs) + T) or (y + T < min(refs))

computed without overflow. In revision A a dropout is::

    dropout = rf_hit or (det_enable and det_hit)

Revision B changes this to
``rf_hit or (det_enable and det_hit and hist_recent)``. The signals it needs
are registers of revision A's ``doc_repair``: ``det_only_hit``,
``hist_recent`` and ``hist_word``. Note that a detector hit then counts only
where ``T`` is ``det_threshold_low``, so in revision B ``det_threshold``
still reads and writes but no longer affects the output.

Dropout history
~~~~~~~~~~~~~~~

The history is a 1024 x 8 memory at address ``{deck, line_pair}`` with
``line_pair = n / 2``. Bit 0 is the most recent recorded field. The word of a
line pair is read before the first pair of its first line is processed and
serves both lines as ``hist_word``. ``hist_recent`` is
``(hist_word & hist_mask) != 0``. Once the last pair of the line pair has
been processed (line ``2k + 1``, or line ``2k`` when that is the field's last
line), the word ``{hist_word[6:0], line_rf(2k) or line_rf(2k + 1)}`` is
written back. A truncated last line is written back after its last processed
pair, with ``line_rf`` over the processed pairs only. Only an aligned RF flag
sets a history bit; a detector hit or a substitution never does, so sparkle
that has no RF evidence cannot open revision B's gate for itself.

After a core reset a sweep writes zero to every word, line pair by line
pair and deck by deck, so line pair ``k`` of every deck is clear by clock
``4k + 4`` after release, well before it is first read.

Direction interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The interpolation ``I`` is available when ``above_ok`` and ``below_ok``.
With ``D = (NUM_DIRECTIONS - 1) / 2``, for each direction ``d`` from ``-D``
to ``D``::

    sad(d) = sum over k = -1 .. 1 of |A.y(e(x + d + k)) - B.y(e(x - d + k))|

The chosen direction is the first minimum of ``sad`` in the order
``0, -1, +1, -2, +2, ..., -D, +D``. A tree of compare-and-select nodes
that keep the left input on a tie, with its leaves in this order, gives
exactly that. With ``h`` equal to ``d`` rounded toward zero to an even
number, so that chroma stays of one type::

    I.y = (A.y(e(x + d)) + B.y(e(x - d)) + 1) / 2
    I.c = (A.c(e(x + h)) + B.c(e(x - h)) + 1) / 2

The windows reach from ``x - W`` to ``x + W``.

Previous-field sample
~~~~~~~~~~~~~~~~~~~~~

Pair ``(n, x)`` lies in block ``b = x / 16``, whose vector is ``(vx, vy)``.
``P`` is line ``m`` of the deck's previous field, with ``L`` of the current
field and the line-end rule. When ``vy`` is even, ``m = clamp(n + vy / 2)``.
When it is odd, ``P`` is the average of lines ``clamp(n + (vy - 1) / 2)`` and
``clamp(n + (vy + 1) / 2)``, each of ``y`` and ``c`` as ``(p0 + p1 + 1) / 2``.
``clamp`` limits a line to ``0 .. N - 1``. Then, with
``f = vx / 2``, ``hx = vx & 1``, ``g = 2 * (vx / 4)`` and
``hc = (vx >> 1) & 1``::

    F.y = P.y(e(x + f))                                  when hx = 0
    F.y = (P.y(e(x + f)) + P.y(e(x + f + 1)) + 1) / 2    when hx = 1
    F.c = P.c(e(x + g))                                  when hc = 0
    F.c = (P.c(e(x + g)) + P.c(e(x + g + 2)) + 1) / 2    when hc = 1

``F`` is available when the deck's field is not the first after a core
reset, ``prev_enable`` was set for it, the block's vector was found, and the
fetch engine had computed the block's 16 samples before the block's first
pair was processed, with no error response among the beats taken before
then. The engine computes the blocks one at a time in fetch order, late ones
included, in 11 steps of one clock, and a step goes at the earliest in the
clock after the beat that completes the words it needs. The exact clocks
are in the interface document, section "AXI4 read master".

Every pair that a block needs lies within 21 pairs (7 frame-store words)
from word ``w0 = clamp(floor((16 b + g) / 3), 0, L / 3 - 7)``, of the
previous field's own parity. A block's fetch point is the trigger of the pair
48 places before the block's first pair in the deck's processing sequence.
Blocks whose fetch point lies before the start of processing get no fetch.

Selector and crossfade
~~~~~~~~~~~~~~~~~~~~~~

The candidates are ``A(x)`` (source 0, when ``above_ok``), ``F`` (source 1,
when ``prev_ok``) and ``I`` (source 2, when available), each a pair
``(y, c)``. ``left`` is the output luma of the deck's previous pair in the same
line. The cost of a candidate is ``|cand.y - left| + bias`` for ``x >= 1``
and ``bias`` alone at ``x = 0``, with the bias of its source. ``best`` is the
available candidate of least cost, ties going to the lower source number.

Each deck keeps ``active``, ``src``, ``count`` (0 to 15) and ``fade`` (0 to
3). At ``x = 0`` all four are cleared before the pair is processed. An empty
slot leaves them as they are. For each pair, with the original
``O = C(x)`` and ``drop = dropout and subst_enable``:

1. ``drop`` with no candidate: the output is ``O``, not substituted, and
   counts as a dropout with no candidate (source 3). ``active``, ``count``
   and ``fade`` become 0.
2. ``drop`` and (``active`` is 0 or ``src`` is unavailable): ``src`` becomes
   ``best``, ``count`` 0, ``active`` 1.
3. ``drop`` and ``active`` with ``src`` available: when ``best`` equals
   ``src``, ``count`` becomes 0. Otherwise, when ``count + 1 >= hyst_pairs``,
   ``src`` becomes ``best`` and ``count`` 0, and else ``count`` grows by one.
4. In cases 2 and 3 the output is the candidate of the new ``src``, marked
   substituted, and ``fade`` becomes 3.
5. No ``drop`` with ``fade > 0`` and ``src`` available: the output is the
   blend below with ``w = fade``, marked substituted, and ``fade`` falls by
   one. With ``src`` unavailable the output is ``O`` and ``fade`` becomes 0.
   ``active`` and ``count`` become 0.
6. No ``drop`` and ``fade = 0``: the output is ``O``, ``active`` and
   ``count`` become 0.

The blend of substitute ``S`` and original ``O`` is, for ``y`` and ``c``
alike, ``(w * S + (4 - w) * O + 2) / 4``. A pair output with a substitute
counts in ``REPAIRS_d_s`` for its source.

The loop through ``left`` is the only recurrence. A deck's output luma must
be back at the cost stage four clocks later, for the deck's next pair, so the
selector is exactly four stages: cost, compare and state, select and blend
products, sum and round.

Field parity and the frame store
--------------------------------

The block learns each field's parity from the ``sof`` coding of the input,
and codes it the same way on ``rep_data``, so the frame-store writer places
each field by its parity and the block fetches the previous field from the
parity that field was coded with. Nothing depends on a toggle that a reset
could invert.

Implementation
--------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``sahand_doc``
     - top: reset synchronizers, units, scan ports
   * - ``doc_front``
     - capture, sequencer, windows and the eight line stores
   * - ``doc_capture``
     - input registers, slot counter, deck check, field start and parity,
       line and pair counters, cadence check, latched geometry
   * - ``doc_sequencer``
     - the ``K`` delay, the processing pointer and triggers, truncation,
       fetch points, line-store addresses
   * - ``doc_window``
     - below window from the arrival registers, above and flag windows from
       the stores, line-end rule, the pixel bundle
   * - ``doc_line_store``
     - one store: three pairs in two words, a write stream and read streams
   * - ``doc_repair``
     - the repair datapath after the window
   * - ``doc_flag_fusion``
     - RF alignment and stretch with per-deck settings, ``line_rf``
   * - ``doc_detector``
     - rank-order test and threshold choice
   * - ``doc_history``
     - history memory, sweep, read and write-back per line pair
   * - ``doc_direction``
     - SADs, minimum tree, interpolation
   * - ``doc_selector``
     - the four-stage loop: cost, hysteresis, crossfade
   * - ``doc_output``
     - output registers, repaired-store write, repair events
   * - ``doc_prev_field``
     - vector queue, fetch engine, AXI read master, vertical and horizontal
       interpolation, prefetch buffer, read side
   * - ``doc_pass_through``
     - the two register stages of the 137-wire bus
   * - ``doc_ring_node``
     - the ring protocol on ``ring_clk`` and the ring side of the handshake
   * - ``doc_reg_file``
     - registers and counters on ``clk`` and the core side of the handshake
   * - ``doc_sram_512x32``, ``doc_sram_256x32``, ``doc_sram_1024x8``
     - kit SRAM wrappers with capture registers on the read data
   * - ``doc_clock_gate``, ``doc_sync``, ``doc_reset_sync``
     - clock gate (sdlclkp), two-flop synchronizer, reset synchronizer

Per-deck state is kept in two ways. Small state that changes in every slot
sits in four-entry rings that advance every clock and are not gated. Larger
per-deck banks (windows, latched settings, loop state kept across bubbles)
change only when their deck's pair enters, and are clocked through
``doc_clock_gate`` with that enable.

A pair keeps the deck it arrived with all the way to ``rep_data``. The
sequencer carries each arrival's deck through the ``K`` delay beside its
trigger code, and every later unit takes the deck from the pair it works on.
The slot counter only checks the deck bits of the input. A realignment
therefore moves no pair in flight to another deck's banks, and each deck's
repaired-store write position, which advances with every repaired pair of
that deck, stays level with the processing position that reads the store.
The four-entry rings are indexed by slot phase, so after a realignment a deck
can find another deck's entry. That does no lasting harm. The capture's gap
count and the prefetch buffer's block flag and unpack carry are rewritten at
the deck's next pair or block, and the buffer's slot counter only has to
agree between a block's decision and its reads, which take it from the same
entry.

Pipeline
~~~~~~~~

Times are in clocks relative to ``T0``, the trigger of the pair.

.. list-table::
   :header-rows: 1

   * - clock
     - step
   * - ``T0 - K``
     - the trigger pair is on ``cap_data``
   * - ``T0 - 4``
     - sequence notice ``seq_*``: the pair to be processed; store reads for
       the above and flag windows and for the prefetch buffer start
   * - ``T0 - 4``
     - fetch point notice ``fp_*`` when the pair 48 places ahead starts a
       block
   * - ``T0``
     - trigger; the last look-ahead pair may be on ``cap_data``
   * - ``T0 + 3``
     - pixel bundle ``pix_*`` and previous-field sample ``prev_*`` registered
   * - ``T0 + 3 ..``
     - detector, fusion, direction search, then the four loop stages
   * - ``T0 + P``
     - ``rep_data`` at the port

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All signals are on ``clk``. Windows are flattened with position ``-W`` in
the lowest bits, each pair as ``{c[9:0], y[9:0]}``.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``seq_valid``, ``seq_deck[1:0]``, ``seq_x[9:0]``, ``seq_line[8:0]``
     - front to prev field, at ``T0 - 4``
     - a pair will be processed at ``T0``
   * - ``fp_valid``, ``fp_deck[1:0]``, ``fp_line[8:0]``, ``fp_block[5:0]``,
       ``fp_field_bit``, ``fp_enable``, ``fp_prev_parity``,
       ``fp_line_pairs[9:0]``, ``fp_field_lines[8:0]``, ``fp_fs_base[8:0]``
     - front to prev field, at ``T0 - 4``
     - the fetch point of block ``fp_block`` of line ``fp_line``;
       ``fp_field_bit`` toggles with each field of the deck;
       ``fp_enable`` is low in the first field after reset or without
       ``prev_enable``, where the vector is still matched but nothing is
       fetched
   * - ``pix_valid``, ``pix_deck``, ``pix_x``, ``pix_line``,
       ``pix_line_pairs``, ``pix_parity``, ``pix_first_field``,
       ``pix_last_pair``, ``pix_above_ok``, ``pix_below_ok``
     - front to repair, at ``T0 + 3``
     - the pair and its context; ``pix_last_pair`` marks the last pair of
       the line that is processed
   * - ``pix_center[19:0]``, ``pix_above[(2W+1)*20-1:0]``,
       ``pix_below[(2W+1)*20-1:0]``, ``pix_rf[29:0]``
     - front to repair, at ``T0 + 3``
     - ``C(x)``, ``A(e(x + o))`` and ``B(e(x + o))`` for ``o = -W .. W``,
       ``C.rf(x + o)`` for ``o = -15 .. 14`` (bit ``o + 15``)
   * - ``prev_pair[19:0]``, ``prev_ok``
     - prev field to repair, at ``T0 + 3``
     - ``F`` for the pair of the bundle
   * - ``rep_wr_valid``, ``rep_wr_deck[1:0]``, ``rep_wr_pair[19:0]``
     - repair to front
     - the repaired pair, in processing order for each deck
   * - ``cfg_*``
     - register file to units
     - raw register fields; each unit latches them as the interface
       document says
   * - ``evt_*``
     - units to register file
     - one-clock pulses for the counters and ``STATUS``

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - raw stores, decks 0 to 3
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 768 pairs of the arrival sequence with RF flags, three pairs in two
       words; one write and two read streams (centre and flag lead)
   * - repaired stores, decks 0 to 3
     - same
     - 768 pairs of the processing sequence; one write and one read stream
       (above lead at ``x + W``)
   * - prefetch buffer
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4 blocks a deck of 16 finished ``F`` pairs, three pairs in two words
       (11 words a block, 176 words); port 0 writes, port 1 reads
   * - history
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - dropout history; port 0 only

A line store sees at most one arrival and one trigger every 4 clocks. Each
stream needs at most one word for each pair, so a raw store needs at most 3
of the 4 clocks and a repaired store 2. Port 1 of the line stores and the
history is tied off (``csb1`` high). A read's data comes after the falling
edge and is captured at the next rising edge in the wrapper, so read data is
in a register two clocks after the request.

The prefetch buffer holds the finished samples, not the raw frame-store
words. The fetch engine gathers a block's 7 words (averaging two lines for an
odd ``vy``), computes the 16 samples of ``F`` from them, and writes 11 words.
At one pair in every slot that is 44 writes and 64 reads in 64 clocks, and
each deck reads port 1 only in its own slot.

Resets and clock domains
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
``doc_reset_sync``, two clocks of their own domain after the pin rises. In
``test_mode`` the synchronizers are bypassed.

The register file lives on ``clk``. The ring node carries each access across
one four-phase handshake: the ring side raises ``req`` with the address, data
and direction held in registers that ``ring_rst_n`` does not clear; the core
side sees ``req`` through ``doc_sync``, performs the access and raises
``ack``; the ring side sees ``ack`` through ``doc_sync`` and drops ``req``;
the core side drops ``ack``. A core-ready level comes from a
``doc_reset_sync`` on ``ring_clk`` whose clear is the ``rst_n`` pin. It
falls at any moment against ``ring_clk``, so it passes a ``doc_sync`` before
the ring node uses it, and every register of the node sees the same level.
That synchronizer resets to ready with ``ring_rst_n``, so a ring reset alone
refuses nothing. While the level is low the ring node refuses new accesses
and drops a ``req`` that is waiting, so the core never sees a request from
before its reset. After a ring reset the ring node waits for ``ack`` to be
low before it raises a new ``req``, so both sides end idle.

Minimum reset lengths are in the interface document. The 200 ns of
``rst_n`` cover the ring side's view of it: up to three ring clocks for the
level to pass both synchronizers and one for the node to drop ``req``, which
is then low before the core's own synchronizer leaves the reset.

Floorplan
---------

The die is 2,899.52 um by 1,449.76 um (2:1, 4.204 mm2), with the core
10 um inside it on the site grid. Its width is set by a row of four line
stores (683.1 um each), the 84.4 um AXI gap and two pair channels of
30.48 um (west) and 31.86 um (east) between mirrored neighbours. Its height is set by the history column: two
rows of stores (416.5 um each), the history island (446.5 um), four halos
and the rows above and below the history (18 rows below it, 16 above). The
outline was first fixed at RTL freeze at 2,948.48 um by 1,474.24 um and
was cut for release 1.1 (see the channel and strip loads below and run
18), so that the cells at global placement (0.541 mm2) fill 45.2% of the
area that macros and halos leave free.

We count as free the rows that the macros, their 10 um halos and the
keep-outs in the six gaps between neighbouring stores leave (1.199 mm2).
The gaps carry the stores' port 0 wiring and the north and south pins and
hold no logic, so they are part of the macro rows. With their rows counted
as free (1.271 mm2), the same cells fill 42.6%.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - raw stores of decks 0 and 1, repaired stores of decks 0 and 1
     - north row, west to east, with the AXI gap in the middle
     - MY, R0, MY, R0
   * - raw stores of decks 2 and 3, repaired stores of decks 2 and 3
     - south row, west to east, with the gap for the south pins
     - R180, MX, R180, MX
   * - prefetch buffer
     - island at mid-height of the spine, flush with the east core edge
     - MX
   * - history
     - island at mid-height of the spine, flush with the west core edge
     - MY

- Port 0 of each store faces the spine, and each mirrored pair shares one
  channel for its port 0 pins. The placed top edges sit 0.8 um above a
  multiple of 6.9 um, as the kit's stores route best there: the global
  route's cell that holds the pin edge is then mostly outside the macro.
  The inner stores' pin edges in the channels follow the same rule: the
  west edge of raw store 1 lies 0.8 um left of a 6.9 um line and the east
  edge of repaired store 0 0.8 um right of one, so each enters its route
  cell by 0.8 um. The first channel and the
  AXI gap are the smallest that allow it (at least 30 um and 80 um), and
  the second channel takes the rest. Every macro has
  a 10 um halo, and the channels between stores carry soft blockages so that
  the placer does not fill their mouths. The rows of a 30 um pair channel
  are only about 10 um long between the halos, and the tap placer leaves
  rows that short without a tap. The floorplan adds one tap in the middle
  of each (632 rows), so that a cell that the legalizer puts there still
  has a tap within 15 um.
- The spine between the rows carries the data west to east: capture and
  raw-store logic in the west, output and repaired-store logic in the east,
  and the windows, direction search, detector and selector where the placer
  puts them. The AXI master sits at the mouth of the AXI gap.
- The islands sit at the two ends of the spine, flush with the core edges,
  so the middle of the spine is one open corridor with about 560 um of rows.
  Between its halos, the history leaves 51.0 um below it and 46.5 um above
  it (18 and 16 rows), the buffer 72.4 um and 74.1 um.
- The west and east pins lie in the two strips beside the islands, each
  between a store row and an island, and their wires run straight along the
  strips into the corridor. ``pt_in`` bit ``i`` and ``pt_out`` bit ``i`` sit
  at the same height, on consecutive met3 tracks, bits 0 to 67 in the south
  strip and bits 68 to 136 in the north strip. The capture port shares the
  south strip on the west edge, the vectors the north strip, and ``rep_*``
  the south strip on the east edge. Each band of pins keeps one global-route
  cell (6.9 um) clear of the store row, because the cell that holds a
  store's edge has no vertical capacity and holds the end stores' tied-off
  port 1 address pins. The bus is split in proportion to the tracks that
  each band has left after its own port.
- A strip carries about 150 to 240 nets: half the pass-through bus, the
  edge ports, the port 0 wiring of the end store whose pins face it, and
  the wires of the cells placed in it. The loads and tracks of each strip
  are counted in the table below. The placer leaves the strips almost
  empty of logic, so their tracks serve these wires. Cells spread into the
  strips (a routability-driven placement) overflowed them.
- In run 09 the placer put both pass-through stages near the west edge, so each
  ``pt_out`` bit crosses the die as one net of about 2.3 mm. Every net over
  1 mm gets repeaters at global route, because the detailed router puts
  part of such a net on met1 and met2 (4.5 ns of slew at ss behind a single
  buf_16 in run 09).
- The capture mux and flop of every SRAM read-data bit are placed in the
  rows in front of its pin before the rest of the logic is placed again.
  Every data pin then faces its capture cells within about 20 um, well
  inside the reach of the 27.6 fF limit (about 120 um of met3). Without
  this, the read data of the end stores and the islands ran 100 to 340 um
  to the corridor.
- Pins that face a core edge: the history's tied-off port 1 faces the west
  edge, and the end stores' tied-off port 1 pins lie on the west and east
  edges and in the north and south margins. Their tie nets route in the
  10 um core margin. The prefetch buffer's read address (port 1) lies on
  three faces: ``addr1[1..3]`` and ``csb1`` on the east face, ``addr1[0]``,
  ``clk1`` and ``dout1`` on the south face and ``addr1[4..7]`` on the north
  face, so the read address is wired to both strips.
- Signals route on met1 to met4. met5 carries horizontal straps at a
  27.2 um pitch, which are the block's supply pins; met4 has vertical straps
  at 27.14 um; met1 follows the rows. Every global route keeps 40% of the
  met1 tracks, 35% of met2 and 10% of met3 and met4 in reserve for the
  rails, pin access and the detailed router. met1 kept 45% up to release
  1.0; on the smaller outline the west strips needed the difference (run
  18, attempt E), and met1 was the least used of the two horizontal
  layers at global route there.
- Clocks enter at the south centre. The core tree is balanced over the flops
  and the eleven SRAM clock pins in use (port 1 of the prefetch buffer is
  clocked as well; the other macros' ``clk1`` is tied low). A leaf whose
  sinks lie far apart, as on a small gated bank, is cut into groups of at
  most 200 um, each behind its own clock buffer, so that every clock pin
  stays under the 150 ps slew limit at tt once routed.
- The tree builder hangs the large gated banks of the window registers high
  on the main tree, so they see the clock up to 0.8 ns before the ungated
  registers at ss. Each gate whose bank arrives more than 0.1 ns early
  gets one or more clock delay cells (``clkdlybuf4s15``, ``s25`` or
  ``s50``, chosen by the gap) at its clock input. On the placement of
  run 09 this took the skew of ``clk`` at ss from 1.54 to 0.91 ns on
  placement estimates. The register file's small banks stay up to 0.6 ns
  late, because they hang on deep leaves. Moving their gates one level up
  the tree was tried and piled them onto a few nets of the tree builder's
  delay buffers, which left the skew worse (1.05 ns).
- The cells that the kit's OpenLane configuration for sky130_fd_sc_hd keeps
  out of designs because of DRC (and2_0, or2_0, o21ai_0, buf_16,
  clkdlybuf4s15_1 and others) are kept out of synthesis and every repair
  here too. In run 11 an and2_0 abutting an o21ai_1 gave the one npc.2
  marker. Clock delay cells are therefore ``clkdlybuf4s15_2`` and up, and
  the largest antenna and port buffer is a buf_12.
- Hold is repaired at ss, tt and ff after routing. tt is not the fastest
  corner, but clock skew counts for more there than at ff: in run 11 the
  only hold miss was at tt (-0.007 ns on a scan input), with +0.017 ns at
  ff.
- The repair after routing runs in two passes, each on the extracted
  parasitics of its input. The first pass adds antenna diodes, and the
  nets that gain one are routed again and can grow (in run 11 one net went
  from 239 to 403 um, and setup fell by 0.24 ns). The second pass sees
  that wiring and sizes for it; in run 12 it ended with setup and hold met
  at every corner and no slew or capacitance miss in its own extraction.
- A timing ECO follows the second pass, on the extracted parasitics of
  its routing. It only sizes cells (drivers near an electrical limit, then
  setup and hold), and it routes the changed nets inside the gcells of
  their pins' box, not inside their database guides, which can be those of
  an older global route. In run 41 the second pass swapped two inputs of a
  gate, and the moved net was routed again inside such guides round the
  east, from 19.9 to 76.7 fF on an o21ai_1, which left setup at -0.852 ns.
- Both passes size up drivers within 3% of a slew or capacitance limit,
  because the sign-off extraction can read a pin slightly higher than the
  flow's own. A driver that is already at its largest size gets a buf_8
  beside it that takes over its loads (run 13: two o21ai_4 on nets routed
  round a macro, at 161 and 151 fF against 137 fF).
- The tree stage cuts every clock leaf whose sinks span more than 300 um,
  whatever its estimate. In run 12 each history deck's leaf joined
  registers 420 to 460 um apart, and one of them reached 155 ps at tt.

Channel and strip loads
~~~~~~~~~~~~~~~~~~~~~~~

The outline can only shrink where the wiring has room to spare. The table
counts the nets of run 17's global route that cross each gap between
stores and each strip beside an island, per layer, on the most crossed cut
line (``scripts/channel_report.tcl``: horizontal lines through a gap,
vertical lines through a strip, one per 6.9 um global-route cell). Usable
tracks are the tracks across the cut less the global route's reserve
(met1 45%, met2 35%, met3 and met4 10%). The width is measured between the
macros, so a strip includes both halos.

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - nets, vertical layers (met2 / met4)
     - usable tracks (met2 / met4)
     - main users
   * - north-west pair channel
     - 57.8
     - 30 / 6
     - 81 / 55
     - port 0 of raw stores 0 and 1 (20 nets)
   * - AXI gap
     - 80.0
     - 132 / 64
     - 112 / 77
     - AXI ports (96 nets), the port buffers, spare cluster and clock
       buffers placed in the gap (the rest)
   * - north-east pair channel
     - 57.8
     - 18 / 3
     - 81 / 55
     - port 0 of repaired stores 0 and 1
   * - south-west pair channel
     - 57.8
     - 22 / 4
     - 81 / 55
     - port 0 of raw stores 2 and 3 (19 nets)
   * - south pin gap
     - 80.0
     - 53 / 15
     - 112 / 77
     - ring, clock, reset and scan pins (50 nets)
   * - south-east pair channel
     - 57.8
     - 19 / 5
     - 81 / 55
     - port 0 of repaired stores 2 and 3

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - nets, horizontal layers (met1 / met3)
     - usable tracks (met1 / met3)
     - main users
   * - west south strip
     - 77.9
     - 94 / 92
     - 125 / 102
     - pass-through bits 0 to 68, capture port, port 0 of raw store 2,
       the logic at the west end of the spine
   * - west north strip
     - 80.3
     - 78 / 79
     - 129 / 106
     - pass-through bits 69 to 136, vector port, port 0 of raw store 0
   * - east south strip
     - 106.2
     - 118 / 121
     - 171 / 140
     - pass-through, repaired stream, the prefetch buffer's read port
   * - east north strip
     - 101.0
     - 104 / 96
     - 162 / 133
     - pass-through, the prefetch buffer's address and write port

A store's nine port 0 pins on its channel edge (chip select, clock, write
enable and address) lie 40 to 185 um from the spine edge, and its data
pins are on the spine edge, so a pair channel carries about 20 nets and
none at its mid-height. At 25 um, the floor that the pin access needs, a
channel still has 35 usable met2 and 24 met4 tracks, so the two pair
channels can give up to 65 um of width. The AXI gap is full at its mouth,
where all 125 AXI pins enter, so it keeps its 80 um.

The height is set by the history column: two store rows (833.1 um), the
history (446.5 um), four halos and the rows above and below the history.
In run 17's database the spine between the store rows is 604.7 um, so with
55 um of rows each side the history column has 8.2 um to spare, not more.
Every 2.72 um row taken from the spine is taken from the history's strips.

The 0.541 mm2 of cells at global placement fill 46% of 1.176 mm2, 0.110 mm2
less free area than release 1.0's outline. At 2:1 a cut of ``d`` in height
and ``2 d`` in width removes about ``d`` x 2,900 um of spine rows and
``2 d`` x 585 um in the gaps' columns, so ``d`` is about 27 um: the pair
channels give 54 um of width, and the history's strips give about 13 um
each, down to about 44 um of rows. Their usable tracks then fall to about
187 (south) and 193 (north) on met1 and met3, against 186 and 157 nets in
run 17, so the west south strip is the one to watch at global route. Both
bands of edge pins shrink with them. The west edge needs 180 met3 tracks
(137 pass-through bits, 25 capture pins, 18 vector pins), one pin a track,
and the two bands beside the history hold 186, so the pass-through bus is
split by the tracks that each band has left after its own port.

Run 18 tried six arrangements. At 44 um of rows (46.0%) the west south
strip overflowed at the history's inner edge. The north row's top edge is
held on the 6.9 um grid, so the spine shrinks in 6.9 um steps, and the next
step up (584.0 um, 51.0 and 46.5 um of rows beside the history) at the
smallest die that has it gives 45.1%. There the strips still ran at their
limit with met1 at a 45% reserve, and the inner stores' pin edges, placed
only by the channel widths, lay 4.8 and 6.2 um inside their route cells,
where the pins had no capacity. The outline of release 1.1 is that step,
with the pin bands one route cell clear of the store rows, met1 at a 40%
reserve and the inner stores' pin edges on the route grid. Its global
route of the legalized global placement had no overflow. The two west
bands then hold 94 and 89 met3 tracks for 93 and 87 pins: 68 pass-through
bits and the capture port in the south band, 69 bits and the vector port
in the north band.

Test, clock gating and spares
-----------------------------

Eight scan chains, balanced to within one flop, shift at 25 MHz in ``shift``
mode (both clocks 40 ns, ``scan_en`` and ``test_mode`` high). The scan ports
are declared in the RTL; the chains are stitched by location after placement,
with a lockup latch wherever a chain changes clock, and no chain ends on a
synchronizer's first stage. ``test_mode`` bypasses the reset synchronizers
and enables every clock gate.

Spare cells take 3 to 4% of the cell area (about 14,000 to 18,000 um2), in
clusters placed so that every standard cell is within 150 um of one. Each
cluster has NAND, NOR, AND, OR, AO and OA gates, inverters, buffers, a mux,
scan flops and two antenna diodes. Spare flops hang on ungated leaves of the
core tree, the core reset and the scan chains, with D tied off. The diodes sit
on the cluster's tie net, so that a metal-only change can attach one to a net
that it routes again and that then breaks the antenna rule, since it cannot
add a cell. Clusters are seeded in the spine
and in the AXI and south pin gaps, never below a store or in a pair
channel, whose rows are too short for a cluster and its flops. The tie
cell that drives every tied-off macro pin is moved into the spine before
the seeding, since global placement leaves it near the middle of pins
spread over the die and placement later replaces it by one tie per load.

Timing margin
-------------

Release 1.1 met setup at ss by 0.014 ns after routing and repair, and by
0.002 ns after placement with ideal clocks, so every late change started
with no margin. This section gives where the time went, taken from run 21's
databases with ``scripts/timing_margin.tcl`` (the 200 worst ``func``
endpoints at ss) and ``scripts/clock_tree_report.tcl`` (the tree at one
corner a session), and the changes made from it. Excerpts are in run 22's
record.

Worst paths
~~~~~~~~~~~

After placement only three start banks held the 200 worst endpoints, and
seven held every endpoint under +0.6 ns. After routing nine banks held them.
Depth counts logic cells from the launch register on, the tree is the delay
of buffers and inverters, the logic that of every other cell (clock-to-Q
included), and skew is the capture clock's arrival less the launch's.

.. list-table:: Run 21 at ss, worst path of each start bank (ns)
   :header-rows: 1

   * - start bank
     - stage
     - endpoints
     - slack
     - depth
     - tree
     - logic
     - wire
     - skew
   * - ``u_prev_field.u_fetch.beat_bank``
     - placed
     - 144
     - +0.002
     - 23
     - 3.11
     - 8.28
     - 0.10
     - 0
   * - ``evt_repair_src`` (output unit)
     - placed
     - 55
     - +0.032
     - 26
     - 1.05
     - 10.17
     - 0.03
     - 0
   * - ``pix_line`` (window)
     - placed
     - 1
     - +0.133
     - 19
     - 1.76
     - 9.24
     - 0.02
     - 0
   * - ``u_front.u_window.stage_deck``
     - routed
     - 14
     - +0.014
     - 8
     - 5.01
     - 6.08
     - 0.30
     - -0.27
   * - ``u_prev_field.u_fetch.mux_bank``
     - routed
     - 5
     - +0.051
     - 20
     - 3.80
     - 7.17
     - 0.20
     - -0.51
   * - ``evt_repair_src``
     - routed
     - 25
     - +0.074
     - 29
     - 0.79
     - 9.75
     - 0.09
     - -0.58
   * - port ``axi_rvalid``
     - routed
     - 15
     - +0.085
     - 5
     - 2.01
     - 2.50
     - 0.20
     - 
   * - ``u_prev_field.u_fetch.beat_word_index``
     - routed
     - 86
     - +0.088
     - 20
     - 2.58
     - 8.40
     - 0.12
     - -0.49
   * - ``u_prev_field.u_fetch.beat_bank``
     - routed
     - 43
     - +0.102
     - 16
     - 3.79
     - 7.15
     - 0.20
     - -0.45
   * - ``u_front.u_sequencer.new_field``
     - routed
     - 7
     - +0.230
     - 16
     - 2.52
     - 8.55
     - 0.06
     - -0.30
   * - ``pix_below`` (window)
     - routed
     - 2
     - +0.278
     - 25
     - 1.12
     - 9.77
     - 0.03
     - -0.65
   * - ``u_front.arrive_deck``
     - routed
     - 3
     - +0.361
     - 14
     - 2.42
     - 8.11
     - 0.14
     - -0.18

Wire delay is small everywhere. The time goes into fanout trees behind a
few select registers (``stage_deck`` fed about 800 muxes, 5.0 ns of its
11.4 ns) and into long logic behind them (the fetch's read-modify-write of
a window word, the repair counters' 16:1 read and 24-bit increment). After
routing every group also lost 0.2 to 0.65 ns to clock skew. The other
groups under +0.6 ns at placement were the sequencer's ``new_field``
(+0.221), the AXI input ``axi_rvalid`` into the fetch's record count
(+0.280), the fetch's ``mux_bank`` (+0.289) and the vector queue's read
pointer into ``mv_ready`` (+0.356).

Clock tree
~~~~~~~~~~

The tree builder put the 65 clock gates and port 1 of the prefetch buffer
in a tree of their own (clustered by fours over up to 1,366 um) and the
7,632 ungated registers in another, and delayed the register tree to match
the gates' tree: two delay buffers and an extra root buffer took the clock
from 0.31 to 1.33 ns before the register tree began. The flow's own step
then put 39 delay cells ahead of gates whose banks came early on placement
estimates.

.. list-table:: Run 21, ``clk`` at ss (ff in brackets), ps
   :header-rows: 1

   * - figure
     - value
   * - registers, min / mean / max
     - 3,961 / 4,263 / 5,311 (1,467 / 1,576 / 1,927)
   * - register skew
     - 1,350 (461); 757 (256) without four window registers
   * - ungated registers, at depth 10
     - 7,548 of 7,632, 3,961 to 4,451
   * - gated registers
     - 3,924 behind 65 gates, mean 153 later than the ungated
   * - delay cells (s50 / s25 / s15_2)
     - 8 / 18 / 13 at 847 / 518 / 362 each; 36 of 39 banks end up later
       than the ungated mean, 22 of them by more than 100 (at ff -66 to +96)
   * - gates far from their banks
     - the four window gates 401 to 469 um from their banks' centres
       (banks 1.4 mm wide), the four history gates 170 to 183 um; the rest
       within 57 um
   * - SRAM clock pins, rising edge against their registers' mean
     - -159 to +277; nine behind a cut-leaf buffer one level deeper than
       the registers

The latest register, ``u_window.above[207]``, comes at 5.31 ns through an
s50 delay cell (0.84 ns) ahead of the deck 3 window gate, a branch buffer
of that gate's subtree at 0.88 ns (0.59 pF over the 1.4 mm bank) and a leaf
of two registers 1,127 um apart at 0.92 ns. Four such registers on two
leaves set the 1.35 ns of skew. The spread of the rest comes from the delay
cells, which were chosen by the gap on placement estimates and delay more
than it, and from the repair counters' gates, which hang behind five of
the builder's delay buffers and three levels of their own (up to +0.47 ns).
The late SRAM pins cost hold into the macros: the worst hold of the design
at ss, +0.206 ns, is into repaired store 3, whose clock pin is 256 ps
later than its registers. Setup into and out of the macros had at least
7.99 and 3.33 ns.

Select stages
~~~~~~~~~~~~~

Every change below but one keeps its module's behaviour at the ports the
same in every clock, so the latency stays at one line plus 72 clocks and all
12 padding stages of ``doc_output`` are left. Each such module was proved
equal to its previous version at its ports (Yosys ``equiv_simple`` and
``equiv_induct``), and the bench passes on the result. The exception is the
fetch's interpolator stage: ``buf_wr_en``, ``buf_wr_addr`` and
``buf_wr_data`` come a clock later, and ``doc_prev_interp`` takes the
clock. That module was proved equal to its previous version with the write
block moved a clock later, and the block's behaviour at the top is the same
because a slot is read at least eight clocks after each of its words is
written (the first word of a slot whose last step issued at clock T is
written at T - 7 at the latest and read at T + 1 at the earliest). No check
guards that margin, so a later change that delays the writes again must
count it anew. Yosys merges equal
registers, so a copy is loaded in an ``always_ff`` block of its own marked
``(* keep *)``. Registers are counted at 9 directions, the size that is
built.

.. list-table::
   :header-rows: 1

   * - unit and group
     - change
     - why this kind
   * - window, ``stage_deck`` and the shift and line flags
     - a copy of the deck select for every 20-bit lane, of each shift bit
       for every lane of its level, of the line-end masks for the above
       window and of each line's availability for every window lane
     - the selects are loaded from the context a clock ahead, so copies
       cost no logic; a one-hot select would double the registers, and a
       split stage would need every parallel path delayed
   * - output and register file, ``evt_repair_src``
     - the 16 count enables decoded from the last padding stage and
       registered; the counters read through an AND-OR, and the shared
       incrementer works in 6-bit pieces with carries from each counter's
       own low bits
     - one-hot a clock earlier removes the decoder from the enables and the
       read; the incrementer was a 24-bit ripple of about 7 ns
   * - fetch, ``beat_bank`` and ``beat_word_index``
     - the old window word is read into a register in the clock the beat is
       taken, with one-hot read and write selects by bank and word
     - a word of the first line is read again at least 7 beats later, so
       the read moves a clock earlier with a forward that never fires in use
   * - fetch, ``mux_bank`` and ``mux_taps``
     - seven copies of the bank select, one per window word; the
       interpolator taps decoded to one-hot a clock earlier
     - copies for a select that has a wide fanout; one-hot for a 21-way mux
   * - fetch, interpolator (``mux_bank`` and the taps into ``buf_wr_data``)
     - each lane registers its four selected taps, and the half-pel sums and
       the buffer write follow a clock later
     - a split stage. The 21-way tap mux and the 10-bit add left -0.432 ns at
       global route in run 24. The stage is off the video path: every buffer
       write moves by the same clock, and a slot, reported done at its last
       issue as before, is read at least eight clocks after each word is
       written, so no padding stage is taken (``PAD_STAGES`` stays 12)
   * - fetch, port ``axi_rvalid``
     - beat data and flags loaded every clock, pop and ready conditions
       registered from next-state values; the pop's decrement of the record
       count written out bit by bit (an AND and an XOR after the pop), in
       place of a kept decremented copy that left three bits driving nothing
     - the AXI input budget leaves about 5.8 ns, so only two gates may
       follow the port
   * - vector queue, ``vec_rd_ptr``
     - ``mv_ready`` from the pushed count; the head entry's first bit
       registered from next-state values
     - the output budget leaves about 6.4 ns for ``mv_ready``; only one
       bit of the head entry is on the matcher's path
   * - sequencer, ``new_field``
     - five copies of ``new_field``, one per group of selects, and the fold
       and wrap tests of the fetch pointer made a stage earlier
     - copies for the fanout; the tests only need stage 0's values
   * - direction, ``pix_below`` into the taps
     - a negative difference is stored inverted beside its sign, and the
       next stage's sums add the signs back
     - removes the increment from the clock that also carries the long
       wires from the window
   * - flag fusion, ``pix_line`` and ``pix_deck`` into ``rf_hit``
     - the span and hit computed for every deck under the raw and held
       settings, picked at the end
     - ``pix_deck`` comes from the window and cannot be decoded a clock
       earlier here; the cost is about 5,200 um2 of cells
   * - capture, ``arrive_deck``
     - a registered one-hot copy of the deck selects the deck bank and its
       clock gate
     - one-hot a clock earlier

The changes in the window, output, register file, sequencer, direction,
capture, the first fetch change and ``mv_ready`` went into run 22 (commit
12a2884), which added 294 registers (11,519 to 11,813 after synthesis). The vector queue's head bit, the
flag fusion and the fetch taps answer run 22's placement and came after it.

Clock tree design
~~~~~~~~~~~~~~~~~

The tree stage (``flow/cts.tcl``) is built from the figures above. We tried
it on run 21's placement first, judged on placement estimates at ss.

- One tree holds the registers and the gates (``-no_insertion_delay``), so
  nothing delays the register tree. On run 21's placement its ungated
  registers came at 2.94 to 3.38 ns, against 3.90 to 4.30 ns with the
  builder's separate tree for the gates.
- As a sink of that tree a gate sees the clock as late as a register, and
  its bank comes late by the gate's own insertion delay, 0.65 to 1.2 ns.
  Each late gate therefore takes its clock from a tap: a clock buffer
  placed beside a driver higher up the gate's own branch, at the level
  whose arrival, plus about 0.35 ns for the tap and the gate's insertion
  delay, is nearest the ungated mean. Gates that pick the same net within
  300 um share a tap (28 taps on run 21's placement). Up to six rounds then
  move a tap whose banks are still more than 0.1 ns off along a ladder
  of clkbuf_16, 8, 4 and 2 at each level, then the next level.
- A gate whose registers spread over more than 400 um gets a copy for each
  part of its bank, placed at that part's centre, and every gate moves to
  the centre of its registers (63 copies on run 21's placement, mostly for
  the window's deck banks).
- A leaf that the tree stage cuts (wider than 300 um, or slower than
  0.145 ns) no longer adds a level: the new buffers take the leaf buffer's
  place on its input, and an SRAM clock pin stays on the leaf buffer.
- The flow's delay cells are gone.

Two other designs were tried on the same placement and dropped. Hanging
each late gate straight on a higher net of the tree (no tap) matched the
banks to within -0.13 and +0.27 ns, but the long wires to the gates loaded
those nets and spread the ungated registers from 0.44 to 0.85 ns (register
skew 1.22 ns). Copying every gate for each group of at most 12 registers,
so that a gate drives its registers like a leaf buffer, needed 731 copies,
still got a subtree below each from the builder, and came to 1.76 ns of
skew.

.. list-table:: The tree on run 21's placement, placement estimates at ss (ns)
   :header-rows: 1

   * - design
     - registers min / mean / max
     - register skew
   * - release 1.1 (run 21's tree stage)
     - 3.971 / 4.199 / 5.181
     - 1.210
   * - one tree, gates hung on higher nets
     - 2.960 / 3.373 / 4.181
     - 1.222
   * - gates as leaf drivers
     - 2.968 / 3.535 / 4.727
     - 1.759
   * - one tree, gate copies, shared taps with the ladder, cut leaves in
       place (``flow/cts.tcl``)
     - 2.986 / 3.221 / 3.523
     - 0.537

Outcome so far
~~~~~~~~~~~~~~

Run 22 (commit 12a2884) built the changed RTL and tree from a clean
checkout and routed it. After the first route repair pass the ``clk`` tree
at ss had 0.563 ns of register skew and 3.65 ns of largest insertion, and
setup stood at +0.040 ns on the stage's own extraction. Placement had left
+0.046 ns, at the vector queue's read pointer, so the select stages were not
yet all fixed. The second repair pass stopped on a crash of the tool. Run 23
(commit 1ff26c1) had +0.326 ns after placement, all of it at the fetch's
bank select, and +0.383 ns after the tree, and stopped in the global route
stage's wire repair. Run 24 (commit e31fafd) reached global route with
+0.381 ns after placement and -0.432 ns on the routes, both at the fetch's
interpolator, whose 21-way tap mux and 10-bit add share one clock. The
placement stage now repairs to +0.6 ns (+0.612 ns on run 24's placement).
After run 24 the interpolator got a stage of its own (the taps are
registered in each lane), and the four-state simulation, which had stopped
compiling in Icarus on the fetch's two-index packed selects since the first
fetch change, was brought back by indexing those selects as flat vectors.
Run 25 (commit 7dbf3f1) then had +1.266 ns after placement and +1.100 ns
after the tree, and its global route stage ended at +0.047 ns only because
its repair stopped 0.02 ns over zero; that stage now repairs to 0.4 ns. Run
26 (commit 616b4d9, continued in its own folder at the route repair fixes
of aadc62a) had +0.342 ns at global route and gives +0.519 ns of setup at
ss and +0.047 ns of hold at ff at sign-off, with 0.599 ns of register skew
and 3.69 ns of largest insertion on ``clk`` at ss. The figures, what
stopped each run and what is still open are in the records of runs 22 and
25.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - cells
     - 35,000 planned; 50,229 synthesized at ``NUM_DIRECTIONS`` = 9, the
       size nearest the plan (see the runs table)
   * - standard-cell area
     - 0.45 to 0.5 mm2 planned; 0.429 mm2 synthesized at 9 directions
   * - latency
     - one line period plus 72 clocks, at every size
   * - throughput
     - one pair per clock
   * - IR drop
     - 3% of 1.8 V per rail, at 4 mW per SRAM (an estimate) and the
       workload's logic power
   * - SRAM read
     - about 5 ns from data valid to the capture register at ss, on
       typical-only models (an estimate)

Revision B
----------

Revision B is a metal-only change made on revision A's routed database with
the placed spare cells, at most 30 of them for each of its two changes.
Revision A ships without it. Both changes touch only the ``clk`` domain.
Revision A stays as it is in the RTL, the testbench and the scripts, so that
``make`` rebuilds it exactly. Revision B's RTL and testbench changes are kept
as patches, which the revision B make target applies to a copy of the
sources.

The ECO script finds the spare cells and the signals it needs by query and
rewires them. Only the nets that lose a pin are ripped up. The router then
routes the changed nets and leaves every other net as revision A has it,
unless its own windows need the room. To keep it so, every routed net gets
guides drawn from its own wires after each global route. The ECO's global
route routes every net again with the other nets' wires counted as full
tracks, and on its guides the router rerouted 1,469 nets of run 26's A,
some of them down to the die edge and back. The guides that the database
keeps are no help either, since they are the last global route's and not
those of the wires.

The router can stop on a pin of an untouched net that has no access point
(DRT-1231). A second route in the same session then stalled at 314
violations in run 36, so the attempt ends there and the make target starts
the stage again from revision A's database, with that net's wires removed
along with those of the touched nets. It makes at most three attempts.

The new nets run 300 to 860 um between the history in the west and the
ring registers in the east, far beyond the 80 um or so of met3 that a gate
can see alone before the antenna ratio of 400 is reached. Even joined to its
driver's diffusion, a buf_2 input can see only about 280 um of one layer.
The script therefore draws their guides itself. Each net gets a met3 trunk
in a band of three gcell rows and a met4 leg from the band down to each
load, and to the driver where the driver lies outside the band. The band
lies eight rows (about 55 um) from the row of every load where the macros
leave room, and never nearer than three. The router takes guides as a
cost, not a bound, so with a single free row between band and load it
joins them by a short met2 jog and the gate sees the whole trunk on met3. A load more than twelve
rows (about 83 um) from the band is reached by a met2 riser that ends three
rows short of it, where its leg starts. Up to met3 a load's gate sees only
the wires of its own gcell, and at met4 the whole net is joined to the
driver's diffusion, with only the legs on met4. A net of revision A that
gains a load keeps the guides of its own wires, and the new load joins them
by the same kind of trunk and leg from the nearest point of those guides.
On the global router's own guides 4 to 8 of the new nets broke the ratio.
Release 1.1's double spacing on new nets was dropped, since it made the
router reroute revision A's long repeater nets along the new ones.

The fusion rule takes no spare gate where revision A's netlist allows it.
The script tries each input of the cells that feed only ``det_only_hit``'s D
pin, tied low and tied high on eight sets of random words, and the first
input that then gives the new function goes to the tie cell of the nearest
spare cluster. In the A of release 1.3 the D pin's driver is an a211oi_1
whose C1 input comes from a nor2_1 of ``recent`` and one other term, and with
that term tied low C1 carries ``!recent``, which makes the a211oi_1 compute
``det_hit && !late_rf_hit && recent``. An AND gate at the nearest spare, as
in earlier releases, sat 115 um from the a211oi_1 and loaded it with 35.4 fF
against its 26.56 fF limit (run 35). Where no input serves, the AND gate
goes to the spare nearest the weaker of its two drivers.

Each sticky flag takes the free spare flop whose longest wire is the
smallest share of its driver's limit, and a spare buffer splits the wire
that carries the 0xFF test from the history's read registers to the flags.
Each keep gate takes the spare nand2_2 within 130 um of its write-data
register that lies nearest its flag, and the read select is a mux2_2 fed by
an inv_2 beside the address decode's weak a221oi_1. Where a next-state wire
would load its a22o_2 with more than 70% of the gate's limit at 0.25 fF/um,
a spare buf_2 a quarter of the way to the read register drives the rest.
Flag 1's net, 730 um long without it, measured 195.4 fF against 187.7 fF in
run 35 and broke the antenna ratio at the flag's D pin, which sits beside
the gate and so on the met3 trunk. A net that breaks the antenna rule
after the route, touched or not, is first routed again on such guides, which
costs no spare cell. Only a net that still breaks it on them gets a spare
diode of the nearest cluster, where its driver can take the load. The diode
counts with its change, or as ``antenna_only`` where the router only moved
the net.

The ECO's detailed route also rips up nets that it did not change where its
windows need the room, and some come back longer; no cell may be resized to
carry the extra load. A stage after the ECO (``flow/eco_revb_limits.tcl``)
extracts the routed database at the slow corner and routes every net within
3% of a slew or capacitance limit, or over it, again. Where the ECO left its
pins as they were, the net takes its wire of revision A back, copied from
revision A's database, and the detailed router mends what that wire meets;
otherwise, or when that leaves it over a limit, it is routed inside the
gcells of its pins and one gcell around them. Every other net keeps guides
drawn from its own wires. Nets on pins with several ports are routed again
on their own guides in each such round, as in revision A's timing ECO,
since kept as wires their pins can lose their access points. A net that
breaks the antenna rule after either is routed again in the
next round on guides that keep li1 to met2 inside its pins' gcells and
give it met3 and met4 over the box; any other net that breaks the rule
stops the stage. Each round is extracted again in a session of its own,
because a database that has been extracted in a session cannot be routed
there again. Only a round that finds no net within the margin and none to
route for the antenna rule writes the final database, and the make target
stops after four rounds.

Fusion rule
~~~~~~~~~~~

In revision A, ``doc_detector`` forms a dropout pair as::

    drop = subst_enable && (rf_hit || (det_enable && det_only_hit))

where ``det_only_hit <= det_hit && !late_rf_hit`` and ``det_hit`` takes the
low threshold when ``recent`` (the line pair's history word ANDed with the
deck's ``hist_mask``) is set. In revision B a detector hit without an RF flag
counts as a dropout pair only when ``recent`` is set for that deck and line
pair. RF-flagged dropouts, the threshold choice, the selector's hysteresis
and the four-step crossfade are unchanged.

Hysteresis and the crossfade hold a substitution only after a dropout pair,
so in revision B a detector-only hit on a line pair with no recent RF
dropout neither starts nor prolongs a substitution, where revision A does
both. Once an RF dropout on that line pair has been recorded in a field that
``hist_mask`` selects, the same hit is substituted in revision B as in
revision A. Because only an aligned RF flag sets a history bit, sparkle can
never open the gate for itself.

Sticky flags
~~~~~~~~~~~~

``STATUS`` (0x0F, write-one-to-clear) gets four sticky bits in its reserved
high half, bit 16 + d (``scratch0`` to ``scratch3``) for deck d:

.. list-table::
   :header-rows: 1

   * - bits
     - revision A
     - revision B
   * - 5:0
     - deck, cadence, vector, axi, late, truncated
     - unchanged
   * - 15:6
     - reserved, read 0
     - reserved, read 0
   * - 19:16
     - reserved, read 0
     - ``scratch0`` to ``scratch3``, the sticky flag of deck d at bit 16 + d
   * - 31:20
     - reserved, read 0
     - reserved, read 0

Bit 16 + d is set in the clock after a history read for deck d returns a
word with all eight bits set. This is the read made at pair 0 of a line
pair's first line, the same read that loads the deck's history word. A
history word carries no count of valid bits, and after a core reset the
clearing sweep writes zeros. "Every recorded field" therefore means all
eight fields that a word holds, and a flag can set only once eight fields
have been recorded with a dropout on that line pair.

The flags reset to 0 and are cleared by ``rst_n``, not by ``ring_rst_n``
alone. A ring write of one to bit 16 + d clears the flag and a write of zero
leaves it. When a set and a clear meet in one clock the bit stays set, like
the low-half bits. Bits 16 to 19 read back over the ring as the flags'
next state, that is with a set in the clock of the read already included,
and bits 31:20 stay reserved and read 0. In revision A bits 31:16 read 0.
We read the next state because in the metal-only change the flags sit
between the history's clock gates and the register file, 200 to 400 um from
the ring's read registers, and a spare flop's Q pin (115.4 fF at ss) cannot
drive that far, while the next-state gate can.

Verification of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the revision as a switch (revision A by default),
and the case generator writes revision B's cases beside revision A's, which
it leaves byte for byte as they were. Every revision A case is written again
as ``revb_NAME`` with revision B's expected output, because the fusion rule
changes the output of every one of them. Revision B's own cases use short
fields of 48 pairs without the previous field:

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
     - clocks
     - expected pairs
   * - ``revb_fusion``
     - sparkle on line pairs with and without an RF dropout recorded in a
       field that ``hist_mask`` selects (0x0F, then 0x01), moderate spikes
       that hit only at the low threshold, an RF dropout that runs into
       sparkle, RF dropouts whose output equals revision A's
     - 18,579
     - 9,216
   * - ``revb_sticky``
     - each deck's flag after eight recorded fields and not after seven or
       across a field without a dropout, read, kept by a write of zero and
       by writes to the reserved bits, cleared deck by deck and set again
     - 19,183
     - 4,608
   * - ``revb_flag_resets``
     - flags kept by a ring reset (also in the first ring clock after it),
       cleared by a core reset and by both resets, and set again only once
       eight fields have been recorded after the core reset
     - 28,101
     - 7,296
   * - ``revb_flag_contention``
     - a clear of all four flags one clock later in each of 64 fields, so
       that one clear meets each deck's set in one clock
     - 83,343
     - 28,416

``revb_fusion``, ``revb_sticky`` and ``revb_flag_resets`` are also written
with revision A's output as ``revb_NAME_reva``, which revision A's testbench
passes on revision A. They show the same sparkle substituted in revision A
and the flag bits reading 0.

Which clock a ring write acts in is not visible at the ports, so no port
check can tell a set that wins over a clear in one clock from a clear that
acts one clock earlier. The flag check (``revb_flag_check_tb``) covers that
rule. It runs the testbench with a monitor on two points of the core, the
history read that loads a deck's word and the ``STATUS`` write strobe,
predicts the flags from them and compares every ``STATUS`` read. In
``revb_flag_contention`` the clears and reads are events of kind 9 and 10,
which the testbench performs without a comparison and the monitor judges.
The check fails unless every deck's set met a clear in one clock.
