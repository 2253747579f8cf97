# Sourwood-DMT

Sourwood-DMT is a two-mode DMT telemetry modem for wireline logging cables,
built as one flat chip in IHP SG13G2 with a pad ring and clocked at 115 MHz.
Both modes run full duplex with 512-point symbols, a 32-sample prefix and up
to 10 bits per tone, through an echo canceller and equalizer per mode, one
FFT engine for both, a per-tone 2x2 crosstalk canceller and a mapper and
demapper. Twelve SRAMs sit in an L-shaped core whose south-west corner is
kept free for the converter front end of the next revision.

![Floorplan of release 2.0: SRAMs, notch, units with the memory self-test, spare cell groups and pad sides](runs/floorplan.png)

**Release 2.0 (698fb52) is signed off.** It adds a memory
built-in self-test (MBIST) of the twelve SRAMs, started and read through the
register ring (`MEMTEST_CTRL`, `MEMTEST_STATUS`, `MEMTEST_FAIL`), and lays
the chip out anew from `rtl/` with the 1.x floorplan: the same outline,
notch, pad ring and pinout, macro places, power grid, clocks and modes.
`REVISION` reads 0x20. The test runs March C- with solid and checkerboard
backgrounds and an alternating masked-write element, first on all twelve
memories over 512 addresses and then on port B of the four tap memories, in
exactly 17,696 `clk` cycles (153.9 us). It is specified in
[doc/interface.rst](doc/interface.rst) (Memory self-test), its structure is
in [doc/plan.rst](doc/plan.rst) (Release 2.0) and the tester's sequence in
[doc/integration.rst](doc/integration.rst) (Memory self-test).

A whole `make signoff` at the release bars on a fresh clone of 698fb52, from
an empty build folder, rebuilt 1.0, 1.1 and 1.2 by their own commits to their
checksums, ended `SIGNOFF PASS` for the 2.0 configuration in `func`, `shift`
and `capture` at slow, typical and fast, passed the power and IR checks over
the memory self-test, and passed every own check
([runs/release_2_0.rst](runs/release_2_0.rst)). Two earlier release runs did
not sign off: on 3f13d8d the sign-off `crossings` check failed on a lockup
latch after a reset synchronizer's first stage and `make fill-timing` failed
by 0.005 ns, and on d4e68d1, whose layout is the released one, the sign-off
passed and the own check `eco-scripts` failed, since the flow had changed the
spare placement script of release 1.1. The layout and its closure are
recorded in [runs/layout_2p0.rst](runs/layout_2p0.rst).

Release 1.2 (95da881) added the third timing mode, `capture`
(`scan_en` low and `test_mode` high, one pulse of one of `clk`, `hclk` or
`rck`), its protocol for the tester and a simulation of the capture cycle on
the final netlist. The mode was timed on the routed 1.1 layout at slow,
typical and fast and passed everywhere (setup +2.976 ns at slow, hold
+0.114 ns at fast, ADC input hold against `clk` +0.788 ns at slow), so the
1.1 layout and `REVISION` 0x11 stand, and the release changes only the
constraints, the records and the hand-off views. A whole `make signoff` at the release bars on a fresh clone of 95da881 ended `SIGNOFF PASS` with every own check passing ([runs/release_1_2.rst](runs/release_1_2.rst)). The capture
record is [runs/capture_1p2.rst](runs/capture_1p2.rst), and the integration
notes give the capture sequence ([doc/integration.rst](doc/integration.rst),
Scan test).

`rtl/`, `tb/` and `constraints/` hold the newest release. Each earlier
release is built by its own commit, checked out with git worktree under
`build/releases/`, and its final DEF must equal the checksum of its release
run ([releases/](releases/)). Release 1.2 is the 1.1 layout, so its checksum
is that of 1.1.

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | e9c2995 (RTL 4d2db6a) | first release | `SIGNOFF PASS` at the release bars, every own check passed ([runs/release.rst](runs/release.rst)) |
| 1.1 | bd0e0e9 | ECO on 1.0: `REVISION`, spare cells, `conv_clk` buffer | `SIGNOFF PASS` at the release bars with `frozen` passing, every own check passed ([runs/release_1_1.rst](runs/release_1_1.rst)) |
| 1.2 | 95da881 | mode `capture`, capture protocol and simulation; the 1.1 layout unchanged | `SIGNOFF PASS` at the release bars in `func`, `shift` and `capture`, every own check passed ([runs/release_1_2.rst](runs/release_1_2.rst)) |
| 2.0 | 698fb52 | memory self-test, `REVISION` 0x20, a new layout of the 1.x floorplan | `SIGNOFF PASS` at the release bars in `func`, `shift` and `capture`, the power and IR checks over the memory self-test passing, every own check passed ([runs/release_2_0.rst](runs/release_2_0.rst)) |

