// Delayed LMS update of the echo taps, tap memory clear sweep and ring access to the tap memories.
module lms_lane #(
  parameter int ECHO_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_start,
  input  logic [5:0]  slot0,
  input  logic [5:0]  slot1,
  input  logic        run,
  input  logic        lms_en,
  input  logic [4:0]  lms_mu,
  input  logic [15:0] residual_0,
  input  logic [15:0] residual_1,
  input  logic [15:0] sample_operand_0,
  input  logic [15:0] sample_operand_1,
  input  logic [15:0] sample_operand_2,
  input  logic [15:0] sample_operand_3,
  input  logic [31:0] tap_rdata_0,
  input  logic [31:0] tap_rdata_1,
  input  logic [31:0] tap_rdata_2,
  input  logic [31:0] tap_rdata_3,
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [15:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tap_b_req_0,
  output logic        tap_b_req_1,
  output logic        tap_b_req_2,
  output logic        tap_b_req_3,
  output logic [7:0]  tap_b_addr_0,
  output logic [7:0]  tap_b_addr_1,
  output logic [7:0]  tap_b_addr_2,
  output logic [7:0]  tap_b_addr_3,
  output logic [31:0] tap_b_wdata_0,
  output logic [31:0] tap_b_wdata_1,
  output logic [31:0] tap_b_wdata_2,
  output logic [31:0] tap_b_wdata_3,
  output logic [3:0]  table_read,
  output logic [7:0]  table_address,
  output logic        tap_tbl_ack,
  output logic [31:0] tap_tbl_rdata,
  output logic        tap_clear_busy
);

  localparam int LAST_READ = 8 + ECHO_TAPS - 1;

  // Ring accesses use slot cycles ECHO_TAPS+14 to 47, after the last update write. The port
  // registers are loaded one cycle earlier.
  localparam logic [5:0] RING_FIRST = 6'(ECHO_TAPS + 13);
  localparam logic [5:0] RING_LAST  = 6'd46;

  // CLEAR SWEEP
  // The sweep runs after every reset and again after a memory test.
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_clear_busy <= 1'b1;
      clear_address  <= 8'd0;
    end else if (clear_start) begin
      tap_clear_busy <= 1'b1;
      clear_address  <= 8'd0;
    end else if (tap_clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) tap_clear_busy <= 1'b0;
    end
  end

  // RING REQUEST
  logic        pending;
  logic        pending_we;
  logic [1:0]  pending_lane;
  logic [31:0] pending_data;
  logic [5:0]  lane_slot [4];
  logic [3:0]  ring_window;
  logic [3:0]  ring_write;
  logic [2:0]  read_wait;
  logic [1:0]  read_lane;
  logic [31:0] read_data [4];

  assign lane_slot[0] = slot0;
  assign lane_slot[1] = slot0;
  assign lane_slot[2] = slot1;
  assign lane_slot[3] = slot1;

  assign read_data[0] = tap_rdata_0;
  assign read_data[1] = tap_rdata_1;
  assign read_data[2] = tap_rdata_2;
  assign read_data[3] = tap_rdata_3;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ring_window[lane] = pending && !tap_clear_busy && pending_lane == 2'(lane)
                          && lane_slot[lane] >= RING_FIRST && lane_slot[lane] <= RING_LAST;
      table_read[lane]  = ring_window[lane] && !pending_we;
      ring_write[lane]  = ring_window[lane] && pending_we;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_we    <= 1'b0;
      pending_lane  <= 2'd0;
      pending_data  <= 32'd0;
      table_address <= 8'd0;
      read_wait     <= 3'd0;
      read_lane     <= 2'd0;
      tap_tbl_ack   <= 1'b0;
      tap_tbl_rdata <= 32'd0;
    end else begin
      tap_tbl_ack <= 1'b0;
      read_wait   <= {read_wait[1:0], 1'b0};
      if (tbl_req && tbl_addr[15:10] == 6'b000100) begin
        pending       <= 1'b1;
        pending_we    <= tbl_we;
        pending_lane  <= tbl_addr[9:8];
        table_address <= tbl_addr[7:0];
        pending_data  <= tbl_wdata;
      end else if (ring_window != 4'd0) begin
        pending <= 1'b0;
        if (pending_we) begin
          tap_tbl_ack <= 1'b1;
        end else begin
          read_wait[0] <= 1'b1;
          read_lane    <= pending_lane;
        end
      end
      if (read_wait[2]) begin
        tap_tbl_ack   <= 1'b1;
        tap_tbl_rdata <= read_data[read_lane];
      end
    end
  end

  // UPDATE PIPELINE
  // Tap k is read on port a in slot cycle 8+k and written back on port b in cycle 14+k. The
  // sample for tap k is the lane's operand of tap k+1, which is x one slot older.
  logic [15:0] sample_operand [4];
  logic        b_req [4];
  logic [7:0]  b_addr [4];
  logic [31:0] b_wdata [4];

  assign sample_operand[0] = sample_operand_0;
  assign sample_operand[1] = sample_operand_1;
  assign sample_operand[2] = sample_operand_2;
  assign sample_operand[3] = sample_operand_3;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [5:0]         slot;
    logic [15:0]        residual;
    logic               update_enable;
    logic               update_read;
    logic [4:0]         stage_valid;
    logic [7:0]         stage_addr [5];
    logic [31:0]        tap_word [3];
    logic signed [31:0] product;
    logic signed [31:0] step;
    logic signed [32:0] sum;

    assign slot        = lane_slot[lane];
    assign residual    = lane < 2 ? residual_0 : residual_1;
    assign update_read = update_enable && slot >= 6'd8 && slot <= 6'(LAST_READ);
    assign sum         = 33'($signed(tap_word[2])) + 33'(step);

    // The enable is taken once per slot and dropped after the last read, so a slot that a
    // realign repeats in part is not updated twice.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_enable <= 1'b0;
      end else if (slot == 6'd7) begin
        update_enable <= run && lms_en && !tap_clear_busy;
      end else if (slot == 6'(LAST_READ + 1)) begin
        update_enable <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= 5'd0;
      end else begin
        stage_valid <= {stage_valid[3:0], update_read};
      end
    end

    // STAGE CLOCKS
    // Each bank is clocked by the valid of the stage that feeds it, so with the update off or between
    // update slots none of them is clocked. Synthesis infers no gate for these enables, because they
    // come from registers whose reset passes the test-mode bypass, hence the instances. The unit has no
    // scan_en, so the test enables are tied low and the scan step moves them to scan_en as for inferred
    // gates.
    logic [4:0] stage_load;
    logic [4:0] stage_clk;

    assign stage_load = {stage_valid[3:0], update_read};

    for (genvar stage = 0; stage < 5; stage++) begin : g_stage_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_load[stage]),
        .test_enable (1'b0),
        .gated_clk   (stage_clk[stage])
      );
    end

    // STAGE REGISTERS
    // The banks have no reset, and their start values reach port B only while b_req is low. Every bank
    // is a variable of its own because each has its own clock; stage_addr and tap_word show them as arrays.
    for (genvar stage = 0; stage < 5; stage++) begin : g_address
      logic [7:0] address;

      if (stage == 0) begin : g_first
        always_ff @(posedge stage_clk[0]) address <= {2'b00, slot};
      end else begin : g_next
        always_ff @(posedge stage_clk[stage]) address <= stage_addr[stage - 1];
      end

      assign stage_addr[stage] = address;
    end

    for (genvar word = 0; word < 3; word++) begin : g_word
      logic [31:0] value;

      if (word == 0) begin : g_first
        always_ff @(posedge stage_clk[2]) value <= read_data[lane];
      end else begin : g_next
        always_ff @(posedge stage_clk[word + 2]) value <= tap_word[word - 1];
      end

      assign tap_word[word] = value;
    end

    always_ff @(posedge stage_clk[3]) begin
      product <= $signed(residual) * $signed(sample_operand[lane]);
    end

    always_ff @(posedge stage_clk[4]) begin
      step <= round_shift(product, lms_mu);
    end

    // PORT B
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_req[lane]   <= 1'b0;
        b_addr[lane]  <= 8'd0;
        b_wdata[lane] <= 32'd0;
      end else if (tap_clear_busy) begin
        b_req[lane]   <= 1'b1;
        b_addr[lane]  <= clear_address;
        b_wdata[lane] <= 32'd0;
      end else if (ring_write[lane]) begin
        b_req[lane]   <= 1'b1;
        b_addr[lane]  <= table_address;
        b_wdata[lane] <= pending_data;
      end else begin
        b_req[lane]   <= stage_valid[4];
        b_addr[lane]  <= stage_addr[4];
        b_wdata[lane] <= saturate_tap(sum);
      end
    end
  end

  assign tap_b_req_0   = b_req[0];
  assign tap_b_req_1   = b_req[1];
  assign tap_b_req_2   = b_req[2];
  assign tap_b_req_3   = b_req[3];
  assign tap_b_addr_0  = b_addr[0];
  assign tap_b_addr_1  = b_addr[1];
  assign tap_b_addr_2  = b_addr[2];
  assign tap_b_addr_3  = b_addr[3];
  assign tap_b_wdata_0 = b_wdata[0];
  assign tap_b_wdata_1 = b_wdata[1];
  assign tap_b_wdata_2 = b_wdata[2];
  assign tap_b_wdata_3 = b_wdata[3];

  // FUNCTIONS
  function automatic logic signed [31:0] round_shift(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [32:0] biased;
    if (shift == 5'd0) return value;
    biased = 33'(value) + (33'sd1 <<< (shift - 5'd1));
    return 32'(biased >>> shift);
  endfunction

  function automatic logic [31:0] saturate_tap(input logic signed [32:0] value);
    if (value > 33'sh0_7FFF_FFFF) return 32'h7FFF_FFFF;
    if (value < -33'sh0_8000_0000) return 32'h8000_0000;
    return value[31:0];
  endfunction

endmodule
