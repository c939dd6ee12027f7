Sahand-DOC verification
=======================

The block is verified at its ports against a reference model. The model
(``model/``, Python) implements the design plan's repair algorithm and the
interface document's rules from those documents alone. Its generator writes
each test case to ``tests/cases/NAME/``: the stimulus, the timed events and
the expected output. The self-checking testbench (``tb/``) plays a case into
the block through models of the capture source, the motion estimator, the
frame store and the ring master, and compares every output pair.

Case files
----------

Every file is read with ``$readmemh``. Times are clock numbers counted from
the first rising edge of ``clk`` after the bench's initial reset (clock 0).
A file ends with an all-ones word.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - layout
   * - ``header.hex``
     - 32 bits, in order
     - line period in clocks ``H``; number of ``cap.hex`` words; default
       AXI latency (address handshake to first beat, in clocks); AXI
       latency spread (a random 0 to this is added per burst); clock at
       which the run ends; 1 when the run is the sustained workload
       (a pair in every slot); start and end clock of the throughput window.
       A case whose later scenarios run at another line period or AXI
       latency adds four words for each of them (its first clock, which is
       the release of the core reset before it, then ``H``, latency and
       spread), and the bench takes them from that clock on
   * - ``cap.hex``
     - 25 bits
     - ``{cap_valid, cap_data[23:0]}`` for each clock from clock 0
   * - ``mv.hex``
     - 48 bits
     - ``{not_before[31:0], mv_data[15:0]}``; the estimator offers the
       vectors in file order, each from its clock on, and holds
       ``mv_valid`` until ``mv_ready``
   * - ``axi.hex``
     - 64 bits
     - ``{burst[15:0], kind[7:0], 8'h0, clock[31:0]}`` for bursts counted
       from 0 at each core reset release; kind 1 answers every beat
       with SLVERR, kind 2 holds the burst's first beat until ``clock``
   * - ``events.hex``
     - 96 bits
     - ``{time[31:0], kind[7:0], addr[7:0], arg[15:0], data[31:0]}``;
       kinds below
   * - ``expect.hex``
     - 88 or 112 bits
     - ``{H[15:0], 8'h0, t_in[31:0], 4'h0, parity, line[8:0], x[9:0], 8'h0,
       rep_data[23:0]}`` in output order; ``t_in`` is the clock in which
       the pair was on ``cap_data``, and ``H`` is the pair's own line
       period, given only where it differs from its scenario's

.. list-table::
   :header-rows: 1

   * - event kind
     - meaning
   * - 1
     - ring write of ``data`` to ``addr``; the ring master waits for the
       response frame
   * - 2
     - ring read of ``addr``; the response must equal ``data``
   * - 3
     - ``rst_n`` low for ``arg`` clocks
   * - 4
     - ``ring_rst_n`` low for ``arg`` ring clocks
   * - 5
     - both resets low for ``arg`` ring clocks
   * - 6
     - ``ring_rst_n`` low for 3 ring clocks, starting ``arg`` ring clocks
       after the next ring frame's first byte; the access is then retried
   * - 7
     - ring read of ``addr`` after the next reset; the response must equal
       ``data``. After a core reset its first byte comes on ring edge ``arg``
       after ``rst_n`` rises, or on the fifth (the first that is performed)
       for 0, and after a ring reset alone in the first ring clock after the
       release. It takes no clock, so the reset after it starts in the clock
       of their time
   * - 8
     - ``rst_n`` low for ``data`` clocks, starting ``arg`` ring clocks and
       ``addr`` ns after the first byte of the next ring frame, which must be
       a write; the write is either refused or done before the reset, so it
       never holds after it
   * - 11
     - output pairs from ``time`` for ``data`` clocks are not compared (the
       pairs in the pipeline at a slot realignment)

Events are taken in file order, each not before its time, and an event
whose time has not passed when the one before it ends starts in the clock of
its time. A core reset of kind 3 at time ``t`` drives ``rst_n`` low just
after the edge that starts clock ``t`` and high just after the one that
starts clock ``t + arg``. The bench compares each ``rep_valid`` pair with
the next expected word. After a core reset it drops the expected pairs whose
output time (``t_in + H + 72``) falls at or after the reset's first clock,
and an output pair within two clocks of the reset edge is not compared. The
frame store model writes each output pair at the address that its expected
word's deck, parity, line and ``x`` give, and answers bursts from that
memory.

A field start in another deck's slot realigns the slot counter, and the
interface document (section "Capture stream") leaves open the output of the
pairs in the pipeline at that moment.
The model keeps these pairs out of ``expect.hex`` and puts an event of kind 11
at the realignment, whose window ends just before the first output pair that
is specified again. The bench lets every ``rep_valid`` pair in the window
through without a comparison or a frame-store write, and counts them in its
summary line. The model refuses a case in which a later pair, burst or
history word would depend on one of them.

Figures
-------

Every run prints ``FIGURE latency_excess_clocks`` (the largest output time
minus input time minus ``H``) and ``FIGURE latency_spread_clocks`` (largest
minus smallest). The sustained workload also prints
``FIGURE pairs_per_clock``: output pairs divided by clocks over its
throughput window, in which a pair entered on every clock.

Test cases
----------

``python3 model/make_cases.py`` regenerates every case below from fixed seeds,
and ``python3 model/test_rules.py`` checks the model's rules against small
worked examples. The generator runs the model over each case and stops with an
error when the stream breaks its contract (slot, cadence or genlock), when a
setting, vector, burst or register read would land close enough to the point
where it matters that handshake timing could change the result, or when a case
misses the behaviour it was written for.

The model takes ``K``, ``W`` and the leaf order of the direction tree from one
number, given as ``--directions N`` (default 9, the top's default). ``--out
DIR`` writes the cases somewhere other than ``tests/cases``, and case names
after the options limit the run to those cases. The cases in ``tests/cases``
are generated at 9 directions, which is what the bench builds by default.
``scripts/latency_sizes.sh`` covers the other sizes: for 15 and 17 directions
it generates the workload case, builds the bench against a copy of the top
with that default, and fails unless the run passes with a latency excess of
72 clocks and a spread of 0.

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
     - review finding
     - clocks
     - expected pairs
   * - ``workload``
     - a pair in every slot, six fields of 96 x 8 pairs, RF, detector and mixed
       dropouts, every source chosen, previous field with vectors; throughput
       window and activity for power
     - R2, R3, R12
     - 25,741
     - 18,432
   * - ``nominal``
     - 720-pair lines at two pairs in three slots with horizontal blanking
       (line period 5,184 clocks), three fields of four lines, dropouts that
       start right after an empty slot
     - R1, R2
     - 77,199
     - 34,560
   * - ``dropouts``
     - RF-only, detector-only and mixed dropouts, each substitute chosen by
       the biases, hysteresis holding and switching, the four-step crossfade,
       flag alignment and stretch changed between fields, a new first bit of
       the span for decks 0, 1 and 3 in field 4, lone RF flags on clean pairs
       at both line ends and mid-line, a lone RF flag on the first and the
       last pair of a span under every setting, the history threshold,
       history masks of 0x01 to 0x0F, 0x80 and 0xFF, a sparkle line pair that
       never sets the history
     - R2, S5
     - 63,127
     - 28,800
   * - ``vectors``
     - a late vector, an estimator stall of just over one line, an extra
       vector and its realignment, a dropped vector, an early ``first``,
       vectors past every edge of the field, odd and even ``vy``, every
       half-pel phase of ``vx``, ``FS_BASE`` changed between fields, the
       vector counters cleared
     - R9, R10, S3, S4
     - 51,485
     - 23,040
   * - ``axi``
     - a pair in every slot inside the line with the fourth burst of a group
       ending 128 clocks after its own address, two error responses, two late
       bursts and the bursts queued behind them, ``COUNTER_CLEAR`` in
       mid-stream and after the stream with every error counter read before
       and after
     - R12
     - 34,575
     - 9,216
   * - ``geometry``
     - Four scenarios, each after a core reset but the first. Line length
       raised between fields, then lowered with a truncated last line, field
       length raised and lowered, a 5-line field whose last line alone writes
       its line pair's history and lowers the threshold for a detector-only
       hit in the next field. Then three 200 ns core resets, the last two in
       mid-field while the pairs go on, each with a ``GEOMETRY`` read in the
       first ring clock after it. Field start pairs come from the second
       rising edge after ``rst_n`` rises, so deck 1's is the first pair taken
       and starts a field at ``GEOMETRY``'s reset value (720 x 312, ``H``
       2,880), and lines 0 and 1 of decks 1 to 3 are compared. Then fields of
       384 pairs a deck at a pair in every slot, which are legal as 96 x 4
       and as 48 x 8, with ``GEOMETRY`` written before each so that the new
       value first holds in the clock of deck 0's, 1's, 2's or 3's field
       start pair. Each deck starts a field of either length in the first
       clock of a new ``LINE_PAIRS`` and processes every field whole with
       one value. Then eight fields of 48 x 2 pairs, the shortest geometry,
       at two pairs in three slots (``H`` 384), with previous-field
       substitutes and a vector for every block. A field of this geometry
       starts processing with its fetch pointer already on its last line,
       at block (1, 0), and the pointer folds into the next field only at
       the end of that line. Every block of fields 1 to 7 has its own
       vector, and at least 40 pairs of line 1 are repaired from the
       previous field
     - R13, D9
     - 99,729
     - 44,430
   * - ``resets``
     - a 17-clock core reset in mid-field with bursts outstanding and the next
       field of parity 1, a 3-ring-clock ring reset in mid-traffic, both resets
       for 4 ring clocks, a read in the first ring clock after each reset, a
       ring reset in each of ring clocks 0 to 17 of a write, a 17-clock core
       reset in each of ring clocks 0 to 17 of a write, a 17-clock core reset
       in each of ring clocks 0 to 19 of a ``SELECT`` write, at the start and
       in the middle of the clock, with a ``GEOMETRY`` read as soon as the
       node takes accesses again, a write during a 600-clock core reset, a
       frame on each of ring edges 1 to 6 after a 17-clock core reset at four
       release phases
     - R7, R8, S1, S2
     - 134,700
     - 12,672
   * - ``registers``
     - every writable register written with all ones and read back, ``ID``,
       unmapped addresses, W1C, ``COUNTER_CLEAR``, a cadence gap and two deck
       errors with their counters, every repair counter and ``STATUS``
     - R7
     - 50,493
     - 6,912
   * - ``late_first``
     - Three scenarios, each after a core reset but the first. A ``first``
       held until every deck has looked up block (0, 0) of its field and
       taken by deck 0's lookup of block (0, 1), with one realignment and
       the four late vectors discarded, every later block with its own
       vector. Then a 200 ns core reset in the last line of a field while
       the capture stream and the estimator go on. The vectors that reach
       the queue's head before the next field start are discarded, so the
       first field after the reset has no vectors, and the fields after it
       have their own. Then the early reset: 96 x 8 pairs at a pair in every
       slot, the estimator eight vectors ahead of the lookups, and a 200 ns
       core reset 43 clocks into field 2 while field 1's last vectors are in
       the queue and field 2's ``first`` is still in the estimator. The
       vectors of fields 2 and 3 that reach the head before field 3's start
       are discarded, and every block of fields 4 to 7 has its own vector
     - D1, D7
     - 128,741
     - 43,008
   * - ``lock_loss``
     - Six scenarios, each after a core reset but the first. Decks 0, 1 and
       3 in lock and deck 2 four lines behind them, every block of the decks
       in lock with its own vector, deck 2 served by a run only while less
       than half a field from it. Then deck 0 has no field start, and the
       second field's ``first`` is held until the other decks have looked
       up block (0, 0). Deck 1's lookup of block (0, 1) takes it with decks
       2 and 3 in the run, although deck 3's lookup before its last was in
       the second half of the field before. Then deck 3 has no field start
       for four fields while the estimator sends vectors for all four decks.
       Deck 3's vector of each field's last block is passed when deck 0
       leaves the run at block (0, 0) of the next field, since deck 3 never
       joined it, so every block of decks 0 to 2 has its own vector. The
       last three scenarios use 48-pair lines. Deck 3's field starts come
       one line after those of decks 0 to 2 (fields of three lines), so
       its last vector of each field is at the head when the others start
       the next one. Deck 2's come three lines after the others' (fields of
       four lines), so its first lookup, for block (1, 0) of its field 0,
       comes between the others' lookups of block (0, 0) of field 1 and
       does not join their run, and deck 3's vector for that block (a block
       with a dropout) is used. The estimator resumes there with two lines
       of field 0 that follow no ``first``. Deck 1's come one line before
       the others' (fields of three lines), and its lookups discard none of
       their vectors. In each of these three, every block of the decks in
       lock in fields 1 to 5 (1 to 4 with deck 2 behind) has its own vector
       and a burst
     - D2, D8
     - 143,717
     - 34,272
   * - ``line_cut``
     - 336-pair lines at a pair in every slot with no horizontal blanking,
       lowered to 48 pairs from field 2 by a write in field 1's third line,
       a lookup for every fetch point of field 2's line 0 in field 1's
       truncated last line. After a core reset, 48-pair lines (``H`` 256,
       AXI latency 30 with no spread) with ``axi_arready`` held low for 40,
       120 and 200 clocks, a lookup for every fetch point, decisions waiting
       in the decision queue, ``AXI_LATE`` for blocks that find it full or
       whose burst ends too late, ``VECTORS_MISSING`` for blocks without a
       vector
     - D3
     - 44,351
     - 17,280
   * - ``realign``
     - 48-pair lines at a pair in every slot with no horizontal blanking,
       field starts 1, 7, 2 and 5 clocks late, each realigning the slot
       counter, and the four fields after each with repaired-line-above
       substitutes, interpolations and a detector hit that only the repaired
       pair above decides, on every deck. After a core reset, the same at
       144-pair lines and two pairs in three slots (``H`` 864), field starts
       1 and 7 clocks late. The slot phase of the first field start after
       the reset is not known, so ``STATUS`` and the counters are cleared
       20 clocks after it
     - D6
     - 100,881
     - 55,319

