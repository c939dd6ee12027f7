Sahand-DOC interface
====================

Sahand-DOC takes four genlocked decks as one interleaved 4:2:2 stream, repairs
RF and image dropouts, and returns the stream one line later. This document
gives everything that can be seen at the ports and registers, so that the
block can be verified from it alone. The algorithm behind the repaired values
is given in the design plan, section "Repair algorithm".

Ports
-----

All ports except the ring ports and ``ring_clk`` are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 81 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assert
   * - ``ring_clk``
     - in
     - 1
     - south
     - register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring reset, active low, asynchronous assert
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan shift enable and test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - eight scan chains
   * - ``cap_valid``
     - in
     - 1
     - west
     - a capture pair is present in this clock
   * - ``cap_data``
     - in
     - 24
     - west
     - {sof, rf, deck[1:0], c[9:0], y[9:0]}
   * - ``mv_valid``, ``mv_ready``
     - in, out
     - 1 each
     - west
     - motion vector handshake
   * - ``mv_data``
     - in
     - 16
     - west
     - {first, vy[6:0], vx[7:0]}
   * - ``pt_in``
     - in
     - 137
     - west
     - pass-through bus in
   * - ``pt_out``
     - out
     - 137
     - east
     - pass-through bus out, two clocks after ``pt_in``
   * - ``rep_valid``
     - out
     - 1
     - east
     - a repaired pair is present in this clock
   * - ``rep_data``
     - out
     - 24
     - east
     - {sof, substituted, deck[1:0], c[9:0], y[9:0]}
   * - ``axi_ar*``
     - out (``axi_arready`` in)
     - 52
     - north
     - AXI4 read address channel
   * - ``axi_r*``
     - in (``axi_rready`` out)
     - 69
     - north
     - AXI4 read data channel, 64 bits
   * - ``ring_in_frame``, ``ring_in_data``
     - in
     - 1, 8
     - south
     - register ring input, on ``ring_clk``
   * - ``ring_out_frame``, ``ring_out_data``
     - out
     - 1, 8
     - south
     - register ring output, on ``ring_clk``

