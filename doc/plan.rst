Sourwood-DMT plan
=================

Sourwood-DMT is a two-mode DMT telemetry modem for a wireline logging cable.
It runs full duplex on two modes of the seven-conductor cable, with 512-point
symbols, a 32-sample cyclic prefix on each mode and up to 10 bits per tone.
The chip is one flat design in IHP SG13G2 with a pad ring, clocked at
115 MHz, with twelve SRAMs in an L-shaped core.

Payload enters and leaves on a byte-wide host port. Configuration, tables and
status go over a daisy-chained register ring that also serves the logging
tool's other chips. The converter port connects one ADC and one DAC, which
the two modes use in turn.

Everything seen at the pins and through the ring is specified in
`Sourwood-DMT interface <interface.rst>`_. The exact arithmetic and timing of
each unit is in the unit notes:

- `Echo canceller and equalizer <units/echo.rst>`_
- `FFT engine <units/fft_engine.rst>`_
- `Symbol units <units/symbol.rst>`_
- `Clocks, resets, host port, ring and registers <units/infrastructure.rst>`_
- `Clock gating <units/clock_gating.rst>`_
- `Floorplan, pad ring, power grid and placement <units/floorplan.rst>`_


Function
--------

Every 48 cycles of ``clk`` each mode sends one sample and receives one. A
symbol of 544 samples (512 points and the prefix) therefore takes 26,112
cycles per mode, or 227 us. The transmit and receive paths of both modes run
at this rate all the time, and the chip sends mid-scale until software sets
``CTRL.run``.

Transmit path:

- The mapper takes payload bytes from the host transmit FIFO and places them
  on the tones of both modes, using each tone's bit count and gain from the
  bit table of that mode.
- The FFT engine runs an IFFT on each mode's transmit buffer.
- The converter port reads the time samples, inserts the prefix and drives
  the DAC.

Receive path:

- The converter port captures every ADC word, prefix included, and hands it
  to the echo canceller.
- Four MAC lanes subtract the echo of both transmit modes from each receive
  mode and run a 16-tap time-domain equalizer (TEQ). The update lane adapts
  the echo taps by delayed LMS.
- The residual unit drops the prefix from the equalizer output and writes the
  remaining 512 samples into the receive buffer.
- The FFT engine transforms each mode's receive buffer.
- The crosstalk canceller applies a 2x2 complex matrix per tone across the
  two modes, which also acts as the frequency equalizer, and adapts it from
  its own decisions.
- The demapper decides each tone and pushes the payload bytes into the host
  receive FIFO.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Job
   * - Converter port
     - ``conv_port``
     - Slot counters, ADC capture and mode check, DAC launch with prefix
       insertion, transmit buffer reads, written flags
   * - Transmit history
     - ``echo_history`` x2
     - Last ECHO_TAPS + 2 DAC words of one transmit mode for the echo filter
   * - MAC lanes
     - ``mac_lane`` x4
     - Echo and TEQ multiply-accumulate, one tap memory each
   * - Update lane
     - ``lms_lane``
     - Delayed LMS update of the echo taps, tap clear sweep after reset
   * - Residual
     - ``residual``
     - Lane sums, residual per mode, prefix strip, receive buffer writes,
       latency monitor
   * - FFT engine
     - ``fft_engine``
     - Four 512-point transforms per symbol period, job sequencer, buffer
       ownership
   * - Symbol buffer port
     - ``sym_buf`` x4
     - Arbitration of one symbol buffer between the converter side and the
       engine side
   * - Crosstalk canceller and FEQ
     - ``xtalk_feq``
     - Per-tone 2x2 complex canceller with decision-directed update
   * - Mapper, demapper
     - ``mapper``, ``demapper``
     - QAM of up to 10 bits per tone with per-tone gain
   * - Bit table port
     - ``bit_table_port`` x2
     - Arbitration and clear sweep of one bit table for the ring and the
       symbol units
   * - Host port
     - ``host_port``
     - Byte-wide valid/ready on ``hclk``, asynchronous FIFOs of 16 entries
   * - Register ring
     - ``ring_port``, ``regs``
     - Ring frames on ``rck``, handshake into ``clk``, registers and table bus
   * - Clocks and resets
     - ``clock_reset``
     - Reset synchronizers, ``conv_clk`` divider, test bypasses

