Clocks, resets, host port, ring and registers
=============================================

This unit holds everything around the modem datapath: the reset synchronizers
and the ``conv_clk`` divider, the host FIFOs, the register ring node and the
register file, the SRAM and cell wrappers, the pad ring and the integration of
all units in ``sourwood_core``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``sourwood``
     - Chip top: 81 pads, the eight scan output multiplexers and ``u_core``
   * - ``sourwood_core``
     - Every unit, the twelve memory wrappers with their arbiters and the
       scan chain ties, wired by name
   * - ``clock_reset``
     - Domain reset synchronizers, test bypass, clk/24 divider
   * - ``host_port``, ``async_fifo``
     - Host valid/ready interface on ``hclk`` and the two 16-entry FIFOs
   * - ``ring_port``
     - Ring node on ``rck``: 128-cycle delay line, frame decode and reply,
       the local RESET register, the read-only REVISION register of release 1.1
       (tie cells in ``revision_code``) and the rck side of the handshake
   * - ``regs``
     - ``clk`` side of the handshake, core registers, table access bus
   * - ``sram_512x64``, ``sram_256x64``, ``sram_256x32``, ``sram_dp_256x32``
     - Macro wrappers with the read output register
   * - ``sync_2ff``
     - Two-flop synchronizer
   * - ``clock_gate``, ``reset_bypass``, ``scan_mux``, ``scan_tie``
     - Wrappers of the kit cells that the RTL names (see Cell wrappers)

The register map, the frame format and the outcome of every ring access are
specified in the `Interface specification <../interface.rst>`_. This note
covers how they are built.


Clocks and resets
-----------------

There are four domains. ``clk`` runs the datapath, ``hclk`` only the host side
of the FIFOs and ``rck`` only the ring node. The divider for ``conv_clk`` runs
on ``clk`` but has a reset of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Reset net
     - Asserted by
     - Released
   * - ``clk_rst_n``
     - ``rst_n``, RESET bit 0
     - 2 ``clk`` edges after the last source goes away
   * - ``fifo_clk_rst_n``
     - ``rst_n``, RESET bit 0 or bit 1
     - 2 ``clk`` edges after the last source goes away
   * - ``hclk_rst_n``
     - ``rst_n``, RESET bit 0 or bit 1, and held while ``clk_rst_n`` is low
     - 2 ``hclk`` edges after ``clk_rst_n`` and the sources are released
   * - ``rck_rst_n``
     - ``rst_n``
     - 2 ``rck`` edges
   * - divider reset
     - ``rst_n``
     - 2 ``clk`` edges

Every reset is asserted asynchronously. The RESET bits come straight from
``rck`` flops in ``ring_port``, so they are glitch free and can drive the
asynchronous sources directly. Each release goes through a ``sync_2ff`` with
its D input tied high. Holding ``hclk_rst_n`` behind ``clk_rst_n`` makes
``host_tx_ready`` and ``host_rx_valid`` stay low for the whole of a ``clk``
reset, including the two ``clk`` edges of its release.

``ring_port`` must know when the ``clk`` side is unable to answer. It takes
``clk_ready``, the released ``clk`` reset synchronized into ``rck``, and treats
the ``clk`` domain as in reset while RESET bit 0 is set or ``clk_ready`` is
low.

While ``test_mode`` is high every domain reset, the divider reset included,
follows ``rst_n``, so the tester controls the reset of every scan flop. Each
of the five bypasses is a ``reset_bypass``, a kept sg13g2_mux2_1 between the
synchronizer output and ``rst_n``. A bypass written as logic is rebuilt by
synthesis as the AND of ``rst_n`` and the synchronizer output. That is equal,
but it puts the raw ``rst_n`` on every flop reset even with ``test_mode`` low,
and the sign-off crossing check then fails the reset item.

The divider counts ``div_count`` from 0 to 23. It resets to a count of 23 with
``conv_phase`` high and ``conv_clk`` low, so the first edge after reset starts
a full ``conv_clk`` period at count 0 and the relation "``conv_clk`` is high
for counts 0 to 11" holds from reset on. Because only ``rst_n`` resets it, a
``clk`` reset neither shortens a ``conv_clk`` pulse nor moves the slot phase.


