Building and checking
=====================

Every result of the project is rebuilt by make from a checkout and the
installed tools. ``build/`` holds all that make writes, and the README gives
the tools that it needs.

The test command, as CI runs it from `.ci/run <../.ci/run>`_, is::

    make ci

It runs RTL lint and its self-test, the revision self-test, the check that the ECO scripts in ``eco/``
equal those of the 1.1 release commit, the sign-off checks of the lock, the
design, the testbench, coverage, the mutants and the four planted faults of
``REVISION``, synthesis of ``rtl/``, the layout through detailed placement, the
equivalence check of the placed netlist against the RTL, the early sign-off
checks on the placed DEF, the floorplan check, the scan shift and capture
simulations with the capture self-test, and the self-tests of the bus plan,
electromigration, fill timing, pad list and clock report checks. It ends with
a count of passed and failed steps. CI on a clean clone of 95da881 ended 17 passed, 0 failed, in 668 s (`runs/ci_1p2.rst <../runs/ci_1p2.rst>`_), on clean clones of b6e55c8 and 8008229 (release 2.0 work) 17 passed, 0 failed, in 19.1 and 21.6 minutes, the mutants and planted faults of the memory self-test taking most of it, and on a clean clone of the release commit 698fb52, with an empty HOME and beside its release run, 17 passed, 0 failed, in 38.1 minutes. Since 9f644a2 the revision self-test is a step of its own, and CI on a clean clone of 162de1d, with an empty HOME on an otherwise idle machine, ended 18 passed, 0 failed, in 35.4 minutes, 23 of them in the mutants.

The full run is::

    make signoff

It empties ``build/``, rebuilds releases 1.0, 1.1, 1.2 and 2.0 side by side,
each by its own commit in a git worktree under ``build/releases/``
(``make release-1.0``, ``make release-1.1``, ``make release-1.2``, ``make release-2.0``),
and checks each final DEF against its checksum in `releases/ <../releases/>`_. It
then lays out ``rtl/`` (``make gds handoff``), and the sign-off command runs on the
release configuration `signoff/sourwood_2p1.toml <../signoff/sourwood_2p1.toml>`_
(every check, with the workload window and its power bound) on every group in
``func``, ``shift`` and ``capture`` at all three corners. The power, IR and goal
checks run once more over the update window of the echo run
(`signoff/sourwood_2p1_update.toml <../signoff/sourwood_2p1_update.toml>`_) and over
the memory self-test (`signoff/sourwood_2p1_memtest.toml
<../signoff/sourwood_2p1_memtest.toml>`_), each with its own bound. Then the
project's own checks run on the release layout: ``unit``, ``taps``, ``xcheck``,
``final-check``, ``scan-shift`` and ``capture`` on the final netlist, ``bus-plan``,
``em-check`` on all three IR analyses, ``fill-timing``, ``pad-antenna``,
``pad-drc``, ``pad-list-check``, ``clock-report``, ``handoff-check`` and their self-tests,
``final-equivalence`` (the final netlist proved against ``rtl/``), ``eco-scripts``
and ``release-early``. Every miss is listed in one go. ``SIGNOFF_FLAGS=--release``
runs the sign-off command at the release bars, and ``SIGNOFF_FLAGS=--record``
writes its figures into ``runs/signoff.csv``. ``make signoff-1.0``,
``make signoff-1.1``, ``make signoff-1.2`` and ``make signoff-2.0`` repeat the whole
sign-off of an earlier release in its own checkout and by its own targets.

