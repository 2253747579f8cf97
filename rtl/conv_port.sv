// Converter port with the slot counters, ADC capture, DAC launch and transmit buffer drain.
module conv_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  div_count,
  input  logic        conv_phase,
  input  logic        realign,          // pulse, toggles the flip at the next period boundary
  input  logic        run,
  input  logic        written_clear,    // after a memory test
  input  logic [13:0] adc_data,
  input  logic        adc_mode,
  input  logic        ifft_done_0,
  input  logic        ifft_done_1,
  input  logic [63:0] tx0_rdata,
  input  logic [63:0] tx1_rdata,
  output logic [5:0]  slot0,
  output logic [5:0]  slot1,
  output logic [13:0] adc_word_0,
  output logic [13:0] adc_word_1,
  output logic        adc_valid_0,
  output logic        adc_valid_1,
  output logic        flag_err,
  output logic [13:0] dac_data,
  output logic        dac_mode,
  output logic        dac_load_0,
  output logic        dac_load_1,
  output logic [9:0]  tx_index_0,
  output logic [9:0]  tx_index_1,
  output logic        tx0_conv_req,
  output logic [8:0]  tx0_conv_addr,
  output logic        tx1_conv_req,
  output logic [8:0]  tx1_conv_addr,
  output logic        tx_drain_half_0,
  output logic        tx_drain_half_1,
  output logic        tx_swap_0,
  output logic        tx_swap_1
);

  localparam logic [5:0] CAPTURE_CYCLE = 6'd15;   // edge into slot cycle 16
  localparam logic [5:0] LAUNCH_CYCLE  = 6'd1;    // edge into slot cycle 2
  localparam logic [5:0] READ_CYCLE    = 6'd3;    // request seen by the buffer in cycle 4
  localparam logic [5:0] DATA_CYCLE    = 6'd6;
  localparam logic [9:0] LAST_INDEX    = 10'd543;

  // SLOT COUNTERS
  logic       flip;
  logic       realign_pending;
  logic       boundary;
  logic       flip_next;
  logic [5:0] global_slot;
  logic [5:0] global_next;
  logic [5:0] slot0_next;
  logic [5:0] slot1_next;

  assign boundary    = div_count == 5'd23;
  assign flip_next   = flip ^ (realign_pending & boundary);
  assign global_slot = conv_phase ? 6'd24 + {1'b0, div_count} : {1'b0, div_count};
  assign global_next = global_slot == 6'd47 ? 6'd0 : global_slot + 6'd1;
  assign slot0_next  = flip_next ? (global_next >= 6'd24 ? global_next - 6'd24 : global_next + 6'd24) : global_next;
  assign slot1_next  = slot0_next >= 6'd24 ? slot0_next - 6'd24 : slot0_next + 6'd24;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip            <= 1'b0;
      realign_pending <= 1'b0;
      slot0           <= 6'd0;
      slot1           <= 6'd24;
    end else begin
      flip  <= flip_next;
      slot0 <= slot0_next;
      slot1 <= slot1_next;
      if (realign) begin
        realign_pending <= 1'b1;
      end else if (boundary) begin
        realign_pending <= 1'b0;
      end
    end
  end

  // ADC CAPTURE
  logic capture_0;
  logic capture_1;

  assign capture_0 = slot0 == CAPTURE_CYCLE;
  assign capture_1 = slot1 == CAPTURE_CYCLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_word_0  <= 14'd0;
      adc_word_1  <= 14'd0;
      adc_valid_0 <= 1'b0;
      adc_valid_1 <= 1'b0;
      flag_err    <= 1'b0;
    end else begin
      adc_valid_0 <= capture_0;
      adc_valid_1 <= capture_1;
      flag_err    <= (capture_0 & adc_mode) | (capture_1 & ~adc_mode);
      if (capture_0) adc_word_0 <= adc_data;
      if (capture_1) adc_word_1 <= adc_data;
    end
  end

  // TRANSMIT DRAIN
  // The word for the next launch is read just after this slot's launch, in the first half of the slot. A realign
  // cuts or repeats only the second half, so every launch is followed by exactly one read.
  logic [1:0]  written_0;
  logic [1:0]  written_1;
  logic        primed_0;
  logic        primed_1;
  logic        read_lane_0;
  logic        read_lane_1;
  logic        staged_written_0;
  logic        staged_written_1;
  logic [13:0] staged_sample_0;
  logic [13:0] staged_sample_1;
  logic [9:0]  read_index_0;
  logic [9:0]  read_index_1;
  logic [8:0]  read_position_0;
  logic [8:0]  read_position_1;

  assign read_index_0    = tx_index_0 == LAST_INDEX ? 10'd0 : tx_index_0 + 10'd1;
  assign read_index_1    = tx_index_1 == LAST_INDEX ? 10'd0 : tx_index_1 + 10'd1;
  assign read_position_0 = bit_reverse(time_sample(read_index_0));
  assign read_position_1 = bit_reverse(time_sample(read_index_1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_0        <= 2'b00;
      tx_drain_half_0  <= 1'b0;
      tx_swap_0        <= 1'b0;
      tx0_conv_req     <= 1'b0;
      tx0_conv_addr    <= 9'd0;
      read_lane_0      <= 1'b0;
      staged_written_0 <= 1'b0;
      staged_sample_0  <= 14'd0;
      primed_0         <= 1'b0;
    end else begin
      tx_swap_0    <= 1'b0;
      tx0_conv_req <= 1'b0;
      if (ifft_done_0) written_0[~tx_drain_half_0] <= 1'b1;
      if (slot0 == READ_CYCLE) begin
        tx0_conv_req <= 1'b1;
        read_lane_0  <= read_position_0[0];
        if (read_index_0 == 10'd0) begin
          tx_drain_half_0             <= ~tx_drain_half_0;
          tx_swap_0                   <= 1'b1;
          written_0[tx_drain_half_0]  <= 1'b0;
          tx0_conv_addr               <= {~tx_drain_half_0, read_position_0[8:1]};
          staged_written_0            <= written_0[~tx_drain_half_0] | ifft_done_0;
        end else begin
          tx0_conv_addr    <= {tx_drain_half_0, read_position_0[8:1]};
          staged_written_0 <= written_0[tx_drain_half_0];
        end
      end
      if (slot0 == DATA_CYCLE) begin
        staged_sample_0 <= saturate_dac(read_lane_0 ? tx0_rdata[47:32] : tx0_rdata[15:0]);
        primed_0        <= 1'b1;
      end
      if (written_clear) written_0 <= 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_1        <= 2'b00;
      tx_drain_half_1  <= 1'b0;
      tx_swap_1        <= 1'b0;
      tx1_conv_req     <= 1'b0;
      tx1_conv_addr    <= 9'd0;
      read_lane_1      <= 1'b0;
      staged_written_1 <= 1'b0;
      staged_sample_1  <= 14'd0;
      primed_1         <= 1'b0;
    end else begin
      tx_swap_1    <= 1'b0;
      tx1_conv_req <= 1'b0;
      if (ifft_done_1) written_1[~tx_drain_half_1] <= 1'b1;
      if (slot1 == READ_CYCLE) begin
        tx1_conv_req <= 1'b1;
        read_lane_1  <= read_position_1[0];
        if (read_index_1 == 10'd0) begin
          tx_drain_half_1             <= ~tx_drain_half_1;
          tx_swap_1                   <= 1'b1;
          written_1[tx_drain_half_1]  <= 1'b0;
          tx1_conv_addr               <= {~tx_drain_half_1, read_position_1[8:1]};
          staged_written_1            <= written_1[~tx_drain_half_1] | ifft_done_1;
        end else begin
          tx1_conv_addr    <= {tx_drain_half_1, read_position_1[8:1]};
          staged_written_1 <= written_1[tx_drain_half_1];
        end
      end
      if (slot1 == DATA_CYCLE) begin
        staged_sample_1 <= saturate_dac(read_lane_1 ? tx1_rdata[47:32] : tx1_rdata[15:0]);
        primed_1        <= 1'b1;
      end
      if (written_clear) written_1 <= 2'b00;
    end
  end

  // DAC LAUNCH
  // The index stays at 543 until the first word has been read after reset, so the first word
  // launched with a valid read is word 0 of a symbol.
  logic launch_0;
  logic launch_1;

  assign launch_0 = slot0 == LAUNCH_CYCLE;
  assign launch_1 = slot1 == LAUNCH_CYCLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data   <= 14'd0;
      dac_mode   <= 1'b0;
      dac_load_0 <= 1'b0;
      dac_load_1 <= 1'b0;
      tx_index_0 <= LAST_INDEX;
      tx_index_1 <= LAST_INDEX;
    end else begin
      dac_load_0 <= launch_0;
      dac_load_1 <= launch_1;
      if (launch_0) begin
        dac_mode <= 1'b0;
        dac_data <= run & primed_0 & staged_written_0 ? staged_sample_0 : 14'd0;
        if (primed_0) tx_index_0 <= read_index_0;
      end else if (launch_1) begin
        dac_mode <= 1'b1;
        dac_data <= run & primed_1 & staged_written_1 ? staged_sample_1 : 14'd0;
        if (primed_1) tx_index_1 <= read_index_1;
      end
    end
  end

  // FUNCTIONS
  function automatic logic [8:0] time_sample(input logic [9:0] index);
    if (index < 10'd32) return index[8:0] + 9'd480;
    return 9'(index - 10'd32);
  endfunction

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    logic [8:0] result;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      result[bit_index] = value[8 - bit_index];
    end
    return result;
  endfunction

  function automatic logic [13:0] saturate_dac(input logic [15:0] value);
    if (!value[15] && value[14:13] != 2'b00) return 14'h1FFF;
    if (value[15] && value[14:13] != 2'b11) return 14'h2000;
    return value[13:0];
  endfunction

endmodule
