Clock tree, routing and GDS
===========================

The stages after placement take the placed database through the clock tree, global and detailed routing, the
checks and the GDS merge. Each stage reads the database of the stage before, loads the slow and the fast
corner, and writes its own database and DEF, so setup and hold are repaired in one session. The settings
live in their own sections of ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Stage
     - Script
     - Result
   * - 9_cts
     - ``cts.tcl``
     - Trees for ``clk``, ``hclk`` and ``rck``, constraints read again, repair of slew, setup and hold
   * - 10_global_route
     - ``global_route.tcl``
     - Global routes, repair on them, antenna diodes, route guides
   * - 11_route
     - ``route.tcl``
     - Filler cells, detailed route, antenna check
   * - 12_eco
     - ``eco.tcl``
     - Slew repair on extracted wires, legalization of the changed cells, their nets routed again
   * - 13_final
     - ``final.tcl``
     - Placement, antenna and router checks, final netlist
   * - final.gds
     - ``gds.py``
     - Cells, SRAMs, pads and bond pads merged, seal ring, metal and front-end fill, density

``make cts``, ``make route`` and ``make gds`` run the stages up to that point. ``make gds`` leaves
``final.def``, ``final.odb`` and ``final.gds`` in the layout folder, which are the files that sign-off reads.
``make final-check`` runs the floorplan check on ``final.def``, and ``make final-picture`` draws it.


Clock tree
----------

The tree is built for the three input clocks from the core side of their pads. ``conv_clk`` is a generated
clock on an output port and gets no tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Setting
     - Value
     - Reason
   * - Leaf fanout
     - 8
     - Liberty ``max_fanout`` of the kit, which binds the tree too
   * - Leaf cluster span
     - 100 um
     - At 60 um the clusters were cut by span (4.3 sinks a leaf) and the ``clk`` tree was 15 levels deep
   * - Tree cells
     - ``sg13g2_buf_4`` to ``_16``, leaf clusters on ``_4``
     - With ``_2`` in the list the leaves were weak and the tree deeper. The builder put ``_8`` on 380 of the
       475 leaves before the gates of 2.0, and ``_4`` leaves took the cells before the gates from 8.74 to
       7.37 mW at slow on that netlist (``runs/layout_2p1.rst``)
   * - Skew limit
     - 0.1 ns
     - Keeps the builder from spending skew on timing. Against 0.25 ns it took 0.22 ns off the mean
       insertion delay and 125 buffers, for about 1 mW of clock power
   * - SRAM clock lead
     - 0.5 ns
     - SRAM read (6.42 ns) and SRAM input hold (0.85 to 1.05 ns)

Each SRAM clock pin gets a latency of -0.5 ns before the tree is built. The builder realizes it as skew and
then removes it, so the memories are clocked ahead of their registers. A clock whose pad net drives ten
registers or fewer and no tree buffer gets one root buffer, because sign-off needs a tree on every clock.
None of the three clocks is that small today.

After the tree ``::clock_tree_built`` is set and both modes are read again before any repair, each as a scene
at both corners. In shift mode ``clk``, ``hclk`` and ``rck`` are timed together, so hold between them is seen
only with the shift constraints loaded, and one hold repair covers all four scenes. Setup is repaired with a
margin of 0.4 ns, because the metal fill, which the extraction does not see, took up to 0.41 ns from paths
repaired with less. Hold is repaired with 0.15 ns, because the routed hold into the SRAM inputs lands about
0.04 ns under the estimate. Slew is
repaired with a quarter of every limit in hand (``slew_margin``), because the estimate before routing misses
the detours of the detailed router.


Routing
-------

Signals use Metal1 to TopMetal1, and TopMetal2 carries only the supply. The global router sees less
derating on Metal3 (0.3) than the placer (0.5), and TopMetal1, the only vertical layer over an SRAM, is derated
by 0.15 like the layers above Metal3 (0.5 before 2.1), since nets that find the receive buffer channel full
leave it over the memories on TopMetal1. The two receive buffers face each other across a 43 um
channel that opens east, and about 500 of their nets leave through it on the three horizontal layers
(Metal1, Metal3, Metal5). With 0.5 on Metal3 the mouth of that channel was at 114% of its tracks.

