// Transform engine with its job sequencer and the routing of the four symbol buffer engine ports.
module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [8:0]  fft_scale,
  input  logic [8:0]  ifft_scale,

  // SWAPS AND HALVES
  input  logic        tx_swap0,
  input  logic        tx_swap1,
  input  logic        tx_drain_half0,
  input  logic        tx_drain_half1,
  input  logic        rx_swap0,
  input  logic        rx_swap1,
  input  logic        rx_fill_half0,
  input  logic        rx_fill_half1,
  output logic        tx_work_half0,
  output logic        tx_work_half1,
  output logic        rx_work_half0,
  output logic        rx_work_half1,
  output logic        ifft_done0,
  output logic        ifft_done1,

  // UNIT HANDSHAKES
  output logic        map_start,
  input  logic        map_done,
  output logic        xt_start,
  input  logic        xt_done,
  output logic        dm_start,
  input  logic        dm_done,
  output logic        dm_abort,

  // MAPPER
  input  logic        map_tx0_req,
  input  logic        map_tx0_we,
  input  logic [8:0]  map_tx0_addr,
  input  logic [63:0] map_tx0_wdata,
  input  logic [63:0] map_tx0_bm,
  output logic        map_tx0_gnt,
  input  logic        map_tx1_req,
  input  logic        map_tx1_we,
  input  logic [8:0]  map_tx1_addr,
  input  logic [63:0] map_tx1_wdata,
  input  logic [63:0] map_tx1_bm,
  output logic        map_tx1_gnt,

  // CANCELLER
  input  logic        xt_rx0_req,
  input  logic        xt_rx0_we,
  input  logic [8:0]  xt_rx0_addr,
  input  logic [63:0] xt_rx0_wdata,
  input  logic [63:0] xt_rx0_bm,
  output logic        xt_rx0_gnt,
  input  logic        xt_rx1_req,
  input  logic        xt_rx1_we,
  input  logic [8:0]  xt_rx1_addr,
  input  logic [63:0] xt_rx1_wdata,
  input  logic [63:0] xt_rx1_bm,
  output logic        xt_rx1_gnt,

  // DEMAPPER
  input  logic        dm_rx0_req,
  input  logic        dm_rx0_we,
  input  logic [8:0]  dm_rx0_addr,
  input  logic [63:0] dm_rx0_wdata,
  input  logic [63:0] dm_rx0_bm,
  output logic        dm_rx0_gnt,
  input  logic        dm_rx1_req,
  input  logic        dm_rx1_we,
  input  logic [8:0]  dm_rx1_addr,
  input  logic [63:0] dm_rx1_wdata,
  input  logic [63:0] dm_rx1_bm,
  output logic        dm_rx1_gnt,

  // BUFFER PORTS
  output logic        rx0_eng_req,
  output logic        rx0_eng_we,
  output logic [8:0]  rx0_eng_addr,
  output logic [63:0] rx0_eng_wdata,
  output logic [63:0] rx0_eng_bm,
  input  logic        rx0_eng_gnt,
  input  logic [63:0] rx0_rdata,
  output logic        rx1_eng_req,
  output logic        rx1_eng_we,
  output logic [8:0]  rx1_eng_addr,
  output logic [63:0] rx1_eng_wdata,
  output logic [63:0] rx1_eng_bm,
  input  logic        rx1_eng_gnt,
  input  logic [63:0] rx1_rdata,
  output logic        tx0_eng_req,
  output logic        tx0_eng_we,
  output logic [8:0]  tx0_eng_addr,
  output logic [63:0] tx0_eng_wdata,
  output logic [63:0] tx0_eng_bm,
  input  logic        tx0_eng_gnt,
  input  logic [63:0] tx0_rdata,
  output logic        tx1_eng_req,
  output logic        tx1_eng_we,
  output logic [8:0]  tx1_eng_addr,
  output logic [63:0] tx1_eng_wdata,
  output logic [63:0] tx1_eng_bm,
  input  logic        tx1_eng_gnt,
  input  logic [63:0] tx1_rdata
);

  // SEQUENCER
  logic       map_owns_tx, xt_owns_rx, dm_owns_rx;
  logic       fft_start, fft_active, fft_inverse, fft_done;
  logic [1:0] fft_buffer;

  fft_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .tx_swap0       (tx_swap0),
    .tx_swap1       (tx_swap1),
    .tx_drain_half0 (tx_drain_half0),
    .tx_drain_half1 (tx_drain_half1),
    .rx_swap0       (rx_swap0),
    .rx_swap1       (rx_swap1),
    .rx_fill_half0  (rx_fill_half0),
    .rx_fill_half1  (rx_fill_half1),
    .tx_work_half0  (tx_work_half0),
    .tx_work_half1  (tx_work_half1),
    .rx_work_half0  (rx_work_half0),
    .rx_work_half1  (rx_work_half1),
    .ifft_done0     (ifft_done0),
    .ifft_done1     (ifft_done1),
    .map_start      (map_start),
    .map_done       (map_done),
    .xt_start       (xt_start),
    .xt_done        (xt_done),
    .dm_start       (dm_start),
    .dm_done        (dm_done),
    .dm_abort       (dm_abort),
    .map_owns_tx    (map_owns_tx),
    .xt_owns_rx     (xt_owns_rx),
    .dm_owns_rx     (dm_owns_rx),
    .fft_start      (fft_start),
    .fft_active     (fft_active),
    .fft_buffer     (fft_buffer),
    .fft_inverse    (fft_inverse),
    .fft_done       (fft_done)
  );

  // DATAPATH
  logic        port_req, port_we, port_gnt;
  logic [7:0]  port_addr;
  logic [63:0] port_wdata, port_rdata;
  logic [8:0]  scale_mask;

  assign scale_mask = fft_inverse ? ifft_scale : fft_scale;

  fft_datapath u_datapath (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (fft_start),
    .inverse    (fft_inverse),
    .scale_mask (scale_mask),
    .busy       (),
    .done       (fft_done),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .port_gnt   (port_gnt),
    .port_rdata (port_rdata)
  );

  // ROUTING
  logic fft_rx0, fft_rx1, fft_tx0, fft_tx1;

  assign fft_rx0 = fft_active & (fft_buffer == 2'd0);
  assign fft_rx1 = fft_active & (fft_buffer == 2'd1);
  assign fft_tx0 = fft_active & (fft_buffer == 2'd2);
  assign fft_tx1 = fft_active & (fft_buffer == 2'd3);

  always_comb begin
    case (fft_buffer)
      2'd0:    {port_gnt, port_rdata} = {rx0_eng_gnt, rx0_rdata};
      2'd1:    {port_gnt, port_rdata} = {rx1_eng_gnt, rx1_rdata};
      2'd2:    {port_gnt, port_rdata} = {tx0_eng_gnt, tx0_rdata};
      default: {port_gnt, port_rdata} = {tx1_eng_gnt, tx1_rdata};
    endcase
    port_gnt = port_gnt & fft_active;
  end

  // receive buffer 0
  always_comb begin
    if (fft_rx0) begin
      rx0_eng_req   = port_req;
      rx0_eng_we    = port_we;
      rx0_eng_addr  = {rx_work_half0, port_addr};
      rx0_eng_wdata = port_wdata;
      rx0_eng_bm    = '1;
    end else if (xt_owns_rx) begin
      rx0_eng_req   = xt_rx0_req;
      rx0_eng_we    = xt_rx0_we;
      rx0_eng_addr  = xt_rx0_addr;
      rx0_eng_wdata = xt_rx0_wdata;
      rx0_eng_bm    = xt_rx0_bm;
    end else begin
      rx0_eng_req   = dm_owns_rx & dm_rx0_req;
      rx0_eng_we    = dm_rx0_we;
      rx0_eng_addr  = dm_rx0_addr;
      rx0_eng_wdata = dm_rx0_wdata;
      rx0_eng_bm    = dm_rx0_bm;
    end
  end

  // receive buffer 1
  always_comb begin
    if (fft_rx1) begin
      rx1_eng_req   = port_req;
      rx1_eng_we    = port_we;
      rx1_eng_addr  = {rx_work_half1, port_addr};
      rx1_eng_wdata = port_wdata;
      rx1_eng_bm    = '1;
    end else if (xt_owns_rx) begin
      rx1_eng_req   = xt_rx1_req;
      rx1_eng_we    = xt_rx1_we;
      rx1_eng_addr  = xt_rx1_addr;
      rx1_eng_wdata = xt_rx1_wdata;
      rx1_eng_bm    = xt_rx1_bm;
    end else begin
      rx1_eng_req   = dm_owns_rx & dm_rx1_req;
      rx1_eng_we    = dm_rx1_we;
      rx1_eng_addr  = dm_rx1_addr;
      rx1_eng_wdata = dm_rx1_wdata;
      rx1_eng_bm    = dm_rx1_bm;
    end
  end

  // transmit buffer 0
  always_comb begin
    if (fft_tx0) begin
      tx0_eng_req   = port_req;
      tx0_eng_we    = port_we;
      tx0_eng_addr  = {tx_work_half0, port_addr};
      tx0_eng_wdata = port_wdata;
      tx0_eng_bm    = '1;
    end else begin
      tx0_eng_req   = map_owns_tx & map_tx0_req;
      tx0_eng_we    = map_tx0_we;
      tx0_eng_addr  = map_tx0_addr;
      tx0_eng_wdata = map_tx0_wdata;
      tx0_eng_bm    = map_tx0_bm;
    end
  end

  // transmit buffer 1
  always_comb begin
    if (fft_tx1) begin
      tx1_eng_req   = port_req;
      tx1_eng_we    = port_we;
      tx1_eng_addr  = {tx_work_half1, port_addr};
      tx1_eng_wdata = port_wdata;
      tx1_eng_bm    = '1;
    end else begin
      tx1_eng_req   = map_owns_tx & map_tx1_req;
      tx1_eng_we    = map_tx1_we;
      tx1_eng_addr  = map_tx1_addr;
      tx1_eng_wdata = map_tx1_wdata;
      tx1_eng_bm    = map_tx1_bm;
    end
  end

  // GRANTS
  assign map_tx0_gnt = map_owns_tx & tx0_eng_gnt;
  assign map_tx1_gnt = map_owns_tx & tx1_eng_gnt;
  assign xt_rx0_gnt  = xt_owns_rx & rx0_eng_gnt;
  assign xt_rx1_gnt  = xt_owns_rx & rx1_eng_gnt;
  assign dm_rx0_gnt  = dm_owns_rx & rx0_eng_gnt;
  assign dm_rx1_gnt  = dm_owns_rx & rx1_eng_gnt;

endmodule
