Release notes
=============

These notes keep the record of each release of Sourwood-DMT: what changed,
how it was signed off, and every figure of the README's earlier columns
beside the run that made it. The README holds the current release alone.

``rtl/``, ``tb/`` and ``constraints/`` hold the newest release. Each earlier
release is built by its own commit, checked out with git worktree under
``build/releases/``, and its final DEF must equal the checksum of its release
run (`releases/ <../releases/>`_). Release 1.2 is the 1.1 layout, so its checksum
is that of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Release
     - Commit
     - Change
     - Sign-off
   * - 1.0
     - e9c2995 (RTL 4d2db6a)
     - first release
     - ``SIGNOFF PASS`` at the release bars, every own check passed (`runs/release.rst <../runs/release.rst>`_)
   * - 1.1
     - bd0e0e9
     - ECO on 1.0: ``REVISION``, spare cells, ``conv_clk`` buffer
     - ``SIGNOFF PASS`` at the release bars with ``frozen`` passing, every own check passed (`runs/release_1_1.rst <../runs/release_1_1.rst>`_)
   * - 1.2
     - 95da881
     - mode ``capture``, capture protocol and simulation; the 1.1 layout unchanged
     - ``SIGNOFF PASS`` at the release bars in ``func``, ``shift`` and ``capture``, every own check passed (`runs/release_1_2.rst <../runs/release_1_2.rst>`_)
   * - 2.0
     - 698fb52
     - memory self-test, ``REVISION`` 0x20, a new layout of the 1.x floorplan
     - ``SIGNOFF PASS`` at the release bars in ``func``, ``shift`` and ``capture``, the power and IR checks over the memory self-test passing, every own check passed (`runs/release_2_0.rst <../runs/release_2_0.rst>`_)
   * - 2.1
     - 883d15f
     - power recovery: clock gates on rarely changing banks, the clock tree rebuilt, ``REVISION`` 0x21, the symbol job and converter port mends, a new layout of the 2.0 floorplan with a setup repair on the metal fill, no ring TopVia2 over the core supply pads' pins and the ring's TopMetal2 pairs 5 um apart
     - not signed off: ``SIGNOFF FAIL`` on ``mutants`` (24 of 30 with the locked bench, open in ``signoff/pending``), 29 checks passed, every own check passed (`runs/release_2_1.rst <../runs/release_2_1.rst>`_)

Release 2.1
-----------

Release 2.1 (883d15f) recovers power from 2.0 as the power record of 2.0
(``runs/power_2p0.rst``) planned it. The update pipeline, the MAC lane
operand, product and accumulator, the FFT butterfly, address and frame
registers, and the rarely changing banks of the mapper, demapper, canceller,
bit table ports and register file sit behind clock gates, 111 in the RTL
(`Clock gating <units/clock_gating.rst>`_). The pins, pin timing, register
map, floorplan and memory self-test are those of 2.0, and
``REVISION`` reads 0x21. ``make trace-compare`` holds every output and every
tap memory write of the eleven bench runs to the 2.0 RTL. The layout is new on
the 2.0 floorplan, with ``sg13g2_buf_4`` clock leaves, a hexagonal spare grid
within 150 um of every logic cell outside the pin channels, and the read data
registers of the pin channels held on their sites (``runs/layout_2p1.rst``).

Release 2.1 also mends four defects of the symbol jobs and the converter port
that lost payload after legal register writes (b5bf25f): a job now takes the
two modes' swaps of one boundary, less than half a symbol period apart, the
transmit read is in slot cycle 4 so that a realign cannot cut or repeat it, and
a receive half is handed to the engine only once 512 points have been written
into it. The unit benches hold a test of each trigger, each failing on the
earlier RTL (`Verification <verification.rst>`_, Unit bench tests). The mends
add 50 registers, and the layout was run again (``runs/layout_2p1_jobs.rst``).
Its ECO after routing repairs setup once more on an extraction of the layout
with the metal fill of its own GDS (dd853f7), since the fill had cost a
self-test compare of ``u_tx_buf0`` 0.82 ns and left it 0.089 ns short.

The kit's main DRC deck, run on the pad ring with the kit's pad cells drawn,
found the TopVia2 rules TV2.a and TV2.b broken inside the six core supply
pads: the ring's pad connection put a TopVia2 array over each pad's TopMetal2
supply pin, off the grid of the pad's own array. The sign-off DRC, which
takes pad cells as black boxes, had passed it. The grid stage now removes
these six arrays (ae23aa4), and the final DEF differs from that of 5384084
in them alone; ``make pad-drc``, a new own check of the release run, runs the
kit's main and maximal decks on the pad ring and passes
(`runs/pad_drc_2p1.rst <../runs/pad_drc_2p1.rst>`_).

