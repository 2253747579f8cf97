// Crosstalk canceller and FEQ bench against the reference model's vectors.

module tb_xtalk_feq;

  localparam int CASES       = 5;
  localparam int RECORD      = 2562;
  localparam int TABLE_START = 2;
  localparam int RX_START    = 514;
  localparam int COEF_START  = 1026;
  localparam int RX_OUT      = 1538;
  localparam int COEF_OUT    = 2050;

  logic [63:0] vectors [CASES * RECORD];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.348 clk = ~clk;

  // TABLE BUS
  logic        tbl_req = 1'b0;
  logic        tbl_we = 1'b0;
  logic [15:0] tbl_addr = 16'd0;
  logic [31:0] tbl_wdata = 32'd0;
  logic        tbl_ack0, tbl_ack1, tbl_ack_coef;
  logic [31:0] tbl_rdata0, tbl_rdata1, tbl_rdata_coef;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        clear_busy0, clear_busy1, clear_busy_coef;

  assign tbl_ack   = tbl_ack0 | tbl_ack1 | tbl_ack_coef;
  assign tbl_rdata = tbl_rdata0 | tbl_rdata1 | tbl_rdata_coef;

  // DUT AND MEMORIES
  logic        xt_start = 1'b0;
  logic        xt_en = 1'b0;
  logic [4:0]  xt_mu = 5'd0;
  logic        rx_work_half0 = 1'b0;
  logic        rx_work_half1 = 1'b0;
  logic        xt_done;
  logic [6:0]  deny_percent = 7'd0;

  logic        xt_rx0_req, xt_rx0_we, xt_rx0_gnt;
  logic [8:0]  xt_rx0_addr;
  logic [63:0] xt_rx0_wdata, xt_rx0_bm, rx0_rdata;
  logic        xt_rx1_req, xt_rx1_we, xt_rx1_gnt;
  logic [8:0]  xt_rx1_addr;
  logic [63:0] xt_rx1_wdata, xt_rx1_bm, rx1_rdata;
  logic        xt_bt0_req, xt_bt0_gnt, xt_bt1_req, xt_bt1_gnt;
  logic [7:0]  xt_bt0_addr, xt_bt1_addr;
  logic [31:0] bt0_rdata, bt1_rdata;
  logic        unused_map_gnt0, unused_dm_gnt0, unused_map_gnt1, unused_dm_gnt1;

  xtalk_feq u_xtalk_feq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .xt_start        (xt_start),
    .xt_en           (xt_en),
    .xt_mu           (xt_mu),
    .rx_work_half0   (rx_work_half0),
    .rx_work_half1   (rx_work_half1),
    .xt_done         (xt_done),
    .clear_busy      (clear_busy_coef),
    .xt_rx0_req      (xt_rx0_req),
    .xt_rx0_we       (xt_rx0_we),
    .xt_rx0_addr     (xt_rx0_addr),
    .xt_rx0_wdata    (xt_rx0_wdata),
    .xt_rx0_bm       (xt_rx0_bm),
    .xt_rx0_gnt      (xt_rx0_gnt),
    .rx0_rdata       (rx0_rdata),
    .xt_rx1_req      (xt_rx1_req),
    .xt_rx1_we       (xt_rx1_we),
    .xt_rx1_addr     (xt_rx1_addr),
    .xt_rx1_wdata    (xt_rx1_wdata),
    .xt_rx1_bm       (xt_rx1_bm),
    .xt_rx1_gnt      (xt_rx1_gnt),
    .rx1_rdata       (rx1_rdata),
    .xt_bt0_req      (xt_bt0_req),
    .xt_bt0_addr     (xt_bt0_addr),
    .xt_bt0_gnt      (xt_bt0_gnt),
    .bt0_rdata       (bt0_rdata),
    .xt_bt1_req      (xt_bt1_req),
    .xt_bt1_addr     (xt_bt1_addr),
    .xt_bt1_gnt      (xt_bt1_gnt),
    .bt1_rdata       (bt1_rdata),
    .tbl_req         (tbl_req),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack_coef),
    .tbl_rdata       (tbl_rdata_coef),
    .test_mode       (1'b0),
    .clear_start     (1'b0),
    .memtest_command (17'd0),
    .memtest_fail    ()
  );

  logic        bit_port0_req;
  logic        bit_port0_we;
  logic [7:0]  bit_port0_addr;
  logic [31:0] bit_port0_wdata;

  bit_table_port #(.TABLE_BASE(16'h2000)) u_bit_table0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack0),
    .tbl_rdata   (tbl_rdata0),
    .map_req     (1'b0),
    .map_addr    (8'd0),
    .map_gnt     (unused_map_gnt0),
    .xt_req      (xt_bt0_req),
    .xt_addr     (xt_bt0_addr),
    .xt_gnt      (xt_bt0_gnt),
    .dm_req      (1'b0),
    .dm_addr     (8'd0),
    .dm_gnt      (unused_dm_gnt0),
    .mem_req     (bit_port0_req),
    .mem_we      (bit_port0_we),
    .mem_addr    (bit_port0_addr),
    .mem_wdata   (bit_port0_wdata),
    .mem_rdata   (bt0_rdata),
    .clear_busy  (clear_busy0),
    .clear_start (1'b0)
  );

  sram_256x32 u_bit_ram0 (
    .clk       (clk),
    .req       (bit_port0_req),
    .we        (bit_port0_we),
    .addr      (bit_port0_addr),
    .wdata     (bit_port0_wdata),
    .bm        (32'hFFFF_FFFF),
    .rdata     (bt0_rdata),
    .hold      (1'b0),
    .bist_en   ('0),
    .bist_men  ('0),
    .bist_wen  ('0),
    .bist_ren  ('0),
    .bist_addr ('0),
    .bist_din  ('0),
    .bist_bm   ('0)
  );

  logic        bit_port1_req;
  logic        bit_port1_we;
  logic [7:0]  bit_port1_addr;
  logic [31:0] bit_port1_wdata;

  bit_table_port #(.TABLE_BASE(16'h2100)) u_bit_table1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack1),
    .tbl_rdata   (tbl_rdata1),
    .map_req     (1'b0),
    .map_addr    (8'd0),
    .map_gnt     (unused_map_gnt1),
    .xt_req      (xt_bt1_req),
    .xt_addr     (xt_bt1_addr),
    .xt_gnt      (xt_bt1_gnt),
    .dm_req      (1'b0),
    .dm_addr     (8'd0),
    .dm_gnt      (unused_dm_gnt1),
    .mem_req     (bit_port1_req),
    .mem_we      (bit_port1_we),
    .mem_addr    (bit_port1_addr),
    .mem_wdata   (bit_port1_wdata),
    .mem_rdata   (bt1_rdata),
    .clear_busy  (clear_busy1),
    .clear_start (1'b0)
  );

  sram_256x32 u_bit_ram1 (
    .clk       (clk),
    .req       (bit_port1_req),
    .we        (bit_port1_we),
    .addr      (bit_port1_addr),
    .wdata     (bit_port1_wdata),
    .bm        (32'hFFFF_FFFF),
    .rdata     (bt1_rdata),
    .hold      (1'b0),
    .bist_en   ('0),
    .bist_men  ('0),
    .bist_wen  ('0),
    .bist_ren  ('0),
    .bist_addr ('0),
    .bist_din  ('0),
    .bist_bm   ('0)
  );

  tb_sym_buffer u_rx_buf0 (
    .clk          (clk),
    .deny_percent (deny_percent),
    .req          (xt_rx0_req),
    .we           (xt_rx0_we),
    .addr         (xt_rx0_addr),
    .wdata        (xt_rx0_wdata),
    .bm           (xt_rx0_bm),
    .gnt          (xt_rx0_gnt),
    .rdata        (rx0_rdata)
  );

  tb_sym_buffer u_rx_buf1 (
    .clk          (clk),
    .deny_percent (deny_percent),
    .req          (xt_rx1_req),
    .we           (xt_rx1_we),
    .addr         (xt_rx1_addr),
    .wdata        (xt_rx1_wdata),
    .bm           (xt_rx1_bm),
    .gnt          (xt_rx1_gnt),
    .rdata        (rx1_rdata)
  );

  // TASKS
  int longest_wait = 0;

  task automatic table_access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
    int waited;
    logic clearing;
    @(negedge clk);
    clearing  = clear_busy0 | clear_busy1 | clear_busy_coef;
    tbl_req   = 1'b1;
    tbl_we    = we;
    tbl_addr  = addr;
    tbl_wdata = data;
    @(negedge clk);
    tbl_req = 1'b0;
    waited = 1;
    while (!tbl_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 300) begin
        $display("ERROR: no table ack for %h", addr);
        errors++;
        return;
      end
    end
    rdata = tbl_rdata;
    if (!clearing && waited > longest_wait) longest_wait = waited;
  endtask

  // SEQUENCE
  logic [63:0] other_half [2][256];
  logic [31:0] read_word;
  logic [31:0] table_copy [512];
  logic [31:0] coef_tone0 [4];
  int          cycles;
  logic        job_done;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/unit/symbol/vectors";
    $readmemh({path, "/xtalk_feq.hex"}, vectors);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Tables read 0 after reset, even while the sweep still runs.
    table_access(1'b0, 16'h3000 + 16'd17, 32'd0, read_word);
    if (read_word !== 32'd0) begin
      $display("ERROR: coefficient not cleared after reset: %h", read_word);
      errors++;
    end

    for (int case_index = 0; case_index < CASES; case_index++) begin
      int base;
      base = case_index * RECORD;

      for (int word = 0; word < 512; word++) begin
        table_copy[word] = vectors[base + TABLE_START + word][31:0];
        table_access(1'b1, 16'h2000 + 16'(word), table_copy[word], read_word);
      end
      for (int row = 0; row < 2; row++) begin
        for (int tone = 0; tone < 256; tone++) begin
          logic [63:0] coef;
          coef = vectors[base + COEF_START + 256 * row + tone];
          table_access(1'b1, 16'h3000 + 16'(512 * row + 2 * tone), coef[31:0], read_word);
          table_access(1'b1, 16'h3000 + 16'(512 * row + 2 * tone + 1), coef[63:32], read_word);
        end
        coef_tone0[2 * row] = vectors[base + COEF_START + 256 * row][31:0];
        coef_tone0[2 * row + 1] = vectors[base + COEF_START + 256 * row][63:32];
      end

      for (int word = 0; word < 512; word++) begin
        u_rx_buf0.memory[word] = {$urandom, $urandom};
        u_rx_buf1.memory[word] = {$urandom, $urandom};
      end
      rx_work_half0 = 1'($urandom);
      rx_work_half1 = 1'($urandom);
      for (int word = 0; word < 256; word++) begin
        u_rx_buf0.memory[{rx_work_half0, 8'(word)}] = vectors[base + RX_START + word];
        u_rx_buf1.memory[{rx_work_half1, 8'(word)}] = vectors[base + RX_START + 256 + word];
        other_half[0][word] = u_rx_buf0.memory[{~rx_work_half0, 8'(word)}];
        other_half[1][word] = u_rx_buf1.memory[{~rx_work_half1, 8'(word)}];
      end

      xt_en = vectors[base][0];
      xt_mu = vectors[base + 1][4:0];
      deny_percent = 7'(case_index * 5);

      @(negedge clk);
      xt_start = 1'b1;
      @(negedge clk);
      xt_start = 1'b0;
      xt_en = ~xt_en;
      xt_mu = ~xt_mu;
      cycles = 1;
      job_done = 1'b0;

      // Ring reads while the job runs: bit tables and the untouched tone 0.
      fork
        begin
          while (!xt_done && cycles < 10000) begin
            @(negedge clk);
            cycles++;
          end
          job_done = 1'b1;
        end
        begin
          while (!job_done) begin
            int pick;
            pick = $urandom_range(511);
            table_access(1'b0, 16'h2000 + 16'(pick), 32'd0, read_word);
            if (read_word !== table_copy[pick]) begin
              $display("ERROR: case %0d: bit table %0d read %h during the job", case_index, pick, read_word);
              errors++;
            end
            pick = $urandom_range(3);
            table_access(1'b0, 16'h3000 + 16'(512 * (pick / 2) + pick % 2), 32'd0, read_word);
            if (read_word !== coef_tone0[pick]) begin
              $display("ERROR: case %0d: tone 0 coefficient read %h during the job", case_index, read_word);
              errors++;
            end
            repeat ($urandom_range(40)) @(negedge clk);
          end
        end
      join

      if (cycles >= 10000) begin
        $display("ERROR: case %0d: no xt_done", case_index);
        errors++;
      end

      for (int word = 0; word < 256; word++) begin
        if (u_rx_buf0.memory[{rx_work_half0, 8'(word)}] !== vectors[base + RX_OUT + word]) begin
          $display("ERROR: case %0d: rx0 word %0d %h, model %h", case_index, word,
                   u_rx_buf0.memory[{rx_work_half0, 8'(word)}], vectors[base + RX_OUT + word]);
          errors++;
        end
        if (u_rx_buf1.memory[{rx_work_half1, 8'(word)}] !== vectors[base + RX_OUT + 256 + word]) begin
          $display("ERROR: case %0d: rx1 word %0d %h, model %h", case_index, word,
                   u_rx_buf1.memory[{rx_work_half1, 8'(word)}], vectors[base + RX_OUT + 256 + word]);
          errors++;
        end
        if (u_rx_buf0.memory[{~rx_work_half0, 8'(word)}] !== other_half[0][word] ||
            u_rx_buf1.memory[{~rx_work_half1, 8'(word)}] !== other_half[1][word]) begin
          $display("ERROR: case %0d: fill half word %0d changed", case_index, word);
          errors++;
        end
      end

      for (int row = 0; row < 2; row++) begin
        for (int tone = 0; tone < 256; tone++) begin
          logic [63:0] coef;
          table_access(1'b0, 16'h3000 + 16'(512 * row + 2 * tone), 32'd0, read_word);
          coef[31:0] = read_word;
          table_access(1'b0, 16'h3000 + 16'(512 * row + 2 * tone + 1), 32'd0, read_word);
          coef[63:32] = read_word;
          if (coef !== vectors[base + COEF_OUT + 256 * row + tone]) begin
            $display("ERROR: case %0d: coefficient row %0d tone %0d %h, model %h", case_index, row, tone,
                     coef, vectors[base + COEF_OUT + 256 * row + tone]);
            errors++;
          end
        end
      end

      $display("case %0d: xt_en %0d, XT_MU %0d, %0d cycles, lost grants %0d%%", case_index,
               vectors[base][0], vectors[base + 1][4:0], cycles, deny_percent);
    end

    $display("longest table wait outside the clear sweep: %0d cycles", longest_wait);
    if (longest_wait >= 8) begin
      $display("ERROR: table wait of %0d cycles", longest_wait);
      errors++;
    end
    if (errors != 0) $fatal(1, "tb_xtalk_feq: %0d errors", errors);
    $display("tb_xtalk_feq: PASS");
    $finish;
  end

endmodule
