Layout of release 2.0
=====================

Release 2.0 is laid out anew from ``rtl/`` by the flow with the 1.x floorplan: the same outline, notch, pad
ring, macro places and orientations, power grid and clocks. The RTL adds the memory self-test (``memtest``,
four branches of ``memtest_station`` and twelve ``memtest_collar``). Synthesis gives 48,495 cells (45,685 for
the 1.1 RTL). The layout of the first flow run missed setup by 0.184 ns, and runs of the whole flow, each
about 10 minutes with the GDS and final timing, brought it to the layout of d17086b, one row of the closure
table for each run that was kept. The layout stages are deterministic: the same scripts gave the same final
DEF in every rebuild, and the release run on 698fb52 rebuilt the final DEF of d17086b (md5
ddcc935282fe4424a8316073e568594c). The figures below come from that release run
(Release runs of 2.0, Run on 698fb52).

Closure
-------

Every run started from synthesis, and each row is the final timing of the open extractor at slow (setup)
and fast (hold) in ``func``, with shift and capture met in every run.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Change to the flow
     - Setup (ns)
     - Hold (ns)
     - What the reports showed
   * - none (1.x flow on the 2.0 RTL, spare groups placed in detailed placement)
     - -0.184
     - +0.071
     - one read path of ``u_rx_buf1``: a drive-1 repair buffer on a 230 um detour; one antenna violation on
       a read data net of ``u_rx_buf0``
   * - ECO after routing repairs setup and hold (margin 0.1 ns) with the port paths left out, and antenna
       repair repeats
     - -0.141
     - +0.104
     - the router's extraction put 1.5 pF on every pad net (2,018 false violations until the port paths
       were left out), and it read the read path 0.10 ns better than the final timing
   * - ECO setup margin 0.3 ns
     - -0.162
     - +0.094
     - the path became worse in the ECO's own reroute
   * - 704 read data registers moved in front of their pins after placement
     - -1.417
     - +0.069
     - a ten-deep chain of drive-1 buffers, left by timing-driven placement, along the bit-mask pins of
       ``u_rx_buf1``
   * - repair buffers of the placement removed (7,590)
     - +0.169
     - +0.110
     - two SRAM address pins at 0.65 and 0.64 ns against the 0.595 ns slew limit, after the ECO's timing
       repair
   * - slew repaired once more after the ECO's timing repair
     - +0.236
     - +0.113
     - one address pin of ``u_rx_buf0`` at 0.600 ns
   * - a buffer in front of every SRAM input over 80% of its slew limit
     - +0.242
     - +0.115
     - that pin at 0.69 ns: the registers moved into the 43 um channel between the receive buffers pushed
       its net into a detour
   * - no register moved where another macro faces its pins (364 moved)
     - +0.325
     - +0.109
     - sign-off ``antenna``: a Metal2 ratio of 317 against 200 at ``u_coef_ram0`` ``A_ADDR[2]``
   * - router reads the SRAM LEFs with their gate areas on every layer (3f13d8d, the first release run)
     - +0.325
     - +0.109
     - one diode; sign-off ``slack``, ``electrical`` and ``antenna`` pass; the release run failed
       ``crossings`` (a lockup latch after the ``hclk`` reset synchronizer's first stage) and
       ``make fill-timing`` (-0.005 ns with the fill)
   * - every clock group of a scan chain ends on a flop that is not a synchronizer's first stage
     - +0.226
     - +0.108
     - ``crossings`` still fails: that first stage takes a constant through buffers and was not counted as
       one; +0.143 ns with the fill
   * - a flop whose data input is a constant counts as a first stage (ba620da)
     - -0.544
     - +0.098
     - ``crossings`` passes; the new scan order moved cells in the receive-buffer channel: a read path of
       ``u_rx_buf0`` (``A_DOUT[37]``) on a drive-1 buffer and 191 fF of detour, six SRAM inputs there over
       the slew limit, two over their capacitance limit and two TopMetal1 spacing violations over the
       receive buffers
   * - each pin channel between facing memories closed to the placer until the read data registers are
       moved in front of their pins, and no spare group placed there (d17086b, the release layout)
     - +1.003
     - +0.102
     - sign-off ``crossings``, ``slack``, ``electrical``, ``antenna``, ``routing``, ``placement`` and
       ``structure`` pass; +0.748 ns with the fill

Runs that were not kept, each tried beside the row above it:

- repair buffers removed without moving the read registers: setup -0.428 ns;
- slew repaired only after the ECO's timing repair, not before it: -0.891 ns, with new slew misses;
- the second slew repair with a margin of 40%: -1.064 ns; with 30%: +0.146 ns and the address pin still at
  0.60 ns;
- no timing repair in the ECO, as in release 1.x: -0.754 ns;
- against the fill-timing miss of the release run, an ECO setup margin of 0.5 ns: +0.756 ns without the
  fill and still -0.006 ns with it, since the ECO's extraction did not see the path; a maximum transition
  of 1.5 ns in the ECO's slew repair: new slew misses of 3.3 ns; long wires cut at 400 um before routing:
  global routing at 139% in the receive-buffer channel and a detailed route that did not converge, stopped.

The receive-buffer channel
--------------------------

The receive buffers face each other across a 43 um channel with all their signal pins in it, and so do the
transmit buffers and the bit tables (each a pin channel). On the layout of ba620da the cells in the
receive-buffer channel filled 83% of its six rows: 119 read data registers, 250 repair buffers, 222 hold
buffers (most of them on the bit-mask and data inputs, whose SRAM hold time is 0.38 ns at fast), 153 cells of
the datapath, 49 clock buffers and 33 spare cells. Legalization then found no site in the channel for some
buffers of its SRAM inputs: the one that drives ``A_BIST_ADDR[6]`` of ``u_rx_buf0`` stood at (903.8,
1753.9) um, north of ``u_rx_buf1``, and its net crossed that memory to reach the pin (0.717 ns against the
0.595 ns slew limit). The read register ``rdata[37]`` of ``u_rx_buf0`` stood away from its pin behind a
drive-1 buffer on 191 fF, and the read path missed setup by 0.544 ns, 1.35 ns worse after detailed routing
than at global route.

Global placement now sees a placement blockage over each pin channel (``pin_channels`` in
``flow/settings.tcl``); the read data registers of the six memories are then moved in front of their pins
inside the channels (684 registers moved, against 364), the blockages are taken off, and the spare groups
keep out of the channels (77 groups, against 80). Repair, the clock tree and hold repair then use the
channels. On the layout of d17086b the receive-buffer channel holds 235 read data registers (the 128 and
their clones), 179 repair buffers, 197 hold buffers, 57 other cells and 35 clock buffers, still 83% of its
rows, but each register now stands in front of its pin, and global route gave setup +0.954 ns at slow
(+0.446 ns before). The global router still reports the channel's east mouth over its derated capacity (594
gcell edges over by 652 tracks on the whole die, each with free tracks), and detailed routing ended with no violation.

