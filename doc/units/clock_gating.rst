Clock gating
============

Register banks that load together on a rare enable are clocked through ``clock_gate``, the wrapper around
sg13g2_slgcp_1. Its ``enable`` drives GATE, ``test_enable`` drives SCE and ``gated_clk`` is GCLK. The latch in
the cell is transparent while ``clk`` is low, so the enable must settle before the rising edge at the gate's own
CLK pin. Static timing checks this as a clock gating setup check against that pin, which sees the clock earlier
than the flops behind the gate.

Every unit that holds a gate has an input ``scan_en``, wired from the ``scan_en`` port of ``sourwood_core`` to
``test_enable``. In ``shift`` mode ``scan_en`` is high and holds every gate open, so the gated flops shift with
their chain. The scan step inserts the kit's lockup latches by itself, so the RTL has no lockup latch wrapper.


Rules
-----

We gated a bank where all of the following hold:

- The bank is 8 bits or wider.
- Its enable is low for most cycles in traffic, not only while the datapath is idle.
- Every register behind the gate keeps exactly its old enable behaviour. The enable multiplexer leaves the data
  path only where the gate takes its place. Where one gate serves several load conditions, as in ``regs`` and the
  coefficient halves of ``xtalk_feq``, each register still picks its source or holds by its own condition.
- The enable is a register or a few gates behind registers. The longest enable path is ``advance`` in
  ``fft_datapath``, which passes through the symbol buffer arbiter.

Synchronizers, the reset logic, the ``conv_clk`` divider and the SRAM output registers are never gated in the RTL.
The converter port keeps its registers on ``clk`` with phase enables, because the multicycle paths of the
converter ports are written against them.


Gates
-----

