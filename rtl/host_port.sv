// Byte-wide host port on hclk with one FIFO each way into the clk domain.
module host_port (
  input  logic       scan_en,
  input  logic       hclk,
  input  logic       hclk_rst_n,
  input  logic       clk,
  input  logic       fifo_clk_rst_n,
  input  logic [7:0] host_tx_data,
  input  logic       host_tx_valid,
  output logic       host_tx_ready,
  output logic [7:0] host_rx_data,
  output logic       host_rx_valid,
  input  logic       host_rx_ready,
  output logic       tx_fifo_empty,
  output logic [7:0] tx_fifo_rdata,
  input  logic       tx_fifo_pop,
  output logic       rx_fifo_full,
  input  logic [7:0] rx_fifo_wdata,
  input  logic       rx_fifo_push
);

  // TRANSMIT FIFO
  logic tx_full;

  async_fifo #(.WIDTH(8)) u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (hclk),
    .wr_rst_n (hclk_rst_n),
    .wr_en    (host_tx_valid),
    .wr_data  (host_tx_data),
    .wr_full  (tx_full),
    .rd_clk   (clk),
    .rd_rst_n (fifo_clk_rst_n),
    .rd_en    (tx_fifo_pop),
    .rd_data  (tx_fifo_rdata),
    .rd_empty (tx_fifo_empty)
  );

  assign host_tx_ready = ~tx_full;

  // RECEIVE FIFO
  logic rx_empty;

  async_fifo #(.WIDTH(8)) u_rx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_rst_n (fifo_clk_rst_n),
    .wr_en    (rx_fifo_push),
    .wr_data  (rx_fifo_wdata),
    .wr_full  (rx_fifo_full),
    .rd_clk   (hclk),
    .rd_rst_n (hclk_rst_n),
    .rd_en    (host_rx_ready),
    .rd_data  (host_rx_data),
    .rd_empty (rx_empty)
  );

  assign host_rx_valid = ~rx_empty;

endmodule
