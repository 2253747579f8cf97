# Sourwood-DMT

Sourwood-DMT is a two-mode DMT telemetry modem for wireline logging cables,
built as one flat chip in IHP SG13G2 with a pad ring and clocked at 115 MHz.
Both modes run full duplex with 512-point symbols, a 32-sample prefix and up
to 10 bits per tone, through an echo canceller and equalizer per mode, one
FFT engine for both, a per-tone 2x2 crosstalk canceller and a mapper and
demapper. Twelve SRAMs, each with a built-in self-test, sit in an L-shaped
core whose south-west corner is kept free for the converter front end of the
next revision.

![Floorplan of release 2.1: SRAMs, notch, units, spare cell groups and pad sides](runs/floorplan.png)

**Release 2.1 is the power recovery of 2.0**: register banks that were clocked
on every cycle while their data changed once a sample slot or less now sit
behind clock gates, and the layout is built anew on the 2.0 floorplan. It also
mends the symbol jobs and the converter port: a job takes the two modes' swaps
of one boundary, the transmit read sits where a realign cannot cut or repeat
it, and a receive half is handed over only once it is full. The gating is held
to 2.0 by a trace compare of every output and every tap memory write of each
bench run, with the mends applied to both sides, and `REVISION` reads 0x21.
The ECO after routing now repairs setup on an extraction of the layout with
its metal fill (dd853f7), which the own fill check had failed by 0.089 ns.
The grid stage no longer puts a TopVia2 array of the ring over the core supply
pads' pins, where it broke the kit's TopVia2 rules inside the pad cells that
sign-off takes as black boxes (ae23aa4), and `make pad-drc` runs the kit's
main and maximal DRC decks on the pad ring with the pad cells drawn.
The core ring's TopMetal2 pieces now run 5 um apart (883d15f), as the kit's
recommended rule TM2.bR asks beside lines wider than 5 um; the kit's deck, and
so the sign-off DRC, reports no pair of two wide lines for its wide-line space
rules, and `make wide-space-drc` runs them on the whole die.
The release run (`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
883d15f) is recorded in [runs/release_2_1.rst](runs/release_2_1.rst): 29
sign-off checks passed, every own check passed, and it ended `SIGNOFF FAIL` on
the all-module mutant draw of the locked bench alone (Status, below), so 2.1 is
not signed off. The figures below come from the layout of that run (final DEF
d5359dd3), unless a row names another run; its placement, signal routes and
timing equal those of the run on 4e4d6b6, and only the supply wires differ.
The 2.0 column and the earlier ones are in
[doc/releases.rst](doc/releases.rst).

## Targets and results of release 2.1

| Target | Limit | Result | Run or check |
|---|---|---|---|
| Power, workload window | 28.0 mW or less (2.0: 37.2 mW) | 23.907 mW; clock network 7.22 mW | sign-off `power`, `goals`; [runs/release_2_1.rst](runs/release_2_1.rst) |
| Power, update on (echo run, 515285.828 to 2051382.052 ns) | at least 10% below 2.0's 42.788 mW; update lane with its clock branch at least 30% below | 32.483 mW (-24.1%); update lane 6.410 against 10.355 mW (-38.1%) | sign-off `power`, `goals` (window run of the release run); `make power-breakdown` |
| Power, memory self-test | not above 2.0's 67.8 mW | 53.378 mW | sign-off `power`, `goals` |
| Function against 2.0 with the symbol job mends | every output and tap memory write equal, `REVISION` aside | 11 of 11 runs equal | `make trace-compare`, `make trace-selftest` |
| Symbol jobs and converter port after run, realign and `RX_OFFSET` writes | every job on one boundary, every launch its own word, no half handed back early | 9 unit-bench tests pass, each failing on the earlier RTL or on its mutant | `make unit` |
| Setup slack, extracted parasitics, 5% OCV | 0 ns or more | func +0.194 ns at slow (first 2.1 layout: +0.862, 2.0: +1.003); shift and capture +1.565 ns | sign-off `slack` |
| Hold slack, extracted parasitics | 0 ns or more | +0.089 ns at fast in every mode (2.0: +0.102) | sign-off `slack` |
| Slack with the metal fill | 0 ns or more | func setup +0.087 ns at slow (layout of 7a562e3: -0.089); hold +0.094 ns at fast; shift and capture setup +0.820 ns | `make fill-timing` |
| Residual latency | 9 cycles or fewer | 6 | sign-off `bench`, `gatesim` |
| Symbol interval per mode | 26,112 cycles or fewer | 26,112 | sign-off `bench`, `gatesim` |
| `REVISION` | reads 0x21, status 0, in every reset state; a write ends with status 1 | the revision run passes on the RTL and both netlists; 4 planted faults caught | sign-off `bench`, `gatesim`, `faults` |
| Memory self-test | every memory and port passes in 17,696 cycles | passes on the RTL and both netlists; 8 planted faults caught | sign-off `bench`, `gatesim`, `faults` |
| Testbench, mutants, coverage | every run; 85% and 70%; 90% | 11 of 11 runs; 24 of 30 (open) and 16 of 20; 99.0% of lines, 96.5% of branches | sign-off `bench`, `mutants`, `coverage` |
| No control output unknown after reset | four-state run passes | 146,386 cycles, 0 unknown outputs | `make xcheck` |
| Equivalence | every compare point proved | final netlist = synthesized netlist; final netlist = RTL | sign-off `equiv`, `make final-equivalence` |
| Scan chains | 8, within 10% of each other | 1,084 to 1,085 flops; shift passes on 8 of 8 chains | `make final-check`, `make scan-shift` |
| Capture simulation | every captured bit equals the reference | 18 captures, 143,550 bits compared, 12,672 masked, 0 differ | `make capture` |
| DRC of the pad ring with the kit's pad cells drawn, which sign-off takes as black boxes | no marker of the kit's main and maximal decks | none counted (the layout of 5384084: TV2.a 2,184 and TV2.b 1,500 in the six core supply pads); the markers that the kit cells alone make, Pad.fR, Pad.kR and Pad.d1R, listed | `make pad-drc`; [runs/pad_drc_2p1.rst](runs/pad_drc_2p1.rst) |
| Wide-line space rules of the kit (M1.e, M1.f, M2 to M5 .e and .f, TM2.bR), whose pairs of two wide lines the sign-off DRC does not report | no marker on the whole die | none (the layout of c696bd9: TM2.bR in 3 places, the core ring's TopMetal2 pairs 2 um apart) | `make wide-space-drc`; [runs/wide_space_2p1.rst](runs/wide_space_2p1.rst) |
| Static IR drop per rail | 36 mV or less | VDD 1.75 mV, VSS 1.37 mV; update on 2.39 mV; self-test 3.55 mV | sign-off `ir` |
| DC electromigration | within the technology LEF's limits | worst 0.136 of the limit on the workload, 0.191 with the update on, 0.297 in the self-test | `make em-check` |
| Die area | 8,726,116 um2 or less | 2954 um square, 57.4% of the L used | sign-off `goals`, `make final-check` |
| Notch free of cells and wires | nothing inside | passes | `make final-check` |
| Bus plan for every bus over 1 mm | all listed and met | 67 buses, none failing | `make bus-plan` |
| Clock trees | recorded against 2.0 | `clk` skew 0.419 ns at slow (0.322), SRAM lead 0.43 to 0.61 ns (0.43 to 0.60), 378 cells before the gates (652) | `make clock-report`, [runs/layout_2p1_jobs.rst](runs/layout_2p1_jobs.rst) |
| Spare cells | 150 um reach outside the pin channels | 95 groups; farthest cell 143.2 um, in a pin channel 270.9 um | `make final-check` |
| Global routing | no gcell edge over its capacity | 1,218 edges over the derated capacity, all with free tracks, in and beside the receive buffer channel (first 2.1 layout: 666) | [runs/layout_2p1_jobs.rst](runs/layout_2p1_jobs.rst) |
| Cells | about 32,000 (estimate); size check 1.5 x 64,000 | 48,905 synthesized, 67,193 placed | sign-off `size`, `placement` |
| Hand-off views | every view agrees with the layout | 7 of 7 | `make handoff-check` |
| Earlier releases | rebuilt to their checksums | 1.0, 1.1, 1.2 and 2.0, each by its own commit | `make release-1.0` to `release-2.0` |

## Releases

| Release | Commit | Change | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | e9c2995 | first release | `SIGNOFF PASS`, every own check | [runs/release.rst](runs/release.rst) |
| 1.1 | bd0e0e9 | ECO: `REVISION`, spare cells, `conv_clk` buffer | `SIGNOFF PASS` with `frozen`, every own check | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 95da881 | mode `capture`; the 1.1 layout | `SIGNOFF PASS` in three modes, every own check | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 2.0 | 698fb52 | memory self-test, `REVISION` 0x20, new layout of the 1.x floorplan | `SIGNOFF PASS` in three modes and over the self-test, every own check | [runs/release_2_0.rst](runs/release_2_0.rst) |
| 2.1 | 883d15f | power recovery: clock gates on rarely changing banks, clock tree rebuilt, `REVISION` 0x21; symbol job and converter port mends; setup repair with the metal fill; no ring TopVia2 over the core supply pads' pins; the ring's TopMetal2 pairs 5 um apart | not signed off: `SIGNOFF FAIL` on `mutants` (open row), 29 checks passed, every own check passed | [runs/release_2_1.rst](runs/release_2_1.rst) |

`rtl/`, `tb/` and `constraints/` hold release 2.1. Each earlier release is
built by its own commit in a git worktree under `build/releases/`, and its
final DEF must equal the checksum in [releases/](releases/).

## Building and testing

The test command, as CI runs it from [.ci/run](.ci/run), is:

    make ci

It runs lint, the revision self-test, the sign-off checks of the lock, design,
testbench, coverage, mutants and planted faults, synthesis, the layout through
detailed placement with its equivalence, early and floorplan checks, the scan
shift and capture simulations, the trace compare with release 2.0 and its
self-test, the update window check and the self-tests of the own checks, and
ends with a count of passed and failed steps. CI on a clean clone of 883d15f
with an empty HOME ended 22 passed, 0 failed, in 45 minutes beside the release
run ([runs/runs.csv](runs/runs.csv), `ci_2p1_883d15f`); later commits change
documents only.

The full run, which empties `build/`, rebuilds 1.0, 1.1, 1.2 and 2.0, lays out
`rtl/` and signs it off over the three power windows with every own check, is:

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
  (GDS merge, the own DRC checks), Verilator, GNU make and Python 3,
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
- the 2.1 RTL: gates on the update pipeline, the MAC lane operand, product and
  accumulator, the FFT butterfly, address and frame registers, and the banks of
  the mapper, demapper, canceller, bit table ports and register file
  ([doc/units/clock_gating.rst](doc/units/clock_gating.rst)), equal to 2.0 with
  the same mends in every output and tap memory write of the eleven bench runs,
- the symbol job and converter port mends (b5bf25f): a job takes the two
  modes' swaps of one boundary, the transmit read is in slot cycle 4, and a
  receive half swaps only once 512 points were written into it; a unit-bench
  test of each trigger fails on the earlier RTL and passes
  ([doc/verification.rst](doc/verification.rst), Unit bench tests),
- the three power windows of 2.1 within their bounds, and the update lane with
  its clock branch 38.1% below 2.0 over the update window,
- the layout of 883d15f: setup and hold positive in every mode at every
  corner, with and without the metal fill, DRC and LVS clean, no marker of the
  layout's own in the pad ring under the kit's main and maximal decks with the
  pad cells drawn, beside the markers that the kit cells make alone
  ([runs/pad_drc_2p1.rst](runs/pad_drc_2p1.rst)), no marker of the kit's
  wide-line space rules on the whole die, the core ring's TopMetal2 pairs
  5 um apart ([runs/wide_space_2p1.rst](runs/wide_space_2p1.rst), closing
  `sourwood_2p1:drc:rule/TM2.bR`), every logic cell outside the pin channels
  within 150 um of a spare group, 378 clock cells before the gates instead of
  652 ([runs/layout_2p1_jobs.rst](runs/layout_2p1_jobs.rst)),
- every own check on that layout, and CI on a clean clone of 883d15f.

Open:

- `sourwood_2p1:mutants:all` ([signoff/pending](signoff/pending)): the
  all-module mutant draw of the mended 2.1 RTL catches 24 of 30 with the locked
  chip bench alone, against a bar of 26. The bench is locked, and neither the
  draw nor the design changes for a survivor. The FFT unit bench catches the
  new survivor 12 (and control survivor 108), and the trace compare with 2.0
  catches survivor 9, but at a release the sign-off counts the chip bench alone
  ([doc/verification.rst](doc/verification.rst), Surviving mutants of the
  mended 2.1 RTL),
- `fill_timing` ('tool:', [signoff/pending](signoff/pending)): the sign-off
  extraction leaves out the metal fill, so `make fill-timing` stands in for it;
  retried on the layout of dd853f7 with signoff 1.6d, where a DEF with the 1,502,517
  fill rectangles of its GDS in FILLS gave the three SPEFs of the DEF without,
- the kit's extra DRC rules were not run on the whole die of a 2.1 layout
  (about three hours alone); `make pad-drc` runs them on the pad ring.

Known weaknesses, none of which a check fails (details in
[doc/releases.rst](doc/releases.rst)):

- the layouts of releases 1.0 to 2.0 run the core ring's TopMetal2 pieces in
  pairs 2 um apart, which breaks the kit's recommended TM2.bR in three places
  on each; `make wide-space-drc` reports them when run on their GDS, which no
  release check does, and they stay as released,

- the global router reports 1,218 gcell edges over their derated capacity (666
  on the first 2.1 layout, 594 in 2.0), all with free tracks, most in and
  beside the 43 um receive buffer channel; detailed routing ends clean,
- setup slack at slow is +0.194 ns, against +0.862 ns on the first 2.1 layout,
  with the worst paths in the canceller, whose loads the placement spreads
  across its memories; with the metal fill it is +0.087 ns,
- the ECO repairs setup on the fill of its own GDS before its closing rounds
  route some nets again, so the final fill differs a little from the one it
  repaired on; it keeps 0.05 ns in hand for that, and the fill check of the
  final GDS judges the result,
- the farthest logic cell in a pin channel is 270.9 um from a spare group,
  since no group fits in a channel,
- the macros' functional inputs are observed by neither the memory self-test
  nor a scan capture, and stuck-at fault coverage is not known,
- the bench's eleven runs take about 50 s in the sign-off's count, above its
  guide of 40 s,
- the host FIFO pointers and the converter port stay on the free-running clock
  (about 0.7 mW), and the update lane keeps its sweep, ring and port B
  registers there by the plan (1.38 mW),
- the fill timing grounds the fill, and the kit's antenna deck was not run on
  the GDS,
- the `conv_clk` output timing and the pad figures of the integration notes
  were measured on release 1.0 and not again,
- the cell count is about 1.5 times the estimate of 32,000.