The core ring's TopMetal2 pieces, 10 um wide, ran in pairs 2 um apart on
the south side, along the notch and on the north side, against the kit's
recommended 5 um beside a TopMetal2 line wider than 5 um over a run of more
than 50 um (TM2.bR). The kit's deck reports no pair of two wide lines for its
wide-line space rules, so the sign-off DRC had passed it. The ring now sets
its spacing and offset per layer (883d15f): the TopMetal2 pieces are 5 um
apart and 1 um from the rows, and the outer wire keeps its place, so the
placement, every signal route and the timing are those of 4e4d6b6 and only
the supply wires differ. ``make wide-space-drc``, a new own check of the
release run, runs the kit's wide-line space rules on the whole die with
shielding off and passes
(`runs/wide_space_2p1.rst <../runs/wide_space_2p1.rst>`_).

On the workload the chip takes 23.9 mW instead of 37.2 mW, with the update on
32.5 mW instead of 42.8 mW, and in the memory self-test 53.4 mW instead of
67.8 mW (``runs/release_2_1.rst``; the first 2.1 layout of a51a04b took 23.7,
32.3 and 53.0 mW, ``runs/power_2p1.rst``). Setup slack fell from +1.003 to
+0.194 ns (+0.862 ns on the first 2.1 layout, +0.087 ns with the metal fill)
and hold slack from +0.102 to +0.089 ns, and global routing ends with 1,218 gcell edges over their derated
capacity (666 on the first 2.1 layout, 594 in 2.0). No margin, uncertainty, OCV
or limit of 2.0 was changed.

The release run on 883d15f ended ``SIGNOFF FAIL`` on ``mutants`` alone, and
every own check passed, ``make pad-drc`` and ``make wide-space-drc`` among them
(``runs/release_2_1.rst``). The chip bench is locked, and the all-module draw
of the mended RTL catches 24 of 30, two under its bar; the FFT unit bench
catches the new survivor, and the trace compare one other
(`Verification <verification.rst>`_, Surviving mutants of the mended 2.1 RTL).
The miss stands in ``signoff/pending``. Four earlier release runs did not
sign off either: on 4e4d6b6 the same mutant draw failed, and its layout held
the ring's TopMetal2 pairs 2 um apart; on 5384084 the same mutant draw failed,
and its layout held the TopVia2 arrays over the core supply pads' pins; on 7a562e3 the same mutant draw failed and the own check of
the slack with the metal fill failed at -0.089 ns, and on a51a04b, before the
mends, ``mutants`` and ``record`` failed, whose 2.1 figures had not yet been
written.

Release 2.0
-----------

Release 2.0 (698fb52) adds a memory
built-in self-test (MBIST) of the twelve SRAMs, started and read through the
register ring (``MEMTEST_CTRL``, ``MEMTEST_STATUS``, ``MEMTEST_FAIL``), and lays
the chip out anew from ``rtl/`` with the 1.x floorplan: the same outline,
notch, pad ring and pinout, macro places, power grid, clocks and modes.
``REVISION`` reads 0x20. The test runs March C- with solid and checkerboard
backgrounds and an alternating masked-write element, first on all twelve
memories over 512 addresses and then on port B of the four tap memories, in
exactly 17,696 ``clk`` cycles (153.9 us). It is specified in
`doc/interface.rst <interface.rst>`_ (Memory self-test), its structure is
in `doc/plan.rst <plan.rst>`_ (Release 2.0) and the tester's sequence in
`doc/integration.rst <integration.rst>`_ (Memory self-test).

A whole ``make signoff`` at the release bars on a fresh clone of 698fb52, from
an empty build folder, rebuilt 1.0, 1.1 and 1.2 by their own commits to their
checksums, ended ``SIGNOFF PASS`` for the 2.0 configuration in ``func``, ``shift``
and ``capture`` at slow, typical and fast, passed the power and IR checks over
the memory self-test, and passed every own check
(`runs/release_2_0.rst <../runs/release_2_0.rst>`_). Two earlier release runs did
not sign off: on 3f13d8d the sign-off ``crossings`` check failed on a lockup
latch after a reset synchronizer's first stage and ``make fill-timing`` failed
by 0.005 ns, and on d4e68d1, whose layout is the released one, the sign-off
passed and the own check ``eco-scripts`` failed, since the flow had changed the
spare placement script of release 1.1. The layout and its closure are
recorded in `runs/layout_2p0.rst <../runs/layout_2p0.rst>`_.

Release 1.2
-----------

