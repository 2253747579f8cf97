// Residual unit that sums the lanes, forms the residual and TEQ output, and fills the receive buffers.
module residual #(
  parameter int ECHO_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  slot0,
  input  logic [5:0]  slot1,
  input  logic [13:0] adc_word_0,
  input  logic [13:0] adc_word_1,
  input  logic [35:0] lane_sum_0,
  input  logic [35:0] lane_sum_1,
  input  logic [35:0] lane_sum_2,
  input  logic [35:0] lane_sum_3,
  input  logic        last_tap_0,
  input  logic        last_tap_1,
  input  logic        last_tap_2,
  input  logic        last_tap_3,
  input  logic [9:0]  tx_index_0,
  input  logic [9:0]  tx_index_1,
  input  logic [9:0]  rx_offset,
  input  logic        lat_max_clear,
  output logic [15:0] residual_0,
  output logic [15:0] residual_1,
  output logic        residual_valid_0,
  output logic        residual_valid_1,
  output logic        rx0_conv_req,
  output logic        rx0_conv_we,
  output logic [8:0]  rx0_conv_addr,
  output logic [63:0] rx0_conv_wdata,
  output logic [63:0] rx0_conv_bm,
  output logic        rx1_conv_req,
  output logic        rx1_conv_we,
  output logic [8:0]  rx1_conv_addr,
  output logic [63:0] rx1_conv_wdata,
  output logic [63:0] rx1_conv_bm,
  output logic        rx_fill_half_0,
  output logic        rx_fill_half_1,
  output logic        rx_swap_0,
  output logic        rx_swap_1,
  output logic [3:0]  lat_max
);

  // Slot cycles in which the lane sums are final: the TEQ sum after tap 7 and the echo sum
  // after the last echo tap. Each is held for one cycle only.
  localparam logic [5:0] TEQ_SUM_CYCLE  = 6'd11;
  localparam logic [5:0] ECHO_SUM_CYCLE = 6'(ECHO_TAPS + 11);
  localparam logic [5:0] ARM_CYCLE      = 6'd8;
  localparam logic [5:0] INDEX_CYCLE    = 6'd16;
  localparam logic [5:0] WRITE_CYCLE    = 6'd19;   // request seen by the buffer in cycle 20
  localparam logic [5:0] SWAP_CYCLE     = 6'd20;

  logic [5:0]  slot [2];
  logic [13:0] adc_word [2];
  logic [35:0] lane_sum [4];
  logic [3:0]  last_tap;
  logic [9:0]  tx_index [2];

  assign slot[0]     = slot0;
  assign slot[1]     = slot1;
  assign adc_word[0] = adc_word_0;
  assign adc_word[1] = adc_word_1;
  assign lane_sum[0] = lane_sum_0;
  assign lane_sum[1] = lane_sum_1;
  assign lane_sum[2] = lane_sum_2;
  assign lane_sum[3] = lane_sum_3;
  assign last_tap    = {last_tap_3, last_tap_2, last_tap_1, last_tap_0};
  assign tx_index[0] = tx_index_0;
  assign tx_index[1] = tx_index_1;

  logic [15:0] error [2];
  logic        error_valid [2];
  logic        buffer_req [2];
  logic [8:0]  buffer_addr [2];
  logic [63:0] buffer_wdata [2];
  logic [63:0] buffer_bm [2];
  logic        fill_half [2];
  logic        swap [2];
  logic [3:0]  latency [2];
  logic        latency_seen [2];

  for (genvar mode = 0; mode < 2; mode++) begin : g_mode
    // CLOCK GATES
    logic station_load;
    logic equalizer_load;
    logic error_load;
    logic index_load;
    logic write_load;
    logic station_clk;
    logic equalizer_clk;
    logic error_clk;
    logic index_clk;
    logic write_clk;
    logic armed;
    logic write_due;

    assign station_load   = slot[mode] == TEQ_SUM_CYCLE || slot[mode] == ECHO_SUM_CYCLE;
    assign equalizer_load = slot[mode] == TEQ_SUM_CYCLE + 6'd1;
    assign error_load     = slot[mode] == ECHO_SUM_CYCLE + 6'd1 && armed;
    assign index_load     = slot[mode] == INDEX_CYCLE;
    assign write_load     = slot[mode] == WRITE_CYCLE && write_due;

    clock_gate u_station_gate (
      .clk         (clk),
      .enable      (station_load),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    clock_gate u_equalizer_gate (
      .clk         (clk),
      .enable      (equalizer_load),
      .test_enable (scan_en),
      .gated_clk   (equalizer_clk)
    );

    clock_gate u_error_gate (
      .clk         (clk),
      .enable      (error_load),
      .test_enable (scan_en),
      .gated_clk   (error_clk)
    );

    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (index_load),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    // LANE-SUM STATIONS
    logic signed [35:0] station_a;
    logic signed [35:0] station_b;
    logic signed [36:0] total;

    assign total = 37'(station_a) + 37'(station_b);

    always_ff @(posedge station_clk or negedge rst_n) begin
      if (!rst_n) begin
        station_a <= 36'sd0;
        station_b <= 36'sd0;
      end else begin
        station_a <= lane_sum[2 * mode];
        station_b <= lane_sum[2 * mode + 1];
      end
    end

    // RESIDUAL AND TEQ OUTPUT
    // The residual register loads once per slot, so a slot that a realign repeats in part
    // cannot load it with a sum that holds some taps twice.
    logic signed [15:0] equalized;
    logic signed [24:0] difference;

    assign difference = 25'($signed({adc_word[mode], 2'b00})) - 25'(round_shift(total, 13));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed             <= 1'b0;
        error_valid[mode] <= 1'b0;
      end else begin
        error_valid[mode] <= error_load;
        if (slot[mode] == ARM_CYCLE) armed <= 1'b1;
        if (error_load) armed <= 1'b0;
      end
    end

    logic [15:0] error_word;

    assign error[mode] = error_word;

    always_ff @(posedge error_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_word <= 16'd0;
      end else begin
        error_word <= saturate_16(37'(difference));
      end
    end

    // RECEIVE BUFFER WRITE
    // The index of slot n is taken at slot cycle 16 and still holds when y of slot n is ready
    // in cycle 13 of slot n+1.
    logic [9:0]  sample_index;
    logic [8:0]  write_point;
    logic        swap_due;
    logic [10:0] rx_index;

    assign rx_index = receive_index(sample_index, rx_offset);

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_index <= 10'd0;
      end else begin
        sample_index <= tx_index[mode];
      end
    end

    always_ff @(posedge equalizer_clk or negedge rst_n) begin
      if (!rst_n) begin
        equalized   <= 16'sd0;
        write_point <= 9'd0;
      end else begin
        equalized   <= saturate_16(37'(round_shift(total, 14)));
        write_point <= 9'(rx_index - 11'd32);
      end
    end

    logic [8:0]  write_addr;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign buffer_addr[mode]  = write_addr;
    assign buffer_wdata[mode] = write_data;
    assign buffer_bm[mode]    = write_mask;

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_addr <= 9'd0;
        write_data <= 64'd0;
        write_mask <= 64'd0;
      end else begin
        write_addr <= {fill_half[mode], write_point[8:1]};
        write_data <= write_point[0] ? {16'd0, equalized, 32'd0} : {32'd0, 16'd0, equalized};
        write_mask <= write_point[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end

    // A half swaps after point 511 only once 512 points have been written into it, so an RX_OFFSET step
    // back over index 543 cannot hand the engine's half back to the converter while its job runs.
    logic [9:0] fill_count;   // points written since the last swap, up to 512

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_due        <= 1'b0;
        swap_due         <= 1'b0;
        fill_count       <= 10'd512;
        buffer_req[mode] <= 1'b0;
        fill_half[mode]  <= 1'b0;
        swap[mode]       <= 1'b0;
      end else begin
        buffer_req[mode] <= write_load;
        swap[mode]       <= 1'b0;
        if (equalizer_load) write_due <= rx_index >= 11'd32;
        if (write_load) begin
          write_due <= 1'b0;
          swap_due  <= write_point == 9'd511 && fill_count >= 10'd511;
          if (fill_count != 10'd512) fill_count <= fill_count + 10'd1;
        end
        if (slot[mode] == SWAP_CYCLE && swap_due) begin
          swap_due        <= 1'b0;
          fill_count      <= 10'd0;
          fill_half[mode] <= ~fill_half[mode];
          swap[mode]      <= 1'b1;
        end
      end
    end

    // LATENCY MONITOR
    // Counts edges from the load of the last echo tap address to the load of the residual
    // register. A second last-tap mark restarts the count, so the later lane is measured.
    logic [3:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count               <= 4'd0;
        latency[mode]       <= 4'd0;
        latency_seen[mode]  <= 1'b0;
      end else begin
        latency_seen[mode] <= 1'b0;
        if (last_tap[2 * mode] || last_tap[2 * mode + 1]) begin
          count <= 4'd1;
        end else if (count != 4'd0 && count != 4'd15) begin
          count <= count + 4'd1;
        end
        if (slot[mode] == ECHO_SUM_CYCLE + 6'd1 && armed && count != 4'd0) begin
          count              <= 4'd0;
          latency[mode]      <= count == 4'd15 ? 4'd15 : count + 4'd1;
          latency_seen[mode] <= 1'b1;
        end
      end
    end
  end

  logic [3:0] latency_max;

  always_comb begin
    latency_max = lat_max;
    for (int mode = 0; mode < 2; mode++) begin
      if (latency_seen[mode] && latency[mode] > latency_max) latency_max = latency[mode];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_max <= 4'd0;
    end else begin
      lat_max <= lat_max_clear ? 4'd0 : latency_max;
    end
  end

  assign residual_0       = error[0];
  assign residual_1       = error[1];
  assign residual_valid_0 = error_valid[0];
  assign residual_valid_1 = error_valid[1];
  assign rx0_conv_req     = buffer_req[0];
  assign rx0_conv_we      = buffer_req[0];
  assign rx0_conv_addr    = buffer_addr[0];
  assign rx0_conv_wdata   = buffer_wdata[0];
  assign rx0_conv_bm      = buffer_bm[0];
  assign rx1_conv_req     = buffer_req[1];
  assign rx1_conv_we      = buffer_req[1];
  assign rx1_conv_addr    = buffer_addr[1];
  assign rx1_conv_wdata   = buffer_wdata[1];
  assign rx1_conv_bm      = buffer_bm[1];
  assign rx_fill_half_0   = fill_half[0];
  assign rx_fill_half_1   = fill_half[1];
  assign rx_swap_0        = swap[0];
  assign rx_swap_1        = swap[1];

  // FUNCTIONS
  function automatic logic signed [36:0] round_shift(input logic signed [36:0] value, input int shift);
    return (value + (37'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [36:0] value);
    if (value > 37'sd32767) return 16'h7FFF;
    if (value < -37'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [10:0] receive_index(input logic [9:0] index, input logic [9:0] offset);
    logic signed [11:0] difference;
    difference = $signed({2'b00, index}) - $signed({2'b00, offset});
    if (difference < 0) difference = difference + 12'sd544;
    if (difference < 0) difference = difference + 12'sd544;
    return difference[10:0];
  endfunction

endmodule