ECO figures of 1.1 ([runs/eco_1p1.rst](runs/eco_1p1.rst)): 819 cells added
(75 gates of the new cones, 16 `REVISION` tie cells, the `conv_clk` buffer
and repeater, 726 spare cells), 25 removed, 0 resized, 0 moved; the ECO
routed 269 nets again, each for a changed pin. The sign-off `frozen` check
counts 811 cells added, because it counts an added cell only where a pin of
it is on a net and the eight unused tie cells of the `REVISION` pairs are
open (a run of the check alone showed this, [runs/capture_1p2.rst](runs/capture_1p2.rst),
Frozen count), and 323 nets whose wires differ. The ECO took 143 s, against
102 s for the whole 1.0 flow from synthesis to final DEF.

One item stays open with a reason that starts with 'tool:': the sign-off
extraction leaves out the metal fill, so the own check `make fill-timing`
times the three modes with the fill in its place, and passes. It was tried
again in release 2.0 on the released layout: a DEF with the 1,518,709 fill
rectangles of its GDS gave the same three SPEFs as the DEF without. The routed
2.0 layout is in [runs/layout.png](runs/layout.png).

## Targets and results

The 1.0 figures come from the release run on e9c2995 (RTL 4d2db6a,
[runs/release.rst](runs/release.rst)). The 1.1 figures come from the sign-off
run with `--record` on the 1.1 ECO ([runs/eco_1p1.rst](runs/eco_1p1.rst)),
which the 1.1 release run repeated ([runs/release_1_1.rst](runs/release_1_1.rst)).
The 1.2 figures come from the sign-off run with `--record` on ed2f5ff ([runs/capture_1p2.rst](runs/capture_1p2.rst), Sign-off) and the release run
([runs/release_1_2.rst](runs/release_1_2.rst)). "As 1.1" marks a figure of
the unchanged layout that the 1.2 runs measured again and found equal.
The 2.0 figures come from the release run on 698fb52, its second sign-off
run of the power and IR checks over the memory self-test and its own checks
([runs/release_2_0.rst](runs/release_2_0.rst),
[runs/layout_2p0.rst](runs/layout_2p0.rst)). Its final DEF equals that of
d17086b, on which `runs/signoff.csv` was recorded with `--record`, and the
release run's `record` check passed against it. The kit's extra DRC rules
were last completed on the 2.0 layout of 3f13d8d; on the release layout they
did not finish (Open, below).

