// Unit testbench: the bench's memory models against the kit's, on random pin activity without faults.
`timescale 1ns / 1ps

module sram_tb;

  localparam int STEPS = 40000;

  // PINS
  // Inputs change at the start of a step and the clocks half a step later. A BIST enable changes a quarter
  // step in, and only where both clocks of its port are equal, because an edge that the clock mux makes
  // with its select races the other muxed pins in the kit's model too.
  typedef struct packed {
    logic        clk;
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
    logic        bist_clk;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;
  } port_pins;

  port_pins a = '0;
  port_pins b = '0;

  // MODELS UNDER TEST
  wire [63:0] own_512x64;
  wire [63:0] own_256x64;
  wire [31:0] own_256x32;
  wire [31:0] own_2p_a;
  wire [31:0] own_2p_b;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_rx_buf0 (
    .A_CLK (a.clk), .A_MEN (a.men), .A_WEN (a.wen), .A_REN (a.ren), .A_ADDR (a.addr), .A_DIN (a.din),
    .A_DLY (1'b1), .A_DOUT (own_512x64), .A_BM (a.bm), .A_BIST_CLK (a.bist_clk), .A_BIST_EN (a.bist_en),
    .A_BIST_MEN (a.bist_men), .A_BIST_WEN (a.bist_wen), .A_BIST_REN (a.bist_ren), .A_BIST_ADDR (a.bist_addr),
    .A_BIST_DIN (a.bist_din), .A_BIST_BM (a.bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_coef_ram0 (
    .A_CLK (a.clk), .A_MEN (a.men), .A_WEN (a.wen), .A_REN (a.ren), .A_ADDR (a.addr[7:0]), .A_DIN (a.din),
    .A_DLY (1'b1), .A_DOUT (own_256x64), .A_BM (a.bm), .A_BIST_CLK (a.bist_clk), .A_BIST_EN (a.bist_en),
    .A_BIST_MEN (a.bist_men), .A_BIST_WEN (a.bist_wen), .A_BIST_REN (a.bist_ren), .A_BIST_ADDR (a.bist_addr[7:0]),
    .A_BIST_DIN (a.bist_din), .A_BIST_BM (a.bist_bm)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_bit_ram0 (
    .A_CLK (a.clk), .A_MEN (a.men), .A_WEN (a.wen), .A_REN (a.ren), .A_ADDR (a.addr[7:0]), .A_DIN (a.din[31:0]),
    .A_DLY (1'b1), .A_DOUT (own_256x32), .A_BM (a.bm[31:0]), .A_BIST_CLK (a.bist_clk), .A_BIST_EN (a.bist_en),
    .A_BIST_MEN (a.bist_men), .A_BIST_WEN (a.bist_wen), .A_BIST_REN (a.bist_ren), .A_BIST_ADDR (a.bist_addr[7:0]),
    .A_BIST_DIN (a.bist_din[31:0]), .A_BIST_BM (a.bist_bm[31:0])
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_tap_ram0 (
    .A_CLK (a.clk), .A_MEN (a.men), .A_WEN (a.wen), .A_REN (a.ren), .A_ADDR (a.addr[7:0]), .A_DIN (a.din[31:0]),
    .A_DLY (1'b1), .A_DOUT (own_2p_a), .A_BM (a.bm[31:0]), .A_BIST_CLK (a.bist_clk), .A_BIST_EN (a.bist_en),
    .A_BIST_MEN (a.bist_men), .A_BIST_WEN (a.bist_wen), .A_BIST_REN (a.bist_ren), .A_BIST_ADDR (a.bist_addr[7:0]),
    .A_BIST_DIN (a.bist_din[31:0]), .A_BIST_BM (a.bist_bm[31:0]),
    .B_CLK (b.clk), .B_MEN (b.men), .B_WEN (b.wen), .B_REN (b.ren), .B_ADDR (b.addr[7:0]), .B_DIN (b.din[31:0]),
    .B_DLY (1'b1), .B_DOUT (own_2p_b), .B_BM (b.bm[31:0]), .B_BIST_CLK (b.bist_clk), .B_BIST_EN (b.bist_en),
    .B_BIST_MEN (b.bist_men), .B_BIST_WEN (b.bist_wen), .B_BIST_REN (b.bist_ren), .B_BIST_ADDR (b.bist_addr[7:0]),
    .B_BIST_DIN (b.bist_din[31:0]), .B_BIST_BM (b.bist_bm[31:0])
  );

  // KIT MODELS
  // The kit's wrappers only pass their pins to these cores, and they carry the names of the models under test.
  wire [63:0] kit_512x64;
  wire [63:0] kit_256x64;
  wire [31:0] kit_256x32;
  wire [31:0] kit_2p_a;
  wire [31:0] kit_2p_b;

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(9)) u_kit_512x64 (
    .A_CLK (a.clk), .A_MEN (a.men), .A_WEN (a.wen), .A_REN (a.ren), .A_ADDR (a.addr), .A_DIN (a.din),
    .A_DLY (1'b1), .A_DOUT (kit_512x64), .A_BM (a.bm), .A_BIST_CLK (a.bist_clk), .A_BIST_EN (a.bist_en),
    .A_BIST_MEN (a.bist_men), .A_BIST_WEN (a.bist_wen), .A_BIST_REN (a.bist_ren), .A_BIST_ADDR (a.bist_addr),
    .A_BIST_DIN (a.bist_din), .A_BIST_BM (a.bist_bm)
  );

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(8)) u_kit_256x64 (
    .A_CLK (a.clk), .A_MEN (a.men), .A_WEN (a.wen), .A_REN (a.ren), .A_ADDR (a.addr[7:0]), .A_DIN (a.din),
    .A_DLY (1'b1), .A_DOUT (kit_256x64), .A_BM (a.bm), .A_BIST_CLK (a.bist_clk), .A_BIST_EN (a.bist_en),
    .A_BIST_MEN (a.bist_men), .A_BIST_WEN (a.bist_wen), .A_BIST_REN (a.bist_ren), .A_BIST_ADDR (a.bist_addr[7:0]),
    .A_BIST_DIN (a.bist_din), .A_BIST_BM (a.bist_bm)
  );

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) u_kit_256x32 (
    .A_CLK (a.clk), .A_MEN (a.men), .A_WEN (a.wen), .A_REN (a.ren), .A_ADDR (a.addr[7:0]), .A_DIN (a.din[31:0]),
    .A_DLY (1'b1), .A_DOUT (kit_256x32), .A_BM (a.bm[31:0]), .A_BIST_CLK (a.bist_clk), .A_BIST_EN (a.bist_en),
    .A_BIST_MEN (a.bist_men), .A_BIST_WEN (a.bist_wen), .A_BIST_REN (a.bist_ren), .A_BIST_ADDR (a.bist_addr[7:0]),
    .A_BIST_DIN (a.bist_din[31:0]), .A_BIST_BM (a.bist_bm[31:0])
  );

  SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) u_kit_2p (
    .A_CLK (a.clk), .A_MEN (a.men), .A_WEN (a.wen), .A_REN (a.ren), .A_ADDR (a.addr[7:0]), .A_DIN (a.din[31:0]),
    .A_DLY (1'b1), .A_DOUT (kit_2p_a), .A_BM (a.bm[31:0]), .A_BIST_CLK (a.bist_clk), .A_BIST_EN (a.bist_en),
    .A_BIST_MEN (a.bist_men), .A_BIST_WEN (a.bist_wen), .A_BIST_REN (a.bist_ren), .A_BIST_ADDR (a.bist_addr[7:0]),
    .A_BIST_DIN (a.bist_din[31:0]), .A_BIST_BM (a.bist_bm[31:0]),
    .B_CLK (b.clk), .B_MEN (b.men), .B_WEN (b.wen), .B_REN (b.ren), .B_ADDR (b.addr[7:0]), .B_DIN (b.din[31:0]),
    .B_DLY (1'b1), .B_DOUT (kit_2p_b), .B_BM (b.bm[31:0]), .B_BIST_CLK (b.bist_clk), .B_BIST_EN (b.bist_en),
    .B_BIST_MEN (b.bist_men), .B_BIST_WEN (b.bist_wen), .B_BIST_REN (b.bist_ren), .B_BIST_ADDR (b.bist_addr[7:0]),
    .B_BIST_DIN (b.bist_din[31:0]), .B_BIST_BM (b.bist_bm[31:0])
  );

  // STIMULUS
  // Addresses mostly fall on a few words so that reads meet earlier writes.
  function automatic logic [8:0] pick_address();
    return ($urandom_range(3) == 0) ? 9'($urandom) : 9'($urandom_range(7));
  endfunction

  function automatic logic [63:0] pick_mask();
    case ($urandom_range(2))
      0: return '1;
      1: return {$urandom, $urandom};
      default: return {32{2'b01}} << $urandom_range(1);
    endcase
  endfunction

  function automatic port_pins next_inputs(input port_pins pins);
    port_pins next;
    next = pins;
    next.men = $urandom_range(3) != 0;
    next.wen = 1'($urandom);
    next.ren = 1'($urandom);
    next.addr = pick_address();
    next.din = {$urandom, $urandom};
    next.bm = pick_mask();
    next.bist_men = $urandom_range(3) != 0;
    next.bist_wen = 1'($urandom);
    next.bist_ren = 1'($urandom);
    next.bist_addr = pick_address();
    next.bist_din = {$urandom, $urandom};
    next.bist_bm = pick_mask();
    return next;
  endfunction

  // Both ports of the two-port memory must not write one word at one edge, which the datasheet leaves open.
  function automatic logic [8:0] selected_address(input port_pins pins);
    return pins.bist_en ? pins.bist_addr : pins.addr;
  endfunction

  function automatic logic selected_write(input port_pins pins);
    return pins.bist_en ? pins.bist_men & pins.bist_wen : pins.men & pins.wen;
  endfunction

  // CHECK
  int errors = 0;
  int compared = 0;
  logic compare_on = 1'b0;

  function automatic void compare(input string name, input logic [63:0] own, input logic [63:0] kit);
    if (!compare_on) return;
    compared++;
    if (own !== kit) begin
      errors++;
      if (errors <= 10) $display("ERROR at %0t: %s reads %h, the kit's model %h", $realtime, name, own, kit);
    end
  endfunction

  task automatic compare_all();
    compare("512x64", own_512x64, kit_512x64);
    compare("256x64", own_256x64, kit_256x64);
    compare("256x32", {32'd0, own_256x32}, {32'd0, kit_256x32});
    compare("2P port A", {32'd0, own_2p_a}, {32'd0, kit_2p_a});
    compare("2P port B", {32'd0, own_2p_b}, {32'd0, kit_2p_b});
  endtask

  // Every word is written first, with read enable set, and port B reads each word of the two-port memory,
  // so that both models hold the same contents and read registers where a simulator starts them at random.
  task automatic fill();
    for (int word = 0; word < 512; word++) begin
      a = '0;
      b = '0;
      a.men = 1'b1;
      a.wen = 1'b1;
      a.ren = 1'b1;
      a.addr = 9'(word);
      a.din = {$urandom, $urandom};
      a.bm = '1;
      b.men = word >= 256;
      b.ren = 1'b1;
      b.addr = 9'(word);
      #0.5;
      a.clk = 1'b1;
      b.clk = 1'b1;
      #0.5;
      a.clk = 1'b0;
      b.clk = 1'b0;
    end
  endtask

  initial begin
    int seed;
    memtest_pkg::pins_watched = 1'b0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // A read bit of the 512x64 model stuck at 1, so the comparison must fail
    if ($test$plusargs("read_fault")) begin
      memtest_pkg::fault_kind[0] = memtest_pkg::FAULT_READ;
      memtest_pkg::fault_memory[0] = 4;
      memtest_pkg::fault_port[0] = 0;
      memtest_pkg::fault_bit[0] = 37;
      memtest_pkg::fault_value[0] = 1;
      memtest_pkg::faults_on = 1'b1;
    end

    // A fault in a memory that this bench lacks takes every model through its path for faults
    if ($test$plusargs("absent_fault")) begin
      memtest_pkg::fault_kind[1] = memtest_pkg::FAULT_STUCK;
      memtest_pkg::fault_memory[1] = 5;
      memtest_pkg::fault_address[1] = 3;
      memtest_pkg::faults_on = 1'b1;
    end

    fill();
    compare_on = 1'b1;
    for (int step = 0; step < STEPS; step++) begin
      a = next_inputs(a);
      b = next_inputs(b);
      #0.25;
      if (a.clk == a.bist_clk && $urandom_range(7) == 0) a.bist_en = ~a.bist_en;
      if (b.clk == b.bist_clk && $urandom_range(7) == 0) b.bist_en = ~b.bist_en;
      if (selected_write(a) && selected_write(b) && selected_address(a)[7:0] == selected_address(b)[7:0]) begin
        b.men = 1'b0;
        b.bist_men = 1'b0;
      end
      #0.25;
      a.clk = 1'($urandom);
      a.bist_clk = 1'($urandom);
      b.clk = 1'($urandom);
      b.bist_clk = 1'($urandom);
      #0.25;
      compare_all();
      #0.25;
    end

    $display("%0d reads compared over %0d steps, %0d differ", compared, STEPS, errors);
    if (compared < 5 * STEPS) $fatal(1, "only %0d comparisons", compared);
    if (errors != 0) $fatal(1, "the memory models differ from the kit's");
    $display("PASS sram_tb");
    $finish;
  end

endmodule
