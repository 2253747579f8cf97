Integration notes
=================

Sourwood-DMT is a two-mode DMT telemetry modem for a wireline logging cable.
Both modes run full duplex with 512-point symbols, a 32-sample prefix and up
to 10 bits per tone. Payload moves over a byte-wide host port on ``hclk``,
configuration and status over a daisy-chained register ring on ``rck``, and
one ADC and one DAC share the converter port, which runs on ``conv_clk``, a
division of the 115 MHz ``clk``. The chip is one flat design in IHP SG13G2
with its own pad ring, seal ring and fill. It is delivered as a die for a
package and is not hardened as a block inside another design. These notes
describe release 2.1, whose layout the release run of 883d15f built
(``runs/release_2_1.rst``). The slack, scan, power and drop figures are that
layout's. The ``conv_clk`` output timing and the pad figures were measured on
release 1.0 and not measured again. The sections on releases 1.1, 1.2 and 2.1
list what each changed.


Pad ring
--------

The die is 2.954 mm a side and has 81 pads, 61 of them for signals, each on a
bond pad of 70 x 70 um. They are bonded to an 88-lead ceramic quad flat pack
with 22 leads a side, and the leads without a pad are left unconnected on the
board. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. The pinout
is inherited from the previous part. `Sourwood-DMT pad list <pad_list.rst>`_
gives every pad with its lead, position, cell and bond pad centre. It is
written from the final layout by ``make pad-list`` (``flow/pad_list.py``), and
``make pad-list-check`` fails when it no longer matches the layout.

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
side. The board must supply every pair, because the static drop limit of
36 mV per core rail was planned with all pads as sources. The chip has no
power domains and no power switches. Every signal pin swings between IOVSS
and IOVDD, so the converter, the host and the ring partners must use 3.3 V
levels.

Drop and electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 2.1 come from the sign-off power and IR checks of the release run of 883d15f over the
three windows of its configurations, and from
``make em-check``, which reads the currents of each IR analysis against the DC limits of the technology LEF
(`Release runs of 2.1 <../runs/release_2_1.rst>`_). Power is taken at the typical corner. Release 2.0 took
37.2, 42.8 and 67.8 mW over the same windows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Workload
     - Update on (echo run)
     - Memory self-test
   * - Power
     - 23.9 mW
     - 32.5 mW
     - 53.4 mW
   * - Static drop, VDD (limit 36 mV)
     - 1.75 mV
     - 2.39 mV
     - 3.55 mV
   * - Static drop, VSS (limit 36 mV)
     - 1.37 mV
     - 1.82 mV
     - 2.83 mV
   * - Worst current density, VDD and VSS
     - 0.136 of the limit (Metal1 of VDD)
     - 0.191 of the limit (Metal1 of VDD)
     - 0.297 of the limit (Metal1 of VDD)

IOVDD and IOVSS were not analysed.


Power-up and reset
------------------

``rst_n`` is asynchronous and active low, and resets the whole chip.
``test_mode`` and ``scan_en`` are held low on the board in normal operation.
At power-up:

1. Hold ``rst_n`` low while the supplies come up and until ``clk``, ``hclk``
   and ``rck`` run. Outputs may be unknown while ``rst_n`` is low and before
   the first clock edge.
2. Release ``rst_n``. Its release is synchronized in each domain, so every
   domain leaves reset two edges of its own clock later, and the ``hclk``
   side waits for the ``clk`` side. The datapath is then idle, the tables read
   0 after their 256-cycle clear, the DAC sends mid-scale and the ring output
   shows 128 ``rck`` cycles of idle before the first forwarded frame.
   ``conv_clk`` is low during reset, and its first rising edge comes on the
   third ``clk`` edge after the release.
3. Software reads ``ID`` (0x5D7A) and ``ECHO_TAPS`` (16) over the ring,
   writes the bit tables, canceller coefficients, TEQ taps, scale masks and
   step sizes, and then sets ``RX_OFFSET`` and ``CTRL.run``, ``lms_en`` and
   ``xt_en``.

