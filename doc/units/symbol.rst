Symbol units
============

The symbol units work in the frequency domain between the FFT engine and the
host FIFOs. The mapper turns host bytes into QAM points in both transmit work
halves. After the receive FFTs, the crosstalk canceller and FEQ (``xtalk_feq``)
equalizes both modes tone by tone and writes the result back in place, and the
demapper turns the equalized points into host bytes. Each mode has a bit table
(``u_bit_ram0``, ``u_bit_ram1`` in ``sourwood_core``) behind a small arbiter
(``bit_table_port``), and ``xtalk_feq`` owns the two coefficient memories. The
sequencer in ``fft_engine`` starts every job at a symbol boundary and routes
the buffer ports to the unit that owns them.

All arithmetic is given exactly by the reference model ``model/symbol.py``,
and the unit benches compare the RTL with it bit for bit.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Memories
   * - ``mapper``
     - Clear pass, bit count, tone walk, count pass
     - none (writes tx0 and tx1 through the engine ports)
   * - ``demapper``
     - Tone walk with decisions, byte assembly, FIFO push
     - none (reads rx0 and rx1 through the engine ports)
   * - ``xtalk_feq``
     - Fetch, one complex multiplier (``coef_cmul``), writeback, ring port
     - ``u_coef_ram0``, ``u_coef_ram1`` (``sram_256x64``)
   * - ``bit_table_port``
     - Clear sweep, ring port, arbiter for three readers
     - none (drives ``u_bit_ram0`` or ``u_bit_ram1``, ``sram_256x32``)

Ports
-----

Every port is on ``clk``, and ``rst_n`` is the clk-domain reset. ``mapper``,
``demapper`` and ``xtalk_feq`` also take ``scan_en`` as the test enable of
their clock gates. ``bit_table_port`` has no ``scan_en`` input, so the test
enables of its gates are tied low and the scan swap stage of the layout moves
them to ``scan_en``. A grant is combinational from its request in the same
cycle. A master holds the request, address and data until it sees the grant,
and read data is valid 2 cycles after the granted cycle.

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``mapper``
     - ``map_start``, ``tx_work_half0/1``, ``tx_fifo_empty``,
       ``tx_fifo_rdata[7:0]``, ``map_tx0/1_gnt``, ``map_bt0/1_gnt``,
       ``bt0/1_rdata[31:0]``
     - ``map_done``, ``tx_underrun_set``, ``tx_fifo_pop``,
       ``map_tx0/1_req/we/addr/wdata/bm``, ``map_bt0/1_req/addr``
   * - ``demapper``
     - ``dm_start``, ``dm_abort``, ``rx_work_half0/1``, ``rx_fifo_full``,
       ``dm_rx0/1_gnt``, ``rx0/1_rdata[63:0]``, ``dm_bt0/1_gnt``,
       ``bt0/1_rdata``
     - ``dm_done``, ``rx_overflow_set``, ``rx_fifo_wdata[7:0]``,
       ``rx_fifo_push``, ``dm_rx0/1_req/we/addr/wdata/bm``,
       ``dm_bt0/1_req/addr``
   * - ``xtalk_feq``
     - ``xt_start``, ``xt_en``, ``xt_mu[4:0]``, ``rx_work_half0/1``,
       ``xt_rx0/1_gnt``, ``rx0/1_rdata``, ``xt_bt0/1_gnt``, ``bt0/1_rdata``,
       table bus
     - ``xt_done``, ``clear_busy``, ``xt_rx0/1_req/we/addr/wdata/bm``,
       ``xt_bt0/1_req/addr``, ``tbl_ack``, ``tbl_rdata[31:0]``
   * - ``bit_table_port``
     - table bus, ``map_req/addr``, ``xt_req/addr``, ``dm_req/addr``,
       ``mem_rdata[31:0]``
     - ``map_gnt``, ``xt_gnt``, ``dm_gnt``, ``mem_req``, ``mem_we``,
       ``mem_addr[7:0]``, ``mem_wdata[31:0]``, ``clear_busy``, ``tbl_ack``,
       ``tbl_rdata``

