Layout of the mended release 2.1
================================

The symbol job and converter port mends (b5bf25f) add 50 registers to the 2.1 RTL: the two 14-bit pairing
counters and the pending flags of the sequencer, and a 10-bit fill count per mode in the residual unit.
Synthesis gives 48,905 cells and 8,679 registers (48,680 and 8,629 before). The layout was run again from
the netlist on the 2.1 floorplan and flow, each run of the whole layout taking about 12 minutes to the final
timing on 8 threads. The figures come from the final timing of the open extractor, the sign-off ``slack``
and ``electrical`` checks (``--only``, each in its own folder), ``make final-check`` and
``make scan-shift``.


First run
---------

The first layout of the new netlist, with the flow of 2.1 unchanged, failed four ways:

.. code-block:: text

   setup/func/slow_1p08V_125C  -0.048616 ns (at least 0), u_core.u_xtalk_feq.mu[3]$_DFFE_PN0P_/Q to
       u_core.u_xtalk_feq.v_c1_low[31]$_DFF_P_/D; 3 of 29096 endpoints miss, by 0.08959 ns in all
   capacitance/func/slow_1p08V_125C 1 pins over; worst rebuffer21156/X 350.7 fF (at most 300)
   [WARNING DRT-9910] 2 violations are left after 4 rounds; this layout does not close.
   [WARNING GRT-0243] Unable to repair antennas on 1 net(s), net16470 among them.

The setup path runs through an ``sg13g2_or2_1`` that drives 0.22 pF (1.07 ns) into a net of 1,383 um,
535 um of it on Metal1, which goes 500 um west around a memory and back to loads 300 um apart. The ECO's
setup repair had changed no cell. Its log ends every time on ``conv_clk``:

.. code-block:: text

       final |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.255 |       -0.3 |      1 | conv_clk

The ECO sets false paths from and to the ports, because the router's extraction puts about 1.5 pF on every
pad net. Set without a mode, they go into the first mode, ``func``, alone. The ``shift`` mode's ``conv_clk``
output path then stays the worst end, 0.26 ns short, no repair can reach it, and the repair takes back every
other step. The ECO of the 2.1 layout of a51a04b shows the same line with one violating end, so its repair
did nothing either and 2.1 met setup without it.

The two spacing faults are TopMetal1 jogs of the ``A_DIN[50]`` nets of the two transmit buffers beside the
east edge of ``u_tx_buf1``, and the antenna fault is on the input of a hold buffer.


Changes
-------

Each was judged by a whole run of the layout:

- The port exceptions go into both modes (b7f44a5). The repair then resized 10 cells and ended with the worst
  end at +0.416 ns on the router's wires.
- A closing loop ends the ECO (b7f44a5, 9b4bf9d). The nets named by the detailed router's report or the
  antenna check, and every SRAM input net over 80% of its slew limit in the open extractor's wires, lose their
  wires and are routed again, for up to three rounds. The open extraction is made by the final timing's own
  script in a session of the open tools.

Before the cause was found, two options of the router's repair that let it go on past an end it cannot reach,
and price area lower, were tried in a hook and changed no cell, so they were dropped. Scaling the router's
extraction by the final timing's +12% was also tried and dropped: the router's wires then put
a MAC lane product path 0.90 ns short, which the final timing gives well met, so the two extractions differ in
both directions and only the open one can judge the final figures. A second setup and hold repair on the open
extraction was also tried. It changed 78 cells for hold, then left one spacing fault and two antenna faults
that three rounds of the loop did not clear, so it was dropped.

The run after the first change (b7f44a5) met setup at +0.154 ns and had no DRC or antenna fault, but failed
the slew limit on two bit-mask inputs of ``u_rx_buf0``:

.. code-block:: text

   slew/func/slow_1p08V_125C 2 pins over; worst u_core.u_rx_buf0.u_macro/A_BIST_BM[39] 0.6461 ns (at most 0.5952)

Their 1.9 mm net behind an ``sg13g2_buf_16``, which the ECO's slew repair had inserted, came to 0.36 ns in the
router's extraction, so no rule of the ECO saw it. With the open extraction in the closing loop (9b4bf9d) the
rounds routed 10, 3 and 1 nets again and the final timing has no violation off the pads.

The final check's chain walk followed at most 8 buffers and inverters between two flops, and repair on global
routes had put 9 between two flops of chain 2, so the check stopped that chain at 34 flops. The walk now
follows 16 (191c31c). With one ``SCD`` connection cut from the final DEF it still fails.


Slack with the metal fill
-------------------------

The release run of 7a562e3 failed the own check of the slack with the metal fill (``make fill-timing``) on
this layout: func setup -0.089 ns at slow with the fill, +0.154 ns without it. The path is a compare of the
memory self-test collar of ``u_tx_buf0`` (``expect_stage[2][2]`` to ``fail``), through long nets behind gates
of drive 1 beside the memories:

.. code-block:: text

     1    0.07    1.19    1.10    6.88 v _080693_/Y (sg13g2_nand4_1)
     1    0.06    0.90    1.12    8.00 ^ _080694_/Y (sg13g2_nor2_1)
     1    0.23    2.14    2.10   10.11 v _080695_/Y (sg13g2_nand2b_1)
                                 -0.09   slack (VIOLATED)

The ECO's timing on the open extraction gives the same path +0.73 ns: the fill costs it 0.82 ns, 0.32 ns of
that on the 520 um net behind the ``sg13g2_nand2b_1``, whose wire capacitance the fill raises by 22%. On a
layout of this placement the fill raised the capacitance of nets above 0.1 pF by 11.6% on average and by up to 1.48
times. No margin on the slack without the fill finds this path, which is why a setup margin of 0.6 ns and a
setup repair on the open extraction with 0.35 ns in hand did not mend it (``runs/runs.csv``).

