# Sourwood-DMT

Sourwood-DMT is a two-mode DMT telemetry modem for wireline logging cables,
built as one flat chip in IHP SG13G2 with a pad ring and clocked at 115 MHz.
Both modes run full duplex with 512-point symbols, a 32-sample prefix and up
to 10 bits per tone, through an echo canceller and equalizer per mode, one
FFT engine for both, a per-tone 2x2 crosstalk canceller and a mapper and
demapper. Twelve SRAMs, each with a built-in self-test, sit in an L-shaped
core whose south-west corner is kept free for the converter front end of the
next revision.

![Floorplan of release 2.0: SRAMs, notch, units with the memory self-test, spare cell groups and pad sides](runs/floorplan.png)

**Release 2.0 (698fb52) is signed off**: `SIGNOFF PASS` at the release bars
in `func`, `shift` and `capture` at slow, typical and fast, the power and IR
checks over the memory self-test passing, and every own check passing, in a
whole `make signoff` on a fresh clone from an empty build folder
([runs/release_2_0.rst](runs/release_2_0.rst)). The figures below come from
that release run unless a row names another. The release notes, with every
figure of 1.0, 1.1 and 1.2 beside its run, are in
[doc/releases.rst](doc/releases.rst).

## Targets and results of release 2.0

| Target | Limit | Result | Run or check |
|---|---|---|---|
| Setup slack, extracted parasitics, 5% OCV | 0 ns or more | func +1.003 ns at slow; shift and capture +1.329 ns | sign-off `slack` |
| Hold slack, extracted parasitics | 0 ns or more | +0.102 ns at fast in every mode | sign-off `slack` |
| Slack with the metal fill | 0 ns or more | func setup +0.748 ns, hold +0.094 ns; shift and capture setup +0.624 ns | `make fill-timing` |
| Residual latency | 9 cycles or fewer | 6 on the RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Symbol interval per mode | 26,112 cycles or fewer | 26,112 | sign-off `bench`, `gatesim` |
| `REVISION` | reads 0x20, status 0, in every reset state; a write ends with status 1 | 50 reads and 16 writes pass on the RTL and both netlists; 4 planted faults caught | sign-off `bench`, `gatesim`, `faults` |
| Memory self-test | every memory and port passes in 17,696 cycles; each fault caught with its fail bit and first failure | passes in 153.9 us on the RTL and both netlists; 14 fault tests pass; 8 planted faults caught | sign-off `bench`, `gatesim`, `faults` |
| Testbench, mutants, coverage | every run; 85% and 70%; 90% | 11 of 11 runs; 26 of 30 and 19 of 20; 99.5% of lines, 98.7% of branches | sign-off `bench`, `mutants`, `coverage` |
| No control output unknown after reset | four-state run passes | passes, and the patched copy fails | `make xcheck` |
| Equivalence | every compare point proved | final netlist = synthesized netlist; final netlist = RTL | sign-off `equiv`, `make final-equivalence` |
| Scan chains | 8, within 10% of each other | 1,078 to 1,079 flops, 7 lockup latches; shift passes on 8 of 8 chains | `make final-check`, `make scan-shift` |
| Capture simulation | every captured bit equals the reference | 18 captures, 142,650 bits compared, 12,672 masked, 0 differ | `make capture` |
| Static IR drop per rail | 36 mV or less | VDD 2.77 mV, VSS 2.10 mV; in the memory self-test 4.50 and 3.35 mV | sign-off `ir` |
| DC electromigration | within the technology LEF's limits | worst 0.174 of the limit; 0.301 in the memory self-test | `make em-check` |
| Power | recorded | 37.2 mW on the workload (clock network 11.7 mW); 67.8 mW in the memory self-test | sign-off `power`, [runs/power_2p0.rst](runs/power_2p0.rst) |
| Die area | 8,726,116 um2 or less | 2954 um square, 57.3% of the L used | sign-off `goals`, `make final-check` |
| Notch free of cells and wires | nothing inside | passes | `make final-check` |
| Bus plan for every bus over 1 mm | all listed and met | 62 buses, none failing | `make bus-plan`, [runs/bus_plan.rst](runs/bus_plan.rst) |
| Clock trees | recorded | `clk` skew 0.322 ns at slow, SRAM lead 0.43 to 0.60 ns | `make clock-report`, [runs/clock_tree.rst](runs/clock_tree.rst) |
| Spare cells | about 64 groups, 1.2% of the cell area, 150 um reach | 77 groups, 847 cells, 1.20%; farthest logic cell 315 um | [doc/spare_cells.rst](doc/spare_cells.rst) |
| Cells | about 32,000 (estimate); size check 1.5 x 64,000 | 48,463 synthesized, 64,996 placed | sign-off `size`, `placement` |
| Crossings, antennas, LVS | pass | pass; the 28 output pad nets pass with the pads' gate area | sign-off `crossings`, `antenna`, `lvs`; `make pad-antenna` |
| DRC | no marker | none with the kit's standard rules; none with the extra rules on the rebuilt release layout (982 Pad.fR markers inside the kit's pad cells, not counted; 4e36426) | sign-off `drc`; `make drc-extra` |
| Hand-off views | every view agrees with the layout | 7 of 7 | `make handoff-check` |
| Earlier releases | rebuilt to their checksums | 1.0, 1.1 and 1.2, each by its own commit | `make release-1.0`, `release-1.1`, `release-1.2` |

## Releases

