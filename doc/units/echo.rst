Echo canceller and equalizer
============================

The converter port, the four MAC lanes, the update lane and the residual unit form the sample-rate datapath.
Every 48 ``clk`` cycles each mode captures one ADC word and launches one DAC word. In the same slot the two
lanes of the receive mode compute the TEQ output of the previous sample and the echo estimate of the new one,
the residual unit subtracts the estimate from the ADC word, and the update lane moves every echo tap by one LMS
step. The TEQ output is written to the receive buffer with the prefix removed.

Lane l works on the path from transmit mode l mod 2 to receive mode l/2, so lanes 0 and 1 run on the slot of
mode 0 and lanes 2 and 3 on the slot of mode 1. Lanes 1 and 2 cross modes. The reference model is
``model/echo.py`` and the unit testbench is in ``tests/unit/echo``.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Module
     - Instances
     - Contents
   * - ``conv_port``
     - 1
     - Slot counters and realign flip, ADC capture and flag check, transmit drain with written flags, DAC launch
   * - ``echo_history``
     - 2 (``u_tx_history0/1``)
     - Last T + 2 DAC words of one transmit mode, with one read port for each receive mode
   * - ``mac_lane``
     - 4 (``LANE`` 0 to 3)
     - Tap memory port A, operand select, 16x16 multiplier, 36-bit accumulator, TEQ error history
   * - ``lms_lane``
     - 1
     - Four update pipelines with one 16x16 multiplier each, tap memory port B, clear sweep, ring access
   * - ``residual``
     - 1
     - Lane-sum stations, residual and TEQ output registers, receive buffer writes, latency monitor

The tap memories ``u_tap_ram0`` to ``u_tap_ram3`` (``sram_dp_256x32``) sit in ``sourwood_core``. Port A is
driven by lane l and its read data goes to lane l and to the update lane. Port B is driven by the update lane.
``ECHO_TAPS`` (T, 16 to 28) is a parameter of ``echo_history``, ``mac_lane``, ``lms_lane`` and ``residual``,
passed down from ``sourwood_core``. The chip is built with T = 16. The unit testbench runs 16, 24 and 28, and
``make taps`` runs the chip workload at 24 and 28.


Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Quantity
     - Bits
     - Format
   * - ADC word a, DAC word x
     - 14
     - Two's complement integer
   * - Echo tap w
     - 32
     - Word 8+k of the tap memory. The filter uses w[31:16] as Q1.15, the update works on all 32 bits
   * - TEQ tap t
     - 16
     - Bits [15:0] of words 0 to 7, Q1.14. Bits [31:16] are ignored
   * - Product
     - 32
     - Signed 16x16. The DAC word is sign-extended to 16 bits
   * - Lane sum
     - 36
     - Sum of 8 TEQ or T echo products. At most 28 x 2^28 for echo and 8 x 2^30 for TEQ, so it never wraps
   * - Residual e
     - 16
     - 4a minus the echo estimate, two fractional bits
   * - TEQ output y
     - 16
     - Same scale as e

Rounding ``rnd(v, s)`` adds 2^(s-1) and shifts right arithmetically by s, so halves round up. ``rnd(v, 0)`` is v.
Saturation clips to the two's complement range of the width given.


Arithmetic
----------

Let X_j[p] be the DAC word that transmit mode j launched in its slot p. The sample of lane l in receive slot n is
x_l(n) = X_j[n - d_l] with d_1 = 1 and d_l = 0 for the other lanes. Lane 1 uses slot n-1 of mode 1 because mode
1 launches 24 cycles after mode 0, after the mode 0 capture. For receive mode r and slot n:

- echo(n) = sum over its lanes l = 2r, 2r+1 and k = 0..T-1 of w_l,k[31:16] * x_l(n-k) (37 bits)
- e(n) = sat16(4 a(n) - rnd(echo(n), 13))
- y(n) = sat16(rnd(sum over i = 0..15 of t_i * e(n-i), 14)), with taps 0 to 7 in lane 2r and 8 to 15 in lane 2r+1
- w_l,k <- sat32(w_l,k + rnd(e(n-1) * x_l(n-1-k), LMS_MU)), done in slot n on the value read in slot n

The update in slot n uses the residual of slot n-1, so each tap moves once per slot with a delay of one sample.
A TEQ tap of 16384 at t_0 and 0 elsewhere passes e through unchanged.


