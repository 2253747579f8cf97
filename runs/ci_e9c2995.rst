CI on a clean checkout of e9c2995
=================================

``.ci/run`` was run on a fresh clone of e9c2995, the commit of the release run, with an empty ``HOME`` and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PDK`` set, beside the release run on the same machine. It took
8.9 minutes and ended ``14 passed, 0 failed``. The lock check passed, since the clone stood beside the locked
limits.

.. code-block:: text

   lint fails as it must with VERILATOR=build/lint_selftest/missing
   lint fails as it must with VERILATOR=false
   lint fails as it must with VERILATOR=true
   lint fails as it must on a width warning in rtl/
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 436 s
   PASS  exceptions   3 of 3 items passed, 33 s
   PASS  sdc          22 of 22 items passed, 34 s
   PASS  constrained  19 of 19 items passed, 37 s
   inside the notch:  FAIL  no cell in the notch (1 found: probe_cell) (exit 1)
   macros alone:      FAIL  utilization of the L is 30.6% (cells 0.000 mm2, macros 1.271 mm2, ...)
   no chains:         FAIL  8 chains within 10% (lengths [0, 0, 0, 0, 0, 0, 0, 0])
   3 passed, 0 failed
   the fill check fails as it must on both bad inputs
   pad list self-test: the case without a pad fails as it must
   14 passed, 0 failed

The floorplan lines marked FAIL are the bad inputs of the floorplan check, which must fail. The bus plan,
electromigration and clock report self-tests passed their cases.

The equivalence step proved the placed netlist equal to the RTL (its log excerpt is kept under ``tools/logs/``).
