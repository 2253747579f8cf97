`timescale 1ps/1ps

`define TRACE_CORE sourwood_tb.dut.u_core

// An output port's value at the end of each time step in which it moved, so that zero-time glitches, which
// differ between equal designs, stay out of the trace.
module trace_port #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input int               file,
  input logic [WIDTH-1:0] value
);

  longint last = -1;

  initial begin
    wait (file != 0);
    last = $time;
    $fstrobe(file, "O %0d %s %h", $time, NAME, value);
  end

  always @(value) begin
    if (file != 0 && $time != last) begin
      last = $time;
      $fstrobe(file, "O %0d %s %h", $time, NAME, value);
    end
  end

endmodule

// Writes of one memory port, with the pins that the model takes after its self-test mux. The model reads them
// at the same edge, so both see the values from before it.
module trace_write #(
  parameter string MEMORY = "",
  parameter string PORT   = ""
) (
  input int          file,
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [31:0] data,
  input logic [31:0] mask
);

  always @(posedge clock) begin
    if (file != 0 && (enable & write) !== 1'b0)
      $fdisplay(file, "W %0d %s %s %h %h %h %b%b", $time, MEMORY, PORT, address, data, mask, enable, write);
  end

endmodule

module trace_probe (
  input logic        rck,
  input logic        ring_in_data,
  input logic        ring_in_frame,
  input logic [13:0] dac_data,
  input logic        dac_mode,
  input logic        conv_clk,
  input logic        host_tx_ready,
  input logic [7:0]  host_rx_data,
  input logic        host_rx_valid,
  input logic        ring_out_data,
  input logic        ring_out_frame
);

  // TRACE FILE
  int    file = 0;
  string file_name;

  initial begin
    if (!$value$plusargs("trace_file=%s", file_name)) $fatal(1, "trace probe: no +trace_file");
    file = $fopen(file_name, "w");
    if (file == 0) $fatal(1, "trace probe: cannot write %s", file_name);
`ifdef REVISION_MAJOR
`ifdef REVISION_MINOR
    $fdisplay(file, "H revision %0d %0d", `REVISION_MAJOR, `REVISION_MINOR);
`endif
`endif
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "E %0d", $time);
      $fclose(file);
    end
  end

  // OUTPUT PORTS
  trace_port #(.NAME("dac_data"), .WIDTH(14)) u_dac_data (file, dac_data);
  trace_port #(.NAME("dac_mode")) u_dac_mode (file, dac_mode);
  trace_port #(.NAME("conv_clk")) u_conv_clk (file, conv_clk);
  trace_port #(.NAME("host_tx_ready")) u_host_tx_ready (file, host_tx_ready);
  trace_port #(.NAME("host_rx_data"), .WIDTH(8)) u_host_rx_data (file, host_rx_data);
  trace_port #(.NAME("host_rx_valid")) u_host_rx_valid (file, host_rx_valid);
  trace_port #(.NAME("ring_out_data")) u_ring_out_data (file, ring_out_data);
  trace_port #(.NAME("ring_out_frame")) u_ring_out_frame (file, ring_out_frame);

  // TAP MEMORY WRITES
  `define TRACE_TAP(NAME, LABEL, SIDE, PIN) \
    trace_write #(.MEMORY(`"LABEL`"), .PORT(SIDE)) NAME ( \
      file, `TRACE_CORE.LABEL.u_macro.u_core.PIN``_clock, `TRACE_CORE.LABEL.u_macro.u_core.PIN``_enable, \
      `TRACE_CORE.LABEL.u_macro.u_core.PIN``_write, `TRACE_CORE.LABEL.u_macro.u_core.PIN``_address, \
      `TRACE_CORE.LABEL.u_macro.u_core.PIN``_in, `TRACE_CORE.LABEL.u_macro.u_core.PIN``_mask);

  `TRACE_TAP(u_tap_ram0_a, u_tap_ram0, "A", a)
  `TRACE_TAP(u_tap_ram0_b, u_tap_ram0, "B", b)
  `TRACE_TAP(u_tap_ram1_a, u_tap_ram1, "A", a)
  `TRACE_TAP(u_tap_ram1_b, u_tap_ram1, "B", b)
  `TRACE_TAP(u_tap_ram2_a, u_tap_ram2, "A", a)
  `TRACE_TAP(u_tap_ram2_b, u_tap_ram2, "B", b)
  `TRACE_TAP(u_tap_ram3_a, u_tap_ram3, "A", a)
  `TRACE_TAP(u_tap_ram3_b, u_tap_ram3, "B", b)

  // REVISION RESPONSES
  // Frames are decoded at the pins, where the ring port samples them, so the marks do not depend on its
  // internals. A response to a REVISION read leaves exactly RING_DELAY rck edges after the read arrived, and
  // each of its low eight data bits is marked over the rck cycle in which ring_out_data carries it.
  localparam int          RING_DELAY    = 128;
  localparam logic [3:0]  CMD_READ      = 4'd2;
  localparam logic [3:0]  CMD_RESPONSE  = 4'd3;
  localparam logic [15:0] ADDR_REVISION = 16'hFF01;

  longint      edge_count = 0;
  longint      last_edge = 0;
  bit          revision_read [longint];

  logic [63:0] in_frame = '0;
  int          in_bits = 0;
  longint      in_start = 0;

  logic [63:0] out_frame = '0;
  int          out_bits = 0;
  longint      out_start = 0;
  logic        out_marked = 1'b0;

  always @(posedge rck) begin
    edge_count++;

    // Arriving frames
    if (ring_in_frame === 1'b1) begin
      in_frame = {63'd0, ring_in_data};
      in_bits = 1;
      in_start = edge_count;
    end else if (in_bits > 0) begin
      in_frame = {in_frame[62:0], ring_in_data};
      in_bits++;
    end
    if (in_bits == 64) begin
      in_bits = 0;
      if (in_frame[63:60] == CMD_READ && in_frame[59:56] == 4'd0 && in_frame[47:32] == ADDR_REVISION)
        revision_read[in_start] = 1'b1;
    end

    // Leaving frames
    if (ring_out_frame === 1'b1) begin
      out_frame = {63'd0, ring_out_data};
      out_bits = 1;
      out_start = edge_count;
      out_marked = 1'b0;
    end else if (out_bits > 0) begin
      out_frame = {out_frame[62:0], ring_out_data};
      out_bits++;
    end
    if (out_bits == 32) begin
      out_marked = out_frame[31:28] == CMD_RESPONSE && out_frame[27:24] == 4'd0 && out_frame[23:22] == 2'd0
                   && out_frame[15:0] == ADDR_REVISION && revision_read.exists(out_start - RING_DELAY);
      if (revision_read.exists(out_start - RING_DELAY)) revision_read.delete(out_start - RING_DELAY);
    end
    if (out_marked && out_bits > 56)
      $fdisplay(file, "M %0d %0d %0d", last_edge, $time, 64 - out_bits);
    if (out_bits == 64) out_bits = 0;

    last_edge = $time;
  end

endmodule

bind sourwood_tb trace_probe u_trace_probe (
  .rck            (rck),
  .ring_in_data   (ring_in_data),
  .ring_in_frame  (ring_in_frame),
  .dac_data       (dut.dac_data),
  .dac_mode       (dut.dac_mode),
  .conv_clk       (dut.conv_clk),
  .host_tx_ready  (dut.host_tx_ready),
  .host_rx_data   (dut.host_rx_data),
  .host_rx_valid  (dut.host_rx_valid),
  .ring_out_data  (dut.ring_out_data),
  .ring_out_frame (dut.ring_out_frame)
);
