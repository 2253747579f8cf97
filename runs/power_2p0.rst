Power of release 2.0
====================

This record breaks the 37.2 mW of the 2.0 layout down for the power recovery of release 2.1. The layout
was rebuilt from 4e36426 (final DEF md5 ddcc935282fe4424a8316073e568594c, the checksum of the release run
on 698fb52). The sign-off command's ``power`` check ran on it twice, each with its own output folder:
once over the workload window of the bench's first run (``workload_start_ns`` to ``workload_end_ns``,
1.048 to 4.123 ms, 353,599 ``clk`` cycles or 13.54 symbols) and once over the memory self-test
(``-D power_from=memtest_start_ns -D power_to=memtest_end_ns``). Both gave the release run's figures,
37.205 mW and 67.777 mW at the typical corner.

We then ran ``make power-breakdown`` (162de1d), which reads the same inputs as the check: its layout
database, typical SPEF, port loads, memory views and the activity of every pin. The timing tool's
``report_power`` and its power of each instance are sorted by unit, group and clock branch, and the sum
is held to the tool's total (37.205 mW, no pin without activity, every cell attributed). Cells that
synthesis left without a hierarchical name are charged to the unit whose registers and memories they
feed. Datapath activity per cycle and the memory accesses come from ``make activity-probe``, a probe bound
to the bench that counts over the same window in an RTL run. The 1.2 layout, rebuilt by the release run
of 698fb52 in its own checkout of 95da881, got a ``power`` run of its own (35.491 mW) for the comparison
of the clock network.

::

    signoff run signoff/sourwood_2p0.toml --only power -j 2 --out build/signoff/power_workload
    signoff run signoff/sourwood_2p0.toml -D power_from=memtest_start_ns -D power_to=memtest_end_ns \
        --only power -j 2 --out build/signoff/power_memtest
    signoff run signoff/sourwood_1p2.toml --only power -j 2 --out POWER_1P2      (in the 1.2 checkout)
    make power-breakdown POWER_RUN=build/signoff/power_workload POWER_SECOND_RUN=build/signoff/power_memtest \
        POWER_EARLIER_RUN=POWER_1P2
    make activity-probe

The activity comes from a run without cell delays, so glitch power is left out, as in the sign-off check.

By group
--------

The clock network is every cell from the core side of the three clock pads to the clock pins of
registers, latches, clock gates and memories. The sign-off check reports the same five figures (clock
11.735, sequential 15.767, combinational 3.117, macro 4.370, pad 2.216 mW).

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 12 14 12

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Leakage, slow (mW)
     - Total (mW)
   * - Clock network and gates
     - 1,941
     - 6.763
     - 4.970
     - 0.0016
     - 0.008
     - 11.735
   * - Sequential
     - 8,713
     - 15.257
     - 0.504
     - 0.0060
     - 0.027
     - 15.767
   * - Combinational
     - 54,304
     - 0.999
     - 2.110
     - 0.0069
     - 0.029
     - 3.117
   * - Macros
     - 12
     - 4.364
     - 0.004
     - 0.0028
     - 0.018
     - 4.370
   * - Pads
     - 162
     - 0.272
     - 1.944
     - 0.0000
     - 0.000
     - 2.216
   * - Total
     - 194,909
     - 27.654
     - 9.533
     - 0.0174
     - 0.082
     - 37.205

Leakage is 17 uW at 25 C and 82 uW at the slow corner (1.08 V, 125 C), below 0.3% of the total in
either. The slow run reads the kit's slow views of the four memories and no parasitics, which leakage does
not need. It leaves 1,409 pins without activity (the memories' read data outputs and the 704 register
inputs that they drive), whose cells then leak at the default state.

By unit
-------

