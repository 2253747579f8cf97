Capture mode on the 1.1 layout
==============================

Release 1.2 adds mode ``capture`` (``constraints/sourwood_capture.sdc``) and times it on the routed 1.1
layout, which make rebuilds in the checkout of bd0e0e9 and takes in after checking its checksum. Every check
of the mode passed at slow, typical and fast, so no fix was needed and the layout and ``REVISION`` 0x11
stand. The figures below come from the sign-off run with ``--record`` on ed2f5ff, the capture path report of ``make final-timing`` and
``make capture`` on that layout.

Constraints
-----------

``test_mode`` is the only pin held by case analysis. The three clocks are created at 40 ns on their pads,
and each pad is timed against each clock at the tester's budget (inputs 2 to 18 ns, outputs 0 to 28 ns, at
the pin), with ``-add_delay`` for the second and third clock. A pad then keeps its hold check against the
clock of every register that it reaches. The six ``set_false_path -hold`` between pairs of clocks remove only
the same-edge hold of paths between domains, which no capture can exercise, since one clock pulses in each
capture. Setup between clocks stays at one tester cycle. ``conv_clk`` is no clock, and its pad is timed as
the output of a ``clk`` register.

The first timing of the mode, a sign-off run of ``sdc``, ``slack``, ``constrained``, ``exceptions``,
``electrical`` and ``crossings`` on the 1.1 release build, passed in every group (63 slack items, 31 sdc
items). The exceptions check found 42 exceptions over the three modes, each with a reason and each matching
paths.

Sign-off
--------

The sign-off run with ``--record`` on ed2f5ff (``make signoff SIGNOFF_FLAGS=--record``, 85 minutes from an
empty build folder, sign-off on 8 jobs) ended ``SIGNOFF PASS``, and every own check after it passed. Its
figures are the ``sourwood_1p2`` rows of ``runs/signoff.csv``. The lines of the timing groups and the
capture items of ``slack`` at slow and fast:

::

   PASS  slack        63 of 63 items passed, 131 s
   PASS  sdc          31 of 31 items passed, 234 s
   PASS  exceptions   3 of 3 items passed, 235 s
   PASS  crossings    13 of 13 items passed, 120 s
   SIGNOFF PASS sourwood_1p2: 30 passed; not applicable: frozen, rebuilt, levels, record

   setup/capture/slow          16.337 ns   scan_lockup_6_4/Q to u_rck_reset_sync.meta/SCD
   output_setup/capture/slow    2.9758 ns  u_conv_port.dac_data[2]/Q to dac_data[2]
   hold/capture/slow            0.31587 ns u_residual.g_mode[0].write_mask[11]/Q to u_rx_buf0.u_macro/A_BM[11]
   output_hold/capture/slow     5.437 ns   u_ring_port.frame_pipe[127]/Q to ring_out_frame
   recovery/capture/slow       15.633 ns   rst_n to u_demapper.bit_buffer[30]/RESET_B
   removal/capture/slow         1.656 ns   rst_n to u_div_reset_sync.meta/RESET_B
   output_setup/capture/fast    8.1467 ns  u_conv_port.dac_data[2]/Q to dac_data[2]
   hold/capture/fast            0.11405 ns u_residual.g_mode[0].write_mask[11]/Q to u_rx_buf0.u_macro/A_BM[11]
   output_hold/capture/fast     2.0704 ns  u_ring_port.frame_pipe[127]/Q to ring_out_frame

The typical corner gives setup +6.399 ns and hold +0.194 ns. The ``sdc`` items of ``capture`` (period,
uncertainty, input and output delay, driver, load) hold at all three corners against the locked entries of
the mode, and 0 of the 42 exceptions lack a reason or match no path. ``crossings`` finds no unclocked
register and no unlisted crossing in ``capture``. The ``record`` check wrote 16 figures, which equal those
of ``sourwood_1p1`` except the endpoint and exception counts of the added mode (74,979 timed endpoints
against 47,425, 42 exceptions against 35).

Worst paths
-----------

The capture path report (``build/layout/reports/13_final_capture_paths_CORNER.txt``, also in the hand-off
views) lists the worst path into each clock from registers and from pads, the ``rst_n`` recovery and
removal, the ``scan_en`` paths and the ADC inputs. Its slack is that of the open extractor of the final
timing, which equals the sign-off figures above to the picosecond.