The cases rely on a few conventions that the testbench must share:

- The bench expects each output pair ``H`` plus the latency after its input,
  so a scenario runs at the case's line period unless ``header.hex`` gives
  it its own from its first clock on. The early reset in ``late_first`` and
  the 48-pair scenarios of ``lock_loss`` fill the first part of a 768-clock
  line and blank for the rest, and the later scenarios of ``realign``,
  ``line_cut`` and ``geometry`` have their own line periods. In the third
  scenario of ``geometry`` a line of 48 pairs lasts 192 clocks and one of 96 pairs 384,
  and a deck can change between them at any field start, so those pairs
  carry their line period in ``expect.hex``.
- A pair of deck ``d`` is placed in the clocks where ``t mod 4`` is ``d``,
  and the block's slot counter is taken to be at deck 0 in clock 0. After a
  core reset in mid-case the model does not use the slot phase, so the case
  clears ``STATUS`` and the counters after the next field start, before any
  counter can move. The model takes pairs from clock ``t + arg + 2`` after a
  core reset of kind 3, the pair on the third rising edge after ``rst_n``
  rises, and the second scenario of ``geometry`` starts its fields there
  with deck 0's pair one clock before.
- An event of kind 7 directly precedes the reset event that it follows and
  has the same time. An event of kind 6 or 8 directly precedes the access
  that it disturbs, and a read of kind 7 before kind 8 goes out once that
  access has ended. A core reset lasts at least 17 clocks, a ring reset 3
  ring clocks and both together 4 ring clocks. Ring events are at least 350 clocks apart, and a ring
  write completes at least one line period before the point where it takes
  effect. There are two exceptions. A write that starts at least 8 clocks
  into a core reset of kind 3 and ends 8 clocks before its release is taken
  as refused. The ``GEOMETRY`` writes of the third scenario of ``geometry``
  take effect in the clock of a field start pair. The interface document
  leaves that clock open, so the generator works it out from the bench's
  clock phases at 12.35 ns and the block's handshake latency. The bench
  sends byte 0 of the frame on the second ring edge after the event's clock
  starts, the ring node raises its request on the seventh ring edge after
  that, and the register holds the value from the fourth ``clk`` edge after
  the request. A change of that latency fails the scenario on any RTL.