The table bus inputs are ``tbl_req`` (pulse), ``tbl_we``, ``tbl_addr[15:0]``
and ``tbl_wdata[31:0]``. ``bit_table_port`` takes the parameter
``TABLE_BASE`` (``16'h2000`` for mode 0, ``16'h2100`` for mode 1). Its
``mem_*`` outputs drive the ``req``, ``we``, ``addr`` and ``wdata`` of the
wrapper, whose mask is tied to all ones in ``sourwood_core``. The wrapper's
``rdata`` is ``bt0_rdata`` or ``bt1_rdata``, which goes to the three readers
and back to ``mem_rdata`` for ring reads.

The host FIFO is show-ahead: ``tx_fifo_rdata`` is the head byte while
``tx_fifo_empty`` is low, and ``tx_fifo_pop`` removes it. The two ``_set``
outputs are one-cycle pulses that set the sticky STATUS bits in ``regs``.

Formats
-------

A bit table word holds the bit count b in bits 3:0 and the gain g in bits
25:16. The mapper, demapper and canceller take a count above 10 as 0, and a
ring read returns it as written. Tone 0 never carries data. A tone splits
its bits into ``bI = ceil(b/2)`` bits for I and ``bQ = floor(b/2)`` for Q. On
an axis with n bits and value v, the level is ``L = 2v - (2^n - 1)``, so
``L = 0`` when n is 0.

The symbol stream runs over mode 0 tones 1 to 255 and then mode 1 tones 1 to
255. Each tone takes its b bits in stream order, LSB first: the first bI bits
form vI and the next bQ form vQ. With B the total bit count of both tables:

* stream bits 0 to 15 hold the payload byte count N, LSB first;
* payload byte j occupies bits 16 + 8j to 23 + 8j, LSB first;
* the capacity is ``P = floor((B - 16) / 8)`` bytes (0 when B < 16);
* bits after the last payload byte are 0.

Buffer points use the symbol buffer format (I in bits 15:0 and Q in bits
31:16 of a lane). Transmit points are at natural positions (point n at word
n >> 1, lane n & 1). Receive bin k is at bitrev9(k), which for tones 1 to 255
is word ``bitrev8(k)``, lane 0.

Mapper
------

The mapper runs once per ``map_start`` and owns both transmit work halves. It
writes every one of the 512 points of each half:

#. A clear pass writes zero to all 256 words of both halves. Meanwhile both
   bit tables are read once to find B and with it P.
#. The data pass walks the tones in stream order with 16 zero bits in place of
   the count. Bytes are popped from the FIFO as the walk needs them. A tone
   with b bits is written as ``X = (L_I * g, L_Q * g)`` at point k and as
   ``conj(X)`` at point 512 - k, each a masked lane write.
#. The count pass walks the tones again with N and the first two payload bytes
   and rewrites every tone that starts below stream bit 16. It stops at the
   first tone that starts at bit 16 or later.

X always fits in 16 bits (31 x 1023 = 31,713), so no saturation is needed.

The deadline counts from ``map_start``. A byte can be popped only in cycles 1
to ``MAP_DEADLINE - 1`` after it (``MAP_DEADLINE = 5000``). When the walk needs
a byte while the FIFO is empty it waits. If the deadline passes first, the
mapper pulses ``tx_underrun_set`` once, takes no more bytes and fills the rest
of the payload with zeros. N is always the number of bytes taken. A host that
sends fewer than P bytes per symbol will therefore see ``tx_underrun`` set.

Demapper
--------

The demapper runs once per ``dm_start`` and owns both receive work halves. For
each tone it reads the bit table and the point, and decides each axis with n
bits as

``v = clamp(floor((Y + 64 * 2^n) / 128), 0, 2^n - 1)``

so the ideal point for level L is ``64 * L``. The bits are appended to the
stream in the mapper's order. The first 16 bits give N, and the following
bytes are pushed to the host FIFO until N bytes are pushed or the stream ends,
so at most ``min(N, P)`` bytes are pushed. The walk stops as soon as N bytes
are out.

While ``rx_fifo_full`` is high the demapper waits. A ``dm_abort`` pulse while
it runs ends the job: it pulses ``rx_overflow_set`` once, is idle from the next
cycle and sends no ``dm_done``. An abort in its ``dm_done`` cycle or while
idle is ignored.

