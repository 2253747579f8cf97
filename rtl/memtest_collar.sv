// Self-test collar of one SRAM that drives its BIST pins and checks its reads.
module memtest_collar #(
  parameter int DEPTH      = 512,
  parameter int WIDTH      = 64,
  parameter bit TWO_PORT   = 1'b0,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [16:0]           command,
  output logic                  hold,
  output logic                  a_bist_en,
  output logic                  a_bist_men,
  output logic                  a_bist_wen,
  output logic                  a_bist_ren,
  output logic [ADDR_WIDTH-1:0] a_bist_addr,
  output logic [WIDTH-1:0]      a_bist_din,
  output logic [WIDTH-1:0]      a_bist_bm,
  output logic                  b_bist_en,
  output logic                  b_bist_men,
  output logic                  b_bist_wen,
  output logic                  b_bist_ren,
  output logic [ADDR_WIDTH-1:0] b_bist_addr,
  output logic [WIDTH-1:0]      b_bist_din,
  output logic [WIDTH-1:0]      b_bist_bm,
  input  logic [WIDTH-1:0]      a_rdata,
  input  logic [WIDTH-1:0]      b_rdata,
  output logic                  fail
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

  // CLOCK GATE
  // The gate stays open until the hold has passed through, so the collar
  // loads the idle command behind a test and then stops.
  logic [16:0] command_q;
  logic        collar_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (command[HOLD] | command_q[HOLD] | hold),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= 17'd0;
    end else begin
      command_q <= command;
    end
  end

  // OPERATION DECODE
  // Addresses beyond the memory and port B operations of a single-port
  // memory are left idle.
  logic             in_range;
  logic             operation;
  logic             a_operation;
  logic             checked;
  logic             address_odd;
  logic [1:0]       pattern;
  logic [1:0]       mask;

  assign in_range    = 32'(command_q[8:0]) < DEPTH;
  assign operation   = (command_q[READ] | command_q[WRITE]) & in_range;
  assign a_operation = operation & ~command_q[PORT];
  assign checked     = operation & command_q[READ] & (TWO_PORT | ~command_q[PORT]);
  assign address_odd = command_q[0];
  assign pattern     = pair_pattern(command_q[BACKGROUND], command_q[POLARITY], address_odd);
  assign mask        = command_q[MASKED] ? {address_odd, ~address_odd} : 2'b11;

  // PORT A PINS
  // Data and mask repeat every two bits, so one odd and one even register
  // drive each bus.
  logic       enable_q;
  logic [1:0] a_din_pair;
  logic [1:0] a_bm_pair;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold        <= 1'b0;
      enable_q    <= 1'b0;
      a_bist_men  <= 1'b0;
      a_bist_wen  <= 1'b0;
      a_bist_ren  <= 1'b0;
      a_bist_addr <= '0;
      a_din_pair  <= 2'b00;
      a_bm_pair   <= 2'b00;
    end else begin
      hold        <= command_q[HOLD];
      enable_q    <= command_q[ENABLE];
      a_bist_men  <= a_operation;
      a_bist_wen  <= a_operation & command_q[WRITE];
      a_bist_ren  <= a_operation & command_q[READ];
      a_bist_addr <= command_q[ADDR_WIDTH-1:0];
      a_din_pair  <= pattern;
      a_bm_pair   <= mask;
    end
  end

  assign a_bist_din = {(WIDTH / 2){a_din_pair}};
  assign a_bist_bm  = {(WIDTH / 2){a_bm_pair}};

  // The enable drops in the scan modes, so the macros stay on their functional pins.
  assign a_bist_en = enable_q & ~test_mode;

  // PORT B PINS
  if (TWO_PORT) begin : g_port_b
    logic       b_operation;
    logic [1:0] b_din_pair;
    logic [1:0] b_bm_pair;

    assign b_operation = operation & command_q[PORT];

    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        b_bist_men  <= 1'b0;
        b_bist_wen  <= 1'b0;
        b_bist_ren  <= 1'b0;
        b_bist_addr <= '0;
        b_din_pair  <= 2'b00;
        b_bm_pair   <= 2'b00;
      end else begin
        b_bist_men  <= b_operation;
        b_bist_wen  <= b_operation & command_q[WRITE];
        b_bist_ren  <= b_operation & command_q[READ];
        b_bist_addr <= command_q[ADDR_WIDTH-1:0];
        b_din_pair  <= pattern;
        b_bm_pair   <= mask;
      end
    end

    assign b_bist_din = {(WIDTH / 2){b_din_pair}};
    assign b_bist_bm  = {(WIDTH / 2){b_bm_pair}};

    assign b_bist_en = enable_q & ~test_mode;
  end else begin : g_no_port_b
    assign b_bist_en   = 1'b0;
    assign b_bist_men  = 1'b0;
    assign b_bist_wen  = 1'b0;
    assign b_bist_ren  = 1'b0;
    assign b_bist_addr = '0;
    assign b_bist_din  = '0;
    assign b_bist_bm   = '0;
  end

  // READ CHECK
  // The expected word travels with each read until the wrapper's read
  // register holds the data, two cycles after the pins.
  logic [2:0] check;
  logic [3:0] expect_stage [3];   // port, background, polarity, address bit 0
  logic       expect_port;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check           <= 3'd0;
      expect_stage[0] <= 4'd0;
      expect_stage[1] <= 4'd0;
      expect_stage[2] <= 4'd0;
    end else begin
      check           <= {check[1:0], checked};
      expect_stage[0] <= {command_q[PORT], command_q[BACKGROUND], command_q[POLARITY], address_odd};
      expect_stage[1] <= expect_stage[0];
      expect_stage[2] <= expect_stage[1];
    end
  end

  assign expect_port = TWO_PORT & expect_stage[2][3];
  assign expected    = {(WIDTH / 2){pair_pattern(expect_stage[2][2], expect_stage[2][1], expect_stage[2][0])}};
  assign read_word   = expect_port ? b_rdata : a_rdata;

  // STICKY FAIL
  // Cleared in the cycle the hold arrives, which is the start of a test.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (command_q[HOLD] && !hold) begin
      fail <= 1'b0;
    end else if (check[2] && read_word != expected) begin
      fail <= 1'b1;
    end
  end

  // FUNCTIONS
  // Bit i of a word is polarity XOR (background AND (i[0] XOR a[0])), given here for an odd and an even bit.
  function automatic logic [1:0] pair_pattern(input logic background, input logic polarity, input logic odd);
    return {polarity ^ (background & ~odd), polarity ^ (background & odd)};
  endfunction

endmodule
