# Sourwood-DMT

Sourwood-DMT is a two-mode DMT telemetry modem for wireline logging cables,
built as one flat chip in IHP SG13G2 with a pad ring and clocked at 115 MHz.
Both modes run full duplex with 512-point symbols, a 32-sample prefix and up
to 10 bits per tone, through an echo canceller and equalizer per mode, one
FFT engine for both, a per-tone 2x2 crosstalk canceller and a mapper and
demapper. Twelve SRAMs sit in an L-shaped core whose south-west corner is
kept free for the converter front end of the next revision.

![Floorplan of the signed-off layout: SRAMs, notch, units and pad sides](runs/floorplan.png)

**Release 1.0 is e9c2995, and it is signed off.** The release run, a whole
`make signoff SIGNOFF_FLAGS=--release` from an empty build folder on a clean
clone of e9c2995, ended `SIGNOFF PASS` (30 checks passed, four not
applicable) with the die area held by the locked goal, and every own check of
the project passed ([runs/release.rst](runs/release.rst)). Its figures equal
those of the closure run on 5f7b1c2 ([runs/closure.rst](runs/closure.rst)).
The RTL is frozen at 4d2db6a. Later commits change only records and
documents, and a change to the released design needs a reason from a report,
a review finding or a failing test. One
item stays open with a reason that starts with 'tool:': the sign-off
extraction leaves out the metal fill, so the own check `make fill-timing`
times both modes with the fill in its place, and passes. The routed layout is
in [runs/layout.png](runs/layout.png).

## Targets and results

Figures come from the release run on e9c2995 (RTL 4d2db6a,
[runs/release.rst](runs/release.rst)), which repeated every figure of the
closure run on 5f7b1c2, unless the row says otherwise.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| Setup slack, extracted parasitics, 5% OCV | 0 ns or more | func +0.858 ns at slow; shift +1.730 ns | sign-off `slack` |
| Hold slack, extracted parasitics | 0 ns or more | func +0.114 ns at fast; shift +0.114 ns | sign-off `slack` |
| Slack with the metal fill | 0 ns or more | func setup +0.731 ns at slow, hold +0.122 ns at fast; shift setup +1.134 ns | `make fill-timing` (stands in for the sign-off extraction) |
| Residual latency, RTL | 9 cycles or fewer | 6 at ECHO_TAPS 16, 24 and 28 | sign-off `bench` (`workload`) and `make taps` |
| Residual latency, netlist | 9 cycles or fewer | 6 on the synthesized and final netlists | sign-off `gatesim`, [doc/verification.rst](doc/verification.rst) |
| Symbol interval per mode, RTL and netlist | 26,112 cycles or fewer | 26,112 | sign-off `bench` and `gatesim` |
| Bus plan for every bus over 1 mm | all listed, with width, stations, layers, repeaters, routed slack | 49 buses, none failing; lane sums one station each | `make bus-plan`, [runs/bus_plan.rst](runs/bus_plan.rst) |
| Static IR drop per rail | 36 mV or less | VDD 2.69 mV, VSS 2.07 mV | sign-off `ir` |
| DC electromigration | within the technology LEF's limits | worst 0.173 of the limit (Metal1, VSS) | `make em-check` |
| Die area | 8,726,116 um2 or less (locked goal) | 8,726,116 um2 (2954 um square) | sign-off `goals` |
| Notch free of cells and wires | nothing inside | passes on the placed and final DEF | `make floorplan-check`, `make final-check` |
| Utilization of the L | 52% at RTL freeze | 52.6% placed, 54.3% routed | `make floorplan-check`, [doc/units/floorplan.rst](doc/units/floorplan.rst) |
| Scan chains | 8, within 10% of each other | 947 to 948 flops, 6 lockup latches | `make final-check` |
| Scan shift through every chain | every chain passes | 8 of 8 on the final netlist; a swapped copy fails | `make scan-shift` |
| Clock trees | recorded per clock, mode and corner | clk skew 0.280 ns at slow, SRAM lead 0.51 to 0.58 ns | `make clock-report`, [runs/clock_tree.rst](runs/clock_tree.rst) |
| Power on the workload | recorded | 35.5 mW (clock 10.2 mW) | sign-off `power` |
| Cells after synthesis | about 32,000 (estimate), size check 1.5 x 64,000 | 45,754 at ECHO_TAPS 16 | sign-off `size` |
| Testbench, mutants, coverage | every run; 85% and 70%; 90% | 11 of 11; 27 of 30 and 19 of 20; 99.2% lines, 98.2% branches | sign-off `bench`, `mutants`, `coverage`, also in CI |
| No control output unknown after reset | four-state run passes | passes, and the patched copy fails | `make xcheck` |
| Final netlist equal to the RTL | equivalent | equivalent | sign-off `equiv`, `rtl` |
| Clock-domain crossings | sign-off check passes | passes | sign-off `crossings` |
| Antennas | no violation | none; the 28 output pad nets also pass with the pads' gate area | sign-off `antenna`, `make pad-antenna` |
| DRC | no marker | none (the kit's extra rules left out, as at a release) | sign-off `drc` |
| LVS | no error | passes, every pin and port on its net | sign-off `lvs` |
| Hand-off views against the layout | every view agrees | 7 of 7 views pass | `make handoff-check` |

Every run is listed in [runs/runs.csv](runs/runs.csv), with a record in
`runs/` for each run that decided something. The worst paths are in
[runs/timing_paths.rst](runs/timing_paths.rst).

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

It runs RTL lint and its self-test, the sign-off checks of the lock, the
design, the testbench, coverage and the mutants, synthesis, the layout through
detailed placement, the equivalence check of the placed netlist against the
RTL, the early sign-off checks on the placed DEF, the floorplan check, the scan
shift simulation and the self-tests of the bus plan, electromigration, fill
timing, pad list and clock report checks. It ends with a count of passed and
failed steps, and took 8.9 minutes on a clean clone of e9c2995
([runs/ci_e9c2995.rst](runs/ci_e9c2995.rst)).

The full run is:

    make signoff

It empties `build/`, rebuilds the layout to GDS and the hand-off views, runs
the sign-off command on every group in both modes and at all three corners,
and then the project's own checks (`unit`, `taps`, `xcheck`,
`floorplan-check`, `final-check`, `scan-shift` on the final netlist,
`bus-plan`, `em-check`, `fill-timing`, `pad-antenna`, `pad-list-check`,
`clock-report`, `handoff-check` and their self-tests). Every miss is listed
in one go. `SIGNOFF_FLAGS=--release` runs the sign-off command at the
release bars, and `SIGNOFF_FLAGS=--record` writes its figures into
`runs/signoff.csv`.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Lint of the RTL in the simulator and in Verilator |
| `make lint-selftest` | Lint on four bad cases, each of which must fail |
| `make sim` | The eleven testbench runs on the RTL |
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
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, flat timing reports, bus plan and pad list in `build/handoff/` |
| `make handoff-check` | Each hand-off view against the layout it came from |
| `make pad-list`, `make pad-list-check` | The pad list [doc/pad_list.rst](doc/pad_list.rst) from the final layout, and its comparison with the committed one |
| `make floorplan-picture` | The small floorplan picture of the final layout |
| `make fill-timing` | Both modes timed again with the metal fill of the GDS |
| `make pad-antenna` | Antenna check of the output pad nets with the pads' gate area |
| `make clock-report` | Insertion delay, skew, SRAM lead, levels and buffers of each clock tree |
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
| `runs/` | Run table, run records, sign-off figures and the layout pictures |

