Verification
============

The top-level testbench ``tb/sourwood_tb.sv`` drives the chip only at its
ports, as a board would. It plays the converter, the host and the register
ring, and it checks what comes back against the
`Sourwood-DMT plan <plan.rst>`_, the
`Sourwood-DMT interface <interface.rst>`_ and the reference model
``model/sourwood.py``. The model is built on the unit models
``model/fft.py``, ``model/echo.py`` and ``model/symbol.py``. The bench does
not look inside ``dut`` and overrides no parameter.

Bench structure
---------------

We run the bench in Verilator (``--binary --timing``) as sign-off does, and
in the simulator of ``tools/``. A run is chosen by ``+test=NAME``. It may name
several tests: one after a comma starts again from ``rst_n`` with fresh bench
state, and one after a plus goes on from where the one before left the chip.
Every run starts with ``rst_n`` low for 1 us and has a watchdog of 12 ms. Its last line
is ``BENCH PASS`` when no check failed and ``BENCH FAIL`` otherwise, and
nothing else prints either word. Checks are armed only after the reset has
acted, so runs from a random start state judge nothing before it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Behaviour
   * - Clocks
     - ``clk`` from ``+period_ns`` (8.695 ns), ``hclk`` 40 ns from 3.3 ns,
       ``rck`` 100 ns from 11.7 ns, so the three never share an edge
   * - Converter channel
     - Follows the slot phase from ``conv_clk`` and ``dac_mode``, keeps the
       DAC history of each mode and builds the ADC word of each slot: silence,
       loopback delayed by 3 slots, random words, or far-end symbols plus an
       echo path of 4 taps per path
   * - Ring master
     - Sends frames back to back, receives them 128 ``rck`` cycles later and
       checks every returned frame: delay, hop, command, status and data
   * - Host
     - Holds ``host_tx_valid`` high while it has bytes, with
       ``host_rx_ready`` always high, toggling, random or low
   * - Payload check
     - Compares the received bytes with the stream that the chip accepted.
       Discontinuities are allowed only in windows after a pipeline fill, a
       reset, a realign or a receive stall. Outside them every byte must
       continue the stream, and only the first byte of the stream may start
       it
   * - Memory models
     - ``tb/sram_models.sv`` stands in for the kit's models of the four SRAM
       macros, in the bench and in the netlist runs. With no fault set the
       pins behave exactly as in the kit's models, which the unit bench
       ``tests/unit/sram`` checks on random pin activity. Each model finds
       its memory number from its instance path and reports to the bench's
       package ``tb/memtest_pkg.sv``: the length and times of every window
       with a BIST enable high, every operation in it against the reference
       stream, and every functional access while the enable is high. The
       bench places faults in a model through the package
   * - Datasheet rule
     - Every model checks, on every run, that neither port's ``MEN`` nor
       ``BIST_MEN`` is high at the edge where a BIST enable changes, at the
       edge before or at the edge after, and raises ``$error`` otherwise.
       The rule is armed while ``test_mode`` is low, ``rst_n`` is high and no
       ``clk`` domain reset is asked for on the ring, since that reset drops
       the enables at once
   * - Known outputs
     - On every ``clk`` cycle after ``rst_n`` is released, ``host_tx_ready``,
       ``host_rx_valid``, ``ring_out_data``, ``ring_out_frame``,
       ``dac_mode``, ``conv_clk`` and ``dac_data`` must be 0 or 1, and so
       must ``host_rx_data`` while ``host_rx_valid`` is high. Only a
       four-state simulator can fail this check

Converter phase assertions
--------------------------

The constraints time the converter ports as multicycle paths. The
assertions below hold the phases that those paths assume, on every cycle
after reset:

- ``conv_clk`` is high for exactly 12 ``clk`` cycles and low for 12, through
  a ``clk``-only reset as well.
- ``dac_data`` and ``dac_mode`` change only at the edge that starts slot
  cycle 2, and ``dac_mode`` alternates between converter periods.
- The bench drives ``adc_data`` and ``adc_mode`` valid only from the middle
  of slot cycle 15 to the middle of slot cycle 16, and random words with the
  wrong flag at every other time. Only a capture at the edge that starts slot
  cycle 16 (139 ns after the ``conv_clk`` rising edge) gets the right data
  and flag, so a wrong capture edge shows as payload errors and
  ``STATUS.adc_flag_err``.

The DAC assertion is suspended while a ``clk`` domain reset is held, because
the reset clears the DAC register at once.

Runs
----

The sign-off list in ``design.json`` holds eleven runs: memtest with the
workload after it, reset_pin, reset_core, reset_host, flag, host, run_clear
with xtalk, echo, ring with deadline, revision and memtest_faults. The xcheck
run is run only in the four-state simulator. Every run fails when a memory
model is missing, is found twice or has complained.

