// Clear sweep and access arbiter in front of the bit table memory of one mode.
module bit_table_port #(
  parameter logic [15:0] TABLE_BASE = 16'h2000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_start,

  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [15:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  input  logic        map_req,
  input  logic [7:0]  map_addr,
  output logic        map_gnt,
  input  logic        xt_req,
  input  logic [7:0]  xt_addr,
  output logic        xt_gnt,
  input  logic        dm_req,
  input  logic [7:0]  dm_addr,
  output logic        dm_gnt,

  output logic        mem_req,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata,
  output logic        clear_busy
);

  // CLOCK GATES
  // This unit has no scan_en input, so the test enables are tied low here and the scan swap stage of the
  // layout moves them to scan_en, as it does for the gates that synthesis adds.
  logic sweep_load;
  logic ring_load;
  logic answer_load;
  logic sweep_clk;
  logic ring_clk;
  logic answer_clk;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_load),
    .test_enable (1'b0),
    .gated_clk   (sweep_clk)
  );

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_load),
    .test_enable (1'b0),
    .gated_clk   (ring_clk)
  );

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (1'b0),
    .gated_clk   (answer_clk)
  );

  // CLEAR SWEEP
  // The sweep runs after every reset and again after a memory test.
  logic [7:0] clear_addr;

  assign sweep_load = clear_start | clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_busy && clear_addr == 8'hFF) begin
      clear_busy <= 1'b0;
    end
  end

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
    end else if (clear_start) begin
      clear_addr <= 8'd0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // RING REQUEST
  logic        ring_pending;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_hit;
  logic        ring_gnt;

  assign ring_hit = tbl_req & (tbl_addr[15:8] == TABLE_BASE[15:8]);
  assign ring_gnt = ring_pending & ~clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
    end else if (ring_hit) begin
      ring_pending <= 1'b1;
    end else if (ring_gnt) begin
      ring_pending <= 1'b0;
    end
  end

  assign ring_load = ring_hit;

  always_ff @(posedge ring_clk) begin
    if (ring_hit) begin
      ring_we    <= tbl_we;
      ring_addr  <= tbl_addr[7:0];
      ring_wdata <= tbl_wdata;
    end
  end

  // ARBITRATION
  logic free;

  assign free    = ~clear_busy & ~ring_pending;
  assign xt_gnt  = xt_req & free;
  assign dm_gnt  = dm_req & free & ~xt_req;
  assign map_gnt = map_req & free & ~xt_req & ~dm_req;

  // MEMORY PORT
  always_comb begin
    mem_req   = clear_busy | ring_pending | xt_req | dm_req | map_req;
    mem_we    = clear_busy | (ring_pending & ring_we);
    mem_wdata = clear_busy ? 32'd0 : ring_wdata;
    if (clear_busy)        mem_addr = clear_addr;
    else if (ring_pending) mem_addr = ring_addr;
    else if (xt_req)       mem_addr = xt_addr;
    else if (dm_req)       mem_addr = dm_addr;
    else                   mem_addr = map_addr;
  end

  // RING ANSWER
  // The answer is registered one cycle after the read data, so tbl_rdata is
  // zero outside the ack cycle and the owners' answers can be ORed.
  logic [1:0] ring_stage;
  logic [1:0] ring_read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_stage      <= 2'b00;
      ring_read_stage <= 2'b00;
      tbl_ack         <= 1'b0;
    end else begin
      ring_stage      <= {ring_stage[0], ring_gnt};
      ring_read_stage <= {ring_read_stage[0], ring_gnt & ~ring_we};
      tbl_ack         <= ring_stage[1];
    end
  end

  // The answer is nonzero only in an ack cycle, so it needs a load only with the read data and in the ack
  // cycle that clears it. The sweep also opens the gate, so the register takes its reset while the reset
  // is held, even in a simulator that sees no reset edge.
  assign answer_load = ring_read_stage[1] | tbl_ack | clear_busy;

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= 32'd0;
    end else begin
      tbl_rdata <= ring_read_stage[1] ? mem_rdata : 32'd0;
    end
  end

endmodule
