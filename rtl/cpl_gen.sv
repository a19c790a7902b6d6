// ---------------------------------------------------------------
// cpl_gen.sv  Completion records for both directions
// ---------------------------------------------------------------

module cpl_gen
  import pbuf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  queue_flush,
  input  logic                  tx_desc_taken,

  input  logic                  rx_cpl_valid,
  output logic                  rx_cpl_ready,
  input  logic [TAG_BITS-1:0]   rx_cpl_tag,
  input  logic [COUNT_BITS-1:0] rx_cpl_count,
  input  logic [3:0]            rx_cpl_status,

  input  logic                  tx_cpl_valid,
  output logic                  tx_cpl_ready,
  input  logic [TAG_BITS-1:0]   tx_cpl_tag,
  input  logic [COUNT_BITS-1:0] tx_cpl_count,
  input  logic [3:0]            tx_cpl_status,

  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [63:0]           cpl_data
);

  localparam int OPEN_BITS = 8;

  // ---------------------------------------------------------------
  // Stale transmit completions
  // ---------------------------------------------------------------

  logic [OPEN_BITS-1:0] open_count;
  logic [OPEN_BITS-1:0] open_next;
  logic [OPEN_BITS-1:0] stale_count;
  logic                 stale;
  logic                 tx_done;

  // Every descriptor in the core when a queue flush begins was taken
  // from the old queue engine. Transmit completions come in descriptor
  // order, so the count of open descriptors at the flush is the number
  // of coming completions to drop, however many flushes follow.
  assign stale     = queue_flush | (stale_count != '0);
  assign tx_done   = tx_cpl_valid & tx_cpl_ready;
  assign open_next = open_count + {{(OPEN_BITS-1){1'b0}}, tx_desc_taken}
                                - {{(OPEN_BITS-1){1'b0}}, tx_done};

  always_ff @(posedge clk) begin
    if (reset) begin
      open_count  <= '0;
      stale_count <= '0;
    end else begin
      open_count <= open_next;
      if (queue_flush) begin
        stale_count <= open_next;
      end else if (tx_done) begin
        stale_count <= stale_count - {{(OPEN_BITS-1){1'b0}}, stale};
      end
    end
  end

  // ---------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------

  logic        stage_valid;
  logic        slot_free;
  logic        rx_wants;
  logic        tx_wants;
  logic        pick_tx;
  logic        pick_rx;
  logic        load;
  logic        last_tx;
  logic        stage_clk;
  logic [63:0] record;

  // Receive completions wait out a flush, so those made after it are
  // delivered. Stale transmit completions are taken and dropped.
  assign slot_free = ~stage_valid | cpl_ready;
  assign rx_wants  = rx_cpl_valid & ~queue_flush;
  assign tx_wants  = tx_cpl_valid & ~stale;
  assign pick_tx   = tx_wants & (~rx_wants | ~last_tx);
  assign pick_rx   = rx_wants & ~pick_tx;
  assign load      = slot_free & (pick_tx | pick_rx);

  assign rx_cpl_ready = slot_free & pick_rx;
  assign tx_cpl_ready = stale | (slot_free & pick_tx);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_tx <= 1'b0;
    end else if (load) begin
      last_tx <= pick_tx;
    end
  end

  // Record layout
  always_comb begin
    record        = '0;
    record[63]    = pick_tx;
    if (pick_tx) begin
      record[35:32] = tx_cpl_status;
      record[28:16] = tx_cpl_count;
      record[15:0]  = tx_cpl_tag;
    end else begin
      record[35:32] = rx_cpl_status;
      record[28:16] = rx_cpl_count;
      record[15:0]  = rx_cpl_tag;
    end
  end

  // Staging register
  always_ff @(posedge clk) begin
    if (reset || queue_flush) begin
      stage_valid <= 1'b0;
    end else if (load) begin
      stage_valid <= 1'b1;
    end else if (cpl_ready) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    cpl_data <= record;
  end

  assign cpl_valid = stage_valid;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  a_open_no_underflow: assert property (@(posedge clk) disable iff (reset)
    tx_done |-> (open_count != '0) || tx_desc_taken);

  a_open_no_overflow: assert property (@(posedge clk) disable iff (reset)
    tx_desc_taken |-> (open_count != '1) || tx_done);

  a_stale_within_open: assert property (@(posedge clk) disable iff (reset)
    stale_count <= open_count);

endmodule