| Target | Limit | 1.0 | 1.1 | 1.2 | 2.0 | Run or check |
|---|---|---|---|---| --- |---|
| Setup slack, extracted parasitics, 5% OCV | 0 ns or more | func +0.858 ns at slow; shift +1.730 ns | func +0.862 ns at slow; shift +2.976 ns | as 1.1 | func +1.003 ns at slow; shift +1.329 ns | sign-off `slack` |
| Hold slack, extracted parasitics | 0 ns or more | func +0.114 ns at fast; shift +0.114 ns | func +0.114 ns at fast; shift +0.114 ns | as 1.1 | func +0.102 ns at fast; shift +0.102 ns | sign-off `slack` |
| Capture setup slack | 0 ns or more | not timed | not timed | +2.976 ns at slow, +8.147 ns at fast (`dac_data[2]` output) | +1.329 ns at slow, +7.565 ns at fast (`conv_clk` output) | sign-off `slack` in `capture` |
| Capture hold slack | 0 ns or more | not timed | not timed | +0.316 ns at slow, +0.114 ns at fast (into an SRAM byte mask) | +0.228 ns at slow, +0.102 ns at fast | sign-off `slack` in `capture` |
| `scan_en` in capture, to scan flops and clock gates | 0 ns or more | not timed | not timed | setup +17.636 / +17.925 ns at slow, hold +1.110 / +1.607 ns at slow and +1.563 / +1.752 ns at fast | setup +17.724 / +17.569 ns at slow, hold +0.840 / +1.520 ns at slow and +1.468 / +1.766 ns at fast | capture paths of `make final-timing` |
| ADC input hold against `clk` | 0 ns or more | not timed | not timed | +0.788 ns at slow, +1.433 ns at fast (`adc_mode`) | +1.075 ns at slow, +1.494 ns at fast | capture paths of `make final-timing` |
| Capture simulation | every captured bit equals the reference | not run | not run | 18 captures, 6 a clock: 126,018 bits compared, 10,368 masked, 0 differ; fails on an inverted flop input and on a two-clock pulse | 18 captures: 142,650 bits compared, 12,672 masked (704 a pattern), 0 differ; no BIST enable high; fails on an inverted flop input and on a two-clock pulse | `make capture`, `make capture-selftest` |
| Slack with the metal fill | 0 ns or more | func setup +0.731 ns, hold +0.122 ns; shift setup +1.134 ns | func setup +0.722 ns, hold +0.122 ns; shift setup +2.578 ns | as 1.1; capture setup +2.578 ns, hold +0.122 ns | func setup +0.748 ns at slow, hold +0.094 ns; shift and capture setup +0.624 ns | `make fill-timing` (stands in for the sign-off extraction) |
| Residual latency, RTL | 9 cycles or fewer | 6 at ECHO_TAPS 16, 24 and 28 | 6 at ECHO_TAPS 16, 24 and 28 | as 1.1 | 6, after a memory self-test | sign-off `bench` (`workload`) and `make taps` |
| Residual latency, netlist | 9 cycles or fewer | 6 on the synthesized and final netlists | 6 on both | as 1.1 | 6 on the synthesized and final netlists | sign-off `gatesim`, [doc/verification.rst](doc/verification.rst) |
| Symbol interval per mode, RTL and netlist | 26,112 cycles or fewer | 26,112 | 26,112 | as 1.1 | 26,112 | sign-off `bench` and `gatesim` |
| `REVISION` reads 0x11, status 0, in every reset state and in mid-traffic; a write ends with status 1 | every read and write | (reads status 1, data 0) | 50 reads and 16 writes pass on the RTL and both netlists; four planted faults caught | as 1.1 | reads 0x20 in the same runs on the RTL and both netlists; four planted faults caught | sign-off `bench`, `gatesim`, `faults` (`revision` run) |
| Bus plan for every bus over 1 mm | all listed, with width, stations, layers, repeaters, routed slack | 49 buses, none failing | 49 buses, none failing | as 1.1 | 62 buses, none failing, nine of them in the self-test | `make bus-plan`, [runs/bus_plan.rst](runs/bus_plan.rst) |
| Static IR drop per rail | 36 mV or less | VDD 2.69 mV, VSS 2.07 mV | VDD 2.69 mV, VSS 2.07 mV | as 1.1 | VDD 2.77 mV, VSS 2.10 mV on the workload; VDD 4.50 mV, VSS 3.35 mV in the memory self-test | sign-off `ir` |
| DC electromigration | within the technology LEF's limits | worst 0.173 of the limit (Metal1, VSS) | worst 0.177 of the limit (Metal1, VSS) | as 1.1 | worst 0.174 (Metal1, VDD) of the limit on the workload, 0.301 (Metal1, VDD) in the memory self-test | `make em-check` |
| Die area | 8,726,116 um2 or less (locked goal) | 8,726,116 um2 (2954 um square) | the same outline | the same outline | the same outline | sign-off `goals` |
| Notch free of cells and wires | nothing inside | passes | passes | passes | passes | `make floorplan-check`, `make final-check` |
| Utilization of the L | 52% at RTL freeze | 52.6% placed, 54.3% routed | 54.6% routed | as 1.1 | 57.3% routed | `make floorplan-check`, `make final-check` |
| Scan chains | 8, within 10% of each other | 947 to 948 flops, 6 lockup latches | unchanged, 66 spare flops on no chain | as 1.1: 7,054 flops on `clk`, 172 on `hclk`, 351 on `rck` | 1,078 to 1,079 flops, 7 lockup latches, 8,629 scan flops with the self-test's | `make final-check`, capture paths |
| Scan shift through every chain | every chain passes | 8 of 8; a swapped copy fails | 8 of 8; a swapped copy fails | as 1.1 | 8 of 8; a swapped copy and a copy with a BIST enable tied high fail | `make scan-shift` |
| Clock trees | recorded per clock, mode and corner | clk skew 0.280 ns at slow, SRAM lead 0.51 to 0.58 ns | unchanged | as 1.1, with mode `capture` added | clk skew 0.322 ns at slow, SRAM lead 0.43 to 0.60 ns | `make clock-report`, [runs/clock_tree.rst](runs/clock_tree.rst) |
| `conv_clk` at the pad | recorded | slew 0.775 ns, rise minus fall 0.703 ns at slow | slew 0.223 ns, rise minus fall 0.304 ns at slow | as 1.1 | not measured; its output path has +1.329 ns in `shift` and `capture` | `make eco-conv-clk` of bd0e0e9, [runs/eco_1p1.rst](runs/eco_1p1.rst) |
| Spare cells | about 64 groups, about 1.2% of the cell area, 150 um reach | none | 66 groups, 726 cells, 1.05%, farthest logic cell 276 um (in the receive buffer channel) | as 1.1 | 77 groups, 847 cells, 1.20%, placed again by the 1.1 script before routing, none in the pin channels between facing memories; farthest logic cell 315 um | ECO record, [doc/spare_cells.rst](doc/spare_cells.rst) |
| Power on the workload | recorded | 35.5 mW (clock 10.2 mW) | 35.5 mW (clock 10.2 mW) | as 1.1 | 37.2 mW (clock 11.7 mW); 67.8 mW in the memory self-test | sign-off `power` |
| Cells | about 32,000 (estimate), size check 1.5 x 64,000 | 45,754 synthesized, 60,944 placed | 45,653 synthesized (1.1 RTL), 61,738 placed | as 1.1 | 48,463 synthesized, 64,996 placed | sign-off `size`, `placement` |
| Testbench, mutants, coverage | every run; 85% and 70%; 90% | 11 of 11; 27 of 30 and 19 of 20; 99.2% lines, 98.2% branches | 12 of 12; 27 of 30 and 19 of 20; 99.3% lines, 98.3% branches | as 1.1 | 11 of 11 runs; 26 of 30 and 19 of 20; 99.5% lines, 98.7% branches | sign-off `bench`, `mutants`, `coverage`, also in CI |
| No control output unknown after reset | four-state run passes | passes, and the patched copy fails | the same | the same | the same | `make xcheck` |
| Final netlist against the synthesized netlist | every compare point proved | proved | proved | proved | proved | sign-off `equiv` (`scan_en` and `test_mode` at 0) |
| Final netlist against the RTL | every compare point proved | 473 of 25,975 points (the multiplier products) rest on 64 random runs of 20,000 cycles, the rest proved | 475 of 25,975 rest on random runs in `rtl`; `make eco-equivalence` proves every point | as 1.1; `make final-equivalence` proves every point | `make final-equivalence` proves every point | sign-off `rtl`, `make final-equivalence`; test-mode logic by simulation only ([doc/verification.rst](doc/verification.rst), What the equivalence checks prove) |
| Layout of the release before | placement, pins, pin order and outline | | 1.0 kept: 25 cells removed (listed with reasons), 0 moved, 0 resized | 1.1 unchanged: the final DEF has the checksum of the 1.1 release run | new layout of the 1.x floorplan | sign-off `frozen` (1.1), `make release-1.2` (1.2) |
| Earlier releases rebuilt | final DEF equal to the release run's | | 1.0 rebuilt to its checksum | 1.0 and 1.1 rebuilt in their own checkouts to their checksums | 1.0, 1.1 and 1.2 rebuilt in their own checkouts to their checksums | `make release-1.0`, `make release-1.1` |
| Clock-domain crossings | sign-off check passes | passes | passes | passes | passes | sign-off `crossings` |
| Antennas | no violation | none; the 28 output pad nets also pass with the pads' gate area | the same | the same | none | sign-off `antenna`, `make pad-antenna` |
| DRC | no marker | none (the kit's extra rules left out, as at a release) | the same | the same; the extra rules count none, and their report lists 14,748 markers of the recommended rules Pad.kR and Pad.gR, all TopVia2 under the 12 supply bond pads ([runs/capture_1p2.rst](runs/capture_1p2.rst), Extra DRC rules) | none at the release bars; the extra rules on the layout of 3f13d8d count none and list no Pad.kR or Pad.gR marker (982 Pad.fR markers where bond pads meet their I/O cells, inside the kit's black boxes, not counted); on the release layout they did not finish within the check's 180 minutes, so their result there is not known | sign-off `drc`, `make drc-extra` |
| LVS | no error | passes | passes | passes | passes | sign-off `lvs` |
| Hand-off views against the layout | every view agrees | 7 of 7 views pass | 7 of 7 views pass | 7 of 7 views pass, the capture SDC and reports among the copies | 7 of 7 views pass | `make handoff-check` |
| Memory self-test, fault-free | every memory passes on every port in 17,696 cycles | | | | passes on the RTL and both netlists; each enable high for exactly 17,668 cycles; every operation at the pins equals the reference stream; 153.9 us at 115 MHz | sign-off `bench` and `gatesim` (`memtest+workload`) |
| Memory self-test, injected faults | each caught with its fail bit and first failure | | | | 14 fault tests: cells stuck at 0 and 1, a transition fault, a coupling fault, an address decoder fault, stuck read bits on port B of each tap memory and on one memory of each other size, bit masks stuck on an even and an odd column | sign-off `bench` and `gatesim` (`memtest_faults`) |
| Memory self-test, outcomes | every refused start and access, each reset in a test | | | | pass: refused starts, refused `CTRL` and table accesses, the end of a test, `clk`, `hclk` and `rst_n` resets in a test | sign-off `bench` (`memtest+workload`, `reset_*`) |
| Datasheet rule at every macro | no access around a BIST enable change | | | | no violation on any run; 0 functional accesses with an enable high | the bench's memory models on every run |
| Planted faults of the memory self-test | each fails the bench | | | | 8 of 8 | sign-off `faults` |