| Release | Commit | Change | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | e9c2995 | first release | `SIGNOFF PASS`, every own check | [runs/release.rst](runs/release.rst) |
| 1.1 | bd0e0e9 | ECO: `REVISION`, spare cells, `conv_clk` buffer | `SIGNOFF PASS` with `frozen`, every own check | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 95da881 | mode `capture`; the 1.1 layout | `SIGNOFF PASS` in three modes, every own check | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 2.0 | 698fb52 | memory self-test, `REVISION` 0x20, new layout of the 1.x floorplan | `SIGNOFF PASS` in three modes and over the self-test, every own check | [runs/release_2_0.rst](runs/release_2_0.rst) |

`rtl/`, `tb/` and `constraints/` hold release 2.0. Each earlier release is
built by its own commit in a git worktree under `build/releases/`, and its
final DEF must equal the checksum in [releases/](releases/).

## Building and testing

The test command, as CI runs it from [.ci/run](.ci/run), is:

    make ci

It runs lint, the revision self-test, the sign-off checks of the lock, design,
testbench, coverage, mutants and planted faults, synthesis, the layout through
detailed placement with its equivalence, early and floorplan checks, the scan
shift and capture simulations and the self-tests of the own checks, and ends
with a count of passed and failed steps. CI on a clean clone of 162de1d with
an empty HOME ended 18 passed, 0 failed, in 35.4 minutes
([runs/runs.csv](runs/runs.csv), `ci_2p0_162de1d`).

The full run, which empties `build/`, rebuilds 1.0, 1.1 and 1.2, lays out
`rtl/` and signs it off with every own check, is:

    make signoff SIGNOFF_FLAGS=--release

`make gds` lays out `rtl/` alone, `make handoff` writes the hand-off views
(GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/handoff/`, and
`make power-breakdown` breaks a sign-off power run down by unit and clock
branch. Every target is listed in [doc/build.rst](doc/build.rst).

Required tools:

- `signoff`, the sign-off command, configured in [signoff/](signoff/),
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions and the steps they run are in [tools/README.rst](tools/README.rst),
- OpenROAD (extraction, final timing, power breakdown, pictures), KLayout
  (GDS merge), Verilator, GNU make and Python 3,
- the IHP SG13G2 PDK under `$PDK_ROOT` and its flow platform files under
  `$FLOW_HOME`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file, listed in `design.json` |
| `tb/` | Chip-level testbench and the make includes of `taps`, `xcheck`, `scan-shift` and `capture` |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | Layout scripts by stage, their settings and the floorplan check |
| `eco/` | The ECO stages of release 1.1, as its release commit runs them |
| `releases/` | Checksums of the earlier releases and the make include that rebuilds them |
| `model/` | Bit-exact Python models and the case generator |
| `tests/` | Unit benches, shift and capture benches, test inputs and planted faults |
| `tools/` | Everything that names the team's own tools |
| `signoff/` | Sign-off configurations, locked limits and the project's own checks |
| `doc/` | Plan, interface, integration notes, design review, verification, release notes |
| `runs/` | Run table, run records, sign-off figures and the layout pictures |

The documents start with [doc/plan.rst](doc/plan.rst). The pins and registers
are specified in [doc/interface.rst](doc/interface.rst), the board and
hand-off views are in [doc/integration.rst](doc/integration.rst), and every
pad is in [doc/pad_list.rst](doc/pad_list.rst).

## Status

Closed:

- releases 1.0, 1.1, 1.2 and 2.0, each with `SIGNOFF PASS` at the release
  bars and every own check passing ([doc/releases.rst](doc/releases.rst)),
- the testbench takes the expected `REVISION` from the bench defines of
  `design.json` and stops without them; `make revision-selftest` sees the
  revision run fail without them and with a wrong value, and the sign-off
  `bench`, `gatesim` and `faults` pass on the rebuilt 2.0 layout (4e36426),
- the power breakdown of 2.0 by unit, group and clock branch, with the five
  largest reducible parts ([runs/power_2p0.rst](runs/power_2p0.rst)),
- the kit's extra DRC rules on the rebuilt release layout: no marker counted,
  in 3 hours 12 minutes alone on the machine
  ([runs/handoff_2p0.rst](runs/handoff_2p0.rst), Extra DRC rules).

Open:

- `fill_timing` ('tool:' in [signoff/pending](signoff/pending)): the sign-off
  extraction leaves out the metal fill, so `make fill-timing` stands in and
  passes (row above).

Known weaknesses, none of which a check fails (details in
[doc/releases.rst](doc/releases.rst)):

- the farthest logic cell is 315 um from a spare group, against the planned
  150 um reach,
- the macros' functional inputs are observed by neither the memory self-test
  nor a scan capture, and stuck-at fault coverage is not known,
- two wrapper mutants survive: a read data register loaded on more cycles
  than needed changes no output,
- the bench's eleven runs take 70 to 86 s in the sign-off's count, above
  its guide of 40 s, since the self-test's clock gates slow the simulator,
- the global router reports 594 gcell edges over their derated capacity,
  each with free tracks left; detailed routing ends clean,
- the fill timing grounds the fill, and the kit's antenna deck was not run
  on the GDS,
- the update lane takes 9.6 mW of the 37.2 mW while the workload never turns
  the LMS update on ([runs/power_2p0.rst](runs/power_2p0.rst)),
- the cell count is about 1.5 times the estimate of 32,000.
