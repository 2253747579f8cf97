// Register ring node on rck with the local reset register and the handshake into clk.
module ring_port (
  input  logic        rck,
  input  logic        rck_rst_n,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk_ready,     // synchronized to rck
  output logic        clk_reset_request,
  output logic        hclk_reset_request,
  output logic        ring_req,
  output logic        ring_we,
  output logic [15:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        ring_ack,
  input  logic [31:0] ring_rdata,
  input  logic        ring_error
);

  localparam logic [3:0]  CMD_WRITE    = 4'd1;
  localparam logic [3:0]  CMD_READ     = 4'd2;
  localparam logic [3:0]  CMD_RESPONSE = 4'd3;
  localparam logic [1:0]  STATUS_OK    = 2'd0;
  localparam logic [1:0]  STATUS_ERROR = 2'd1;
  localparam logic [1:0]  STATUS_BUSY  = 2'd2;
  localparam logic [15:0] ADDR_RESET   = 16'hFF00;
  localparam logic [15:0] ADDR_REVISION = 16'hFF01;

  // FRAME DELAY LINE
  // The ring output is the input delayed by 128 rck cycles. A frame is
  // decoded when its last bit has entered the lower half and replaced as a
  // whole when it moves into the upper half, 64 cycles later.
  logic [127:0] data_pipe;
  logic [127:0] frame_pipe;

  assign ring_out_data  = data_pipe[127];
  assign ring_out_frame = frame_pipe[127];

  // ARRIVING FRAME
  logic        arrived_valid;
  logic [3:0]  arrived_cmd;
  logic [3:0]  arrived_hop;
  logic [15:0] arrived_addr;
  logic [31:0] arrived_data;
  logic        arrived_execute;
  logic        arrived_write;

  assign arrived_valid   = frame_pipe[63];
  assign arrived_cmd     = data_pipe[63:60];
  assign arrived_hop     = data_pipe[59:56];
  assign arrived_addr    = data_pipe[47:32];
  assign arrived_data    = data_pipe[31:0];
  assign arrived_write   = arrived_cmd == CMD_WRITE;
  assign arrived_execute = arrived_valid && (arrived_write || arrived_cmd == CMD_READ) && arrived_hop == 4'd0;

  // CLK DOMAIN STATE
  logic ack_at_rck;
  logic clk_in_reset;

  sync_2ff u_ack_sync (
    .clk   (rck),
    .rst_n (rck_rst_n),
    .d     (ring_ack),
    .q     (ack_at_rck)
  );

  assign clk_in_reset = clk_reset_request | ~clk_ready;

  // HANDSHAKE
  typedef enum logic [1:0] {
    HS_IDLE,
    HS_WAIT_ACK,
    HS_WAIT_RELEASE
  } handshake_state_t;

  handshake_state_t handshake_state;
  logic             handshake_start;
  logic             handshake_done;
  logic             handshake_abort;

  assign handshake_done  = handshake_state == HS_WAIT_ACK && ack_at_rck && !clk_in_reset;
  assign handshake_abort = handshake_state == HS_WAIT_ACK && clk_in_reset;

  always_ff @(posedge rck or negedge rck_rst_n) begin
    if (!rck_rst_n) begin
      handshake_state <= HS_IDLE;
      ring_req        <= 1'b0;
      ring_we         <= 1'b0;
      ring_addr       <= 16'd0;
      ring_wdata      <= 32'd0;
    end else begin
      case (handshake_state)
        HS_IDLE: begin
          if (handshake_start) begin
            handshake_state <= HS_WAIT_ACK;
            ring_req        <= 1'b1;
            ring_we         <= arrived_write;
            ring_addr       <= arrived_addr;
            ring_wdata      <= arrived_data;
          end
        end
        HS_WAIT_ACK: begin
          if (handshake_done || handshake_abort) begin
            handshake_state <= HS_WAIT_RELEASE;
            ring_req        <= 1'b0;
          end
        end
        default: begin
          if (!ack_at_rck) handshake_state <= HS_IDLE;
        end
      endcase
    end
  end

  // RELEASE NUMBER
  logic [7:0] revision;

  revision_code u_revision (
    .revision (revision)
  );

  // EXECUTION AND REPLY
  logic        arrived_local;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;
  logic        reply_waiting;
  logic        leaving_valid;

  assign arrived_local   = arrived_addr[15:8] == 8'hFF;
  assign handshake_start = arrived_execute && !arrived_local && !clk_in_reset && handshake_state == HS_IDLE;
  assign leaving_valid   = frame_pipe[126];

  always_ff @(posedge rck or negedge rck_rst_n) begin
    if (!rck_rst_n) begin
      clk_reset_request  <= 1'b0;
      hclk_reset_request <= 1'b0;
      reply_status       <= STATUS_OK;
      reply_data         <= 32'd0;
      reply_waiting      <= 1'b0;
    end else if (arrived_execute) begin
      reply_data    <= 32'd0;
      reply_waiting <= 1'b0;
      if (arrived_local) begin
        if (arrived_addr == ADDR_RESET) begin
          reply_status <= STATUS_OK;
          reply_data   <= {30'd0, hclk_reset_request, clk_reset_request};
          if (arrived_write) begin
            clk_reset_request  <= arrived_data[0];
            hclk_reset_request <= arrived_data[1];
          end
        end else if (arrived_addr == ADDR_REVISION && !arrived_write) begin
          reply_status <= STATUS_OK;
          reply_data   <= {24'd0, revision};
        end else begin
          reply_status <= STATUS_ERROR;
        end
      end else if (clk_in_reset) begin
        reply_status <= STATUS_ERROR;
      end else if (handshake_state != HS_IDLE) begin
        // An earlier access still holds the handshake: this one is not executed.
        reply_status <= STATUS_BUSY;
      end else begin
        reply_status  <= STATUS_BUSY;
        reply_waiting <= 1'b1;
      end
    end else if (leaving_valid) begin
      // The frame goes out now. A later acknowledge still completes the
      // access in the clk domain but no longer changes the reply.
      reply_waiting <= 1'b0;
    end else if (reply_waiting && handshake_done) begin
      reply_status  <= ring_error ? STATUS_ERROR : STATUS_OK;
      reply_data    <= ring_rdata;
      reply_waiting <= 1'b0;
    end else if (reply_waiting && handshake_abort) begin
      reply_status  <= STATUS_ERROR;
      reply_waiting <= 1'b0;
    end
  end

  // LEAVING FRAME
  logic [63:0] leaving;
  logic [3:0]  leaving_cmd;
  logic [3:0]  leaving_hop;
  logic        leaving_access;
  logic [31:0] leaving_data;
  logic [63:0] leaving_reply;

  assign leaving        = {data_pipe[126:64], data_pipe[63]};
  assign leaving_cmd    = leaving[63:60];
  assign leaving_hop    = leaving[59:56];
  assign leaving_access = leaving_cmd == CMD_WRITE || leaving_cmd == CMD_READ;

  always_comb begin
    if (leaving_cmd == CMD_WRITE) leaving_data = leaving[31:0];
    else if (reply_status == STATUS_OK) leaving_data = reply_data;
    else leaving_data = 32'd0;
  end

  always_comb begin
    if (leaving_access && leaving_hop == 4'd0) leaving_reply = {CMD_RESPONSE, leaving_hop, reply_status, leaving[53:32], leaving_data};
    else if (leaving_access) leaving_reply = {leaving_cmd, leaving_hop - 4'd1, leaving[55:0]};
    else leaving_reply = leaving;
  end

  always_ff @(posedge rck or negedge rck_rst_n) begin
    if (!rck_rst_n) begin
      data_pipe  <= 128'd0;
      frame_pipe <= 128'd0;
    end else begin
      frame_pipe <= {frame_pipe[126:0], ring_in_frame};
      if (leaving_valid) data_pipe <= {leaving_reply, data_pipe[62:0], ring_in_data};
      else data_pipe <= {data_pipe[126:0], ring_in_data};
    end
  end

endmodule
