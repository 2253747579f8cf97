// Multiply-accumulate lane for the equalizer and echo taps of one path.
module mac_lane #(
  parameter int LANE      = 0,
  parameter int ECHO_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  slot,             // slot cycle of the lane's receive mode
  input  logic        tap_clear_busy,
  input  logic        table_read,       // ring read on port a in the next cycle
  input  logic [7:0]  table_address,
  input  logic [31:0] tap_rdata,
  input  logic [13:0] history_sample,
  input  logic [15:0] error_in,
  input  logic        error_shift,
  output logic        tap_a_req,
  output logic [7:0]  tap_a_addr,
  output logic [4:0]  history_index,
  output logic [15:0] sample_operand,
  output logic [15:0] error_out,
  output logic [35:0] lane_sum,
  output logic        last_tap
);

  localparam int LAST_READ = 8 + ECHO_TAPS - 1;

  // Lanes 1 and 2 cross modes. Their transmit history shifts at slot cycle 26 of the lane's own
  // slot (the other mode's DAC launch), so reads from cycle 27 on take one entry older.
  localparam bit CROSS = (LANE % 2) != (LANE / 2);
  localparam logic [5:0] CROSS_SHIFT_CYCLE = 6'd26;

  // ADDRESS STAGE
  logic [5:0] slot_next;
  logic       filter_read;

  assign slot_next   = slot == 6'd47 ? 6'd0 : slot + 6'd1;
  assign filter_read = slot_next <= 6'(LAST_READ) && !tap_clear_busy;

  logic read_valid;
  logic read_teq;
  logic read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_a_req  <= 1'b0;
      tap_a_addr <= 8'd0;
      last_tap   <= 1'b0;
      read_valid <= 1'b0;
      read_teq   <= 1'b0;
      read_first <= 1'b0;
    end else begin
      tap_a_req  <= filter_read | table_read;
      tap_a_addr <= table_read ? table_address : {2'b00, slot_next};
      last_tap   <= filter_read && slot_next == 6'(LAST_READ);
      read_valid <= filter_read;
      read_teq   <= slot_next < 6'd8;
      read_first <= slot_next == 6'd0 || slot_next == 6'd8;
    end
  end

  // OPERAND SELECT STAGE
  logic       select_valid;
  logic       select_teq;
  logic       select_first;
  logic [2:0] teq_index;
  logic       history_used;

  assign history_used = slot >= 6'd8 && slot <= 6'(LAST_READ + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      select_teq    <= 1'b0;
      select_first  <= 1'b0;
      teq_index     <= 3'd0;
      history_index <= 5'd0;
    end else begin
      select_valid <= read_valid;
      select_teq   <= read_teq;
      select_first <= read_first;
      teq_index    <= slot[2:0];
      if (history_used) begin
        history_index <= 5'(slot - 6'd8) + 5'(CROSS && slot >= CROSS_SHIFT_CYCLE);
      end else begin
        history_index <= 5'd0;
      end
    end
  end

  // EQUALIZER ERROR HISTORY
  logic [15:0] errors [8];
  logic        error_clk;

  assign error_out = errors[7];

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_shift),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) errors[entry] <= 16'd0;
    end else begin
      errors[0] <= error_in;
      for (int entry = 1; entry < 8; entry++) errors[entry] <= errors[entry - 1];
    end
  end

  // OPERAND REGISTERS
  // The tap operand is the memory wrapper's own output register, so only the half select sits
  // between it and the multiplier. The operand, product and accumulator are clocked through gates
  // because synthesis infers none for enables from registers on the clk-domain reset.
  logic        operand_valid;
  logic        operand_teq;
  logic        operand_first;
  logic        operand_load;
  logic        operand_clk;
  logic [15:0] tap_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_teq   <= 1'b0;
      operand_first <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      operand_teq   <= select_teq;
      operand_first <= select_first;
    end
  end

  // The update lane multiplies the residual by this operand one tap ahead of the filter, so the
  // operand also loads the history entry after the last tap (end of slot cycle T+9). A realign that
  // ends the slot after cycle 23 moves that load to the end of cycle 1 of the next slot at T = 16.
  assign operand_load = select_valid || slot == 6'(LAST_READ + 2) || slot == 6'd1;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_operand <= 16'd0;
    end else begin
      sample_operand <= select_teq ? errors[teq_index] : {{2{history_sample[13]}}, history_sample};
    end
  end

  assign tap_operand = operand_teq ? tap_rdata[15:0] : tap_rdata[31:16];

  // PRODUCT REGISTER
  logic signed [31:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= $signed(tap_operand) * $signed(sample_operand);
  end

  // ACCUMULATOR
  // Without a valid product or a first mark the sum would load itself.
  logic signed [35:0] addend;
  logic               sum_load;
  logic               sum_clk;

  assign addend   = product_valid ? 36'(product) : 36'sd0;
  assign sum_load = product_valid || product_first;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum <= 36'd0;
    end else if (product_first) begin
      lane_sum <= addend;
    end else begin
      lane_sum <= $signed(lane_sum) + addend;
    end
  end

endmodule