The top module ``sourwood`` contains the pad ring and ``sourwood_core``. Every
kit cell that the RTL names sits inside a wrapper:

.. list-table:: Wrappers
   :header-rows: 1
   :widths: 30 30 40

   * - Wrapper
     - Kit cell
     - Use
   * - ``sram_512x64``, ``sram_256x64``, ``sram_256x32``, ``sram_dp_256x32``
     - The four SRAM macros
     - Memories, with the read output register
   * - ``clock_gate``
     - sg13g2_slgcp_1
     - Clock gates of register banks
   * - ``sync_2ff``
     - none (two flops)
     - Every synchronizer
   * - ``reset_bypass``
     - sg13g2_mux2_1, kept
     - Test bypass of each domain reset
   * - ``scan_mux``
     - sg13g2_mux2_1, kept
     - Scan chain end onto a ``host_rx_data`` pad
   * - ``scan_tie``
     - sg13g2_tielo, kept
     - Chain input of each ``scan_mux`` until the stitch moves it

The three kept wrappers are there for the flow. Synthesis folds a bypass
written as logic into the synchronizer output, which puts the raw ``rst_n``
on every flop reset, and it folds a multiplexer with a constant input into a
gate, which leaves the stitch nothing to connect. Lockup latches have no
wrapper, because the scan stitch places sg13g2_dllrq_1 itself.

Size and ECHO_TAPS
~~~~~~~~~~~~~~~~~~

The parameter ``ECHO_TAPS`` (T) of ``sourwood_core`` sets the number of echo
taps per path. It accepts 16 to 28, and we set it after the first synthesis
to the value that brings the cell count nearest the planned 32,000. No other
parameter is meant to be changed.

.. list-table:: Cells after synthesis, transmit histories of T + 2 entries
   :header-rows: 1
   :widths: 20 20 60

   * - ECHO_TAPS
     - Cells
     - Run
   * - 16
     - 45,667
     - ``runs/synth_echo_taps.rst``, round 3
   * - 24
     - 46,377
     - same
   * - 28
     - 46,798
     - same

T is 16. The echo taps live in the tap memories, so the parameter moves only
the transmit histories and a few compare constants. The design stays about
1.4 times the estimate, because the canceller, the update lane and the FFT
engine hold most of the registers and their multipliers are set by this plan.
The locked limits plan 64,000 cells, and the size check allows 1.5 times that.


Schedule
--------

Sample slots
~~~~~~~~~~~~

The divider in ``clock_reset`` counts 0 to 23 on every ``clk`` cycle and
makes ``conv_clk`` (clk/24, 208.7 ns). Each mode owns a 48-cycle slot that
starts at the ``conv_clk`` rising edge of its converter period, so mode 1 runs
24 cycles behind mode 0. In each converter period one ADC word and one DAC
word pass, both of the mode whose slot starts there. The slot position,
counted by the divider, decides the mode, and ``adc_mode`` is only checked
against it.

Within the slot of mode *m* the work is fixed to these cycles:

.. list-table:: Slot of mode m
   :header-rows: 1
   :widths: 20 80

   * - Slot cycle
     - Event
   * - 0 to 7
     - The two lanes of receive mode *m* read their eight TEQ taps (words 0
       to 7)
   * - 2
     - ``dac_data`` and ``dac_mode`` show mode *m*'s new word, held for 24
       cycles
   * - 8 to T+7
     - The lanes read echo taps 0 to T-1 (words 8 to T+7). The last address
       is loaded at cycle 23 for T = 16
   * - 14 to T+13
     - The update lane writes the updated echo taps, six cycles after each
       read
   * - 16
     - ADC word and flag of mode *m* are registered
   * - 20
     - The residual unit writes the previous slot's TEQ output into the
       receive buffer of mode *m*
   * - T+13
     - The residual register loads (cycle 29 for T = 16)
   * - T+14 to 47
     - The tap memories of mode *m* are free for one ring access
   * - 40
     - The converter port reads the next transmit sample from the transmit
       buffer of mode *m*

Lanes 0 and 1 serve receive mode 0 (paths tx0 to rx0 and tx1 to rx0), and
lanes 2 and 3 serve receive mode 1 on the later slot. Each lane does 8 TEQ
products and then T echo products, which is 24 of 48 cycles at 16 taps and 36
at 28.