The ECO's repair works on the router's extraction, which differs from the final timing on pad nets and on
some long nets, so each of its changes is judged by the final timing alone.

Worst paths
-----------

From the final timing of the release layout (the flat reports of ``make handoff``), open extractor; the
worst slacks of the sign-off ``slack`` check, with 5% OCV, agree with these to within a picosecond:

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - Check
     - Slack (ns)
     - Path
   * - func
     - setup, slow
     - +1.003
     - ``u_xtalk_feq.mu[3]`` to ``u_xtalk_feq.v_c0_low[27]`` (canceller update)
   * - func
     - hold, fast
     - +0.102
     - ``u_bit_table0.ring_wdata[31]`` to ``u_bit_ram0`` ``A_DIN[31]``
   * - func
     - hold, slow
     - +0.228
     - ``u_lms_lane.b_wdata[2][8]`` to ``u_tap_ram2`` ``B_DIN[8]``
   * - shift
     - setup, slow / fast
     - +1.329 / +7.565
     - ``u_clock_reset.conv_clk`` register to the ``conv_clk`` pad
   * - shift
     - hold, fast
     - +0.102
     - ``u_bit_table0.ring_wdata[31]`` to ``u_bit_ram0`` ``A_DIN[31]``, as in ``func``
   * - capture
     - setup, slow / fast
     - +1.329 / +7.565
     - ``u_clock_reset.conv_clk`` register to the ``conv_clk`` pad
   * - capture
     - hold, slow / fast
     - +0.228 / +0.102
     - ``u_lms_lane.b_wdata[2][8]`` to ``u_tap_ram2`` ``B_DIN[8]`` at slow

In ``capture``, ``scan_en`` has +17.724 ns of setup and +0.840 ns of hold at slow to the scan flops (+17.569
and +1.520 ns to the clock gates), and +20.227 / +1.468 ns at fast (+20.163 / +1.766 ns to the clock gates);
the ADC inputs have +1.075 ns of hold at slow and +1.494 ns at fast. The scan registers are 8,106 on ``clk``,
172 on ``hclk`` and 351 on ``rck``. No self-test path is among the worst: the longest branch of the
broadcast has 5.5 ns to spare.

Self-test branches in the bus plan
----------------------------------