- A ``COUNTER_CLEAR`` in mid-stream is placed in the output blanking, so that
  no counter that is read later moves while it is in flight.
- A field that a slot realignment starts gets no vectors, because its
  previous-field substitutes are left open as well. Its pairs therefore
  have no previous-field substitute and are all compared. The model does not
  predict the vector counters of such a field, nor the history write-back of
  a line pair whose last pairs were in the pipeline, so the realignment cases
  clear the counters and ``STATUS`` after the last such field and keep RF
  flags where that write-back leaves the history word as it was. Neither is
  checked.
- ``FS_BASE`` is written with mixed bits (0x0A5 or 0x15A in ``[31:23]``) in
  every case that fetches. The frame-store model checks each burst against
  the bases written since the last core reset.
- In ``expect.hex`` the listed fields fill the low 88 bits of each word and
  bits 95:88 are zero. Bits 111:96 are written only for a pair whose line
  period is not its scenario's.
- The estimator offers a field's vectors from 20 clocks after the lookup of
  deck 0's first block in the second half of the field before it, which is
  after the bound in the interface document, and at least a line after that
  field's start, as the queue takes them. The first field after each core reset gets no vectors of its own.
  The model follows the lookups clock by clock and refuses a case in which a
  lookup's outcome would turn on a vector taken within 2 clocks of the step
  that looks for it.