Host port
---------

Each direction has an ``async_fifo`` of 16 bytes held in flops, with 5-bit
Gray pointers crossing through one ``sync_2ff`` per bit. Full and empty are
registered. The read side is show-ahead: the head byte is on the read data
whenever the FIFO is not empty, and the data reads 0 while it is empty, so
unwritten entries never reach an output in four-state simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Domain
     - Meaning
   * - ``host_tx_ready``
     - ``hclk``
     - Transmit FIFO not full. A byte moves when valid and ready are high at
       an ``hclk`` rising edge
   * - ``host_rx_valid``, ``host_rx_data``
     - ``hclk``
     - Receive FIFO not empty, and its head byte
   * - ``tx_fifo_empty``, ``tx_fifo_rdata``, ``tx_fifo_pop``
     - ``clk``
     - Mapper side of the transmit FIFO. A pop while empty is ignored
   * - ``rx_fifo_full``, ``rx_fifo_wdata``, ``rx_fifo_push``
     - ``clk``
     - Demapper side of the receive FIFO. A push while full is ignored

A byte written on one side is visible on the other side after the pointer
crosses, which takes 2 to 3 edges of the reading clock. Full comes out of
reset asserted and empty comes out of reset asserted, and both are recomputed
on the first edge after release, so neither side takes a transfer while its
own reset or the other side's is in force.

A reset of either side resets both sides, because the ``clk`` and ``hclk``
FIFO resets share their sources. Both pointers restart at zero together and
the FIFOs come back empty on both sides. Bytes in flight at that moment are
dropped.


Register ring node
------------------

``ring_port`` is a 128-stage shift register for data and another for the frame
strobe, so the output is the input delayed by exactly 128 ``rck`` cycles. The
strobe travels with bit 63. When the strobe reaches stage 63, the whole frame
is in stages 63 to 0 and is decoded in that cycle. When the strobe is about to
enter stage 127, 64 cycles later, stages 127 to 64 are loaded with the frame as
it must leave: unchanged, with hop less one, or as a response. The response
therefore has 64 ``rck`` cycles (6.4 us) to be ready. Frames must be at least
64 cycles apart, and back-to-back frames are handled because each frame leaves
one cycle before the next one is decoded.

A local access (0xFF00 to 0xFFFF) completes at decode. Any other executed
access is sent to ``regs`` on a four-phase handshake: ``ring_req`` rises with
``ring_we``, ``ring_addr`` and ``ring_wdata`` already held, ``regs`` raises
``ring_ack`` with ``ring_rdata`` and ``ring_error`` held, ``ring_req`` falls,
and ``ring_ack`` falls. Both levels cross through ``sync_2ff``. A register
access takes about 3 ``clk`` cycles on the ``clk`` side, a table access the
owner's wait on top, and the round trip adds about 5 ``rck`` cycles.

We made these choices where the frame rules leave room:

- A second access that finds the handshake still busy with an earlier one is
  answered with status 2 and is not executed. The earlier access still
  completes.
- If the ``clk`` domain enters reset while the handshake waits, ``ring_port``
  drops the request and answers status 1. ``regs`` leaves reset in a state
  that waits for ``ring_req`` low before it accepts anything, so the dropped
  request is never replayed.
- Responses carry data 0 for a read with status 1 or 2, and a write always
  carries its own data back.


Registers and table bus
-----------------------

``regs`` synchronizes ``ring_req`` and serves one access at a time. Its state
leaves reset waiting for the request to be low. Register accesses complete
in the cycle after the request is seen. Writes that the map refuses (ID,
ECHO_TAPS, RX_OFFSET above 543) and unmapped addresses set ``ring_error`` and
change nothing. RX_OFFSET is compared as a whole 32-bit word, so a write with
any bit above bit 9 set is refused as well.

