// BEHAVIOURAL CORE
// Pins act as in the kit's models. Faults, the datasheet rule and the stream check come from memtest_pkg.

module sram_model_core #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32,
  parameter int PORTS = 1
) (
  input  wire                     A_CLK,
  input  wire                     A_MEN,
  input  wire                     A_WEN,
  input  wire                     A_REN,
  input  wire [$clog2(WORDS)-1:0] A_ADDR,
  input  wire [WIDTH-1:0]         A_DIN,
  input  wire [WIDTH-1:0]         A_BM,
  output wire [WIDTH-1:0]         A_DOUT,
  input  wire                     A_BIST_CLK,
  input  wire                     A_BIST_EN,
  input  wire                     A_BIST_MEN,
  input  wire                     A_BIST_WEN,
  input  wire                     A_BIST_REN,
  input  wire [$clog2(WORDS)-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]         A_BIST_DIN,
  input  wire [WIDTH-1:0]         A_BIST_BM,
  input  wire                     B_CLK,
  input  wire                     B_MEN,
  input  wire                     B_WEN,
  input  wire                     B_REN,
  input  wire [$clog2(WORDS)-1:0] B_ADDR,
  input  wire [WIDTH-1:0]         B_DIN,
  input  wire [WIDTH-1:0]         B_BM,
  output wire [WIDTH-1:0]         B_DOUT,
  input  wire                     B_BIST_CLK,
  input  wire                     B_BIST_EN,
  input  wire                     B_BIST_MEN,
  input  wire                     B_BIST_WEN,
  input  wire                     B_BIST_REN,
  input  wire [$clog2(WORDS)-1:0] B_BIST_ADDR,
  input  wire [WIDTH-1:0]         B_BIST_DIN,
  input  wire [WIDTH-1:0]         B_BIST_BM
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic [WIDTH-1:0] cells [0:WORDS-1];
  logic [WIDTH-1:0] a_data;
  logic [WIDTH-1:0] b_data;
  int number = -1;

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

  // PIN MUX
  // The select is compared with 1, so an unknown enable merges both sides as the kit's mux does.
  wire                    a_clock   = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
  wire                    a_enable  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire                    a_write   = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire                    a_read    = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire [ADDRESS_BITS-1:0] a_address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]        a_in      = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0]        a_mask    = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;

  wire                    b_clock   = (B_BIST_EN == 1'b1) ? B_BIST_CLK  : B_CLK;
  wire                    b_enable  = (B_BIST_EN == 1'b1) ? B_BIST_MEN  : B_MEN;
  wire                    b_write   = (B_BIST_EN == 1'b1) ? B_BIST_WEN  : B_WEN;
  wire                    b_read    = (B_BIST_EN == 1'b1) ? B_BIST_REN  : B_REN;
  wire [ADDRESS_BITS-1:0] b_address = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0]        b_in      = (B_BIST_EN == 1'b1) ? B_BIST_DIN  : B_DIN;
  wire [WIDTH-1:0]        b_mask    = (B_BIST_EN == 1'b1) ? B_BIST_BM   : B_BM;

  // INSTANCE
  initial begin
    number = memtest_pkg::memory_number($sformatf("%m"));
    if (number >= 0) memtest_pkg::models_seen[number]++;
  end

  // FAULTS
  function automatic logic fault_on(input int slot, input int kind);
    return number >= 0 && memtest_pkg::fault_kind[slot] == kind && memtest_pkg::fault_memory[slot] == number;
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] decoded(input logic [ADDRESS_BITS-1:0] address);
    logic [ADDRESS_BITS-1:0] word;
    word = address;
    for (int slot = 0; slot < memtest_pkg::FAULT_SLOTS; slot++)
      if (fault_on(slot, memtest_pkg::FAULT_DECODER) && address === ADDRESS_BITS'(memtest_pkg::fault_other[slot]))
        word = ADDRESS_BITS'(memtest_pkg::fault_address[slot]);
    return word;
  endfunction

  function automatic logic [WIDTH-1:0] stuck(input logic [ADDRESS_BITS-1:0] address, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] held;
    held = word;
    for (int slot = 0; slot < memtest_pkg::FAULT_SLOTS; slot++)
      if (fault_on(slot, memtest_pkg::FAULT_STUCK) && address === ADDRESS_BITS'(memtest_pkg::fault_address[slot]))
        held[memtest_pkg::fault_bit[slot]] = memtest_pkg::fault_value[slot][0];
    return held;
  endfunction

  function automatic logic [WIDTH-1:0] port_mask(input int port, input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] used;
    used = mask;
    for (int slot = 0; slot < memtest_pkg::FAULT_SLOTS; slot++)
      if (fault_on(slot, memtest_pkg::FAULT_MASK) && memtest_pkg::fault_port[slot] == port)
        used[memtest_pkg::fault_bit[slot]] = memtest_pkg::fault_value[slot][0];
    return used;
  endfunction

  function automatic logic [WIDTH-1:0] port_read(input int port, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] seen;
    seen = word;
    for (int slot = 0; slot < memtest_pkg::FAULT_SLOTS; slot++)
      if (fault_on(slot, memtest_pkg::FAULT_READ) && memtest_pkg::fault_port[slot] == port)
        seen[memtest_pkg::fault_bit[slot]] = memtest_pkg::fault_value[slot][0];
    return seen;
  endfunction

  // The word a write leaves, where a transition fault holds its cell at 0.
  function automatic logic [WIDTH-1:0] written(input logic [ADDRESS_BITS-1:0] address, input logic [WIDTH-1:0] old,
                                              input logic [WIDTH-1:0] in, input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] word;
    word = (old & ~mask) | (in & mask);
    for (int slot = 0; slot < memtest_pkg::FAULT_SLOTS; slot++)
      if (fault_on(slot, memtest_pkg::FAULT_TRANSITION) && address === ADDRESS_BITS'(memtest_pkg::fault_address[slot])
          && old[memtest_pkg::fault_bit[slot]] === 1'b0)
        word[memtest_pkg::fault_bit[slot]] = 1'b0;
    return stuck(address, word);
  endfunction

  // The victim a write disturbs: its slot, or -1.
  function automatic int coupled(input logic [ADDRESS_BITS-1:0] address, input logic [WIDTH-1:0] old,
                                 input logic [WIDTH-1:0] word);
    for (int slot = 0; slot < memtest_pkg::FAULT_SLOTS; slot++)
      if (fault_on(slot, memtest_pkg::FAULT_COUPLING) && address === ADDRESS_BITS'(memtest_pkg::fault_address[slot])
          && old[memtest_pkg::fault_bit[slot]] === 1'b0 && word[memtest_pkg::fault_bit[slot]] === 1'b1)
        return slot;
    return -1;
  endfunction

  // PORT A
  logic [ADDRESS_BITS-1:0] a_word;
  logic [WIDTH-1:0]        a_new;
  int                      a_victim;

  always @(posedge a_clock) begin
    if (a_enable == 1'b1 && a_write == 1'b1 && memtest_pkg::faults_on) begin
      a_word = decoded(a_address);
      a_new = written(a_word, cells[a_word], a_in, port_mask(0, a_mask));
      a_victim = coupled(a_word, cells[a_word], a_new);
      cells[a_word] <= a_new;
      if (a_victim >= 0)
        cells[memtest_pkg::fault_other[a_victim]][memtest_pkg::fault_bit[a_victim]] <= memtest_pkg::fault_value[a_victim][0];
      if (a_read == 1'b1) a_data <= port_read(0, a_new);
    end else if (a_enable == 1'b1 && a_write == 1'b1) begin
      a_new = (cells[a_address] & ~a_mask) | (a_in & a_mask);
      cells[a_address] <= a_new;
      if (a_read == 1'b1) a_data <= a_new;
    end else if (a_enable == 1'b1 && a_read == 1'b1 && memtest_pkg::faults_on) begin
      a_word = decoded(a_address);
      a_data <= port_read(0, stuck(a_word, cells[a_word]));
    end else if (a_enable == 1'b1 && a_read == 1'b1) begin
      a_data <= cells[a_address];
    end
  end

  // PORT B
  logic [ADDRESS_BITS-1:0] b_word;
  logic [WIDTH-1:0]        b_new;
  int                      b_victim;

  if (PORTS == 2) begin : g_port_b
    always @(posedge b_clock) begin
      if (b_enable == 1'b1 && b_write == 1'b1 && memtest_pkg::faults_on) begin
        b_word = decoded(b_address);
        b_new = written(b_word, cells[b_word], b_in, port_mask(1, b_mask));
        b_victim = coupled(b_word, cells[b_word], b_new);
        cells[b_word] <= b_new;
        if (b_victim >= 0)
          cells[memtest_pkg::fault_other[b_victim]][memtest_pkg::fault_bit[b_victim]] <= memtest_pkg::fault_value[b_victim][0];
        if (b_read == 1'b1) b_data <= port_read(1, b_new);
      end else if (b_enable == 1'b1 && b_write == 1'b1) begin
        b_new = (cells[b_address] & ~b_mask) | (b_in & b_mask);
        cells[b_address] <= b_new;
        if (b_read == 1'b1) b_data <= b_new;
      end else if (b_enable == 1'b1 && b_read == 1'b1 && memtest_pkg::faults_on) begin
        b_word = decoded(b_address);
        b_data <= port_read(1, stuck(b_word, cells[b_word]));
      end else if (b_enable == 1'b1 && b_read == 1'b1) begin
        b_data <= cells[b_address];
      end
    end
  end

  // PIN WATCH
  sram_model_watch #(.ADDRESS_BITS(ADDRESS_BITS), .WIDTH(WIDTH), .PORT(0)) u_watch_a (
    .number     (number),
    .clock      (A_CLK),
    .bist_en    (A_BIST_EN),
    .bist_men   (A_BIST_MEN),
    .bist_wen   (A_BIST_WEN),
    .bist_ren   (A_BIST_REN),
    .bist_addr  (A_BIST_ADDR),
    .bist_din   (A_BIST_DIN),
    .bist_bm    (A_BIST_BM),
    .men        (A_MEN),
    .other_men  (PORTS == 2 ? B_MEN : 1'b0),
    .other_bist (PORTS == 2 ? B_BIST_MEN : 1'b0)
  );

  if (PORTS == 2) begin : g_watch_b
    sram_model_watch #(.ADDRESS_BITS(ADDRESS_BITS), .WIDTH(WIDTH), .PORT(1)) u_watch_b (
      .number     (number),
      .clock      (B_CLK),
      .bist_en    (B_BIST_EN),
      .bist_men   (B_BIST_MEN),
      .bist_wen   (B_BIST_WEN),
      .bist_ren   (B_BIST_REN),
      .bist_addr  (B_BIST_ADDR),
      .bist_din   (B_BIST_DIN),
      .bist_bm    (B_BIST_BM),
      .men        (B_MEN),
      .other_men  (A_MEN),
      .other_bist (A_BIST_MEN)
    );
  end

endmodule

// PIN WATCH
// One port's BIST enable, sampled at the rising edges of its clock: the datasheet rule around each change,
// the length of each window with the enable high, and the operation in each cycle of the window against
// the reference stream.
module sram_model_watch #(
  parameter int ADDRESS_BITS = 8,
  parameter int WIDTH = 32,
  parameter int PORT = 0
) (
  input int                      number,
  input wire                     clock,
  input wire                     bist_en,
  input wire                     bist_men,
  input wire                     bist_wen,
  input wire                     bist_ren,
  input wire [ADDRESS_BITS-1:0]  bist_addr,
  input wire [WIDTH-1:0]         bist_din,
  input wire [WIDTH-1:0]         bist_bm,
  input wire                     men,
  input wire                     other_men,
  input wire                     other_bist
);

  logic enable_before = 1'b0;    // enable at the edge before
  logic enable_earlier = 1'b0;   // and at the edge before that
  logic access_before = 1'b0;
  logic access_earlier = 1'b0;
  int   armed_edges = 0;
  int   window = 0;
  int   reported = 0;

  function automatic void complain(input string message);
    memtest_pkg::model_errors++;
    if (reported < 4) $error("%s port %s: %s", memtest_pkg::memory_name(number), PORT ? "B" : "A", message);
    reported++;
  endfunction

  function automatic void check_op(input int index);
    int op;
    int element;
    int address;
    logic [63:0] data;
    logic [63:0] mask;
    int seen;
    op = memtest_pkg::OP_NONE;
    if (index >= memtest_pkg::QUIET_CYCLES && index < memtest_pkg::QUIET_CYCLES + memtest_pkg::STREAM_CYCLES)
      memtest_pkg::stream_op(number, PORT, index - memtest_pkg::QUIET_CYCLES, op, element, address, data, mask);
    if (bist_men !== 1'b1) seen = memtest_pkg::OP_NONE;
    else if (bist_wen === 1'b1) seen = memtest_pkg::OP_WRITE;
    else if (bist_ren === 1'b1) seen = memtest_pkg::OP_READ;
    else seen = -1;

    if (seen != op) begin
      memtest_pkg::stream_errors[number][PORT]++;
      complain($sformatf("cycle %0d of the enable window: MEN %b WEN %b REN %b, expected %s", index, bist_men,
                         bist_wen, bist_ren, op == memtest_pkg::OP_NONE ? "no access" :
                         $sformatf("%s of element %0d at address %0d", op == memtest_pkg::OP_READ ? "read" : "write",
                                   element, address)));
    end else if (op != memtest_pkg::OP_NONE) begin
      if (bist_addr !== ADDRESS_BITS'(address)
          || (op == memtest_pkg::OP_WRITE && (bist_din !== data[WIDTH-1:0] || bist_bm !== mask[WIDTH-1:0]))) begin
        memtest_pkg::stream_errors[number][PORT]++;
        complain($sformatf("cycle %0d, element %0d: address %0d data %h mask %h, expected address %0d data %h mask %h",
                           index, element, bist_addr, bist_din, bist_bm, address, data[WIDTH-1:0], mask[WIDTH-1:0]));
      end else begin
        memtest_pkg::stream_matched[number][PORT]++;
      end
    end
  endfunction

  function automatic void watch_edge();
    logic enable;
    logic access;
    enable = bist_en === 1'b1;
    access = men === 1'b1 || bist_men === 1'b1 || other_men === 1'b1 || other_bist === 1'b1;

    // Datasheet rule
    if (memtest_pkg::rule_armed) armed_edges = armed_edges < 3 ? armed_edges + 1 : 3;
    else armed_edges = 0;
    if (number >= 0 && armed_edges >= 3 && enable_before != enable_earlier
        && (access_earlier || access_before || access)) begin
      memtest_pkg::rule_errors++;
      complain($sformatf("enable %s with an access around it (edges before, at and after: %b %b %b)",
                         enable_before ? "rose" : "fell", access_earlier, access_before, access));
    end
    enable_earlier = enable_before;
    enable_before = enable;
    access_earlier = access_before;
    access_before = access;

    // Window and stream
    if (number >= 0 && enable) begin
      if (window == 0) memtest_pkg::enable_rise_ns[number][PORT] = $realtime;
      if (men === 1'b1) memtest_pkg::functional_in_test[number]++;
      check_op(window);
      window++;
    end else if (number >= 0 && window > 0) begin
      memtest_pkg::enable_windows[number][PORT]++;
      memtest_pkg::enable_length[number][PORT] = window;
      memtest_pkg::enable_fall_ns[number][PORT] = $realtime;
      window = 0;
    end
  endfunction

  always @(posedge clock) if (memtest_pkg::pins_watched) watch_edge();

endmodule

// MACROS
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] unused_dout;

  sram_model_core #(.WORDS(512), .WIDTH(64), .PORTS(1)) u_core (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DIN (A_DIN),
    .A_BM (A_BM), .A_DOUT (A_DOUT), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN), .A_BIST_REN (A_BIST_REN), .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM (A_BIST_BM),
    .B_CLK (1'b0), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR (9'd0), .B_DIN (64'd0), .B_BM (64'd0),
    .B_DOUT (unused_dout), .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0), .B_BIST_ADDR (9'd0), .B_BIST_DIN (64'd0), .B_BIST_BM (64'd0)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] unused_dout;

  sram_model_core #(.WORDS(256), .WIDTH(64), .PORTS(1)) u_core (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DIN (A_DIN),
    .A_BM (A_BM), .A_DOUT (A_DOUT), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN), .A_BIST_REN (A_BIST_REN), .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM (A_BIST_BM),
    .B_CLK (1'b0), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR (8'd0), .B_DIN (64'd0), .B_BM (64'd0),
    .B_DOUT (unused_dout), .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0), .B_BIST_ADDR (8'd0), .B_BIST_DIN (64'd0), .B_BIST_BM (64'd0)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] unused_dout;

  sram_model_core #(.WORDS(256), .WIDTH(32), .PORTS(1)) u_core (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DIN (A_DIN),
    .A_BM (A_BM), .A_DOUT (A_DOUT), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN), .A_BIST_REN (A_BIST_REN), .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM (A_BIST_BM),
    .B_CLK (1'b0), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR (8'd0), .B_DIN (32'd0), .B_BM (32'd0),
    .B_DOUT (unused_dout), .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0), .B_BIST_ADDR (8'd0), .B_BIST_DIN (32'd0), .B_BIST_BM (32'd0)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  sram_model_core #(.WORDS(256), .WIDTH(32), .PORTS(2)) u_core (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DIN (A_DIN),
    .A_BM (A_BM), .A_DOUT (A_DOUT), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN), .A_BIST_REN (A_BIST_REN), .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM (A_BIST_BM),
    .B_CLK (B_CLK), .B_MEN (B_MEN), .B_WEN (B_WEN), .B_REN (B_REN), .B_ADDR (B_ADDR), .B_DIN (B_DIN),
    .B_BM (B_BM), .B_DOUT (B_DOUT), .B_BIST_CLK (B_BIST_CLK), .B_BIST_EN (B_BIST_EN), .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_WEN (B_BIST_WEN), .B_BIST_REN (B_BIST_REN), .B_BIST_ADDR (B_BIST_ADDR), .B_BIST_DIN (B_BIST_DIN),
    .B_BIST_BM (B_BIST_BM)
  );

endmodule