Release 1.2 (95da881) added the third timing mode, ``capture``
(``scan_en`` low and ``test_mode`` high, one pulse of one of ``clk``, ``hclk`` or
``rck``), its protocol for the tester and a simulation of the capture cycle on
the final netlist. The mode was timed on the routed 1.1 layout at slow,
typical and fast and passed everywhere (setup +2.976 ns at slow, hold
+0.114 ns at fast, ADC input hold against ``clk`` +0.788 ns at slow), so the
1.1 layout and ``REVISION`` 0x11 stand, and the release changes only the
constraints, the records and the hand-off views. A whole ``make signoff`` at the release bars on a fresh clone of 95da881 ended ``SIGNOFF PASS`` with every own check passing (`runs/release_1_2.rst <../runs/release_1_2.rst>`_). The capture
record is `runs/capture_1p2.rst <../runs/capture_1p2.rst>`_, and the integration
notes give the capture sequence (`doc/integration.rst <integration.rst>`_,
Scan test).

Release 1.1
-----------

ECO figures of 1.1 (`runs/eco_1p1.rst <../runs/eco_1p1.rst>`_): 819 cells added
(75 gates of the new cones, 16 ``REVISION`` tie cells, the ``conv_clk`` buffer
and repeater, 726 spare cells), 25 removed, 0 resized, 0 moved; the ECO
routed 269 nets again, each for a changed pin. The sign-off ``frozen`` check
counts 811 cells added, because it counts an added cell only where a pin of
it is on a net and the eight unused tie cells of the ``REVISION`` pairs are
open (a run of the check alone showed this, `runs/capture_1p2.rst <../runs/capture_1p2.rst>`_,
Frozen count), and 323 nets whose wires differ. The ECO took 143 s, against
102 s for the whole 1.0 flow from synthesis to final DEF.

Release 1.0 and the RTL freeze
------------------------------

The RTL was frozen at 4d2db6a, the last commit that changed ``rtl/`` before
release 1.0. The outline was then fixed from the measured cell area at 52% of
the L: core 2233.92 x 2233.98 um, notch 912.00 x 910.98 um, die 2954 um
square. The derivation is in `doc/units/floorplan.rst <units/floorplan.rst>`_
(Core and die). A later RTL change needs a reason from a report, a review
finding or a failing test. Release 1.1 changed ``ring_port`` and added
``revision_code`` by an ECO, and since release 1.2 ``rtl/`` holds that RTL, so
the hand-off netlist implements what ``rtl/`` reads. The RTL of 1.0 is that of
its release commit.
Release 2.0 changes the RTL again, for the reason in the capture record of
1.2: no test reached the SRAMs. It adds ``memtest``, ``memtest_station`` and
``memtest_collar``, the BIST paths of the four wrappers, the clear start of
the table owners and ``REVISION`` 0x20, and the layout is new with the outline
of the freeze.

Targets and results by release
------------------------------

The 1.0 figures come from the release run on e9c2995 (RTL 4d2db6a,
`runs/release.rst <../runs/release.rst>`_). The 1.1 figures come from the sign-off
run with ``--record`` on the 1.1 ECO (`runs/eco_1p1.rst <../runs/eco_1p1.rst>`_),
which the 1.1 release run repeated (`runs/release_1_1.rst <../runs/release_1_1.rst>`_).
The 1.2 figures come from the sign-off run with ``--record`` on ed2f5ff (`runs/capture_1p2.rst <../runs/capture_1p2.rst>`_, Sign-off) and the release run
(`runs/release_1_2.rst <../runs/release_1_2.rst>`_). "As 1.1" marks a figure of
the unchanged layout that the 1.2 runs measured again and found equal.
The 2.0 figures come from the release run on 698fb52, its second sign-off
run of the power and IR checks over the memory self-test and its own checks
(`runs/release_2_0.rst <../runs/release_2_0.rst>`_,
`runs/layout_2p0.rst <../runs/layout_2p0.rst>`_). Its final DEF equals that of
d17086b, on which ``runs/signoff.csv`` was recorded with ``--record``, and the
release run's ``record`` check passed against it. The kit's extra DRC rules
were last completed on the 2.0 layout of 3f13d8d; on the release layout they
did not finish (Open, below).

