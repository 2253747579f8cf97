// QAM mapper that fills both transmit work halves from the host byte stream.
module mapper #(
  parameter int MAP_DEADLINE = 5000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        map_start,
  input  logic        tx_work_half0,
  input  logic        tx_work_half1,
  output logic        map_done,
  output logic        tx_underrun_set,

  input  logic        tx_fifo_empty,
  input  logic [7:0]  tx_fifo_rdata,
  output logic        tx_fifo_pop,

  output logic        map_tx0_req,
  output logic        map_tx0_we,
  output logic [8:0]  map_tx0_addr,
  output logic [63:0] map_tx0_wdata,
  output logic [63:0] map_tx0_bm,
  input  logic        map_tx0_gnt,
  output logic        map_tx1_req,
  output logic        map_tx1_we,
  output logic [8:0]  map_tx1_addr,
  output logic [63:0] map_tx1_wdata,
  output logic [63:0] map_tx1_bm,
  input  logic        map_tx1_gnt,

  output logic        map_bt0_req,
  output logic [7:0]  map_bt0_addr,
  input  logic        map_bt0_gnt,
  input  logic [31:0] bt0_rdata,
  output logic        map_bt1_req,
  output logic [7:0]  map_bt1_addr,
  input  logic        map_bt1_gnt,
  input  logic [31:0] bt1_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    READ,
    WAIT,
    FILL,
    WRITE_POINT,
    WRITE_MIRROR,
    DONE
  } state_t;

  state_t state;

  logic        half0;
  logic        half1;
  logic        count_pass;          // second walk that writes the byte count
  logic        mode;
  logic [7:0]  tone;
  logic [12:0] position;            // stream bits used so far in this walk
  logic [31:0] bit_buffer;
  logic [5:0]  bit_count;
  logic [9:0]  room;                // payload capacity P in bytes
  logic [15:0] taken;               // bytes taken from the FIFO
  logic [7:0]  first_byte;
  logic [7:0]  second_byte;
  logic        underrun;
  logic [12:0] elapsed;
  logic        late;

  // DEADLINE
  // The count runs from the start of a job until the deadline and then holds, so its gate is shut for the
  // rest of the symbol.
  logic elapsed_load;
  logic elapsed_clk;

  assign late         = elapsed >= 13'(MAP_DEADLINE);
  assign elapsed_load = (map_start && state == IDLE) || (elapsed != 13'd0 && !late);

  clock_gate u_elapsed_gate (
    .clk         (clk),
    .enable      (elapsed_load),
    .test_enable (scan_en),
    .gated_clk   (elapsed_clk)
  );

  always_ff @(posedge elapsed_clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 13'd0;
    end else if (map_start && state == IDLE) begin
      elapsed <= 13'd1;
    end else if (elapsed != 13'd0 && !late) begin
      elapsed <= elapsed + 13'd1;
    end
  end

  // CLEAR PASS AND BIT SUM
  // While both work halves are cleared, both bit tables are read once to
  // find the total bit count B and with it the capacity P.
  logic [7:0]  clear_word;
  logic        clear_finished;
  logic        clear_done0;
  logic        clear_done1;
  logic        clear_step;
  logic [8:0]  sum_tone0;
  logic [8:0]  sum_tone1;
  logic [1:0]  sum_stage0;
  logic [1:0]  sum_stage1;
  logic [12:0] total_bits;
  logic        sum_finished;

  assign clear_step   = (clear_done0 | map_tx0_gnt) & (clear_done1 | map_tx1_gnt);
  assign sum_finished = sum_tone0[8] & sum_tone1[8] & ~(|sum_stage0) & ~(|sum_stage1);

  function automatic logic [3:0] table_bits(input logic [31:0] word);
    table_bits = (word[3:0] > 4'd10) ? 4'd0 : word[3:0];
  endfunction

  // TONE ENTRY AND LEVELS
  logic [1:0]  read_stage;
  logic [3:0]  bits;
  logic [9:0]  gain;
  logic [2:0]  bits_i;
  logic [2:0]  bits_q;
  logic [4:0]  value_i;
  logic [4:0]  value_q;
  logic [6:0]  level_i;
  logic [6:0]  level_q;
  logic [15:0] point_i;
  logic [15:0] point_q;
  logic [16:0] product_i;
  logic [16:0] product_q;

  assign bits_i  = 3'((bits + 4'd1) >> 1);
  assign bits_q  = 3'(bits >> 1);
  assign value_i = bit_buffer[4:0] & ((5'd1 << bits_i) - 5'd1);
  assign value_q = 5'(bit_buffer >> bits_i) & ((5'd1 << bits_q) - 5'd1);
  assign level_i = {1'b0, value_i, 1'b1} - (7'd1 << bits_i);
  assign level_q = {1'b0, value_q, 1'b1} - (7'd1 << bits_q);
  assign product_i = $signed(level_i) * $signed({1'b0, gain});
  assign product_q = $signed(level_q) * $signed({1'b0, gain});

  // STREAM SOURCE
  logic need_byte;
  logic fifo_byte;
  logic last_tone;
  logic [8:0] mirror;

  assign need_byte = state == FILL && bits != 4'd0 && !(count_pass && position >= 13'd16)
                     && bit_count < 6'(bits);
  assign fifo_byte = !count_pass && taken < 16'(room) && !underrun;
  assign tx_fifo_pop = need_byte && fifo_byte && !late && !tx_fifo_empty;
  assign last_tone = mode && tone == 8'd255;
  assign mirror = 9'd0 - {1'b0, tone};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      map_done        <= 1'b0;
      tx_underrun_set <= 1'b0;
      read_stage      <= 2'b00;
    end else begin
      map_done        <= 1'b0;
      tx_underrun_set <= 1'b0;

      case (state)
        IDLE: begin
          if (map_start) state <= CLEAR;
        end

        CLEAR: begin
          if (clear_finished && sum_finished) state <= READ;
        end

        READ: begin
          read_stage <= 2'b00;
          if (mode ? map_bt1_gnt : map_bt0_gnt) begin
            state      <= WAIT;
            read_stage <= 2'b01;
          end
        end

        WAIT: begin
          read_stage <= {read_stage[0], 1'b0};
          if (read_stage[1]) state <= FILL;
        end

        FILL: begin
          if (bits == 4'd0 || (count_pass && position >= 13'd16)) begin
            // Tone without bits, or the count field is complete.
            if ((last_tone || (count_pass && bits != 4'd0)) && count_pass) begin
              state    <= DONE;
              map_done <= 1'b1;
            end else begin
              state <= READ;
            end
          end else if (need_byte) begin
            if (fifo_byte && late) tx_underrun_set <= 1'b1;
          end else begin
            state <= WRITE_POINT;
          end
        end

        WRITE_POINT: begin
          if (mode ? map_tx1_gnt : map_tx0_gnt) state <= WRITE_MIRROR;
        end

        WRITE_MIRROR: begin
          if (mode ? map_tx1_gnt : map_tx0_gnt) begin
            if (last_tone && count_pass) begin
              state    <= DONE;
              map_done <= 1'b1;
            end else begin
              state <= READ;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CLEAR PASS REGISTERS
  // These load only in the clear pass and at the job start, and hold through the tone walk.
  logic clear_load;
  logic clear_clk;

  assign clear_load = (state == IDLE && map_start) || state == CLEAR;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_load),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      room           <= 10'd0;
      clear_word     <= 8'd0;
      clear_finished <= 1'b0;
      clear_done0    <= 1'b0;
      clear_done1    <= 1'b0;
      sum_tone0      <= 9'd1;
      sum_tone1      <= 9'd1;
      sum_stage0     <= 2'b00;
      sum_stage1     <= 2'b00;
      total_bits     <= 13'd0;
    end else if (state == IDLE) begin
      if (map_start) begin
        clear_word     <= 8'd0;
        clear_finished <= 1'b0;
        clear_done0    <= 1'b0;
        clear_done1    <= 1'b0;
        sum_tone0      <= 9'd1;
        sum_tone1      <= 9'd1;
        sum_stage0     <= 2'b00;
        sum_stage1     <= 2'b00;
        total_bits     <= 13'd0;
      end
    end else if (state == CLEAR) begin
      if (!clear_finished) begin
        if (clear_step) begin
          clear_done0 <= 1'b0;
          clear_done1 <= 1'b0;
          clear_word  <= clear_word + 8'd1;
          if (clear_word == 8'hFF) clear_finished <= 1'b1;
        end else begin
          clear_done0 <= clear_done0 | map_tx0_gnt;
          clear_done1 <= clear_done1 | map_tx1_gnt;
        end
      end

      sum_stage0 <= {sum_stage0[0], map_bt0_gnt};
      sum_stage1 <= {sum_stage1[0], map_bt1_gnt};
      if (map_bt0_gnt) sum_tone0 <= sum_tone0 + 9'd1;
      if (map_bt1_gnt) sum_tone1 <= sum_tone1 + 9'd1;
      total_bits <= total_bits
                    + (sum_stage0[1] ? 13'(table_bits(bt0_rdata)) : 13'd0)
                    + (sum_stage1[1] ? 13'(table_bits(bt1_rdata)) : 13'd0);

      if (clear_finished && sum_finished) begin
        room <= (total_bits >= 13'd16) ? 10'((total_bits - 13'd16) >> 3) : 10'd0;
      end
    end
  end

  // WALK REGISTERS
  // The tone, stream and byte registers change only at the job start, while a tone is filled and when its
  // mirror is written, so their gate stays shut in the reads, the point writes and between jobs.
  logic walk_load;
  logic walk_clk;

  assign walk_load = (state == IDLE && map_start) || state == FILL || state == WRITE_MIRROR;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      half0       <= 1'b0;
      half1       <= 1'b0;
      count_pass  <= 1'b0;
      mode        <= 1'b0;
      tone        <= 8'd1;
      position    <= 13'd0;
      bit_buffer  <= 32'd0;
      bit_count   <= 6'd0;
      taken       <= 16'd0;
      first_byte  <= 8'd0;
      second_byte <= 8'd0;
      underrun    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (map_start) begin
            half0       <= tx_work_half0;
            half1       <= tx_work_half1;
            count_pass  <= 1'b0;
            mode        <= 1'b0;
            tone        <= 8'd1;
            position    <= 13'd0;
            bit_buffer  <= 32'd0;
            bit_count   <= 6'd16;
            taken       <= 16'd0;
            first_byte  <= 8'd0;
            second_byte <= 8'd0;
            underrun    <= 1'b0;
          end
        end

        FILL: begin
          if (bits == 4'd0 || (count_pass && position >= 13'd16)) begin
            if (last_tone || (count_pass && bits != 4'd0)) begin
              if (!count_pass) begin
                count_pass <= 1'b1;
                mode       <= 1'b0;
                tone       <= 8'd1;
                position   <= 13'd0;
                bit_buffer <= {second_byte, first_byte, taken};
                bit_count  <= 6'd32;
              end
            end else begin
              mode <= mode | (tone == 8'd255);
              tone <= (tone == 8'd255) ? 8'd1 : tone + 8'd1;
            end
          end else if (need_byte) begin
            if (!fifo_byte) begin
              bit_count <= bit_count + 6'd8;
            end else if (late) begin
              underrun <= 1'b1;
            end else if (!tx_fifo_empty) begin
              bit_buffer <= bit_buffer | (32'(tx_fifo_rdata) << bit_count);
              bit_count  <= bit_count + 6'd8;
              taken      <= taken + 16'd1;
              if (taken == 16'd0) first_byte <= tx_fifo_rdata;
              if (taken == 16'd1) second_byte <= tx_fifo_rdata;
            end
          end else begin
            bit_buffer <= bit_buffer >> bits;
            bit_count  <= bit_count - 6'(bits);
            position   <= position + 13'(bits);
          end
        end

        WRITE_MIRROR: begin
          if (mode ? map_tx1_gnt : map_tx0_gnt) begin
            if (last_tone) begin
              if (!count_pass) begin
                count_pass <= 1'b1;
                mode       <= 1'b0;
                tone       <= 8'd1;
                position   <= 13'd0;
                bit_buffer <= {second_byte, first_byte, taken};
                bit_count  <= 6'd32;
              end
            end else begin
              mode <= mode | (tone == 8'd255);
              tone <= (tone == 8'd255) ? 8'd1 : tone + 8'd1;
            end
          end
        end

        default: ;
      endcase
    end
  end

  // TONE ENTRY AND POINT REGISTERS
  logic entry_load;
  logic point_load;
  logic entry_clk;
  logic point_clk;

  assign entry_load = state == WAIT && read_stage[1];
  assign point_load = state == FILL && bits != 4'd0 && !(count_pass && position >= 13'd16) && !need_byte;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_load),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= 4'd0;
      gain <= 10'd0;
    end else begin
      bits <= table_bits(mode ? bt1_rdata : bt0_rdata);
      gain <= mode ? bt1_rdata[25:16] : bt0_rdata[25:16];
    end
  end

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_i <= 16'd0;
      point_q <= 16'd0;
    end else begin
      point_i <= product_i[15:0];
      point_q <= product_q[15:0];
    end
  end

  // BIT TABLE PORTS
  always_comb begin
    map_bt0_req  = 1'b0;
    map_bt1_req  = 1'b0;
    map_bt0_addr = tone;
    map_bt1_addr = tone;
    if (state == CLEAR) begin
      map_bt0_req  = ~sum_tone0[8];
      map_bt1_req  = ~sum_tone1[8];
      map_bt0_addr = sum_tone0[7:0];
      map_bt1_addr = sum_tone1[7:0];
    end else if (state == READ) begin
      map_bt0_req = ~mode;
      map_bt1_req = mode;
    end
  end

  // BUFFER PORTS
  logic [31:0] lane_word;
  logic        lane;
  logic [8:0]  buffer_addr;
  logic        write_state;

  assign write_state = state == WRITE_POINT || state == WRITE_MIRROR;
  assign lane_word = (state == WRITE_MIRROR) ? {16'd0 - point_q, point_i} : {point_q, point_i};
  assign lane = tone[0];
  assign buffer_addr = (state == WRITE_MIRROR) ? {1'b0, mirror[8:1]} : {1'b0, 1'b0, tone[7:1]};

  always_comb begin
    map_tx0_we    = 1'b1;
    map_tx1_we    = 1'b1;
    map_tx0_req   = 1'b0;
    map_tx1_req   = 1'b0;
    map_tx0_addr  = {half0, buffer_addr[7:0]};
    map_tx1_addr  = {half1, buffer_addr[7:0]};
    map_tx0_wdata = {lane_word, lane_word};
    map_tx1_wdata = {lane_word, lane_word};
    map_tx0_bm    = lane ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
    map_tx1_bm    = map_tx0_bm;
    if (state == CLEAR) begin
      map_tx0_req   = ~clear_finished & ~clear_done0;
      map_tx1_req   = ~clear_finished & ~clear_done1;
      map_tx0_addr  = {half0, clear_word};
      map_tx1_addr  = {half1, clear_word};
      map_tx0_wdata = 64'd0;
      map_tx1_wdata = 64'd0;
      map_tx0_bm    = {64{1'b1}};
      map_tx1_bm    = {64{1'b1}};
    end else if (write_state) begin
      map_tx0_req = ~mode;
      map_tx1_req = mode;
    end
  end

endmodule
