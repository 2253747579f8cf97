Closure after the first sign-off
================================

The chip signed off on 70f8a46 with thin margins and a few weaknesses that no check failed. This round fixed
them at their cause and ran the whole sign-off again from an empty build folder on a clean clone of
5f7b1c2 (RTL still 4d2db6a). It ended ``SIGNOFF PASS`` with the die area held by the new locked goal
(8,726,116 um2, the 2954 um square) and every own check passing. ``--record`` renewed ``runs/signoff.csv``.

::

   PASS  slack        42 of 42 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1309 s
   PASS  lvs          27 of 27 items passed, 1568 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sourwood: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - 70f8a46
     - 5f7b1c2
   * - Setup, func, slow / typical / fast (ns)
     - +0.465 / +3.568 / +4.043
     - +0.858 / +3.793 / +4.035
   * - Setup, shift, slow (ns)
     - +1.524
     - +1.730
   * - Hold, func, slow / typical / fast (ns)
     - +0.192 / +0.117 / +0.061
     - +0.316 / +0.194 / +0.114
   * - Placed cells, cell area
     - 55,506, 0.937 mm2
     - 60,944, 0.988 mm2
   * - Utilization of the core (sign-off figure)
     - 44.2%
     - 45.3%
   * - Power on the workload, of it clock (mW)
     - 33.6, 8.5
     - 35.5, 10.2
   * - Static IR drop, worst rail (mV)
     - 2.55
     - 2.69
   * - Mutants, all logic and control
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20


Lint
----

The Verilator step ended in ``|| true`` and then looked for warnings in its log, so a missing or crashing
Verilator passed. ``make lint`` now fails unless Verilator exits 0 and prints its closing report.
``make lint-selftest`` (in CI) runs lint with a tool path that does not exist, with ``false`` and with
``true`` (a tool that stops without its report), and lints a file with a width warning under ``rtl/``. Each of
the four must fail, and does.


Timing with the metal fill
--------------------------

The fill of ``flow/gds.py`` keeps 0.5 um from the signal wires on Metal1 to Metal5 and was not extracted. The
sign-off command cannot see it. Its parasitics come from the open extractor on the database read from the DEF,
and that extractor leaves out the DEF's FILLS. We showed this twice on the signed-off layout of 70f8a46:

- The whole fill of the GDS (1,545,740 rectangles) was written into the DEF's FILLS section. The extractor
  read 1,545,740 fills and wrote the same SPEF as without them (total 551.37 pF both). As the wires of a
  grounded special net, the same fill raised the total to 606.43 pF.
- ``signoff run --only slack`` on the DEF with FILLS gave setup +0.46546 ns and hold +0.060786 ns, the
  figures of the run without fill to the last digit.

Putting the fill into the signed-off DEF as a net would break the grid and routing checks, so the own check
``make fill-timing`` stands in. It copies the fill of the final GDS into a copy of the final DEF as one
grounded special net, and times both modes at slow and fast as the final timing step does. Grounded fill is
the pessimistic case for setup, since floating fill couples less. The check fails on a negative slack with
or without fill, and its self-test sees it fail on a GDS without fill and on a negative summary. The item
stays open in ``signoff/pending`` under a project key, with a 'tool:' reason.

The layout of 70f8a46 was repaired with 0.05 ns of setup in hand. With the fill its worst setup at slow fell
by 0.413 ns, most of it on chains of weak rebuffers from repair that drive long wires (a 17-deep chain of
buf_1 from ``u_residual.buffer_req`` to the byte masks of ``u_rx_buf1``). We now repair with 0.4 ns in hand,
which sizes those chains up, and the fill costs 0.127 ns. Hold rises slightly with the fill, so the case
without it is the one that binds, and the hold margin went from 0.1 to 0.15 ns.

.. list-table:: Slack without and with the fill (ns)
   :header-rows: 1

   * - Mode, check, corner
     - 70f8a46 without
     - 70f8a46 with
     - 5f7b1c2 without
     - 5f7b1c2 with
   * - func, setup, slow
     - +0.465
     - +0.052
     - +0.858
     - +0.731
   * - func, hold, fast
     - +0.061
     - +0.060
     - +0.114
     - +0.122
   * - shift, setup, slow
     - +1.524
     - +0.841
     - +1.730
     - +1.134
   * - shift, hold, fast
     - +0.061
     - +0.060
     - +0.114
     - +0.122


Tie cells
---------

Synthesis leaves one tie cell per constant and buffers its net for fanout. In the layout of 70f8a46 the
constant nets had 2,100 tie cells and 946 buffers and inverters between them and their 6,250 loads, 4,081 of
them the RESET_B pins of flops without reset. Stage 8 now walks each constant net through its buffers and
inverters, gives every load a tie cell of the right value placed at its pin, and removes the cells between,
all before repair. ``repair_tie_fanout -separation 1`` then keeps repair from merging them again. The final
checks count the buffers and inverters left on constant nets: 0.

The first trial layout changed only this (same margins as 70f8a46):

