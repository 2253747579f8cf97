Release 1.1 ECO
===============

Release 1.1 changes the routed database of release 1.0 and nothing else. It adds the read-only ``REVISION``
register with its tie pairs, 66 groups of spare cells, and a clock buffer and repeater on the forwarded
``conv_clk``. The figures below come from the ECO run on the development build of the 1.1 flow, and the
release run repeated them (``runs/release_1_1.rst``).

Start
-----

``make eco`` rebuilds the 1.0 layout from the frozen RTL and scripts and stops unless ``git diff e9c2995``
shows no change to them and the final DEF has the SHA-256 of the one that the 1.0 release run wrote
(``c017cd07...``, kept in ``eco/release_1_0.sha256``). Both held, so the ECO starts from the released layout.

Netlist patch
-------------

The 1.1 RTL was synthesized with the 1.0 script. A flat synthesis restructures logic far from the change, so
the cones were compared by function: 1,041 register inputs of ``ring_port``, 1,032 proved equal by random
patterns and an SMT proof, and 9 taken (``reply_status[0]`` and ``reply_data[7:0]``, the last eight because
they read a tie net of ``revision_code``).

::

   cones: 1041 endpoints in the scope, 1032 proved equal, 9 changed
   cones: 9 endpoints changed, 0 added, 0 removed, 75 gates in the new cones, 59 leaves, 16 new cells at the boundary

The 75 gates were copied in under ``eco`` names and fed from the 51 register outputs and 8 tie cells that
they read. The old cones then drove nothing, and the sweep removed their 23 gates. ``make eco-equivalence``
proves the final 1.1 netlist equal to the 1.1 RTL at every compare point, with ``scan_en`` and ``test_mode``
held at 0 (no difference found, 27 s).

Placement and routing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Cells
     - Count
     - Reason
   * - Added, patch gates
     - 75
     - new cones of ``reply_status[0]`` and ``reply_data[7:0]``
   * - Added, ``revision_code`` tie cells
     - 16
     - eight pairs, one cell of each used
   * - Added, ``conv_clk`` buffer and repeater
     - 2
     - sg13g2_buf_8 beside the divider register and halfway to the pad
   * - Added, spare cells
     - 726
     - 66 groups of 11
   * - Removed
     - 25
     - 23 gates of the old cones, and the inverters ``rebuffer3421`` and ``rebuffer3422``
   * - Resized, moved
     - 0
     -
   * - Fill cells removed
     - 1,108
     - under the new cells; the gaps were filled again

Every new cell went into a span that held only fill, with no Metal1 or Via1 of another net in its footprint
and no Metal2 of another net over its pins. 269 nets were routed again, all because their pins changed, and
no net crossed a new cell. The sign-off ``frozen`` check counts 323 nets whose wires differ, since the router
also reshapes wires next to the new ones. The router ended with 0 violations and no antenna fault.

Timing repair read OpenROAD's extraction of the routed ECO, with every released cell and net marked
dont_touch. No setup or hold path failed, and repair changed no cell. 208 hold endpoints lie below the 0.15 ns
margin, all on released paths (worst +0.114 ns at fast, as in 1.0).

Timing
------

Flat timing of the final DEF, one OpenROAD session a mode and corner, open extractor with the kit's rules.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slack (ns)
     - 1.0
     - 1.1
     - Change
   * - func setup, slow
     - +0.858
     - +0.862
     - +0.004
   * - func setup, fast
     - +4.035
     - +4.035
     - 0
   * - func hold, slow
     - +0.316
     - +0.316
     - 0
   * - func hold, fast
     - +0.114
     - +0.114
     - 0
   * - shift setup, slow
     - +1.730
     - +2.976
     - +1.246
   * - shift setup, fast
     - +7.735
     - +8.147
     - +0.412
   * - shift hold, slow and fast
     - +0.316, +0.114
     - +0.316, +0.114
     - 0

The worst shift setup path of 1.0 was the ``conv_clk`` output (``runs/timing_paths.rst``). The buffer moved
it by 1.25 ns, and the worst shift setup path of 1.1 is the DAC output ``dac_data[2]`` (+2.976 ns). The worst
functional setup path is the canceller update product of 1.0, 4 ps better, and the worst hold path is that of
1.0.

Converter clock
---------------

``make eco-conv-clk`` reads the slew at the pad input and the arrival of both edges at the pin, one session a
corner, on the final layouts of 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - ``u_pad_s_conv_clk``
     - 1.0 slow
     - 1.1 slow
     - 1.0 fast
     - 1.1 fast
   * - Slew at c2p, rise / fall (ns)
     - 0.775 / 0.700
     - 0.223 / 0.213
     - 0.310 / 0.283
     - 0.136 / 0.139
   * - Rise at the pin (ns)
     - 10.010
     - 7.966
     - 4.005
     - 3.436
   * - Fall at the pin (ns)
     - 9.307
     - 7.663
     - 3.523
     - 3.061
   * - Rise minus fall (ns)
     - 0.703
     - 0.304
     - 0.482
     - 0.375