Slot schedule
-------------

Each mode has its own 48-cycle slot that starts at the ``conv_clk`` rising edge of its converter period. Slot
cycle c means the c-th clock period after that edge. A register shown at cycle c was loaded at the edge that
starts cycle c. ``conv_port`` computes ``slot0`` and ``slot1`` one cycle ahead from ``div_count`` and
``conv_phase``, so both are registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Slot cycle
     - Event
   * - 0 to 7
     - Port A address of TEQ taps 0 to 7 (lane words 0 to 7)
   * - 1
     - DAC register loads at the end of the cycle
   * - 2
     - DAC word of this mode shown on ``dac_data``, ``dac_load_m`` high. The history shifts at the end of the cycle
   * - 4
     - Transmit buffer read of the next slot's word (``tx0_conv_req`` or ``tx1_conv_req``). Data arrive in cycle 6
   * - 8 to T+7
     - Port A address of echo taps 0 to T-1 (words 8 to T+7)
   * - 11
     - TEQ lane sums final. Stations load at the end of the cycle
   * - 13
     - y of the previous slot in the TEQ output register
   * - 14 to T+13
     - Port B write of the updated echo taps 0 to T-1
   * - 16
     - New ADC word in ``adc_word_m``, ``adc_valid_m`` high. The slot's transmit index is taken for the receive
       write
   * - 20
     - Receive buffer write of y (``rx0_conv_req`` or ``rx1_conv_req``). Fill half swaps at the end of the cycle after point 511
   * - T+11
     - Echo lane sums final. Stations load at the end of the cycle
   * - T+13
     - New residual in ``residual_m``, ``residual_valid_m`` high. The TEQ error histories shift at the end of the
       cycle
   * - T+14 to 47
     - Tap memory free for one ring access

The ADC capture edge is the one that starts slot cycle 16, 139 ns after the ``conv_clk`` rising edge. The DAC
launch edge starts slot cycle 2. Both are enabled by a compare of the slot register, and the testbench asserts
that ``adc_word_m`` changes only in cycle 16 and ``dac_data`` only in cycle 2.


Lane pipeline
-------------

For a tap whose address is on port A in slot cycle c, the lane works as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Stage
   * - c
     - Address register ``tap_a_addr``. The macro reads at the end of the cycle
   * - c+1
     - Macro output. The history index and TEQ error index are registered and select the sample operand
   * - c+2
     - Wrapper output register (tap operand) and ``sample_operand``
   * - c+3
     - Product register
   * - c+4
     - Accumulator ``lane_sum``, cleared by the products of cycles 0 and 8

The multiplier stands alone between the operand registers and the product register. The only logic in front of
it is the select of the tap half (TEQ or echo), driven by a register. Products of cycles that were not filter
reads are masked at the accumulator, so ring reads and reads during the clear sweep do not disturb the sums.

The operand, product and accumulator registers are clocked through their own gates (``u_operand_gate``,
``u_product_gate`` and ``u_sum_gate``) and load only in the cycles whose data are used. The product loads on
``operand_valid`` and ``lane_sum`` on ``product_valid`` or ``product_first``. ``sample_operand`` loads on
``select_valid`` and also at the end of slot cycle T+9, because it is the update lane's operand as well and the
update of the last echo tap takes the history entry after that tap. A realign that ends the slot after cycle 23
moves this last update product into cycle 2 of the next slot at T = 16, so the operand also loads at the end of
slot cycle 1.


Residual latency
----------------

The latency runs from the edge that loads the last echo tap address into ``tap_a_addr`` (start of cycle T+7) to
the edge that loads the residual register (start of cycle T+13):

1. memory read (macro clock edge)
2. operand register (wrapper output)
3. product register
4. accumulator
5. lane-sum station in ``residual``
6. sum of the two stations, rounding, subtraction from 4a and saturation into ``residual_m``

This is 6 cycles for every T, against the limit of 9. The residual of a mode is therefore ready in slot cycle 29
(T = 16) to 41 (T = 28). The ADC word has waited since cycle 16 and is not on the latency path.

The monitor in ``residual`` counts edges from the lanes' ``last_tap`` mark to the residual load and keeps the
largest count of either mode in ``lat_max`` (register LAT_MAX). A second mark restarts the count, so the later of
the two lanes is measured. The count saturates at 15, and a write of LAT_MAX clears it.


History storage
---------------

