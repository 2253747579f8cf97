// Unit testbench for the domain resets, their test bypass and the converter clock divider.
`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_PERIOD = 8.695;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rck = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #20 hclk = ~hclk;
  always #50 rck = ~rck;

  // DUT
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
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

  int errors = 0;

  task automatic expect_level(input logic value, input logic expected, input string name);
    if (value !== expected) begin
      errors++;
      $error("%s is %b, expected %b", name, value, expected);
    end
  endtask

  // DIVIDER CHECKS
  // Once the divider has left reset, conv_clk must rise every 24 clk cycles
  // and stay high for 12, whatever the other resets do.
  logic divider_running = 1'b0;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  int      conv_periods = 0;
  logic [5:0] previous_slot = 6'd0;

  always @(posedge conv_clk) begin
    if (divider_running && last_rise > 0.0) begin
      if ($realtime - last_rise < 24 * CLK_PERIOD - 0.1 || $realtime - last_rise > 24 * CLK_PERIOD + 0.1) begin
        errors++;
        $error("conv_clk period %0.3f ns", $realtime - last_rise);
      end
      conv_periods++;
    end
    last_rise = $realtime;
  end

  always @(negedge conv_clk) begin
    if (divider_running && last_rise > 0.0) begin
      if ($realtime - last_rise < 12 * CLK_PERIOD - 0.1 || $realtime - last_rise > 12 * CLK_PERIOD + 0.1) begin
        errors++;
        $error("conv_clk high for %0.3f ns", $realtime - last_rise);
      end
    end
    last_fall = $realtime;
  end

  always @(negedge clk) begin
    if (divider_running) begin
      if (conv_clk !== (div_count < 5'd12)) begin
        errors++;
        $error("conv_clk %b at divider count %0d", conv_clk, div_count);
      end
      if ({conv_phase, div_count} != 6'd0 && 6'(conv_phase * 24 + div_count) != 6'(previous_slot + 6'd1)) begin
        errors++;
        $error("slot count jumped from %0d to %0d", previous_slot, conv_phase * 24 + div_count);
      end
      previous_slot = 6'(conv_phase * 24 + div_count);
    end
  end

  // Counts clk edges from a request falling to the domain reset rising.
  task automatic measure_release(input bit clk_side, output int edges);
    edges = 0;
    @(negedge clk);
    if (clk_side) clk_reset_request = 1'b0;
    else hclk_reset_request = 1'b0;
    while (!(clk_side ? clk_rst_n : hclk_rst_n)) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
  endtask

  // TESTS
  initial begin
    int edges;

    #1 rst_n = 1'b0;
    #1;
    expect_level(clk_rst_n, 1'b0, "clk_rst_n in power-on reset");
    expect_level(hclk_rst_n, 1'b0, "hclk_rst_n in power-on reset");
    expect_level(rck_rst_n, 1'b0, "rck_rst_n in power-on reset");
    expect_level(fifo_clk_rst_n, 1'b0, "fifo_clk_rst_n in power-on reset");
    repeat (3) @(negedge rck);
    rst_n = 1'b1;
    repeat (3) @(posedge rck);
    #1;
    expect_level(clk_rst_n, 1'b1, "clk_rst_n after power-on reset");
    expect_level(hclk_rst_n, 1'b1, "hclk_rst_n after power-on reset");
    expect_level(rck_rst_n, 1'b1, "rck_rst_n after power-on reset");
    expect_level(fifo_clk_rst_n, 1'b1, "fifo_clk_rst_n after power-on reset");
    @(posedge conv_clk);
    @(negedge clk);
    divider_running = 1'b1;

    // clk-only reset: asynchronous assertion, release on the second clk edge
    repeat (7) @(negedge clk);
    #1 clk_reset_request = 1'b1;
    #0.5;
    expect_level(clk_rst_n, 1'b0, "clk_rst_n right after the request");
    expect_level(fifo_clk_rst_n, 1'b0, "fifo_clk_rst_n on a clk reset");
    expect_level(hclk_rst_n, 1'b0, "hclk_rst_n on a clk reset");
    expect_level(rck_rst_n, 1'b1, "rck_rst_n on a clk reset");
    repeat (100) @(posedge clk);
    measure_release(1'b1, edges);
    if (edges != 2) begin
      errors++;
      $error("clk reset released after %0d clk edges, expected 2", edges);
    end
    expect_level(hclk_rst_n, 1'b0, "hclk_rst_n just after the clk domain leaves reset");
    repeat (3) @(posedge hclk);
    #1;
    expect_level(hclk_rst_n, 1'b1, "hclk_rst_n after the clk reset");

    // hclk-only reset leaves the clk domain running
    @(negedge rck);
    hclk_reset_request = 1'b1;
    #0.5;
    expect_level(hclk_rst_n, 1'b0, "hclk_rst_n right after the request");
    expect_level(fifo_clk_rst_n, 1'b0, "fifo_clk_rst_n on an hclk reset");
    expect_level(clk_rst_n, 1'b1, "clk_rst_n on an hclk reset");
    repeat (20) @(posedge hclk);
    @(negedge rck);
    hclk_reset_request = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    expect_level(hclk_rst_n, 1'b1, "hclk_rst_n after the hclk reset");
    expect_level(fifo_clk_rst_n, 1'b1, "fifo_clk_rst_n after the hclk reset");

    // clk resets at every divider phase keep conv_clk whole
    for (int offset = 0; offset < 48; offset += 5) begin
      repeat (offset + 3) @(negedge clk);
      #1 clk_reset_request = 1'b1;
      repeat (17) @(posedge clk);
      #1 clk_reset_request = 1'b0;
    end
    repeat (600) @(posedge clk);

    // test mode: every domain reset follows rst_n and ignores the ring bits
    test_mode = 1'b1;
    clk_reset_request  = 1'b1;
    hclk_reset_request = 1'b1;
    #1;
    expect_level(clk_rst_n, 1'b1, "clk_rst_n in test mode");
    expect_level(hclk_rst_n, 1'b1, "hclk_rst_n in test mode");
    expect_level(fifo_clk_rst_n, 1'b1, "fifo_clk_rst_n in test mode");
    divider_running = 1'b0;
    rst_n = 1'b0;
    #1;
    expect_level(clk_rst_n, 1'b0, "clk_rst_n follows rst_n in test mode");
    expect_level(hclk_rst_n, 1'b0, "hclk_rst_n follows rst_n in test mode");
    expect_level(rck_rst_n, 1'b0, "rck_rst_n follows rst_n in test mode");
    expect_level(fifo_clk_rst_n, 1'b0, "fifo_clk_rst_n follows rst_n in test mode");
    expect_level(conv_clk, 1'b0, "conv_clk in reset");
    #20 rst_n = 1'b1;
    #1;
    expect_level(clk_rst_n, 1'b1, "clk_rst_n leaves reset with rst_n in test mode");
    expect_level(rck_rst_n, 1'b1, "rck_rst_n leaves reset with rst_n in test mode");
    test_mode = 1'b0;
    clk_reset_request  = 1'b0;
    hclk_reset_request = 1'b0;
    repeat (60) @(posedge clk);

    if (conv_periods < 40) begin
      errors++;
      $error("only %0d conv_clk periods were checked", conv_periods);
    end
    $display("checked %0d conv_clk periods", conv_periods);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