The first symbol jobs start at the next symbol boundary of both modes after
``run`` is set. A reset of the ``clk`` or ``hclk`` domain alone is written
through the ring register RESET at 0xFF00 and is held while its bit is 1. A
reset of the ``clk`` domain also holds the host side, so the host sees both
directions stop. The outcome of each reset is in `Sourwood-DMT interface
<interface.rst>`_ (Resets).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 115 MHz (8.695 ns)
     - Board oscillator
   * - ``hclk``
     - 25 MHz (40 ns)
     - Host
   * - ``rck``
     - 10 MHz (100 ns)
     - Ring master, which clocks every chip on the ring
   * - ``conv_clk``
     - 4.79 MHz (208.7 ns)
     - Output, ``clk`` divided by 24, high for 12 ``clk`` cycles and low
       for 12

The three input clocks are asynchronous to each other. The constraints give
each of them a 50% duty cycle and no jitter term of its own. Jitter and skew
are covered by a clock uncertainty of 260 ps for setup and 50 ps for hold on
every clock, so the jitter of a board source must stay inside that. A source
whose duty cycle departs from 50% must be checked against the minimum pulse
widths in the Liberty. At 115 MHz the routed layout has
+0.194 ns of setup slack at the slow corner (+0.087 ns with the metal fill) and
+0.089 ns of hold slack at the fast corner.

``conv_clk`` comes from a divider register on ``clk`` and is forwarded
through its own output pad, so it carries the jitter of ``clk``. Into 10 pF
its rising edge leaves 3.49 ns (fast corner) to
9.72 ns (slow corner) after the rising edge of ``clk`` at
the pins. The ADC and the DAC must be clocked from ``conv_clk`` as it leaves
the chip, since the converter budgets are taken against it at the pin.


Board timing
------------

