# Sourwood-DMT

Sourwood-DMT is a two-mode DMT telemetry modem for wireline logging cables,
built as one flat chip in IHP SG13G2 with a pad ring and clocked at 115 MHz.
Both modes run full duplex with 512-point symbols, a 32-sample prefix and up
to 10 bits per tone, through an echo canceller and equalizer per mode, one
FFT engine for both, a per-tone 2x2 crosstalk canceller and a mapper and
demapper. Twelve SRAMs sit in an L-shaped core whose south-west corner is
kept free for the converter front end of the next revision.

![Placed layout at ECHO_TAPS 16](runs/layout.png)

**The chip is not signed off.** A first routed, filled and sealed layout
exists (flow e2333d3 on the RTL of 624ff33) and meets functional timing at
every corner, but shift-mode hold, six slews, the grid, two routing items and
DRC and LVS are still open, and the layout has not been rebuilt on the RTL
since 4d2db6a. The RTL is not frozen yet, so the outline is not fixed either.
Every open item stands in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run or check | Commit |
|---|---|---|---|---|
| Setup slack at slow, extracted parasitics | 0 ns or more | func +1.081 ns on the first routed layout; shift passes setup | [runs/route_first.rst](runs/route_first.rst) | 624ff33, flow e2333d3 |
| Hold slack at slow and fast, extracted parasitics | 0 ns or more | func +0.350 ns at fast; shift -0.510 ns at slow on 91 endpoints between clocks timed together | [runs/route_first.rst](runs/route_first.rst) | 624ff33, flow e2333d3 |
| Residual latency, RTL | 9 cycles or fewer | 6 at ECHO_TAPS 16, 24 and 28 | sign-off bench check (`workload`) and `make taps`, [doc/verification.rst](doc/verification.rst) | 624ff33 |
| Residual latency, netlist | 9 cycles or fewer | not yet run (gate-level bench pending) | [signoff/pending](signoff/pending) | |
| Symbol interval per mode, RTL | 26,112 cycles or fewer | 26,112 | sign-off bench check (`workload`) | 624ff33 |
| Symbol interval per mode, netlist | 26,112 cycles or fewer | not yet run (gate-level bench pending) | [signoff/pending](signoff/pending) | |
| Bus plan for every bus over 1 mm | all listed | not yet written (needs a routed layout) | | |
| Static IR drop per rail | 36 mV or less | VDD 2.27 mV; VSS not analysed (cut-off filler pins) | [runs/power_ir_first.rst](runs/power_ir_first.rst) | 624ff33, flow e2333d3 |
| Notch free of cells and wires | nothing inside | placed design passes, routed layout not yet checked | `make floorplan-check`, [runs/placed_taps16.rst](runs/placed_taps16.rst) | 624ff33, flow 98285f3 |
| Utilization of the L | 52% at RTL freeze | 57.3% (outline not yet recomputed) | [runs/placed_taps16.rst](runs/placed_taps16.rst) | 624ff33, flow 98285f3 |
| Scan chains | 8, within 10% of each other | 947 to 948 flops, 6 lockup latches | [runs/placed_taps16.rst](runs/placed_taps16.rst) | 624ff33, flow 98285f3 |
| Scan shift through every chain | every chain passes | 8 of 8 on the placed netlist; a swapped copy fails | `make scan-shift`, [runs/ci_e2333d3.rst](runs/ci_e2333d3.rst) | e2333d3 |
| Power on the workload | recorded | 33.1 mW | [runs/power_ir_first.rst](runs/power_ir_first.rst) | 624ff33, flow e2333d3 |
| Cells after synthesis | about 32,000 (estimate), size check 1.5 x 64,000 | 45,667 at ECHO_TAPS 16 | [runs/synth_echo_taps.rst](runs/synth_echo_taps.rst) | 624ff33 |
| Testbench on the RTL | every run passes | 10 of 10 runs, 15 of 15 bench items | CI on a clean checkout, [runs/ci_e2333d3.rst](runs/ci_e2333d3.rst) | e2333d3 |
| No control output unknown after reset | four-state run passes | passes, and the patched copy fails | `make xcheck`, [doc/verification.rst](doc/verification.rst) | 975f09a |
| Mutants caught | 85% of all, 70% of control | 26 of 30 and 18 of 20 | CI on a clean checkout, [runs/ci_e2333d3.rst](runs/ci_e2333d3.rst) | e2333d3 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.1% of branches | CI on a clean checkout, [runs/ci_e2333d3.rst](runs/ci_e2333d3.rst) | e2333d3 |
| Placed netlist equal to the RTL | equivalent | equivalent | CI on a clean checkout, [runs/ci_e2333d3.rst](runs/ci_e2333d3.rst) | e2333d3 |
| Early sign-off on the placed DEF | pass | pass | CI on a clean checkout, [runs/ci_e2333d3.rst](runs/ci_e2333d3.rst) | e2333d3 |
| Clock-domain crossings | sign-off check passes | 10 of 11 items on a placed dry run, reset item failed. The kept reset bypasses answer it, not rerun since | [runs/placed_dry_run.rst](runs/placed_dry_run.rst) | 95eae46+ |
| DRC and LVS | no error | not yet run; the first GDS is under the density minimum on four layers | [signoff/pending](signoff/pending) | |

