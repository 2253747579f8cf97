Design review
=============

The plan was reviewed by readers who saw only the specification and the plan
and worked concrete cases through it. Findings R1 to R10 come from the review
before design work, and S1 to S4 from a second review of the plan. Every fix
is built and stands in `Sourwood-DMT plan <plan.rst>`_ or `Sourwood-DMT
interface <interface.rst>`_. The bench runs named below are the ``+test=``
runs of ``tb/sourwood_tb.sv`` listed in `Verification <verification.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 29 26

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - With one 48-cycle slot for both modes, the mode 1 ADC word arrives at
       cycle 40. Its residual cannot load before cycle 41, which is 10 to 18
       cycles after the last tap read at 24 taps.
     - serious
     - Each mode has its own slot from its ``conv_clk`` edge, and lanes 2 and
       3 run 24 cycles behind. TEQ products come first and echo products
       last.
     - ``workload`` (``residual_cycles`` 6 at ECHO_TAPS 16), ``make taps``
       (6 at 24 and 28), ``tests/unit/echo`` (6 at 16, 24 and 28), and sign-off
       ``gatesim`` on both netlists (6, ``runs/closure.rst``)
   * - R2
     - Stripping the prefix at capture leaves the previous symbol in TEQ taps
       1 to 15 for data samples 0 to 14, and the echo canceller loses 32 of
       544 residuals.
     - serious
     - The converter port passes all 544 samples. The residual unit strips
       the prefix after the TEQ, and the receive halves swap at the TEQ
       output's boundary.
     - ``tests/unit/echo`` (every receive buffer write against the model,
       28-tap test channel). ``echo`` (echo paths into both modes, every
       far-end byte in order)
   * - R3
     - A ``clk`` reset bit behind the ring handshake resets its own
       acknowledge. The request is replayed, and the domain resets in a loop
       or locks.
     - serious
     - The domain reset bits are in ``ring_port`` on ``rck``. The ``clk``
       side accepts a request only after it has seen it low.
     - ``reset_core``, ``reset_host`` and ``reset_pin``, each in mid-traffic
       with a ring access and a host transfer in the first cycle after
       release. ``tests/unit/infra`` (``ring_tb``, ``fifo_tb``)
   * - R4
     - ``adc_mode`` reads 0 twice in a slot. Splitting by flag overwrites a
       mode 0 word and starves mode 1. Splitting by position swaps modes
       silently after a phase flip.
     - serious
     - The slot position decides the mode. The flag is checked, a mismatch
       sets ``STATUS.adc_flag_err``, and ``CTRL.realign`` moves mode 0 to the
       other converter period.
     - ``flag`` (one wrong flag, then the far end one period off and a
       realign)
   * - R5
     - After reset the mapper, demapper and DAC use tables and halves never
       written. FIFO pointers go unknown in four-state simulation and random
       full-scale DAC words feed the echo canceller.
     - serious
     - ``CTRL.run`` is cleared by reset and the datapath stays idle until it
       is set. Transmit halves have written flags. Every table is cleared by
       a sweep after each ``clk`` reset.
     - ``run_clear``. ``make xcheck`` (no control output unknown after reset
       in the four-state simulator, and a patched copy seen to fail).
       ``tests/unit/fft`` (sequencer outputs known after reset)
   * - R6
     - Every output drives 10 pF, more than the max_capacitance of every
       sg13g2 output pad (2.1 pF for 16 mA at slow), so the electrical check
       fails on every output.
     - serious
     - Outputs use sg13g2_IOPadOut16mA, whose tables reach 15 pF. Their
       outside pins are listed as macro pins in the sign-off configuration
       with that reason.
     - Sign-off ``electrical`` in both modes and ``slack`` with the 10 pF
       load, both passing (``runs/closure.rst``)
   * - R7
     - A ``clk``-only reset in mid-phase cuts ``conv_clk`` to one 8.7 ns high
       phase.
     - minor
     - The divider is reset only by ``rst_n``, and the slot phase comes from
       its count.
     - Every bench run asserts the ``conv_clk`` period and duty, and
       ``reset_core`` does so through a ``clk`` reset. ``tests/unit/infra``
       (``reset_tb``, ten resets at different divider phases)
   * - R8
     - A 2.8 mm die leaves 5 um between pad ring and core, and one DAC pad
       and one ADC pad then face the notch.
     - minor
     - The die is core + 2 x 360 um, 2.954 mm since RTL freeze. Converter
       pads that face the notch route in the ring gap, outside the notch.
     - ``make floorplan-check`` on the placed design and ``make final-check``
       on the routed one, which pass (``runs/route_freeze.rst``), and the
       check is seen to fail on ``tests/cases/floorplan_notch_bad.def``
   * - R9
     - The west arm (about 870 um) holds a 784 um buffer with 40 um halos and
       leaves 6 um for the ADC logic.
     - minor
     - Buffers sit flush with the arm's east side with 10 um halos on their
       short ends, and the ADC registers go along the west edge and above the
       buffers.
     - Global placement at an overflow of 0.099 and a routed layout with no
       router violation (``runs/route_freeze.rst``), picture
       ``runs/layout.png``. The placer put the ADC capture registers next to
       the lanes that read them, about 1.0 to 1.4 mm east of the west edge,
       not along it. Their 2.2 mm path from the pads is a 16-cycle multicycle
       path with 32.9 ns to spare (``runs/bus_plan.rst``)
   * - R10
     - In ``shift`` mode the ring outputs at 50 ns output delay fail against
       the 40 ns test clock by about 15 ns.
     - minor
     - In ``shift`` every pad is held to the host pads' timing at 40 ns.
     - Early sign-off ``sdc`` items in mode ``shift`` pass, and the placed
       dry run reads +6.19 ns setup in ``shift``
       (``runs/placed_dry_run.rst``). Routed ``slack`` in ``shift`` passes
       (+1.730 ns setup, ``runs/closure.rst``)
   * - S1
     - The receive window is fixed to the transmit symbol. A remote modem
       whose symbols arrive at another offset has its prefix inside the FFT
       window, and every tone fails.
     - serious
     - ``RX_OFFSET`` (0 to 543) moves the prefix strip and the receive half
       swap. Software finds the offset by scanning it against a training
       payload.
     - ``flag`` over a loop delayed by 200 samples with ``RX_OFFSET`` 200
       (every byte received; with the offset left at 3 the same run fails
       at the first byte). ``workload`` and ``echo`` at a 3-sample delay.
       ``ring`` (range of ``RX_OFFSET``, 544 refused)
   * - S2
     - The host pauses. The mapper waits for bytes, misses the IFFT start and
       the DAC sends a stale half. With the receive FIFO full, the demapper
       stalls into the next symbol.
     - serious
     - Mapper deadline of 5,000 cycles after the job start, then zero fill,
       the byte count of the bytes taken and sticky ``tx_underrun``. The
       demapper drops the rest at the next receive swap and sets sticky
       ``rx_overflow``. A transmit half's written flag is cleared once it is
       drained.
     - ``host`` (transmit pause of 1.6 symbols, receive stall of 2.5
       symbols). ``tests/unit/symbol`` (``tb_mapper`` with two underrun
       symbols, ``tb_demapper`` with abort)
   * - S3
     - Without fixed byte boundaries the far end cannot find where payload
       stops and filler starts, and a mapper that starts mid-symbol splits a
       byte across two symbols.
     - minor
     - Each symbol's payload starts on a byte boundary after the 16-bit
       count, in fixed mode and tone order, with unused bits 0. The mapper
       and demapper start only at job starts.
     - ``tests/unit/symbol`` (``tb_mapper``, ``tb_demapper`` against the
       model, odd bit counts and underrun). ``workload`` byte for byte
   * - S4
     - Core supply pads facing the notch have no core ring opposite them, so
       their current must cross the notch or the pad ring.
     - minor
     - Core supply pads face the arms of the L. I/O supply and converter pads
       face the notch.
     - ``make floorplan-check`` (no core supply pad facing the notch), which
       passes on the placed design, and sign-off ``ir`` (2.69 mV on VDD, 2.07 mV on
       VSS, ``runs/closure.rst``)

Not yet covered:

- R2 asks for a channel whose impulse response spans the prefix. The
  chip-level runs use a pure delay (``workload``) and a 4-tap echo path
  (``echo``), so only the echo unit bench checks the strip point with a
  longer channel.


Review of the first signed-off layout
-------------------------------------

The landed first full pass was read as it stood, and findings F1 to F9 came
from that reading. Each is fixed as below, and the runs are those of
``runs/closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 29 26

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - F1
     - The Verilator step of lint ended in ``|| true``, so a missing or
       crashing Verilator passed lint and CI.
     - serious
     - Lint fails unless Verilator exits 0 and prints its closing report.
     - ``make lint-selftest`` in CI: a missing tool, ``false``, ``true`` and a
       width warning in ``rtl/`` each fail lint
   * - F2
     - The metal fill sits 0.5 um from signal wires and was not extracted,
       with hold at fast at +0.061 ns.
     - serious
     - The sign-off extraction cannot read fill from a DEF (a 'tool:' row in
       ``signoff/pending``). The own fill timing stands in, and repair keeps
       0.4 ns of setup and 0.15 ns of hold in hand. Since release 2.1 the ECO
       also repairs setup on an extraction of its layout with the fill of its
       own GDS.
     - ``make fill-timing`` in ``make signoff`` (func setup +0.731 ns with
       fill, hold +0.114 ns without, in 1.0; +0.087 ns and +0.089 ns in 2.1),
       and its self-test
   * - F3
     - One tie cell drove about 4,000 RESET_B pins through about 900 buffers.
     - minor
     - Every constant input gets its own tie cell before repair, and the cells
       between are removed.
     - Final checks count 0 buffers on constant nets; cells and area before
       and after in ``runs/closure.rst``
   * - F4
     - The I/O LEF has no antenna data, so the gates behind the output pads'
       c2p pins were seen by no repair and no check.
     - minor
     - An antenna diode on each of the 28 output pad nets.
     - ``make pad-antenna`` with the pads' gate area (28 of 28 pass), and its
       self-test
   * - F5
     - The clock trees had no record of insertion delay or skew.
     - minor
     - An own report per clock, mode and corner, and the skew bound lowered
       from 0.25 to 0.1 ns.
     - ``make clock-report`` in ``make signoff``, ``runs/clock_tree.rst``, and
       its self-test
   * - F6
     - Mutant survivors whose effect the specification makes observable had
       no test.
     - minor
     - The ``deadline`` run and a test-mode reset in ``reset_pin``. The other
       survivors are listed with reasons in `Verification <verification.rst>`_.
     - Sign-off ``mutants`` (27 of 30, 19 of 20)
   * - F7
     - No timing path was on record.
     - minor
     - Excerpts of the worst paths with what limits each.
     - ``runs/timing_paths.rst``
   * - F8
     - The README picture was of an older layout and hid the floorplan.
     - minor
     - A small floorplan picture with the SRAMs by name, the notch, the units
       and the pad sides, from the final layout.
     - ``make floorplan-picture``, ``runs/floorplan.png``, and its self-test
   * - F9
     - The bus plan record named a machine path.
     - minor
     - Build files are named relative to the build folder.
     - ``runs/bus_plan.rst``

Release 1.1
-----------

Release 1.1 adds the ``REVISION`` register, spare cells and a buffered
``conv_clk`` by an ECO on the routed 1.0 database. The plan of that change was
read in the same way, hunting failures in operation, at limits and mode
changes, and against the budgets, and the findings E1 to E4 were fixed in the
plan before the ECO was written. The runs named are those of
``runs/eco_1p1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 29 26

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - E1
     - ``REVISION`` behind the ring handshake on ``clk`` answers status 1 while
       the ``clk`` domain is held in reset, as 1.0 answers at an unmapped
       address, so software takes a 1.1 part for 1.0.
     - serious
     - ``REVISION`` is ring-local at 0xFF01 on ``rck`` and answers at once
       with status 0 in any state of the ``clk`` and ``hclk`` domains.
     - The ``revision`` run on the RTL and, through sign-off ``gatesim``, on
       the synthesized and final netlists: reads with each domain held in
       reset, in mid-traffic and in the first cycle after each reset ends,
       and writes (status 1, no change). Four planted faults, each caught
       (sign-off ``faults``)
   * - E2
     - A new cell dropped into free sites of the routed database lands on
       Metal1 that the router ran across empty sites. Those nets keep their
       pins, are not routed again, and DRC and LVS fail with a short.
     - serious
     - Sites are taken only where the footprint holds no Metal1 or Via1 of
       another net and Metal2 stays free over the new pins. Every net whose
       Metal1 or Via1 still crosses a new cell is routed again.
     - Sign-off ``routing``, ``drc`` and ``lvs`` on the 1.1 layout. The ECO
       record lists the nets routed again with their reason (none crossed a
       new cell)
   * - E3
     - A reach of 150 um from every logic cell and 1% of the cell area cannot
       both hold on a square grid.
     - minor
     - A staggered grid, 300 um along lines 150 um apart with alternate lines
       offset, and one scan flop per group.
     - ECO record: group count, area and the longest distance from a logic
       cell to its nearest group
   * - E4
     - A buffer beside the divider register cannot sharpen the ``conv_clk``
       pad slew if the wire to the south pad is long (about 0.3 ns at 1 mm).
     - minor
     - A clock buffer beside the register and a repeater halfway to the pad.
     - ECO record: slew at the pad input and rise-to-fall difference at the
       pad, at slow and fast, before and after

Release 1.2
-----------

Release 1.2 adds mode ``capture``, its protocol and a capture simulation to
the 1.1 layout. The plan was read in the same way, and the findings G1 to G5
were fixed in it before the constraints were written. Capture timing passed
on the 1.1 layout at every corner, so the layout and ``REVISION`` 0x11
stand. The runs named are those of ``runs/capture_1p2.rst`` and
``runs/release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 29 26

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - G1
     - Widening the locked ``*`` entries of ``shift`` to ``capture`` makes the
       ``sdc`` check of the 1.0 and 1.1 configurations, which have no
       ``capture`` mode, fail with "matches no mode".
     - serious
     - ``capture`` has locked clock and port entries of its own with the
       values of ``shift`` and ``optional = true``. The ``shift`` entries are
       unchanged.
     - ``make release-early``: early sign-off of the 1.0 and 1.1
       configurations in their own checkouts with the current limits.
       Sign-off ``sdc`` of the 1.2 configuration binds 40 ns and the
       tester's budget in ``capture``.
   * - G2
     - A generated ``conv_clk`` of 960 ns in ``capture`` falls under the
       ``*`` clock entry of 40 ns, and ``sdc`` fails.
     - serious
     - ``conv_clk`` is no clock in ``capture``. Its pad is the output of a
       scan register, held to the tester's output timing.
     - Sign-off ``sdc`` and ``slack`` in ``capture``. The ``conv_clk``
       output path is listed in the capture record at slow and fast.
   * - G3
     - 1.2 sources in ``rtl/`` and ``constraints/`` stop the 1.1 ECO at its
       check of frozen sources, the 1.1 patch no longer applies, and no
       checksum of the 1.1 final DEF exists.
     - serious
     - ``rtl/``, ``tb/`` and ``constraints/`` hold the newest release and the
       1.1 patch is retired. 1.0 and 1.1 are built by their own commits in
       git worktrees under the build folder, and each final DEF is held to a
       committed checksum. The 1.1 checksum was taken from two rebuilds of
       bd0e0e9 that agree with each other and with the 1.1 release run.
     - ``make signoff`` from an empty build folder rebuilds both releases in
       their checkouts, checks both checksums, checks that the synthesis of
       ``rtl/`` equals the netlist of the 1.1 layout, and takes that layout
       in. ``make signoff-1.0`` and ``make signoff-1.1`` run in the
       checkouts.
   * - G4
     - ``scan_en`` is held by case analysis in ``shift`` and would be in
       ``capture``, so its fall after the last shift edge and its rise
       before the first shift-out edge are timed in no mode.
     - minor
     - Only ``test_mode`` is held in ``capture``. ``scan_en`` is a timed
       input at the tester's budget against each clock.
     - Sign-off ``slack`` in ``capture``. The ``scan_en`` setup and hold
       slack to the scan flops and to the clock gates at slow and fast are
       in the capture record.
   * - G5
     - The ADC inputs were never timed for hold against ``clk``, and at slow
       the tester's 2 ns hold is close to the ``clk`` insertion, so small
       hold misses were likely.
     - minor
     - The inputs are timed against ``clk`` in ``capture``. Their hold slack
       is positive at every corner, so no layout change was needed.
     - Capture timing at slow and fast with the ADC input hold slack listed
       in the capture record.

Release 2.0
-----------

Release 2.0 adds the memory self-test and a new layout of the 1.x floorplan.
The plan was read for failures in operation, at limits and mode changes, and
against the budgets, and the findings H1 to H5 were fixed in it before the RTL
was written. The runs named are the sign-off bench and gate-level runs of the
release configuration, the own scan and capture simulations, and the records
``runs/layout_2p0.rst`` and ``runs/release_2_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 29 26

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - H1
     - A port-B read of a tap memory in its BIST pass lands on ``B_DOUT``,
       which the two-port wrapper left open, and every wrapper loaded its
       read register only on a functional read, so a collar would compare a
       stale register.
     - serious
     - Each wrapper loads its read register on a BIST read too, and the
       tap memory wrapper has a 32-bit port-B read register that port B's
       BIST reads load. The capture mask grows from 576 to 704 bits.
     - Bench run ``memtest_faults``: a stuck read bit on port B of each tap
       memory and on the read path of one memory of each other size, each
       caught with its memory, port, address and element. ``make capture``
       masks and counts 704 registers in every pattern.
   * - H2
     - One stream cannot run a 256-word memory at its own pace beside a
       512-word one, and an address bit mapped to the port inside an element
       makes port B read what port A wrote.
     - serious
     - Two phases on one stream: all twelve memories over 512 addresses
       (tap memories on port A, 256-word collars idle above 255), then the
       tap memories' port B over 256 addresses, 17,696 cycles in all.
     - Bench run ``memtest+workload`` on the RTL and, in the sign-off
       ``gatesim`` check, on the synthesized and final netlists: every
       memory passes on every port, each enable is high for exactly 17,668
       cycles, every operation at the pins matches the reference stream, and
       reads 12 cycles before and after cycle 17,696 see busy and done.
   * - H3
     - ``mac_lane``, the converter port and the residual use their memories
       whatever ``CTRL.run`` is, so every enable change would break the
       datasheet rule at several macros.
     - serious
     - Each collar's hold, which leads its enable by two cycles and follows
       it by eight, holds the wrapper's functional requests low. The sweeps
       after a test start when the test ends, after every hold has fallen.
     - The memory models' check of the rule at every macro, on every bench
       and gate-level run, with ``test_mode`` low and the ``clk`` reset
       released; the count of functional accesses while an enable is high
       is 0. The planted fault ``memtest_port_a_unheld`` fails the bench.
   * - H4
     - With the same mask on every word, column 0's mask input is never
       asserted, so a column that ignores its mask passes.
     - minor
     - The masked bits alternate with the address's least significant bit.
     - Bench run ``memtest_faults``: a bit mask stuck on even column 20 of
       one symbol buffer and odd column 45 of another, both caught in
       element 12.
   * - H5
     - In ``shift`` the collar's enable flop toggles with the chain while
       the request pins take random scan state, breaking the rule at every
       macro.
     - minor
     - Each enable pin is its collar's enable register AND NOT
       ``test_mode``. The rule is checked with ``test_mode`` low and the
       ``clk`` reset released, and the reset that ends a test carries its
       reason in the interface note.
     - ``make scan-shift`` and ``make capture`` run the final netlist on
       the bench's memory models and fail if any BIST enable is high at any
       clock edge; a copy with one enable pin tied high fails the shift run.
       The sign-off ``equiv`` check and ``make final-equivalence`` prove the
       final netlist.


Release 2.1
-----------

Release 2.1 recovers power from release 2.0 with register enables and clock
gates. The plan was read for failures in operation, at limits and mode
changes, and against the budgets, and the findings P1 to P8 were fixed in it
before the RTL was changed. The runs named are the trace compare with release
2.0 (``make trace-compare`` and ``make trace-selftest``), the sign-off checks of
the 2.1 configurations and the records ``runs/power_2p1.rst`` and
``runs/release_2_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 29 26

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - P1
     - In ``mac_lane`` the sample operand and ``operand_valid`` load on the
       same edge, so an enable from ``operand_valid`` misses tap 0. An
       enable on the select valid alone drops the operand that the update
       lane takes for the last echo tap, and the bench checks only taps 0
       to 5.
     - serious
     - The sample operand loads on ``select_valid`` and at the end of slot
       cycle T+9 (and cycle 1 after a realign cut at T = 16), so it covers
       every cycle that either lane uses it. The product loads on
       ``operand_valid``.
     - ``make trace-compare``: every output and every tap memory write of the
       11 bench runs equal release 2.0. ``make trace-selftest`` fails the
       planted ``late_operand_enable``, on which all 11 bench runs pass.
   * - P2
     - Update banks enabled by their own stage index write a stale address or
       stale data in the first update after ``CTRL.lms`` is set.
     - serious
     - Each bank of the update pipeline loads on the valid of the stage that
       feeds it, the first address stage on ``update_read``. The echo unit
       notes give the table of bank, enable and slot cycles.
     - The trace compare of the echo run (port B writes of every tap), and
       the echo run on the RTL and both netlists (sign-off ``bench`` and
       ``gatesim``).
   * - P3
     - Gating every register of the update lane stops the clear sweep, ring
       writes to the taps with the update off, and the fall of ``b_req``.
     - serious
     - Only the update pipeline is gated. The sweep, ring access, update
       enable, stage valids and port B registers keep their 2.0 clocking.
     - Runs ``reset_core``, ``ring,deadline`` and ``memtest_faults`` on the
       RTL and both netlists, and the trace compare of every run.
   * - P4
     - A converter access two cycles after an FFT read grant holds
       ``advance`` low in the cycle in which the read word is valid, so a
       capture on ``advance`` takes the converter's word.
     - serious
     - The read captures keep their gates on the read tracking. Only the
       butterfly stages, address and frame registers gained gates, each
       register keeping its own load condition.
     - The workload run's comparison with the model on the RTL and both
       netlists, the trace compare, and the planted ``fft_late_advance``.
   * - P5
     - A window from the start of the echo run holds the ring configuration
       with the update off, so the update-on target passes even if the
       lane's gates never close while the update runs.
     - serious
     - ``signoff/sourwood_2p1_update.toml`` takes the echo run from the CTRL
       write that sets run and lms to the LMS_MU write (515285.828 to
       2051382.052 ns on the mended RTL, 2051182.044 ns on 2.0), and the
       update lane with its clock branch is judged by the power breakdown on
       that window.
     - ``make activity-probe-update`` checks the bounds against the bench
       log of rtl/, with every stage valid high on 16 of 48 cycles; it found
       the same bounds on the 2.0 RTL before the mends. The power check and breakdown on both layouts
       (``runs/power_2p1.rst``).
   * - P6
     - At a release only the chip bench counts for the mutant bars, and a
       power-only enable stuck on changes no output.
     - serious
     - Each enable is designed so that stuck off fails a bench run, and every
       register behind a new gate keeps its own load condition, so stuck on
       changes no value.
     - ``signoff run --only mutants,coverage`` on the 2.1 RTL with the chip
       bench alone; verdicts in the verification notes.
   * - P7
     - The farthest logic cells sit in the receive buffer pin channel, where
       no spare group fits.
     - serious
     - 150 um to a spare group for every logic cell outside the three pin
       channels, and the farthest channel cell as a figure of its own.
     - The spare report of the final check (``make final-check``), with the
       farthest cell by region.
   * - P8
     - The planted fault ``revision_value`` matches the line that holds 0x20,
       so with 0x21 it no longer applies.
     - minor
     - The four planted ``REVISION`` faults are written for 0x21
       (``revision_value`` plants the old 0x20).
     - The sign-off ``faults`` group.