.. list-table::
   :header-rows: 1
   :widths: 13 67 20

   * - Run
     - Checks
     - Review finding
   * - memtest
     - Reads 0 from the three ``MEMTEST`` registers, a start with bit 0
       clear changes nothing, writes to ``MEMTEST_STATUS`` and
       ``MEMTEST_FAIL`` end with status 1, and a start while ``CTRL.run`` is
       set is refused. Then a fault-free test with 20 accesses in it, posted
       back to back: a start, ``CTRL`` and a read and a write of each table
       kind are refused with status 1 and data 0, while ``MEMTEST_STATUS``
       reads busy, ``MEMTEST_FAIL`` 0 and the other registers are served. A
       read of ``MEMTEST_STATUS`` decoded 12 cycles after the 17,696th
       ``clk`` cycle from the decode of the start must see done, and in a
       second test one decoded 12 cycles before it must see busy, which bounds
       the run time to about one ``rck`` cycle. At every memory and port the
       enable is high for exactly 17,668 cycles, every operation matches the
       reference stream and no functional access arrives. Registers written
       before the test keep their values, and the tables read 0 after it. A
       start that reaches the ``clk`` side in the sweep after a ``clk``
       domain reset is refused. Prints ``FIGURE memtest_start_ns`` and
       ``FIGURE memtest_end_ns`` around the first test
     -
   * - workload
     - Runs after the memtest tests, on the same chip, and prints
       ``FIGURE workload_start_ns`` where it starts. Configures 32 tones per mode (3 to 10 bits) over the ring, loops DAC
       to ADC with ``RX_OFFSET`` 3 and streams 50 bytes a symbol. After a
       fill of 5 symbols, every received byte must follow the stream. The
       first transmit symbol of each mode must match the model word for word.
       Prints ``FIGURE symbol_cycles`` (worst interval between the starts of
       consecutive transmit symbols of one mode over at least 3 measured
       symbols, found at the DAC by their prefix) and
       ``FIGURE residual_cycles`` (``LAT_MAX``), and fails above 26,112 or 9.
       ``STATUS`` must stay 0 and the echo taps unchanged
     - R1, R5
   * - reset_pin
     - ``rst_n`` in mid-traffic. Ports hold off during it, a ring frame in
       the first ``rck`` cycle after it is either dropped or answered, the
       next frame reads ``ID``. Tables read 0, the FIFO takes exactly 16 bytes
       while ``run`` is clear, and traffic resumes after reconfiguration.
       Then ``rst_n`` with ``test_mode`` high, where every domain reset
       follows the pin, so a frame sent in the first ``rck`` cycle after the
       release must be answered with ``ID``. Last, ``rst_n`` in the middle of
       a memory test: every enable falls within a ``clk`` cycle, the second
       frame after the release reads ``MEMTEST_STATUS`` 0, and the tables
       read 0
     - R3, R5
   * - reset_core
     - Ring ``RESET`` bit 0 in mid-traffic. Core accesses get status 1,
       ``host_tx_ready`` and ``host_rx_valid`` stay low, ``conv_clk`` keeps its
       period and duty. A read of ``ID`` right after the release gets status
       0, no stale byte comes out and tables read 0. Then a write held busy
       while ``clk`` is stopped is not replayed after a reset. Last, the
       canceller update is switched on right after that reset with a noisy far
       end and a silent DAC, and every echo tap must still read 0 (see
       Transmit history after a reset). Last, ``RESET`` bit 0 in the middle of
       a memory test: the enables fall within two ``clk`` cycles and one
       ``rck`` cycle of the write's decode, ``MEMTEST_STATUS`` gets status 1,
       the first read after the release gets 0 with status 0, and registers
       and tables read 0. The next test passes and refuses a start placed 128
       cycles after its end, in its sweeps, keeping its result
     - R3, R7
   * - reset_host
     - Ring ``RESET`` bit 1 in mid-traffic. Host ports hold off, core accesses
       still work, ``CTRL`` is kept and the stream resumes with a gap. Last,
       ``RESET`` bit 1 in the middle of a memory test, which runs on: the
       first read after the release sees busy and the test passes whole
     - R3
   * - flag
     - One wrong ``adc_mode`` sets ``STATUS.adc_flag_err`` and the payload
       stays intact. With the far end one converter period off, the flag is
       set again, ``CTRL.realign`` moves mode 0 to the other period, the flag
       stays clear after it and the stream resumes. The run loops the DAC
       back with a delay of 200 samples (``+channel_delay=200``), and the
       bench sets ``RX_OFFSET`` to 200, so the receive window must follow
       the far end's symbol boundary
     - R4, S1
   * - host
     - Receive ready toggling, then a transmit pause of 1.6 symbols (the far
       end gets exactly the bytes sent, ``STATUS.tx_underrun``), then receive
       ready low for 2.5 symbols (``STATUS.rx_overflow`` and dropped bytes).
       After the stall a symbol may lose its tail, but every byte that comes
       out must belong to the stream
     -
   * - deadline
     - Echo table with an idle host, so every mode 0 symbol is the same
       empty one. Two equal bytes arrive around the mapper deadline, the
       first taken before it and the second left in the FIFO. The two
       symbols that carry them must match word for word, no other symbol
       may differ from the empty one, and ``STATUS`` reads ``tx_underrun``
       (see Mapper deadline)
     -
   * - run_clear
     - With ``run`` clear and random ADC words the DAC sends 0, the FIFO takes
       16 bytes, nothing is received and a written echo tap stays unchanged
       with ``lms_en`` set. Then traffic, and after ``run`` is cleared again
       the DAC sends 0 and the host FIFOs stop
     - R5
   * - echo
     - Echo paths from both transmit modes into both receive modes, with the
       tones spread over the band. The canceller trains with ``LMS_MU`` 0 for
       4 symbols while the far end is silent, then runs with ``LMS_MU`` 14
       while 6 far-end symbols arrive. All 144 far-end bytes must arrive in
       order, and echo taps 0 to 5 of every lane must be within 512 (1/64 of
       full scale) of the echo path
     - R2
   * - ring
     - ``ID``, ``ECHO_TAPS``, reset values, field widths, error status for
       writes to read-only registers, ``RX_OFFSET`` 544 and unmapped
       addresses, table access to all three table kinds, hop counting and
       unchanged forwarding of other commands, busy status while ``clk`` is
       stopped (a write completes later), error status in a ``clk`` reset
       and cleared tables after it. Before that reset the canceller runs for
       2 symbols on a silent receive with ``XT_MU`` 0, and four coefficients
       of tones with bits must keep their exact values (see Canceller update
       from silence)
     - R3
   * - xtalk
     - Loopback with ``CTRL.xt_en`` set and ``XT_MU`` 9. Four diagonal
       coefficients of 3- and 4-bit tones start 1/8 high in I and with a Q
       of 1/16 of I, which their decisions still tolerate. After 8 symbols
       they must be within 64 of the loaded value in I and Q, while two
       10-bit tones and two cross coefficients stay within 64 of theirs. A
       tone whose table entry asks for 12 bits carries none, so its
       coefficient must not change at all. The payload must stay intact and
       ``STATUS`` clear
     -
   * - memtest_faults
     - Fourteen tests, each with faults that the bench places in the memory
       models and that ``tests/cases/memtest.hex`` lists with the
       ``MEMTEST_STATUS`` and ``MEMTEST_FAIL`` that ``model/memtest.py``
       predicts: a cell stuck at 0 and at 1, a rising transition fault, a
       coupling fault between neighbouring words, two addresses on one word,
       a stuck read bit on port B of each tap memory and on the read path of
       one memory of each other size, and a bit mask stuck at 1 on an even
       and an odd column of a symbol buffer. Two tests add a second fault,
       one in a higher memory in the same operation and one in a lower memory
       later, for the rules of the first failure. The stream of the bench's
       package must match the model's checksums
     -
   * - xcheck
     - Loopback traffic for 3 symbols and ``run`` cleared again, with the
       known-output check running throughout
     - R5

Echo run
--------

The echo run used to fail on 2 bytes of the second far-end symbol::

    ERROR at 3891362 ns: host rx byte 214 at cycle 300831 is 0x64, expected 0xa4 (stream byte 46)
    payload: 336 bytes received, 144 of 144 matched in order, 1 gaps, 169 junk, 143 exact at the end

The wrong bytes are the last of the symbol, which sit on the 10-bit tones 38
and 39 of mode 1. We logged every ADC word, DAC launch and ``LMS_MU`` change
of the run and fed them to the arithmetic of the echo unit notes. The
residuals of both modes matched the RTL bit for bit over about 9,300 slots
each, so
the canceller computes exactly what is specified.

The fault was in the stimulus. The run loaded the narrow ``small`` bit
table, whose tones 20 to 39 fill about a twelfth of the band. With that
input, delayed LMS converges fast only along a few directions, and after
3 symbols at ``LMS_MU`` 0 the echo residual was still 100 to 180 (rms, in
residual units) inside the data band, against far-end tones of about 930.
That is 24 to 28 dB per tone, which is enough for the low tones but not for
10-bit decisions. A least-squares fit on the same data recovers the echo
path to within 1 LSB, so the path itself was learnable. A model run of the
old schedule still showed byte errors after 10 training symbols.

We changed the stimulus and kept the intent of the run:

- The echo run now has its own bit table, ``echo_ring.hex``, with the same
  16-tone profile per mode (3 to 10 bits) spread 15 tones apart (mode 0
  from tone 12, mode 1 from tone 30 up to tone 255). The far-end symbols are
  made with the same table.
- Training lasts 4 symbols instead of 3. The far end stays silent meanwhile.
- The run reads the learned taps back and compares them with the echo path,
  so it shows that the canceller found the real path and not just a fit to
  the data band.
- All far-end bytes are checked. The payload check no longer flags the first
  byte of a stream that starts outside a window, which was the third error
  of the old run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Echo run
     - Before
     - After
   * - Far-end bytes in order
     - 142 of 144
     - 144 of 144
   * - Worst tap error against the echo path
     - not checked
     - 231 (limit 512)
   * - Simulated time
     - 3.9 ms
     - 4.2 ms

Note that the canceller cannot step faster than ``LMS_MU`` 0. A transmit band
as narrow as the ``small`` table therefore needs tens of symbols of training
before 10-bit tones can be received.

Four-state check
----------------

``make xcheck`` runs ``+test=xcheck`` in the simulator of ``tools/``, which
is four-state by default. The RTL must pass. The same run on a copy of the
RTL with ``tests/cases/xcheck_ring_reset.patch`` applied, which removes the
reset of the frame bits of the ring delay line, must fail on
``ring_out_frame``. The target fails if either run does not end as expected.
Each run takes about 20 s.

Cases
-----

``model/gen_cases.py`` writes every ``.hex`` file in ``tests/cases/``: the
ring configurations (``workload_ring.hex``, ``small_ring.hex``,
``echo_ring.hex``), the host payload, the expected DAC words of the first
workload symbol, the far-end symbols and their payload, and the echo paths.
Before it writes a configuration, it passes the payload through the model's
transmitter and receiver and stops if a byte differs. The gains give every
tone about the same power, and each diagonal canceller coefficient is
2^18 / g with ``IFFT_SCALE`` 0x001 and ``FFT_SCALE`` 0x1FF.

Other ECHO_TAPS sizes
---------------------

``tb/taps.mk`` adds the target ``taps``. For each size in ``TAPS_VALUES``
it copies the RTL, changes the default of ``ECHO_TAPS`` in the copy, and
runs the workload with ``+echo_taps=N`` so that the bench expects that value
in ``ECHO_TAPS``. The log of each size is kept in ``build/taps/N/``. The
bench itself expects the default of the RTL (``ECHO_TAPS_VALUE``, now 16).

Transmit history after a reset
------------------------------