- Bursts are numbered in fetch order. A block with an odd ``vy`` has two
  bursts, and a block without a vector or without ``prev_enable`` has none.
  The model bounds every address handshake early and late through the
  decision queue and the address unit, and every burst that is meant to be in
  time has its last beat at least 30 clocks before the block's first pair is
  processed. A late burst is held until 40 clocks after the block's first
  pair is processed.
- A crossfade pair counts in ``REPAIRS_d_s`` for the source that it blends
  in. A cadence gap counts once in each deck that has it, so the gap that
  all four decks share in ``registers`` counts four times.

Gate-level and layout checks
----------------------------

The sign-off command repeats every bench run on the synthesized and the
final netlist, from three random starts and from all ones. Three checks of
our own cover what it does not:

.. list-table::
   :header-rows: 1

   * - script
     - what it runs
     - passes when
   * - ``scripts/scan_shift.sh NETLIST``
     - Icarus with the kit's cell models, shift mode (``scan_en`` and
       ``test_mode`` high, both clocks at 40 ns in phase), four runs of two
       chains each. Each chain is flushed with zeros, then gets a marker and
       a PRBS pattern twice its length, with its own seed.
     - every chain returns the marker after 1,458 to 1,461 clocks (the two
       whole numbers next to a balanced share), the lengths add up to the
       netlist's scan flops, and every later bit is known and equal to the
       input delayed by that length
   * - ``scripts/x_check.sh``
     - Icarus on the RTL from an unknown start: unreset registers and SRAM
       words are X, both resets low for 200 ns, then five short fields of
       traffic with vectors, bursts and ring accesses. The first vector
       goes out in the clock after the first field start pair, the
       earliest clock whose vector the block keeps
     - no X or Z on a control output, on ``rep_data`` while ``rep_valid``,
       on the AXI address channel while ``axi_arvalid``, on the ring output
       or on an SRAM select, enable or address, in any clock after reset;
       3,840 pairs leave and ``STATUS`` reads zero (a discarded first
       vector would set ``STATUS.vector``)
   * - ``scripts/latency_sizes.sh 15 17``
     - the workload case at other sizes than the bench's own 9
     - every pair leaves at one line plus 72 clocks

