// Unit testbench for the transform engine, its sequencer and the symbol buffer arbiters.
`timescale 1ns / 1ps

module fft_engine_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // VECTORS
  localparam int CASE_WORDS = 513;
  localparam int CASES      = 8;

  logic [63:0] vectors [0:CASES*CASE_WORDS-1];
  string       vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/unit/fft/vectors.hex";
    $readmemh(vector_file, vectors);
  end

  function automatic logic [63:0] case_input(int index, int word);
    return vectors[index * CASE_WORDS + 1 + word];
  endfunction

  function automatic logic [63:0] case_expected(int index, int word);
    return vectors[index * CASE_WORDS + 257 + word];
  endfunction

  // CONTROL INPUTS
  logic       run = 1'b0;
  logic [8:0] fft_scale = 9'd0;
  logic [8:0] ifft_scale = 9'd0;
  logic       tx_swap_both = 1'b0;
  logic       rx_swap_both = 1'b0;
  logic       tx_drain_half0 = 1'b0;
  logic       tx_drain_half1 = 1'b0;
  logic       rx_fill_half0 = 1'b0;
  logic       rx_fill_half1 = 1'b0;
  logic       map_done = 1'b0;
  logic       xt_done = 1'b0;
  logic       dm_done = 1'b0;
  logic       tx_swap [2], rx_swap [2], drain_half [2], fill_half [2];   // engine inputs

  logic tx_work_half0, tx_work_half1, rx_work_half0, rx_work_half1;
  logic ifft_done0, ifft_done1;
  logic map_start, xt_start, dm_start, dm_abort;

  // UNIT MASTERS
  // Index 0 and 1 are buffers rx0/rx1 for the canceller and demapper, tx0/tx1 for the mapper.
  logic        map_req [2], map_we [2], map_gnt [2];
  logic [8:0]  map_addr [2];
  logic [63:0] map_wdata [2];
  logic        xt_req [2], xt_gnt [2];
  logic [8:0]  xt_addr [2];
  logic        dm_req [2], dm_gnt [2];
  logic [8:0]  dm_addr [2];

  initial begin
    for (int m = 0; m < 2; m++) begin
      map_req[m] = 1'b0;
      map_we[m] = 1'b1;
      map_addr[m] = 9'd0;
      map_wdata[m] = 64'd0;
      xt_req[m] = 1'b0;
      xt_addr[m] = 9'd0;
      dm_req[m] = 1'b0;
      dm_addr[m] = 9'd0;
    end
  end

  // BUFFERS
  // Index 0 rx0, 1 rx1, 2 tx0, 3 tx1.
  logic        conv_req [4];
  logic        conv_we [4];
  logic [8:0]  conv_addr [4];
  logic [63:0] conv_wdata [4];
  logic [63:0] conv_bm [4];
  logic        eng_req [4], eng_we [4], eng_gnt [4];
  logic [8:0]  eng_addr [4];
  logic [63:0] eng_wdata [4], eng_bm [4];
  logic        mem_req [4], mem_we [4];
  logic [8:0]  mem_addr [4];
  logic [63:0] mem_wdata [4], mem_bm [4], rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    sym_buf u_port (
      .conv_req   (conv_req[b]),
      .conv_we    (conv_we[b]),
      .conv_addr  (conv_addr[b]),
      .conv_wdata (conv_wdata[b]),
      .conv_bm    (conv_bm[b]),
      .eng_req    (eng_req[b]),
      .eng_we     (eng_we[b]),
      .eng_addr   (eng_addr[b]),
      .eng_wdata  (eng_wdata[b]),
      .eng_bm     (eng_bm[b]),
      .eng_gnt    (eng_gnt[b]),
      .mem_req    (mem_req[b]),
      .mem_we     (mem_we[b]),
      .mem_addr   (mem_addr[b]),
      .mem_wdata  (mem_wdata[b]),
      .mem_bm     (mem_bm[b])
    );

    sram_512x64 u_buf (
      .clk       (clk),
      .req       (mem_req[b]),
      .we        (mem_we[b]),
      .addr      (mem_addr[b]),
      .wdata     (mem_wdata[b]),
      .bm        (mem_bm[b]),
      .rdata     (rdata[b]),
      .hold      (1'b0),
      .bist_en   ('0),
      .bist_men  ('0),
      .bist_wen  ('0),
      .bist_ren  ('0),
      .bist_addr ('0),
      .bist_din  ('0),
      .bist_bm   ('0)
    );
  end

  // DUT
  fft_engine u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .run            (run),
    .fft_scale      (fft_scale),
    .ifft_scale     (ifft_scale),
    .tx_swap0       (tx_swap[0]),
    .tx_swap1       (tx_swap[1]),
    .tx_drain_half0 (drain_half[0]),
    .tx_drain_half1 (drain_half[1]),
    .rx_swap0       (rx_swap[0]),
    .rx_swap1       (rx_swap[1]),
    .rx_fill_half0  (fill_half[0]),
    .rx_fill_half1  (fill_half[1]),
    .tx_work_half0  (tx_work_half0),
    .tx_work_half1  (tx_work_half1),
    .rx_work_half0  (rx_work_half0),
    .rx_work_half1  (rx_work_half1),
    .ifft_done0     (ifft_done0),
    .ifft_done1     (ifft_done1),
    .map_start      (map_start),
    .map_done       (map_done),
    .xt_start       (xt_start),
    .xt_done        (xt_done),
    .dm_start       (dm_start),
    .dm_done        (dm_done),
    .dm_abort       (dm_abort),
    .map_tx0_req    (map_req[0]),
    .map_tx0_we     (map_we[0]),
    .map_tx0_addr   (map_addr[0]),
    .map_tx0_wdata  (map_wdata[0]),
    .map_tx0_bm     ('1),
    .map_tx0_gnt    (map_gnt[0]),
    .map_tx1_req    (map_req[1]),
    .map_tx1_we     (map_we[1]),
    .map_tx1_addr   (map_addr[1]),
    .map_tx1_wdata  (map_wdata[1]),
    .map_tx1_bm     ('1),
    .map_tx1_gnt    (map_gnt[1]),
    .xt_rx0_req     (xt_req[0]),
    .xt_rx0_we      (1'b0),
    .xt_rx0_addr    (xt_addr[0]),
    .xt_rx0_wdata   (64'd0),
    .xt_rx0_bm      (64'd0),
    .xt_rx0_gnt     (xt_gnt[0]),
    .xt_rx1_req     (xt_req[1]),
    .xt_rx1_we      (1'b0),
    .xt_rx1_addr    (xt_addr[1]),
    .xt_rx1_wdata   (64'd0),
    .xt_rx1_bm      (64'd0),
    .xt_rx1_gnt     (xt_gnt[1]),
    .dm_rx0_req     (dm_req[0]),
    .dm_rx0_we      (1'b0),
    .dm_rx0_addr    (dm_addr[0]),
    .dm_rx0_wdata   (64'd0),
    .dm_rx0_bm      (64'd0),
    .dm_rx0_gnt     (dm_gnt[0]),
    .dm_rx1_req     (dm_req[1]),
    .dm_rx1_we      (1'b0),
    .dm_rx1_addr    (dm_addr[1]),
    .dm_rx1_wdata   (64'd0),
    .dm_rx1_bm      (64'd0),
    .dm_rx1_gnt     (dm_gnt[1]),
    .rx0_eng_req    (eng_req[0]),
    .rx0_eng_we     (eng_we[0]),
    .rx0_eng_addr   (eng_addr[0]),
    .rx0_eng_wdata  (eng_wdata[0]),
    .rx0_eng_bm     (eng_bm[0]),
    .rx0_eng_gnt    (eng_gnt[0]),
    .rx0_rdata      (rdata[0]),
    .rx1_eng_req    (eng_req[1]),
    .rx1_eng_we     (eng_we[1]),
    .rx1_eng_addr   (eng_addr[1]),
    .rx1_eng_wdata  (eng_wdata[1]),
    .rx1_eng_bm     (eng_bm[1]),
    .rx1_eng_gnt    (eng_gnt[1]),
    .rx1_rdata      (rdata[1]),
    .tx0_eng_req    (eng_req[2]),
    .tx0_eng_we     (eng_we[2]),
    .tx0_eng_addr   (eng_addr[2]),
    .tx0_eng_wdata  (eng_wdata[2]),
    .tx0_eng_bm     (eng_bm[2]),
    .tx0_eng_gnt    (eng_gnt[2]),
    .tx0_rdata      (rdata[2]),
    .tx1_eng_req    (eng_req[3]),
    .tx1_eng_we     (eng_we[3]),
    .tx1_eng_addr   (eng_addr[3]),
    .tx1_eng_wdata  (eng_wdata[3]),
    .tx1_eng_bm     (eng_bm[3]),
    .tx1_eng_gnt    (eng_gnt[3]),
    .tx1_rdata      (rdata[3])
  );

  // CONVERTER SIDE
  // Receive buffers are written at slot cycle 20 and transmit buffers read at slot cycle 40 of their mode, in
  // the half that the engine does not own. The random mode takes about one cycle in four on every buffer. The
  // model mode runs each mode's indices and halves as the converter port and the residual unit do, with the
  // transmit read in slot cycle 4.
  localparam int CONV_OFF = 0;
  localparam int CONV_SLOTS = 1;
  localparam int CONV_RANDOM = 2;
  localparam int CONV_MODEL = 3;

  int         conv_mode = CONV_OFF;
  logic [3:0] conv_random = 4'd0;
  logic [5:0] global_slot = 6'd0;
  logic [5:0] slot [2];
  logic [7:0] conv_word = 8'd0;
  int         conv_accesses = 0;

  always @(posedge clk) begin
    global_slot <= (global_slot == 6'd47) ? 6'd0 : global_slot + 6'd1;
    conv_word <= conv_word + 8'd37;
    for (int b = 0; b < 4; b++)
      conv_random[b] <= $urandom_range(3) == 0;
  end

  assign slot[0] = global_slot;
  assign slot[1] = (global_slot >= 6'd24) ? global_slot - 6'd24 : global_slot + 6'd24;

  // CONVERTER MODEL
  // A load request taken at the end of global slot cycle 47 starts mode 0 on slot cycle 0. A realign request
  // moves mode 0 to the other converter period at the next period boundary, as the realign flip does.
  localparam int SYMBOL = 544;
  localparam int TX_READ_CYCLE = 4;
  localparam int RX_POINT_CYCLE = 12;
  localparam int RX_CAPTURE_CYCLE = 16;
  localparam int RX_WRITE_CYCLE = 20;

  logic model_on = 1'b0;
  logic model_load = 1'b0;
  int   load_tx_index [2];
  logic load_drain_half [2];
  logic load_fill_half [2];
  int   rx_offset = 0;
  logic realign = 1'b0;

  logic realign_pending = 1'b0;
  logic flip = 1'b0;
  int   model_slot [2] = '{0, 24};
  int   tx_index [2] = '{0, 0};
  int   rx_capture [2] = '{0, 0};
  int   rx_point [2] = '{-1, -1};
  logic model_drain_half [2] = '{1'b0, 1'b0};
  logic model_fill_half [2] = '{1'b0, 1'b0};
  logic tx_read [2] = '{1'b0, 1'b0};
  logic rx_write [2] = '{1'b0, 1'b0};
  logic model_tx_swap [2] = '{1'b0, 1'b0};
  logic model_rx_swap [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    int   global_next;
    int   slot_next [2];
    logic boundary;
    logic flip_next;

    global_next = (int'(global_slot) + 1) % 48;
    boundary    = global_next % 24 == 0;
    flip_next   = model_load ? 1'b0 : flip ^ (realign_pending & boundary);
    slot_next[0] = flip_next ? (global_next + 24) % 48 : global_next;
    slot_next[1] = (slot_next[0] + 24) % 48;
    flip <= flip_next;
    if (model_load | (boundary & ~realign))
      realign_pending <= 1'b0;
    else if (realign)
      realign_pending <= 1'b1;

    for (int m = 0; m < 2; m++) begin
      model_slot[m]    <= slot_next[m];
      tx_read[m]       <= slot_next[m] == TX_READ_CYCLE;
      rx_write[m]      <= slot_next[m] == RX_WRITE_CYCLE && rx_point[m] >= 0;
      model_tx_swap[m] <= 1'b0;
      model_rx_swap[m] <= 1'b0;

      if (model_load) begin
        tx_index[m]         <= load_tx_index[m];
        rx_capture[m]       <= load_tx_index[m];
        rx_point[m]         <= -1;
        model_drain_half[m] <= load_drain_half[m];
        model_fill_half[m]  <= load_fill_half[m];
      end else begin
        if (slot_next[m] == 2)
          tx_index[m] <= (tx_index[m] + 1) % SYMBOL;
        if (slot_next[m] == TX_READ_CYCLE && tx_index[m] == SYMBOL - 1) begin
          model_drain_half[m] <= ~model_drain_half[m];
          model_tx_swap[m]    <= 1'b1;
        end
        if (slot_next[m] == RX_POINT_CYCLE)
          rx_point[m] <= (rx_capture[m] - rx_offset + 2 * SYMBOL) % SYMBOL - 32;
        if (slot_next[m] == RX_CAPTURE_CYCLE)
          rx_capture[m] <= tx_index[m];
        if (slot_next[m] == RX_WRITE_CYCLE + 1 && rx_write[m] && rx_point[m] == 511) begin
          model_fill_half[m] <= ~model_fill_half[m];
          model_rx_swap[m]   <= 1'b1;
        end
      end
    end
  end

  // Swaps and halves seen by the engine
  assign tx_swap[0]    = tx_swap_both | (model_on & model_tx_swap[0]);
  assign tx_swap[1]    = tx_swap_both | (model_on & model_tx_swap[1]);
  assign rx_swap[0]    = rx_swap_both | (model_on & model_rx_swap[0]);
  assign rx_swap[1]    = rx_swap_both | (model_on & model_rx_swap[1]);
  assign drain_half[0] = model_on ? model_drain_half[0] : tx_drain_half0;
  assign drain_half[1] = model_on ? model_drain_half[1] : tx_drain_half1;
  assign fill_half[0]  = model_on ? model_fill_half[0] : rx_fill_half0;
  assign fill_half[1]  = model_on ? model_fill_half[1] : rx_fill_half1;

  // The read and write strobes of the model are the one-cycle requests of conv_req[0] to conv_req[3].
  always_comb begin
    if (conv_mode == CONV_RANDOM) begin
      for (int b = 0; b < 4; b++)
        conv_req[b] = conv_random[b];
    end else if (conv_mode == CONV_MODEL) begin
      conv_req[0] = rx_write[0];
      conv_req[1] = rx_write[1];
      conv_req[2] = tx_read[0];
      conv_req[3] = tx_read[1];
    end else begin
      conv_req[0] = (conv_mode == CONV_SLOTS) & (slot[0] == 6'd20);
      conv_req[1] = (conv_mode == CONV_SLOTS) & (slot[1] == 6'd20);
      conv_req[2] = (conv_mode == CONV_SLOTS) & (slot[0] == 6'd4);
      conv_req[3] = (conv_mode == CONV_SLOTS) & (slot[1] == 6'd4);
    end
    conv_we[0]    = 1'b1;
    conv_we[1]    = 1'b1;
    conv_we[2]    = 1'b0;
    conv_we[3]    = 1'b0;
    conv_addr[0]  = {fill_half[0], conv_word};
    conv_addr[1]  = {fill_half[1], conv_word};
    conv_addr[2]  = {drain_half[0], conv_word};
    conv_addr[3]  = {drain_half[1], conv_word};
    for (int b = 0; b < 4; b++) begin
      conv_wdata[b] = {conv_word, conv_word, conv_word, conv_word, conv_word, conv_word, conv_word, conv_word};
      conv_bm[b]    = 64'h0000_0000_0000_ffff;
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (conv_req[b])
        conv_accesses <= conv_accesses + 1;
  end

  // CHECKS
  int errors = 0;

  int printed = 0;
  bit message_seen [string];

  // A test prints its first 20 distinct messages and counts the rest, so that a broken pairing does not flood
  // the log.
  task automatic fail(string message);
    errors++;
    if (!message_seen.exists(message) && printed < 20) begin
      message_seen[message] = 1'b1;
      printed++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Every engine request that meets a converter access must be refused and held, and the bench's converter
  // side must keep out of the half under transform.
  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (eng_gnt[b] & conv_req[b])
        fail($sformatf("buffer %0d granted to the engine during a converter access", b));
      if (u_dut.u_datapath.busy & (int'(u_dut.fft_buffer) == b) & conv_req[b] & (conv_addr[b][8] == engine_half(b)))
        fail($sformatf("converter access to the half under transform in buffer %0d", b));
    end
  end

  // No control output may be unknown once reset is released.
  always @(negedge clk) begin
    if (rst_n && $isunknown({tx_work_half0, tx_work_half1, rx_work_half0, rx_work_half1, ifft_done0, ifft_done1,
                             map_start, xt_start, dm_start, dm_abort, map_gnt[0], map_gnt[1], xt_gnt[0], xt_gnt[1],
                             dm_gnt[0], dm_gnt[1], eng_req[0], eng_req[1], eng_req[2], eng_req[3], eng_we[0],
                             eng_we[1], eng_we[2], eng_we[3]}))
      fail("control output unknown after reset");
  end

  function automatic logic engine_half(int b);
    case (b)
      0:       return rx_work_half0;
      1:       return rx_work_half1;
      2:       return tx_work_half0;
      default: return tx_work_half1;
    endcase
  endfunction

  // TRANSFORM CYCLES
  int transform_cycles [$];
  int transform_stalls [$];
  int transform_buffers [$];
  int busy_start = 0;
  int stall_count = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_dut.u_datapath.port_req & ~u_dut.u_datapath.port_gnt)
      stall_count <= stall_count + 1;
    if (u_dut.fft_start) begin
      transform_buffers.push_back(int'(u_dut.fft_buffer));
      busy_start <= cycle;
      stall_count <= 0;
    end
    if (u_dut.fft_done) begin
      transform_cycles.push_back(cycle - busy_start);
      transform_stalls.push_back(stall_count);
    end
  end

  // BACKDOOR
  task automatic preload(int b, logic half, int index);
    for (int w = 0; w < 256; w++) begin
      case (b)
        0: g_buffer[0].u_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 8'(w)}] = case_input(index, w);
        1: g_buffer[1].u_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 8'(w)}] = case_input(index, w);
        2: g_buffer[2].u_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 8'(w)}] = case_input(index, w);
        default: g_buffer[3].u_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 8'(w)}] = case_input(index, w);
      endcase
    end
  endtask

  function automatic logic [63:0] peek(int b, logic half, int w);
    case (b)
      0:       return g_buffer[0].u_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 8'(w)}];
      1:       return g_buffer[1].u_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 8'(w)}];
      2:       return g_buffer[2].u_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 8'(w)}];
      default: return g_buffer[3].u_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{half, 8'(w)}];
    endcase
  endfunction

  task automatic check_half(int b, logic half, int index, string name);
    int mismatches = 0;
    for (int w = 0; w < 256; w++) begin
      if (peek(b, half, w) !== case_expected(index, w)) begin
        if (mismatches < 4)
          fail($sformatf("%s word %0d: %016h, model %016h", name, w, peek(b, half, w), case_expected(index, w)));
        mismatches++;
      end
    end
    $display("%s: %0d of 256 words differ from the model", name, mismatches);
    if (mismatches > 0)
      errors++;
  endtask

  // MAPPER STAND-IN
  // Writes the transmit inputs through the engine ports, one word per granted cycle.
  int tx_case = 2;

  task automatic map_write(int m, logic [8:0] address, logic [63:0] data);
    map_req[m] = 1'b1;
    map_addr[m] = address;
    map_wdata[m] = data;
    #1;
    while (!map_gnt[m]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    map_req[m] = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (map_start) begin
        @(negedge clk);
        for (int w = 0; w < 256; w++) begin
          map_write(0, {tx_work_half0, 8'(w)}, case_input(tx_case, w));
          map_write(1, {tx_work_half1, 8'(w)}, case_input(tx_case + 1, w));
        end
        map_done = 1'b1;
        @(negedge clk);
        map_done = 1'b0;
      end
    end
  end

  // CANCELLER STAND-IN
  // Reads both receive halves back through the engine ports and compares them with the model.
  int   rx_case = 0;
  int   xt_mismatches = 0;
  logic xt_compare = 1'b1;   // the model's receive halves hold converter words, not vectors

  task automatic xt_read(int r, logic [8:0] address, output logic [63:0] data);
    xt_req[r] = 1'b1;
    xt_addr[r] = address;
    #1;
    while (!xt_gnt[r]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    xt_req[r] = 1'b0;
    @(negedge clk);
    data = rdata[r];
  endtask

  initial begin
    logic [63:0] data;
    forever begin
      @(posedge clk);
      if (xt_start) begin
        @(negedge clk);
        xt_mismatches = 0;
        for (int r = 0; r < 2; r++) begin
          for (int w = 0; w < 256; w++) begin
            xt_read(r, {r == 0 ? rx_work_half0 : rx_work_half1, 8'(w)}, data);
            if (xt_compare && data !== case_expected(rx_case + r, w)) begin
              if (xt_mismatches < 4)
                fail($sformatf("rx%0d word %0d: %016h, model %016h", r, w, data, case_expected(rx_case + r, w)));
              xt_mismatches++;
            end
          end
        end
        if (xt_compare) begin
          $display("rx0 and rx1 read back through the canceller port: %0d of 512 words differ from the model",
                   xt_mismatches);
          if (xt_mismatches > 0)
            errors++;
        end
        xt_done = 1'b1;
        @(negedge clk);
        xt_done = 1'b0;
      end
    end
  end

  // DEMAPPER STAND-IN
  // Holds a read request open until dm_done or dm_abort, so that a grant after the abort would be seen.
  logic dm_finish = 1'b0;
  int   dm_grants_after_abort = 0;
  int   dm_aborts = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (dm_start) begin
        @(negedge clk);
        dm_req[0] = 1'b1;
        dm_addr[0] = {rx_work_half0, 8'd5};
        while (!dm_abort && !dm_finish)
          @(negedge clk);
        if (dm_abort) begin
          dm_aborts++;
          #1;
          if (dm_gnt[0])
            dm_grants_after_abort++;
        end else begin
          dm_done = 1'b1;
        end
        @(negedge clk);
        dm_done = 1'b0;
        dm_req[0] = 1'b0;
      end
    end
  end

  // JOB PAIRING
  // With the converter model on, every job must start on the swaps of both modes at one symbol boundary, both
  // made while run is set, and no converter access may touch a half that a running job holds. Realigns move
  // the two modes' boundaries apart by whole slots, so the swaps of one boundary are those less than half a
  // symbol period apart.
  localparam int TX = 0;
  localparam int RX = 1;
  localparam int PAIR_CYCLES = 13056;
  localparam int NONE = -1000000;

  string direction_name [2] = '{"transmit", "receive"};
  int    run_cycle = NONE;
  int    swap_cycle [2][2] = '{'{NONE, NONE}, '{NONE, NONE}};
  int    pair_cycle [2] = '{NONE, NONE};
  int    pair_first [2] = '{NONE, NONE};
  int    pair_jobs [2] = '{0, 0};
  int    pairs [2] = '{0, 0};
  int    jobs [2] = '{0, 0};
  int    paired_jobs [2] = '{0, 0};
  logic  job_active [2] = '{1'b0, 1'b0};
  logic  job_hit [2][2] = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};

  always @(posedge clk) begin
    logic swapped [2][2];
    logic started [2];
    logic ended [2];
    logic access [2][2];
    logic work [2][2];
    logic converter [2][2];
    int   later;
    int   apart;

    swapped   = '{'{model_tx_swap[0], model_tx_swap[1]}, '{model_rx_swap[0], model_rx_swap[1]}};
    started   = '{map_start, u_dut.fft_start & (u_dut.fft_buffer == 2'd0)};
    ended     = '{ifft_done1, xt_done};
    access    = '{'{tx_read[0], tx_read[1]}, '{rx_write[0], rx_write[1]}};
    work      = '{'{tx_work_half0, tx_work_half1}, '{rx_work_half0, rx_work_half1}};
    converter = '{'{model_drain_half[0], model_drain_half[1]}, '{model_fill_half[0], model_fill_half[1]}};

    if (model_load) begin
      run_cycle  = NONE;
      swap_cycle = '{'{NONE, NONE}, '{NONE, NONE}};
      pair_cycle = '{NONE, NONE};
      pairs      = '{0, 0};
      jobs        = '{0, 0};
      paired_jobs = '{0, 0};
      job_active  = '{1'b0, 1'b0};
    end else if (model_on) begin
      if (!run) begin
        run_cycle  = NONE;
        pair_cycle = '{NONE, NONE};
      end else if (run_cycle == NONE)
        run_cycle = cycle;

      for (int d = 0; d < 2; d++) begin
        // swaps, and the job owed to the last pair
        for (int m = 0; m < 2; m++) begin
          if (swapped[d][m]) begin
            if (pair_cycle[d] != NONE && pair_jobs[d] == 0 && cycle - pair_cycle[d] > PAIR_CYCLES) begin
              fail($sformatf("no %s job for the swaps at cycles %0d and %0d", direction_name[d], pair_first[d],
                             pair_cycle[d]));
              pair_cycle[d] = NONE;
            end
            swap_cycle[d][m] = cycle;
            if (run_cycle != NONE && swap_cycle[d][1 - m] >= run_cycle
                && cycle - swap_cycle[d][1 - m] <= PAIR_CYCLES) begin
              pairs[d]++;
              pair_cycle[d] = cycle;
              pair_first[d] = swap_cycle[d][1 - m];
              pair_jobs[d]  = 0;
            end
          end
        end

        // job start
        if (started[d]) begin
          jobs[d]++;
          later = swap_cycle[d][0] > swap_cycle[d][1] ? swap_cycle[d][0] : swap_cycle[d][1];
          apart = 2 * later - swap_cycle[d][0] - swap_cycle[d][1];
          if (run_cycle == NONE || swap_cycle[d][0] < run_cycle || swap_cycle[d][1] < run_cycle)
            fail($sformatf({"%s job started at cycle %0d on a swap made before run was set at cycle %0d ",
                            "(swaps at cycles %0d and %0d)"}, direction_name[d], cycle, run_cycle, swap_cycle[d][0],
                           swap_cycle[d][1]));
          else if (apart > PAIR_CYCLES)
            fail($sformatf({"%s job started at cycle %0d pairs the swap of mode 0 at cycle %0d with the swap of ",
                            "mode 1 at cycle %0d, %0d cycles apart"}, direction_name[d], cycle, swap_cycle[d][0],
                           swap_cycle[d][1], apart));
          else if (later == pair_cycle[d]) begin
            pair_jobs[d]++;
            paired_jobs[d]++;
            if (pair_jobs[d] > 1)
              fail($sformatf("second %s job at cycle %0d for the swaps at cycles %0d and %0d", direction_name[d],
                             cycle, pair_first[d], pair_cycle[d]));
          end
          for (int m = 0; m < 2; m++)
            if (work[d][m] !== ~converter[d][m])
              fail($sformatf("%s job started at cycle %0d on half %0d of mode %0d, which the converter side holds",
                             direction_name[d], cycle, work[d][m], m));
          job_active[d] = 1'b1;
          job_hit[d]    = '{1'b0, 1'b0};
        end else if (ended[d]) begin
          job_active[d] = 1'b0;
        end

        // converter accesses into the halves of a running job, reported once a job
        for (int m = 0; m < 2; m++) begin
          if (job_active[d] && access[d][m] && converter[d][m] === work[d][m] && !job_hit[d][m]) begin
            fail($sformatf("%s half %0d of mode %0d taken by the converter side at cycle %0d while its job runs",
                           direction_name[d], work[d][m], m, cycle));
            job_hit[d][m] = 1'b1;
          end
        end
      end
    end
  end

  // MODEL TESTS
  string test_names [$];
  int    test_errors [$];
  int    test_first_error;

  task automatic begin_test(string name);
    test_names.push_back(name);
    test_first_error = errors;
    printed = 0;
    message_seen.delete();
    $display("TEST %s", name);
  endtask

  // The last pair gets 200 cycles for its job. Jobs still running complete while run is clear, and a
  // symbol period covers the longest of them.
  task automatic end_test();
    repeat (200) @(posedge clk);
    #1;
    for (int d = 0; d < 2; d++)
      if (pair_cycle[d] != NONE && pair_jobs[d] == 0)
        fail($sformatf("no %s job for the swaps at cycles %0d and %0d", direction_name[d], pair_first[d],
                       pair_cycle[d]));
    @(negedge clk);
    run = 1'b0;
    repeat (SYMBOL * 48) @(posedge clk);
    $display("TEST %s: %s", test_names[$], $sformatf({"%0d transmit jobs on the swaps of one boundary of %0d ",
             "jobs, for %0d boundaries, %0d receive jobs of %0d, for %0d boundaries, %0d errors"}, paired_jobs[TX],
             jobs[TX], pairs[TX], paired_jobs[RX], jobs[RX], pairs[RX], errors - test_first_error));
    test_errors.push_back(errors - test_first_error);
  endtask

  // Mode 0 launches index first in its next slot, and mode 1 reaches every index 24 cycles before mode 0.
  task automatic model_start(int first, int offset);
    @(negedge clk);
    while (global_slot != 6'd47)
      @(negedge clk);
    load_tx_index[0]   = (first + SYMBOL - 1) % SYMBOL;
    load_tx_index[1]   = first;
    load_drain_half[0] = 1'b0;
    load_drain_half[1] = 1'b1;
    load_fill_half[0]  = 1'b1;
    load_fill_half[1]  = 1'b0;
    rx_offset  = offset;
    model_load = 1'b1;
    model_on   = 1'b1;
    conv_mode  = CONV_MODEL;
    xt_compare = 1'b0;
    @(negedge clk);
    model_load = 1'b0;
  endtask

  task automatic wait_swap(int direction, int m, output int at);
    do begin
      @(posedge clk);
      #1;
    end while (!(direction == TX ? model_tx_swap[m] : model_rx_swap[m]));
    at = cycle;
  endtask

  // Run reaches the engine 5 cycles after the swap of the leading mode and before that of the other.
  task automatic run_between_swaps(int direction, string name);
    int first, second;

    begin_test(name);
    if (direction == TX)
      model_start(530, 272);
    else
      model_start(261, 272);
    wait_swap(direction, 1, first);
    repeat (5) @(posedge clk);
    @(negedge clk);
    run = 1'b1;
    wait_swap(direction, 0, second);
    if (second - first != 24)
      fail($sformatf("model: swaps of the first boundary %0d cycles apart", second - first));
    repeat (2)
      wait_swap(direction, 0, second);

    // A realign right after the swap of mode 1 holds mode 0 back by a converter period and moves mode 1 ahead
    // by one, so the swaps of this boundary are 48 cycles apart and those of the later ones 72.
    if (direction == TX) begin
      wait_swap(TX, 1, first);
      @(negedge clk);
      realign = 1'b1;
      @(negedge clk);
      realign = 1'b0;
      wait_swap(TX, 0, second);
      if (second - first != 48)
        fail($sformatf("model: swaps at the realign %0d cycles apart", second - first));
      wait_swap(TX, 1, first);
      wait_swap(TX, 0, second);
      if (second - first != 72)
        fail($sformatf("model: swaps after the realign %0d cycles apart", second - first));
    end
    end_test();
  endtask

  // Lowering the offset by 2 between the two modes' points of transmit index 269 makes mode 1 jump from
  // receive index 541 to 0, while mode 0 goes from 540 to 543 and swaps alone.
  task automatic rx_lone_swap();
    int at, lone;

    begin_test("rx_lone_swap");
    model_start(400, 272);
    @(negedge clk);
    run = 1'b1;
    wait_swap(RX, 0, at);
    do
      @(negedge clk);
    while (!(tx_index[1] == 270 && model_slot[1] == 24));
    rx_offset = 270;
    wait_swap(RX, 0, lone);
    if (lone - swap_cycle[RX][1] <= PAIR_CYCLES)
      fail("model: mode 1 swapped next to the lone swap of mode 0");
    repeat (2)
      wait_swap(RX, 0, at);
    end_test();
  endtask

  // Run comes between the two swaps of a boundary, so mode 0 swaps alone and its flag expires. A realign that
  // acts in the middle of a slot of mode 0 then cuts the rest of that slot and repeats a converter period of
  // mode 1, so from the next boundary on mode 0 swaps 24 cycles before mode 1.
  task automatic mode0_first_after_expiry(int direction, string name);
    int first, lone, second;

    begin_test(name);
    if (direction == TX)
      model_start(530, 272);
    else
      model_start(261, 272);
    wait_swap(direction, 1, first);
    repeat (5) @(posedge clk);
    @(negedge clk);
    run = 1'b1;
    wait_swap(direction, 0, lone);
    if (lone - first != 24)
      fail($sformatf("model: swaps of the first boundary %0d cycles apart", lone - first));

    // realign once the lone flag has expired
    repeat (PAIR_CYCLES + 100) @(posedge clk);
    do
      @(negedge clk);
    while (model_slot[0] != 1);
    realign = 1'b1;
    @(negedge clk);
    realign = 1'b0;

    repeat (3) begin
      wait_swap(direction, 0, first);
      wait_swap(direction, 1, second);
      if (second - first != 24)
        fail($sformatf("model: mode 1 swapped %0d cycles after mode 0", second - first));
    end
    end_test();
  endtask

  // SEQUENCE
  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic wait_for(ref logic signal, input int limit, input string name);
    int waited = 0;
    while (!signal && waited < limit) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (!signal)
      fail($sformatf("no %s within %0d cycles", name, limit));
  endtask

  logic ifft_seen0, ifft_seen1, xt_seen;
  logic ifft_half0, ifft_half1;

  always @(posedge clk) begin
    if (ifft_done0) begin
      ifft_seen0 <= 1'b1;
      ifft_half0 <= tx_work_half0;
    end
    if (ifft_done1) begin
      ifft_seen1 <= 1'b1;
      ifft_half1 <= tx_work_half1;
    end
    if (xt_done)
      xt_seen <= 1'b1;
  end

  task automatic symbol_round(int first_case, logic fill0, logic fill1, logic drain0, logic drain1);
    fft_scale  = vectors[first_case * CASE_WORDS][8:0];
    ifft_scale = vectors[(first_case + 2) * CASE_WORDS][8:0];
    rx_case    = first_case;
    tx_case    = first_case + 2;
    rx_fill_half0  = fill0;
    rx_fill_half1  = fill1;
    tx_drain_half0 = drain0;
    tx_drain_half1 = drain1;
    preload(0, ~fill0, first_case);
    preload(1, ~fill1, first_case + 1);
    ifft_seen0 = 1'b0;
    ifft_seen1 = 1'b0;
    xt_seen = 1'b0;

    fork
      pulse(tx_swap_both);
      begin
        repeat (3) @(negedge clk);
        pulse(rx_swap_both);
      end
    join

    wait_for(ifft_seen1, 40000, "ifft_done1");
    wait_for(xt_seen, 40000, "xt_done");
    if (!ifft_seen0)
      fail("ifft_done0 missing");
    if (ifft_half0 !== ~drain0 || ifft_half1 !== ~drain1)
      fail("ifft_done reported with the wrong half");
    check_half(2, ~drain0, first_case + 2, "tx0 after the inverse transform");
    check_half(3, ~drain1, first_case + 3, "tx1 after the inverse transform");
  endtask

  int   transforms_seen;
  logic map_seen;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("fft_engine_tb.vcd");
      $dumpvars(0, fft_engine_tb);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run = 1'b1;

    // round 1 with converter accesses at their slot cycles
    conv_mode = CONV_SLOTS;
    symbol_round(0, 1'b1, 1'b0, 1'b0, 1'b1);

    // round 2 without them, and the demapper of round 1 still running at its swap
    conv_mode = CONV_OFF;
    symbol_round(4, 1'b0, 1'b1, 1'b1, 1'b0);

    // round 3 with random converter accesses
    conv_mode = CONV_RANDOM;
    symbol_round(0, 1'b1, 1'b1, 1'b0, 1'b0);
    conv_mode = CONV_OFF;
    if (dm_aborts != 2)
      fail($sformatf("%0d demapper aborts, expected 2", dm_aborts));
    if (dm_grants_after_abort != 0)
      fail("demapper granted after its abort");
    dm_finish = 1'b1;
    repeat (20) @(negedge clk);

    // swaps while run is clear start nothing
    run = 1'b0;
    transforms_seen = transform_cycles.size();
    map_seen = 1'b0;
    fork
      pulse(tx_swap_both);
      pulse(rx_swap_both);
    join
    repeat (200) begin
      @(posedge clk);
      #1;
      if (map_start | u_dut.fft_start)
        map_seen = 1'b1;
    end
    if (map_seen)
      fail("a job started while run was clear");

    // SUMMARY
    for (int i = 0; i < transform_cycles.size(); i++)
      $display("transform %0d: %0d cycles, %0d of them waiting for the converter side", i, transform_cycles[i],
               transform_stalls[i]);
    if (transform_cycles.size() != 12)
      fail($sformatf("%0d transforms, expected 12", transform_cycles.size()));
    foreach (transform_buffers[i])
      if (transform_buffers[i] != i % 4)
        fail($sformatf("transform %0d ran on buffer %0d, expected %0d", i, transform_buffers[i], i % 4));
    for (int i = 0; i < 8 && i < transform_cycles.size(); i++)
      if (transform_cycles[i] > 5000)
        fail($sformatf("transform %0d took %0d cycles", i, transform_cycles[i]));
    $display("converter-side accesses: %0d", conv_accesses);

    // MODEL TESTS
    run_between_swaps(TX, "tx_run_between_swaps");
    run_between_swaps(RX, "rx_run_between_swaps");
    rx_lone_swap();
    mode0_first_after_expiry(TX, "tx_expiry_mode0_first");
    mode0_first_after_expiry(RX, "rx_expiry_mode0_first");
    foreach (test_names[i])
      $display("TEST %s: %s", test_names[i], test_errors[i] == 0 ? "PASS" : $sformatf("FAIL, %0d errors",
               test_errors[i]));

    if (errors == 0)
      $display("PASS fft_engine_tb");
    else
      $error("FAIL fft_engine_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #8ms;
    $error("FAIL fft_engine_tb: time-out");
    $finish;
  end

endmodule
