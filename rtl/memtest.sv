// Memory self-test sequencer with the March C- operation stream and the test result registers.
module memtest #(
  parameter int TAP_STATIONS  = 1,
  parameter int RX_STATIONS   = 1,
  parameter int TX_STATIONS   = 1,
  parameter int EAST_STATIONS = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        busy,
  output logic        sweep_start,   // high in the last cycle of a test
  output logic [16:0] command,
  input  logic [3:0]  tap_fail,
  input  logic [1:0]  rx_fail,
  input  logic [1:0]  tx_fail,
  input  logic [3:0]  east_fail,     // coefficient memories 8 and 9, bit tables 10 and 11
  output logic [31:0] status,
  output logic [31:0] first_fail
);

  // COMMAND FIELDS
  localparam int HOLD       = 16;
  localparam int ENABLE     = 15;
  localparam int READ       = 14;
  localparam int WRITE      = 13;
  localparam int MASKED     = 12;
  localparam int BACKGROUND = 11;
  localparam int POLARITY   = 10;
  localparam int PORT       = 9;

  // SCHEDULE
  // Cycles count from the edge that starts the test. The command register
  // carries the hold from cycle 0, the enable from cycle 14 and the 17,664
  // operations from cycle 16. The enable stays two idle cycles after the
  // last operation and the hold eight more, long enough for the last result
  // to come back. The test ends three cycles after the hold has left the
  // farthest memory.
  localparam int MOST_STATIONS = max4(TAP_STATIONS, RX_STATIONS, TX_STATIONS, EAST_STATIONS);
  localparam int RESULT_DELAY  = 2 * MOST_STATIONS + 6;

  localparam logic [14:0] ENABLE_FIRST = 15'd14;
  localparam logic [14:0] FIRST_OP     = 15'd16;
  localparam logic [14:0] OPERATIONS   = 15'd17664;
  localparam logic [14:0] LAST_OP      = FIRST_OP + OPERATIONS - 15'd1;
  localparam logic [14:0] ENABLE_LAST  = LAST_OP + 15'd2;
  localparam logic [14:0] HOLD_LAST    = ENABLE_LAST + 15'd8;
  localparam logic [14:0] TEST_CYCLES  = 15'd17696;
  localparam logic [14:0] FIRST_RESULT = FIRST_OP + 15'(RESULT_DELAY);
  localparam logic [14:0] LAST_RESULT  = LAST_OP + 15'(RESULT_DELAY);

  // CLOCK GATE
  logic test_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // CYCLE COUNTER
  logic [14:0] cycle;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      sweep_start <= 1'b0;
      cycle       <= 15'd0;
    end else if (start) begin
      busy        <= 1'b1;
      sweep_start <= 1'b0;
      cycle       <= 15'd0;
    end else begin
      cycle       <= cycle + 15'd1;
      sweep_start <= cycle == TEST_CYCLES - 15'd2;
      if (cycle == TEST_CYCLES - 15'd1) busy <= 1'b0;
    end
  end

  // OPERATION GENERATOR
  // Phase 0 runs every memory over 512 words, phase 1 the tap memories'
  // port B over 256 words. Each element visits every address once with
  // one to three operations.
  logic       running;
  logic       phase;
  logic [3:0] element;
  logic [1:0] step;
  logic [8:0] position;
  logic [8:0] last_position;
  logic [3:0] base;
  logic       last_step;
  logic       descending;
  logic       op_read;
  logic       op_write;
  logic       op_masked;
  logic       op_background;
  logic       op_polarity;

  assign last_position = phase ? 9'd255 : 9'd511;
  assign base          = element >= 4'd6 ? element - 4'd6 : element;
  assign descending    = base == 4'd3 || base == 4'd4;

  always_comb begin
    op_read       = 1'b0;
    op_write      = 1'b0;
    op_masked     = 1'b0;
    op_background = element >= 4'd6;
    op_polarity   = 1'b0;
    last_step     = 1'b1;
    case (base)
      4'd0: begin
        op_write = 1'b1;
      end
      4'd1, 4'd3: begin
        last_step   = step == 2'd1;
        op_read     = step == 2'd0;
        op_write    = step == 2'd1;
        op_polarity = step == 2'd1;
      end
      4'd2, 4'd4: begin
        last_step   = step == 2'd1;
        op_read     = step == 2'd0;
        op_write    = step == 2'd1;
        op_polarity = step == 2'd0;
      end
      4'd5: begin
        op_read = 1'b1;
      end
      default: begin
        // Element 12. The closing read expects all ones, which is the
        // solid background with polarity 1.
        last_step     = step == 2'd2;
        op_read       = step != 2'd1;
        op_write      = step == 2'd1;
        op_masked     = step == 2'd1;
        op_polarity   = step != 2'd0;
        op_background = step != 2'd2;
      end
    endcase
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      phase    <= 1'b0;
      element  <= 4'd0;
      step     <= 2'd0;
      position <= 9'd0;
    end else if (start) begin
      running  <= 1'b0;
      phase    <= 1'b0;
      element  <= 4'd0;
      step     <= 2'd0;
      position <= 9'd0;
    end else if (!running) begin
      running <= busy && cycle == FIRST_OP - 15'd2;
    end else if (!last_step) begin
      step <= step + 2'd1;
    end else begin
      step <= 2'd0;
      if (position != last_position) begin
        position <= position + 9'd1;
      end else begin
        position <= 9'd0;
        if (element != 4'd12) begin
          element <= element + 4'd1;
        end else begin
          element <= 4'd0;
          phase   <= 1'b1;
          if (phase) running <= 1'b0;
        end
      end
    end
  end

  // COMMAND REGISTER
  logic       command_hold;
  logic       command_enable;
  logic       command_read;
  logic       command_write;
  logic       command_masked;
  logic       command_background;
  logic       command_polarity;
  logic       command_port;
  logic [8:0] command_address;
  logic [3:0] command_element;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_hold       <= 1'b0;
      command_enable     <= 1'b0;
      command_read       <= 1'b0;
      command_write      <= 1'b0;
      command_masked     <= 1'b0;
      command_background <= 1'b0;
      command_polarity   <= 1'b0;
      command_port       <= 1'b0;
      command_address    <= 9'd0;
      command_element    <= 4'd0;
    end else begin
      if (start) begin
        command_hold <= 1'b1;
      end else if (cycle == HOLD_LAST) begin
        command_hold <= 1'b0;
      end
      if (busy && cycle == ENABLE_FIRST - 15'd1) begin
        command_enable <= 1'b1;
      end else if (cycle == ENABLE_LAST || !busy) begin
        command_enable <= 1'b0;
      end
      command_read       <= running & op_read;
      command_write      <= running & op_write;
      command_masked     <= running & op_masked;
      command_background <= op_background;
      command_polarity   <= op_polarity;
      command_port       <= phase;
      command_address    <= descending ? position ^ last_position : position;
      command_element    <= element;
    end
  end

  assign command[HOLD]       = command_hold;
  assign command[ENABLE]     = command_enable;
  assign command[READ]       = command_read;
  assign command[WRITE]      = command_write;
  assign command[MASKED]     = command_masked;
  assign command[BACKGROUND] = command_background;
  assign command[POLARITY]   = command_polarity;
  assign command[PORT]       = command_port;
  assign command[8:0]        = command_address;

  // OPERATION HISTORY
  // Entry d holds the operation that left the command register d cycles ago.
  logic [13:0] history [1:RESULT_DELAY];

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int depth = 1; depth <= RESULT_DELAY; depth++) history[depth] <= 14'd0;
    end else begin
      history[1] <= {command_port, command_element, command_address};
      for (int depth = 2; depth <= RESULT_DELAY; depth++) history[depth] <= history[depth - 1];
    end
  end

  // RESULT ALIGNMENT
  // Branches with fewer stations get delay registers, so every memory's
  // fail bit arrives RESULT_DELAY cycles after its operation was issued.
  logic [11:0] returned;
  logic [11:0] aligned;

  assign returned = {east_fail, tx_fail, rx_fail, tap_fail};

  for (genvar memory = 0; memory < 12; memory++) begin : g_align
    localparam int PAD = 2 * (MOST_STATIONS - stations_of(memory));

    logic [PAD:0] delay;

    always_ff @(posedge test_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay <= '0;
      end else begin
        delay[0] <= returned[memory];
        for (int stage = 1; stage <= PAD; stage++) delay[stage] <= delay[stage - 1];
      end
    end

    assign aligned[memory] = delay[PAD];
  end

  // RESULTS
  logic        window;
  logic        done;
  logic        pass;
  logic [11:0] fail_bits;
  logic        fail_valid;
  logic [3:0]  fail_memory;
  logic [13:0] fail_operation;
  logic [3:0]  lowest;

  always_comb begin
    lowest = 4'd0;
    for (int memory = 11; memory >= 0; memory--) begin
      if (aligned[memory]) lowest = 4'(memory);
    end
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      window         <= 1'b0;
      done           <= 1'b0;
      pass           <= 1'b0;
      fail_bits      <= 12'd0;
      fail_valid     <= 1'b0;
      fail_memory    <= 4'd0;
      fail_operation <= 14'd0;
    end else if (start) begin
      window         <= 1'b0;
      done           <= 1'b0;
      pass           <= 1'b0;
      fail_bits      <= 12'd0;
      fail_valid     <= 1'b0;
      fail_memory    <= 4'd0;
      fail_operation <= 14'd0;
    end else begin
      if (cycle == FIRST_RESULT - 15'd1) begin
        window <= 1'b1;
      end else if (cycle == LAST_RESULT) begin
        window <= 1'b0;
      end
      if (window) begin
        fail_bits <= fail_bits | aligned;
        if (aligned != 12'd0 && !fail_valid) begin
          fail_valid     <= 1'b1;
          fail_memory    <= lowest;
          fail_operation <= history[RESULT_DELAY];
        end
      end
      if (busy && cycle == TEST_CYCLES - 15'd1) begin
        done <= 1'b1;
        pass <= fail_bits == 12'd0;
      end
    end
  end

  assign status     = {4'd0, fail_bits, 13'd0, pass, done, busy};
  assign first_fail = {fail_valid, 11'd0, fail_memory, 2'd0, fail_operation};

  // FUNCTIONS
  function automatic int max4(input int first, input int second, input int third, input int fourth);
    int result;
    result = first;
    if (second > result) result = second;
    if (third > result) result = third;
    if (fourth > result) result = fourth;
    return result;
  endfunction

  function automatic int stations_of(input int memory);
    if (memory < 4) return TAP_STATIONS;
    if (memory < 6) return RX_STATIONS;
    if (memory < 8) return TX_STATIONS;
    return EAST_STATIONS;
  endfunction

endmodule
