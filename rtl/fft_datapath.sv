// In-place 512-point transform on one half of a symbol buffer through its single port.
module fft_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,         // pulse, ignored while busy
  input  logic        inverse,
  input  logic [8:0]  scale_mask,
  output logic        busy,
  output logic        done,          // pulse after the last write is granted

  output logic        port_req,
  output logic        port_we,
  output logic [7:0]  port_addr,
  output logic [63:0] port_wdata,
  input  logic        port_gnt,
  input  logic [63:0] port_rdata
);

  // Each frame of four port cycles reads words A and B of pair f and writes back pair f-2.
  localparam int PAIRS  = 1152;
  localparam int FRAMES = PAIRS + 2;

  // FRAME COUNTERS
  logic [10:0] frame;
  logic [1:0]  phase;
  logic        inverse_job;
  logic [8:0]  scale_job;
  logic        read_valid, write_valid;
  logic        port_wait;
  logic        advance;
  logic        frame_end;

  assign port_req  = busy & (phase[1] ? write_valid : read_valid);
  assign port_we   = phase[1];
  assign port_wait = port_req & ~port_gnt;
  assign advance   = busy & ~port_wait;
  assign frame_end = advance & (phase == 2'd3);

  // PAIR ADDRESSES
  function automatic logic [15:0] pair_words(input logic [3:0] stage, input logic [6:0] pair);
    logic [2:0] bit_index;
    logic [7:0] low_mask;
    logic [7:0] word_a;
    bit_index = (stage < 4'd8) ? 3'(4'd7 - stage) : 3'd0;
    low_mask  = (8'd1 << bit_index) - 8'd1;
    word_a    = ((8'({1'b0, pair}) & ~low_mask) << 1) | (8'({1'b0, pair}) & low_mask);
    return {word_a | (8'd1 << bit_index), word_a};
  endfunction

  function automatic logic [15:0] pair_twiddles(input logic [3:0] stage, input logic [6:0] pair);
    logic [7:0] position;
    logic [7:0] k0;
    position = 8'd0;
    for (int s = 0; s < 8; s++) begin
      if (stage == 4'(s))
        position = 8'({pair & 7'((1 << (7 - s)) - 1), 1'b0});
    end
    k0 = (stage < 4'd8) ? position << stage : 8'd0;
    return {(stage < 4'd8) ? k0 | (8'd1 << stage) : 8'd0, k0};
  endfunction

  logic [10:0] next_frame;
  logic [10:0] next_write_pair;
  logic [15:0] next_read_words, next_write_words, next_twiddles;

  assign next_frame       = frame + 11'd1;
  assign next_write_pair  = next_frame - 11'd2;
  assign next_read_words  = pair_words(next_frame[10:7], next_frame[6:0]);
  assign next_write_words = pair_words(next_write_pair[10:7], next_write_pair[6:0]);
  assign next_twiddles    = pair_twiddles(next_frame[10:7], next_frame[6:0]);

  logic [15:0] scale_by_stage;

  assign scale_by_stage = {7'd0, scale_job};

  logic [7:0] read_a, read_b, write_a, write_b;
  logic [7:1] read_k0;                      // k0 is always even
  logic [7:0] read_k1;
  logic       read_scale, read_last_stage, write_last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      phase       <= 2'd0;
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy        <= 1'b1;
          phase       <= 2'd0;
          read_valid  <= 1'b1;
          write_valid <= 1'b0;
        end
      end else if (advance) begin
        phase <= phase + 2'd1;
        if (frame_end) begin
          read_valid  <= next_frame < 11'(PAIRS);
          write_valid <= next_frame >= 11'd2;
          if (next_frame == 11'(FRAMES)) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // FRAME AND JOB GATES
  // Both gates only stop clocks. Every register behind them keeps its own load condition, so a gate that
  // stays open changes nothing.
  logic frame_clk, address_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((start & ~busy) | frame_end),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (~busy | frame_end),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame       <= 11'd0;
      inverse_job <= 1'b0;
      scale_job   <= 9'd0;
    end else if (!busy) begin
      if (start) begin
        frame       <= 11'd0;
        inverse_job <= inverse;
        scale_job   <= scale_mask;
      end
    end else if (frame_end) begin
      frame <= next_frame;
    end
  end

  // Addresses and twiddles for the frame ahead are loaded at each frame boundary.
  always_ff @(posedge address_clk) begin
    if (!busy) begin
      {read_b, read_a}   <= pair_words(4'd0, 7'd0);
      read_k0            <= 7'd0;
      read_k1            <= 8'd1;
      read_scale         <= scale_mask[0];
      read_last_stage    <= 1'b0;
      {write_b, write_a} <= 16'd0;
      write_last_stage   <= 1'b0;
    end else if (frame_end) begin
      {read_b, read_a}   <= next_read_words;
      read_k0            <= next_twiddles[7:1];
      read_k1            <= next_twiddles[15:8];
      read_scale         <= scale_by_stage[next_frame[10:7]];
      read_last_stage    <= next_frame[10:7] == 4'd8;
      {write_b, write_a} <= next_write_words;
      write_last_stage   <= next_write_pair[10:7] == 4'd8;
    end
  end

  always_comb begin
    case (phase)
      2'd0:    port_addr = read_a;
      2'd1:    port_addr = read_b;
      2'd2:    port_addr = write_a;
      default: port_addr = write_b;
    endcase
  end

  // READ CAPTURE
  // Read data is valid exactly two cycles after the grant and may be replaced by a converter-side read after
  // that, so the capture runs every cycle and never waits for the frame to advance.
  logic [1:0]  read_track_1, read_track_2;   // {valid, word B}
  logic [63:0] word_a_capture, word_b_capture;
  logic        capture_a_clk, capture_b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_track_1 <= 2'b00;
      read_track_2 <= 2'b00;
    end else begin
      read_track_1 <= {port_req & ~port_we & port_gnt, phase[0]};
      read_track_2 <= read_track_1;
    end
  end

  clock_gate u_capture_a_gate (
    .clk         (clk),
    .enable      (read_track_2[1] & ~read_track_2[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_a_clk)
  );

  clock_gate u_capture_b_gate (
    .clk         (clk),
    .enable      (read_track_2[1] & read_track_2[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    word_a_capture <= port_rdata;
  end

  always_ff @(posedge capture_b_clk) begin
    word_b_capture <= port_rdata;
  end

  // BUTTERFLY FEED
  // Pair f enters the butterfly at phases 0 and 1 of frame f+1. In the last stage a butterfly takes both lanes
  // of one word, in the others one lane of each word.
  logic [7:1]  pair_k0;
  logic [7:0]  pair_k1;
  logic        pair_scale, pair_last_stage;
  logic [31:0] feed_a, feed_b, hold_a, hold_b;
  logic [7:0]  feed_k, hold_k;
  logic        feed_scale;
  logic        pair_clk, phase0_clk, feed_clk, phase1_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  clock_gate u_phase0_gate (
    .clk         (clk),
    .enable      (advance & (phase == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (phase0_clk)
  );

  clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (advance & ~phase[1]),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  clock_gate u_phase1_gate (
    .clk         (clk),
    .enable      (advance & (phase == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (phase1_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_k0         <= read_k0;
    pair_k1         <= read_k1;
    pair_scale      <= read_scale;
    pair_last_stage <= read_last_stage;
  end

  always_ff @(posedge phase0_clk) begin
    feed_scale <= pair_scale;
    hold_a     <= pair_last_stage ? word_b_capture[31:0] : word_a_capture[63:32];
    hold_b     <= word_b_capture[63:32];
    hold_k     <= pair_k1;
  end

  // Phases 0 and 1 share one gate, so the phase still picks the source here.
  always_ff @(posedge feed_clk) begin
    if (phase == 2'd0) begin
      feed_a <= word_a_capture[31:0];
      feed_b <= pair_last_stage ? word_a_capture[63:32] : word_b_capture[31:0];
      feed_k <= {pair_k0, 1'b0};
    end else begin
      feed_a <= hold_a;
      feed_b <= hold_b;
      feed_k <= hold_k;
    end
  end

  // BUTTERFLY
  // The three stages still hold on a low advance by themselves, and the gate only saves their clock.
  logic [31:0] result_a, result_b;
  logic        butterfly_clk;

  clock_gate u_butterfly_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (butterfly_clk)
  );

  fft_butterfly u_butterfly (
    .clk     (butterfly_clk),
    .advance (advance),
    .inverse (inverse_job),
    .a       (feed_a),
    .b       (feed_b),
    .k       (feed_k),
    .scale   (feed_scale),
    .a_out   (result_a),
    .b_out   (result_b)
  );

  // WRITE ASSEMBLY
  // The first butterfly of pair f leaves the pipeline at phase 0 of frame f+2 and the second at phase 1, in time
  // for the writes at phases 2 and 3.
  logic [31:0] first_a, first_b;
  logic [63:0] write_word_a, write_word_b;

  always_ff @(posedge phase0_clk) begin
    first_a <= result_a;
    first_b <= result_b;
  end

  always_ff @(posedge phase1_clk) begin
    write_word_a <= write_last_stage ? {first_b, first_a} : {result_a, first_a};
    write_word_b <= write_last_stage ? {result_b, result_a} : {result_b, first_b};
  end

  assign port_wdata = phase[0] ? write_word_b : write_word_a;

endmodule
