// Per-tone 2x2 crosstalk canceller and FEQ with decision-directed coefficient update.
module xtalk_feq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        clear_start,

  input  logic        xt_start,
  input  logic        xt_en,
  input  logic [4:0]  xt_mu,
  input  logic        rx_work_half0,
  input  logic        rx_work_half1,
  output logic        xt_done,
  output logic        clear_busy,

  output logic        xt_rx0_req,
  output logic        xt_rx0_we,
  output logic [8:0]  xt_rx0_addr,
  output logic [63:0] xt_rx0_wdata,
  output logic [63:0] xt_rx0_bm,
  input  logic        xt_rx0_gnt,
  input  logic [63:0] rx0_rdata,
  output logic        xt_rx1_req,
  output logic        xt_rx1_we,
  output logic [8:0]  xt_rx1_addr,
  output logic [63:0] xt_rx1_wdata,
  output logic [63:0] xt_rx1_bm,
  input  logic        xt_rx1_gnt,
  input  logic [63:0] rx1_rdata,

  output logic        xt_bt0_req,
  output logic [7:0]  xt_bt0_addr,
  input  logic        xt_bt0_gnt,
  input  logic [31:0] bt0_rdata,
  output logic        xt_bt1_req,
  output logic [7:0]  xt_bt1_addr,
  input  logic        xt_bt1_gnt,
  input  logic [31:0] bt1_rdata,

  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [15:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  input  logic [16:0] memtest_command,
  output logic [1:0]  memtest_fail
);

  // SOURCE INDICES
  localparam int RX0   = 0;
  localparam int RX1   = 1;
  localparam int COEF0 = 2;
  localparam int COEF1 = 3;
  localparam int BT0   = 4;
  localparam int BT1   = 5;

  // ARITHMETIC
  function automatic logic [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) sat16 = 16'h7FFF;
    else if (value < -36'sd32768) sat16 = 16'h8000;
    else sat16 = value[15:0];
  endfunction

  function automatic logic [15:0] feq_output(input logic signed [32:0] first,
                                             input logic signed [32:0] second);
    logic signed [35:0] sum;
    sum = (36'(first) + 36'(second) + 36'sd4096) >>> 13;
    feq_output = sat16(sum);
  endfunction

  function automatic logic [15:0] axis_error(input logic [15:0] y, input logic [2:0] n);
    logic signed [17:0] value;
    logic signed [17:0] top;
    logic signed [17:0] level;
    value = ($signed({{2{y[15]}}, y}) + (18'sd64 <<< n)) >>> 7;
    top = (18'sd1 <<< n) - 18'sd1;
    if (value < 0) value = 18'sd0;
    if (value > top) value = top;
    level = (value <<< 1) - top;
    axis_error = sat16(36'($signed(y)) - 36'(level <<< 6));
  endfunction

  function automatic logic [15:0] updated(input logic [15:0] coef, input logic signed [32:0] product,
                                          input logic [4:0] mu);
    logic signed [35:0] step;
    step = 36'(product);
    if (mu != 5'd0) step = (step + (36'sd1 <<< (mu - 5'd1))) >>> mu;
    updated = sat16(36'($signed(coef)) - step);
  endfunction

  function automatic logic [3:0] table_bits(input logic [31:0] word);
    table_bits = (word[3:0] > 4'd10) ? 4'd0 : word[3:0];
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int index = 0; index < 8; index++) reverse8[index] = value[7 - index];
  endfunction

  // CLEAR SWEEP
  // The sweep runs after every reset and again after a memory test. Since clear_busy is set from the first
  // edge of the reset, the gates that it opens let their registers take the reset even in a simulator that
  // sees no reset edge.
  logic [7:0] clear_addr;
  logic       sweep_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_busy && clear_addr == 8'hFF) begin
      clear_busy <= 1'b0;
    end
  end

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (clear_start | clear_busy),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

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
  logic        ring_row;
  logic [7:0]  ring_word;
  logic        ring_high;
  logic [31:0] ring_wdata;
  logic        ring_hit;
  logic        ring_gnt;

  assign ring_hit = tbl_req & (tbl_addr[15:10] == 6'b0011_00);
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

  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_hit),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_we    <= tbl_we;
    ring_row   <= tbl_addr[9];
    ring_word  <= tbl_addr[8:1];
    ring_high  <= tbl_addr[0];
    ring_wdata <= tbl_wdata;
  end

  // JOB STATE
  logic       busy;
  logic       half0;
  logic       half1;
  logic       update_enable;
  logic [4:0] mu;
  logic [2:0] phase;
  logic       advance;
  logic       boundary;

  // FETCH STATE
  logic [8:0]  next_tone;
  logic [7:0]  f_tone;
  logic [5:0]  f_pending;
  logic [5:0]  f_stage0;
  logic [5:0]  f_stage1;
  logic [5:0]  f_have;
  logic [5:0]  f_gnt;
  logic        f_full;
  logic        f_idle;
  logic        f_exhausted;
  logic [31:0] f_z0;
  logic [31:0] f_z1;
  logic [63:0] f_c0;
  logic [63:0] f_c1;
  logic [3:0]  f_b0;
  logic [3:0]  f_b1;

  // WRITEBACK STATE
  logic [3:0]  wb_pending;          // rx0, rx1, coef0, coef1
  logic [3:0]  wb_active;
  logic [3:0]  wb_gnt;

  // COEFFICIENT MEMORIES
  logic [1:0]  coef_req;
  logic [1:0]  coef_we;
  logic [7:0]  coef_addr [2];
  logic [63:0] coef_wdata [2];
  logic [63:0] coef_bm [2];
  logic [63:0] coef_rdata [2];
  logic [1:0]  coef_ring;
  logic [1:0]  coef_fetch_gnt;
  logic [1:0]  coef_wb_gnt;

  // PIPELINE REGISTERS
  logic        w_valid;
  logic [7:0]  w_tone;
  logic [31:0] w_z0;
  logic [31:0] w_z1;
  logic [63:0] w_c0;
  logic [63:0] w_c1;
  logic [3:0]  w_b0;
  logic [3:0]  w_b1;

  logic        u_valid;
  logic [7:0]  u_tone;
  logic [31:0] u_z0;
  logic [31:0] u_z1;
  logic [63:0] u_c0;
  logic [63:0] u_c1;
  logic        u_update0;
  logic        u_update1;
  logic [31:0] u_y0;
  logic [31:0] u_y1;

  logic [7:0]  v_tone;
  logic [63:0] v_c0;
  logic [63:0] v_c1;
  logic [31:0] v_c0_low;
  logic [31:0] v_c0_high;
  logic [31:0] v_c1_low;
  logic [31:0] v_c1_high;
  logic        v_update0;
  logic        v_update1;
  logic [31:0] v_y0;
  logic [31:0] v_y1;

  logic [31:0] y0;
  logic [31:0] y1;
  logic [31:0] e0;
  logic [31:0] e1;
  logic signed [32:0] hold_re;
  logic signed [32:0] hold_im;

  // STALL
  // The whole compute pipeline, multiplier included, holds at the end of a
  // window until the next tone is fetched and the previous one written back.
  assign f_full      = &f_have;
  assign f_idle      = ~|f_have & ~|f_pending & ~|f_stage0 & ~|f_stage1;
  assign f_exhausted = next_tone[8] & f_idle;
  assign advance     = busy & ~(phase == 3'd7 & (|wb_pending | ~(f_full | f_exhausted)));
  assign boundary    = advance & (phase == 3'd7);

  // FETCH
  assign f_gnt[RX0]   = f_pending[RX0] & xt_rx0_gnt & ~wb_active[0];
  assign f_gnt[RX1]   = f_pending[RX1] & xt_rx1_gnt & ~wb_active[1];
  assign f_gnt[COEF0] = f_pending[COEF0] & coef_fetch_gnt[0];
  assign f_gnt[COEF1] = f_pending[COEF1] & coef_fetch_gnt[1];
  assign f_gnt[BT0]   = f_pending[BT0] & xt_bt0_gnt;
  assign f_gnt[BT1]   = f_pending[BT1] & xt_bt1_gnt;

  logic job_start;
  logic fetch_start;

  assign job_start   = xt_start & ~busy;
  assign fetch_start = busy & f_idle & ~next_tone[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_pending <= 6'd0;
      f_stage0  <= 6'd0;
      f_stage1  <= 6'd0;
      f_have    <= 6'd0;
    end else begin
      f_stage0  <= f_gnt;
      f_stage1  <= f_stage0;
      f_pending <= f_pending & ~f_gnt;
      f_have    <= f_have | f_stage1;

      if (fetch_start) f_pending <= 6'b11_1111;
      if (boundary && f_full) f_have <= 6'd0;
    end
  end

  // The tone counters move once per tone.
  logic tone_clk;

  clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (job_start | fetch_start | clear_busy),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tone <= 9'd256;
      f_tone    <= 8'd0;
    end else if (job_start) begin
      next_tone <= 9'd1;
    end else if (fetch_start) begin
      f_tone    <= next_tone[7:0];
      next_tone <= next_tone + 9'd1;
    end
  end

  logic [3:0] fetch_clk;
  logic       bits_clk;

  for (genvar source = RX0; source <= COEF1; source++) begin : g_fetch_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (f_stage1[source]),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk[source])
    );
  end

  always_ff @(posedge fetch_clk[RX0]) f_z0 <= rx0_rdata[31:0];
  always_ff @(posedge fetch_clk[RX1]) f_z1 <= rx1_rdata[31:0];
  always_ff @(posedge fetch_clk[COEF0]) f_c0 <= coef_rdata[0];
  always_ff @(posedge fetch_clk[COEF1]) f_c1 <= coef_rdata[1];

  // The two bit counts share one gate, and each still loads only with its own read.
  clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (f_stage1[BT0] | f_stage1[BT1]),
    .test_enable (scan_en),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    if (f_stage1[BT0]) f_b0 <= table_bits(bt0_rdata);
    if (f_stage1[BT1]) f_b1 <= table_bits(bt1_rdata);
  end

  // JOB CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      xt_done    <= 1'b0;
      wb_pending <= 4'd0;
    end else begin
      xt_done    <= 1'b0;
      wb_pending <= wb_pending & ~wb_gnt;

      if (job_start) begin
        busy <= 1'b1;
      end else if (boundary) begin
        wb_pending <= {u_valid & u_update1, u_valid & u_update0, u_valid, u_valid};
        if (!f_full && !w_valid && !u_valid) begin
          busy    <= 1'b0;
          xt_done <= 1'b1;
        end
      end
    end
  end

  // The job settings, the phase and the window flags load only at the job start and on advance.
  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_start | advance | clear_busy),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      half0         <= 1'b0;
      half1         <= 1'b0;
      update_enable <= 1'b0;
      mu            <= 5'd0;
      phase         <= 3'd7;
      w_valid       <= 1'b0;
      u_valid       <= 1'b0;
      u_update0     <= 1'b0;
      u_update1     <= 1'b0;
      v_update0     <= 1'b0;
      v_update1     <= 1'b0;
    end else if (job_start) begin
      half0         <= rx_work_half0;
      half1         <= rx_work_half1;
      update_enable <= xt_en;
      mu            <= xt_mu;
      phase         <= 3'd7;
      w_valid       <= 1'b0;
      u_valid       <= 1'b0;
    end else if (advance) begin
      phase <= phase + 3'd1;
      if (boundary) begin
        w_valid   <= f_full;
        u_valid   <= w_valid;
        u_update0 <= update_enable & (w_b0 != 4'd0);
        u_update1 <= update_enable & (w_b1 != 4'd0);
        v_update0 <= u_update0;
        v_update1 <= u_update1;
      end
    end
  end

  // MULTIPLIER OPERANDS
  // Phases 0 to 3 form Y for the tone in W, phases 4 to 7 the coefficient
  // steps for the tone in U, one window (8 cycles) behind.
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic               operand_conj;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always_comb begin
    operand_conj = phase[2];
    case (phase)
      3'd0:    begin operand_a = w_c0[31:0];  operand_b = w_z0; end
      3'd1:    begin operand_a = w_c0[63:32]; operand_b = w_z1; end
      3'd2:    begin operand_a = w_c1[31:0];  operand_b = w_z0; end
      3'd3:    begin operand_a = w_c1[63:32]; operand_b = w_z1; end
      3'd4:    begin operand_a = e0;          operand_b = u_z0; end
      3'd5:    begin operand_a = e0;          operand_b = u_z1; end
      3'd6:    begin operand_a = e1;          operand_b = u_z0; end
      default: begin operand_a = e1;          operand_b = u_z1; end
    endcase
  end

  coef_cmul u_cmul (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .a       (operand_a),
    .b       (operand_b),
    .conj    (operand_conj),
    .re      (product_re),
    .im      (product_im)
  );

  // COMMON ARITHMETIC
  // One rounding unit, one error unit and one coefficient step serve all
  // phases, with their inputs chosen by phase.
  logic [31:0] feq_point;
  logic [31:0] error_point;
  logic [31:0] decision_input;
  logic [3:0]  decision_bits;
  logic [31:0] step_input;
  logic [31:0] step_point;

  assign feq_point      = {feq_output(hold_im, product_im), feq_output(hold_re, product_re)};
  assign decision_input = (phase == 3'd5) ? y0 : y1;
  assign decision_bits  = (phase == 3'd5) ? w_b0 : w_b1;
  assign error_point    = {axis_error(decision_input[31:16], 3'(decision_bits >> 1)),
                           axis_error(decision_input[15:0], 3'((decision_bits + 4'd1) >> 1))};

  always_comb begin
    case (phase)
      3'd7:    step_input = u_c0[31:0];
      3'd0:    step_input = v_c0[63:32];
      3'd1:    step_input = v_c1[31:0];
      default: step_input = v_c1[63:32];
    endcase
  end

  assign step_point = {updated(step_input[31:16], product_im, mu), updated(step_input[15:0], product_re, mu)};

  // DATAPATH
  // Products leave the multiplier three phases after their operands, so the
  // product in phase p belongs to the operands of phase p - 3. Every register
  // group loads in fixed phases and has a gate of its own.
  logic hold_load;
  logic y0_load;
  logic e0_load;
  logic y1_load;
  logic c0_high_load;
  logic c1_low_load;
  logic c1_high_load;
  logic hold_clk;
  logic y0_clk;
  logic e0_clk;
  logic y1_clk;
  logic window_clk;
  logic c0_high_clk;
  logic c1_low_clk;
  logic c1_high_clk;

  assign hold_load    = advance & (phase == 3'd3 | phase == 3'd5);
  assign y0_load      = advance & (phase == 3'd4);
  assign e0_load      = advance & (phase == 3'd5);
  assign y1_load      = advance & (phase == 3'd6);
  assign c0_high_load = boundary | (advance & phase == 3'd0 & v_update0);
  assign c1_low_load  = boundary | (advance & phase == 3'd1 & v_update1);
  assign c1_high_load = boundary | (advance & phase == 3'd2 & v_update1);

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_y0_gate (
    .clk         (clk),
    .enable      (y0_load),
    .test_enable (scan_en),
    .gated_clk   (y0_clk)
  );

  clock_gate u_e0_gate (
    .clk         (clk),
    .enable      (e0_load),
    .test_enable (scan_en),
    .gated_clk   (e0_clk)
  );

  clock_gate u_y1_gate (
    .clk         (clk),
    .enable      (y1_load),
    .test_enable (scan_en),
    .gated_clk   (y1_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_c0_high_gate (
    .clk         (clk),
    .enable      (c0_high_load),
    .test_enable (scan_en),
    .gated_clk   (c0_high_clk)
  );

  clock_gate u_c1_low_gate (
    .clk         (clk),
    .enable      (c1_low_load),
    .test_enable (scan_en),
    .gated_clk   (c1_low_clk)
  );

  clock_gate u_c1_high_gate (
    .clk         (clk),
    .enable      (c1_high_load),
    .test_enable (scan_en),
    .gated_clk   (c1_high_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_re <= product_re;
    hold_im <= product_im;
  end

  always_ff @(posedge y0_clk) y0 <= feq_point;
  always_ff @(posedge e0_clk) e0 <= error_point;
  always_ff @(posedge y1_clk) y1 <= feq_point;

  always_ff @(posedge window_clk) begin
    e1          <= error_point;
    w_tone      <= f_tone;
    w_z0        <= f_z0;
    w_z1        <= f_z1;
    w_c0        <= f_c0;
    w_c1        <= f_c1;
    w_b0        <= f_b0;
    w_b1        <= f_b1;
    u_tone      <= w_tone;
    u_z0        <= w_z0;
    u_z1        <= w_z1;
    u_c0        <= w_c0;
    u_c1        <= w_c1;
    u_y0        <= y0;
    u_y1        <= y1;
    v_tone      <= u_tone;
    v_y0        <= u_y0;
    v_y1        <= u_y1;
    v_c0_low    <= u_update0 ? step_point : u_c0[31:0];
  end

  // Each coefficient half also loads its own update step in the phases after the window.
  always_ff @(posedge c0_high_clk) begin
    v_c0_high <= (phase == 3'd7) ? u_c0[63:32] : step_point;
  end

  always_ff @(posedge c1_low_clk) begin
    v_c1_low <= (phase == 3'd7) ? u_c1[31:0] : step_point;
  end

  always_ff @(posedge c1_high_clk) begin
    v_c1_high <= (phase == 3'd7) ? u_c1[63:32] : step_point;
  end

  assign v_c0 = {v_c0_high, v_c0_low};
  assign v_c1 = {v_c1_high, v_c1_low};

  // WRITEBACK
  // Results of the tone in V go out from phase 3 on, after its last
  // coefficient step has landed.
  assign wb_active = wb_pending & {4{phase >= 3'd3}};

  // RECEIVE BUFFER PORTS
  logic [7:0] f_word;
  logic [7:0] v_word;

  assign f_word = reverse8(f_tone);
  assign v_word = reverse8(v_tone);

  assign wb_gnt = {coef_wb_gnt, wb_active[1] & xt_rx1_gnt, wb_active[0] & xt_rx0_gnt};

  assign xt_rx0_req   = wb_active[0] | f_pending[RX0];
  assign xt_rx0_we    = wb_active[0];
  assign xt_rx0_addr  = {half0, wb_active[0] ? v_word : f_word};
  assign xt_rx0_wdata = {32'd0, v_y0};
  assign xt_rx0_bm    = {32'd0, 32'hFFFF_FFFF};

  assign xt_rx1_req   = wb_active[1] | f_pending[RX1];
  assign xt_rx1_we    = wb_active[1];
  assign xt_rx1_addr  = {half1, wb_active[1] ? v_word : f_word};
  assign xt_rx1_wdata = {32'd0, v_y1};
  assign xt_rx1_bm    = {32'd0, 32'hFFFF_FFFF};

  // BIT TABLE PORTS
  assign xt_bt0_req  = f_pending[BT0];
  assign xt_bt1_req  = f_pending[BT1];
  assign xt_bt0_addr = f_tone;
  assign xt_bt1_addr = f_tone;

  // COEFFICIENT MEMORY PORTS
  // Priority: clear sweep, ring, writeback, fetch.
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      coef_ring[row]      = ring_pending & (ring_row == row[0]);
      coef_wb_gnt[row]    = wb_active[2 + row] & ~clear_busy & ~coef_ring[row];
      coef_fetch_gnt[row] = ~clear_busy & ~coef_ring[row] & ~wb_active[2 + row];
      coef_req[row]       = clear_busy | coef_ring[row] | wb_active[2 + row] | f_pending[COEF0 + row];
      coef_we[row]        = clear_busy | (coef_ring[row] & ring_we) | (~coef_ring[row] & wb_active[2 + row]);
      coef_bm[row]        = {64{1'b1}};
      if (clear_busy) begin
        coef_addr[row]  = clear_addr;
        coef_wdata[row] = 64'd0;
      end else if (coef_ring[row]) begin
        coef_addr[row]  = ring_word;
        coef_wdata[row] = {ring_wdata, ring_wdata};
        coef_bm[row]    = ring_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (wb_active[2 + row]) begin
        coef_addr[row]  = v_tone;
        coef_wdata[row] = (row == 0) ? v_c0 : v_c1;
      end else begin
        coef_addr[row]  = f_tone;
        coef_wdata[row] = 64'd0;
      end
    end
  end

  // SELF-TEST COLLARS AND MEMORIES
  logic        coef_hold [2];
  logic        coef_bist_en [2];
  logic        coef_bist_men [2];
  logic        coef_bist_wen [2];
  logic        coef_bist_ren [2];
  logic [7:0]  coef_bist_addr [2];
  logic [63:0] coef_bist_din [2];
  logic [63:0] coef_bist_bm [2];

  memtest_collar #(.DEPTH(256), .WIDTH(64)) u_coef_ram0_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (memtest_command),
    .hold        (coef_hold[0]),
    .a_bist_en   (coef_bist_en[0]),
    .a_bist_men  (coef_bist_men[0]),
    .a_bist_wen  (coef_bist_wen[0]),
    .a_bist_ren  (coef_bist_ren[0]),
    .a_bist_addr (coef_bist_addr[0]),
    .a_bist_din  (coef_bist_din[0]),
    .a_bist_bm   (coef_bist_bm[0]),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .a_rdata     (coef_rdata[0]),
    .b_rdata     (64'd0),
    .fail        (memtest_fail[0])
  );

  sram_256x64 u_coef_ram0 (
    .clk       (clk),
    .hold      (coef_hold[0]),
    .req       (coef_req[0]),
    .we        (coef_we[0]),
    .addr      (coef_addr[0]),
    .wdata     (coef_wdata[0]),
    .bm        (coef_bm[0]),
    .rdata     (coef_rdata[0]),
    .bist_en   (coef_bist_en[0]),
    .bist_men  (coef_bist_men[0]),
    .bist_wen  (coef_bist_wen[0]),
    .bist_ren  (coef_bist_ren[0]),
    .bist_addr (coef_bist_addr[0]),
    .bist_din  (coef_bist_din[0]),
    .bist_bm   (coef_bist_bm[0])
  );

  memtest_collar #(.DEPTH(256), .WIDTH(64)) u_coef_ram1_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .command     (memtest_command),
    .hold        (coef_hold[1]),
    .a_bist_en   (coef_bist_en[1]),
    .a_bist_men  (coef_bist_men[1]),
    .a_bist_wen  (coef_bist_wen[1]),
    .a_bist_ren  (coef_bist_ren[1]),
    .a_bist_addr (coef_bist_addr[1]),
    .a_bist_din  (coef_bist_din[1]),
    .a_bist_bm   (coef_bist_bm[1]),
    .b_bist_en   (),
    .b_bist_men  (),
    .b_bist_wen  (),
    .b_bist_ren  (),
    .b_bist_addr (),
    .b_bist_din  (),
    .b_bist_bm   (),
    .a_rdata     (coef_rdata[1]),
    .b_rdata     (64'd0),
    .fail        (memtest_fail[1])
  );

  sram_256x64 u_coef_ram1 (
    .clk       (clk),
    .hold      (coef_hold[1]),
    .req       (coef_req[1]),
    .we        (coef_we[1]),
    .addr      (coef_addr[1]),
    .wdata     (coef_wdata[1]),
    .bm        (coef_bm[1]),
    .rdata     (coef_rdata[1]),
    .bist_en   (coef_bist_en[1]),
    .bist_men  (coef_bist_men[1]),
    .bist_wen  (coef_bist_wen[1]),
    .bist_ren  (coef_bist_ren[1]),
    .bist_addr (coef_bist_addr[1]),
    .bist_din  (coef_bist_din[1]),
    .bist_bm   (coef_bist_bm[1])
  );

  // RING ANSWER
  logic [1:0] ring_stage;
  logic [1:0] ring_read_stage;
  logic       ring_answer_row;
  logic       ring_answer_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_stage       <= 2'b00;
      ring_read_stage  <= 2'b00;
      ring_answer_row  <= 1'b0;
      ring_answer_high <= 1'b0;
      tbl_ack          <= 1'b0;
    end else begin
      ring_stage      <= {ring_stage[0], ring_gnt};
      ring_read_stage <= {ring_read_stage[0], ring_gnt & ~ring_we};
      if (ring_gnt) begin
        ring_answer_row  <= ring_row;
        ring_answer_high <= ring_high;
      end
      tbl_ack <= ring_stage[1];
    end
  end

  // The answer is nonzero only in an ack cycle, so it needs a load only with the read data and in the ack
  // cycle that clears it.
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (ring_read_stage[1] | tbl_ack | clear_busy),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= 32'd0;
    end else if (ring_read_stage[1]) begin
      tbl_rdata <= ring_answer_high ? coef_rdata[ring_answer_row][63:32]
                                    : coef_rdata[ring_answer_row][31:0];
    end else begin
      tbl_rdata <= 32'd0;
    end
  end

endmodule
