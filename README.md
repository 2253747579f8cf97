# Sourwood-DMT

Sourwood-DMT is a two-mode DMT telemetry modem for wireline logging cables,
built as one flat chip in IHP SG13G2 with a pad ring and clocked at 115 MHz.
Both modes run full duplex with 512-point symbols, a 32-sample prefix and up
to 10 bits per tone, through an echo canceller and equalizer per mode, one
FFT engine for both, a per-tone 2x2 crosstalk canceller and a mapper and
demapper. Twelve SRAMs sit in an L-shaped core whose south-west corner is
kept free for the converter front end of the next revision.

![Routed layout of c368cb1](runs/layout.png)

**The chip is signed off.** A whole `make signoff` run from an empty build
folder on 70f8a46 ended `SIGNOFF PASS` (30 checks passed, four not
applicable), and every own check of the project passed
([runs/signoff_full.rst](runs/signoff_full.rst)). The RTL is frozen at
4d2db6a, and the outline was fixed then at 52% utilization of the L (die
2954 um). Nothing is pending.

## Targets and results

Figures come from the whole sign-off run on 70f8a46 (RTL 4d2db6a,
[runs/signoff_full.rst](runs/signoff_full.rst)), unless the row says otherwise.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| Setup slack, extracted parasitics, 5% OCV | 0 ns or more | func +0.465 ns at slow; shift +1.524 ns | sign-off `slack` |
| Hold slack, extracted parasitics | 0 ns or more | func +0.061 ns at fast; shift +0.061 ns | sign-off `slack` |
| Residual latency, RTL | 9 cycles or fewer | 6 at ECHO_TAPS 16, 24 and 28 | sign-off `bench` (`workload`) and `make taps` |
| Residual latency, netlist | 9 cycles or fewer | 6 on the synthesized and final netlists | sign-off `gatesim`, [doc/verification.rst](doc/verification.rst) |
| Symbol interval per mode, RTL and netlist | 26,112 cycles or fewer | 26,112 | sign-off `bench` and `gatesim` |
| Bus plan for every bus over 1 mm | all listed, with width, stations, layers, repeaters, routed slack | 49 buses, worst setup +0.753 ns; lane sums one station each | `make bus-plan`, [runs/bus_plan.rst](runs/bus_plan.rst) |
| Static IR drop per rail | 36 mV or less | VDD 2.55 mV, VSS 1.96 mV | sign-off `ir` |
| DC electromigration | within the technology LEF's limits | worst 0.233 of the limit (Metal1, VSS) | `make em-check` |
| Notch free of cells and wires | nothing inside | passes on the placed and final DEF | `make floorplan-check`, `make final-check` |
| Utilization of the L | 52% at RTL freeze | 52.0% placed, 53.1% routed | `make floorplan-check`, [doc/units/floorplan.rst](doc/units/floorplan.rst) |
| Scan chains | 8, within 10% of each other | 947 to 948 flops, 6 lockup latches | `make final-check` |
| Scan shift through every chain | every chain passes | 8 of 8 on the final netlist; a swapped copy fails | `make scan-shift` |
| Power on the workload | recorded | 33.6 mW (clock 8.5 mW) | sign-off `power` |
| Cells after synthesis | about 32,000 (estimate), size check 1.5 x 64,000 | 45,754 at ECHO_TAPS 16 | sign-off `size` |
| Testbench, mutants, coverage | every run; 85% and 70%; 90% | 10 of 10; 26 of 30 and 18 of 20; 99.2% lines, 98.2% branches | sign-off `bench`, `mutants`, `coverage`, also in CI ([runs/ci_3a5bdc0.rst](runs/ci_3a5bdc0.rst)) |
| No control output unknown after reset | four-state run passes | passes, and the patched copy fails | `make xcheck` |
| Final netlist equal to the RTL | equivalent | equivalent (sign-off `equiv` and `rtl`) | sign-off `equiv`, `rtl` |
| Clock-domain crossings | sign-off check passes | passes | sign-off `crossings` |
| DRC | no marker | none (the kit's extra rules left out, as at a release) | sign-off `drc` |
| LVS | no error | passes, every pin and port on its net | sign-off `lvs` |

Every run is listed in [runs/runs.csv](runs/runs.csv), with a record in
`runs/` for each run that decided something.

## RTL freeze

The RTL was frozen at 4d2db6a, the last commit that changed `rtl/`. The
outline was then fixed from the measured cell area at 52% of the L: core
2233.92 x 2233.98 um, notch 912.00 x 910.98 um, die 2954 um square. The
derivation is in [doc/units/floorplan.rst](doc/units/floorplan.rst) (Core and
die). A later RTL change needs a reason from a report, a review finding or a
failing test.

## Building and testing

The test command, as CI runs it from [.ci/run](.ci/run), is:

    make ci

It runs RTL lint, the sign-off checks of the lock, the design, the testbench,
coverage and the mutants, synthesis, the layout through detailed placement, the
equivalence check of the placed netlist against the RTL, the early sign-off
checks on the placed DEF, the floorplan check, the scan shift simulation and
the self-tests of the bus plan and electromigration checks. It ends with a
count of passed and failed steps and takes about 10 minutes
(runs/ci_3a5bdc0.rst).

The full run is:

    make signoff

It empties `build/`, rebuilds the layout to GDS and the hand-off views, runs
the sign-off command on every group in both modes and at all three corners,
and then the project's own checks (`unit`, `taps`, `xcheck`,
`floorplan-check`, `final-check`, `scan-shift` on the final netlist,
`bus-plan`, `em-check` and their self-tests). Every miss is listed in one go.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Lint of the RTL in the simulator and in Verilator |
| `make sim` | The ten testbench runs on the RTL |
| `make unit` | The unit benches under `tests/unit/` |
| `make taps` | The workload run at ECHO_TAPS 24 and 28 |
| `make xcheck` | The four-state check after reset |
| `make synth`, `make sizes` | Synthesis, and synthesis at ECHO_TAPS 16, 24 and 28 |
| `make place`, `make picture` | Layout through detailed placement, and its picture |
| `make floorplan-check` | Notch, utilization, pad sides, macros, chains and layers of the placed design |
| `make equivalence`, `make early` | Placed netlist against the RTL, and the early sign-off checks |
| `make route`, `make gds` | Clock tree, routing, ECO and final stages, and the GDS with fill and seal ring |
| `make final-timing` | Flat timing reports of both modes on the final layout |
| `make final-check`, `make final-picture` | Floorplan check and picture of the final layout |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in `build/handoff/` |
| `make scan-shift` | A pattern through every scan chain (`SCAN_NETLIST` picks the netlist) |
| `make bus-plan`, `make em-check` | Bus plan and DC electromigration check of the final layout |

