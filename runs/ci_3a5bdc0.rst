CI on a clean checkout of 3a5bdc0
=================================

``.ci/run`` was run on a fresh clone of 3a5bdc0 with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PDK`` set, on a machine shared with layout and DRC runs. It took 9.5 minutes and ended
``10 passed, 0 failed``. The clone had no locked limits beside it, so the lock check printed N/A there.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  bench        15 of 15 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 454 s
   PASS  exceptions   3 of 3 items passed, 38 s
   PASS  sdc          22 of 22 items passed, 38 s
   PASS  constrained  19 of 19 items passed, 42 s
   inside the notch:  FAIL  no cell in the notch (1 found: probe_cell) (exit 1)
   macros alone:      FAIL  utilization of the L is 30.6% (cells 0.000 mm2, macros 1.271 mm2, ...)
   no chains:         FAIL  8 chains within 10% (lengths [0, 0, 0, 0, 0, 0, 0, 0])
   3 passed, 0 failed
   scan shift: 8 of 8 chains pass, 2016 shift cycles of 40 ns
   scan shift: 6 of 8 chains pass, 2816 shift cycles of 40 ns      (the swapped copy, which must fail)
   3 passed, 0 failed                                                (electromigration self-test)
   10 passed, 0 failed

The floorplan lines marked FAIL are the bad inputs of the floorplan check, which must fail. The bus plan
self-test passed its four cases. This run is on the new outline of 2954 um and includes the two new self-tests.

The same command on a fresh clone of b472988, after the whole sign-off run and with the pending list removed,
also ended ``10 passed, 0 failed``, in 8.5 minutes.

The equivalence step proved the placed netlist equal to the RTL (its log excerpt is kept under ``tools/logs/``).
