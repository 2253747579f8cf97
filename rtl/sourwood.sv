// Chip top with the pad ring around the modem core.
module sourwood #(
  parameter int ECHO_TAPS = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [13:0] adc_data,
  input  wire        adc_mode,
  output wire [13:0] dac_data,
  output wire        dac_mode,
  output wire        conv_clk,
  input  wire        hclk,
  input  wire [7:0]  host_tx_data,
  input  wire        host_tx_valid,
  output wire        host_tx_ready,
  output wire [7:0]  host_rx_data,
  output wire        host_rx_valid,
  input  wire        host_rx_ready,
  input  wire        rck,
  input  wire        ring_in_data,
  input  wire        ring_in_frame,
  output wire        ring_out_data,
  output wire        ring_out_frame
);

  // INPUT PAD NETS
  // The kit's pad models declare the pad pin inout, which a simulator
  // refuses to tie to an input port, so each input pad gets a net of its own.
  wire        clk_pad;
  wire        rst_n_pad;
  wire        scan_en_pad;
  wire        test_mode_pad;
  wire [13:0] adc_data_pad;
  wire        adc_mode_pad;
  wire        hclk_pad;
  wire [7:0]  host_tx_data_pad;
  wire        host_tx_valid_pad;
  wire        host_rx_ready_pad;
  wire        rck_pad;
  wire        ring_in_data_pad;
  wire        ring_in_frame_pad;

  assign clk_pad = clk;
  assign rst_n_pad = rst_n;
  assign scan_en_pad = scan_en;
  assign test_mode_pad = test_mode;
  assign adc_data_pad = adc_data;
  assign adc_mode_pad = adc_mode;
  assign hclk_pad = hclk;
  assign host_tx_data_pad = host_tx_data;
  assign host_tx_valid_pad = host_tx_valid;
  assign host_rx_ready_pad = host_rx_ready;
  assign rck_pad = rck;
  assign ring_in_data_pad = ring_in_data;
  assign ring_in_frame_pad = ring_in_frame;

  // CORE SIDE OF THE PADS
  wire        clk_core;
  wire        rst_n_core;
  wire        scan_en_core;
  wire        test_mode_core;
  wire [13:0] adc_data_core;
  wire        adc_mode_core;
  wire [13:0] dac_data_core;
  wire        dac_mode_core;
  wire        conv_clk_core;
  wire        hclk_core;
  wire [7:0]  host_tx_data_core;
  wire        host_tx_valid_core;
  wire        host_tx_ready_core;
  wire [7:0]  host_rx_data_core;
  wire        host_rx_valid_core;
  wire        host_rx_ready_core;
  wire        rck_core;
  wire        ring_in_data_core;
  wire        ring_in_frame_core;
  wire        ring_out_data_core;
  wire        ring_out_frame_core;

  // CORE
  wire [7:0] host_rx_data_function;
  wire [7:0] scan_out;

  sourwood_core #(.ECHO_TAPS(ECHO_TAPS)) u_core (
    .clk            (clk_core),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en_core),
    .test_mode      (test_mode_core),
    .adc_data       (adc_data_core),
    .adc_mode       (adc_mode_core),
    .dac_data       (dac_data_core),
    .dac_mode       (dac_mode_core),
    .conv_clk       (conv_clk_core),
    .hclk           (hclk_core),
    .host_tx_data   (host_tx_data_core),
    .host_tx_valid  (host_tx_valid_core),
    .host_tx_ready  (host_tx_ready_core),
    .host_rx_data   (host_rx_data_function),
    .host_rx_valid  (host_rx_valid_core),
    .host_rx_ready  (host_rx_ready_core),
    .rck            (rck_core),
    .ring_in_data   (ring_in_data_core),
    .ring_in_frame  (ring_in_frame_core),
    .ring_out_data  (ring_out_data_core),
    .ring_out_frame (ring_out_frame_core),
    .scan_in        (host_tx_data_core),
    .scan_out       (scan_out)
  );

  // SCAN OUTPUT MULTIPLEXER
  // The eight chains leave on the host_rx_data pads while test_mode is high.
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
    (* keep *) scan_mux u_scan_mux (
      .functional (host_rx_data_function[chain]),
      .chain_end  (scan_out[chain]),
      .test_mode  (test_mode_core),
      .pad_data   (host_rx_data_core[chain])
    );
  end

  // WEST PADS
  (* keep *) sg13g2_IOPadIOVss u_pad_w_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_w_iovdd_0 ();
  sg13g2_IOPadIn u_pad_w_adc_data_0 (.pad(adc_data_pad[0]), .p2c(adc_data_core[0]));
  sg13g2_IOPadIn u_pad_w_adc_data_1 (.pad(adc_data_pad[1]), .p2c(adc_data_core[1]));
  sg13g2_IOPadIn u_pad_w_adc_data_2 (.pad(adc_data_pad[2]), .p2c(adc_data_core[2]));
  sg13g2_IOPadIn u_pad_w_adc_data_3 (.pad(adc_data_pad[3]), .p2c(adc_data_core[3]));
  sg13g2_IOPadIn u_pad_w_adc_data_4 (.pad(adc_data_pad[4]), .p2c(adc_data_core[4]));
  sg13g2_IOPadIn u_pad_w_adc_data_5 (.pad(adc_data_pad[5]), .p2c(adc_data_core[5]));
  sg13g2_IOPadIn u_pad_w_adc_data_6 (.pad(adc_data_pad[6]), .p2c(adc_data_core[6]));
  sg13g2_IOPadIn u_pad_w_adc_data_7 (.pad(adc_data_pad[7]), .p2c(adc_data_core[7]));
  sg13g2_IOPadIn u_pad_w_adc_data_8 (.pad(adc_data_pad[8]), .p2c(adc_data_core[8]));
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_w_vss_0 ();
  sg13g2_IOPadIn u_pad_w_adc_data_9 (.pad(adc_data_pad[9]), .p2c(adc_data_core[9]));
  sg13g2_IOPadIn u_pad_w_adc_data_10 (.pad(adc_data_pad[10]), .p2c(adc_data_core[10]));
  sg13g2_IOPadIn u_pad_w_adc_data_11 (.pad(adc_data_pad[11]), .p2c(adc_data_core[11]));
  sg13g2_IOPadIn u_pad_w_adc_data_12 (.pad(adc_data_pad[12]), .p2c(adc_data_core[12]));
  sg13g2_IOPadIn u_pad_w_adc_data_13 (.pad(adc_data_pad[13]), .p2c(adc_data_core[13]));
  sg13g2_IOPadIn u_pad_w_adc_mode (.pad(adc_mode_pad), .p2c(adc_mode_core));
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_w_vss_1 ();

  // SOUTH PADS
  (* keep *) sg13g2_IOPadIOVss u_pad_s_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_s_iovdd_0 ();
  sg13g2_IOPadOut16mA u_pad_s_dac_data_0 (.pad(dac_data[0]), .c2p(dac_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_1 (.pad(dac_data[1]), .c2p(dac_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_2 (.pad(dac_data[2]), .c2p(dac_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_3 (.pad(dac_data[3]), .c2p(dac_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_4 (.pad(dac_data[4]), .c2p(dac_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_5 (.pad(dac_data[5]), .c2p(dac_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_6 (.pad(dac_data[6]), .c2p(dac_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_7 (.pad(dac_data[7]), .c2p(dac_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_8 (.pad(dac_data[8]), .c2p(dac_data_core[8]));
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_0 ();
  sg13g2_IOPadOut16mA u_pad_s_dac_data_9 (.pad(dac_data[9]), .c2p(dac_data_core[9]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_10 (.pad(dac_data[10]), .c2p(dac_data_core[10]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_11 (.pad(dac_data[11]), .c2p(dac_data_core[11]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_12 (.pad(dac_data[12]), .c2p(dac_data_core[12]));
  sg13g2_IOPadOut16mA u_pad_s_dac_data_13 (.pad(dac_data[13]), .c2p(dac_data_core[13]));
  sg13g2_IOPadOut16mA u_pad_s_dac_mode (.pad(dac_mode), .c2p(dac_mode_core));
  sg13g2_IOPadOut16mA u_pad_s_conv_clk (.pad(conv_clk), .c2p(conv_clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_1 ();

  // EAST PADS
  sg13g2_IOPadOut16mA u_pad_e_host_rx_data_0 (.pad(host_rx_data[0]), .c2p(host_rx_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_e_host_rx_data_1 (.pad(host_rx_data[1]), .c2p(host_rx_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_e_host_rx_data_2 (.pad(host_rx_data[2]), .c2p(host_rx_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_e_host_rx_data_3 (.pad(host_rx_data[3]), .c2p(host_rx_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_e_host_rx_data_4 (.pad(host_rx_data[4]), .c2p(host_rx_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_e_host_rx_data_5 (.pad(host_rx_data[5]), .c2p(host_rx_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_e_host_rx_data_6 (.pad(host_rx_data[6]), .c2p(host_rx_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_e_host_rx_data_7 (.pad(host_rx_data[7]), .c2p(host_rx_data_core[7]));
  (* keep *) sg13g2_IOPadVdd u_pad_e_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_e_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e_iovss_0 ();
  sg13g2_IOPadIn u_pad_e_hclk (.pad(hclk_pad), .p2c(hclk_core));
  sg13g2_IOPadIn u_pad_e_host_tx_valid (.pad(host_tx_valid_pad), .p2c(host_tx_valid_core));
  sg13g2_IOPadIn u_pad_e_host_tx_data_0 (.pad(host_tx_data_pad[0]), .p2c(host_tx_data_core[0]));
  sg13g2_IOPadIn u_pad_e_host_tx_data_1 (.pad(host_tx_data_pad[1]), .p2c(host_tx_data_core[1]));
  sg13g2_IOPadIn u_pad_e_host_tx_data_2 (.pad(host_tx_data_pad[2]), .p2c(host_tx_data_core[2]));
  sg13g2_IOPadIn u_pad_e_host_tx_data_3 (.pad(host_tx_data_pad[3]), .p2c(host_tx_data_core[3]));
  sg13g2_IOPadIn u_pad_e_host_tx_data_4 (.pad(host_tx_data_pad[4]), .p2c(host_tx_data_core[4]));
  sg13g2_IOPadIn u_pad_e_host_tx_data_5 (.pad(host_tx_data_pad[5]), .p2c(host_tx_data_core[5]));
  sg13g2_IOPadIn u_pad_e_host_tx_data_6 (.pad(host_tx_data_pad[6]), .p2c(host_tx_data_core[6]));
  sg13g2_IOPadIn u_pad_e_host_tx_data_7 (.pad(host_tx_data_pad[7]), .p2c(host_tx_data_core[7]));

  // NORTH PADS
  sg13g2_IOPadIn u_pad_n_test_mode (.pad(test_mode_pad), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_n_scan_en (.pad(scan_en_pad), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_n_rst_n (.pad(rst_n_pad), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_n_clk (.pad(clk_pad), .p2c(clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_0 ();
  sg13g2_IOPadIn u_pad_n_rck (.pad(rck_pad), .p2c(rck_core));
  sg13g2_IOPadIn u_pad_n_ring_in_data (.pad(ring_in_data_pad), .p2c(ring_in_data_core));
  sg13g2_IOPadIn u_pad_n_ring_in_frame (.pad(ring_in_frame_pad), .p2c(ring_in_frame_core));
  sg13g2_IOPadOut16mA u_pad_n_ring_out_data (.pad(ring_out_data), .c2p(ring_out_data_core));
  sg13g2_IOPadOut16mA u_pad_n_ring_out_frame (.pad(ring_out_frame), .c2p(ring_out_frame_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n_iovss_0 ();
  sg13g2_IOPadIn u_pad_n_host_rx_ready (.pad(host_rx_ready_pad), .p2c(host_rx_ready_core));
  sg13g2_IOPadOut16mA u_pad_n_host_rx_valid (.pad(host_rx_valid), .c2p(host_rx_valid_core));
  sg13g2_IOPadOut16mA u_pad_n_host_tx_ready (.pad(host_tx_ready), .c2p(host_tx_ready_core));

endmodule
