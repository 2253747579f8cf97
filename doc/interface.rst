Sourwood-DMT interface
======================

Sourwood-DMT connects to one ADC and one DAC through the converter port, to a
host through a byte-wide port on ``hclk``, and to the tool's other chips
through the register ring on ``rck``. This note gives what is seen at these
pins and through the ring, with the outcome wherever two requests can meet on
one address or resource. The arithmetic inside the units is in the unit notes
of `Sourwood-DMT plan <plan.rst>`_.


Ports
-----

All budgets are at the pin, against the rising edge of the clock named. Every
output drives a 10 pF board load, and every input is driven by the
equivalent of sg13g2_buf_4.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Timing
   * - ``clk``
     - in
     -
     - 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - none
     - Active low, asynchronous. Release is synchronized in each domain
   * - ``test_mode``, ``scan_en``
     - in
     - none
     - Held low in ``func``, high in ``shift``
   * - ``conv_clk``
     - out
     - ``clk``
     - clk/24 (208.7 ns), high for 12 ``clk`` cycles and low for 12
   * - ``adc_data[13:0]``, ``adc_mode``
     - in
     - ``conv_clk``
     - Valid from 95 ns after the rising edge until the next rising edge
   * - ``dac_data[13:0]``, ``dac_mode``
     - out
     - ``conv_clk``
     - Valid 105 ns before the next rising edge, held until 2 ``clk`` cycles
       after it
   * - ``hclk``
     - in
     -
     - 25 MHz (40 ns)
   * - ``host_tx_data[7:0]``, ``host_tx_valid``, ``host_rx_ready``
     - in
     - ``hclk``
     - Arrive up to 18 ns after the edge, held 2 ns after it
   * - ``host_tx_ready``, ``host_rx_data[7:0]``, ``host_rx_valid``
     - out
     - ``hclk``
     - Valid 12 ns after the edge (output delay 28 ns)
   * - ``rck``
     - in
     -
     - 10 MHz (100 ns)
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - ``rck``
     - Arrive up to 45 ns after the edge
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - ``rck``
     - Output delay 50 ns

``hclk`` and ``rck`` are asynchronous to ``clk`` and to each other. Clock
uncertainty is 260 ps for setup and 50 ps for hold on every clock.

In ``shift`` mode the tester drives ``clk``, ``hclk`` and ``rck`` from one
25 MHz source. Every input then arrives up to 18 ns after the test clock and is
held 2 ns, and every output is valid 12 ns after it. Scan chain *i* enters on
``host_tx_data[i]`` and leaves on ``host_rx_data[i]``.


Converter port
--------------

Words and timing
~~~~~~~~~~~~~~~~

ADC and DAC words are 14-bit two's complement, with mid-scale at 0. Every
``conv_clk`` period carries one ADC word and one DAC word, both for the same
mode, and the modes take the periods in turn. ``dac_mode`` gives the mode of
the period, and the ADC must send the word of that mode with ``adc_mode`` set
to it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Clk cycles after the ``conv_clk`` rising edge
     - Event
   * - 0
     - Start of the slot of the period's mode
   * - 2
     - ``dac_data`` and ``dac_mode`` change to the period's word. They hold
       for 24 cycles, so the DAC samples the word at the next rising edge
   * - 16 (139 ns)
     - ``adc_data`` and ``adc_mode`` are captured

Against the port budgets this leaves 44 ns of setup margin for the ADC word
(139 ns against 95 ns) and about 80 ns for the DAC word.

``conv_clk`` is low during ``rst_n``. Its first rising edge comes on the
third ``clk`` edge after the release and starts a period of mode 0, and
``dac_mode`` alternates from then on. During a reset of the ``clk`` domain
alone ``dac_data`` and ``dac_mode`` are 0, while the divider keeps running,
so ``conv_clk`` keeps its period and duty and the slot phase is kept. That
reset does clear the realign flip (below), so mode 0 returns to the periods
it had after ``rst_n``.

