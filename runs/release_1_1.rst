Release run of 1.1
==================

Release 1.1 is bd0e0e9. ``make signoff SIGNOFF_FLAGS=--release`` was run on a fresh clone of bd0e0e9 with an
empty build folder: synthesis and layout of 1.0 to its final DEF, the check of that DEF against the 1.0
release, the ECO stages, the 1.1 GDS and hand-off views, the sign-off command on the 1.1 configuration at its
release bars in both modes at slow, typical and fast, and then every own check, the equivalence proof of the
final 1.1 netlist and the ``conv_clk`` figures. The sign-off command ended ``SIGNOFF PASS``, with ``frozen``
passing and ``record`` comparing its figures against ``runs/signoff.csv`` of the ``--record`` run, and every
own check passed. The run took 62.5 minutes on 8 sign-off jobs, the first 19 of them beside a CI run on the
same machine (``runs/ci_1p1.rst``).

::

   signoff 1.6d: sourwood_1p1 (block, ihp-sg13g2)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  slack        42 of 42 items passed, 140 s
   PASS  electrical   19 of 19 items passed, 135 s
   PASS  antenna      1 of 1 items passed, 115 s
         note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA
   PASS  equiv        6 of 6 items passed, 206 s
         note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       5 of 5 items passed, 290 s
         note: placement: frozen.except allows 25 changes
   PASS  rtl          7 of 7 items passed, 979 s
         note: not a full proof: 475 of 25975 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 1541 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1975 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 71 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sourwood_1p1: 32 passed; not applicable: rebuilt, levels

The sign-off report is a release one (``release`` true, nothing in ``not_run``). Its frozen figures are
cells_added 811, cells_removed 25, cells_resized 0, cells_moved 0 and nets_rerouted 323, as in the ``--record``
run; the first figure leaves out the eight open tie cells of the ``REVISION`` pairs of the ECO's 819,
because the check counts an added cell only where a pin of it is on a net (``runs/capture_1p2.rst``, Frozen
count). The 16 recorded figures equal those of the ``--record`` run in ``runs/signoff.csv``, and so do
the figures that the README gives from the report: setup +0.862 ns (func, slow) and +2.976 ns (shift, slow),
hold +0.114 ns (fast), IR drop 2.69 mV, power 35.49 mW with 10.21 mW of clock, 61,738 placed cells, 45,653
synthesized cells, 99.28% of lines and 98.34% of branches, 90% and 95% of mutants, 0 router violations and 0
DRC markers. The README's figures therefore stand.

The rebuilt 1.0 final DEF had the SHA-256 of the 1.0 release run's, and the frozen sources equalled those of
e9c2995, so the ECO started from the released layout. The cone comparison and the ECO record (819 added, 25
removed, 0 resized, 0 moved, 269 nets routed again) equal those of the development run in
``runs/eco_1p1.rst``.

.. list-table:: Own checks on the 1.1 layout
   :header-rows: 1

   * - Check
     - Result
   * - ``unit``, ``taps``, ``xcheck``
     - Every unit bench passes; the workload at ECHO_TAPS 16, 24 and 28 gives 26,112 and 6 cycles; 146,386
       cycles with no unknown output, and the patched copy fails
   * - ``final-check``
     - Notch clear; utilization of the L 54.6%; 8 chains of 947 to 948 flops, every scan flop on a chain,
       66 spare flops on none
   * - ``scan-shift``
     - 8 of 8 chains pass on the final 1.1 netlist; the swapped copy fails 2 chains
   * - ``bus-plan``
     - 0 of 49 buses fail
   * - ``em-check``
     - Passes, worst 0.177 of the limit (Metal1, VSS)
   * - ``fill-timing``
     - func setup +0.722 ns at slow with fill, hold +0.114 ns at fast without (+0.122 with); shift setup
       +2.578 ns with fill
   * - ``pad-antenna``
     - 28 of 28 output pad nets pass with the pads' gate area
   * - ``pad-list-check``
     - ``doc/pad_list.rst`` equals the list of the final layout (81 pads, 7 open leads)
   * - ``clock-report``
     - clk skew 0.280 ns at slow and 0.132 ns at fast, SRAM lead 0.51 to 0.58 ns at slow, as in 1.0
   * - ``handoff-check``
     - 7 of 7 views pass on the 1.1 hand-off views (arcs within 6.8 ps of flat timing)
   * - Self-tests
     - Bus plan, electromigration, fill timing, pad antenna, pad list, clock report and hand-off check
       each fail on their bad inputs, as they must
   * - ``eco-equivalence``
     - Final 1.1 netlist equivalent to the 1.1 RTL at every compare point, registers not paired one to one,
       ``scan_en`` and ``test_mode`` held at 0
   * - ``eco-conv-clk``
     - Slew at the pad input 0.775 / 0.700 ns (1.0) and 0.223 / 0.213 ns (1.1) at slow, 0.310 / 0.283 and
       0.136 / 0.139 ns at fast; rise minus fall 0.703 and 0.304 ns at slow, 0.482 and 0.375 ns at fast

An earlier release run, on 64410b3, ended ``SIGNOFF PASS`` with the same figures and passed every own check,
but stopped at ``eco-conv-clk``: "cannot read file build/layout/13_final_func_slow.spef". The target read the
1.0 parasitics without building them, and the development build had them from an earlier run. bd0e0e9 makes
it build the final timing of both layouts first, and the run above started again from an empty build folder.

Not run: the kit's extra DRC rules (left out by the release bars above 10,000 cells) and the kit's antenna
deck on the GDS. The sign-off extraction leaves out the metal fill ('tool:' row ``fill_timing`` in
``signoff/pending``); ``make fill-timing`` stands in and passes.