Table addresses go to the owners on one common bus. ``tbl_req`` is a one-cycle
pulse with ``tbl_we``, ``tbl_addr`` and ``tbl_wdata`` held until the next
access. ``regs`` then waits for the acknowledge of the owner that the address
decodes to:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Range
     - Owner
     - Acknowledge into ``regs``
   * - 0x1000 to 0x13FF
     - ``u_lms_lane``
     - ``tap_tbl_ack``, ``tap_tbl_rdata``
   * - 0x2000 to 0x21FF
     - ``u_bit_table0``, ``u_bit_table1`` (arbiters of ``u_bit_ram0``,
       ``u_bit_ram1``)
     - ``bit_tbl_ack``, ``bit_tbl_rdata`` (the two owners ORed)
   * - 0x3000 to 0x33FF
     - ``u_xtalk_feq``
     - ``coef_tbl_ack``, ``coef_tbl_rdata``

Every owner decodes its own range from ``tbl_addr`` and answers with a
one-cycle acknowledge, its read data being zero outside that cycle. There is
no time-out. An owner that never answers holds the handshake, and every later
core access gets status 2 until a ``clk`` reset.

STATUS bits are set by one-cycle pulses (``flag_err`` from the converter port,
``tx_underrun_set`` from the mapper, ``rx_overflow_set`` from the demapper).
A write of CTRL with bit 3 set gives a one-cycle ``realign`` pulse, and any
write of LAT_MAX a one-cycle ``lat_max_clear`` pulse to the residual unit.

FFT_SCALE and IFFT_SCALE (18 flops) have a clock gate of their own,
``u_scale_gate``. It opens on every register write, and each mask still loads
only on a write of its own address. It also opens in the cycle in which the
handshake leaves RING_RELEASE with the request low. The handshake waits in
that state with the request low through the whole clk-domain reset, so the
masks take their reset value of all ones on a clock edge. A two-state
simulator that starts with the reset already low sees no reset edge, and
would otherwise leave both masks at 0. A gate that never opens leaves both
masks at all ones, which the workload run sees through the IFFT_SCALE value
of its ring configuration and the ``ring,deadline`` run through its read
back.


Memories
--------

All macros sit behind wrappers, and every wrapper adds an output register, so
read data appears 2 cycles after a read request and then holds until the next
read. The output register loads only in the cycle after a read, so it holds
during writes and idle cycles. BIST inputs are tied low and ``A_DLY`` and
``B_DLY`` high.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Wrapper
     - Ports
     - Macro
   * - ``sram_512x64``
     - ``clk``, ``req``, ``we``, ``addr[8:0]``, ``wdata[63:0]``, ``bm[63:0]``,
       ``rdata[63:0]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - ``sram_256x64``
     - as above with ``addr[7:0]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - ``sram_256x32``
     - as above with ``addr[7:0]`` and 32-bit data and mask
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - ``sram_dp_256x32``
     - ``clk``, ``a_req``, ``a_addr[7:0]``, ``a_rdata[31:0]`` (read),
       ``b_req``, ``b_addr[7:0]``, ``b_wdata[31:0]`` (write, full mask)
     - RM_IHPSG13_2P_256x32_c2_bm_bist

A bit of ``bm`` set to 1 writes that bit. The 2P macro has no collision logic,
so its users must never read and write one address in one cycle. The macro
instance inside every wrapper is ``u_macro``, which gives these paths under
``sourwood``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Macro instance
     - Memory
   * - ``u_core.u_rx_buf0.u_macro``, ``u_core.u_rx_buf1.u_macro``
     - Receive symbol buffers, modes 0 and 1
   * - ``u_core.u_tx_buf0.u_macro``, ``u_core.u_tx_buf1.u_macro``
     - Transmit symbol buffers, modes 0 and 1
   * - ``u_core.u_xtalk_feq.u_coef_ram0.u_macro``,
       ``u_core.u_xtalk_feq.u_coef_ram1.u_macro``
     - Canceller rows 0 and 1
   * - ``u_core.u_bit_ram0.u_macro``, ``u_core.u_bit_ram1.u_macro``
     - Bit tables, modes 0 and 1
   * - ``u_core.u_tap_ram0.u_macro`` to ``u_core.u_tap_ram3.u_macro``
     - Tap memories of lanes 0 to 3

The symbol buffers and the bit tables are placed in ``sourwood_core`` with an
arbiter in front of each wrapper: ``sym_buf`` for a symbol buffer and
``bit_table_port`` (``u_bit_table0``, ``u_bit_table1``) for a bit table. The
bit tables are written with every mask bit set. The coefficient memories are
inside ``xtalk_feq``. Each tap memory is read by its lane and written by the
update lane, with no arbiter.