Every clk-domain reset must clear the transmit history of both modes
(``u_tx_history0/1``) as well as the taps. The taps are swept to 0 after the
reset, and mid-scale DAC words flush the history within ``ECHO_TAPS`` + 2
slots. Old samples therefore matter only to an update in those first slots,
and the end of ``reset_core`` is built to reach them:

- Traffic stops with ``clk`` stopped, so the history holds loopback samples
  when ``RESET`` bit 0 is written.
- The release and a ``CTRL`` write of ``run`` and ``lms_en`` go out back to
  back, and ``clk`` restarts 14 ``rck`` cycles before the ``CTRL`` frame
  ends. The update then starts right after the tap sweep, when about 5
  mid-scale words have entered the history.
- The far end sends random words, and ``LMS_MU`` is 0 after the reset, which
  is the largest step. The next frame clears ``lms_en`` again.
- The DAC must stay at mid-scale throughout, since no IFFT has run.

With a correct reset every product of the update is 0, so every echo tap
must read exactly 0. The run reads all taps of lanes 0 and 3, one lane on
each history, and the last tap of the two lanes that cross modes. With the reset removed from both histories, 23 of the 34
taps read nonzero. A history bit stuck at 1 moves its taps in the same way.

Canceller update from silence
-----------------------------

The decision-directed update steps each coefficient by the product of the
error and the conjugate bin, shifted by ``XT_MU``. When every bin is 0 the
product is exactly 0, whatever the error, so no coefficient may change. An
error of a few LSB in the product, which the loopback runs cannot tell from
update noise, moves a coefficient by that many LSB at ``XT_MU`` 0.

The ring run uses this. Tone 1 of mode 0 (3 bits) and tone 77 of mode 1
(10 bits) have table entries from the table checks. Their canceller words
get known values, ``XT_MU`` is set to 0 and ``run`` and ``xt_en`` are set
for 2 symbols while the ADC word is 0. All four words must read back
exactly as written, and so must a word of a tone without bits. With bit 7
of the conjugate product inverted, each of the four words lost 256 in Q
(128 for each of the two updates).

Mapper deadline
---------------

The mapper may take bytes only in cycles 1 to 4,999 after its job start. A
byte that reaches the head of the FIFO in the cycle the deadline passes must
stay there, and the rest of the payload must be 0. The ``deadline`` run
brings a byte to that point from the ports:

- The echo table is loaded, because its tones are 15 apart. After the mapper
  takes a byte it walks about 63 cycles before it needs the next, which
  leaves room for the phase of ``hclk``.
- The host is idle at first, so every symbol carries N = 0 and every mode 0
  symbol is the same. The mapper waits for payload byte 0 from about 380
  cycles into each job.
- The bench then releases two equal payload bytes (stream bytes 219 and 220,
  both 0x78) 35 cycles before a deadline. The first is taken 29 cycles before
  it. The second is at the head of the FIFO when the walk next needs a byte,
  35 cycles after the deadline, so it must wait for the next job.
- Both jobs therefore send N = 1 with the byte 0x78, and their mode 0 symbols
  must match word for word. Every other symbol must be the empty one.

The deadline cannot be seen at the ports. In this RTL the transmit job
starts 8 ``clk`` cycles before word 0 of mode 0 is launched, so the bench
aims at 4,992 cycles after the launch of that word. If the job start moves,
both bytes land in one symbol and the run fails, instead of passing without
reaching the deadline. A symbol with N = 0 puts every tone on the same corner
point, and about 2% of its samples clip, so the receive side cannot decode
it. The run keeps the ADC silent and judges the DAC alone.

Mutants
-------

The sign-off mutant check draws 30 mutants over the design and 20 more in
control logic. The bars are 85% and 70%. The draw follows the text of each
expression, so it moved when the echo history was sized by ``ECHO_TAPS``.
The earlier draw had two survivors that the new checks now answer, and both
were confirmed by putting the same fault by hand into a copy of the RTL:

- ``echo_history.sv``, history never reset. The end of ``reset_core`` fails
  on 23 of the 34 taps it reads (see Transmit history after a reset).
- ``coef_cmul.sv``, bit 7 of the conjugate product inverted. The ring run
  fails on all four coefficients (see Canceller update from silence).

The table gives three runs of ``signoff run signoff/sourwood.toml --only
mutants``. The first two are on the RTL with ``ECHO_TAPS`` 16 before the
reset bypass cells, with the bench before and after the two new checks. The
third is on the RTL with the reset bypass cells.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Draw
     - Before
     - After
     - With reset bypass cells
   * - All logic
     - 25 of 30 (83%)
     - 26 of 30 (87%)
     - 26 of 30 (87%)
   * - Control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20

The new catch is ``echo_history.sv:30``, bit 5 of entry 10 of
``u_tx_history1`` stuck at 1. After the reset that entry reads 32 instead of
0, so the update moves tap 10 of lanes 1 and 3. The first two runs had
``mapper.sv:178`` (``bit_buffer[15]`` held at 1 while idle) in place of the
bypass. It changes no output, because the register is loaded at
``map_start`` and read only in the fill and write states.

Survivors of the signed-off draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run on 70f8a46 left four survivors over all logic and two
in control logic. We went through all six again. Two of them change what the
ports must show, and the bench now checks both, in the ``deadline`` run (see
Mapper deadline) and in the reset with ``test_mode`` high at the end of
``reset_pin``. Each check was confirmed on a copy of the RTL outside the
repository with the same fault put in by hand. The copy fails the run and
the RTL passes it. The other four are listed with the reason why no check
at the ports can see them. The proof of the check cannot replace them,
because it compares every output in every cycle with the macros cut out.
A job that ends 2 cycles later, a macro output that holds between reads and
a grant order that the units never produce are all beyond it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Outcome
     - Reason
   * - ``mapper.sv:268``, ``late`` ignored by ``bit_buffer`` (control)
     - caught by ``deadline``
     - A byte at the head of the FIFO in the cycle the deadline passes is
       ORed into the bit buffer although it is not taken. Its bits follow
       the last payload byte, where the stream must carry 0. In the copy,
       mode 0 DAC word 0 of the symbol reads 0x3BEF instead of 0x3E23
   * - ``reset_bypass.sv:11``, select of the ``rck`` bypass stuck at 0
     - caught by ``reset_pin``
     - With ``test_mode`` high the ring node must leave reset with ``rst_n``
       (Clocks, resets, host port, ring and registers, section Clocks and
       resets). In the copy it leaves two ``rck`` edges later and drops the
       frame sent in the first cycle, so no response comes back
   * - ``mapper.sv:291``, ``bit_count`` bit 5 stuck at 0 on the way into
       the count pass
     - equivalent under the specification
     - The count pass finds all 32 of its bits in ``bit_buffer``, so a count
       of 0 instead of 32 only adds up to 4 fill cycles. It shows only when
       mode 1 tone 255 carries bits, as in the echo and deadline runs. In
       the echo run the copy ends every map job 2 cycles late. That moves
       ``map_done``, the IFFT start and, where the receive job waits for the
       FFT datapath, the host bytes. The specification gives the map job
       length only approximately and fixes none of these times, so we do
       not pin them down. The copy passes all eleven runs
   * - ``sram_512x64.sv:38``, ``read_pending`` stuck at 1 in ``u_tx_buf0``
     - equivalent
     - The macro output changes only at a read, because the wrapper never
       asks for a write-through. Loading it in every cycle therefore gives
       the same register as loading it in the cycle after each read, and
       ``rdata`` still holds through writes until the next read (Clocks,
       resets, host port, ring and registers, section Memories). A read
       after a write with no read between
       returns the same word either way. The two registers differ only
       before the first read, when no unit samples them. A copy that kept
       both found no cycle in the eleven runs in which they differ
   * - ``demapper.sv:144``, ``point_have`` not cleared at ``dm_start``
     - equivalent
     - The first tone of a job may then leave ``READ`` as soon as its table
       entry arrives. Both reads are requested in the same cycle and return
       2 cycles after their grant. Only the converter at slot cycle 20 can
       hold back the point read, by one cycle, and the ring can only delay
       the table read. The point register still loads by the cycle in which
       the tone leaves ``READ``, so ``DECIDE`` sees the new point. We forced
       that collision with tone 1 of mode 0 loaded and a receive offset that
       queues the receive job behind the IFFTs, and the payload stayed intact
   * - ``scan_mux.sv:11``, select stuck at 0
     - not testable
     - Shows only with ``test_mode`` high, on a ``host_rx_data`` pad that
       carries a tie-low in the RTL and the end of a scan chain in the
       netlist, so no bench check can hold on both