Units follow the plan's hierarchy. Each memory wrapper holds its macro, the self-test is split into
``memtest``, its stations and the twelve collars, and the clock trees are rows of their own, split by
branch below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 12 12 10 10 10 6

   * - Unit
     - Cells
     - Flops
     - Sequential
     - Combinational
     - Gates
     - Macro or pad
     - Total (mW)
     - Share
   * - Clock tree of ``clk``
     - 1,666
     - 0
     -
     -
     -
     -
     - 11.216
     - 30.1%
   * - ``u_lms_lane``
     - 10,170
     - 1,079
     - 5.741
     - 0.896
     - 0.000
     -
     - 6.637
     - 17.8%
   * - ``u_fft_engine``
     - 10,049
     - 909
     - 2.563
     - 0.731
     - 0.020
     -
     - 3.314
     - 8.9%
   * - Pads
     - 623
     - 0
     -
     - 0.005
     -
     - 2.216
     - 2.221
     - 6.0%
   * - ``u_tap_ram0`` to ``u_tap_ram3``, each
     - 436 to 462
     - 66
     - 0.090 to 0.093
     - 0.029 to 0.036
     - 0.023
     - 0.796
     - 0.942 to 0.947
     - 2.5%
   * - ``u_mapper``
     - 2,343
     - 218
     - 0.796
     - 0.007
     - 0.004
     -
     - 0.807
     - 2.2%
   * - ``u_mac_lane0`` to ``u_mac_lane3``, each
     - 2,150 to 2,214
     - 241
     - 0.602 to 0.608
     - 0.151 to 0.186
     - 0.002
     -
     - 0.755 to 0.791
     - 2.1%
   * - ``u_xtalk_feq`` (without its memories)
     - 12,306
     - 1,482
     - 0.704
     - 0.047
     - 0.026
     -
     - 0.776
     - 2.1%
   * - ``u_conv_port``
     - 765
     - 142
     - 0.616
     - 0.033
     - 0.000
     -
     - 0.649
     - 1.7%
   * - ``u_tx_buf0``, ``u_tx_buf1``
     - 750, 592
     - 65
     - 0.062, 0.059
     - 0.154, 0.090
     - 0.020
     - 0.307, 0.298
     - 0.543, 0.468
     - 2.7%
   * - ``u_rx_buf0``, ``u_rx_buf1``
     - 922, 859
     - 65
     - 0.048, 0.046
     - 0.152, 0.119
     - 0.020
     - 0.291, 0.280
     - 0.511, 0.465
     - 2.6%
   * - ``u_demapper``
     - 906
     - 119
     - 0.471
     - 0.003
     - 0.002
     -
     - 0.477
     - 1.3%
   * - ``u_bit_table0``, ``u_bit_table1``
     - 345, 357
     - 88
     - 0.432, 0.427
     - 0.000
     - 0.000
     -
     - 0.432, 0.427
     - 2.3%
   * - ``u_residual``
     - 2,369
     - 556
     - 0.283
     - 0.037
     - 0.020
     -
     - 0.341
     - 0.9%
   * - ``u_host_port``
     - 1,541
     - 340
     - 0.205
     - 0.001
     - 0.002
     -
     - 0.208
     - 0.6%
   * - ``u_ring_port``, ``u_regs``
     - 874, 735
     - 347, 134
     - 0.154, 0.144
     - 0.001, 0.000
     - 0.000, 0.005
     -
     - 0.155, 0.150
     - 0.8%
   * - Clock trees of ``rck`` and ``hclk``
     - 89, 38
     -
     -
     -
     -
     -
     - 0.119, 0.065
     - 0.5%
   * - ``u_clock_reset``
     - 87
     - 19
     - 0.080
     - 0.003
     -
     -
     - 0.083
     - 0.2%
   * - ``memtest``, its 4 stations and 12 collars
     - 628, 117, 2,462
     - 221, 59, 640
     - 0.000, 0.002, 0.033
     - 0.000, 0.001, 0.024
     - 0.002, 0.005, 0.021
     -
     - 0.002, 0.008, 0.078
     - 0.2%
   * - ``u_tx_history0``, ``u_tx_history1``
     - 365, 348
     - 252
     - 0.037, 0.036
     - 0.002, 0.000
     - 0.002
     -
     - 0.041, 0.038
     - 0.2%
   * - ``u_bit_ram0``, ``u_bit_ram1``, ``u_coef_ram0``, ``u_coef_ram1``
     - 334 to 551
     - 33 or 65
     - 0.007 to 0.009
     - 0.000 to 0.004
     - 0.008 to 0.014
     - 0.001 to 0.003
     - 0.020 to 0.024
     - 0.2%
   * - Scan lockup latches, spare cells
     - 17, 847
     -
     - 0.010, 0.000
     -
     -
     -
     - 0.010, 0.000
     - 0.0%

