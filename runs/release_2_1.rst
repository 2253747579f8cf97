Release runs of 2.1
===================

Each run is a whole ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone, from an empty build folder and a
new, empty HOME folder. Release 2.1 is not signed off: the last run, on 883d15f with the core ring's TopMetal2
pairs 5 um apart and the new wide-line space check among the own checks, ended ``SIGNOFF FAIL`` on the mutant
draw of the locked bench alone, and every own check passed.

Run on 883d15f
--------------

The RTL and the flow are those of 4e4d6b6 but for the grid stage and its settings (883d15f), which set the core
ring's spacing and offset per layer: the TopMetal2 pieces are 5 um apart and 1 um from the rows, as the kit's
recommended rule TM2.bR asks, and the outer wire keeps its place. e0a97d3 adds ``make wide-space-drc`` and its
self-test to the own checks (``runs/wide_space_2p1.rst``). The run took 175 minutes, beside CI on the same
commit for its first 45.

- Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt side by side, each by its own commit, and each final DEF equals
  its checksum.
- The final DEF of 2.1 (md5 d5359dd347bf0ed82826a529dfd0362a) equals that of the layout built in the working
  tree of 883d15f. Its components and signal nets equal those of 4e4d6b6; only the supply wires differ.
- The sign-off command ended ``SIGNOFF FAIL sourwood_2p1 (not signed off): 29 passed; failed: mutants; not
  applicable: lock, frozen, rebuilt, levels``, with the same figures as on 4e4d6b6: ``record`` 22 of 22,
  ``faults`` 12 of 12, ``slack`` 63 of 63 (setup +0.1938 ns at slow, hold +0.0889 ns at fast), ``electrical``
  28 of 28, ``grid`` 11 of 11, ``drc`` (3 of 3, 2323 s), ``lvs`` 27 of 27, ``gatesim`` 22 of 22, ``power``
  23.907 mW, ``ir`` (VDD 1.75 mV, VSS 1.37 mV) and ``goals`` 4 of 4. ``mutants``: 24 of 30 in the all-module
  draw and 16 of 20 in the control draw.
- Window runs: the update window at 32.483 mW (VDD 2.39 mV, VSS 1.82 mV) and the memory self-test at
  53.378 mW (VDD 3.55 mV, VSS 2.83 mV), each passing its 5 checks.
- Own checks, each self-test failing as it must on its bad input, with the figures of the run on 4e4d6b6:
  ``unit``, ``taps``, ``xcheck``, ``final-check``, ``scan-shift``, ``capture``, ``bus-plan``, ``em-check``
  (worst 0.136, 0.191 over the update window and 0.297 in the memory self-test), ``fill-timing`` (func setup
  +0.087 ns at slow with the fill), ``pad-antenna`` (28 output pad nets, none failing), ``pad-drc`` (0
  markers counted, 1,564 of the kit cell rules also made by the kit cells alone, the M4.d marker on the cut
  line; runner 21 and 13 minutes), ``wide-space-drc`` (no marker of the eleven rules on the whole die),
  ``pad-list-check``, ``clock-report``, ``handoff-check`` (7 of 7 views), ``final-equivalence``
  (EQUIVALENT), ``eco-scripts`` and ``release-early``. The make ended 2 only for the sign-off verdict; the
  error lines in its log are the inner runs of the pad antenna, pad ring DRC and wide-line space self-tests,
  which must fail.

CI on a clean clone of 883d15f with an empty HOME, beside this run, ended 22 passed, 0 failed in 45 minutes.

Run on 4e4d6b6
--------------

The RTL and the flow are those of 5384084 but for the grid stage of ae23aa4, which takes the ring's six
TopVia2 arrays off the TopMetal2 core supply pins of the pad cells, and 4e4d6b6 adds ``make pad-drc`` and its
self-test to the own checks (``runs/pad_drc_2p1.rst``). The run took 168 minutes, beside CI on the same commit
for its first 39.

- Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt side by side, each by its own commit, and each final DEF equals
  its checksum.
- The final DEF of 2.1 (md5 60709e90b13d395c9d1745c52223c218) equals that of the layout built in the working
  tree of ae23aa4, and differs from that of 5384084 in the six vias alone.
- The sign-off command ended ``SIGNOFF FAIL sourwood_2p1 (not signed off): 29 passed; failed: mutants; not
  applicable: lock, frozen, rebuilt, levels``. ``record`` passed 22 of 22, ``faults`` 12 of 12, ``slack`` 63 of
  63 (setup +0.1938 ns at slow, hold +0.0889 ns at fast), ``electrical`` (28 of 28), ``grid`` (11 of 11),
  ``drc``, ``lvs`` (27 of 27), ``gatesim`` (22 of 22), ``power`` (23.907 mW), ``ir`` (VDD 1.75 mV, VSS
  1.37 mV) and ``goals`` (4 of 4).

::

   PASS  drc          3 of 3 items passed, 1785 s
   FAIL  mutants      1 of 2 items passed, 2026 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          27 of 27 items passed, 2622 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL sourwood_2p1 (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels

- ``mutants``: 24 of 30 in the all-module draw and 16 of 20 in the control draw, the same draw and survivors
  as on 5384084, since the RTL is the same.
- Window runs: the update window passed its 5 checks at 32.483 mW against 38.5 mW (VDD 2.39 mV, VSS
  1.82 mV), and the memory self-test at 53.378 mW against 67.8 mW (VDD 3.55 mV, VSS 2.83 mV). The VDD drops
  are 0.04 to 0.11 mV above those of 5384084; the analysis feeds VDD at the pads' TopMetal2 pin shapes, which
  the six arrays had joined to the pads' TopMetal1 rail.
- Own checks, each self-test failing as it must on its bad input: ``unit`` (every bench), ``taps``, ``xcheck``
  (146,386 cycles, 0 unknown outputs), ``final-check`` (57.4% of the L, eight chains of 1,084 to 1,085 flops,
  every logic cell outside the pin channels within 143.2 um of one of 95 spare groups), ``scan-shift`` (8 of 8
  chains, 2296 shift cycles), ``capture`` (18 captures, 143,550 bits compared, 12,672 masked, 0 differ),
  ``bus-plan`` (67 buses, none failing), ``em-check`` on the workload (worst
  0.136 of the limit), ``fill-timing`` (func setup +0.087 ns at slow with the fill, +0.194 ns without; hold
  +0.094 ns at fast; shift and capture setup +0.820 ns), ``pad-antenna`` (28 output pad nets, none failing),
  ``pad-drc`` (0 markers counted on the pad ring, 1,564 markers of the kit cell rules also made by the kit
  cells alone, one M4.d marker on the cut line; runner 20 and 12 minutes), ``pad-list-check``,
  ``clock-report``, ``handoff-check`` (7 of 7 views), ``final-equivalence`` (EQUIVALENT), ``eco-scripts``,
  ``release-early`` (the early runs of 1.0, 1.1, 1.2 and 2.0) and ``em-check`` over the update window (worst
  0.191) and the memory self-test (worst 0.297). The make ended 2 only for the sign-off verdict; the error
  lines in its log are the inner runs of the pad antenna and pad ring DRC self-tests, which must fail.

CI on a clean clone of 4e4d6b6 with an empty HOME, beside this run, ended 21 passed, 0 failed in 39 minutes.

Run on 5384084
--------------

The RTL is that of b5bf25f, and the flow holds the ECO's setup repair on the layout with its metal fill and
the routing of a fault's neighbours (dd853f7, ``runs/layout_2p1_jobs.rst``, Slack with the metal fill). The run
took 122 minutes, beside CI on 2f2c87e for its first 30.

- Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt side by side, each by its own commit, and each final DEF equals
  its checksum.
- The final DEF of 2.1 (md5 565a729108fba0f90992dc5cc94fb567) equals that of the layout built in the working
  tree and in a second checkout of dd853f7, on which the recorded figures were measured.
- The sign-off command ended ``SIGNOFF FAIL sourwood_2p1 (not signed off): 29 passed; failed: mutants; not
  applicable: lock, frozen, rebuilt, levels``. ``record`` passed 22 of 22, ``faults`` 12 of 12, ``slack`` 63 of
  63 (setup +0.1938 ns at slow, hold +0.0889 ns at fast), ``electrical``, ``drc``, ``lvs`` (27 of 27),
  ``gatesim`` (22 of 22), ``power`` (23.907 mW), ``ir`` (VDD 1.71 mV, VSS 1.37 mV) and ``goals`` (4 of 4).

::

   PASS  drc          3 of 3 items passed, 1514 s
   FAIL  mutants      1 of 2 items passed, 1567 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          27 of 27 items passed, 2343 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL sourwood_2p1 (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels

- ``mutants``: 24 of 30 in the all-module draw and 16 of 20 in the control draw, the same draw and survivors
  as on 7a562e3, since the RTL is the same. The row in ``signoff/pending`` names the survivors and the
  unit-bench tests that catch 12 and 108.
- Window runs: the update window passed its 5 checks at 32.483 mW against 38.5 mW (VDD 2.33 mV, VSS
  1.82 mV), and the memory self-test at 53.378 mW against 67.8 mW (VDD 3.44 mV, VSS 2.83 mV). Over the update
  window ``make power-breakdown`` of this run's power runs gives the update lane with its clock branch
  6.410 mW, 38.1% below the 10.355 mW of 2.0.
- Own checks, each self-test failing as it must on its bad input: ``unit`` (every bench), ``taps``, ``xcheck`` (146,386
  cycles, 0 unknown outputs), ``final-check`` (57.4% of the L, eight chains of 1,084 to 1,085 flops, every
  logic cell outside the pin channels within 143.2 um of one of 95 spare groups), ``scan-shift`` (8 of 8
  chains, 2296 shift cycles), ``capture`` (18 captures, 143,550 bits compared, 12,672 masked, 0 differ),
  ``bus-plan`` (67 buses, none failing), ``em-check`` on the workload (worst 0.136 of the limit),
  ``fill-timing`` (func setup +0.087 ns at slow with the fill, +0.194 ns without; hold +0.094 ns at fast;
  shift and capture setup +0.820 ns), ``pad-antenna`` (28 output pad nets, none failing), ``pad-list-check``,
  ``clock-report``, ``handoff-check`` (7 of 7 views), ``final-equivalence`` (EQUIVALENT), ``eco-scripts``,
  ``release-early`` (the early runs of 1.0, 1.1, 1.2 and 2.0) and ``em-check`` over the update window (worst
  0.192) and the memory self-test (worst 0.297). The make of the own checks ended without an error; the one
  error line in the log is the pad antenna self-test's inner run on its tiny gate, which must fail.

CI on a clean clone of 2f2c87e with an empty HOME, beside this run, ended 21 passed, 0 failed in 30 minutes.

Run on 7a562e3
--------------

The RTL holds the mends of b5bf25f, and the flow the ECO changes of b7f44a5 and 9b4bf9d
(``runs/layout_2p1_jobs.rst``). The run took 108 minutes beside CI on the same commit.

- Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt side by side, each by its own commit, and each final DEF equals
  its checksum.
- The final DEF of 2.1 (md5 d169481a882f33b6c53bd07a6226da37) equals that of the layout built in the working
  tree, on which ``runs/layout_2p1_jobs.rst`` and the recorded figures (7a562e3) were measured.
- The sign-off command ended ``SIGNOFF FAIL sourwood_2p1 (not signed off): 29 passed; failed: mutants; not
  applicable: lock, frozen, rebuilt, levels``. ``record`` passed 22 of 22, ``faults`` 12 of 12, ``slack`` 63 of
  63 (setup +0.154 ns at slow, hold +0.092 ns at fast), ``electrical``, ``drc``, ``lvs`` (27 of 27),
  ``gatesim`` (22 of 22), ``power`` (23.905 mW), ``ir`` (VDD 1.71 mV, VSS 1.37 mV) and ``goals`` (4 of 4).

::

   FAIL  mutants      1 of 2 items passed, 1470 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          27 of 27 items passed, 2126 s
   PASS  faults       12 of 12 items passed, 310 s
   PASS  record       22 of 22 items passed, 0 s

- ``mutants``: 24 of 30 in the all-module draw and 16 of 20 in the control draw, with survivor 12 new in the
  sequencer's expiry of a lone swap, which no chip bench run reaches. The row in ``signoff/pending`` names the
  survivors and the unit-bench tests that catch 12 and 108.
- Window runs: the memory self-test passed its 5 checks at 53.375 mW against 67.8 mW (VDD 3.44 mV, VSS
  2.83 mV). The update window of this commit ended at 2051182.044 ns, 200 ns before the mended RTL's ``LMS_MU``
  write, which ``make activity-probe-update`` failed on in CI (below). With the bound of 2b5e3c0 the window was
  run again on this run's layout (``-D build``): 5 checks passed, 32.481 mW against 38.5 mW, VDD 2.33 mV, VSS
  1.82 mV; over the old bound it gave 32.480 mW.
- Own checks, each self-test failing as it must on its bad input: ``unit`` (every bench, the nine new tests of
  the FFT and echo benches among them), ``taps``, ``xcheck`` (146,386 cycles, 0 unknown outputs),
  ``final-check`` (57.4% of the L, eight chains of 1,084 to 1,085 flops, every logic cell outside the pin
  channels within 143.2 um of one of 95 spare groups), ``scan-shift`` (8 of 8 chains, 2296 shift cycles),
  ``capture`` (18 captures, 143,550 bits compared, 12,672 masked, 0 differ), ``bus-plan`` (67 buses, none
  failing), ``em-check`` on the workload (worst 0.136 of the limit), ``pad-antenna`` (28 output pad nets),
  ``pad-list-check``, ``clock-report``, ``handoff-check`` (7 of 7 views), ``final-equivalence`` (EQUIVALENT)
  and ``eco-scripts`` passed.
- ``fill-timing`` failed: func setup -0.089 ns at slow with the fill, +0.154 ns without, on a compare path of
  the memory self-test collar of ``u_tx_buf0``; hold +0.095 ns at fast, shift and capture setup +0.822 ns. The
  row stands in ``signoff/pending``.
- The run was stopped by a termination signal from outside it while ``release-early`` ran, after the early run of 1.0
  had passed, so ``release-early`` and the two window ``em-check`` runs did not end in it. They were run again
  on the same layout afterwards and passed: ``release-early`` in the same clone (the early runs of 1.0, 1.1,
  1.2 and 2.0, 3 checks each), ``em-check`` over the memory self-test (worst 0.297 of the limit) in the same
  clone, and over the update window of 2b5e3c0 (worst 0.192) in the working tree, whose final DEF is the
  same.

CI on a clean clone of 7a562e3 with an empty HOME ended 20 passed, 1 failed in 30 minutes:
``activity-probe-update`` found the ``LMS_MU`` write at 2051382.052 ns. On 78a5ab9, which holds the new bound,
CI ended 21 passed, 0 failed in 29 minutes.


Run on a51a04b
--------------

- Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt side by side, each by its own commit in a git worktree, and each
  final DEF equals its checksum (``release 2.0: final DEF rebuilt by 698fb52 equals its release run``).
- The final DEF of 2.1 (md5 0c47ee3fafc7b0b548b557f05acbb2b4) equals that of the layout built in the working
  tree of a51a04b, on which ``runs/power_2p1.rst`` and ``runs/layout_2p1.rst`` were measured.
- The sign-off command ended ``SIGNOFF FAIL sourwood_2p1 (not signed off): 28 passed; failed: mutants,
  record; not applicable: lock, frozen, rebuilt, levels`` at the release bars. ``lock`` has nothing to judge
  in a clone outside the project's folder. Among the groups that passed: ``bench`` (16 items), ``gatesim``
  (22: every run on the synthesized and final netlists), ``coverage``, ``faults`` (12 of 12: the four
  ``REVISION`` faults written for 0x21 and eight memory self-test faults), ``crossings`` (13 of 13), ``slack``
  (63 items in ``func``, ``shift`` and ``capture`` at slow, typical and fast; setup +0.862 ns, hold
  +0.093 ns), ``electrical``, ``clocks``, ``power`` (23.7 mW), ``goals`` (4 of 4, the workload bound of 28.0 mW
  among them), ``ir``, ``antenna``, ``routing``, ``drc``, ``lvs``, ``equiv`` and ``rtl``.

::

   FAIL  mutants      1 of 2 items passed, 3176 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 688 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sourwood_2p1: run once with --record, and commit it

- ``mutants``: the all-module draw catches 25 of 30 with the locked chip bench, as in the run of
  ``--only mutants,coverage`` before the layout. The row stands in ``signoff/pending`` with the five survivors
  named, and at the release bars an open row still fails. The control draw passes with 15 of 20.
- ``record``: ``runs/signoff.csv`` held no figures of the 2.1 configuration. They were recorded afterwards with
  ``--record`` on the same layout (a8880a0), so a later release run can pass this check.

- The window runs of ``bench``, ``placement``, ``power``, ``ir`` and ``goals`` passed each of their 5 checks:
  the update window 32.343 mW against its bound of 38.5 mW, the memory self-test 53.031 mW against 67.8 mW,
  the same figures as ``runs/power_2p1.rst``.
- The record check, run afterwards on this run's layout with the figures recorded in a8880a0 (``--only`` with
  the checks that give them, and ``record``), passed 21 of 21.
- The own checks of the run began after the two window runs and
  had not ended when this record was committed. Their result is given below from the same layout.

CI on a clean clone of a51a04b, with an empty HOME and beside this run, ended 21 passed, 0 failed, in 67.5
minutes.


Own checks on the same layout
-----------------------------

Before the release run reached its own checks, they ran on the layout of a51a04b built in the working tree,
whose final DEF is the same, and every one passed, each self-test failing as it must on its bad input:
``unit``, ``taps``, ``xcheck`` (146,386 cycles, 0 unknown outputs), ``final-check`` (57.1% of the L, eight
chains of 1,078 to 1,079 flops, every logic cell outside the pin channels within 142.3 um of a spare group),
``scan-shift`` (8 of 8 chains, no BIST enable high), ``capture`` (18 captures, 142,650 bits compared, 12,672
masked, 0 differ), ``bus-plan`` (55 buses, none failing), ``em-check`` on all three IR analyses (worst 0.164,
0.182 and 0.341 of the limit), ``fill-timing`` (func setup +0.479 ns at slow, hold +0.099 ns at fast, shift and
capture setup +0.682 ns), ``pad-antenna`` (28 output pad nets), ``pad-list-check``, ``clock-report``,
``handoff-check`` (7 of 7 views), ``final-equivalence`` (EQUIVALENT) and ``eco-scripts``. ``release-early``
(the early sign-off of the earlier releases' configurations) did not run there.


Not done
--------

- A release verdict other than FAIL while the mutant row is open, and the slack with the metal fill on the
  layout of 7a562e3.
- The kit's extra DRC rules on the whole die of a 2.1 layout (``make drc-extra``, about three hours alone);
  ``make pad-drc`` runs them on the pad ring.