Each of these was judged by a whole run of the ECO on the same placement and routing, and dropped:

- 40% of every slew limit in hand in the ECO's slew repair, in place of 25%. It changed 488 cells and the
  router left 27 faults over the receive buffers, whose shorts the extraction refused. With rounds that route
  the nets of each fault again, two same-net TopMetal1 faults stayed, four self-test inputs of ``u_rx_buf1``
  came to 0.61 ns against their 0.595 ns limit, and the fill left the canceller -0.050 ns short through an
  ``sg13g2_a21oi_1`` at 2.06 ns of slew that this repair had not seen.
- The same margin also in the repair on global routes: 590 buffers there, and setup -0.486 ns in the
  canceller.
- A second slew repair at 40% on the open extraction: 614 cells changed and 75 faults in the next route.
- A stronger driver for every net over 1.5 ns of slew on a path under 0.4 ns of slack in the open extraction:
  one net qualified, not the compare path, which shows +0.73 ns there; -0.091 ns with the fill.
- A setup repair on the open extraction with the capacitance at slow raised 1.2 times: the canceller's paths,
  among dense wires with little room for fill, came out 0.55 ns short, where the real fill costs them 0.24 ns,
  and the repair stopped at -0.434 ns.

So the fill itself goes into the ECO (dd853f7). Before its closing rounds the ECO draws the GDS and its fill
with the merge's own script, puts the fill into a copy of the DEF as a grounded net, as the fill check does,
times that copy with the open extractor at slow and repairs setup on it with 0.05 ns in hand, since the
fill moves with the wires that are routed again. On this layout that found 9 ends short and resized 8 cells,
and the repair ended at +0.052 ns on the fill's wires. The ECO takes about 7 minutes longer.

The same-net TopMetal1 faults (the landings of a jog through Metal5, over a memory) came back in the same
place each time their net was routed again, even with another seed for the router. The ECO's routing calls
now route again the nets of every fault that the router left together with the nets that have a wire on the
fault's layer within 5 um of it, and the detailed router's report ends clean.

The final DEF of this flow (md5 565a729108fba0f90992dc5cc94fb567) is the same from a checkout of dd853f7
in another build folder, from the netlist on. The fill check of that layout:

.. code-block:: text

   mode     check  corner  no fill     fill   change
   func     setup  slow     0.194    0.087   -0.107
   func     hold   fast     0.089    0.094    0.005
   shift    setup  slow     1.565    0.820   -0.745
   shift    hold   fast     0.089    0.094    0.005
   capture  setup  slow     1.565    0.820   -0.745
   capture  hold   fast     0.089    0.094    0.005

The sign-off extraction was given the fill once more, a DEF with the 1,502,517 fill rectangles of this
layout's GDS in its FILLS section: its three SPEFs equal those of the DEF without them, the date line aside,
so the ``fill_timing`` row stays open with ``make fill-timing`` in its place.


Result
------

Final DEF md5 d169481a882f33b6c53bd07a6226da37 from the flow of 9b4bf9d, and 565a729108fba0f90992dc5cc94fb567
from the flow of dd853f7 with the repair for the fill, both on the RTL of b5bf25f.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 2.1 of a51a04b
     - Mended 2.1 (9b4bf9d)
     - With the fill repair (dd853f7)
   * - Setup, func at slow (ns)
     - +0.862
     - +0.154
     - +0.194
   * - Hold at fast, every mode (ns)
     - +0.093
     - +0.092
     - +0.089
   * - Setup, shift and capture at slow (ns)
     - +1.389
     - +1.566
     - +1.565
   * - Global routing, edges over the derated capacity
     - 666 (782 tracks)
     - 1,218 (1,905 tracks), all with free tracks
     - 1,218 (global routing comes before the ECO, unchanged)
   * - Detailed routing
     - 0 violations
     - 0 violations, 0 antenna violations
     - 0 violations, 0 antenna violations
   * - Spare groups, farthest logic cell outside and in the pin channels (um)
     - 91; 142.3, 267.5
     - 95; 143.2, 270.9
     - 95; 143.2, 270.9
   * - Scan chains (flops)
     - 1,078 to 1,079
     - 1,084 to 1,085, 8,679 in all
     - 1,084 to 1,085, 8,679 in all
   * - Cells, synthesized
     - 48,680
     - 48,905
     - 48,905
   * - ``clk`` skew at slow, SRAM lead (ns), ``make clock-report``
     - 0.374; 0.42 to 0.62
     - 0.422; 0.43 to 0.61
     - 0.419; 0.43 to 0.61
   * - ``clk`` tree cells before the gates
     - 397
     - 378
     - 378
   * - Setup with the metal fill, func at slow (ns), ``make fill-timing``
     - +0.479
     - -0.089
     - +0.087

The setup margin fell from +0.862 to +0.154 ns. No margin, uncertainty, OCV or limit was changed. The worst
path is still in the canceller (``u_xtalk_feq.mu[0]`` to ``v_c0_low[26]``), whose loads the placement spreads
across the memories of that unit. The overflow of global routing lies, as in 2.1, in and beside the 43 um
receive buffer channel (tightest gcells at 123% of what detailed routing can fill, as before); detailed
routing ends clean, but the edges nearly doubled and are listed as a weakness.

With the repair for the fill the setup margin without the fill rose to +0.194 ns, and the worst path is again
in the canceller. Hold fell by 0.003 ns. The resized cells and the routing of the faults' neighbours moved the
clock skew by 0.003 ns; the tree is the same.
