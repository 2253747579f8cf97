Release run of 2.0
==================

A whole ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of 3f13d8d, from an empty build folder,
with sign-off on 8 jobs beside CI and a layout experiment. It took 89 minutes and did not sign 2.0 off.

What passed
-----------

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
-----------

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
---------------

``make drc-extra`` ran the kit's extra rules on the layout of 3f13d8d (105 minutes): ``drc`` passed with
none counted, and the report holds no marker of Pad.kR or Pad.gR, against 14,748 in release 1.2, since the
grid stage now takes the TopVia2 arrays off the supply bond pads. The check notes 982 markers of Pad.fR on
Metal2 to TopMetal2 inside black boxes, where each bond pad meets its I/O cell, which it does not count.

The layout after the fixes
--------------------------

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
   * - sign-off ``antenna``, ``routing``, ``placement``, ``structure``
     - pass
     - pass

The scan order moved cells and routes in the 43 um channel between the receive buffers, where the read
registers and both memories' input nets meet. Every miss of the committed layout lies there. The read
registers of the two receive buffers are the ones that the flow leaves where the placer puts them (their
pins face the other buffer), and their placement is the open cause: the next layout needs them placed at the
channel's east mouth, or the channel's inputs buffered at its mouth, before the release run is made again.