The table gives both runs. Before is the whole sign-off run on 70f8a46,
after is ``signoff run signoff/sourwood.toml --only bench,mutants,coverage
-j 4`` with the ``deadline`` run and the test-mode reset added. The draw is
the same 50 mutants in both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Mutants over all logic
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - Mutants in control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - Coverage of lines
     - 99.2% (1,640 of 1,654)
     - 99.2% (1,640 of 1,654)
   * - Coverage of branches
     - 98.2% (765 of 779)
     - 98.2% (765 of 779)
   * - Simulated ``clk`` cycles of the sign-off runs
     - 4.18 million
     - 4.42 million

In both runs the proof replaced one mutant over all logic
(``ring_port.sv:160``) and two in control logic with new draws. In the after run
``sourwood.sv:205`` (``ring_out_frame`` stuck at 1) is listed as hung
instead of caught. The ring run ends it at the 12 ms watchdog in both runs,
and under the load of the after run that took longer than the check waits.

Coverage
--------

``signoff run signoff/sourwood.toml --only coverage`` over the eleven
sign-off runs reaches 99.2% of lines (1,640 of 1,654) and 98.2% of branches
(765 of 779), against bars of 90%. The deadline run and the test-mode reset
reach no new line or branch. A table entry above 10 bits is now loaded in
the xtalk run, which covers that case in the mapper, demapper and canceller.
What is left:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Why it is not reached
   * - ``default`` arms of ``fft_sequencer`` and ``fft_twiddle_rom``
     - No input leads to an unused state or address
   * - ``echo_history.sv:39-40``, index beyond the history
     - The lanes never ask for an entry past the depth
   * - ``demapper.sv:85``, decision above the top level
     - Needs a received point beyond the outer level plus half a step
   * - ``xtalk_feq.sv:58``, low saturation of the canceller output
     - Needs a received bin near negative full scale
   * - ``residual.sv:277``, latency count held at 15
     - The latency is 6
   * - ``residual.sv:335``, negative ``RX_OFFSET`` difference
     - Every run uses ``RX_OFFSET`` 3
   * - ``mapper.sv:233, 293, 308``
     - The mapper never waits for its table read, and the last tone with
       bits is never reached in the count pass
   * - ``ring_port.sv:149, 164``
     - A frame arrives while an earlier handshake is busy, or the clk side
       resets while a reply waits

Results
-------

On the RTL of the repository, in Verilator through the sign-off bench check:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Run
     - Result
     - Figures
   * - workload
     - pass
     - symbol_cycles 26,112, residual_cycles 6
   * - reset_pin, reset_core, reset_host, flag, host, run_clear, ring
     - pass
     -
   * - deadline
     - pass
     - 5 mode 0 symbols kept, two carry the byte and match word for word
   * - echo
     - pass
     - 144 of 144 far-end bytes, worst tap error 229
   * - xtalk
     - pass
     - worst coefficient error 35
   * - taps (simulator of ``tools/``)
     - pass
     - residual_cycles 6 at ``ECHO_TAPS`` 24 and 28, symbol_cycles 26,112
   * - xcheck (simulator of ``tools/``)
     - pass
     - 146,386 cycles without an unknown output, and the patched copy fails

The eleven runs simulate 4.42 million ``clk`` cycles. The deadline run adds
237,346 of them and about 1 s. The sign-off bench check gave
``rtl_simulation_s`` 22.2 s under load, against 17.4 s for the ten runs of the
sign-off on 70f8a46 and the 40 s that sign-off allows. ``make sim`` passes
all eleven runs in the simulator of ``tools/`` as well. Coverage and mutants
are reported above.

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off ``gatesim`` check runs the same runs, with all their
assertions, on the synthesized and on the final netlist, each from three
random start states and from all ones, with the cells from Liberty and no
delays. On the layout of c368cb1 all 80 runs of the ten-run bench pass in
340 s, and the workload run on the final netlist gives ``symbol_cycles``
26,112 and ``residual_cycles`` 6, as on the RTL. With the deadline run and
the test-mode reset added, ``signoff run signoff/sourwood.toml -D
build=FOLDER --only gatesim -j 4``, with the build folder of the sign-off on
70f8a46, passes all 88 runs in 374 s. The reset with ``test_mode`` high puts scan chain ends on the
``host_rx_data`` pads of the final netlist, which the bench reads only while
``host_rx_valid`` is high.

Choices where the documents are silent
--------------------------------------

- The ADC capture edge is the one that starts slot cycle 16, as the
  architecture, the constraints and the echo unit state.
- A silent receive symbol decodes to a nonzero byte count, so the bench
  expects bytes of no meaning during each pipeline fill and allows them
  there.
- A ring frame that arrives in the first ``rck`` cycle after ``rst_n`` may be
  dropped. If it comes back, it must come back exactly 128 cycles later.
- Outputs may be unknown while ``rst_n`` is low at power-up, before any
  clock edge. From the release of ``rst_n`` on, every control output must be
  known.

Scan shift
----------

``make scan-shift`` shifts every scan chain of a stitched netlist in the
simulator of ``tools/``, with the PDK cell and SRAM models, four-state and
without specify blocks. The netlist is ``SCAN_NETLIST``, which defaults to
the placed netlist ``build/layout/8_detail_place.v``. The routed netlist can
be given the same way.

``tests/scan/scan_chains.py`` reads the chains from the netlist. It starts at
the pad of ``host_tx_data[i]`` and follows the scan inputs (``SCD``) through
buffers, inverters and lockup latches until it reaches the test-mode
multiplexer behind a ``host_rx_data`` pad. It stops with an error when a
chain forks or ends elsewhere, or when a flop is on no chain. It prints the
flops, lockup latches and inversions of each chain and passes the flop
counts to the bench.

The bench ``tests/scan/scan_tb.sv`` drives the pads as the tester does in
shift mode:

- ``test_mode`` and ``scan_en`` are high throughout.
- ``clk``, ``hclk`` and ``rck`` come from one 40 ns clock.
- ``rst_n`` is low for 4 clocks and high for the whole shift.
- Scan inputs change 10 ns after the rising edge and the scan outputs are
  sampled 35 ns after it.

Chain ``i`` is shifted in on ``host_tx_data[i]`` and out on
``host_rx_data[i]``. Each chain gets a 0011 background that fills the
longest chain plus 16 bits, then its own 12-bit marker (``1111``, the chain
number and its complement) and a 0011 run of 32 bits, then the same 44 bits
inverted, then the background again. The bit sampled before edge ``t`` must
equal the bit applied before edge ``t - N``, where ``N`` is the flop count of
the chain, from ``t = N`` to the end of the run and with no unknown value.
A lockup latch adds no cycle. The bench also searches the marker sections
for the input and the delay that explain each output, and prints them.

A copy of the netlist from ``tests/cases/scan_swap.py`` has the scan inputs
of flop 100 of chain 0 and flop 500 of chain 7 swapped. Its chains 0 and 7
are 547 and 1,347 flops long and end on each other's output. The target
passes only when that copy fails with the stream of ``host_tx_data[7]`` on
``host_rx_data[0]`` and the stream of ``host_tx_data[0]`` on
``host_rx_data[7]``.

Shift results
~~~~~~~~~~~~~

An earlier RTL failed on chains 5 and 6. The reset synchronizers of ``clock_reset`` were still reset by
``rst_n & ~clk_reset_request`` and the like, and since those are scan flops, the synchronizers were reset by
chance while data was shifted. Each synchronizer source now goes through a ``reset_bypass`` cell, so that it
follows ``rst_n`` in test mode.

On the layout of c368cb1 (``runs/route_freeze.rst``) the final netlist ``13_final.v`` passes all eight chains:

.. code-block:: text

   chain 0: 947 flops, stream of host_tx_data[0] out after 947 cycles, 0 of 1069 bits wrong
   ...
   chain 3: 948 flops, stream of host_tx_data[3] out after 948 cycles, 0 of 1068 bits wrong
   ...
   scan shift: 8 of 8 chains pass, 2016 shift cycles of 40 ns