Symbol order
~~~~~~~~~~~~

Each mode sends 544 words per symbol, so a symbol takes 26,112 ``clk`` cycles.
Word *s* of a symbol (0 to 543) is time sample 480 + *s* for *s* < 32 (the
cyclic prefix) and time sample *s* - 32 otherwise. Time sample *n* is I of
the IFFT output point at buffer position bitrev9(*n*), saturated to 14 bits.
While ``CTRL.run`` is clear every DAC word is 0. A mode also sends 0 for a
whole symbol when the IFFT of its half had not completed when the symbol
started, because the converter port sends data only from a half whose
written flag is set. After a reset the first word that can carry data is
word 0 of a symbol.

On the receive side every ADC word is used. The receive index of the word
captured in a slot is the transmit index of the same slot minus ``RX_OFFSET``,
modulo 544. Receive indices 0 to 31 are the prefix and are dropped after the
TEQ. The others become points 0 to 511 of the receive symbol.

Mode flag
~~~~~~~~~

The slot position decides the mode of an ADC word. When ``adc_mode`` differs
from the mode of the period, the word is still used as that mode's sample and
the sticky bit ``STATUS.adc_flag_err`` is set. The check also applies in the
first periods after a reset of the ``clk`` domain, so
``STATUS.adc_flag_err`` can be set there.

Writing 1 to ``CTRL.realign`` toggles the realign flip F at the next
converter period boundary, which moves mode 0 to the other converter period.
The divider is not touched, so ``conv_clk`` does not change. At that boundary
one mode's slot ends after 24 cycles and the other mode repeats the second
half of its slot. The outcome is:

- the cut slot loses its residual, and the next slot writes the previous TEQ
  output a second time,
- no echo tap is updated twice,
- the transmit indices advance once per launch as before, and every launch
  sends the word of its own index, so the transmit symbols keep their length.

F is cleared by every reset of the ``clk`` domain.


Host port
---------

Protocol
~~~~~~~~

Both directions use valid/ready on ``hclk``. A byte moves at a rising edge of
``hclk`` where valid and ready are both high. Valid must not wait for ready.
Once the chip asserts ``host_rx_valid`` it holds it and ``host_rx_data``
stable until the byte is taken, unless a reset empties the FIFO first.

Each direction has an asynchronous FIFO of 16 entries with Gray-coded
pointers. A byte written on one side is seen on the other after 2 to 3 edges
of the reading clock, so ``host_tx_ready`` can stay low for a few cycles after
an entry was freed, and ``host_rx_valid`` can rise a few cycles after a byte
was written. No byte is lost or repeated in either case. ``host_rx_data`` is 0
while ``host_rx_valid`` is low.

- ``host_tx_ready`` is low while the transmit FIFO is full. The host holds
  its byte until ready.
- When the transmit FIFO is empty the mapper waits for bytes up to the mapper
  deadline (below).
- When the receive FIFO is full the demapper waits, up to the next receive
  swap (below).
- ``host_rx_valid`` is low while the receive FIFO is empty.

While ``CTRL.run`` is clear nothing reads the transmit FIFO or writes the
receive FIFO. The host can then write 16 bytes before ``host_tx_ready`` drops,
and no byte comes out.

Symbol stream
~~~~~~~~~~~~~

The mapper builds one bit stream per symbol period across both modes, in this
tone order: mode 0 tones 1 to 255, then mode 1 tones 1 to 255. A tone carries
*b* bits from its bit table entry (0 to 10), and tone 0 never carries any. The
stream has B bits, the sum of *b* over both tables.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Stream bits
     - Contents
   * - 0 to 15
     - Payload byte count N, LSB first
   * - 16 + 8j to 23 + 8j
     - Payload byte j (0 to N-1), LSB first
   * - 16 + 8N to B-1
     - 0

