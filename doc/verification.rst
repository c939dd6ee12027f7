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
       (a pair in every slot); start and end clock of the throughput window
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
     - 96 bits
     - ``{t_in[31:0], 4'h0, parity, line[8:0], x[9:0], 8'h0,
       rep_data[23:0]}`` in output order; ``t_in`` is the clock in which
       the pair was on ``cap_data``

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
     - ring read of ``addr`` in the first ring clock after the next reset
       release; the response must equal ``data``

Events are taken in file order, each not before its time. The bench
compares each ``rep_valid`` pair with the next expected word. After a core
reset it drops the expected pairs whose output time
(``t_in + H + 72``) falls at or after the reset's first clock, and an
output pair within two clocks of the reset edge is not compared. The frame
store model writes each output pair at the address that its expected word's
deck, parity, line and ``x`` give, and answers bursts from that memory.

Figures
-------

Every run prints ``FIGURE latency_excess_clocks`` (the largest output time
minus input time minus ``H``) and ``FIGURE latency_spread_clocks`` (largest
minus smallest). The sustained workload also prints
``FIGURE pairs_per_clock``: output pairs divided by clocks over its
throughput window, in which a pair entered on every clock.
