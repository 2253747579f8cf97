// Modem core: converter port, echo canceller, symbol engine, host port, register ring and the twelve SRAMs.
module sourwood_core #(
  parameter int ECHO_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [13:0] adc_data,
  input  logic        adc_mode,
  output logic [13:0] dac_data,
  output logic        dac_mode,
  output logic        conv_clk,
  input  logic        hclk,
  input  logic [7:0]  host_tx_data,
  input  logic        host_tx_valid,
  output logic        host_tx_ready,
  output logic [7:0]  host_rx_data,
  output logic        host_rx_valid,
  input  logic        host_rx_ready,
  input  logic        rck,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // SCAN
  // Chains are stitched by the flow, which drives scan_out from the last
  // flop of each chain and puts scan_en on the scan flops and on the clock
  // gates that synthesis adds.
  logic unused_scan;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_tie
    (* keep *) scan_tie u_scan_tie (
      .low (scan_out[chain])
    );
  end

  assign unused_scan = ^scan_in;

  // CLOCKS AND RESETS
  logic       clk_rst_n;
  logic       fifo_clk_rst_n;
  logic       hclk_rst_n;
  logic       rck_rst_n;
  logic       clk_ready;
  logic       clk_reset_request;
  logic       hclk_reset_request;
  logic [4:0] div_count;
  logic       conv_phase;

  clock_reset u_clock_reset (
    .clk                (clk),
    .hclk               (hclk),
    .rck                (rck),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .clk_reset_request  (clk_reset_request),
    .hclk_reset_request (hclk_reset_request),
    .clk_rst_n          (clk_rst_n),
    .fifo_clk_rst_n     (fifo_clk_rst_n),
    .hclk_rst_n         (hclk_rst_n),
    .rck_rst_n          (rck_rst_n),
    .clk_ready          (clk_ready),
    .div_count          (div_count),
    .conv_phase         (conv_phase),
    .conv_clk           (conv_clk)
  );

  // REGISTER RING
  logic        ring_req;
  logic        ring_we;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic [31:0] ring_rdata;
  logic        ring_error;

  ring_port u_ring_port (
    .rck                (rck),
    .rck_rst_n          (rck_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .clk_ready          (clk_ready),
    .clk_reset_request  (clk_reset_request),
    .hclk_reset_request (hclk_reset_request),
    .ring_req           (ring_req),
    .ring_we            (ring_we),
    .ring_addr          (ring_addr),
    .ring_wdata         (ring_wdata),
    .ring_ack           (ring_ack),
    .ring_rdata         (ring_rdata),
    .ring_error         (ring_error)
  );

  // REGISTERS
  logic        tbl_req;
  logic        tbl_we;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tap_tbl_ack;
  logic [31:0] tap_tbl_rdata;
  logic        bit0_tbl_ack;
  logic [31:0] bit0_tbl_rdata;
  logic        bit1_tbl_ack;
  logic [31:0] bit1_tbl_rdata;
  logic        coef_tbl_ack;
  logic [31:0] coef_tbl_rdata;
  logic        run;
  logic        lms_en;
  logic        xt_en;
  logic        realign;
  logic [4:0]  lms_mu;
  logic [4:0]  xt_mu;
  logic [8:0]  fft_scale;
  logic [8:0]  ifft_scale;
  logic [9:0]  rx_offset;
  logic        flag_err;
  logic        tx_underrun_set;
  logic        rx_overflow_set;
  logic [3:0]  lat_max;
  logic        lat_max_clear;
  logic        sweep_busy;
  logic        memtest_start;
  logic        memtest_busy;
  logic        memtest_sweep;
  logic [31:0] memtest_status;
  logic [31:0] memtest_fail;

  // The bit table owners return zero outside their acknowledge cycle, so their replies are ORed.
  regs #(.ECHO_TAPS(ECHO_TAPS)) u_regs (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .ring_req       (ring_req),
    .ring_we        (ring_we),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_ack       (ring_ack),
    .ring_rdata     (ring_rdata),
    .ring_error     (ring_error),
    .tbl_req        (tbl_req),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tap_tbl_ack    (tap_tbl_ack),
    .tap_tbl_rdata  (tap_tbl_rdata),
    .bit_tbl_ack    (bit0_tbl_ack | bit1_tbl_ack),
    .bit_tbl_rdata  (bit0_tbl_rdata | bit1_tbl_rdata),
    .coef_tbl_ack   (coef_tbl_ack),
    .coef_tbl_rdata (coef_tbl_rdata),
    .ctrl_run       (run),
    .ctrl_lms_en    (lms_en),
    .ctrl_xt_en     (xt_en),
    .realign        (realign),
    .lms_mu         (lms_mu),
    .xt_mu          (xt_mu),
    .fft_scale      (fft_scale),
    .ifft_scale     (ifft_scale),
    .rx_offset      (rx_offset),
    .flag_err       (flag_err),
    .tx_underrun    (tx_underrun_set),
    .rx_overflow    (rx_overflow_set),
    .lat_max        (lat_max),
    .lat_max_clear  (lat_max_clear),
    .sweep_busy     (sweep_busy),
    .memtest_start  (memtest_start),
    .memtest_busy   (memtest_busy),
    .memtest_status (memtest_status),
    .memtest_fail   (memtest_fail)
  );

  // MEMORY SELF-TEST
  // The command reaches the tap memories (north-west), the receive buffers
  // (west) and the transmit buffers (south) through one station each way.
  // The coefficient memories and bit tables (east) sit close to the
  // sequencer and take it directly.
  localparam int TAP_STATIONS  = 1;
  localparam int RX_STATIONS   = 1;
  localparam int TX_STATIONS   = 1;
  localparam int EAST_STATIONS = 0;

  logic [16:0] memtest_command;
  logic [16:0] tap_command;
  logic [16:0] rx_command;
  logic [16:0] tx_command;
  logic [16:0] east_command;
  logic [3:0]  tap_collar_fail;
  logic [1:0]  rx_collar_fail;
  logic [1:0]  tx_collar_fail;
  logic [1:0]  coef_collar_fail;
  logic [1:0]  bit_collar_fail;
  logic [3:0]  tap_fail;
  logic [1:0]  rx_fail;
  logic [1:0]  tx_fail;
  logic [3:0]  east_fail;

  memtest #(
    .TAP_STATIONS  (TAP_STATIONS),
    .RX_STATIONS   (RX_STATIONS),
    .TX_STATIONS   (TX_STATIONS),
    .EAST_STATIONS (EAST_STATIONS)
  ) u_memtest (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .start       (memtest_start),
    .busy        (memtest_busy),
    .sweep_start (memtest_sweep),
    .command     (memtest_command),
    .tap_fail    (tap_fail),
    .rx_fail     (rx_fail),
    .tx_fail     (tx_fail),
    .east_fail   (east_fail),
    .status      (memtest_status),
    .first_fail  (memtest_fail)
  );

  memtest_station #(.STAGES(TAP_STATIONS), .FAILS(4)) u_memtest_tap_branch (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .command_in  (memtest_command),
    .command_out (tap_command),
    .fail_in     (tap_collar_fail),
    .fail_out    (tap_fail)
  );

  memtest_station #(.STAGES(RX_STATIONS), .FAILS(2)) u_memtest_rx_branch (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .command_in  (memtest_command),
    .command_out (rx_command),
    .fail_in     (rx_collar_fail),
    .fail_out    (rx_fail)
  );

  memtest_station #(.STAGES(TX_STATIONS), .FAILS(2)) u_memtest_tx_branch (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .command_in  (memtest_command),
    .command_out (tx_command),
    .fail_in     (tx_collar_fail),
    .fail_out    (tx_fail)
  );

  memtest_station #(.STAGES(EAST_STATIONS), .FAILS(4)) u_memtest_east_branch (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .command_in  (memtest_command),
    .command_out (east_command),
    .fail_in     ({bit_collar_fail, coef_collar_fail}),
    .fail_out    (east_fail)
  );

  // HOST PORT
  logic       tx_fifo_empty;
  logic [7:0] tx_fifo_rdata;
  logic       tx_fifo_pop;
  logic       rx_fifo_full;
  logic [7:0] rx_fifo_wdata;
  logic       rx_fifo_push;

  host_port u_host_port (
    .scan_en        (scan_en),
    .hclk           (hclk),
    .hclk_rst_n     (hclk_rst_n),
    .clk            (clk),
    .fifo_clk_rst_n (fifo_clk_rst_n),
    .host_tx_data   (host_tx_data),
    .host_tx_valid  (host_tx_valid),
    .host_tx_ready  (host_tx_ready),
    .host_rx_data   (host_rx_data),
    .host_rx_valid  (host_rx_valid),
    .host_rx_ready  (host_rx_ready),
    .tx_fifo_empty  (tx_fifo_empty),
    .tx_fifo_rdata  (tx_fifo_rdata),
    .tx_fifo_pop    (tx_fifo_pop),
    .rx_fifo_full   (rx_fifo_full),
    .rx_fifo_wdata  (rx_fifo_wdata),
    .rx_fifo_push   (rx_fifo_push)
  );

  // CONVERTER PORT
  logic [5:0]  slot0;
  logic [5:0]  slot1;
  logic [13:0] adc_word_0;
  logic [13:0] adc_word_1;
  logic        adc_valid_0;
  logic        adc_valid_1;
  logic        dac_load_0;
  logic        dac_load_1;
  logic [9:0]  tx_index_0;
  logic [9:0]  tx_index_1;
  logic        tx0_conv_req;
  logic [8:0]  tx0_conv_addr;
  logic        tx1_conv_req;
  logic [8:0]  tx1_conv_addr;
  logic        tx_drain_half_0;
  logic        tx_drain_half_1;
  logic        tx_swap_0;
  logic        tx_swap_1;
  logic        ifft_done_0;
  logic        ifft_done_1;
  logic [63:0] tx0_rdata;
  logic [63:0] tx1_rdata;

  conv_port u_conv_port (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .div_count       (div_count),
    .conv_phase      (conv_phase),
    .realign         (realign),
    .run             (run),
    .written_clear   (memtest_sweep),
    .adc_data        (adc_data),
    .adc_mode        (adc_mode),
    .ifft_done_0     (ifft_done_0),
    .ifft_done_1     (ifft_done_1),
    .tx0_rdata       (tx0_rdata),
    .tx1_rdata       (tx1_rdata),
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
    .tx_swap_1       (tx_swap_1)
  );

  // TRANSMIT HISTORY
  // Port a of each history serves the lane of receive mode 0, port b the lane of mode 1.
  logic [4:0]  history_index [4];
  logic [13:0] history_sample [4];

  echo_history #(.ECHO_TAPS(ECHO_TAPS)) u_tx_history0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .sample_load   (dac_load_0),
    .sample        (dac_data),
    .read_index_a  (history_index[0]),
    .read_index_b  (history_index[2]),
    .read_sample_a (history_sample[0]),
    .read_sample_b (history_sample[2])
  );

  echo_history #(.ECHO_TAPS(ECHO_TAPS)) u_tx_history1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .sample_load   (dac_load_1),
    .sample        (dac_data),
    .read_index_a  (history_index[1]),
    .read_index_b  (history_index[3]),
    .read_sample_a (history_sample[1]),
    .read_sample_b (history_sample[3])
  );

  // TAP MEMORIES AND MAC LANES
  logic        tap_a_req [4];
  logic [7:0]  tap_a_addr [4];
  logic [31:0] tap_rdata [4];
  logic        tap_b_req [4];
  logic [7:0]  tap_b_addr [4];
  logic [31:0] tap_b_wdata [4];
  logic [15:0] sample_operand [4];
  logic [15:0] error_out [4];
  logic [35:0] lane_sum [4];
  logic        last_tap [4];
  logic [3:0]  table_read;
  logic [7:0]  table_address;
  logic        tap_clear_busy;
  logic [15:0] residual_0;
  logic [15:0] residual_1;
  logic        residual_valid_0;
  logic        residual_valid_1;
  logic        tap_hold [4];
  logic [31:0] tap_b_rdata [4];
  logic        tap_a_bist_en [4];
  logic        tap_a_bist_men [4];
  logic        tap_a_bist_wen [4];
  logic        tap_a_bist_ren [4];
  logic [7:0]  tap_a_bist_addr [4];
  logic [31:0] tap_a_bist_din [4];
  logic [31:0] tap_a_bist_bm [4];
  logic        tap_b_bist_en [4];
  logic        tap_b_bist_men [4];
  logic        tap_b_bist_wen [4];
  logic        tap_b_bist_ren [4];
  logic [7:0]  tap_b_bist_addr [4];
  logic [31:0] tap_b_bist_din [4];
  logic [31:0] tap_b_bist_bm [4];

  memtest_collar #(.DEPTH(256), .WIDTH(32), .TWO_PORT(1'b1)) u_tap_ram0_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (tap_command),
    .hold        (tap_hold[0]),
    .a_bist_en   (tap_a_bist_en[0]),
    .a_bist_men  (tap_a_bist_men[0]),
    .a_bist_wen  (tap_a_bist_wen[0]),
    .a_bist_ren  (tap_a_bist_ren[0]),
    .a_bist_addr (tap_a_bist_addr[0]),
    .a_bist_din  (tap_a_bist_din[0]),
    .a_bist_bm   (tap_a_bist_bm[0]),
    .b_bist_en   (tap_b_bist_en[0]),
    .b_bist_men  (tap_b_bist_men[0]),
    .b_bist_wen  (tap_b_bist_wen[0]),
    .b_bist_ren  (tap_b_bist_ren[0]),
    .b_bist_addr (tap_b_bist_addr[0]),
    .b_bist_din  (tap_b_bist_din[0]),
    .b_bist_bm   (tap_b_bist_bm[0]),
    .a_rdata     (tap_rdata[0]),
    .b_rdata     (tap_b_rdata[0]),
    .fail        (tap_collar_fail[0])
  );

  sram_dp_256x32 u_tap_ram0 (
    .clk         (clk),
    .hold        (tap_hold[0]),
    .a_req       (tap_a_req[0]),
    .a_addr      (tap_a_addr[0]),
    .a_rdata     (tap_rdata[0]),
    .b_req       (tap_b_req[0]),
    .b_addr      (tap_b_addr[0]),
    .b_wdata     (tap_b_wdata[0]),
    .b_rdata     (tap_b_rdata[0]),
    .a_bist_en   (tap_a_bist_en[0]),
    .a_bist_men  (tap_a_bist_men[0]),
    .a_bist_wen  (tap_a_bist_wen[0]),
    .a_bist_ren  (tap_a_bist_ren[0]),
    .a_bist_addr (tap_a_bist_addr[0]),
    .a_bist_din  (tap_a_bist_din[0]),
    .a_bist_bm   (tap_a_bist_bm[0]),
    .b_bist_en   (tap_b_bist_en[0]),
    .b_bist_men  (tap_b_bist_men[0]),
    .b_bist_wen  (tap_b_bist_wen[0]),
    .b_bist_ren  (tap_b_bist_ren[0]),
    .b_bist_addr (tap_b_bist_addr[0]),
    .b_bist_din  (tap_b_bist_din[0]),
    .b_bist_bm   (tap_b_bist_bm[0])
  );

  memtest_collar #(.DEPTH(256), .WIDTH(32), .TWO_PORT(1'b1)) u_tap_ram1_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (tap_command),
    .hold        (tap_hold[1]),
    .a_bist_en   (tap_a_bist_en[1]),
    .a_bist_men  (tap_a_bist_men[1]),
    .a_bist_wen  (tap_a_bist_wen[1]),
    .a_bist_ren  (tap_a_bist_ren[1]),
    .a_bist_addr (tap_a_bist_addr[1]),
    .a_bist_din  (tap_a_bist_din[1]),
    .a_bist_bm   (tap_a_bist_bm[1]),
    .b_bist_en   (tap_b_bist_en[1]),
    .b_bist_men  (tap_b_bist_men[1]),
    .b_bist_wen  (tap_b_bist_wen[1]),
    .b_bist_ren  (tap_b_bist_ren[1]),
    .b_bist_addr (tap_b_bist_addr[1]),
    .b_bist_din  (tap_b_bist_din[1]),
    .b_bist_bm   (tap_b_bist_bm[1]),
    .a_rdata     (tap_rdata[1]),
    .b_rdata     (tap_b_rdata[1]),
    .fail        (tap_collar_fail[1])
  );

  sram_dp_256x32 u_tap_ram1 (
    .clk         (clk),
    .hold        (tap_hold[1]),
    .a_req       (tap_a_req[1]),
    .a_addr      (tap_a_addr[1]),
    .a_rdata     (tap_rdata[1]),
    .b_req       (tap_b_req[1]),
    .b_addr      (tap_b_addr[1]),
    .b_wdata     (tap_b_wdata[1]),
    .b_rdata     (tap_b_rdata[1]),
    .a_bist_en   (tap_a_bist_en[1]),
    .a_bist_men  (tap_a_bist_men[1]),
    .a_bist_wen  (tap_a_bist_wen[1]),
    .a_bist_ren  (tap_a_bist_ren[1]),
    .a_bist_addr (tap_a_bist_addr[1]),
    .a_bist_din  (tap_a_bist_din[1]),
    .a_bist_bm   (tap_a_bist_bm[1]),
    .b_bist_en   (tap_b_bist_en[1]),
    .b_bist_men  (tap_b_bist_men[1]),
    .b_bist_wen  (tap_b_bist_wen[1]),
    .b_bist_ren  (tap_b_bist_ren[1]),
    .b_bist_addr (tap_b_bist_addr[1]),
    .b_bist_din  (tap_b_bist_din[1]),
    .b_bist_bm   (tap_b_bist_bm[1])
  );

  memtest_collar #(.DEPTH(256), .WIDTH(32), .TWO_PORT(1'b1)) u_tap_ram2_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (tap_command),
    .hold        (tap_hold[2]),
    .a_bist_en   (tap_a_bist_en[2]),
    .a_bist_men  (tap_a_bist_men[2]),
    .a_bist_wen  (tap_a_bist_wen[2]),
    .a_bist_ren  (tap_a_bist_ren[2]),
    .a_bist_addr (tap_a_bist_addr[2]),
    .a_bist_din  (tap_a_bist_din[2]),
    .a_bist_bm   (tap_a_bist_bm[2]),
    .b_bist_en   (tap_b_bist_en[2]),
    .b_bist_men  (tap_b_bist_men[2]),
    .b_bist_wen  (tap_b_bist_wen[2]),
    .b_bist_ren  (tap_b_bist_ren[2]),
    .b_bist_addr (tap_b_bist_addr[2]),
    .b_bist_din  (tap_b_bist_din[2]),
    .b_bist_bm   (tap_b_bist_bm[2]),
    .a_rdata     (tap_rdata[2]),
    .b_rdata     (tap_b_rdata[2]),
    .fail        (tap_collar_fail[2])
  );

  sram_dp_256x32 u_tap_ram2 (
    .clk         (clk),
    .hold        (tap_hold[2]),
    .a_req       (tap_a_req[2]),
    .a_addr      (tap_a_addr[2]),
    .a_rdata     (tap_rdata[2]),
    .b_req       (tap_b_req[2]),
    .b_addr      (tap_b_addr[2]),
    .b_wdata     (tap_b_wdata[2]),
    .b_rdata     (tap_b_rdata[2]),
    .a_bist_en   (tap_a_bist_en[2]),
    .a_bist_men  (tap_a_bist_men[2]),
    .a_bist_wen  (tap_a_bist_wen[2]),
    .a_bist_ren  (tap_a_bist_ren[2]),
    .a_bist_addr (tap_a_bist_addr[2]),
    .a_bist_din  (tap_a_bist_din[2]),
    .a_bist_bm   (tap_a_bist_bm[2]),
    .b_bist_en   (tap_b_bist_en[2]),
    .b_bist_men  (tap_b_bist_men[2]),
    .b_bist_wen  (tap_b_bist_wen[2]),
    .b_bist_ren  (tap_b_bist_ren[2]),
    .b_bist_addr (tap_b_bist_addr[2]),
    .b_bist_din  (tap_b_bist_din[2]),
    .b_bist_bm   (tap_b_bist_bm[2])
  );

  memtest_collar #(.DEPTH(256), .WIDTH(32), .TWO_PORT(1'b1)) u_tap_ram3_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (tap_command),
    .hold        (tap_hold[3]),
    .a_bist_en   (tap_a_bist_en[3]),
    .a_bist_men  (tap_a_bist_men[3]),
    .a_bist_wen  (tap_a_bist_wen[3]),
    .a_bist_ren  (tap_a_bist_ren[3]),
    .a_bist_addr (tap_a_bist_addr[3]),
    .a_bist_din  (tap_a_bist_din[3]),
    .a_bist_bm   (tap_a_bist_bm[3]),
    .b_bist_en   (tap_b_bist_en[3]),
    .b_bist_men  (tap_b_bist_men[3]),
    .b_bist_wen  (tap_b_bist_wen[3]),
    .b_bist_ren  (tap_b_bist_ren[3]),
    .b_bist_addr (tap_b_bist_addr[3]),
    .b_bist_din  (tap_b_bist_din[3]),
    .b_bist_bm   (tap_b_bist_bm[3]),
    .a_rdata     (tap_rdata[3]),
    .b_rdata     (tap_b_rdata[3]),
    .fail        (tap_collar_fail[3])
  );

  sram_dp_256x32 u_tap_ram3 (
    .clk         (clk),
    .hold        (tap_hold[3]),
    .a_req       (tap_a_req[3]),
    .a_addr      (tap_a_addr[3]),
    .a_rdata     (tap_rdata[3]),
    .b_req       (tap_b_req[3]),
    .b_addr      (tap_b_addr[3]),
    .b_wdata     (tap_b_wdata[3]),
    .b_rdata     (tap_b_rdata[3]),
    .a_bist_en   (tap_a_bist_en[3]),
    .a_bist_men  (tap_a_bist_men[3]),
    .a_bist_wen  (tap_a_bist_wen[3]),
    .a_bist_ren  (tap_a_bist_ren[3]),
    .a_bist_addr (tap_a_bist_addr[3]),
    .a_bist_din  (tap_a_bist_din[3]),
    .a_bist_bm   (tap_a_bist_bm[3]),
    .b_bist_en   (tap_b_bist_en[3]),
    .b_bist_men  (tap_b_bist_men[3]),
    .b_bist_wen  (tap_b_bist_wen[3]),
    .b_bist_ren  (tap_b_bist_ren[3]),
    .b_bist_addr (tap_b_bist_addr[3]),
    .b_bist_din  (tap_b_bist_din[3]),
    .b_bist_bm   (tap_b_bist_bm[3])
  );

  mac_lane #(.LANE(0), .ECHO_TAPS(ECHO_TAPS)) u_mac_lane0 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .slot           (slot0),
    .tap_clear_busy (tap_clear_busy),
    .table_read     (table_read[0]),
    .table_address  (table_address),
    .tap_rdata      (tap_rdata[0]),
    .history_sample (history_sample[0]),
    .error_in       (residual_0),
    .error_shift    (residual_valid_0),
    .tap_a_req      (tap_a_req[0]),
    .tap_a_addr     (tap_a_addr[0]),
    .history_index  (history_index[0]),
    .sample_operand (sample_operand[0]),
    .error_out      (error_out[0]),
    .lane_sum       (lane_sum[0]),
    .last_tap       (last_tap[0])
  );

  mac_lane #(.LANE(1), .ECHO_TAPS(ECHO_TAPS)) u_mac_lane1 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .slot           (slot0),
    .tap_clear_busy (tap_clear_busy),
    .table_read     (table_read[1]),
    .table_address  (table_address),
    .tap_rdata      (tap_rdata[1]),
    .history_sample (history_sample[1]),
    .error_in       (error_out[0]),
    .error_shift    (residual_valid_0),
    .tap_a_req      (tap_a_req[1]),
    .tap_a_addr     (tap_a_addr[1]),
    .history_index  (history_index[1]),
    .sample_operand (sample_operand[1]),
    .error_out      (error_out[1]),
    .lane_sum       (lane_sum[1]),
    .last_tap       (last_tap[1])
  );

  mac_lane #(.LANE(2), .ECHO_TAPS(ECHO_TAPS)) u_mac_lane2 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .slot           (slot1),
    .tap_clear_busy (tap_clear_busy),
    .table_read     (table_read[2]),
    .table_address  (table_address),
    .tap_rdata      (tap_rdata[2]),
    .history_sample (history_sample[2]),
    .error_in       (residual_1),
    .error_shift    (residual_valid_1),
    .tap_a_req      (tap_a_req[2]),
    .tap_a_addr     (tap_a_addr[2]),
    .history_index  (history_index[2]),
    .sample_operand (sample_operand[2]),
    .error_out      (error_out[2]),
    .lane_sum       (lane_sum[2]),
    .last_tap       (last_tap[2])
  );

  mac_lane #(.LANE(3), .ECHO_TAPS(ECHO_TAPS)) u_mac_lane3 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .slot           (slot1),
    .tap_clear_busy (tap_clear_busy),
    .table_read     (table_read[3]),
    .table_address  (table_address),
    .tap_rdata      (tap_rdata[3]),
    .history_sample (history_sample[3]),
    .error_in       (error_out[2]),
    .error_shift    (residual_valid_1),
    .tap_a_req      (tap_a_req[3]),
    .tap_a_addr     (tap_a_addr[3]),
    .history_index  (history_index[3]),
    .sample_operand (sample_operand[3]),
    .error_out      (error_out[3]),
    .lane_sum       (lane_sum[3]),
    .last_tap       (last_tap[3])
  );

  // The last lane of each mode ends its equalizer error chain.
  logic unused_error_out;

  assign unused_error_out = ^{error_out[1], error_out[3]};

  // LMS UPDATE
  lms_lane #(.ECHO_TAPS(ECHO_TAPS)) u_lms_lane (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .clear_start      (memtest_sweep),
    .slot0            (slot0),
    .slot1            (slot1),
    .run              (run),
    .lms_en           (lms_en),
    .lms_mu           (lms_mu),
    .residual_0       (residual_0),
    .residual_1       (residual_1),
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
    .tap_b_addr_0     (tap_b_addr[0]),
    .tap_b_wdata_0    (tap_b_wdata[0]),
    .tap_b_req_1      (tap_b_req[1]),
    .tap_b_addr_1     (tap_b_addr[1]),
    .tap_b_wdata_1    (tap_b_wdata[1]),
    .tap_b_req_2      (tap_b_req[2]),
    .tap_b_addr_2     (tap_b_addr[2]),
    .tap_b_wdata_2    (tap_b_wdata[2]),
    .tap_b_req_3      (tap_b_req[3]),
    .tap_b_addr_3     (tap_b_addr[3]),
    .tap_b_wdata_3    (tap_b_wdata[3]),
    .table_read       (table_read),
    .table_address    (table_address),
    .tap_tbl_ack      (tap_tbl_ack),
    .tap_tbl_rdata    (tap_tbl_rdata),
    .tap_clear_busy   (tap_clear_busy)
  );

  // RESIDUAL
  logic        rx0_conv_req;
  logic        rx0_conv_we;
  logic [8:0]  rx0_conv_addr;
  logic [63:0] rx0_conv_wdata;
  logic [63:0] rx0_conv_bm;
  logic        rx1_conv_req;
  logic        rx1_conv_we;
  logic [8:0]  rx1_conv_addr;
  logic [63:0] rx1_conv_wdata;
  logic [63:0] rx1_conv_bm;
  logic        rx_fill_half_0;
  logic        rx_fill_half_1;
  logic        rx_swap_0;
  logic        rx_swap_1;

  residual #(.ECHO_TAPS(ECHO_TAPS)) u_residual (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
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
    .residual_0       (residual_0),
    .residual_1       (residual_1),
    .residual_valid_0 (residual_valid_0),
    .residual_valid_1 (residual_valid_1),
    .rx0_conv_req     (rx0_conv_req),
    .rx0_conv_we      (rx0_conv_we),
    .rx0_conv_addr    (rx0_conv_addr),
    .rx0_conv_wdata   (rx0_conv_wdata),
    .rx0_conv_bm      (rx0_conv_bm),
    .rx1_conv_req     (rx1_conv_req),
    .rx1_conv_we      (rx1_conv_we),
    .rx1_conv_addr    (rx1_conv_addr),
    .rx1_conv_wdata   (rx1_conv_wdata),
    .rx1_conv_bm      (rx1_conv_bm),
    .rx_fill_half_0   (rx_fill_half_0),
    .rx_fill_half_1   (rx_fill_half_1),
    .rx_swap_0        (rx_swap_0),
    .rx_swap_1        (rx_swap_1),
    .lat_max          (lat_max)
  );

  logic unused_valid;

  assign unused_valid = adc_valid_0 ^ adc_valid_1;

  // SYMBOL BUFFERS
  logic        rx0_eng_req;
  logic        rx0_eng_we;
  logic [8:0]  rx0_eng_addr;
  logic [63:0] rx0_eng_wdata;
  logic [63:0] rx0_eng_bm;
  logic        rx0_eng_gnt;
  logic [63:0] rx0_rdata;
  logic        rx1_eng_req;
  logic        rx1_eng_we;
  logic [8:0]  rx1_eng_addr;
  logic [63:0] rx1_eng_wdata;
  logic [63:0] rx1_eng_bm;
  logic        rx1_eng_gnt;
  logic [63:0] rx1_rdata;
  logic        tx0_eng_req;
  logic        tx0_eng_we;
  logic [8:0]  tx0_eng_addr;
  logic [63:0] tx0_eng_wdata;
  logic [63:0] tx0_eng_bm;
  logic        tx0_eng_gnt;
  logic        tx1_eng_req;
  logic        tx1_eng_we;
  logic [8:0]  tx1_eng_addr;
  logic [63:0] tx1_eng_wdata;
  logic [63:0] tx1_eng_bm;
  logic        tx1_eng_gnt;

  logic        rx0_mem_req;
  logic        rx0_mem_we;
  logic [8:0]  rx0_mem_addr;
  logic [63:0] rx0_mem_wdata;
  logic [63:0] rx0_mem_bm;
  logic        rx1_mem_req;
  logic        rx1_mem_we;
  logic [8:0]  rx1_mem_addr;
  logic [63:0] rx1_mem_wdata;
  logic [63:0] rx1_mem_bm;
  logic        tx0_mem_req;
  logic        tx0_mem_we;
  logic [8:0]  tx0_mem_addr;
  logic [63:0] tx0_mem_wdata;
  logic [63:0] tx0_mem_bm;
  logic        tx1_mem_req;
  logic        tx1_mem_we;
  logic [8:0]  tx1_mem_addr;
  logic [63:0] tx1_mem_wdata;
  logic [63:0] tx1_mem_bm;
  logic        rx_hold [2];
  logic        rx_bist_en [2];
  logic        rx_bist_men [2];
  logic        rx_bist_wen [2];
  logic        rx_bist_ren [2];
  logic [8:0]  rx_bist_addr [2];
  logic [63:0] rx_bist_din [2];
  logic [63:0] rx_bist_bm [2];
  logic        tx_hold [2];
  logic        tx_bist_en [2];
  logic        tx_bist_men [2];
  logic        tx_bist_wen [2];
  logic        tx_bist_ren [2];
  logic [8:0]  tx_bist_addr [2];
  logic [63:0] tx_bist_din [2];
  logic [63:0] tx_bist_bm [2];

  sym_buf u_rx_buf0_port (
    .conv_req   (rx0_conv_req),
    .conv_we    (rx0_conv_we),
    .conv_addr  (rx0_conv_addr),
    .conv_wdata (rx0_conv_wdata),
    .conv_bm    (rx0_conv_bm),
    .eng_req    (rx0_eng_req),
    .eng_we     (rx0_eng_we),
    .eng_addr   (rx0_eng_addr),
    .eng_wdata  (rx0_eng_wdata),
    .eng_bm     (rx0_eng_bm),
    .eng_gnt    (rx0_eng_gnt),
    .mem_req    (rx0_mem_req),
    .mem_we     (rx0_mem_we),
    .mem_addr   (rx0_mem_addr),
    .mem_wdata  (rx0_mem_wdata),
    .mem_bm     (rx0_mem_bm)
  );

  memtest_collar #(.DEPTH(512), .WIDTH(64)) u_rx_buf0_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (rx_command),
    .hold        (rx_hold[0]),
    .a_bist_en   (rx_bist_en[0]),
    .a_bist_men  (rx_bist_men[0]),
    .a_bist_wen  (rx_bist_wen[0]),
    .a_bist_ren  (rx_bist_ren[0]),
    .a_bist_addr (rx_bist_addr[0]),
    .a_bist_din  (rx_bist_din[0]),
    .a_bist_bm   (rx_bist_bm[0]),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .a_rdata     (rx0_rdata),
    .b_rdata     (64'd0),
    .fail        (rx_collar_fail[0])
  );

  sram_512x64 u_rx_buf0 (
    .clk       (clk),
    .hold      (rx_hold[0]),
    .req       (rx0_mem_req),
    .we        (rx0_mem_we),
    .addr      (rx0_mem_addr),
    .wdata     (rx0_mem_wdata),
    .bm        (rx0_mem_bm),
    .rdata     (rx0_rdata),
    .bist_en   (rx_bist_en[0]),
    .bist_men  (rx_bist_men[0]),
    .bist_wen  (rx_bist_wen[0]),
    .bist_ren  (rx_bist_ren[0]),
    .bist_addr (rx_bist_addr[0]),
    .bist_din  (rx_bist_din[0]),
    .bist_bm   (rx_bist_bm[0])
  );

  sym_buf u_rx_buf1_port (
    .conv_req   (rx1_conv_req),
    .conv_we    (rx1_conv_we),
    .conv_addr  (rx1_conv_addr),
    .conv_wdata (rx1_conv_wdata),
    .conv_bm    (rx1_conv_bm),
    .eng_req    (rx1_eng_req),
    .eng_we     (rx1_eng_we),
    .eng_addr   (rx1_eng_addr),
    .eng_wdata  (rx1_eng_wdata),
    .eng_bm     (rx1_eng_bm),
    .eng_gnt    (rx1_eng_gnt),
    .mem_req    (rx1_mem_req),
    .mem_we     (rx1_mem_we),
    .mem_addr   (rx1_mem_addr),
    .mem_wdata  (rx1_mem_wdata),
    .mem_bm     (rx1_mem_bm)
  );

  memtest_collar #(.DEPTH(512), .WIDTH(64)) u_rx_buf1_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (rx_command),
    .hold        (rx_hold[1]),
    .a_bist_en   (rx_bist_en[1]),
    .a_bist_men  (rx_bist_men[1]),
    .a_bist_wen  (rx_bist_wen[1]),
    .a_bist_ren  (rx_bist_ren[1]),
    .a_bist_addr (rx_bist_addr[1]),
    .a_bist_din  (rx_bist_din[1]),
    .a_bist_bm   (rx_bist_bm[1]),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .a_rdata     (rx1_rdata),
    .b_rdata     (64'd0),
    .fail        (rx_collar_fail[1])
  );

  sram_512x64 u_rx_buf1 (
    .clk       (clk),
    .hold      (rx_hold[1]),
    .req       (rx1_mem_req),
    .we        (rx1_mem_we),
    .addr      (rx1_mem_addr),
    .wdata     (rx1_mem_wdata),
    .bm        (rx1_mem_bm),
    .rdata     (rx1_rdata),
    .bist_en   (rx_bist_en[1]),
    .bist_men  (rx_bist_men[1]),
    .bist_wen  (rx_bist_wen[1]),
    .bist_ren  (rx_bist_ren[1]),
    .bist_addr (rx_bist_addr[1]),
    .bist_din  (rx_bist_din[1]),
    .bist_bm   (rx_bist_bm[1])
  );

  // The converter port only reads the transmit buffers.
  sym_buf u_tx_buf0_port (
    .conv_req   (tx0_conv_req),
    .conv_we    (1'b0),
    .conv_addr  (tx0_conv_addr),
    .conv_wdata (64'd0),
    .conv_bm    (64'd0),
    .eng_req    (tx0_eng_req),
    .eng_we     (tx0_eng_we),
    .eng_addr   (tx0_eng_addr),
    .eng_wdata  (tx0_eng_wdata),
    .eng_bm     (tx0_eng_bm),
    .eng_gnt    (tx0_eng_gnt),
    .mem_req    (tx0_mem_req),
    .mem_we     (tx0_mem_we),
    .mem_addr   (tx0_mem_addr),
    .mem_wdata  (tx0_mem_wdata),
    .mem_bm     (tx0_mem_bm)
  );

  memtest_collar #(.DEPTH(512), .WIDTH(64)) u_tx_buf0_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (tx_command),
    .hold        (tx_hold[0]),
    .a_bist_en   (tx_bist_en[0]),
    .a_bist_men  (tx_bist_men[0]),
    .a_bist_wen  (tx_bist_wen[0]),
    .a_bist_ren  (tx_bist_ren[0]),
    .a_bist_addr (tx_bist_addr[0]),
    .a_bist_din  (tx_bist_din[0]),
    .a_bist_bm   (tx_bist_bm[0]),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .a_rdata     (tx0_rdata),
    .b_rdata     (64'd0),
    .fail        (tx_collar_fail[0])
  );

  sram_512x64 u_tx_buf0 (
    .clk       (clk),
    .hold      (tx_hold[0]),
    .req       (tx0_mem_req),
    .we        (tx0_mem_we),
    .addr      (tx0_mem_addr),
    .wdata     (tx0_mem_wdata),
    .bm        (tx0_mem_bm),
    .rdata     (tx0_rdata),
    .bist_en   (tx_bist_en[0]),
    .bist_men  (tx_bist_men[0]),
    .bist_wen  (tx_bist_wen[0]),
    .bist_ren  (tx_bist_ren[0]),
    .bist_addr (tx_bist_addr[0]),
    .bist_din  (tx_bist_din[0]),
    .bist_bm   (tx_bist_bm[0])
  );

  sym_buf u_tx_buf1_port (
    .conv_req   (tx1_conv_req),
    .conv_we    (1'b0),
    .conv_addr  (tx1_conv_addr),
    .conv_wdata (64'd0),
    .conv_bm    (64'd0),
    .eng_req    (tx1_eng_req),
    .eng_we     (tx1_eng_we),
    .eng_addr   (tx1_eng_addr),
    .eng_wdata  (tx1_eng_wdata),
    .eng_bm     (tx1_eng_bm),
    .eng_gnt    (tx1_eng_gnt),
    .mem_req    (tx1_mem_req),
    .mem_we     (tx1_mem_we),
    .mem_addr   (tx1_mem_addr),
    .mem_wdata  (tx1_mem_wdata),
    .mem_bm     (tx1_mem_bm)
  );

  memtest_collar #(.DEPTH(512), .WIDTH(64)) u_tx_buf1_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (tx_command),
    .hold        (tx_hold[1]),
    .a_bist_en   (tx_bist_en[1]),
    .a_bist_men  (tx_bist_men[1]),
    .a_bist_wen  (tx_bist_wen[1]),
    .a_bist_ren  (tx_bist_ren[1]),
    .a_bist_addr (tx_bist_addr[1]),
    .a_bist_din  (tx_bist_din[1]),
    .a_bist_bm   (tx_bist_bm[1]),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .a_rdata     (tx1_rdata),
    .b_rdata     (64'd0),
    .fail        (tx_collar_fail[1])
  );

  sram_512x64 u_tx_buf1 (
    .clk       (clk),
    .hold      (tx_hold[1]),
    .req       (tx1_mem_req),
    .we        (tx1_mem_we),
    .addr      (tx1_mem_addr),
    .wdata     (tx1_mem_wdata),
    .bm        (tx1_mem_bm),
    .rdata     (tx1_rdata),
    .bist_en   (tx_bist_en[1]),
    .bist_men  (tx_bist_men[1]),
    .bist_wen  (tx_bist_wen[1]),
    .bist_ren  (tx_bist_ren[1]),
    .bist_addr (tx_bist_addr[1]),
    .bist_din  (tx_bist_din[1]),
    .bist_bm   (tx_bist_bm[1])
  );

  // FFT ENGINE AND JOB SEQUENCER
  logic        tx_work_half0;
  logic        tx_work_half1;
  logic        rx_work_half0;
  logic        rx_work_half1;
  logic        map_start;
  logic        map_done;
  logic        xt_start;
  logic        xt_done;
  logic        dm_start;
  logic        dm_done;
  logic        dm_abort;

  logic        map_tx0_req;
  logic        map_tx0_we;
  logic [8:0]  map_tx0_addr;
  logic [63:0] map_tx0_wdata;
  logic [63:0] map_tx0_bm;
  logic        map_tx0_gnt;
  logic        map_tx1_req;
  logic        map_tx1_we;
  logic [8:0]  map_tx1_addr;
  logic [63:0] map_tx1_wdata;
  logic [63:0] map_tx1_bm;
  logic        map_tx1_gnt;
  logic        xt_rx0_req;
  logic        xt_rx0_we;
  logic [8:0]  xt_rx0_addr;
  logic [63:0] xt_rx0_wdata;
  logic [63:0] xt_rx0_bm;
  logic        xt_rx0_gnt;
  logic        xt_rx1_req;
  logic        xt_rx1_we;
  logic [8:0]  xt_rx1_addr;
  logic [63:0] xt_rx1_wdata;
  logic [63:0] xt_rx1_bm;
  logic        xt_rx1_gnt;
  logic        dm_rx0_req;
  logic        dm_rx0_we;
  logic [8:0]  dm_rx0_addr;
  logic [63:0] dm_rx0_wdata;
  logic [63:0] dm_rx0_bm;
  logic        dm_rx0_gnt;
  logic        dm_rx1_req;
  logic        dm_rx1_we;
  logic [8:0]  dm_rx1_addr;
  logic [63:0] dm_rx1_wdata;
  logic [63:0] dm_rx1_bm;
  logic        dm_rx1_gnt;

  fft_engine u_fft_engine (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .fft_scale      (fft_scale),
    .ifft_scale     (ifft_scale),
    .tx_swap0       (tx_swap_0),
    .tx_swap1       (tx_swap_1),
    .tx_drain_half0 (tx_drain_half_0),
    .tx_drain_half1 (tx_drain_half_1),
    .rx_swap0       (rx_swap_0),
    .rx_swap1       (rx_swap_1),
    .rx_fill_half0  (rx_fill_half_0),
    .rx_fill_half1  (rx_fill_half_1),
    .tx_work_half0  (tx_work_half0),
    .tx_work_half1  (tx_work_half1),
    .rx_work_half0  (rx_work_half0),
    .rx_work_half1  (rx_work_half1),
    .ifft_done0     (ifft_done_0),
    .ifft_done1     (ifft_done_1),
    .map_start      (map_start),
    .map_done       (map_done),
    .xt_start       (xt_start),
    .xt_done        (xt_done),
    .dm_start       (dm_start),
    .dm_done        (dm_done),
    .dm_abort       (dm_abort),
    .map_tx0_req    (map_tx0_req),
    .map_tx0_we     (map_tx0_we),
    .map_tx0_addr   (map_tx0_addr),
    .map_tx0_wdata  (map_tx0_wdata),
    .map_tx0_bm     (map_tx0_bm),
    .map_tx0_gnt    (map_tx0_gnt),
    .map_tx1_req    (map_tx1_req),
    .map_tx1_we     (map_tx1_we),
    .map_tx1_addr   (map_tx1_addr),
    .map_tx1_wdata  (map_tx1_wdata),
    .map_tx1_bm     (map_tx1_bm),
    .map_tx1_gnt    (map_tx1_gnt),
    .xt_rx0_req     (xt_rx0_req),
    .xt_rx0_we      (xt_rx0_we),
    .xt_rx0_addr    (xt_rx0_addr),
    .xt_rx0_wdata   (xt_rx0_wdata),
    .xt_rx0_bm      (xt_rx0_bm),
    .xt_rx0_gnt     (xt_rx0_gnt),
    .xt_rx1_req     (xt_rx1_req),
    .xt_rx1_we      (xt_rx1_we),
    .xt_rx1_addr    (xt_rx1_addr),
    .xt_rx1_wdata   (xt_rx1_wdata),
    .xt_rx1_bm      (xt_rx1_bm),
    .xt_rx1_gnt     (xt_rx1_gnt),
    .dm_rx0_req     (dm_rx0_req),
    .dm_rx0_we      (dm_rx0_we),
    .dm_rx0_addr    (dm_rx0_addr),
    .dm_rx0_wdata   (dm_rx0_wdata),
    .dm_rx0_bm      (dm_rx0_bm),
    .dm_rx0_gnt     (dm_rx0_gnt),
    .dm_rx1_req     (dm_rx1_req),
    .dm_rx1_we      (dm_rx1_we),
    .dm_rx1_addr    (dm_rx1_addr),
    .dm_rx1_wdata   (dm_rx1_wdata),
    .dm_rx1_bm      (dm_rx1_bm),
    .dm_rx1_gnt     (dm_rx1_gnt),
    .rx0_eng_req    (rx0_eng_req),
    .rx0_eng_we     (rx0_eng_we),
    .rx0_eng_addr   (rx0_eng_addr),
    .rx0_eng_wdata  (rx0_eng_wdata),
    .rx0_eng_bm     (rx0_eng_bm),
    .rx0_eng_gnt    (rx0_eng_gnt),
    .rx0_rdata      (rx0_rdata),
    .rx1_eng_req    (rx1_eng_req),
    .rx1_eng_we     (rx1_eng_we),
    .rx1_eng_addr   (rx1_eng_addr),
    .rx1_eng_wdata  (rx1_eng_wdata),
    .rx1_eng_bm     (rx1_eng_bm),
    .rx1_eng_gnt    (rx1_eng_gnt),
    .rx1_rdata      (rx1_rdata),
    .tx0_eng_req    (tx0_eng_req),
    .tx0_eng_we     (tx0_eng_we),
    .tx0_eng_addr   (tx0_eng_addr),
    .tx0_eng_wdata  (tx0_eng_wdata),
    .tx0_eng_bm     (tx0_eng_bm),
    .tx0_eng_gnt    (tx0_eng_gnt),
    .tx0_rdata      (tx0_rdata),
    .tx1_eng_req    (tx1_eng_req),
    .tx1_eng_we     (tx1_eng_we),
    .tx1_eng_addr   (tx1_eng_addr),
    .tx1_eng_wdata  (tx1_eng_wdata),
    .tx1_eng_bm     (tx1_eng_bm),
    .tx1_eng_gnt    (tx1_eng_gnt),
    .tx1_rdata      (tx1_rdata)
  );

  // BIT TABLES
  logic        map_bt0_req;
  logic [7:0]  map_bt0_addr;
  logic        map_bt0_gnt;
  logic        map_bt1_req;
  logic [7:0]  map_bt1_addr;
  logic        map_bt1_gnt;
  logic        xt_bt0_req;
  logic [7:0]  xt_bt0_addr;
  logic        xt_bt0_gnt;
  logic        xt_bt1_req;
  logic [7:0]  xt_bt1_addr;
  logic        xt_bt1_gnt;
  logic        dm_bt0_req;
  logic [7:0]  dm_bt0_addr;
  logic        dm_bt0_gnt;
  logic        dm_bt1_req;
  logic [7:0]  dm_bt1_addr;
  logic        dm_bt1_gnt;
  logic [31:0] bt0_rdata;
  logic [31:0] bt1_rdata;
  logic        bit0_clear_busy;
  logic        bit1_clear_busy;
  logic        bit0_mem_req;
  logic        bit0_mem_we;
  logic [7:0]  bit0_mem_addr;
  logic [31:0] bit0_mem_wdata;
  logic        bit1_mem_req;
  logic        bit1_mem_we;
  logic [7:0]  bit1_mem_addr;
  logic [31:0] bit1_mem_wdata;
  logic        bit_hold [2];
  logic        bit_bist_en [2];
  logic        bit_bist_men [2];
  logic        bit_bist_wen [2];
  logic        bit_bist_ren [2];
  logic [7:0]  bit_bist_addr [2];
  logic [31:0] bit_bist_din [2];
  logic [31:0] bit_bist_bm [2];

  bit_table_port #(.TABLE_BASE(16'h2000)) u_bit_table0 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .clear_start (memtest_sweep),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (bit0_tbl_ack),
    .tbl_rdata   (bit0_tbl_rdata),
    .map_req     (map_bt0_req),
    .map_addr    (map_bt0_addr),
    .map_gnt     (map_bt0_gnt),
    .xt_req      (xt_bt0_req),
    .xt_addr     (xt_bt0_addr),
    .xt_gnt      (xt_bt0_gnt),
    .dm_req      (dm_bt0_req),
    .dm_addr     (dm_bt0_addr),
    .dm_gnt      (dm_bt0_gnt),
    .mem_req     (bit0_mem_req),
    .mem_we      (bit0_mem_we),
    .mem_addr    (bit0_mem_addr),
    .mem_wdata   (bit0_mem_wdata),
    .mem_rdata   (bt0_rdata),
    .clear_busy  (bit0_clear_busy)
  );

  memtest_collar #(.DEPTH(256), .WIDTH(32)) u_bit_ram0_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (east_command),
    .hold        (bit_hold[0]),
    .a_bist_en   (bit_bist_en[0]),
    .a_bist_men  (bit_bist_men[0]),
    .a_bist_wen  (bit_bist_wen[0]),
    .a_bist_ren  (bit_bist_ren[0]),
    .a_bist_addr (bit_bist_addr[0]),
    .a_bist_din  (bit_bist_din[0]),
    .a_bist_bm   (bit_bist_bm[0]),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .a_rdata     (bt0_rdata),
    .b_rdata     (32'd0),
    .fail        (bit_collar_fail[0])
  );

  sram_256x32 u_bit_ram0 (
    .clk       (clk),
    .hold      (bit_hold[0]),
    .req       (bit0_mem_req),
    .we        (bit0_mem_we),
    .addr      (bit0_mem_addr),
    .wdata     (bit0_mem_wdata),
    .bm        (32'hFFFF_FFFF),
    .rdata     (bt0_rdata),
    .bist_en   (bit_bist_en[0]),
    .bist_men  (bit_bist_men[0]),
    .bist_wen  (bit_bist_wen[0]),
    .bist_ren  (bit_bist_ren[0]),
    .bist_addr (bit_bist_addr[0]),
    .bist_din  (bit_bist_din[0]),
    .bist_bm   (bit_bist_bm[0])
  );

  bit_table_port #(.TABLE_BASE(16'h2100)) u_bit_table1 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .clear_start (memtest_sweep),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (bit1_tbl_ack),
    .tbl_rdata   (bit1_tbl_rdata),
    .map_req     (map_bt1_req),
    .map_addr    (map_bt1_addr),
    .map_gnt     (map_bt1_gnt),
    .xt_req      (xt_bt1_req),
    .xt_addr     (xt_bt1_addr),
    .xt_gnt      (xt_bt1_gnt),
    .dm_req      (dm_bt1_req),
    .dm_addr     (dm_bt1_addr),
    .dm_gnt      (dm_bt1_gnt),
    .mem_req     (bit1_mem_req),
    .mem_we      (bit1_mem_we),
    .mem_addr    (bit1_mem_addr),
    .mem_wdata   (bit1_mem_wdata),
    .mem_rdata   (bt1_rdata),
    .clear_busy  (bit1_clear_busy)
  );

  memtest_collar #(.DEPTH(256), .WIDTH(32)) u_bit_ram1_collar (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (east_command),
    .hold        (bit_hold[1]),
    .a_bist_en   (bit_bist_en[1]),
    .a_bist_men  (bit_bist_men[1]),
    .a_bist_wen  (bit_bist_wen[1]),
    .a_bist_ren  (bit_bist_ren[1]),
    .a_bist_addr (bit_bist_addr[1]),
    .a_bist_din  (bit_bist_din[1]),
    .a_bist_bm   (bit_bist_bm[1]),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .a_rdata     (bt1_rdata),
    .b_rdata     (32'd0),
    .fail        (bit_collar_fail[1])
  );

  sram_256x32 u_bit_ram1 (
    .clk       (clk),
    .hold      (bit_hold[1]),
    .req       (bit1_mem_req),
    .we        (bit1_mem_we),
    .addr      (bit1_mem_addr),
    .wdata     (bit1_mem_wdata),
    .bm        (32'hFFFF_FFFF),
    .rdata     (bt1_rdata),
    .bist_en   (bit_bist_en[1]),
    .bist_men  (bit_bist_men[1]),
    .bist_wen  (bit_bist_wen[1]),
    .bist_ren  (bit_bist_ren[1]),
    .bist_addr (bit_bist_addr[1]),
    .bist_din  (bit_bist_din[1]),
    .bist_bm   (bit_bist_bm[1])
  );

  // CROSSTALK CANCELLER AND FEQ
  logic coef_clear_busy;

  xtalk_feq u_xtalk_feq (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .clear_start     (memtest_sweep),
    .xt_start        (xt_start),
    .xt_en           (xt_en),
    .xt_mu           (xt_mu),
    .rx_work_half0   (rx_work_half0),
    .rx_work_half1   (rx_work_half1),
    .xt_done         (xt_done),
    .clear_busy      (coef_clear_busy),
    .xt_rx0_req      (xt_rx0_req),
    .xt_rx0_we       (xt_rx0_we),
    .xt_rx0_addr     (xt_rx0_addr),
    .xt_rx0_wdata    (xt_rx0_wdata),
    .xt_rx0_bm       (xt_rx0_bm),
    .xt_rx0_gnt      (xt_rx0_gnt),
    .rx0_rdata       (rx0_rdata),
    .xt_rx1_req      (xt_rx1_req),
    .xt_rx1_we       (xt_rx1_we),
    .xt_rx1_addr     (xt_rx1_addr),
    .xt_rx1_wdata    (xt_rx1_wdata),
    .xt_rx1_bm       (xt_rx1_bm),
    .xt_rx1_gnt      (xt_rx1_gnt),
    .rx1_rdata       (rx1_rdata),
    .xt_bt0_req      (xt_bt0_req),
    .xt_bt0_addr     (xt_bt0_addr),
    .xt_bt0_gnt      (xt_bt0_gnt),
    .bt0_rdata       (bt0_rdata),
    .xt_bt1_req      (xt_bt1_req),
    .xt_bt1_addr     (xt_bt1_addr),
    .xt_bt1_gnt      (xt_bt1_gnt),
    .bt1_rdata       (bt1_rdata),
    .tbl_req         (tbl_req),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (coef_tbl_ack),
    .tbl_rdata       (coef_tbl_rdata),
    .memtest_command (east_command),
    .memtest_fail    (coef_collar_fail)
  );

  // Ring accesses to a table wait for its clear sweep inside the owner. A memory test may start only
  // when no sweep runs.
  assign sweep_busy = tap_clear_busy | bit0_clear_busy | bit1_clear_busy | coef_clear_busy;

  // MAPPER AND DEMAPPER
  mapper u_mapper (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .map_start       (map_start),
    .tx_work_half0   (tx_work_half0),
    .tx_work_half1   (tx_work_half1),
    .map_done        (map_done),
    .tx_underrun_set (tx_underrun_set),
    .tx_fifo_empty   (tx_fifo_empty),
    .tx_fifo_rdata   (tx_fifo_rdata),
    .tx_fifo_pop     (tx_fifo_pop),
    .map_tx0_req     (map_tx0_req),
    .map_tx0_we      (map_tx0_we),
    .map_tx0_addr    (map_tx0_addr),
    .map_tx0_wdata   (map_tx0_wdata),
    .map_tx0_bm      (map_tx0_bm),
    .map_tx0_gnt     (map_tx0_gnt),
    .map_tx1_req     (map_tx1_req),
    .map_tx1_we      (map_tx1_we),
    .map_tx1_addr    (map_tx1_addr),
    .map_tx1_wdata   (map_tx1_wdata),
    .map_tx1_bm      (map_tx1_bm),
    .map_tx1_gnt     (map_tx1_gnt),
    .map_bt0_req     (map_bt0_req),
    .map_bt0_addr    (map_bt0_addr),
    .map_bt0_gnt     (map_bt0_gnt),
    .bt0_rdata       (bt0_rdata),
    .map_bt1_req     (map_bt1_req),
    .map_bt1_addr    (map_bt1_addr),
    .map_bt1_gnt     (map_bt1_gnt),
    .bt1_rdata       (bt1_rdata)
  );

  demapper u_demapper (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .dm_start        (dm_start),
    .dm_abort        (dm_abort),
    .rx_work_half0   (rx_work_half0),
    .rx_work_half1   (rx_work_half1),
    .dm_done         (dm_done),
    .rx_overflow_set (rx_overflow_set),
    .rx_fifo_full    (rx_fifo_full),
    .rx_fifo_wdata   (rx_fifo_wdata),
    .rx_fifo_push    (rx_fifo_push),
    .dm_rx0_req      (dm_rx0_req),
    .dm_rx0_we       (dm_rx0_we),
    .dm_rx0_addr     (dm_rx0_addr),
    .dm_rx0_wdata    (dm_rx0_wdata),
    .dm_rx0_bm       (dm_rx0_bm),
    .dm_rx0_gnt      (dm_rx0_gnt),
    .rx0_rdata       (rx0_rdata),
    .dm_rx1_req      (dm_rx1_req),
    .dm_rx1_we       (dm_rx1_we),
    .dm_rx1_addr     (dm_rx1_addr),
    .dm_rx1_wdata    (dm_rx1_wdata),
    .dm_rx1_bm       (dm_rx1_bm),
    .dm_rx1_gnt      (dm_rx1_gnt),
    .rx1_rdata       (rx1_rdata),
    .dm_bt0_req      (dm_bt0_req),
    .dm_bt0_addr     (dm_bt0_addr),
    .dm_bt0_gnt      (dm_bt0_gnt),
    .bt0_rdata       (bt0_rdata),
    .dm_bt1_req      (dm_bt1_req),
    .dm_bt1_addr     (dm_bt1_addr),
    .dm_bt1_gnt      (dm_bt1_gnt),
    .bt1_rdata       (bt1_rdata)
  );

endmodule
