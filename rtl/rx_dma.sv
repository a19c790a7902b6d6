// ---------------------------------------------------------------
// rx_dma.sv  Receive intake, header decode and link writes
// ---------------------------------------------------------------

module rx_dma
  import pbuf_pkg::*;
#(
  parameter int PACKETS  = 8,
  parameter int SEQ_BITS = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Link receive stream
  input  logic                  lrx_valid,
  output logic                  lrx_ready,
  input  logic [BEAT_BITS-1:0]  lrx_data,
  input  logic                  lrx_sop,
  input  logic                  lrx_eop,
  input  logic [COUNT_BITS-1:0] lrx_count,

  // Buffer link-write port
  input  logic [1:0]            phase,
  output logic                  lw_en,
  output logic [ROW_BITS-1:0]   lw_row,
  output logic [BEAT_BITS-1:0]  lw_data,

  // Pages
  input  logic                  rx_page_valid,
  input  logic [PAGE_BITS-1:0]  rx_page,
  output logic                  rx_page_take,
  output logic                  rx_link_en,
  output logic [PAGE_BITS-1:0]  rx_link_from,
  output logic [PAGE_BITS-1:0]  rx_link_to,

  // Translation, receive port
  output logic                  rx_req,
  output logic                  rx_write,
  output logic [INDEX_BITS-1:0] rx_index,
  output logic [11:0]           rx_offset,
  output logic [63:0]           rx_value,
  input  logic                  rx_grant,

  // Registers and acknowledgements
  input  logic                  rx_enable,
  output logic                  reg_write_en,
  output logic [8:0]            reg_number,
  output logic [63:0]           reg_value,
  input  logic                  reg_accept,
  output logic                  ack_push,
  input  logic                  ack_full,
  output logic [3:0]            ack_in_op,
  output logic [8:0]            ack_in_address,
  output logic [TAG_BITS-1:0]   ack_in_tag,
  output logic [3:0]            ack_in_status,
  output logic [63:0]           ack_in_value,

  // Packet records for the write side
  output logic                  pkt_push,
  output logic [TAG_BITS-1:0]   pkt_tag,
  output logic [COUNT_BITS-1:0] pkt_count,
  output logic [3:0]            pkt_status,
  output logic                  pkt_lookup,
  output logic [4:0]            pkt_shift,
  output logic [7:0]            pkt_last_beat,
  output logic [4:0]            pkt_end_lane,
  input  logic                  pkt_release,

  output logic                  resp_lookup,
  output logic [2:0]            resp_seq,

  // Link-write progress for the read-out
  input  logic                  rd_issue,
  output logic                  wr_first,
  output logic                  wr_last,
  output logic [2:0]            wr_seq,
  output logic [PAGE_BITS-1:0]  wr_page,
  output logic [1:0]            wr_slot,
  output logic                  end_valid,
  output logic [SEQ_BITS-1:0]   end_seq,
  output logic                  end_length_error,
  output logic                  open_valid,
  output logic [SEQ_BITS-1:0]   open_seq
);

  localparam int FIFO_DEPTH   = 7;
  localparam int HEADER_DEPTH = 2;
  localparam int LOOKUP_DEPTH = 2;
  localparam int PTR_BITS     = 3;
  localparam int SLOT_BITS    = 10;

  // ---------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------

  logic                  ready_q;
  logic                  in_valid_raw;
  logic                  in_taken;
  logic                  in_valid;
  logic [BEAT_BITS-1:0]  in_data;
  logic                  in_sop;
  logic                  in_eop;
  logic [COUNT_BITS-1:0] in_count;
  logic                  expect_sop;
  logic                  in_start;
  logic                  in_config;

  assign lrx_ready = ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_raw <= 1'b0;
      in_taken     <= 1'b0;
    end else begin
      in_valid_raw <= lrx_valid;
      in_taken     <= lrx_ready;
    end
  end

  // Port inputs go straight to flip-flops on the free-running clock
  always_ff @(posedge clk) begin
    in_data  <= lrx_data;
    in_sop   <= lrx_sop;
    in_eop   <= lrx_eop;
    in_count <= lrx_count;
  end

  assign in_valid = in_valid_raw & in_taken;

  // A sop counts only on the first beat after an end beat
  assign in_start  = in_valid & expect_sop & in_sop;
  assign in_config = in_start & (in_data[3:0] == TYPE_CONFIG);

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_sop <= 1'b1;
    end else if (in_valid) begin
      if (expect_sop) begin
        expect_sop <= in_sop ? in_eop : 1'b1;
      end else begin
        expect_sop <= in_eop;
      end
    end
  end

  // ---------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------

  logic [BEAT_BITS-1:0] fifo_data   [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_eop;
  logic [FIFO_DEPTH-1:0] fifo_start;
  logic [FIFO_DEPTH-1:0] fifo_config;
  logic [PTR_BITS-1:0]  fifo_wr;
  logic [PTR_BITS-1:0]  fifo_rd;
  logic [PTR_BITS-1:0]  fifo_count;
  logic [PTR_BITS-1:0]  fifo_count_next;
  logic                 fifo_push;
  logic                 fifo_pop;

  logic                 head_from_fifo;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic                 head_eop;
  logic                 head_start;
  logic                 head_config;
  logic                 pop;

  assign head_from_fifo = (fifo_count != '0);
  assign head_valid     = head_from_fifo | in_valid;
  assign head_data      = head_from_fifo ? fifo_data[fifo_rd]   : in_data;
  assign head_eop       = head_from_fifo ? fifo_eop[fifo_rd]    : in_eop;
  assign head_start     = head_from_fifo ? fifo_start[fifo_rd]  : in_start;
  assign head_config    = head_from_fifo ? fifo_config[fifo_rd] : in_config;

  // The input register feeds the writer directly while the queue is empty
  assign fifo_push = in_valid & (head_from_fifo | ~pop);
  assign fifo_pop  = pop & head_from_fifo;

  assign fifo_count_next = fifo_count + PTR_BITS'(fifo_push) - PTR_BITS'(fifo_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= (fifo_wr == PTR_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_wr + 1'b1;
      end
      if (fifo_pop) begin
        fifo_rd <= (fifo_rd == PTR_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_rd + 1'b1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic entry_clk;
    logic entry_load;

    assign entry_load = fifo_push & (fifo_wr == PTR_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [BEAT_BITS-1:0] data_q;
    logic                 eop_q;
    logic                 start_q;
    logic                 config_q;

    always_ff @(posedge entry_clk) begin
      data_q   <= in_data;
      eop_q    <= in_eop;
      start_q  <= in_start;
      config_q <= in_config;
    end

    assign fifo_data[i]   = data_q;
    assign fifo_eop[i]    = eop_q;
    assign fifo_start[i]  = start_q;
    assign fifo_config[i] = config_q;
  end

  // ---------------------------------------------------------------
  // Header queue
  // ---------------------------------------------------------------

  // A header that cannot be decoded in its first cycle waits here, and
  // lrx_ready stays low until the queue is empty again.
  logic [127:0]            hq_data  [HEADER_DEPTH];
  logic [COUNT_BITS-1:0]   hq_count_field [HEADER_DEPTH];
  logic [HEADER_DEPTH-1:0] hq_eop;
  logic                    hq_wr;
  logic                    hq_rd;
  logic [1:0]              hq_count;
  logic [1:0]              hq_count_next;
  logic                    hq_push;
  logic                    hq_pop;

  logic                    src_from_hq;
  logic                    src_valid;
  // Reserved header bits are carried but not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]            src_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COUNT_BITS-1:0]   src_count;
  logic                    src_eop;

  assign src_from_hq = (hq_count != 2'd0);
  assign src_valid   = src_from_hq | in_start;
  assign src_data    = src_from_hq ? hq_data[hq_rd]        : in_data[127:0];
  assign src_count   = src_from_hq ? hq_count_field[hq_rd] : in_count;
  assign src_eop     = src_from_hq ? hq_eop[hq_rd]         : in_eop;

  logic decode;

  assign hq_push = in_start & (src_from_hq | ~decode);
  assign hq_pop  = decode & src_from_hq;

  assign hq_count_next = hq_count + 2'(hq_push) - 2'(hq_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      hq_wr    <= 1'b0;
      hq_rd    <= 1'b0;
      hq_count <= 2'd0;
    end else begin
      if (hq_push) begin
        hq_wr <= ~hq_wr;
      end
      if (hq_pop) begin
        hq_rd <= ~hq_rd;
      end
      hq_count <= hq_count_next;
    end
  end

  for (genvar i = 0; i < HEADER_DEPTH; i++) begin : g_header
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hq_push & (hq_wr == 1'(i))),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0]          data_q;
    logic [COUNT_BITS-1:0] count_q;
    logic                  eop_q;

    always_ff @(posedge entry_clk) begin
      data_q  <= in_data[127:0];
      count_q <= in_count;
      eop_q   <= in_eop;
    end

    assign hq_data[i]        = data_q;
    assign hq_count_field[i] = count_q;
    assign hq_eop[i]         = eop_q;
  end

  // Ready for the next cycle, counting the beat in the input register and
  // the one that may still arrive, and no pop, which keeps the writer's
  // decision off this path
  logic ready_next;

  assign ready_next = ((4'(fifo_count) + 4'(in_valid) + 4'(ready_q)) < 4'(FIFO_DEPTH))
                    & (hq_count_next == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ---------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------

  logic [3:0]            src_type;
  logic [3:0]            src_op;
  logic [8:0]            src_address;
  logic [INDEX_BITS-1:0] src_index;
  logic [11:0]           src_offset;
  logic [TAG_BITS-1:0]   src_tag;
  logic [63:0]           src_value;
  logic                  src_is_data;
  logic                  src_is_config;
  logic                  config_form_ok;
  logic                  needs_slot;

  assign src_type    = src_data[3:0];
  assign src_op      = src_data[7:4];
  assign src_address = src_data[16:8];
  assign src_index   = src_data[12:4];
  assign src_offset  = src_data[27:16];
  assign src_tag     = src_data[47:32];
  assign src_value   = src_data[127:64];

  assign src_is_data    = (src_type == TYPE_DATA);
  assign src_is_config  = (src_type == TYPE_CONFIG);
  assign config_form_ok = (src_count == COUNT_BITS'(BEAT_BYTES)) & src_eop;
  assign needs_slot     = src_is_data | (src_is_config & config_form_ok & (src_op == OP_TABLE));

  // Header checks, the first failure decides
  logic [3:0]            header_status;
  logic [COUNT_BITS:0]   end_offset;
  logic [COUNT_BITS:0]   last_byte;
  logic [7:0]            data_beats;

  assign end_offset  = (COUNT_BITS+1)'(src_offset) + (COUNT_BITS+1)'(src_count);
  assign last_byte   = (COUNT_BITS+1)'(src_offset[4:0]) + (COUNT_BITS+1)'(src_count) - (COUNT_BITS+1)'(1);
  assign data_beats  = 8'((src_count + COUNT_BITS'(31)) >> 5);

  always_comb begin
    if (!src_is_data) begin
      header_status = STATUS_TYPE;
    end else if (!rx_enable) begin
      header_status = STATUS_OFF;
    end else if ((src_count < COUNT_BITS'(128)) || (src_count > COUNT_BITS'(4096))) begin
      header_status = STATUS_COUNT;
    end else if (end_offset > (COUNT_BITS+1)'(4096)) begin
      header_status = STATUS_CROSS;
    end else begin
      header_status = STATUS_OK;
    end
  end

  // ---------------------------------------------------------------
  // Packet records
  // ---------------------------------------------------------------

  logic [SEQ_BITS-1:0] header_seq;
  logic [3:0]          p_used;
  logic                p_full;
  logic [1:0]          lq_count;
  logic                lq_full;

  assign p_full  = (p_used == 4'(PACKETS));
  assign lq_full = (lq_count == 2'(LOOKUP_DEPTH));

  always_comb begin
    decode = src_valid;
    if (src_is_config) begin
      decode = decode & ~ack_full;
    end else begin
      decode = decode & ~p_full;
    end
    if (needs_slot) begin
      decode = decode & ~lq_full;
    end
  end

  logic record;

  assign record = decode & ~src_is_config;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_seq <= '0;
      p_used     <= '0;
      pkt_push   <= 1'b0;
    end else begin
      if (record) begin
        header_seq <= header_seq + 1'b1;
      end
      p_used   <= p_used + 4'(record) - 4'(pkt_release);
      pkt_push <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      pkt_tag       <= src_tag;
      pkt_count     <= src_count;
      pkt_status    <= header_status;
      pkt_lookup    <= src_is_data;
      pkt_shift     <= src_offset[4:0];
      pkt_last_beat <= 8'(last_byte >> 5);
      pkt_end_lane  <= last_byte[4:0];
    end
  end

  // Plans for the writer, indexed like the records
  logic [PACKETS-1:0] plan_store;
  logic [7:0]         plan_beats [PACKETS];
  logic [7:0]         plan_burst_last [PACKETS];

  always_ff @(posedge clk) begin
    if (record) begin
      plan_store[header_seq[2:0]] <= (header_status == STATUS_OK);
      plan_beats[header_seq[2:0]] <= data_beats;
      plan_burst_last[header_seq[2:0]] <= 8'(last_byte >> 5);
    end
  end

  // ---------------------------------------------------------------
  // Configuration writes and acknowledgements
  // ---------------------------------------------------------------

  assign reg_write_en   = decode & src_is_config & config_form_ok & (src_op == OP_REGISTER);
  assign reg_number     = src_address;
  assign reg_value      = src_value;

  assign ack_push       = decode & src_is_config;
  assign ack_in_op      = src_op;
  assign ack_in_address = src_address;
  assign ack_in_tag     = src_tag;
  assign ack_in_value   = src_value;

  always_comb begin
    if (!config_form_ok) begin
      ack_in_status = ACK_LENGTH;
    end else if (src_op == OP_TABLE) begin
      ack_in_status = ACK_WRITTEN;
    end else if ((src_op == OP_REGISTER) && reg_accept) begin
      ack_in_status = ACK_WRITTEN;
    end else begin
      ack_in_status = ACK_INVALID;
    end
  end

  // ---------------------------------------------------------------
  // Lookup queue
  // ---------------------------------------------------------------

  logic                  lq_write  [LOOKUP_DEPTH];
  logic [INDEX_BITS-1:0] lq_index  [LOOKUP_DEPTH];
  logic [11:0]           lq_offset [LOOKUP_DEPTH];
  logic [63:0]           lq_value  [LOOKUP_DEPTH];
  logic [SEQ_BITS-1:0]   lq_seq    [LOOKUP_DEPTH];
  logic                  lq_wr;
  logic                  lq_rd;
  logic                  lq_nonempty;
  logic                  lq_push;
  logic                  lq_pop;
  logic                  issue_lookup;
  logic [SEQ_BITS-1:0]   issue_seq;

  assign lq_nonempty = (lq_count != 2'd0);

  // The queue head asks first, and a fresh header asks directly when the
  // queue is empty
  assign rx_req       = lq_nonempty | (decode & needs_slot);
  assign rx_write     = lq_nonempty ? lq_write[lq_rd]  : src_is_config;
  assign rx_index     = lq_nonempty ? lq_index[lq_rd]  : (src_is_config ? src_address : src_index);
  assign rx_offset    = lq_nonempty ? lq_offset[lq_rd] : src_offset;
  assign rx_value     = lq_nonempty ? lq_value[lq_rd]  : src_value;
  assign issue_lookup = ~rx_write;
  assign issue_seq    = lq_nonempty ? lq_seq[lq_rd]    : header_seq;

  assign lq_pop  = lq_nonempty & rx_grant;
  assign lq_push = decode & needs_slot & (lq_nonempty | ~rx_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      lq_wr    <= 1'b0;
      lq_rd    <= 1'b0;
      lq_count <= 2'd0;
    end else begin
      if (lq_push) begin
        lq_wr <= ~lq_wr;
      end
      if (lq_pop) begin
        lq_rd <= ~lq_rd;
      end
      lq_count <= lq_count + 2'(lq_push) - 2'(lq_pop);
    end
  end

  for (genvar i = 0; i < LOOKUP_DEPTH; i++) begin : g_lookup
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lq_push & (lq_wr == 1'(i))),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic                  write_q;
    logic [INDEX_BITS-1:0] index_q;
    logic [11:0]           offset_q;
    logic [63:0]           value_q;
    logic [SEQ_BITS-1:0]   seq_q;

    always_ff @(posedge entry_clk) begin
      write_q  <= src_is_config;
      index_q  <= src_is_config ? src_address : src_index;
      offset_q <= src_offset;
      value_q  <= src_value;
      seq_q    <= header_seq;
    end

    assign lq_write[i]  = write_q;
    assign lq_index[i]  = index_q;
    assign lq_offset[i] = offset_q;
    assign lq_value[i]  = value_q;
    assign lq_seq[i]    = seq_q;
  end

  // Lookup results return three cycles after the grant
  logic [2:0]          grant_lookup;
  logic [SEQ_BITS-1:0] grant_seq [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_lookup <= '0;
    end else begin
      grant_lookup <= {grant_lookup[1:0], rx_req & rx_grant & issue_lookup};
    end
  end

  always_ff @(posedge clk) begin
    grant_seq[0] <= issue_seq;
    grant_seq[1] <= grant_seq[0];
    grant_seq[2] <= grant_seq[1];
  end

  assign resp_lookup = grant_lookup[2];
  assign resp_seq    = grant_seq[2][2:0];

  // ---------------------------------------------------------------
  // Link writer
  // ---------------------------------------------------------------

  logic                  w_in_packet;
  logic                  w_config;
  logic                  w_store;
  logic [7:0]            w_beats;
  logic [7:0]            w_index;
  logic [SEQ_BITS-1:0]   w_seq;
  logic [SEQ_BITS-1:0]   write_seq;
  logic [PAGE_BITS-1:0]  w_page;
  logic [2:0]            w_slot;
  logic                  w_length_error;
  logic [7:0]            w_burst_last;
  logic [1:0]            start_pair;
  logic [SLOT_BITS:0]    readout_work;
  logic                  wrote_last;
  logic [7:0]            extra_last;
  logic                  issued_last;
  logic                  readout_idle;
  logic [7:0]            trailing;

  // Plan of the writer's next packet, from the table or from the header
  // being decoded in this same cycle
  logic                  plan_bypass;
  logic                  plan_ready;
  logic                  next_store;
  logic [7:0]            next_beats;
  logic [7:0]            next_burst;

  assign plan_bypass = record & (header_seq == write_seq);
  assign plan_ready  = (header_seq != write_seq) | plan_bypass;
  assign next_store  = plan_bypass ? (header_status == STATUS_OK) : plan_store[write_seq[2:0]];
  assign next_beats  = plan_bypass ? data_beats : plan_beats[write_seq[2:0]];
  assign next_burst  = plan_bypass ? 8'(last_byte >> 5) : plan_burst_last[write_seq[2:0]];

  logic head_data_start;
  logic head_config_start;
  logic head_body;
  logic head_garbage;
  logic store_body;
  logic start_pair_ok;
  logic can_start;
  logic can_body;
  logic new_page;
  logic early_end;
  logic late_beat;
  logic length_error_next;
  logic [SEQ_BITS-1:0] current_seq;

  assign head_data_start   = head_valid & head_start & ~head_config;
  assign head_config_start = head_valid & head_start & head_config;
  assign head_body         = head_valid & ~head_start & w_in_packet;
  assign head_garbage      = head_valid & ~head_start & ~w_in_packet;

  assign store_body = w_store & ~w_config & (w_index < w_beats);

  // While read-out still has work on earlier packets, a packet starts in
  // the pair that read-out reaches when it gets there, which is after the
  // previous packet's last beat and the burst beats that follow it without
  // a read.
  // Otherwise it starts in the pair reached now.
  //
  // In full the test is work + wrote + extra == issued. With at most one
  // issue a cycle it is written out, so that no adder sits on the path.
  assign readout_idle  = (extra_last == '0)
                       & (((readout_work == '0) & (wrote_last == issued_last))
                        | ((readout_work == (SLOT_BITS+1)'(1)) & ~wrote_last & issued_last));
  assign start_pair_ok = readout_idle | (phase == start_pair);
  assign can_start     = plan_ready & rx_page_valid & start_pair_ok;
  assign can_body      = (phase == w_slot[1:0]) & ((w_slot != 3'd0) | rx_page_valid);

  always_comb begin
    pop   = head_config_start | head_garbage;
    lw_en = 1'b0;
    if (head_data_start && can_start) begin
      pop   = 1'b1;
      lw_en = 1'b1;
    end
    if (head_body) begin
      if (!store_body) begin
        pop = 1'b1;
      end else if (can_body) begin
        pop   = 1'b1;
        lw_en = 1'b1;
      end
    end
  end

  assign new_page = head_data_start | (w_slot == 3'd0);

  assign lw_row       = new_page ? {rx_page, 1'b0} : {w_page, w_slot[2]};
  assign lw_data      = head_data;
  assign rx_page_take = lw_en & new_page;
  assign rx_link_en   = lw_en & ~head_data_start & (w_slot == 3'd0);
  assign rx_link_from = w_page;
  assign rx_link_to   = rx_page;

  // Early end beats and beats past the count
  assign early_end         = head_eop & (head_data_start ? next_store : (store_body & (w_index != w_beats - 8'd1)));
  assign late_beat         = head_body & w_store & ~w_config & ~store_body;
  assign length_error_next = (w_length_error & ~head_data_start) | early_end | late_beat;

  assign current_seq = head_data_start ? write_seq : w_seq;
  // Burst beats after the last stored one, which read-out issues without a
  // read. Packets that failed a header check get none.
  always_comb begin
    if (head_data_start) begin
      trailing = next_store ? next_burst : 8'd0;
    end else begin
      trailing = w_store ? w_burst_last - w_index : 8'd0;
    end
  end

  assign wr_first    = head_data_start;
  assign wr_last  = head_data_start ? (head_eop | ~next_store) : (head_eop | (w_index == w_beats - 8'd1));
  assign wr_seq   = current_seq[2:0];
  assign wr_page  = lw_row[ROW_BITS-1:1];
  assign wr_slot  = phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_in_packet    <= 1'b0;
      w_config       <= 1'b0;
      w_store        <= 1'b0;
      write_seq      <= '0;
      w_length_error <= 1'b0;
      end_valid      <= 1'b0;
    end else begin
      end_valid <= 1'b0;
      if (head_config_start) begin
        w_in_packet <= ~head_eop;
        w_config    <= 1'b1;
      end
      if (head_data_start && can_start) begin
        w_in_packet    <= ~head_eop;
        w_config       <= 1'b0;
        w_store        <= next_store;
        write_seq      <= write_seq + 1'b1;
        w_length_error <= length_error_next;
        end_valid      <= head_eop;
      end
      if (head_body && pop) begin
        w_length_error <= length_error_next;
        if (head_eop) begin
          w_in_packet <= 1'b0;
          end_valid   <= ~w_config;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_data_start && can_start) begin
      w_beats      <= next_beats;
      w_burst_last <= next_burst;
      w_index      <= 8'd1;
      w_seq   <= write_seq;
      w_page  <= rx_page;
      w_slot  <= {1'b0, phase} + 3'd1;
    end else if (head_body && lw_en) begin
      w_index <= w_index + 8'd1;
      w_slot  <= w_slot + 3'd1;
      if (new_page) begin
        w_page <= rx_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && pop) begin
      end_seq          <= current_seq;
      end_length_error <= length_error_next & (head_data_start ? next_store : w_store);
    end
  end

  // Read-out work left, counted a cycle late to keep the write decision
  // off the counter
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pair    <= 2'd0;
      wrote_last    <= 1'b0;
      extra_last    <= '0;
      issued_last   <= 1'b0;
      readout_work  <= '0;
    end else begin
      if (lw_en) begin
        start_pair <= phase + 2'd1 + (wr_last ? trailing[1:0] : 2'd0);
      end
      wrote_last   <= lw_en;
      extra_last   <= (lw_en & wr_last) ? trailing : '0;
      issued_last  <= rd_issue;
      readout_work <= readout_work + (SLOT_BITS+1)'(wrote_last) + (SLOT_BITS+1)'(extra_last)
                    - (SLOT_BITS+1)'(issued_last);
    end
  end

  assign open_valid = w_in_packet & ~w_config;
  assign open_seq   = w_seq;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  a_fifo_no_overflow: assert property (@(posedge clk) disable iff (reset)
    fifo_push |-> (fifo_count != PTR_BITS'(FIFO_DEPTH)) || fifo_pop);

  a_header_no_overflow: assert property (@(posedge clk) disable iff (reset)
    hq_push |-> (hq_count != 2'(HEADER_DEPTH)) || hq_pop);

  a_lookup_no_overflow: assert property (@(posedge clk) disable iff (reset)
    lq_push |-> (lq_count != 2'(LOOKUP_DEPTH)) || lq_pop);

  a_records_bounded: assert property (@(posedge clk) disable iff (reset)
    p_used <= 4'(PACKETS));

  a_buffer_bounded: assert property (@(posedge clk) disable iff (reset)
    readout_work <= (SLOT_BITS+1)'(PAGES * 8 + 256));

endmodule