.. list-table:: Tie cells
   :header-rows: 1

   * - Figure
     - 70f8a46
     - Tie cells at each load
   * - Tie cells
     - 2,100
     - 6,250
   * - Buffers and inverters on constant nets
     - 946
     - 0
   * - Standard cells, cell area (um2)
     - 54,671, 925,986
     - 58,742, 959,257
   * - Hold buffers inserted
     - 1,028
     - 1,243
   * - Layout stages, floorplan to final (s)
     - 62
     - 82

The tie cells cost 33,300 um2 (3.6% of the cell area), since a tie cell is 7.3 um2 and a load now has its
own. The hold buffers and the run time moved with the new placement, not with the ties. The run times are
those of a shared machine.


Antennas behind the output pads
-------------------------------

The I/O LEF gives the output pads no antenna data, so neither repair nor the antenna check saw the two level
shifters behind each c2p pin. From the kit's CDL they have 3.66 um2 of gate. Stage 8 now places an antenna
diode (sg13g2_antennanp) on each of the 28 output pad nets, at the core row point nearest the pin: 46 to
52 um from it on 21 nets, and 137 to 762 um on the seven south pads that face the notch, whose nets run in
the ring gap. The own check ``make pad-antenna`` runs OpenROAD's antenna check on these nets with a copy of the
I/O LEF that gives c2p its gate area. All 28 pass on the final layout, and also passed on 70f8a46 without the
diodes. Its self-test gives the pins a thousandth of the gate area, and the check then fails.


Clock trees
-----------

``make clock-report`` (signoff/own/clock_tree.tcl, in ``make signoff``) reports each clock in each mode at
slow and fast: insertion delay, register skew, the SRAM clock pins apart with their lead, levels, buffers and
clock gates. Its record of this run is ``runs/clock_tree.rst``.

On 70f8a46 the registers of ``clk`` were 0.317 ns apart at slow. The 1.62 to 2.67 ns of the first routed run
was mostly the planned SRAM lead, since the SRAM clock pins are the early end. The spread never exceeded
the planned lead of 0.5 ns. Its causes are local: 89% of the registers hang on buf_4 leaves whose clusters
span up to 181 um, and leaf stage delays vary from 0.10 to 0.24 ns. The root and trunk add 0.95 ns of
common latency from the north ``clk`` pad (three single-fanout hops of about 600 um), which costs no skew
but adds OCV. Smaller clusters, shorter buffer distances, other leaf buffers and a rebalance of the routed
tree were tried and made it worse. Bounding the skew at 0.1 ns in place of 0.25 shortened the tree.

.. list-table:: clk at slow, func
   :header-rows: 1

   * - Figure
     - 70f8a46
     - Ties and margins, skew bound 0.25
     - 5f7b1c2, skew bound 0.1
   * - Insertion least / mean / most (ns)
     - 2.074 / 2.235 / 2.391
     - 2.264 / 2.385 / 2.544
     - 2.036 / 2.169 / 2.316
   * - Register skew, slow / fast (ns)
     - 0.317 / 0.151
     - 0.280 / -
     - 0.280 / 0.132
   * - SRAM lead (ns)
     - 0.395 to 0.556
     - 0.483 to 0.551
     - 0.507 to 0.575
   * - Levels, buffers
     - 7 to 11, 1,405
     - 8 to 12, 1,537
     - 7 to 10, 1,412
   * - Clock network power, Liberty at default activity (mW)
     - 7.74
     - 8.30
     - 9.30
   * - Clock power on the workload, sign-off (mW)
     - 8.5
     - not run
     - 10.2

The bound took 0.22 ns off the mean insertion delay, 125 buffers and 2 levels, and gave 0.3 ns of setup and
0.03 ns of hold through less OCV, for about 1 mW more clock power from larger buffers. The register skew
stayed at 0.28 ns, which the tree builder does not reduce further without many more buffers.


Mutants
-------

Two survivors now fail a run: ``mapper.sv:268`` (a host byte at the deadline cycle entering the bit buffer)
by the new ``deadline`` run, and ``reset_bypass.sv:11`` by a test-mode reset at the end of ``reset_pin``.
``mapper.sv:291``, ``demapper.sv:144``, ``sram_512x64.sv:38`` and ``scan_mux.sv:11`` are listed in
the verification notes (Mutants) with the reason each is equivalent or cannot be seen under the
specification. The whole run gives 27 of 30 and 19 of 20, against 26 and 18; coverage is unchanged.


Records
-------

- ``runs/timing_paths.rst`` holds the worst setup paths at slow and hold paths at fast of both modes.
- ``runs/floorplan.png`` shows the twelve SRAMs by name, the notch, the units' registers and the pad sides;
  ``runs/layout.png`` stays the routed picture, now of 5f7b1c2.
- ``runs/bus_plan.rst`` names build files relative to the build folder.


Not checked
-----------

- Fill timing rests on our own extraction with grounded fill, not on the sign-off command.
- The kit's own antenna deck was not run on the GDS; the pad nets rest on OpenROAD's check with the gate
  area from the CDL.
- Run times are from a machine shared with other runs.
