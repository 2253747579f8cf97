Release run of 2.1
==================

One whole run of ``make signoff SIGNOFF_FLAGS=--release`` was made on a fresh clone of a51a04b, from an empty
build folder and a new, empty HOME folder, beside CI on the same commit. Release 2.1 is not signed off: the
sign-off command ended ``SIGNOFF FAIL`` on two checks, one open by design of the locked bench and one that the
run itself could not pass.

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

- A release run that passes ``record``, and a release verdict other than FAIL while the mutant row is open.
- The kit's extra DRC rules on the 2.1 layout (``make drc-extra``, about three hours alone).