The lockup latch adds no stage to its chain, because it holds only while
``ring_clk`` is high. The scan shift simulation has no delays, so it does not
test hold in the chains; that is left to static timing in ``shift`` mode.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 26 and 14 of them. The run 04 sign-off
caught 29 of 30 and 16 of 20, and a mutants-only run on the same RTL and
cases gave the same draw and the same verdicts. The five survivors are below.

To judge them we built a copy of the RTL with each change applied and ran the
eight cases on it. Every run passed, as in the sign-off. We then ran the same
cases in lockstep, with the RTL and the mutated copy side by side on the same
inputs, and compared every output in every clock. As a baseline the RTL was
also run against an unchanged copy of itself. Two copies never agree in
every clock, because words that were never written and unreset registers come
up with different values, and these reach ``rep_data`` in clocks without
``rep_valid``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - difference at the ports, eight cases in lockstep
     - verdict
   * - 25 (all)
     - ``u_reg_file.u_req_sync.sync_stage2`` has no reset
     - none
     - equivalent
   * - 91 (control)
     - ``u_front.u_rep_store_0.u_sram.read_issued`` stuck at 1, so the read
       capture register of the deck 0 repaired store loads in every clock
     - none
     - equivalent
   * - 95 (control)
     - ``u_front.u_rep_store_1.command_en`` stuck at 1, so the deck 1
       repaired store reads its pending write address in every idle clock
     - none
     - equivalent
   * - 97 (control)
     - ``u_front.u_raw_store_2.command_en`` stuck at 1, the same for the
       deck 2 raw store
     - ``rep_data`` while ``rep_valid`` is low, in 118,840 clocks against
       68,896 for two copies of the RTL
     - survivor, not testable
   * - 96 (control)
     - ``dec_fetch`` stuck at 1 in the load enable of the fetch engine's
       address registers, so a decision without a fetch loads them while the
       engine is idle
     - ``axi_araddr[31:20]`` while ``axi_arvalid`` is low, in 92,378 clocks,
       never while it is high
     - survivor, not testable

