// Control and status registers in the clk domain with the ring handshake and the table access bus.
module regs #(
  parameter int ECHO_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_req,      // rck domain level
  input  logic        ring_we,       // held while ring_req is high
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic [31:0] ring_rdata,
  output logic        ring_error,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [15:0] tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tap_tbl_ack,
  input  logic [31:0] tap_tbl_rdata,
  input  logic        bit_tbl_ack,
  input  logic [31:0] bit_tbl_rdata,
  input  logic        coef_tbl_ack,
  input  logic [31:0] coef_tbl_rdata,
  output logic        ctrl_run,
  output logic        ctrl_lms_en,
  output logic        ctrl_xt_en,
  output logic        realign,
  output logic [4:0]  lms_mu,
  output logic [4:0]  xt_mu,
  output logic [8:0]  fft_scale,
  output logic [8:0]  ifft_scale,
  output logic [9:0]  rx_offset,
  input  logic        flag_err,
  input  logic        tx_underrun,
  input  logic        rx_overflow,
  input  logic [3:0]  lat_max,
  output logic        lat_max_clear,
  input  logic        sweep_busy,    // any table clear sweep
  output logic        memtest_start,
  input  logic        memtest_busy,
  input  logic [31:0] memtest_status,
  input  logic [31:0] memtest_fail
);

  localparam logic [15:0] ID_VALUE = 16'h5D7A;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CTRL           = 16'h0001;
  localparam logic [15:0] ADDR_STATUS         = 16'h0002;
  localparam logic [15:0] ADDR_LMS_MU         = 16'h0003;
  localparam logic [15:0] ADDR_XT_MU          = 16'h0004;
  localparam logic [15:0] ADDR_FFT_SCALE      = 16'h0005;
  localparam logic [15:0] ADDR_IFFT_SCALE     = 16'h0006;
  localparam logic [15:0] ADDR_RX_OFFSET      = 16'h0007;
  localparam logic [15:0] ADDR_LAT_MAX        = 16'h0008;
  localparam logic [15:0] ADDR_ECHO_TAPS      = 16'h0009;
  localparam logic [15:0] ADDR_MEMTEST_CTRL   = 16'h000A;
  localparam logic [15:0] ADDR_MEMTEST_STATUS = 16'h000B;
  localparam logic [15:0] ADDR_MEMTEST_FAIL   = 16'h000C;

  // REQUEST SYNCHRONIZER
  logic request;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (request)
  );

  // ADDRESS DECODE
  logic is_register;
  logic is_tap;
  logic is_bit;
  logic is_coef;

  assign is_register = ring_addr <= ADDR_MEMTEST_FAIL;
  assign is_tap      = ring_addr[15:10] == 6'b000100;
  assign is_bit      = ring_addr[15:9] == 7'b0010000;
  assign is_coef     = ring_addr[15:10] == 6'b001100;

  // HANDSHAKE
  // The state leaves reset in RING_RELEASE, so a request that was already
  // high when the clk domain reset is never replayed.
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_TABLE,
    RING_RELEASE
  } ring_state_t;

  ring_state_t ring_state;
  logic        register_write;
  logic        write_refused;
  logic        read_refused;
  logic [31:0] register_rdata;
  logic        table_ack;
  logic [31:0] table_rdata;
  logic        is_table;
  logic        table_start;
  logic        register_answer;
  logic        table_answer;

  assign register_write  = ring_state == RING_IDLE && request && ring_we && is_register && !write_refused;
  assign is_table        = is_tap || is_bit || is_coef;
  assign table_start     = ring_state == RING_IDLE && request && is_table && !memtest_busy;
  assign register_answer = ring_state == RING_IDLE && request && (!is_table || memtest_busy);
  assign table_answer    = ring_state == RING_TABLE && table_ack;

  always_comb begin
    if (is_tap) begin
      table_ack   = tap_tbl_ack;
      table_rdata = tap_tbl_rdata;
    end else if (is_bit) begin
      table_ack   = bit_tbl_ack;
      table_rdata = bit_tbl_rdata;
    end else begin
      table_ack   = coef_tbl_ack;
      table_rdata = coef_tbl_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= RING_RELEASE;
      ring_ack   <= 1'b0;
      tbl_req    <= 1'b0;
    end else begin
      tbl_req <= table_start;
      case (ring_state)
        RING_IDLE: begin
          if (table_start) begin
            ring_state <= RING_TABLE;
          end else if (register_answer) begin
            ring_state <= RING_RELEASE;
            ring_ack   <= 1'b1;
          end
        end
        RING_TABLE: begin
          if (table_answer) begin
            ring_state <= RING_RELEASE;
            ring_ack   <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            ring_state <= RING_IDLE;
            ring_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // TABLE REQUEST AND ANSWER
  logic table_clk;
  logic answer_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (register_answer | table_answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_we    <= 1'b0;
      tbl_addr  <= 16'd0;
      tbl_wdata <= 32'd0;
    end else begin
      tbl_we    <= ring_we;
      tbl_addr  <= ring_addr;
      tbl_wdata <= ring_wdata;
    end
  end

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rdata <= 32'd0;
      ring_error <= 1'b0;
    end else if (register_answer) begin
      ring_rdata <= (ring_we || read_refused) ? 32'd0 : register_rdata;
      ring_error <= !is_register || (ring_we && write_refused) || read_refused;
    end else begin
      ring_rdata <= tbl_we ? 32'd0 : table_rdata;
      ring_error <= 1'b0;
    end
  end

  // READ-ONLY AND RANGE CHECKS
  // The read-only registers refuse writes, and RX_OFFSET refuses values above 543,
  // so a bad write leaves the register unchanged and answers with an error.
  // While a memory test runs, CTRL and the tables refuse every access, and a
  // start is refused while the modem runs, a table is swept or a test runs.
  always_comb begin
    case (ring_addr)
      ADDR_ID:             write_refused = 1'b1;
      ADDR_CTRL:           write_refused = memtest_busy;
      ADDR_ECHO_TAPS:      write_refused = 1'b1;
      ADDR_RX_OFFSET:      write_refused = ring_wdata > 32'd543;
      ADDR_MEMTEST_CTRL:   write_refused = ring_wdata[0] && (ctrl_run || sweep_busy || memtest_busy);
      ADDR_MEMTEST_STATUS: write_refused = 1'b1;
      ADDR_MEMTEST_FAIL:   write_refused = 1'b1;
      default:             write_refused = 1'b0;
    endcase
  end

  assign read_refused = memtest_busy && ring_addr == ADDR_CTRL;

  // MEMORY TEST START
  assign memtest_start = register_write && ring_addr == ADDR_MEMTEST_CTRL && ring_wdata[0];

  // REGISTERS
  logic status_flag_err;
  logic status_tx_underrun;
  logic status_rx_overflow;

  // The configuration registers share one gate, so each still holds unless its own address is written.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run    <= 1'b0;
      ctrl_lms_en <= 1'b0;
      ctrl_xt_en  <= 1'b0;
      lms_mu      <= 5'd0;
      xt_mu       <= 5'd0;
      rx_offset   <= 10'd0;
    end else begin
      case (ring_addr)
        ADDR_CTRL: begin
          ctrl_run    <= ring_wdata[0];
          ctrl_lms_en <= ring_wdata[1];
          ctrl_xt_en  <= ring_wdata[2];
        end
        ADDR_LMS_MU:    lms_mu    <= ring_wdata[4:0];
        ADDR_XT_MU:     xt_mu     <= ring_wdata[4:0];
        ADDR_RX_OFFSET: rx_offset <= ring_wdata[9:0];
        default: ;
      endcase
    end
  end

  // The scale masks reset to all ones. A two-state simulator starts every register at zero and sees no
  // reset edge, so their gate also opens while the handshake waits in RING_RELEASE with the request low.
  // It waits there through the whole reset, and the masks take their reset value on a clock edge.
  logic scale_load;
  logic scale_clk;

  assign scale_load = register_write || (ring_state == RING_RELEASE && !request);

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_scale  <= 9'h1FF;
      ifft_scale <= 9'h1FF;
    end else begin
      if (register_write && ring_addr == ADDR_FFT_SCALE) fft_scale <= ring_wdata[8:0];
      if (register_write && ring_addr == ADDR_IFFT_SCALE) ifft_scale <= ring_wdata[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign       <= 1'b0;
      lat_max_clear <= 1'b0;
    end else begin
      realign       <= register_write && ring_addr == ADDR_CTRL && ring_wdata[3];
      lat_max_clear <= register_write && ring_addr == ADDR_LAT_MAX;
    end
  end

  // STICKY STATUS
  // A new event in the cycle of a clearing write wins, so no event is lost.
  logic status_clear;

  assign status_clear = register_write && ring_addr == ADDR_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flag_err    <= 1'b0;
      status_tx_underrun <= 1'b0;
      status_rx_overflow <= 1'b0;
    end else begin
      status_flag_err    <= flag_err | (status_flag_err & ~(status_clear & ring_wdata[0]));
      status_tx_underrun <= tx_underrun | (status_tx_underrun & ~(status_clear & ring_wdata[1]));
      status_rx_overflow <= rx_overflow | (status_rx_overflow & ~(status_clear & ring_wdata[2]));
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (ring_addr)
      ADDR_ID:             register_rdata = {16'd0, ID_VALUE};
      ADDR_CTRL:           register_rdata = {29'd0, ctrl_xt_en, ctrl_lms_en, ctrl_run};
      ADDR_STATUS:         register_rdata = {29'd0, status_rx_overflow, status_tx_underrun, status_flag_err};
      ADDR_LMS_MU:         register_rdata = {27'd0, lms_mu};
      ADDR_XT_MU:          register_rdata = {27'd0, xt_mu};
      ADDR_FFT_SCALE:      register_rdata = {23'd0, fft_scale};
      ADDR_IFFT_SCALE:     register_rdata = {23'd0, ifft_scale};
      ADDR_RX_OFFSET:      register_rdata = {22'd0, rx_offset};
      ADDR_LAT_MAX:        register_rdata = {28'd0, lat_max};
      ADDR_ECHO_TAPS:      register_rdata = ECHO_TAPS;
      ADDR_MEMTEST_STATUS: register_rdata = memtest_status;
      ADDR_MEMTEST_FAIL:   register_rdata = memtest_fail;
      default:             register_rdata = 32'd0;
    endcase
  end

endmodule
