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
result. ``make drc-extra`` ran on the GDS of the rebuilt layout from 05:37 to 08:49 with nothing else on the
machine, after CI had ended: 3 hours 12 minutes of wall time and 10 GB at most. The kit's standard decks,
the density table and the wells ended within 70 minutes, and the extra rules (the kit's maximal deck, on
one core) took 10,849 s, against 105 minutes on the layout of 3f13d8d.

::

    PASS  drc          3 of 3 items passed, 11544 s
    note: not counted: 982 markers inside black boxes, where a bond pad meets its I/O cell
          (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The check ran 863 rules and counted no marker (``drc_violations`` 0). The extra rules' own report holds no
marker at all, so no Pad.kR or Pad.gR marker is left on the release layout. The 982 markers that the check
leaves out are the recommended rule Pad.fR (547 on Metal2, 111 on TopMetal2, 81 on each of Metal3, Metal4,
Metal5 and TopMetal1), where the kit's bond pad cell meets the kit's I/O cell, both black boxes, the same
count as on the layout of 3f13d8d. Their cause is inside the kit's cells, so no layout change answers them.