The update lane alone takes 17.8% of the chip, and 26% with its clock branch below, while the workload
never turns the LMS update on (``CTRL.lms`` stays clear).

Clock network
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 10 10 14 14 18

   * - Clock
     - Tree cells
     - Tree (mW)
     - Gates
     - Gates (mW)
     - Registers
     - Behind a gate
     - Macro clock pins
   * - ``clk``
     - 1,666
     - 11.216
     - 147
     - 0.334
     - 8,111
     - 5,305 (65.4%)
     - 12 macros
   * - ``hclk``
     - 38
     - 0.065
     - 1
     - 0.000
     - 173
     - 128 (74.0%)
     -
   * - ``rck``
     - 89
     - 0.119
     - 0
     -
     - 352
     - 0
     -

The ``clk`` tree has 652 cells before the gates, which toggle on every edge and take 10.65 mW, and 1,014
after them, which take 0.57 mW. Before the gates the 427 sg13g2_buf_8 take 5.98 mW, the 115 sg13g2_buf_16
3.99 mW and the 110 sg13g2_buf_4 0.68 mW, about half of it internal power of the buffers and half the
wire and pin load. The 148 gates are open on 8.1% of ``clk`` cycles on average.

Each cell before the gates is charged to the branches by the number of clock pins that it reaches
(register, memory or gate). The branches that take most:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 16 10 14 10

   * - Branch of ``clk``
     - Registers ungated
     - Registers gated
     - Tree before gates (mW)
     - Gates (mW)
     - Tree after gates (mW)
     - Total (mW)
   * - ``u_lms_lane``
     - 1,079
     - 0
     - 2.973
     - 0.000
     - 0.000
     - 2.973
   * - ``u_fft_engine``
     - 427
     - 482
     - 1.362
     - 0.020
     - 0.206
     - 1.588
   * - ``u_xtalk_feq``
     - 121
     - 1,361
     - 0.541
     - 0.026
     - 0.064
     - 0.631
   * - ``u_mapper``
     - 172
     - 46
     - 0.513
     - 0.004
     - 0.001
     - 0.518
   * - ``u_conv_port``
     - 142
     - 0
     - 0.465
     - 0.000
     - 0.000
     - 0.465
   * - ``u_mac_lane0`` to ``u_mac_lane3``
     - 4 x 113
     - 4 x 128
     - 1.419
     - 0.008
     - 0.036
     - 1.463
   * - ``u_residual``
     - 36
     - 520
     - 0.278
     - 0.020
     - 0.044
     - 0.342
   * - ``u_demapper``, ``u_bit_table0``, ``u_bit_table1``
     - 99, 88, 88
     - 20, 0, 0
     - 0.852
     - 0.002
     - 0.000
     - 0.855
   * - The twelve memory wrappers
     - 1 or 2 each
     - 32 to 64 each
     - 1.647
     - 0.216
     - 0.188
     - 2.051
   * - Self-test (``memtest``, stations, collars)
     - 0
     - 920
     - 0.188
     - 0.028
     - 0.000
     - 0.216
   * - All branches
     - 2,806
     - 5,305
     - 10.650
     - 0.334
     - 0.566
     - 11.550

