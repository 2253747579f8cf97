`timescale 1ns/1ps

module echo_tb;

  parameter int ECHO_TAPS = 24;

  `include "vectors/schedule.svh"

  localparam int SLOTS     = ECHO_TAPS == 16 ? SLOTS_T16 : ECHO_TAPS == 28 ? SLOTS_T28 : SLOTS_T24;
  localparam int LMS_MU    = ECHO_TAPS == 16 ? LMS_MU_T16 : ECHO_TAPS == 28 ? LMS_MU_T28 : LMS_MU_T24;
  localparam int LAST_READ = 8 + ECHO_TAPS - 1;
  localparam int RUN_CYCLE = 48 * RUN_PERIOD;
  localparam int END_CYCLE = 48 * (RUN_PERIOD + SLOTS);
  localparam int TEST_CYCLES = 2_000_000;   // the tests after the run

  // CLOCK, DIVIDER AND RESET
  // Cycle 0 is the first cycle out of reset and the first cycle of a mode 0 slot.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = -96;
  logic [4:0] div_count = 5'd0;
  logic       conv_phase = 1'b0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    int next_cycle;
    int global_slot;
    next_cycle  = cycle + 1;
    global_slot = ((next_cycle % 48) + 48) % 48;
    cycle      <= next_cycle;
    div_count  <= 5'(global_slot % 24);
    conv_phase <= global_slot >= 24;
    rst_n      <= next_cycle >= 0;
  end

  // DESIGN
  logic        realign = 1'b0;
  logic        run = 1'b0;
  logic        lms_en = 1'b0;
  logic [13:0] adc_data = 14'd0;
  logic        adc_mode = 1'b0;
  logic        ifft_done_0 = 1'b0;
  logic        ifft_done_1 = 1'b0;
  logic        tbl_req = 1'b0;
  logic        tbl_we = 1'b0;
  logic [15:0] tbl_addr = 16'd0;
  logic [31:0] tbl_wdata = 32'd0;
  logic        lat_max_clear = 1'b0;
  logic [9:0]  rx_offset = 10'(RX_OFFSET);
  logic        refill_done [2] = '{1'b0, 1'b0};

  logic [5:0]  slot0, slot1;
  logic [13:0] adc_word_0, adc_word_1;
  logic        adc_valid_0, adc_valid_1, flag_err;
  logic [13:0] dac_data;
  logic        dac_mode, dac_load_0, dac_load_1;
  logic [9:0]  tx_index_0, tx_index_1;
  logic        tx0_conv_req, tx1_conv_req;
  logic [8:0]  tx0_conv_addr, tx1_conv_addr;
  logic        tx_drain_half_0, tx_drain_half_1, tx_swap_0, tx_swap_1;
  logic [63:0] tx_rdata [2];

  logic        tap_a_req [4];
  logic [7:0]  tap_a_addr [4];
  logic [31:0] tap_rdata [4];
  logic        tap_b_req [4];
  logic [7:0]  tap_b_addr [4];
  logic [31:0] tap_b_wdata [4];
  logic [4:0]  history_index [4];
  logic [13:0] history_sample [4];
  logic [15:0] sample_operand [4];
  logic [15:0] error_out [4];
  logic [35:0] lane_sum [4];
  logic        last_tap [4];
  logic [3:0]  table_read;
  logic [7:0]  table_address;
  logic        tap_tbl_ack, tap_clear_busy;
  logic [31:0] tap_tbl_rdata;

  logic [15:0] residual [2];
  logic        residual_valid [2];
  logic        rx_conv_req [2];
  logic        rx_conv_we [2];
  logic [8:0]  rx_conv_addr [2];
  logic [63:0] rx_conv_wdata [2];
  logic [63:0] rx_conv_bm [2];
  logic        rx_fill_half [2];
  logic        rx_swap [2];
  logic [3:0]  lat_max;

  conv_port u_conv_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .div_count       (div_count),
    .conv_phase      (conv_phase),
    .realign         (realign),
    .run             (run),
    .adc_data        (adc_data),
    .adc_mode        (adc_mode),
    .ifft_done_0     (ifft_done_0 | refill_done[0]),
    .ifft_done_1     (ifft_done_1 | refill_done[1]),
    .tx0_rdata       (tx_rdata[0]),
    .tx1_rdata       (tx_rdata[1]),
    .slot0           (slot0),
    .slot1           (slot1),
    .adc_word_0      (adc_word_0),
    .adc_word_1      (adc_word_1),
    .adc_valid_0     (adc_valid_0),
    .adc_valid_1     (adc_valid_1),
    .flag_err        (flag_err),
    .dac_data        (dac_data),
    .dac_mode        (dac_mode),
    .dac_load_0      (dac_load_0),
    .dac_load_1      (dac_load_1),
    .tx_index_0      (tx_index_0),
    .tx_index_1      (tx_index_1),
    .tx0_conv_req    (tx0_conv_req),
    .tx0_conv_addr   (tx0_conv_addr),
    .tx1_conv_req    (tx1_conv_req),
    .tx1_conv_addr   (tx1_conv_addr),
    .tx_drain_half_0 (tx_drain_half_0),
    .tx_drain_half_1 (tx_drain_half_1),
    .tx_swap_0       (tx_swap_0),
    .tx_swap_1       (tx_swap_1),
    .written_clear   (1'b0)
  );

  // TRANSMIT BUFFERS
  // The bench fills them through the engine port, as the IFFT would.
  logic        eng_req [2];
  logic [8:0]  eng_addr [2];
  logic [63:0] eng_wdata [2];
  logic        eng_gnt [2];

  for (genvar mode = 0; mode < 2; mode++) begin : g_tx
    logic        mem_req;
    logic        mem_we;
    logic [8:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_bm;

    sym_buf u_sym_buf (
      .conv_req   (mode == 0 ? tx0_conv_req : tx1_conv_req),
      .conv_we    (1'b0),
      .conv_addr  (mode == 0 ? tx0_conv_addr : tx1_conv_addr),
      .conv_wdata (64'd0),
      .conv_bm    (64'd0),
      .eng_req    (eng_req[mode]),
      .eng_we     (1'b1),
      .eng_addr   (eng_addr[mode]),
      .eng_wdata  (eng_wdata[mode]),
      .eng_bm     ({64{1'b1}}),
      .eng_gnt    (eng_gnt[mode]),
      .mem_req    (mem_req),
      .mem_we     (mem_we),
      .mem_addr   (mem_addr),
      .mem_wdata  (mem_wdata),
      .mem_bm     (mem_bm)
    );

    sram_512x64 u_tx_buf (
      .clk       (clk),
      .req       (mem_req),
      .we        (mem_we),
      .addr      (mem_addr),
      .wdata     (mem_wdata),
      .bm        (mem_bm),
      .rdata     (tx_rdata[mode]),
      .hold      (1'b0),
      .bist_en   ('0),
      .bist_men  ('0),
      .bist_wen  ('0),
      .bist_ren  ('0),
      .bist_addr ('0),
      .bist_din  ('0),
      .bist_bm   ('0)
    );
  end

  // TRANSMIT HISTORIES
  echo_history #(.ECHO_TAPS(ECHO_TAPS)) u_tx_history0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_load   (dac_load_0),
    .sample        (dac_data),
    .read_index_a  (history_index[0]),
    .read_index_b  (history_index[2]),
    .read_sample_a (history_sample[0]),
    .read_sample_b (history_sample[2])
  );

  echo_history #(.ECHO_TAPS(ECHO_TAPS)) u_tx_history1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_load   (dac_load_1),
    .sample        (dac_data),
    .read_index_a  (history_index[1]),
    .read_index_b  (history_index[3]),
    .read_sample_a (history_sample[1]),
    .read_sample_b (history_sample[3])
  );

  // LANES AND TAP MEMORIES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    mac_lane #(
      .LANE      (lane),
      .ECHO_TAPS (ECHO_TAPS)
    ) u_mac_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .slot           (lane < 2 ? slot0 : slot1),
      .tap_clear_busy (tap_clear_busy),
      .table_read     (table_read[lane]),
      .table_address  (table_address),
      .tap_rdata      (tap_rdata[lane]),
      .history_sample (history_sample[lane]),
      .error_in       (lane % 2 == 0 ? residual[lane / 2] : error_out[lane - 1]),
      .error_shift    (residual_valid[lane / 2]),
      .tap_a_req      (tap_a_req[lane]),
      .tap_a_addr     (tap_a_addr[lane]),
      .history_index  (history_index[lane]),
      .sample_operand (sample_operand[lane]),
      .error_out      (error_out[lane]),
      .lane_sum       (lane_sum[lane]),
      .last_tap       (last_tap[lane])
    );

    sram_dp_256x32 u_tap_ram (
      .clk         (clk),
      .a_req       (tap_a_req[lane]),
      .a_addr      (tap_a_addr[lane]),
      .a_rdata     (tap_rdata[lane]),
      .b_req       (tap_b_req[lane]),
      .b_addr      (tap_b_addr[lane]),
      .b_wdata     (tap_b_wdata[lane]),
      .hold        (1'b0),
      .b_rdata     (),
      .a_bist_en   ('0),
      .a_bist_men  ('0),
      .a_bist_wen  ('0),
      .a_bist_ren  ('0),
      .a_bist_addr ('0),
      .a_bist_din  ('0),
      .a_bist_bm   ('0),
      .b_bist_en   ('0),
      .b_bist_men  ('0),
      .b_bist_wen  ('0),
      .b_bist_ren  ('0),
      .b_bist_addr ('0),
      .b_bist_din  ('0),
      .b_bist_bm   ('0)
    );
  end

  lms_lane #(
    .ECHO_TAPS (ECHO_TAPS)
  ) u_lms_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot0            (slot0),
    .slot1            (slot1),
    .run              (run),
    .lms_en           (lms_en),
    .lms_mu           (5'(LMS_MU)),
    .residual_0       (residual[0]),
    .residual_1       (residual[1]),
    .sample_operand_0 (sample_operand[0]),
    .sample_operand_1 (sample_operand[1]),
    .sample_operand_2 (sample_operand[2]),
    .sample_operand_3 (sample_operand[3]),
    .tap_rdata_0      (tap_rdata[0]),
    .tap_rdata_1      (tap_rdata[1]),
    .tap_rdata_2      (tap_rdata[2]),
    .tap_rdata_3      (tap_rdata[3]),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tap_b_req_0      (tap_b_req[0]),
    .tap_b_req_1      (tap_b_req[1]),
    .tap_b_req_2      (tap_b_req[2]),
    .tap_b_req_3      (tap_b_req[3]),
    .tap_b_addr_0     (tap_b_addr[0]),
    .tap_b_addr_1     (tap_b_addr[1]),
    .tap_b_addr_2     (tap_b_addr[2]),
    .tap_b_addr_3     (tap_b_addr[3]),
    .tap_b_wdata_0    (tap_b_wdata[0]),
    .tap_b_wdata_1    (tap_b_wdata[1]),
    .tap_b_wdata_2    (tap_b_wdata[2]),
    .tap_b_wdata_3    (tap_b_wdata[3]),
    .table_read       (table_read),
    .table_address    (table_address),
    .tap_tbl_ack      (tap_tbl_ack),
    .tap_tbl_rdata    (tap_tbl_rdata),
    .tap_clear_busy   (tap_clear_busy),
    .clear_start      (1'b0)
  );

  residual #(
    .ECHO_TAPS (ECHO_TAPS)
  ) u_residual (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .slot0            (slot0),
    .slot1            (slot1),
    .adc_word_0       (adc_word_0),
    .adc_word_1       (adc_word_1),
    .lane_sum_0       (lane_sum[0]),
    .lane_sum_1       (lane_sum[1]),
    .lane_sum_2       (lane_sum[2]),
    .lane_sum_3       (lane_sum[3]),
    .last_tap_0       (last_tap[0]),
    .last_tap_1       (last_tap[1]),
    .last_tap_2       (last_tap[2]),
    .last_tap_3       (last_tap[3]),
    .tx_index_0       (tx_index_0),
    .tx_index_1       (tx_index_1),
    .rx_offset        (rx_offset),
    .lat_max_clear    (lat_max_clear),
    .residual_0       (residual[0]),
    .residual_1       (residual[1]),
    .residual_valid_0 (residual_valid[0]),
    .residual_valid_1 (residual_valid[1]),
    .rx0_conv_req     (rx_conv_req[0]),
    .rx0_conv_we      (rx_conv_we[0]),
    .rx0_conv_addr    (rx_conv_addr[0]),
    .rx0_conv_wdata   (rx_conv_wdata[0]),
    .rx0_conv_bm      (rx_conv_bm[0]),
    .rx1_conv_req     (rx_conv_req[1]),
    .rx1_conv_we      (rx_conv_we[1]),
    .rx1_conv_addr    (rx_conv_addr[1]),
    .rx1_conv_wdata   (rx_conv_wdata[1]),
    .rx1_conv_bm      (rx_conv_bm[1]),
    .rx_fill_half_0   (rx_fill_half[0]),
    .rx_fill_half_1   (rx_fill_half[1]),
    .rx_swap_0        (rx_swap[0]),
    .rx_swap_1        (rx_swap[1]),
    .lat_max          (lat_max)
  );

  // VECTORS
  logic [63:0] tx_buffer [1024];
  logic [31:0] tap_init [1024];
  logic [15:0] adc_vector [2 * PERIODS];
  logic [15:0] dac_vector [2 * PERIODS];
  logic [15:0] residual_vector [2 * SLOTS];
  logic [27:0] write_vector [2 * SLOTS];
  logic [31:0] tap_vector [4 * 36];

  initial begin
    $readmemh("tests/unit/echo/vectors/tx_buffer.hex", tx_buffer);
    $readmemh("tests/unit/echo/vectors/tap_init.hex", tap_init);
    $readmemh("tests/unit/echo/vectors/adc.hex", adc_vector);
    $readmemh("tests/unit/echo/vectors/dac.hex", dac_vector);
    $readmemh($sformatf("tests/unit/echo/vectors/residual_t%0d.hex", ECHO_TAPS), residual_vector);
    $readmemh($sformatf("tests/unit/echo/vectors/rx_write_t%0d.hex", ECHO_TAPS), write_vector);
    $readmemh($sformatf("tests/unit/echo/vectors/taps_t%0d.hex", ECHO_TAPS), tap_vector);
  end

  // SCORE
  int errors = 0;
  int residual_checks = 0;
  int dac_checks = 0;
  int write_checks = 0;
  int tap_checks = 0;
  int flag_errors = 0;
  int tx_swaps [2] = '{0, 0};
  int rx_swaps [2] = '{0, 0};
  int last_read_cycle [2] = '{-1000, -1000};
  int latency_max [2] = '{0, 0};
  bit write_seen [2 * SLOTS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISMATCH cycle %0d: %s", cycle, message);
  endtask

  function automatic int slot_of(input int mode, input int at_cycle);
    return mode == 0 ? at_cycle / 48 : (at_cycle - 24) / 48;
  endfunction

  // ADC STIMULUS
  // Each period's word and flag change at slot cycle 4, well before the capture at 16.
  always @(posedge clk) begin
    int next_cycle;
    int period;
    int mode;
    next_cycle = cycle + 1;
    if (next_cycle >= 0 && next_cycle % 24 == 4) begin
      mode   = (next_cycle / 24) % 2;
      period = next_cycle / 48;
      adc_data <= period < PERIODS ? 14'(adc_vector[2 * period + mode]) : 14'd0;
      adc_mode <= 1'(mode);
      if (period == 10 && mode == 1) adc_mode <= 1'b0;
    end
  end

  // MONITORS
  logic [13:0] adc_word_before [2];
  logic [13:0] dac_data_before;
  logic        dac_mode_before;
  logic [7:0]  a_addr_before [4][6];
  logic        a_req_before [4][6];

  always @(posedge clk) begin
    if (rst_n && cycle > 0) begin
      // Capture and launch phases
      if (adc_word_0 != adc_word_before[0] && slot0 != 6'd16) fail("adc_word_0 changed outside slot cycle 16");
      if (adc_word_1 != adc_word_before[1] && slot1 != 6'd16) fail("adc_word_1 changed outside slot cycle 16");
      if ((dac_data != dac_data_before || dac_mode != dac_mode_before) && slot0 != 6'd2 && slot1 != 6'd2) begin
        fail("DAC word changed outside slot cycle 2");
      end
      if (adc_valid_0 && (slot0 != 6'd16 || adc_word_0 != adc_data)) fail("adc_valid_0 out of place");
      if (adc_valid_1 && (slot1 != 6'd16 || adc_word_1 != adc_data)) fail("adc_valid_1 out of place");
      if (flag_err) flag_errors++;

      // Transmit words
      for (int mode = 0; mode < 2; mode++) begin
        if ((mode == 0 ? dac_load_0 : dac_load_1)) begin
          int period;
          period = slot_of(mode, cycle);
          if (dac_mode != 1'(mode)) fail($sformatf("dac_mode %0d in a mode %0d launch", dac_mode, mode));
          if (period < RUN_PERIOD && dac_data != 14'd0) fail("DAC word not mid-scale before run");
          if (period >= RUN_PERIOD && period < RUN_PERIOD + SLOTS) begin
            dac_checks++;
            if (dac_data != 14'(dac_vector[2 * period + mode])) begin
              fail($sformatf("DAC mode %0d slot %0d: %h, model %h", mode, period, dac_data, dac_vector[2 * period + mode]));
            end
          end
          if (period == RUN_PERIOD) begin
            if ((mode == 0 ? tx_index_0 : tx_index_1) != 10'(mode == 0 ? FIRST_INDEX_0 : FIRST_INDEX_1)) fail("transmit index at run");
            if ((mode == 0 ? tx_drain_half_0 : tx_drain_half_1) != 1'b1) fail("drain half at run");
          end
        end
      end
      if (tx_swap_0) tx_swaps[0]++;
      if (tx_swap_1) tx_swaps[1]++;

      // Residuals and latency
      for (int mode = 0; mode < 2; mode++) begin
        if (tap_a_req[2 * mode] && tap_a_addr[2 * mode] == 8'(LAST_READ)) last_read_cycle[mode] = cycle;
        if (residual_valid[mode]) begin
          int period;
          int latency;
          period  = slot_of(mode, cycle);
          latency = cycle - last_read_cycle[mode];
          if (cycle > RUN_CYCLE && latency > latency_max[mode]) latency_max[mode] = latency;
          if (period >= RUN_PERIOD && period < RUN_PERIOD + SLOTS) begin
            residual_checks++;
            if (residual[mode] != residual_vector[2 * (period - RUN_PERIOD) + mode]) begin
              fail($sformatf("residual mode %0d slot %0d: %h, model %h", mode, period, residual[mode],
                             residual_vector[2 * (period - RUN_PERIOD) + mode]));
            end
          end
        end
      end

      // Receive buffer writes of y for slot n, made in slot n+1
      for (int mode = 0; mode < 2; mode++) begin
        if (rx_swap[mode]) rx_swaps[mode]++;
        if (rx_conv_req[mode]) begin
          int period;
          logic [27:0] expected;
          logic [63:0] data;
          logic [63:0] mask;
          period = slot_of(mode, cycle) - 1;
          if (period >= RUN_PERIOD && period < RUN_PERIOD + SLOTS) begin
            expected = write_vector[2 * (period - RUN_PERIOD) + mode];
            write_seen[2 * (period - RUN_PERIOD) + mode] = 1'b1;
            write_checks++;
            data = expected[16] ? {16'd0, expected[15:0], 32'd0} : {48'd0, expected[15:0]};
            mask = expected[16] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
            if (!expected[27] || !rx_conv_we[mode] || rx_conv_addr[mode] != expected[25:17]
                || rx_conv_wdata[mode] != data || rx_conv_bm[mode] != mask) begin
              fail($sformatf("receive write mode %0d slot %0d: addr %h data %h, model %h", mode, period,
                             rx_conv_addr[mode], rx_conv_wdata[mode], expected));
            end
          end
        end
      end

      // Tap memory ports
      for (int lane = 0; lane < 4; lane++) begin
        if (tap_a_req[lane] && tap_b_req[lane] && tap_a_addr[lane] == tap_b_addr[lane]) begin
          fail($sformatf("lane %0d: both ports on word %0d", lane, tap_a_addr[lane]));
        end
        if (cycle > RUN_CYCLE + 96 && cycle < END_CYCLE && tap_b_req[lane]) begin
          if (!a_req_before[lane][5] || a_addr_before[lane][5] != tap_b_addr[lane]) begin
            fail($sformatf("lane %0d: port b write of word %0d not 6 cycles after its read", lane, tap_b_addr[lane]));
          end
        end
      end
    end

    adc_word_before[0] <= adc_word_0;
    adc_word_before[1] <= adc_word_1;
    dac_data_before    <= dac_data;
    dac_mode_before    <= dac_mode;
    for (int lane = 0; lane < 4; lane++) begin
      a_req_before[lane][0]  <= tap_a_req[lane];
      a_addr_before[lane][0] <= tap_a_addr[lane];
      for (int delay = 1; delay < 6; delay++) begin
        a_req_before[lane][delay]  <= a_req_before[lane][delay - 1];
        a_addr_before[lane][delay] <= a_addr_before[lane][delay - 1];
      end
    end
  end

  // RING ACCESS
  // Sequence steps drive at the falling edge, so the design sees them at the next rising edge.
  task automatic table_access(input logic write, input int lane, input int word, input logic [31:0] data,
                              output logic [31:0] result);
    int waited;
    @(negedge clk);
    tbl_req   = 1'b1;
    tbl_we    = write;
    tbl_addr  = 16'h1000 + 16'(lane * 256 + word);
    tbl_wdata = data;
    @(negedge clk);
    tbl_req = 1'b0;
    waited = 0;
    while (!tap_tbl_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 60) begin
        fail($sformatf("no table ack for lane %0d word %0d", lane, word));
        break;
      end
    end
    result = tap_tbl_rdata;
  endtask

  // TESTS AFTER THE RUN
  // Each test counts its own mismatches and prints the first 12, or the first 4 of each trial.
  localparam int SYMBOL = 544;
  localparam int NONE = -1000000;

  string test_names [$];
  int    test_misses [$];
  int    misses = 0;
  int    printed = 0;
  int    print_limit = 12;

  task automatic miss(input string message);
    errors++;
    misses++;
    printed++;
    if (printed <= print_limit) $display("MISMATCH cycle %0d: %s", cycle, message);
  endtask

  task automatic begin_test(input string name);
    test_names.push_back(name);
    misses = 0;
    printed = 0;
    print_limit = 12;
    $display("TEST %s from cycle %0d", name, cycle);
  endtask

  task automatic begin_trial(input string description);
    printed = 0;
    print_limit = 4;
    $display("TEST %s: %s", test_names[$], description);
  endtask

  task automatic end_test();
    $display("TEST %s to cycle %0d: %0d mismatches", test_names[$], cycle, misses);
    test_misses.push_back(misses);
  endtask

  // TRANSMIT DRAIN CHECK
  // A model of each mode's index and drain half follows the launches from the first one seen. Once the model
  // has passed index 0, every launch must send the word that its index names in the drain half. The bench
  // marks the work half written 200 cycles after every swap, as the IFFT would.
  logic        tx_check = 1'b0;
  int          model_index [2];
  logic        model_half [2];
  logic        model_synced [2] = '{1'b0, 1'b0};
  logic        model_data [2] = '{1'b0, 1'b0};
  int          symbol_swaps [2] = '{0, 0};
  int          refill_wait [2] = '{0, 0};
  int          swap_slot [2] = '{-1, -1};
  logic [13:0] previous_word [2];
  int          resync_request [2] = '{0, 0};
  int          resync_done [2] = '{0, 0};

  function automatic logic [13:0] dac_word(input int mode, input logic half, input int index);
    int          sample;
    logic [8:0]  position;
    logic [63:0] word;
    logic [15:0] value;
    sample = index < 32 ? 480 + index : index - 32;
    for (int i = 0; i < 9; i++) position[i] = 1'(sample >> (8 - i));
    word  = tx_buffer[512 * mode + 256 * int'(half) + int'(position[8:1])];
    value = position[0] ? word[47:32] : word[15:0];
    if (!value[15] && value[14:13] != 2'b00) return 14'h1FFF;
    if (value[15] && value[14:13] != 2'b11) return 14'h2000;
    return value[13:0];
  endfunction

  always @(posedge clk) begin
    for (int mode = 0; mode < 2; mode++) begin
      logic        load;
      logic        swap;
      logic [9:0]  index;
      logic        half;
      logic [13:0] expected;
      load  = mode == 0 ? dac_load_0 : dac_load_1;
      swap  = mode == 0 ? tx_swap_0 : tx_swap_1;
      index = mode == 0 ? tx_index_0 : tx_index_1;
      half  = mode == 0 ? tx_drain_half_0 : tx_drain_half_1;
      refill_done[mode] <= 1'b0;
      if (!tx_check) begin
        model_synced[mode] = 1'b0;
        model_data[mode]   = 1'b0;
      end else begin
        if (swap) begin
          symbol_swaps[mode]++;
          refill_wait[mode] = 200;
          if (swap_slot[mode] < 0) swap_slot[mode] = mode == 0 ? int'(slot0) : int'(slot1);
        end else if (refill_wait[mode] > 0) begin
          refill_wait[mode]--;
          if (refill_wait[mode] == 0) refill_done[mode] <= 1'b1;
        end

        // A resync request starts the model again from the design's index and half, so that a half drained out
        // of turn fails only its own trial.
        if (load && (!model_synced[mode] || resync_done[mode] != resync_request[mode])) begin
          model_synced[mode] = 1'b1;
          resync_done[mode]  = resync_request[mode];
          model_index[mode]  = int'(index);
          model_half[mode]   = half;
          symbol_swaps[mode] = 0;
        end else if (load) begin
          model_index[mode] = (model_index[mode] + 1) % SYMBOL;
          if (model_index[mode] == 0) begin
            if (symbol_swaps[mode] != 1) begin
              miss($sformatf("tx_swap_%0d pulsed %0d times in the symbol before the launch of index 0", mode,
                             symbol_swaps[mode]));
            end
            symbol_swaps[mode] = 0;
            model_half[mode]   = ~model_half[mode];
            model_data[mode]   = 1'b1;
          end
          if (int'(index) != model_index[mode]) begin
            miss($sformatf("mode %0d launched index %0d, expected %0d", mode, index, model_index[mode]));
          end
          if (half != model_half[mode]) begin
            miss($sformatf("mode %0d index %0d drained from half %0d, expected %0d", mode, model_index[mode], half,
                           model_half[mode]));
          end
          if (model_data[mode]) begin
            expected = dac_word(mode, model_half[mode], model_index[mode]);
            if (dac_data != expected) begin
              miss($sformatf("mode %0d index %0d: DAC %h, expected %h%s", mode, model_index[mode], dac_data, expected,
                             dac_data == previous_word[mode] ? ", the word of the index before again" : ""));
            end
          end
        end
        if (load) previous_word[mode] = dac_data;
      end
    end
  end

  // RECEIVE FILL CHECK
  // A fill half swaps only after a write of point 511 that brings the writes into it since its last swap to
  // 512 or more, and then always. No write goes to the half handed to the engine at the last swap, and every
  // symbol that starts after the last RX_OFFSET write holds points 0 to 511 in order. The check arms at the
  // first swap of each mode.
  logic rx_check = 1'b0;
  int   rx_change_cycle = NONE;
  logic rx_armed [2] = '{1'b0, 1'b0};
  logic handed_half [2];
  int   fill_writes [2];
  int   last_rx_swap [2];
  logic swap_due [2] = '{1'b0, 1'b0};
  logic whole [2] = '{1'b0, 1'b0};
  int   next_point [2];
  int   rx_swaps_since [2] = '{0, 0};
  int   last_point [2] = '{-1, -1};
  int   first_point_after [2] = '{-1, -1};
  int   last_point_before [2] = '{-1, -1};

  always @(posedge clk) begin
    for (int mode = 0; mode < 2; mode++) begin
      int point;
      if (!rx_check) begin
        rx_armed[mode] = 1'b0;
        swap_due[mode] = 1'b0;
      end else begin
        if (swap_due[mode] && !rx_swap[mode]) begin
          miss($sformatf("no receive swap of mode %0d after point 511 with %0d points written since its last swap",
                         mode, fill_writes[mode]));
        end
        swap_due[mode] = 1'b0;

        if (rx_conv_req[mode]) begin
          point = 2 * int'(rx_conv_addr[mode][7:0]) + int'(rx_conv_bm[mode][32]);
          if (first_point_after[mode] < 0) first_point_after[mode] = point;
          last_point[mode] = point;
          if (rx_armed[mode]) begin
            fill_writes[mode]++;
            if (rx_conv_addr[mode][8] == handed_half[mode]) begin
              miss($sformatf("mode %0d wrote point %0d into half %0d, which its last swap handed to the engine", mode,
                             point, handed_half[mode]));
            end
            if (whole[mode] && point != next_point[mode]) begin
              miss($sformatf("mode %0d wrote point %0d where point %0d was due", mode, point, next_point[mode]));
            end
            next_point[mode] = point + 1;
            swap_due[mode]   = point == 511 && fill_writes[mode] >= 512;
          end
        end

        if (rx_swap[mode]) begin
          if (rx_armed[mode]) begin
            if (fill_writes[mode] < 512) begin
              miss($sformatf("receive swap of mode %0d after %0d points written since its last swap, 512 needed", mode,
                             fill_writes[mode]));
            end
            if (cycle - last_rx_swap[mode] < 512 * 48) begin
              miss($sformatf("receive swap of mode %0d %0d slots after its previous one", mode,
                             (cycle - last_rx_swap[mode]) / 48));
            end
            if (last_point[mode] != 511) begin
              miss($sformatf("receive swap of mode %0d after a write of point %0d", mode, last_point[mode]));
            end
            if (whole[mode] && next_point[mode] != 512) begin
              miss($sformatf("receive symbol of mode %0d ended at point %0d", mode, next_point[mode] - 1));
            end
          end
          rx_armed[mode]     = 1'b1;
          handed_half[mode]  = ~rx_fill_half[mode];
          fill_writes[mode]  = 0;
          last_rx_swap[mode] = cycle;
          whole[mode]        = cycle > rx_change_cycle;
          next_point[mode]   = 0;
          rx_swaps_since[mode]++;
        end
      end
    end
  end

  task automatic wait_rx_swap(input int mode, output int at);
    do @(negedge clk); while (!rx_swap[mode]);
    at = cycle;
  endtask

  // The receive tests need mode 1 to reach every transmit index 24 cycles before mode 0. Just after a launch
  // of mode 0 the lead of mode 1 is 48 (tx_index_1 - tx_index_0) + 24 cycles, and each realign moves it by 48:
  // down at a boundary that ends slot cycle 47 of mode 1, up at one that ends its cycle 23.
  task automatic lead_mode1();
    int lead;
    forever begin
      do @(negedge clk); while (!dac_load_0);
      lead = 48 * ((int'(tx_index_1) - int'(tx_index_0) + SYMBOL + SYMBOL / 2) % SYMBOL - SYMBOL / 2) + 24;
      if (lead == 24) break;
      do @(negedge clk); while (slot1 != (lead > 24 ? 6'd35 : 6'd11));
      realign = 1'b1;
      @(negedge clk);
      realign = 1'b0;
      repeat (96) @(negedge clk);
    end
  endtask

  // The symbols in progress at the write are lost.
  task automatic change_rx_offset(input int value);
    rx_offset         = 10'(value);
    rx_change_cycle   = cycle;
    rx_swaps_since    = '{0, 0};
    whole             = '{1'b0, 1'b0};
    last_point_before = last_point;
    first_point_after = '{-1, -1};
  endtask

  // Mode 1 leads, so an RX_OFFSET write in its slot cycle 24 falls between the two modes' receive points of
  // one transmit index. Lowered from 89 to 32 there, after mode 1 took transmit index 31 as point 454, mode 0
  // takes the same index as point 511 and mode 1 jumps from point 454 into the prefix of the next symbol.
  task automatic rx_offset_lowered();
    int at;
    begin_test("rx_offset_lowered");
    lead_mode1();
    rx_check = 1'b1;
    wait_rx_swap(1, at);
    wait_rx_swap(0, at);
    do @(negedge clk); while (!(tx_index_1 == 10'd32 && slot1 == 6'd24));
    change_rx_offset(32);
    repeat (3 * 48) @(negedge clk);
    if (last_point_before[1] != 454 || first_point_after[1] != -1 || first_point_after[0] != 511) begin
      miss($sformatf({"RX_OFFSET write missed the split: mode 1 wrote point %0d before it and %0d after it, ",
                      "mode 0 %0d after it"}, last_point_before[1], first_point_after[1], first_point_after[0]));
    end
    while (rx_swaps_since[0] < 2 || rx_swaps_since[1] < 2) @(negedge clk);
    end_test();
  endtask

  // Each trial raises RX_OFFSET a given number of cycles after the swap of mode 0, the later of the two modes,
  // and ends at the second swap of each mode after the write. That swap is the base of the next trial.
  task automatic rx_offset_raised();
    int raise [8] = '{8, 8, 8, 8, 16, 16, 16, 16};
    int delay [8] = '{207, 30, 120, 330, 207, 400, 550, 700};
    int at;
    begin_test("rx_offset_raised");
    wait_rx_swap(1, at);
    wait_rx_swap(0, at);
    for (int trial = 0; trial < 8; trial++) begin
      wait (cycle == at + delay[trial]);
      @(negedge clk);
      begin_trial($sformatf("RX_OFFSET %0d to %0d, %0d cycles after the swaps", rx_offset,
                            int'(rx_offset) + raise[trial], delay[trial]));
      change_rx_offset(int'(rx_offset) + raise[trial]);
      while (rx_swaps_since[0] < 2 || rx_swaps_since[1] < 2) @(negedge clk);
      at = last_rx_swap[0];
    end
    end_test();
  endtask

  // Realigns at pseudo-random cycles, the same in every simulator
  task automatic realign_random();
    int unsigned seed = 32'd20261;
    begin_test("realign_random");
    tx_check = 1'b1;
    @(negedge clk);
    ifft_done_0 = 1'b1;
    ifft_done_1 = 1'b1;
    @(negedge clk);
    ifft_done_0 = 1'b0;
    ifft_done_1 = 1'b0;
    while (!model_data[0] || !model_data[1]) @(negedge clk);
    for (int count = 0; count < 10; count++) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      repeat (2000 + int'(seed >> 8) % 24000) @(negedge clk);
      begin_trial($sformatf("realign %0d at cycle %0d", count, cycle));
      realign = 1'b1;
      @(negedge clk);
      realign = 1'b0;
    end
    repeat (SYMBOL * 48) @(negedge clk);
    end_test();
  endtask

  // For each mode and each of the four period boundaries before and after its transmit swap, a realign at that
  // boundary. The swap falls in the slot that launches index 543, at the slot cycle of the first swap seen.
  // Trials are two symbols apart, because a half drained out of turn sends a wrong symbol after the trial.
  task automatic wait_launch(input int mode, input int index);
    do @(negedge clk);
    while (!((mode == 0 ? dac_load_0 : dac_load_1) && (mode == 0 ? tx_index_0 : tx_index_1) == 10'(index)));
  endtask

  task automatic realign_at_swap();
    int launch;
    int swap;
    int boundary;
    begin_test("realign_at_swap");
    for (int mode = 0; mode < 2; mode++) begin
      for (int step = -4; step <= 4; step++) begin
        if (step == 0) continue;
        wait_launch(mode, 538);
        wait_launch(mode, 300);
        wait_launch(mode, 538);
        resync_request[0]++;
        resync_request[1]++;
        launch   = cycle;
        swap     = launch - 2 + 5 * 48 + swap_slot[mode];
        boundary = swap - swap % 24 + (step > 0 ? 24 * step : 24 * (step + 1));
        begin_trial($sformatf("mode %0d, boundary %0d cycles from the swap", mode, boundary - swap));
        wait (cycle == boundary - 12);
        @(negedge clk);
        realign = 1'b1;
        @(negedge clk);
        realign = 1'b0;
        wait (cycle == swap + 200);
      end
    end
    repeat (SYMBOL * 48) @(negedge clk);
    end_test();
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int sweep_cycles;

    wait (rst_n);
    @(negedge clk);
    sweep_cycles = 0;

    // Written flags: half 1 before the first drain swap, half 0 after it
    fork
      begin
        ifft_done_0 = 1'b1;
        ifft_done_1 = 1'b1;
        @(negedge clk);
        ifft_done_0 = 1'b0;
        ifft_done_1 = 1'b0;
        wait (cycle == 60);
        @(negedge clk);
        ifft_done_0 = 1'b1;
        ifft_done_1 = 1'b1;
        @(negedge clk);
        ifft_done_0 = 1'b0;
        ifft_done_1 = 1'b0;
      end
      for (int mode = 0; mode < 2; mode++) begin
        automatic int buffer = mode;
        automatic int word = 0;
        while (word < 512) begin
          eng_req[buffer]   = 1'b1;
          eng_addr[buffer]  = 9'(word);
          eng_wdata[buffer] = tx_buffer[512 * buffer + word];
          #1;
          if (eng_gnt[buffer]) word++;
          @(negedge clk);
        end
        eng_req[buffer] = 1'b0;
      end
      begin
        while (tap_clear_busy) begin
          @(negedge clk);
          sweep_cycles++;
        end
      end
    join

    if (sweep_cycles < 250 || sweep_cycles > 258) fail($sformatf("clear sweep took %0d cycles", sweep_cycles));
    table_access(1'b0, 2, 200, 32'd0, value);
    if (value !== 32'd0) fail($sformatf("tap word not cleared: %h", value));

    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 256; word++) begin
        if (tap_init[256 * lane + word] != 32'd0) table_access(1'b1, lane, word, tap_init[256 * lane + word], value);
      end
    end
    table_access(1'b0, 1, 0, 32'd0, value);
    if (value !== tap_init[256]) fail($sformatf("tap read back %h, written %h", value, tap_init[256]));
    if (cycle >= RUN_CYCLE - 2) $fatal(1, "setup did not finish before the run period");

    wait (cycle == RUN_CYCLE - 1);
    @(negedge clk);
    run    = 1'b1;
    lms_en = 1'b1;
    wait (cycle == END_CYCLE - 1);
    @(negedge clk);
    lms_en = 1'b0;
    wait (cycle == END_CYCLE + 96);

    // Final taps, read with the update frozen
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 8 + ECHO_TAPS; word++) begin
        table_access(1'b0, lane, word, 32'd0, value);
        tap_checks++;
        if (value !== tap_vector[36 * lane + word]) begin
          fail($sformatf("tap lane %0d word %0d: %h, model %h", lane, word, value, tap_vector[36 * lane + word]));
        end
      end
    end

    for (int index = 0; index < 2 * SLOTS; index++) begin
      if (write_vector[index][27] != write_seen[index]) begin
        fail($sformatf("receive write of mode %0d slot %0d %s", index % 2, RUN_PERIOD + index / 2,
                       write_seen[index] ? "not expected" : "missing"));
      end
    end
    if (flag_errors != 1) fail($sformatf("%0d flag errors, injected 1", flag_errors));
    if (rx_swaps[0] == 0 || rx_swaps[1] == 0) fail("no receive swap");
    if (lat_max != 4'(latency_max[0] > latency_max[1] ? latency_max[0] : latency_max[1])) begin
      fail($sformatf("LAT_MAX %0d against measured %0d/%0d", lat_max, latency_max[0], latency_max[1]));
    end
    if (latency_max[0] > 9 || latency_max[1] > 9) fail("residual later than 9 cycles");

    // Realign: slot 0 moves by 24 at the next period boundary
    @(negedge clk);
    realign = 1'b1;
    @(negedge clk);
    realign = 1'b0;
    repeat (30) @(negedge clk);
    repeat (60) begin
      @(negedge clk);
      if (slot0 != 6'((48 + 24 + (((cycle % 48) + 48) % 48)) % 48)) fail("slot 0 after realign");
    end

    $display("FIGURE residual_cycles ECHO_TAPS=%0d mode0=%0d mode1=%0d lat_max=%0d", ECHO_TAPS,
             latency_max[0], latency_max[1], lat_max);
    $display("checked %0d residuals, %0d DAC words, %0d receive writes, %0d taps; swaps tx %0d/%0d rx %0d/%0d",
             residual_checks, dac_checks, write_checks, tap_checks, tx_swaps[0], tx_swaps[1], rx_swaps[0], rx_swaps[1]);

    // Receive window moves, then realigns
    rx_offset_lowered();
    rx_offset_raised();
    rx_check = 1'b0;
    realign_random();
    realign_at_swap();
    tx_check = 1'b0;
    foreach (test_names[i]) begin
      $display("TEST %s: %s", test_names[i], test_misses[i] == 0 ? "PASS" : $sformatf("FAIL, %0d mismatches",
               test_misses[i]));
    end
    if (errors != 0) begin
      $error("echo_tb ECHO_TAPS=%0d: %0d mismatches", ECHO_TAPS, errors);
    end else begin
      $display("PASS echo_tb ECHO_TAPS=%0d", ECHO_TAPS);
    end
    $finish;
  end

  initial begin
    eng_req[0] = 1'b0;
    eng_req[1] = 1'b0;
    #(10.0 * (END_CYCLE + 20000 + TEST_CYCLES));
    $fatal(1, "echo_tb timed out");
  end

endmodule