Crosstalk canceller and FEQ
---------------------------

For each tone k from 1 to 255, with Z0 and Z1 the bins of rx0 and rx1 and the
Q2.13 coefficients of row r in word k of ``u_coef_ram<r>`` (``C_r0`` in bits
31:0, ``C_r1`` in bits 63:32):

``Y_r = sat16(rnd((C_r0 * Z0 + C_r1 * Z1) >>> 13))``

The sums are exact (34 bits) before rounding, and ``rnd(x >>> s)`` is
``floor((x + 2^(s-1)) / 2^s)`` for s > 0 and x for s = 0. Y_r replaces Z_r in
lane 0 of the same word (lane 1 is kept by the byte mask). Tone 0 and bins 256
to 511 are not touched.

When ``xt_en`` was set at ``xt_start`` and tone k carries bits in mode r, row r
is updated from the old coefficients:

* ``D_r`` is the demapper decision of Y_r as the point ``64 * L`` per axis;
* ``e_r = sat16(Y_r - D_r)`` per axis, because Y_r - D_r can reach 17 bits;
* ``C_rj = sat16(C_rj - rnd((e_r * conj(Z_j)) >>> XT_MU))`` for j = 0 and 1,
  with the complex product exact (33 bits) per axis.

A row that is not updated is not written back, so a ring write to it during
the job is kept.

Schedule
~~~~~~~~

One complex multiplier (four 16x16 products, each alone between two
registers) serves both rows in windows of 8 cycles. Phases 0 to 3 multiply
``C00 Z0``, ``C01 Z1``, ``C10 Z0`` and ``C11 Z1`` for the tone in the window,
and phases 4 to 7 form ``e0 conj(Z0)``, ``e0 conj(Z1)``, ``e1 conj(Z0)`` and
``e1 conj(Z1)`` for the tone before it. A tone is fetched (six reads) during
the window ahead of its own and written back (four writes) in the window
after its update. The pipeline holds at phase 7 while the next tone's reads
or the last tone's writes are still waiting for grants, so lost grants only
stretch the job.

A job takes 257 windows plus the first fetch, 2,062 cycles with no lost
grants. This is above the 1,600 cycles planned for the canceller, and the
per-symbol total grows by about 470 cycles (still below 26,112).

Job cycles
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles per job
   * - ``xtalk_feq``
     - 2,062, plus lost grants
   * - ``mapper``
     - about 256 + 6.5 per data tone + 4 per empty tone, while the FIFO keeps
       up (3,354 to 4,439 in the bench cases without underrun)
   * - ``demapper``
     - about 5 to 6 per tone and one per byte, bounded by the host

With full tables (B = 5,100) the mapper needs about 4,300 cycles at 4% lost
grants, close to ``MAP_DEADLINE``. Above about 15% lost grants on the transmit
buffers a full table can reach the deadline and set ``tx_underrun`` with the
FIFO full. The converter port takes one cycle in 48 of each buffer, so this
margin holds in the chip.

Tables
------

Every memory owner clears its memories with a 256-cycle sweep after each
clk-domain reset (``clear_busy`` high). During the sweep no request is
granted, and a ring access waits. Tables therefore read 0 after reset, so no
tone carries data and every coefficient is 0 until the ring loads them.

.. list-table::
   :header-rows: 1

   * - Address
     - Memory
     - Word
   * - ``0x2000 + k``
     - bit table of mode 0, tone k
     - 32-bit table word
   * - ``0x2100 + k``
     - bit table of mode 1, tone k
     - 32-bit table word
   * - ``0x3000 + 0x200 r + 2k + h``
     - coefficient memory r, word k
     - h = 0: ``C_r0`` (bits 31:0), h = 1: ``C_r1`` (bits 63:32)

Addresses 0x2200 to 0x2FFF and 0x3400 and above get no answer from these
units. Each owner answers its own range with a one-cycle ``tbl_ack``, and its
``tbl_rdata`` is the read word in that cycle and 0 otherwise, so the answers
can be ORed. A write is acknowledged the same way, and it has taken effect by
the ack.

Access rules and outcomes:

* The ring has priority over every unit on the table it addresses. Outside the
  sweep ``tbl_ack`` comes exactly 4 cycles after ``tbl_req``, whether or not a
  job runs.
