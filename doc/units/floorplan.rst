Floorplan, pad ring, power grid and placement
=============================================

The chip is a square die with a pad ring on all four sides and an L-shaped core. The south-west corner of the
core is a square notch, kept free of cells, signal wires and supply straps for the converter front end of the
next revision. The converter pads flank the notch, the symbol buffers sit on its two inner edges, and the FFT
engine fills the inside corner of the L where their buses meet.

The layout is built by one script per stage under ``flow/``, each reading the database of the stage before and
writing its own database and a DEF. ``flow/settings.tcl`` holds every size used below. The stage runner and its
tool are given in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Stage
     - Script
     - Result
   * - 1_floorplan
     - ``floorplan.tcl``
     - Die, L-shaped rows, tracks, notch blockages, supply connections
   * - 2_padring
     - ``padring.tcl``
     - Pads in pinout order, corners, I/O fillers, bond pads
   * - 3_macros
     - ``macros.tcl``
     - Twelve SRAMs at computed places, rows cut around them
   * - 4_grid
     - ``grid.tcl``
     - Core ring along the L, straps, rails, Metal5 over the SRAMs
   * - 5_scan_swap
     - ``scan_swap.tcl``
     - Every flop replaced by its scan twin, SCE on ``scan_en``
   * - 6_global_place
     - ``global_place.tcl``
     - Timing- and routability-driven global placement
   * - 7_scan_stitch
     - ``scan_stitch.tcl``
     - Eight chains stitched by location, lockup latches
   * - 8_detail_place
     - ``detail_place.tcl``
     - Repair, legal placement, timing and congestion reports

``make place`` runs the stages, ``make picture`` draws the placed layout and ``make floorplan-check`` runs
``flow/check_floorplan.py``. A stage reruns only when the content of its script, the settings, the constraints or
the database before it changes.


Core and die
------------

We size the L from the measured SRAM area and the expected cell area at 52% utilization of the L. The notch is a
sixth of the core, so the L is five sixths of it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Source
   * - SRAM area (4 x 512x64, 2 x 256x64, 2 x 256x32, 4 x 2P 256x32)
     - 1.271 mm2
     - LEF sizes
   * - Cell area after scan, repair and the clock tree
     - 0.70 mm2
     - estimate
   * - L area at 52%
     - 3.79 mm2
     - (1.271 + 0.70) / 0.52
   * - Core side
     - 2.133 mm
     - sqrt(3.79 x 6 / 5)
   * - Core as built
     - 2129.76 x 2128.14 um
     - 4437 sites, 563 rows
   * - Notch as built
     - 869.28 x 869.40 um
     - 1811 sites, 230 rows (core side / sqrt(6))
   * - L area as built
     - 3.777 mm2
     -

Each die edge needs 70 um of seal-ring offset, 70 um of bond pad, 180 um of pad cell and 40 um for the core ring
and the pad routes, 360 um in all, so the die is 2129.76 + 2 x 360 = 2850 um square. The core starts at
(360.00, 362.88) um so that its corner lies on the site and row grids, and on the 0.48 um by 0.42 um tracks of
Metal1 to Metal5.

The rows stop 30.24 um short of the notch on both inner edges. The core ring runs in that band, so the notch
square itself holds nothing. Utilization is counted over the L (core box less the notch square), cells and
macros together.

The outline is recomputed from the synthesized cell area once the RTL is frozen. Until then the figures rest on
the 0.70 mm2 estimate.


Pad ring
--------

The pads sit in four rows 140 um inside the die edge, with their bond pads outside them. The rows between the
corner cells are 2850 - 2 x (140 + 180) = 2210 um long, so 22 pads of 80 um leave 450 um of I/O fillers. The
pitch is 100.5 um on the south and east sides (22 pads), 105.2 um on the west (21) and 138 um on the north (16).
Every gap between pads holds a filler, also between two supply pads, whose shapes break the spacing rules where
they abut.

Pads are placed by instance name in the order of the pinout in ``rtl/sourwood.sv`` (``u_pad_<side>_<name>``),
south to north on the west and east sides and west to east on the south and north sides. The script stops if a
pad of the netlist is missing from the order or a listed pad is missing from the netlist.

