Whole sign-off run
==================

``make signoff`` was run twice on the checkout itself, each time from an empty build folder: synthesis, the
layout to GDS, the hand-off views, the sign-off command on every group in both modes at slow, typical and fast,
and then the project's own checks. The second run, on 70f8a46 (RTL 4d2db6a), ended ``SIGNOFF PASS`` and every
own check passed. It took 34 minutes on 8 sign-off jobs; the build to GDS took about 6 of them.


First run
---------

The first run (on the same flow as 70f8a46, with ``--record``) passed 28 checks and every own check. DRC found
no marker, and failed only because the pending list still held its density row:

::

   FAIL  drc          3 of 4 items passed, 1191 s
         fail pending/*: nothing fails under the pending row sourwood:drc: remove the row
   PASS  lvs          27 of 27 items passed, 1374 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sourwood (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The density had been fixed by the new fill of ``flow/gds.py``, which the GDS of ``runs/route_freeze.rst`` did not
yet have. We removed the row, committed the recorded figures (``runs/signoff.csv``) and ran again.


Second run
----------

::

   PASS  lock         2 of 2      PASS  design       14 of 14    PASS  size          2 of 2
   PASS  bench       15 of 15     PASS  coverage      3 of 3     PASS  mutants       2 of 2
   PASS  gatesim     20 of 20     PASS  equiv         6 of 6     PASS  rtl           7 of 7
   PASS  structure    7 of 7      PASS  crossings    11 of 11    PASS  placement     3 of 3
   PASS  macros      19 of 19     PASS  grid         11 of 11    PASS  routing       6 of 6
   PASS  antenna      1 of 1      PASS  power         5 of 5     PASS  ir            2 of 2
   PASS  drc          3 of 3      PASS  lvs          27 of 27    PASS  corners      12 of 12
   PASS  parasitics   3 of 3      PASS  slack        42 of 42    PASS  clocks       22 of 22
   PASS  electrical  19 of 19     PASS  sdc          22 of 22    PASS  constrained  19 of 19
   PASS  exceptions   3 of 3      PASS  goals         2 of 2     PASS  record       18 of 18
   SIGNOFF PASS sourwood: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.465 / +3.568 / +4.043 ns
   * - Hold slack, func, slow / typical / fast
     - +0.192 / +0.117 / +0.061 ns
   * - Setup and hold slack, shift, slow / fast
     - +1.524 / +0.061 ns
   * - Residual latency and symbol interval (RTL and both netlists)
     - 6 cycles, 26,112 cycles
   * - Synthesized cells, placed cells with fillers
     - 45,754, 55,506
   * - Cell area, utilization of the L
     - 0.937 mm2, 53.1%
   * - Power on the workload
     - 33.6 mW (clock 8.5 mW, macros 4.3 mW, pads 2.2 mW, leakage 0.015 mW)
   * - Static IR drop, VDD / VSS
     - 2.55 mV / 1.96 mV
   * - Coverage, mutants
     - 99.2% lines, 98.2% branches; 26 of 30, 18 of 20
   * - Density after fill
     - Activ 38.1%, GatPoly 17.6%, Metal1 41.2%, Metal2 40.8%, Metal3 to TopMetal2 41.5% to 53.5%

The own checks that followed all passed: ``unit`` (four unit benches), ``taps`` (workload at 24 and 28 taps,
residual 6 cycles), ``xcheck`` (and its patched copy fails), ``floorplan-check`` and ``final-check``,
``scan-shift`` on the final netlist (8 of 8 chains, and the swapped copy fails), ``bus-plan`` (49 buses over
1 mm, none failing, ``runs/bus_plan.rst``), ``em-check`` (worst 0.233 of the limit, Metal1 of VSS) and the two
self-tests.


Left out or unchecked
---------------------

- The kit's extra DRC rules were not run (``[decks] extra_rules = false``), as a release run leaves them out
  above 10,000 cells. A run of the kit's deck with them on the full chip did not finish in 1 h 45 min; on six
  clipped regions the extra rules gave the same counts with the old and the new fill.
- The antenna check cannot judge the inputs of the bond pads and output pads, whose LEF has no gate area.
- Timing is extracted from the DEF, which holds no metal fill. The fill keeps 0.5 um from signal wires on
  Metal1 to Metal5, and its coupling is not in the slack figures.
- SRAMs, pads and bond pads are black boxes to DRC and LVS.
