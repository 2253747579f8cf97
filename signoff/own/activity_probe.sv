`timescale 1ns/1ps

`define PROBE_CORE sourwood_tb.dut.u_core
`define PROBE_FFT sourwood_tb.dut.u_core.u_fft_engine.u_datapath
`define PROBE_XTALK sourwood_tb.dut.u_core.u_xtalk_feq
`define PROBE_REGS sourwood_tb.dut.u_core.u_regs

// Every count samples at the falling clk edge, when the registers of the cycle have settled.
module activity_count #(
  parameter string BLOCK  = "",
  parameter string GROUP  = "",
  parameter string ACTIVE = "",
  parameter int    WIDTH  = 1
) (
  input logic             sample_clk,
  input logic             counting,
  input logic             active,
  input logic [WIDTH-1:0] value
);

  localparam real SYMBOL_CYCLES = 26112.0;

  longint cycles = 0;
  longint active_cycles = 0;
  longint toggles_active = 0;
  longint toggles_idle = 0;
  longint unknown_cycles = 0;
  longint unknown_active = 0;

  logic [WIDTH-1:0] previous;

  // A toggle belongs to the cycle that first shows the new value. Registers that no reset reaches stay unknown
  // until their first load, so only known bits count.
  always @(negedge sample_clk) begin
    if (counting) begin
      cycles++;
      if ($isunknown(value ^ previous)) unknown_cycles++;
      if (active === 1'b1) begin
        active_cycles++;
        toggles_active += $countones(value ^ previous);
      end else if (active === 1'b0) begin
        toggles_idle += $countones(value ^ previous);
      end else begin
        unknown_active++;
      end
    end
    previous = value;
  end

  function automatic real share(input longint part, input longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  function automatic real per_symbol(input longint count);
    return cycles == 0 ? 0.0 : real'(count) * SYMBOL_CYCLES / real'(cycles);
  endfunction

  // Row
  function automatic longint report();
    $display("PROBE %12s %16s %16s %4d %8d %13d %6.3f %17.1f %14d %12d %10.3f %25.1f %23.1f %7d", BLOCK, GROUP,
             ACTIVE, WIDTH, cycles, active_cycles, share(active_cycles, cycles), per_symbol(active_cycles),
             toggles_active, toggles_idle, share(toggles_idle, toggles_active + toggles_idle),
             per_symbol(toggles_active), per_symbol(toggles_idle), unknown_cycles);
    return unknown_active;
  endfunction

endmodule

module access_count #(
  parameter string MEMORY = "",
  parameter string PORT   = ""
) (
  input logic sample_clk,
  input logic counting,
  input logic enable,
  input logic write,
  input logic read,
  input logic bist_enable
);

  localparam real SYMBOL_CYCLES = 26112.0;

  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint bist_cycles = 0;
  longint unknown_cycles = 0;

  // Access counts
  always @(negedge sample_clk) begin
    if (counting) begin
      cycles++;
      if ($isunknown({enable, write, read, bist_enable})) unknown_cycles++;
      if (enable === 1'b1 && read === 1'b1) reads++;
      if (enable === 1'b1 && write === 1'b1) writes++;
      if (bist_enable === 1'b1) bist_cycles++;
    end
  end

  function automatic real per_symbol(input longint count);
    return cycles == 0 ? 0.0 : real'(count) * SYMBOL_CYCLES / real'(cycles);
  endfunction

  // Row
  function automatic longint report();
    $display("PROBE %12s %4s %8d %8d %8d %16.1f %17.1f %11d %7d", MEMORY, PORT, cycles, reads, writes,
             per_symbol(reads), per_symbol(writes), bist_cycles, unknown_cycles);
    return unknown_cycles;
  endfunction

endmodule

module level_count #(
  parameter string LABEL = ""
) (
  input logic sample_clk,
  input logic counting,
  input logic level
);

  localparam real SYMBOL_CYCLES = 26112.0;

  longint cycles = 0;
  longint high_cycles = 0;
  longint unknown_cycles = 0;

  always @(negedge sample_clk) begin
    if (counting) begin
      cycles++;
      if (level === 1'b1) high_cycles++;
      if ($isunknown(level)) unknown_cycles++;
    end
  end

  // Row
  function automatic longint report();
    $display("PROBE %16s %8d %8d %15.1f %7d", LABEL, cycles, high_cycles,
             cycles == 0 ? 0.0 : real'(high_cycles) * SYMBOL_CYCLES / real'(cycles), unknown_cycles);
    return unknown_cycles;
  endfunction

endmodule

module activity_probe;

  // WINDOW
  // The workload window opens where the bench sets compare_model, in the first step of its workload run and at
  // no other time. The workload is the last part of the run, so the window ends where the bench closes the run.
  // The update window (+probe_window=update, echo run) opens at the clk edge where the register file takes the
  // CTRL write that sets run and lms, which is the edge that raises its acknowledge, and closes at the edge where
  // it takes the next LMS_MU write.
  logic   clk;
  logic   counting = 1'b0;
  logic   started = 1'b0;
  logic   ended = 1'b0;
  real    start_ns = 0.0;
  real    end_ns = 0.0;
  longint window_cycles = 0;
  string  window = "workload";

  assign clk = `PROBE_CORE.clk;

  initial void'($value$plusargs("probe_window=%s", window));

  always @(posedge sourwood_tb.compare_model) begin
    if (window == "workload") begin
      if (started) fail($sformatf("the workload started a second time at %0d ns", longint'($realtime)));
      started = 1'b1;
      counting = 1'b1;
      start_ns = $realtime;
    end
  end

  always @(posedge clk) begin
    if (window == "update" && `PROBE_REGS.register_write === 1'b1) begin
      if (!started && `PROBE_REGS.ring_addr == `PROBE_REGS.ADDR_CTRL && `PROBE_REGS.ring_wdata[1:0] == 2'b11) begin
        started = 1'b1;
        counting = 1'b1;
        start_ns = $realtime;
      end else if (started && !ended && `PROBE_REGS.ring_addr == `PROBE_REGS.ADDR_LMS_MU) begin
        ended = 1'b1;
        counting = 1'b0;
        end_ns = $realtime;
      end
    end
  end

  always @(negedge clk) if (counting) window_cycles++;

  // JOBS
  level_count #(.LABEL("run")) u_run (clk, counting, `PROBE_CORE.run);
  level_count #(.LABEL("map_done")) u_map_done (clk, counting, `PROBE_CORE.map_done);
  level_count #(.LABEL("fft_done")) u_fft_done (clk, counting, `PROBE_CORE.u_fft_engine.fft_done);
  level_count #(.LABEL("xt_done")) u_xt_done (clk, counting, `PROBE_CORE.xt_done);
  level_count #(.LABEL("dm_done")) u_dm_done (clk, counting, `PROBE_CORE.dm_done);
  level_count #(.LABEL("dm_abort")) u_dm_abort (clk, counting, `PROBE_CORE.dm_abort);
  level_count #(.LABEL("fft_busy")) u_fft_busy (clk, counting, `PROBE_FFT.busy);
  level_count #(.LABEL("fft_advance")) u_fft_advance (clk, counting, `PROBE_FFT.advance);
  level_count #(.LABEL("xtalk_busy")) u_xtalk_busy (clk, counting, `PROBE_XTALK.busy);
  level_count #(.LABEL("xtalk_advance")) u_xtalk_advance (clk, counting, `PROBE_XTALK.advance);

  // UPDATE STAGES
  longint stage_high [4][5];
  longint stage_unknown [4][5];

  for (genvar lane = 0; lane < 4; lane++) begin : g_update
    for (genvar stage = 0; stage < 5; stage++) begin : g_stage
      initial begin
        stage_high[lane][stage] = 0;
        stage_unknown[lane][stage] = 0;
      end

      always @(negedge clk) begin
        if (counting) begin
          if (`PROBE_CORE.u_lms_lane.g_lane[lane].stage_valid[stage] === 1'b1) stage_high[lane][stage]++;
          if ($isunknown(`PROBE_CORE.u_lms_lane.g_lane[lane].stage_valid[stage])) stage_unknown[lane][stage]++;
        end
      end
    end
  end

  // MAC LANES
  `define PROBE_MAC(NAME, LABEL, PATH) \
    activity_count #(.BLOCK(LABEL), .GROUP("multiplier_in"), .ACTIVE("operand_valid"), .WIDTH(32)) \
      NAME``_multiplier_in (clk, counting, PATH.operand_valid, {PATH.tap_operand, PATH.sample_operand}); \
    activity_count #(.BLOCK(LABEL), .GROUP("product"), .ACTIVE("product_valid"), .WIDTH(32)) \
      NAME``_product (clk, counting, PATH.product_valid, PATH.product); \
    activity_count #(.BLOCK(LABEL), .GROUP("accumulator_in"), .ACTIVE("product_valid"), .WIDTH(72)) \
      NAME``_accumulator_in (clk, counting, PATH.product_valid, {PATH.addend, PATH.lane_sum});

  `PROBE_MAC(u_mac0, "mac_lane0", `PROBE_CORE.u_mac_lane0)
  `PROBE_MAC(u_mac1, "mac_lane1", `PROBE_CORE.u_mac_lane1)
  `PROBE_MAC(u_mac2, "mac_lane2", `PROBE_CORE.u_mac_lane2)
  `PROBE_MAC(u_mac3, "mac_lane3", `PROBE_CORE.u_mac_lane3)

  // UPDATE LANE
  // The update of a tap passes the multiplier in stage 2, the product register in stage 3 and the adder in
  // stage 4, so each group is judged by the stage flag of its own cycle.
  `define PROBE_LMS(NAME, LABEL, LANE) \
    activity_count #(.BLOCK(LABEL), .GROUP("multiplier_in"), .ACTIVE("stage_valid[2]"), .WIDTH(32)) \
      NAME``_multiplier_in (clk, counting, `PROBE_CORE.u_lms_lane.g_lane[LANE].stage_valid[2], \
      {`PROBE_CORE.u_lms_lane.g_lane[LANE].residual, `PROBE_CORE.u_lms_lane.sample_operand[LANE]}); \
    activity_count #(.BLOCK(LABEL), .GROUP("product"), .ACTIVE("stage_valid[3]"), .WIDTH(32)) \
      NAME``_product (clk, counting, `PROBE_CORE.u_lms_lane.g_lane[LANE].stage_valid[3], \
      `PROBE_CORE.u_lms_lane.g_lane[LANE].product); \
    activity_count #(.BLOCK(LABEL), .GROUP("adder_in"), .ACTIVE("stage_valid[4]"), .WIDTH(64)) \
      NAME``_adder_in (clk, counting, `PROBE_CORE.u_lms_lane.g_lane[LANE].stage_valid[4], \
      {`PROBE_CORE.u_lms_lane.g_lane[LANE].tap_word[2], `PROBE_CORE.u_lms_lane.g_lane[LANE].step});

  `PROBE_LMS(u_lms0, "lms_lane0", 0)
  `PROBE_LMS(u_lms1, "lms_lane1", 1)
  `PROBE_LMS(u_lms2, "lms_lane2", 2)
  `PROBE_LMS(u_lms3, "lms_lane3", 3)

  // FFT DATAPATH
  activity_count #(.BLOCK("fft"), .GROUP("read_capture"), .ACTIVE("busy"), .WIDTH(128)) u_fft_capture (
    clk, counting, `PROBE_FFT.busy, {`PROBE_FFT.word_a_capture, `PROBE_FFT.word_b_capture});
  activity_count #(.BLOCK("fft"), .GROUP("butterfly_in"), .ACTIVE("busy"), .WIDTH(64)) u_fft_butterfly_in (
    clk, counting, `PROBE_FFT.busy, {`PROBE_FFT.u_butterfly.a, `PROBE_FFT.u_butterfly.b});
  activity_count #(.BLOCK("fft"), .GROUP("multiplier_in"), .ACTIVE("busy"), .WIDTH(64)) u_fft_multiplier_in (
    clk, counting, `PROBE_FFT.busy,
    {`PROBE_FFT.u_butterfly.diff_i_x1, `PROBE_FFT.u_butterfly.diff_q_x1,
     `PROBE_FFT.u_butterfly.w_real_x1, `PROBE_FFT.u_butterfly.w_imag_x1});
  activity_count #(.BLOCK("fft"), .GROUP("products"), .ACTIVE("busy"), .WIDTH(128)) u_fft_products (
    clk, counting, `PROBE_FFT.busy,
    {`PROBE_FFT.u_butterfly.product_rr, `PROBE_FFT.u_butterfly.product_qq,
     `PROBE_FFT.u_butterfly.product_ri, `PROBE_FFT.u_butterfly.product_qr});
  activity_count #(.BLOCK("fft"), .GROUP("butterfly_out"), .ACTIVE("busy"), .WIDTH(64)) u_fft_butterfly_out (
    clk, counting, `PROBE_FFT.busy, {`PROBE_FFT.u_butterfly.a_out, `PROBE_FFT.u_butterfly.b_out});

  // CROSSTALK CANCELLER
  activity_count #(.BLOCK("xtalk_feq"), .GROUP("operand_select"), .ACTIVE("busy"), .WIDTH(64)) u_xtalk_select (
    clk, counting, `PROBE_XTALK.busy, {`PROBE_XTALK.operand_a, `PROBE_XTALK.operand_b});
  activity_count #(.BLOCK("xtalk_feq"), .GROUP("multiplier_in"), .ACTIVE("busy"), .WIDTH(64)) u_xtalk_multiplier_in (
    clk, counting, `PROBE_XTALK.busy,
    {`PROBE_XTALK.u_cmul.a_i, `PROBE_XTALK.u_cmul.a_q, `PROBE_XTALK.u_cmul.b_i, `PROBE_XTALK.u_cmul.b_q});
  activity_count #(.BLOCK("xtalk_feq"), .GROUP("products"), .ACTIVE("busy"), .WIDTH(128)) u_xtalk_products (
    clk, counting, `PROBE_XTALK.busy,
    {`PROBE_XTALK.u_cmul.product_ii, `PROBE_XTALK.u_cmul.product_qq,
     `PROBE_XTALK.u_cmul.product_iq, `PROBE_XTALK.u_cmul.product_qi});
  activity_count #(.BLOCK("xtalk_feq"), .GROUP("sums"), .ACTIVE("busy"), .WIDTH(66)) u_xtalk_sums (
    clk, counting, `PROBE_XTALK.busy, {`PROBE_XTALK.u_cmul.re, `PROBE_XTALK.u_cmul.im});

  // MEMORIES
  `define PROBE_PORT(NAME, LABEL, SIDE, PATH, PIN) \
    access_count #(.MEMORY(LABEL), .PORT(SIDE)) NAME ( \
      clk, counting, PATH.u_macro.PIN``_MEN, PATH.u_macro.PIN``_WEN, PATH.u_macro.PIN``_REN, \
      PATH.u_macro.PIN``_BIST_EN);

  `PROBE_PORT(u_tap_ram0_a, "tap_ram0", "A", `PROBE_CORE.u_tap_ram0, A)
  `PROBE_PORT(u_tap_ram0_b, "tap_ram0", "B", `PROBE_CORE.u_tap_ram0, B)
  `PROBE_PORT(u_tap_ram1_a, "tap_ram1", "A", `PROBE_CORE.u_tap_ram1, A)
  `PROBE_PORT(u_tap_ram1_b, "tap_ram1", "B", `PROBE_CORE.u_tap_ram1, B)
  `PROBE_PORT(u_tap_ram2_a, "tap_ram2", "A", `PROBE_CORE.u_tap_ram2, A)
  `PROBE_PORT(u_tap_ram2_b, "tap_ram2", "B", `PROBE_CORE.u_tap_ram2, B)
  `PROBE_PORT(u_tap_ram3_a, "tap_ram3", "A", `PROBE_CORE.u_tap_ram3, A)
  `PROBE_PORT(u_tap_ram3_b, "tap_ram3", "B", `PROBE_CORE.u_tap_ram3, B)
  `PROBE_PORT(u_rx_buf0_a, "rx_buf0", "A", `PROBE_CORE.u_rx_buf0, A)
  `PROBE_PORT(u_rx_buf1_a, "rx_buf1", "A", `PROBE_CORE.u_rx_buf1, A)
  `PROBE_PORT(u_tx_buf0_a, "tx_buf0", "A", `PROBE_CORE.u_tx_buf0, A)
  `PROBE_PORT(u_tx_buf1_a, "tx_buf1", "A", `PROBE_CORE.u_tx_buf1, A)
  `PROBE_PORT(u_coef_ram0_a, "coef_ram0", "A", `PROBE_XTALK.u_coef_ram0, A)
  `PROBE_PORT(u_coef_ram1_a, "coef_ram1", "A", `PROBE_XTALK.u_coef_ram1, A)
  `PROBE_PORT(u_bit_ram0_a, "bit_ram0", "A", `PROBE_CORE.u_bit_ram0, A)
  `PROBE_PORT(u_bit_ram1_a, "bit_ram1", "A", `PROBE_CORE.u_bit_ram1, A)

  // TABLE
  function automatic void fail(input string message);
    $display("PROBE FAIL %s", message);
    $fatal(1, {"activity probe: ", message});
  endfunction

  longint unknown = 0;

  final begin
    // Window checks
    if (window != "workload" && window != "update") fail($sformatf("unknown window %s", window));
    if (!started) fail($sformatf("the start of the %s window was never seen", window));
    if (window == "workload") begin
      if (sourwood_tb.parts.size() == 0 || sourwood_tb.parts[sourwood_tb.parts.size() - 1] != "workload")
        fail("the workload is not the last part of the run, so its end was not seen");
      end_ns = $realtime;
    end else if (!ended) begin
      fail("the LMS_MU write that closes the update window was never seen");
    end
    if ($realtime >= sourwood_tb.limit_ms * 1.0e6) fail("the run ended at the bench watchdog");

    $display("PROBE window start_ns %0d end_ns %0d cycles %0d symbols %0.3f", longint'(start_ns),
             longint'(end_ns), window_cycles, real'(window_cycles) / 26112.0);
    $display("PROBE window %s exact_start_ns %0.3f exact_end_ns %0.3f", window, start_ns, end_ns);

    // Jobs
    $display("PROBE %16s %8s %8s %15s %7s", "signal", "cycles", "high", "high_per_symbol", "unknown");
    unknown += u_run.report();
    unknown += u_map_done.report();
    unknown += u_fft_done.report();
    unknown += u_xt_done.report();
    unknown += u_dm_done.report();
    unknown += u_dm_abort.report();
    unknown += u_fft_busy.report();
    unknown += u_fft_advance.report();
    unknown += u_xtalk_busy.report();
    unknown += u_xtalk_advance.report();

    // Update stages
    $display("PROBE %16s %8s %8s %15s %7s", "update_stage", "cycles", "high", "high_per_slot", "unknown");
    for (int lane = 0; lane < 4; lane++)
      for (int stage = 0; stage < 5; stage++) begin
        $display("PROBE %16s %8d %8d %15.2f %7d", $sformatf("lane%0d_stage_valid%0d", lane, stage), window_cycles,
                 stage_high[lane][stage], window_cycles == 0 ? 0.0 : 48.0 * real'(stage_high[lane][stage]) / real'(window_cycles),
                 stage_unknown[lane][stage]);
        unknown += stage_unknown[lane][stage];
      end

    // Datapath activity
    $display("PROBE %12s %16s %16s %4s %8s %13s %6s %17s %14s %12s %10s %25s %23s %7s", "block", "group", "active",
             "bits", "cycles", "active_cycles", "share", "active_per_symbol", "toggles_active", "toggles_idle",
             "idle_share", "toggles_active_per_symbol", "toggles_idle_per_symbol", "unknown");
    unknown += u_mac0_multiplier_in.report();
    unknown += u_mac0_product.report();
    unknown += u_mac0_accumulator_in.report();
    unknown += u_mac1_multiplier_in.report();
    unknown += u_mac1_product.report();
    unknown += u_mac1_accumulator_in.report();
    unknown += u_mac2_multiplier_in.report();
    unknown += u_mac2_product.report();
    unknown += u_mac2_accumulator_in.report();
    unknown += u_mac3_multiplier_in.report();
    unknown += u_mac3_product.report();
    unknown += u_mac3_accumulator_in.report();
    unknown += u_lms0_multiplier_in.report();
    unknown += u_lms0_product.report();
    unknown += u_lms0_adder_in.report();
    unknown += u_lms1_multiplier_in.report();
    unknown += u_lms1_product.report();
    unknown += u_lms1_adder_in.report();
    unknown += u_lms2_multiplier_in.report();
    unknown += u_lms2_product.report();
    unknown += u_lms2_adder_in.report();
    unknown += u_lms3_multiplier_in.report();
    unknown += u_lms3_product.report();
    unknown += u_lms3_adder_in.report();
    unknown += u_fft_capture.report();
    unknown += u_fft_butterfly_in.report();
    unknown += u_fft_multiplier_in.report();
    unknown += u_fft_products.report();
    unknown += u_fft_butterfly_out.report();
    unknown += u_xtalk_select.report();
    unknown += u_xtalk_multiplier_in.report();
    unknown += u_xtalk_products.report();
    unknown += u_xtalk_sums.report();

    // Memory accesses
    $display("PROBE %12s %4s %8s %8s %8s %16s %17s %11s %7s", "memory", "port", "cycles", "reads", "writes",
             "reads_per_symbol", "writes_per_symbol", "bist_cycles", "unknown");
    unknown += u_tap_ram0_a.report();
    unknown += u_tap_ram0_b.report();
    unknown += u_tap_ram1_a.report();
    unknown += u_tap_ram1_b.report();
    unknown += u_tap_ram2_a.report();
    unknown += u_tap_ram2_b.report();
    unknown += u_tap_ram3_a.report();
    unknown += u_tap_ram3_b.report();
    unknown += u_rx_buf0_a.report();
    unknown += u_rx_buf1_a.report();
    unknown += u_tx_buf0_a.report();
    unknown += u_tx_buf1_a.report();
    unknown += u_coef_ram0_a.report();
    unknown += u_coef_ram1_a.report();
    unknown += u_bit_ram0_a.report();
    unknown += u_bit_ram1_a.report();

    // An unknown enable, job flag or activity flag would leave its count short.
    if (unknown > 0) fail($sformatf("%0d samples of an enable or activity flag were unknown", unknown));
    $display("PROBE END");
  end

endmodule

bind sourwood_tb activity_probe u_activity_probe ();
