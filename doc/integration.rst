Integration notes
=================

Sourwood-DMT is delivered as one flat chip with its own pad ring, seal ring
and fill. It is not hardened as a block inside another design. These notes
cover what the board and the package need, how the chip is brought up, and
which views the build makes.


Pad ring
--------

The die is 2.954 mm a side, with 81 pads, each on a bond pad of
70 x 70 um, in an 88-lead ceramic quad flat pack with 22 leads a side. The
outline was fixed at RTL freeze from the measured cell area (`Sourwood-DMT
plan <plan.rst>`_, Floorplan). The pad order does not change with it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Cell
     - Count
     - Use
   * - sg13g2_IOPadIn
     - 33
     - Every signal input
   * - sg13g2_IOPadOut16mA
     - 28
     - Every signal output
   * - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 6 each
     - Core supply
   * - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 4 each
     - I/O supply
   * - sg13g2_Corner
     - 4
     - Placed by the flow

I/O fillers close the ring, and every gap between two pads holds one. Two
supply pads must never abut, because their shapes then break the kit's
spacing rules.

.. list-table:: Pads per side
   :header-rows: 1
   :widths: 12 52 18 18

   * - Side
     - Signal pads
     - Supply pads
     - Unused leads
   * - West
     - ``adc_data[13:0]``, ``adc_mode``
     - 6
     - 1
   * - South
     - ``dac_data[13:0]``, ``dac_mode``, ``conv_clk``
     - 6
     - 0
   * - East
     - ``hclk``, ``host_tx_data[7:0]``, ``host_tx_valid``,
       ``host_rx_data[7:0]``
     - 4
     - 0
   * - North
     - ``host_tx_ready``, ``host_rx_valid``, ``host_rx_ready``, ``rck``,
       ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``,
       ``ring_out_frame``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - 6

The pinout is inherited from the previous part, and the order of pads within
each side is the pinout. It is listed pad by pad, with the pad instance names
(``u_pad_<side>_<signal>``), in `Clocks, resets, host port, ring and
registers <units/infrastructure.rst>`_ (Pad ring). Positions count from the
south on the west and east sides and from the west on the south and north
sides. The pad ring script places the pads in that order, and the floorplan
check holds their sides. The leads that have no pad are left unconnected on
the board.

The core is L-shaped with its notch in the south-west corner, so positions 0
to 8 of the west and south sides face the notch. Those positions hold the
side's I/O supply pair and converter pads, whose signals run in the gap
between the pad ring and the core, outside the notch. Core supply pads face
the arms of the L, the first pair at position 11.


Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Net
     - Voltage
     - Notes
   * - VDD, VSS
     - 1.2 V
     - Core and SRAMs. Timed at 1.08 V and 125 C (slow) and 1.32 V and
       -40 C (fast)
   * - IOVDD, IOVSS
     - 3.3 V
     - Pad drivers and receivers. Timed at 3.0 V (slow) and 3.6 V (fast)

The six VDD/VSS pairs are placed two on the west, two on the south, one on
the east and one on the north, and the four IOVDD/IOVSS pairs one on each
side. The board must supply every pair, because the static drop of 36 mV per
core rail is planned with all pads as sources. The drop has not been
measured yet. The chip has no power domains and no power switches.

Every signal pin swings between IOVSS and IOVDD, so the converter, the host
and the ring partners must use 3.3 V levels.


Clocks and board timing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 115 MHz
     - Board oscillator
   * - ``conv_clk``
     - 4.79 MHz
     - Output, clk/24, for the ADC and DAC
   * - ``hclk``
     - 25 MHz
     - Host
   * - ``rck``
     - 10 MHz
     - Ring master, which clocks every chip on the ring

The three input clocks are asynchronous to each other. The ADC and DAC must
be clocked from ``conv_clk`` as it leaves the chip, since the converter
budgets are taken against it at the pin. Every output is timed into a 10 pF
load. The budgets at each pin are in `Sourwood-DMT interface
<interface.rst>`_.

The ring is a daisy chain. ``ring_out_data`` and ``ring_out_frame`` of this
chip go to the ring inputs of the next chip. Each chip on the ring adds 128
``rck`` cycles of delay, and a frame reaches this chip with hop 0 after it has
passed the chips ahead of it.


