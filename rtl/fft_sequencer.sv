// Symbol job sequencer that shares the transform datapath between the transmit and receive jobs.
module fft_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,

  // SWAPS AND HALVES
  input  logic       tx_swap0,
  input  logic       tx_swap1,
  input  logic       tx_drain_half0,
  input  logic       tx_drain_half1,
  input  logic       rx_swap0,
  input  logic       rx_swap1,
  input  logic       rx_fill_half0,
  input  logic       rx_fill_half1,
  output logic       tx_work_half0,
  output logic       tx_work_half1,
  output logic       rx_work_half0,
  output logic       rx_work_half1,
  output logic       ifft_done0,
  output logic       ifft_done1,

  // UNIT HANDSHAKES
  output logic       map_start,
  input  logic       map_done,
  output logic       xt_start,
  input  logic       xt_done,
  output logic       dm_start,
  input  logic       dm_done,
  output logic       dm_abort,

  // BUFFER OWNERS
  output logic       map_owns_tx,
  output logic       xt_owns_rx,
  output logic       dm_owns_rx,

  // DATAPATH
  output logic       fft_start,
  output logic       fft_active,   // the datapath owns fft_buffer
  output logic [1:0] fft_buffer,   // 0 rx0, 1 rx1, 2 tx0, 3 tx1
  output logic       fft_inverse,
  input  logic       fft_done
);

  typedef enum logic [2:0] {TX_IDLE, TX_MAP, TX_QUEUED, TX_IFFT0, TX_IFFT1} tx_state_t;
  typedef enum logic [2:0] {RX_IDLE, RX_QUEUED, RX_FFT0, RX_FFT1, RX_XT, RX_DEMAP} rx_state_t;

  tx_state_t tx_state;
  rx_state_t rx_state;
  logic      tx_pending, rx_pending;     // both swaps of one boundary seen
  logic      tx_first;                  // the transmit job asked for the datapath first

  // PENDING JOBS
  // A job takes the two modes' swaps of one symbol boundary, in either order. Realigns move the two modes'
  // boundaries apart by whole slots, so a swap pairs with the other mode's swap only within half a symbol
  // period, and a swap that finds no partner in that time starts no job.
  localparam logic [13:0] HALF_SYMBOL = 14'd13056;

  logic tx_begin, rx_begin, rx_abort;
  logic tx_seen0, tx_seen1, rx_seen0, rx_seen1;
  logic tx_pair, rx_pair;
  logic tx_expired, rx_expired;
  logic [13:0] tx_wait, rx_wait;

  assign tx_pair    = (tx_swap0 | tx_seen0) & (tx_swap1 | tx_seen1);
  assign rx_pair    = (rx_swap0 | rx_seen0) & (rx_swap1 | rx_seen1);
  assign tx_expired = tx_wait == HALF_SYMBOL - 14'd1;
  assign rx_expired = rx_wait == HALF_SYMBOL - 14'd1;
  assign tx_begin   = run & tx_pending & (tx_state == TX_IDLE);
  assign rx_abort   = (rx_swap0 | rx_swap1) & (rx_state == RX_DEMAP);
  assign rx_begin   = run & rx_pending & (rx_state == RX_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_seen0   <= 1'b0;
      tx_seen1   <= 1'b0;
      tx_wait    <= 14'd0;
      tx_pending <= 1'b0;
    end else if (!run) begin
      tx_seen0   <= 1'b0;
      tx_seen1   <= 1'b0;
      tx_wait    <= 14'd0;
      tx_pending <= 1'b0;
    end else if (tx_pair) begin
      tx_seen0   <= 1'b0;
      tx_seen1   <= 1'b0;
      tx_wait    <= 14'd0;
      tx_pending <= 1'b1;
    end else begin
      if (tx_swap0 | tx_swap1) begin
        tx_seen0 <= tx_swap0;
        tx_seen1 <= tx_swap1;
        tx_wait  <= 14'd0;
      end else if (tx_expired) begin
        tx_seen0 <= 1'b0;
        tx_seen1 <= 1'b0;
        tx_wait  <= 14'd0;
      end else if (tx_seen0 | tx_seen1) begin
        tx_wait  <= tx_wait + 14'd1;
      end
      if (tx_begin) tx_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_seen0   <= 1'b0;
      rx_seen1   <= 1'b0;
      rx_wait    <= 14'd0;
      rx_pending <= 1'b0;
    end else if (!run) begin
      rx_seen0   <= 1'b0;
      rx_seen1   <= 1'b0;
      rx_wait    <= 14'd0;
      rx_pending <= 1'b0;
    end else if (rx_pair) begin
      rx_seen0   <= 1'b0;
      rx_seen1   <= 1'b0;
      rx_wait    <= 14'd0;
      rx_pending <= 1'b1;
    end else begin
      if (rx_swap0 | rx_swap1) begin
        rx_seen0 <= rx_swap0;
        rx_seen1 <= rx_swap1;
        rx_wait  <= 14'd0;
      end else if (rx_expired) begin
        rx_seen0 <= 1'b0;
        rx_seen1 <= 1'b0;
        rx_wait  <= 14'd0;
      end else if (rx_seen0 | rx_seen1) begin
        rx_wait  <= rx_wait + 14'd1;
      end
      if (rx_begin) rx_pending <= 1'b0;
    end
  end

  // DATAPATH ORDER
  logic tx_queued, rx_queued;
  logic tx_takes, rx_takes;

  assign tx_queued = tx_state == TX_QUEUED;
  assign rx_queued = rx_state == RX_QUEUED;
  assign tx_takes  = tx_queued & ~fft_active & (~rx_queued | tx_first);
  assign rx_takes  = rx_queued & ~fft_active & (~tx_queued | ~tx_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tx_first <= 1'b1;
    else if (tx_queued == rx_queued)
      tx_first <= tx_first | ~tx_queued;
    else if (tx_queued)
      tx_first <= 1'b1;
    else
      tx_first <= 1'b0;
  end

  // JOB STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state      <= TX_IDLE;
      rx_state      <= RX_IDLE;
      tx_work_half0 <= 1'b0;
      tx_work_half1 <= 1'b0;
      rx_work_half0 <= 1'b0;
      rx_work_half1 <= 1'b0;
      map_start     <= 1'b0;
      xt_start      <= 1'b0;
      dm_start      <= 1'b0;
      dm_abort      <= 1'b0;
      ifft_done0    <= 1'b0;
      ifft_done1    <= 1'b0;
      fft_start     <= 1'b0;
      fft_active    <= 1'b0;
      fft_buffer    <= 2'd0;
      fft_inverse   <= 1'b0;
    end else begin
      map_start  <= 1'b0;
      xt_start   <= 1'b0;
      dm_start   <= 1'b0;
      dm_abort   <= 1'b0;
      ifft_done0 <= 1'b0;
      ifft_done1 <= 1'b0;
      fft_start  <= 1'b0;

      // transmit job
      case (tx_state)
        TX_IDLE: begin
          if (tx_begin) begin
            tx_work_half0 <= ~tx_drain_half0;
            tx_work_half1 <= ~tx_drain_half1;
            map_start     <= 1'b1;
            tx_state      <= TX_MAP;
          end
        end
        TX_MAP: begin
          if (map_done)
            tx_state <= TX_QUEUED;
        end
        TX_QUEUED: begin
          if (tx_takes) begin
            fft_start   <= 1'b1;
            fft_active  <= 1'b1;
            fft_buffer  <= 2'd2;
            fft_inverse <= 1'b1;
            tx_state    <= TX_IFFT0;
          end
        end
        TX_IFFT0: begin
          if (fft_done) begin
            ifft_done0 <= 1'b1;
            fft_start  <= 1'b1;
            fft_buffer <= 2'd3;
            tx_state   <= TX_IFFT1;
          end
        end
        TX_IFFT1: begin
          if (fft_done) begin
            ifft_done1 <= 1'b1;
            fft_active <= 1'b0;
            tx_state   <= TX_IDLE;
          end
        end
        default: tx_state <= TX_IDLE;
      endcase

      // receive job
      case (rx_state)
        RX_IDLE: begin
          if (rx_begin) begin
            rx_work_half0 <= ~rx_fill_half0;
            rx_work_half1 <= ~rx_fill_half1;
            rx_state      <= RX_QUEUED;
          end
        end
        RX_QUEUED: begin
          if (rx_takes) begin
            fft_start   <= 1'b1;
            fft_active  <= 1'b1;
            fft_buffer  <= 2'd0;
            fft_inverse <= 1'b0;
            rx_state    <= RX_FFT0;
          end
        end
        RX_FFT0: begin
          if (fft_done) begin
            fft_start  <= 1'b1;
            fft_buffer <= 2'd1;
            rx_state   <= RX_FFT1;
          end
        end
        RX_FFT1: begin
          if (fft_done) begin
            fft_active <= 1'b0;
            xt_start   <= 1'b1;
            rx_state   <= RX_XT;
          end
        end
        RX_XT: begin
          if (xt_done) begin
            dm_start <= 1'b1;
            rx_state <= RX_DEMAP;
          end
        end
        RX_DEMAP: begin
          if (rx_abort) begin
            dm_abort <= 1'b1;
            rx_state <= RX_IDLE;
          end else if (dm_done) begin
            rx_state <= RX_IDLE;
          end
        end
        default: rx_state <= RX_IDLE;
      endcase
    end
  end

  assign map_owns_tx = tx_state == TX_MAP;
  assign xt_owns_rx  = rx_state == RX_XT;
  assign dm_owns_rx  = rx_state == RX_DEMAP;

endmodule