The capacity is P = floor((B - 16) / 8) bytes per symbol period, or 0 when B
is below 16, and every byte starts on a byte boundary of the payload field.
Bits of a tone are taken LSB first, ceil(b/2) for the I axis and then
floor(b/2) for the Q axis. The mode and tone order is fixed, so both modems
must hold the same bit tables.

The mapper takes bytes from the transmit FIFO until it has P. The demapper
reads N from the first 16 bits and pushes bytes 0 to N-1 into the receive FIFO
in order. A count above P, which only a corrupted symbol can carry, is cut to
P. The mapper and demapper start only at a job start, so a symbol never
carries part of another symbol's payload. A job starts once both modes have
swapped their halves at one symbol boundary, in either order, and only while
``CTRL.run`` is set. The two swaps of one boundary are less than half a symbol
period (13,056 ``clk`` cycles) apart, and a swap that the other mode does not
match within that time starts no job. After ``run`` is set the first jobs wait
for the next swap of both modes.

Deadlines and status
~~~~~~~~~~~~~~~~~~~~

- Mapper deadline: when the transmit FIFO runs empty, the mapper waits until
  5,000 ``clk`` cycles after the start of the transmit job. It then takes no
  more bytes for this symbol, fills the rest with 0, writes N as the number of
  bytes actually taken and sets ``STATUS.tx_underrun``. A host that pauses
  therefore gets short symbols, and the far end receives exactly the bytes
  that were sent.
- Receive overflow: when the receive FIFO stays full, the demapper waits until
  the next receive swap of either mode. It then drops the rest of the symbol's
  bytes and sets ``STATUS.rx_overflow``. The bytes already pushed stay in the
  FIFO in order.

A transmit half is marked written when its IFFT completes and unmarked once
the converter port has drained it, so a half is sent exactly once. Note that
an idle host sets ``tx_underrun`` on every symbol while ``run`` is set.


Register ring
-------------

Frames
~~~~~~

