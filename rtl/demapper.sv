// QAM demapper that turns equalized receive tones into host payload bytes.
module demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dm_start,
  input  logic        dm_abort,
  input  logic        rx_work_half0,
  input  logic        rx_work_half1,
  output logic        dm_done,
  output logic        rx_overflow_set,

  input  logic        rx_fifo_full,
  output logic [7:0]  rx_fifo_wdata,
  output logic        rx_fifo_push,

  output logic        dm_rx0_req,
  output logic        dm_rx0_we,
  output logic [8:0]  dm_rx0_addr,
  output logic [63:0] dm_rx0_wdata,
  output logic [63:0] dm_rx0_bm,
  input  logic        dm_rx0_gnt,
  input  logic [63:0] rx0_rdata,
  output logic        dm_rx1_req,
  output logic        dm_rx1_we,
  output logic [8:0]  dm_rx1_addr,
  output logic [63:0] dm_rx1_wdata,
  output logic [63:0] dm_rx1_bm,
  input  logic        dm_rx1_gnt,
  input  logic [63:0] rx1_rdata,

  output logic        dm_bt0_req,
  output logic [7:0]  dm_bt0_addr,
  input  logic        dm_bt0_gnt,
  input  logic [31:0] bt0_rdata,
  output logic        dm_bt1_req,
  output logic [7:0]  dm_bt1_addr,
  input  logic        dm_bt1_gnt,
  input  logic [31:0] bt1_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DECIDE,
    EMIT,
    DONE
  } state_t;

  state_t state;

  logic        half0;
  logic        half1;
  logic        mode;
  logic [7:0]  tone;
  logic [31:0] bit_buffer;
  logic [5:0]  bit_count;
  logic        have_count;          // byte count N taken from the stream
  logic [15:0] byte_total;
  logic [15:0] pushed;

  // READ REQUESTS
  logic       table_pending;
  logic       point_pending;
  logic [1:0] table_stage;
  logic [1:0] point_stage;
  logic       table_have;
  logic       point_have;
  logic       table_gnt;
  logic       point_gnt;
  logic [3:0] bits;
  logic [31:0] point;

  assign table_gnt = mode ? dm_bt1_gnt : dm_bt0_gnt;
  assign point_gnt = mode ? dm_rx1_gnt : dm_rx0_gnt;

  // DECISIONS
  function automatic logic [4:0] decide(input logic [15:0] y, input logic [2:0] n);
    logic signed [17:0] shifted;
    logic signed [17:0] top;
    shifted = ($signed({{2{y[15]}}, y}) + (18'sd64 <<< n)) >>> 7;
    top = (18'sd1 <<< n) - 18'sd1;
    if (n == 3'd0 || shifted < 0) decide = 5'd0;
    else if (shifted > top) decide = 5'(top);
    else decide = 5'(shifted);
  endfunction

  logic [2:0] bits_i;
  logic [2:0] bits_q;
  logic [4:0] value_i;
  logic [4:0] value_q;
  logic [9:0] tone_bits;

  assign bits_i    = 3'((bits + 4'd1) >> 1);
  assign bits_q    = 3'(bits >> 1);
  assign value_i   = decide(point[15:0], bits_i);
  assign value_q   = decide(point[31:16], bits_q);
  assign tone_bits = 10'({5'd0, value_i} | (10'(value_q) << bits_i));

  // EMIT CONDITIONS
  logic count_ready;                // byte count N can be taken from the stream
  logic payload_done;
  logic byte_ready;
  logic last_tone;

  assign count_ready  = !have_count && bit_count >= 6'd16;
  assign payload_done = have_count && pushed == byte_total;
  assign byte_ready   = have_count && bit_count >= 6'd8;
  assign last_tone    = mode && tone == 8'd255;

  assign rx_fifo_wdata = bit_buffer[7:0];
  assign rx_fifo_push  = state == EMIT && have_count && bit_count >= 6'd8 && pushed != byte_total
                         && !rx_fifo_full;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      dm_done         <= 1'b0;
      rx_overflow_set <= 1'b0;
      table_pending   <= 1'b0;
      point_pending   <= 1'b0;
      table_stage     <= 2'b00;
      point_stage     <= 2'b00;
      table_have      <= 1'b0;
      point_have      <= 1'b0;
      bits            <= 4'd0;
    end else begin
      dm_done         <= 1'b0;
      rx_overflow_set <= 1'b0;
      table_stage     <= {table_stage[0], table_pending & table_gnt};
      point_stage     <= {point_stage[0], point_pending & point_gnt};

      if (table_stage[1]) begin
        table_have <= 1'b1;
        bits       <= ((mode ? bt1_rdata[3:0] : bt0_rdata[3:0]) > 4'd10) ? 4'd0
                      : (mode ? bt1_rdata[3:0] : bt0_rdata[3:0]);
      end
      if (point_stage[1]) point_have <= 1'b1;
      if (table_gnt) table_pending <= 1'b0;
      if (point_gnt) point_pending <= 1'b0;

      case (state)
        IDLE: begin
          if (dm_start) begin
            state         <= READ;
            table_pending <= 1'b1;
            point_pending <= 1'b1;
            table_have    <= 1'b0;
            point_have    <= 1'b0;
          end
        end

        READ: begin
          if (table_have && point_have) state <= DECIDE;
        end

        DECIDE: begin
          state <= EMIT;
        end

        EMIT: begin
          if (payload_done || (!count_ready && !byte_ready && last_tone)) begin
            state   <= DONE;
            dm_done <= 1'b1;
          end else if (!count_ready && !byte_ready) begin
            state         <= READ;
            table_pending <= 1'b1;
            point_pending <= 1'b1;
            table_have    <= 1'b0;
            point_have    <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Abort at the next symbol boundary: the rest of the payload is dropped.
      if (dm_abort && state != IDLE && state != DONE) begin
        state           <= IDLE;
        dm_done         <= 1'b0;
        rx_overflow_set <= 1'b1;
        table_pending   <= 1'b0;
        point_pending   <= 1'b0;
      end
    end
  end

  // WALK REGISTERS
  // The tone, stream and byte count registers change only at the job start, in a decision and while its
  // bits are emitted, so their gate stays shut while the reads of a tone are waited for and between jobs.
  logic walk_load;
  logic walk_clk;

  assign walk_load = (state == IDLE && dm_start) || state == DECIDE || state == EMIT;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      half0      <= 1'b0;
      half1      <= 1'b0;
      mode       <= 1'b0;
      tone       <= 8'd1;
      bit_buffer <= 32'd0;
      bit_count  <= 6'd0;
      have_count <= 1'b0;
      byte_total <= 16'd0;
      pushed     <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (dm_start) begin
            half0      <= rx_work_half0;
            half1      <= rx_work_half1;
            mode       <= 1'b0;
            tone       <= 8'd1;
            bit_buffer <= 32'd0;
            bit_count  <= 6'd0;
            have_count <= 1'b0;
            byte_total <= 16'd0;
            pushed     <= 16'd0;
          end
        end

        DECIDE: begin
          bit_buffer <= bit_buffer | (32'(tone_bits) << bit_count);
          bit_count  <= bit_count + 6'(bits);
        end

        EMIT: begin
          if (count_ready) begin
            have_count <= 1'b1;
            byte_total <= bit_buffer[15:0];
            bit_buffer <= bit_buffer >> 16;
            bit_count  <= bit_count - 6'd16;
          end else if (byte_ready && !payload_done) begin
            if (!rx_fifo_full) begin
              bit_buffer <= bit_buffer >> 8;
              bit_count  <= bit_count - 6'd8;
              pushed     <= pushed + 16'd1;
            end
          end else if (!payload_done && !last_tone) begin
            mode <= mode | (tone == 8'd255);
            tone <= (tone == 8'd255) ? 8'd1 : tone + 8'd1;
          end
        end

        default: ;
      endcase
    end
  end

  // POINT REGISTER
  logic point_clk;

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= 32'd0;
    end else begin
      point <= mode ? rx1_rdata[31:0] : rx0_rdata[31:0];
    end
  end

  // READ PORTS
  logic [7:0] point_word;

  always_comb begin
    for (int index = 0; index < 8; index++) point_word[index] = tone[7 - index];
  end

  assign dm_bt0_req   = table_pending & ~mode;
  assign dm_bt1_req   = table_pending & mode;
  assign dm_bt0_addr  = tone;
  assign dm_bt1_addr  = tone;

  assign dm_rx0_req   = point_pending & ~mode;
  assign dm_rx1_req   = point_pending & mode;
  assign dm_rx0_addr  = {half0, point_word};
  assign dm_rx1_addr  = {half1, point_word};
  assign dm_rx0_we    = 1'b0;
  assign dm_rx1_we    = 1'b0;
  assign dm_rx0_wdata = 64'd0;
  assign dm_rx1_wdata = 64'd0;
  assign dm_rx0_bm    = 64'd0;
  assign dm_rx1_bm    = 64'd0;

endmodule