The largest gates, by the registers behind them:

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14

   * - Gate
     - Registers
     - Open (% of ``clk`` cycles)
     - Registers (mW)
   * - ``u_xtalk_feq.u_window_gate``
     - 608
     - 0.7
     - 0.023
   * - ``u_xtalk_feq.u_cmul.u_gate``
     - 260
     - 5.2
     - 0.074
   * - ``u_tx_history0.u_shift_gate``, ``u_tx_history1.u_shift_gate``
     - 252 each
     - 2.1
     - 0.037, 0.036
   * - ``u_memtest.u_gate``
     - 221
     - 0.0
     - 0.000
   * - ``u_fft_engine.u_datapath.u_phase0_gate``, ``u_phase1_gate``
     - 137, 128
     - 11.7
     - 0.129, 0.122
   * - ``u_residual.g_mode[0].u_write_gate``, ``g_mode[1]``
     - 137 each
     - 2.0
     - 0.028, 0.025
   * - ``u_host_port.u_rx_fifo.u_gate``, ``u_tx_fifo.u_gate``
     - 128 each
     - 0.1, 0.6
     - 0.001, 0.001
   * - ``u_mac_lane0`` to ``u_mac_lane3``, ``u_error_gate``
     - 128 each
     - 2.1
     - 0.018 to 0.022
   * - ``u_fft_engine.u_datapath.u_feed_gate``
     - 72
     - 23.4
     - 0.125

Behind a gate a ``clk`` register takes 0.28 uW on average here, against 4.8 uW for an ungated one whose
output rarely changes, so the open share of the gates is not where the power goes: it goes to the 2,806
ungated ``clk`` registers and the tree that feeds them. The tree before the gates has one cell for every
4.6 clock pins that it reaches (2,838 register and memory pins and 147 gates).

From 1.2 to 2.0 the clock network rose from 10.21 to 11.73 mW (sign-off figures of the two ``power``
runs), 1.51 mW of it on ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * -
     - 1.2
     - 2.0
   * - ``clk`` registers (ungated)
     - 7,060 (2,803)
     - 8,111 (2,806)
   * - Gates
     - 115
     - 147
   * - Tree cells: sg13g2_buf_16, buf_8, buf_4
     - 224, 768, 420
     - 355, 1,045, 266
   * - The twelve memory wrappers' branches
     - 0.82 mW
     - 2.05 mW
   * - Self-test branches (collars, stations, ``memtest``)
     - none
     - 0.22 mW
   * - ``u_xtalk_feq`` and ``u_residual`` branches
     - 0.70 mW
     - 0.97 mW
   * - All other branches
     - 8.52 mW
     - 8.31 mW

The rise went to the memories. In 2.0 every macro's BIST clock pin is on the same net as its functional
clock, and the collars add 640 gated registers beside them, so the wrappers' branches rose by 1.23 mW and
the self-test's own by 0.22 mW. The canceller and residual branches rose by 0.28 mW and the others fell
by 0.21 mW with the new placement. The 1,051 new registers are all behind gates, yet the tree before the
gates reaches more pins at the macros, and the new tree has 286 more cells, bigger ones on average.

Registers clocked more often than their data changes
----------------------------------------------------

A register on the ungated tree (or behind a gate open on half the cycles or more) whose output changes on
fewer than one clock edge in 48, one sample slot, is counted here:

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 20 14

   * - Unit
     - Clocked, changing once a slot or less
     - Their power (mW)
     - Clocked and changing more often
     - Their power (mW)
   * - ``u_lms_lane``
     - 569
     - 2.900
     - 510
     - 2.841
   * - ``u_mapper``
     - 164
     - 0.753
     - 8
     - 0.041
   * - ``u_xtalk_feq``
     - 119
     - 0.575
     - 2
     - 0.008
   * - ``u_conv_port``
     - 122
     - 0.494
     - 20
     - 0.122
   * - ``u_demapper``
     - 99
     - 0.469
     - 0
     -
   * - ``u_bit_table0``, ``u_bit_table1``
     - 88, 88
     - 0.432, 0.427
     - 0
     -
   * - ``u_mac_lane0`` to ``u_mac_lane3``
     - 70 each
     - 0.347 to 0.349 each
     - 43 each
     - 0.234 to 0.242 each
   * - ``u_fft_engine``
     - 76
     - 0.327
     - 351
     - 1.719
   * - ``u_host_port`` (on ``hclk``)
     - 88
     - 0.203
     - 124
     - 0.001
   * - ``u_regs``
     - 29
     - 0.144
     - 0
     -
   * - ``u_residual``
     - 20
     - 0.098
     - 16
     - 0.081
   * - ``u_ring_port`` (on ``rck``)
     - 219
     - 0.095
     - 128
     - 0.059
   * - ``u_clock_reset``
     - 12
     - 0.034
     - 7
     - 0.046
   * - The memory wrappers
     - 1 each
     - 0.005 each
     - 0 or 1
     -
   * - All
     - 1,979
     - 8.37
     - 1,342
     - 5.88