.. list-table::
   :header-rows: 1
   :widths: 16 10 15 15 12 20 12

   * - Target
     - Limit
     - 1.0
     - 1.1
     - 1.2
     - 2.0
     - Run or check
   * - Setup slack, extracted parasitics, 5% OCV
     - 0 ns or more
     - func +0.858 ns at slow; shift +1.730 ns
     - func +0.862 ns at slow; shift +2.976 ns
     - as 1.1
     - func +1.003 ns at slow; shift +1.329 ns
     - sign-off ``slack``
   * - Hold slack, extracted parasitics
     - 0 ns or more
     - func +0.114 ns at fast; shift +0.114 ns
     - func +0.114 ns at fast; shift +0.114 ns
     - as 1.1
     - func +0.102 ns at fast; shift +0.102 ns
     - sign-off ``slack``
   * - Capture setup slack
     - 0 ns or more
     - not timed
     - not timed
     - +2.976 ns at slow, +8.147 ns at fast (``dac_data[2]`` output)
     - +1.329 ns at slow, +7.565 ns at fast (``conv_clk`` output)
     - sign-off ``slack`` in ``capture``
   * - Capture hold slack
     - 0 ns or more
     - not timed
     - not timed
     - +0.316 ns at slow, +0.114 ns at fast (into an SRAM byte mask)
     - +0.228 ns at slow, +0.102 ns at fast
     - sign-off ``slack`` in ``capture``
   * - ``scan_en`` in capture, to scan flops and clock gates
     - 0 ns or more
     - not timed
     - not timed
     - setup +17.636 / +17.925 ns at slow, hold +1.110 / +1.607 ns at slow and +1.563 / +1.752 ns at fast
     - setup +17.724 / +17.569 ns at slow, hold +0.840 / +1.520 ns at slow and +1.468 / +1.766 ns at fast
     - capture paths of ``make final-timing``
   * - ADC input hold against ``clk``
     - 0 ns or more
     - not timed
     - not timed
     - +0.788 ns at slow, +1.433 ns at fast (``adc_mode``)
     - +1.075 ns at slow, +1.494 ns at fast
     - capture paths of ``make final-timing``
   * - Capture simulation
     - every captured bit equals the reference
     - not run
     - not run
     - 18 captures, 6 a clock: 126,018 bits compared, 10,368 masked, 0 differ; fails on an inverted flop input and on a two-clock pulse
     - 18 captures: 142,650 bits compared, 12,672 masked (704 a pattern), 0 differ; no BIST enable high; fails on an inverted flop input and on a two-clock pulse
     - ``make capture``, ``make capture-selftest``
   * - Slack with the metal fill
     - 0 ns or more
     - func setup +0.731 ns, hold +0.122 ns; shift setup +1.134 ns
     - func setup +0.722 ns, hold +0.122 ns; shift setup +2.578 ns
     - as 1.1; capture setup +2.578 ns, hold +0.122 ns
     - func setup +0.748 ns at slow, hold +0.094 ns; shift and capture setup +0.624 ns
     - ``make fill-timing`` (stands in for the sign-off extraction)
   * - Residual latency, RTL
     - 9 cycles or fewer
     - 6 at ECHO_TAPS 16, 24 and 28
     - 6 at ECHO_TAPS 16, 24 and 28
     - as 1.1
     - 6, after a memory self-test
     - sign-off ``bench`` (``workload``) and ``make taps``
   * - Residual latency, netlist
     - 9 cycles or fewer
     - 6 on the synthesized and final netlists
     - 6 on both
     - as 1.1
     - 6 on the synthesized and final netlists
     - sign-off ``gatesim``, `doc/verification.rst <verification.rst>`_
   * - Symbol interval per mode, RTL and netlist
     - 26,112 cycles or fewer
     - 26,112
     - 26,112
     - as 1.1
     - 26,112
     - sign-off ``bench`` and ``gatesim``
   * - ``REVISION`` reads 0x11, status 0, in every reset state and in mid-traffic; a write ends with status 1
     - every read and write
     - (reads status 1, data 0)
     - 50 reads and 16 writes pass on the RTL and both netlists; four planted faults caught
     - as 1.1
     - reads 0x20 in the same runs on the RTL and both netlists; four planted faults caught
     - sign-off ``bench``, ``gatesim``, ``faults`` (``revision`` run)
   * - Bus plan for every bus over 1 mm
     - all listed, with width, stations, layers, repeaters, routed slack
     - 49 buses, none failing
     - 49 buses, none failing
     - as 1.1
     - 62 buses, none failing, nine of them in the self-test
     - ``make bus-plan``, `runs/bus_plan.rst <../runs/bus_plan.rst>`_
   * - Static IR drop per rail
     - 36 mV or less
     - VDD 2.69 mV, VSS 2.07 mV
     - VDD 2.69 mV, VSS 2.07 mV
     - as 1.1
     - VDD 2.77 mV, VSS 2.10 mV on the workload; VDD 4.50 mV, VSS 3.35 mV in the memory self-test
     - sign-off ``ir``
   * - DC electromigration
     - within the technology LEF's limits
     - worst 0.173 of the limit (Metal1, VSS)
     - worst 0.177 of the limit (Metal1, VSS)
     - as 1.1
     - worst 0.174 (Metal1, VDD) of the limit on the workload, 0.301 (Metal1, VDD) in the memory self-test
     - ``make em-check``
   * - Die area
     - 8,726,116 um2 or less (locked goal)
     - 8,726,116 um2 (2954 um square)
     - the same outline
     - the same outline
     - the same outline
     - sign-off ``goals``
   * - Notch free of cells and wires
     - nothing inside
     - passes
     - passes
     - passes
     - passes
     - ``make floorplan-check``, ``make final-check``
   * - Utilization of the L
     - 52% at RTL freeze
     - 52.6% placed, 54.3% routed
     - 54.6% routed
     - as 1.1
     - 57.3% routed
     - ``make floorplan-check``, ``make final-check``
   * - Scan chains
     - 8, within 10% of each other
     - 947 to 948 flops, 6 lockup latches
     - unchanged, 66 spare flops on no chain
     - as 1.1: 7,054 flops on ``clk``, 172 on ``hclk``, 351 on ``rck``
     - 1,078 to 1,079 flops, 7 lockup latches, 8,629 scan flops with the self-test's
     - ``make final-check``, capture paths
   * - Scan shift through every chain
     - every chain passes
     - 8 of 8; a swapped copy fails
     - 8 of 8; a swapped copy fails
     - as 1.1
     - 8 of 8; a swapped copy and a copy with a BIST enable tied high fail
     - ``make scan-shift``
   * - Clock trees
     - recorded per clock, mode and corner
     - clk skew 0.280 ns at slow, SRAM lead 0.51 to 0.58 ns
     - unchanged
     - as 1.1, with mode ``capture`` added
     - clk skew 0.322 ns at slow, SRAM lead 0.43 to 0.60 ns
     - ``make clock-report``, `runs/clock_tree.rst <../runs/clock_tree.rst>`_
   * - ``conv_clk`` at the pad
     - recorded
     - slew 0.775 ns, rise minus fall 0.703 ns at slow
     - slew 0.223 ns, rise minus fall 0.304 ns at slow
     - as 1.1
     - not measured; its output path has +1.329 ns in ``shift`` and ``capture``
     - ``make eco-conv-clk`` of bd0e0e9, `runs/eco_1p1.rst <../runs/eco_1p1.rst>`_
   * - Spare cells
     - about 64 groups, about 1.2% of the cell area, 150 um reach
     - none
     - 66 groups, 726 cells, 1.05%, farthest logic cell 276 um (in the receive buffer channel)
     - as 1.1
     - 77 groups, 847 cells, 1.20%, placed again by the 1.1 script before routing, none in the pin channels between facing memories; farthest logic cell 315 um
     - ECO record, `doc/spare_cells.rst <spare_cells.rst>`_
   * - Power on the workload
     - recorded
     - 35.5 mW (clock 10.2 mW)
     - 35.5 mW (clock 10.2 mW)
     - as 1.1
     - 37.2 mW (clock 11.7 mW); 67.8 mW in the memory self-test
     - sign-off ``power``
   * - Cells
     - about 32,000 (estimate), size check 1.5 x 64,000
     - 45,754 synthesized, 60,944 placed
     - 45,653 synthesized (1.1 RTL), 61,738 placed
     - as 1.1
     - 48,463 synthesized, 64,996 placed
     - sign-off ``size``, ``placement``
   * - Testbench, mutants, coverage
     - every run; 85% and 70%; 90%
     - 11 of 11; 27 of 30 and 19 of 20; 99.2% lines, 98.2% branches
     - 12 of 12; 27 of 30 and 19 of 20; 99.3% lines, 98.3% branches
     - as 1.1
     - 11 of 11 runs; 26 of 30 and 19 of 20; 99.5% lines, 98.7% branches
     - sign-off ``bench``, ``mutants``, ``coverage``, also in CI
   * - No control output unknown after reset
     - four-state run passes
     - passes, and the patched copy fails
     - the same
     - the same
     - the same
     - ``make xcheck``
   * - Final netlist against the synthesized netlist
     - every compare point proved
     - proved
     - proved
     - proved
     - proved
     - sign-off ``equiv`` (``scan_en`` and ``test_mode`` at 0)
   * - Final netlist against the RTL
     - every compare point proved
     - 473 of 25,975 points (the multiplier products) rest on 64 random runs of 20,000 cycles, the rest proved
     - 475 of 25,975 rest on random runs in ``rtl``; ``make eco-equivalence`` proves every point
     - as 1.1; ``make final-equivalence`` proves every point
     - ``make final-equivalence`` proves every point
     - sign-off ``rtl``, ``make final-equivalence``; test-mode logic by simulation only (`doc/verification.rst <verification.rst>`_, What the equivalence checks prove)
   * - Layout of the release before
     - placement, pins, pin order and outline
     - \
     - 1.0 kept: 25 cells removed (listed with reasons), 0 moved, 0 resized
     - 1.1 unchanged: the final DEF has the checksum of the 1.1 release run
     - new layout of the 1.x floorplan
     - sign-off ``frozen`` (1.1), ``make release-1.2`` (1.2)
   * - Earlier releases rebuilt
     - final DEF equal to the release run's
     - \
     - 1.0 rebuilt to its checksum
     - 1.0 and 1.1 rebuilt in their own checkouts to their checksums
     - 1.0, 1.1 and 1.2 rebuilt in their own checkouts to their checksums
     - ``make release-1.0``, ``make release-1.1``
   * - Clock-domain crossings
     - sign-off check passes
     - passes
     - passes
     - passes
     - passes
     - sign-off ``crossings``
   * - Antennas
     - no violation
     - none; the 28 output pad nets also pass with the pads' gate area
     - the same
     - the same
     - none
     - sign-off ``antenna``, ``make pad-antenna``
   * - DRC
     - no marker
     - none (the kit's extra rules left out, as at a release)
     - the same
     - the same; the extra rules count none, and their report lists 14,748 markers of the recommended rules Pad.kR and Pad.gR, all TopVia2 under the 12 supply bond pads (`runs/capture_1p2.rst <../runs/capture_1p2.rst>`_, Extra DRC rules)
     - none at the release bars; the extra rules on the layout of 3f13d8d count none and list no Pad.kR or Pad.gR marker (982 Pad.fR markers where bond pads meet their I/O cells, inside the kit's black boxes, not counted); on the release layout they did not finish within the check's 180 minutes at the release; a later run on the layout rebuilt from 4e36426, alone on the machine with the time-outs tripled, counted none and left no marker of the extra rules (`runs/handoff_2p0.rst <../runs/handoff_2p0.rst>`_)
     - sign-off ``drc``, ``make drc-extra``
   * - LVS
     - no error
     - passes
     - passes
     - passes
     - passes
     - sign-off ``lvs``
   * - Hand-off views against the layout
     - every view agrees
     - 7 of 7 views pass
     - 7 of 7 views pass
     - 7 of 7 views pass, the capture SDC and reports among the copies
     - 7 of 7 views pass
     - ``make handoff-check``
   * - Memory self-test, fault-free
     - every memory passes on every port in 17,696 cycles
     - \
     - \
     - \
     - passes on the RTL and both netlists; each enable high for exactly 17,668 cycles; every operation at the pins equals the reference stream; 153.9 us at 115 MHz
     - sign-off ``bench`` and ``gatesim`` (``memtest+workload``)
   * - Memory self-test, injected faults
     - each caught with its fail bit and first failure
     - \
     - \
     - \
     - 14 fault tests: cells stuck at 0 and 1, a transition fault, a coupling fault, an address decoder fault, stuck read bits on port B of each tap memory and on one memory of each other size, bit masks stuck on an even and an odd column
     - sign-off ``bench`` and ``gatesim`` (``memtest_faults``)
   * - Memory self-test, outcomes
     - every refused start and access, each reset in a test
     - \
     - \
     - \
     - pass: refused starts, refused ``CTRL`` and table accesses, the end of a test, ``clk``, ``hclk`` and ``rst_n`` resets in a test
     - sign-off ``bench`` (``memtest+workload``, ``reset_*``)
   * - Datasheet rule at every macro
     - no access around a BIST enable change
     - \
     - \
     - \
     - no violation on any run; 0 functional accesses with an enable high
     - the bench's memory models on every run
   * - Planted faults of the memory self-test
     - each fails the bench
     - \
     - \
     - \
     - 8 of 8
     - sign-off ``faults``

Every run is listed in `runs/runs.csv <../runs/runs.csv>`_, with a record in
``runs/`` for each run that decided something. The worst paths of 1.0 are in
`runs/timing_paths.rst <../runs/timing_paths.rst>`_. In 1.1 the ``conv_clk`` output
gained 1.25 ns, so the worst shift setup path is now the DAC output
``dac_data[2]`` (+2.976 ns), which is also the worst setup path of ``capture``.
The worst paths of ``capture`` by clock are in
`runs/capture_1p2.rst <../runs/capture_1p2.rst>`_.

Fill timing
-----------

One item stays open with a reason that starts with 'tool:': the sign-off
extraction leaves out the metal fill, so the own check ``make fill-timing``
times the three modes with the fill in its place, and passes. It was tried
again in release 2.0 on the released layout: a DEF with the 1,518,709 fill
rectangles of its GDS gave the same three SPEFs as the DEF without. The routed
2.0 layout is in `runs/layout.png <../runs/layout.png>`_.

Analyses that no run made
-------------------------

- Crosstalk delay and noise: no tool in the flow computes the delay change or
  the glitch that a switching neighbour causes. The timing counts the
  coupling capacitance of the extraction as capacitance to ground.
- Electromigration on signal nets: ``make em-check`` holds the supply nets to
  the DC current limits of the technology LEF. No run computes the RMS or
  peak currents of signal or clock nets.
- Stuck-at fault coverage: no ATPG or fault simulation was tried, since the
  flow has no pattern generation step, so the coverage of a pattern set is
  not known. The capture simulation of random states shows that captures
  match the logic, not which faults they would detect.
- The macros' functional inputs: the memory self-test reaches each array
  through its BIST pins, and a scan capture masks the SRAM read data, so no
  run observes a fault on a macro's functional address, data or control
  inputs.
- The kit's antenna deck on the GDS: antennas are judged by the sign-off
  ``antenna`` check on the routed database and by ``make pad-antenna`` on the
  output pad nets, not by the kit's KLayout antenna deck on the merged GDS.

Closed items up to release 2.0
------------------------------

- RTL of every unit at full size, each unit bench against its model, and
  the RTL freeze at 4d2db6a,
- the testbench runs on the RTL and on the synthesized and final netlists,
  with the residual latency (6 cycles) and the symbol interval (26,112
  cycles) on both, the workload at 24 and 28 taps and the four-state check,
- mutants and coverage, both in CI, with every survivor listed and its
  reason in `doc/verification.rst <verification.rst>`_,
- floorplan at 52% of the L, pad ring, grid, placement, scan, clock trees,
  routing, ECO, fill and seal ring, in the outline that the locked die area
  holds,
- release 1.0: the whole sign-off, ``SIGNOFF PASS`` at the release bars on
  e9c2995, with every own check passing, each with a bad input that fails it,
- release 1.1: ``REVISION`` with its tie pairs, the revision run and four
  planted faults, 66 spare groups, the ``conv_clk`` buffer and repeater, the
  ECO stages on the rebuilt 1.0 database, ``SIGNOFF PASS`` of the 1.1
  configuration with the ``frozen`` check at the release bars on bd0e0e9,
  every own check passing, and the final 1.1 netlist proved equal to the
  1.1 RTL,
- release 1.2: mode ``capture`` timed at slow, typical and fast on the 1.1
  layout with no violation, the capture protocol in the integration notes,
  the capture simulation with its self-test, ``rtl/`` holding the released
  RTL, and both earlier releases rebuilt by their own commits to their
  checksums, ``SIGNOFF PASS`` at the release bars on 95da881 with every own check passing, and the kit's extra DRC rules run once on the release layout (95 minutes),
- hand-off views (``make handoff``) with the SDC and flat reports of the three
  modes, checked against their layout, and the pad list,
- release 2.0: the memory self-test in the RTL, specified in the interface
  note and tested from it by the bench on its own memory models (a
  fault-free test, 14 fault tests, every refused start and access, each
  reset in a test, the datasheet rule at every macro, 8 planted faults), a
  new layout of the 1.x floorplan closed in the three modes, the TopVia2
  arrays taken off the supply bond pads, the scan and capture simulations
  with no BIST enable high, the power, IR and electromigration of the test,
  1.0, 1.1 and 1.2 rebuilt by their own commits to their checksums, and
  ``SIGNOFF PASS`` at the release bars on 698fb52 with every own check
  passing.

Open items at the release of 2.0
--------------------------------

- ``fill_timing``, with a 'tool:' reason in `signoff/pending <../signoff/pending>`_:
  the sign-off command extracts without the metal fill, which it cannot read
  from the DEF. Releases 1.2 and 2.0 tried it again: a DEF with the fill
  rectangles in FILLS gave the same three SPEFs as the DEF without (1,546,305
  rectangles in 1.2, 1,518,709 on the 2.0 layout). The own check
  ``make fill-timing`` stands in. It passed in the three modes of 1.x, failed
  on the layout of 3f13d8d (func setup -0.005 ns) and passes on the released
  2.0 layout (func setup +0.748 ns at slow, hold +0.094 ns at fast, shift and
  capture setup +0.624 ns).

- the kit's extra DRC rules (``make drc-extra``) on the release layout: one
  run timed out after 180 minutes beside the release run on d4e68d1, and a
  second had not ended when this README was written. They were last
  completed on the 2.0 layout of 3f13d8d, with no marker counted and no
  Pad.kR or Pad.gR marker, and the release layout keeps its pad ring, grid
  and pad connections (`runs/release_2_0.rst <../runs/release_2_0.rst>`_).

Known weaknesses at the release of 2.0
--------------------------------------

None of these fails a check.

- the fill timing grounds the fill, which is pessimistic for setup and
  optimistic for hold; hold is taken without fill, where it is worse,
- the kit's antenna deck was not run on the GDS,
- releases 1.0 to 1.2 have a TopVia2 array under the opening of each of the
  12 core supply bond pads from the ring's pad connection (recommended rules
  Pad.kR and Pad.gR, 14,748 markers in 1.2, none counted by the sign-off
  check). The 2.0 grid stage removes these arrays. The kit's bond pad cell
  still holds 144 TopVia2 cuts under the opening of every one of the 81
  pads, which only another bond pad cell would remove
  (`runs/pad_topvia2.rst <../runs/pad_topvia2.rst>`_),
- releases 1.0 to 2.0, and the 2.1 layout of 5384084, hold a TopVia2 array
  of the ring's pad connection on a 1.96 um pitch over the TopMetal2 core
  supply pin of each of the six core supply pads, which overlaps the pad
  cell's own array on a 2 um pitch and breaks the kit's TV2.a and TV2.b
  inside the cell (3,684 markers on the layout of 5384084). The sign-off DRC
  takes the pad cells as black boxes and passed each of them. The final DEFs
  of 1.0, 1.1 (the ECO layout of 1.1 and 1.2) and 2.0, as the release run of
  4e4d6b6 rebuilt them, place the six arrays at the same points; these
  layouts stay as released. The grid stage of ae23aa4 removes the arrays,
  and ``make pad-drc`` runs the kit's main and maximal decks on the pad ring
  with the pad cells drawn (`runs/pad_drc_2p1.rst <../runs/pad_drc_2p1.rst>`_),
- releases 1.0 to 2.0, and the 2.1 layouts up to c696bd9, run the core
  ring's TopMetal2 pieces, 10 um wide, in pairs 2 um apart over 952 to
  2,262 um on the south side, along the notch and on the north side, against
  the kit's recommended 5 um beside a TopMetal2 line wider than 5 um over a
  run of more than 50 um (TM2.bR). The kit's deck reports no pair of two
  wide lines for this rule, so the sign-off DRC passed each of them.
  ``make wide-space-drc`` finds these three places, and no marker of M1.e to
  M5.f, on the GDS of 1.0, of the 1.1 ECO layout (1.1 and 1.2) and of 2.0, as
  the release run of 883d15f rebuilt their final DEFs and merged them with
  their own commits' GDS scripts; these layouts stay as released. The ring of
  883d15f sets the pairs 5 um apart
  (`runs/wide_space_2p1.rst <../runs/wide_space_2p1.rst>`_),
- the spare groups were placed again by the 1.1 script, now after detailed
  placement and before routing, where more spans are clear, and none in the
  pin channels between facing memories: 77 groups (66 in 1.1) and 1.20% of
  the cell area. The farthest logic cell is 315 um from its nearest group
  (a slew repair buffer at (736, 1510) um), against the planned reach of
  about 150 um,
- the macros' functional address, data and control inputs are observed by
  neither the memory self-test, which uses the BIST pins, nor a scan
  capture, which masks the SRAM read data,
- the bench takes 34 to 45 s over its eleven runs on an idle machine, around
  the sign-off's guide of 40 s, because the self-test's clock gates slow the
  simulator; in the release run on 698fb52, beside other jobs, it took 71 s,
- two mutants in the memory wrappers survive (a read register loaded on
  more cycles than needed), since the memory models hold their last read
  and no output changes,
- the global router reports 594 gcell edges of the die over their derated
  capacity, by 652 tracks in all, the east mouth of the channel between the
  receive buffers among them, each with free tracks left; detailed routing
  ends with no violation (`runs/layout_2p0.rst <../runs/layout_2p0.rst>`_, The receive-buffer
  channel),
- the ECO after routing repairs on the router's extraction, which differs
  from the final timing on pad nets and on some long nets, so its changes
  are judged by the final timing alone (`runs/layout_2p0.rst <../runs/layout_2p0.rst>`_),
- the sign-off ``rtl`` check leaves the multiplier products to random
  simulation, and no check proves the test-mode logic; the scan shift, the
  capture and the test-mode reset are simulated,
- the capture simulation loads random states, which rarely meet deep
  conditions: a run of the 1.1 final netlist against the 1.0 synthesis also
  passes, because no pattern reads ``REVISION``,
- stuck-at fault coverage is not known (Analyses that no run made),
- the checkouts of the earlier releases get the current limits file, and
  their ``lock`` check is not applicable there, since no locked copy lies
  beside them,
- the ADC capture registers sit next to the lanes rather than along the
  west edge, which their 16-cycle path allows,
- clock power on the workload rose from 8.5 to 10.2 mW in 1.0, about 1 mW of
  it from the tighter skew bound and the rest with the new placement,
- the per-load tie cells cost 33,300 um2 of cell area,
- the cell count is about 1.5 times the estimate of 32,000 (48,463
  synthesized in 2.0).
