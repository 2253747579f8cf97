Layout of release 2.0
=====================

Release 2.0 is laid out anew from ``rtl/`` by the flow with the 1.x floorplan: the same outline, notch, pad
ring, macro places and orientations, power grid and clocks. The RTL adds the memory self-test (``memtest``,
four branches of ``memtest_station`` and twelve ``memtest_collar``). Synthesis gives 48,495 cells (45,685 for
the 1.1 RTL). The layout of the first flow run missed setup by 0.184 ns, and twelve runs of the whole flow,
each about 10 minutes with the GDS and final timing, brought it to the state below. The layout stages are
deterministic: the same scripts gave the same final DEF in every rebuild.

Closure
-------

Every run started from synthesis, and each row is the final timing of the open extractor at slow (setup)
and fast (hold) in ``func``, with shift and capture met in every run.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Change to the flow
     - Setup (ns)
     - Hold (ns)
     - What the reports showed
   * - none (1.x flow on the 2.0 RTL, spare groups placed in detailed placement)
     - -0.184
     - +0.071
     - one read path of ``u_rx_buf1``: a drive-1 repair buffer on a 230 um detour; one antenna violation on
       a read data net of ``u_rx_buf0``
   * - ECO after routing repairs setup and hold (margin 0.1 ns) with the port paths left out, and antenna
       repair repeats
     - -0.141
     - +0.104
     - the router's extraction put 1.5 pF on every pad net (2,018 false violations until the port paths
       were left out), and it read the read path 0.10 ns better than the final timing
   * - ECO setup margin 0.3 ns
     - -0.162
     - +0.094
     - the path became worse in the ECO's own reroute
   * - 704 read data registers moved in front of their pins after placement
     - -1.417
     - +0.069
     - a ten-deep chain of drive-1 buffers, left by timing-driven placement, along the bit-mask pins of
       ``u_rx_buf1``
   * - repair buffers of the placement removed (7,590)
     - +0.169
     - +0.110
     - two SRAM address pins at 0.65 and 0.64 ns against the 0.595 ns slew limit, after the ECO's timing
       repair
   * - slew repaired once more after the ECO's timing repair
     - +0.236
     - +0.113
     - one address pin of ``u_rx_buf0`` at 0.600 ns
   * - a buffer in front of every SRAM input over 80% of its slew limit
     - +0.242
     - +0.115
     - that pin at 0.69 ns: the registers moved into the 43 um channel between the receive buffers pushed
       its net into a detour
   * - no register moved where another macro faces its pins (364 moved)
     - +0.325
     - +0.109
     - sign-off ``antenna``: a Metal2 ratio of 317 against 200 at ``u_coef_ram0`` ``A_ADDR[2]``
   * - router reads the SRAM LEFs with their gate areas on every layer
     - +0.325
     - +0.109
     - one diode; sign-off ``slack``, ``electrical`` and ``antenna`` pass

Runs that were not kept, each tried beside the row above it:

- repair buffers removed without moving the read registers: setup -0.428 ns;
- slew repaired only after the ECO's timing repair, not before it: -0.891 ns, with new slew misses;
- the second slew repair with a margin of 40%: -1.064 ns; with 30%: +0.146 ns and the address pin still at
  0.60 ns;
- no timing repair in the ECO, as in release 1.x: -0.754 ns.

The ECO's repair works on the router's extraction, which differs from the final timing on pad nets and on
some long nets, so each of its changes is judged by the final timing alone.