Antennas are repaired with ``sg13g2_antennanp`` diodes at a ratio margin of 10% after global routing. The
detailed router cures the rest. If any are left, diodes are added and the route is run again. The I/O LEF gives
the output pads no gate area, so repair cannot see the level shifters behind their c2p pins (3.66 um2 of gate
from the kit's CDL). Stage 8 therefore places a diode on each of the 28 output pad nets at the core row point
nearest the pin, and ``make pad-antenna`` checks these nets with a copy of the I/O LEF that gives c2p its gate
area.

Synthesis leaves one tie cell per constant and buffers its net. Stage 8 gives every constant input a tie cell
of its own at its pin, 6,250 in all, and removes the buffers and inverters between, before repair, so that no
buffer carries a constant. ``repair_tie_fanout -separation`` keeps the later repairs from merging them again.

Filler cells are placed before detailed routing. Only ``sg13g2_fill_*`` cells are used, because the decap
cells break M1.b. The filler cells carry Activ and GatPoly of their own, which count towards the front-end
density.


GDS
---

``flow/gds.py`` runs in KLayout with the kit's technology (``klayout -n sg13g2 -zz``), because the seal ring
is drawn by the kit's ``sealring`` PCell. The DEF is read with the platform's layer map, and every cell that
the top places must come with a layout, or the script stops. Empty cells inside the SRAMs are placeholders.

Fill reaches up to the inner edge of the seal ring and stays off bond pads and I/O cells, and metal fill also
off Metal1 to Metal4 over the SRAMs. The notch is filled too, with unconnected shapes. Front-end fill is a
5 um square of Activ crossed by two GatPoly strips, placed wherever no cell, macro or pad stands, 1 um clear of
its outline. Each metal is filled in stages from large shapes down to 1 um squares, each stage filling what
the one before left, 0.5 um from drawn metal on Metal1 to Metal5 (the kit allows 0.42 um) and 4.9 um on the top
metals. Shapes run along each layer's routing direction. Without the small stages the routed core kept Metal2
near 20%, because only 13 to 22% of a core tile lies more than 1 um from its via pads and short wires. The free
area is worked out on four threads in 200 um tiles, and the step takes about 4 minutes. The density of each
layer is written to ``reports/final_density.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Layer
     - Rule
     - Limit
     - After fill (70f8a46)
   * - Activ
     - AFil.g, AFil.g1
     - 35% to 55% of the die
     - 38.1%
   * - GatPoly
     - GFil.g
     - at least 15%
     - 17.6%
   * - Metal1 to Metal5
     - Mn.j, Mn.k, and at least 25% in every 800 um window
     - 35% to 60%
     - 40.8% to 53.5%, lowest window 28.6% (Metal3)
   * - TopMetal1, TopMetal2
     - TM1.c, TM2.c
     - 25% to 70%
     - 45.9%, 41.5%


ECO after routing
-----------------

``flow/eco.tcl`` extracts the routed wires with the kit's rules, reads them into all four scenes and runs the
slew repair. Cells that repair left alone are locked while the changed cells are legalized, every net on a new,
resized or moved cell loses its wires, and the detailed router routes those nets again. On the layout of
c368cb1 it changed 42 cells and routed 81 nets again, which cleared the two slew pins that a detour around the
canceller memories had put over the limit (``runs/route_freeze.rst``).

From release 2.1 a buffer that repair puts in front of an SRAM input is kept only where a free span of the rows
lies within 60 um of the point where it belongs. Otherwise the net is routed again without it, and every SRAM
input net still over 80% of its slew limit after the ECO is routed again. In the full receive buffer channel a
legalized buffer had landed north of its memory, and two bit mask inputs of ``u_rx_buf1`` failed their slew
limit at sign-off (``runs/layout_2p1.rst``).

The setup and hold repair of the ECO leaves the paths from and to the ports to the final timing, since the
router's extraction puts about 1.5 pF on every pad net. These exceptions are set in both modes. Set in ``func``
alone, they left the ``shift`` mode's ``conv_clk`` output path as the worst end, and the repair changed no cell.

The ECO ends with a closing loop of up to three rounds. The nets that the detailed router's report or the
antenna check still name, and every SRAM input net over 80% of its slew limit in the open extractor's wires,
lose their wires and are routed again. The open extraction is the one that the final timing reads, made by the
final timing's own script in a session of the open tools. The router's extraction had put a 1.9 mm bit mask net
of ``u_rx_buf0`` at 0.36 ns, which the final timing read as 0.65 ns against the 0.595 ns limit
(``runs/layout_2p1_jobs.rst``).


Release 1.1 ECO
---------------

Release 1.1 runs on the final database of 1.0, which make rebuilds and checks against the 1.0 release DEF
before anything else. The stages are scripts of their own in ``eco/``, each with its database and DEF.

- ``1_patch`` copies in the changed cones that ``eco/cones.py`` finds between the 1.0 and 1.1 syntheses,
  connects them to the register outputs they read, moves each changed register input onto its new cone and
  removes every gate that then drives nothing. It replaces the two inverters on ``conv_clk`` with a buffer
  beside the divider register and a repeater halfway to the pad, and places the tie pairs and the spare
  groups. ``eco/spares.tcl`` indexes the Metal1, Via1 and Metal2 shapes of the signal nets once, and a new
  cell goes only where its footprint holds fill or nothing, no Metal1 or Via1 of another net, and no Metal2 of
  another net over its pins. The fill under it is removed.
- ``2_route`` destroys the wires of every net on a new cell and of every net whose Metal1 or Via1 still
  crosses one, lists each with its reason, places fill in the gaps and routes incrementally.
- ``3_repair`` reads OpenROAD's extraction of the routed ECO at both corners and both modes, marks every
  released cell and net dont_touch and repairs with the margins of 1.0. New or resized cells are legalized
  with every released cell locked, and their nets are routed again.
- ``4_final`` runs the placement, antenna and router checks and writes the cell list against 1.0 (added,
  removed, resized, moved) and the ECO summary.

The 1.1 views and checks are then made by the targets of the project itself, run in the patched copy of the
project with its final stage taken as built.

Final timing and hand-off views
-------------------------------

``make final-timing`` times each mode and corner in an OpenROAD session of its own on the final DEF
(``flow/final_timing.tcl``), because with both corners loaded the forwarded ``conv_clk`` takes its latency from
the other corner. The wires are extracted with the kit's rules, and the slow corner takes the capacitance times
1.12 and the fast corner times 0.88, as sign-off does. The reports are the flat timing reports of the
hand-off. ``make fill-timing`` repeats them on a copy of the DEF that carries the metal fill of the GDS as a
grounded net, since the sign-off extraction leaves the fill out.

``make handoff`` writes the views that chip integration takes into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``sourwood.gds``
     - The filled and sealed layout
   * - ``sourwood.lef``
     - Abstract of the die, pins on TopMetal1 over the bond pads
   * - ``sourwood_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models, one session a corner with that corner's parasitics
   * - ``sourwood.v``
     - Final netlist
   * - ``sourwood_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the final layout
   * - ``sourwood_func.sdc``, ``sourwood_shift.sdc``
     - Constraints of both modes
   * - ``timing/``
     - Flat timing reports and electrical reports of both modes at slow and fast
   * - ``bus_plan.rst``, ``pad_list.rst``
     - The bus plan and the pad list of the final layout

Each timing model is written in a session with only its corner loaded, because with several corners loaded
the fast model takes the slow corner's clock to output and hides hold misses at the board.


Known gaps
----------

- The ECO stage repairs slew only. Hold is not repaired after routing. The worst hold slack at fast is
  +0.114 ns on 5f7b1c2.
- The sign-off extraction leaves out the metal fill. ``make fill-timing`` stands in with the fill as a
  grounded net, which is pessimistic for setup, and the case without fill binds hold.
- The hand-off views leave out the 61 nets between pads and bond pads, which have no routed metal, so their
  parasitics are missing from the SPEF.
