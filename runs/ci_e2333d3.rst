CI on a clean checkout of e2333d3
=================================

``.ci/run`` was run on a fresh clone of e2333d3 with an empty ``HOME``, on a machine shared with layout
runs. It took about 15 minutes and ended ``8 passed, 0 failed``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  exceptions   3 of 3 items passed, 56 s
   PASS  sdc          22 of 22 items passed, 56 s
   PASS  constrained  19 of 19 items passed, 62 s
   scan shift: 8 of 8 chains pass, 2016 shift cycles of 40 ns

The floorplan check passed every item on the placed DEF and failed, as it must, on its probe DEF with a
cell in the notch. The scan shift fault copy failed as required.

The equivalence step proved the placed netlist equal to the RTL (its log excerpt is kept under ``tools/logs/``).