* On a bit table, the readers rank ``xt``, ``dm``, ``map``. They share the
  table in any order, because none of them writes.
* A ring write to a bit table during a job is seen by the job only for tones
  it has not read yet. The mapper reads each table twice (the bit count and
  the walk), so a write during a map job can make the two disagree. Tables
  must be written only while CTRL.run is 0 or between jobs.
* A ring write to a coefficient during an ``xtalk_feq`` job with updates on
  is lost if it lands between the job's read and write of that tone (about
  30 cycles). Outside that window either order gives the written value.

Clock gates
-----------

The registers of these units change in a small share of the cycles: the
walk registers only while a tone is filled or emitted, the counters once per
tone or job, and the ring registers once per ring access. Every bank of 8 bits
or more that loads together sits behind a ``clock_gate``. Its enable is a
state decode or an OR of a few registers, and it is high in every cycle in
which a register of the bank can change. Inside the gated block each register
keeps its own load condition, so an enable that is held high changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 15 15 32 7 22 9

   * - Unit
     - Gate
     - Registers
     - Bits
     - Enable
     - Open
   * - ``mapper``
     - ``u_walk_gate``
     - Tone, mode, pass flags, work halves, stream position, bit buffer and
       count, bytes taken, first two bytes, underrun
     - 96
     - Job start, ``FILL``, ``WRITE_MIRROR``
     - 1.6%
   * -
     - ``u_clear_gate``
     - Clear word and flags, bit sum counters, B, P
     - 56
     - Job start, ``CLEAR``
     - 0.7%
   * -
     - ``u_elapsed_gate``
     - Deadline count
     - 13
     - Job start, count between 1 and the deadline
     - 12.7%
   * - ``demapper``
     - ``u_walk_gate``
     - Tone, mode, work halves, bit buffer and count, N, bytes pushed
     - 82
     - Job start, ``DECIDE``, ``EMIT``
     - 1.9%
   * - ``xtalk_feq``
     - ``u_job_gate``
     - Work halves, update enable, ``XT_MU``, phase, window flags
     - 17
     - Job start, ``advance``, sweep
     - 5.2%
   * -
     - ``u_tone_gate``
     - Next tone, fetched tone
     - 17
     - Job start, fetch start, sweep
     - 0.65%
   * -
     - ``u_bits_gate``
     - Bit counts of the fetched tone
     - 8
     - Either bit table read
     - 0.65%
   * -
     - ``u_sweep_gate``
     - Sweep address
     - 8
     - ``clear_start``, sweep
     - 0
   * -
     - ``u_answer_gate``
     - Ring answer ``tbl_rdata``
     - 32
     - Read data stage, ``tbl_ack``, sweep
     - 0.02%
   * - ``bit_table_port``
     - ``u_ring_gate``
     - Ring request
     - 41
     - Ring address hit
     - 0.01%
   * -
     - ``u_sweep_gate``
     - Sweep address
     - 8
     - ``clear_start``, sweep
     - 0
   * -
     - ``u_answer_gate``
     - Ring answer ``tbl_rdata``
     - 32
     - Read data stage, ``tbl_ack``, sweep
     - 0.01%

The last column is the share of ``clk`` cycles with the enable high over the
power window of the workload run (353,600 cycles). The two bit table ports
are alike, and the sweep gates open only in the 256 cycles after a reset or
a memory test.

The ring answer is nonzero only in the ack cycle, and the ack itself opens
the gate for the load that clears it, so the answer needs no other load.