The flop counts are taken from the synthesized netlist of the chip at ``ECHO_TAPS`` 16. The share of cycles
counts a symbol of 26,112 cycles in traffic, in which the four transforms hold the FFT datapath for about 18,900
cycles and the canceller job takes about 2,070.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 8 22

   * - Unit
     - Gate
     - Registers
     - Flops
     - Enable high
   * - ``echo_history`` (2)
     - ``u_shift_gate``
     - T + 2 transmit samples
     - 252 each
     - Once per 48 cycles
   * - ``mac_lane`` (4)
     - ``u_error_gate``
     - Equalizer error history
     - 128 each
     - Once per 48 cycles
   * - ``residual`` (per mode)
     - ``u_station_gate``
     - Lane-sum stations
     - 72
     - 2 of 48 cycles
   * -
     - ``u_equalizer_gate``
     - TEQ output, write point
     - 25
     - 1 of 48 cycles
   * -
     - ``u_error_gate``
     - Residual
     - 16
     - 1 of 48 cycles
   * -
     - ``u_index_gate``
     - Sample index
     - 10
     - 1 of 48 cycles
   * -
     - ``u_write_gate``
     - Receive buffer address, data and mask
     - 137
     - 1 of 48 cycles
   * - ``fft_datapath``
     - ``u_capture_a_gate``, ``u_capture_b_gate``
     - Read captures of words A and B
     - 64 each
     - About 18% each
   * -
     - ``u_pair_gate``
     - Twiddle indices and stage flags of a pair
     - 17
     - About 18%
   * -
     - ``u_phase0_gate``
     - Second butterfly inputs, first results
     - 137
     - About 18%
   * -
     - ``u_feed_gate``
     - Butterfly inputs
     - 72
     - About 36%
   * -
     - ``u_phase1_gate``
     - Write words
     - 128
     - About 18%
   * -
     - ``u_butterfly_gate``
     - Butterfly stages X1, X2 and X3
     - 320
     - ``advance``, about 72% in traffic
   * -
     - ``u_address_gate``
     - Addresses, twiddle indices and stage flags of the frame ahead
     - 50
     - Idle cycles and frame ends
   * -
     - ``u_frame_gate``
     - Frame count, scale mask and direction of the job
     - 21
     - Job start and frame ends
   * - ``xtalk_feq``
     - ``u_window_gate``
     - Tone pipeline W, U and V
     - 608
     - 1 of 8 job cycles
   * -
     - ``u_hold_gate``, ``u_y0_gate``, ``u_e0_gate``, ``u_y1_gate``
     - Product hold, FEQ outputs, errors
     - 66, 32, 32, 32
     - 1 or 2 of 8 job cycles
   * -
     - ``u_c0_high_gate``, ``u_c1_low_gate``, ``u_c1_high_gate``
     - Coefficient halves with their update step
     - 32 each
     - Up to 2 of 8 job cycles
   * -
     - ``g_fetch_gate[0..3]``
     - Fetched bins and coefficients
     - 32, 32, 64, 64
     - Once per tone
   * -
     - ``u_ring_gate``
     - Ring access to the coefficient memories
     - 43
     - Once per ring access
   * -
     - ``u_job_gate``, ``u_tone_gate``, ``u_bits_gate``
     - Job settings and phase, tone counters, fetched bit counts
     - 17, 17, 8
     - 5.2%, 0.65%, 0.65%
   * -
     - ``u_sweep_gate``, ``u_answer_gate``
     - Sweep address, ring answer
     - 8, 32
     - The sweep, and once per ring access
   * - ``coef_cmul``
     - ``u_gate``
     - Operands, products and sums
     - 260
     - Under 8%
   * - ``mapper``
     - ``u_entry_gate``, ``u_point_gate``
     - Bits and gain, mapped point
     - 14, 32
     - Once per tone
   * - ``demapper``
     - ``u_point_gate``
     - Equalized point
     - 20
     - Once per tone
   * - ``mapper``
     - ``u_walk_gate``
     - Tone, mode, pass flags, halves, position, bit buffer and count, first bytes
     - 96
     - 1.6%
   * -
     - ``u_clear_gate``, ``u_elapsed_gate``
     - Clear pass and bit sum, deadline count
     - 56, 13
     - 0.7%, 12.7%
   * - ``demapper``
     - ``u_walk_gate``
     - Tone, mode, halves, bit buffer and count, bytes pushed
     - 82
     - 1.9%
   * - ``bit_table_port`` (2)
     - ``u_ring_gate``, ``u_sweep_gate``, ``u_answer_gate``
     - Ring request, sweep address, ring answer
     - 41, 8, 32 each
     - Once per ring access, and the sweep
   * - ``mac_lane`` (4)
     - ``u_operand_gate``, ``u_product_gate``, ``u_sum_gate``
     - Sample operand, product, accumulator
     - 16, 32, 36 each
     - Filter reads, 24 of 48 cycles at T = 16 (the operand also after the last tap)
   * - ``lms_lane`` (per lane, 4)
     - ``g_stage_gate[0..4]``
     - Address stages, tap words, product and step of the update
     - 8, 8, 40, 72, 72 each
     - 16 of 48 cycles with ``CTRL.lms`` set, never with it clear
   * - ``async_fifo`` (2)
     - ``u_gate``
     - 16 entries of 8 bits
     - 128 each
     - Once per write (transmit FIFO on ``hclk``, receive FIFO on ``clk``)
   * - ``regs``
     - ``u_table_gate``, ``u_answer_gate``, ``u_config_gate``
     - Table request, ring answer, configuration
     - 49, 33, 23
     - Once per ring access
   * -
     - ``u_scale_gate``
     - FFT_SCALE and IFFT_SCALE
     - 18
     - Register writes, and the ring handshake at rest (through a reset)

In release 2.1 the RTL holds 111 gates, and synthesis adds 88 of its own in front of the SRAM output registers
(704 flops). In the synthesized netlist of 2.1, 7,466 of the 8,629 registers are behind a gate. The 16 entries of
a FIFO share one gate, because a gate per entry made the chip testbench run about 40% slower in the two-state
simulator.

Release 2.1 added the gates from the butterfly rows of ``fft_datapath`` down, the five new gates of ``xtalk_feq``,
the walk and clear gates of the mapper and demapper, the bit table ports, the MAC lane operand, product and
accumulator, the update pipeline and the scale masks of ``regs``, each against a row of the power record of release
2.0 (runs/power_2p0.rst). Every register behind a new gate keeps its own load condition, so an enable that is
high in more cycles than needed changes no value. The gates of ``lms_lane`` and ``bit_table_port`` have their test
enable tied low in the RTL, since these units have no ``scan_en`` input, and the scan step moves it to
``scan_en`` as it does for the gates of synthesis.

