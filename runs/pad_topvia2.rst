TopVia2 under the supply bond pads
==================================

The kit's extra DRC rules on the release 1.2 layout listed 14,748 markers of the recommended rules Pad.kR
(no TopVia2 inside the pad opening) and Pad.gR (TopMetal1 enclosure of TopVia2 within a pad of at least
1.40 um), all on the 12 core supply bond pads. This record gives their cause, the change of the grid stage
and its check on a layout of ``rtl/`` built before and after the change.

Cause
-----

The pad connection of the core ring (``add_pdn_ring -connect_to_pads``) joins TopMetal1 and TopMetal2 of a
supply net with a via array wherever the two overlap on a pad. The bond pad ``bondpad_70x70`` has its pin
on every metal from Metal2 to TopMetal2 over the whole 70 x 70 um, so each supply bond pad received a full
35 x 35 TopVia2 array (``via6_7_70000_70000_35_35_1960_1960``), 1,225 cuts under the opening. These arrays
sit beside the bond pad's own vias, so no supply path depends on them.

The ring reaches the pads another way. The grid generator runs the TopMetal2 straps of the east and west
sides out over the pad rows onto the supply rails of the pad ring, with 64 VDD and 66 VSS TopVia2 arrays on
the rails inside the pad cells, outside every opening. No supply wire runs from a north or
south pad to the ring, so the current of those pads reaches the core along the rails of the pad ring.

Change
------

After the last pass of the grid generator, ``flow/grid.tcl`` finds every bond pad on a supply net and removes
the vias of that net between TopMetal1 and TopMetal2 that overlap it. The grid log reads::

   TopVia2 arrays taken off supply bond pads: 12

Between the final DEFs before and after, only these 12 vias differ. The straps, the vias on the pad ring
and the placement are unchanged, and the final timing summaries of the three modes are identical.

Pad rules
---------

The kit's maximal deck (``sg13g2_maximal.drc``, flat, recommended rules on) ran on a clip of the merged GDS
with two windows of 410 x 320 um, one around the south pads ``u_pad_s_vdd_0`` and ``u_pad_s_vss_0`` with
``dac_data_8`` and ``dac_data_9``, and one around the west pads ``u_pad_w_vdd_0`` and ``u_pad_w_vss_0`` with
``adc_data_8`` and ``adc_data_9``. A run took under two minutes. Every other rule of the deck gave the same
count before and after, most of them at the cut edges of the clip. A short script with the layers and the
two rules of the deck, written as the deck states them, counted them on the whole GDS.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Markers
     - Before
     - After
   * - Clip, Pad.kR
     - 5,012
     - 1,056
   * - Clip, Pad.gR
     - 572
     - 12
   * - Whole GDS, Pad.kR on each supply pad
     - 1,133
     - 144
   * - Whole GDS, Pad.gR on each supply pad
     - 140
     - 0
   * - Whole GDS, Pad.kR on each other pad
     - 144
     - 144
   * - Whole GDS, total
     - 25,212
     - 11,664

The 12 Pad.gR markers left in the clip lie where the window cuts through the bond pad of ``adc_data_9``,
and the whole GDS has none.

The 144 Pad.kR markers on each of the 81 bond pads come from the pad cell itself. The platform's
``bondpad_70x70.gds`` holds a subcell ``bondpad_CDNS_701964819630`` with 144 TopVia2 cuts in a 12 x 12
array from 5.19 to 64.81 um, inside its own Passiv opening from 2.135 to 67.865 um. The marker file of the
1.2 extra-rules run lists none of them, which fits the sign-off check's reading of bond pads as black boxes. Only
another bond pad cell can remove them. The ``bondpad`` cell of the kit's ``sg13g2_pr`` library draws
TopMetal2, Passiv and dfpad without vias, but it is 80 um square.

IR drop and electromigration
----------------------------

The sign-off groups ``grid``, ``ir`` and ``electrical`` passed on both layouts, and ``make em-check`` read
the currents of each run. The figures of release 1.2 come from the ECO layout of 1.1 and are listed for
comparison only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Before
     - After
   * - VDD drop
     - 2.69 mV
     - 2.478 mV
     - 2.482 mV
   * - VSS drop
     - 2.07 mV
     - 2.000 mV
     - 2.004 mV
   * - Worst EM ratio
     - 0.177 (Metal1, VSS)
     - 0.166 (Metal1, VDD)
     - 0.166 (Metal1, VDD)
   * - Worst TopVia2 EM ratio
     -
     - 0.014 (VDD)
     - 0.014 (VDD)

::

   PASS  grid         11 of 11 items passed, 92 s
   PASS  electrical   28 of 28 items passed, 131 s
   PASS  ir           2 of 2 items passed, 235 s
   drop/VDD: 0.20683 % (at most 3), 2.48 mV at clkbuf_9_28__f__000760_ (1430.64, 2407.35)
   EM CHECK PASS

Not checked
-----------

- The whole extra-rules run on the full GDS (95 minutes) was not repeated.
- The other sign-off groups, LVS among them, were not run on the changed layout.
- Releases 1.0, 1.1 and 1.2 are built by their own commits and keep the arrays.