``echo_history`` keeps the last T + 2 DAC words of its transmit mode in a shift register that moves once per
launch, at the end of slot cycle 2 of that mode. The lane reads entry k + s for tap k, where s = 1 for the
crossing lanes in slot cycles 27 and later, because the other mode's launch falls in the middle of their tap
sweep. The depth covers the T taps, one extra entry for the update of the last tap and this offset, so the
highest entry read is T + 1. An index beyond the depth reads 0.

The TEQ needs the last 16 residuals of its mode. Lane 2r keeps e(n-1) to e(n-8) and passes its oldest entry on
``error_out`` to lane 2r+1, which keeps e(n-9) to e(n-16). Both shift on ``residual_valid_r``.


Delayed LMS
-----------

Each tap memory has its own update pipeline and multiplier in ``lms_lane``, timed by the slot of its receive mode.
For the tap read in cycle c = 8+k:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Stage
   * - c+2
     - Tap word w from the wrapper output register
   * - c+3
     - Product e * x from the residual register and the lane's ``sample_operand``
   * - c+4
     - Product register
   * - c+5
     - rnd(product, LMS_MU) register
   * - c+6
     - Port B write of sat32(w + step)

The sample for tap k is the lane's operand of tap k+1, which is x_l(n-1-k). The lane fetches one more history
entry after its last tap for this. The residual register still holds e(n-1) in cycle T+10, when the last product is
formed, so no copy is kept.

The update enable of a pipeline is sampled in slot cycle 7 as ``run`` and ``lms_en`` and not
``tap_clear_busy``, and holds for the whole slot. It is dropped after the last read.

Each bank of the pipeline is clocked through a gate (``g_stage_gate``) whose enable is the valid of the stage
that feeds it, so it loads only in the cycles in which its input carries update data. With ``CTRL.lms`` clear
and between update slots none of these banks is clocked. The load cycles of a slot with the update on are:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Bank
     - Enable
     - Loads at the end of slot cycles
   * - ``stage_addr[0]``
     - ``update_read``
     - 8 to T+7
   * - ``stage_addr[1]``
     - ``stage_valid[0]``
     - 9 to T+8
   * - ``stage_addr[2]``, ``tap_word[0]``
     - ``stage_valid[1]``
     - 10 to T+9
   * - ``stage_addr[3]``, ``tap_word[1]``, ``product``
     - ``stage_valid[2]``
     - 11 to T+10
   * - ``stage_addr[4]``, ``tap_word[2]``, ``step``
     - ``stage_valid[3]``
     - 12 to T+11

``update_read`` is the registered update enable within slot cycles 8 to T+7. The clear sweep, the ring access
registers, the update enable, the stage valids and the port B registers load as before. The banks have no reset,
and their values before the first update reach the port B address and data pins only while ``tap_b_req`` is low.

The gates of both units are instances in the RTL. Synthesis infers no gate for an enable that comes from a
register on the ``clk``-domain reset, because that reset passes the test-mode bypass.


Tap memory ports
----------------

- Port A reads words 0 to T+7 in cycles 0 to T+7. Port B writes word 8+k six cycles after its read, in cycles 14
  to T+13. In any cycle the port B word is six taps behind the port A word, so the two ports never meet on one
  word.
- Ring accesses are served only in cycles T+14 to 47 of the memory's receive mode, when both ports are idle.
  A read uses port A and is answered three cycles later, a write uses port B. The wait is below 48 cycles outside
  the sweep. The ring bus is acknowledged with ``tap_tbl_ack``, and ``tap_tbl_rdata`` holds the read word.
- A ring write lands after the last update write of the slot and before the next read, so it is never overwritten
  by an update from the old value. TEQ taps written by the ring take effect at the next slot.
- After every ``clk``-domain reset ``tap_clear_busy`` is high for 256 cycles while port B writes 0 to every word
  of all four memories. Filter reads, updates and ring accesses wait for it.


Converter port
--------------

The transmit index ``tx_index_m`` is the index of the word launched in the current slot. In slot cycle 4, just
after the launch, the port reads the word of index s+1 for the next launch. It is at position bitrev9(n) of the
drain half, where n is the time sample of that index (480 + index below 32, index - 32 otherwise), and I of
that lane is taken saturated to 14 bits. When the index to read is 0 the drain half swaps first, ``tx_swap_m``
pulses and the written flag of the drained half is cleared. ``ifft_done_m`` sets the written flag of the current
work half. The DAC gets 0 when ``run`` is clear at the launch or the half was not written. The read lies in the
first half of the slot, which a realign neither cuts nor repeats, so every launch is followed by exactly one read.

