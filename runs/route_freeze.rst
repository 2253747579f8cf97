Layout at RTL freeze
====================

We rebuilt the layout from synthesis on the frozen RTL (4d2db6a) and the outline of 52% of the L (die
2954 um), with the fixes that the first routed run called for, and ran every sign-off check but DRC and LVS on
it. The flow is that of c368cb1. Every check that ran passes, in both modes and at all three corners.


Changes since the first routed run
----------------------------------

- Port pins are drawn on TopMetal1 over the bond pads, and the notch trim of the grid also cuts the supply pins
  that the grid generator made on the ring and straps. The VDD-VSS short beside the notch and the 61 ports
  above TopMetal1 are gone, and no filler pin is cut off.
- The clock tree and global-route stages load the shift constraints as scenes of their own, so that one hold
  repair covers both modes at both corners. Shift hold went from -0.510 ns to +0.192 ns at slow.
- Repair keeps a quarter of every slew limit in hand.
- An ECO stage after detailed routing repairs slew on extracted wires (``flow/eco.tcl``).


ECO after routing
-----------------

The first layout of this outline (r1, no ECO) failed the electrical check on two pins at slow:

::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer5786/A 2.544 ns (at most 2.507),
        _048541_/Y 2.541 ns (at most 2.507)

The net from ``_048541_`` (a NAND4 north of the canceller memories) to a repair buffer 320 um south of it
was routed east around ``u_coef_ram0`` and ``u_coef_ram1``, over 700 um of Metal1 and Metal2. Global routing
had taken it across the macros on Metal5, so the slew repair before detailed routing did not see the detour.
The ECO stage extracts the routed wires, runs the slew repair, legalizes only the 42 new or resized cells,
removes the wires of the 81 nets on them and routes those again. The electrical check then passes.


Results
-------

Global routing left 192 gcell edges over their adjusted capacity, all with free tracks (tightest area 108%
at 1022, 1454 um, between the receive buffers and the FFT engine). The detailed router ended with no
violation, and no antenna violation was left.

.. list-table::
   :header-rows: 1

   * - Item
     - r1, no ECO
     - r2, with ECO (c368cb1)
   * - Setup, func, slow / typical / fast
     - +0.466 ns at slow
     - +0.465 / +3.568 / +4.043 ns
   * - Hold, func, slow / typical / fast
     - +0.061 ns at fast
     - +0.192 / +0.117 / +0.061 ns
   * - Setup and hold, shift, slow
     - +1.522 / +0.200 ns
     - +1.524 / +0.192 ns
   * - Hold, shift, fast
     - +0.061 ns
     - +0.061 ns
   * - Slew pins over their limit
     - 2
     - 0
   * - Static IR drop, VDD / VSS
     - 2.55 mV
     - 2.55 / 1.96 mV (0.21% / 0.16%)
   * - Power on the workload
     - 33.6 mW
     - 33.6 mW (clock 8.5 mW, macros 4.3 mW, pads 2.2 mW)
   * - Cells placed (with fillers) and area
     - 55,489, 0.936 mm2
     - 55,506, 0.937 mm2
   * - Utilization of the L (no fillers)
     - 53.1%
     - 53.1%

The figures of r2 are those of the sign-off command (``--only timing,logic,layout`` and ``--only gatesim``,
signoff 1.6d, with the build folder of r2). Its lines, without the rows that the pending list then still held
for checks that had since passed:

::

   PASS  size         2 of 2 items passed
         placement    3 of 4 items passed   (the fourth: a stale pending row)
         structure    7 of 8, crossings 11 of 12, equiv 6 of 7, rtl 7 of 8
         antenna      1 of 2, grid 11 of 12, macros 19 of 20, routing 6 of 7, power 5 of 6, ir 2 of 3
         parasitics   3 of 4, electrical 19 of 20, slack 42 of 43, corners 12 of 13, clocks 22 of 23
   PASS  sdc          22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
         gatesim      20 of 21 items passed: the bench passes on the synthesized and the final netlist,
                      from three random starts and from all ones

On the final netlist the workload run gives ``symbol_cycles`` 26112 and ``residual_cycles`` 6. The clock tree
of ``clk`` has 7,077 sinks and 1,405 buffers, ``hclk`` 173 sinks and 38 buffers, ``rck`` 352 sinks and 53
buffers. Hold repair after the tree inserted 727 buffers.

The scan shift simulation on the final netlist passes on all eight chains (947 to 948 flops each, 2,016 shift
cycles of 40 ns), and the floorplan check on the final DEF passes. It failed first on the chains, because
repair had put inverter pairs on two scan inputs; the check and the chain tracer now follow inverters.


DRC and LVS
-----------

Both decks ran on the GDS of r1 (no ECO, old fill; ``--only drc,lvs``, 19 and 27 minutes). LVS passes: every
pin and port of the database is on its net in the extracted GDS, with the SRAMs, pads and bond pads as black
boxes. DRC finds nothing but the density rules, all of them minimums:

::

   fail rule/AFil.g: Min. global Activ density [%]: 35.00
   fail rule/GFil.g: Min. global GatPoly density [%]: 15.00
   fail rule/M1.j: Min. global Metal1 density [%]: 35.00
   fail rule/M2.j: Min. global Metal2 density [%]: 35.00
   fail rule/M1Fil.h: 1 of Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00
   fail rule/M2Fil.h: 17 windows, M3Fil.h: 8, M4Fil.h: 8, M5Fil.h: 9
   note: not counted: 982 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

The kit's extra rules were left out, as a release run does above 10,000 cells.


Not run
-------

DRC and LVS were not run on the GDS of r2.