The select stages changed for release 1.2 were run through coverage and
mutants again on commit 12a2884: both passed, the draw put at least one
mutant in each changed module (window, output, register file, vector queue,
flag fusion, capture, sequencer, direction and fetch), and the same five
mutants survived (mutant 91 is now number 90); the two others drawn in the
vector queue were proved equivalent.

The final RTL of release 1.2 (commit 7dbf3f1) was run through coverage and
mutants once more. Lines are at 99.06% (1,579 of 1,594; release 1.1
98.89%) and branches at 98.09% (615 of 627; release 1.1 98.27%, 568 of
578). The branches that no case takes are release 1.1's ten, with the
sequencer's one (a field that starts on a line of ``FETCH_AHEAD`` pairs
or fewer) now written as two selects, and one more: the forward of a window
word that the fetch writes in the clock it reads it for the average, which
never happens in use and keeps the old-word register exact in every state.
The draw of 50 mutants changed with the RTL. 28 of 30 and 16 of 20 were
caught (release 1.1: 29 of 30 and 16 of 20), with mutants drawn in the
fetch and in ``doc_prev_interp``, the two modules changed last. The four
control survivors are release 1.1's (now numbered 90, 94, 95 and 96), and
25 survives as before. Mutant 17 was new in that run and is described
below, together with the case that now catches it.

