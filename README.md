# Sourwood-DMT

Sourwood-DMT is a two-mode DMT telemetry modem for wireline logging cables,
built as one flat chip in IHP SG13G2 with a pad ring and clocked at 115 MHz.
Both modes run full duplex with 512-point symbols, a 32-sample prefix and up
to 10 bits per tone, through an echo canceller and equalizer per mode, one
FFT engine for both, a per-tone 2x2 crosstalk canceller and a mapper and
demapper. Twelve SRAMs sit in an L-shaped core whose south-west corner is
kept free for the converter front end of the next revision.

![Floorplan of release 1.1: SRAMs, notch, units, spare cell groups and pad sides](runs/floorplan.png)

**Release 1.1 is bd0e0e9.** It is an ECO on the routed database of
release 1.0: a read-only `REVISION` register at the ring-local address 0xFF01
(0x11, its bits from placed tie-cell pairs so that a metal-only change can
set another value), 66 groups of spare cells for metal-only fixes, and a clock
buffer and repeater on the forwarded `conv_clk`. Placement, pins and outline
of 1.0 are kept, and no released cell moved. Its release run, `make signoff SIGNOFF_FLAGS=--release` from an
empty build folder on a fresh clone of bd0e0e9, ended `SIGNOFF PASS` (32
checks passed, `frozen` among them) with every own check passing
([runs/release_1_1.rst](runs/release_1_1.rst)). The ECO and its
figures are in [runs/eco_1p1.rst](runs/eco_1p1.rst), and the integration notes
list what changed for a board ([doc/integration.rst](doc/integration.rst),
Release 1.1).

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | e9c2995 (RTL 4d2db6a) | first release | `SIGNOFF PASS` at the release bars, every own check passed ([runs/release.rst](runs/release.rst)) |
| 1.1 | bd0e0e9 | ECO on 1.0: `REVISION`, spare cells, `conv_clk` buffer | `SIGNOFF PASS` at the release bars with `frozen` passing, every own check passed ([runs/release_1_1.rst](runs/release_1_1.rst)) |

ECO figures of 1.1 ([runs/eco_1p1.rst](runs/eco_1p1.rst)): 819 cells added
(75 gates of the new cones, 16 `REVISION` tie cells, the `conv_clk` buffer
and repeater, 726 spare cells), 25 removed, 0 resized, 0 moved; the ECO
routed 269 nets again, each for a changed pin. The sign-off `frozen` check
counts 811 cells added (the eight it leaves out are most likely the
unconnected tie cells of the `REVISION` pairs) and 323 nets whose wires
differ. Of 1,041 register inputs of
`ring_port`, 1,032 were proved unchanged and 9 taken. The ECO took 143 s,
against 102 s for the whole 1.0 flow from synthesis to final DEF.

The RTL and scripts of 1.0 stay as they are, and make rebuilds its database:
the ECO starts only where the frozen sources equal those of e9c2995 and the
rebuilt final DEF equals the one of the 1.0 release run. The 1.1 changes to
the RTL and the bench are a patch in `eco/` that make applies to a copy of
the project. One item stays open with a reason that starts with 'tool:': the
sign-off extraction leaves out the metal fill, so the own check
`make fill-timing` times both modes with the fill in its place, and passes.
The routed 1.1 layout is in [runs/layout.png](runs/layout.png).

## Targets and results

The 1.0 figures come from the release run on e9c2995 (RTL 4d2db6a,
[runs/release.rst](runs/release.rst)), which repeated every figure of the
closure run on 5f7b1c2. The 1.1 figures come from the sign-off run with
`--record` on the 1.1 ECO ([runs/eco_1p1.rst](runs/eco_1p1.rst)), which the
1.1 release run repeated ([runs/release_1_1.rst](runs/release_1_1.rst)).

