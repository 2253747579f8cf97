Hand-off of release 2.0
=======================

Release 2.0 (698fb52) is signed off. These runs close what its hand-off left open: the kit's extra DRC
rules on the release layout and a bench that takes the expected ``REVISION`` from its configuration. They
change no RTL, constraint or layout script. The layout was rebuilt from 4e36426 with ``make gds`` on an
otherwise idle machine in 13 minutes, and its final DEF has the release checksum (md5
ddcc935282fe4424a8316073e568594c).

Expected REVISION
-----------------

The bench held the value 0x20 as a constant. It now builds it from the bench defines ``REVISION_MAJOR``
and ``REVISION_MINOR`` of ``design.json`` (2 and 0), which the sign-off command passes to Verilator and
make writes into the simulator's file lists for ``sim``, ``taps``, ``xcheck`` and ``activity-probe``. No
value is left inside ``tb/``: without the defines the bench stops at time 0. No other constant of the bench
changes between releases of the same function. The rest (register map, ``ID``, the slot and symbol
lengths, the latency limit, the self-test's 17,696 cycles, the ring timing and the deadline offset of 4,992
cycles) follow the specification and the timing at the pins, which such a release keeps.

``make revision-selftest`` (9f644a2, in CI since then) runs the revision run twice on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bench defines
     - Outcome
   * - none
     - ``FATAL: tb/sourwood_tb.sv:39: bench: REVISION_MAJOR and REVISION_MINOR are not defined, so the
       expected REVISION is unknown`` at time 0, exit 1
   * - ``REVISION_MINOR=1`` (0x21)
     - ``BENCH FAIL`` with 50 errors, the first ``REVISION read after the rst_n reset gave status 0 and data
       0x00000020, expected status 0 and data 0x00000021``
   * - ``REVISION_MINOR=0`` (0x20)
     - ``BENCH PASS``, 50 reads checked

On the rebuilt layout, ``signoff run signoff/sourwood_2p0.toml --only bench,gatesim,faults -j 8`` with
its own ``--out`` ended ``SIGNOFF PARTIAL: 3 passed``:

::

    PASS  bench        16 of 16 items passed, 64 s
            note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      22 of 22 items passed, 508 s
    PASS  faults       12 of 12 items passed, 348 s

The four planted ``REVISION`` faults still fail the bench: ``revision_value`` and ``revision_bit_stuck`` in
the first run (the ``REVISION`` read during the self-test), ``revision_clk_reset`` and
``revision_write_status`` in the revision run.

Extra DRC rules
---------------

``signoff/sourwood_2p0_extra.toml`` now sets ``patience = 3`` (4e36426), which triples every time-out of
the variant, so the 180-minute limit that ended the first try on the release layout no longer decides the
result. ``make drc-extra`` started on the GDS of the rebuilt layout at 05:37 with nothing else on the
machine, after CI had ended. The kit's standard decks, the density table and the wells ended within 70
minutes. The extra rules (the kit's maximal deck) run on one core in KLayout: at 2 hours 8 minutes of CPU
time, at 8.9 GB, they had not ended, against 105 minutes on the layout of 3f13d8d. Their result is
recorded below once they end.
