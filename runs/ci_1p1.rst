CI on a clean checkout of bd0e0e9
=================================

``.ci/run`` was run on a fresh clone of bd0e0e9, the commit of the 1.1 release run, with an empty ``HOME`` and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, beside the release run on the same machine.
It took 19.4 minutes and ended ``15 passed, 0 failed``. The new step ``eco-ci`` took about 11 minutes of it,
most of that in the mutants of the 1.1 RTL. An earlier run on 75d9ead, which differs from bd0e0e9 only in
two unit notes and a prerequisite of ``eco-conv-clk``, which CI does not run, took 15.8 minutes and ended the
same way.

.. code-block:: text

   lint fails as it must with VERILATOR=build/lint_selftest/missing
   lint fails as it must with VERILATOR=false
   lint fails as it must with VERILATOR=true
   lint fails as it must on a width warning in rtl/
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  sdc          22 of 22 items passed, 34 s
   PASS  exceptions   3 of 3 items passed, 34 s
   PASS  constrained  19 of 19 items passed, 38 s
   inside the notch:  FAIL  no cell in the notch (1 found: probe_cell) (exit 1)
   macros alone:      FAIL  utilization of the L is 30.6% (cells 0.000 mm2, macros 1.271 mm2, ...)
   no chains:         FAIL  8 chains within 10% (lengths [0, 0, 0, 0, 0, 0, 0, 0])
   3 passed, 0 failed
   3 passed, 0 failed
   the fill check fails as it must on both bad inputs
   pad list self-test: the case without a pad fails as it must
   === eco-ci
   cones: 1041 endpoints in the scope, 1032 proved equal, 9 changed
   cones: 9 endpoints changed, 0 added, 0 removed, 75 gates in the new cones, 59 leaves, 16 new cells at the boundary
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 505 s
   PASS  faults       4 of 4 items passed, 73 s
   15 passed, 0 failed

The floorplan lines marked FAIL are the bad inputs of the floorplan check, which must fail; the two lines
``3 passed, 0 failed`` are the floorplan and electromigration self-tests. The first group of sign-off lines checks
release 1.0, the second (after ``eco-ci``) the 1.1 copy, where the bench has twelve runs and the four planted
faults of ``REVISION`` are each caught.
The equivalence step proved the placed 1.0 netlist equal to the 1.0 RTL (``EQUIVALENT``, with ``scan_en`` and
``test_mode`` held at 0).
