First full synthesis and echo tap sizing
========================================

The whole design was synthesized for the first time with ECHO_TAPS at 16, 24 and 28, each in a folder of
its own (``make sizes``), from the RTL of the working tree on 95eae46. The planned size is about 32,000
cells, and ECHO_TAPS was meant to bring the count nearest to it.

Result
------

The sizing was run three times, on three states of the RTL. Between the first two the host FIFOs and
several datapath registers gained clock gates, and the count fell by about 9,000 cells. Before the third
the transmit histories were sized by the parameter (ECHO_TAPS + 2 entries each).

=====  ==========  ======  ===========  =================  ===================  ===================
Round  ECHO_TAPS   Cells   Logic cells  Std-cell area um2  Estimated WNS (ns)   Ideal-clock WNS (ns)
=====  ==========  ======  ===========  =================  ===================  ===================
1      16          56,935  54,657                          +0.07                -1.86
1      24          55,403  52,737       825,817            +0.19                -1.57
1      28          55,440  52,830                          +0.22                -1.63
2      16          46,009  44,749       748,244            +0.10                -1.58
2      24          46,337  44,607       751,816            +0.31                -1.78
2      28          46,129  44,906       748,559            +0.15                -1.61
3      16          45,667  44,345                          +0.12
3      24          46,377                                  +0.19
3      28          46,798                                  +0.18
=====  ==========  ======  ===========  =================  ===================  ===================

Logic cells leave out buffers and ties, as the sign-off size check counts them. The area leaves out the
12 SRAMs and the 80 pad cells. The estimated slack is the synthesis estimate of the layout (wires, clock
tree and port buffers). The ideal-clock slack times the netlist with fan-out wires and no repair.

The synthesis summaries of the second round are kept in ``tools/logs/synth_sizes.txt``.

Diagnosis
---------

The echo taps live in the tap memories, so ECHO_TAPS changes only a few compare constants. The spread of
at most 3% within a round is the noise of synthesis, not the parameter. The transmit histories
(``u_tx_history0/1``) hold 30 samples of 14 bits in flip-flops whatever ECHO_TAPS is, which is 840 of the
7,913 registers. The largest register counts are in ``u_xtalk_feq`` (1,612), ``u_lms_lane`` (1,079) and
``u_fft_engine`` (909).

The design is about 1.4 times the planned 32,000 cells. The locked limits plan 64,000 cells, so the size
check (at most 1.5 times the plan) still passes. The 52% utilization of the floorplan rests on 0.7 mm2 of
cells after scan and repair, and synthesis alone gives 0.75 mm2, so the outline needs the area figure
from the first placement before it is frozen.

Decision
--------

- In rounds 1 and 2 the parameter moved nothing, because the histories held 30 entries whatever
  ECHO_TAPS was. The history depth now follows the parameter (ECHO_TAPS + 2: the taps, the entry the update
  lane reads after the last tap, and the offset of the lanes that cross modes).
- Round 3 then gives 45,667 cells at 16 taps, 46,377 at 24 and 46,798 at 28. ECHO_TAPS is set to 16, the
  value nearest the planned 32,000 cells. The chip bench runs the workload at 24 and 28 as well
  (``make taps``), and the residual latency is 6 cycles at all three.
- The design stays about 1.4 times the planned size. The largest register counts are in the canceller,
  the update lane and the FFT engine, and their multipliers are set by the architecture (four in the
  canceller, one per tap memory in the update lane, four in the FFT engine, one per MAC lane).

Not checked
-----------

The counts come from RTL that was still changing. The three runs of a round used the same RTL. No run
was placed, so the figures carry no clock tree, scan or repair.
