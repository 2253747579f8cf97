Placed trial netlist at ECHO_TAPS 16
====================================

The RTL of 624ff33 (ECHO_TAPS 16, gated register banks, kept reset bypasses) was synthesized and taken
through the eight layout stages with ``flow/scan_swap.tcl`` as committed after it. Timing is by the
functional SDC at the slow corner (1.08 V, 125 C), with 260 ps setup uncertainty, 5% derates early and
late, ideal clocks and placement parasitics.

Scan
----

The stitch first stopped with ``chain 6 can only end on a synchronizer first stage``. Its repair loop only
swapped the last flop with a neighbour of the same clock root, and chain 6 ended in a group of hclk flops
that were all first stages. The stitch now puts last the clock group that holds a flop which is not a first
stage, and ends the chain on that flop. The 72 clock gates that synthesis infers had their test enable tied
low, so shift would have stopped their clocks. The swap stage now moves their test enable to ``scan_en``
and removes the tie cells left without a load.

.. code-block:: text

   clock gate test enables moved to scan_en: 72
   chain 0: 947 flops, from host_tx_data[0] to g_scan_out\[0\].u_scan_mux.u_cell
   chain 3: 948 flops, from host_tx_data[3] to g_scan_out\[3\].u_scan_mux.u_cell
   lockup latches: 6

Result
------

==========================================  =============
Figure                                      Value
==========================================  =============
Synthesized cells                           45,667
Global placement overflow                   0.099
Setup WNS, func, slow (ns)                  +1.01
Setup TNS, func, slow (ns)                  0.00
Hold WNS, func, slow, before the tree (ns)  -0.61
Cell area after scan and repair (mm2)       0.892
Utilization of the L                        57.3%
Scan chains                                 8, 947 to 948 flops
==========================================  =============

The setup target for the trial netlist (no worse than -0.43 ns, 5% of the period) is met with margin.
The floorplan check passes every item on the placed DEF. The utilization is above the planned 52%
because the cells take 0.892 mm2 after scan and repair against the 0.7 mm2 of the plan. The outline is
recomputed at RTL freeze.

Not checked
-----------

- Hold, which waits for the clock tree.
- The shift mode timing on this database.