- The first nine pads of the west side and of the south side face the notch. They carry that side's I/O supply
  pair and then converter signals, whose routes run in the gap between the pad ring and the core ring, outside the
  notch.
- Core supply pads all face an arm of the L, so each one reaches the core ring by a short straight connection.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Side
     - Signals
     - Core pairs
     - I/O pairs
   * - West
     - ``adc_data``, ``adc_mode`` (15)
     - 2
     - 1
   * - South
     - ``dac_data``, ``dac_mode``, ``conv_clk`` (16)
     - 2
     - 1
   * - East
     - ``hclk``, ``host_tx_data``, ``host_tx_valid``, ``host_rx_data`` (18)
     - 1
     - 1
   * - North
     - host handshakes, ring, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` (12)
     - 1
     - 1


Macros
------

All SRAM pins lie on one long edge of the macro (the south edge in R0), so each memory is turned to face its
logic, and two memories that share logic face each other across a channel. Places are computed from the
floorplan numbers and the LEF sizes, and each memory is found by its unit instance name.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - Instance
     - Orient
     - Lower left (um)
     - Place
   * - ``u_rx_buf0``
     - MX
     - 444.48, 1262.52
     - West arm on the notch band, flush with the arm's east side, pins up
   * - ``u_rx_buf1``
     - R0
     - 444.48, 1496.88
     - Above it across a 40 um channel that opens east, pins down
   * - ``u_tx_buf0``
     - MX
     - 1319.52, 446.04
     - South arm over an 80 um strip for the DAC registers, pins up
   * - ``u_tx_buf1``
     - R0
     - 1319.52, 680.40
     - Above it across a 40 um channel that opens west into the routing column
   * - ``u_tap_ram0``, ``u_tap_ram2``
     - R0, MY
     - 360.00 and 1082.88, 2351.16
     - North edge, pins down
   * - ``u_tap_ram1``, ``u_tap_ram3``
     - MX, R180
     - 360.00 and 1082.88, 1973.16
     - 240 um lower, pins up, lanes 0/1 and 2/3 between each pair
   * - ``u_coef_ram0``, ``u_coef_ram1``
     - R0, MX
     - 1704.96, 1300.32 and 1440.18
     - East edge, back to back, pins facing out
   * - ``u_bit_ram1``, ``u_bit_ram0``
     - MX, R0
     - 2073.12, 1803.06 and 1965.60
     - North-east, facing each other across the mappers

The west arm is 869 um wide and a receive buffer 784.48 um, which leaves 84.48 um on its west side. With a
10 um halo that is a 74 um strip for the ADC capture registers, which continue above the buffers. The routing
column between the notch band and the transmit buffers is 60 um wide. Halos are 10 um on every side and are made
by cutting the rows, so no cell and no Metal1 rail lies in them. Macros are placed FIRM in R0, MX, MY or R180
only.


Power grid
----------

The core supply is VDD and VSS at 1.2 V. The grid has:

- a core ring of two 10 um wires (TopMetal1 north-south, TopMetal2 east-west), 2 um apart and 4 um from the rows,
  connected to the core supply pads;
- TopMetal1 and TopMetal2 straps of 6 um at a pitch of 75.6 um over the L;
- Metal1 rails along the rows, connected to TopMetal1 by via stacks;
- Metal5 straps of 2 um at a 10 um pitch over every SRAM, crossing the memory's Metal4 columns of ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` and joined to the TopMetal1 straps.

The grid generator draws only a rectangular ring. After it runs, ``grid.tcl`` cuts every supply shape back out
of the notch corner, removes the straps that would run along the band, and draws the ring along the two inner
edges of the notch. A second pass of the generator over the existing wires adds the vias where the cut straps and
rails cross the new ring pieces. The notch keeps no supply wire.

Static IR drop is estimated for 200 mW of core power (167 mA), an assumption until the workload gives a figure.
Each of the six VDD pads then feeds about 28 mA. The widest stretch of ring between two core pads is about
2.2 mm (north to east), and a 1-D model of it gives up to 24 mV, while the strap mesh adds about 3 mV (TopMetal1
at 0.021 ohm per square, 12.6 squares of mesh per square of area). The sum of about 27 mV is under the 36 mV
limit, with little margin because the mesh in parallel with the ring is not counted. If the sign-off drop comes
out higher, the ring will be widened to 15 um, which still fits the 40 um gap.


