Layout of release 2.1
=====================

Release 2.1 lays out the RTL with the register enables of the power recovery (main at 74a8a22) on the 2.0
floorplan: the same outline, notch, pad ring, macro places, power grid and clocks, and eight new scan chains of
1,078 to 1,079 flops. Synthesis gives 48,680 cells and 199 clock gates (48,495 and 148 for the 2.0 RTL), and
7,342 of the 8,110 ``clk`` registers of the final layout sit behind a gate (5,305 of 8,111 in 2.0). The flow
changes below were made on the 2.0 RTL first and then judged on the 2.1 RTL, each in a run of the whole layout
(about 11 minutes to the final timing on 8 threads). The figures come from the final timing of the open
extractor, ``make clock-report`` in ``func`` mode and the sign-off ``slack`` and ``electrical`` checks.


Clock tree
----------

In 2.0 the ``clk`` tree had 652 cells before the gates, mostly ``sg13g2_buf_8`` (427) and ``_16`` (115). The
builder chose ``_8`` for 380 of the 475 leaves there. The clock report now counts these cells, the clock pins
they drive and their power at the clock's own activity, which is exact for cells that toggle on every edge.

We tried each tree setting on the placed 2.0 netlist, with the wires estimated from placement:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Setting against the 2.0 flow
     - Cells before the gates
     - Their power, slow (mW)
     - ``clk`` skew (ns)
     - Setup after the tree (ns)
   * - none
     - 652
     - 8.74
     - 0.463
     - +1.235
   * - leaf clusters driven by ``sg13g2_buf_4``
     - 747
     - 7.37
     - 0.329
     - +0.410
   * - skew bound 0.2 ns instead of 0.1 ns
     - 678
     - 7.42
     - 0.410
     - +0.283
   * - slew aim 118 ps instead of 84 ps
     - 676
     - 7.49
     - 0.798
     - +0.196
   * - ``_4`` leaves and no ``_16`` in the tree
     - 739
     - 6.91
     - 0.299
     - +0.010

The looser skew bound made the tree deeper (10 to 14 levels, 0.29 ns more insertion delay), and so did the
higher slew aim, so the skew bound of 0.1 ns and the slew aim stay. The ``_4`` leaves were kept (3444361),
since the repair after the tree aims at +0.4 ns and still reached it with them. On the
2.1 netlist the same comparison read 323 cells before the gates at 4.66 mW with the builder's own leaves, and
397 cells at 4.41 mW with ``_4`` leaves. With ``_4`` leaves the 100 um cluster span cuts the clusters short
(5.4 sinks a leaf). A span of 150 um gave 352 cells at 3.94 mW and 0.353 ns of skew after the tree, but its
final layout had +0.532 ns of setup at slow and two pins over their slew limit (a self-test input of
``u_rx_buf0`` at 0.66 ns against 0.595 ns, and a repair inverter), so the span stays at 100 um.

On the final layout (slow corner, extracted wires):

::

   before the gates: 397 cells (sg13g2_buf_16 63, sg13g2_buf_4 221, sg13g2_buf_8 113), 994 clock pins, 2.5 pins a cell, 4.350 mW
   behind gates 7342 registers, mean 2.343; not gated 768, mean 2.318

``make clock-report`` gives the same ``clk`` skew (0.374 ns at slow, 0.146 ns at fast) and SRAM lead (0.42 to
0.62 ns at slow) in ``func``, ``shift`` and ``capture``. Most of the reduction comes from the 2,037 registers that the 2.1 RTL moves behind gates, which leave 994
clock pins before the gates instead of 2,981. Of the 397 cells, 74 drive a single gate, because each gate's
own branch must start early, and 62 are single repeaters that balance the branches.


Spare groups
------------

