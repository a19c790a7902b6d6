// ---------------------------------------------------------------
// pbuf.sv  Packet buffer top level, instances and wires
// ---------------------------------------------------------------

module pbuf
  import pbuf_pkg::*;
(
  input  logic                  clk,
  input  logic                  qclk,
  input  logic                  rst_n,
  input  logic                  qrst_n,

  // Link receive stream
  input  logic                  lrx_valid,
  output logic                  lrx_ready,
  input  logic [BEAT_BITS-1:0]  lrx_data,
  input  logic                  lrx_sop,
  input  logic                  lrx_eop,
  input  logic [COUNT_BITS-1:0] lrx_count,

  // Link transmit stream
  output logic                  ltx_valid,
  input  logic                  ltx_ready,
  output logic [BEAT_BITS-1:0]  ltx_data,
  output logic                  ltx_sop,
  output logic                  ltx_eop,
  output logic [COUNT_BITS-1:0] ltx_count,

  // Host bus master
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [63:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  output logic [BEAT_BITS-1:0]  m_axi_wdata,
  output logic [BEAT_BYTES-1:0] m_axi_wstrb,
  output logic                  m_axi_wlast,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  input  logic [1:0]            m_axi_bresp,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [63:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [BEAT_BITS-1:0]  m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  // The read side counts beats, so the last flag is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // Queue engine
  input  logic                  qdesc_valid,
  output logic                  qdesc_ready,
  input  logic [63:0]           qdesc_data,
  output logic                  qcpl_valid,
  input  logic                  qcpl_ready,
  output logic [63:0]           qcpl_data,

  // Scan
  input  logic                  scan_en,
  // Scan chains are stitched to these ports in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  logic reset;
  logic qreset;

  reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (reset)
  );

  reset_sync u_queue_reset (
    .clk           (qclk),
    .reset_n_async (qrst_n),
    .reset         (qreset)
  );

  // The chains are stitched in the layout flow, which rewires these
  assign scan_out = '0;

  // ---------------------------------------------------------------
  // Wires between units
  // ---------------------------------------------------------------

  // Buffer ports
  logic [1:0]             phase;
  logic                   lw_en;
  logic [ROW_BITS-1:0]    lw_row;
  logic [BEAT_BITS-1:0]   lw_data;
  logic                   lr_en;
  logic [ROW_BITS-1:0]    lr_row;
  logic [BEAT_BITS-1:0]   lr_data;
  logic                   hf_en;
  logic [ROW_BITS-1:0]    hf_row;
  logic [BEAT_BITS-1:0]   hf_data;
  logic                   hr_en;
  logic [ROW_BITS-1:0]    hr_row;
  logic [BEAT_BITS-1:0]   hr_data;
  logic                   rd_issue;

  // Pages
  logic                   rx_page_valid;
  logic [PAGE_BITS-1:0]   rx_page;
  logic                   rx_page_take;
  logic                   rx_link_en;
  logic [PAGE_BITS-1:0]   rx_link_from;
  logic [PAGE_BITS-1:0]   rx_link_to;
  logic [PAGE_BITS-1:0]   rx_next_query;
  logic [PAGE_BITS-1:0]   rx_next;
  logic                   rx_free_en;
  logic [PAGE_BITS-1:0]   rx_free_page;
  logic                   tx_page_valid;
  logic [PAGE_BITS-1:0]   tx_page;
  logic                   tx_page_take;
  logic                   tx_link_en;
  logic [PAGE_BITS-1:0]   tx_link_from;
  logic [PAGE_BITS-1:0]   tx_link_to;
  logic [PAGE_BITS-1:0]   tx_next_query;
  logic [PAGE_BITS-1:0]   tx_next;
  logic                   tx_free_en;
  logic [PAGE_BITS-1:0]   tx_free_page;

  // Translation
  logic                   rx_req;
  logic                   rx_write;
  logic [INDEX_BITS-1:0]  rx_index;
  logic [11:0]            rx_offset;
  logic [63:0]            rx_value;
  logic                   rx_grant;
  logic                   rx_resp_valid;
  logic [63:0]            rx_addr;
  logic [1:0]             rx_status;
  logic                   tx_req;
  logic [INDEX_BITS-1:0]  tx_index;
  logic [11:0]            tx_offset;
  logic                   tx_grant;
  logic                   tx_resp_valid;
  logic [63:0]            tx_addr;
  logic [1:0]             tx_status;

  // Registers and acknowledgements
  logic                   rx_enable;
  logic                   tx_enable;
  logic [PAGE_BITS-1:0]   rx_page_cap;
  logic                   reg_write_en;
  logic [8:0]             reg_number;
  logic [63:0]            reg_value;
  logic                   reg_accept;
  logic                   ack_push;
  logic                   ack_full;
  logic [3:0]             ack_in_op;
  logic [8:0]             ack_in_address;
  logic [TAG_BITS-1:0]    ack_in_tag;
  logic [3:0]             ack_in_status;
  logic [63:0]            ack_in_value;
  logic                   ack_valid;
  logic [3:0]             ack_out_op;
  logic [8:0]             ack_out_address;
  logic [TAG_BITS-1:0]    ack_out_tag;
  logic [3:0]             ack_out_status;
  logic [63:0]            ack_out_value;
  logic                   ack_take;

  // Receive records between intake and write side
  logic                   pkt_push;
  logic [TAG_BITS-1:0]    pkt_tag;
  logic [COUNT_BITS-1:0]  pkt_count;
  logic [3:0]             pkt_status;
  logic                   pkt_lookup;
  logic [4:0]             pkt_shift;
  logic [7:0]             pkt_last_beat;
  logic [4:0]             pkt_end_lane;
  logic                   pkt_release;
  logic                   resp_lookup;
  logic [2:0]             resp_seq;
  logic                   wr_first;
  logic                   wr_last;
  logic [2:0]             wr_seq;
  logic [PAGE_BITS-1:0]   wr_page;
  logic [1:0]             wr_slot;
  logic                   end_valid;
  logic [5:0]             end_seq;
  logic                   end_length_error;
  logic                   open_valid;
  logic [5:0]             open_seq;

  // Transmit fetches and stored packets
  logic                   fetch_push;
  logic                   fetch_ready;
  logic [63:0]            fetch_addr;
  logic [7:0]             fetch_len;
  logic [COUNT_BITS-1:0]  fetch_count;
  logic [TAG_BITS-1:0]    fetch_tag;
  logic [3:0]             fetch_status;
  logic                   fill_page_push;
  logic                   fill_page_ready;
  logic [PAGE_BITS-1:0]   fill_page;
  logic                   stored_push;
  logic                   stored_ready;
  logic [TAG_BITS-1:0]    stored_tag;
  logic [COUNT_BITS-1:0]  stored_count;
  logic [3:0]             stored_status;
  logic [1:0]             stored_start;
  logic [PAGE_BITS-1:0]   stored_page;
  logic                   readout_done;

  // Descriptors and completions
  logic                   desc_valid;
  logic                   desc_ready;
  logic [63:0]            desc_data;
  logic                   desc_flush;
  logic                   cpl_holding;
  logic                   tx_desc_taken;
  logic                   rx_cpl_valid;
  logic                   rx_cpl_ready;
  logic [TAG_BITS-1:0]    rx_cpl_tag;
  logic [COUNT_BITS-1:0]  rx_cpl_count;
  logic [3:0]             rx_cpl_status;
  logic                   tx_cpl_valid;
  logic                   tx_cpl_ready;
  logic [TAG_BITS-1:0]    tx_cpl_tag;
  logic [COUNT_BITS-1:0]  tx_cpl_count;
  logic [3:0]             tx_cpl_status;
  logic                   cpl_valid;
  logic                   cpl_ready;
  logic [63:0]            cpl_data;

  // ---------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------

  buf_banks u_buf_banks (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .phase   (phase),
    .lw_en   (lw_en),
    .lw_row  (lw_row),
    .lw_data (lw_data),
    .lr_en   (lr_en),
    .lr_row  (lr_row),
    .lr_data (lr_data),
    .hf_en   (hf_en),
    .hf_row  (hf_row),
    .hf_data (hf_data),
    .hr_en   (hr_en),
    .hr_row  (hr_row),
    .hr_data (hr_data)
  );

  page_alloc u_page_alloc (
    .clk           (clk),
    .reset         (reset),
    .rx_page_cap   (rx_page_cap),
    .rx_page_valid (rx_page_valid),
    .rx_page       (rx_page),
    .rx_page_take  (rx_page_take),
    .rx_link_en    (rx_link_en),
    .rx_link_from  (rx_link_from),
    .rx_link_to    (rx_link_to),
    .rx_next_query (rx_next_query),
    .rx_next       (rx_next),
    .rx_free_en    (rx_free_en),
    .rx_free_page  (rx_free_page),
    .tx_page_valid (tx_page_valid),
    .tx_page       (tx_page),
    .tx_page_take  (tx_page_take),
    .tx_link_en    (tx_link_en),
    .tx_link_from  (tx_link_from),
    .tx_link_to    (tx_link_to),
    .tx_next_query (tx_next_query),
    .tx_next       (tx_next),
    .tx_free_en    (tx_free_en),
    .tx_free_page  (tx_free_page)
  );

  // ---------------------------------------------------------------
  // Translation and registers
  // ---------------------------------------------------------------

  xlate u_xlate (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .rx_req        (rx_req),
    .rx_write      (rx_write),
    .rx_index      (rx_index),
    .rx_offset     (rx_offset),
    .rx_value      (rx_value),
    .rx_grant      (rx_grant),
    .rx_resp_valid (rx_resp_valid),
    .rx_addr       (rx_addr),
    .rx_status     (rx_status),
    .tx_req        (tx_req),
    .tx_index      (tx_index),
    .tx_offset     (tx_offset),
    .tx_grant      (tx_grant),
    .tx_resp_valid (tx_resp_valid),
    .tx_addr       (tx_addr),
    .tx_status     (tx_status)
  );

  cfg_regs u_cfg_regs (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .reg_write_en    (reg_write_en),
    .reg_number      (reg_number),
    .reg_value       (reg_value),
    .reg_accept      (reg_accept),
    .rx_enable       (rx_enable),
    .tx_enable       (tx_enable),
    .rx_page_cap     (rx_page_cap),
    .ack_push        (ack_push),
    .ack_full        (ack_full),
    .ack_in_op       (ack_in_op),
    .ack_in_address  (ack_in_address),
    .ack_in_tag      (ack_in_tag),
    .ack_in_status   (ack_in_status),
    .ack_in_value    (ack_in_value),
    .ack_valid       (ack_valid),
    .ack_out_op      (ack_out_op),
    .ack_out_address (ack_out_address),
    .ack_out_tag     (ack_out_tag),
    .ack_out_status  (ack_out_status),
    .ack_out_value   (ack_out_value),
    .ack_take        (ack_take)
  );

  // ---------------------------------------------------------------
  // Receive direction
  // ---------------------------------------------------------------

  rx_dma u_rx_dma (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lrx_valid        (lrx_valid),
    .lrx_ready        (lrx_ready),
    .lrx_data         (lrx_data),
    .lrx_sop          (lrx_sop),
    .lrx_eop          (lrx_eop),
    .lrx_count        (lrx_count),
    .phase            (phase),
    .lw_en            (lw_en),
    .lw_row           (lw_row),
    .lw_data          (lw_data),
    .rx_page_valid    (rx_page_valid),
    .rx_page          (rx_page),
    .rx_page_take     (rx_page_take),
    .rx_link_en       (rx_link_en),
    .rx_link_from     (rx_link_from),
    .rx_link_to       (rx_link_to),
    .rx_req           (rx_req),
    .rx_write         (rx_write),
    .rx_index         (rx_index),
    .rx_offset        (rx_offset),
    .rx_value         (rx_value),
    .rx_grant         (rx_grant),
    .rx_enable        (rx_enable),
    .reg_write_en     (reg_write_en),
    .reg_number       (reg_number),
    .reg_value        (reg_value),
    .reg_accept       (reg_accept),
    .ack_push         (ack_push),
    .ack_full         (ack_full),
    .ack_in_op        (ack_in_op),
    .ack_in_address   (ack_in_address),
    .ack_in_tag       (ack_in_tag),
    .ack_in_status    (ack_in_status),
    .ack_in_value     (ack_in_value),
    .pkt_push         (pkt_push),
    .pkt_tag          (pkt_tag),
    .pkt_count        (pkt_count),
    .pkt_status       (pkt_status),
    .pkt_lookup       (pkt_lookup),
    .pkt_shift        (pkt_shift),
    .pkt_last_beat    (pkt_last_beat),
    .pkt_end_lane     (pkt_end_lane),
    .pkt_release      (pkt_release),
    .resp_lookup      (resp_lookup),
    .resp_seq         (resp_seq),
    .rd_issue         (rd_issue),
    .wr_first         (wr_first),
    .wr_last          (wr_last),
    .wr_seq           (wr_seq),
    .wr_page          (wr_page),
    .wr_slot          (wr_slot),
    .end_valid        (end_valid),
    .end_seq          (end_seq),
    .end_length_error (end_length_error),
    .open_valid       (open_valid),
    .open_seq         (open_seq)
  );

  axi_wr u_axi_wr (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bresp      (m_axi_bresp),
    .phase            (phase),
    .hr_en            (hr_en),
    .hr_row           (hr_row),
    .hr_data          (hr_data),
    .rd_issue         (rd_issue),
    .rx_next_query    (rx_next_query),
    .rx_next          (rx_next),
    .rx_free_en       (rx_free_en),
    .rx_free_page     (rx_free_page),
    .rx_resp_valid    (rx_resp_valid),
    .rx_addr          (rx_addr),
    .rx_status        (rx_status),
    .pkt_push         (pkt_push),
    .pkt_tag          (pkt_tag),
    .pkt_count        (pkt_count),
    .pkt_status       (pkt_status),
    .pkt_lookup       (pkt_lookup),
    .pkt_shift        (pkt_shift),
    .pkt_last_beat    (pkt_last_beat),
    .pkt_end_lane     (pkt_end_lane),
    .pkt_release      (pkt_release),
    .resp_lookup      (resp_lookup),
    .resp_seq         (resp_seq),
    .lw_en            (lw_en),
    .wr_first         (wr_first),
    .wr_last          (wr_last),
    .wr_seq           (wr_seq),
    .wr_page          (wr_page),
    .wr_slot          (wr_slot),
    .end_valid        (end_valid),
    .end_seq          (end_seq),
    .end_length_error (end_length_error),
    .open_valid       (open_valid),
    .open_seq         (open_seq),
    .rx_cpl_valid     (rx_cpl_valid),
    .rx_cpl_ready     (rx_cpl_ready),
    .rx_cpl_tag       (rx_cpl_tag),
    .rx_cpl_count     (rx_cpl_count),
    .rx_cpl_status    (rx_cpl_status)
  );

  // ---------------------------------------------------------------
  // Transmit direction
  // ---------------------------------------------------------------

  tx_dma u_tx_dma (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .tx_desc_taken   (tx_desc_taken),
    .tx_enable       (tx_enable),
    .tx_req          (tx_req),
    .tx_index        (tx_index),
    .tx_offset       (tx_offset),
    .tx_grant        (tx_grant),
    .tx_resp_valid   (tx_resp_valid),
    .tx_addr         (tx_addr),
    .tx_status       (tx_status),
    .tx_page_valid   (tx_page_valid),
    .tx_page         (tx_page),
    .tx_page_take    (tx_page_take),
    .tx_link_en      (tx_link_en),
    .tx_link_from    (tx_link_from),
    .tx_link_to      (tx_link_to),
    .tx_next_query   (tx_next_query),
    .tx_next         (tx_next),
    .tx_free_en      (tx_free_en),
    .tx_free_page    (tx_free_page),
    .fetch_push      (fetch_push),
    .fetch_ready     (fetch_ready),
    .fetch_addr      (fetch_addr),
    .fetch_len       (fetch_len),
    .fetch_count     (fetch_count),
    .fetch_tag       (fetch_tag),
    .fetch_status    (fetch_status),
    .fill_page_push  (fill_page_push),
    .fill_page_ready (fill_page_ready),
    .fill_page       (fill_page),
    .stored_push     (stored_push),
    .stored_ready    (stored_ready),
    .stored_tag      (stored_tag),
    .stored_count    (stored_count),
    .stored_status   (stored_status),
    .stored_start    (stored_start),
    .stored_page     (stored_page),
    .readout_done    (readout_done),
    .phase           (phase),
    .lr_en           (lr_en),
    .lr_row          (lr_row),
    .lr_data         (lr_data),
    .ack_valid       (ack_valid),
    .ack_out_op      (ack_out_op),
    .ack_out_address (ack_out_address),
    .ack_out_tag     (ack_out_tag),
    .ack_out_status  (ack_out_status),
    .ack_out_value   (ack_out_value),
    .ack_take        (ack_take),
    .tx_cpl_valid    (tx_cpl_valid),
    .tx_cpl_ready    (tx_cpl_ready),
    .tx_cpl_tag      (tx_cpl_tag),
    .tx_cpl_count    (tx_cpl_count),
    .tx_cpl_status   (tx_cpl_status),
    .ltx_valid       (ltx_valid),
    .ltx_ready       (ltx_ready),
    .ltx_data        (ltx_data),
    .ltx_sop         (ltx_sop),
    .ltx_eop         (ltx_eop),
    .ltx_count       (ltx_count)
  );

  axi_rd u_axi_rd (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fetch_push      (fetch_push),
    .fetch_ready     (fetch_ready),
    .fetch_addr      (fetch_addr),
    .fetch_len       (fetch_len),
    .fetch_count     (fetch_count),
    .fetch_tag       (fetch_tag),
    .fetch_status    (fetch_status),
    .fill_page_push  (fill_page_push),
    .fill_page_ready (fill_page_ready),
    .fill_page       (fill_page),
    .stored_push     (stored_push),
    .stored_ready    (stored_ready),
    .stored_tag      (stored_tag),
    .stored_count    (stored_count),
    .stored_status   (stored_status),
    .stored_start    (stored_start),
    .stored_page     (stored_page),
    .readout_done    (readout_done),
    .phase           (phase),
    .hf_en           (hf_en),
    .hf_row          (hf_row),
    .hf_data         (hf_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp)
  );

  // ---------------------------------------------------------------
  // Completions and queues between the clocks
  // ---------------------------------------------------------------

  cpl_gen u_cpl_gen (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .queue_flush   (desc_flush),
    .tx_desc_taken (tx_desc_taken),
    .rx_cpl_valid  (rx_cpl_valid),
    .rx_cpl_ready  (rx_cpl_ready),
    .rx_cpl_tag    (rx_cpl_tag),
    .rx_cpl_count  (rx_cpl_count),
    .rx_cpl_status (rx_cpl_status),
    .tx_cpl_valid  (tx_cpl_valid),
    .tx_cpl_ready  (tx_cpl_ready),
    .tx_cpl_tag    (tx_cpl_tag),
    .tx_cpl_count  (tx_cpl_count),
    .tx_cpl_status (tx_cpl_status),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data)
  );

  // Descriptors, queue engine side on qclk and core side on clk. The queue
  // stays closed while the completion queue still holds an offered word.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_queue #(
    .HOLD_OFFER (1'b0)
  ) u_desc_queue (
    .scan_en       (scan_en),
    .write_clk     (qclk),
    .write_reset   (qreset),
    .read_reset_n  (rst_n),
    .write_hold    (cpl_holding),
    .write_valid   (qdesc_valid),
    .write_ready   (qdesc_ready),
    .write_data    (qdesc_data),
    .read_clk      (clk),
    .read_reset    (reset),
    .write_reset_n (qrst_n),
    .read_valid    (desc_valid),
    .read_ready    (desc_ready),
    .read_data     (desc_data),
    .read_flush    (desc_flush),
    .read_holding  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Completions, core side on clk and queue engine side on qclk. A
  // completion already offered stays through a core reset alone. The
  // core learns of a flush from the descriptor queue alone.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_queue #(
    .HOLD_OFFER (1'b1)
  ) u_cpl_queue (
    .scan_en       (scan_en),
    .write_clk     (clk),
    .write_reset   (reset),
    .read_reset_n  (qrst_n),
    .write_hold    (1'b0),
    .write_valid   (cpl_valid),
    .write_ready   (cpl_ready),
    .write_data    (cpl_data),
    .read_clk      (qclk),
    .read_reset    (qreset),
    .write_reset_n (rst_n),
    .read_valid    (qcpl_valid),
    .read_ready    (qcpl_ready),
    .read_data     (qcpl_data),
    .read_flush    (),
    .read_holding  (cpl_holding)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
