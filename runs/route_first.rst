First routed layout
===================

We took the placed database of the current RTL (45,667 synthesized cells, 12 SRAMs, 81 pads) through the
clock tree, global and detailed routing and the GDS merge, and ran the slack, electrical, clocks, placement,
macros, grid, routing and antenna checks of sign-off on it. The functional mode meets setup and hold at every
corner. Shift mode misses hold, and two routing items fail on shapes made before placement.


Global route
------------

The first global route left 215 tracks of overflow, nearly all at the mouth of the channel between the two
receive buffers (x 1000 to 1250 um, y 1400 to 1550 um). Their data, mask and address pins face each other
across 43 um, and their nets leave east on the horizontal layers only.

::

   [INFO GRT-9011] Tightest area (921.6, 1497.6) (950.4, 1526.4) um: 114% of what detailed routing can fill

We lowered the global-route derating of Metal3 from 0.5 to 0.3 in the routing stages only. On the same tree
the overflow fell to 84 tracks and the tightest area to 97%. After the final tree and repair it read 381
tracks (Metal1 179, TopMetal1 119), all within the physical tracks, and the detailed router closed it.

.. list-table::
   :header-rows: 1

   * - Metal3 derating
     - Overflow (tracks)
     - Tightest area
   * - 0.5
     - 215
     - 114%
   * - 0.3
     - 84
     - 97%


Results
-------

The router went from 26,777 markers to none in its own iterations. Antenna repair added 6 diodes after
global routing, and no violation was left after detailed routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Clock tree of ``clk`` (placement estimate)
     - 7,077 sinks, 1,379 buffers, 11 levels, latency 1.62 to 2.67 ns
   * - Clock trees of ``hclk`` and ``rck``
     - 37 and 60 buffers, skew 5 and 9 ps
   * - Setup, functional mode, slow corner
     - +1.081 ns
   * - Hold, functional mode, fast corner
     - +0.350 ns
   * - Hold, shift mode, slow corner
     - -0.510 ns (91 endpoints)
   * - Removal, shift mode, slow corner
     - -0.249 ns (3 endpoints)
   * - Slew, slow corner
     - 6 pins over (``u_rx_buf1`` ``A_BM[20]`` 0.773 ns against 0.595 ns)
   * - Routing shorts
     - 1 (VDD to VSS on TopMetal1 at 1245.76, 353.88 um)
   * - Signal ports above TopMetal1
     - 61 (port shapes on TopMetal2 over the bond pads)
   * - Supply pins cut off
     - 29 filler VSS pins in row 238, the first row above the notch
   * - Cells (no fillers)
     - 56,724, design area 2,210,038 um2
   * - Density after fill
     - Activ 33.3%, GatPoly 13.1%, Metal1 34.4%, Metal2 27.7%, Metal3 to TopMetal2 35% to 44%

The placement, macros, antenna and clocks checks fail only on their pending rows. The antenna check could not
judge the inputs of the bond pads and output pads, whose LEF has no gate area.


Open items
----------

- Shift-mode hold and removal need a repair with the shift constraints loaded. Every miss is between two
  clocks that the functional mode keeps apart (host FIFO Gray pointers into their synchronizers, the ring
  reset request into the ``clk`` reset synchronizer).
- The short and the cut-off filler rails lie on the ring around the notch, and the port shapes on
  TopMetal2 come from the pad ring stage.
- The floorplan check counts filler cells as cell area and reports 93.1% utilization of the L. Its notch
  checks pass.
- Activ, GatPoly, Metal1 and Metal2 stay under their global density. The decks were not run.
- The final-stage timing in this run extracted the wires but never read the SPEF back, so the timer saw no
  wires and read -0.51 ns hold at the SRAM inputs. Sign-off reads the same layout as met. The stage now
  writes and reads the SPEF for both corners. It then reads -1.865 ns setup at the slow corner, on the
  recovery path from the ``clk`` reset synchronizer to the DAC registers, which runs through about 50
  repair buffers. Sign-off reads +1.081 ns on the same layout. The gap is not explained yet.
