// Sixteen-entry asynchronous FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  logic [WIDTH-1:0] memory [16];

  // WRITE SIDE
  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [4:0] wr_binary_next;
  logic [4:0] wr_gray_next;
  logic [4:0] rd_gray_at_wr;
  logic       wr_accept;

  assign wr_accept      = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + {4'd0, wr_accept};
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  // Full comes out of reset asserted and clears on the first edge, so no
  // write is taken while this side is still in reset.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 5'd0;
      wr_gray   <= 5'd0;
      wr_full   <= 1'b1;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
      wr_full   <= wr_gray_next == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]};
    end
  end

  // STORAGE
  // One gate serves all sixteen entries. A gate per entry made the chip testbench run about 40% slower,
  // because the two-state simulator schedules every gated clock on its own.
  logic storage_clk;

  clock_gate u_gate (
    .clk         (wr_clk),
    .enable      (wr_accept),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    memory[wr_binary[3:0]] <= wr_data;
  end

  // READ SIDE
  logic [4:0] rd_binary;
  logic [4:0] rd_gray;
  logic [4:0] rd_binary_next;
  logic [4:0] rd_gray_next;
  logic [4:0] wr_gray_at_rd;
  logic       rd_accept;

  assign rd_accept      = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + {4'd0, rd_accept};
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= 5'd0;
      rd_gray   <= 5'd0;
      rd_empty  <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
      rd_empty  <= rd_gray_next == wr_gray_at_rd;
    end
  end

  // Data is forced to zero while empty, so unwritten entries never leave the FIFO.
  assign rd_data = rd_empty ? '0 : memory[rd_binary[3:0]];

  // POINTER SYNCHRONIZERS
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_sync
    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_at_wr[bit_index])
    );

    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_at_rd[bit_index])
    );
  end

endmodule