After reset the index stays at 543 until the first read has been made, so the first word with data is word 0 of a
symbol from half 1. After ``rst_n`` mode 0 makes its first read in its first slot and mode 1 one converter period
later, so mode 0 then leads by one period. After a reset of the ``clk`` domain alone the mode whose slot first
reaches cycle 4 reads first.

The mode of an ADC word is its slot. When ``adc_mode`` differs, ``flag_err`` pulses and the word is used.


Receive buffer write
--------------------

The receive index of slot n is (tx_index - RX_OFFSET) mod 544, with the transmit index of the same slot. Indices
0 to 31 are dropped. Index i from 32 on is written as point i-32 in slot n+1, cycle 20, to word
{fill half, point[8:1]} with I = y, Q = 0 in lane point[0] and only that lane's 32 mask bits set. After point 511
the fill half swaps at the end of cycle 20 and ``rx_swap_m`` pulses in cycle 21, provided that 512 points have
been written into it since its last swap (a reset counts as a full half). Otherwise the half is kept and filled on,
so a change of ``RX_OFFSET`` that steps the index back over 543 cannot hand the engine's half back to the
converter while the receive job still uses it.


Realign
-------

A ``realign`` pulse toggles the flip F at the next converter period boundary (``div_count`` 23 to 0). The divider
and ``conv_clk`` do not change. At that edge one mode's slot ends after 24 cycles and the other mode repeats
cycles 24 to 47. The outcome is:

- the cut slot loses its residual, and the next slot writes the previous y a second time
- the residual register loads at most once per slot, so the repeated half does not load a sum that holds some taps
  twice
- the update enable is dropped after the last read, so the repeated half does not update the taps again
- the transmit indices advance once per launch as before, and each launch sends the word of its own index, since
  the transmit read is in the first half of the slot


Ports
-----

All units use ``clk`` and the ``clk``-domain reset ``rst_n``. ``echo_history``, ``mac_lane`` and ``residual``
hold clock gates and also take ``scan_en`` as their test enable (tied low in the unit testbench). ``lms_lane``
has no ``scan_en`` input, so the test enables of its gates are tied low and the scan step moves them to
``scan_en``, as it does for the gates that synthesis infers.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Unit
     - Inputs
     - Outputs
   * - ``conv_port``
     - ``div_count[4:0]``, ``conv_phase``, ``realign``, ``run``, ``adc_data[13:0]``, ``adc_mode``,
       ``ifft_done_0/1``, ``tx0_rdata[63:0]``, ``tx1_rdata[63:0]``
     - ``slot0[5:0]``, ``slot1[5:0]``, ``adc_word_0/1[13:0]``, ``adc_valid_0/1``, ``flag_err``,
       ``dac_data[13:0]``, ``dac_mode``, ``dac_load_0/1``, ``tx_index_0/1[9:0]``, ``tx0/1_conv_req``,
       ``tx0/1_conv_addr[8:0]``, ``tx_drain_half_0/1``, ``tx_swap_0/1``
   * - ``echo_history``
     - ``sample_load``, ``sample[13:0]``, ``read_index_a/b[4:0]``
     - ``read_sample_a/b[13:0]``
   * - ``mac_lane``
     - ``slot[5:0]``, ``tap_clear_busy``, ``table_read``, ``table_address[7:0]``, ``tap_rdata[31:0]``,
       ``history_sample[13:0]``, ``error_in[15:0]``, ``error_shift``
     - ``tap_a_req``, ``tap_a_addr[7:0]``, ``history_index[4:0]``, ``sample_operand[15:0]``,
       ``error_out[15:0]``, ``lane_sum[35:0]``, ``last_tap``
   * - ``lms_lane``
     - ``slot0/1``, ``run``, ``lms_en``, ``lms_mu[4:0]``, ``residual_0/1[15:0]``,
       ``sample_operand_0..3[15:0]``, ``tap_rdata_0..3[31:0]``, ``tbl_req``, ``tbl_we``, ``tbl_addr[15:0]``,
       ``tbl_wdata[31:0]``
     - ``tap_b_req_0..3``, ``tap_b_addr_0..3[7:0]``, ``tap_b_wdata_0..3[31:0]``, ``table_read[3:0]``,
       ``table_address[7:0]``, ``tap_tbl_ack``, ``tap_tbl_rdata[31:0]``, ``tap_clear_busy``
   * - ``residual``
     - ``slot0/1``, ``adc_word_0/1``, ``lane_sum_0..3[35:0]``, ``last_tap_0..3``, ``tx_index_0/1``,
       ``rx_offset[9:0]``, ``lat_max_clear``
     - ``residual_0/1[15:0]``, ``residual_valid_0/1``, ``rx0/1_conv_req``, ``_we``, ``_addr[8:0]``,
       ``_wdata[63:0]``, ``_bm[63:0]``, ``rx_fill_half_0/1``, ``rx_swap_0/1``, ``lat_max[3:0]``