The register to pad wire is about 2.2 mm, so one buffer would have left about 1 ns of slew at the pad. The
repeater halfway splits it into two stretches of about 1.1 mm. What is left of the rise-to-fall difference
comes from the output pad into 10 pF.

Spare cells
-----------

::

   spare groups        66
   spare cells         726
   spare area          10538.0 um2
   standard-cell area  999057.6 um2 (logic and spares)
   spare share         1.05 %
   farthest logic cell u_core.u_rx_buf0.u_macro_15205 at 923.04 1510.11, 276.1 um from group 27

The grid has 95 points outside the notch, 81 of them within 150 um of a logic cell. Points on a macro move
to the nearest clear span, and a group that would land within 150 um of an earlier one is dropped, which
leaves 66. The farthest logic cell sits in the 43 um channel between the receive buffers, where no span is
long enough for a group's flop, so the 150 um reach holds everywhere but in that channel. The groups are
drawn in ``runs/floorplan.png``, and their places are in the integration notes (Spare cells).

Run time
--------

From the file times of the first 1.1 release run, on 64410b3, whose ECO stages are those of bd0e0e9, on 8
threads with nothing else running. The release run on bd0e0e9 ran beside CI and took 117 s for the 1.0 flow
and 148 s for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Time
   * - Whole 1.0 flow, synthesis to final DEF
     - 102 s
   * - Base check, 1.1 copy and synthesis, cone comparison, ``1_patch``
     - 19 s
   * - ``2_route``
     - 8 s
   * - Extraction and timing of the routed ECO, two modes at two corners
     - 97 s
   * - ``3_repair`` and ``4_final``
     - 19 s
   * - Whole ECO
     - 143 s

The ECO edits and routes in about half a minute, and the four OpenROAD sessions that give repair its
parasitics take the rest, so the whole ECO takes longer than the 1.0 layout itself. GDS, final timing and the
hand-off views take the same time after either.

Sign-off
--------

``signoff run signoff/sourwood_1p1.toml -j 8 --record`` on this build ended in 30 minutes::

   PASS  frozen       5 of 5 items passed, 248 s
           note: placement: frozen.except allows 25 changes
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 838 s
           note: not a full proof: 475 of 25975 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  lvs          27 of 27 items passed, 1701 s
   PASS  faults       4 of 4 items passed, 84 s
   figures: ... cell_area_um2=9.993e+05 ... power_mw=35.491 ... setup_slack_ns=0.86185 hold_slack_ns=0.11405 ...
   SIGNOFF PASS sourwood_1p1: 31 passed; not applicable: rebuilt, levels, record

The frozen figures are cells_added 811, cells_removed 25, cells_resized 0, cells_moved 0 and nets_rerouted
323. Its 811 added cells are 8 fewer than the 819 of the ECO's own list. A comparison of the check's own start
and final dumps (``frozen/start.v`` and ``final.v`` of the release run) with the ECO list finds the same 819
cells, fill aside, and exactly eight among them with no pin on a net: the unused tie cell of each of the
eight ``REVISION`` pairs (``g_bit[0].u_low``, ``g_bit[1].u_high`` and so on), which stay open for a later
metal change. A run of the check alone in release 1.2 settled which eight the figure leaves out: with the
two tie cells of bit 0 taken out of the start DEF, one with its output on a net and the other open, it
reported cells_added 1 (``runs/capture_1p2.rst``, Frozen count). The check counts an added cell only where a
pin of it is on a net, so the eight open tie cells are not among its 811. Every own check passed on the 1.1 layout (``make eco-checks``), after the chain checks
learnt that spare flops are on no chain by design. The first run of ``final-check`` and ``scan-shift`` had
failed with "every scan flop is on a chain (7577 of 7643)" and "66 flops are on no chain". Electromigration
is worst at 0.177 of the limit (Metal1, VSS), and the fill timing gives func setup +0.722 ns at slow, hold
+0.122 ns at fast and shift setup +2.578 ns.

An earlier sign-off of the same ECO stopped at ``ir``: "the parasitics do not fit the layout (instance
u_core.u_ring_port.u_revision.g_bit\[0\].u_high:L_HI not found)". The tie cells had been created with bare
brackets in their names, where the released database keeps the escaped names that it read from its netlist,
so the extraction and the power analysis named them differently. The patch now escapes the brackets.

What was not run
----------------

The kit's extra DRC rules and its antenna deck, as for 1.0. The sign-off extraction still leaves the metal
fill out. We tried it again with signoff 1.6d: a copy of the 1.1 final DEF with the 1,546,305 fill rectangles
of the GDS in its FILLS section, through ``signoff run ... --only parasitics``, gave the same three SPEFs as
the DEF without them, headers aside. ``make fill-timing`` therefore stands in, as for 1.0.