The MAC lane gates are open on about half of the cycles in traffic (the filter reads take 24 of 48 slot cycles
at T = 16), more than the rule above asks, and were added for the idle half, where the 2.0 record measured
their banks loading every cycle.

A gated flop with an asynchronous reset takes its reset value in a two-state simulator only on a clock edge
while its reset is low, because the reset is already low when the run starts. Each new gate is therefore open
during a reset, or its registers are read only after a job start has loaded them (the mapper and demapper). The
scale gate of ``regs`` opens while the ring handshake rests in ``RING_RELEASE`` with the request low, as it does
through every reset, so both masks still leave reset as all ones.

Some registers stay on the free-running clock:

- The clear sweep, ring access and port B registers of ``lms_lane``, its update enable and stage valids, so the
  sweep after a reset or memory test and ring writes to the taps work with the update off.
- The converter port, the synchronizers, the reset logic and the divider.
- The pointers of the two host FIFOs, 5-bit binary and Gray pairs that a gate could only serve with the reset in
  its enable (about 0.05 mW of register power).
- Groups under 8 bits, such as state machines, valids and the bit counts of the fetched tones.

Synthesis adds its gates in front of the SRAM output registers with the test enable tied low. The scan swap stage of the layout (``flow/scan_swap.tcl``) moves the test enable of every sg13g2_slgcp_1 that
is not yet on ``scan_en`` to the ``scan_en`` pad net, and removes each tie cell that is left without a load. On
the placed trial netlist it moved 72. The gates of the RTL already take ``scan_en`` through their units.


Results
-------

Synthesis ran at the slow corner with the project script, once on the RTL before the change and once after it.
Both runs predate the sizing of the transmit histories by ``ECHO_TAPS``, when each history held 30 words (420
flops), so their register and gated flop counts are higher than those above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Netlist
     - Before
     - After
   * - Cells
     - 55,246
     - 46,711
   * - Registers
     - 7,913
     - 7,913
   * - Clock gates (RTL, inferred)
     - 72 (0, 72)
     - 116 (44, 72)
   * - Gated flops
     - 576
     - 4,718
   * - Layout estimate of the clk slack
     - +0.13 ns
     - +0.10 ns

The worst paths before and after are the lane multipliers, which the change does not touch. With ideal clocks,
the worst clock gating setup check on ``clk`` has 4.99 ns of slack (``u_feed_gate`` of ``fft_datapath``), and
the ``hclk`` gate of the transmit FIFO has 20.3 ns.

The kit model of sg13g2_slgcp_1 simulates correctly in the simulator, with and without its specify block, and in
Verilator 5.046. Verilator skips the specify block, so the unit benches switch SPECIFYIGN off for the cell
models.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - ``make lint``
     - Clean
     - Clean
   * - Unit benches ``echo``, ``infra``, ``symbol``
     - Pass
     - Pass, also in Verilator
   * - Unit bench ``fft``
     - Fails (time-out waiting for ``ifft_done1``)
     - Fails the same way
   * - Chip testbench, nine runs in Verilator
     - 9 pass, 25.4 s in all
     - 9 pass, 34.9 s in all
   * - Chip testbench, nine runs in the four-state simulator with the kit models
     - Not run
     - 9 pass

The FFT unit bench failed in the same way on both versions. Its DUT instance left ``tx_swap0`` and ``rx_swap0``
open (Verilator reported PINMISSING), and the sequencer waits for the swaps of both modes, so no job started. The
bench now drives both swap inputs of a direction from one pulse. It passes on the gated RTL in the simulator and
in Verilator, with all 3,072 words equal to the model.

The equivalence check proves the gated netlist equal to the gated RTL, with ``scan_en`` and ``test_mode`` held
low. The same check of the old RTL against the gated netlist ends with no answer, because about 1,000 registers
find no partner after the renames in ``residual`` and ``xtalk_feq``. That the old load conditions are kept
therefore rests on the testbenches.

The gated netlist at ``ECHO_TAPS`` 16 has since been placed (``runs/placed_taps16.rst``). It meets setup in
``func`` at the slow corner with +1.01 ns after detailed placement, with ideal clocks. Hold, the clock tree and
the ``shift`` timing of the gates have not been checked on it.