| Target | Limit | 1.0 | 1.1 | Run or check |
|---|---|---|---|---|
| Setup slack, extracted parasitics, 5% OCV | 0 ns or more | func +0.858 ns at slow; shift +1.730 ns | func +0.862 ns at slow; shift +2.976 ns | sign-off `slack` |
| Hold slack, extracted parasitics | 0 ns or more | func +0.114 ns at fast; shift +0.114 ns | func +0.114 ns at fast; shift +0.114 ns | sign-off `slack` |
| Slack with the metal fill | 0 ns or more | func setup +0.731 ns, hold +0.122 ns; shift setup +1.134 ns | func setup +0.722 ns, hold +0.122 ns; shift setup +2.578 ns | `make fill-timing` (stands in for the sign-off extraction) |
| Residual latency, RTL | 9 cycles or fewer | 6 at ECHO_TAPS 16, 24 and 28 | 6 at ECHO_TAPS 16, 24 and 28 | sign-off `bench` (`workload`) and `make taps` |
| Residual latency, netlist | 9 cycles or fewer | 6 on the synthesized and final netlists | 6 on both | sign-off `gatesim`, [doc/verification.rst](doc/verification.rst) |
| Symbol interval per mode, RTL and netlist | 26,112 cycles or fewer | 26,112 | 26,112 | sign-off `bench` and `gatesim` |
| `REVISION` reads 0x11, status 0, in every reset state and in mid-traffic; a write ends with status 1 | every read and write | (reads status 1, data 0) | 50 reads and 16 writes pass on the RTL and both netlists; four planted faults caught | sign-off `bench`, `gatesim`, `faults` (`revision` run) |
| Bus plan for every bus over 1 mm | all listed, with width, stations, layers, repeaters, routed slack | 49 buses, none failing | 49 buses, none failing | `make bus-plan`, [runs/bus_plan.rst](runs/bus_plan.rst) |
| Static IR drop per rail | 36 mV or less | VDD 2.69 mV, VSS 2.07 mV | VDD 2.69 mV, VSS 2.07 mV | sign-off `ir` |
| DC electromigration | within the technology LEF's limits | worst 0.173 of the limit (Metal1, VSS) | worst 0.177 of the limit (Metal1, VSS) | `make em-check` |
| Die area | 8,726,116 um2 or less (locked goal) | 8,726,116 um2 (2954 um square) | the same outline | sign-off `goals`, `frozen` |
| Notch free of cells and wires | nothing inside | passes | passes | `make floorplan-check`, `make final-check` |
| Utilization of the L | 52% at RTL freeze | 52.6% placed, 54.3% routed | 54.6% routed | `make floorplan-check`, `make final-check` |
| Scan chains | 8, within 10% of each other | 947 to 948 flops, 6 lockup latches | unchanged, 66 spare flops on no chain | `make final-check` |
| Scan shift through every chain | every chain passes | 8 of 8; a swapped copy fails | 8 of 8; a swapped copy fails | `make scan-shift` |
| Clock trees | recorded per clock, mode and corner | clk skew 0.280 ns at slow, SRAM lead 0.51 to 0.58 ns | unchanged | `make clock-report`, [runs/clock_tree.rst](runs/clock_tree.rst) |
| `conv_clk` at the pad | recorded | slew 0.775 ns, rise minus fall 0.703 ns at slow | slew 0.223 ns, rise minus fall 0.304 ns at slow | `make eco-conv-clk`, [runs/eco_1p1.rst](runs/eco_1p1.rst) |
| Spare cells | about 64 groups, about 1.2% of the cell area, 150 um reach | none | 66 groups, 726 cells, 1.05%, farthest logic cell 276 um (in the receive buffer channel) | ECO record, [doc/spare_cells.rst](doc/spare_cells.rst) |
| Power on the workload | recorded | 35.5 mW (clock 10.2 mW) | 35.5 mW (clock 10.2 mW) | sign-off `power` |
| Cells | about 32,000 (estimate), size check 1.5 x 64,000 | 45,754 synthesized, 60,944 placed | 45,653 synthesized (1.1 RTL), 61,738 placed | sign-off `size`, `placement` |
| Testbench, mutants, coverage | every run; 85% and 70%; 90% | 11 of 11; 27 of 30 and 19 of 20; 99.2% lines, 98.2% branches | 12 of 12; 27 of 30 and 19 of 20; 99.3% lines, 98.3% branches | sign-off `bench`, `mutants`, `coverage`, also in CI |
| No control output unknown after reset | four-state run passes | passes, and the patched copy fails | the same | `make xcheck` |
| Final netlist against the synthesized netlist | every compare point proved | proved | proved | sign-off `equiv` (`scan_en` and `test_mode` at 0) |
| Final netlist against the RTL | every compare point proved | 473 of 25,975 points (the multiplier products) rest on 64 random runs of 20,000 cycles, the rest proved | 475 of 25,975 rest on random runs in `rtl`; `make eco-equivalence` proves every point | sign-off `rtl`, `make eco-equivalence`; test-mode logic by simulation only ([doc/verification.rst](doc/verification.rst), What the equivalence checks prove) |
| Layout of 1.0 kept | placement, pins, pin order and outline | | 25 cells removed (listed with reasons), 0 moved, 0 resized | sign-off `frozen` |
| Clock-domain crossings | sign-off check passes | passes | passes | sign-off `crossings` |
| Antennas | no violation | none; the 28 output pad nets also pass with the pads' gate area | the same | sign-off `antenna`, `make pad-antenna` |
| DRC | no marker | none (the kit's extra rules left out, as at a release) | the same | sign-off `drc` |
| LVS | no error | passes | passes | sign-off `lvs` |
| Hand-off views against the layout | every view agrees | 7 of 7 views pass | 7 of 7 views pass | `make handoff-check`, `make eco-checks` |

Every run is listed in [runs/runs.csv](runs/runs.csv), with a record in
`runs/` for each run that decided something. The worst paths of 1.0 are in
[runs/timing_paths.rst](runs/timing_paths.rst). In 1.1 the `conv_clk` output
gained 1.25 ns, so the worst shift setup path is now the DAC output
`dac_data[2]` (+2.976 ns). The worst functional paths are those of 1.0.

## RTL freeze

The RTL was frozen at 4d2db6a, the last commit that changed `rtl/`. The
outline was then fixed from the measured cell area at 52% of the L: core
2233.92 x 2233.98 um, notch 912.00 x 910.98 um, die 2954 um square. The
derivation is in [doc/units/floorplan.rst](doc/units/floorplan.rst) (Core and
die). A later RTL change needs a reason from a report, a review finding or a
failing test. Release 1.1 leaves `rtl/` as frozen and carries its RTL change
as a patch in `eco/`.

## Building and testing

The test command, as CI runs it from [.ci/run](.ci/run), is:

    make ci

It runs RTL lint and its self-test, the sign-off checks of the lock, the
design, the testbench, coverage and the mutants, synthesis, the layout through
detailed placement, the equivalence check of the placed netlist against the
RTL, the early sign-off checks on the placed DEF, the floorplan check, the scan
shift simulation and the self-tests of the bus plan, electromigration, fill
timing, pad list and clock report checks. Last, `eco-ci` runs the 1.1
testbench, coverage, mutants and the four planted faults of `REVISION` on the
patched copy, and the cone comparison of the ECO. It ends with a count of
passed and failed steps. On a clean clone of bd0e0e9 it took 19.4 minutes
beside the release run and ended `15 passed, 0 failed`
([runs/ci_1p1.rst](runs/ci_1p1.rst)).

The full run is:

    make signoff

It empties `build/`, rebuilds the 1.0 layout to its final DEF, checks it
against the 1.0 release, runs the ECO (`make eco`), builds the 1.1 GDS and
hand-off views in the patched copy, runs the sign-off command on the 1.1
configuration [signoff/sourwood_1p1.toml](signoff/sourwood_1p1.toml) on every
group in both modes and at all three corners, and then the project's own
checks on the 1.1 layout (`make eco-checks`: `unit`, `taps`, `xcheck`,
`final-check`, `scan-shift` on the final netlist, `bus-plan`, `em-check`,
`fill-timing`, `pad-antenna`, `pad-list-check`, `clock-report`,
`handoff-check` and their self-tests), the equivalence proof of the final 1.1
netlist and the `conv_clk` figures. Every miss is listed in one go.
`SIGNOFF_FLAGS=--release` runs the sign-off command at the release bars, and
`SIGNOFF_FLAGS=--record` writes its figures into `runs/signoff.csv`.
`make signoff-1.0` repeats the whole sign-off of release 1.0 alone.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Lint of the RTL in the simulator and in Verilator |
| `make lint-selftest` | Lint on four bad cases, each of which must fail |
| `make sim` | The eleven testbench runs of 1.0 on the RTL |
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
| `make eco-src`, `make eco-synth` | The patched 1.1 copy of the project in `build/eco/tree/`, and its synthesis |
| `make eco` | The ECO stages on the rebuilt 1.0 database (`eco/`), to the 1.1 final DEF |
| `make eco-gds`, `make eco-handoff`, `make eco-checks` | GDS, hand-off views and own checks of 1.1, in the patched copy |
| `make eco-equivalence`, `make eco-conv-clk` | Final 1.1 netlist against the 1.1 RTL, and the `conv_clk` figures of 1.0 and 1.1 |
| `make spare-list` | The spare cell list [doc/spare_cells.rst](doc/spare_cells.rst) from the ECO's report |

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
| `eco/` | Release 1.1: the RTL and bench patch, the ECO stages, the cone comparison and the spare cell placement |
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
- the testbench runs on the RTL and on the synthesized and final netlists,
  with the residual latency (6 cycles) and the symbol interval (26,112
  cycles) on both, the workload at 24 and 28 taps and the four-state check,
- mutants and coverage, both in CI, with every survivor listed and its
  reason in [doc/verification.rst](doc/verification.rst),
- floorplan at 52% of the L, pad ring, grid, placement, scan, clock trees,
  routing, ECO, fill and seal ring, in the outline that the locked die area
  holds,
- release 1.0: the whole sign-off, `SIGNOFF PASS` at the release bars on
  e9c2995, with every own check passing, each with a bad input that fails it,
- release 1.1: `REVISION` with its tie pairs, the revision run and four
  planted faults, 66 spare groups, the `conv_clk` buffer and repeater, the
  ECO stages on the rebuilt 1.0 database, `SIGNOFF PASS` of the 1.1
  configuration with the `frozen` check at the release bars on bd0e0e9, every own check passing,
  and the final 1.1 netlist proved equal to the 1.1 RTL,
- hand-off views (`make handoff`, `make eco-handoff`) checked against their
  layouts, and the pad list.

Open:

- `fill_timing`, with a 'tool:' reason in [signoff/pending](signoff/pending):
  the sign-off command extracts without the metal fill, which it cannot read
  from the DEF. It was tried again with signoff 1.6d on the 1.1 layout: a DEF
  with the 1,546,305 fill rectangles in its FILLS gave the same three SPEFs
  as the DEF without them ([runs/eco_1p1.rst](runs/eco_1p1.rst), What was not
  run). The own check `make fill-timing` stands in and passes.

Known weaknesses, none of which a check fails:

- the fill timing grounds the fill, which is pessimistic for setup and
  optimistic for hold; hold is taken without fill, where it is worse,
- the kit's extra DRC rules are left out, as a release run does at this
  size, and the kit's antenna deck was not run on the GDS,
- one logic cell, in the 43 um channel between the receive buffers, is
  276 um from its nearest spare group, against the planned reach of about
  150 um, because no span there is long enough for a group's flop,
- the spare cells take 1.05% of the cell area in 66 groups, a little under
  the planned 1.2%, since groups that would land within 150 um of another
  are dropped,
- the sign-off `rtl` check leaves the multiplier products to random
  simulation, and no check proves the test-mode logic; the scan shift and
  the test-mode reset are simulated,
- the ADC capture registers sit next to the lanes rather than along the
  west edge, which their 16-cycle path allows,
- clock power on the workload rose from 8.5 to 10.2 mW in 1.0, about 1 mW of
  it from the tighter skew bound and the rest with the new placement,
- the per-load tie cells cost 33,300 um2 of cell area,
- the cell count is about 1.4 times the estimate of 32,000.
