// Symbol buffer port arbiter that always serves the converter side first.
module sym_buf (
  input  logic        conv_req,
  input  logic        conv_we,
  input  logic [8:0]  conv_addr,
  input  logic [63:0] conv_wdata,
  input  logic [63:0] conv_bm,

  input  logic        eng_req,
  input  logic        eng_we,
  input  logic [8:0]  eng_addr,
  input  logic [63:0] eng_wdata,
  input  logic [63:0] eng_bm,
  output logic        eng_gnt,

  output logic        mem_req,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_bm
);

  assign eng_gnt   = eng_req & ~conv_req;
  assign mem_req   = conv_req | eng_req;
  assign mem_we    = conv_req ? conv_we : eng_we;
  assign mem_addr  = conv_req ? conv_addr : eng_addr;
  assign mem_wdata = conv_req ? conv_wdata : eng_wdata;
  assign mem_bm    = conv_req ? conv_bm : eng_bm;

endmodule
