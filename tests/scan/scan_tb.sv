`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_DELAY_NS = 10.0;    // after the rising edge, inside the 18 ns budget
  localparam real SAMPLE_NS = 35.0;         // after the rising edge, past the 12 ns output delay
  localparam int RESET_CYCLES = 4;
  localparam int MARKER_BITS = 12;
  localparam int SECTION_BITS = 44;         // marker and 0011 run, then the same inverted
  localparam int MAX_CYCLES = 8192;
  localparam int REPORTED_MISSES = 4;

  // PADS
  logic test_clock;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] host_tx_data = '0;
  wire [7:0] host_rx_data;

  initial begin
    test_clock = 1'b0;
    forever #(PERIOD_NS / 2) test_clock = ~test_clock;
  end

  sourwood dut (
    .clk            (test_clock),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .adc_data       (14'd0),
    .adc_mode       (1'b0),
    .dac_data       (),
    .dac_mode       (),
    .conv_clk       (),
    .hclk           (test_clock),
    .host_tx_data   (host_tx_data),
    .host_tx_valid  (1'b0),
    .host_tx_ready  (),
    .host_rx_data   (host_rx_data),
    .host_rx_valid  (),
    .host_rx_ready  (1'b0),
    .rck            (test_clock),
    .ring_in_data   (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame ()
  );

  // STREAM
  // Every chain gets a 0011 background, then its own marker and a 0011 run, then both inverted, then the
  // background again. The background fills the chain before the marker and pushes the marker out after it.
  int chain_length [CHAINS];
  int fill_cycles;
  int total_cycles;
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    logic [3:0] index = 4'(chain);
    return {4'b1111, index, ~index};
  endfunction

  function automatic logic stream_bit(int chain, int cycle);
    int offset;
    logic value;
    if (cycle < fill_cycles || cycle >= fill_cycles + 2 * SECTION_BITS)
      return cycle % 4 >= 2;
    offset = (cycle - fill_cycles) % SECTION_BITS;
    if (offset < MARKER_BITS)
      value = marker(chain)[MARKER_BITS - 1 - offset];
    else
      value = offset % 4 >= 2;
    if (cycle - fill_cycles >= SECTION_BITS)
      value = ~value;
    return value;
  endfunction

  // Looks for the input chain and delay that explain the marker sections seen on one output.
  function automatic void find_source(int chain, output int source, output int delay);
    bit same;
    source = -1;
    delay = -1;
    for (int candidate = 0; candidate < CHAINS; candidate++) begin
      for (int shift = 1; shift <= fill_cycles; shift++) begin
        same = 1'b1;
        for (int bit_index = 0; bit_index < 2 * SECTION_BITS && same; bit_index++)
          same = observed[chain][fill_cycles + bit_index + shift] === stream_bit(candidate, fill_cycles + bit_index);
        if (same) begin
          source = candidate;
          delay = shift;
          return;
        end
      end
    end
  endfunction

  // SHIFT
  initial begin
    int longest;
    int failed_chains;
    int misses;
    int checked;
    int source;
    int delay;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $display("ERROR: no length for chain %0d (+chain_length%0d)", chain, chain);
        $display("BENCH FAIL");
        $finish;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    fill_cycles = (longest + 16 + 3) / 4 * 4;
    total_cycles = 2 * fill_cycles + 2 * SECTION_BITS;
    if (total_cycles > MAX_CYCLES) begin
      $display("ERROR: %0d shift cycles do not fit the bench (%0d)", total_cycles, MAX_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end

    // The tester holds rst_n low for a few test clocks with both test pins high, then keeps it high.
    repeat (RESET_CYCLES) @(posedge test_clock);
    #(INPUT_DELAY_NS);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        host_tx_data[chain] = stream_bit(chain, cycle);
      #(SAMPLE_NS - INPUT_DELAY_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = host_rx_data[chain];
      @(posedge test_clock);
      #(INPUT_DELAY_NS);
    end

    // CHECK
    // The bit sampled before edge t must be the one applied before edge t - length, from the first bit
    // that can have crossed the chain to the end of the run.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses = 0;
      checked = 0;
      for (int cycle = chain_length[chain]; cycle < total_cycles; cycle++) begin
        checked++;
        if (observed[chain][cycle] !== stream_bit(chain, cycle - chain_length[chain])) begin
          if (misses < REPORTED_MISSES)
            $display("ERROR: chain %0d cycle %0d: host_rx_data[%0d] is %b, expected %b", chain, cycle, chain,
                     observed[chain][cycle], stream_bit(chain, cycle - chain_length[chain]));
          misses++;
        end
      end
      find_source(chain, source, delay);
      if (source < 0)
        $display("chain %0d: %0d flops, no input stream seen on host_rx_data[%0d], %0d of %0d bits wrong",
                 chain, chain_length[chain], chain, misses, checked);
      else
        $display("chain %0d: %0d flops, stream of host_tx_data[%0d] out after %0d cycles, %0d of %0d bits wrong",
                 chain, chain_length[chain], source, delay, misses, checked);
      if (misses > 0 || source != chain || delay != chain_length[chain])
        failed_chains++;
    end
    $display("scan shift: %0d of %0d chains pass, %0d shift cycles of %0.0f ns", CHAINS - failed_chains, CHAINS,
             total_cycles, PERIOD_NS);
    if (bist_enable_faults() > 0)
      failed_chains++;
    else
      $display("scan shift: no BIST enable high at any of the 12 memories");
    if (failed_chains == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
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