Required tools:

- `signoff`, the sign-off command, configured in [signoff/](signoff/),
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions and the steps they run are listed in
  [tools/README.rst](tools/README.rst),
- OpenROAD (extraction, final timing, pictures), KLayout (GDS merge),
  Verilator, GNU make and Python 3,
- the IHP SG13G2 PDK under `$PDK_ROOT` and its flow platform files under
  `$FLOW_HOME`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file, listed in `design.json` |
| `tb/` | Chip-level testbench and the make includes of `taps` and `xcheck` |
| `model/` | Bit-exact Python models and the case generator |
| `tests/unit/` | Unit benches against the models |
| `tests/cases/` | Test inputs written by the project |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Layout scripts by stage, their settings and the floorplan check |
| `tools/` | Everything that names the team's own tools |
| `signoff/` | Sign-off configuration, locked limits and the project's own checks |
| `doc/` | Plan, interface, integration notes, design review, verification and unit notes |
| `runs/` | Run table, run records and the layout picture |

The documents start with [doc/plan.rst](doc/plan.rst). What is seen at the
pins and through the register ring is specified in
[doc/interface.rst](doc/interface.rst), and the board view is in
[doc/integration.rst](doc/integration.rst).

## Status

Closed:

- RTL of every unit at full size, each unit bench against its model, and
  the RTL freeze at 4d2db6a,
- the ten testbench runs on the RTL and on the synthesized and final
  netlists, with the residual latency (6 cycles) and the symbol interval
  (26,112 cycles) on both, the workload at 24 and 28 taps and the
  four-state check,
- mutants and coverage, both in CI,
- floorplan at 52% of the L, pad ring, grid, placement, scan, clock trees,
  routing, ECO, fill and seal ring,
- the whole sign-off, `SIGNOFF PASS` on 70f8a46, with the bus plan,
  electromigration, floorplan, four-state and scan shift checks passing,
  each with a bad input that fails it,
- hand-off views (`make handoff`): GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC and the flat timing reports; the pad list is in
  [doc/integration.rst](doc/integration.rst).

Known weaknesses, none of which a check fails:

- hold at fast has 0.061 ns to spare, and the ECO repairs slew only,
- timing is extracted without the metal fill, which keeps 0.5 um from the
  signal wires on Metal1 to Metal5,
- the kit's extra DRC rules are left out, as a release run does at this
  size,
- the ADC capture registers sit next to the lanes rather than along the
  west edge, which their 16-cycle path allows,
- the cell count is about 1.4 times the estimate of 32,000.