Placement and scan
------------------

Flops are swapped for their scan twins (``sg13g2_dfrbp*`` to ``sg13g2_sdfrbp*``) after the grid, by replacing each
instance under its own name. SCE goes to the ``scan_en`` pad net and SCD stays open. Global placement runs
timing- and routability-driven at a target density of 0.62 with a fixed seed.

The chains are stitched after global placement:

- Flops are walked in a serpentine over 60 um bands of the core and the walk is cut into eight chains of equal
  length, so each chain covers one band of the die.
- Inside a chain, flops are grouped by clock root (the pad found by tracing back through buffers and clock gates),
  and a lockup latch (``sg13g2_dllrq_1``, transparent while its clock is low, ``RESET_B`` on a tie-high cell) is
  put wherever the chain passes from one root to the next.
- A flop whose data comes straight from a flop of another root is a synchronizer first stage. No chain ends on
  one.
- Chain i starts at the ``host_tx_data[i]`` pad input and ends on the scan input of the test-mode multiplexer in
  front of the ``host_rx_data[i]`` pad. That input comes out of synthesis on a tie-low cell, and the stitch moves
  it to the chain's last flop.

Detailed placement repairs slew, capacitance and fanout first, which also builds the buffer tree of ``scan_en``.


Floorplan check
---------------

``flow/check_floorplan.py`` reads the placed DEF, the LEFs and ``flow/settings.tcl`` and fails on any of:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Limit
   * - Notch
     - Core side over sqrt(6) in both directions, within 0.5%
   * - Utilization of the L
     - 40% to 60%, cells and macros over the L area
   * - Notch keep-out
     - No cell, signal wire or supply wire overlaps the notch; a placement blockage and a blockage on Metal1 to
       TopMetal1 cover it
   * - Pad sides
     - Every signal pad on its side of the architecture's pad table, at most 22 pads and the listed supply pairs
       on each side, no core supply pad facing the notch
   * - Macros
     - Twelve, all inside the core, in R0, MX, MY or R180
   * - Scan chains
     - Eight, every scan flop on one, the longest at most 10% longer than the shortest
   * - Routing layers
     - Signal layers Metal1 to TopMetal1 in the settings, no signal wire above TopMetal1

The check is seen to fail on ``tests/cases/floorplan_notch_bad.def``, in which one cell sits in the notch, and to
pass the same rule on ``floorplan_notch_good.def``. Both files come from ``tests/cases/floorplan_notch.py``.


First results
-------------

These figures come from a stand-in netlist with the project's pad ring and all twelve SRAMs, but only about
25,000 cells of placeholder logic (2,603 flops on clocks ``clk``, ``hclk`` and ``rck``), because the full core is
not yet synthesized. They show that the flow runs, not the timing of the design.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Global placement overflow
     - 0.099
   * - Routing estimate, top 1% of edges
     - 0.85 of capacity
   * - Global route edges over capacity after detailed placement
     - 49 edges, 54 tracks, all with free tracks nearby
   * - Utilization of the L
     - 44.8%
   * - Scan chains
     - 325 or 326 flops each, 7 lockup latches
   * - Worst ``clk`` register-to-register slack, slow corner, estimated parasitics
     - +0.10 ns (16x16 multiplier into its product register)
   * - Floorplan check
     - 0 failed

Timing is read with the functional constraints, 260 ps setup uncertainty and 5% derating, at the slow corner
with placement parasitics and ideal clocks. The worst paths overall (down to -55 ns) cross between ``clk``,
``hclk`` and ``rck``, including scan paths through the lockup latches. They are not real paths, and they stay
until the constraints declare the asynchronous clock groups.

Open items:

- The grid generator reports one 88 um Metal1 rail piece of VSS west of ``u_rx_buf0`` (on the first row above
  the notch band) cut off from the rest of the net. The cause is not found yet.
- The IR drop figure is an estimate, not a measurement.
- The stitch depends on the scan input of each pad multiplexer surviving synthesis on a tie cell. With the scan
  outputs tied low in RTL, synthesis folds the multiplexer away, and the stitch then stops with an error.