Other targets:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make lint``
     - Lint of the RTL in the simulator and in Verilator
   * - ``make lint-selftest``
     - Lint on four bad cases, each of which must fail
   * - ``make sim``
     - The testbench runs on the RTL
   * - ``make unit``
     - The unit benches under ``tests/unit/``
   * - ``make taps``
     - The workload run at ECHO_TAPS 24 and 28
   * - ``make xcheck``
     - The four-state check after reset
   * - ``make revision-selftest``
     - The revision run without the bench defines that name the release, and with a wrong minor release, each of which must fail
   * - ``make activity-probe``
     - The bench's first run with a probe that counts datapath toggles inside and outside each block's active cycles and the SRAM accesses over the power window
   * - ``make activity-probe-update``
     - The echo run with the probe over the update window, whose bounds must equal those of ``signoff/sourwood_2p1_update.toml``, with the update lane's stage valids counted
   * - ``make trace-compare``
     - Every bench run traced on the 2.0 RTL and on ``rtl/`` and compared event by event, with only the ``REVISION`` bits of the two releases allowed to differ
   * - ``make trace-mutants``
     - The bench runs and the trace compare on each surviving mutant written as a patch in ``tests/mutants/``, one line per mutant
   * - ``make trace-selftest``
     - The trace compare on each planted change in ``tests/trace/`` and on doctored traces, each of which must fail
   * - ``make synth``, ``make sizes``
     - Synthesis, and synthesis at ECHO_TAPS 16, 24 and 28
   * - ``make place``, ``make picture``
     - Layout of ``rtl/`` through detailed placement, and its picture
   * - ``make floorplan-check``
     - Notch, utilization, pad sides, macros, chains and layers of the placed design
   * - ``make equivalence``, ``make early``
     - Placed netlist against the RTL, and the early sign-off checks
   * - ``make route``, ``make gds``
     - Clock tree, routing, ECO and final stages, and the GDS with fill and seal ring
   * - ``make release-1.0``, ``make release-1.1``, ``make release-1.2``, ``make release-2.0``
     - An earlier release rebuilt by its own commit in ``build/releases/``, and its final DEF checked against its checksum
   * - ``make signoff-1.0``, ``make signoff-1.1``, ``make signoff-1.2``, ``make signoff-2.0``
     - The whole sign-off of an earlier release in its own checkout
   * - ``make release-early``
     - Early sign-off of the 1.0, 1.1 and 1.2 configurations in their checkouts with the current limits
   * - ``make final-timing``
     - Flat timing reports of the three modes on the final layout, with the capture paths by clock
   * - ``make final-check``, ``make final-picture``
     - Floorplan check and picture of the final layout
   * - ``make final-equivalence``
     - The final netlist against the RTL, every compare point proved
   * - ``make handoff``
     - GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of the three modes, flat timing reports, bus plan and pad list in ``build/handoff/``
   * - ``make handoff-check``
     - Each hand-off view against the layout it came from
   * - ``make pad-list``, ``make pad-list-check``
     - The pad list `doc/pad_list.rst <pad_list.rst>`_ from the final layout, and its comparison with the committed one
   * - ``make floorplan-picture``
     - The small floorplan picture of the final layout
   * - ``make fill-timing``
     - The three modes timed again with the metal fill of the GDS
   * - ``make pad-antenna``
     - Antenna check of the output pad nets with the pads' gate area
   * - ``make pad-drc``, ``make pad-drc-selftest``
     - The kit's DRC runner, main deck and maximal deck without density, on the pad ring cut out of the final GDS with the kit's pad cells drawn, and again on the kit cells alone; every marker fails but those of a kit cell rule that the kit cells alone make in the same place (`signoff/own/pad_drc.py <../signoff/own/pad_drc.py>`_). The self-test plants an off-grid TopVia2 array over a core supply pad's pin and must fail on TV2.a and TV2.b
   * - ``make wide-space-drc``, ``make wide-space-drc-selftest``
     - The kit's wide-line space rules (M1.e, M1.f, Metal2 to Metal5 .e and .f, and the recommended TM2.bR) on the whole final GDS with the values of the kit's rule table, as a separation check with shielding off (`signoff/own/wide_space.drc <../signoff/own/wide_space.drc>`_, judged by `signoff/own/wide_space.py <../signoff/own/wide_space.py>`_); the kit's deck, which the sign-off DRC runs, reports no pair of two wide lines. Any marker fails. The self-test holds for each rule two wide lines 0.02 um closer than the rule, a wide and a narrower line as close, and two wide lines at the rule's space, and must fail with two places for each rule
   * - ``make clock-report``
     - Insertion delay, skew, SRAM lead, levels and buffers of each clock tree
   * - ``make scan-shift``
     - A pattern through every scan chain on the bench's memory models, with no BIST enable allowed high (``SCAN_NETLIST`` picks the netlist)
   * - ``make capture``, ``make capture-selftest``
     - Capture cycles of a netlist against the synthesized netlist (``CAPTURE_NETLIST``, ``CAPTURE_REFERENCE``), and the two bad inputs that must fail it
   * - ``make bus-plan``, ``make em-check``
     - Bus plan and DC electromigration check of the final layout
   * - ``make power-breakdown``, ``make power-breakdown-selftest``
     - The power of a sign-off power run (``POWER_RUN``, ``POWER_SECOND_RUN``, ``POWER_EARLIER_RUN``) by unit, group, clock branch and gate, with leakage at the slow corner, and the two bad inputs that must stop it
   * - ``make drc-extra``
     - The kit's extra DRC rules on the release layout, in the variant configuration `signoff/sourwood_2p1_extra.toml <../signoff/sourwood_2p1_extra.toml>`_ (2.0: `signoff/sourwood_2p0_extra.toml <../signoff/sourwood_2p0_extra.toml>`_)
   * - ``make eco-scripts``
     - The ECO scripts in ``eco/`` against those of the 1.1 release commit
   * - ``make spare-list``
     - The spare cell list `doc/spare_cells.rst <spare_cells.rst>`_ from the ECO's report in the 1.1 checkout
