Wide-line space rules of release 2.1
====================================

The kit's layout rules ask for a larger space beside a wide metal line over a long parallel run: M1.e and M1.f,
Mn.e and Mn.f for Metal2 to Metal5, and the recommended TopMetal2 rule TM2.bR, 5.0 um beside a line wider than
5.0 um over a run of more than 50.0 um (SG13G2 layout rules, section 5.25 TopMetal2). The 2.1 layout of
c696bd9 broke TM2.bR in three places, where the core ring's TopMetal2 pieces ran in pairs 2 um apart, and the
sign-off DRC passed it. This record gives the cause, the change of the ring and the own check
``make wide-space-drc`` that now runs these rules on the whole die of every release layout.

Why the sign-off DRC passes it
------------------------------

The kit's deck checks each of these rules as a separation between the metal and its own wide part (the metal
shrunk by half the rule's width and grown back). Where both lines are wide, the edge of each line's metal lies
on an edge of its own wide part, and the separation check of the installed KLayout, shielded by default,
reports no pair. The sign-off DRC runs this deck. On the self-test layout of the own check, which holds for
each rule two wide lines 0.02 um closer than the rule and a wide line beside a narrower one as close, the
kit's runner (``run_drc.py --table=metal1 --table=metaln --table=topmetal2``) reported the wide and narrow
pair of each of the eleven rules and no pair of two wide lines. On the whole GDS of c696bd9 it ran TM2.bR
(``--table=topmetal2`` with the MIM and npn substrate tie tables, 150 s) and reported no marker; the pad ring DRC (``runs/pad_drc_2p1.rst``), which runs
the same deck on a cut that holds the ring's south and north pieces, reported none either.

The layout of c696bd9
---------------------

The ring's east-west pieces are TopMetal2 wires of 10 um; the north-south pieces are TopMetal1, which has no
such rule. The three TopMetal2 pairs (grid stage, in um):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Side
     - Outer wire (VDD), y
     - Inner wire (VSS), y, c696bd9
     - Inner wire (VSS), y, 883d15f
   * - South, x 1276.24 to 2607.92
     - 336.88 to 346.88
     - 348.88 to 358.88
     - 351.88 to 361.88
   * - Along the notch, x 334.00 to 1286.24
     - 1278.10 to 1288.10
     - 1290.10 to 1300.10
     - 1293.10 to 1303.10
   * - North, x 346.00 to 2607.92
     - 2612.86 to 2622.86
     - 2600.86 to 2610.86
     - 2597.86 to 2607.86

With 2 um between the wires over runs of 1,332, 952 and 2,262 um, ``make wide-space-drc`` on the final GDS of
c696bd9 (final DEF 60709e90, rebuilt with ``make gds``) reported::

   FAIL rule TM2.bR: 3 places (6 markers), at (810.12, 1289.10) in sourwood; (1476.96, 2611.86) in sourwood; (1942.08, 347.88) in sourwood

and no marker of M1.e to M5.f, in 4 minutes 18 seconds.

Change
------

``flow/settings.tcl`` and ``flow/grid.tcl`` (883d15f) set the ring's spacing and offset per layer. The
TopMetal2 pieces are 5 um apart and 1 um from the rows, so the outer wire of each side stays 26 um from the
rows; the TopMetal1 pieces keep 2 um and 4 um. The inner TopMetal1 pieces of the ring end 3 um sooner, and so
do the TopMetal1 straps of the inner net at the south and north ends.

The first try moved the outer wire out by 3 um on both layers (5 um apart, 4 um from the rows). The global
route changed (1,827 tracks over on 1,162 gcell edges against 1,810 on 1,123), the detailed routes differed,
and after the ECO func setup at slow was -0.089 ns: the
reset net from ``u_clock_reset.u_clk_reset_sync`` to the ``u_residual`` write data registers came out through
a longer chain of buffers (recovery +0.91 ns on c696bd9). A second try with the spacing per layer but the
offset of 4 um on both layers, which also moves the outer TopMetal2 wire, kept the global route of c696bd9,
but its detailed routes differed, and it was stopped before its final timing. With the outer wire in place, the placed
cells, every signal route and the final timing summaries of the three modes equal those of c696bd9 (func
setup +0.194 ns at slow, shift and capture +1.565 ns, hold +0.089 ns at fast in every mode); only the supply
wires differ (final DEF d5359dd347bf0ed82826a529dfd0362a against 60709e90b13d395c9d1745c52223c218).