Every budget is at the pin, against the rising edge of the clock named. Every
output is timed into 10 pF, and every input is driven by the equivalent of
sg13g2_buf_4. The figures of each port in both modes are in `Sourwood-DMT pad
list <pad_list.rst>`_ (Board timing), and the protocols in `Sourwood-DMT
interface <interface.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Ports
     - Clock
     - Budget
   * - ``adc_data[13:0]``, ``adc_mode``
     - ``conv_clk``
     - Valid from 95 ns after the edge until the next edge. Captured 16
       ``clk`` cycles (139 ns) after the edge, which leaves 44 ns
   * - ``dac_data[13:0]``, ``dac_mode``
     - ``conv_clk``
     - Change 2 ``clk`` cycles after the edge and are valid 105 ns before the
       next edge (about 80 ns to spare), then hold until 2 ``clk`` cycles
       after it
   * - ``host_tx_data[7:0]``, ``host_tx_valid``, ``host_rx_ready``
     - ``hclk``
     - Arrive up to 18 ns after the edge, held 2 ns after it
   * - ``host_rx_data[7:0]``, ``host_rx_valid``, ``host_tx_ready``
     - ``hclk``
     - Valid 12 ns after the edge (output delay 28 ns)
   * - ``ring_in_data``, ``ring_in_frame``
     - ``rck``
     - Arrive up to 45 ns after the edge
   * - ``ring_out_data``, ``ring_out_frame``
     - ``rck``
     - Output delay 50 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - none
     - Asynchronous or static

The ring is a daisy chain. ``ring_out_data`` and ``ring_out_frame`` of this
chip go to the ring inputs of the next chip. Each chip on the ring adds 128
``rck`` cycles of delay, and a frame reaches this chip with hop 0 after it has
passed the chips ahead of it.


Scan test
---------

For test ``test_mode`` is high for the whole session. It bypasses the five
reset synchronizers, so ``rst_n`` drives every flop reset directly, and it
puts the end of each chain on its ``host_rx_data`` pad through the scan
multiplexers. ``scan_en`` high selects the scan inputs and holds every clock
gate open. During the shift the tester drives ``clk``, ``hclk`` and ``rck``
with one 25 MHz waveform, the shift rate that the constraints of mode
``shift`` time. Inputs may change up to 18 ns after the rising edge and must
hold 2 ns, and outputs are valid 12 ns after it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Chains
     - 8, chain i in on ``host_tx_data[i]`` and out on ``host_rx_data[i]``
   * - Scan flops
     - 8,679, every one on a chain (table below)
   * - Lockup latches
     - 6 (sg13g2_dllrq_1)
   * - Shift slack, setup at slow and hold at fast
     - +1.565 ns and +0.089 ns
   * - Shift through every chain of the final netlist
     - 8 of 8 chains pass, 2296 shift cycles of 40 ns for the whole check

.. list-table:: Chains of the final netlist, from ``make scan-shift``
   :header-rows: 1
   :widths: 12 16 20 20 32

   * - Chain
     - Flops
     - Lockup latches
     - Inversions
     - Shift cycles to unload
   * - 0
     - 1,085
     - 1
     - 10
     - 1,085
   * - 1
     - 1,085
     - 0
     - 38
     - 1,085
   * - 2
     - 1,085
     - 0
     - 22
     - 1,085
   * - 3
     - 1,085
     - 1
     - 2
     - 1,085
   * - 4
     - 1,084
     - 1
     - 4
     - 1,084
   * - 5
     - 1,085
     - 1
     - 6
     - 1,085
   * - 6
     - 1,085
     - 1
     - 8
     - 1,085
   * - 7
     - 1,085
     - 1
     - 6
     - 1,085

``rst_n`` is held low for at least 4 test clocks at the start of the session,
with both test pins high, which resets every scan flop. It is then held high
for every shift and capture, because a low level resets every scan flop at
once. A lockup latch sits wherever a chain passes from one clock tree to
another, and is transparent while the clock of the flop ahead of it is low.
It adds no shift cycle, so a chain takes as many cycles as it has flops.
Where the inversions along a chain are even, a bit leaves the chain as it
entered.

Capture
~~~~~~~

A stuck-at pattern is a shift, one capture cycle and a shift out, which
overlaps the shift of the next pattern. In the capture cycle ``scan_en`` is
low and exactly one of ``clk``, ``hclk`` and ``rck`` pulses once. The other
two stay low for the whole cycle, as a pattern generator treats the three
clock domains, which are asynchronous in function. The sequence is timed in
mode ``capture`` (``constraints/sourwood_capture.sdc``), with edges at the
start of each 40 ns tester cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Step
     - Pin
     - Level or edge
   * - Shift
     - ``scan_en``
     - high
   * - Shift
     - ``clk``, ``hclk``, ``rck``
     - one rising edge a cycle on all three, high for 20 ns
   * - Shift
     - ``host_tx_data``
     - next scan bit, 2 to 18 ns after each rising edge
   * - Shift
     - ``host_rx_data``
     - strobed from 12 ns after a rising edge up to the next one
   * - Capture
     - ``scan_en``
     - falls 2 to 18 ns after the last shift edge
   * - Capture
     - other inputs
     - the pattern's values, 2 to 18 ns after the last shift edge, held
       until 2 ns after the capture edge
   * - Capture
     - the capture clock
     - one rising edge, one cycle after the last shift edge
   * - Capture
     - the two other clocks
     - low for the whole cycle
   * - Shift out
     - ``scan_en``
     - rises 2 to 18 ns after the capture edge
   * - Shift out
     - ``host_rx_data``
     - first bit of each chain strobed from 12 ns after the capture edge
   * - Shift out
     - ``clk``, ``hclk``, ``rck``
     - all three resume one cycle after the capture edge

``test_mode`` stays high and ``rst_n`` high through the capture. The clock
gates follow their functional enables while ``scan_en`` is low, so a
register behind a closed gate keeps its shifted value. A path between two
clock domains is launched by the last shift edge and captured one tester
cycle later, and no two clocks capture on one edge, so mode ``capture``
times those paths for setup over one cycle and has no same-edge hold check
between clocks. Pulsing two clocks in one capture would turn every crossing
into such a hold check, which the layout is not built for.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Capture clock
     - Scan flops that capture
     - Of which unknown
     - Known response
   * - ``clk``
     - 7,054
     - 576
     - 6,478
   * - ``hclk``
     - 172
     - 0
     - 172
   * - ``rck``
     - 351
     - 0
     - 351

The SRAMs are not loaded by a pattern, and their clock pulses with ``clk``
through the shift, so the read data registers of the SRAM wrappers capture
an unknown value and must be masked in every pattern. These are the 576
registers ``u_core.u_bit_ram[01].rdata[*]`` (32 bits each),
``u_core.u_rx_buf[01].rdata[*]`` and ``u_core.u_tx_buf[01].rdata[*]`` (64
bits each), ``u_core.u_tap_ram[0-3].a_rdata[*]`` (32 bits each) and
``u_core.u_xtalk_feq.u_coef_ram[01].rdata[*]`` (64 bits each). A high
``scan_en`` keeps their unknowns from spreading during the shift out. Every
other scan flop captures the value that the logic computes from the shifted
state, and ``make capture`` checks that on the final netlist.

Memory self-test
----------------

From release 2.0 the twelve SRAMs are tested by the on-chip memory self-test,
run from the register ring with ``test_mode`` low and no pad of its own. The
tester runs ``clk`` at 115 MHz, since the test is at speed, and the ring on
``rck`` as in function. The registers and every outcome are specified in
`Sourwood-DMT interface <interface.rst>`_ (Memory self-test).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - ``rst_n`` low, then high with ``test_mode`` and ``scan_en`` low, and
       ``clk``, ``hclk`` and ``rck`` running
   * - 2
     - Wait at least 300 ``clk`` cycles (2.6 us) for the clear sweeps that
       follow the reset, or read ``MEMTEST_STATUS`` until a start is
       accepted
   * - 3
     - Write 1 to ``MEMTEST_CTRL`` (0x000A). Status 0 means the test has
       started, status 1 that it was refused (``CTRL.run`` set or a sweep
       running)
   * - 4
     - Wait 17,696 ``clk`` cycles (153.9 us), or read ``MEMTEST_STATUS``
       (0x000B) until done (bit 1) is set
   * - 5
     - Read ``MEMTEST_STATUS``: pass (bit 2) set means every memory passed
       on every port. Otherwise bits 16 to 27 give the failing memories, and
       ``MEMTEST_FAIL`` (0x000C) the first failure
   * - 6
     - Load the tables again before the modem is started, since the test
       leaves them cleared

The memory numbers of the fail bits are those of the interface note: 0 to 3
the tap memories, 4 and 5 the receive buffers, 6 and 7 the transmit buffers,
8 and 9 the canceller coefficients, 10 and 11 the bit tables. A failure on
port B can only be at a tap memory. The test checks each array, its decoder,
its bit masks and its read path through the BIST pins. The functional
address, data and control inputs of the macros are observed by neither the
memory test nor a scan capture.

Notch
-----

The south-west corner of the core is a square notch of 912.00 x 910.98 um,
from (360.00, 362.88) to (1272.00, 1273.86) um, kept for the converter front
end of the next revision. It holds no cell, signal wire or supply wire. A
placement blockage and routing blockages on Metal1 to TopMetal1 cover it, and
``make floorplan-check`` and ``make final-check`` fail on anything inside it.
The GDS fills it with unconnected density fill only. Positions 0 to 8 of the
west and south sides face the notch and carry the side's I/O supply pair and
converter pads, whose signals run in the gap between the pad ring and the
core. The derivation of its size is in `Floorplan, pad ring, power grid and
placement <units/floorplan.rst>`_ (Core and die).


Hand-off views
--------------

``make handoff`` builds every view from the checkout into ``build/handoff/``,
and none of them is committed. The Liberty and the SPEF belong to the
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Holds
     - Leaves out
   * - ``sourwood.gds``
     - Cells, SRAMs, pads and bond pads merged with the routing, metal and
       front-end fill to the kit's density rules, and the kit's seal ring at
       the die edge. Top cell ``sourwood``
     - Nothing of the layout
   * - ``sourwood.lef``
     - Abstract of the die, 2954 x 2954 um. Each port is a pin on its bond
       pad, signals on TopMetal1 and supplies on TopMetal2, and the core
       supplies also on their top-metal straps. Obstructions over the die on
       every metal
     - Cells and wires
   * - ``sourwood_slow.lib``, ``sourwood_typ.lib``, ``sourwood_fast.lib``
     - Timing model of each corner, written from the routed layout with that
       corner's SPEF and the functional constraints, one session a corner.
       Setup and hold of each input, clock to output delays early and late,
       clock pin limits and insertion delays, pin capacitances
     - Path exceptions given with ``-through`` or ``-to``, the test modes,
       power, and the on-chip variation derates of the delays
   * - ``sourwood.v``
     - Final netlist with every placed instance, fill, antenna diodes, pads
       and bond pads included
     - Supply ports
   * - ``sourwood_slow.spef``, ``sourwood_typ.spef``, ``sourwood_fast.spef``
     - Extraction of the final DEF with the kit's rules. Typical as extracted,
       slow and fast with the capacitance scaled by 1.12 and 0.88
     - Metal fill, the nets between ports, pads and bond pads, which have no
       routed metal, and unconnected SRAM outputs
   * - ``sourwood_func.sdc``, ``sourwood_shift.sdc``, ``sourwood_capture.sdc``
     - The constraints of the three modes
     -
   * - ``timing/``
     - Flat timing reports of the three modes at slow and fast (summary,
       worst paths, electrical), and the capture paths by clock
     -
   * - ``bus_plan.rst``
     - Every bus over 1 mm with its width, stations, layers, repeaters and
       worst routed slack
     -
   * - ``pad_list.rst``
     - `Sourwood-DMT pad list <pad_list.rst>`_
     -

Each timing model is written in a session with only its corner loaded,
because with several corners loaded the fast model takes the slow corner's
clock to output delays. The model times the ADC inputs and the DAC outputs
against ``clk`` at its pin, since ``conv_clk`` is made inside the chip, and
gives ``conv_clk`` itself as a clock to output delay from ``clk``. Its delays
come without the on-chip variation derates, which the integrating design's
constraints apply to them as to any cell, while its setup and hold values
already carry them. Because it leaves out exceptions given with ``-through``
or ``-to``, it can be tighter than the flat timing. The voltage map of each
model gives IOVDD the core voltage of its corner. The I/O levels are those
of the supply table above.

The netlist has no supply ports and shows no supply connection. The supply
pad cells are left unconnected, and the bond pads of the supplies are tied to
constants. The SRAM macros appear under these paths:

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

The flat reports time each mode and corner in a session of its own, so the
DAC paths take the latency of ``conv_clk`` from their own corner. The SPEF and
the flat reports leave out the metal fill, which the sign-off extraction does
not see either. ``make fill-timing`` times every mode again with the fill as
a grounded net and gives the change in ``build/fill/fill_timing.txt`` (func
setup at slow 0.107 ns less, hold at fast 0.005 ns more on the layout of
883d15f). The
electrical reports list all 28 output pads against the pad library's limits
of 2.1 pF and 1.2 ns at the slow corner, because the 10 pF board load is above
them. The output slew into 10 pF is 3.75 ns at slow. The pad
tables reach 15 pF, so the delays into 10 pF are characterized and not
extrapolated.


Checks of the views
-------------------

``make handoff-check`` compares each view with the final DEF, its SPEF and
its reports, and fails with exit code 1 on a difference and 2 when it cannot
run (a missing file, a line it cannot read, a missing section). The build
folder is read as it stands, so ``BUILD``, ``HANDOFF_DIR`` and ``LAYOUT_DIR``
can point at a signed-off run, and ``HANDOFF_CHECK_DIR`` takes the outputs.
The report is ``handoff_check.txt`` in that folder.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - View
     - Compared with the layout
     - Passes when
   * - LEF
     - Macro size against the die, pins against the DEF's top-level pins by
       name, direction and use, every LEF pin shape against the DEF shapes of
       its pin
     - Equal, and every shape lies on a DEF shape of the same layer
   * - Liberty ports
     - Every port of the DEF at each corner, supplies as power and ground
       pins, and the nominal voltages of the three corners
     - Same ports and directions, voltage rising from slow to fast
   * - Liberty arcs
     - At slow and fast, setup and hold of ``adc_data[13]``,
       ``host_tx_data[0]`` and ``ring_in_data``, and the early and late
       clock to output delays of ``dac_data[13]``, ``host_rx_data[0]``,
       ``ring_out_data`` and ``conv_clk``, rising and falling, against the
       same port paths timed flat on the routed layout
     - Within 15 ps plus 0.2% of the flat figure
   * - Netlist
     - Top ports and directions, and every instance of the DEF by name and
       master. Fill, decap, antenna diodes, I/O fillers and corner cells may
       be missing
     - Equal
   * - SPEF
     - Design name of each corner, a D_NET for every routed signal net of the
       DEF and none for another net, total capacitance with the file's unit
     - Equal, capacitance falling from slow over typical to fast
   * - GDS
     - Top cell, extent against the die, seal ring on EdgeSeal.drawing (39/0)
       and EdgeSeal.boundary (39/4)
     - One top cell ``sourwood``, extent and boundary equal to the die
   * - Copies
     - The SDC files of ``func``, ``shift`` and ``capture``, the bus plan,
       the pad list and the flat reports of every mode against their sources
     - Byte for byte equal

The flat paths are timed in one OpenROAD session a corner, on the same SPEF
and SDC as the model of that corner. From each path we leave out the delay of
the board driver at the data and clock ports, because the model starts at
the ports and takes their slews as its table index, and we read the model's
table at the slews and load of the flat path. Its clock to output delays are
multiplied by the SDC's derates before they are compared. The tolerance
covers the interpolation between the table points, which is largest on the
steep falling setup and hold tables, and the bend of the pad delay between
the load points around 10 pF. A model written at the wrong corner or from
the wrong SPEF misses by far more. On the views of
5f7b1c2 every check passes, and the worst arc differs from flat
timing by 6.8 ps.

``make handoff-check-selftest`` runs the check on four copies of the views,
each linked file by file with one fault, and passes only when the check fails
on each: a LEF without the pin ``ring_out_data`` (exit 1), the fast Liberty in
place of the slow one (exit 1 on the arcs), a missing fast Liberty (exit 2)
and flat reports without the summary of mode ``capture`` (exit 2).


Release 1.1
-----------

Release 1.1 keeps the placement, the pins and the outline of 1.0. Only the
cells listed below are new, and no released cell moved. The sign-off of 1.1
holds this against the 1.0 database (``[frozen]`` in
``signoff/sourwood_1p1.toml`` of the release commit bd0e0e9).

- ``REVISION`` at the ring-local address 0xFF01 reads 0x11 with status 0 in
  any state of the ``clk`` and ``hclk`` domains. Release 1.0 answers the same
  read with status 1 and data 0, so software tells the releases apart by the
  status alone (`Sourwood-DMT interface <interface.rst>`_, Registers).
- Each bit of ``REVISION`` comes from one of a pair of tie cells,
  ``u_core.u_ring_port.u_revision.g_bit[N].u_high`` and ``.u_low``, placed
  beside ``ring_port``. The unused cell of each pair has its output open. A
  metal-only change moves the net of bit N from one cell of its pair to the
  other, and a change from 0x11 to 0x12 moves two connections.
- ``conv_clk`` leaves the divider register through a clock buffer
  (``eco_conv_clk_buffer``, sg13g2_buf_8) beside it and a repeater
  (``eco_conv_clk_repeater``) halfway to the south pad, in place of two
  small inverters. The edges at the pin come earlier than in 1.0, and the
  converter budgets are taken against the pin as before.
- 66 groups of spare cells lie on a staggered grid over the logic, for
  metal-only fixes. `Spare cells <spare_cells.rst>`_ lists the mix and the
  place of every group.

.. list-table:: ``conv_clk`` at the pad, 10 pF board load
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.0 slow
     - 1.1 slow
     - 1.0 fast
     - 1.1 fast
   * - Slew at the pad input, rise / fall (ns)
     - 0.775 / 0.700
     - 0.223 / 0.213
     - 0.310 / 0.283
     - 0.136 / 0.139
   * - Rising edge at the pin after ``clk`` at its pad (ns)
     - 10.010
     - 7.966
     - 4.005
     - 3.436
   * - Rise minus fall at the pin (ns)
     - 0.703
     - 0.304
     - 0.482
     - 0.375

The remaining rise-to-fall difference is that of the output pad into 10 pF.

The hand-off views of 1.1 were built in its release commit by
``make eco-handoff``, with the same names and contents as those of 1.0
above.


Release 1.2
-----------

Release 1.2 is the layout of release 1.1, unchanged, with ``REVISION`` still
reading 0x11. It adds mode ``capture`` to the constraints and to the hand-off
views (``sourwood_capture.sdc``, and the flat reports and capture paths of
that mode in ``timing/``), and the capture protocol of Scan test above. A
board sees no change. ``make handoff`` builds the views in
``build/handoff/``, from the 1.1 layout that make rebuilds in the checkout of
bd0e0e9 and takes into ``build/layout/``.

The kit's extra DRC rules were run once on this layout. They find TopVia2
under the pad opening of each of the 12 core supply pads (recommended rules
Pad.kR and Pad.gR), where the core ring's TopMetal1 and TopMetal2 meet over
the bond pad. Every release so far has these arrays. The package assembly
should know of them until a later layout moves them out of the opening.


Release 2.1
-----------

Release 2.1 keeps the pins, the pin timing, the register map, the outline,
the pad ring, the notch and the memory self-test of 2.0, and ``REVISION``
reads 0x21. It also mends the pairing of the symbol jobs and the converter
port (`Sourwood-DMT interface <interface.rst>`_, Symbol stream, Mode flag and
Receive alignment): a job takes the two modes' swaps of one boundary, every
launch after a realign sends the word of its own index, a receive half is
handed over only once 512 points have been written into it, and after
``rst_n`` mode 0 makes the first transmit read and leads mode 1 by one
converter period. The
layout is new: the cells moved, the eight scan chains were stitched again
(Scan test, above) and the hand-off views must be taken again from
``make handoff``.
The chip takes 23.9 mW on the workload instead of 37.2 mW (Drop and
electromigration, above), because rarely changing register banks now sit behind
clock gates. The gates are held open by ``scan_en`` in ``shift``, so the scan
protocol is unchanged.

The six core supply pads (``sg13g2_IOPadVdd``) feed the TopMetal1 core supply
rail of the pad ring through TopVia2 arrays of their own, and the core ring's
TopMetal2 straps land on that rail with TopVia2 arrays over other pad cells
and fillers; no TopVia2 of the layout's own lies over the supply pads' pins.
The layouts of
releases 1.0 to 2.0 still place a TopVia2 array of the ring over each of
these pins, at the same points as the 2.1 layout of 5384084, on which the
kit's DRC deck with the pad cells drawn finds TV2.a and TV2.b inside the six
cells (`runs/pad_drc_2p1.rst <../runs/pad_drc_2p1.rst>`_). A chip that takes
the GDS of one of those releases should expect these markers.
Every bond pad holds the 144 TopVia2 cuts of the kit's own bond pad cell
under its opening (recommended rule Pad.kR).

The core ring's TopMetal2 pieces (south, north and along the notch) are
5 um apart and 1 um from the rows, as the kit's recommended rule TM2.bR asks
beside lines wider than 5 um; its TopMetal1 pieces (west, east and along the
notch) are 2 um apart and 4 um from the rows, and the outer wire of every
side lies 26 um from the rows, as in 2.0. The layouts of releases 1.0 to 2.0
run their TopMetal2 pairs 2 um apart over 952 to 2,262 um, three places that
the kit's deck does not report (`runs/wide_space_2p1.rst
<../runs/wide_space_2p1.rst>`_); a chip that takes the GDS of one of those
releases should expect these markers from a checker that reports them.
