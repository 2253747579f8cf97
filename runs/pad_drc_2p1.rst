Pad ring DRC of release 2.1
===========================

The sign-off DRC takes the kit's pad cells and bond pads as black boxes: it holds the layout's shapes to their
metal, but does not look at what the layout puts inside them against their own cuts and devices. The kit's
main DRC deck, run on the pad ring of the 2.1 layout of 5384084 with the pad cells drawn, found the TopVia2
rules TV2.a (width of a TopVia2 cut, 0.90 um) and TV2.b (space between cuts, 1.06 um) broken inside the six
core supply pads. This record gives the cause, the change of the grid stage, and the own check
``make pad-drc`` that now runs the kit's main and maximal decks on the pad ring of every release layout.

Cause
-----

The ring's pad connection (``add_pdn_ring -connect_to_pads``) joins the TopMetal1 and TopMetal2 shapes of a
supply net wherever they overlap on a pad cell. The core supply pad ``sg13g2_IOPadVdd`` brings its ``vdd``
pin up on TopMetal1 (80 x 18 um) and on TopMetal2 (65 x 15 um) over the same rail, so the grid generator put a
33 x 7 TopVia2 array on its 1.96 um pitch (``via6_7_15000_65000_33_7_1960_1960`` on the east and west sides,
``via6_7_65000_15000_7_33_1960_1960`` on the north and south) over each of the six pins. The pad cell joins
the two shapes already with a TopVia2 array of its own, 224 cuts on a 2 um pitch, and the two arrays overlap
off grid: the merged cuts are wider than 0.90 um and closer than 1.06 um. No other kit pad cell has TopVia2
of its own on the core rails, and the other 130 arrays that the pad connection puts on pad cells sit on the
TopMetal1 rails of pad cells and fillers with no TopVia2 there.

Change
------

After the last pass of the grid generator, ``flow/grid.tcl`` (ae23aa4) removes every TopVia2 via that
overlaps a TopMetal2 pin shape of its own net on a pad cell. The grid log reads::

   TopVia2 arrays taken off supply bond pads: 12
   TopVia2 arrays taken off the TopMetal2 supply pins of pad cells: 6

The pad cell's own array still joins its two pin shapes. The final DEF of ae23aa4 (md5
60709e90b13d395c9d1745c52223c218) differs from that of 5384084 (565a729108fba0f90992dc5cc94fb567) in these six
vias alone: placement, routing and the ECO are the same, and the final timing summaries of the three modes
equal those of 5384084 (func setup +0.194 ns at slow, shift and capture +1.565 ns, hold +0.089 ns at fast in
every mode). ``signoff run --only grid,ir`` on the new layout passed: ``grid`` 11 of 11, each supply net in
one piece, and ``ir`` 2 of 2, which feeds VDD at the six pads' TopMetal2 pin shapes, with a worst drop of
1.754 mV (1.71 mV with the arrays).

The check
---------

``make pad-drc`` (``signoff/own/pad_drc.py``, ``signoff/own/pad_drc.mk``) cuts the pad ring out of the final
GDS, from the die edge to the middle of the gap between the core ring and the rows (4 um on every side up to
c696bd9; since 883d15f 4 um on the west and east sides and 1 um on the south and north sides, where the cut
holds 3.724 mm2). Every shape and
cell instance that reaches into this band is taken whole, so nothing is cut into slivers; the cut holds the
seal ring, the 81 bond pads, the 81 pad cells, 262 I/O fillers, the 4 corners, the core ring, the pad
connections, the signal wires to the pads and the metal fill between them (3.718 mm2, no row cell and no
SRAM). The cut is made twice, with the layout's shapes and with the kit cells alone, and the kit's runner
(``run_drc.py``, the main deck ``ihp-sg13g2.drc`` by table and the maximal deck ``sg13g2_maximal.drc``, on 8
processes) runs on both side by side. Density is left out: the cut is not a die, and the sign-off DRC judges
density on the whole die.

A marker of the layout fails the check, except

