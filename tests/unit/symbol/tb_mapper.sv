// Mapper bench against the reference model's vectors.

module tb_mapper;

  localparam int CASES       = 6;
  localparam int RECORD      = 2051;
  localparam int FIFO_SLOTS  = 1024;
  localparam int TABLE_START = 1;
  localparam int FIFO_START  = 513;
  localparam int COUNT_AT    = 1537;
  localparam int UNDERRUN_AT = 1538;
  localparam int TX0_START   = 1539;
  localparam int TX1_START   = 1795;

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
  logic        tbl_ack0;
  logic        tbl_ack1;
  logic [31:0] tbl_rdata0;
  logic [31:0] tbl_rdata1;
  logic        clear_busy0;
  logic        clear_busy1;

  // HOST FIFO
  logic [7:0] fifo_bytes [FIFO_SLOTS];
  int         fifo_offered = 0;
  int         fifo_start = 0;
  int         fifo_popped = 0;
  int         fifo_index;
  int         pop_errors = 0;
  logic       fifo_gap;
  logic       tx_fifo_empty;
  logic [7:0] tx_fifo_rdata;
  logic       tx_fifo_pop;

  always_ff @(posedge clk) fifo_gap <= $urandom_range(99) < 30;

  assign fifo_index    = fifo_popped - fifo_start;
  assign tx_fifo_empty = fifo_gap || fifo_index >= fifo_offered;
  assign tx_fifo_rdata = fifo_bytes[fifo_index % FIFO_SLOTS];

  always_ff @(posedge clk) begin
    if (tx_fifo_pop) begin
      if (tx_fifo_empty) begin
        $display("ERROR: pop from an empty FIFO");
        pop_errors <= pop_errors + 1;
      end
      fifo_popped <= fifo_popped + 1;
    end
  end

  // DUT AND MEMORIES
  logic        map_start = 1'b0;
  logic        tx_work_half0 = 1'b0;
  logic        tx_work_half1 = 1'b0;
  logic        map_done;
  logic        tx_underrun_set;
  logic [6:0]  deny_percent = 7'd10;

  logic        map_tx0_req, map_tx0_we, map_tx0_gnt;
  logic [8:0]  map_tx0_addr;
  logic [63:0] map_tx0_wdata, map_tx0_bm, tx0_rdata;
  logic        map_tx1_req, map_tx1_we, map_tx1_gnt;
  logic [8:0]  map_tx1_addr;
  logic [63:0] map_tx1_wdata, map_tx1_bm, tx1_rdata;
  logic        map_bt0_req, map_bt0_gnt, map_bt1_req, map_bt1_gnt;
  logic [7:0]  map_bt0_addr, map_bt1_addr;
  logic [31:0] bt0_rdata, bt1_rdata;
  logic        unused_xt_gnt0, unused_dm_gnt0, unused_xt_gnt1, unused_dm_gnt1;

  mapper u_mapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .map_start       (map_start),
    .tx_work_half0   (tx_work_half0),
    .tx_work_half1   (tx_work_half1),
    .map_done        (map_done),
    .tx_underrun_set (tx_underrun_set),
    .tx_fifo_empty   (tx_fifo_empty),
    .tx_fifo_rdata   (tx_fifo_rdata),
    .tx_fifo_pop     (tx_fifo_pop),
    .map_tx0_req     (map_tx0_req),
    .map_tx0_we      (map_tx0_we),
    .map_tx0_addr    (map_tx0_addr),
    .map_tx0_wdata   (map_tx0_wdata),
    .map_tx0_bm      (map_tx0_bm),
    .map_tx0_gnt     (map_tx0_gnt),
    .map_tx1_req     (map_tx1_req),
    .map_tx1_we      (map_tx1_we),
    .map_tx1_addr    (map_tx1_addr),
    .map_tx1_wdata   (map_tx1_wdata),
    .map_tx1_bm      (map_tx1_bm),
    .map_tx1_gnt     (map_tx1_gnt),
    .map_bt0_req     (map_bt0_req),
    .map_bt0_addr    (map_bt0_addr),
    .map_bt0_gnt     (map_bt0_gnt),
    .bt0_rdata       (bt0_rdata),
    .map_bt1_req     (map_bt1_req),
    .map_bt1_addr    (map_bt1_addr),
    .map_bt1_gnt     (map_bt1_gnt),
    .bt1_rdata       (bt1_rdata)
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
    .map_req     (map_bt0_req),
    .map_addr    (map_bt0_addr),
    .map_gnt     (map_bt0_gnt),
    .xt_req      (1'b0),
    .xt_addr     (8'd0),
    .xt_gnt      (unused_xt_gnt0),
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
    .map_req     (map_bt1_req),
    .map_addr    (map_bt1_addr),
    .map_gnt     (map_bt1_gnt),
    .xt_req      (1'b0),
    .xt_addr     (8'd0),
    .xt_gnt      (unused_xt_gnt1),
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

  tb_sym_buffer u_tx_buf0 (
    .clk          (clk),
    .deny_percent (deny_percent),
    .req          (map_tx0_req),
    .we           (map_tx0_we),
    .addr         (map_tx0_addr),
    .wdata        (map_tx0_wdata),
    .bm           (map_tx0_bm),
    .gnt          (map_tx0_gnt),
    .rdata        (tx0_rdata)
  );

  tb_sym_buffer u_tx_buf1 (
    .clk          (clk),
    .deny_percent (deny_percent),
    .req          (map_tx1_req),
    .we           (map_tx1_we),
    .addr         (map_tx1_addr),
    .wdata        (map_tx1_wdata),
    .bm           (map_tx1_bm),
    .gnt          (map_tx1_gnt),
    .rdata        (tx1_rdata)
  );

  // TASKS
  task automatic table_write(input logic [15:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk);
    tbl_req   = 1'b1;
    tbl_we    = 1'b1;
    tbl_addr  = addr;
    tbl_wdata = data;
    @(negedge clk);
    tbl_req = 1'b0;
    waited = 1;
    while (!(tbl_ack0 || tbl_ack1)) begin
      @(negedge clk);
      waited++;
      if (waited > 300) begin
        $display("ERROR: no table ack for %h", addr);
        errors++;
        return;
      end
    end
  endtask

  // SEQUENCE
  logic [63:0] other_half [2][256];
  int          underrun_pulses;
  int          cycles;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/unit/symbol/vectors";
    $readmemh({path, "/mapper.hex"}, vectors);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int case_index = 0; case_index < CASES; case_index++) begin
      int base;
      base = case_index * RECORD;

      for (int word = 0; word < 512; word++) begin
        table_write(16'h2000 + 16'(word), vectors[base + TABLE_START + word][31:0]);
      end

      for (int word = 0; word < 512; word++) begin
        u_tx_buf0.memory[word] = {$urandom, $urandom};
        u_tx_buf1.memory[word] = {$urandom, $urandom};
      end
      tx_work_half0 = 1'($urandom);
      tx_work_half1 = 1'($urandom);
      for (int word = 0; word < 256; word++) begin
        other_half[0][word] = u_tx_buf0.memory[{~tx_work_half0, 8'(word)}];
        other_half[1][word] = u_tx_buf1.memory[{~tx_work_half1, 8'(word)}];
      end

      for (int slot = 0; slot < FIFO_SLOTS; slot++) begin
        fifo_bytes[slot] = vectors[base + FIFO_START + slot][7:0];
      end
      fifo_offered = int'(vectors[base]);
      fifo_start = fifo_popped;
      underrun_pulses = 0;
      deny_percent = 7'(case_index * 4);

      @(negedge clk);
      map_start = 1'b1;
      @(negedge clk);
      map_start = 1'b0;
      cycles = 1;
      while (!map_done && cycles < 20000) begin
        @(negedge clk);
        cycles++;
        if (tx_underrun_set) underrun_pulses++;
      end

      if (!map_done) begin
        $display("ERROR: case %0d: no map_done", case_index);
        errors++;
      end
      if (fifo_index != int'(vectors[base + COUNT_AT])) begin
        $display("ERROR: case %0d: took %0d bytes, model %0d", case_index, fifo_index,
                 vectors[base + COUNT_AT]);
        errors++;
      end
      if (underrun_pulses != int'(vectors[base + UNDERRUN_AT])) begin
        $display("ERROR: case %0d: %0d underrun pulses, model %0d", case_index, underrun_pulses,
                 vectors[base + UNDERRUN_AT]);
        errors++;
      end
      for (int word = 0; word < 256; word++) begin
        if (u_tx_buf0.memory[{tx_work_half0, 8'(word)}] !== vectors[base + TX0_START + word]) begin
          $display("ERROR: case %0d: tx0 word %0d %h, model %h", case_index, word,
                   u_tx_buf0.memory[{tx_work_half0, 8'(word)}], vectors[base + TX0_START + word]);
          errors++;
        end
        if (u_tx_buf1.memory[{tx_work_half1, 8'(word)}] !== vectors[base + TX1_START + word]) begin
          $display("ERROR: case %0d: tx1 word %0d %h, model %h", case_index, word,
                   u_tx_buf1.memory[{tx_work_half1, 8'(word)}], vectors[base + TX1_START + word]);
          errors++;
        end
        if (u_tx_buf0.memory[{~tx_work_half0, 8'(word)}] !== other_half[0][word] ||
            u_tx_buf1.memory[{~tx_work_half1, 8'(word)}] !== other_half[1][word]) begin
          $display("ERROR: case %0d: drain half word %0d changed", case_index, word);
          errors++;
        end
      end
      $display("case %0d: %0d cycles, N = %0d, underrun %0d, lost grants %0d%%", case_index, cycles,
               fifo_index, underrun_pulses, deny_percent);
    end

    errors += pop_errors;
    if (errors != 0) $fatal(1, "tb_mapper: %0d errors", errors);
    $display("tb_mapper: PASS");
    $finish;
  end

endmodule