Residual latency
~~~~~~~~~~~~~~~~

The residual latency is counted from the clock edge that loads the last echo
tap's address into the tap memory to the edge that loads the residual
register. It must be 9 cycles or fewer. We plan 6:

1. memory read,
2. operand register (the wrapper's output register),
3. product register,
4. accumulator,
5. one station on the 36-bit lane-sum bus,
6. sum and saturate into the residual register.

The ADC word has waited since cycle 16, so it never sets the latency. At
T = 28 the residual loads at cycle 41, and the limit of 9 would allow cycle
44, still inside the slot. The lane-sum buses get one station and no more.
The residual unit measures the latency on every sample and keeps the maximum
in the ring register ``LAT_MAX``.

Every 16x16 multiplier has a register on each side and nothing else in its
stage, because it takes about 6.8 ns of the 8.695 ns period at the slow
corner.

Prefix and symbol boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit sample index of a mode counts 0 to 543 over its slots. Indices 0
to 31 send time samples 480 to 511 (the prefix), and indices 32 to 543 send
samples 0 to 511.

The converter port strips nothing on the receive side, so the echo canceller
and the TEQ see all 544 samples. The receive index is the transmit index of
the same slot minus ``RX_OFFSET``, modulo 544. The residual unit drops receive
indices 0 to 31 from the TEQ output and writes the other 512 as points 0 to
511, one slot later at slot cycle 20. After point 511 it swaps the receive
halves of that mode, once 512 points have been written since the last swap. ``RX_OFFSET`` (0 to 543) therefore sets where the
receive symbol window sits against the transmit symbol, and software sets it
to the remote modem's symbol timing (see `Receive alignment`_).

Symbol jobs
~~~~~~~~~~~

Each symbol buffer has two halves of 256 words. The converter side fills or
drains one half while the engine works on the other, and the halves swap at
the symbol boundary of their mode. The sequencer in ``fft_engine`` runs two
jobs per symbol period:

- the transmit job: mapper (both modes), IFFT of mode 0, IFFT of mode 1,
- the receive job: FFT of mode 0, FFT of mode 1, crosstalk canceller (both
  modes), demapper (both modes).

A job starts once both modes have swapped the halves of its direction at one
symbol boundary, in either order. Which mode swaps first depends on the reset
release and on realignment, so neither swap alone marks the symbol. Each
realign moves the two modes' boundaries one slot further apart or closer
together, so the two swaps of one boundary are paired only when they come
less than half a symbol period apart. A swap that the other mode does not
match in that time starts no job, and a half that the converter has not
filled again since the last swap is not handed to the engine. Every later job
therefore still takes the halves of one boundary after ``run`` is set between
the two swaps or after an ``RX_OFFSET`` step that one mode takes before the
other.

Both jobs use the one FFT datapath in the order in which they ask for it, and
the transmit job goes first when they ask in the same cycle. Jobs start only
while ``CTRL.run`` is set. Clearing ``run`` forgets the swaps seen so far, so
after ``run`` is set again the first jobs wait for a fresh swap of both
modes. A job that is running when ``run`` is cleared completes. A transmit
half is marked written when its IFFT completes and unmarked when the
converter port has drained it, and the converter port sends mid-scale from a
half that is not marked. If the demapper still runs when the next receive
swap of either mode comes, it is aborted.

.. list-table:: Cycle budget per symbol period
   :header-rows: 1
   :widths: 30 22 48

   * - Step
     - Cycles
     - Source
   * - One transform
     - 4,715 to 4,716
     - FFT unit bench with the converter accesses at slot cycles 20 and 4
       (4,617 without them). Budget 5,000
   * - Crosstalk canceller
     - 2,062
     - Symbol unit bench with no lost grants. The plan had 1,600
   * - Mapper
     - 3,354 to 4,300
     - Symbol unit bench while the FIFO keeps up. Deadline 5,000
   * - Demapper
     - 5 to 6 per tone and 1 per byte
     - Symbol unit bench. Bounded by the host

The transmit job is the tighter of the two. In its worst case the mapper
runs to its deadline just after the receive job has taken the datapath, and
``ifft_done1`` then comes about 23,900 cycles after the later transmit swap,
within the 26,088 cycles before the earlier mode swaps again. The receive
transforms end at most 18,900 cycles after the later receive swap, which
leaves about 7,200 cycles for the canceller and the demapper. The derivation
is in `FFT engine <units/fft_engine.rst>`_ (Deadlines). The testbench
measures one symbol per mode every 26,112 cycles on the RTL (``workload``
run).

Payload rate
~~~~~~~~~~~~

One symbol stream runs over both modes: mode 0 tones 1 to 255, then mode 1
tones 1 to 255. At full loading this is 5,100 bits per symbol period. After
the 16-bit byte count the capacity is 635 bytes, or 2.80 MB/s at one symbol
per 227 us. The host port moves up to one byte per ``hclk`` cycle (25 MB/s),
so a host at full rate fills a fully loaded symbol in 635 cycles of ``hclk``
(25.4 us, about 2,920 ``clk`` cycles). The mapper deadline of 5,000 cycles
leaves room for that. The stream format and the deadlines are specified in
`Sourwood-DMT interface <interface.rst>`_.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Instance
     - Macro
     - Contents
   * - ``u_rx_buf0``, ``u_rx_buf1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Receive symbols of mode 0 and 1
   * - ``u_tx_buf0``, ``u_tx_buf1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Transmit symbols of mode 0 and 1
   * - ``u_coef_ram0``, ``u_coef_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Canceller rows 0 and 1, two complex coefficients per tone
   * - ``u_bit_ram0``, ``u_bit_ram1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Bit count and gain per tone, mode 0 and 1
   * - ``u_tap_ram0`` to ``u_tap_ram3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - TEQ taps (words 0 to 7) and echo taps (words 8 to T+7) of one lane

The symbol buffers, bit tables and tap memories are instantiated in
``sourwood_core``, with ``sym_buf`` and ``bit_table_port`` as the arbiters in
front of them. The coefficient memories are inside ``xtalk_feq``. A symbol
buffer word holds two complex points of 16-bit I and Q. Transform inputs are
in natural order and outputs in bit-reversed order, in place. BIST pins are
tied off, and ``A_DLY`` and ``B_DLY`` are tied high.

The 2P tap memory has no collision logic. Port A is read by the lane and port
B written by the update lane six cycles after the read of the same tap, so
the two ports never address one word in one cycle. After every reset of the
``clk`` domain each owner clears its memories with a 256-cycle sweep, and the
tables read zero afterwards (no tone carries data).


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 8.695 ns
     - Whole datapath, registers, clk side of the FIFOs and handshake
   * - ``conv_clk``
     - 208.7 ns
     - Generated from ``clk`` by the divider and forwarded on its pad. The
       converter port budgets are taken against it at the pin
   * - ``hclk``
     - 40 ns
     - Host side of the host FIFOs
   * - ``rck``
     - 100 ns
     - Ring shift registers and the local reset register

``clk`` is timed at the slow corner (1.08 V, 125 C) for setup and at the slow
and fast corners for hold, with 260 ps of uncertainty for setup and 50 ps for
hold. ``hclk`` and ``rck`` are asynchronous to ``clk`` and to each other.

The converter registers stay on ``clk`` and use phase enables. The ADC word
is captured 16 ``clk`` cycles after the ``conv_clk`` rising edge and the DAC
word launched 2 cycles after it, so both converter paths are multicycle
paths. The testbench holds them with assertions on the enable phases.

Crossings:

- host FIFOs: Gray-coded pointers through ``sync_2ff``,
- ring to ``clk``: a request/acknowledge handshake of synchronized levels
  with the data held,
- resets: asserted asynchronously and released through ``sync_2ff`` in each
  domain.

``rst_n`` resets every domain. Two bits of the ring-local register ``RESET``
in ``ring_port`` reset the ``clk`` domain alone and the ``hclk`` domain alone.
They are written on ``rck`` without the handshake, so a reset of the ``clk``
domain never cuts off the access that releases it. After its reset the
``clk`` side accepts a ring request only once it has seen the request low,
which keeps a request held across the reset from being replayed. The ``rck``
domain and the ``conv_clk`` divider are reset only by ``rst_n``, so a reset
of the ``clk`` domain alone keeps ``conv_clk`` running with its period and
duty and keeps the slot phase. The outcome of each reset at the ports is in
`Sourwood-DMT interface <interface.rst>`_.

Clock gating
~~~~~~~~~~~~

Register banks of 8 bits or more that load together on a rare enable are
clocked through ``clock_gate``. The RTL of release 2.1 holds 111 gates, and
synthesis infers 88 more in front of the SRAM output registers, so 7,466 of
the 8,629 registers are behind a gate.
Every gate is held open by ``scan_en`` in ``shift`` mode. Most RTL gates get
it through an input ``scan_en`` of their unit. The scan step moves the test
enable of every other gate (those of synthesis, of ``lms_lane`` and of the
bit table ports, tied low before) to ``scan_en``.
Synchronizers, the reset logic, the divider and the converter registers are
never gated. The list of gates is in `Clock gating
<units/clock_gating.rst>`_.


Operating modes
---------------

The chip has two timing modes:

- ``func``, with ``test_mode`` and ``scan_en`` low, and
- ``shift``, with both high, where the tester drives ``clk``, ``hclk`` and
  ``rck`` from one 25 MHz source.

In ``func`` the datapath starts idle after reset. Software loads the bit
tables, coefficients and TEQ taps over the ring, then sets ``CTRL.run``.
While ``run`` is clear the mapper and demapper leave the host FIFOs alone,
the DAC sends mid-scale and the LMS update is frozen. ``CTRL.lms_en`` enables
the echo tap update and ``CTRL.xt_en`` the canceller update.

Receive alignment
~~~~~~~~~~~~~~~~~

The chip does not search for the remote modem's symbol boundary. Software
finds it and writes ``RX_OFFSET``, which moves the prefix strip and the
receive half swap by whole samples. The chip captures no raw samples for
software, so the search runs on decoded data. The method we plan is:

1. The remote modem sends a known training payload, and software sets
   ``xt_en`` so that the FEQ follows the phase change of each trial offset.
2. Software steps ``RX_OFFSET`` over 0 to 543 in steps of 16 samples. At each
   step it waits three symbol periods and compares one symbol's payload from
   the host receive port with the training payload.
3. The offsets that give error-free symbols form a window as wide as the
   prefix less the shortened channel. Software repeats the scan in single
   steps around it and sets the middle of the window.

A change of ``RX_OFFSET`` takes effect at the next sample, so the receive
symbol in progress can be cut short or run long. Software discards its
payload. The method has not been run against the chip. The testbench sets
``RX_OFFSET`` to the known delay of its channel.

Mode flag check
~~~~~~~~~~~~~~~

A word whose ``adc_mode`` differs from the slot's mode is still taken as the
slot's mode, and ``STATUS.adc_flag_err`` is set. When the converter's flag
keeps disagreeing, software writes ``CTRL.realign``. At the next converter
period boundary this toggles which period belongs to mode 0, without touching
the divider. One slot of each mode is disturbed at that point, and the
outcome is listed in `Sourwood-DMT interface <interface.rst>`_.


Pads and pinout
---------------

The package is an 88-lead ceramic quad flat pack with 22 leads a side, and
the pinout is inherited from the previous part. The die has 81 pads:

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Side
     - Signal pads
     - Supply pads
   * - West
     - ``adc_data``, ``adc_mode`` (15)
     - 2 core pairs, 1 I/O pair
   * - South
     - ``dac_data``, ``dac_mode``, ``conv_clk`` (16)
     - 2 core pairs, 1 I/O pair
   * - East
     - ``hclk``, ``host_tx_data``, ``host_tx_valid``, ``host_rx_data`` (18)
     - 1 core pair, 1 I/O pair
   * - North
     - ``host_tx_ready``, ``host_rx_valid``, ``host_rx_ready``, ring (5),
       ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` (12)
     - 1 core pair, 1 I/O pair

Core supply pads face the arms of the L. The core ring follows the L, so a
core supply pad facing the notch would have no ring opposite it and its
current would have to cross the notch. The I/O supply pads and the converter
pads fill the positions that face the notch, and converter signals from those
pads run in the gap between the pad ring and the core, outside the notch.
Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, whose delay tables
reach the 10 pF board load. The pad-by-pad order is given in `Clocks, resets,
host port, ring and registers <units/infrastructure.rst>`_ (Pad ring) and the
board view in `Integration notes <integration.rst>`_.


Floorplan
---------

Size
~~~~

The outline follows from the SRAM area, the cell area and a starting
utilization of 52% of the L, where utilization is the area of cells and
macros over the area of the L. The notch is a sixth of the core square, so
the L is five sixths of it:

- L area = (cells + macros) / 0.52
- core side = sqrt(L area x 6 / 5)
- notch side = core side / sqrt(6)
- die side = core side + 2 x 360 um

Between the core and each die edge lie 360 um: 70 um of seal-ring offset,
70 um of bond pad, 180 um of pad cell and 40 um for the core ring and pad
routes.

The outline was fixed at RTL freeze from the measured cell area of the placed
trial netlist, 0.892 mm2 after scan and repair, which is 27% over the plan's
estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Plan, estimated cells
     - Measured at RTL freeze
     - As built
   * - Macros (twelve SRAMs, LEF sizes)
     - 1.271 mm2
     - 1.271 mm2
     - 1.271 mm2
   * - Cells after scan and repair
     - 0.70 mm2
     - 0.892 mm2
     - 0.894 mm2 placed
   * - L area
     - 3.79 mm2
     - 4.160 mm2
     - 4.160 mm2
   * - Core side
     - 2.133 mm
     - 2.234 mm
     - 2233.92 x 2233.98 um
   * - Notch side
     - 0.871 mm
     - 0.912 mm
     - 912.00 x 910.98 um
   * - Die side
     - 2.85 mm
     - 2.954 mm
     - 2,954 um
   * - Utilization of the L
     - 52%
     - 52%
     - 52.0% placed

The as-built outline is on the site and row grids. With the clock tree and
hold buffers the routed layout fills the L to 53.1%.

Between the corner cells each side of the pad ring has 2,314 um on the
present die, against 1,760 um for 22 pads of 80 um, so every gap between pads
holds an I/O filler.

The notch is the core's south-west corner. It is kept free of cells and
wires for the converter front end of the next revision, with a hard placement
blockage, routing blockages on Metal1 to TopMetal1 and no supply wire. The
rows stop 30.24 um short of it on both inner edges, and the core ring runs in
that band.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West arm, above the notch
     - ``u_rx_buf0`` (MX) and ``u_rx_buf1`` (R0) flush with the arm's east
       side, 10 um halos on their short ends, pin edges facing one channel
       that opens east. ADC capture registers along the west edge and above
       the buffers
   * - South arm, east of the notch
     - DAC side of the converter port at the south edge. ``u_tx_buf0`` (MX)
       and ``u_tx_buf1`` (R0) facing one channel that opens west into a
       routing column along the notch's east edge
   * - Inside corner
     - FFT engine, reached by the symbol buffer buses from west and south
   * - North-west
     - Tap memories as two mirrored pairs (lanes 0 and 1, lanes 2 and 3)
       with the lanes, update lane and residual between them
   * - East
     - Canceller and FEQ with ``u_coef_ram0`` and ``u_coef_ram1``, mappers
       with ``u_bit_ram0`` and ``u_bit_ram1``, host port at the east edge,
       ring port at the north edge

The west arm is 869 um wide and a 512x64 buffer is 784.48 um long, which
leaves 84.48 um at the west edge. This is why the buffers sit flush east with
short halos and the ADC registers also use the strip above them.

SRAMs are placed R0, MX, MY or R180 only. Each SRAM read output is registered
within about 150 um of its pins with no logic in between, since the 512x64
read takes 6.42 ns at the slow corner. SRAM clock pins are tapped about
0.5 ns ahead of the register leaves. This helps the read paths and the 0.85
to 1.05 ns input hold of the macros at the slow corner.

Signals route on Metal1 to Metal5, and on TopMetal1 between the grid's
stripes.

Bus plan
~~~~~~~~

Every bus over 1 mm gets stations by its length, and the bus plan reports its
width, stations, layers, repeaters and worst routed slack. The buses expected
over 1 mm are:

- the symbol buffer buses (64 bits each way) to the FFT engine around the
  notch's inside corner,
- the transmit samples from the south arm to the lanes in the north-west,
- the canceller's reads of the receive buffers.

The lane-sum buses are held to one station by the residual latency. The bus
plan of the routed layout is ``runs/bus_plan.rst``, written by ``make
bus-plan``. It lists 49 buses over 1 mm. None needs a station for its
length at 115 MHz, and the worst setup slack on them is +0.753 ns.


Power grid and IR drop
----------------------

The core runs from VDD/VSS at 1.2 V and the pads from IOVDD/IOVSS. The grid
is:

- a core ring of 10 um wires that follows the L,
- TopMetal1 stripes north-south and TopMetal2 stripes east-west, 6 um wide
  at a 75.6 um pitch over the L,
- Metal1 rails in the standard cell rows,
- Metal5 straps over each SRAM, crossing the macro's Metal4 supply pins.

No supply wire enters the notch.

Static IR drop must be 36 mV or less on each rail (3% of 1.2 V), with the
supply pads as the only sources, and every segment must stay within the
technology LEF's DC current density. The chip is one level, so the whole
36 mV belongs to it. Six VDD and six VSS pads feed the core ring from the
arms. The estimate in `Floorplan, pad ring, power grid and placement
<units/floorplan.rst>`_ gives about 27 mV for an assumed 200 mW of core
power, mostly along the longest stretch of ring between two core pads. The
drop has not been measured, and the power figure will come from the
testbench workload.


Test
----

Scan
~~~~

All flops are on eight scan chains, in on ``host_tx_data[7:0]`` and out on
``host_rx_data[7:0]`` while ``test_mode`` is high. Each chain leaves through
a kept ``scan_mux`` in ``sourwood``, whose chain input comes from a kept
``scan_tie`` until the stitch moves it to the chain's last flop. The chains
are stitched by placement region after global placement and kept within 10%
of each other in length, because the longest chain sets the test time ("ASIC
Implementation for Multiple Scan at Register Transfer Level" (2023),
section 2). A lockup latch is placed wherever a chain passes from one clock
tree to another, and no chain ends on the first stage of a synchronizer. The
placed trial netlist has chains of 947 to 948 flops and 6 lockup latches.

In ``test_mode`` every domain reset follows ``rst_n`` through its
``reset_bypass``, and the clock gates are held open by ``scan_en``. The
``shift`` constraints time the three clocks together at 40 ns, and every pad
is held to the host pads' timing (inputs up to 18 ns after the test clock and
held 2 ns, outputs valid 12 ns after it).

Verification
~~~~~~~~~~~~

Each unit has a bit-exact Python model in ``model/`` and a unit bench in
``tests/unit/`` that compares against it. The chip-level testbench
``tb/sourwood_tb.sv`` is self-checking and drives the chip only at its pins.
Its eleven runs pass on the RTL. The ``workload`` run measures the symbol
interval and reads ``LAT_MAX``, and gives the activity for power.
``make taps`` runs the workload at ECHO_TAPS 24 and 28, and ``make xcheck``
is the four-state check after reset. The runs are listed in `Verification
<verification.rst>`_, and the review findings are mapped to them in `Design
review <design_review.rst>`_.

Sign-off is the ``signoff`` command with the configuration in ``signoff/``.
The targets are:

- no setup or hold violation at the slow and fast corners, with extracted
  parasitics,
- residual latency of 9 cycles or fewer and one symbol per mode per 26,112
  cycles, both measured by the testbench on the RTL and on the netlist,
- a bus plan for every bus over 1 mm,
- static IR drop of 36 mV or less per rail, with the notch kept clear.

A check that has not passed stands in ``signoff/pending`` with its figure or
reason. The run of ``runs/signoff_full.rst`` passed every check, so the list
is empty.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed 1.0 database, so the signed-off
placement and routing stand and only the change is new.

- ``REVISION`` at the ring-local address 0xFF01 is served by ``ring_port`` on
  ``rck`` at once, like ``RESET``. It reads 0x11 ([7:4] major, [3:0] minor)
  with status 0 in any state of the ``clk`` and ``hclk`` domains, and a write
  ends with status 1 and changes nothing. Each bit is the net of one cell of a
  tie pair in the wrapper ``revision_code``, and both cells of every pair stay
  placed beside ``ring_port``.
- Spare cells stand in groups on a staggered grid over the placed logic,
  300 um apart along lines 150 um apart with alternate lines offset by
  150 um, outside the notch and within 150 um of logic. A group holds two
  inverters, a NAND2, NOR2, AOI21, MUX2, XOR2, a drive-4 buffer, a scan flop
  and a tie pair, about 160 um2. At about 64 groups that is about 1% of the
  cell area. Inputs are tied, outputs open, and the flop is on no chain.
- The forwarded ``conv_clk`` leaves the divider register through a clock
  buffer beside it and a repeater halfway to the south pad, because about
  2.2 mm of wire alone would set a slew of about 1 ns at the pad.
- The ECO copies only the changed cones of the new synthesis into the
  database, puts new cells into fill-only spans with no Metal1 or Via1 of
  another net, routes again the nets whose pins changed or that cross a new
  cell, and repairs timing with the margins of 1.0 (0.4 ns setup, 0.15 ns
  hold). The sign-off of 1.1 holds placement, pins, pin order and outline to
  the 1.0 database.

Release 2.0
-----------

Release 2.0 adds a memory built-in self-test (MBIST) of the twelve SRAMs and
is laid out anew from ``rtl/`` with the floorplan of release 1.x: the same
outline, notch, pad ring and pinout, macro places and orientations, power
grid, clocks and modes. ``REVISION`` reads 0x20. What software sees is in
`Sourwood-DMT interface <interface.rst>`_ (Memory self-test), and the tester's
sequence in `Integration notes <integration.rst>`_ (Memory self-test).

Structure
~~~~~~~~~

- ``memtest`` is the sequencer on ``clk`` beside ``regs``. A cycle counter
  from the starting write sets the schedule, and an element, step and
  address counter makes one operation a cycle. The command register carries
  17 bits (hold, enable, read, write, masked, background, polarity, port and
  the 9-bit address) to four branches.
- ``memtest_station`` carries the command out and the fail bits back on one
  branch. The north-west (tap memories), west (receive buffers) and south
  (transmit buffers) branches run 1.0 to 1.6 mm from ``regs`` in the 1.x
  placement and get one station each way. The east branch (canceller
  coefficients and bit tables) runs 0.5 to 1.0 mm and gets none.
- ``memtest_collar`` sits beside each memory wrapper, the two coefficient
  collars inside ``xtalk_feq`` with their memories. It registers the command,
  drives the BIST pins from registers, carries the expected word along with
  each read for the two cycles until the wrapper's read register holds the
  data, and keeps a sticky fail bit. Data, mask and expected word repeat every
  two bits, so one odd and one even register drive each 32- or 64-bit bus.
- The fail bits return through the stations. ``memtest`` delays the east
  bits by two cycles, so every memory's bit arrives 8 cycles after its
  operation left the command register, and an 8-deep history of the issued
  operations gives the address, element and port of the first failure.
- Every wrapper ties its BIST clocks to the net of its functional clocks,
  holds its functional requests low while the collar's hold is set, and loads
  its read register on a BIST read as on a functional one. The tap memory
  wrapper has a port-B read register for the test. Each BIST enable pin is
  the collar's enable register AND NOT ``test_mode``.
- The MBIST flops sit behind 16 clock gates (one in ``memtest``, one for each
  station and one in each collar), which open only while a command or its
  hold passes, so the workload's power rises by little more than their
  leakage.

Schedule
~~~~~~~~

Counted from the edge that starts the test, the command register carries the
hold from cycle 0, the enable from cycle 14 and the 17,664 operations from
cycle 16. After the last operation the enable stays two idle cycles and the
hold eight more, which covers the 8-cycle return of the last result. The test
ends at cycle 17,696, three cycles after the hold has left the farthest
memory, and the clear sweeps of the owners start at that edge. At each
memory this gives the hold at least two cycles before the enable rises, two
idle cycles before the first and after the last operation, and the hold at
least eight cycles after the enable falls, against the datasheet's one quiet
cycle on each side of an enable change.

Timing and test
~~~~~~~~~~~~~~~

The BIST pins are registered at the collar and timed in ``func`` against
``clk`` at the macro's BIST clock, which is the functional clock net. The
enable pins have no timing arc in the kit's Liberty, so the quiet cycles are
held by the schedule and checked by an assertion in the testbench's memory
models on every run. No new timing exception was needed. The MBIST flops are
scan flops on the eight chains like any other. In ``shift`` and ``capture``
the enables are held low by ``test_mode``, so the macros stay on their
functional pins, and the capture simulation masks 704 read data registers
(576 as before and the 128 port-B registers).