.. list-table:: Worst paths by capture clock (ns)
   :header-rows: 1
   :widths: 18 12 12 58

   * - Path
     - Slow
     - Fast
     - Worst path at slow
   * - setup into ``clk``
     - +2.976
     - +8.147
     - ``u_conv_port.dac_data[2]`` to the pad ``dac_data[2]``
   * - hold into ``clk``
     - +0.316
     - +0.114
     - ``u_residual.g_mode[0].write_mask[11]`` to ``u_rx_buf0.u_macro/A_BM[11]``
   * - setup into ``hclk``
     - +2.976
     - +8.147
     - the same output, timed against ``hclk`` too
   * - hold into ``hclk``
     - +0.419
     - +0.147
     - ``u_tx_fifo.wr_gray[4]`` to the scan input of the next synchronizer flop
   * - setup into ``rck``
     - +2.976
     - +8.147
     - the same output, timed against ``rck`` too
   * - hold into ``rck``
     - +0.454
     - +0.149
     - ``u_ring_port.data_pipe[75]`` to the scan input of ``data_pipe[76]``
   * - pad hold into ``clk``
     - +0.788
     - +1.433
     - ``adc_mode`` to ``u_conv_port.flag_err``
   * - pad hold into ``hclk``
     - +1.288
     - +1.655
     - ``host_tx_data[0]`` to ``u_tx_fifo.memory[14][0]``
   * - pad hold into ``rck``
     - +2.143
     - +2.010
     - ``scan_en`` to the scan enable of ``u_ring_port.frame_pipe[126]``
   * - ``rst_n`` removal
     - +1.656
     - +1.786
     - to ``u_clock_reset.u_div_reset_sync.meta`` (``clk``)

.. list-table:: ``scan_en``, ADC inputs and ``conv_clk`` in capture (ns)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Path
     - Slow
     - Fast
     - Endpoint at slow
   * - ``scan_en`` setup, scan flops
     - +17.636
     - +20.220
     - ``u_rx_buf0.rdata[17]``
   * - ``scan_en`` hold, scan flops
     - +1.110
     - +1.563
     - ``u_regs.tbl_addr[12]``
   * - ``scan_en`` setup, clock gates
     - +17.925
     - +20.301
     - ``u_tx_history1.u_shift_gate``
   * - ``scan_en`` hold, clock gates
     - +1.607
     - +1.752
     - ``clockgate$_50``
   * - ADC input hold against ``clk``
     - +0.788
     - +1.433
     - ``u_conv_port.flag_err`` from ``adc_mode``
   * - ADC input setup against ``clk``
     - +20.850
     - +21.474
     - ``u_conv_port.adc_word_0[2]``
   * - ``conv_clk`` output setup
     - +3.774
     - +8.304
     - the pad ``conv_clk`` from ``u_clock_reset.conv_clk``
   * - ``conv_clk`` output hold
     - +6.826
     - +2.695
     - the same

The ADC input hold at slow, which the plan expected to be tight, has 0.788 ns to spare: the tester's 2 ns
hold and the input pad outweigh the 2.0 to 2.3 ns of ``clk`` insertion by that much. The tightest capture
hold is that of the functional mode, into an SRAM byte mask at fast, and the worst setup is the DAC output
that also binds ``shift``.

Simulation
----------

``make capture`` on the final netlist against the synthesized netlist: 18 patterns, 6 on each clock, from
seed 1, 948 shift cycles a load. Every pattern compares 7,001 bits and masks the 576 read data registers of
the SRAM wrappers.

::

   pattern  clock  pulsed      compared     masked    changed    unknown mismatches
         0  clk    clk             7001        576       1588          0          0
         1  hclk   hclk            7001        576         13          0          0
         2  rck    rck             7001        576        137          0          0
   ...
     total                       126018      10368       9144          0          0
   captures: 6 on clk, 6 on hclk, 6 on rck
   CAPTURE PASS

"Changed" counts the bits whose next state differs from the shifted-in state: 1,058 to 1,588 in a capture
on ``clk``, 12 to 21 on ``hclk`` and 134 to 149 on ``rck``. The self-test saw both bad inputs fail:

::

   inverted D of u_core.u_tx_buf0.read_pending$_DFF_P_ (chain 0, flop 100, clock clk, net _002599_)
   ERROR: 6 captured bits differ from the reference
   CAPTURE FAIL

   ERROR: pattern 0: the netlist bench pulsed clk+hclk, the reference clk
   ERROR: 128 captured bits differ from the reference
   CAPTURE FAIL

The same run passed on the 1.0 final netlist and on a placed 1.0 netlist against the 1.0 synthesis, and it
also passes on the 1.1 final netlist against the 1.0 synthesis, because no random state reads ``REVISION``.
The run is no proof of equivalence.

Extra DRC rules
---------------

``make drc-extra`` ran the sign-off ``drc`` check with the variant configuration
``signoff/sourwood_1p2_extra.toml`` (``[decks] extra_rules = true``) on the GDS of the release layout, built
from ed2f5ff, beside the ``--record`` run. It took 5,714 s (95 minutes), nearly all of it in the extra deck,
which runs flat on one core.

::

   PASS  drc          3 of 3 items passed, 5714 s
         note: not counted: 982 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   deck  ran 863 KLayout rules, density

The check counts no violation, and its notes name the bond pads among the black boxes that it does not
check inside. The marker file of the extra deck (``drc/extra.lyrdb`` of the run) still holds
14,748 markers of two recommended rules, all inside the bond pads of the 12 core supply pads
(``IO_BOND_u_pad_*_vdd_*`` and ``IO_BOND_u_pad_*_vss_*``), 1,229 on each:

.. list-table:: Markers of the extra deck
   :header-rows: 1
   :widths: 12 10 78

   * - Rule
     - Markers
     - Cause
   * - Pad.kR
     - 13,068
     - TopVia2 under the pad opening, which the kit advises against because packaging can damage it. The
       cuts are the inner 33 x 33 of a 35 x 35 TopVia2 array at the centre of each supply bond pad.
   * - Pad.gR
     - 1,680
     - TopMetal1 enclosure of TopVia2 inside a pad below the recommended 1.40 um. These are the 140 edge cuts
       of the same arrays.

The arrays are part of the pad connection of the core ring (``add_pdn_ring -connect_to_pads`` in
``flow/grid.tcl``), which runs TopMetal1 and TopMetal2 from each supply bond pad to the ring and joins the two
layers with a full array wherever they overlap, the bond pad included. The signal pads have no such array.
Moving the arrays out of the pad opening, to the strap between the pad and the ring, is a change of the
layout that 1.0 and 1.1 share, and both rules are recommended ones, so this release keeps the 1.1 layout and
lists them here and in the README. The fix belongs to the next layout change. The 982 Pad.fR markers are
those that every run of the main deck notes, where the kit's bond pad meets its I/O cell.

Frozen count
------------

The 1.1 ``frozen`` figure of 811 added cells is 8 fewer than the ECO's 819. A run of the check alone (a
configuration with ``[frozen]`` ``keep = ["placement"]``, ``--only frozen``) on the 1.1 final DEF, with a
start DEF from which the two tie cells of ``REVISION`` bit 0 were taken out (``g_bit[0].u_high``, whose
output is on a net, and ``g_bit[0].u_low``, which is open), reported cells_added 1. The check counts an added
cell only where one of its pins is on a net, so the eight open tie cells of 1.1 are left out of its figure.
The check also refuses a start that equals the final layout ("frozen.start is the final layout itself"), so
the 1.2 configuration has no ``[frozen]`` table, and the checksum of the taken-in DEF shows the layout
unchanged.

Limits of the earlier configurations
------------------------------------

``make release-early`` ran the early sign-off of ``signoff/sourwood.toml`` in the checkout of e9c2995 and of
``signoff/sourwood_1p1.toml`` in the checkout of bd0e0e9, each with the current locked limits and on its
final DEF. Both passed ``sdc`` (22 of 22), ``exceptions`` and ``constrained``, so the ``capture`` entries
with ``optional = true`` match no mode there without failing.

What was not run
----------------

The capture simulation does not time the captures (the cell models' timing is off) and does not load the
SRAMs. Stuck-at fault coverage was not measured. The ``lock`` check is not applicable in the checkouts of the
earlier releases, which sit in the build folder with no locked limits beside them, so each gets the current
copy of the limits file instead.