``make bus-plan`` lists 62 buses over 1 mm, none failing, nine of them in the self-test (the whole plan is
``runs/bus_plan.rst``, from the same run):

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 8 8 10 14 6 6

   * - Bus
     - Width
     - Length (mm)
     - Longest stretch (mm)
     - Stations a bit
     - Repeaters (most a bit)
     - Layers (% of wire)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``u_memtest.command_address`` (all branches)
     - 9
     - 3.247
     - 2.072
     - 3
     - 484 (66)
     - Metal1 4, Metal2 12, Metal3 22, Metal4 20, Metal5 29, TopMetal1 13
     - +5.549
     - +0.147
   * - ``u_memtest_tap_branch`` station, command
     - 17
     - 1.152
     - 1.054
     - 1 or 2
     - 228 (31)
     - Metal1 1, Metal2 23, Metal3 28, Metal4 14, Metal5 34
     - +6.066
     - +0.156
   * - ``u_memtest_tx_branch`` station, command
     - 17
     - 1.175
     - 0.696
     - 1 or 2
     - 93 (9)
     - Metal1 5, Metal2 13, Metal3 25, Metal4 16, Metal5 16, TopMetal1 25
     - +4.555
     - +0.155
   * - ``u_memtest_rx_branch`` station, command
     - 17
     - 1.113
     - 0.833
     - 1 or 2
     - 109 (13)
     - Metal1 10, Metal2 12, Metal3 20, Metal4 14, Metal5 36, TopMetal1 8
     - +4.127
     - +0.169
   * - ``u_memtest_rx_branch`` station, fail return
     - 2
     - 1.431
     - 1.129
     - 1
     - 0 (0)
     - Metal2 7, Metal3 8, Metal4 52, Metal5 32
     - +5.217
     - +0.294
   * - ``u_memtest_tx_branch`` station, fail return
     - 2
     - 1.158
     - 0.982
     - 1
     - 3 (2)
     - Metal2 8, Metal3 13, Metal4 54, Metal5 22, TopMetal1 3
     - +5.413
     - +0.284
   * - ``u_rx_buf1_collar.a_din_pair``
     - 2
     - 1.035
     - 1.035
     - 0
     - 32 (16)
     - Metal1 12, Metal2 10, Metal3 37, Metal4 11, Metal5 26, TopMetal1 4
     - +4.738
     - +0.146
   * - ``u_tx_buf0_collar.expect_stage[2]``
     - 3
     - 1.126
     - 1.126
     - 0
     - 9 (9)
     - Metal1 2, Metal2 21, Metal3 41, Metal4 16, Metal5 21
     - +1.761
     - +0.820
   * - ``u_tx_buf1_collar.expect_stage[2]``
     - 3
     - 1.059
     - 1.059
     - 0
     - 7 (7)
     - Metal1 3, Metal2 27, Metal3 42, Metal4 18, Metal5 10
     - +1.647
     - +0.767

The east branch has no station and runs under 1 mm. Each branch crosses its longest stretch in one cycle with
over 4.1 ns of setup slack, so no second station is needed; the expected-data stages of the two
transmit-buffer collars, which have no station, have 1.6 ns.

Power and IR of the memory self-test
------------------------------------

The sign-off ``power`` and ``ir`` checks were run once more over the window of the self-test in the bench's
first run (``-D power_from=memtest_start_ns -D power_to=memtest_end_ns``, 154.5 us from 346.3 us), at
typical, and ``make em-check`` on the currents of each IR analysis:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Workload
     - Memory self-test
   * - Power
     - 37.2 mW (macros 4.4 mW, clock 11.7 mW)
     - 67.8 mW (macros 26.0 mW, clock 15.1 mW)
   * - Static IR drop, VDD and VSS
     - 2.77 and 2.10 mV
     - 4.50 and 3.35 mV (limit 36 mV)
   * - Electromigration, worst of the LEF limit
     - 0.174 (Metal1, VDD)
     - 0.301 (Metal1, VDD)

Both limits hold with all twelve memories tested together, so no test in two groups is needed.

Release 1.2 against 2.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 (the 1.1 layout)
     - 2.0
   * - Cells synthesized
     - 45,653
     - 48,463
   * - Cells placed (no fill, pads, macros or diodes)
     - 61,738
     - 64,996
   * - Utilization of the L, routed
     - 54.6%
     - 57.3%
   * - Setup slack at slow: func, shift, capture
     - +0.862, +2.976, +2.976 ns
     - +1.003, +1.329, +1.329 ns
   * - Hold slack at fast: func, shift, capture
     - +0.114, +0.114, +0.114 ns
     - +0.102, +0.102, +0.102 ns
   * - Power on the workload
     - 35.5 mW
     - 37.2 mW
   * - Static IR drop on the workload, VDD and VSS
     - 2.69 and 2.07 mV
     - 2.77 and 2.10 mV
   * - Scan chains
     - 947 to 948 flops, 6 lockup latches
     - 1,078 to 1,079 flops, 7 lockup latches
   * - Clock ``clk`` at slow: skew, SRAM lead
     - 0.280 ns, 0.51 to 0.58 ns
     - 0.322 ns, 0.43 to 0.60 ns
   * - Spare groups
     - 66, 1.05% of the cell area
     - 77, 1.20%
   * - Flow, synthesis to final DEF
     - 102 s (1.0)
     - 330 s (20 s of synthesis in the release run, 310 s of layout on 8 threads beside a release run)
