Release run of 1.0
==================

Release 1.0 is e9c2995 (RTL 4d2db6a, flow of 5f7b1c2). ``make signoff SIGNOFF_FLAGS=--release`` was run on a
fresh clone of e9c2995 with an empty build folder: synthesis, the layout to GDS, the hand-off views, the
sign-off command at its release bars in both modes at slow, typical and fast, and then every own check. The
sign-off command ended ``SIGNOFF PASS``, with ``record`` comparing its figures against ``runs/signoff.csv``
of the closure run, and every own check passed. The run took 48 minutes on 8 sign-off jobs, beside a
CI run on the same machine.

::

   PASS  slack        42 of 42 items passed, 156 s
   PASS  electrical   19 of 19 items passed, 154 s
   PASS  antenna      1 of 1 items passed, 114 s
         note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA
   PASS  drc          3 of 3 items passed, 1368 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1692 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sourwood: 30 passed; not applicable: frozen, rebuilt, levels, faults

The output pad inputs that the antenna check cannot see are covered by ``make pad-antenna`` (28 of 28 pass).
The metal fill that the sign-off extraction leaves out is covered by ``make fill-timing``, which stays open
under its 'tool:' row in ``signoff/pending``; the sign-off command skips that project key.

Every one of the 98 figures of the report equals the closure run's on 5f7b1c2 but ``rtl_simulation_s``
(25.7 s against 18.1 s on the loaded machine), so the README's figures stand unchanged.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - ``unit``, ``taps``, ``xcheck``
     - Every unit bench passes; the workload at ECHO_TAPS 24 and 28 gives 26,112 and 6 cycles; 146,386
       cycles with no unknown output, and the patched copy fails
   * - ``floorplan-check``, ``final-check``
     - Notch clear; utilization of the L 52.6% placed and 54.3% routed; 8 chains of 947 to 948 flops
   * - ``scan-shift``
     - 8 of 8 chains pass on the final netlist; the swapped copy fails 2 chains
   * - ``bus-plan``
     - 0 of 49 buses fail
   * - ``em-check``
     - Passes, worst 0.173 of the limit
   * - ``fill-timing``
     - func setup +0.731 ns at slow with fill, hold +0.114 ns at fast without; shift setup +1.134 ns
   * - ``pad-antenna``
     - 28 of 28 output pad nets pass with the pads' gate area
   * - ``pad-list-check``
     - ``doc/pad_list.rst`` equals the list of the final layout
   * - ``clock-report``
     - Equal to the closure run's record (``runs/clock_tree.rst``)
   * - ``handoff-check``
     - 7 of 7 views pass
   * - Self-tests
     - Bus plan, electromigration, fill timing, pad antenna, pad list, clock report and hand-off check
       each fail on their bad inputs, as they must

Not run: the kit's extra DRC rules (left out by the release bars above 10,000 cells) and the kit's antenna
deck on the GDS.