A `+` after a commit marks a run on a working tree with changes on top of
that commit, as [runs/runs.csv](runs/runs.csv) records it. Every run is
listed there.

## Building and testing

The test command, as CI runs it from [.ci/run](.ci/run), is:

    make ci

It runs RTL lint, the sign-off checks of the lock, the design, the testbench,
coverage and the mutants, synthesis, the layout through detailed placement, the
equivalence check of the placed netlist against the RTL, the early sign-off
checks on the placed DEF, the floorplan check and the scan shift
simulation. It ends with a count of
passed and failed steps and takes about 15 minutes (runs/ci_e2333d3.rst).

The full run is:

    make signoff

It empties `build/`, rebuilds the layout to GDS, runs the project's own
checks (`unit`, `taps`, `xcheck`, `floorplan-check`) and then the sign-off
command, and lists every miss in one go. Today it reports the misses listed in
`signoff/pending`.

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

Required tools:

- `signoff`, the sign-off command, configured in [signoff/](signoff/),
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions and the steps they run are listed in
  [tools/README.rst](tools/README.rst),
- OpenROAD (layout picture), Verilator, GNU make and Python 3,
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
| `signoff/` | Sign-off configuration, locked limits and pending misses |
| `doc/` | Plan, interface, integration notes, design review, verification and unit notes |
| `runs/` | Run table, run records and the layout picture |

The documents start with [doc/plan.rst](doc/plan.rst). What is seen at the
pins and through the register ring is specified in
[doc/interface.rst](doc/interface.rst), and the board view is in
[doc/integration.rst](doc/integration.rst).

## Status

Closed:

- RTL of every unit at full size, each unit bench against its model,
- ECHO_TAPS sized at 16 after synthesis at 16, 24 and 28,
- the ten testbench runs, the residual latency and the symbol interval on
  the RTL, the workload at 24 and 28 taps and the four-state check,
- mutants (26 of 30, 18 of 20) and coverage (99.2% of lines, 98.1% of
  branches), both in CI,
- constraints for both modes, with the early sign-off checks passing on the
  placed DEF,
- floorplan, pad ring, grid, placement and scan stitch through detailed
  placement, with the floorplan check and the scan shift through all eight
  chains passing,
- equivalence of the placed netlist with the RTL,
- a first clock tree, route, fill, seal ring and GDS merge
  ([runs/route_first.rst](runs/route_first.rst)), meeting functional setup
  and hold at every corner.

Open:

- shift-mode hold, six slews, the cut-off filler pins above the notch, the
  ring short beside the notch and the port layer over the bond pads,
- fill density, DRC and LVS, and the full sign-off run in both modes,
- the layout on the RTL since 4d2db6a, the RTL freeze and the outline
  recomputed from the measured areas (52% of the L needs a core of about
  2.234 mm, see [doc/plan.rst](doc/plan.rst)),
- the testbench on the netlist, the crossing check after the kept reset
  bypasses, the bus plan, the electromigration check, the flat timing
  reports and the LEF, Liberty and SPEF views,
- the cell count, which is about 1.4 times the estimate of 32,000.

Every sign-off item that has not passed yet stands in
[signoff/pending](signoff/pending) with its figure or reason.
