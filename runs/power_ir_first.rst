Power and IR drop on the first routed layout
============================================

The power and ir checks of sign-off were run on the layout of ``runs/route_first.rst`` (commit e2333d3
flow, RTL of 624ff33). Power comes from the testbench's workload on the final netlist at the slow
period of clk, with extracted parasitics, at the typical corner.

.. code-block:: text

   FAIL  power        5 of 6 items passed, 214 s
   OPEN  ir           1 of 2 items passed, 350 s
           error drop/VSS: VSS is not in one piece; see the check grid
   drop/VDD: 0.1895 % (at most 3), 2.27 mV at clkbuf_9_5__f__000760_ (2057.24, 2044.53)

==========================  ========
Figure                      Value
==========================  ========
Power (mW)                  33.14
Internal / switching (mW)   24.48 / 8.64
Clock (mW)                  7.98
Macros (mW)                 4.34
Pads (mW)                   2.19
Leakage (mW)                0.015
VDD drop                    2.27 mV
VSS drop                    not analysed
==========================  ========

The power item fails only on its stale pending row. VSS is left in two pieces by the 29 filler pins of
the first row above the notch (``grid``), so its drop is not computed. VDD is fed only at the pins of its
pads, and drops 2.27 mV against the 36 mV limit.

A first electromigration script read the VDD current file of this run against the technology LEF's
limits. The worst matched segment sits at 10% of its limit (Metal1), but 69,412 of the file's lines
(the short segments inside the cell rows) matched no wire of the DEF, so the check ended as a failure
and is not part of the project yet.

Not checked: VSS, IOVDD and IOVSS, and the layout on the current RTL.