Wiring in ``sourwood_core``: the slot of lanes 0 and 1 is ``slot0``, of lanes 2 and 3 ``slot1``. History j port
A serves lane j and port B lane 2+j, with ``sample_load = dac_load_j`` and ``sample = dac_data``. Lane 2r takes
``error_in = residual_r`` and lane 2r+1 takes ``error_out`` of lane 2r, both with ``error_shift =
residual_valid_r``. The transmit ``sym_buf`` conv ports get ``conv_we``, ``conv_wdata`` and ``conv_bm`` at 0.


Verification
------------

``make -C tests/unit/echo test`` runs the testbench in the simulator for T = 16, 24 and 28, and ``make verilate``
runs it in Verilator. ``gen_vectors.py`` writes the vectors from the model. The bench uses the kit's 2P and 1P
memory models behind the real wrappers, fills the transmit buffers through ``sym_buf``, loads the taps over the
ring bus and compares with the model bit for bit:

- every residual of both modes, every DAC word and every receive buffer write (address, data and mask)
- all TEQ and echo taps after the run, read over the ring bus with the update frozen
- the residual latency, measured from the port A address to ``residual_valid``, and LAT_MAX

It also asserts the capture and launch phases, that the two tap ports never address one word in one cycle, that
every port B write follows the port A read of the same word by six cycles, the 256-cycle clear sweep, one
injected flag error, and the slot move after a realign.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 16 14 14 18

   * - T
     - LMS_MU
     - Slots
     - Residuals
     - Writes
     - Taps
     - Latency
   * - 16
     - 3
     - 120
     - 240
     - 176
     - 96
     - 6
   * - 24
     - 1
     - 560
     - 1,120
     - 1,056
     - 128
     - 6
   * - 28
     - 0
     - 120
     - 240
     - 176
     - 144
     - 6

All three sizes pass in the simulator and in Verilator. At T = 24 the run covers two transmit drain swaps and two
receive fill swaps per mode (one each at 16 and 28), and the residual power falls from 1.26e7 to 2.6e6 (LSB
squared) over 560 slots as the taps learn the 28-tap test channel. At T = 28 two taps start at the ends of the
32-bit range, so the update saturates. The tests after the run check the transmit words and the swaps of both
directions around realigns and ``RX_OFFSET`` writes (`Verification <../verification.rst>`_, Unit bench
tests). Not covered: the canceller's residual and updates during a realign, and a clk-only reset in mid-traffic
(the top-level testbench does both).


Synthesis estimate
------------------

Each unit was synthesized alone at the slow corner (1.08 V, 125 C) with an 8.695 ns clock and 260 ps
uncertainty, T = 24, without layout. Synthesis trades spare time for area, so every unit meets the clock with
little margin left. These are estimates before placement.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Unit
     - Cells
     - Registers
     - Latest path
   * - ``mac_lane`` (each)
     - 1,917
     - 241
     - Half select to product register
   * - ``lms_lane``
     - 7,685
     - 967
     - Residual input to product register
   * - ``residual``
     - 2,351
     - 368
     - Station to residual register
   * - ``conv_port``
     - 627
     - 138
     - Transmit index to staged flag (4.2 ns spare)
   * - ``echo_history`` (each)
     - 2,167
     - 420
     - Load to history entry (5.6 ns spare)

The whole datapath was about 22,700 cells with four lanes and two histories. These runs predate the sizing of the
history by ``ECHO_TAPS``, when each history held 30 words. A history now holds 14 x (T + 2) flops, 252 at T = 16 in
the chip netlist.