The check
---------

``make wide-space-drc`` (``signoff/own/wide_space.drc``, ``signoff/own/wide_space.py``,
``signoff/own/wide_space.mk``) runs the eleven rules on the whole final GDS in KLayout's deep mode, with the
values of the kit's rule table, as a separation between the metal and its wide part with shielding off, and
TM2.bR outside inductor regions as the kit states it. Any marker fails; the deck finds a pair of two wide lines
from both sides, so markers of one rule with the same box count as one place. A database without an items
section, a marker without a rule or a place, a rule missing from the database, a KLayout error or a log that
does not reach the last rule fails the check. ``make wide-space-drc-selftest`` draws for each rule two wide
lines 0.02 um closer than the rule, a wide line and a line of 0.8 times the rule's width as close, and two
wide lines at the rule's space, and must fail with exactly two places for each rule; it runs in CI.

Results
-------

The runs below are ``make wide-space-drc`` as e0a97d3 holds it. The first ran on the final GDS of c696bd9 as
``make gds`` rebuilt it in that commit's working tree (final DEF 60709e90, equal to that of the release run on
4e4d6b6), the second on the layout of 883d15f built in its working tree (final DEF d5359dd3). The release run on 883d15f
(``runs/release_2_1.rst``) ran the check and its self-test again on the same layout.
The earlier releases ran on the final DEFs that the release run of 883d15f rebuilt to their checksums, each
merged into a GDS by the GDS script of its own commit, and ran with 2 threads beside that release run.

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 12 12

   * - Layout
     - Verdict
     - TM2.bR
     - M1.e to M5.f
     - Time
   * - 2.1 of c696bd9 (DEF 60709e90)
     - FAIL
     - 3 places (6 markers)
     - none
     - 4 min 18 s
   * - 2.1 of 883d15f (DEF d5359dd3)
     - PASS
     - none
     - none
     - 4 min 58 s
   * - 2.1, release run of 883d15f (DEF d5359dd3)
     - PASS
     - none
     - none
     - 4 min 27 s
   * - 1.0 (DEF a3158307)
     - FAIL
     - 3 places, the same
     - none
     - 4 min 29 s
   * - 1.1 ECO layout, 1.1 and 1.2 (DEF dfdd6b81)
     - FAIL
     - 3 places, the same
     - none
     - 4 min 46 s
   * - 2.0 (DEF ddcc9352)
     - FAIL
     - 3 places, the same
     - none
     - 4 min 54 s

The three places are the middles of the three TopMetal2 pairs, each found once from each wire. The first report
ends::

   rule M5.f: no marker
   FAIL rule TM2.bR: 3 places (6 markers), at (810.12, 1289.10) in sourwood; (1476.96, 2611.86) in sourwood; (1942.08, 347.88) in sourwood
   FAIL

``make wide-space-drc-selftest`` fails as it must, with two places for each rule, one from each failing pair;
its report begins::

   FAIL rule M1.e: 2 places (3 markers), at (3.00, 1.40) in wide_space_selftest; (29.00, 1.40) in wide_space_selftest
   FAIL rule M1.f: 2 places (3 markers), at (7.50, 34.11) in wide_space_selftest; (42.50, 34.11) in wide_space_selftest

On the same self-test layout the kit's runner reported one marker for each of the eleven rules, each on the pair
of a wide and a narrower line (M1.e at x 26 to 32 um, TM2.bR at x 75 to 130 um), and none on the pair of two
wide lines.

Not covered
-----------

- The other rules of the kit's deck that use a separation were not examined for the same shielding.
- The rules are run on the drawing layers (datatype 0) as the kit's deck reads them; the metal fill, on its
  own datatypes, is not among them.
