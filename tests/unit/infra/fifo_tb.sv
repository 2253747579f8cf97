// Unit testbench for the host port FIFOs under traffic and under a reset of either side.
`timescale 1ns / 1ps

module fifo_tb;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rck = 1'b0;
  logic rst_n = 1'b1;

  always #4.3475 clk = ~clk;
  always #20 hclk = ~hclk;
  always #50 rck = ~rck;

  // DUT
  logic       clk_reset_request = 1'b0;
  logic       hclk_reset_request = 1'b0;
  logic       clk_rst_n;
  logic       fifo_clk_rst_n;
  logic       hclk_rst_n;
  logic       rck_rst_n;
  logic       clk_ready;
  logic [4:0] div_count;
  logic       conv_phase;
  logic       conv_clk;
  logic [7:0] host_tx_data = 8'd0;
  logic       host_tx_valid = 1'b0;
  logic       host_tx_ready;
  logic [7:0] host_rx_data;
  logic       host_rx_valid;
  logic       host_rx_ready = 1'b0;
  logic       tx_fifo_empty;
  logic [7:0] tx_fifo_rdata;
  logic       tx_fifo_pop = 1'b0;
  logic       rx_fifo_full;
  logic [7:0] rx_fifo_wdata = 8'd0;
  logic       rx_fifo_push = 1'b0;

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

  host_port u_host_port (
    .scan_en        (1'b0),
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

  // SCOREBOARDS
  // A reset of either side empties both FIFOs, so the expected contents are
  // dropped when the clk-side FIFO reset asserts.
  logic [7:0] tx_expected [$];
  logic [7:0] rx_expected [$];
  int         errors = 0;
  logic       checks_on = 1'b0;              // set once reset has reached every flop
  int         tx_accepted = 0;
  int         tx_delivered = 0;
  int         rx_accepted = 0;
  int         rx_delivered = 0;
  logic [7:0] tx_next = 8'd0;
  logic [7:0] rx_next = 8'd128;

  always @(negedge fifo_clk_rst_n) begin
    tx_expected.delete();
    rx_expected.delete();
  end

  always @(posedge hclk) begin
    if (host_tx_valid && host_tx_ready) begin
      tx_expected.push_back(host_tx_data);
      tx_accepted++;
    end
    if (host_rx_valid && host_rx_ready) begin
      if (rx_expected.size() == 0) begin
        errors++;
        $error("host received %h from an empty FIFO", host_rx_data);
      end else begin
        if (host_rx_data !== rx_expected[0]) begin
          errors++;
          $error("host received %h, expected %h", host_rx_data, rx_expected[0]);
        end
        void'(rx_expected.pop_front());
      end
      rx_delivered++;
    end
    if (checks_on && (!hclk_rst_n || !clk_rst_n)) begin
      if (host_tx_ready !== 1'b0 || host_rx_valid !== 1'b0) begin
        errors++;
        $error("the host port offers a transfer while a domain behind it is in reset");
      end
    end
  end

  always @(posedge clk) begin
    if (tx_fifo_pop && !tx_fifo_empty) begin
      if (tx_expected.size() == 0) begin
        errors++;
        $error("core popped %h from an empty FIFO", tx_fifo_rdata);
      end else begin
        if (tx_fifo_rdata !== tx_expected[0]) begin
          errors++;
          $error("core popped %h, expected %h", tx_fifo_rdata, tx_expected[0]);
        end
        void'(tx_expected.pop_front());
      end
      tx_delivered++;
    end
    if (rx_fifo_push && !rx_fifo_full) begin
      rx_expected.push_back(rx_fifo_wdata);
      rx_accepted++;
    end
    if (checks_on && !fifo_clk_rst_n && (tx_fifo_empty !== 1'b1 || rx_fifo_full !== 1'b1)) begin
      errors++;
      $error("the core side offers a transfer while the FIFO is in reset");
    end
  end

  // TRAFFIC
  int host_write_percent = 0;
  int host_read_percent = 0;
  int core_pop_percent = 0;
  int core_push_percent = 0;

  always @(negedge hclk) begin
    if (!host_tx_valid || host_tx_ready) begin
      host_tx_valid = ($urandom % 100) < host_write_percent;
      if (host_tx_valid) begin
        host_tx_data = tx_next;
        tx_next      = tx_next + 8'd1;
      end
    end
    host_rx_ready = ($urandom % 100) < host_read_percent;
  end

  always @(negedge clk) begin
    tx_fifo_pop = ($urandom % 100) < core_pop_percent;
    if (!rx_fifo_push || !rx_fifo_full) begin
      rx_fifo_push = ($urandom % 100) < core_push_percent;
      if (rx_fifo_push) begin
        rx_fifo_wdata = rx_next;
        rx_next       = rx_next + 8'd1;
      end
    end
  end

  task automatic set_traffic(input int host_write, input int host_read, input int core_pop, input int core_push);
    host_write_percent = host_write;
    host_read_percent  = host_read;
    core_pop_percent   = core_pop;
    core_push_percent  = core_push;
  endtask

  task automatic expect_level(input logic value, input logic expected, input string name);
    if (value !== expected) begin
      errors++;
      $error("%s is %b, expected %b", name, value, expected);
    end
  endtask

  // Holds one ring reset bit for a while, as a ring write would, and checks
  // that both FIFOs come back empty.
  task automatic pulse_reset(input bit clk_side);
    @(negedge rck);
    if (clk_side) clk_reset_request = 1'b1;
    else hclk_reset_request = 1'b1;
    repeat (5) @(negedge rck);
    expect_level(host_tx_ready, 1'b0, "host_tx_ready in reset");
    expect_level(host_rx_valid, 1'b0, "host_rx_valid in reset");
    expect_level(tx_fifo_empty, 1'b1, "tx_fifo_empty in reset");
    clk_reset_request  = 1'b0;
    hclk_reset_request = 1'b0;
    wait (hclk_rst_n && fifo_clk_rst_n);
    @(posedge clk);
    #1;
    expect_level(tx_fifo_empty, 1'b1, "tx_fifo_empty after reset");
    expect_level(host_rx_valid, 1'b0, "host_rx_valid after reset");
  endtask

  // TESTS
  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge rck);
    checks_on = 1'b1;
    rst_n = 1'b1;
    wait (hclk_rst_n && fifo_clk_rst_n);
    repeat (4) @(posedge hclk);

    // fill to full on both sides, then drain
    set_traffic(100, 0, 0, 100);
    repeat (40) @(posedge hclk);
    expect_level(host_tx_ready, 1'b0, "host_tx_ready when full");
    expect_level(rx_fifo_full, 1'b1, "rx_fifo_full when full");
    if (tx_accepted != 16 || rx_accepted != 16) begin
      errors++;
      $error("FIFOs took %0d and %0d entries, expected 16 each", tx_accepted, rx_accepted);
    end
    set_traffic(0, 100, 100, 0);
    repeat (40) @(posedge hclk);
    expect_level(tx_fifo_empty, 1'b1, "tx_fifo_empty when drained");
    expect_level(host_rx_valid, 1'b0, "host_rx_valid when drained");
    if (tx_delivered != 16 || rx_delivered != 16) begin
      errors++;
      $error("FIFOs gave %0d and %0d entries, expected 16 each", tx_delivered, rx_delivered);
    end

    // random traffic
    set_traffic(70, 60, 10, 8);
    repeat (2000) @(posedge hclk);

    // clk-only reset in mid-traffic, writers kept busy so the first cycle after reset transfers
    set_traffic(100, 0, 0, 100);
    repeat (30) @(posedge hclk);
    pulse_reset(1'b1);
    set_traffic(70, 60, 10, 8);
    repeat (500) @(posedge hclk);

    // hclk-only reset in mid-traffic
    set_traffic(100, 0, 0, 100);
    repeat (30) @(posedge hclk);
    pulse_reset(1'b0);
    set_traffic(70, 60, 10, 8);
    repeat (500) @(posedge hclk);

    // resets while partly full and moving
    for (int round = 0; round < 6; round++) begin
      set_traffic(50, 50, 8, 8);
      repeat (20 + $urandom % 50) @(posedge hclk);
      pulse_reset(round[0]);
    end

    // drain
    set_traffic(0, 100, 100, 0);
    repeat (100) @(posedge hclk);
    expect_level(tx_fifo_empty, 1'b1, "tx_fifo_empty at the end");
    expect_level(host_rx_valid, 1'b0, "host_rx_valid at the end");
    if (tx_expected.size() != 0 || rx_expected.size() != 0) begin
      errors++;
      $error("entries left over: %0d transmit, %0d receive", tx_expected.size(), rx_expected.size());
    end
    if (tx_delivered < 500 || rx_delivered < 500) begin
      errors++;
      $error("too little traffic: %0d transmit, %0d receive", tx_delivered, rx_delivered);
    end

    $display("transmit %0d accepted %0d delivered, receive %0d accepted %0d delivered", tx_accepted, tx_delivered, rx_accepted, rx_delivered);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