Cell wrappers
-------------

Apart from the pads and the memories, every kit cell that the RTL names sits
in one of these wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 46

   * - Wrapper
     - Cell
     - Instances
     - Use
   * - ``clock_gate``
     - sg13g2_slgcp_1
     - 44
     - Gated register banks, ``enable`` on GATE and ``scan_en`` on SCE
       (listed in `Clock gating <clock_gating.rst>`_)
   * - ``reset_bypass``
     - sg13g2_mux2_1, kept
     - 5
     - Test bypass of the ``clk``, FIFO ``clk``, ``hclk``, ``rck`` and
       divider resets
   * - ``scan_mux``
     - sg13g2_mux2_1, kept
     - 8
     - Chain end onto a ``host_rx_data`` pad while ``test_mode`` is high
   * - ``scan_tie``
     - sg13g2_tielo, kept
     - 8
     - Chain input of each ``scan_mux`` until the scan stitch moves it

Lockup latches have no wrapper. The scan stitch places sg13g2_dllrq_1 itself,
transparent while the clock of the launching flop is low.


Pad ring
--------

Pad instances are named ``u_pad_<side>_<signal>`` with the side as ``w``,
``s``, ``e`` or ``n``. A bus bit adds its index (``u_pad_w_adc_data_3``), and a
supply pad is named by its net and a count per side (``u_pad_s_vdd_0``). The
floorplan finds the pads by these names and places them in the order below.
Positions count from the south on the west and east sides and from the west on
the north and south sides, so position 0 on the west and south sides is next
to the notch corner.

The notch covers the south-west corner of the core, with a side of the core
side over the square root of 6. Seen from the pad row, whose pads sit between
the corner cells, it faces about the first 41% of the west and south rows.
With 21 and 22 pads spread evenly, that is positions 0 to 8. Those positions
take the side's I/O supply pair and converter pads, and the first core supply
pair starts at position 11, two positions clear of the notch edge.

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. The supply pads are
marked ``(* keep *)``, and the supply pins of every pad are left open in the
netlist for the power grid to join. Each input pad is fed from a net of its
own (``<port>_pad``), because the kit's Verilog models declare the pad pin
inout and a simulator refuses to tie that to an input port.

While ``test_mode`` is high, chain i starts at the ``host_tx_data[i]`` pad
(``scan_in``) and leaves on the ``host_rx_data[i]`` pad through
``g_scan_out[i].u_scan_mux`` in ``sourwood``. The chain input of that
multiplexer is driven by ``g_scan_tie[i].u_scan_tie`` in ``sourwood_core``.
Both cells are kept, because synthesis folds a multiplexer with a constant
input into a gate and would leave the stitch nothing to connect. The scan
stitch moves the input from the tie to the last flop of the chain and removes
the tie.