Repair had put an inverter pair on two scan inputs and an inverting buffer ahead of one scan output pad, so the
tracer follows inverters both ways and counts them. The swapped copy fails as required. ``make signoff`` runs
the target on the final netlist, and CI on the placed one.

The capture cycle with ``scan_en`` low is simulated by ``make capture``
(Scan capture, below). The timing of the shift is left to the sign-off timing
checks in mode ``shift``, and that of the capture to mode ``capture``.

Own checks at sign-off
----------------------

The sign-off command does not measure these, so ``make signoff`` runs them after it. Each has a bad input on
which it is seen to fail, and CI runs the self-tests of the last two.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Target
     - What it holds
     - Bad input that fails it
   * - ``floorplan-check``, ``final-check``
     - Utilization of the L (cells and macros over the L, fillers left out), notch free of cells and wires,
       pad sides, macro orientation, eight chains within 10%, routing layers
     - ``tests/cases/floorplan_notch.py``: a cell in the notch, and layouts of macros alone (30.6% of the L,
       no chains)
   * - ``xcheck``
     - Four-state run in which no control output is unknown after reset
     - ``tests/cases/xcheck_ring_reset.patch``
   * - ``scan-shift``
     - A pattern through every chain of the final netlist
     - ``tests/cases/scan_swap.py``
   * - ``capture``
     - 18 captures, 6 on each clock, of the final netlist against the synthesized netlist
     - ``tests/cases/capture_invert.py`` (one flop input inverted), and a capture that pulses ``hclk`` with
       ``clk``
   * - ``bus-plan``
     - Every bus over 1 mm with width, stations, layers, repeaters and worst routed slack
       (``runs/bus_plan.rst``). Fails on negative slack, on a lane-sum bus without exactly one station and on a
       stretch over 1 mm that no timing shows to fit in its cycle
     - ``tests/cases/bus_plan/``: a 1.5 mm bus without timing, a cut-off DEF and a negative slack
   * - ``em-check``
     - Every resistor and via of the sign-off's IR model against the technology LEF's DC current limits
     - ``tests/cases/em_overload.py``: 5 mA on 2 um of Metal5, and a current where the net has no metal

On the layout of c368cb1 the bus plan lists 49 buses over 1 mm, all with positive slack, and the lane-sum buses
have one station each. The worst current density is 0.233 of its limit, in a Metal1 cell pin of VSS.

Release 1.1
-----------

Release 1.1 is an ECO, so the RTL and the bench of 1.0 stay as they are and
the changes of 1.1 stand in a patch that make applies to a copy of the
project (``make eco-src``). The patch adds ``revision_code``, the
``REVISION`` decode in ``ring_port`` and one bench run, moves the ring run's
unused-local-address read from 0xFF01 to 0xFF02, and adds the ``REVISION``
reads to the ring unit bench. The bench has twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 13 67 20

   * - Run
     - Checks
     - Review finding
   * - revision
     - 50 reads of ``REVISION``, each of which must give the release's value
       with status 0:
       after the ``rst_n`` reset, in the first ``rck`` cycle after a
       ``test_mode`` reset and after a functional one, with ``clk`` stopped
       while a core access holds the handshake, 12 reads in mid-traffic over
       more than a symbol (the run fails unless host bytes and converter
       symbols move meanwhile), with the ``hclk`` domain, the ``clk`` domain
       and both held in reset, in the frame right after each release, and
       while ``clk`` restarts from 8 to 0 ``rck`` cycles before the read is
       decoded. Four writes (0x12, 0x3, all ones, 0) in four states must end
       with status 1 and carry their data back, and ``REVISION``, ``RESET``
       and ``ID`` must read unchanged after each. Eleven other local
       addresses, among them every one-bit neighbour of 0xFF01, must end with
       status 1 and data 0
     - E1

The bench holds no release number. The value that every ``REVISION`` read
must give comes from the bench defines ``REVISION_MAJOR`` and
``REVISION_MINOR`` in ``design.json`` (2 and 0 in release 2.0), which the
sign-off command and the targets ``sim``, ``taps``, ``xcheck`` and
``activity-probe`` pass on, so a release that changes only its revision keeps
the bench as it is. Without the defines the bench stops at time 0 with a
message, and ``make revision-selftest`` (in CI) sees the revision run fail
both without them and with a minor release one higher.

The revision run fails on the 1.0 RTL with 50 errors, the first of them
"REVISION read after the rst_n reset gave status 1 and data 0x00000000",
and the other eleven runs pass there.

Planted faults
~~~~~~~~~~~~~~

The stock mutant draw does not reach the new lines, so each of them gets a
planted fault of its own under ``[[fault]]`` in the 1.1 configuration. The
sign-off ``faults`` check applies each to a copy of the project and its build
and must see the bench fail. CI runs it (``make signoff-only``). From
release 1.2 the faults are planted in ``rtl/``, which holds the 1.1 RTL, and
the 1.2 configuration keeps them.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Fault (``tests/cases/``)
     - Change
     - Caught by
   * - ``revision_value.patch``
     - ``RELEASE`` is 0x12
     - revision (50 errors)
   * - ``revision_write_status.patch``
     - the decode ignores ``arrived_write``, so a write ends with status 0
     - revision (16 errors)
   * - ``revision_clk_reset.patch``
     - the read is gated by ``clk_in_reset``
     - revision (11 errors)
   * - ``revision_bit_stuck.patch``
     - bit 4 takes its low tie cell
     - revision (50 errors)

A swap of bits [7:4] and [3:0] is not planted, because with 0x11 both halves
are equal and no read can see it in this release.

The mutant draw over the 1.1 RTL leaves the same survivors as on 1.0, three
over all logic and one in control logic. Two drawn mutants fall in
``ring_port.sv``, and none on a new line.

Changed cones of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the 1.1 RTL restructures logic far from the change, so the ECO
does not take every cone that differs in structure. ``eco/cones.py`` compares
the registers of ``ring_port`` in the 1.0 and 1.1 synthesized netlists, whose
register names match: first by 4,096 random patterns on the register outputs,
then with an SMT proof (Z3) of each input that the patterns did not tell
apart. Every output of ``ring_port`` is a register, so no register outside it
can change. A cone that reaches a new tie cell of ``revision_code`` is taken
whole even where it keeps its function, so that all eight tie nets drive the
logic in the layout. Of 1,041 register inputs, 1,032 are proved equal and
nine are taken: ``reply_status[0]`` and ``reply_data[7:0]``. The equivalence
checks below then prove the patched netlist against the 1.1 RTL and the 1.1
synthesis as a whole.

What the equivalence checks prove
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check below holds ``scan_en`` and ``test_mode`` at 0, so it covers the
functional mode only.

.. list-table::
   :header-rows: 1
   :widths: 18 22 34 26

   * - Check
     - Compares
     - Proved
     - Not proved
   * - Sign-off ``equiv``
     - Final netlist against the synthesized netlist of the same RTL
     - Every port, output, register next state, clock, reset and macro input
       (1.0: 28 outputs, 7,577 registers, 3,240 macro inputs)
     - Nothing
   * - Sign-off ``rtl``
     - Final netlist against the RTL
     - Outputs, clocks, resets and macro inputs, and the next state of every
       other register (1.0: 7,096 of 7,569)
     - The product registers of the multipliers rest on 64 random runs of
       20,000 cycles with no difference: 473 of 25,975 compare points in 1.0
       (112 each in the FFT butterfly, the LMS lanes, the MAC lanes and the
       canceller, 24 mapper points and one canceller sum bit), 475 in 1.1
       (one bit each of ``u_mac_lane3.lane_sum`` and ``u_xtalk_feq.e0``
       more)
   * - ``make equivalence`` (CI)
     - Placed netlist of the 1.0 flow against the 1.0 RTL, registers not
       paired one to one
     - Every output and register, the multiplier products included
     - Nothing
   * - ``make eco-equivalence`` (1.1), ``make final-equivalence`` (1.2)
     - Final netlist of the release against the RTL in ``rtl/``
     - Every output and register, the multiplier products included
     - Nothing