The RTL that repairs the five interface defects (the design review's rows
D1 to D5) was run through coverage and mutants at commit 076c33f. Lines are
at 99.09% (1,630 of 1,645) and branches at 98.61% (637 of 646). 29 of 30
and 16 of 20 mutants were caught, as in release 1.1. The survivors are 25,
90, 94 and 95, the four described above under their present numbers, and
96, in the vector queue. Mutant 17 is caught by ``dropouts`` (below).

The RTL that repairs the three defects of the design review's rows D6 to
D8 was run through coverage and mutants at commit e8b765c. Lines are at
99.10% (1,647 of 1,662) and branches at 98.62% (641 of 650). 29 of 30 and
16 of 20 mutants were caught, and the survivors are the same five, 25, 90,
94, 95 and 96.

Mutant 96 loads each deck's record of whether its last lookup lay in the
first half of its field in every clock without a conclusion, instead of at
the conclusion. The record is written from the lookup's own registers,
which hold the deck and the half from the lookup's start until the next
lookup starts, so the mutant writes the same value early. The record of a
deck is read only by the lookups of the other decks, which cannot run while
that deck's lookup is open, so no case can tell the mutant from the design.
In the RTL before the lookup kept these registers (commit 1394815) it read
the request queue's entry at the read pointer instead, and the second
scenario of ``lock_loss`` caught it there.

Flag fusion span (17)
~~~~~~~~~~~~~~~~~~~~~

Mutant 17 inverts bit 0 of the constant 8 in the span compare
``5'(i) >= first_bit`` of deck 0's held setting. Bit 8 of the flag window
then joins the span whenever the span's first bit is 9, which is when deck
0's held alignment less its stretch before is -6. The span takes one pair
more at its start, and this shows only when the RF flag is set at that pair
and at no pair inside the span. Since release 1.2 the span is decoded for
every deck and setting and picked at the end, so the mutation hits one
deck's copy, where in release 1.1 it would have hit the one shared decode.
Deck 0's held settings in ``dropouts`` put the first bit at 0, 5 and 15
only, and the mutant survived every case.

The ``dropouts`` case now catches it. Field 4 sets deck 0 to alignment -2
with a stretch of 4 before and 5 after (first bit 9), and decks 1 and 3 to
first bits 13 and 7, which they never held before. An inverted bit 0 in
the compare for bit ``i`` shows only while the deck's first bit is odd and
equal to ``i`` or ``i + 1``, so each new odd first bit brings two more of
these compares within reach of a case. Line 1 of every field also carries a
lone RF flag on pair 34 with no other flag within 15 pairs. Under every
deck's setting one pair then has that flag on the first pair of its span and
another on the last, and the generator checks that both are dropouts and
that the pair just outside each edge is clean. In the mutants check on the extended case, mutant 17 failed
``dropouts``. The bench stopped at its limit of 20 mismatches, all on deck
0 in field 4 and starting one pair past the end of RF dropouts on lines 0,
1 and 4 (pair 41 of line 1 beside the lone flag on pair 34). Every other
mutant kept its verdict, so 29 of 30 and 16 of 20 were caught.

Request synchronizer (25)
~~~~~~~~~~~~~~~~~~~~~~~~~

The first stage is still cleared by the core reset, so the unreset second
stage takes zero at the first clock edge of the reset and is zero when the
reset is released. Until that edge it can still show a request. The
acknowledge and the write strobes are held in reset, so nothing is written,
and only the two response registers (``ack_data``, ``ack_error``), which have
no reset, load the read value of the reset registers. The ring node reads them
only in a ring clock where core-ready is high and it sees ``ack`` with its own
``req``. Core-ready falls with ``rst_n`` at once, so the access in flight is
refused, and every access after the release reloads the response registers in
the clock that raises ``ack``. In lockstep the response registers differed in
1,080 clocks and the ring node never took them in one of those.

