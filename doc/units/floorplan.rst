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
     - Every flop replaced by its scan twin, SCE of flops and clock gates on ``scan_en``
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
the database before it changes. Stages after detailed placement are outside this note.


Core and die
------------

We size the L from the SRAM area and the cell area after scan and repair, at 52% utilization of the L. The notch
is a sixth of the core, so the L is five sixths of it:

- L area = (cells + macros) / 0.52
- core side = sqrt(L area x 6 / 5)
- notch side = core side / sqrt(6)
- die side = core side + 2 x 360 um

The outline was fixed at RTL freeze from the cell area that the placed trial netlist at ``ECHO_TAPS`` 16 measured,
0.892 mm2 after scan and placement repair (``runs/placed_taps16.rst``). The plan's estimate of 0.70 mm2 was 27% low,
because every flop became a scan flop with a reset and clock gating kept fewer cells than expected.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Quantity
     - Plan estimate
     - Measured at RTL freeze
     - As built
   * - Macros (twelve SRAMs, LEF sizes)
     - 1.271 mm2
     - 1.271 mm2
     - 1.271 mm2
   * - Cells after scan and repair
     - 0.70 mm2
     - 0.892 mm2
     - 0.894 mm2 placed, 0.936 mm2 routed
   * - L area
     - 3.79 mm2
     - 4.160 mm2
     - 4.160 mm2
   * - Core side
     - 2.133 mm
     - 2.234 mm
     - 2233.92 x 2233.98 um (4654 sites, 591 rows)
   * - Notch side
     - 0.871 mm
     - 0.912 mm
     - 912.00 x 910.98 um (1900 sites, 241 rows)
   * - Die side
     - 2.85 mm
     - 2.954 mm
     - 2954 um
   * - Utilization of the L
     - 52%
     - 52%
     - 52.0% placed, 53.1% routed

The core is rounded up to whole sites and rows, and the notch to the sites and rows nearest a sixth of it. The
routed figure includes the clock tree and hold buffers, and leaves out filler cells. The floorplan check reads the
as-built figures from the layout.

Each die edge needs 70 um of seal-ring offset, 70 um of bond pad, 180 um of pad cell and 40 um for the core ring
and the pad routes, 360 um in all, so the die is 2233.92 + 2 x 360 = 2954 um square, rounded to the micron. The
core starts at (360.00, 362.88) um so that its corner lies on the site and row grids, and on the 0.48 um by
0.42 um tracks of Metal1 to Metal5.

The rows stop 30.24 um short of the notch on both inner edges. The core ring runs in that band, 26 um of it on
both edges, so the notch square itself holds nothing. Utilization is counted over the L (core box less the notch
square), cells and macros together.


Pad ring
--------

The pads sit in four rows 140 um inside the die edge, with their bond pads outside them. The rows between the
corner cells are 2954 - 2 x (140 + 180) = 2314 um long, so 22 pads of 80 um leave 554 um of I/O fillers. The
pitch is 104 um on the south and east sides (22 pads), 108 um on the west (21) and 140 um on the north (16).
Every gap between pads holds a filler, also between two supply pads, whose shapes break the spacing rules where
they abut.

Pads are placed by instance name in the order of the pinout in ``rtl/sourwood.sv`` (``u_pad_<side>_<name>``),
south to north on the west and east sides and west to east on the south and north sides. The script stops if a
pad of the netlist is missing from the order or a listed pad is missing from the netlist.

- The first nine pads of the west side and of the south side face the notch. They carry that side's I/O supply
  pair and then converter signals, whose routes run in the gap between the pad ring and the core ring, outside the
  notch.
