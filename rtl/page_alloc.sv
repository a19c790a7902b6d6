// ---------------------------------------------------------------
// page_alloc.sv  Free page list, page chains and direction caps
// ---------------------------------------------------------------

module page_alloc
  import pbuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic [PAGE_BITS-1:0] rx_page_cap,

  // Receive direction
  output logic                 rx_page_valid,
  output logic [PAGE_BITS-1:0] rx_page,
  input  logic                 rx_page_take,
  input  logic                 rx_link_en,
  input  logic [PAGE_BITS-1:0] rx_link_from,
  input  logic [PAGE_BITS-1:0] rx_link_to,
  input  logic [PAGE_BITS-1:0] rx_next_query,
  output logic [PAGE_BITS-1:0] rx_next,
  input  logic                 rx_free_en,
  input  logic [PAGE_BITS-1:0] rx_free_page,

  // Transmit direction
  output logic                 tx_page_valid,
  output logic [PAGE_BITS-1:0] tx_page,
  input  logic                 tx_page_take,
  input  logic                 tx_link_en,
  input  logic [PAGE_BITS-1:0] tx_link_from,
  input  logic [PAGE_BITS-1:0] tx_link_to,
  input  logic [PAGE_BITS-1:0] tx_next_query,
  output logic [PAGE_BITS-1:0] tx_next,
  input  logic                 tx_free_en,
  input  logic [PAGE_BITS-1:0] tx_free_page
);

  localparam int COUNT_WIDTH = PAGE_BITS + 1;

  // ---------------------------------------------------------------
  // Free list
  // ---------------------------------------------------------------

  logic [PAGE_BITS-1:0]   free_list [PAGES];
  logic [PAGE_BITS-1:0]   head;
  logic [PAGE_BITS-1:0]   tail;
  logic [COUNT_WIDTH-1:0] free_count;

  // ---------------------------------------------------------------
  // Offers and caps
  // ---------------------------------------------------------------

  // Each direction keeps a spare page behind its offer, so that a take
  // only shifts the spare forward and a new page can be taken in the very
  // next cycle. Offer and spare both count as held.
  logic [COUNT_WIDTH-1:0] rx_held;
  logic [COUNT_WIDTH-1:0] tx_held;
  logic [COUNT_WIDTH-1:0] rx_kept;
  logic [COUNT_WIDTH-1:0] tx_kept;
  logic [COUNT_WIDTH-1:0] rx_cap;
  logic [COUNT_WIDTH-1:0] tx_cap;
  logic                   rx_spare_valid;
  logic                   tx_spare_valid;
  logic [PAGE_BITS-1:0]   rx_spare;
  logic [PAGE_BITS-1:0]   tx_spare;
  logic                   rx_want;
  logic                   tx_want;
  logic                   rx_pop;
  logic                   tx_pop;
  logic [PAGE_BITS-1:0]   rx_fetched;
  logic [PAGE_BITS-1:0]   tx_fetched;

  // The caps are registered here, so a register write takes a cycle longer
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_cap <= COUNT_WIDTH'(RX_PAGE_CAP_RESET);
      tx_cap <= COUNT_WIDTH'(PAGES) - COUNT_WIDTH'(RX_PAGE_CAP_RESET);
    end else begin
      rx_cap <= COUNT_WIDTH'(rx_page_cap);
      tx_cap <= COUNT_WIDTH'(PAGES) - COUNT_WIDTH'(rx_page_cap);
    end
  end

  assign rx_kept = rx_held - COUNT_WIDTH'(rx_free_en);
  assign tx_kept = tx_held - COUNT_WIDTH'(tx_free_en);

  // A page freed in this cycle counts against the cap until the next one
  assign rx_want = ~rx_spare_valid & (rx_held < rx_cap);
  assign tx_want = ~tx_spare_valid & (tx_held < tx_cap);

  // Receive is served first when one page is left
  assign rx_pop = rx_want & (free_count != '0);
  assign tx_pop = tx_want & (free_count > COUNT_WIDTH'(rx_pop));

  assign rx_fetched = free_list[head];
  assign tx_fetched = free_list[head + PAGE_BITS'(rx_pop)];

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_page_valid  <= 1'b0;
      tx_page_valid  <= 1'b0;
      rx_spare_valid <= 1'b0;
      tx_spare_valid <= 1'b0;
      rx_held        <= '0;
      tx_held        <= '0;
    end else begin
      rx_held <= rx_kept + COUNT_WIDTH'(rx_pop);
      tx_held <= tx_kept + COUNT_WIDTH'(tx_pop);

      if (rx_page_take) begin
        rx_page_valid  <= rx_spare_valid | rx_pop;
        rx_spare_valid <= 1'b0;
      end else if (!rx_page_valid) begin
        rx_page_valid  <= rx_pop;
      end else if (rx_pop) begin
        rx_spare_valid <= 1'b1;
      end

      if (tx_page_take) begin
        tx_page_valid  <= tx_spare_valid | tx_pop;
        tx_spare_valid <= 1'b0;
      end else if (!tx_page_valid) begin
        tx_page_valid  <= tx_pop;
      end else if (tx_pop) begin
        tx_spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_page_take) begin
      rx_page <= rx_spare_valid ? rx_spare : rx_fetched;
    end else if (!rx_page_valid) begin
      rx_page <= rx_fetched;
    end
    if (rx_pop) begin
      rx_spare <= rx_fetched;
    end

    if (tx_page_take) begin
      tx_page <= tx_spare_valid ? tx_spare : tx_fetched;
    end else if (!tx_page_valid) begin
      tx_page <= tx_fetched;
    end
    if (tx_pop) begin
      tx_spare <= tx_fetched;
    end
  end

  // ---------------------------------------------------------------
  // Free list pointers and returns
  // ---------------------------------------------------------------

  logic [PAGE_BITS-1:0] tx_free_slot;

  assign tx_free_slot = tail + PAGE_BITS'(rx_free_en);

  always_ff @(posedge clk) begin
    if (reset) begin
      head       <= '0;
      tail       <= '0;
      free_count <= COUNT_WIDTH'(PAGES);
    end else begin
      head       <= head + PAGE_BITS'(rx_pop) + PAGE_BITS'(tx_pop);
      tail       <= tail + PAGE_BITS'(rx_free_en) + PAGE_BITS'(tx_free_en);
      free_count <= free_count + COUNT_WIDTH'(rx_free_en) + COUNT_WIDTH'(tx_free_en)
                  - COUNT_WIDTH'(rx_pop) - COUNT_WIDTH'(tx_pop);
    end
  end

  for (genvar i = 0; i < PAGES; i++) begin : g_free
    always_ff @(posedge clk) begin
      if (reset) begin
        free_list[i] <= PAGE_BITS'(i);
      end else if (rx_free_en && (tail == PAGE_BITS'(i))) begin
        free_list[i] <= rx_free_page;
      end else if (tx_free_en && (tx_free_slot == PAGE_BITS'(i))) begin
        free_list[i] <= tx_free_page;
      end
    end
  end

  // ---------------------------------------------------------------
  // Page chains
  // ---------------------------------------------------------------

  // Links are registered on their way into the table, which keeps the
  // writers' late enables off the table decode. A query sees a link still
  // in the register, so the table behaves as written at the next edge.
  logic [PAGE_BITS-1:0] next_page [PAGES];
  logic                 rx_link_pending;
  logic [PAGE_BITS-1:0] rx_link_from_q;
  logic [PAGE_BITS-1:0] rx_link_to_q;
  logic                 tx_link_pending;
  logic [PAGE_BITS-1:0] tx_link_from_q;
  logic [PAGE_BITS-1:0] tx_link_to_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_link_pending <= 1'b0;
      tx_link_pending <= 1'b0;
    end else begin
      rx_link_pending <= rx_link_en;
      tx_link_pending <= tx_link_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_link_en) begin
      rx_link_from_q <= rx_link_from;
      rx_link_to_q   <= rx_link_to;
    end
    if (tx_link_en) begin
      tx_link_from_q <= tx_link_from;
      tx_link_to_q   <= tx_link_to;
    end
  end

  for (genvar i = 0; i < PAGES; i++) begin : g_chain
    always_ff @(posedge clk) begin
      if (rx_link_pending && (rx_link_from_q == PAGE_BITS'(i))) begin
        next_page[i] <= rx_link_to_q;
      end else if (tx_link_pending && (tx_link_from_q == PAGE_BITS'(i))) begin
        next_page[i] <= tx_link_to_q;
      end
    end
  end

  always_comb begin
    rx_next = next_page[rx_next_query];
    if (tx_link_pending && (tx_link_from_q == rx_next_query)) begin
      rx_next = tx_link_to_q;
    end
    if (rx_link_pending && (rx_link_from_q == rx_next_query)) begin
      rx_next = rx_link_to_q;
    end
  end

  always_comb begin
    tx_next = next_page[tx_next_query];
    if (rx_link_pending && (rx_link_from_q == tx_next_query)) begin
      tx_next = rx_link_to_q;
    end
    if (tx_link_pending && (tx_link_from_q == tx_next_query)) begin
      tx_next = tx_link_to_q;
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  // Every page is in the free list or held by one direction
  a_pages_conserved: assert property (@(posedge clk) disable iff (reset)
    (free_count + rx_held + tx_held) == COUNT_WIDTH'(PAGES));

  a_no_push_at_full: assert property (@(posedge clk) disable iff (reset)
    (rx_free_en || tx_free_en) |-> (free_count + COUNT_WIDTH'(rx_free_en) + COUNT_WIDTH'(tx_free_en)
                                    - COUNT_WIDTH'(rx_pop) - COUNT_WIDTH'(tx_pop)) <= COUNT_WIDTH'(PAGES));

  a_rx_free_held: assert property (@(posedge clk) disable iff (reset)
    rx_free_en |-> (rx_held != '0));

  a_tx_free_held: assert property (@(posedge clk) disable iff (reset)
    tx_free_en |-> (tx_held != '0));

  a_rx_take_offered: assert property (@(posedge clk) disable iff (reset)
    rx_page_take |-> rx_page_valid);

  a_tx_take_offered: assert property (@(posedge clk) disable iff (reset)
    tx_page_take |-> tx_page_valid);

endmodule