Every run is listed in [runs/runs.csv](runs/runs.csv), with a record in
`runs/` for each run that decided something. The worst paths of 1.0 are in
[runs/timing_paths.rst](runs/timing_paths.rst). In 1.1 the `conv_clk` output
gained 1.25 ns, so the worst shift setup path is now the DAC output
`dac_data[2]` (+2.976 ns), which is also the worst setup path of `capture`.
The worst paths of `capture` by clock are in
[runs/capture_1p2.rst](runs/capture_1p2.rst).

## Analyses that no run made

- Crosstalk delay and noise: no tool in the flow computes the delay change or
  the glitch that a switching neighbour causes. The timing counts the
  coupling capacitance of the extraction as capacitance to ground.
- Electromigration on signal nets: `make em-check` holds the supply nets to
  the DC current limits of the technology LEF. No run computes the RMS or
  peak currents of signal or clock nets.
- Stuck-at fault coverage: no ATPG or fault simulation was tried, since the
  flow has no pattern generation step, so the coverage of a pattern set is
  not known. The capture simulation of random states shows that captures
  match the logic, not which faults they would detect.
- The macros' functional inputs: the memory self-test reaches each array
  through its BIST pins, and a scan capture masks the SRAM read data, so no
  run observes a fault on a macro's functional address, data or control
  inputs.
