`timescale 1ns/1ps

module reference_tb;

  localparam real SETTLE_NS = 10.0;
  localparam real HIGH_NS = 20.0;
  localparam int MAX_PATTERNS = 1024;

  // PADS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rck = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [13:0] adc_data = '0;
  logic adc_mode = 1'b0;
  logic [7:0] host_tx_data = '0;
  logic host_tx_valid = 1'b0;
  logic host_rx_ready = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_in_frame = 1'b0;

  sourwood dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .adc_data       (adc_data),
    .adc_mode       (adc_mode),
    .dac_data       (),
    .dac_mode       (),
    .conv_clk       (),
    .hclk           (hclk),
    .host_tx_data   (host_tx_data),
    .host_tx_valid  (host_tx_valid),
    .host_tx_ready  (),
    .host_rx_data   (),
    .host_rx_valid  (),
    .host_rx_ready  (host_rx_ready),
    .rck            (rck),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (),
    .ring_out_frame ()
  );

  // Written for each run from the chains: REGISTERS and the tasks that load and read them by name.
  `include "reference_registers.svh"

  // PATTERNS
  int patterns;
  logic [REGISTERS-1:0] state [MAX_PATTERNS];
  logic [28:0] control [MAX_PATTERNS];   // clock, host_tx_data, adc_data, adc_mode, host_tx_valid, host_rx_ready, ring_in_data, ring_in_frame
  int response;

  // ONE CLOCK A PATTERN
  // The registers are loaded with all clocks low, so the clock gates settle on the loaded state before the
  // one pulse. Every register is read back, also those of the clocks that stayed low.
  initial begin
    logic [REGISTERS-1:0] next_state;
    logic [1:0] clock;
    string path;

    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS) begin
      $display("ERROR: +patterns must be given and fit the bench");
      $finish;
    end
    if (!$value$plusargs("state=%s", path)) begin
      $display("ERROR: no +state");
      $finish;
    end
    $readmemb(path, state, 0, patterns - 1);
    if (!$value$plusargs("control=%s", path)) begin
      $display("ERROR: no +control");
      $finish;
    end
    $readmemb(path, control, 0, patterns - 1);
    if (!$value$plusargs("response=%s", path)) begin
      $display("ERROR: no +response");
      $finish;
    end
    response = $fopen(path, "w");
    if (response == 0) begin
      $display("ERROR: cannot write %s", path);
      $finish;
    end

    for (int pattern = 0; pattern < patterns; pattern++) begin
      #(SETTLE_NS);
      {clock, host_tx_data, adc_data, adc_mode, host_tx_valid, host_rx_ready, ring_in_data, ring_in_frame}
          = control[pattern];
      load_registers(state[pattern]);
      #(SETTLE_NS);
      case (clock)
        2'd0: clk = 1'b1;
        2'd1: hclk = 1'b1;
        2'd2: rck = 1'b1;
        default: begin
          $display("ERROR: pattern %0d has clock %0d", pattern, clock);
          $finish;
        end
      endcase
      #(HIGH_NS);
      {rck, hclk, clk} = 3'b000;
      #(SETTLE_NS);
      read_registers(next_state);
      $fdisplay(response, "next %0d %b", pattern, next_state);
    end

    $fdisplay(response, "end %0d", patterns);
    $fclose(response);
    $display("reference bench: %0d patterns, %0d registers", patterns, REGISTERS);
    $finish;
  end

endmodule
