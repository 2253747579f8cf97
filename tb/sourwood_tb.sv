`timescale 1ns/1ps

module sourwood_tb;

  localparam int SYMBOL_CYCLES   = 26112;
  localparam int SLOT_CYCLES     = 48;
  localparam int SYMBOL_SLOTS    = 544;
  localparam int PAYLOAD_BYTES   = 6144;
  localparam int FAREND_SYMBOLS  = 6;
  localparam int FAREND_BYTES    = 144;
  localparam real ECHO_TRAINING     = 4.0;   // symbols with the far end silent
  localparam int XT_MU_TRAIN        = 9;
  localparam int XT_TOLERANCE       = 64;
  localparam int ECHO_TAPS_CHECKED  = 6;     // the path has 4 taps, the rest must stay near 0
  localparam int ECHO_TAP_TOLERANCE = 512;   // 1/64 of full scale in Q1.15
  localparam int LMS_MU_TRACK    = 14;      // step after training, small enough for 10-bit tones
  localparam int RX_OFFSET       = 3;       // matches the channel delay in slots
  localparam longint RING_DELAY  = 128;
  localparam longint SYMBOL_LIMIT = 26112;
  localparam int RESIDUAL_LIMIT  = 9;
  // The transmit job starts 8 cycles before word 0 of mode 0 goes out, so its deadline falls 4,992
  // cycles after that word. If the job start moves, the deadline run fails instead of missing the cycle.
  localparam longint DEADLINE_OFFSET = 4992;
  localparam longint DEADLINE_LEAD   = 35;    // release of the first byte before the deadline
  localparam int ID_VALUE        = 32'h5D7A;
  localparam int ECHO_TAPS_VALUE = 16;

  // The release under test is named by whatever runs the bench (the bench defines of design.json), so that
  // the bench stays the same across releases of one function.
`ifndef REVISION_MAJOR
  `define REVISION_MISSING
`endif
`ifndef REVISION_MINOR
  `define REVISION_MISSING
`endif
`ifdef REVISION_MISSING
  localparam int REVISION_VALUE  = -1;

  initial $fatal(1, "bench: REVISION_MAJOR and REVISION_MINOR are not defined, so the expected REVISION is unknown");
