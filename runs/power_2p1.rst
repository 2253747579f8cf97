Power of release 2.1
====================

Release 2.1 puts the registers that the power record of release 2.0 (``runs/power_2p0.rst``) found clocked on
every cycle behind clock gates, and builds the clock tree again on the new netlist. We measured both releases
over three windows with the sign-off ``power`` check at the typical corner and broke each run down with
``make power-breakdown``:

- 2.1: the layout of a51a04b (final DEF md5 0c47ee3fafc7b0b548b557f05acbb2b4, the layout of the flow at
  59b249e in ``runs/layout_2p1.rst``), judged by ``signoff/sourwood_2p1.toml``, ``sourwood_2p1_update.toml``
  and ``sourwood_2p1_memtest.toml`` with ``--only power,ir``.
- 2.0: release 2.0 rebuilt by 698fb52 to its checksum (final DEF md5 ddcc935282fe4424a8316073e568594c), judged
  by the same three window configurations. The update window is new, so ``make power-2p0-update`` measures it on
  that layout. The workload and memory self-test figures equal those of the 2.0 release run.


Windows
-------

.. list-table::
   :header-rows: 1
   :widths: 20 26 11 11 10 22

   * - Window
     - Bounds
     - 2.0 (mW)
     - 2.1 (mW)
     - Change
     - Bound of 2.1
   * - Workload
     - run ``test=memtest+workload``, ``workload_start_ns`` to ``workload_end_ns``
     - 37.205
     - 23.718
     - -36.3%
     - 28.0 mW or less, met
   * - Update on
     - run ``test=echo``, 515285.828 to 2051182.044 ns
     - 42.788
     - 32.343
     - -24.4%
     - 38.5 mW or less (10% below 2.0), met
   * - Memory self-test
     - run ``test=memtest+workload``, ``memtest_start_ns`` to ``memtest_end_ns``
     - 67.777
     - 53.031
     - -21.8%
     - 67.8 mW or less, met

Over the update window the update lane with its clock branch takes 6.574 mW against 10.355 mW in 2.0, 36.5%
less, where the target asks for at least 30%. The static drop follows the power: 1.77 mV on the workload, 2.35 mV
with the update on and 3.48 mV in the memory self-test (2.77, 3.12 and 4.50 mV in 2.0), against 36 mV.

The update window runs from the clk edge where the register file takes the ``CTRL`` write that sets run and lms
to the edge where it takes the ``LMS_MU`` write. ``make activity-probe-update`` finds both edges in the echo run
and checks them against ``signoff/sourwood_2p1_update.toml``. It gives the same two times, 515285.828 and
2051182.044 ns, on the 2.0 RTL and on the 2.1 RTL, and every stage valid of every lane is high on 16 of 48
cycles inside the window on both (58,880 of 176,621 cycles in lanes 0 and 1, 58,864 in lanes 2 and 3). The trace
compare finds the 647,570 output and tap write events of the echo run equal to 2.0, so the window covers the
same bench events on both releases.


By group
--------

Workload window, typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 2.0 (mW)
     - 2.1 (mW)
     - Change (mW)
   * - Clock network
     - 11.735
     - 7.197
     - -4.538
   * - Sequential
     - 15.767
     - 7.428
     - -8.339
   * - Combinational
     - 3.117
     - 2.659
     - -0.458
   * - Macros
     - 4.370
     - 4.218
     - -0.152
   * - Pads
     - 2.216
     - 2.216
     - 0.000
   * - Total
     - 37.205
     - 23.718
     - -13.487

Leakage is 17 uW at the typical corner and 81 uW at the slow one, as in 2.0.


By unit and clock branch
------------------------

Each unit's figure holds its cells, its gates and its branch of the ``clk`` tree (the tree cells before and
after its gates), so the tree is counted once. Workload window, and update window for the update lane.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit with its clock branch
     - 2.0 (mW)
     - 2.1 (mW)
     - Saving (mW)
     - 2.0 estimate (mW)
   * - ``u_lms_lane``, workload
     - 9.610
     - 3.287
     - 6.323
     - 7 to 8
   * - ``u_lms_lane``, update window
     - 10.355
     - 6.574
     - 3.781
     - about 5
   * - Mapper, canceller, demapper, bit table ports, host port, register file
     - 5.513
     - 2.051
     - 3.462
     - 4 to 5 with the MAC lanes
   * - ``u_mac_lane0`` to ``u_mac_lane3``
     - 4.553
     - 3.536
     - 1.017
     - about 0.5 for operand and product
   * - ``u_fft_engine``
     - 4.882
     - 3.207
     - 1.675
     - about 1.5

The units of the table saved 12.48 mW of the 13.49 mW. Most of the rest is in the twelve memory wrappers, whose
branches lost 0.62 mW when the tree was built again. The converter port's branch grew by 0.17 mW and the host
port's ``clk`` side by 0.14 mW, since their registers now share leaves with fewer others.

The clock tree before the gates was the fifth part of the 2.0 record (2 to 3 mW beyond the gates). Its cells
fell from 652 to 397 and their power from 10.65 to 5.37 mW on the workload, most of it because 2,037 more
registers sit behind gates and only 994 clock pins are left before them. The ``sg13g2_buf_4`` leaves add about
5% to that (4.66 against 4.41 mW at the slow corner on the 2.1 netlist, ``runs/layout_2p1.rst``), so the tree
settings themselves gave about 0.25 mW, well under the estimate. A looser skew bound and a higher slew aim
each made the tree deeper and were dropped.

Registers clocked on every cycle while their output changes once a slot or less fell from 1,979 (8.37 mW) to
889 (2.97 mW). The largest are the 279 registers of the update lane that keep their 2.0 clocking by the plan
(clear sweep, ring access, port B: 1.38 mW), the converter port (122, 0.49 mW) and the host port (88, 0.20 mW).


What was not run
----------------

- Glitch power, since the check takes its activity from a run without cell delays, as in 2.0.
- The workload with the update on: no bench run sets ``CTRL.lms`` in the workload window, so the update lane
  is judged over the update window of the echo run alone.
- The power of the tree settings was compared at the slow corner in the layout record only, not by the sign-off
  check.