The 510 "changing" registers of the update lane change only because they load every cycle with no
enable: the product register of each of the four 16 x 16 multipliers and the pipeline behind it take
whatever the operand registers hold, while the update never runs in this window.

The read data registers of the memory wrappers load on the cycle after each read, as ``read_pending``
asks, so they are clocked exactly as often as their memory is read (50.0% of the cycles for a tap memory,
7.2% and 6.7% for ``u_rx_buf0`` and ``u_rx_buf1``, 7.9% and 7.8% for the transmit buffers, 0.6% to 2.6%
for the tables), which matches the reads that the probe counts. The two surviving wrapper mutants
(``sram_256x64``: ``~we`` stuck at 1 in ``read_pending``; ``sram_512x64``: ``read_pending`` stuck at 1)
would load them on writes or on every cycle, so the RTL does not spend what the mutants show to be
possible. Their 768 registers take 0.53 mW in all, behind the 72 gates that synthesis infers.

Datapath activity outside the active cycles
-------------------------------------------

From ``make activity-probe`` (162de1d) over the same window. A block is active in a cycle when its own
valid or busy signal is high: ``operand_valid`` and ``product_valid`` in a MAC lane, the stage valids of
the update in ``u_lms_lane``, ``busy`` of the FFT datapath and of the canceller. Toggles are bit changes of
the registers that feed the multipliers and adders, sampled once a cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - Block
     - Active cycles
     - Operand toggles per symbol, active
     - Operand toggles per symbol, idle
     - Idle share
   * - ``u_lms_lane``, four lanes (multiplier inputs, products, adder inputs)
     - 0%
     - 0
     - about 996,000
     - 100%
   * - ``u_mac_lane0`` to ``u_mac_lane3``, multiplier inputs
     - 50.0%
     - 46,990 to 47,380 per lane
     - 4,350 to 6,370 per lane
     - 8.5 to 12.0%
   * - ``u_mac_lane0`` to ``u_mac_lane3``, products and accumulator inputs
     - 50.0%
     - 0 to 17,370 per lane
     - 0
     - 0%
   * - FFT datapath (read capture, butterfly, multipliers, products)
     - 47.6%
     - 770,650
     - 173
     - below 0.1%
   * - Canceller (operands, multipliers, products, sums)
     - 5.2%
     - 18,250
     - 1
     - below 0.1%

The update lane is the one block that toggles while idle, and it toggles more than the whole FFT. The MAC
lanes load their operand registers on every cycle, so a tenth of their multiplier input toggles fall in
the other half of the slot, and their products stay quiet only because the tap operand holds the last
echo tap, which is 0 in this workload. The FFT and the canceller load their registers on ``advance``
alone. The combinational power of all four MAC lanes is 0.67 mW, so operand isolation there is worth
little.

Memory accesses per symbol
--------------------------

Reads and writes at the macro pins over the window, per 26,112 ``clk`` cycles, against what the function
needs in steady state with 16 echo taps, from the plan (Memories, Symbol jobs) and the unit notes. The
window holds 9 transmit and 9 receive jobs in 13.54 symbols, since ``CTRL.run`` is set only after the
ring configuration, so job-driven counts are 0.665 of the steady state. Counted per job, every memory
makes exactly the accesses that the function needs, and no self-test access falls in the window.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Memory
     - Measured per symbol
     - Needed per symbol
     - Per job
   * - ``u_tap_ram0`` to ``u_tap_ram3``
     - 13,056 port A reads, 0 port B writes
     - 13,056 reads (24 per slot), 8,704 writes with the update on, 0 with it off
     - equal
   * - ``u_rx_buf0``, ``u_rx_buf1``
     - 1,870 / 1,761 reads, 2,214 writes
     - 2,814 / 2,649 reads, 3,071 writes
     - equal (9 x 2,814 reads)
   * - ``u_tx_buf0``, ``u_tx_buf1``
     - 2,075 / 2,040 reads, 1,747 / 1,708 writes
     - 2,848 reads, 2,628 / 2,624 writes
     - equal
   * - ``u_coef_ram0``, ``u_coef_ram1``
     - 169.5 reads, 2.4 writes (ring)
     - 255 reads, writes only with the canceller update on
     - equal
   * - ``u_bit_ram0``, ``u_bit_ram1``
     - 685 / 568 reads
     - 1,030 / 855 reads
     - equal (9 x 1,030 reads)

