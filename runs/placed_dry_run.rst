Placed netlist: scan crossings and the equivalence job
======================================================

The CI steps after synthesis were tried on a copy of the layout scripts, from the synthesized netlist
through detailed placement and scan stitching (8 chains of 989 to 990 flops, 8 lockup latches). The copy
differed from ``flow/`` only in the names of the bit table memories, which the macro script did not yet
find. Timing is by the functional SDC at the slow corner, with ideal clocks and estimated wires.

Scan paths in functional mode
-----------------------------

The first timing of the placed design missed setup by almost 20 ns, all of it on scan paths:

.. code-block:: text

   worst slack max -19.94
   u_core.u_tx_buf0.rdata[3]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1) 8520.49 8539.33  -18.84 (VIOLATED)
   u_core.u_ring_port.data_pipe[1]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)   99.41  100.33   -0.92 (VIOLATED)

The functional SDC leaves ``scan_en`` free, so that the layout repairs hold on the shift paths. The chain
heads read the ``host_tx_data`` pads, whose delay is given against hclk, and several heads are clk or rck
flops. Where a chain passes to another clock tree its lockup latch feeds a flop of another clock. Both are
crossings between asynchronous clocks that only shift mode uses, and shift mode times all three clocks
together.

The fix bounds them as crossings in functional mode. The exceptions apply only once ``scan_lockup_*``
cells exist, so synthesis and the layout before stitching read the same file with nothing unmatched. The
bound from the host pads is one hclk period, because it counts from their 18 ns input delay. A first try
with 8 ns left -11.7 ns on the same paths.

Equivalence of the placed netlist
---------------------------------

The first job rejected the netlist because the bond pads have no model. With the bond pads ignored, the
checker refused them again because their one pin sits on a port net. With the bond pads removed from the
job's copy, the proof found a difference at every ``host_rx_data`` pad. The pad cells are marked as pads in
their Liberty and were compared as boxes, so the ``test_mode`` constant stopped at the pad, and the scan
output multiplexers were free to select the chains. The job now reads a copy of the pad Liberty without
that mark.

The verdicts before and after are kept in the equivalence log excerpt under ``tools/logs/``.

Crossings and structure
-----------------------

The sign-off crossing and structure checks were run on the placed DEF. A run on a DEF loads no pad views
by itself, so the configuration now lists the pad and bond pad LEFs with the technology and cell LEFs.
Structure then passed (6 listed latches). Crossings passed 10 of 11 items: the FIFO pointers and words,
the ring handshake, the ring reset bits and the static test pins. The reset item failed:

.. code-block:: text

   fail reset/rst_n: rst_n to u_core.u_bit_table0.clear_addr[0]: stage 1 of 2
   (u_core.u_bit_table0.clear_addr[0]) must feed one flip-flop of its own clock and nothing else

Synthesis rebuilds the test bypass of each domain reset, ``test_mode ? rst_n : clk_sync_n``, as the AND
of ``rst_n`` and the synchronizer output plus a test term. That is equal, since the synchronizer is reset
by ``rst_n``, but ``rst_n`` then reaches every flop reset beside the synchronizer, also with ``test_mode``
held low. A kept multiplexer cell in the RTL, as the scan outputs have, would keep the structure. Keeping
the reset nets alone in synthesis did not.

Figures
-------

========================================  =================  =================
Figure                                    Before             After
========================================  =================  =================
Setup WNS, func, slow (ns)                -19.94             +1.17
Setup TNS, func, slow (ns)                -159.57            0.00
Hold WNS, func, slow (ns)                 -0.72              -0.72
Setup WNS, shift, slow (ns)               not timed          +6.19
Equivalence with the RTL                  not equivalent     equivalent (19 s)
Early sign-off checks                     pass               pass
Crossing items passed                     not run            10 of 11
========================================  =================  =================

The hold misses are at the tap memory inputs, which the clock tree and hold repair have not reached yet.
Global placement ended at an overflow of 0.099, and the design area is 2.20 mm2 at 48% utilization.

CI run
------

Once the macro script found the bit tables, the whole CI ran from ``.ci/run`` with an empty ``HOME`` in
17 min 51 s and ended with ``6 passed, 1 failed``. The placed netlist of that run (45,667 cells after
synthesis, 6 lockup latches) was proved equal to the RTL, and the early sign-off checks passed on its DEF.
Timing at detailed placement read +0.64 ns setup in the flow's report. The failed step was the sign-off
run of the testbench and mutants, which took 13 min 26 s: both mutant bars were met, and the pending row
that still listed them failed the run. The row is removed.

Not checked
-----------

- The clock tree, routing and parasitics, so the slack figures are early ones.
- The crossing check on the routed netlist. On the placed one it did not ask for an entry for
  ``host_tx_data``, because it takes ``scan_en`` as 0 and does not search the chains.
- The scan shift itself. 72 clock gates from synthesis still have their test enable tied low.