The test-mode logic (scan multiplexers, the reset bypass, the chain
outputs on the ``host_rx_data`` pads) is proved by none of them. It is
covered by simulation: ``make scan-shift`` shifts a pattern through all eight
chains of the final netlist, the ``reset_pin`` run releases ``rst_n`` with
``test_mode`` high on the RTL and, through ``gatesim``, on both netlists, and
the shift and capture modes are timed by the sign-off slack check. From
release 1.2 the capture cycle is simulated too (Scan capture, below). No
check proves the test-mode logic formally.

Scan capture
~~~~~~~~~~~~

``make capture`` checks the capture cycle of a stitched netlist. We shift
random states into the eight chains, pulse one clock once with ``scan_en``
low and shift the chains out. Every captured bit must equal the next state of
the synthesized netlist when it is loaded with the same state. The netlist is
``CAPTURE_NETLIST`` (default ``build/layout/8_detail_place.v``, as in CI) and
the reference is ``CAPTURE_REFERENCE`` (default ``build/synth/sourwood.v``).
Both simulations use the PDK cell and SRAM models, four-state and without
timing. The reference replaces only its flops, with models in
``tests/capture/capture_cells.v`` that are written from the Liberty function
and whose state the bench loads by register name.

The bench follows the capture protocol of the integration notes (Scan test):

- ``test_mode`` is high throughout, and ``rst_n`` is high after a reset of
  4 cycles,
- ``clk``, ``hclk`` and ``rck`` pulse together at 40 ns during the shift,
- ``scan_en`` falls 10 ns after the last shift edge and rises 10 ns after
  the capture edge,
- exactly one clock pulses in the capture cycle, and the other two stay low,
- the shift out of a pattern overlaps the shift in of the next.

The other inputs, and ``host_tx_data`` during the capture cycle, are random
for each pattern. They are held from the first shift cycle until 10 ns after
the capture edge, and the reference gets the same values.
``tests/capture/capture_patterns.py`` reads the chains with the shift tracer,
with the inverters ahead of each flop, and writes the patterns from a fixed
seed (``CAPTURE_SEED``). Every flop of the reference must sit on a chain, and
the spare flops, which are on no chain, are not compared. The 576 read data
registers of the SRAM wrappers are masked in every pattern, because the
macros are not loaded.

The run fails on any of these:

- a captured bit that differs from the reference,
- an unknown bit outside the mask,
- a mask that is not exactly 576 bits,
- a capture that changes no compared register,
- a shifted-in value that does not reach the chain output before the
  capture,
- fewer than 4 captures on a clock,
- a missing, crashed or unfinished simulation, or a line that the comparator
  cannot read.

The report ``build/capture/netlist/report.txt`` lists each pattern with its
clock and counts, and the first mismatches by register, chain and position.
Each run has 18 patterns, 6 on each clock, and compares 7,001 bits a pattern
with 576 masked.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 14 14

   * - Netlist, reference
     - Patterns
     - Bits compared
     - Bits masked
     - Mismatches
   * - 1.1 final, 1.1 synthesized
     - 18 (6 a clock)
     - 126,018
     - 10,368
     - 0
   * - 1.0 final, 1.0 synthesized
     - 18
     - 126,018
     - 10,368
     - 0
   * - 1.0 placed, 1.0 synthesized
     - 18
     - 126,018
     - 10,368
     - 0

A run takes about 20 s. ``make capture-selftest`` must see it fail on two
bad inputs:

- ``tests/cases/capture_invert.py`` inverts the D input of
  ``u_core.u_tx_buf0.read_pending$_DFF_P_`` in a copy of the netlist, which
  must then differ from the reference in every capture on ``clk`` (6 of 6),
- a bench that pulses ``hclk`` together with ``clk`` must show differences on
  ``hclk`` registers (128 in the run on the 1.0 final netlist).

The run shows that the scan multiplexers, clock gates, lockup latches and
clock trees of the netlist capture what the synthesized logic computes, for
one pulse of each clock in test mode. It does not check timing, which the
sign-off checks of mode ``capture`` cover, nor the SRAMs. It proves no
equivalence either: random states rarely meet deep conditions, and a run of
the 1.1 final netlist against the 1.0 synthesized netlist also passes,
because no pattern reads the ``REVISION`` register.

Release 2.0 memory self-test
----------------------------

The bench checks the memory self-test at the ring and at the macro pins, and
never inside ``dut``. The pins are watched by the bench's own memory models
(Bench structure), which sign-off takes as the macros' models through
``[[macro]] model = ["tb/sram_models.sv"]``. The reference stream is the
package's reading of the interface note, and the run checks it against the
checksums that ``model/memtest.py`` gives for every memory port, so the two
readings must agree. The expected result of each fault test comes from the
same model, run twice on different starting contents to show that the result
does not depend on them.

We keep the ring's view and the pins' view apart. The pins give the enable
window to the cycle (17,668) and every operation in it. The ring can only
bound the run time, so a read of ``MEMTEST_STATUS`` is placed 12 ``clk``
cycles on either side of the 17,696th cycle after the start's decode, and the
start and the read are assumed to reach the ``clk`` side equally late. A test
that ends up to about 12 cycles late passes the ring check and is caught only
if its enables also move.

Fault tests
~~~~~~~~~~~

Each test places its faults in the models before the start and removes them
once done has been read.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Faults
     - Memory
     - First failure (element, address, port)
   * - Cell (300, bit 17) stuck at 0, and port B read bit 2 of ``u_tap_ram1`` stuck at 1
     - 4 and 1
     - 2, 300, A, memory 4; fail bits 1 and 4
   * - Cell (77, bit 40) stuck at 1, and cell (77, bit 9) of ``u_bit_ram1`` stuck at 1
     - 9 and 11
     - 1, 77, A, memory 9; fail bits 9 and 11
   * - Cell (129, bit 31) cannot rise
     - 2
     - 2, 129, A
   * - A rise of word 101 bit 33 sets word 100 bit 33
     - 7
     - 3, 100, A
   * - Address 65 reaches the word of address 64
     - 8
     - 1, 65, A
   * - Port B read bit 0 at 1, bit 31 at 0, bit 16 at 1, bit 7 at 0
     - 0, 1, 2, 3
     - 1 or 2, 0, B
   * - Read bit 63 stuck at 1 (512x64)
     - 5
     - 1, 0, A
   * - Read bit 0 stuck at 0 (256x64)
     - 9
     - 2, 0, A
   * - Read bit 31 stuck at 1 (256x32)
     - 11
     - 1, 0, A
   * - Bit mask of column 20, then of column 45, stuck at 1
     - 6, 4
     - 12, 1, A and 12, 0, A

All fourteen tests give the predicted ``MEMTEST_STATUS`` and ``MEMTEST_FAIL``
on the RTL.

Planted faults
~~~~~~~~~~~~~~

Each patch breaks the RTL in one way and must make the bench fail.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Patch in ``tests/cases``
     - Fault
     - Runs that fail
   * - ``memtest_collar_drop_bit``
     - Every collar leaves bit 0 out of its read check
     - memtest_faults
   * - ``memtest_skip_element``
     - The sequencer skips element 5
     - memtest, the three reset runs, memtest_faults
   * - ``memtest_start_while_run``
     - A start is taken while ``CTRL.run`` is set
     - memtest
   * - ``memtest_highest_memory``
     - ``MEMTEST_FAIL`` names the highest failing memory
     - memtest_faults
   * - ``memtest_port_a_unheld``
     - Port A of the tap memories is not held around a test
     - memtest, the three reset runs, memtest_faults (datasheet rule)
   * - ``memtest_end_late``
     - A test lasts 17,712 cycles
     - memtest
   * - ``memtest_table_served``
     - Tables are served while a test runs
     - memtest
   * - ``memtest_bit_table_unswept``
     - The bit table of mode 0 is not swept after a test
     - memtest

Run times
~~~~~~~~~

The sign-off bench check measured 39.4 s of processor time for the eleven
runs, from 2.6 s (revision) to 4.5 s (run_clear with xtalk). Our own builds
gave 46 to 47 s with another simulation running beside them, so the bar of
40 s is met with no margin. The 2.0 RTL costs the bench about 65% more time
per simulated millisecond than 1.2: the workload's 3 ms take 2.8 s instead of
1.7 s with the kit's memory models, and the profile shows the time in
Verilator's trigger evaluation, which grows with the clock gates of the
collars, stations and sequencer. The bench's models add about 8%. To stay
near the bar we merged the ring and deadline runs and the run_clear and xtalk
runs, and the workload now runs once, after the fault-free tests.