The ring carries 64-bit frames on ``ring_in_data``, MSB first, with
``ring_in_frame`` high during bit 63. Frames may follow each other without a
gap, one every 64 ``rck`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Values
   * - 63:60
     - cmd
     - 0 idle, 1 write, 2 read, 3 response. Other values are forwarded
       unchanged
   * - 59:56
     - hop
     - Number of chips still to pass
   * - 55:54
     - status
     - 0 ok, 1 error, 2 busy. Set in a response. A request's status is not
       read
   * - 53:48
     - 0
     - Sent as 0. Passed on unchanged, in a response too
   * - 47:32
     - address
     -
   * - 31:0
     - data
     - Write data, or read data in a response

``ring_out_data`` and ``ring_out_frame`` are ``ring_in_data`` and
``ring_in_frame`` delayed by 128 ``rck`` cycles. A frame changes on its way
only in these cases:

- A write or read with hop not 0 leaves with hop decreased by 1.
- A write or read with hop 0 is executed and leaves as cmd 3 with its status,
  and a read carries the read data.
- Idle, response and unknown frames pass unchanged.

Execution and status
~~~~~~~~~~~~~~~~~~~~

Addresses 0xFF00 to 0xFFFF are local to ``ring_port`` and are served on
``rck`` at once. All other addresses cross into the ``clk`` domain through the
handshake. A frame is decoded in the ``rck`` cycle after its last bit has
arrived. Its response is composed 63 cycles later, one cycle before the
frame starts to leave, and the ``clk`` side must have acknowledged the
access, as seen on ``rck``, before that cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Case
     - Status
     - Outcome
   * - Access completed in time
     - 0
     - A read carries the data. A write carries its own data back
   * - ``clk`` side not finished in time
     - 2
     - The access completes later. A write takes effect and a read's data is
       lost
   * - An earlier access still holds the handshake
     - 2
     - The access is not executed
   * - ``clk`` domain in reset, or reset during the access
     - 1
     - Nothing reaches the registers
   * - Unmapped address, write to a read-only register, ``RX_OFFSET`` above
       543, local address other than 0xFF00 and 0xFF01
     - 1
     - Nothing changes

A read that does not end with status 0 carries data 0. The longest wait on
the ``clk`` side is a table access during a clear sweep, about 260 cycles
(2.3 us), and the handshake adds about 5 ``rck`` cycles. This is well inside
the 63 ``rck`` cycles (6.3 us), so status 2 is not expected while ``clk`` runs
at its specified rate.

Registers
~~~~~~~~~

Access types: RO read only, RW read and write, W1C write 1 to clear, W1T
write 1 to toggle, WC any write clears.

.. list-table:: Ring-local register (``rck``, reset by ``rst_n`` only)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0xFF00
     - RESET
     - RW
     - 0
     - bit 0 holds the ``clk`` domain in reset, bit 1 holds the ``hclk``
       domain in reset. Other bits are ignored and read 0
   * - 0xFF01
     - REVISION
     - RO
     - 0x21
     - [7:4] major and [3:0] minor release number. Other bits read 0

The local registers answer with status 0 in any state of the ``clk`` and
``hclk`` domains, since ``rck`` logic is reset only by ``rst_n``. A read of
``REVISION`` returns 0x21 (release 2.1; 0x20 in release 2.0, 0x11 in releases 1.1 and 1.2) with status 0 while either domain is held in reset,
in the first cycle after either reset ends, and during traffic on the host and
converter ports. A write to ``REVISION`` ends with status 1, carries its own
data back like any write, and changes nothing.

``REVISION`` is new in release 1.1. Release 1.0 answers a read of 0xFF01 with
status 1 and data 0, like any local address other than 0xFF00, so software
tells the two releases apart by the status alone. Each bit of ``REVISION``
comes from one of a pair of placed tie cells, one high and one low, so a later
metal-only change can set another value by moving one connection a bit.

.. list-table:: Core registers (``clk``)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x5D7A
     -
   * - 0x0001
     - CTRL
     - RW
     - 0
     - bit 0 run, bit 1 lms_en, bit 2 xt_en, bit 3 realign (W1T of F, reads
       0)
   * - 0x0002
     - STATUS
     - W1C
     - 0
     - bit 0 adc_flag_err, bit 1 tx_underrun, bit 2 rx_overflow. Sticky
   * - 0x0003
     - LMS_MU
     - RW
     - 0
     - [4:0] right shift of the echo tap update
   * - 0x0004
     - XT_MU
     - RW
     - 0
     - [4:0] right shift of the canceller update
   * - 0x0005
     - FFT_SCALE
     - RW
     - 0x1FF
     - [8:0] bit s halves the result of receive FFT stage s
   * - 0x0006
     - IFFT_SCALE
     - RW
     - 0x1FF
     - [8:0] bit s halves the result of transmit IFFT stage s
   * - 0x0007
     - RX_OFFSET
     - RW
     - 0
     - [9:0] receive window offset, 0 to 543. A write is refused when the
       whole word is above 543
   * - 0x0008
     - LAT_MAX
     - WC
     - 0
     - [3:0] largest residual latency seen on either mode, in ``clk`` cycles,
       saturating at 15
   * - 0x0009
     - ECHO_TAPS
     - RO
     - 16
     - number of echo taps per path (the parameter ``ECHO_TAPS``)
   * - 0x000A
     - MEMTEST_CTRL
     - W
     - 0
     - bit 0 start: a write with bit 0 set starts the memory self-test
       unless it is refused (Memory self-test). Reads 0
   * - 0x000B
     - MEMTEST_STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 done, bit 2 pass, [27:16] fail bit of memory 0 to
       11
   * - 0x000C
     - MEMTEST_FAIL
     - RO
     - 0
     - first failure of the last test: [8:0] address, [12:9] march element
       (0 to 12), bit 13 port (0 port A or the single port, 1 port B),
       [19:16] memory number, bit 31 valid

Bits outside the fields listed are ignored by a write and read 0.

The three ``MEMTEST`` registers are new in release 2.0. A write to
``MEMTEST_STATUS`` or ``MEMTEST_FAIL`` ends with status 1 and changes
nothing, as for the other read-only registers.

Tables
~~~~~~

Tables read 0 after every reset of the ``clk`` domain, because each owner
clears them with a 256-cycle sweep. A ring access that arrives during the sweep
waits for it to end. Otherwise a table access takes 4 ``clk`` cycles for the
bit tables and canceller coefficients, and under 48 (51 for a read) for the
tap memories.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Address
     - Table
     - Word
   * - 0x1000 + 0x100 l + a
     - Tap memory of lane l (0 to 3), word a
     - 32 bits. Words 0 to 7 are TEQ taps 8(l mod 2) to 8(l mod 2)+7 of
       receive mode l/2, in Q1.14 in bits [15:0]. Words 8 to 8+T-1 are echo
       taps 0 to T-1, of which the filter uses bits [31:16] (Q1.15)
   * - 0x2000 + 0x100 m + k
     - Bit table of mode m, tone k
     - [3:0] bits on the tone (0 to 10; the mapper, demapper and canceller
       take a larger value as 0, and a read returns it as written), [25:16]
       gain. On a tone with 9 or 10 bits the gain must not exceed 747
       (31 x gain below 23,170), or the transmit IFFT can saturate
   * - 0x3000 + 0x200 r + 2k + h
     - Canceller row r, tone k, half h
     - h = 0 holds C_r0 and h = 1 holds C_r1, each I in [15:0] and Q in
       [31:16], Q2.13

Lane l works on the path from transmit mode l mod 2 to receive mode l/2.


Memory self-test
----------------

From release 2.0 the twelve SRAMs carry a memory built-in self-test (MBIST)
that runs at speed on ``clk`` and is started and read through the register
ring. It reaches each memory through the macro's BIST pins, so the functional
address, data and control inputs of the macros are not tested by it.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - Number
     - Instance
     - Words
     - Ports tested
   * - 0 to 3
     - ``u_tap_ram0`` to ``u_tap_ram3``
     - 256 x 32
     - port A in phase 1, port B in phase 2
   * - 4, 5
     - ``u_rx_buf0``, ``u_rx_buf1``
     - 512 x 64
     - the single port, phase 1
   * - 6, 7
     - ``u_tx_buf0``, ``u_tx_buf1``
     - 512 x 64
     - the single port, phase 1
   * - 8, 9
     - ``u_coef_ram0``, ``u_coef_ram1``
     - 256 x 64
     - the single port, phase 1
   * - 10, 11
     - ``u_bit_ram0``, ``u_bit_ram1``
     - 256 x 32
     - the single port, phase 1

Memory *m* has fail bit *m* in ``MEMTEST_STATUS`` (bit 16 + *m*) and number
*m* in ``MEMTEST_FAIL``.

Algorithm
~~~~~~~~~

The test is March C- with two data backgrounds, followed by one masked-write
element. Bit *i* of the word written to or expected from address *a* is

    P(bg, pol, a)[i] = pol XOR (bg AND (i[0] XOR a[0]))

with bg 0 for the solid background and 1 for the checkerboard, and pol the
polarity of the march operation (0 for w0 and r0, 1 for w1 and r1). The
elements, in order, with their numbers as ``MEMTEST_FAIL`` gives them:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Element
     - Order
     - Operations at each address
   * - 0
     - up
     - w0, solid
   * - 1
     - up
     - r0, w1, solid
   * - 2
     - up
     - r1, w0, solid
   * - 3
     - down
     - r0, w1, solid
   * - 4
     - down
     - r1, w0, solid
   * - 5
     - up
     - r0, solid
   * - 6 to 11
     - as 0 to 5
     - the same operations with the checkerboard background
   * - 12
     - up
     - read P(1, 0, a); masked write of P(1, 1, a); read all ones

In the masked write, bit *i* is written where i[0] equals a[0] and masked
(kept) where it does not: even words mask the odd bits and odd words the even
bits, so every column is both written and masked in the element. Since the
word held before it is P(1, 0, a), the written bits become 1 and the masked
bits are already 1, so the last read expects all ones. A bit written where it
should be masked reads 0, and so does a bit that is not written where it
should be.

"Up" runs the addresses from 0 to the last, "down" from the last to 0. Each
operation takes one ``clk`` cycle, and the operations of one address follow
each other in consecutive cycles. The test runs two phases on one stream of
operations:

- Phase 1 runs elements 0 to 12 over addresses 0 to 511 on all twelve
  memories, the tap memories on port A. A 256-word memory is idle at
  addresses 256 to 511, so it sees each element's addresses in the same order
  as a 512-word memory does. Phase 1 takes 23 x 512 = 11,776 cycles.
- Phase 2 runs elements 0 to 12 over addresses 0 to 255 on port B of the four
  tap memories, while the other eight memories are idle. It takes
  23 x 256 = 5,888 cycles.

A memory fails when a read returns a word that differs from the expected word
in any bit. Every read of every phase is compared.

Run time
~~~~~~~~

A test takes exactly 17,696 ``clk`` cycles: ``MEMTEST_STATUS.busy`` rises at
the ``clk`` edge that executes the starting write, and 17,696 edges later
busy falls and done rises at the same edge. At 115 MHz a test takes 153.9 us.
A ring access that reads ``MEMTEST_STATUS`` sees busy or done, never both.

At the pins of every memory the test is seen the same way, shifted by the
memory's distance from the sequencer. Its BIST enables (both of them at a tap
memory) are high for exactly 17,668 consecutive cycles: 2 cycles without any
access, the 17,664 cycles of the two phases, and 2 cycles without any access.
Phase 2 follows phase 1 in the next cycle. In each of the 17,664 cycles the
memory performs the operation of the stream, or none where it is idle
(addresses 256 to 511 of a 256-word memory, and phase 2 at a memory other than
a tap memory). The rest of the 17,696 cycles is spent carrying the stream to
the memories and the results back.

Outcomes
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Case
     - Status
     - Outcome
   * - Write of ``MEMTEST_CTRL`` with bit 0 set, while ``CTRL.run`` is
       clear, no table clear sweep runs and no test runs
     - 0
     - The test starts: busy is set, and done, pass, the fail bits and
       ``MEMTEST_FAIL`` are cleared
   * - The same write while ``CTRL.run`` is set, while any table clear sweep
       runs (after a ``clk`` domain reset or after a test), or while a test
       runs
     - 1
     - Refused: nothing starts, and the result of the last test is kept
   * - Write of ``MEMTEST_CTRL`` with bit 0 clear
     - 0
     - Nothing happens
   * - Read or write of ``CTRL`` while a test runs
     - 1
     - Refused: a read carries 0, a write changes nothing
   * - Read or write of any table address while a test runs
     - 1
     - Refused: a read carries 0, a write changes nothing, and no memory is
       touched
   * - Any other register while a test runs
     - 0
     - Served as usual. ``MEMTEST_STATUS`` reads busy
   * - End of a test
     - --
     - Every memory holds test data, so the ``clk`` domain does what it does
       after its reset: the tap memories, bit tables and canceller
       coefficients are cleared by their owners' 256-cycle sweeps, which
       start at the edge where busy falls, and the written flag of every
       symbol buffer half is cleared. ``MEMTEST_STATUS`` holds done, pass and
       the fail bits, and ``MEMTEST_FAIL`` the first failure, until the next
       start or reset. A table access during these sweeps waits for them as
       after a reset
   * - Reset of the ``clk`` domain (RESET bit 0) during a test
     - --
     - The test ends at once: the memories go back to their functional pins
       in the same cycle, the result registers return to 0 and the sweeps
       run as after any ``clk`` domain reset
   * - Reset of the ``hclk`` domain (RESET bit 1) during a test
     - --
     - The test runs on, and its result is read afterwards
   * - ``rst_n`` during a test
     - --
     - As a reset of the ``clk`` domain, with every other domain reset too.
       The ring logic on ``rck`` has no reset of its own apart from
       ``rst_n``, so no reset of ``rck`` alone exists

A test may be started with ``CTRL.run`` clear only, and ``CTRL`` cannot be
written while it runs, so the modem sends 0 on the DAC for the whole test, and
the host FIFOs are neither read nor written by the mapper and demapper. Tables
and ``RX_OFFSET``, ``LMS_MU`` and the other registers written before a test
keep their register values, but the tables must be loaded again after it.

The ``clk`` domain reset that ends a test drops the BIST enables at once. It is
the one case in which the memories change between their functional and BIST
pins without the quiet cycles below; it ends the test, and the sweeps that
follow it clear every table, so no data written around that change is used.

First failure
~~~~~~~~~~~~~

``MEMTEST_FAIL`` holds the first failing read of the test, in the order in
which the operations were issued: its memory number, its port, its address
and its element. Where reads of two or more memories fail in the same
operation, the lowest memory number is given. Later failures set their
memories' fail bits in ``MEMTEST_STATUS`` but leave ``MEMTEST_FAIL`` as it is.
A test without a failure leaves ``MEMTEST_FAIL`` at 0, and the valid bit is
set whenever a fail bit is. ``pass`` is set at the end of a test with no fail
bit set.

Macro pins
~~~~~~~~~~

Each memory's BIST clock pins are on the net of its functional clock pins.
The kit's datasheet allows no read or write on either port in the cycle
before and the cycle after a change of ``A_BIST_EN`` or ``B_BIST_EN``. We
check it as follows, with each enable sampled at the rising edges of the
memory's clock: where an enable differs from its value at the edge before,
neither port's ``MEN`` nor ``BIST_MEN`` is high at that edge, at the edge
before or at the edge after. The
memory test keeps every memory free of accesses, functional or BIST, on both
ports, for at least one cycle before and after each change of either enable,
except at the ``clk`` domain reset above, by holding every functional request
to the memories low while a test runs and for the cycles around it. Each
enable pin is its collar's enable register AND NOT ``test_mode``, so in the
scan modes every macro stays on its functional pins whatever the scan state.

Each wrapper loads its read data register on a BIST read as it does on a
functional read, and the two-port tap memory wrapper has a 32-bit port B read
data register, loaded by port B's BIST reads. The 704 read data registers (576
as in release 1.2 and the 128 of port B) take unknown values in a scan capture.


Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_n``
     - Every domain, the divider and the ring. The ring output shows 128
       cycles of idle before the first forwarded frame
   * - ``clk`` domain alone (RESET bit 0)
     - Registers return to their reset values, the tables are cleared by the
       sweeps and the realign flip is cleared. The host side is held in reset
       with it, so both host FIFOs are emptied and ``host_tx_ready`` and
       ``host_rx_valid`` stay low until the ``clk`` domain is out of reset.
       The DAC sends 0 and core ring accesses get status 1. ``conv_clk``, the
       slot phase and the ring keep running. A memory self-test in progress ends at
       once (Memory self-test)
   * - ``hclk`` domain alone (RESET bit 1)
     - Both host FIFOs are emptied on both sides, and ``host_tx_ready`` and
       ``host_rx_valid`` stay low. The mapper sees an empty FIFO and the
       demapper a full one until the reset ends, so with ``run`` set
       ``STATUS.tx_underrun`` and ``STATUS.rx_overflow`` can be set. Core
       ring accesses are served as usual

A domain is held in reset while its RESET bit is 1. The reset is asserted at
once and released through the domain's own synchronizer after the bit is
written back to 0. The first transfer after release is handled as any other.
After a reset of the ``clk`` domain the ring request that was pending is not
replayed, because the ``clk`` side first waits to see the request low.


Contention
----------

These are the places where two requests can meet, with the outcome of each.

Tap memories
~~~~~~~~~~~~

- The lane reads port A at slot cycles 0 to T+7, and the update lane writes
  echo tap k on port B six cycles after its read. In any cycle the port B
  word is six taps behind the port A word, so the two ports never address one
  word in one cycle.
- Ring accesses are served only in slot cycles T+14 to 47 of the memory's
  receive mode, when both ports are idle. A ring read uses port A and a ring
  write port B.
- A ring write lands after the last update write of the slot and before the
  next read. It is never overwritten by an update computed from the old value,
  and the next update starts from the written value.
- A TEQ tap written by the ring is used from the next slot on, so one slot
  never mixes old and new taps.

Bit tables
~~~~~~~~~~

``bit_table_port`` serves the clear sweep first, then the ring, then the
canceller, the demapper and the mapper. The three units only read, so their
order is free. A ring write during a job is seen only for tones the job has
not yet read, and the mapper reads each table twice (once for the capacity and
once for the tones). A write while ``run`` is set can therefore corrupt the
symbol in progress at either end. Bit tables are written only while ``run``
is clear or between jobs.

Canceller coefficients
~~~~~~~~~~~~~~~~~~~~~~

``xtalk_feq`` reads a tone's coefficients, computes the update and writes them
back about 30 cycles later. A ring write to that tone inside this window is
lost when the row is updated. A row that is not updated (``xt_en`` clear, or no
bits on the tone in that mode) is not written back, so a ring write to it is
kept. Outside the window either order gives the written value. The canceller
samples ``xt_en`` and ``XT_MU`` when its step starts, after both receive FFTs
of the job, so a change applies from the next such step. Coefficients are
written with ``xt_en`` clear when the written value must stand.

Symbol buffer halves
~~~~~~~~~~~~~~~~~~~~

- Each buffer has one port. The converter side takes it at slot cycle 4
  (transmit) or slot cycle 20 (receive) of its mode and always wins. The
  engine side waits that cycle.
- The converter side uses the fill or drain half and the engine the other
  half, so they never touch the same word.
- On the engine side the sequencer gives each buffer to one unit at a time,
  in job order (FFT, canceller, demapper on the receive side, mapper and IFFT
  on the transmit side). The order is fixed, and no two units write one buffer
  in the same job step.
- The transmit and receive jobs share the one FFT datapath in the order in
  which they ask for it. A job keeps it for both of its transforms, and the
  transmit job goes first when both ask in the same cycle.

Host FIFOs
~~~~~~~~~~

A byte moves only when the FIFO has room or data, as seen by the side that
moves it, and a push into a full FIFO or a pop from an empty one is ignored. A
push and a pop at the same time on the two sides are both served. The full
and empty flags are seen late through the pointer synchronizers, which only
delays transfers.

Status bits
~~~~~~~~~~~

The STATUS bits are sticky until a ring write clears them. When an event and a
clearing write meet in one cycle, the event wins and the bit stays set.


Receive alignment
-----------------

``RX_OFFSET`` moves the receive symbol window against the transmit symbol by
whole samples. It must match the remote modem's symbol timing within the part
of the prefix that the channel does not use. Software finds it by the method in
`Sourwood-DMT plan <plan.rst>`_ (Receive alignment). A new value applies from
the next sample, so the receive symbol in progress can be cut short or run
long, and its payload is not valid. A receive half is handed to the engine
after point 511 only once 512 points have been written into it since it was
last handed over, so a step back over index 543 does not end the symbol early.