.. list-table:: Pinout
   :header-rows: 1
   :widths: 10 10 34 22 24

   * - Side
     - Position
     - Instance
     - Cell
     - Signal
   * - West
     - 0
     - ``u_pad_w_iovss_0``
     - sg13g2_IOPadIOVss
     - I/O ground
   * - West
     - 1
     - ``u_pad_w_iovdd_0``
     - sg13g2_IOPadIOVdd
     - I/O supply
   * - West
     - 2
     - ``u_pad_w_adc_data_0``
     - sg13g2_IOPadIn
     - ``adc_data[0]``
   * - West
     - 3
     - ``u_pad_w_adc_data_1``
     - sg13g2_IOPadIn
     - ``adc_data[1]``
   * - West
     - 4
     - ``u_pad_w_adc_data_2``
     - sg13g2_IOPadIn
     - ``adc_data[2]``
   * - West
     - 5
     - ``u_pad_w_adc_data_3``
     - sg13g2_IOPadIn
     - ``adc_data[3]``
   * - West
     - 6
     - ``u_pad_w_adc_data_4``
     - sg13g2_IOPadIn
     - ``adc_data[4]``
   * - West
     - 7
     - ``u_pad_w_adc_data_5``
     - sg13g2_IOPadIn
     - ``adc_data[5]``
   * - West
     - 8
     - ``u_pad_w_adc_data_6``
     - sg13g2_IOPadIn
     - ``adc_data[6]``
   * - West
     - 9
     - ``u_pad_w_adc_data_7``
     - sg13g2_IOPadIn
     - ``adc_data[7]``
   * - West
     - 10
     - ``u_pad_w_adc_data_8``
     - sg13g2_IOPadIn
     - ``adc_data[8]``
   * - West
     - 11
     - ``u_pad_w_vdd_0``
     - sg13g2_IOPadVdd
     - core supply
   * - West
     - 12
     - ``u_pad_w_vss_0``
     - sg13g2_IOPadVss
     - core ground
   * - West
     - 13
     - ``u_pad_w_adc_data_9``
     - sg13g2_IOPadIn
     - ``adc_data[9]``
   * - West
     - 14
     - ``u_pad_w_adc_data_10``
     - sg13g2_IOPadIn
     - ``adc_data[10]``
   * - West
     - 15
     - ``u_pad_w_adc_data_11``
     - sg13g2_IOPadIn
     - ``adc_data[11]``
   * - West
     - 16
     - ``u_pad_w_adc_data_12``
     - sg13g2_IOPadIn
     - ``adc_data[12]``
   * - West
     - 17
     - ``u_pad_w_adc_data_13``
     - sg13g2_IOPadIn
     - ``adc_data[13]``
   * - West
     - 18
     - ``u_pad_w_adc_mode``
     - sg13g2_IOPadIn
     - ``adc_mode``
   * - West
     - 19
     - ``u_pad_w_vdd_1``
     - sg13g2_IOPadVdd
     - core supply
   * - West
     - 20
     - ``u_pad_w_vss_1``
     - sg13g2_IOPadVss
     - core ground
   * - South
     - 0
     - ``u_pad_s_iovss_0``
     - sg13g2_IOPadIOVss
     - I/O ground
   * - South
     - 1
     - ``u_pad_s_iovdd_0``
     - sg13g2_IOPadIOVdd
     - I/O supply
   * - South
     - 2
     - ``u_pad_s_dac_data_0``
     - sg13g2_IOPadOut16mA
     - ``dac_data[0]``
   * - South
     - 3
     - ``u_pad_s_dac_data_1``
     - sg13g2_IOPadOut16mA
     - ``dac_data[1]``
   * - South
     - 4
     - ``u_pad_s_dac_data_2``
     - sg13g2_IOPadOut16mA
     - ``dac_data[2]``
   * - South
     - 5
     - ``u_pad_s_dac_data_3``
     - sg13g2_IOPadOut16mA
     - ``dac_data[3]``
   * - South
     - 6
     - ``u_pad_s_dac_data_4``
     - sg13g2_IOPadOut16mA
     - ``dac_data[4]``
   * - South
     - 7
     - ``u_pad_s_dac_data_5``
     - sg13g2_IOPadOut16mA
     - ``dac_data[5]``
   * - South
     - 8
     - ``u_pad_s_dac_data_6``
     - sg13g2_IOPadOut16mA
     - ``dac_data[6]``
   * - South
     - 9
     - ``u_pad_s_dac_data_7``
     - sg13g2_IOPadOut16mA
     - ``dac_data[7]``
   * - South
     - 10
     - ``u_pad_s_dac_data_8``
     - sg13g2_IOPadOut16mA
     - ``dac_data[8]``
   * - South
     - 11
     - ``u_pad_s_vdd_0``
     - sg13g2_IOPadVdd
     - core supply
   * - South
     - 12
     - ``u_pad_s_vss_0``
     - sg13g2_IOPadVss
     - core ground
   * - South
     - 13
     - ``u_pad_s_dac_data_9``
     - sg13g2_IOPadOut16mA
     - ``dac_data[9]``
   * - South
     - 14
     - ``u_pad_s_dac_data_10``
     - sg13g2_IOPadOut16mA
     - ``dac_data[10]``
   * - South
     - 15
     - ``u_pad_s_dac_data_11``
     - sg13g2_IOPadOut16mA
     - ``dac_data[11]``
   * - South
     - 16
     - ``u_pad_s_dac_data_12``
     - sg13g2_IOPadOut16mA
     - ``dac_data[12]``
   * - South
     - 17
     - ``u_pad_s_dac_data_13``
     - sg13g2_IOPadOut16mA
     - ``dac_data[13]``
   * - South
     - 18
     - ``u_pad_s_dac_mode``
     - sg13g2_IOPadOut16mA
     - ``dac_mode``
   * - South
     - 19
     - ``u_pad_s_conv_clk``
     - sg13g2_IOPadOut16mA
     - ``conv_clk``
   * - South
     - 20
     - ``u_pad_s_vdd_1``
     - sg13g2_IOPadVdd
     - core supply
   * - South
     - 21
     - ``u_pad_s_vss_1``
     - sg13g2_IOPadVss
     - core ground
   * - East
     - 0
     - ``u_pad_e_host_rx_data_0``
     - sg13g2_IOPadOut16mA
     - ``host_rx_data[0]``
   * - East
     - 1
     - ``u_pad_e_host_rx_data_1``
     - sg13g2_IOPadOut16mA
     - ``host_rx_data[1]``
   * - East
     - 2
     - ``u_pad_e_host_rx_data_2``
     - sg13g2_IOPadOut16mA
     - ``host_rx_data[2]``
   * - East
     - 3
     - ``u_pad_e_host_rx_data_3``
     - sg13g2_IOPadOut16mA
     - ``host_rx_data[3]``
   * - East
     - 4
     - ``u_pad_e_host_rx_data_4``
     - sg13g2_IOPadOut16mA
     - ``host_rx_data[4]``
   * - East
     - 5
     - ``u_pad_e_host_rx_data_5``
     - sg13g2_IOPadOut16mA
     - ``host_rx_data[5]``
   * - East
     - 6
     - ``u_pad_e_host_rx_data_6``
     - sg13g2_IOPadOut16mA
     - ``host_rx_data[6]``
   * - East
     - 7
     - ``u_pad_e_host_rx_data_7``
     - sg13g2_IOPadOut16mA
     - ``host_rx_data[7]``
   * - East
     - 8
     - ``u_pad_e_vdd_0``
     - sg13g2_IOPadVdd
     - core supply
   * - East
     - 9
     - ``u_pad_e_vss_0``
     - sg13g2_IOPadVss
     - core ground
   * - East
     - 10
     - ``u_pad_e_iovdd_0``
     - sg13g2_IOPadIOVdd
     - I/O supply
   * - East
     - 11
     - ``u_pad_e_iovss_0``
     - sg13g2_IOPadIOVss
     - I/O ground
   * - East
     - 12
     - ``u_pad_e_hclk``
     - sg13g2_IOPadIn
     - ``hclk``
   * - East
     - 13
     - ``u_pad_e_host_tx_valid``
     - sg13g2_IOPadIn
     - ``host_tx_valid``
   * - East
     - 14
     - ``u_pad_e_host_tx_data_0``
     - sg13g2_IOPadIn
     - ``host_tx_data[0]``
   * - East
     - 15
     - ``u_pad_e_host_tx_data_1``
     - sg13g2_IOPadIn
     - ``host_tx_data[1]``
   * - East
     - 16
     - ``u_pad_e_host_tx_data_2``
     - sg13g2_IOPadIn
     - ``host_tx_data[2]``
   * - East
     - 17
     - ``u_pad_e_host_tx_data_3``
     - sg13g2_IOPadIn
     - ``host_tx_data[3]``
   * - East
     - 18
     - ``u_pad_e_host_tx_data_4``
     - sg13g2_IOPadIn
     - ``host_tx_data[4]``
   * - East
     - 19
     - ``u_pad_e_host_tx_data_5``
     - sg13g2_IOPadIn
     - ``host_tx_data[5]``
   * - East
     - 20
     - ``u_pad_e_host_tx_data_6``
     - sg13g2_IOPadIn
     - ``host_tx_data[6]``
   * - East
     - 21
     - ``u_pad_e_host_tx_data_7``
     - sg13g2_IOPadIn
     - ``host_tx_data[7]``
   * - North
     - 0
     - ``u_pad_n_test_mode``
     - sg13g2_IOPadIn
     - ``test_mode``
   * - North
     - 1
     - ``u_pad_n_scan_en``
     - sg13g2_IOPadIn
     - ``scan_en``
   * - North
     - 2
     - ``u_pad_n_rst_n``
     - sg13g2_IOPadIn
     - ``rst_n``
   * - North
     - 3
     - ``u_pad_n_clk``
     - sg13g2_IOPadIn
     - ``clk``
   * - North
     - 4
     - ``u_pad_n_vdd_0``
     - sg13g2_IOPadVdd
     - core supply
   * - North
     - 5
     - ``u_pad_n_vss_0``
     - sg13g2_IOPadVss
     - core ground
   * - North
     - 6
     - ``u_pad_n_rck``
     - sg13g2_IOPadIn
     - ``rck``
   * - North
     - 7
     - ``u_pad_n_ring_in_data``
     - sg13g2_IOPadIn
     - ``ring_in_data``
   * - North
     - 8
     - ``u_pad_n_ring_in_frame``
     - sg13g2_IOPadIn
     - ``ring_in_frame``
   * - North
     - 9
     - ``u_pad_n_ring_out_data``
     - sg13g2_IOPadOut16mA
     - ``ring_out_data``
   * - North
     - 10
     - ``u_pad_n_ring_out_frame``
     - sg13g2_IOPadOut16mA
     - ``ring_out_frame``
   * - North
     - 11
     - ``u_pad_n_iovdd_0``
     - sg13g2_IOPadIOVdd
     - I/O supply
   * - North
     - 12
     - ``u_pad_n_iovss_0``
     - sg13g2_IOPadIOVss
     - I/O ground
   * - North
     - 13
     - ``u_pad_n_host_rx_ready``
     - sg13g2_IOPadIn
     - ``host_rx_ready``
   * - North
     - 14
     - ``u_pad_n_host_rx_valid``
     - sg13g2_IOPadOut16mA
     - ``host_rx_valid``
   * - North
     - 15
     - ``u_pad_n_host_tx_ready``
     - sg13g2_IOPadOut16mA
     - ``host_tx_ready``


