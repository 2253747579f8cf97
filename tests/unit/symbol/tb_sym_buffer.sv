// Bench model of one symbol buffer seen through its engine port, with lost grants.
module tb_sym_buffer (
  input  logic        clk,
  input  logic [6:0]  deny_percent,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] bm,
  output logic        gnt,
  output logic [63:0] rdata
);

  logic [63:0] memory [512];
  logic        deny;
  logic        read_pending;
  logic [63:0] read_word;

  // A lost grant stands for a converter-side access in that cycle.
  always_ff @(posedge clk) begin
    deny <= $urandom_range(99) < 32'(deny_percent);
  end

  assign gnt = req & ~deny;

  // The bench loads and checks the memory directly between jobs.
  always @(posedge clk) begin
    read_pending <= gnt & ~we;
    if (gnt & we) memory[addr] <= (memory[addr] & ~bm) | (wdata & bm);
    if (gnt & ~we) read_word <= memory[addr];
    if (read_pending) rdata <= read_word;
  end

endmodule