The tap memories take 52,000 reads per symbol, more than all other memories together, and their macros
3.19 mW of the 4.37 mW. The kit's views charge a memory clock edge only with ``MEN`` high, so fewer
reads are the only way to lower it, and lanes 1 and 3 read only zero taps in this workload.

Memory self-test window
-----------------------

Over the 17,696 cycles of the test (346.3 to 500.8 us of the same run) the chip takes 67.8 mW:
macros 26.0 mW, sequential 22.3 mW, clock network 15.1 mW, combinational 3.4 mW and pads 1.0 mW. The
clock tree of ``clk`` takes 14.3 mW, ``u_lms_lane`` 5.7 mW, the collars 5.2 mW, each symbol buffer
wrapper 4.7 mW, each coefficient memory 1.8 mW, each tap memory 1.5 mW, ``memtest`` 1.1 mW and the
stations 0.46 mW.

Five largest reducible parts
----------------------------

The savings are estimates on this workload from the figures above, not measured, and each needs the RTL
change, a new layout and a new sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Part
     - Estimate
     - Change
   * - Update lane, 9.6 mW with its clock branch while the update is off
     - 7 to 8 mW with the update off, about 5 mW with it on (one slot cycle in three)
     - Clock gates on the lane's operand, product and adder banks, enabled by the stage valids of the
       update (a register enable that synthesis turns into a gate), so that nothing in the lane is clocked
       while ``CTRL.lms`` is clear or between update slots
   * - Other ungated registers that change once a slot or less: mapper, canceller, demapper, bit table
       ports, MAC lanes, host port, register file (955 registers, 4.4 mW; these units' branches take
       3.6 mW of the tree before the gates)
     - 4 to 5 mW
     - Register enables on banks of 8 bits or more that load together, so that they go behind clock gates
       as the plan's clock gating rule asks; the converter port's 122 registers (0.5 mW) stay ungated
       unless that rule is changed
   * - Clock tree before the gates, 10.65 mW in 652 cells
     - 2 to 3 mW beyond what the gates above remove
     - Tree settings: smaller leaf buffers and more sinks per leaf (a cell before the gates now reaches 4.6
       clock pins on average), a looser skew bound, and the always-on tree rebuilt once the two changes
       above have moved about 2,000 registers behind gates
   * - FFT engine, 427 ungated registers clocked while the datapath is idle for 52% of the window (2.05
       mW of registers, 1.36 mW of tree)
     - about 1.5 mW
     - Clock gates on ``advance`` for the butterfly and capture banks that now load on every cycle
   * - MAC lane operand and product registers, loaded on every cycle
     - about 0.5 mW
     - Register enables from ``operand_valid`` and ``product_valid`` on the operand and product banks
       (clock gating), which also stops the idle operand toggles; operand isolation alone saves under
       0.1 mW

The pads (2.2 mW) drive the specification's 10 pF board load at the converter rate, and the memories
(4.4 mW) make only the accesses that the function needs, so neither is on the list.

What was not run
----------------

- Glitch power: the activity is zero-delay, as in the sign-off check.
- The update lane with the update on: no bench run sets ``CTRL.lms`` during a power window, so its
  active share is taken from the plan (16 of 48 slot cycles), not measured.
- The estimates above: no RTL was changed for them, and the clock tree figure in particular depends on
  what the tree builder does with the new gates.
