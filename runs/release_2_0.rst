Release runs of 2.0
===================

Three whole runs of ``make signoff SIGNOFF_FLAGS=--release`` were made, each on a fresh clone from an empty
build folder: on 3f13d8d, on d4e68d1 and on 698fb52, the last two with a new, empty HOME folder. The last signs release 2.0 off.

Run on 698fb52 (the release)
----------------------------

The run took 157 minutes, beside CI on the same commit (38 minutes) and, for its last 52 minutes, the kit's
extra DRC rules on its final GDS.

- Releases 1.0, 1.1 and 1.2 were rebuilt side by side, each by its own commit in a git worktree, and each
  final DEF equals its checksum (1.2 is the 1.1 layout, built by 95da881 through its own ``release-1.2``).
- The final DEF of 2.0 equals that of d17086b and of the run on d4e68d1 (md5
  ddcc935282fe4424a8316073e568594c): moving the spare rule out of ``eco/`` changed no placement.
- The sign-off command ended ``SIGNOFF PASS sourwood_2p0: 31 passed; not applicable: frozen, rebuilt,
  levels`` at the release bars, among the groups ``bench`` (16 items, the eleven runs in 71 s),
  ``gatesim`` (22: every run on the synthesized and final netlists), ``coverage`` (99.47% of lines, 98.73%
  of branches), ``mutants`` (26 of 30 and 19 of 20), ``faults`` (12 of 12: four ``REVISION`` and eight
  memory self-test faults), ``crossings`` (13 of 13), ``slack`` (63 items in ``func``, ``shift`` and
  ``capture`` at slow, typical and fast; func setup +1.003 ns at slow, hold +0.102 ns at fast),
  ``electrical``, ``clocks``, ``power`` (37.2 mW), ``ir``, ``antenna``, ``routing``, ``drc``, ``lvs``,
  ``equiv``, ``rtl`` and ``record`` (22 of 22 against ``runs/signoff.csv``).
- The second sign-off run, of ``power`` and ``ir`` over the memory self-test (``-D
  power_from=memtest_start_ns -D power_to=memtest_end_ns``), passed both: 67.8 mW, IR drop 4.50 mV on VDD
  and 3.35 mV on VSS.
- Every own check passed, each self-test failing as it must on its bad input: ``unit``, ``taps``,
  ``xcheck``, ``final-check`` (57.3% of the L, eight chains of 1,078 to 1,079 flops, 8,629 of 8,629 scan
  flops on a chain), ``scan-shift`` (8 of 8 chains, no BIST enable high), ``capture`` (18 captures,
  142,650 bits compared, 12,672 masked, 0 differ), ``bus-plan`` (62 buses, none failing), ``em-check`` on
  both IR analyses, ``fill-timing`` (func setup +0.748 ns at slow, hold +0.094 ns at fast, shift and capture
  setup +0.624 ns), ``pad-antenna`` (28 output pad nets), ``pad-list-check``, ``clock-report``,
  ``handoff-check`` (7 of 7 views), ``final-equivalence`` (EQUIVALENT), ``eco-scripts`` (8 scripts equal
  those of release 1.1) and ``release-early`` (1.0, 1.1 and 1.2).

CI on a clean clone of 698fb52, with an empty HOME and beside this run, ended 17 passed, 0 failed, in 38.1
minutes.

The kit's extra DRC rules (``make drc-extra``, the variant configuration with ``extra_rules = true``) ran on
the final GDS of the run on d4e68d1, which holds this layout, beside that run, this run and CI:
the sign-off command ended ``ERROR drc``, because KLayout had not finished the extra rules after 180 minutes,
its time-out (the same rules took 105 minutes on the layout of 3f13d8d). A second run on the final GDS of this
run, started when its own checks began, had not ended when this record was written. The extra rules were
therefore last completed on the layout of 3f13d8d (Run on 3f13d8d, Extra DRC rules), whose pad ring, power
grid and ring-to-pad connections the release layout keeps; on the release layout their result is not known.
The sign-off ``drc`` check with the kit's standard rules passes it.

Run on d4e68d1
--------------

d4e68d1 holds the layout of d17086b, whose pin channels are closed to the placer until the read data
registers stand in front of their pins. The run took 149 minutes, with the kit's extra DRC rules running
beside it on 2 cores from its final GDS.

- Releases 1.0, 1.1 and 1.2 were rebuilt side by side by their own commits, each final DEF equal to its
  checksum. The final DEF of 2.0 (md5 ddcc935282fe4424a8316073e568594c) equals that of the layout of
  d17086b, on which the figures of ``runs/signoff.csv`` were recorded.
- The sign-off command ended ``SIGNOFF PASS sourwood_2p0: 31 passed; not applicable: frozen, rebuilt,
  levels``, ``record`` passing 22 of 22 against those figures. Its second run, of ``power`` and ``ir`` over
  the memory self-test, passed both.
- Every own check passed but one: ``eco-scripts``. d17086b had added the pin-channel rule to
  ``eco/spares.tcl``, which must equal the script of release 1.1 (bd0e0e9), since 1.1 runs it in its own
  checkout. 698fb52 restores that script and applies the rule in ``flow/detail_place.tcl`` instead, as a
  site search that counts a channel site as none for the group search alone. The spare report and the
  places of the 77 groups after detailed placement are the same to the byte.

