// Bit table arbiter bench with random requesters, ring traffic and resets.

module tb_bit_table_port;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.348 clk = ~clk;

  // DUT
  logic        tbl_req = 1'b0;
  logic        tbl_we = 1'b0;
  logic [15:0] tbl_addr = 16'd0;
  logic [31:0] tbl_wdata = 32'd0;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic [2:0]  req;                  // map, xt, dm
  logic [7:0]  addr [3];
  logic [2:0]  gnt;
  logic [31:0] rdata;
  logic        clear_busy;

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
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .map_req     (req[0]),
    .map_addr    (addr[0]),
    .map_gnt     (gnt[0]),
    .xt_req      (req[1]),
    .xt_addr     (addr[1]),
    .xt_gnt      (gnt[1]),
    .dm_req      (req[2]),
    .dm_addr     (addr[2]),
    .dm_gnt      (gnt[2]),
    .mem_req     (bit_port1_req),
    .mem_we      (bit_port1_we),
    .mem_addr    (bit_port1_addr),
    .mem_wdata   (bit_port1_wdata),
    .mem_rdata   (rdata),
    .clear_busy  (clear_busy),
    .clear_start (1'b0)
  );

  sram_256x32 u_bit_ram1 (
    .clk       (clk),
    .req       (bit_port1_req),
    .we        (bit_port1_we),
    .addr      (bit_port1_addr),
    .wdata     (bit_port1_wdata),
    .bm        (32'hFFFF_FFFF),
    .rdata     (rdata),
    .hold      (1'b0),
    .bist_en   ('0),
    .bist_men  ('0),
    .bist_wen  ('0),
    .bist_ren  ('0),
    .bist_addr ('0),
    .bist_din  ('0),
    .bist_bm   ('0)
  );

  // REFERENCE TABLE
  logic [31:0] shadow [256];
  logic [31:0] expected_data [2];
  logic [1:0]  expected_valid;
  logic [1:0]  expected_owner [2];
  int          reads [3] = '{0, 0, 0};
  int          traffic = 0;

  // REQUESTERS AND CHECKS
  // Each requester raises req at random and holds it and its address until
  // granted, then checks the word 2 cycles after the grant.
  int check_errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= 2'b00;
      req <= 3'b000;
      for (int word = 0; word < 256; word++) shadow[word] <= 32'd0;
    end else begin
      if ((gnt[0] + gnt[1] + gnt[2]) > 1) begin
        $display("ERROR: more than one grant: %b", gnt);
        check_errors <= check_errors + 1;
      end
      if (gnt != 3'b000 && (clear_busy || u_bit_table1.ring_pending)) begin
        $display("ERROR: requester granted during the sweep or a ring access");
        check_errors <= check_errors + 1;
      end
      if ((gnt[0] && (req[1] || req[2])) || (gnt[2] && req[1])) begin
        $display("ERROR: priority broken: req %b gnt %b", req, gnt);
        check_errors <= check_errors + 1;
      end
      if (!clear_busy && !u_bit_table1.ring_pending && req != 3'b000 && gnt == 3'b000) begin
        $display("ERROR: free port but no grant: req %b", req);
        check_errors <= check_errors + 1;
      end

      if (u_bit_table1.ring_gnt && u_bit_table1.ring_we) begin
        shadow[u_bit_table1.ring_addr] <= u_bit_table1.ring_wdata;
      end

      expected_valid <= {expected_valid[0], gnt != 3'b000};
      expected_data[1] <= expected_data[0];
      expected_owner[1] <= expected_owner[0];
      for (int index = 0; index < 3; index++) begin
        if (gnt[index]) begin
          expected_data[0] <= shadow[addr[index]];
          expected_owner[0] <= 2'(index);
          req[index] <= 1'b0;
        end else if (!req[index] && traffic != 0 && $urandom_range(99) < 40) begin
          req[index] <= 1'b1;
          addr[index] <= 8'($urandom);
        end
      end
      if (expected_valid[1]) begin
        if (rdata !== expected_data[1]) begin
          $display("ERROR: requester %0d read %h, expected %h", expected_owner[1], rdata, expected_data[1]);
          check_errors <= check_errors + 1;
        end
        reads[expected_owner[1]] <= reads[expected_owner[1]] + 1;
      end
    end
  end

  // RING
  int   longest_wait = 0;
  logic clearing;

  task automatic ring_access(input logic we, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] answer, output int waited);
    @(negedge clk);
    clearing  = clear_busy;
    tbl_req   = 1'b1;
    tbl_we    = we;
    tbl_addr  = address;
    tbl_wdata = data;
    @(negedge clk);
    tbl_req = 1'b0;
    waited = 1;
    while (!tbl_ack) begin
      @(negedge clk);
      waited++;
      if (!tbl_ack && tbl_rdata !== 32'd0) begin
        $display("ERROR: tbl_rdata %h outside the ack cycle", tbl_rdata);
        errors++;
      end
      if (waited > 300) begin
        $display("ERROR: no ack for %h", address);
        errors++;
        return;
      end
    end
    answer = tbl_rdata;
    @(negedge clk);
    if (tbl_ack || tbl_rdata !== 32'd0) begin
      $display("ERROR: ack longer than one cycle");
      errors++;
    end
  endtask

  task automatic ring_check(input logic [15:0] address);
    logic [31:0] answer;
    int waited;
    ring_access(1'b0, address, 32'd0, answer, waited);
    if (answer !== shadow[address[7:0]]) begin
      $display("ERROR: ring read %h gave %h, expected %h", address, answer, shadow[address[7:0]]);
      errors++;
    end
    if (!clearing && waited > longest_wait) longest_wait = waited;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] answer;
    int waited;
    ring_access(1'b1, address, data, answer, waited);
    if (!clearing && waited > longest_wait) longest_wait = waited;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] answer;
    int waited;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Ring access in the first cycle after reset waits for the sweep.
    ring_access(1'b0, 16'h2105, 32'd0, answer, waited);
    if (answer !== 32'd0 || waited < 250) begin
      $display("ERROR: first read after reset gave %h after %0d cycles", answer, waited);
      errors++;
    end

    // Other addresses are not ours.
    @(negedge clk);
    tbl_req = 1'b1;
    tbl_we = 1'b1;
    tbl_addr = 16'h2005;
    tbl_wdata = 32'hDEAD_BEEF;
    @(negedge clk);
    tbl_req = 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (tbl_ack) begin
        $display("ERROR: ack for another table's address");
        errors++;
      end
    end

    // Fill the table, then random traffic from all four sides.
    for (int word = 0; word < 256; word++) ring_write(16'h2100 + 16'(word), {$urandom});
    traffic = 1;
    repeat (300) begin
      if ($urandom_range(1) == 1) ring_write(16'h2100 + 16'($urandom_range(255)), {$urandom});
      else ring_check(16'h2100 + 16'($urandom_range(255)));
      repeat ($urandom_range(5)) @(negedge clk);
    end

    // Reset in mid-traffic, then a ring write in the first cycle after it.
    traffic = 0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    ring_write(16'h21FF, 32'h0000_0A5A);
    if (clear_busy) begin
      $display("ERROR: sweep still running after the first access");
      errors++;
    end
    traffic = 1;
    repeat (100) begin
      ring_check(16'h2100 + 16'($urandom_range(255)));
      repeat ($urandom_range(5)) @(negedge clk);
    end
    ring_check(16'h21FF);
    traffic = 0;
    repeat (10) @(negedge clk);

    $display("reads checked: map %0d, xt %0d, dm %0d; longest ring wait %0d cycles", reads[0], reads[1],
             reads[2], longest_wait);
    if (longest_wait >= 8) begin
      $display("ERROR: ring wait of %0d cycles", longest_wait);
      errors++;
    end
    if (reads[0] < 100 || reads[1] < 100 || reads[2] < 100) begin
      $display("ERROR: too few reads");
      errors++;
    end
    errors += check_errors;
    if (errors != 0) $fatal(1, "tb_bit_table_port: %0d errors", errors);
    $display("tb_bit_table_port: PASS");
    $finish;
  end

endmodule
