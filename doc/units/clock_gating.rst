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

In all, the RTL holds 44 gates in front of 3,806 flops. The 16 entries of a FIFO share one gate, because a gate
per entry made the chip testbench run about 40% slower in the two-state simulator.

Some registers with an enable stay on the free-running clock:

- The butterfly pipeline in ``fft_butterfly`` loads whenever ``advance`` is high, which is about 72% of a symbol
  in traffic.
- The address registers of ``fft_datapath`` load on every idle cycle as well as at each frame end.
- ``fft_scale`` and ``ifft_scale`` reset to all ones. A two-state simulator starts every register at zero and
  sees no reset edge when the reset is already low, so behind a gate these two would leave reset as zero.
- The state registers of the mapper and demapper (tone, bit buffer, counters, first payload bytes) load under
  several conditions of their state machines, and we left them as they are.
- Groups under 8 bits, such as the bit counts of the fetched tones.

Synthesis adds 72 gates of its own in front of the SRAM output registers (576 flops), with the test enable tied
low. The scan swap stage of the layout (``flow/scan_swap.tcl``) moves the test enable of every sg13g2_slgcp_1 that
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
