// ---------------------------------------------------------------
// axi_rd.sv  Read bursts, R realignment and host fill
// ---------------------------------------------------------------

module axi_rd
  import pbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   fetch_push,
  output logic                   fetch_ready,
  input  logic [63:0]            fetch_addr,
  input  logic [7:0]             fetch_len,
  input  logic [COUNT_BITS-1:0]  fetch_count,
  input  logic [TAG_BITS-1:0]    fetch_tag,
  input  logic [3:0]             fetch_status,

  input  logic                   fill_page_push,
  output logic                   fill_page_ready,
  input  logic [PAGE_BITS-1:0]   fill_page,

  output logic                   stored_push,
  input  logic                   stored_ready,
  output logic [TAG_BITS-1:0]    stored_tag,
  output logic [COUNT_BITS-1:0]  stored_count,
  output logic [3:0]             stored_status,
  output logic [1:0]             stored_start,
  output logic [PAGE_BITS-1:0]   stored_page,
  input  logic                   readout_done,

  input  logic [1:0]             phase,
  output logic                   hf_en,
  output logic [ROW_BITS-1:0]    hf_row,
  output logic [BEAT_BITS-1:0]   hf_data,

  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [63:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [BEAT_BITS-1:0]   m_axi_rdata,
  input  logic [1:0]             m_axi_rresp
);

  localparam int INTAKE_DEPTH  = 2;
  localparam int TRACKER_BITS  = $clog2(OUTSTANDING);
  localparam int FILL_DEPTH    = 8;
  localparam int RECORD_DEPTH  = 4;
  localparam int PAGE_DEPTH    = PAGES;
  localparam int SLOT_BITS     = 8;

  // ---------------------------------------------------------------
  // Request intake
  // ---------------------------------------------------------------

  logic [63:0]           intake_addr   [INTAKE_DEPTH];
  logic [7:0]            intake_len    [INTAKE_DEPTH];
  logic [COUNT_BITS-1:0] intake_count  [INTAKE_DEPTH];
  logic [TAG_BITS-1:0]   intake_tag    [INTAKE_DEPTH];
  logic [3:0]            intake_status [INTAKE_DEPTH];
  logic [1:0]            intake_used;
  logic [1:0]            intake_used_next;
  logic                  intake_write_index;
  logic                  intake_read_index;
  logic                  intake_valid;
  logic                  intake_pop;

  for (genvar i = 0; i < INTAKE_DEPTH; i++) begin : g_intake
    logic                  entry_clk;
    logic [63:0]           addr;
    logic [7:0]            len;
    logic [COUNT_BITS-1:0] count;
    logic [TAG_BITS-1:0]   tag;
    logic [3:0]            status;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fetch_push && intake_write_index == 1'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr   <= fetch_addr;
      len    <= fetch_len;
      count  <= fetch_count;
      tag    <= fetch_tag;
      status <= fetch_status;
    end

    assign intake_addr[i]   = addr;
    assign intake_len[i]    = len;
    assign intake_count[i]  = count;
    assign intake_tag[i]    = tag;
    assign intake_status[i] = status;
  end

  assign intake_valid     = intake_used != 2'd0;
  assign intake_used_next = intake_used + {1'b0, fetch_push} - {1'b0, intake_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_used        <= '0;
      intake_write_index <= 1'b0;
      intake_read_index  <= 1'b0;
      fetch_ready        <= 1'b0;
    end else begin
      intake_used <= intake_used_next;
      fetch_ready <= intake_used_next < 2'(INTAKE_DEPTH);
      if (fetch_push) begin
        intake_write_index <= ~intake_write_index;
      end
      if (intake_pop) begin
        intake_read_index <= ~intake_read_index;
      end
    end
  end

  // ---------------------------------------------------------------
  // Address issue and trackers
  // ---------------------------------------------------------------

  logic [63:0]             head_addr;
  logic [7:0]              head_len;
  logic [COUNT_BITS-1:0]   head_count;
  logic                    head_null;
  logic                    head_flush;
  logic                    tracker_room;
  logic                    tracker_push;
  logic                    tracker_pop;
  logic [TRACKER_BITS:0]   tracker_used;
  logic [TRACKER_BITS:0]   tracker_used_next;
  logic [TRACKER_BITS:0]   queue_used;
  logic [TRACKER_BITS-1:0] tracker_write_index;
  logic [TRACKER_BITS-1:0] tracker_read_index;
  logic                    load_active;
  logic                    ar_valid;
  logic                    ar_load;
  logic                    ar_clk;

  assign head_addr  = intake_addr[intake_read_index];
  assign head_len   = intake_len[intake_read_index];
  assign head_count = intake_count[intake_read_index];
  assign head_null  = intake_status[intake_read_index] != STATUS_OK;

  // An unaligned burst with as many host beats as link beats leaves the
  // packet's last bytes in the shift register, and needs one more cycle.
  assign head_flush = (head_addr[4:0] != 5'd0)
                    & (head_len == 8'((head_count - 1'b1) >> 5));

  assign tracker_room = tracker_used != (TRACKER_BITS + 1)'(OUTSTANDING);
  assign ar_load      = intake_valid & ~head_null & tracker_room & (~ar_valid | m_axi_arready);
  assign tracker_push = ar_load | (intake_valid & head_null & tracker_room);
  assign intake_pop   = tracker_push;

  // Address register
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (m_axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    m_axi_araddr <= head_addr;
    m_axi_arlen  <= head_len;
  end

  assign m_axi_arvalid = ar_valid & ~reset;

  // Tracker queue, one slot from the address register load to the
  // packet's last R beat, also taken by descriptors that failed a check
  // so that their records stay in order.
  logic                  tracker_null   [OUTSTANDING];
  logic [3:0]            tracker_status [OUTSTANDING];
  logic [TAG_BITS-1:0]   tracker_tag    [OUTSTANDING];
  logic [COUNT_BITS-1:0] tracker_count  [OUTSTANDING];
  logic [7:0]            tracker_len    [OUTSTANDING];
  logic [4:0]            tracker_shift  [OUTSTANDING];
  logic                  tracker_flush  [OUTSTANDING];

  for (genvar i = 0; i < OUTSTANDING; i++) begin : g_tracker
    logic                  entry_clk;
    logic [3:0]            status;
    logic [TAG_BITS-1:0]   tag;
    logic [COUNT_BITS-1:0] count;
    logic [7:0]            len;
    logic [4:0]            shift;
    logic                  flush;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tracker_push && tracker_write_index == TRACKER_BITS'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      status <= intake_status[intake_read_index];
      tag    <= intake_tag[intake_read_index];
      count  <= head_count;
      len    <= head_len;
      shift  <= head_addr[4:0];
      flush  <= head_flush;
    end

    assign tracker_null[i]   = status != STATUS_OK;
    assign tracker_status[i] = status;
    assign tracker_tag[i]    = tag;
    assign tracker_count[i]  = count;
    assign tracker_len[i]    = len;
    assign tracker_shift[i]  = shift;
    assign tracker_flush[i]  = flush;
  end

  assign tracker_used_next = tracker_used + {{TRACKER_BITS{1'b0}}, tracker_push}
                                          - {{TRACKER_BITS{1'b0}}, tracker_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_used        <= '0;
      queue_used          <= '0;
      tracker_write_index <= '0;
      tracker_read_index  <= '0;
    end else begin
      tracker_used <= tracker_used_next;
      queue_used   <= queue_used + {{TRACKER_BITS{1'b0}}, tracker_push}
                                 - {{TRACKER_BITS{1'b0}}, load_active};
      if (tracker_push) begin
        tracker_write_index <= (tracker_write_index == TRACKER_BITS'(OUTSTANDING - 1))
                             ? '0 : tracker_write_index + 1'b1;
      end
      if (load_active) begin
        tracker_read_index <= (tracker_read_index == TRACKER_BITS'(OUTSTANDING - 1))
                            ? '0 : tracker_read_index + 1'b1;
      end
    end
  end

  // The packet at the head is copied out of the tracker queue, which
  // keeps the tracker select away from the realignment.
  logic                  active_valid;
  logic [3:0]            active_status;
  logic [TAG_BITS-1:0]   active_tag;
  logic [COUNT_BITS-1:0] active_count;
  logic [7:0]            active_len;
  logic [4:0]            active_shift;
  logic                  active_flush;
  logic                  active_null;
  logic                  active_clk;

  assign load_active = (~active_valid | tracker_pop) & (queue_used != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
    end else if (load_active) begin
      active_valid <= 1'b1;
    end else if (tracker_pop) begin
      active_valid <= 1'b0;
    end
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_active),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_status <= tracker_status[tracker_read_index];
    active_tag    <= tracker_tag[tracker_read_index];
    active_count  <= tracker_count[tracker_read_index];
    active_len    <= tracker_len[tracker_read_index];
    active_shift  <= tracker_shift[tracker_read_index];
    active_flush  <= tracker_flush[tracker_read_index];
  end

  assign active_null = active_status != STATUS_OK;

  // ---------------------------------------------------------------
  // R input register
  // ---------------------------------------------------------------

  logic                 r_ready;
  logic                 r_take;
  logic                 r0_valid;
  logic                 r0_error;
  logic [BEAT_BITS-1:0] r0_data;
  logic                 r0_clk;
  logic                 r_consume;

  assign m_axi_rready = r_ready & ~reset;
  assign r_take       = m_axi_rvalid & m_axi_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= r_take | (r0_valid & ~r_consume);
    end
  end

  clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (r_take),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_data  <= m_axi_rdata;
    r0_error <= m_axi_rresp != 2'b00;
  end

  // ---------------------------------------------------------------
  // Realignment
  // ---------------------------------------------------------------

  logic [7:0]            beat_index;
  logic                  r_last;
  logic                  tail_beat;
  logic                  tail_done;
  logic                  tail_next;
  logic                  host_error;
  logic                  error_total;
  logic                  null_pop;
  logic [BEAT_BITS-1:0]  shift_data;
  logic                  prev_clk;
  logic [2*BEAT_BITS-1:0] window;
  logic [BEAT_BITS-1:0]  aligned;
  logic [4:0]            beat_keep;
  logic                  beat_out;
  logic                  beat_sop;
  logic                  beat_eop;
  logic                  record_room;
  logic                  record_push;
  logic                  fill_room;

  assign r_last      = beat_index == active_len;
  assign null_pop    = active_valid & active_null & ~tail_beat & record_room;
  assign r_consume   = r0_valid & active_valid & ~active_null & ~tail_beat & fill_room
                     & (~r_last | active_flush | record_room);
  assign tail_done   = tail_beat & record_room & fill_room;
  assign tail_next   = (r_consume & r_last & active_flush) | (tail_beat & ~tail_done);
  assign error_total = host_error | (r_consume & r0_error);

  assign record_push = null_pop | tail_done | (r_consume & r_last & ~active_flush);
  assign tracker_pop = record_push;

  // Window over two host beats, from byte active_shift on
  assign window  = {(tail_beat ? {BEAT_BITS{1'b0}} : r0_data), shift_data};
  assign aligned = (active_shift == 5'd0) ? r0_data
                 : BEAT_BITS'(window >> {active_shift, 3'b000});

  assign beat_out = tail_done | (r_consume & ((active_shift == 5'd0) | (beat_index != 8'd0)));
  assign beat_sop = tail_beat ? (active_len == 8'd0)
                  : (beat_index == {7'd0, active_shift != 5'd0});
  assign beat_eop = tail_beat | (r_last & ~active_flush);

  // Bytes kept on the last beat, zero for all of them
  assign beat_keep = beat_eop ? active_count[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      tail_beat  <= 1'b0;
      host_error <= 1'b0;
    end else begin
      tail_beat <= tail_next;
      if (r_consume) begin
        beat_index <= r_last ? 8'd0 : beat_index + 1'b1;
      end
      if (record_push) begin
        host_error <= 1'b0;
      end else if (r_consume) begin
        host_error <= error_total;
      end
    end
  end

  clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (r_consume),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    shift_data <= r0_data;
  end

  // ---------------------------------------------------------------
  // Fill queue and packet records
  // ---------------------------------------------------------------

  localparam int FILL_BITS   = $clog2(FILL_DEPTH);
  localparam int RECORD_BITS = $clog2(RECORD_DEPTH);

  logic [BEAT_BITS-1:0]   fill_data [FILL_DEPTH];
  logic [FILL_DEPTH-1:0]  fill_sop;
  logic [FILL_DEPTH-1:0]  fill_eop;
  logic [4:0]             fill_keep [FILL_DEPTH];
  logic [FILL_BITS:0]     fill_used;
  logic [FILL_BITS:0]     fill_used_next;
  logic [FILL_BITS-1:0]   fill_write_index;
  logic [FILL_BITS-1:0]   fill_read_index;
  logic                   fill_pop;

  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_fill
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;
    logic                 sop;
    logic                 eop;
    logic [4:0]           keep;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_out && fill_write_index == FILL_BITS'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= aligned;
      sop  <= beat_sop;
      eop  <= beat_eop;
      keep <= beat_keep;
    end

    assign fill_data[i] = data;
    assign fill_sop[i]  = sop;
    assign fill_eop[i]  = eop;
    assign fill_keep[i] = keep;
  end

  assign fill_room      = fill_used != (FILL_BITS + 1)'(FILL_DEPTH);
  assign fill_used_next = fill_used + {{FILL_BITS{1'b0}}, beat_out} - {{FILL_BITS{1'b0}}, fill_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_used        <= '0;
      fill_write_index <= '0;
      fill_read_index  <= '0;
    end else begin
      fill_used <= fill_used_next;
      if (beat_out) begin
        fill_write_index <= fill_write_index + 1'b1;
      end
      if (fill_pop) begin
        fill_read_index <= fill_read_index + 1'b1;
      end
    end
  end

  logic                  record_null   [RECORD_DEPTH];
  logic [3:0]            record_status [RECORD_DEPTH];
  logic [TAG_BITS-1:0]   record_tag    [RECORD_DEPTH];
  logic [COUNT_BITS-1:0] record_count  [RECORD_DEPTH];
  logic [RECORD_BITS:0]  record_used;
  logic [RECORD_BITS:0]  record_used_next;
  logic [RECORD_BITS-1:0] record_write_index;
  logic [RECORD_BITS-1:0] record_read_index;
  logic                  record_pop;

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    logic                  entry_clk;
    logic                  null_entry;
    logic [3:0]            status;
    logic [TAG_BITS-1:0]   tag;
    logic [COUNT_BITS-1:0] count;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (record_push && record_write_index == RECORD_BITS'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      null_entry <= active_null;
      status     <= active_null ? active_status : (error_total ? STATUS_HOSTERR : STATUS_OK);
      tag        <= active_tag;
      count      <= active_count;
    end

    assign record_null[i]   = null_entry;
    assign record_status[i] = status;
    assign record_tag[i]    = tag;
    assign record_count[i]  = count;
  end

  assign record_room      = record_used != (RECORD_BITS + 1)'(RECORD_DEPTH);
  assign record_used_next = record_used + {{RECORD_BITS{1'b0}}, record_push}
                                        - {{RECORD_BITS{1'b0}}, record_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      record_used        <= '0;
      record_write_index <= '0;
      record_read_index  <= '0;
    end else begin
      record_used <= record_used_next;
      if (record_push) begin
        record_write_index <= record_write_index + 1'b1;
      end
      if (record_pop) begin
        record_read_index <= record_read_index + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // R ready
  // ---------------------------------------------------------------

  logic                    r0_next;
  logic                    next_head_null;
  logic [FILL_BITS+1:0]    fill_promised;

  // Ready is registered, so it only rises while a beat landing now and
  // one more would both find room, and stays low while the realignment
  // cannot take R0 (a tail beat or a failed descriptor at the head).
  assign r0_next       = r_ready | (r0_valid & ~r_consume);
  assign fill_promised = {1'b0, fill_used_next} + {{(FILL_BITS+1){1'b0}}, r0_next}
                       + (FILL_BITS + 2)'(2);

  always_comb begin
    if (load_active) begin
      next_head_null = tracker_null[tracker_read_index];
    end else if (tracker_pop) begin
      next_head_null = 1'b0;
    end else begin
      next_head_null = active_valid & active_null;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_ready <= 1'b0;
    end else begin
      r_ready <= (fill_promised <= (FILL_BITS + 2)'(FILL_DEPTH))
               & (record_used_next <= (RECORD_BITS + 1)'(RECORD_DEPTH - 2))
               & ~tail_next
               & ~next_head_null;
    end
  end

  // ---------------------------------------------------------------
  // Reserved pages
  // ---------------------------------------------------------------

  // Room for every page, so that only the page cap limits how far
  // transmit reads ahead while the link is stalled.

  localparam int PAGE_INDEX_BITS = $clog2(PAGE_DEPTH);

  logic [PAGE_BITS-1:0]       page_queue [PAGE_DEPTH];
  logic [PAGE_INDEX_BITS:0]   page_used;
  logic [PAGE_INDEX_BITS:0]   page_used_next;
  logic [PAGE_INDEX_BITS-1:0] page_write_index;
  logic [PAGE_INDEX_BITS-1:0] page_read_index;
  logic                       page_valid;
  logic [PAGE_BITS-1:0]       page_head;
  logic                       page_pop;

  always_ff @(posedge clk) begin
    if (fill_page_push) begin
      page_queue[page_write_index] <= fill_page;
    end
  end

  assign page_valid     = page_used != '0;
  assign page_head      = page_queue[page_read_index];
  assign page_used_next = page_used + {{PAGE_INDEX_BITS{1'b0}}, fill_page_push}
                                    - {{PAGE_INDEX_BITS{1'b0}}, page_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      page_used        <= '0;
      page_write_index <= '0;
      page_read_index  <= '0;
      fill_page_ready  <= 1'b0;
    end else begin
      page_used       <= page_used_next;
      fill_page_ready <= page_used_next < (PAGE_INDEX_BITS + 1)'(PAGE_DEPTH);
      if (fill_page_push) begin
        page_write_index <= page_write_index + 1'b1;
      end
      if (page_pop) begin
        page_read_index <= page_read_index + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Host fill
  // ---------------------------------------------------------------

  logic                  filling;
  logic [SLOT_BITS-1:0]  slot;
  logic [PAGE_BITS-1:0]  page;
  logic [PAGE_BITS-1:0]  first_page;
  logic [1:0]            start_pair;
  logic [1:0]            last_pair;
  logic [PAGE_BITS:0]    packets_waiting;
  logic                  packet_started;
  logic [1:0]            target_pair;
  logic [1:0]            begin_slot;
  logic [1:0]            start_now;
  logic [SLOT_BITS-1:0]  write_slot;
  logic                  new_page;
  logic [PAGE_BITS-1:0]  write_page;
  logic                  spare_page;
  logic                  head_valid;
  logic                  head_sop;
  logic                  head_eop;
  logic                  record_valid;
  logic                  emit_null;
  logic                  write_now;
  logic                  hf_clk;

  // Host fill reaches pair phase + 2 in the cycle after this decision
  assign target_pair  = phase + 2'd3;
  assign head_valid   = fill_used != '0;
  assign head_sop     = fill_sop[fill_read_index];
  assign head_eop     = fill_eop[fill_read_index];
  assign record_valid = record_used != '0;

  // While earlier packets still wait in the buffer, a packet follows the
  // last one's pair, so that link read-out runs on without a gap.
  assign begin_slot = (packets_waiting != '0) ? last_pair + 2'd1 : target_pair;
  assign start_now  = filling ? start_pair : begin_slot;
  assign write_slot = filling ? slot : {{(SLOT_BITS-2){1'b0}}, begin_slot};
  assign new_page   = ~filling | (write_slot[2:0] == 3'd0);
  assign write_page = new_page ? page_head : page;

  // A packet reserved pages for the worst start slot. The page after its
  // last is unused when it ends early enough in that page.
  assign spare_page = ({1'b0, write_slot[2:0]} + {2'b00, ~start_now}) >= 4'd8;

  assign emit_null = ~filling & record_valid & record_null[record_read_index] & stored_ready;
  assign write_now = head_valid
                   & (filling | ~(record_valid & record_null[record_read_index]))
                   & (write_slot[1:0] == target_pair)
                   & (~new_page | page_valid)
                   & (~head_eop | (record_valid & stored_ready & (~spare_page | page_valid)));

  assign fill_pop   = write_now;
  assign page_pop   = write_now & (new_page | (head_eop & spare_page));
  assign record_pop = emit_null | (write_now & head_eop);

  always_ff @(posedge clk) begin
    if (reset) begin
      filling         <= 1'b0;
      slot            <= '0;
      page            <= '0;
      first_page      <= '0;
      start_pair      <= '0;
      last_pair       <= '0;
      packets_waiting <= '0;
      packet_started  <= 1'b0;
      hf_en           <= 1'b0;
      stored_push     <= 1'b0;
    end else begin
      hf_en       <= write_now;
      stored_push <= record_pop;
      packet_started  <= write_now & ~filling;
      packets_waiting <= packets_waiting + {{PAGE_BITS{1'b0}}, packet_started}
                                         - {{PAGE_BITS{1'b0}}, readout_done};
      if (write_now) begin
        filling <= ~head_eop;
        slot    <= write_slot + 1'b1;
        page    <= write_page;
        if (!filling) begin
          first_page <= write_page;
          start_pair <= begin_slot;
        end
        if (head_eop) begin
          last_pair <= write_slot[1:0];
        end
      end
    end
  end

  clock_gate u_hf_gate (
    .clk         (clk),
    .enable      (write_now),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (hf_clk)
  );

  // Bytes past the count are zero on the last beat
  logic [BEAT_BITS-1:0] head_data;
  logic [4:0]           head_keep;

  assign head_keep = fill_keep[fill_read_index];

  always_comb begin
    head_data = fill_data[fill_read_index];
    for (int b = 0; b < BEAT_BYTES; b++) begin
      if (head_keep != 5'd0 && 5'(b) >= head_keep) begin
        head_data[8*b +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge hf_clk) begin
    hf_row  <= {write_page, write_slot[2]};
    hf_data <= head_data;
  end

  // Stored record for tx_dma
  always_ff @(posedge clk) begin
    if (record_pop) begin
      stored_tag    <= record_tag[record_read_index];
      stored_count  <= record_count[record_read_index];
      stored_status <= record_status[record_read_index];
      stored_start  <= start_now;
      stored_page   <= filling ? first_page : write_page;
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  a_tracker_not_over: assert property (@(posedge clk) disable iff (reset)
    tracker_used <= (TRACKER_BITS + 1)'(OUTSTANDING));

  a_r_not_overwritten: assert property (@(posedge clk) disable iff (reset)
    r_take |-> ~r0_valid | r_consume);

  a_r_has_tracker: assert property (@(posedge clk) disable iff (reset)
    r0_valid |-> active_valid);

  a_fill_no_overflow: assert property (@(posedge clk) disable iff (reset)
    beat_out |-> fill_room);

  a_record_no_overflow: assert property (@(posedge clk) disable iff (reset)
    record_push |-> record_room);

  a_page_no_overflow: assert property (@(posedge clk) disable iff (reset)
    fill_page_push |-> page_used != (PAGE_INDEX_BITS + 1)'(PAGE_DEPTH));

  a_fill_starts_on_sop: assert property (@(posedge clk) disable iff (reset)
    write_now & ~filling |-> head_sop);

  a_intake_no_overflow: assert property (@(posedge clk) disable iff (reset)
    fetch_push |-> intake_used != 2'(INTAKE_DEPTH));

endmodule