The AXI4 signals are ``axi_araddr[31:0]``, ``axi_arlen[7:0]``,
``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arcache[3:0]``,
``axi_arprot[2:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[63:0]``,
``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid`` and ``axi_rready``. There is
one ID and no write channel.

Capture stream
--------------

Clock ``t`` is a slot of deck ``t mod 4``, counted by the block's slot
counter. A pair in a slot carries that slot's deck number in ``cap_data``.
A deck's luma ``y`` and chroma ``c`` are 10-bit unsigned values. Chroma is Cb
at even pair positions and Cr at odd ones.

.. list-table::
   :header-rows: 1

   * - term
     - definition
   * - rotation
     - four consecutive slots, deck 0 first
   * - field start
     - a pair with ``sof`` high that does not directly follow a field start
       pair of the same deck; it is pair 0 of line 0 of a new field
   * - field parity
     - 1 when the deck's next pair after the field start pair also has
       ``sof`` high, else 0; that second ``sof`` does not start a field
   * - line
     - ``LINE_PAIRS`` consecutive pairs of one deck, counted from the field
       start; pair position ``x`` runs from 0 to ``LINE_PAIRS - 1``
   * - line period
     - the time from pair ``(n, x)`` to pair ``(n + 1, x)`` of the same deck;
       the source is genlocked, so it is the same for every line

The slot counter runs freely from the release of the core reset. After a
core reset, the pair sampled on the second rising edge of ``clk`` after
``rst_n`` rises is in deck 0's slot, although that pair itself is not taken.
A field start pair whose deck differs from the slot counter realigns the
counter to it. Any other pair whose deck differs from the slot counter is
discarded. Both cases count in ``DECK_ERRORS`` and set ``STATUS.deck``. A
realignment follows a break of the rotation, so the output of the pairs
still in the pipeline when it comes, and the previous-field substitutes of
the field it starts, are not specified.

The four decks are genlocked to the pair: in each rotation either every deck
carries its pair with the same line and position, or none does. The block
processes each deck on its own, so a deck that loses lock only loses its own
previous-field substitute (its vectors are discarded as out of order).

Only the active window of each line is carried (``cap_valid`` is low in
horizontal blanking), and every line of a field, the vertical interval
included, carries its window. Every field carries exactly ``field_lines``
lines. Inside a line, a deck must carry a pair in at least two of any three
of its consecutive slots. A longer gap is a cadence error. It counts in
``CADENCE_ERRORS`` and sets ``STATUS.cadence``, and the output for the pairs
of that line is not specified. One pair in every slot is allowed.

The block processes nothing for a deck before that deck's first field start
after a core reset.

Repaired stream
---------------

Pair ``(n, x)`` of a deck leaves on ``rep_data`` exactly one line period plus
72 clocks after it entered on ``cap_data``, in the same slot phase. Line ``n``
leaves only once line ``n + 1`` arrives, since the pair below triggers it.
Its ``c`` and ``y`` are the repaired values. ``substituted`` is high when any
part of the value came from a substitute. ``sof`` repeats the field start and
parity coding of the input: it is high on pair ``(0, 0)`` of each field and,
in a field of parity 1, on pair ``(0, 1)`` too.

When ``LINE_PAIRS`` is lowered, the last line of the old field has no trigger
for its pairs from the new length on. Those pairs do not leave the block, and
the event counts in ``TRUNCATIONS`` and sets ``STATUS.truncated``. When the
length is raised, nothing is lost.

Motion vectors
--------------

``mv_data`` carries ``vx`` in half pairs (signed, -128 to 127) and ``vy`` in
half field lines (signed, -64 to 63). A vector is taken when ``mv_valid`` and
``mv_ready`` are both high. ``mv_ready`` is high whenever the block's vector
queue (8 entries) has room.

The estimator sends one vector for each 16-pair block of each line of each
deck, in the order line by line, block by block, deck 0 to 3. ``first`` is
high on the first vector of a field (line 0, block 0, deck 0). The block
numbers the vectors that follow a ``first`` as
``index = (line * BLOCKS + block) * 4 + deck``, where ``BLOCKS`` is
``LINE_PAIRS / 16``.

The block numbers the vectors as they reach the head of the queue. A vector
with ``first`` high has index 0 and starts a new run of vectors, and every
other vector has the index after the one before it. A vector that follows no
``first`` since the core reset has no index. After a core reset, every vector
that is at the head of the queue up to the clock after the block's first field
start pair was on ``cap_data`` is discarded, because it can belong to the field
in progress, which the block does not process.

Each block's vector is needed at its deck's fetch point, 48 pairs ahead of
the block's first pair. Every fetch point gets one lookup, made in fetch
order. A lookup needs the vector with the block's index in the run of its
deck's field, and looks at the head of the queue:

1. A ``first`` at the head is taken as the start of the run of the lookup's
   field when the lookup's block lies in the first half of its field
   (``2 * line < field_lines``), no other deck's last lookup lies in the
   second half of the same field, and either this is its deck's first
   lookup of the field or another deck's last lookup lies in the first half
   of the same field. Otherwise the ``first`` waits. Two decks are in the
   same field when their counts of fields since the core reset have the
   same parity. A ``first`` taken after a lookup of its field was made (a
   late ``first``) counts in ``VECTOR_REALIGNS``.
2. A taken run serves the deck whose lookup took it and every deck whose
   last lookup lies in the first half of the same field. The field of the
   lookup that took the ``first`` is the run's field. Another deck joins the
   run with its first lookup of a field that is in the same field as the
   run's, and a deck in the run leaves it with its first lookup of its next
   field.
3. A vector is passed when its deck has left the run, or has made its
   lookup for that block or a later one in the run. Once a deck has left the
   run, the vectors of the decks that never joined it are passed too, and
   once no deck is in the run, all of its vectors. A passed vector, one
   without an index and one at the head before the block's first field
   start are discarded, whether a lookup is in progress or not. A vector of
   the run is awaited when it is the next one that its own deck needs (its
   deck is in the run and its last lookup was for the block before). A
   lookup of a deck in the run also discards a vector of the run below the
   needed index that another deck does not await, when the lookup took the
   run's ``first`` or the needed index is at most 7 above the vector's. A
   lookup of a deck that has left the run discards every vector of the run
   that another deck does not await. Discarded vectors count in
   ``VECTORS_DROPPED``.
4. A vector of the run with the needed index is used and removed.
5. Otherwise (queue empty, a ``first`` that waits, a run that the deck is
   not in, a higher index, or the next vector of another deck) the block's
   previous-field substitute is unavailable. This counts in
   ``VECTORS_MISSING`` and sets ``STATUS.vector``, and the vector stays in
   the queue.

So a late ``first`` serves its own field from the lookup that finds it on,
and the vectors of the blocks already passed are discarded as late. The
estimator must therefore send a field's ``first`` only after the lookups of
the first half of the field before it, since one that reaches the head of
the queue earlier is taken for that field. With ``N`` lines in that field,
those lookups end within ``K + 64`` clocks (96 at 9 directions) after the
last of the decks that the run serves (the decks in lock and those less than
half a field behind them) carried pair ``(ceil(N / 2), LINE_PAIRS - 64)`` of
that field on ``cap_data``, or pair ``(ceil(N / 2) - 1, 32)`` when
``LINE_PAIRS`` is 48. That pair is the one below the fetch point of the first
half's last block, whose lookup waits at most 48 clocks and takes at most 15
steps. Vectors that arrive with no
``first`` after a core reset are discarded until one comes. A core reset at
any point of a field therefore leaves at most the first field that the block
processes after it without its own vectors, and that field has no previous
field.

A deck out of lock is served by a run only while its field and the run's are
less than half a field apart, and its vectors are otherwise discarded as
passed or by the lookups of the decks in the run. It does not hold back the
decks in lock. A deck in the field before theirs joins their run only with
its first lookup of its next field, a deck two blocks or more ahead of them
discards none of their vectors, and once a deck in lock has left a run, its
lookups discard the vectors of that run that no deck behind awaits.

A lookup takes one clock to start and then one clock for each head vector
that it takes, discards or finds, at most 15. A lookup that has made 15
steps without a result finds no vector. Its first step looks at the head of
the queue ``K - 1`` clocks after the pair below the fetch point's pair was on
``cap_data`` (31 clocks at 9 directions, where ``K`` is 32), and sees every
vector taken before that clock. A lookup waits only for the lookups before
it. A deck has a fetch point at most once every 64 clocks, so a lookup waits
at most 48 clocks.

In the first field after a core reset the blocks before the field's first
fetch point, block 3 of line 0 (block 0 of line 1 when ``LINE_PAIRS`` is
48), get no lookup. When the estimator sends the field's vectors from its
``first`` on, deck 0's first lookup takes the ``first``, discards the 12
vectors of the blocks before its own as passed or below the needed one, and
uses its own, so the field starts with 12 counts in ``VECTORS_DROPPED`` and
none in ``VECTOR_REALIGNS`` or ``VECTORS_MISSING``.

Frame store
-----------

The block reads the previous field of each deck from the frame store, which
holds the block's own repaired output. A field of parity ``p`` of deck ``d``
is stored line by line, three pairs in each 64-bit word, at byte address::

    address = {FS_BASE[31:23], d[1:0], p, line[8:0], word[7:0], 3'b000}

Word ``k`` of a line holds pair ``3k`` in bits 19:0, pair ``3k + 1`` in bits
39:20 and pair ``3k + 2`` in bits 59:40, each as ``{c, y}``. Bits 63:60 are
zero. A line occupies at most 240 words in its 2 KB, so no burst crosses a
4 KB boundary. The frame store is written by the chip's frame-store writer
from ``rep_data``, using the field parity coded on ``sof``.

A block is fetched 48 pairs ahead of its first pair, and the previous
field's last line leaves the block only while the next field's line 0
arrives. In a field of fewer than 35 lines, a vector of the first lines can
therefore reach pairs of the previous field that have not yet left the block
when the block's burst is issued, and such a block reads what the frame
store held before.

AXI4 read master
----------------

For every 16-pair block of a deck, except in the first field after a core
reset or with ``CONTROL.prev_enable`` low, the block fetches 7 words (21
pairs) of one previous-field line, or of two adjacent lines when ``vy`` is
odd. Each such read is one burst:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``axi_arlen``
     - 6 (7 beats)
   * - ``axi_arsize``
     - 3 (8 bytes)
   * - ``axi_arburst``
     - 1 (INCR)
   * - ``axi_arcache``
     - 4'b0011
   * - ``axi_arprot``
     - 3'b000

An odd ``vy`` always gives two bursts, to the same address when the clamp
makes the two lines one. Bursts are issued in fetch order and their beats
are taken in the same order. A block whose vector is found waits in a queue
of 3 blocks until the address unit takes it, which it does once the block
before has had its last address handshake. A block that finds that queue
full gets no burst and counts as late (``AXI_LATE``) at its first pair.
``axi_rready`` may be low between beats.

A block's first pair is processed in clock ``T``, ``K`` clocks after the
pair below it was on ``cap_data`` (32 clocks at 9 directions). The block is
usable as a previous-field substitute when the fetch engine has computed
its 16 samples by clock ``T - 1`` and no beat with a response other than
OKAY was taken by clock ``T - 2``. The engine computes one block at a time,
in fetch order and late blocks included, in 11 steps of one clock, and the
block is computed in the clock of its step 10.

Step ``s`` computes the block's pairs ``3s / 2`` (rounded down) to ``r``,
where ``r`` is ``3s / 2 + 1`` for an even ``s`` below 10, ``(3s + 1) / 2``
for an odd ``s`` and 15 for step 10. In the terms of the plan's section
"Previous-field sample", with ``x = 16b + r``, it needs the line pairs
``e(x + g + hc + hx)`` for luma and ``e(x + g + 2 hc)`` for chroma. Pair
``p`` lies in beat ``p / 3 - w0`` (rounded down) of the block's burst, and
of its second burst as well when ``vy`` is odd. A step goes at the earliest
in the clock after the later of those beats is taken, and in the clock
after the step before it. Step 0 goes at the earliest in the clock after
step 10 of the block before.

For example, with the engine idle, ``vx = 0``, a block number that is a
multiple of 3, a burst that the clamp did not move and one beat per clock
from clock ``c``, step ``s`` needs beat ``r / 3`` and goes in clock
``c + 1 + s``. The block is computed in clock ``c + 11`` and is usable when
its last beat (clock ``c + 6``) is taken by ``T - 6``. With ``vx`` of 2 or
3 and ``16b + g`` two more than a multiple of 3, step 0 already needs beat
1, and the last beat must come by ``T - 7``.

A block whose fetched data is not usable counts once, at its first pair.
It counts in ``AXI_ERRORS`` (``STATUS.axi``) when a beat with an error response
was taken by ``T - 2``, and otherwise in ``AXI_LATE`` (``STATUS.late``).
Its later beats are still taken, and their responses are not counted. The
frame store must deliver a burst's last beat within 128 clocks of its
address handshake for a block to be usable at one pair in every slot.

A core reset clears the fetch engine. ``axi_rready`` is low while ``rst_n``
is low, so beats wait in the interconnect. From the third rising edge of
``clk`` after ``rst_n`` rises until the block's next address handshake,
``axi_rready`` is held high and every beat that arrives is discarded. That first new address comes in the second field
after the reset, at the earliest. The frame store must therefore return
every beat of the bursts outstanding at a core reset within one field of the
reset's release.

Register ring
-------------

The ring is byte-wide on ``ring_clk``. A frame is six bytes on consecutive
ring clocks, the first marked by ``frame`` high, the rest by ``frame`` low.
Between frames ``ring_out_frame`` and ``ring_out_data`` are zero.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - {write, response, refused, error, node[3:0]}
   * - 1
     - register address
   * - 2 to 5
     - data, most significant byte first

The block is node 1. A frame for another node, or with ``response`` high, is
forwarded unchanged. A frame for node 1 with ``response`` low is an access:
the block performs it, then sends the frame on with ``response`` high and the
data bytes replaced by the register's value after the access (a read) or the
written data (a write). When the ring node sees the core in reset (see
"Resets"), the access is not performed and the frame goes on
with ``refused`` high and the data unchanged. An unmapped address sets
``error`` and returns zero.

The node takes one frame at a time. It stores the whole frame and starts
sending it on the ring clock after its last byte arrived (a forwarded frame)
or after the access is done (about 12 ring clocks). A frame that starts while
the node is still storing or sending one is lost, so the ring master waits
for each frame to come back before it sends the next.

Register map
------------

Registers are 32 bits wide at byte-wide word addresses. Unlisted bits read
zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5D0C_0901
     - [31:16] 0x5D0C, [15:8] ``NUM_DIRECTIONS`` (9), [7:0] revision (1)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x7
     - [0] subst_enable, [1] det_enable, [2] prev_enable
   * - 0x02
     - ``GEOMETRY``
     - RW
     - 0x0138_02D0
     - [9:0] line_pairs (48 to 720, a multiple of 48), [24:16] field_lines
       (2 to 511)
   * - 0x03
     - ``DETECT``
     - RW
     - 0x0020_0040
     - [9:0] det_threshold, [25:16] det_threshold_low
   * - 0x04
     - ``HISTORY``
     - RW
     - 0x0F
     - [7:0] hist_mask
   * - 0x05
     - ``SELECT``
     - RW
     - 0x0300_0000
     - [7:0] bias_above, [15:8] bias_prev, [23:16] bias_interp,
       [27:24] hyst_pairs
   * - 0x06
     - ``FS_BASE``
     - RW
     - 0
     - [31:23] frame-store base
   * - 0x08 + d
     - ``DECK_FLAG0`` to ``DECK_FLAG3``
     - RW
     - 0
     - [3:0] rf_align (signed, -8 to 7), [6:4] stretch_before,
       [10:8] stretch_after
   * - 0x0F
     - ``STATUS``
     - W1C
     - 0
     - [0] deck, [1] cadence, [2] vector, [3] axi, [4] late, [5] truncated;
       [31:16] reserved
   * - 0x10 + 4d + s
     - ``REPAIRS_d_s``
     - RO
     - 0
     - [23:0] pairs of deck d output with a substitute from source s
       (0 above, 1 previous field, 2 interpolation, 3 dropouts with no
       candidate)
   * - 0x20
     - ``DECK_ERRORS``
     - RO
     - 0
     - [15:0]
   * - 0x21
     - ``CADENCE_ERRORS``
     - RO
     - 0
     - [15:0]
   * - 0x22
     - ``VECTOR_REALIGNS``
     - RO
     - 0
     - [15:0]
   * - 0x23
     - ``VECTORS_MISSING``
     - RO
     - 0
     - [15:0], blocks
   * - 0x24
     - ``VECTORS_DROPPED``
     - RO
     - 0
     - [15:0]
   * - 0x25
     - ``AXI_ERRORS``
     - RO
     - 0
     - [15:0], blocks
   * - 0x26
     - ``AXI_LATE``
     - RO
     - 0
     - [15:0], blocks
   * - 0x27
     - ``TRUNCATIONS``
     - RO
     - 0
     - [15:0], lines
   * - 0x2F
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - [0] write 1 to clear every counter; reads zero

Counters wrap. A counter that is cleared and incremented in the same clock
reads zero afterwards. A ``STATUS`` bit that is set and written with one in
the same clock stays set. The high half of ``STATUS`` is reserved, reads zero
and ignores writes.

When settings take effect
-------------------------

A written value is held in the register at once and read back at once. The
logic uses it from a fixed point of each deck, so that a field is never
processed with mixed settings:

.. list-table::
   :header-rows: 1

   * - registers
     - take effect for a deck
   * - ``GEOMETRY``, ``CONTROL.prev_enable``, ``FS_BASE``
     - at the arrival of the deck's next field start pair
   * - ``CONTROL.subst_enable``, ``CONTROL.det_enable``, ``DETECT``,
       ``HISTORY``, ``SELECT``, ``DECK_FLAGd``
     - when the deck's processing reaches pair 0 of line 0 of its next field

A ring write that completes (its response frame has left the block) at least
one line period before such a point is in effect from it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 200 ns (17 clocks, 4 ring clocks)
     - every core register, counter and setting; the slot counter, the
       streams, the vector queue, the fetch engine and the history (by a
       1024-clock sweep after release); the core side of the ring handshake.
       ``rep_valid``, ``mv_ready``, ``axi_arvalid`` and ``axi_rready`` are
       low from the assertion
   * - ``ring_rst_n``
     - 150 ns (3 ring clocks)
     - the ring node's receive, transmit and handshake state. Settings and
       counters are kept
   * - both
     - 200 ns
     - as both rows above

Each reset is asserted asynchronously and released synchronously to its own
clock, two clocks after the pin rises. A reset of one domain alone leaves
the other domain working. After a ring reset the ring node is idle, and a
frame that starts on the first ring clock after the release is taken. An
access that was in progress when a ring reset came is either done or not
done, and has no response. The ring node sees a core reset through a
synchronizer, from the second or third ``ring_clk`` edge after ``rst_n``
falls until the fourth or fifth edge after it rises. In that time it refuses
every access and withdraws a request that the core has not answered, which
the 200 ns minimum lets it do before the core leaves the reset. A frame
whose first byte comes on the fourth ``ring_clk`` edge after ``rst_n`` rises,
or earlier, is refused, and one from the sixth edge on is performed. One on
the fifth edge is performed when ``rst_n`` rises at least a setup time
before the first edge. When both resets are released together, the ring
node's own release comes first, and frames from the third edge on are
performed. When ``ring_rst_n`` rises less than two ring clocks before
``rst_n``, a frame on the third or fourth edge is refused or performed. A
frame that was being stored when the core reset came gets ``refused``, and
an access that the core answered before the ring node saw the reset is
performed and then cleared by the reset.

After a core reset the history is cleared by a sweep of 1024 clocks. The
sweep runs ahead of the deck processing, which reads the history first one
line after the first field start.

Contention and order
--------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counter increments while ``COUNTER_CLEAR`` is written
     - zero
   * - a ``STATUS`` bit is set while written with one
     - set
   * - a ring access arrives during a core reset
     - refused, no effect
   * - two ring frames overlap at the node
     - the second is lost
   * - a field start arrives while the last line of the old field is
       still being processed
     - the old line finishes at the old settings
   * - a ``first`` reaches the head while the lookups are in the second
       half of a field
     - it waits at the head of the queue for the next field's first lookup,
       and the lookups before that find no vector
   * - ``rready`` beats arrive after a core reset, before a new address
     - taken and discarded

Revision B
----------

Revision B changes two things, both in the ``clk`` domain: which detector
hits count as dropouts, and four sticky flags in ``STATUS``. Everything else
in this document holds for both revisions.

In revision B a detector hit without an RF flag counts as a dropout pair
only when ``recent`` is set for that deck and line pair, that is when the
line pair's history word ANDed with the deck's ``hist_mask`` is not zero.
RF-flagged dropouts, the threshold choice, the selector's hysteresis and the
four-step crossfade are unchanged. Because the hysteresis over
``hyst_pairs`` and the crossfade hold a substitution only after a dropout
pair, a detector-only hit on a line pair with no recent RF dropout neither
starts nor prolongs a substitution in revision B, although it does both in
revision A. Once an RF dropout on that line pair has been recorded in a
field that ``hist_mask`` selects, the same hit is substituted in revision B
as in revision A. For example, with ``hist_mask`` at 0x01 only the newest
recorded field counts, so sparkle on a line pair is substituted in the field
right after one with an RF dropout on that line pair and passes unchanged in
the field after that.

The high half of ``STATUS`` holds one sticky flag for each deck:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0F
     - ``STATUS``
     - W1C
     - 0
     - [0] deck, [1] cadence, [2] vector, [3] axi, [4] late, [5] truncated;
       [16 + d] ``scratch0`` to ``scratch3``, the flag of deck d;
       [31:20] reserved

Bit 16 + d is set in the clock after a history read for deck d returns a
word with all eight bits set. That read is the one made at pair 0 of a line
pair's first line, which also loads the deck's history word. The flag
therefore means that every recorded field had a dropout on that line pair.
"Every recorded field" means all eight fields that a history word holds,
because the word carries no count of valid bits and the clearing sweep after
a core reset writes zeros. A flag can set only once eight fields have been
recorded with a dropout on that line pair. For example, a line pair with an
RF dropout in fields 0 to 7 after a core reset sets its deck's flag at the
history read in field 8, and not before.

The flags reset to 0. ``rst_n`` clears them, and ``ring_rst_n`` alone does
not. A ring write of one to bit 16 + d clears that flag, and a write of zero
leaves it. When a set and a clear meet in one clock the flag stays set, as
the low-half bits do. Bits 16 to 19 read back over the ring as the flags
will stand after the clock in which the read is taken, so a set in that clock
is already seen, and bits 31:20 stay reserved and read 0. In revision A bits
31:16 read 0.

.. list-table::
   :header-rows: 1

   * - case
     - outcome in revision B
   * - a flag is set while written with one
     - set
   * - a flag is written with zero
     - unchanged
   * - ``ring_rst_n`` alone
     - flags kept
   * - ``rst_n``, alone or with ``ring_rst_n``
     - flags cleared, and none sets again before eight new fields are
       recorded
