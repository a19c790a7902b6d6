// ---------------------------------------------------------------
// xlate.sv  Translation table with round-robin lookups
// ---------------------------------------------------------------

module xlate
  import pbuf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Receive port, lookups and table writes
  input  logic                  rx_req,
  input  logic                  rx_write,
  input  logic [INDEX_BITS-1:0] rx_index,
  input  logic [11:0]           rx_offset,
  input  logic [63:0]           rx_value,
  output logic                  rx_grant,
  output logic                  rx_resp_valid,
  output logic [63:0]           rx_addr,
  output logic [1:0]            rx_status,

  // Transmit port, lookups only
  input  logic                  tx_req,
  input  logic [INDEX_BITS-1:0] tx_index,
  input  logic [11:0]           tx_offset,
  output logic                  tx_grant,
  output logic                  tx_resp_valid,
  output logic [63:0]           tx_addr,
  output logic [1:0]            tx_status
);

  // ---------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------

  // When both ask, the port that was served less recently goes first
  logic tx_served_last;

  assign rx_grant = rx_req & (~tx_req | tx_served_last);
  assign tx_grant = tx_req & (~rx_req | ~tx_served_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_served_last <= 1'b0;
    end else if (rx_grant || tx_grant) begin
      tx_served_last <= tx_grant;
    end
  end

  // ---------------------------------------------------------------
  // Table address register
  // ---------------------------------------------------------------

  logic                  a_valid;
  logic                  a_tx;
  logic                  a_write;
  logic [INDEX_BITS-1:0] a_index;
  logic [11:0]           a_offset;
  logic [63:0]           a_value;
  logic                  value_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= rx_grant | tx_grant;
    end
  end

  always_ff @(posedge clk) begin
    a_tx     <= tx_grant;
    a_write  <= rx_grant & rx_write;
    a_index  <= tx_grant ? tx_index : rx_index;
    a_offset <= tx_grant ? tx_offset : rx_offset;
  end

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (rx_grant & rx_write),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    a_value <= rx_value;
  end

  // ---------------------------------------------------------------
  // Table macros and valid bits
  // ---------------------------------------------------------------

  logic [63:0] read_low;
  logic [63:0] read_high;

  sram_256x64 u_low (
    .clk        (clk),
    .enable     (a_valid & ~a_index[8]),
    .write      (a_write),
    .address    (a_index[7:0]),
    .write_data (a_value),
    .read_data  (read_low)
  );

  sram_256x64 u_high (
    .clk        (clk),
    .enable     (a_valid & a_index[8]),
    .write      (a_write),
    .address    (a_index[7:0]),
    .write_data (a_value),
    .read_data  (read_high)
  );

  // Valid bits live in flip-flops so that a core reset clears them
  logic [ENTRIES-1:0] entry_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else if (a_valid && a_write) begin
      entry_valid[a_index] <= a_value[2];
    end
  end

  // ---------------------------------------------------------------
  // Check and address
  // ---------------------------------------------------------------

  logic        b_valid;
  logic        b_tx;
  logic        b_write;
  logic        b_high;
  logic [11:0] b_offset;
  logic        b_entry_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_tx          <= a_tx;
    b_write       <= a_write;
    b_high        <= a_index[8];
    b_offset      <= a_offset;
    b_entry_valid <= entry_valid[a_index];
  end

  // Bits 11:3 are reserved and bit 2 is served by the valid flip-flops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        allowed;
  logic [1:0]  status;

  assign entry   = b_high ? read_high : read_low;
  assign allowed = b_tx ? entry[1] : entry[0];

  always_comb begin
    if (b_write) begin
      status = LOOKUP_OK;
    end else if (!b_entry_valid) begin
      status = LOOKUP_MISS;
    end else if (!allowed) begin
      status = LOOKUP_PERM;
    end else begin
      status = LOOKUP_OK;
    end
  end

  // Bits 11:3 of an entry are reserved, so the page base plus the offset
  // is the page number above the offset, with no carry.
  logic        resp_valid_rx;
  logic        resp_valid_tx;
  logic [63:0] resp_addr;
  logic [1:0]  resp_status;
  logic        resp_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid_rx <= 1'b0;
      resp_valid_tx <= 1'b0;
    end else begin
      resp_valid_rx <= b_valid & ~b_tx;
      resp_valid_tx <= b_valid & b_tx;
    end
  end

  clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (b_valid),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_addr   <= {entry[63:12], b_offset};
    resp_status <= status;
  end

  assign rx_resp_valid = resp_valid_rx;
  assign rx_addr       = resp_addr;
  assign rx_status     = resp_status;
  assign tx_resp_valid = resp_valid_tx;
  assign tx_addr       = resp_addr;
  assign tx_status     = resp_status;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  a_one_grant: assert property (@(posedge clk) disable iff (reset)
    !(rx_grant && tx_grant));

  a_fair: assert property (@(posedge clk) disable iff (reset)
    (rx_req && tx_req && tx_served_last) |-> rx_grant);

endmodule