Run on 3f13d8d
--------------

The run on 3f13d8d, with sign-off on 8 jobs beside CI and a layout experiment, took 89 minutes and did not
sign 2.0 off.

What passed
~~~~~~~~~~~

- Releases 1.0, 1.1 and 1.2 were rebuilt side by side, each by its own commit in a git worktree, and each
  final DEF equals its checksum (1.2 is the 1.1 layout, built by 95da881 through its own ``release-1.2``).
- The sign-off command passed 30 groups at the release bars, among them ``bench`` (11 runs), ``gatesim``
  (22 items: every run, the memory self-test runs included, on the synthesized and final netlists),
  ``coverage``, ``mutants``, ``faults`` (12 of 12: four REVISION and eight memory self-test faults),
  ``slack`` (63 items in ``func``, ``shift`` and ``capture`` at slow, typical and fast), ``electrical``,
  ``power``, ``ir``, ``antenna``, ``drc``, ``lvs``, ``equiv``, ``rtl`` and ``record`` (22 of 22 against the
  figures recorded from the same layout). ``frozen``, ``rebuilt`` and ``levels`` do not apply.
- Every own check but one passed: ``unit``, ``taps``, ``xcheck``, ``final-check``, ``scan-shift`` (8 of 8
  chains, no BIST enable high, both bad copies fail), ``capture`` and its self-test, ``bus-plan`` (60
  buses, none failing), ``em-check`` on both IR analyses, ``pad-antenna`` (28 output pad nets),
  ``pad-list-check``, ``clock-report``, ``handoff-check`` (7 of 7 views), ``final-equivalence``
  (equivalent), ``eco-scripts`` and ``release-early`` (1.0, 1.1 and 1.2), with their self-tests.

What failed
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Finding
     - Fix
   * - sign-off ``crossings``
     - ``u_hclk_reset_sync.meta``, the first stage of the ``hclk`` reset synchronizer, fed the lockup latch
       ``scan_lockup_5_4`` as well as its second stage: the stitch had put it last in its clock group of
       chain 5. The stitch already kept first stages off the end of a chain, but only those whose data came
       from a flop of another clock, and a reset synchronizer's first stage takes a constant.
     - ``flow/scan_stitch.tcl`` ends every clock group of a chain, not only the chain, on a flop that is
       not a first stage, and counts a flop with a constant data input as one
   * - own ``fill-timing``
     - ``func`` setup at slow -0.005 ns with the fill as a grounded net (+0.325 ns without): a path from
       ``u_fft_engine.u_datapath.phase[0]`` to ``A_DIN[13]`` of ``u_rx_buf1`` through drive-1 gates on
       0.13 to 0.21 pF of wire each
     - not fixed at its cause; the layout with the new stitch has +0.143 ns with the fill (below)

Extra DRC rules
~~~~~~~~~~~~~~~

``make drc-extra`` ran the kit's extra rules on the layout of 3f13d8d (105 minutes): ``drc`` passed with
none counted, and the report holds no marker of Pad.kR or Pad.gR, against 14,748 in release 1.2, since the
grid stage now takes the TopVia2 arrays off the supply bond pads. The check notes 982 markers of Pad.fR on
Metal2 to TopMetal2 inside black boxes, where each bond pad meets its I/O cell, which it does not count.

The layout after the stitch fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first stitch fix (every clock group ends on a flop that is not a first stage) alone left the latch in
place, because the ``hclk`` reset synchronizer's first stage takes a constant through buffers and was not
counted as a first stage. With that counted too, the flop now feeds only its second stage (and its scan
successor's scan input, which the check leaves out with ``scan_en`` at 0). Partial sign-off runs on the two
layouts, each from the same flow with only the scan order changed:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Group fix alone
     - Group fix and constant first stages (the committed flow)
   * - sign-off ``crossings``
     - fails, as in the release run
     - passes, 13 of 13
   * - sign-off ``slack``
     - passes, func setup +0.226 ns at slow, hold +0.108 ns at fast
     - fails: func setup -0.544 ns at slow on the read path ``u_rx_buf0`` ``A_DOUT[37]`` to ``rdata[37]``, 5
       endpoints
   * - sign-off ``electrical``
     - passes
     - fails: 6 SRAM input pins of the receive buffers over their slew limit at slow (worst ``A_BIST_ADDR[6]``
       of ``u_rx_buf0``, 0.717 ns against 0.595 ns) and 2 pins over their capacitance limit
   * - ``make fill-timing``
     - func setup +0.143 ns at slow with the fill
     - not run
   * - sign-off ``routing``
     - passes
     - fails: two TopMetal1 spacing violations over the receive buffers
   * - sign-off ``antenna``, ``placement``, ``structure``
     - pass
     - pass

The scan order moved cells and routes in the 43 um channel between the receive buffers, where the read
registers and both memories' input nets meet. Every miss of the committed layout lies there. The read
registers of the two receive buffers are the ones that the flow leaves where the placer puts them (their
pins face the other buffer), and their placement was the open cause. d17086b closes each pin channel to the
global placer until those registers are moved in front of their pins and keeps the spare groups out of it
(Layout of release 2.0, The receive-buffer channel).
