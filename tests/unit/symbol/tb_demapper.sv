// Demapper bench against the reference model's vectors.

module tb_demapper;

  localparam int CASES       = 5;
  localparam int RECORD      = 2049;
  localparam int RX_START    = 512;
  localparam int COUNT_AT    = 1024;
  localparam int BYTES_START = 1025;
  localparam int ABORT_AFTER = 37;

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
  logic        tbl_ack0, tbl_ack1;
  logic [31:0] tbl_rdata0, tbl_rdata1;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        clear_busy0, clear_busy1;

  assign tbl_ack   = tbl_ack0 | tbl_ack1;
  assign tbl_rdata = tbl_rdata0 | tbl_rdata1;

  // HOST FIFO
  logic [7:0] pushed_bytes [1024];
  int         pushed = 0;
  int         sink_limit = 1024;
  int         push_errors = 0;
  logic       fifo_busy;
  logic       rx_fifo_full;
  logic [7:0] rx_fifo_wdata;
  logic       rx_fifo_push;

  always_ff @(posedge clk) fifo_busy <= $urandom_range(99) < 40;

  assign rx_fifo_full = fifo_busy || pushed >= sink_limit;

  always @(posedge clk) begin
    if (rx_fifo_push) begin
      if (rx_fifo_full) begin
        $display("ERROR: push into a full FIFO");
        push_errors <= push_errors + 1;
      end
      pushed_bytes[pushed % 1024] <= rx_fifo_wdata;
      pushed <= pushed + 1;
    end
  end

  // DUT AND MEMORIES
  logic        dm_start = 1'b0;
  logic        dm_abort = 1'b0;
  logic        rx_work_half0 = 1'b0;
  logic        rx_work_half1 = 1'b0;
  logic        dm_done;
  logic        rx_overflow_set;
  logic [6:0]  deny_percent = 7'd0;

  logic        dm_rx0_req, dm_rx0_we, dm_rx0_gnt;
  logic [8:0]  dm_rx0_addr;
  logic [63:0] dm_rx0_wdata, dm_rx0_bm, rx0_rdata;
  logic        dm_rx1_req, dm_rx1_we, dm_rx1_gnt;
  logic [8:0]  dm_rx1_addr;
  logic [63:0] dm_rx1_wdata, dm_rx1_bm, rx1_rdata;
  logic        dm_bt0_req, dm_bt0_gnt, dm_bt1_req, dm_bt1_gnt;
  logic [7:0]  dm_bt0_addr, dm_bt1_addr;
  logic [31:0] bt0_rdata, bt1_rdata;
  logic        unused_map_gnt0, unused_xt_gnt0, unused_map_gnt1, unused_xt_gnt1;

  demapper u_demapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .dm_start        (dm_start),
    .dm_abort        (dm_abort),
    .rx_work_half0   (rx_work_half0),
    .rx_work_half1   (rx_work_half1),
    .dm_done         (dm_done),
    .rx_overflow_set (rx_overflow_set),
    .rx_fifo_full    (rx_fifo_full),
    .rx_fifo_wdata   (rx_fifo_wdata),
    .rx_fifo_push    (rx_fifo_push),
    .dm_rx0_req      (dm_rx0_req),
    .dm_rx0_we       (dm_rx0_we),
    .dm_rx0_addr     (dm_rx0_addr),
    .dm_rx0_wdata    (dm_rx0_wdata),
    .dm_rx0_bm       (dm_rx0_bm),
    .dm_rx0_gnt      (dm_rx0_gnt),
    .rx0_rdata       (rx0_rdata),
    .dm_rx1_req      (dm_rx1_req),
    .dm_rx1_we       (dm_rx1_we),
    .dm_rx1_addr     (dm_rx1_addr),
    .dm_rx1_wdata    (dm_rx1_wdata),
    .dm_rx1_bm       (dm_rx1_bm),
    .dm_rx1_gnt      (dm_rx1_gnt),
    .rx1_rdata       (rx1_rdata),
    .dm_bt0_req      (dm_bt0_req),
    .dm_bt0_addr     (dm_bt0_addr),
    .dm_bt0_gnt      (dm_bt0_gnt),
    .bt0_rdata       (bt0_rdata),
    .dm_bt1_req      (dm_bt1_req),
    .dm_bt1_addr     (dm_bt1_addr),
    .dm_bt1_gnt      (dm_bt1_gnt),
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
    .map_req     (1'b0),
    .map_addr    (8'd0),
    .map_gnt     (unused_map_gnt0),
    .xt_req      (1'b0),
    .xt_addr     (8'd0),
    .xt_gnt      (unused_xt_gnt0),
    .dm_req      (dm_bt0_req),
    .dm_addr     (dm_bt0_addr),
    .dm_gnt      (dm_bt0_gnt),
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
    .xt_req      (1'b0),
    .xt_addr     (8'd0),
    .xt_gnt      (unused_xt_gnt1),
    .dm_req      (dm_bt1_req),
    .dm_addr     (dm_bt1_addr),
    .dm_gnt      (dm_bt1_gnt),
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
    .req          (dm_rx0_req),
    .we           (dm_rx0_we),
    .addr         (dm_rx0_addr),
    .wdata        (dm_rx0_wdata),
    .bm           (dm_rx0_bm),
    .gnt          (dm_rx0_gnt),
    .rdata        (rx0_rdata)
  );

  tb_sym_buffer u_rx_buf1 (
    .clk          (clk),
    .deny_percent (deny_percent),
    .req          (dm_rx1_req),
    .we           (dm_rx1_we),
    .addr         (dm_rx1_addr),
    .wdata        (dm_rx1_wdata),
    .bm           (dm_rx1_bm),
    .gnt          (dm_rx1_gnt),
    .rdata        (rx1_rdata)
  );

  // TASKS
  int longest_wait = 0;

  task automatic table_access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
    int waited;
    logic clearing;
    @(negedge clk);
    clearing  = clear_busy0 | clear_busy1;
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
  logic [31:0] read_word;
  int          cycles;
  int          start;
  int          overflow_pulses;
  int          done_pulses;

  task automatic load_case(input int base);
    for (int word = 0; word < 512; word++) begin
      table_access(1'b1, 16'h2000 + 16'(word), vectors[base + word][31:0], read_word);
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
    end
  endtask

  task automatic run_job(input int limit);
    start = pushed;
    overflow_pulses = 0;
    done_pulses = 0;
    @(negedge clk);
    dm_start = 1'b1;
    @(negedge clk);
    dm_start = 1'b0;
    cycles = 1;
    while (!dm_done && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (dm_done) done_pulses++;
  endtask

  task automatic check_bytes(input int case_index, input int base, input int expected);
    if (pushed - start != expected) begin
      $display("ERROR: case %0d: %0d bytes pushed, model %0d", case_index, pushed - start, expected);
      errors++;
    end
    for (int index = 0; index < expected && index < pushed - start; index++) begin
      if (pushed_bytes[(start + index) % 1024] !== vectors[base + BYTES_START + index][7:0]) begin
        $display("ERROR: case %0d: byte %0d %h, model %h", case_index, index,
                 pushed_bytes[(start + index) % 1024], vectors[base + BYTES_START + index][7:0]);
        errors++;
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/unit/symbol/vectors";
    $readmemh({path, "/demapper.hex"}, vectors);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int case_index = 0; case_index < CASES; case_index++) begin
      int base;
      base = case_index * RECORD;
      load_case(base);
      deny_percent = 7'(case_index * 5);
      sink_limit = pushed + 1024;
      run_job(20000);
      if (done_pulses != 1) begin
        $display("ERROR: case %0d: no dm_done", case_index);
        errors++;
      end
      check_bytes(case_index, base, int'(vectors[base + COUNT_AT]));
      $display("case %0d: %0d bytes, %0d cycles, lost grants %0d%%", case_index, pushed - start, cycles,
               deny_percent);
    end

    // The host stops reading: the demapper waits until the abort at the next swap.
    load_case(0);
    sink_limit = pushed + ABORT_AFTER;
    run_job(6000);
    if (dm_done) begin
      $display("ERROR: dm_done while the FIFO stays full");
      errors++;
    end
    dm_abort = 1'b1;
    @(negedge clk);
    dm_abort = 1'b0;
    if (rx_overflow_set) overflow_pulses++;
    repeat (20) begin
      @(negedge clk);
      if (rx_overflow_set) overflow_pulses++;
      if (dm_done || dm_rx0_req || dm_rx1_req || dm_bt0_req || dm_bt1_req || rx_fifo_push) begin
        $display("ERROR: demapper still active after dm_abort");
        errors++;
      end
    end
    if (overflow_pulses != 1) begin
      $display("ERROR: %0d rx_overflow_set pulses after dm_abort", overflow_pulses);
      errors++;
    end
    check_bytes(5, 0, ABORT_AFTER);
    $display("abort: %0d bytes before dm_abort, overflow pulses %0d", pushed - start, overflow_pulses);

    // The next job after an abort runs normally.
    sink_limit = pushed + 1024;
    run_job(20000);
    check_bytes(6, 0, int'(vectors[COUNT_AT]));
    $display("after abort: %0d bytes, %0d cycles", pushed - start, cycles);

    errors += push_errors;
    if (errors != 0) $fatal(1, "tb_demapper: %0d errors", errors);
    $display("tb_demapper: PASS");
    $finish;
  end

endmodule