Mutants
~~~~~~~

A draw on the 2.0 RTL caught 26 of 30 mutants over all modules and 18 of
20 in control logic, with no survivor in the self-test modules. Two sit in
the memory wrappers, where the read data register is loaded on more cycles
than needed (``sram_256x64``: ``~we`` stuck at 1 in ``read_pending``,
``sram_512x64``: ``read_pending`` stuck at 1). The macro's read data changes
only on a read, so the register holds the same word either way, and no test
can see them. The survivor ``clear_start`` stuck at 0 in the bit table of
mode 0 was answered by reading one word of each of the eight table memories
after every test and reset, and ``memtest_bit_table_unswept`` shows that this
catches it.

Trace compare with release 2.0
------------------------------

Release 2.1 adds register enables and clock gates to save power, while the
function, the pins and their timing stay those of release 2.0 (698fb52) and
only ``REVISION`` changes, from 0x20 to 0x21. The bench checks the echo
canceller through the first six taps of each lane, so a late enable further
down the datapath could pass it. We therefore trace every bench run on the
2.0 RTL and on ``rtl/`` and require the two traces to be equal.

The probe ``signoff/own/trace_probe.sv`` joins the bench through a ``bind`` in
its own file, so the bench and its file list stay as they are. It writes one
record a line:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Record
     - Contents
   * - Output change
     - Time in ps, port and value, for every output port of ``sourwood``. The
       value is taken at the end of the time step, so zero-time glitches are
       left out, and every change keeps its time, so a one-cycle shift shows
   * - Tap memory write
     - Time, memory (``u_tap_ram0`` to ``u_tap_ram3``), port, address, data and
       mask at the pins of the bench's memory model after its self-test mux.
       Writes of the memory self-test count too
   * - ``REVISION`` window
     - The ``rck`` cycle in which ``ring_out_data`` carries bit 0 to 7 of the
       data of a response to a ``REVISION`` read
   * - Release and end
     - ``REVISION_MAJOR`` and ``REVISION_MINOR`` of the run, and the end time.
       A trace without its end record is not compared

``make trace-compare`` takes ``rtl/`` of 698fb52 with ``git archive``, applies
to it the mends of the symbol job sequencer, the converter port and the
residual unit (``signoff/own/trace_ref_mends.patch``, the same change that
``rtl/`` holds), and runs all eleven runs of ``design.json`` with
``+period_ns=8.695`` on both sides, with today's bench. The mends change the
function on purpose, so both sides carry them and the compare still isolates
what the clock gates changed. The design description of 2.0 predates the bench defines,
so its side gets ``REVISION_MAJOR=2`` and ``REVISION_MINOR=0`` from the make
include, and its revision run fails if these are wrong. Every run must end in
``BENCH PASS`` on both sides. The 2.0 side is kept in ``build/trace/ref`` until
the bench, its models and cases, the runs, the probe or the simulator settings change.

``REVISION`` is local to the ring port and can only be read through the ring
(`Sourwood-DMT interface <interface.rst>`_, Execution and status). The host
port carries payload bytes and no register. The probe decodes the ring at the
pins, as the ring port samples them, and marks a response only where it has
cmd 3, hop 0, status 0 and address 0xFF01 and leaves exactly 128 ``rck``
cycles after a read of 0xFF01 with hop 0 arrived. The compare allows a
difference only on ``ring_out_data`` inside a marked window whose bit is set
in the exclusive or of the two releases' ``REVISION`` values (bit 0 between
2.0 and 2.1). The windows of both traces must match. Every other event must be
equal, and so must the number of events.

On the current ``rtl/`` every run compares with no difference, from 67,325
events (ring and deadline) to 647,570 (echo). With ``REVISION`` set to 0x21
and ``REVISION_MINOR=1`` in a local copy, the compare passes with 51
differences allowed, 50 in the revision run and one in the workload run,
and none elsewhere. Both sides take 3.5 minutes with four runs side by side,
the side under test alone 2 minutes, and the compare 30 s.

``make trace-selftest`` applies each patch in ``tests/trace/`` to a copy of
``rtl/`` and requires the compare to fail on a trace difference, not on a run
that could not be compared. ``trace_conv_late.patch`` loads ``adc_word_0`` one
cycle late and differs in 10 of the 11 runs, among them the revision run,
which the bench passes. The self-test also runs the compare on doctored
copies of the revision run's 2.0 trace. It must fail on a changed output, an
output one cycle late, a changed tap write, a ``REVISION`` bit outside the
releases' difference, a bit 0 difference with equal releases, a lost window, a
missing port and a cut trace, and pass with bit 0 changed in every response
of a 2.1 trace.

Surviving mutants of the mended 2.1 RTL
---------------------------------------

``signoff run signoff/sourwood_2p1.toml --only mutants,coverage`` first ran
on the 2.1 RTL of 74a8a22 with the chip bench alone, since the configuration
has no other bench. The command takes ``--release`` only for a whole run, so
this run had the default bars, which equal the release bars here. Coverage
passed with 99.4% of lines and 96.7% of branches (99.5% and 98.7% in 2.0).
Over all modules 25 of 30 mutants were caught, one of them by a hang, under
the bar of 26, so the check failed and its row stands in
``signoff/pending``. In control logic 15 of 20 were caught, one of them by a
hang, over the bar of 14. A hang counts as caught, and under load a mutant that fails in 36 s alone
can reach the time-out first, so the split between the two varies between
runs.

The mends of the symbol job sequencer, the converter port and the residual
unit (b5bf25f) changed the text that the draw follows, so the check draws
other mutants from the mended RTL. Its latest draw there catches 24 of 30
over all modules, with one mutant proved equivalent and replaced, and 16 of
20 in control logic, with one proved equivalent and one set aside by the
rule for a RAM's idle pins. Eight of the ten survivors were survivors of the
first draw as well. Mutants 2, 5, 9, 24 and 29 keep their numbers, and 93, 95
and 101 of the first draw are now 94, 97 and 103. The new survivors 12 and
108 sit in the pairing logic of the sequencer, where an expired lone swap
sets the flag of mode 1 instead of clearing it. Two survivors of the first
draw are no longer drawn: the operand load of MAC lane 0 (108 there), which
the trace compare caught, and the read register of the first transmit
buffer (112).

Each survivor is written as a patch against ``rtl/`` in ``tests/mutants/``,
named by its number in the draw. A mutant that the draw names in one
instance (a MAC lane, a memory wrapper, a scan multiplexer) is put in that
instance only, through the lane's ``LANE`` parameter, the ``chain`` index or
a parameter that the patch adds to the wrapper.

``make trace-mutants`` applies each patch to a copy of ``rtl/``, runs the
eleven bench runs with the trace probe and compares each trace with the
cached 2.0 side, as ``make trace-compare`` does. It prints one line per
mutant with the bench runs that fail, the number of trace differences and
the first of them. It is a report, and fails only where a patch does not
apply or a run cannot be compared. Both cases were seen to fail it, with a
patch that misses its context and one with a syntax error.

The run on c83c032 took 12 minutes with four runs side by side, 40 s of it
for the 2.0 side and 62 to 75 s for each patch. Every bench run passed on
every patch, as in the draw:

.. list-table::
   :header-rows: 1
   :widths: 7 9 22 15 15 32

   * - Mutant
     - Draw
     - Place
     - Trace compare
     - Caught by
     - Reason
   * - 2
     - all
     - ``mapper.sv:375``, ``bit_count`` bit 5 held at 0 in ``WRITE_MIRROR``
     - no difference
     - nothing
     - Equivalent in operation. The count pass finds all its bits in
       ``bit_buffer``, so a count of 0 instead of 32 only adds fill cycles
       inside the map job, and no pin moves
   * - 5
     - all
     - ``demapper.sv:146``, ``point_have`` not cleared at ``dm_start``
     - no difference
     - nothing
     - Equivalent in operation. The point read returns by the cycle in
       which the tone leaves ``READ`` (Survivors of the signed-off draw)
   * - 9
     - all
     - ``mac_lane.sv:181``, ``product[1]`` stuck at 0 in lane 2
     - 497,300 differences, echo run only
     - trace compare
     - The first is a tap write of ``u_tap_ram2`` port B, address 0x08, at
       958,477 ns. The bench checks only taps 0 to 5
   * - 12
     - all
     - ``fft_sequencer.sv:94``, ``tx_seen1`` set instead of cleared when a
       lone transmit swap expires
     - no difference
     - ``tx_expiry_mode0_first``
     - No chip run leaves a swap alone for 13,056 cycles. A probe bound to
       the sequencer saw no expiry in any of the eleven runs, and five in the
       FFT unit bench
   * - 24
     - all
     - ``sram_256x64.sv:49``, ``we`` stuck at 0 in ``read_pending`` of
       ``u_xtalk_feq.u_coef_ram0``
     - no difference
     - nothing
     - Equivalent in operation. The macro output changes only on a read, so
       loading ``rdata`` after a write loads the word it already holds
   * - 29
     - all
     - ``scan_mux.sv:11``, select of chain 4 stuck at 0
     - no difference
     - nothing
     - Not testable in the RTL. It shows only with ``test_mode`` high,
       where the chain end is a tie-low in the RTL and ``host_rx_data[4]``
       is 0 around the bench's test-mode resets
   * - 94
     - control
     - ``mac_lane.sv:71``, ``select_valid`` stuck at 1 in lane 0
     - no difference
     - nothing
     - Equivalent in operation. The extra loads fall in cycles where the
       sum is restarted by ``product_first`` or has been taken, and the
       update reads the operand only in the cycles where it loads anyway
   * - 97
     - control
     - ``fft_datapath.sv:143``, held ``frame[7]`` inverted
     - no difference
     - nothing
     - Equivalent in operation. The frame gate clocks the register only at
       a start or a frame end, so the hold path is taken only with
       ``scan_en`` high
   * - 103
     - control
     - ``mapper.sv:377``, count pass bit count 33 instead of 32
     - no difference
     - nothing
     - Equivalent in operation. Over the 16 bits of the count field the
       count stays above 10 either way, so no byte is asked for, and the
       next job loads 16
   * - 108
     - control
     - ``fft_sequencer.sv:126``, ``rx_seen1`` set instead of cleared when a
       lone receive swap expires
     - no difference
     - ``rx_expiry_mode0_first``
     - As mutant 12, for the receive swaps

The trace compare catches mutant 9, and the two expiry tests of the FFT unit
bench catch 12 and 108 (see Unit bench tests). The sign-off mutant check
counts only the chip bench, and only its run at a release decides it, so
neither of these changes its figures. The all-module draw stays at 24 of 30
against its bar of 26 and the check fails, while the control draw passes
with 16 of 20 against 14. Counted with the unit bench and the trace compare,
the draw would reach 26 of 30 and 17 of 20.

The other seven change no pin and no tap write in any run. Six of them are
equivalent in operation for the reasons above, and mutant 29 can only be
seen on a netlist, where the chain end is connected. None of them is proved:
the reasons are read from the RTL, and we did not check that a run reaches
the count pass load of mutants 2 and 103.


Unit bench tests
----------------

Besides their model rounds, the FFT and echo unit benches hold tests of the
way the two modes meet at a symbol boundary. The FFT bench runs them after
its three rounds with a converter model that keeps each mode's slot,
transmit index, receive index and halves. Mode 1 reaches every transmit
index 24 cycles before mode 0, the transmit read of mode m is
``conv_req[2 + m]`` in slot cycle 4 with ``tx_swap_m`` at the read of index
0, and the receive write is ``conv_req[m]`` in slot cycle 20 with
``rx_swap_m`` in the cycle after the write of point 511. A realign request
moves mode 0 to the other converter period at the next period boundary. In
the middle of a slot of mode 0 this cuts the rest of that slot and repeats a
period of mode 1, so mode 0 moves one slot (48 cycles) ahead of mode 1, and
at the start of a slot it moves one slot back. The echo bench runs its tests
after the run and the tap read-back, with ``RX_OFFSET`` written by the
bench.

Each test prints ``TEST name: PASS`` or ``FAIL`` with its own count, and the
bench fails if any test does. Every test passes on ``rtl/``. The rules behind
the checks are these:

- A job starts on the swaps of both modes at one boundary, which are less
  than half a symbol period (13,056 cycles) apart, both made while ``run``
  is set. A swap that the other mode does not match within that time starts
  no job and pairs with no later swap. Every such boundary gets exactly one
  job, its work halves are the inverse of the converter halves, and no
  converter access touches a half that a running job holds.
- A fill half swaps after a write of point 511 exactly when 512 or more
  points have been written into it since its last swap. No write goes into
  the half handed over at the last swap, and every receive symbol that
  starts after an ``RX_OFFSET`` write holds points 0 to 511 in order.
- Every launch sends the word of its own index from the drain half, the
  index advances by one a launch, and ``tx_swap_m`` pulses once in every
  symbol of mode m.

.. list-table::
   :header-rows: 1
   :widths: 20 8 44 28

   * - Test
     - Bench
     - Stimulus
     - Fails on
   * - ``tx_run_between_swaps``
     - fft
     - ``run`` reaches the engine 5 cycles after the transmit swap of mode 1
       and 19 cycles before that of mode 0. Four boundaries follow, the last
       two with the swaps 48 and 72 cycles apart after a realign
     - RTL before b5bf25f. Each job pairs the swap of mode 0 with the swap
       of mode 1 of the next boundary, 26,088 cycles later
   * - ``rx_run_between_swaps``
     - fft
     - The same between the two receive swaps, with two boundaries after it
     - RTL before b5bf25f, failing in the same way
   * - ``rx_lone_swap``
     - fft
     - ``RX_OFFSET`` lowered by 2 between the two modes' receive points of one
       transmit index, so that mode 0 swaps alone and mode 1 jumps over
       index 543
     - RTL before b5bf25f. The next job starts on the swap of mode 1 and the
       lone swap
   * - ``rx_offset_lowered``
     - echo
     - ``RX_OFFSET`` from 89 to 32 between the two modes' receive points of
       transmit index 31, so that mode 0 reaches point 511 after 455 writes
       and mode 1 jumps over it
     - RTL before b5bf25f. Mode 0 swaps after 455 writes
   * - ``rx_offset_raised``
     - echo
     - ``RX_OFFSET`` raised by 8 at 30, 120, 207 and 330 cycles and by 16 at
       207, 400, 550 and 700 cycles after the receive swaps, from 32 to 128
     - RTL before b5bf25f. Both modes swap again 8 or 16 slots after their
       swaps
   * - ``realign_random``
     - echo
     - Ten realigns 2,000 to 26,000 cycles apart, from a fixed generator
     - RTL before b5bf25f. At each realign the cut mode sends the word of
       the index before again
   * - ``realign_at_swap``
     - echo
     - A realign at each of the eight period boundaries within two slots
       before and after the transmit swap of either mode, 16 trials
     - RTL before b5bf25f. At the boundary 8 cycles after the swap
       ``tx_swap`` pulses twice and the drain half goes back, at 16 cycles
       before it the swap is skipped, and every trial repeats a word of the
       cut mode
   * - ``tx_expiry_mode0_first``
     - fft
     - ``run`` reaches the engine between the transmit swaps of one
       boundary, so that mode 0 swaps alone and its flag expires. A realign
       in the middle of a slot of mode 0 then puts mode 0 24 cycles ahead of
       mode 1 for the three boundaries that follow
     - Mutant 12. Every job starts on the swap of mode 0 alone, 26,088
       cycles after the last swap of mode 1, and the test ends with 306
       errors
   * - ``rx_expiry_mode0_first``
     - fft
     - The same between the two receive swaps
     - Mutant 108, failing in the same way with 303 errors

The FFT bench takes 6 s in the simulator and the echo bench 37 s for the
three sizes (about 1.4 million cycles at each size). Verilator gives the
same results, and both builds are free of warnings. We also ran the tests on a copy of the RTL with the transmit
read moved to slot cycle 4, the 512-point rule in the residual unit and a
sequencer that drops a swap of one mode after its second strobe without a
swap of the other. All seven pass there, and each test fails with only its
own part of that copy taken back. Each expiry test fails on a copy of
``rtl/`` with its mutant, in both simulators, and the other test passes there.
Both mutants pass the earlier tests, because there mode 1 swaps first after
each lone swap, and its swap replaces the wrong flag.