- Core supply pads all face an arm of the L. They feed the supply rails of the pad ring, which the core ring
  joins over the TopMetal2 straps of the east and west sides (Power grid).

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
     - 487.20, 1304.10
     - West arm on the notch band, flush with the arm's east side, pins up
   * - ``u_rx_buf1``
     - R0
     - 487.20, 1538.46
     - Above it across a 40 um channel that opens east, pins down
   * - ``u_tx_buf0``
     - MX
     - 1362.24, 446.04
     - South arm over an 80 um strip for the DAC registers, pins up
   * - ``u_tx_buf1``
     - R0
     - 1362.24, 680.40
     - Above it across a 40 um channel that opens west into the routing column
   * - ``u_tap_ram0``, ``u_tap_ram2``
     - R0, MY
     - 360.00 and 1082.88, 2457.00
     - North edge, pins down
   * - ``u_tap_ram1``, ``u_tap_ram3``
     - MX, R180
     - 360.00 and 1082.88, 2079.00
     - 378 um lower, pins up, lanes 0/1 and 2/3 between each pair
   * - ``u_coef_ram0``, ``u_coef_ram1``
     - R0, MX
     - 1809.12, 1409.94 and 1549.80
     - East edge, back to back, pins facing out
   * - ``u_bit_ram1``, ``u_bit_ram0``
     - MX, R0
     - 2177.28, 1908.90 and 2071.44
     - North-east, facing each other across the mappers

The west arm is 912 um wide and a receive buffer 784.48 um, which leaves 127.2 um on its west side. With a
10 um halo that is a 117 um strip for the ADC capture registers, which continue above the buffers. The placer
put the capture registers next to the lanes that read them instead (about 1.0 to 1.4 mm east of the west edge),
since their 2.2 mm path from the pads is a 16-cycle multicycle path. The routing
column between the notch band and the transmit buffers is 60 um wide. Halos are 10 um on every side and are made
by cutting the rows, so no cell and no Metal1 rail lies in them. Macros are placed FIRM in R0, MX, MY or R180
only.


Power grid
----------

The core supply is VDD and VSS at 1.2 V. The grid has:

- a core ring of two 10 um wires, joined to the supply rails of the pad ring by the TopMetal2 straps of the east
  and west sides, which run out over the pad rows. The north-south pieces are TopMetal1, 2 um apart and 4 um from
  the rows. The east-west pieces are TopMetal2, 5 um apart, the kit's recommended space beside a TopMetal2 line
  wider than 5 um over a run of more than 50 um (TM2.bR), and 1 um from the rows, so that the outer wire of each
  side lies 26 um from the rows and the pad routes outside the ring keep their room;
- TopMetal1 and TopMetal2 straps of 6 um at a pitch of 75.6 um over the L;
- Metal1 rails along the rows, connected to TopMetal1 by via stacks;
- Metal5 straps of 2 um at a 10 um pitch over every SRAM, crossing the memory's Metal4 columns of ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` and joined to the TopMetal1 straps.

The grid generator draws only a rectangular ring. After it runs, ``grid.tcl`` cuts every supply shape back out
of the notch corner, removes the straps that would run along the band, and draws the ring along the two inner
edges of the notch. A second pass of the generator over the existing wires adds the vias where the cut straps and
rails cross the new ring pieces. The notch keeps no supply wire.

The pad connection of the ring also puts a 35 x 35 TopVia2 array over each supply bond pad, under its opening,
where the kit's recommended rules Pad.kR and Pad.gR allow no via. ``grid.tcl`` removes these arrays after the
second pass. The bond pad joins its own metals, so no supply path depends on them.

Static IR drop is estimated for 200 mW of core power (167 mA), an assumption until the workload gives a figure.
Each of the six VDD pads then feeds about 28 mA. The widest stretch of ring between two core pads is about
2.2 mm (north to east), and a 1-D model of it gives up to 24 mV, while the strap mesh adds about 3 mV (TopMetal1
at 0.021 ohm per square, 12.6 squares of mesh per square of area). The sum of about 27 mV is under the 36 mV
limit, with little margin because the mesh in parallel with the ring is not counted. If the sign-off drop comes
out higher, the ring will be widened to 15 um, which still fits the 40 um gap.


Placement and scan
------------------