The documents start with [doc/plan.rst](doc/plan.rst). What is seen at the
pins and through the register ring is specified in
[doc/interface.rst](doc/interface.rst), the board view and the hand-off views
are in [doc/integration.rst](doc/integration.rst), and every pad is listed in
[doc/pad_list.rst](doc/pad_list.rst).

## Status

Closed:

- RTL of every unit at full size, each unit bench against its model, and
  the RTL freeze at 4d2db6a,
- the eleven testbench runs on the RTL and on the synthesized and final
  netlists, with the residual latency (6 cycles) and the symbol interval
  (26,112 cycles) on both, the workload at 24 and 28 taps and the
  four-state check,
- mutants and coverage, both in CI, with every survivor listed and its
  reason in [doc/verification.rst](doc/verification.rst),
- floorplan at 52% of the L, pad ring, grid, placement, scan, clock trees,
  routing, ECO, fill and seal ring, in the outline that the locked die area
  holds,
- a tie cell at every constant input, with no buffer on a constant net,
  and an antenna diode on every output pad net,
- the whole sign-off, `SIGNOFF PASS` on 5f7b1c2 and at the release bars on
  e9c2995 (release 1.0), with every own check passing, each with a bad input
  that fails it,
- hand-off views (`make handoff`) checked against the layout
  (`make handoff-check`), and the pad list.

Open:

- `fill_timing`, with a 'tool:' reason in [signoff/pending](signoff/pending):
  the sign-off command extracts without the metal fill, which it cannot read
  from the DEF ([runs/closure.rst](runs/closure.rst), Timing with the metal
  fill). The own check `make fill-timing` stands in and passes.

Known weaknesses, none of which a check fails:

- the fill timing grounds the fill, which is pessimistic for setup and
  optimistic for hold; hold is taken without fill, where it is worse,
- the kit's extra DRC rules are left out, as a release run does at this
  size, and the kit's antenna deck was not run on the GDS,
- the ADC capture registers sit next to the lanes rather than along the
  west edge, which their 16-cycle path allows,
- clock power on the workload rose from 8.5 to 10.2 mW, about 1 mW of it
  from the tighter skew bound (which gave 0.3 ns of setup and 0.03 ns of
  hold) and the rest with the new placement,
- the per-load tie cells cost 33,300 um2 of cell area,
- the cell count is about 1.4 times the estimate of 32,000.