`else
  localparam int REVISION_VALUE  = (`REVISION_MAJOR << 4) | `REVISION_MINOR;
`endif

  // REGISTER MAP
  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CTRL      = 16'h0001;
  localparam logic [15:0] REG_STATUS    = 16'h0002;
  localparam logic [15:0] REG_LMS_MU    = 16'h0003;
  localparam logic [15:0] REG_XT_MU     = 16'h0004;
  localparam logic [15:0] REG_FFT_SCALE = 16'h0005;
  localparam logic [15:0] REG_IFFT_SCALE= 16'h0006;
  localparam logic [15:0] REG_RX_OFFSET = 16'h0007;
  localparam logic [15:0] REG_LAT_MAX   = 16'h0008;
  localparam logic [15:0] REG_ECHO_TAPS = 16'h0009;
  localparam logic [15:0] REG_MEMTEST_CTRL   = 16'h000A;
  localparam logic [15:0] REG_MEMTEST_STATUS = 16'h000B;
  localparam logic [15:0] REG_MEMTEST_FAIL   = 16'h000C;
  localparam logic [15:0] REG_RESET     = 16'hFF00;
  localparam logic [15:0] REG_REVISION  = 16'hFF01;   // [7:4] major, [3:0] minor release
  localparam logic [15:0] TAP_BASE      = 16'h1000;
  localparam logic [15:0] BIT_BASE      = 16'h2000;
  localparam logic [15:0] COEF_BASE     = 16'h3000;

  localparam logic [31:0] CTRL_RUN     = 32'h1;
  localparam logic [31:0] CTRL_LMS     = 32'h2;
  localparam logic [31:0] CTRL_XT      = 32'h4;
  localparam logic [31:0] CTRL_REALIGN = 32'h8;

  localparam logic [3:0] CMD_IDLE     = 4'd0;
  localparam logic [3:0] CMD_WRITE    = 4'd1;
  localparam logic [3:0] CMD_READ     = 4'd2;
  localparam logic [3:0] CMD_RESPONSE = 4'd3;

  localparam int CHANNEL_SILENT = 0;
  localparam int CHANNEL_LOOP   = 1;
  localparam int CHANNEL_ECHO   = 2;
  localparam int CHANNEL_NOISE  = 3;

  // RUN SELECTION
  string  test = "workload";
  logic   verbose = 1'b0;
  int     echo_taps = ECHO_TAPS_VALUE;
  real    limit_ms = 12.0;

  // CLOCKS
  real  clk_period_ns = 8.695;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rck = 1'b0;
  logic clk_enable = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      if (clk_enable || clk) clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever #20.0 hclk = ~hclk;
  end

  initial begin
    #11.7;
    forever #50.0 rck = ~rck;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [13:0] adc_data = '0;
  logic        adc_mode = 1'b0;
  logic [13:0] dac_data;
  logic        dac_mode;
  logic        conv_clk;
  logic [7:0]  host_tx_data = '0;
  logic        host_tx_valid = 1'b0;
  logic        host_tx_ready;
  logic [7:0]  host_rx_data;
  logic        host_rx_valid;
  logic        host_rx_ready = 1'b0;
  logic        ring_in_data = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        ring_out_data;
  logic        ring_out_frame;

  sourwood dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .adc_data       (adc_data),
    .adc_mode       (adc_mode),
    .dac_data       (dac_data),
    .dac_mode       (dac_mode),
    .conv_clk       (conv_clk),
    .hclk           (hclk),
    .host_tx_data   (host_tx_data),
    .host_tx_valid  (host_tx_valid),
    .host_tx_ready  (host_tx_ready),
    .host_rx_data   (host_rx_data),
    .host_rx_valid  (host_rx_valid),
    .host_rx_ready  (host_rx_ready),
    .rck            (rck),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // CASE FILES
  logic [7:0]  payload [0:PAYLOAD_BYTES-1];
  logic [7:0]  farend_payload [0:FAREND_BYTES-1];
  logic [13:0] farend [0:2*FAREND_SYMBOLS*SYMBOL_SLOTS-1];
  logic [13:0] workload_dac [0:2*SYMBOL_SLOTS-1];
  logic [15:0] echo_path [0:15];
  logic [47:0] ring_config [0:1023];

  initial begin
    $readmemh("tests/cases/payload.hex", payload);
    $readmemh("tests/cases/farend_payload.hex", farend_payload);
    $readmemh("tests/cases/farend.hex", farend);
    $readmemh("tests/cases/workload_dac.hex", workload_dac);
    $readmemh("tests/cases/echo_path.hex", echo_path);
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  // CYCLE COUNTS
  longint clk_cycle = 0;
  longint rck_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  task automatic wait_clk(input longint cycles);
    repeat (int'(cycles)) @(posedge clk);
  endtask

  task automatic wait_symbols(input real symbols);
    wait_clk(longint'(symbols * SYMBOL_CYCLES));
  endtask

  // CONVERTER PHASE TRACKING
  // conv_cycle is the slot cycle of the converter period that began at the last clk edge.
  logic conv_armed = 1'b0;      // conv_clk period and duty check
  logic dac_armed = 1'b0;       // DAC launch phase check
  logic conv_last = 1'b0;
  int   conv_cycle = 0;
  int   conv_run = 0;
  logic conv_locked = 1'b0;     // first rising edge seen
  logic conv_changed = 1'b0;    // first phase change seen
  longint period_count = 0;     // converter periods since the first rising edge
  logic period_mode = 1'b0;     // mode of the current converter period, from dac_mode
  logic [13:0] dac_last = '0;
  logic        dac_mode_last = 1'b0;
  logic        launch_seen = 1'b0;
  logic        mode0_parity = 1'b0;  // period_count parity that carries mode 0
  logic        farend_parity = 1'b0; // parity the far end sends as mode 0
  logic        farend_follow = 1'b1;

  always @(posedge clk) begin
    if (conv_clk !== conv_last) begin
      if (conv_armed && conv_changed)
        assert (conv_run == 12)
          else fail($sformatf("conv_clk phase lasted %0d clk cycles, expected 12", conv_run));
      conv_run <= 1;
      if (conv_armed) conv_changed <= 1'b1;
    end else begin
      conv_run <= conv_run + 1;
      if (conv_armed && conv_changed && conv_run >= 12)
        fail("conv_clk held past 12 clk cycles");
    end
    conv_last <= conv_clk;

    if (conv_clk === 1'b1 && conv_last === 1'b0) begin
      conv_cycle <= 1;
      period_count <= period_count + 1;
      if (conv_armed) conv_locked <= 1'b1;
      if (conv_armed && conv_locked && conv_cycle != 0)
        fail($sformatf("conv_clk rose after %0d cycles of its period", conv_cycle + 1));
    end else begin
      conv_cycle <= (conv_cycle == 23) ? 0 : conv_cycle + 1;
    end
  end

  // DAC LAUNCH PHASE
  // dac_data and dac_mode load at the edge that ends slot cycle 1, so a change is first seen in cycle 2.
  always @(posedge clk) begin
    if (dac_armed && launch_seen && (dac_data !== dac_last || dac_mode !== dac_mode_last))
      assert (conv_cycle == 2)
        else fail($sformatf("DAC output changed into slot cycle %0d, expected 2", conv_cycle));
    dac_last <= dac_data;
    dac_mode_last <= dac_mode;

    if (conv_cycle == 2 && conv_locked) begin
      if (dac_armed && launch_seen && dac_mode === period_mode)
        fail("dac_mode did not alternate between converter periods");
      period_mode <= dac_mode;
      launch_seen <= 1'b1;
      if (dac_mode == 1'b0) begin
        mode0_parity <= period_count[0];
        if (farend_follow) farend_parity <= period_count[0];
      end
      record_launch(dac_mode, dac_data);
    end
  end

  // TRANSMIT HISTORY AND SYMBOL BOUNDARIES
  logic [13:0] launch_word [2][1024];
  longint      launch_time [2][1024];
  int          launch_count [2] = '{0, 0};
  int          tx_base [2] = '{0, 0};
  logic        tx_known [2] = '{1'b0, 1'b0};
  int          symbols_seen [2] = '{0, 0};
  int          symbols_measured [2] = '{0, 0};
  longint      symbol_start [2] = '{0, 0};
  longint      symbol_worst = 0;
  logic        measure_symbols = 1'b0;
  logic        dac_zero_expected = 1'b0;
  logic        compare_model = 1'b0;
  int          model_checked [2] = '{0, 0};
  int          model_mismatches = 0;
  localparam int KEPT_SYMBOLS = 5;
  logic        keep_symbols = 1'b0;
  logic [13:0] kept_word [KEPT_SYMBOLS][SYMBOL_SLOTS];   // mode 0 symbols, in the order they end
  int          kept_count = 0;

  function automatic void record_launch(input logic mode, input logic [13:0] word);
    int index;
    int last;
    logic same;
    logic nonzero;
    longint start;
    index = launch_count[mode];
    launch_word[mode][index & 1023] = word;
    launch_time[mode][index & 1023] = clk_cycle;
    launch_count[mode] = index + 1;
    if (dac_zero_expected && word != 0)
      fail($sformatf("DAC word 0x%0h of mode %0d while run is clear", word, mode));
    if (index < SYMBOL_SLOTS - 1) return;

    // A transmit symbol ends where its last 32 words repeat the prefix 512 slots earlier.
    same = 1'b1;
    nonzero = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (launch_word[mode][(index - 31 + i) & 1023] != launch_word[mode][(index - 543 + i) & 1023]) same = 1'b0;
      if (launch_word[mode][(index - 31 + i) & 1023] != 0) nonzero = 1'b1;
    end
    if (!(same && nonzero)) return;

    start = launch_time[mode][(index - 543) & 1023];
    if (measure_symbols && symbols_seen[mode] > 0) begin
      symbols_measured[mode]++;
      if (start - symbol_start[mode] > symbol_worst) symbol_worst = start - symbol_start[mode];
    end
    symbols_seen[mode]++;
    symbol_start[mode] = start;
    tx_base[mode] = index + 1;
    tx_known[mode] = 1'b1;

    if (keep_symbols && mode == 1'b0 && kept_count < KEPT_SYMBOLS) begin
      for (int s = 0; s < SYMBOL_SLOTS; s++) kept_word[kept_count][s] = launch_word[0][(index - 543 + s) & 1023];
      kept_count++;
    end

    if (compare_model && model_checked[mode] == 0) begin
      model_checked[mode] = 1;
      for (int s = 0; s < SYMBOL_SLOTS; s++) begin
        last = (index - 543 + s) & 1023;
        if (launch_word[mode][last] != workload_dac[mode * SYMBOL_SLOTS + s]) begin
          model_mismatches++;
          if (model_mismatches <= 4)
            fail($sformatf("mode %0d DAC word %0d is 0x%0h, model gives 0x%0h", mode, s,
                           launch_word[mode][last], workload_dac[mode * SYMBOL_SLOTS + s]));
        end
      end
    end
  endfunction

  function automatic int tx_index(input logic mode);
    return (launch_count[mode] - 1 - tx_base[mode]) % SYMBOL_SLOTS;
  endfunction

  function automatic int newest(input logic mode, input int age);
    int index;
    index = launch_count[mode] - 1 - age;
    if (index < 0) return 0;
    return int'($signed(launch_word[mode][index & 1023]));
  endfunction

  // CONVERTER CHANNEL
  int   channel = CHANNEL_SILENT;
  logic flag_error_once = 1'b0;
  int   channel_delay = RX_OFFSET;
  int   farend_symbol [2] = '{-1, -1};
  logic farend_enable = 1'b0;
  longint farend_start = 0;
  logic adc_drive = 1'b0;

  function automatic logic [13:0] saturate14(input longint value);
    if (value > 8191) return 14'h1FFF;
    if (value < -8192) return 14'h2000;
    return value[13:0];
  endfunction

  function automatic logic [13:0] channel_word(input logic mode);
    longint sum;
    int rx_index;
    case (channel)
      CHANNEL_LOOP:  return launch_count[mode] > channel_delay ? 14'(newest(mode, channel_delay)) : 14'd0;
      CHANNEL_NOISE: return 14'($urandom);
      CHANNEL_ECHO: begin
        sum = 0;
        for (int source = 0; source < 2; source++)
          for (int k = 0; k < 4; k++)
            sum += longint'($signed(echo_path[4 * (2 * mode + source) + k])) * newest(source[0], k);
        sum = (sum + 16384) >>> 15;
        if (farend_enable && tx_known[mode]) begin
          rx_index = (tx_index(mode) - RX_OFFSET + SYMBOL_SLOTS) % SYMBOL_SLOTS;
          if (rx_index == 0) farend_symbol[mode]++;
          if (rx_index == 0 && farend_symbol[mode] == 0 && mode == 1'b0) farend_start = clk_cycle;
          if (farend_symbol[mode] >= 0 && farend_symbol[mode] < FAREND_SYMBOLS)
            sum += longint'($signed(farend[(mode * FAREND_SYMBOLS + farend_symbol[mode]) * SYMBOL_SLOTS + rx_index]));
        end
        return saturate14(sum);
      end
      default: return 14'd0;
    endcase
  endfunction

  // The word is valid only around the edge that starts slot cycle 16, so any other capture edge gets noise.
  always @(negedge clk) begin
    if (adc_drive && conv_locked && launch_seen) begin
      if (conv_cycle == 15) begin
        adc_data <= channel_word(period_mode);
        adc_mode <= period_count[0] ^ farend_parity ^ flag_error_once;
        flag_error_once <= 1'b0;
      end else if (conv_cycle == 16) begin
        adc_data <= 14'($urandom);
        adc_mode <= ~(period_count[0] ^ farend_parity);
      end
    end
  end

  // RING MASTER
  localparam int RING_SLOTS = 4096;
  logic [63:0] ring_queue [$];
  logic [63:0] ring_frame_sent [RING_SLOTS];
  longint      ring_time_sent [RING_SLOTS];
  real         ring_launch_ns [RING_SLOTS];
  logic        ring_optional [RING_SLOTS];
  logic [63:0] ring_frame_back [RING_SLOTS];
  logic        ring_back [RING_SLOTS];
  int          ring_posted = 0;
  int          ring_started = 0;
  int          ring_matched = 0;
  logic [63:0] ring_shift_out = '0;
  int          ring_bits_out = 0;
  logic [63:0] ring_shift_in = '0;
  int          ring_bits_in = 0;
  longint      ring_start_in = 0;
  logic        ring_armed = 1'b0;
  logic        next_optional = 1'b0;

  // The datasheet rule is left out from the posting of a write that sets RESET bit 0 to the answer of the
  // write that clears it, because that reset drops the BIST enables at once. The models read the rule's
  // state at rising edges, so it is set at falling edges: a rule check needs three armed edges in a row,
  // and the one after an rst_n fall is never armed.
  logic        clk_reset_posted = 1'b0;
  int          reset_release_id = -1;

  always @(negedge clk) memtest_pkg::rule_armed = !test_mode && rst_n && !clk_reset_posted;

  function automatic logic [63:0] ring_frame(input logic [3:0] cmd, input logic [3:0] hop,
                                             input logic [15:0] address, input logic [31:0] data);
    return {cmd, hop, 2'b00, 6'b0, address, data};
  endfunction

  always @(negedge rck) begin
    if (ring_bits_out == 0 && ring_queue.size() > 0) begin
      ring_shift_out = ring_queue.pop_front();
      ring_frame_sent[ring_started % RING_SLOTS] = ring_shift_out;
      ring_time_sent[ring_started % RING_SLOTS] = rck_cycle + 1;
      ring_launch_ns[ring_started % RING_SLOTS] = $realtime;
      ring_started++;
      ring_bits_out = 64;
    end
    if (ring_bits_out > 0) begin
      ring_in_frame <= (ring_bits_out == 64);
      ring_in_data <= ring_shift_out[63];
      ring_shift_out = ring_shift_out << 1;
      ring_bits_out--;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 1'b0;
    end
  end

  always @(posedge rck) begin
    rck_cycle = rck_cycle + 1;
    if (ring_armed && !rst_n && ring_out_frame === 1'b1) fail("ring_out_frame high while rst_n is low");
    if (ring_out_frame === 1'b1) begin
      if (ring_bits_in != 0) fail("ring frame strobe inside a frame");
      ring_shift_in = {63'b0, ring_out_data};
      ring_bits_in = 1;
      ring_start_in = rck_cycle;
    end else if (ring_bits_in > 0) begin
      ring_shift_in = {ring_shift_in[62:0], ring_out_data};
      ring_bits_in++;
    end
    if (ring_bits_in == 64) begin
      ring_bits_in = 0;
      ring_receive(ring_shift_in, ring_start_in);
    end
  end

  function automatic void ring_receive(input logic [63:0] frame, input longint start);
    int slot;
    logic [63:0] sent;
    logic [63:0] wanted;
    // A frame sent in the first cycle after rst_n rises may be dropped by the port.
    while (ring_matched < ring_started && ring_optional[ring_matched % RING_SLOTS]
           && start - ring_time_sent[ring_matched % RING_SLOTS] != RING_DELAY) begin
      ring_back[ring_matched % RING_SLOTS] = 1'b1;
      ring_frame_back[ring_matched % RING_SLOTS] = '0;
      ring_matched++;
    end
    if (ring_matched >= ring_started) begin
      fail($sformatf("ring frame 0x%016h came out with none in flight", frame));
      return;
    end
    slot = ring_matched % RING_SLOTS;
    sent = ring_frame_sent[slot];
    if (start - ring_time_sent[slot] != RING_DELAY)
      fail($sformatf("ring frame delayed %0d rck cycles, expected %0d", start - ring_time_sent[slot], RING_DELAY));
    if ((sent[63:60] == CMD_WRITE || sent[63:60] == CMD_READ) && sent[59:56] != 0) begin
      wanted = sent;
      wanted[59:56] = sent[59:56] - 1;
      if (frame != wanted) fail($sformatf("forwarded frame 0x%016h, expected 0x%016h", frame, wanted));
    end else if (sent[63:60] == CMD_WRITE || sent[63:60] == CMD_READ) begin
      if (frame[63:60] != CMD_RESPONSE || frame[59:56] != 0 || frame[53:48] != 0 || frame[47:32] != sent[47:32])
        fail($sformatf("response 0x%016h to frame 0x%016h", frame, sent));
      if (sent[63:60] == CMD_WRITE && frame[31:0] != sent[31:0])
        fail($sformatf("write response 0x%016h changed the data of 0x%016h", frame, sent));
      if (frame[55:54] == 2'd3) fail("ring status 3");
    end else if (frame != sent) begin
      fail($sformatf("frame 0x%016h forwarded as 0x%016h", sent, frame));
    end
    ring_frame_back[slot] = frame;
    ring_back[slot] = 1'b1;
    if (ring_matched == reset_release_id) clk_reset_posted = 1'b0;
    ring_matched++;
  endfunction

  task automatic ring_post(input logic [63:0] frame, output int id);
    id = ring_posted;
    if (frame[63:60] == CMD_WRITE && frame[59:56] == 4'd0 && frame[47:32] == REG_RESET) begin
      if (frame[0]) begin
        clk_reset_posted = 1'b1;
        reset_release_id = -1;
      end else begin
        reset_release_id = id;
      end
    end
    ring_back[id % RING_SLOTS] = 1'b0;
    ring_optional[id % RING_SLOTS] = next_optional;
    next_optional = 1'b0;
    ring_posted++;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(input int id, output logic [63:0] frame);
    int waited;
    waited = 0;
    while (!(ring_matched > id && ring_back[id % RING_SLOTS]) && waited < 20000) begin
      @(posedge rck);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("no ring response to frame %0d", id));
      frame = '0;
    end else begin
      frame = ring_frame_back[id % RING_SLOTS];
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] status);
    int id;
    logic [63:0] frame;
    ring_post(ring_frame(CMD_WRITE, 4'd0, address, data), id);
    ring_wait(id, frame);
    status = frame[55:54];
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] status);
    int id;
    logic [63:0] frame;
    ring_post(ring_frame(CMD_READ, 4'd0, address, 32'd0), id);
    ring_wait(id, frame);
    data = frame[31:0];
    status = frame[55:54];
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    ring_write(address, data, status);
    if (status != 0) fail($sformatf("write of 0x%04h returned status %0d", address, status));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    logic [1:0] status;
    ring_read(address, data, status);
    if (status != 0) fail($sformatf("read of %s returned status %0d", what, status));
    else expect_equal(what, longint'(data), longint'(wanted));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_read(address, data, status);
    if (status != 0) fail($sformatf("read of 0x%04h returned status %0d", address, status));
  endtask

  task automatic ring_drain();
    logic [63:0] frame;
    if (ring_posted > 0) ring_wait(ring_posted - 1, frame);
  endtask

  // Plays a generated list of writes back to back and checks every status.
  task automatic configure(input string name);
    int count;
    int first;
    int id;
    logic [63:0] frame;
    $readmemh({"tests/cases/", name, "_ring.hex"}, ring_config);
    count = int'(ring_config[0]);
    first = ring_posted;
    for (int i = 1; i <= count; i++)
      ring_post(ring_frame(CMD_WRITE, 4'd0, ring_config[i][47:32], ring_config[i][31:0]), id);
    for (int i = 0; i < count; i++) begin
      ring_wait(first + i, frame);
      if (frame[55:54] != 0)
        fail($sformatf("configuration write to 0x%04h returned status %0d", frame[47:32], frame[55:54]));
    end

    // A longer loop delay moves the receive window by the same number of samples.
    if (channel_delay != RX_OFFSET)
      write_ok(REG_RX_OFFSET, 32'(channel_delay));
  endtask

  // HOST PORT
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_OFF    = 3;

  logic   tx_enable = 1'b0;
  int     tx_next = 0;
  int     tx_limit = PAYLOAD_BYTES;
  int     ready_pattern = READY_OFF;
  logic   host_armed = 1'b0;
  logic   clk_in_reset = 1'b0;     // bench knows the clk domain is held in reset
  logic   hclk_in_reset = 1'b0;    // bench knows the hclk domain is held in reset
  logic [7:0] rx_byte [$];
  longint rx_time [$];
  longint accept_log_time [$];
  int     accept_log_count [$];

  always @(negedge hclk) begin
    host_tx_valid <= tx_enable && tx_next < tx_limit;
    host_tx_data <= payload[tx_next % PAYLOAD_BYTES];
    case (ready_pattern)
      READY_ALWAYS: host_rx_ready <= 1'b1;
      READY_TOGGLE: host_rx_ready <= ~host_rx_ready;
      READY_RANDOM: host_rx_ready <= 1'($urandom);
      default:      host_rx_ready <= 1'b0;
    endcase
  end

  always @(posedge hclk) begin
    if (host_armed && (clk_in_reset || hclk_in_reset || !rst_n)) begin
      if (host_tx_ready !== 1'b0) fail("host_tx_ready high while the port is in reset");
      if (host_rx_valid !== 1'b0) fail("host_rx_valid high while the port is in reset");
    end
    if (host_armed && host_tx_valid && host_tx_ready === 1'b1) begin
      tx_next = tx_next + 1;
      accept_log_time.push_back(clk_cycle);
      accept_log_count.push_back(tx_next);
    end
    if (host_armed && host_rx_valid === 1'b1 && host_rx_ready) begin
      rx_byte.push_back(host_rx_data);
      rx_time.push_back(clk_cycle);
    end
  end

  // UNKNOWN OUTPUTS
  // Only a four-state simulator can fire this check. Outputs are sampled mid-cycle on every clk edge,
  // which is shorter than a phase of the hclk and rck outputs.
  logic   known_armed = 1'b0;
  longint known_cycles = 0;
  int     unknown_count = 0;

  function automatic void check_known(input string name, input logic [13:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 6) fail($sformatf("%s is unknown (%b) after reset", name, value));
    end
  endfunction

  always @(negedge clk) begin
    if (known_armed) begin
      known_cycles++;
      check_known("host_tx_ready", 14'(host_tx_ready));
      check_known("host_rx_valid", 14'(host_rx_valid));
      check_known("ring_out_data", 14'(ring_out_data));
      check_known("ring_out_frame", 14'(ring_out_frame));
      check_known("dac_mode", 14'(dac_mode));
      check_known("conv_clk", 14'(conv_clk));
      check_known("dac_data", dac_data);
      if (host_rx_valid === 1'b1) check_known("host_rx_data while host_rx_valid", 14'(host_rx_data));
    end
  end

  // PAYLOAD CHECK
  // Discontinuities are allowed only inside the windows; elsewhere every byte continues the stream.
  longint window_start [$];
  longint window_end [$];
  int     payload_gaps = 0;
  int     payload_junk = 0;
  int     payload_exact_after = 0;
  longint junk_time [$];

  function automatic logic in_window(input longint time_cycle);
    for (int i = 0; i < window_start.size(); i++)
      if (time_cycle >= window_start[i] && time_cycle < window_end[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [7:0] expected_byte(input logic far, input int index);
    return far ? farend_payload[index] : payload[index % PAYLOAD_BYTES];
  endfunction

  function automatic void show_bursts();
    int first;
    first = 0;
    for (int i = 1; i <= rx_byte.size(); i++) begin
      if (i == rx_byte.size() || rx_time[i] - rx_time[i - 1] > 3000) begin
        $display("burst at cycle %0d: %0d bytes, %02h %02h %02h %02h", rx_time[first], i - first,
                 rx_byte[first], rx_byte[(first + 1) % rx_byte.size()], rx_byte[(first + 2) % rx_byte.size()],
                 rx_byte[(first + 3) % rx_byte.size()]);
        first = i;
      end
    end
  endfunction

  function automatic void check_payload(input logic far, input int length, input longint exact_from,
                                        input int exact_minimum);
    int position;
    logic synced;
    int found;
    int span;
    int match_length;
    int misplaced;
    misplaced = 0;
    position = 0;
    synced = 1'b0;
    payload_gaps = 0;
    payload_junk = 0;
    payload_exact_after = 0;
    for (int i = 0; i < rx_byte.size(); i++) begin
      if (synced && position >= length) break;
      if (synced && rx_byte[i] == expected_byte(far, position)) begin
        position++;
        if (rx_time[i] >= exact_from) payload_exact_after++;
        continue;
      end
      // Resynchronize on the next 8 received bytes.
      match_length = (rx_byte.size() - i < 8) ? rx_byte.size() - i : 8;
      found = -1;
      span = synced ? position + 1 : 0;
      for (int q = span; q + match_length <= length && q < span + 2048 && found < 0; q++) begin
        found = q;
        for (int k = 0; k < match_length; k++)
          if (rx_byte[i + k] != expected_byte(far, q + k)) found = -1;
      end

      // Outside the windows only the first byte of the stream may start it.
      if (!in_window(rx_time[i]) && (synced || found != 0)) begin
        misplaced++;
        if (misplaced <= 4)
          fail($sformatf("host rx byte %0d at cycle %0d is 0x%02h, expected 0x%02h (stream byte %0d)", i, rx_time[i],
                         rx_byte[i], expected_byte(far, position), position));
      end
      if (found >= 0) begin
        if (synced) payload_gaps++;
        synced = 1'b1;
        position = found + 1;
        if (rx_time[i] >= exact_from) payload_exact_after++;
      end else begin
        payload_junk++;
        junk_time.push_back(rx_time[i]);
      end
    end
    if (verbose) show_bursts();
    $display("payload: %0d bytes received, %0d of %0d matched in order, %0d gaps, %0d junk, %0d exact at the end",
             rx_byte.size(), position, length, payload_gaps, payload_junk, payload_exact_after);
    if (misplaced > 0) fail($sformatf("%0d host rx bytes out of order outside the allowed windows", misplaced));
    if (payload_exact_after < exact_minimum)
      fail($sformatf("only %0d payload bytes arrived in order after the disturbances, expected at least %0d",
                     payload_exact_after, exact_minimum));
  endfunction

  // RESET AND START
  task automatic pin_reset();
    conv_armed = 1'b0;
    dac_armed = 1'b0;
    conv_locked = 1'b0;
    launch_seen = 1'b0;
    rst_n = 1'b0;
    #1000;
    rst_n = 1'b1;
    known_armed = 1'b1;
    wait_clk(100);
    arm_checks();
  endtask

  task automatic arm_checks();
    wait_clk(60);
    conv_armed = 1'b1;
    host_armed = 1'b1;
    ring_armed = 1'b1;
    wait_clk(60);
    dac_armed = 1'b1;
    adc_drive = 1'b1;
  endtask

  // Captures before the drive follows the slot phase can carry a wrong flag, so STATUS is cleared after.
  task automatic clear_after_reset();
    wait (launch_seen);
    wait_clk(100);
    write_ok(REG_STATUS, 32'h7);
  endtask

  task automatic start_traffic(input string name, input logic [31:0] ctrl, input int pattern);
    configure(name);
    write_ok(REG_STATUS, 32'h7);
    write_ok(REG_LAT_MAX, 32'h0);
    ready_pattern = pattern;
    tx_enable = 1'b1;
    write_ok(REG_CTRL, ctrl);
  endtask

  task automatic open_window(input real symbols);
    window_start.push_back(clk_cycle);
    window_end.push_back(clk_cycle + longint'(symbols * SYMBOL_CYCLES));
  endtask

  task automatic status_check(input logic [31:0] wanted, input string what);
    read_check(REG_STATUS, wanted, what);
  endtask

  // Holds the clk domain in reset through ring RESET bit 0.
  task automatic core_reset_begin();
    dac_armed = 1'b0;
    write_ok(REG_RESET, 32'h1);
    clk_in_reset = 1'b1;
  endtask

  // RUNS
  task automatic run_workload();
    logic [31:0] latency;
    logic [31:0] data;
    channel = CHANNEL_LOOP;
    compare_model = 1'b1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    start_traffic("workload", CTRL_RUN, READY_ALWAYS);
    open_window(5.0);
    wait_symbols(5.0);
    write_ok(REG_STATUS, 32'h7);
    measure_symbols = 1'b1;
    wait_symbols(4.0);
    measure_symbols = 1'b0;

    read_value(REG_LAT_MAX, latency);
    read_check(REG_ECHO_TAPS, echo_taps, "ECHO_TAPS");
    status_check(32'h0, "STATUS after steady traffic");
    read_check(TAP_BASE + 16'h008, 32'h0, "echo tap with the update disabled");
    check_payload(1'b0, tx_next, window_end[0], 3 * 50);

    if (symbols_measured[0] < 3 || symbols_measured[1] < 3)
      fail($sformatf("only %0d and %0d transmit symbols measured", symbols_measured[0], symbols_measured[1]));
    else
      $display("FIGURE symbol_cycles %0d", symbol_worst);
    $display("FIGURE residual_cycles %0d", latency[3:0]);
    if (symbol_worst > SYMBOL_LIMIT) fail($sformatf("symbol interval %0d cycles", symbol_worst));
    if (int'(latency[3:0]) > RESIDUAL_LIMIT) fail($sformatf("residual latency %0d cycles", latency[3:0]));
    if (latency[3:0] == 0) fail("LAT_MAX reads 0, so no residual latency was measured");
    if (model_checked[0] == 0 || model_checked[1] == 0) fail("no transmit symbol to compare with the model");
    $display("model: %0d DAC words differ", model_mismatches);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
  endtask

  task automatic run_reset_pin();
    logic [31:0] data;
    logic [1:0] status;
    int id;
    logic [63:0] frame;
    channel = CHANNEL_LOOP;
    start_traffic("small", CTRL_RUN, READY_ALWAYS);
    open_window(5.0);
    wait_symbols(6.3);
    ring_drain();

    conv_armed = 1'b0;
    dac_armed = 1'b0;
    conv_locked = 1'b0;
    launch_seen = 1'b0;
    rst_n = 1'b0;
    window_start.push_back(clk_cycle);
    #997;
    rst_n = 1'b1;

    // First cycle after the reset: ring frame and host transfer
    next_optional = 1'b1;
    ring_post(ring_frame(CMD_READ, 4'd0, REG_ID, 32'd0), id);
    ring_read(REG_ID, data, status);
    expect_equal("status of the second frame after rst_n", longint'(status), 0);
    expect_equal("ID after rst_n", longint'(data), longint'(ID_VALUE));
    arm_checks();
    read_check(BIT_BASE + 16'd20, 32'h0, "bit table after rst_n");
    read_check(REG_CTRL, 32'h0, "CTRL after rst_n");
    wait_symbols(0.5);
    expect_equal("bytes accepted while run is clear after rst_n",
                 longint'(tx_next) - longint'(accepted_at(window_start[1])), 16);

    start_traffic("small", CTRL_RUN, READY_ALWAYS);
    window_end.push_back(clk_cycle + 5 * SYMBOL_CYCLES);
    wait_symbols(7.5);
    check_payload(1'b0, tx_next, window_end[1], 3 * 24);

    // Reset in test mode
    // Every domain reset then follows rst_n, so the ring node runs from the first rck edge after the
    // release and a frame sent in that cycle must be answered.
    ring_drain();
    conv_armed = 1'b0;
    dac_armed = 1'b0;
    conv_locked = 1'b0;
    launch_seen = 1'b0;
    test_mode = 1'b1;
    rst_n = 1'b0;
    #997;
    rst_n = 1'b1;
    ring_read(REG_ID, data, status);
    expect_equal("status of a frame in the first rck cycle after a test-mode reset", longint'(status), 0);
    expect_equal("ID after a test-mode reset", longint'(data), longint'(ID_VALUE));
    test_mode = 1'b0;
    arm_checks();
  endtask

  function automatic int accepted_at(input longint time_cycle);
    int count;
    count = 0;
    for (int i = 0; i < accept_log_time.size(); i++)
      if (accept_log_time[i] <= time_cycle) count = accept_log_count[i];
    return count;
  endfunction

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] status;
    int id;
    int release_id;
    int train_id;
    int hold_id;
    int accepted;
    longint reset_time;
    logic [63:0] frame;
    channel = CHANNEL_LOOP;
    start_traffic("small", CTRL_RUN, READY_ALWAYS);
    open_window(5.0);
    wait_symbols(6.3);

    window_start.push_back(clk_cycle);
    core_reset_begin();
    reset_time = clk_cycle;
    ring_read(REG_ID, data, status);
    expect_equal("status of a core read in clk reset", longint'(status), 1);
    ring_write(REG_LMS_MU, 32'h5, status);
    expect_equal("status of a core write in clk reset", longint'(status), 1);
    read_check(REG_RESET, 32'h1, "RESET while the clk domain is held");
    wait_clk(300);

    // Release and access back to back
    clk_in_reset = 1'b0;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h0), id);
    accepted = tx_next;
    ring_read(REG_ID, data, status);
    expect_equal("status of the first access after the clk reset", longint'(status), 0);
    expect_equal("ID after the clk reset", longint'(data), longint'(ID_VALUE));
    read_check(REG_LMS_MU, 32'h0, "LMS_MU written during the clk reset");
    read_check(BIT_BASE + 16'd20, 32'h0, "bit table after the clk reset");
    wait_clk(200);
    dac_armed = 1'b1;
    launch_seen = 1'b0;
    wait_symbols(0.5);
    if (tx_next - accepted != 16)
      fail($sformatf("%0d bytes accepted after the clk reset with run clear, expected 16", tx_next - accepted));
    if (rx_time.size() > 0 && rx_time[rx_time.size() - 1] > reset_time)
      fail("host rx byte after the clk reset while run is clear");

    start_traffic("small", CTRL_RUN, READY_ALWAYS);
    window_end.push_back(clk_cycle + 5 * SYMBOL_CYCLES);
    wait_symbols(7.5);
    check_payload(1'b0, tx_next, window_end[1], 3 * 24);

    // Request held across a clk reset while clk is stopped
    tx_enable = 1'b0;
    clk_enable = 1'b0;
    #20;
    ring_write(REG_LMS_MU, 32'h9, status);
    expect_equal("status of a write with clk stopped", longint'(status), 2);
    core_reset_begin();
    clk_in_reset = 1'b0;

    // Release into an update with the old transmit history
    // clk restarts 14 rck cycles before the CTRL write completes, so the update starts once the tap
    // sweep is done, after about 5 mid-scale DAC words. A history that kept its traffic through the
    // reset then moves the taps, because the far end is noisy and LMS_MU is 0 (the largest step).
    channel = CHANNEL_NOISE;
    dac_zero_expected = 1'b1;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h0), release_id);
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_CTRL, CTRL_RUN | CTRL_LMS), train_id);
    wait (ring_started > train_id);
    while (rck_cycle < ring_time_sent[train_id % RING_SLOTS] + 50) @(posedge rck);
    clk_enable = 1'b1;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_CTRL, CTRL_RUN), hold_id);
    wait_clk(400);
    launch_seen = 1'b0;
    dac_armed = 1'b1;
    read_check(REG_LMS_MU, 32'h0, "LMS_MU after a request held across the clk reset");
    read_check(REG_ID, ID_VALUE, "ID after the held request");
    ring_wait(release_id, frame);
    expect_equal("status of the clk reset release", longint'(frame[55:54]), 0);
    ring_wait(train_id, frame);
    expect_equal("status of the update enable after the clk reset", longint'(frame[55:54]), 0);
    ring_wait(hold_id, frame);
    expect_equal("status of the update hold after the clk reset", longint'(frame[55:54]), 0);
    dac_zero_expected = 1'b0;
    history_taps_zero();
  endtask

  // Lanes 0 and 3 cover both histories. Lanes 1 and 2 cross modes and read one entry further back
  // for their later taps, so only their last tap is added.
  task automatic history_taps_zero();
    int id [4][32];
    int first;
    logic [63:0] frame;
    for (int lane = 0; lane < 4; lane++) begin
      first = (lane == 1 || lane == 2) ? echo_taps - 1 : 0;
      for (int tap = first; tap < echo_taps; tap++)
        ring_post(ring_frame(CMD_READ, 4'd0, TAP_BASE + 16'(lane * 256 + 8 + tap), 32'd0), id[lane][tap]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      first = (lane == 1 || lane == 2) ? echo_taps - 1 : 0;
      for (int tap = first; tap < echo_taps; tap++) begin
        ring_wait(id[lane][tap], frame);
        if (frame[55:54] != 0 || frame[31:0] != 0)
          fail($sformatf("lane %0d echo tap %0d is 0x%08h with status %0d after a clk reset with a silent DAC",
                         lane, tap, frame[31:0], frame[55:54]));
      end
    end
  endtask

  task automatic run_reset_host();
    logic [31:0] data;
    logic [1:0] status;
    int id;
    channel = CHANNEL_LOOP;
    start_traffic("small", CTRL_RUN, READY_ALWAYS);
    open_window(5.0);
    wait_symbols(6.3);

    window_start.push_back(clk_cycle);
    write_ok(REG_RESET, 32'h2);
    hclk_in_reset = 1'b1;
    read_check(REG_ID, ID_VALUE, "ID during the hclk reset");
    read_check(REG_RESET, 32'h2, "RESET while the hclk domain is held");
    wait_clk(600);

    hclk_in_reset = 1'b0;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h0), id);
    ring_read(REG_ID, data, status);
    expect_equal("status of the first access after the hclk reset", longint'(status), 0);
    expect_equal("ID after the hclk reset", longint'(data), longint'(ID_VALUE));
    window_end.push_back(clk_cycle + 4 * SYMBOL_CYCLES);
    wait_symbols(7.0);
    read_check(REG_CTRL, CTRL_RUN, "CTRL kept through the hclk reset");
    check_payload(1'b0, tx_next, window_end[1], 3 * 24);
  endtask

  task automatic run_flag();
    logic [31:0] data;
    logic parity_before;
    channel = CHANNEL_LOOP;
    start_traffic("small", CTRL_RUN, READY_ALWAYS);
    open_window(5.0);
    wait_symbols(5.5);

    // One wrong flag: the slot position still decides the mode
    write_ok(REG_STATUS, 32'h7);
    status_check(32'h0, "STATUS before the flag error");
    @(negedge clk);
    flag_error_once = 1'b1;
    wait_clk(200);
    status_check(32'h1, "STATUS after one wrong adc_mode");
    write_ok(REG_STATUS, 32'h1);
    status_check(32'h0, "STATUS after clearing the flag error");
    wait_symbols(2.0);

    // Far end one converter period off, then realign
    window_start.push_back(clk_cycle);
    farend_follow = 1'b0;
    farend_parity = ~mode0_parity;
    wait_clk(500);
    status_check(32'h1, "STATUS with the far end one period off");
    parity_before = mode0_parity;
    dac_armed = 1'b0;
    write_ok(REG_CTRL, CTRL_RUN | CTRL_REALIGN);
    wait_clk(200);
    dac_armed = 1'b1;
    write_ok(REG_STATUS, 32'h7);
    wait_clk(500);
    status_check(32'h0, "STATUS after realign");
    read_check(REG_CTRL, CTRL_RUN, "CTRL after realign");
    if (mode0_parity == parity_before) fail("realign did not move mode 0 to the other converter period");
    farend_follow = 1'b1;
    window_end.push_back(clk_cycle + 4 * SYMBOL_CYCLES);
    wait_symbols(6.5);
    check_payload(1'b0, tx_next, window_end[1], 2 * 24);
  endtask

  task automatic run_host();
    int length_before;
    longint pause_end;
    int sent_before;
    channel = CHANNEL_LOOP;
    start_traffic("small", CTRL_RUN, READY_TOGGLE);
    open_window(5.0);
    wait_symbols(7.0);
    write_ok(REG_STATUS, 32'h7);

    // Transmit pause past the mapper deadline
    ready_pattern = READY_RANDOM;
    tx_enable = 1'b0;
    wait_symbols(1.6);
    sent_before = tx_next;
    tx_enable = 1'b1;
    wait_symbols(2.5);
    status_check(32'h2, "STATUS after a transmit pause");
    write_ok(REG_STATUS, 32'h7);

    // Receive side not ready
    window_start.push_back(clk_cycle);
    ready_pattern = READY_OFF;
    wait_symbols(2.5);
    ready_pattern = READY_ALWAYS;
    window_end.push_back(clk_cycle + 2 * SYMBOL_CYCLES);
    wait_symbols(5.0);
    status_check(32'h4, "STATUS after the receive side stalled");
    check_payload(1'b0, tx_next, window_end[1], 2 * 24);
    if (payload_gaps == 0) fail("no bytes were dropped while host_rx_ready was low");

    // An abandoned symbol may only lose its tail, so every byte after the stall belongs to the stream.
    foreach (junk_time[i])
      if (junk_time[i] >= window_start[1]) begin
        fail($sformatf("host rx byte at cycle %0d after the receive stall is not in the stream", junk_time[i]));
        break;
      end
  endtask

  // Two equal host bytes around the mapper deadline. The first is taken just before it, and the second
  // waits in the FIFO when the walk next needs a byte. That byte must stay out of the symbol, so the
  // symbol that carries the first byte and the one that carries the second must be the same.
  task automatic run_deadline();
    int first;
    longint deadline;
    int differ [$];
    logic same;
    first = 0;
    while (payload[first] != payload[first + 1] || payload[first] == 0) first++;
    channel = CHANNEL_SILENT;
    tx_next = first;
    tx_limit = first;
    keep_symbols = 1'b1;
    start_traffic("echo", CTRL_RUN, READY_ALWAYS);
    wait (tx_known[0]);

    deadline = symbol_start[0] + DEADLINE_OFFSET;
    while (deadline < clk_cycle + 100) deadline += SYMBOL_CYCLES;
    wait_clk(deadline - DEADLINE_LEAD - clk_cycle);
    tx_limit = first + 2;
    wait (kept_count == KEPT_SYMBOLS);
    status_check(32'h2, "STATUS with a deadline on every symbol");

    // An idle host sends the same empty symbol every time
    for (int k = 1; k < KEPT_SYMBOLS; k++) begin
      same = 1'b1;
      for (int s = 0; s < SYMBOL_SLOTS; s++)
        if (kept_word[k][s] != kept_word[0][s]) same = 1'b0;
      if (!same) differ.push_back(k);
    end
    if (differ.size() != 2 || differ[1] != differ[0] + 1) begin
      fail($sformatf("%0d mode 0 symbols differ from the empty one, expected two in a row", differ.size()));
    end else begin
      for (int s = 0; s < SYMBOL_SLOTS; s++)
        if (kept_word[differ[0]][s] != kept_word[differ[1]][s]) begin
          fail($sformatf("mode 0 DAC word %0d is 0x%0h with the byte before the deadline and 0x%0h with the one after",
                         s, kept_word[differ[0]][s], kept_word[differ[1]][s]));
          break;
        end
    end
  endtask

  task automatic run_run_clear();
    logic [31:0] data;
    int rx_before;
    channel = CHANNEL_NOISE;
    configure("small");
    write_ok(TAP_BASE + 16'h108, 32'h1234_5678);
    write_ok(REG_CTRL, CTRL_LMS);
    dac_zero_expected = 1'b1;
    ready_pattern = READY_ALWAYS;
    tx_enable = 1'b1;
    wait_symbols(1.2);
    expect_equal("bytes accepted while run is clear", longint'(tx_next), 16);
    if (host_tx_ready !== 1'b0) fail("host_tx_ready high with a full FIFO and run clear");
    expect_equal("bytes received while run is clear", longint'(rx_byte.size()), 0);
    read_check(TAP_BASE + 16'h108, 32'h1234_5678, "echo tap while run is clear");
    read_check(TAP_BASE + 16'h009, 32'h0, "echo tap lane 0 while run is clear");

    // Normal traffic
    dac_zero_expected = 1'b0;
    channel = CHANNEL_LOOP;
    write_ok(TAP_BASE + 16'h108, 32'h0);
    write_ok(REG_STATUS, 32'h7);
    write_ok(REG_CTRL, CTRL_RUN);
    open_window(5.0);
    wait_symbols(7.0);

    // Clear run mid-traffic
    write_ok(REG_CTRL, 32'h0);
    dac_zero_expected = 1'b1;
    wait_symbols(1.2);
    rx_before = rx_byte.size();
    data = tx_next;
    wait_symbols(1.5);
    expect_equal("bytes received after run was cleared", longint'(rx_byte.size()), longint'(rx_before));
    expect_equal("bytes accepted after run was cleared", longint'(tx_next), longint'(data));
    check_payload(1'b0, tx_next, window_end[0], 2 * 24);
  endtask

  // The far end stays silent while the canceller trains, since far-end data is noise to the update.
  task automatic run_echo();
    int id [4][ECHO_TAPS_CHECKED];
    logic [63:0] frame;
    int learned;
    int wanted;
    channel = CHANNEL_ECHO;
    start_traffic("echo", CTRL_RUN | CTRL_LMS, READY_ALWAYS);
    window_start.push_back(clk_cycle);
    wait (tx_known[0] && tx_known[1]);
    wait_symbols(ECHO_TRAINING);

    // Far-end symbol 0 is decoded about 1.5 symbols after its first sample, so the window
    // closes before its first byte and every far-end byte is checked.
    write_ok(REG_LMS_MU, LMS_MU_TRACK);
    farend_enable = 1'b1;
    wait (farend_symbol[0] >= 0);
    window_end.push_back(farend_start + longint'(1.2 * SYMBOL_CYCLES));
    wait_symbols(FAREND_SYMBOLS + 1.7);

    // Learned taps against the echo path
    for (int lane = 0; lane < 4; lane++)
      for (int tap = 0; tap < ECHO_TAPS_CHECKED; tap++)
        ring_post(ring_frame(CMD_READ, 4'd0, TAP_BASE + 16'(lane * 256 + 8 + tap), 32'd0), id[lane][tap]);
    for (int lane = 0; lane < 4; lane++)
      for (int tap = 0; tap < ECHO_TAPS_CHECKED; tap++) begin
        ring_wait(id[lane][tap], frame);
        learned = int'($signed(frame[31:16]));
        wanted = tap < 4 ? int'($signed(echo_path[4 * lane + tap])) : 0;
        if (verbose) $display("lane %0d echo tap %0d: %0d, path %0d", lane, tap, learned, wanted);
        if (frame[55:54] != 0 || learned - wanted > ECHO_TAP_TOLERANCE || wanted - learned > ECHO_TAP_TOLERANCE)
          fail($sformatf("lane %0d echo tap %0d is %0d with status %0d, the echo path has %0d", lane, tap,
                         learned, frame[55:54], wanted));
      end

    read_check(REG_CTRL, CTRL_RUN | CTRL_LMS, "CTRL at the end");
    check_payload(1'b1, FAREND_BYTES, window_end[0], FAREND_BYTES);
  endtask

  // Four diagonal coefficients of 3- and 4-bit tones start 1/8 high in I and with a Q of 1/16,
  // which their decisions still tolerate, and the decision-directed update must pull them back.
  // Two 10-bit tones and two cross coefficients must stay where they are.
  task automatic run_xtalk();
    logic [15:0] address [8];
    logic [31:0] ideal [8];
    logic [31:0] data;
    int          error_i;
    int          error_q;
    address = '{COEF_BASE + 16'd66, COEF_BASE + 16'd70, COEF_BASE + 16'h231, COEF_BASE + 16'h235,
                COEF_BASE + 16'd40, COEF_BASE + 16'h24F, COEF_BASE + 16'd71, COEF_BASE + 16'h230};
    channel = CHANNEL_LOOP;
    configure("small");
    for (int i = 0; i < 8; i++) begin
      ideal[i] = '0;
      for (int k = 1; k <= int'(ring_config[0]); k++)
        if (ring_config[k][47:32] == address[i]) ideal[i] = ring_config[k][31:0];
    end
    for (int i = 0; i < 4; i++)
      write_ok(address[i], {16'($signed(ideal[i][15:0]) / 16), 16'($signed(ideal[i][15:0]) * 9 / 8)});

    // A table entry above 10 bits reads as 0 bits, so that tone is never updated
    write_ok(BIT_BASE + 16'd52, 32'h0100_000C);
    write_ok(COEF_BASE + 16'd104, 32'h0040_0500);
    write_ok(REG_XT_MU, XT_MU_TRAIN);
    write_ok(REG_STATUS, 32'h7);
    ready_pattern = READY_ALWAYS;
    tx_enable = 1'b1;
    write_ok(REG_CTRL, CTRL_RUN | CTRL_XT);
    open_window(5.0);
    wait_symbols(8.0);

    for (int i = 0; i < 8; i++) begin
      read_value(address[i], data);
      if (verbose) $display("coefficient 0x%04h: %0d %0d, start %0d %0d", address[i], $signed(data[15:0]),
                            $signed(data[31:16]), $signed(ideal[i][15:0]), $signed(ideal[i][31:16]));
      error_i = int'($signed(data[15:0])) - int'($signed(ideal[i][15:0]));
      error_q = int'($signed(data[31:16])) - int'($signed(ideal[i][31:16]));
      if (error_i > XT_TOLERANCE || error_i < -XT_TOLERANCE || error_q > XT_TOLERANCE || error_q < -XT_TOLERANCE)
        fail($sformatf("coefficient 0x%04h is (%0d, %0d), expected within %0d of (%0d, %0d)", address[i],
                       $signed(data[15:0]), $signed(data[31:16]), XT_TOLERANCE, $signed(ideal[i][15:0]),
                       $signed(ideal[i][31:16])));
    end
    read_check(COEF_BASE + 16'd104, 32'h0040_0500, "coefficient of a tone with 12 bits in its table entry");
    status_check(32'h0, "STATUS after the canceller update");
    check_payload(1'b0, tx_next, window_end[0], 3 * 24);
  endtask

  task automatic run_xcheck();
    channel = CHANNEL_LOOP;
    start_traffic("small", CTRL_RUN, READY_ALWAYS);
    wait_symbols(3.0);
    write_ok(REG_CTRL, 32'h0);
    wait_symbols(0.2);
    $display("xcheck: %0d clk cycles checked, %0d unknown outputs", known_cycles, unknown_count);
    if (known_cycles < 3 * SYMBOL_CYCLES) fail("outputs were checked for less than 3 symbols");
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [1:0] status;
    int id;
    logic [63:0] frame;
    logic [15:0] silent_address [4];   // tone 1 of row 0 and tone 77 of row 1, which carry bits
    logic [31:0] silent_value [4];
    silent_address = '{COEF_BASE + 16'h002, COEF_BASE + 16'h003, COEF_BASE + 16'h29A, COEF_BASE + 16'h29B};
    silent_value = '{32'h0C35_1A2B, 32'hF3CB_0456, 32'h0789_E5D3, 32'h1D00_2F11};
    clear_after_reset();
    read_check(REG_ID, ID_VALUE, "ID");
    read_check(REG_ECHO_TAPS, echo_taps, "ECHO_TAPS");
    read_check(REG_CTRL, 32'h0, "CTRL after reset");
    read_check(REG_RX_OFFSET, 32'h0, "RX_OFFSET after reset");
    read_check(REG_STATUS, 32'h0, "STATUS after reset");

    // Registers and field widths
    write_ok(REG_LMS_MU, 32'hFFFF_FFFF);
    read_check(REG_LMS_MU, 32'h1F, "LMS_MU");
    write_ok(REG_XT_MU, 32'hFFFF_FFFF);
    read_check(REG_XT_MU, 32'h1F, "XT_MU");
    write_ok(REG_FFT_SCALE, 32'hFFFF_FEA5);
    read_check(REG_FFT_SCALE, 32'h0A5, "FFT_SCALE");
    write_ok(REG_IFFT_SCALE, 32'h0000_015A);
    read_check(REG_IFFT_SCALE, 32'h15A, "IFFT_SCALE");
    write_ok(REG_RX_OFFSET, 32'd543);
    read_check(REG_RX_OFFSET, 32'd543, "RX_OFFSET");

    // Error status
    ring_write(REG_ID, 32'h0, status);
    expect_equal("status of a write to ID", longint'(status), 1);
    read_check(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_ECHO_TAPS, 32'h0, status);
    expect_equal("status of a write to ECHO_TAPS", longint'(status), 1);
    read_check(REG_ECHO_TAPS, ECHO_TAPS_VALUE, "ECHO_TAPS after a write");
    ring_write(REG_RX_OFFSET, 32'd544, status);
    expect_equal("status of RX_OFFSET 544", longint'(status), 1);
    read_check(REG_RX_OFFSET, 32'd543, "RX_OFFSET after a write of 544");
    ring_read(16'h0010, data, status);
    expect_equal("status of an unmapped read", longint'(status), 1);
    expect_equal("data of an unmapped read", longint'(data), 0);
    ring_read(16'hFF02, data, status);
    expect_equal("status of an unmapped local read", longint'(status), 1);

    // Tables
    write_ok(TAP_BASE + 16'h3C8, 32'hA5A5_5A5A);
    write_ok(TAP_BASE + 16'h007, 32'h4000_0001);
    read_check(TAP_BASE + 16'h3C8, 32'hA5A5_5A5A, "tap memory 3 word 200");
    read_check(TAP_BASE + 16'h007, 32'h4000_0001, "tap memory 0 word 7");
    write_ok(BIT_BASE + 16'h14D, 32'h03FF_000A);
    write_ok(BIT_BASE + 16'h001, 32'h0155_0003);
    read_check(BIT_BASE + 16'h14D, 32'h03FF_000A, "bit table 1 tone 77");
    read_check(BIT_BASE + 16'h001, 32'h0155_0003, "bit table 0 tone 1");
    write_ok(COEF_BASE + 16'h20A, 32'h1357_9BDF);
    write_ok(COEF_BASE + 16'h20B, 32'h2468_ACE0);
    write_ok(COEF_BASE + 16'h1FF, 32'h8001_7FFF);
    read_check(COEF_BASE + 16'h20A, 32'h1357_9BDF, "coefficient row 1 word 5 half 0");
    read_check(COEF_BASE + 16'h20B, 32'h2468_ACE0, "coefficient row 1 word 5 half 1");
    read_check(COEF_BASE + 16'h1FF, 32'h8001_7FFF, "coefficient row 0 word 255 half 1");

    // Hop counting and forwarding
    ring_post(ring_frame(CMD_READ, 4'd1, REG_ID, 32'h0), id);
    ring_post(ring_frame(CMD_WRITE, 4'd3, REG_LMS_MU, 32'h3), id);
    ring_post(ring_frame(CMD_RESPONSE, 4'd5, REG_ID, 32'hDEAD_BEEF), id);
    ring_post(ring_frame(CMD_IDLE, 4'd0, 16'h0, 32'h0), id);
    ring_post(ring_frame(4'd7, 4'd2, 16'h1234, 32'h5555_AAAA), id);
    ring_post(ring_frame(CMD_WRITE, 4'd1, REG_XT_MU, 32'h4), id);
    ring_drain();
    read_check(REG_LMS_MU, 32'h1F, "LMS_MU after writes addressed to other chips");
    read_check(REG_XT_MU, 32'h1F, "XT_MU after writes addressed to other chips");

    // Local RESET register
    write_ok(REG_RESET, 32'h2);
    read_check(REG_RESET, 32'h2, "RESET");
    write_ok(REG_RESET, 32'h0);
    read_check(REG_RESET, 32'h0, "RESET after clearing");

    // Busy: the clk side cannot answer while clk is stopped
    clk_enable = 1'b0;
    #20;
    ring_write(REG_LMS_MU, 32'hB, status);
    expect_equal("status of a write with clk stopped", longint'(status), 2);
    clk_enable = 1'b1;
    wait_clk(200);
    read_check(REG_LMS_MU, 32'hB, "LMS_MU written while busy");
    clk_enable = 1'b0;
    #20;
    ring_read(REG_ID, data, status);
    expect_equal("status of a read with clk stopped", longint'(status), 2);
    clk_enable = 1'b1;
    wait_clk(200);
    read_check(REG_ID, ID_VALUE, "ID after a busy read");

    // Canceller update with a silent receive
    // Every bin is 0, so each update step is exactly 0 even at XT_MU 0, where one LSB of
    // the product moves a coefficient by one LSB.
    for (int i = 0; i < 4; i++) write_ok(silent_address[i], silent_value[i]);
    write_ok(REG_XT_MU, 32'h0);
    write_ok(REG_CTRL, CTRL_RUN | CTRL_XT);
    wait_symbols(2.0);
    write_ok(REG_CTRL, 32'h0);
    for (int i = 0; i < 4; i++)
      read_check(silent_address[i], silent_value[i], $sformatf("coefficient 0x%04h after updates from silence",
                                                                silent_address[i]));
    read_check(COEF_BASE + 16'h20B, 32'h2468_ACE0, "coefficient of a tone without bits after updates");

    // Error status during a clk reset, tables clear after it
    core_reset_begin();
    ring_read(REG_ID, data, status);
    expect_equal("status of a core read in clk reset", longint'(status), 1);
    read_check(REG_RESET, 32'h1, "RESET during the clk reset");
    clk_in_reset = 1'b0;
    write_ok(REG_RESET, 32'h0);
    read_check(TAP_BASE + 16'h3C8, 32'h0, "tap memory after the clk reset");
    read_check(BIT_BASE + 16'h14D, 32'h0, "bit table after the clk reset");
    read_check(COEF_BASE + 16'h20B, 32'h0, "coefficient memory after the clk reset");
    read_check(REG_LMS_MU, 32'h0, "LMS_MU after the clk reset");
    dac_armed = 1'b1;
  endtask

  // REVISION
  // REVISION is local to the ring node on rck, so each read of it must give the release's value with status 0
  // whatever the clk and hclk domains do, and a write must end with status 1, carry its own data back and change
  // nothing. Release 1.0 answers 0xFF01 with status 1 and data 0, which must fail here.
  int revision_reads = 0;

  function automatic void revision_judge(input logic [63:0] frame, input string when);
    revision_reads++;
    if (frame[55:54] != 2'd0 || frame[31:0] != REVISION_VALUE)
      fail($sformatf("REVISION read %s gave status %0d and data 0x%08h, expected status 0 and data 0x%08h%s",
                     when, frame[55:54], frame[31:0], REVISION_VALUE,
                     (frame[55:54] == 2'd1 && frame[31:0] == 32'd0) ? " (as release 1.0 and unused local addresses answer)" : ""));
  endfunction

  task automatic revision_read(input string when);
    int id;
    logic [63:0] frame;
    ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), id);
    ring_wait(id, frame);
    revision_judge(frame, when);
  endtask

  // Writes to REVISION, each followed by a read in the next frame, then RESET and ID show that nothing
  // else changed. A write of 3 would hold both domains in reset if it reached RESET.
  task automatic revision_writes(input string when, input logic [31:0] reset_value, input logic clk_held);
    logic [31:0] value [4];
    int id [8];
    logic [63:0] frame;
    logic [31:0] data;
    logic [1:0] status;
    value = '{32'h0000_0012, 32'h0000_0003, 32'hFFFF_FFFF, 32'h0000_0000};
    for (int i = 0; i < 4; i++) begin
      ring_post(ring_frame(CMD_WRITE, 4'd0, REG_REVISION, value[i]), id[2 * i]);
      ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), id[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      ring_wait(id[2 * i], frame);
      if (frame[55:54] != 2'd1)
        fail($sformatf("REVISION write of 0x%08h %s returned status %0d, expected 1", value[i], when, frame[55:54]));
      if (frame[31:0] != value[i])
        fail($sformatf("REVISION write of 0x%08h %s carried back 0x%08h, expected its own data", value[i], when,
                       frame[31:0]));
      ring_wait(id[2 * i + 1], frame);
      revision_judge(frame, $sformatf("right after a write of 0x%08h to it %s", value[i], when));
    end
    read_check(REG_RESET, reset_value, $sformatf("RESET after writes to REVISION %s", when));
    ring_read(REG_ID, data, status);
    if (clk_held) begin
      if (status != 2'd1) fail($sformatf("ID read after writes to REVISION %s returned status %0d, expected 1",
                                         when, status));
    end else if (status != 2'd0 || data != ID_VALUE) begin
      fail($sformatf("ID read after writes to REVISION %s returned status %0d and 0x%0h", when, status, data));
    end
  endtask

  // Every other local address still ends with status 1 and data 0: the neighbours of 0xFF01 in one bit
  // of the low byte, and a few more.
  task automatic revision_other_local();
    logic [15:0] address [11];
    int id [11];
    logic [63:0] frame;
    address = '{16'hFF02, 16'hFF03, 16'hFF05, 16'hFF09, 16'hFF11, 16'hFF21, 16'hFF41, 16'hFF81, 16'hFF10,
                16'hFFF1, 16'hFFFF};
    for (int i = 0; i < 11; i++) ring_post(ring_frame(CMD_READ, 4'd0, address[i], 32'd0), id[i]);
    for (int i = 0; i < 11; i++) begin
      ring_wait(id[i], frame);
      if (frame[55:54] != 2'd1 || frame[31:0] != 32'd0)
        fail($sformatf("read of unused local address 0x%04h gave status %0d and data 0x%08h, expected 1 and 0",
                       address[i], frame[55:54], frame[31:0]));
    end
  endtask

  // Ends a domain reset with a write to RESET and reads REVISION in the very next frame slot, so the read is
  // decoded in the first rck cycles after the release.
  task automatic revision_after_release(input logic [31:0] reset_value, input string what);
    int release_id;
    int read_id;
    logic [63:0] frame;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, reset_value), release_id);
    ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), read_id);
    ring_wait(release_id, frame);
    if (frame[55:54] != 2'd0) fail($sformatf("RESET write that ends %s returned status %0d", what, frame[55:54]));
    ring_wait(read_id, frame);
    if (ring_time_sent[read_id % RING_SLOTS] - ring_time_sent[release_id % RING_SLOTS] != 64)
      fail($sformatf("bench: the REVISION read after %s was sent %0d rck cycles after the release, expected 64",
                     what, ring_time_sent[read_id % RING_SLOTS] - ring_time_sent[release_id % RING_SLOTS]));
    revision_judge(frame, $sformatf("in the first frame after %s", what));
  endtask

  task automatic run_revision();
    logic [31:0] data;
    logic [1:0] status;
    int id;
    int first_id;
    int release_id;
    int read_id;
    int busy_id [2];
    logic [63:0] frame;
    int tx_before;
    int rx_before;
    int symbols_before;

    // Idle chip after the rst_n reset
    revision_read("after the rst_n reset");
    revision_other_local();
    revision_writes("with both domains running", 32'h0, 1'b0);

    // clk stopped: a core access holds the handshake and ends busy, REVISION is still served at once
    clk_enable = 1'b0;
    #20;
    ring_post(ring_frame(CMD_READ, 4'd0, REG_ID, 32'd0), busy_id[0]);
    ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), read_id);
    ring_post(ring_frame(CMD_READ, 4'd0, REG_ID, 32'd0), busy_id[1]);
    ring_wait(busy_id[0], frame);
    expect_equal("status of an ID read with clk stopped", longint'(frame[55:54]), 2);
    ring_wait(read_id, frame);
    revision_judge(frame, "with clk stopped while a core read holds the handshake");
    ring_wait(busy_id[1], frame);
    expect_equal("status of an ID read behind a held handshake", longint'(frame[55:54]), 2);
    clk_enable = 1'b1;
    wait_clk(200);
    read_check(REG_ID, ID_VALUE, "ID after clk restarted");

    // rst_n in test mode: the ring node runs from the first rck edge after the release, so a REVISION read
    // sent in that cycle must be answered
    ring_drain();
    conv_armed = 1'b0;
    dac_armed = 1'b0;
    conv_locked = 1'b0;
    launch_seen = 1'b0;
    test_mode = 1'b1;
    rst_n = 1'b0;
    #997;
    rst_n = 1'b1;
    revision_read("in the first rck cycle after a test-mode rst_n reset");
    test_mode = 1'b0;
    arm_checks();

    // rst_n in functional mode: a frame in the first rck cycle may be dropped, but if answered it must be
    // right, and the next one must be answered
    ring_drain();
    conv_armed = 1'b0;
    dac_armed = 1'b0;
    conv_locked = 1'b0;
    launch_seen = 1'b0;
    rst_n = 1'b0;
    #997;
    rst_n = 1'b1;
    next_optional = 1'b1;
    ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), first_id);
    revision_read("in the second frame after rst_n rises");
    ring_wait(first_id, frame);
    if (frame != '0) revision_judge(frame, "in the first rck cycle after rst_n rises");
    arm_checks();
    read_check(REG_RESET, 32'h0, "RESET after rst_n");

    // Mid-traffic: reads spread over more than a symbol while host bytes and converter words flow
    channel = CHANNEL_LOOP;
    start_traffic("workload", CTRL_RUN, READY_ALWAYS);
    wait (rx_byte.size() > 0 && symbols_seen[0] > 0 && symbols_seen[1] > 0);
    tx_before = tx_next;
    rx_before = rx_byte.size();
    symbols_before = symbols_seen[0] + symbols_seen[1];
    for (int i = 0; i < 12; i++) begin
      ring_post(ring_frame(CMD_READ, 4'd0, REG_ID, 32'd0), id);
      revision_read($sformatf("in mid-traffic (%0d of 12, behind an ID read)", i + 1));
      ring_wait(id, frame);
      if (frame[55:54] != 2'd0) fail($sformatf("ID read in mid-traffic returned status %0d", frame[55:54]));
      wait_clk(1200);
    end
    revision_writes("in mid-traffic", 32'h0, 1'b0);
    $display("revision: mid-traffic reads with %0d host bytes in, %0d out, %0d transmit symbols", tx_next - tx_before,
             rx_byte.size() - rx_before, symbols_seen[0] + symbols_seen[1] - symbols_before);
    if (tx_next == tx_before || rx_byte.size() == rx_before || symbols_seen[0] + symbols_seen[1] == symbols_before)
      fail($sformatf("bench: traffic stalled during the mid-traffic REVISION reads: %0d host bytes in, %0d out, %0d symbols",
                     tx_next - tx_before, rx_byte.size() - rx_before, symbols_seen[0] + symbols_seen[1] - symbols_before));

    // hclk domain held in reset, traffic still running in clk
    write_ok(REG_RESET, 32'h2);
    hclk_in_reset = 1'b1;
    revision_read("with the hclk domain held in reset");
    read_check(REG_RESET, 32'h2, "RESET while the hclk domain is held");
    revision_writes("with the hclk domain held in reset", 32'h2, 1'b0);
    wait_clk(300);
    revision_read("with the hclk domain held in reset, later");
    hclk_in_reset = 1'b0;
    revision_after_release(32'h0, "the hclk reset ends");

    // clk domain held in reset
    core_reset_begin();
    ring_read(REG_ID, data, status);
    expect_equal("bench: status of a core read in clk reset", longint'(status), 1);
    revision_read("with the clk domain held in reset");
    revision_writes("with the clk domain held in reset", 32'h1, 1'b1);
    wait_clk(300);
    revision_read("with the clk domain held in reset, later");
    clk_in_reset = 1'b0;
    revision_after_release(32'h0, "the clk reset ends");

    // Both domains held in reset
    write_ok(REG_RESET, 32'h3);
    clk_in_reset = 1'b1;
    hclk_in_reset = 1'b1;
    revision_read("with both domains held in reset");
    read_check(REG_RESET, 32'h3, "RESET while both domains are held");
    wait_clk(300);
    clk_in_reset = 1'b0;
    hclk_in_reset = 1'b0;
    revision_after_release(32'h0, "both resets end");

    // The clk reset ends around the decode of a REVISION read: with clk stopped the released domain stays in
    // reset, and clk restarts from 8 to 0 rck cycles before the cycle in which the read is decoded, so that
    // some read is decoded in the first rck cycle after the clk domain is seen out of reset.
    for (int lead = 8; lead >= 0; lead--) begin
      write_ok(REG_RESET, 32'h1);
      clk_in_reset = 1'b1;
      wait_clk(20);
      clk_enable = 1'b0;
      #20;
      clk_in_reset = 1'b0;
      ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h0), release_id);
      ring_post(ring_frame(CMD_READ, 4'd0, REG_REVISION, 32'd0), read_id);
      wait (ring_started > read_id);
      while (rck_cycle < ring_time_sent[read_id % RING_SLOTS] + 64 - lead) @(posedge rck);
      clk_enable = 1'b1;
      ring_wait(release_id, frame);
      if (frame[55:54] != 2'd0) fail($sformatf("RESET release with clk stopped returned status %0d", frame[55:54]));
      ring_wait(read_id, frame);
      revision_judge(frame, $sformatf("as the clk reset ends, clk restarted %0d rck cycles before its decode", lead));
    end

    wait_clk(200);
    launch_seen = 1'b0;
    dac_armed = 1'b1;
    read_check(REG_RESET, 32'h0, "RESET at the end");
    read_check(REG_ID, ID_VALUE, "ID at the end");
    revision_read("at the end");
    $display("revision: %0d REVISION reads checked", revision_reads);
    if (revision_reads < 50) fail($sformatf("bench: only %0d REVISION reads were checked", revision_reads));
  endtask

  // MEMORY SELF-TEST
  // The memory models measure each port's enable window and check its operations against the reference
  // stream. The bench marks their counters before a test and judges the difference after it.
  localparam int  MEMTEST_CYCLES = 17696;
  localparam int  MEMTEST_MARGIN = 12;          // clk cycles, about one rck cycle of decode jitter
  localparam int  SWEEP_CYCLES   = 256;
  localparam real RING_DECODE_NS = 6450.0;      // from the launch of a frame to the rck edge that decodes it
  localparam real RING_ROUND_NS  = 19300.0;     // from the posting of a frame to its whole response
  localparam logic [31:0] MEMTEST_BUSY = 32'h1;
  localparam logic [31:0] MEMTEST_DONE = 32'h2;
  localparam logic [31:0] MEMTEST_PASS = 32'h4;
  localparam logic [31:0] MEMTEST_FAIL_BITS = 32'h0FFF_0000;
  localparam int  MEMTEST_CASE_WORDS = 16;
  localparam logic [15:0] MEMTEST_TABLES [3] = '{TAP_BASE + 16'h3C8, BIT_BASE + 16'h14D, COEF_BASE + 16'h20B};

  int  window_mark [memtest_pkg::MEMORIES][2];
  int  matched_mark [memtest_pkg::MEMORIES][2];
  int  stream_error_mark [memtest_pkg::MEMORIES][2];
  int  functional_mark [memtest_pkg::MEMORIES];
  real memtest_start_ns = 0.0;   // decode of the last start
  real memtest_end_ns = 0.0;     // and the edge where its test must end
  real memtest_done_ns = 0.0;    // decode of the first read that saw done
  int  memtest_tests = 0;
  logic [31:0] memtest_case [0:25 + 32 * MEMTEST_CASE_WORDS];

  function automatic void memtest_mark();
    for (int m = 0; m < memtest_pkg::MEMORIES; m++) begin
      for (int p = 0; p < 2; p++) begin
        window_mark[m][p] = memtest_pkg::enable_windows[m][p];
        matched_mark[m][p] = memtest_pkg::stream_matched[m][p];
        stream_error_mark[m][p] = memtest_pkg::stream_errors[m][p];
      end
      functional_mark[m] = memtest_pkg::functional_in_test[m];
    end
  endfunction

  function automatic string port_name(input int m, input int p);
    return $sformatf("%s port %s", memtest_pkg::memory_name(m), p ? "B" : "A");
  endfunction

  // No enable may have risen since the mark.
  function automatic void memtest_quiet(input string what);
    for (int m = 0; m < memtest_pkg::MEMORIES; m++)
      for (int p = 0; p < memtest_pkg::memory_ports(m); p++)
        if (memtest_pkg::enable_windows[m][p] != window_mark[m][p])
          fail($sformatf("%s: %0d BIST enable windows at %s, expected none", what,
                         memtest_pkg::enable_windows[m][p] - window_mark[m][p], port_name(m, p)));
  endfunction

  // One window at every port since the mark, which rose after the start and fell by end_ns. A full window has
  // the specified length and every operation of the stream; a cut one is shorter, and what it held was right.
  function automatic void memtest_windows(input string what, input logic full, input real end_after_ns,
                                          input real end_ns);
    int windows;
    int length;
    for (int m = 0; m < memtest_pkg::MEMORIES; m++) begin
      for (int p = 0; p < memtest_pkg::memory_ports(m); p++) begin
        windows = memtest_pkg::enable_windows[m][p] - window_mark[m][p];
        length = memtest_pkg::enable_length[m][p];
        if (windows != 1) begin
          fail($sformatf("%s: %0d BIST enable windows at %s, expected 1", what, windows, port_name(m, p)));
          continue;
        end
        if (full && length != memtest_pkg::ENABLE_CYCLES)
          fail($sformatf("%s: BIST enable of %s high for %0d cycles, expected %0d", what, port_name(m, p), length,
                         memtest_pkg::ENABLE_CYCLES));
        if (!full && length >= memtest_pkg::ENABLE_CYCLES)
          fail($sformatf("%s: BIST enable of %s high for %0d cycles, expected the test to be cut short", what,
                         port_name(m, p), length));
        if (full && memtest_pkg::stream_matched[m][p] - matched_mark[m][p] != memtest_pkg::stream_count(m, p))
          fail($sformatf("%s: %0d operations of the stream at %s, expected %0d", what,
                         memtest_pkg::stream_matched[m][p] - matched_mark[m][p], port_name(m, p),
                         memtest_pkg::stream_count(m, p)));
        if (memtest_pkg::stream_errors[m][p] != stream_error_mark[m][p])
          fail($sformatf("%s: %0d operations at %s differ from the stream", what,
                         memtest_pkg::stream_errors[m][p] - stream_error_mark[m][p], port_name(m, p)));
        if (memtest_pkg::enable_rise_ns[m][p] < memtest_start_ns || memtest_pkg::enable_fall_ns[m][p] <= end_after_ns
            || memtest_pkg::enable_fall_ns[m][p] > end_ns)
          fail($sformatf("%s: BIST enable of %s high from %0.1f to %0.1f ns, outside %0.1f to %0.1f ns", what,
                         port_name(m, p), memtest_pkg::enable_rise_ns[m][p], memtest_pkg::enable_fall_ns[m][p],
                         memtest_start_ns, end_ns));
        if (p == 1 && (memtest_pkg::enable_rise_ns[m][1] != memtest_pkg::enable_rise_ns[m][0]
                       || memtest_pkg::enable_fall_ns[m][1] != memtest_pkg::enable_fall_ns[m][0]))
          fail($sformatf("%s: the BIST enables of %s differ in time (A %0.1f to %0.1f ns, B %0.1f to %0.1f ns)", what,
                         memtest_pkg::memory_name(m), memtest_pkg::enable_rise_ns[m][0],
                         memtest_pkg::enable_fall_ns[m][0], memtest_pkg::enable_rise_ns[m][1],
                         memtest_pkg::enable_fall_ns[m][1]));
      end
      if (memtest_pkg::functional_in_test[m] != functional_mark[m])
        fail($sformatf("%s: %0d functional accesses at %s with its BIST enable high", what,
                       memtest_pkg::functional_in_test[m] - functional_mark[m], memtest_pkg::memory_name(m)));
    end
  endfunction

  // Every run: each of the twelve models found its memory once, and none complained.
  function automatic void memtest_models_check();
    for (int m = 0; m < memtest_pkg::MEMORIES; m++)
      if (memtest_pkg::models_seen[m] != 1)
        fail($sformatf("the bench's memory model of %s was found %0d times, expected once", memtest_pkg::memory_name(m),
                       memtest_pkg::models_seen[m]));
    if (memtest_pkg::model_errors != 0)
      fail($sformatf("%0d complaints from the memory models (%0d against the datasheet rule)",
                     memtest_pkg::model_errors, memtest_pkg::rule_errors));
  endfunction

  // Posts a frame whose decode falls on the last rck edge at or before decode_ns (side -1) or on the first
  // at or after it (side 1). The ring must be idle.
  task automatic ring_post_at(input logic [63:0] frame, input real decode_ns, input int side, output int id);
    real decode;
    if (ring_queue.size() != 0 || ring_bits_out != 0) fail("bench: the ring is busy where a timed frame must go");
    forever begin
      @(posedge rck);
      decode = $realtime + 50.0 + RING_DECODE_NS;
      if (side < 0 && decode + 100.0 > decode_ns) break;
      if (side > 0 && decode >= decode_ns) break;
    end
    if (decode > decode_ns + 100.0 || decode < decode_ns - 100.0)
      fail($sformatf("bench: a frame due for decode at %0.1f ns is decoded at %0.1f ns", decode_ns, decode));
    ring_post(frame, id);
  endtask

  function automatic real decode_ns(input int id);
    return ring_launch_ns[id % RING_SLOTS] + RING_DECODE_NS;
  endfunction

  // Returns once the start is on the ring, so that accesses can follow it in the next frames. Its status is
  // judged by memtest_started.
  int memtest_start_id = 0;

  task automatic memtest_begin(input string what);
    memtest_mark();
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_MEMTEST_CTRL, 32'h1), memtest_start_id);
    wait (ring_started > memtest_start_id);
    memtest_start_ns = decode_ns(memtest_start_id);
    memtest_end_ns = memtest_start_ns + MEMTEST_CYCLES * clk_period_ns;
    memtest_tests++;
  endtask

  task automatic memtest_started(input string what);
    logic [63:0] frame;
    ring_wait(memtest_start_id, frame);
    if (frame[55:54] != 2'd0) fail($sformatf("start of %s returned status %0d", what, frame[55:54]));
  endtask

  // A read of MEMTEST_STATUS during or after a test, which sees busy or done and never both.
  task automatic memtest_status(input string what, input logic [31:0] allowed, output logic [31:0] data,
                                output real decoded);
    int id;
    logic [63:0] frame;
    ring_post(ring_frame(CMD_READ, 4'd0, REG_MEMTEST_STATUS, 32'd0), id);
    ring_wait(id, frame);
    data = frame[31:0];
    decoded = decode_ns(id);
    if (frame[55:54] != 2'd0) fail($sformatf("MEMTEST_STATUS read %s returned status %0d", what, frame[55:54]));
    if (data[1:0] == 2'b11) fail($sformatf("MEMTEST_STATUS read %s shows busy and done at once (0x%08h)", what, data));
    if (data[0] && (data & ~allowed) != 0)
      fail($sformatf("MEMTEST_STATUS read %s is 0x%08h with busy set, only 0x%08h may be", what, data, allowed));
  endtask

  task automatic memtest_busy_until(input string what, input real until_ns, input logic [31:0] allowed);
    logic [31:0] data;
    real decoded;
    memtest_started(what);
    while ($realtime + RING_ROUND_NS < until_ns) begin
      memtest_status($sformatf("during %s", what), allowed, data, decoded);
      if (!data[0]) fail($sformatf("MEMTEST_STATUS read during %s at %0.1f ns is 0x%08h, without busy", what, decoded, data));
    end
  endtask

  // Ends a test. side 1 places a read of MEMTEST_STATUS just after the specified end, which must see done,
  // side -1 one just before it, which must see busy, and side 0 polls. Side 2 places a start in the sweeps
  // that follow the test, which must be refused. Then the result and the windows.
  // One process ends every test, so that its code is built once.
  string       finish_what;
  int          finish_side;
  logic [31:0] finish_status;
  logic [31:0] finish_fail;
  int          finish_requests = 0;
  int          finish_served = 0;

  task automatic memtest_finish(input string what, input int side, input logic [31:0] status_wanted,
                                input logic [31:0] fail_wanted);
    finish_what = what;
    finish_side = side;
    finish_status = status_wanted;
    finish_fail = fail_wanted;
    finish_requests++;
    wait (finish_served == finish_requests);
  endtask

  always @(finish_requests) begin : finish_server
    logic [31:0] allowed;
    logic [31:0] data;
    real decoded;
    real probe_ns;
    int id;
    logic [63:0] frame;
    allowed = MEMTEST_BUSY | (finish_status & MEMTEST_FAIL_BITS);
    probe_ns = memtest_end_ns + finish_side * MEMTEST_MARGIN * clk_period_ns;
    memtest_busy_until(finish_what, probe_ns - RING_DECODE_NS - 200.0, allowed);
    if (finish_side == 2) begin
      ring_post_at(ring_frame(CMD_WRITE, 4'd0, REG_MEMTEST_CTRL, 32'h1), memtest_end_ns + (SWEEP_CYCLES / 2) * clk_period_ns,
                   -1, id);
      ring_wait(id, frame);
      if (frame[55:54] != 2'd1)
        fail($sformatf("start %0.1f clk cycles after the end of %s returned status %0d, expected 1",
                       (decode_ns(id) - memtest_end_ns) / clk_period_ns, finish_what, frame[55:54]));
      memtest_done_ns = decode_ns(id);
    end else if (finish_side != 0) begin
      ring_post_at(ring_frame(CMD_READ, 4'd0, REG_MEMTEST_STATUS, 32'd0), probe_ns, finish_side, id);
      ring_wait(id, frame);
      data = frame[31:0];
      if (frame[55:54] != 2'd0 || data[1:0] != (finish_side < 0 ? 2'b01 : 2'b10))
        fail($sformatf("MEMTEST_STATUS read %0.1f clk cycles %s the end of %s is 0x%08h with status %0d, expected %s",
                       (decode_ns(id) - memtest_end_ns) / clk_period_ns, finish_side < 0 ? "before" : "after",
                       finish_what, data, frame[55:54], finish_side < 0 ? "busy" : "done"));
      if (finish_side > 0) memtest_done_ns = decode_ns(id);
    end
    data = '0;
    while (finish_side <= 0 && !data[1]) begin
      memtest_status($sformatf("at the end of %s", finish_what), allowed, data, decoded);
      memtest_done_ns = decoded;
      if (decoded > memtest_end_ns + 2 * RING_DECODE_NS) break;
    end
    read_check(REG_MEMTEST_STATUS, finish_status, $sformatf("MEMTEST_STATUS after %s", finish_what));
    read_check(REG_MEMTEST_FAIL, finish_fail, $sformatf("MEMTEST_FAIL after %s", finish_what));
    memtest_windows(finish_what, 1'b1, memtest_start_ns, memtest_done_ns);
    if (finish_side == 2) begin
      memtest_mark();
      wait_clk(2 * SWEEP_CYCLES);
      memtest_quiet($sformatf("a start in the sweeps after %s", finish_what));
    end
    finish_served = finish_requests;
  end

  // One word of each of the eight table memories: the tap memories of lanes 0 to 3, the bit tables of both
  // modes and both canceller rows.
  localparam logic [15:0] MEMTEST_WORDS [8] = '{TAP_BASE + 16'h0C8, TAP_BASE + 16'h1C8, TAP_BASE + 16'h2C8,
                                                TAP_BASE + 16'h3C8, BIT_BASE + 16'h04D, BIT_BASE + 16'h14D,
                                                COEF_BASE + 16'h00B, COEF_BASE + 16'h20B};
  localparam logic [31:0] MEMTEST_VALUES [8] = '{32'hA5A5_5A5A, 32'h1234_8765, 32'h0F0F_7070, 32'hC3C3_3C3C,
                                                 32'h0155_0003, 32'h03FF_000A, 32'h1357_9BDF, 32'h2468_ACE0};

  task automatic memtest_load_tables();
    int id [8];
    logic [63:0] frame;
    foreach (MEMTEST_WORDS[i]) ring_post(ring_frame(CMD_WRITE, 4'd0, MEMTEST_WORDS[i], MEMTEST_VALUES[i]), id[i]);
    foreach (MEMTEST_WORDS[i]) begin
      ring_wait(id[i], frame);
      if (frame[55:54] != 2'd0)
        fail($sformatf("write of 0x%04h before a test returned status %0d", MEMTEST_WORDS[i], frame[55:54]));
    end
  endtask

  task automatic memtest_tables_clear(input string what);
    int id [8];
    logic [63:0] frame;
    foreach (MEMTEST_WORDS[i]) ring_post(ring_frame(CMD_READ, 4'd0, MEMTEST_WORDS[i], 32'd0), id[i]);
    foreach (MEMTEST_WORDS[i]) begin
      ring_wait(id[i], frame);
      if (frame[55:54] != 2'd0 || frame[31:0] != 32'h0)
        fail($sformatf("table word 0x%04h after %s is 0x%08h with status %0d, expected 0", MEMTEST_WORDS[i], what,
                       frame[31:0], frame[55:54]));
    end
  endtask

  // Refused and served accesses while a test runs. A ring access takes 193 rck cycles from posting to
  // response, so they are posted back to back and judged as their responses come. The 20 of them and the
  // start take 1,472 rck cycles of the 1,539 that a test lasts.
  typedef struct {
    logic [63:0] frame;
    logic [1:0]  status;
    logic        checked;   // read data compared
    logic [31:0] data;
  } ring_access;

  function automatic ring_access access(input logic [3:0] cmd, input logic [15:0] address, input logic [31:0] data,
                                        input logic [1:0] status, input logic checked = 1'b0,
                                        input logic [31:0] wanted = 32'h0);
    return '{ring_frame(cmd, 4'd0, address, data), status, checked, wanted};
  endfunction

  task automatic memtest_accesses(input string what);
    ring_access accesses [$];
    int id [32];
    logic [63:0] frame;
    accesses.push_back(access(CMD_WRITE, REG_MEMTEST_CTRL, 32'h1, 2'd1));
    accesses.push_back(access(CMD_READ, REG_CTRL, 32'h0, 2'd1, 1'b1));
    accesses.push_back(access(CMD_WRITE, REG_CTRL, CTRL_RUN | CTRL_LMS, 2'd1));
    foreach (MEMTEST_TABLES[i]) begin
      accesses.push_back(access(CMD_READ, MEMTEST_TABLES[i], 32'h0, 2'd1, 1'b1));
      accesses.push_back(access(CMD_WRITE, MEMTEST_TABLES[i], 32'h1357_9BDF, 2'd1));
    end
    accesses.push_back(access(CMD_READ, REG_MEMTEST_STATUS, 32'h0, 2'd0, 1'b1, MEMTEST_BUSY));
    accesses.push_back(access(CMD_READ, REG_MEMTEST_FAIL, 32'h0, 2'd0, 1'b1));
    accesses.push_back(access(CMD_READ, REG_MEMTEST_CTRL, 32'h0, 2'd0, 1'b1));
    accesses.push_back(access(CMD_WRITE, REG_MEMTEST_CTRL, 32'h0, 2'd0));
    accesses.push_back(access(CMD_WRITE, REG_MEMTEST_STATUS, 32'h0, 2'd1));
    accesses.push_back(access(CMD_READ, REG_ID, 32'h0, 2'd0, 1'b1, ID_VALUE));
    accesses.push_back(access(CMD_READ, REG_ECHO_TAPS, 32'h0, 2'd0, 1'b1, echo_taps));
    accesses.push_back(access(CMD_WRITE, REG_LMS_MU, 32'h11, 2'd0));
    accesses.push_back(access(CMD_READ, REG_LMS_MU, 32'h0, 2'd0, 1'b1, 32'h11));
    accesses.push_back(access(CMD_READ, REG_LAT_MAX, 32'h0, 2'd0));
    accesses.push_back(access(CMD_READ, REG_REVISION, 32'h0, 2'd0, 1'b1, REVISION_VALUE));

    foreach (accesses[i]) ring_post(accesses[i].frame, id[i]);
    foreach (accesses[i]) begin
      ring_wait(id[i], frame);
      if (frame[55:54] != accesses[i].status)
        fail($sformatf("%s of 0x%04h during %s returned status %0d, expected %0d",
                       accesses[i].frame[63:60] == CMD_READ ? "read" : "write", accesses[i].frame[47:32], what,
                       frame[55:54], accesses[i].status));
      else if (accesses[i].checked && frame[31:0] != accesses[i].data)
        fail($sformatf("read of 0x%04h during %s is 0x%08h, expected 0x%08h", accesses[i].frame[47:32], what,
                       frame[31:0], accesses[i].data));
      if (decode_ns(id[i]) > memtest_end_ns - MEMTEST_MARGIN * clk_period_ns)
        fail($sformatf("bench: the access to 0x%04h meant for %s was decoded after its end", accesses[i].frame[47:32],
                       what));
    end
  endtask

  // A start that reaches the clk side in the sweep right after a clk domain reset. clk stops while the
  // domain is held, so it cannot leave reset before clk restarts 3 rck cycles ahead of the start's decode.
  task automatic memtest_start_in_reset_sweep();
    int release_id;
    int start_id;
    logic [63:0] frame;
    memtest_mark();
    core_reset_begin();
    wait_clk(20);
    clk_enable = 1'b0;
    #20;
    clk_in_reset = 1'b0;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h0), release_id);
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_MEMTEST_CTRL, 32'h1), start_id);
    wait (ring_started > start_id);
    while (rck_cycle < ring_time_sent[start_id % RING_SLOTS] + 64 - 3) @(posedge rck);
    clk_enable = 1'b1;
    ring_wait(release_id, frame);
    if (frame[55:54] != 2'd0) fail($sformatf("RESET release with clk stopped returned status %0d", frame[55:54]));
    ring_wait(start_id, frame);
    if (frame[55:54] != 2'd1)
      fail($sformatf("start in the sweep after a clk reset returned status %0d, expected 1", frame[55:54]));
    wait_clk(200);
    launch_seen = 1'b0;
    dac_armed = 1'b1;
    memtest_quiet("a start in the sweep after a clk reset");
    read_check(REG_MEMTEST_STATUS, 32'h0, "MEMTEST_STATUS after a start in the sweep after a clk reset");
  endtask

  // Reference stream of the package against the checksums of the model
  task automatic memtest_stream_check();
    $readmemh("tests/cases/memtest.hex", memtest_case);
    for (int m = 0; m < memtest_pkg::MEMORIES; m++)
      for (int p = 0; p < memtest_pkg::memory_ports(m); p++)
        if (memtest_pkg::stream_checksum(m, p) != memtest_case[1 + 2 * m + p])
          fail($sformatf("stream checksum of %s is 0x%08h in the bench's package and 0x%08h in the model", port_name(m, p),
                         memtest_pkg::stream_checksum(m, p), memtest_case[1 + 2 * m + p]));
  endtask

  // RUNS OF THE SELF-TEST
  // Idle accesses and refused starts, a test with accesses in it and a read just after its end, one with a
  // read just before its end, and a start in the sweep after a clk reset. The run goes on with the workload.
  task automatic run_memtest();
    logic [31:0] data;
    logic [1:0] status;
    int id;
    logic [63:0] frame;
    memtest_stream_check();

    // Idle
    read_check(REG_MEMTEST_STATUS, 32'h0, "MEMTEST_STATUS after reset");
    read_check(REG_MEMTEST_FAIL, 32'h0, "MEMTEST_FAIL after reset");
    read_check(REG_MEMTEST_CTRL, 32'h0, "MEMTEST_CTRL after reset");
    memtest_mark();
    write_ok(REG_MEMTEST_CTRL, 32'hFFFF_FFFE);
    ring_write(REG_MEMTEST_STATUS, 32'hFFFF_FFFF, status);
    expect_equal("status of a MEMTEST_STATUS write", longint'(status), 1);
    ring_write(REG_MEMTEST_FAIL, 32'hFFFF_FFFF, status);
    expect_equal("status of a MEMTEST_FAIL write", longint'(status), 1);
    write_ok(REG_CTRL, CTRL_RUN);
    ring_write(REG_MEMTEST_CTRL, 32'h1, status);
    expect_equal("status of a start while run is set", longint'(status), 1);
    write_ok(REG_CTRL, 32'h0);
    wait_clk(300);
    memtest_quiet("starts that were refused or had bit 0 clear");
    read_check(REG_MEMTEST_STATUS, 32'h0, "MEMTEST_STATUS after starts that were refused or had bit 0 clear");

    // First test
    memtest_load_tables();
    write_ok(REG_LMS_MU, 32'h7);
    write_ok(REG_XT_MU, 32'h3);
    write_ok(REG_RX_OFFSET, 32'd100);
    write_ok(REG_FFT_SCALE, 32'h0F0);
    memtest_begin("the first test");
    memtest_accesses("the first test");
    memtest_finish("the first test", 1, MEMTEST_DONE | MEMTEST_PASS, 32'h0);
    $display("FIGURE memtest_start_ns %0d", longint'(memtest_start_ns));
    $display("FIGURE memtest_end_ns %0d", longint'(memtest_done_ns + 500.0));
    read_check(REG_CTRL, 32'h0, "CTRL after the first test");
    read_check(REG_LMS_MU, 32'h11, "LMS_MU after the first test, written during it");
    read_check(REG_XT_MU, 32'h3, "XT_MU after the first test");
    read_check(REG_RX_OFFSET, 32'd100, "RX_OFFSET after the first test");
    read_check(REG_FFT_SCALE, 32'h0F0, "FFT_SCALE after the first test");
    memtest_tables_clear("the first test");
    write_ok(REG_RX_OFFSET, 32'd0);
    write_ok(REG_FFT_SCALE, 32'h1FF);

    // Second test, and a start in the sweep after a clk reset
    memtest_begin("the second test");
    memtest_finish("the second test", -1, MEMTEST_DONE | MEMTEST_PASS, 32'h0);
    memtest_start_in_reset_sweep();

    $display("memtest: %0d tests", memtest_tests);
  endtask

  // Faults from the model's list, one test each, the faults placed in the memory models
  task automatic run_memtest_faults();
    int tests;
    int base;
    int count;
    logic [31:0] word;
    memtest_stream_check();
    tests = int'(memtest_case[0]);
    if (tests < 14) fail($sformatf("bench: only %0d fault tests in the case file", tests));
    for (int t = 0; t < tests; t++) begin
      base = 25 + t * MEMTEST_CASE_WORDS;
      count = int'(memtest_case[base]);
      memtest_pkg::clear_faults();
      for (int slot = 0; slot < count; slot++) begin
        word = memtest_case[base + 1 + 3 * slot];
        memtest_pkg::fault_memory[slot] = int'(word[31:24]);
        memtest_pkg::fault_kind[slot] = int'(word[23:16]);
        memtest_pkg::fault_port[slot] = int'(word[15:8]);
        memtest_pkg::fault_value[slot] = int'(word[7:0]);
        memtest_pkg::fault_address[slot] = int'(memtest_case[base + 2 + 3 * slot]);
        memtest_pkg::fault_other[slot] = int'(memtest_case[base + 3 + 3 * slot][31:16]);
        memtest_pkg::fault_bit[slot] = int'(memtest_case[base + 3 + 3 * slot][15:0]);
      end
      memtest_pkg::faults_on = 1'b1;
      memtest_begin($sformatf("fault test %0d", t));
      memtest_finish($sformatf("fault test %0d (%0d faults, first in %s)", t, count,
                               memtest_pkg::memory_name(memtest_pkg::fault_memory[0])), 0,
                     memtest_case[base + 13], memtest_case[base + 14]);
      memtest_pkg::clear_faults();
      wait_clk(2 * SWEEP_CYCLES);
    end
    $display("memtest: %0d fault tests", tests);
  endtask

  // A clk domain reset in the middle of a test ends it at once, and the next test passes and refuses a start
  // in its sweeps.
  task automatic memtest_clk_reset();
    int id;
    int release_id;
    logic [63:0] frame;
    logic [31:0] data;
    logic [1:0] status;
    real reset_ns;
    ring_drain();
    write_ok(REG_CTRL, 32'h0);
    wait_clk(SWEEP_CYCLES);
    memtest_load_tables();
    write_ok(REG_LMS_MU, 32'h5);
    memtest_begin("a test cut by a clk reset");
    memtest_busy_until("a test cut by a clk reset", memtest_start_ns + 0.4 * (memtest_end_ns - memtest_start_ns),
                       MEMTEST_BUSY);
    dac_armed = 1'b0;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h1), id);
    wait (ring_started > id);
    reset_ns = decode_ns(id);
    ring_wait(id, frame);
    clk_in_reset = 1'b1;
    ring_read(REG_MEMTEST_STATUS, data, status);
    expect_equal("status of a MEMTEST_STATUS read in the clk reset", longint'(status), 1);
    memtest_windows("a test cut by a clk reset", 1'b0, reset_ns - 1.0, reset_ns + 2 * clk_period_ns + 100.0);

    // Release and read in the next frame
    clk_in_reset = 1'b0;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h0), release_id);
    ring_read(REG_MEMTEST_STATUS, data, status);
    expect_equal("status of the first MEMTEST_STATUS read after the clk reset", longint'(status), 0);
    expect_equal("MEMTEST_STATUS after a clk reset in a test", longint'(data), 0);
    read_check(REG_MEMTEST_FAIL, 32'h0, "MEMTEST_FAIL after a clk reset in a test");
    read_check(REG_LMS_MU, 32'h0, "LMS_MU after a clk reset in a test");
    memtest_tables_clear("a clk reset in a test");
    wait_clk(200);
    launch_seen = 1'b0;
    dac_armed = 1'b1;

    memtest_begin("the test after a clk reset");
    memtest_finish("the test after a clk reset", 2, MEMTEST_DONE | MEMTEST_PASS, 32'h0);
  endtask

  // An hclk domain reset in the middle of a test leaves it running.
  task automatic memtest_hclk_reset();
    int id;
    logic [63:0] frame;
    logic [31:0] data;
    logic [1:0] status;
    write_ok(REG_CTRL, 32'h0);
    wait_clk(SWEEP_CYCLES);
    memtest_begin("a test across an hclk reset");
    memtest_busy_until("a test across an hclk reset", memtest_start_ns + 0.3 * (memtest_end_ns - memtest_start_ns),
                       MEMTEST_BUSY);
    write_ok(REG_RESET, 32'h2);
    hclk_in_reset = 1'b1;
    read_check(REG_MEMTEST_STATUS, MEMTEST_BUSY, "MEMTEST_STATUS in an hclk reset");
    wait_clk(600);
    hclk_in_reset = 1'b0;
    ring_post(ring_frame(CMD_WRITE, 4'd0, REG_RESET, 32'h0), id);
    ring_read(REG_MEMTEST_STATUS, data, status);
    expect_equal("status of the first MEMTEST_STATUS read after the hclk reset", longint'(status), 0);
    expect_equal("MEMTEST_STATUS after the hclk reset", longint'(data), MEMTEST_BUSY);
    memtest_finish("a test across an hclk reset", 0, MEMTEST_DONE | MEMTEST_PASS, 32'h0);
  endtask

  // rst_n in the middle of a test acts as a clk domain reset with every other domain reset too.
  task automatic memtest_pin_reset();
    int id;
    logic [63:0] frame;
    logic [31:0] data;
    logic [1:0] status;
    real reset_ns;
    memtest_load_tables();
    memtest_begin("a test cut by rst_n");
    memtest_busy_until("a test cut by rst_n", memtest_start_ns + 0.6 * (memtest_end_ns - memtest_start_ns),
                       MEMTEST_BUSY);
    ring_drain();
    conv_armed = 1'b0;
    dac_armed = 1'b0;
    conv_locked = 1'b0;
    launch_seen = 1'b0;
    rst_n = 1'b0;
    reset_ns = $realtime;
    #997;
    memtest_windows("a test cut by rst_n", 1'b0, reset_ns, reset_ns + 2 * clk_period_ns);
    rst_n = 1'b1;
    next_optional = 1'b1;
    ring_post(ring_frame(CMD_READ, 4'd0, REG_MEMTEST_STATUS, 32'd0), id);
    ring_read(REG_MEMTEST_STATUS, data, status);
    expect_equal("status of the second frame after rst_n in a test", longint'(status), 0);
    expect_equal("MEMTEST_STATUS after rst_n in a test", longint'(data), 0);
    ring_wait(id, frame);
    if (frame != '0 && frame[31:0] != 32'h0)
      fail($sformatf("MEMTEST_STATUS in the first rck cycle after rst_n in a test is 0x%08h", frame[31:0]));
    arm_checks();
    read_check(REG_MEMTEST_FAIL, 32'h0, "MEMTEST_FAIL after rst_n in a test");
    read_check(REG_RESET, 32'h0, "RESET after rst_n in a test");
    memtest_tables_clear("rst_n in a test");
  endtask

  // MERGED RUNS
  // A run may name several tests. One after a comma starts from a pin reset with fresh bench state, and one
  // after a plus goes on from the state that the one before left.
  task automatic bench_restart();
    ring_drain();
    tx_enable = 1'b0;
    ready_pattern = READY_OFF;
    channel = CHANNEL_SILENT;
    dac_zero_expected = 1'b0;
    compare_model = 1'b0;
    measure_symbols = 1'b0;
    keep_symbols = 1'b0;
    farend_enable = 1'b0;
    farend_follow = 1'b1;
    flag_error_once = 1'b0;
    clk_in_reset = 1'b0;
    hclk_in_reset = 1'b0;
    tx_base = '{0, 0};
    tx_known = '{1'b0, 1'b0};
    symbols_seen = '{0, 0};
    symbols_measured = '{0, 0};
    symbol_start = '{0, 0};
    symbol_worst = 0;
    model_checked = '{0, 0};
    model_mismatches = 0;
    kept_count = 0;
    farend_symbol = '{-1, -1};
    farend_start = 0;
    pin_reset();
    tx_next = 0;
    tx_limit = PAYLOAD_BYTES;
    rx_byte.delete();
    rx_time.delete();
    accept_log_time.delete();
    accept_log_count.delete();
    window_start.delete();
    window_end.delete();
    junk_time.delete();
  endtask

  // MAIN
  string parts [$];

  logic restart_before [$];

  function automatic void split_tests(input string list);
    int first;
    first = 0;
    parts.delete();
    restart_before.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == "," || list.getc(i) == "+") begin
        parts.push_back(list.substr(first, i - 1));
        restart_before.push_back(first > 0 && list.getc(first - 1) == ",");
        first = i + 1;
      end
  endfunction

  task automatic run_part(input string name);
    case (name)
      "workload":       run_workload();
      "reset_pin":      begin run_reset_pin(); memtest_pin_reset(); end
      "reset_core":     begin run_reset_core(); memtest_clk_reset(); end
      "reset_host":     begin run_reset_host(); memtest_hclk_reset(); end
      "flag":           run_flag();
      "host":           run_host();
      "deadline":       run_deadline();
      "run_clear":      run_run_clear();
      "echo":           run_echo();
      "ring":           run_ring();
      "xtalk":          run_xtalk();
      "xcheck":         run_xcheck();
      "revision":       run_revision();
      "memtest":        run_memtest();
      "memtest_faults": run_memtest_faults();
      default:          fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test));
    split_tests(test);
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("channel_delay=%d", channel_delay));
    void'($value$plusargs("echo_taps=%d", echo_taps));
    fork
      begin
        #(limit_ms * 1.0e6);
        fail($sformatf("watchdog: run %s did not end within %0.1f ms", test, limit_ms));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    pin_reset();
    foreach (parts[i]) begin
      if (restart_before[i]) bench_restart();
      run_part(parts[i]);
    end
    ring_drain();

    $display("run %s: %0d clk cycles, %0d and %0d transmit symbols seen, %0d errors", test, clk_cycle,
             symbols_seen[0], symbols_seen[1], errors);
    memtest_models_check();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
