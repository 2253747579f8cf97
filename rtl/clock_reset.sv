// Reset synchronizers for every clock domain and the clk/24 converter clock divider.
module clock_reset (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rck,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clk_reset_request,   // ring RESET bit 0, rck domain
  input  logic       hclk_reset_request,  // ring RESET bit 1, rck domain
  output logic       clk_rst_n,
  output logic       fifo_clk_rst_n,      // clk side of the host FIFOs
  output logic       hclk_rst_n,
  output logic       rck_rst_n,
  output logic       clk_ready,           // clk domain out of reset, rck domain
  output logic [4:0] div_count,
  output logic       conv_phase,
  output logic       conv_clk
);

  // RESET SOURCES
  // The request bits come straight from rck flops, so they can assert the
  // clk and hclk resets asynchronously without a glitch. A reset of either
  // side of the host FIFOs resets both sides, so that both pointers restart
  // at zero together.
  logic clk_source_n;
  logic fifo_source_n;

  logic clk_request_n;
  logic fifo_request_n;

  assign clk_request_n  = rst_n & ~clk_reset_request;
  assign fifo_request_n = rst_n & ~clk_reset_request & ~hclk_reset_request;

  reset_bypass u_clk_source_bypass (
    .functional_n (clk_request_n),
    .pad_n          (rst_n),
    .test_mode      (test_mode),
    .reset_n        (clk_source_n)
  );

  reset_bypass u_fifo_source_bypass (
    .functional_n (fifo_request_n),
    .pad_n          (rst_n),
    .test_mode      (test_mode),
    .reset_n        (fifo_source_n)
  );

  // CLK DOMAIN
  logic clk_sync_n;
  logic fifo_clk_sync_n;

  sync_2ff u_clk_reset_sync (
    .clk   (clk),
    .rst_n (clk_source_n),
    .d     (1'b1),
    .q     (clk_sync_n)
  );

  sync_2ff u_fifo_clk_reset_sync (
    .clk   (clk),
    .rst_n (fifo_source_n),
    .d     (1'b1),
    .q     (fifo_clk_sync_n)
  );

  // HCLK DOMAIN
  // The hclk domain is also held until the clk domain has left reset, so
  // host_tx_ready and host_rx_valid stay low for the whole of a clk reset.
  logic hclk_source_n;
  logic hclk_request_n;
  logic hclk_sync_n;

  assign hclk_request_n = fifo_source_n & clk_sync_n;

  reset_bypass u_hclk_source_bypass (
    .functional_n (hclk_request_n),
    .pad_n          (rst_n),
    .test_mode      (test_mode),
    .reset_n        (hclk_source_n)
  );

  sync_2ff u_hclk_reset_sync (
    .clk   (hclk),
    .rst_n (hclk_source_n),
    .d     (1'b1),
    .q     (hclk_sync_n)
  );

  // RCK DOMAIN
  logic rck_sync_n;

  sync_2ff u_rck_reset_sync (
    .clk   (rck),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rck_sync_n)
  );

  // TEST BYPASS
  // In test mode every domain reset follows the rst_n pad, so the tester
  // controls the resets of the scan flops directly.
  reset_bypass u_clk_bypass (
    .functional_n (clk_sync_n),
    .pad_n          (rst_n),
    .test_mode      (test_mode),
    .reset_n        (clk_rst_n)
  );

  reset_bypass u_fifo_clk_bypass (
    .functional_n (fifo_clk_sync_n),
    .pad_n          (rst_n),
    .test_mode      (test_mode),
    .reset_n        (fifo_clk_rst_n)
  );

  reset_bypass u_hclk_bypass (
    .functional_n (hclk_sync_n),
    .pad_n          (rst_n),
    .test_mode      (test_mode),
    .reset_n        (hclk_rst_n)
  );

  reset_bypass u_rck_bypass (
    .functional_n (rck_sync_n),
    .pad_n          (rst_n),
    .test_mode      (test_mode),
    .reset_n        (rck_rst_n)
  );

  // CLK RESET STATE FOR THE RING
  sync_2ff u_clk_ready_sync (
    .clk   (rck),
    .rst_n (rck_rst_n),
    .d     (clk_sync_n),
    .q     (clk_ready)
  );

  // CONVERTER CLOCK DIVIDER
  // Reset by rst_n alone, so a clk-only reset neither cuts a conv_clk pulse
  // nor moves the slot phase. The count resets to its last value, so the
  // first edge after reset starts a conv_clk period at count 0.
  logic div_sync_n;
  logic div_rst_n;

  sync_2ff u_div_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (div_sync_n)
  );

  reset_bypass u_div_bypass (
    .functional_n (div_sync_n),
    .pad_n          (rst_n),
    .test_mode      (test_mode),
    .reset_n        (div_rst_n)
  );

  always_ff @(posedge clk or negedge div_rst_n) begin
    if (!div_rst_n) begin
      div_count  <= 5'd23;
      conv_phase <= 1'b1;
      conv_clk   <= 1'b0;
    end else if (div_count == 5'd23) begin
      div_count  <= 5'd0;
      conv_phase <= ~conv_phase;
      conv_clk   <= 1'b1;
    end else begin
      div_count <= div_count + 5'd1;
      if (div_count == 5'd11) conv_clk <= 1'b0;
    end
  end

endmodule