The sweep term of the canceller's gates has a second purpose. ``clear_busy``
is set from the first clock edge of every clk-domain reset, so a gate that it
opens lets its registers take the reset on a clock edge. A two-state
simulator that starts with the reset already low sees no reset edge, and the
phase (reset value 7) and the next tone (256) would otherwise start at 0. The
mapper and demapper have no such term. Their registers with a reset value
other than 0 (the tones and the mapper's bit sum counters) are read only
after the job start has loaded them, apart from the tone on the address of an
idle memory port.

A gate that never opens stops the job or the ring access that it serves. We
held four enables low in turn and ran the bench:

* ``xtalk_feq.u_bits_gate``: the ``run_clear,xtalk`` run fails on its
  trained coefficients, while the workload run passes, since it leaves the
  update off.
* ``bit_table_port.u_answer_gate``: the ``ring,deadline`` run fails, both
  bit table reads returning 0.
* ``xtalk_feq.u_sweep_gate``: the sweep never ends, so every table access
  gets status 2 and the first run fails.
* ``mapper.u_elapsed_gate``: the deadline never comes, so the
  ``ring,deadline`` run stops at its watchdog, while the workload run passes.

The workload run catches the other gates, because without them the mapper
or demapper never finishes a tone, the canceller writes no equalized point,
the ring writes to the bit tables carry no data or the bit table sweep never
ends. The ``run_clear,xtalk`` run also catches the canceller's answer gate
through its coefficient reads.

``tests/trace/banks_late_enable.patch`` opens the demapper's walk gate one
cycle late. The walk registers then miss the decision of every tone, and the
bench fails in 9 of its 11 runs (all but ``ring,deadline`` and
``memtest_faults``).

Verification
------------

The benches are in ``tests/unit/symbol``, with vectors generated by
``gen_vectors.py`` from the model (``make vectors``). ``make test`` runs every
bench in the simulator with two seeds, and ``make verilate`` runs them in
Verilator. Each symbol buffer is a bench model that drops grants at random
(0% to 20% per case). The bit tables are the real ``bit_table_port`` loaded
through the table bus.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases
     - Checks
   * - ``tb_mapper``
     - 6 symbols: mixed tables with 11 to 15 bits taken as 0 and odd counts,
       all tones at 10 bits (P = 635), sparse, B < 16, two with underrun
     - both work halves word for word, drain halves untouched, N, underrun
       pulses, no pop from an empty FIFO
   * - ``tb_demapper``
     - 5 symbols with noise of up to 200 on 64 L, one with a random count
       field, B < 16, then a full FIFO and ``dm_abort``
     - every pushed byte, byte count, single overflow pulse, idle after abort,
       the next job after it
   * - ``tb_xtalk_feq``
     - 5 jobs: ``XT_MU`` 0, 3, 5, 12 and 31, ``xt_en`` off in one,
       saturating coefficients and points
     - both work halves, both coefficient memories read back over the ring,
       ring reads during the job, wait below 8 cycles
   * - ``tb_bit_table_port``
     - random requests from all three readers and the ring, a reset in
       mid-traffic
     - one grant at a time in priority order, read data, clear after reset,
       access in the first cycle after reset, ack and ``tbl_rdata`` timing

All four benches pass in the simulator (seeds 1 and 2) and in Verilator.
Job cycles at 0% lost grants (two seeds in the simulator, one Verilator run):
``xtalk_feq`` 2,062, mapper 3,354 to 3,368 (mixed table), demapper 3,427 to
3,453 (238 bytes). The longest ring wait outside the sweep was 4 cycles.

Synthesis
---------

Each unit was synthesized alone against the slow Liberty (1.08 V, 125 C) with
the 8.695 ns clock and 2 ns of port delay. Figures are estimates before
placement, and the memories are counted as macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Worst path
     - Slack (ns)
   * - ``xtalk_feq``
     - 13,232
     - 1,612
     - 16x16 product in ``coef_cmul``
     - 0.01
   * - ``coef_cmul`` (part of the above)
     - 5,217
     - 260
     - 16x16 product
     - 0.15
   * - ``mapper``
     - 2,211
     - 211
     - bit count to point register
     - 0.23
   * - ``demapper``
     - 1,036
     - 119
     - bit count to bit buffer
     - 2.61
   * - ``bit_table_port``
     - 393
     - 121
     - memory output to read register
     - 3.09

The ``bit_table_port`` row was synthesized with the memory wrapper still
inside the unit, so it counts the 32-bit read output register and its worst
path ends there. The wrapper has since moved to ``sourwood_core``.

The canceller is the largest unit. About 40% of it is the four multipliers,
and most of the rest is the operand sets of the three tones in flight.

Not covered by these benches: the sequencer's own routing and ``dm_abort``
timing, a ring write racing a job on the same tone, and the converter port's
real grant pattern.
