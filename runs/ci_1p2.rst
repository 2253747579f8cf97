CI on a clean checkout of 95da881
=================================

``.ci/run`` was run on a fresh clone of 95da881, the commit of the 1.2 release run, with an empty ``HOME`` and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, beside the release run and the extra DRC
rules on the same machine. It took 668 s (11.1 minutes) and ended ``17 passed, 0 failed``. An earlier run on
ed2f5ff, which differs from 95da881 only in ``runs/signoff.csv`` and the reason of the fill timing row,
ended the same way in 552 s.

.. code-block:: text

   lint fails as it must with VERILATOR=build/lint_selftest/missing
   lint fails as it must with VERILATOR=false
   lint fails as it must with VERILATOR=true
   lint fails as it must on a width warning in rtl/
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  faults       4 of 4 items passed, 51 s
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
   PASS  lock         1 of 1 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  sdc          31 of 31 items passed, 37 s
   PASS  exceptions   3 of 3 items passed, 38 s
   PASS  constrained  26 of 26 items passed, 40 s
   inside the notch:  FAIL  no cell in the notch (1 found: probe_cell) (exit 1)
   macros alone:      FAIL  utilization of the L is 30.6% (cells 0.000 mm2, macros 1.271 mm2, ...)
   no chains:         FAIL  8 chains within 10% (lengths [0, 0, 0, 0, 0, 0, 0, 0])
   3 passed, 0 failed
   scan shift: 8 of 8 chains pass, 2016 shift cycles of 40 ns
   scan shift: 6 of 8 chains pass, 2816 shift cycles of 40 ns
     total                       126018      10368       8801          0          0
   CAPTURE PASS
     total                       126018      10368       8801          0          6
   CAPTURE FAIL
     total                       126018      10368       8801          0        122
   CAPTURE FAIL
   bus plan: 1 of 1 listed buses fail, not timed, report in build/layout/bus_plan/selftest/long.rst
   3 passed, 0 failed
   the fill check fails as it must on both bad inputs
   pad list self-test: the case without a pad fails as it must
   clock report: missing file 'build/clock/selftest/absent.spef'
   17 passed, 0 failed

The lines marked FAIL are bad inputs that must fail: the three floorplan cases, the swapped scan chain copy
(6 of 8 chains), and the two capture self-test cases, an inverted flop input (6 bits differ) and a capture
that pulses ``hclk`` with ``clk`` (122 bits differ). The capture run is that of CI, on the placed netlist
against the synthesized one, with 18 captures, 6 on each clock. The early sign-off has 31 ``sdc`` items
because the configuration now has mode ``capture``. The clock report names its missing file by the full path
of the clone, which is shortened here to the build folder.
