Worst timing paths of the signed-off layout
===========================================

The excerpts come from the flat timing reports of the whole sign-off run on 5f7b1c2
(``build/layout/reports/13_final_<mode>_timing_<corner>.txt``, one OpenROAD session a mode and corner, open
extractor with the kit's rules, max RC at slow and min RC at fast). The figures agree with the sign-off
command's slack check of the same run to the picosecond. Clock tree buffers between the pad and the leaf are
left out of the excerpts, and lines are shortened.


Setup, func, slow: +0.858 ns
----------------------------

::

   Startpoint: u_core.u_xtalk_feq.mu[4]$_DFFE_PN0P_
   Endpoint: u_core.u_xtalk_feq.v_c1_high[2]$_DFF_P_
                      0.00    2.28 ^ u_core.u_xtalk_feq.mu[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                      0.36    2.64 v u_core.u_xtalk_feq.mu[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       8    0.04      0.08    2.86 ^ _041803_/Y (sg13g2_inv_4)
                      ...  36 cells of the step-size product and the update sum
       1    0.05      0.47    6.32 v _042514_/Y (sg13g2_nand2_1)
                      ...
       1    0.00      0.14    9.44 ^ hold21579/X (sg13g2_buf_1)
                      0.00    9.44 ^ u_core.u_xtalk_feq.v_c1_high[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                      0.23   10.44 ^ u_core.u_xtalk_feq.u_c1_high_gate.u_cell/GCLK (sg13g2_slgcp_1)
                      0.00   10.74 ^ u_core.u_xtalk_feq.v_c1_high[2]$_DFF_P_/CLK
                     -0.26   10.48   clock uncertainty
                      0.14   10.62   clock reconvergence pessimism
                     -0.32   10.30   library setup time
                              0.86   slack (MET)

What limits it: logic depth. The canceller update multiplies the error by the step size ``mu`` and adds the
product into the coefficient in one stage, about 6.8 ns of cells from the step-size register to the update
register, as planned for a 16-bit product. The capture register sits behind a clock gate and is clocked
0.46 ns after the launch, which the path already uses. If it moved, we would first look at the one weak
driver on it (``_042514_``, a nand2_1 into 0.05 pF, 0.47 ns) and at the placement of the product cone
against ``u_coef_ram0/1``, then at useful skew on the gated branch of ``v_c1_high``. The RTL stays frozen, so
a register inside the product is the last resort.


Setup, shift, slow: +1.730 ns
-----------------------------

::

   Startpoint: u_core.u_clock_reset.conv_clk$_DFFE_PN0P_
   Endpoint: conv_clk (output port clocked by clk)
                      0.00    2.30 ^ u_core.u_clock_reset.conv_clk$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
       3    0.18      1.08    3.39 ^ u_core.u_clock_reset.conv_clk$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       1    0.16      1.01    4.40 v rebuffer3421/Y (sg13g2_inv_2)
       2    0.08      0.78    5.18 ^ rebuffer3422/Y (sg13g2_inv_1)
       2   10.00      4.83   10.01 ^ u_pad_s_conv_clk/pad (sg13g2_IOPadOut16mA)
                     40.00   40.00   clock clk (rise edge)
                     -0.26   39.74   clock uncertainty
                    -28.00   11.74   output external delay
                              1.73   slack (MET)

What limits it: the shift mode holds every output to 12 ns after the 25 MHz test clock, and the pad alone
takes 4.83 ns into the 10 pF board load. The divider register drives 0.18 pF of wire to the south edge with
a 1.14 ns slew, and two small inverters follow. If it moved, we would place a buffer of drive 4 or 8 beside
the divider register and let repair size the two inverters, since about 1.5 ns of the path is the weak
start. The same pattern, less marked, is on the DAC outputs (``dac_data[2]``, +2.98 ns).


Hold, func and shift, fast: +0.114 ns
-------------------------------------

Both modes give the same path, since the shift mode times the same clock tree.

::

   Startpoint: u_core.u_residual.g_mode[0].write_mask[11]$_DFF_PN0_
   Endpoint: u_core.u_rx_buf0.u_macro
      0.10    0.67 ^ u_core.u_residual.g_mode[0].u_write_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.07    0.88 ^ clkbuf_leaf_0__000781_/X (sg13g2_buf_8)
      0.16    1.04 ^ u_core.u_residual.g_mode[0].write_mask[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.10    1.14 ^ _039519_/X (sg13g2_a21o_1)
      0.07    1.21 ^ hold19340/X (sg13g2_buf_4)
      0.00    1.21 ^ u_core.u_rx_buf0.u_macro/A_BM[11] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      0.08    0.73 ^ u_core.u_rx_buf0.u_macro/A_CLK
      0.05    0.78   clock uncertainty
     -0.08    0.70   clock reconvergence pessimism
      0.40    1.09   library hold time
              0.11   slack (MET)

What limits it: the 0.40 ns input hold of the 512x64 macro at the fast corner, against a write mask register
that is clocked 0.15 ns after the memory (the planned SRAM lead, which is about 0.2 ns at fast) and reaches
the pin through one gate and one hold buffer. Repair keeps 0.15 ns of hold in hand on estimated wires, and
the routed path lands 0.04 ns under that. If it moved, we would raise the hold margin on the SRAM input pins
alone rather than on every endpoint, because the next worst paths (the lane sums into the error history,
+0.12 ns) are register to register and need no more.


Runs
----

.. list-table::
   :header-rows: 1

   * - Path
     - 70f8a46 (signed off before)
     - 5f7b1c2
   * - Setup, func, slow
     - +0.465 ns (residual error into the update lane product)
     - +0.858 ns (canceller update)
   * - Setup, shift, slow
     - +1.524 ns (``conv_clk`` output)
     - +1.730 ns (``conv_clk`` output)
   * - Hold, func and shift, fast
     - +0.061 ns (bit table write data into ``u_bit_ram1``)
     - +0.114 ns (write mask into ``u_rx_buf0``)