- The kit's antenna deck on the GDS: antennas are judged by the sign-off
  `antenna` check on the routed database and by `make pad-antenna` on the
  output pad nets, not by the kit's KLayout antenna deck on the merged GDS.

## RTL freeze

The RTL was frozen at 4d2db6a, the last commit that changed `rtl/` before
release 1.0. The outline was then fixed from the measured cell area at 52% of
the L: core 2233.92 x 2233.98 um, notch 912.00 x 910.98 um, die 2954 um
square. The derivation is in [doc/units/floorplan.rst](doc/units/floorplan.rst)
(Core and die). A later RTL change needs a reason from a report, a review
finding or a failing test. Release 1.1 changed `ring_port` and added
`revision_code` by an ECO, and since release 1.2 `rtl/` holds that RTL, so
the hand-off netlist implements what `rtl/` reads. The RTL of 1.0 is that of
its release commit.
Release 2.0 changes the RTL again, for the reason in the capture record of
1.2: no test reached the SRAMs. It adds `memtest`, `memtest_station` and
`memtest_collar`, the BIST paths of the four wrappers, the clear start of
the table owners and `REVISION` 0x20, and the layout is new with the outline
of the freeze.

## Building and testing

The test command, as CI runs it from [.ci/run](.ci/run), is:

    make ci

