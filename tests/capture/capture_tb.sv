`timescale 1ns/1ps

module capture_tb;

  localparam real PERIOD_NS = 40.0;
  localparam real HIGH_NS = 20.0;
  localparam real INPUT_DELAY_NS = 10.0;
  localparam real SAMPLE_NS = 35.0;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_PATTERNS = 1024;
  localparam int MAX_CYCLES = 1 << 20;
  localparam logic [2:0] ALL_CLOCKS = 3'b111;   // {rck, hclk, clk}

  // PADS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rck = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [13:0] adc_data = '0;
  logic adc_mode = 1'b0;
  logic [7:0] host_tx_data = '0;
  logic host_tx_valid = 1'b0;
  logic host_rx_ready = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_in_frame = 1'b0;
  wire [7:0] host_rx_data;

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
    .host_rx_data   (host_rx_data),
    .host_rx_valid  (),
    .host_rx_ready  (host_rx_ready),
    .rck            (rck),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (),
    .ring_out_frame ()
  );

  // PATTERNS
  int patterns;
  int shift_cycles;
  logic [2:0] extra_clocks;
  logic [7:0] scan_in [MAX_CYCLES];
  logic [28:0] control [MAX_PATTERNS];   // clock, host_tx_data, adc_data, adc_mode, host_tx_valid, host_rx_ready, ring_in_data, ring_in_frame
  int response;

  // +extra_pulse=hclk or rck adds that clock to every capture on clk, which breaks the protocol on purpose.
  function automatic logic [2:0] capture_clocks(int pattern);
    logic [2:0] clocks = 3'b001 << control[pattern][28:27];
    if (clocks == 3'b001)
      clocks |= extra_clocks;
    return clocks;
  endfunction

  function automatic string clock_names(logic [2:0] clocks);
    string names = "";
    if (clocks[0]) names = "clk";
    if (clocks[1]) names = names == "" ? "hclk" : {names, "+hclk"};
    if (clocks[2]) names = names == "" ? "rck" : {names, "+rck"};
    return names;
  endfunction

  // TESTER CYCLE
  // A cycle opens with a rising edge on the given clocks and returns at the input point. The rest of it
  // drops the clocks and returns at the sample point, then at the next edge.
  task automatic open_cycle(logic [2:0] clocks);
    {rck, hclk, clk} = clocks;
    #(INPUT_DELAY_NS);
  endtask

  task automatic wait_sample();
    #(HIGH_NS - INPUT_DELAY_NS);
    {rck, hclk, clk} = 3'b000;
    #(SAMPLE_NS - HIGH_NS);
  endtask

  task automatic close_cycle();
    #(PERIOD_NS - SAMPLE_NS);
  endtask

  initial begin
    logic [2:0] next_clocks;
    string path;
    string clock_name;

    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS
        || !$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles < 1
        || (patterns + 1) * shift_cycles > MAX_CYCLES) begin
      $display("ERROR: +patterns and +shift_cycles must be given and fit the bench");
      $finish;
    end
    extra_clocks = 3'b000;
    if ($value$plusargs("extra_pulse=%s", clock_name)) begin
      if (clock_name == "hclk")
        extra_clocks = 3'b010;
      else if (clock_name == "rck")
        extra_clocks = 3'b100;
      else begin
        $display("ERROR: +extra_pulse=%s is neither hclk nor rck", clock_name);
        $finish;
      end
    end
    if (!$value$plusargs("scan_in=%s", path)) begin
      $display("ERROR: no +scan_in");
      $finish;
    end
    $readmemb(path, scan_in, 0, (patterns + 1) * shift_cycles - 1);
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

    // RESET
    // Both test pins are high from the start, and rst_n rises 10 ns after the fourth shift edge.
    #(PERIOD_NS);
    repeat (RESET_CYCLES - 1) begin
      open_cycle(ALL_CLOCKS);
      wait_sample();
      close_cycle();
    end
    open_cycle(ALL_CLOCKS);
    rst_n = 1'b1;
    wait_sample();
    close_cycle();

    // LOAD, CAPTURE, UNLOAD
    // The first cycle of each load opens with the capture edge of the pattern before, so the sample taken
    // in load cycle i of pattern p + 1 is the response of pattern p from that chain's flop (length - 1 - i).
    next_clocks = ALL_CLOCKS;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        open_cycle(next_clocks);
        scan_en = 1'b1;
        if (cycle == 0 && pattern < patterns)
          {adc_data, adc_mode, host_tx_valid, host_rx_ready, ring_in_data, ring_in_frame} = control[pattern][18:0];
        host_tx_data = scan_in[pattern * shift_cycles + cycle];
        wait_sample();
        if (pattern > 0)
          $fdisplay(response, "unload %0d %0d %b", pattern - 1, cycle, host_rx_data);
        close_cycle();
        next_clocks = ALL_CLOCKS;
      end
      if (pattern == patterns)
        break;

      open_cycle(ALL_CLOCKS);
      scan_en = 1'b0;
      host_tx_data = control[pattern][26:19];
      wait_sample();
      $fdisplay(response, "loaded %0d %b", pattern, host_rx_data);
      close_cycle();
      next_clocks = capture_clocks(pattern);
      $fdisplay(response, "capture %0d %s", pattern, clock_names(next_clocks));
    end

    $fdisplay(response, "end %0d", patterns);
    $fclose(response);
    $display("capture bench: %0d patterns, %0d shift cycles a load, %0d tester cycles", patterns, shift_cycles,
             RESET_CYCLES + patterns + (patterns + 1) * shift_cycles);
    if (bist_enable_faults() > 0)
      $error("capture bench: a BIST enable was high with test_mode high");
    else
      $display("capture bench: no BIST enable high at any of the 12 memories");
    $finish;
  end

  // BIST ENABLES
  // test_mode holds every macro on its functional pins, so no BIST enable of the bench's memory models may be
  // high at any clock edge of the run, and all twelve models must be present to see it.
  function automatic int bist_enable_faults();
    int faults;
    faults = 0;
    for (int memory = 0; memory < memtest_pkg::MEMORIES; memory++) begin
      if (memtest_pkg::models_seen[memory] == 0) begin
        $display("ERROR: no memory model answered for memory %0d", memory);
        faults++;
      end
      for (int port = 0; port < memtest_pkg::PORTS; port++)
        if (memtest_pkg::enable_rise_ns[memory][port] != 0.0) begin
          $display("ERROR: BIST enable of memory %0d port %0d high at %0.1f ns with test_mode high", memory, port,
                   memtest_pkg::enable_rise_ns[memory][port]);
          faults++;
        end
    end
    return faults;
  endfunction

endmodule
