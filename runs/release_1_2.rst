Release run of 1.2
==================

Release 1.2 is 95da881. ``make signoff SIGNOFF_FLAGS=--release`` was run on a fresh clone of 95da881 with an
empty build folder. It rebuilt release 1.0 in a git worktree of e9c2995 and release 1.1 in a worktree of
bd0e0e9, side by side, checked both final DEFs against their checksums, took the 1.1 layout into
``build/layout/`` after checking its checksum again, synthesized ``rtl/`` and compared the netlist with that of
the 1.1 layout, and built the GDS and the hand-off views. It then ran the sign-off command on
``signoff/sourwood_1p2.toml`` at its release bars, in ``func``, ``shift`` and ``capture`` at slow, typical
and fast, and every own check on the release layout. The sign-off command ended ``SIGNOFF PASS`` and every
own check passed. The run took 3,581 s (59.7 minutes) on 8 sign-off jobs, the first 11 minutes beside CI on
the same commit (``runs/ci_1p2.rst``).

::

   release 1.0: final DEF rebuilt by e9c2995 equals its release run
   cones: 1041 endpoints in the scope, 1032 proved equal, 9 changed
   release 1.1: final DEF rebuilt by bd0e0e9 equals its release run
   Note: [FLOW-040] 45685 cells, 7577 of them registers, area 3165465.3; ...
   cmp build/synth/sourwood.v build/releases/1.1/build/eco/tree/build/synth/sourwood.v

   signoff 1.6d: sourwood_1p2 (block, ihp-sg13g2)
   PASS  lock         1 of 1 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  bench        17 of 17 items passed, 36 s
   PASS  slack        63 of 63 items passed, 131 s
   PASS  sdc          31 of 31 items passed, 222 s
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  constrained  26 of 26 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  rtl          7 of 7 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 1330 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1614 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       4 of 4 items passed, 59 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sourwood_1p2: 31 passed; not applicable: frozen, rebuilt, levels

Lines of the other 17 groups, all ``PASS``, are left out above. The report is a release one (``release``
true, nothing in ``not_run``). The ``record`` check found the 16 figures equal to the ``sourwood_1p2`` rows
of the ``--record`` run in ``runs/signoff.csv``, and the figures that the README gives from the report are
those of that run: setup +0.862 ns in ``func`` and +2.976 ns in ``shift`` and ``capture`` at slow, hold
+0.114 ns at fast in every mode, IR drop 2.69 mV on VDD and 2.07 mV on VSS, power 35.49 mW with 10.21 mW of
clock, 61,738 placed cells, 45,653 synthesized cells, 99.28% of lines and 98.34% of branches, 90% and 95%
of mutants, 0 router violations and 0 DRC markers. ``frozen`` is not applicable, since the layout is that of
1.1, which the checksum of the taken-in final DEF shows. The extra DRC rules were run apart, with
``make drc-extra`` (``runs/capture_1p2.rst``, Extra DRC rules).

The synthesis of ``rtl/`` gives 45,685 cells by its own count and 45,653 by the sign-off ``size`` check,
as for 1.1, and its netlist equals the one in the 1.1 checkout byte for byte.

.. list-table:: Own checks on the 1.2 release layout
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
     - 8 of 8 chains pass on the final netlist; the swapped copy fails 2 chains
   * - ``capture``, ``capture-selftest``
     - 18 captures, 6 on each clock: 126,018 bits compared, 10,368 masked, 0 differ; the inverted flop
       input gives 6 differing bits and the two-clock capture 128, and both runs fail
   * - ``bus-plan``
     - 0 of 49 buses fail
   * - ``em-check``
     - Passes, worst 0.177 of the limit (Metal1, VSS), from the currents of this run's IR analysis
   * - ``fill-timing``
     - With fill: func setup +0.722 ns at slow, shift and capture setup +2.578 ns at slow, hold +0.122 ns at
       fast in every mode (+0.114 ns without fill)
   * - ``pad-antenna``
     - 28 of 28 output pad nets pass with the pads' gate area
   * - ``pad-list-check``
     - ``doc/pad_list.rst`` equals the list of the final layout (81 pads, 7 open leads)
   * - ``clock-report``
     - clk skew 0.280 ns at slow and 0.132 ns at fast, SRAM lead 0.51 to 0.58 ns at slow, as in 1.1, with
       mode ``capture`` added; the report equals ``runs/clock_tree.rst``
   * - ``handoff-check``
     - 7 of 7 views pass, with ``sourwood_capture.sdc`` and the capture reports among the copies
   * - ``final-equivalence``
     - ``EQUIVALENT``: the final netlist equals ``rtl/`` at every compare point, with ``scan_en`` and
       ``test_mode`` at 0
   * - ``eco-scripts``
     - The 8 ECO scripts in ``eco/`` equal those of bd0e0e9
   * - ``release-early``
     - The 1.0 and 1.1 configurations, each in its own checkout with the current limits: ``sdc`` 22 of 22,
       ``exceptions`` and ``constrained`` pass
   * - Self-tests
     - Bus plan, electromigration, fill timing, pad antenna, pad list, clock report and hand-off check each
       fail on their bad inputs, as they must

Not run in this release run: the kit's extra DRC rules (run apart, above), the kit's antenna deck on the GDS,
crosstalk analysis, electromigration on signal nets and stuck-at fault coverage (README, Analyses that no run
made). ``make signoff-1.0`` was not run again, since release 1.0 did not change and its rebuild equals its checksum.

Sign-off of 1.1 in its own checkout
-----------------------------------

After the release run, ``make signoff-1.1 SIGNOFF_FLAGS=--release`` ran ``make signoff`` of bd0e0e9 in the
worktree ``build/releases/1.1`` of the same clone: an empty build folder there, the 1.0 rebuild, the ECO,
the sign-off of ``signoff/sourwood_1p1.toml`` at its release bars and the own checks of 1.1, and then the
checksum of the rebuilt 1.1 final DEF once more. It took 3,000 s (50 minutes) and ended ``SIGNOFF PASS`` with
every own check passing, and the checksum held. Five rebuilds of bd0e0e9 have now given the committed
checksum: the two from which it was taken, the ``--record`` run, the release run and this one.

::

   PASS  slack        42 of 42 items passed, 104 s
   PASS  frozen       5 of 5 items passed, 201 s
         note: placement: frozen.except allows 25 changes
   PASS  drc          3 of 3 items passed, 1213 s
   PASS  lvs          27 of 27 items passed, 1512 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sourwood_1p1: 31 passed; not applicable: lock, rebuilt, levels
   release 1.1: final DEF rebuilt by bd0e0e9 equals its release run

The ``record`` check of that run compares with ``runs/signoff.csv`` of bd0e0e9, so the sign-off figures of
the rebuilt 1.1 layout equal those of the 1.1 release run (``runs/release_1_1.rst``). ``lock`` is not
applicable in the checkout, which sits in the build folder with no locked limits beside it, and gets a copy
of the current limits file instead. The other 26 groups that passed are left out above.