Line store reads (91, 95, 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read requested in clock ``t`` is on the port in clock ``t + 1`` and in the
capture register in clock ``t + 3``, and the front end uses it only then. The
above and flag windows shift in that clock (``shift_valid`` is ``lead_read``
three clocks later), the centre pair goes into the bundle, and the unpack
buffer ``hold`` loads. The word held in clock ``t + 3`` comes from the port
command of clock ``t + 1`` alone, which is the request itself. An extra read
in an idle clock, or an extra capture of the macro's undefined output, changes
the register only in clocks where nothing uses it. The reads never write, so
the stored lines stay the same. In lockstep the words used in a window or the
bundle differed from the RTL's exactly as often as between two copies of the
RTL (words never written, which ``above_ok`` and the line-end rule mask).

For the repaired stores that is the whole story, because their read data feeds
only the above window, which shifts only in the third clock. The raw stores
also feed the centre pair, and the bundle takes it in every clock, so the
extra reads of mutant 97 do reach ``rep_data`` while ``rep_valid`` is low.
The interface document gives ``rep_data`` a meaning only with ``rep_valid``,
and the RTL itself puts power-up values there, so no test at the ports can
tell this mutant from the design.

Address registers of the fetch engine (96)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The vector queue sends a decision without a fetch whenever it has one, so in
the mutant such a decision loads its block's base, deck and parity into the
address registers, which drive ``axi_araddr[31:20]`` directly. A decision
with a fetch loads every register again in the clock that starts the engine,
and while the engine is busy neither design loads, so every burst, beat and
counter is the same. Only the address between bursts differs. The interface
document, section "AXI4 read master", fixes the burst fields and the
handshake, and AXI4 leaves the address free while ``axi_arvalid`` is low. The
RTL does not hold it either. After every burst of an even ``vy`` it already
shows the next line, and at each fetch decision the new base, deck and parity
appear a few clocks before ``axi_arvalid`` rises. A check that the address
keeps the last burst's value failed in lockstep on the RTL as well as on the
mutant. A test that catches this mutant would have to copy the RTL's own
sequence of idle addresses, which we do not test. It stays a survivor, within
the bar of 14 of 20.

Fold test at a field start
~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-line fault outside the command's draw passed every case at commit
97e445a: ``==`` changed to ``!=`` in the sequencer's ``start_fold``, the
stage 0 test of whether a starting field's fetch pointer must fold into the
next field. The pointer starts 48 pairs ahead, so it starts on the field's
last line only in a field of 2 lines at 48 pairs, at block (1, 0), and no
case had a field of 2 lines. There the faulty RTL folds the pointer at once.
The lookups and bursts made while line 0 is processed are then for the next
field's line 0, and those made on line 1 for the next field's line 1, so the
blocks of line 1 and of the next field's line 0 get other blocks' vectors
and data.

The fourth scenario of ``geometry`` now runs eight fields of 48 x 2 pairs
with previous-field substitutes and a vector for every block. On the faulty
RTL the run stops at its limit of 20 misses. The first is at clock 91,123,
deck 0's pair (0, 6) of the scenario's field 1, which leaves without the
substitute that the model gives it. The RTL passes the scenario, and so do
revision B's patched sources (``revb_geometry``) and the synthesized netlist
from three random starts and from all ones. In the CI run of commit
e0b40fd, which added the scenario, the draw of 50 mutants kept its verdicts
(29 of 30 and 16 of 20, the same five survivors), and lines and branches
stayed at 99.10% and 98.62%. The final netlist has not been built with the
scenario in the bench, so its gate-level runs of it are still to come.
