include = "signoff/sourwood.limits.toml"
design = "design.json"

# Release 2.1 is the power recovery of release 2.0, laid out anew from rtl/ with the 2.0 floorplan. This file
# holds every check of the release but the power run. Each of the three window configurations includes it and
# sets the run, its window and its bound as a goal: sourwood_2p1.toml (the workload of the bench's first run),
# sourwood_2p1_update.toml (the echo run while the update runs) and sourwood_2p1_memtest.toml (the memory
# self-test of the first run). A layout built in another folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/sourwood.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PADS
# The layout is handed over as DEF, so the pad ring's views are listed with the cell views.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[timing.macro_pin]]
name = ["u_pad_s_dac_data_*/pad", "u_pad_s_dac_mode/pad", "u_pad_s_conv_clk/pad", "u_pad_e_host_rx_data_*/pad", "u_pad_n_host_rx_valid/pad", "u_pad_n_host_tx_ready/pad", "u_pad_n_ring_out_data/pad", "u_pad_n_ring_out_frame/pad"]
reason = "every output drives the 10 pF board load, above the pad's Liberty max_capacitance but within its delay tables, which reach 15 pF"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sourwood_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sourwood_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sourwood_capture.sdc"]

# MACROS
# The bench's own models of the kit's macros add the injected faults of the memory self-test runs and check the
# datasheet rule around each BIST enable change. With no fault set they behave as the kit's models
# (tests/unit/sram holds them to the kit's).
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis, and the chains leave on the host_rx_data pads only while test_mode is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a scan bit for half a cycle where a chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts every domain reset at once and is released through the reset synchronizers of clock_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every flop reset from the rst_n pad"

# Ahead of the reset entry, which names the same register for its reset fan-out.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_clk_reset_sync.q"]
to = ["u_core.u_clock_reset.u_clk_ready_sync.meta"]
reason = "the ring reads the clk domain reset state as a level"

[[crossing]]
scheme = "reset"
from = ["u_core.u_ring_port.clk_reset_request", "u_core.u_ring_port.hclk_reset_request", "u_core.u_clock_reset.u_clk_reset_sync.q"]
modes = ["func"]
reason = "the ring RESET bits and the synchronized clk reset assert the clk and hclk domain resets asynchronously, and each is released through that domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_port.u_tx_fifo.wr_gray", "u_core.u_host_port.u_tx_fifo.rd_gray", "u_core.u_host_port.u_rx_fifo.wr_gray", "u_core.u_host_port.u_rx_fifo.rd_gray"]
reason = "host FIFO pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.u_tx_fifo.memory", "u_core.u_host_port.u_rx_fifo.memory"]
reason = "host FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_port.ring_req", "u_core.u_regs.ring_ack"]
reason = "ring request and acknowledge are levels of a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_port.ring_we", "u_core.u_ring_port.ring_addr", "u_core.u_ring_port.ring_wdata", "u_core.u_regs.ring_rdata", "u_core.u_regs.ring_error"]
reason = "ring access words, held while the request or acknowledge level that announces them is high"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func"]
reason = "test_mode and scan_en are held low on the board in functional operation"


# FAULTS
# Each planted fault breaks REVISION or the memory self-test in one way, and the bench must catch it.
[[fault]]
patch = "tests/cases/revision_value.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revision_write_status.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revision_clk_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revision_bit_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/memtest_collar_drop_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/memtest_skip_element.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/memtest_start_while_run.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/memtest_highest_memory.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/memtest_port_a_unheld.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/memtest_end_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/memtest_table_served.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/memtest_bit_table_unswept.patch"
fails = "bench"