Reset and start-up
------------------

``rst_n`` is asynchronous and active low, and resets the whole chip. Its
release is synchronized in each domain, so ``clk``, ``hclk`` and ``rck`` must
run for the release to take effect. After release the datapath is idle, the
tables read 0 after their 256-cycle clear and the DAC sends mid-scale.
Software then:

1. reads ``ID`` (0x5D7A) and ``ECHO_TAPS`` (16) over the ring,
2. writes the bit tables, canceller coefficients, TEQ taps, scale masks and
   step sizes,
3. sets ``RX_OFFSET`` and then ``CTRL.run``, ``lms_en`` and ``xt_en``.

The first symbol jobs start at the next symbol boundary of both modes after
``run`` is set. A reset of the ``clk`` or ``hclk`` domain alone is written
through the ring register RESET at 0xFF00 and is held while its bit is 1. A
reset of the ``clk`` domain also holds the host side, so the host sees both
directions stop. The outcome of each reset is in `Sourwood-DMT interface
<interface.rst>`_.


Scan
----

``test_mode`` and ``scan_en`` are held low on the board in normal operation.
For test both are high, and the tester drives ``clk``, ``hclk`` and ``rck``
from one 25 MHz source. ``rst_n`` then drives every flop reset directly,
because the reset synchronizers are bypassed, and every clock gate is held
open by ``scan_en``. The eight chains enter on ``host_tx_data[7:0]`` and
leave on ``host_rx_data[7:0]``, where a multiplexer in ``sourwood`` selects
the chain output while ``test_mode`` is high. Their lengths and the order of
their cells come from the scan stitch of the flow. On the placed trial
netlist the chains hold 947 to 948 flops each, with 6 lockup latches where a
chain passes from one clock tree to another (``runs/placed_taps16.rst``). A
shift simulation through every chain has not been run yet.


Hand-off views
--------------

Every view is built from the checkout and the installed tools, and none of
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - View
     - Location
     - Built by
   * - Netlist
     - ``build/synth/sourwood.v``
     - ``make synth`` (synthesized, before scan)
   * - Placed netlist and DEF
     - ``build/layout/8_detail_place.v``, ``.def``
     - ``make place`` (scan stitched, detailed placement)
   * - Routed DEF and GDS
     - ``build/layout/final.def``, ``build/layout/final.gds``
     - ``make gds``, which ``make signoff`` calls. Not built yet, because the
       clock tree, routing and GDS stages are not in the flow
   * - SDC
     - ``constraints/sourwood_func.sdc``, ``constraints/sourwood_shift.sdc``
     - Committed sources, one file per mode
   * - LEF, Liberty, SPEF
     - none yet
     - No make target yet
   * - Pad list
     - `Clocks, resets, host port, ring and registers
       <units/infrastructure.rst>`_
     - Committed, with the pad ring in ``rtl/sourwood.sv``
   * - Flat timing reports, bus plan
     - none yet
     - Need a routed layout

The SRAM macros appear in the netlist under these paths:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Macro instance
     - Memory
   * - ``u_core.u_rx_buf0.u_macro``, ``u_core.u_rx_buf1.u_macro``
     - Receive symbol buffers
   * - ``u_core.u_tx_buf0.u_macro``, ``u_core.u_tx_buf1.u_macro``
     - Transmit symbol buffers
   * - ``u_core.u_bit_ram0.u_macro``, ``u_core.u_bit_ram1.u_macro``
     - Bit tables
   * - ``u_core.u_xtalk_feq.u_coef_ram0.u_macro``,
       ``u_core.u_xtalk_feq.u_coef_ram1.u_macro``
     - Canceller coefficients
   * - ``u_core.u_tap_ram0.u_macro`` to ``u_core.u_tap_ram3.u_macro``
     - Tap memories of lanes 0 to 3

``make handoff`` builds the views for integration in ``build/handoff/``: the GDS,
the abstract LEF, Liberty at slow, typical and fast, the final netlist, SPEF
at the three corners, the SDC of both modes and the flat timing reports. The
chip signed off on 70f8a46 (``runs/signoff_full.rst``).