The swap stage replaces every flop (``sg13g2_dfrbp*``) by its scan twin (``sg13g2_sdfrbp*``) under its own name,
with SCE on the ``scan_en`` pad net and SCD left open. The same stage moves the test enable of every clock gate
that synthesis inferred from its tie cell to ``scan_en`` and removes the tie cells left without a load, because a
gate with its test enable low would stop the clock of its flops in ``shift``. Global placement runs timing- and
routability-driven at a target density of 0.62 with a fixed seed.

The chains are stitched after global placement:

- Flops are walked in a serpentine over 60 um bands of the core, and the walk is cut into eight chains of equal
  length, so each chain covers one band of the die.
- Every flop has a clock root, the pad found by tracing back from its clock pin through buffers, inverters and
  clock gates. Inside a chain the flops are grouped by root in walk order, and a lockup latch is put wherever the
  chain passes from one root to the next.
- A lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_<chain>_<count>``) takes the clock net of the launching
  flop on ``GATE_N``, so it is transparent while that clock is low. Its ``RESET_B`` is held by a tie-high cell of
  its own.
- A flop whose data comes straight from a flop of another root is a synchronizer first stage, and no chain may end
  on one. The last clock group of a chain must hold a flop that is not a first stage, so the stitch puts last the
  latest group in walk order that holds one. The last such flop of that group then ends the chain. A chain whose
  flops are all first stages stops the stitch with an error.
- Chain i starts at the ``host_tx_data[i]`` pad input and ends on the chain input of
  ``g_scan_out[i].u_scan_mux``. The stitch finds that input behind the ``host_rx_data[i]`` pad, through any
  buffers, by its kept tie-low driver, moves it to the last flop of the chain and removes the tie.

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
   * - Spare reach
     - Every logic cell outside the three pin channels within 150 um of a spare group. The farthest cell inside
       a channel is printed as a figure of its own, since no group fits in a channel

The check is seen to fail on ``tests/cases/floorplan_notch_bad.def``, in which one cell sits in the notch, and to
pass the same rule on ``floorplan_notch_good.def``. Both files come from ``tests/cases/floorplan_notch.py``. Its
spare self-test removes the groups within 300 um of the farthest cell of the final DEF and must see the spare
rule fail.

The spare groups of release 1.1 are placed again in detailed placement by the script of that release. From
release 2.1 their grid is hexagonal (239 um by 207 um, whose holes lie 138 um from its points), every point with
logic within 400 um keeps its group, and groups are added until every row point outside the pin channels lies
within 140 um of one. The read data registers in the pin channels keep their legal sites from detailed
placement on, so that the clock tree and repair push other cells out of the full receive buffer channel rather
than read registers past the far memory (``runs/layout_2p1.rst``).


Placed trial netlist
--------------------

The synthesized netlist at ``ECHO_TAPS`` 16 (RTL of 624ff33) was taken through the eight stages. Timing is read
with the functional constraints at the slow corner (1.08 V, 125 C), with 260 ps setup uncertainty, 5% derates,
ideal clocks and placement parasitics. The run is recorded in ``runs/placed_taps16.rst``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Synthesized cells
     - 45,667
   * - Global placement overflow
     - 0.099
   * - Setup WNS and TNS, ``func``, slow corner
     - +1.01 ns, 0.00 ns
   * - Hold WNS, ``func``, slow corner, before the clock tree
     - -0.61 ns
   * - Cell area after scan and repair
     - 0.892 mm2
   * - Utilization of the L
     - 57.3% (0.892 + 1.271 mm2 over 3.777 mm2)
   * - Scan chains
     - 8, of 947 to 948 flops
   * - Lockup latches
     - 6
   * - Floorplan check
     - Every item passes

The stitch first stopped on chain 6, whose last clock group held only ``hclk`` flops that were all synchronizer
first stages. The earlier stitch could only swap the last flop with a neighbour of the same root. The rule above
replaced it. In the same run the swap stage moved the test enables of the 72 gates that synthesis inferred.

Open items:

- The placement figures above are those of the trial netlist on the earlier outline. The layout at RTL freeze is
  recorded in ``runs/route_freeze.rst``, where the floorplan check passes on the placed and on the final DEF.
