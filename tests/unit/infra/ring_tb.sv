// Unit testbench for the ring node, the register file and the clk-domain reset from the ring.
`timescale 1ns / 1ps

module ring_tb;

  localparam int MAX_CYCLES = 40000;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rck = 1'b0;
  logic rst_n = 1'b1;

  always #4.3475 clk = ~clk;
  always #20 hclk = ~hclk;
  always #50 rck = ~rck;

  // DUT
  logic        ring_in_data = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        ring_out_data;
  logic        ring_out_frame;
  logic        clk_rst_n;
  logic        fifo_clk_rst_n;
  logic        hclk_rst_n;
  logic        rck_rst_n;
  logic        clk_ready;
  logic        clk_reset_request;
  logic        hclk_reset_request;
  logic [4:0]  div_count;
  logic        conv_phase;
  logic        conv_clk;
  logic        ring_req;
  logic        ring_we;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic [31:0] ring_rdata;
  logic        ring_error;
  logic        tbl_req;
  logic        tbl_we;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tap_tbl_ack = 1'b0;
  logic        bit_tbl_ack = 1'b0;
  logic        coef_tbl_ack = 1'b0;
  logic [31:0] table_rdata = 32'd0;
  logic        ctrl_run;
  logic        ctrl_lms_en;
  logic        ctrl_xt_en;
  logic        realign;
  logic [4:0]  lms_mu;
  logic [4:0]  xt_mu;
  logic [8:0]  fft_scale;
  logic [8:0]  ifft_scale;
  logic [9:0]  rx_offset;
  logic        flag_err = 1'b0;
  logic        tx_underrun = 1'b0;
  logic        rx_overflow = 1'b0;
  logic        lat_max_clear;

  clock_reset u_clock_reset (
    .clk                (clk),
    .hclk               (hclk),
    .rck                (rck),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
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

  regs #(.ECHO_TAPS(24)) u_regs (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (1'b0),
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
    .tap_tbl_rdata  (table_rdata),
    .bit_tbl_ack    (bit_tbl_ack),
    .bit_tbl_rdata  (table_rdata),
    .coef_tbl_ack   (coef_tbl_ack),
    .coef_tbl_rdata (table_rdata),
    .ctrl_run       (ctrl_run),
    .ctrl_lms_en    (ctrl_lms_en),
    .ctrl_xt_en     (ctrl_xt_en),
    .realign        (realign),
    .lms_mu         (lms_mu),
    .xt_mu          (xt_mu),
    .fft_scale      (fft_scale),
    .ifft_scale     (ifft_scale),
    .rx_offset      (rx_offset),
    .flag_err       (flag_err),
    .tx_underrun    (tx_underrun),
    .rx_overflow    (rx_overflow),
    .lat_max        (4'd6),
    .lat_max_clear  (lat_max_clear),
    .sweep_busy     (1'b0),
    .memtest_start  (),
    .memtest_busy   (1'b0),
    .memtest_status (32'd0),
    .memtest_fail   (32'd0)
  );

  // TABLE OWNER MODEL
  // Answers every table request after owner_delay clk cycles from a small
  // memory keyed by the low address bits.
  int          owner_delay = 4;
  logic [31:0] table_memory [4096];
  int          table_writes = 0;

  initial begin
    for (int index = 0; index < 4096; index++) table_memory[index] = 32'd0;
  end

  always @(posedge clk) begin
    if (tbl_req) begin
      repeat (owner_delay) @(posedge clk);
      if (tbl_we) begin
        table_memory[tbl_addr[11:0]] <= tbl_wdata;
        table_writes++;
      end
      table_rdata <= table_memory[tbl_addr[11:0]];
      case (tbl_addr[15:12])
        4'h1: tap_tbl_ack <= 1'b1;
        4'h2: bit_tbl_ack <= 1'b1;
        default: coef_tbl_ack <= 1'b1;
      endcase
      @(posedge clk);
      tap_tbl_ack  <= 1'b0;
      bit_tbl_ack  <= 1'b0;
      coef_tbl_ack <= 1'b0;
    end
  end

  // STREAM AND CHECKER
  // Inputs change on the falling edge of rck. Output bit m must equal the
  // expected stream at m - 128.
  logic expected_data [MAX_CYCLES];
  logic expected_frame [MAX_CYCLES];
  int   cycle = 0;
  int   errors = 0;
  int   checked_bits = 0;

  initial begin
    for (int index = 0; index < MAX_CYCLES; index++) begin
      expected_data[index]  = 1'b0;
      expected_frame[index] = 1'b0;
    end
  end

  always @(negedge rck) begin
    if (cycle >= 128) begin
      checked_bits++;
      if (ring_out_data !== expected_data[cycle - 128] || ring_out_frame !== expected_frame[cycle - 128]) begin
        errors++;
        if (errors < 10) $error("ring output at cycle %0d: data %b frame %b, expected %b %b", cycle, ring_out_data, ring_out_frame, expected_data[cycle - 128], expected_frame[cycle - 128]);
      end
    end
  end

  // Drives one bit in the current rck cycle and waits for the next one.
  task automatic drive_bit(input logic data, input logic frame, input logic expect_data, input logic expect_frame);
    ring_in_data          = data;
    ring_in_frame         = frame;
    expected_data[cycle]  = expect_data;
    expected_frame[cycle] = expect_frame;
    @(negedge rck);
    cycle++;
  endtask

  task automatic send_frame(input logic [63:0] frame, input logic [63:0] reply);
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      drive_bit(frame[bit_index], bit_index == 63, reply[bit_index], bit_index == 63);
    end
  endtask

  task automatic send_gap(input int length);
    logic noise;
    for (int index = 0; index < length; index++) begin
      noise = 1'($urandom);
      drive_bit(noise, 1'b0, noise, 1'b0);
    end
  endtask

  function automatic logic [63:0] frame_of(input logic [3:0] cmd, input logic [3:0] hop, input logic [1:0] status, input logic [15:0] address, input logic [31:0] data);
    return {cmd, hop, status, 6'd0, address, data};
  endfunction

  // Sends an executed access and the reply it must come back with.
  task automatic access(input logic [3:0] cmd, input logic [15:0] address, input logic [31:0] data, input logic [1:0] status, input logic [31:0] reply_data);
    send_frame(frame_of(cmd, 4'd0, 2'd0, address, data), frame_of(4'd3, 4'd0, status, address, reply_data));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [1:0] status);
    access(4'd1, address, data, status, data);
  endtask

  task automatic read_register(input logic [15:0] address, input logic [1:0] status, input logic [31:0] value);
    access(4'd2, address, 32'hDEAD_BEEF, status, value);
  endtask

  // The delay changes only after the last frame's request has reached the owner.
  task automatic set_owner_delay(input int cycles);
    send_gap(4);
    owner_delay = cycles;
  endtask

  // TESTS
  initial begin
    int writes_before;

    #1 rst_n = 1'b0;
    ring_in_data  = 1'b0;
    ring_in_frame = 1'b0;
    repeat (3) @(negedge rck);
    rst_n = 1'b1;
    repeat (4) @(negedge rck);
    cycle = 0;
    send_gap(20);

    // pass-through and hop count
    send_frame(frame_of(4'd0, 4'd5, 2'd0, 16'h1234, 32'h0BAD_F00D), frame_of(4'd0, 4'd5, 2'd0, 16'h1234, 32'h0BAD_F00D));
    send_frame(frame_of(4'd3, 4'd0, 2'd1, 16'h0001, 32'h1111_2222), frame_of(4'd3, 4'd0, 2'd1, 16'h0001, 32'h1111_2222));
    send_frame(frame_of(4'd9, 4'd0, 2'd0, 16'h0001, 32'h3333_4444), frame_of(4'd9, 4'd0, 2'd0, 16'h0001, 32'h3333_4444));
    send_frame(frame_of(4'd1, 4'd3, 2'd0, 16'h0001, 32'h0000_0007), frame_of(4'd1, 4'd2, 2'd0, 16'h0001, 32'h0000_0007));
    send_frame(frame_of(4'd2, 4'd1, 2'd0, 16'h0000, 32'h0000_0000), frame_of(4'd2, 4'd0, 2'd0, 16'h0000, 32'h0000_0000));
    send_frame(64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF);
    send_gap(37);

    // registers after reset
    read_register(16'h0000, 2'd0, 32'h0000_5D7A);
    read_register(16'h0001, 2'd0, 32'd0);
    read_register(16'h0005, 2'd0, 32'h0000_01FF);
    read_register(16'h0006, 2'd0, 32'h0000_01FF);
    read_register(16'h0007, 2'd0, 32'd0);
    read_register(16'h0008, 2'd0, 32'd6);
    read_register(16'h0009, 2'd0, 32'd24);
    read_register(16'hFF00, 2'd0, 32'd0);

    // writes and read-back, back to back
    write_register(16'h0001, 32'h0000_0007, 2'd0);
    read_register(16'h0001, 2'd0, 32'h0000_0007);
    write_register(16'h0003, 32'hFFFF_FFEB, 2'd0);
    read_register(16'h0003, 2'd0, 32'h0000_000B);
    write_register(16'h0004, 32'h0000_0003, 2'd0);
    write_register(16'h0005, 32'h0000_0155, 2'd0);
    write_register(16'h0006, 32'h0000_00AA, 2'd0);
    write_register(16'h0007, 32'd543, 2'd0);
    read_register(16'h0004, 2'd0, 32'h0000_0003);
    read_register(16'h0005, 2'd0, 32'h0000_0155);
    read_register(16'h0006, 2'd0, 32'h0000_00AA);
    read_register(16'h0007, 2'd0, 32'd543);
    if (ctrl_run !== 1'b1 || lms_mu !== 5'd11 || xt_mu !== 5'd3 || rx_offset !== 10'd543) $error("register outputs do not follow the writes");

    // refused writes and unmapped addresses
    write_register(16'h0007, 32'd544, 2'd1);
    read_register(16'h0007, 2'd0, 32'd543);
    write_register(16'h0000, 32'h0000_0001, 2'd1);
    write_register(16'h0009, 32'h0000_0010, 2'd1);
    read_register(16'h0009, 2'd0, 32'd24);
    read_register(16'h000D, 2'd1, 32'd0);
    read_register(16'h1400, 2'd1, 32'd0);
    read_register(16'hFF02, 2'd1, 32'd0);

    // release number, read only
    read_register(16'hFF01, 2'd0, 32'h21);
    write_register(16'hFF01, 32'h0000_0012, 2'd1);
    read_register(16'hFF01, 2'd0, 32'h21);
    write_register(16'h2200, 32'h1, 2'd1);

    // sticky status
    @(negedge clk) flag_err = 1'b1;
    @(negedge clk) flag_err = 1'b0;
    @(negedge clk) rx_overflow = 1'b1;
    @(negedge clk) rx_overflow = 1'b0;
    drive_bit(1'b0, 1'b0, 1'b0, 1'b0);
    read_register(16'h0002, 2'd0, 32'h0000_0005);
    write_register(16'h0002, 32'h0000_0001, 2'd0);
    read_register(16'h0002, 2'd0, 32'h0000_0004);
    write_register(16'h0002, 32'h0000_0007, 2'd0);
    read_register(16'h0002, 2'd0, 32'h0000_0000);

    // tables within the reply time
    set_owner_delay(40);
    write_register(16'h1005, 32'hCAFE_0001, 2'd0);
    write_register(16'h2107, 32'h0123_0004, 2'd0);
    write_register(16'h33FF, 32'h7FFF_8001, 2'd0);
    read_register(16'h1005, 2'd0, 32'hCAFE_0001);
    read_register(16'h2107, 2'd0, 32'h0123_0004);
    read_register(16'h33FF, 2'd0, 32'h7FFF_8001);

    // busy: the owner answers after the frame has left
    set_owner_delay(800);
    writes_before = table_writes;
    write_register(16'h1010, 32'h5555_AAAA, 2'd2);
    read_register(16'h0001, 2'd2, 32'd0);
    send_gap(64);
    if (table_writes != writes_before + 1) $error("a busy write did not take effect");
    set_owner_delay(4);
    read_register(16'h1010, 2'd0, 32'h5555_AAAA);
    set_owner_delay(800);
    read_register(16'h1010, 2'd2, 32'd0);
    send_gap(64);
    set_owner_delay(4);
    read_register(16'h0001, 2'd0, 32'h0000_0007);

    // clk-domain reset from the ring, then an access in the first frame after it ends
    write_register(16'hFF00, 32'h0000_0001, 2'd0);
    read_register(16'h0001, 2'd1, 32'd0);
    if (clk_rst_n !== 1'b0 || ctrl_run !== 1'b0) $error("the clk domain is not in reset");
    read_register(16'hFF00, 2'd0, 32'd1);
    write_register(16'hFF00, 32'h0000_0000, 2'd0);
    read_register(16'h0001, 2'd0, 32'd0);
    read_register(16'h0005, 2'd0, 32'h0000_01FF);
    read_register(16'h0007, 2'd0, 32'd0);

    // clk reset while the handshake waits for a slow owner
    set_owner_delay(5000);
    write_register(16'h1011, 32'h0000_0001, 2'd2);
    set_owner_delay(4);
    write_register(16'hFF00, 32'h0000_0001, 2'd0);
    send_gap(10);
    if (u_ring_port.handshake_state != 2'd0) $error("the handshake did not give up on the clk reset");
    write_register(16'hFF00, 32'h0000_0000, 2'd0);
    read_register(16'h0000, 2'd0, 32'h0000_5D7A);

    // hclk-domain reset bit
    write_register(16'hFF00, 32'h0000_0002, 2'd0);
    read_register(16'hFF00, 2'd0, 32'd2);
    read_register(16'h0000, 2'd0, 32'h0000_5D7A);
    write_register(16'hFF00, 32'h0000_0000, 2'd0);

    send_gap(200);
    if (checked_bits < 4000) $error("only %0d output bits were checked", checked_bits);
    if (errors == 0) $display("checked %0d ring output bits", checked_bits);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #3ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