The grid of release 1.1 (300 um by 150 um) reaches 150 um only where no macro moves a group, and it skips grid
points with no logic near them in detailed placement. On the 2.0 layout repair later put buffers 236 um from a
group at the east edge of the south arm. ``flow/detail_place.tcl`` now sets that grid hexagonal (239 um by
207 um, whose holes lie 138 um from its points), keeps every point with logic within 400 um, and then adds
groups until every row point outside the three pin channels (every 10 um on every third row) lies within
140 um of a group. The script of release 1.1 stays unchanged (``make eco-scripts``). The floorplan check
fails a logic cell outside the channels farther than 150 um from a group, gives the farthest channel cell as a
figure of its own, and is seen to fail when the groups near the farthest cell are removed:

::

   pass  every logic cell outside the 3 pin channels within 150 um of one of 91 spare groups (farthest 142.3 um (load_slew20480, group 62))
   note  farthest logic cell in a pin channel 267.5 um (u_core.u_rx_buf0.rdata\[26\]$_DFFE_PP_, group 33)
   self-test: 7 spare groups within 300 um of load_slew20480 removed
   FAIL  every logic cell outside the 3 pin channels within 150 um of one of 84 spare groups (farthest 336.2 um (...))
   self-test: the spare rule fails on the bad input, as it must

The 91 groups take 1.42% of the cell area (77 groups and 1.20% in 2.0), above the plan's 1.2%.


Receive-buffer channel
----------------------

The congestion report of 2.0 put every overflow of more than one track in and beside the 43 um channel
between the receive buffers, whose two memories have their signal pins in it. The channel's horizontal edges
were over at both mouths, and vertical edges over both memories were over for 20 to 40 um from the channel:
nets that found the channel full climbed to TopMetal1, the only vertical layer over an SRAM, and ran on Metal5
over the memory. The self-test inputs of both memories come from their collars north of ``u_rx_buf1`` and
cross it the same way. TopMetal1 was derated by 0.5 in global routing, more than the other layers above
Metal3 (0.15), and derating it by 0.15 took the 2.0 layout from 594 to 423 edges over (93b65f6).

On the 2.1 RTL the flow up to 93b65f6 met timing with little to spare. Its worst path was a read of
``u_rx_buf1`` into a register 220 um north of the memory (+0.251 ns), and global routing had 1,096 edges
over. The channel's five rows were full after the clock tree (699 cells: 238 read data registers, 219 repair
and 164 hold buffers, 54 clock buffers), and legalization had pushed 15 read data registers out past the far
memory. The read data registers of the pin channels now keep their legal sites from detailed placement on
(157e1b2). Setup at slow went to +0.862 ns and the overflow to 666 edges.

With the channel full, the ECO's buffer in front of two bit-mask inputs of ``u_rx_buf1`` was legalized north of
the memory, and sign-off failed them at 1.205 and 1.105 ns against 0.595 ns. The ECO now puts such a buffer only
on a free span of the rows within 60 um of its front point, routes the input's net again where there is none,
and after its reroute routes again every SRAM input net still over 80% of its limit (59b249e). The net of
``A_BM[36]`` went from a detour of about 2 mm around both memories to a straight TopMetal1 crossing, and no core
pin is over a limit.

The edges left all have free tracks, and detailed routing ends with no violation (``13_final_drc.rpt``):

::

   [INFO GRT-9010] 666 gcell edges exceed the adjusted capacity by 782 tracks; all have free tracks.

By place, from the congestion report of global routing:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Place
     - Tracks over
     - Cause
   * - Receive-buffer channel, horizontal edges at both mouths
     - 388
     - the pins of both memories and the read data registers in front of them, against Metal1 at 0.2, Metal3
       at 0.7 and Metal5 at 0.85 of their tracks in 43 um
   * - Over the receive buffers within 40 um of the channel, vertical
     - 231
     - TopMetal1 escapes of the channel's nets and the self-test inputs from the collars north of
       ``u_rx_buf1``
   * - Inside the channel, vertical
     - 101
     - pin access of 675 cells in five rows
   * - East of the coefficient memories, vertical (x 2600 um, y 1400 to 1700 um)
     - 61
     - read data of ``u_coef_ram1`` to the canceller's registers south of ``u_coef_ram0``, new with the 2.1
       canceller, which go round the two memories outside the core rows
   * - Elsewhere
     - 1
     -

