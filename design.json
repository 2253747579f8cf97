{
  "top": "sourwood",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/memtest.sv",
    "rtl/memtest_station.sv",
    "rtl/memtest_collar.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/async_fifo.sv",
    "rtl/reset_bypass.sv",
    "rtl/clock_reset.sv",
    "rtl/host_port.sv",
    "rtl/revision_code.sv",
    "rtl/ring_port.sv",
    "rtl/regs.sv",
    "rtl/sym_buf.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_datapath.sv",
    "rtl/fft_sequencer.sv",
    "rtl/fft_engine.sv",
    "rtl/coef_cmul.sv",
    "rtl/xtalk_feq.sv",
    "rtl/bit_table_port.sv",
    "rtl/mapper.sv",
    "rtl/demapper.sv",
    "rtl/conv_port.sv",
    "rtl/echo_history.sv",
    "rtl/mac_lane.sv",
    "rtl/lms_lane.sv",
    "rtl/residual.sv",
    "rtl/scan_tie.sv",
    "rtl/scan_mux.sv",
    "rtl/sourwood_core.sv",
    "rtl/sourwood.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "rck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sourwood_tb",
    "files": [
      "tb/memtest_pkg.sv",
      "tb/sourwood_tb.sv"
    ],
    "inc": [],
    "defines": [
      "REVISION_MAJOR=2",
      "REVISION_MINOR=1"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=memtest+workload",
      "+test=reset_pin",
      "+test=reset_core",
      "+test=reset_host",
      "+test=flag +channel_delay=200",
      "+test=host",
      "+test=run_clear,xtalk",
      "+test=echo",
      "+test=ring,deadline",
      "+test=revision",
      "+test=memtest_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sourwood.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sourwood_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