- a marker of the kit cell rules Pad.fR (exit metal of the pad cell at its bond pad, which the sign-off DRC
  notes and does not count either), Pad.kR (TopVia2 under the pad opening: the kit's bond pad cell holds 144
  cuts of its own there) and Pad.d1R (pad to Activ, between the kit's bond pad and its I/O cell), where the
  kit cells alone make the same marker in the same cell and place; these are listed with their count,
- a marker within 1 um of the cut line, which is listed with its rule and place. A shape that reaches across
  the line is taken whole, but not the shapes it merges with on the far side, so a short stub can stand
  alone in the cut. The line is 35 um or more from every pad cell.

A marker of the kit cells alone of any other rule fails the check, and so does a run that reports fewer than
863 rule categories, that ends with a code other than 0 or 1, or whose log lacks the runner's closing line or
holds an exception.

Results
-------

Both runs are ``make pad-drc`` as 4e4d6b6 holds it, in the working tree: on the layout of ae23aa4, and with
``PAD_DRC_GDS`` on the GDS of the layout of 5384084 as the working tree of dac5e2a rebuilt it, whose final DEF
equals that of the release run on 5384084. The release run on 4e4d6b6 (``runs/release_2_1.rst``) ran the check
and its self-test again on its own layout, whose final DEF is that of ae23aa4, with the same report (runner 20
and 12 minutes). The report of the first run ends::

   cut line rule M4.d: 1 markers within 1 um of the cut line, at (2595.375, 1908.335)
   PASS: 0 markers counted, 1564 of kit cell rules also made by the kit cells alone, 1 on the cut line

and that of the second::

   FAIL rule TV2.a: 2184 markers, at (954.070, 2660.550) in sourwood_pad_ring; ...
   FAIL rule TV2.b: 1500 markers, at (48.290, 148.550) in sg13g2_IOPadVdd; ...
   FAIL: 3684 markers counted, 1564 of kit cell rules also made by the kit cells alone, 1 on the cut line

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pad ring cut
     - Layout of 5384084 (DEF 565a7291)
     - Layout of ae23aa4 (DEF 60709e90)
   * - Verdict of ``make pad-drc``
     - FAIL
     - PASS
   * - TV2.a, TV2.b counted
     - 2,184 and 1,500
     - none
   * - Other markers counted
     - none
     - none
   * - Kit cell rules, the same with the kit cells alone
     - Pad.fR 982, Pad.kR 576, Pad.d1R 6
     - Pad.fR 982, Pad.kR 576, Pad.d1R 6
   * - On the cut line
     - M4.d 1, at (2595.375, 1908.335)
     - M4.d 1, at (2595.375, 1908.335)
   * - Runner time, layout cut and kit cells alone side by side
     - 22 and 12 minutes
     - 22 and 13 minutes

The Pad.kR and Pad.d1R markers, like Pad.fR, are counted by the runner once for each of the four
orientations of the bond pad cell, not once for each pad. The M4.d marker is a 0.6 um Metal4 stub that reaches
across the line; its wire lies inside the line, and in the whole GDS the two merge into one shape.

``make pad-drc-selftest`` plants a 33 x 7 TopVia2 array on a 1.96 um pitch over the TopMetal2 ``vdd`` pin of
the north core supply pad ``u_pad_n_vdd_0`` and runs the TopVia2 table on the cut (and the pad table on the
kit cells alone): the check fails with TV2.a and TV2.b, as it must.

Not covered
-----------

- The SRAMs, which the sign-off DRC also takes as black boxes, are not in the cut. The kit's memories hold no
  shape on Via4 or above, and the layout has no cut shape of its own on Cont, Via1, Via2 or Via3 over them,
  so the kind of fault found here, the layout's cuts against a cell's own cuts, cannot arise there; the
  layout's Metal2 pin wires and Metal4 grid vias over them meet only their metal, which the sign-off DRC
  checks.
- The maximal deck on the whole die (``make drc-extra``) was not run on a 2.1 layout.
- The kit's wide-line space rules where both lines are wide: the kit's deck reports no such pair, and the
  core ring's TopMetal2 pairs in this cut, 2 um apart on the layouts above, gave no TM2.bR marker. ``make
  wide-space-drc`` runs these rules on the whole die with shielding off
  (``runs/wide_space_2p1.rst``).

Run on 883d15f
--------------

The release run on 883d15f (``runs/release_2_1.rst``) ran the check and its self-test on its layout, whose
core ring's TopMetal2 pieces are 5 um apart and 1 um from the rows: the same report as on ae23aa4, 0 markers
counted, 1,564 markers of the kit cell rules also made by the kit cells alone (Pad.fR 982, Pad.kR 576,
Pad.d1R 6), the M4.d marker on the cut line at (2595.375, 1908.335), runner 21 and 13 minutes side by side.
The self-test failed on TV2.a and TV2.b, as it must.