Verification
------------

The unit testbenches are in ``tests/unit/infra``. ``make test`` runs each of
them in the simulator with two seeds and ``make verilate`` builds and runs them
in Verilator. Every bench ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
watchdog.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Bench
     - What it checks
     - Result
   * - ``ring_tb``
     - ``clock_reset``, ``ring_port`` and ``regs`` with a table owner model.
       Every output bit against the input 128 cycles earlier, hop handling,
       unknown commands, back-to-back frames, reset values, writes and
       read-back, refused writes and unmapped addresses, sticky STATUS, table
       accesses, busy replies with the late write taking effect, a ``clk``
       reset from RESET with an access in the first frame after it, a ``clk``
       reset during a waiting access, and RESET bit 1
     - Pass, 4,520 output bits compared
   * - ``fifo_tb``
     - ``host_port`` with ``clock_reset``. Exactly 16 entries to full in both
       directions, order and content under random traffic, and eight resets
       of either side in mid-traffic with the writers busy, so the first cycle
       after each reset transfers. Ready and valid are checked low at every
       edge while a domain behind them is in reset
     - Pass, about 1,450 bytes sent and 1,150 received per seed
   * - ``reset_tb``
     - ``clock_reset`` alone. Asynchronous assertion, release after exactly
       2 ``clk`` edges, ``hclk`` held behind ``clk``, ``rck`` untouched by
       the RESET bits, the ``conv_clk`` period and duty through ten ``clk``
       resets at different divider phases, and the test bypass
     - Pass, 51 ``conv_clk`` periods

All three benches pass with both seeds in the simulator and in Verilator.

``make lint`` runs the lint of the simulator and of Verilator on the whole
design and fails on any warning in ``rtl/``. It passes. ``make -C
tests/unit/infra lint`` is stricter and runs Verilator with ``-Wall`` against
the kit's cell, pad and memory models. ``kit_models.vlt`` switches lint off
inside the kit's files and holds the waivers of ``sourwood.sv``, each with its
reason (open pad supply pins, pad nets taken as driven). The modules of this
unit are clean there. The run stops on 16 warnings from other units: unused
bits in the mapper, demapper, canceller, converter port and FFT datapath, and
one empty pin in ``fft_engine``.