It runs RTL lint and its self-test, the check that the ECO scripts in `eco/`
equal those of the 1.1 release commit, the sign-off checks of the lock, the
design, the testbench, coverage, the mutants and the four planted faults of
`REVISION`, synthesis of `rtl/`, the layout through detailed placement, the
equivalence check of the placed netlist against the RTL, the early sign-off
checks on the placed DEF, the floorplan check, the scan shift and capture
simulations with the capture self-test, and the self-tests of the bus plan,
electromigration, fill timing, pad list and clock report checks. It ends with
a count of passed and failed steps. CI on a clean clone of 95da881 ended 17 passed, 0 failed, in 668 s ([runs/ci_1p2.rst](runs/ci_1p2.rst)), on clean clones of b6e55c8 and 8008229 (release 2.0 work) 17 passed, 0 failed, in 19.1 and 21.6 minutes, the mutants and planted faults of the memory self-test taking most of it, and on a clean clone of the release commit 698fb52, with an empty HOME and beside its release run, 17 passed, 0 failed, in 38.1 minutes.

The full run is:

    make signoff

It empties `build/`, rebuilds releases 1.0, 1.1 and 1.2 side by side, each
by its own commit in a git worktree under `build/releases/`
(`make release-1.0`, `make release-1.1`, `make release-1.2`), and checks each
final DEF against its checksum in [releases/](releases/). It then lays out
`rtl/` (`make gds handoff`), and the sign-off command runs on the release
configuration [signoff/sourwood_2p0.toml](signoff/sourwood_2p0.toml) on every
group in `func`, `shift` and `capture` at all three corners. The power and IR
checks run once more over the memory self-test, and then the project's own
checks on the release layout: `unit`, `taps`, `xcheck`, `final-check`,
`scan-shift` and `capture` on the final netlist, `bus-plan`, `em-check` on
both IR analyses, `fill-timing`, `pad-antenna`, `pad-list-check`,
`clock-report`, `handoff-check` and their self-tests, `final-equivalence` (the
final netlist proved against `rtl/`), `eco-scripts` and `release-early`.
Every miss is listed in one go. `SIGNOFF_FLAGS=--release` runs the sign-off
command at the release bars, and `SIGNOFF_FLAGS=--record` writes its figures
into `runs/signoff.csv`. `make signoff-1.0`, `make signoff-1.1` and
`make signoff-1.2` repeat the whole sign-off of an earlier release in its own
checkout and by its own targets.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Lint of the RTL in the simulator and in Verilator |
| `make lint-selftest` | Lint on four bad cases, each of which must fail |
| `make sim` | The testbench runs on the RTL |
| `make unit` | The unit benches under `tests/unit/` |
| `make taps` | The workload run at ECHO_TAPS 24 and 28 |
| `make xcheck` | The four-state check after reset |
| `make synth`, `make sizes` | Synthesis, and synthesis at ECHO_TAPS 16, 24 and 28 |
| `make place`, `make picture` | Layout of `rtl/` through detailed placement, and its picture |
| `make floorplan-check` | Notch, utilization, pad sides, macros, chains and layers of the placed design |
| `make equivalence`, `make early` | Placed netlist against the RTL, and the early sign-off checks |
| `make route`, `make gds` | Clock tree, routing, ECO and final stages, and the GDS with fill and seal ring |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | An earlier release rebuilt by its own commit in `build/releases/`, and its final DEF checked against its checksum |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2` | The whole sign-off of an earlier release in its own checkout |
| `make release-early` | Early sign-off of the 1.0, 1.1 and 1.2 configurations in their checkouts with the current limits |
| `make final-timing` | Flat timing reports of the three modes on the final layout, with the capture paths by clock |
| `make final-check`, `make final-picture` | Floorplan check and picture of the final layout |
| `make final-equivalence` | The final netlist against the RTL, every compare point proved |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of the three modes, flat timing reports, bus plan and pad list in `build/handoff/` |
| `make handoff-check` | Each hand-off view against the layout it came from |
| `make pad-list`, `make pad-list-check` | The pad list [doc/pad_list.rst](doc/pad_list.rst) from the final layout, and its comparison with the committed one |
| `make floorplan-picture` | The small floorplan picture of the final layout |
| `make fill-timing` | The three modes timed again with the metal fill of the GDS |
| `make pad-antenna` | Antenna check of the output pad nets with the pads' gate area |
| `make clock-report` | Insertion delay, skew, SRAM lead, levels and buffers of each clock tree |
| `make scan-shift` | A pattern through every scan chain on the bench's memory models, with no BIST enable allowed high (`SCAN_NETLIST` picks the netlist) |
| `make capture`, `make capture-selftest` | Capture cycles of a netlist against the synthesized netlist (`CAPTURE_NETLIST`, `CAPTURE_REFERENCE`), and the two bad inputs that must fail it |
| `make bus-plan`, `make em-check` | Bus plan and DC electromigration check of the final layout |
| `make drc-extra` | The kit's extra DRC rules on the release layout, in the variant configuration [signoff/sourwood_2p0_extra.toml](signoff/sourwood_2p0_extra.toml) |
| `make eco-scripts` | The ECO scripts in `eco/` against those of the 1.1 release commit |
| `make spare-list` | The spare cell list [doc/spare_cells.rst](doc/spare_cells.rst) from the ECO's report in the 1.1 checkout |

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
| `rtl/` | SystemVerilog of the chip as released, one module per file, listed in `design.json` |
| `tb/` | Chip-level testbench and the make includes of `taps`, `xcheck`, `scan-shift` and `capture` |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | Layout scripts by stage, their settings and the floorplan check |
| `eco/` | The ECO stages, the cone comparison and the spare cell placement of release 1.1, as its release commit runs them |
| `releases/` | Checksums of the final DEFs of 1.0 and 1.1, and the make include that builds the earlier releases in their own checkouts and takes the 1.1 layout in |
| `model/` | Bit-exact Python models and the case generator |
| `tests/unit/` | Unit benches against the models |
| `tests/scan/`, `tests/capture/` | Shift and capture benches of the stitched netlist |
| `tests/cases/` | Test inputs and planted faults written by the project |
| `tools/` | Everything that names the team's own tools |
| `signoff/` | Sign-off configurations, locked limits and the project's own checks |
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
  configuration with the `frozen` check at the release bars on bd0e0e9,
  every own check passing, and the final 1.1 netlist proved equal to the
  1.1 RTL,
- release 1.2: mode `capture` timed at slow, typical and fast on the 1.1
  layout with no violation, the capture protocol in the integration notes,
  the capture simulation with its self-test, `rtl/` holding the released
  RTL, and both earlier releases rebuilt by their own commits to their
  checksums, `SIGNOFF PASS` at the release bars on 95da881 with every own check passing, and the kit's extra DRC rules run once on the release layout (95 minutes),
- hand-off views (`make handoff`) with the SDC and flat reports of the three
  modes, checked against their layout, and the pad list,
- release 2.0: the memory self-test in the RTL, specified in the interface
  note and tested from it by the bench on its own memory models (a
  fault-free test, 14 fault tests, every refused start and access, each
  reset in a test, the datasheet rule at every macro, 8 planted faults), a
  new layout of the 1.x floorplan closed in the three modes, the TopVia2
  arrays taken off the supply bond pads, the scan and capture simulations
  with no BIST enable high, the power, IR and electromigration of the test,
  1.0, 1.1 and 1.2 rebuilt by their own commits to their checksums, and
  `SIGNOFF PASS` at the release bars on 698fb52 with every own check
  passing.

Open:

- `fill_timing`, with a 'tool:' reason in [signoff/pending](signoff/pending):
  the sign-off command extracts without the metal fill, which it cannot read
  from the DEF. Releases 1.2 and 2.0 tried it again: a DEF with the fill
  rectangles in FILLS gave the same three SPEFs as the DEF without (1,546,305
  rectangles in 1.2, 1,518,709 on the 2.0 layout). The own check
  `make fill-timing` stands in. It passed in the three modes of 1.x, failed
  on the layout of 3f13d8d (func setup -0.005 ns) and passes on the released
  2.0 layout (func setup +0.748 ns at slow, hold +0.094 ns at fast, shift and
  capture setup +0.624 ns).

- the kit's extra DRC rules (`make drc-extra`) on the release layout: one
  run timed out after 180 minutes beside the release run on d4e68d1, and a
  second had not ended when this README was written. They were last
  completed on the 2.0 layout of 3f13d8d, with no marker counted and no
  Pad.kR or Pad.gR marker, and the release layout keeps its pad ring, grid
  and pad connections ([runs/release_2_0.rst](runs/release_2_0.rst)).

Known weaknesses, none of which a check fails:

- the fill timing grounds the fill, which is pessimistic for setup and
  optimistic for hold; hold is taken without fill, where it is worse,
- the kit's antenna deck was not run on the GDS,
- releases 1.0 to 1.2 have a TopVia2 array under the opening of each of the
  12 core supply bond pads from the ring's pad connection (recommended rules
  Pad.kR and Pad.gR, 14,748 markers in 1.2, none counted by the sign-off
  check). The 2.0 grid stage removes these arrays. The kit's bond pad cell
  still holds 144 TopVia2 cuts under the opening of every one of the 81
  pads, which only another bond pad cell would remove
  ([runs/pad_topvia2.rst](runs/pad_topvia2.rst)),
- the spare groups were placed again by the 1.1 script, now after detailed
  placement and before routing, where more spans are clear, and none in the
  pin channels between facing memories: 77 groups (66 in 1.1) and 1.20% of
  the cell area. The farthest logic cell is 315 um from its nearest group
  (a slew repair buffer at (736, 1510) um), against the planned reach of
  about 150 um,
- the macros' functional address, data and control inputs are observed by
  neither the memory self-test, which uses the BIST pins, nor a scan
  capture, which masks the SRAM read data,
- the bench takes 34 to 45 s over its eleven runs on an idle machine, around
  the sign-off's guide of 40 s, because the self-test's clock gates slow the
  simulator; in the release run on 698fb52, beside other jobs, it took 71 s,
- two mutants in the memory wrappers survive (a read register loaded on
  more cycles than needed), since the memory models hold their last read
  and no output changes,
- the global router reports 594 gcell edges of the die over their derated
  capacity, by 652 tracks in all, the east mouth of the channel between the
  receive buffers among them, each with free tracks left; detailed routing
  ends with no violation ([runs/layout_2p0.rst](runs/layout_2p0.rst), The receive-buffer
  channel),
- the ECO after routing repairs on the router's extraction, which differs
  from the final timing on pad nets and on some long nets, so its changes
  are judged by the final timing alone ([runs/layout_2p0.rst](runs/layout_2p0.rst)),
- the sign-off `rtl` check leaves the multiplier products to random
  simulation, and no check proves the test-mode logic; the scan shift, the
  capture and the test-mode reset are simulated,
- the capture simulation loads random states, which rarely meet deep
  conditions: a run of the 1.1 final netlist against the 1.0 synthesis also
  passes, because no pattern reads `REVISION`,
- stuck-at fault coverage is not known (Analyses that no run made),
- the checkouts of the earlier releases get the current limits file, and
  their `lock` check is not applicable there, since no locked copy lies
  beside them,
- the ADC capture registers sit next to the lanes rather than along the
  west edge, which their 16-cycle path allows,
- clock power on the workload rose from 8.5 to 10.2 mW in 1.0, about 1 mW of
  it from the tighter skew bound and the rest with the new placement,
- the per-load tie cells cost 33,300 um2 of cell area,
- the cell count is about 1.5 times the estimate of 32,000 (48,463
  synthesized in 2.0).