The channel's overflow ends only with fewer nets through it or a wider channel, and both are outside this flow.


Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0 (d17086b)
     - 2.1 (59b249e)
   * - Cells synthesized
     - 48,463
     - 48,680
   * - Cells placed (no fill, pads or macros)
     - 64,996
     - 65,307
   * - Utilization of the L, routed
     - 57.3%
     - 57.1%
   * - ``clk`` registers behind a gate
     - 5,305 of 8,111
     - 7,342 of 8,110
   * - ``clk`` cells before the gates
     - 652 (115 ``_16``, 427 ``_8``, 110 ``_4``)
     - 397 (63 ``_16``, 113 ``_8``, 221 ``_4``)
   * - Clock pins a cell before the gates
     - 4.6
     - 2.5
   * - Their power at the clock's activity, slow and fast
     - 8.55 and 13.20 mW
     - 4.35 and 6.58 mW
   * - ``clk`` buffers in all
     - 1,666
     - 1,999
   * - ``clk`` skew at slow, SRAM lead
     - 0.322 ns, 0.43 to 0.60 ns
     - 0.374 ns, 0.42 to 0.62 ns
   * - Spare groups, share of the cell area
     - 77, 1.20%
     - 91, 1.42%
   * - Farthest logic cell from a group: outside the pin channels, in them
     - 236 um, 314 um
     - 142 um, 268 um
   * - Global routing, gcell edges over the derated capacity
     - 594 (652 tracks)
     - 666 (782 tracks)
   * - Setup at slow: func, shift, capture
     - +1.003, +1.329, +1.329 ns
     - +0.862, +1.389, +1.389 ns
   * - Hold at fast: func, shift, capture
     - +0.102, +0.102, +0.102 ns
     - +0.093, +0.093, +0.093 ns
   * - Sign-off ``slack``, ``electrical``, ``routing``, ``antenna``, ``placement``
     - pass
     - pass (setup 0.862 ns, hold 0.0931 ns)

The sign-off run on the final DEF of 59b249e (``--only slack,electrical``):

::

   PASS  electrical   28 of 28 items passed, 171 s
   PASS  slack        63 of 63 items passed, 171 s
   figures: period_ns=8.695 setup_slack_ns=0.86205 hold_slack_ns=0.093108

and with ``--only routing,antenna,placement``:

::

   PASS  placement    3 of 3 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  routing      6 of 6 items passed, 483 s

A rebuild of 59b249e from synthesis gave the same final DEF (md5 0c47ee3fafc7b0b548b557f05acbb2b4). The worst
func setup path is the ``rck`` to ``clk`` bound from ``u_ring_port.ring_wdata[7]`` to ``u_regs.fft_scale[4]``
(8 ns ``set_max_delay``). It carries seven hold cells from the repair of the shift mode, where both clocks are
timed together. The worst hold path runs from ``u_residual.g_mode[1].write_data[58]`` into ``u_rx_buf1`` at
fast, as in 2.0 an SRAM data input. Every margin, uncertainty and derate of 2.0 is kept.


Not done or not checked
-----------------------

- The clock network's power on the workload was not measured: it needs a sign-off power run on the final
  netlist (``make power-breakdown``). The figures above are the cells before the gates at the clock's own
  activity.
- The overflow left in and beside the receive-buffer channel (table above).
- Of the sign-off only ``slack``, ``electrical``, ``routing``, ``antenna`` and ``placement`` ran on the layout.
  ``make gds`` built the GDS (Activ 38.3%,
  GatPoly 17.2%, Metal1 to Metal5 40.0% to 53.4%), and ``make fill-timing``, ``make final-equivalence`` and the
  scan and capture simulations were not run on it.
