// ---------------------------------------------------------------
// tx_dma.sv  Transmit descriptors, page reservation and link framing
// ---------------------------------------------------------------

module tx_dma
  import pbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  // Reserved descriptor fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   tx_desc_taken,

  input  logic                   tx_enable,

  output logic                   tx_req,
  output logic [INDEX_BITS-1:0]  tx_index,
  output logic [11:0]            tx_offset,
  input  logic                   tx_grant,
  input  logic                   tx_resp_valid,
  input  logic [63:0]            tx_addr,
  input  logic [1:0]             tx_status,

  input  logic                   tx_page_valid,
  input  logic [PAGE_BITS-1:0]   tx_page,
  output logic                   tx_page_take,
  output logic                   tx_link_en,
  output logic [PAGE_BITS-1:0]   tx_link_from,
  output logic [PAGE_BITS-1:0]   tx_link_to,
  output logic [PAGE_BITS-1:0]   tx_next_query,
  input  logic [PAGE_BITS-1:0]   tx_next,
  output logic                   tx_free_en,
  output logic [PAGE_BITS-1:0]   tx_free_page,

  output logic                   fetch_push,
  input  logic                   fetch_ready,
  output logic [63:0]            fetch_addr,
  output logic [7:0]             fetch_len,
  output logic [COUNT_BITS-1:0]  fetch_count,
  output logic [TAG_BITS-1:0]    fetch_tag,
  output logic [3:0]             fetch_status,
  output logic                   fill_page_push,
  input  logic                   fill_page_ready,
  output logic [PAGE_BITS-1:0]   fill_page,

  input  logic                   stored_push,
  output logic                   stored_ready,
  input  logic [TAG_BITS-1:0]    stored_tag,
  input  logic [COUNT_BITS-1:0]  stored_count,
  input  logic [3:0]             stored_status,
  input  logic [1:0]             stored_start,
  input  logic [PAGE_BITS-1:0]   stored_page,
  output logic                   readout_done,

  input  logic [1:0]             phase,
  output logic                   lr_en,
  output logic [ROW_BITS-1:0]    lr_row,
  input  logic [BEAT_BITS-1:0]   lr_data,

  input  logic                   ack_valid,
  input  logic [3:0]             ack_out_op,
  input  logic [8:0]             ack_out_address,
  input  logic [TAG_BITS-1:0]    ack_out_tag,
  input  logic [3:0]             ack_out_status,
  input  logic [63:0]            ack_out_value,
  output logic                   ack_take,

  output logic                   tx_cpl_valid,
  input  logic                   tx_cpl_ready,
  output logic [TAG_BITS-1:0]    tx_cpl_tag,
  output logic [COUNT_BITS-1:0]  tx_cpl_count,
  output logic [3:0]             tx_cpl_status,

  output logic                   ltx_valid,
  input  logic                   ltx_ready,
  output logic [BEAT_BITS-1:0]   ltx_data,
  output logic                   ltx_sop,
  output logic                   ltx_eop,
  output logic [COUNT_BITS-1:0]  ltx_count
);

  localparam int INTAKE_DEPTH  = 2;
  localparam int LOOKED_DEPTH  = 4;
  localparam int STORED_DEPTH  = 4;
  localparam int BEAT_DEPTH    = 8;
  localparam int PENDING_DEPTH = 4;
  localparam int PAGES_BITS    = 5;

  localparam logic [COUNT_BITS-1:0] COUNT_MIN = COUNT_BITS'(128);
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = COUNT_BITS'(4096);

  // ---------------------------------------------------------------
  // Descriptor intake and checks
  // ---------------------------------------------------------------

  logic [TAG_BITS-1:0]   desc_tag;
  logic [INDEX_BITS-1:0] desc_index;
  logic [11:0]           desc_offset;
  logic [COUNT_BITS-1:0] desc_count;
  logic [COUNT_BITS:0]   desc_end;
  logic [3:0]            desc_status;
  logic [7:0]            desc_len;
  logic [7:0]            desc_beats;
  logic [PAGES_BITS-1:0] desc_pages;
  logic                  desc_take;

  assign desc_tag    = desc_data[15:0];
  assign desc_index  = desc_data[24:16];
  assign desc_offset = desc_data[43:32];
  assign desc_count  = desc_data[60:48];
  assign desc_take   = desc_valid & desc_ready;

  // Checks in their order of precedence
  assign desc_end = {1'b0, desc_count} + {2'b00, desc_offset};

  always_comb begin
    if (!tx_enable) begin
      desc_status = STATUS_OFF;
    end else if (desc_count < COUNT_MIN || desc_count > COUNT_MAX) begin
      desc_status = STATUS_COUNT;
    end else if (desc_end > (COUNT_BITS + 1)'(4096)) begin
      desc_status = STATUS_CROSS;
    end else begin
      desc_status = STATUS_OK;
    end
  end

  // Burst length from the offset alone, since page bases are 4 KB aligned.
  // Pages for the worst start slot, so that any pair can take the first beat.
  assign desc_len   = 8'(({8'd0, desc_offset[4:0]} + desc_count - 1'b1) >> 5);
  assign desc_beats = 8'((desc_count + COUNT_BITS'(31)) >> 5);
  assign desc_pages = PAGES_BITS'(({1'b0, desc_beats} + 9'd10) >> 3);

  logic [TAG_BITS-1:0]   intake_tag    [INTAKE_DEPTH];
  logic [INDEX_BITS-1:0] intake_index  [INTAKE_DEPTH];
  logic [11:0]           intake_offset [INTAKE_DEPTH];
  logic [COUNT_BITS-1:0] intake_count  [INTAKE_DEPTH];
  logic [3:0]            intake_status [INTAKE_DEPTH];
  logic [7:0]            intake_len    [INTAKE_DEPTH];
  logic [PAGES_BITS-1:0] intake_pages  [INTAKE_DEPTH];
  logic [1:0]            intake_used;
  logic [1:0]            intake_used_next;
  logic                  intake_write_index;
  logic                  intake_read_index;
  logic                  intake_valid;
  logic                  intake_pop;

  for (genvar i = 0; i < INTAKE_DEPTH; i++) begin : g_intake
    logic                  entry_clk;
    logic [TAG_BITS-1:0]   tag;
    logic [INDEX_BITS-1:0] index;
    logic [11:0]           offset;
    logic [COUNT_BITS-1:0] count;
    logic [3:0]            status;
    logic [7:0]            len;
    logic [PAGES_BITS-1:0] pages;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (desc_take && intake_write_index == 1'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag    <= desc_tag;
      index  <= desc_index;
      offset <= desc_offset;
      count  <= desc_count;
      status <= desc_status;
      len    <= desc_len;
      pages  <= desc_pages;
    end

    assign intake_tag[i]    = tag;
    assign intake_index[i]  = index;
    assign intake_offset[i] = offset;
    assign intake_count[i]  = count;
    assign intake_status[i] = status;
    assign intake_len[i]    = len;
    assign intake_pages[i]  = pages;
  end

  assign intake_valid     = intake_used != 2'd0;
  assign intake_used_next = intake_used + {1'b0, desc_take} - {1'b0, intake_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_used        <= '0;
      intake_write_index <= 1'b0;
      intake_read_index  <= 1'b0;
      desc_ready         <= 1'b0;
      tx_desc_taken      <= 1'b0;
    end else begin
      intake_used   <= intake_used_next;
      desc_ready    <= intake_used_next < 2'(INTAKE_DEPTH);
      tx_desc_taken <= desc_take;
      if (desc_take) begin
        intake_write_index <= ~intake_write_index;
      end
      if (intake_pop) begin
        intake_read_index <= ~intake_read_index;
      end
    end
  end

  // ---------------------------------------------------------------
  // Translation
  // ---------------------------------------------------------------

  // A descriptor that failed a check rides the same three stages as a
  // lookup, so that every descriptor keeps its order.
  logic                  lookup_valid  [1:3];
  logic                  lookup_asked  [1:3];
  logic [TAG_BITS-1:0]   lookup_tag    [1:3];
  logic [COUNT_BITS-1:0] lookup_count  [1:3];
  logic [3:0]            lookup_status [1:3];
  logic [7:0]            lookup_len    [1:3];
  logic [PAGES_BITS-1:0] lookup_pages  [1:3];
  logic                  head_lookup;
  logic                  lookup_room;
  logic                  lookup_enter;
  logic [2:0]            looked_used;
  logic [2:0]            lookup_promised;

  assign head_lookup     = intake_status[intake_read_index] == STATUS_OK;
  assign lookup_promised = looked_used + {2'b00, lookup_valid[1]} + {2'b00, lookup_valid[2]}
                                       + {2'b00, lookup_valid[3]};
  assign lookup_room     = lookup_promised < 3'(LOOKED_DEPTH);

  assign tx_req       = intake_valid & head_lookup & lookup_room;
  assign tx_index     = intake_index[intake_read_index];
  assign tx_offset    = intake_offset[intake_read_index];
  assign lookup_enter = intake_valid & lookup_room & (~head_lookup | tx_grant);
  assign intake_pop   = lookup_enter;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid[1] <= 1'b0;
      lookup_valid[2] <= 1'b0;
      lookup_valid[3] <= 1'b0;
    end else begin
      lookup_valid[1] <= lookup_enter;
      lookup_valid[2] <= lookup_valid[1];
      lookup_valid[3] <= lookup_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    lookup_asked[1]  <= head_lookup;
    lookup_tag[1]    <= intake_tag[intake_read_index];
    lookup_count[1]  <= intake_count[intake_read_index];
    lookup_status[1] <= intake_status[intake_read_index];
    lookup_len[1]    <= intake_len[intake_read_index];
    lookup_pages[1]  <= intake_pages[intake_read_index];
    for (int k = 2; k <= 3; k++) begin
      lookup_asked[k]  <= lookup_asked[k-1];
      lookup_tag[k]    <= lookup_tag[k-1];
      lookup_count[k]  <= lookup_count[k-1];
      lookup_status[k] <= lookup_status[k-1];
      lookup_len[k]    <= lookup_len[k-1];
      lookup_pages[k]  <= lookup_pages[k-1];
    end
  end

  // Lookup result, three cycles after the grant
  logic [3:0] looked_status_in;

  always_comb begin
    if (!lookup_asked[3]) begin
      looked_status_in = lookup_status[3];
    end else if (tx_status == LOOKUP_MISS) begin
      looked_status_in = STATUS_MISS;
    end else if (tx_status == LOOKUP_PERM) begin
      looked_status_in = STATUS_PERM;
    end else begin
      looked_status_in = STATUS_OK;
    end
  end

  logic [TAG_BITS-1:0]   looked_tag    [LOOKED_DEPTH];
  logic [COUNT_BITS-1:0] looked_count  [LOOKED_DEPTH];
  logic [3:0]            looked_status [LOOKED_DEPTH];
  logic [7:0]            looked_len    [LOOKED_DEPTH];
  logic [PAGES_BITS-1:0] looked_last   [LOOKED_DEPTH];
  logic                  looked_ok     [LOOKED_DEPTH];
  logic [63:0]           looked_addr   [LOOKED_DEPTH];
  logic [1:0]            looked_write_index;
  logic [1:0]            looked_read_index;
  logic                  looked_valid;
  logic                  looked_pop;

  for (genvar i = 0; i < LOOKED_DEPTH; i++) begin : g_looked
    logic                  entry_clk;
    logic [TAG_BITS-1:0]   tag;
    logic [COUNT_BITS-1:0] count;
    logic [3:0]            status;
    logic [7:0]            len;
    logic [PAGES_BITS-1:0] last;
    logic                  ok;
    logic [63:0]           addr;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lookup_valid[3] && looked_write_index == 2'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag    <= lookup_tag[3];
      count  <= lookup_count[3];
      status <= looked_status_in;
      len    <= lookup_len[3];
      last   <= lookup_pages[3] - 1'b1;
      ok     <= looked_status_in == STATUS_OK;
      addr   <= tx_addr;
    end

    assign looked_tag[i]    = tag;
    assign looked_count[i]  = count;
    assign looked_status[i] = status;
    assign looked_len[i]    = len;
    assign looked_last[i]   = last;
    assign looked_ok[i]     = ok;
    assign looked_addr[i]   = addr;
  end

  assign looked_valid = looked_used != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      looked_used        <= '0;
      looked_write_index <= '0;
      looked_read_index  <= '0;
    end else begin
      looked_used <= looked_used + {2'b00, lookup_valid[3]} - {2'b00, looked_pop};
      if (lookup_valid[3]) begin
        looked_write_index <= looked_write_index + 1'b1;
      end
      if (looked_pop) begin
        looked_read_index <= looked_read_index + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Page reservation and read request
  // ---------------------------------------------------------------

  logic                  reserve_ok;
  logic [PAGES_BITS-1:0] reserved;
  logic [PAGE_BITS-1:0]  reserve_last;
  logic                  reserve_final;
  logic                  page_taken;

  // Every page of a packet is taken, chained and handed to the fill side
  // before its read request, so the R data always has room.
  assign reserve_ok    = looked_ok[looked_read_index];
  assign reserve_final = reserved == looked_last[looked_read_index];
  assign page_taken    = looked_valid & reserve_ok & tx_page_valid & fill_page_ready
                       & (~reserve_final | fetch_ready);

  assign tx_page_take   = page_taken;
  assign fill_page_push = page_taken;
  assign fill_page      = tx_page;
  assign tx_link_en     = page_taken & (reserved != '0);
  assign tx_link_from   = reserve_last;
  assign tx_link_to     = tx_page;

  assign fetch_push   = looked_valid & fetch_ready & (~reserve_ok | (page_taken & reserve_final));
  assign fetch_addr   = looked_addr[looked_read_index];
  assign fetch_len    = looked_len[looked_read_index];
  assign fetch_count  = looked_count[looked_read_index];
  assign fetch_tag    = looked_tag[looked_read_index];
  assign fetch_status = looked_status[looked_read_index];
  assign looked_pop   = fetch_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved     <= '0;
      reserve_last <= '0;
    end else if (page_taken) begin
      reserved     <= reserve_final ? '0 : reserved + 1'b1;
      reserve_last <= tx_page;
    end
  end

  // ---------------------------------------------------------------
  // Stored packets
  // ---------------------------------------------------------------

  logic [TAG_BITS-1:0]   stored_tag_q    [STORED_DEPTH];
  logic [COUNT_BITS-1:0] stored_count_q  [STORED_DEPTH];
  logic [3:0]            stored_status_q [STORED_DEPTH];
  logic [1:0]            stored_start_q  [STORED_DEPTH];
  logic [PAGE_BITS-1:0]  stored_page_q   [STORED_DEPTH];
  logic [7:0]            stored_beats_q  [STORED_DEPTH];
  logic [2:0]            stored_used;
  logic [2:0]            stored_used_next;
  logic [1:0]            stored_write_index;
  logic [1:0]            stored_read_index;
  logic                  stored_pop;

  for (genvar i = 0; i < STORED_DEPTH; i++) begin : g_stored
    logic                  entry_clk;
    logic [TAG_BITS-1:0]   tag;
    logic [COUNT_BITS-1:0] count;
    logic [3:0]            status;
    logic [1:0]            start;
    logic [PAGE_BITS-1:0]  page;
    logic [7:0]            beats;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stored_push && stored_write_index == 2'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag    <= stored_tag;
      count  <= stored_count;
      status <= stored_status;
      start  <= stored_start;
      page   <= stored_page;
      beats  <= 8'((stored_count + COUNT_BITS'(31)) >> 5);
    end

    assign stored_tag_q[i]    = tag;
    assign stored_count_q[i]  = count;
    assign stored_status_q[i] = status;
    assign stored_start_q[i]  = start;
    assign stored_page_q[i]   = page;
    assign stored_beats_q[i]  = beats;
  end

  // The sender registers its push, so ready keeps one entry in hand
  assign stored_used_next = stored_used + {2'b00, stored_push} - {2'b00, stored_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_used        <= '0;
      stored_write_index <= '0;
      stored_read_index  <= '0;
      stored_ready       <= 1'b0;
    end else begin
      stored_used  <= stored_used_next;
      stored_ready <= stored_used_next <= 3'(STORED_DEPTH - 2);
      if (stored_push) begin
        stored_write_index <= stored_write_index + 1'b1;
      end
      if (stored_pop) begin
        stored_read_index <= stored_read_index + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Link read-out
  // ---------------------------------------------------------------

  logic                  head_valid;
  logic [TAG_BITS-1:0]   head_tag;
  logic [COUNT_BITS-1:0] head_count;
  logic [3:0]            head_status;
  logic [1:0]            head_start;
  logic [PAGE_BITS-1:0]  head_page;
  logic                  head_packet;
  logic [7:0]            head_beats;

  assign head_valid  = stored_used != 3'd0;
  assign head_tag    = stored_tag_q[stored_read_index];
  assign head_count  = stored_count_q[stored_read_index];
  assign head_status = stored_status_q[stored_read_index];
  assign head_start  = stored_start_q[stored_read_index];
  assign head_page   = stored_page_q[stored_read_index];
  assign head_packet = (head_status == STATUS_OK) | (head_status == STATUS_HOSTERR);
  assign head_beats  = stored_beats_q[stored_read_index];

  logic                  reading;
  logic [7:0]            slot;
  logic [7:0]            beats_left;
  logic [PAGE_BITS-1:0]  page;
  logic [PAGE_BITS-1:0]  next_page;
  logic [1:0]            start_pair;
  logic                  silent;
  logic [COUNT_BITS-1:0] packet_count;
  logic [TAG_BITS-1:0]   packet_tag;
  logic [3:0]            packet_status;
  logic                  free_later;
  logic [PAGE_BITS-1:0]  free_later_page;

  logic [1:0]            target_pair;
  logic [3:0]            beat_used;
  logic [3:0]            beat_promised;
  logic                  beat_room;
  logic                  pending_room;
  logic                  ack_busy;
  logic                  ack_go;
  logic                  null_go;
  logic                  first_go;
  logic                  next_go;
  logic                  read_go;
  logic [7:0]            read_slot;
  logic [PAGE_BITS-1:0]  read_page;
  logic                  crossing;
  logic                  last_beat;
  logic                  spare_page;
  logic [1:0]            read_start;
  logic                  pending_push;
  logic                  pending_wait;
  logic [3:0]            pending_status;

  logic                  pipe_valid [3];
  logic                  pipe_ack   [3];
  logic                  pipe_drop  [3];
  logic                  pipe_sop   [3];
  logic                  pipe_eop   [3];
  logic [COUNT_BITS-1:0] pipe_count [3];

  // Link read-out reaches pair phase + 1 in the cycle after this decision
  assign target_pair   = phase + 2'd2;
  assign beat_promised = beat_used + {3'd0, pipe_valid[0]} + {3'd0, pipe_valid[1]}
                       + {3'd0, pipe_valid[2]};
  assign beat_room     = beat_promised < 4'(BEAT_DEPTH);

  // Between packets, an acknowledgement goes first, then the next record
  assign ack_go   = ~reading & ack_valid & ~ack_busy & beat_room;
  assign null_go  = ~reading & ~ack_go & head_valid & ~head_packet & pending_room;
  assign first_go = ~reading & ~ack_go & head_valid & head_packet & beat_room
                  & (head_start == target_pair) & (head_beats != 8'd1 | pending_room);
  assign next_go  = reading & beat_room & (slot[1:0] == target_pair)
                  & (beats_left != 8'd1 | pending_room);
  assign read_go  = first_go | next_go;

  assign read_slot  = reading ? slot : {6'd0, head_start};
  assign read_start = reading ? start_pair : head_start;
  assign crossing   = reading & (slot[2:0] == 3'd0);
  assign read_page  = ~reading ? head_page : (crossing ? next_page : page);
  assign last_beat  = reading ? (beats_left == 8'd1) : (head_beats == 8'd1);
  assign spare_page = ({1'b0, read_slot[2:0]} + {2'b00, ~read_start}) >= 4'd8;

  assign stored_pop     = null_go | (first_go & last_beat) | (next_go & last_beat);
  assign pending_push   = null_go | (read_go & last_beat);
  assign pending_wait   = read_go & ~(reading ? silent : (head_status == STATUS_HOSTERR));
  assign pending_status = reading ? packet_status : head_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading      <= 1'b0;
      slot         <= '0;
      beats_left   <= '0;
      page         <= '0;
      start_pair   <= '0;
      silent       <= 1'b0;
      free_later   <= 1'b0;
      lr_en        <= 1'b0;
      readout_done <= 1'b0;
      ack_busy     <= 1'b0;
      tx_free_en   <= 1'b0;
    end else begin
      lr_en        <= read_go;
      readout_done <= read_go & last_beat;
      if (ack_go) begin
        ack_busy <= 1'b1;
      end else if (ack_take) begin
        ack_busy <= 1'b0;
      end

      if (read_go) begin
        reading    <= ~last_beat;
        slot       <= read_slot + 1'b1;
        beats_left <= (reading ? beats_left : head_beats) - 1'b1;
        page       <= read_page;
      end
      if (first_go) begin
        start_pair <= head_start;
        silent     <= head_status == STATUS_HOSTERR;
      end

      // A page is freed once its last slot is read. The last page of a
      // packet, or the spare page after it, goes one cycle later.
      tx_free_en <= (read_go & (crossing | last_beat)) | free_later;
      if (read_go & last_beat) begin
        free_later <= crossing | spare_page;
      end else begin
        free_later <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_go) begin
      packet_count  <= head_count;
      packet_tag    <= head_tag;
      packet_status <= head_status;
    end
    if (read_go) begin
      lr_row <= {read_page, read_slot[2]};
    end
    if (read_go & last_beat) begin
      free_later_page <= crossing ? read_page : next_page;
    end
    if (read_go & (crossing | last_beat)) begin
      tx_free_page <= crossing ? page : read_page;
    end else if (free_later) begin
      tx_free_page <= free_later_page;
    end
  end

  // Next link of the page being read, one cycle after it is entered
  assign tx_next_query = page;

  always_ff @(posedge clk) begin
    next_page <= tx_next;
  end

  // Beats in flight through the buffer's two-cycle read
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid[0] <= 1'b0;
      pipe_valid[1] <= 1'b0;
      pipe_valid[2] <= 1'b0;
    end else begin
      pipe_valid[0] <= ack_go | read_go;
      pipe_valid[1] <= pipe_valid[0];
      pipe_valid[2] <= pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_ack[0]   <= ack_go;
    pipe_drop[0]  <= ~ack_go & (reading ? silent : (head_status == STATUS_HOSTERR));
    pipe_sop[0]   <= ack_go | ~reading;
    pipe_eop[0]   <= ack_go | last_beat;
    pipe_count[0] <= ack_go ? COUNT_BITS'(BEAT_BYTES) : (reading ? packet_count : head_count);
    for (int k = 1; k < 3; k++) begin
      pipe_ack[k]   <= pipe_ack[k-1];
      pipe_drop[k]  <= pipe_drop[k-1];
      pipe_sop[k]   <= pipe_sop[k-1];
      pipe_eop[k]   <= pipe_eop[k-1];
      pipe_count[k] <= pipe_count[k-1];
    end
  end

  // Acknowledgement beat, taken from the head of the queue on arrival
  logic [BEAT_BITS-1:0] ack_beat;

  always_comb begin
    ack_beat         = '0;
    ack_beat[3:0]    = TYPE_ACK;
    ack_beat[7:4]    = ack_out_op;
    ack_beat[16:8]   = ack_out_address;
    ack_beat[47:32]  = ack_out_tag;
    ack_beat[51:48]  = ack_out_status;
    ack_beat[127:64] = ack_out_value;
  end

  assign ack_take = pipe_valid[2] & pipe_ack[2];

  // ---------------------------------------------------------------
  // Beat queue and link output
  // ---------------------------------------------------------------

  localparam int BEAT_INDEX_BITS = $clog2(BEAT_DEPTH);

  logic                       beat_push;
  logic                       beat_pop;
  logic [BEAT_INDEX_BITS-1:0] beat_write_index;
  logic [BEAT_INDEX_BITS-1:0] beat_read_index;
  logic [BEAT_BITS-1:0]       beat_data   [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0]      beat_sop;
  logic [BEAT_DEPTH-1:0]      beat_eop;
  logic [BEAT_DEPTH-1:0]      beat_packet;
  logic [COUNT_BITS-1:0]      beat_count  [BEAT_DEPTH];

  assign beat_push = pipe_valid[2] & ~pipe_drop[2];

  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat
    logic                  entry_clk;
    logic [BEAT_BITS-1:0]  data;
    logic                  sop;
    logic                  eop;
    logic                  packet;
    logic [COUNT_BITS-1:0] count;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_push && beat_write_index == BEAT_INDEX_BITS'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data   <= pipe_ack[2] ? ack_beat : lr_data;
      sop    <= pipe_sop[2];
      eop    <= pipe_eop[2];
      packet <= ~pipe_ack[2];
      count  <= pipe_count[2];
    end

    assign beat_data[i]   = data;
    assign beat_sop[i]    = sop;
    assign beat_eop[i]    = eop;
    assign beat_packet[i] = packet;
    assign beat_count[i]  = count;
  end

  logic out_valid;
  logic out_packet;
  logic out_clk;
  logic link_take;

  // The link's ready only opens the output register's load
  assign beat_pop  = (beat_used != 4'd0) & (~out_valid | ltx_ready);
  assign link_take = ltx_valid & ltx_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_used        <= '0;
      beat_write_index <= '0;
      beat_read_index  <= '0;
      out_valid        <= 1'b0;
    end else begin
      beat_used <= beat_used + {3'b000, beat_push} - {3'b000, beat_pop};
      if (beat_push) begin
        beat_write_index <= beat_write_index + 1'b1;
      end
      if (beat_pop) begin
        beat_read_index <= beat_read_index + 1'b1;
      end
      if (beat_pop) begin
        out_valid <= 1'b1;
      end else if (ltx_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (beat_pop),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Framing bits have a reset, so that no control output is unknown
  always_ff @(posedge out_clk) begin
    if (reset) begin
      ltx_sop    <= 1'b0;
      ltx_eop    <= 1'b0;
      out_packet <= 1'b0;
    end else begin
      ltx_sop    <= beat_sop[beat_read_index];
      ltx_eop    <= beat_eop[beat_read_index];
      out_packet <= beat_packet[beat_read_index];
    end
  end

  always_ff @(posedge out_clk) begin
    ltx_data  <= beat_data[beat_read_index];
    ltx_count <= beat_count[beat_read_index];
  end

  assign ltx_valid = out_valid & ~reset;

  // ---------------------------------------------------------------
  // Transmit completions
  // ---------------------------------------------------------------

  logic [TAG_BITS-1:0]   pending_tag    [PENDING_DEPTH];
  logic [COUNT_BITS-1:0] pending_count  [PENDING_DEPTH];
  logic [3:0]            pending_code   [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0] pending_sent;
  logic [2:0]            pending_used;
  logic [1:0]            pending_write_index;
  logic [1:0]            pending_read_index;
  logic [2:0]            sent_credit;
  logic                  sent_done;
  logic                  release_now;
  logic                  cpl_clk;

  // A completion of a sent packet waits for its last beat on the link
  assign pending_room = pending_used != 3'(PENDING_DEPTH);
  assign sent_done    = link_take & ltx_eop & out_packet;
  assign release_now  = (pending_used != 3'd0)
                      & (~pending_sent[pending_read_index] | (sent_credit != 3'd0))
                      & (~tx_cpl_valid | tx_cpl_ready);

  for (genvar i = 0; i < PENDING_DEPTH; i++) begin : g_pending
    logic                  entry_clk;
    logic [TAG_BITS-1:0]   tag_entry;
    logic [COUNT_BITS-1:0] count_entry;
    logic [3:0]            code;
    logic                  sent;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pending_push && pending_write_index == 2'(i)),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_entry   <= reading ? packet_tag : head_tag;
      count_entry <= reading ? packet_count : head_count;
      code        <= pending_status;
      sent        <= pending_wait;
    end

    assign pending_tag[i]   = tag_entry;
    assign pending_count[i] = count_entry;
    assign pending_code[i]  = code;
    assign pending_sent[i]  = sent;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_used        <= '0;
      pending_write_index <= '0;
      pending_read_index  <= '0;
      sent_credit         <= '0;
      tx_cpl_valid        <= 1'b0;
    end else begin
      pending_used <= pending_used + {2'b00, pending_push} - {2'b00, release_now};
      sent_credit  <= sent_credit + {2'b00, sent_done}
                    - {2'b00, release_now & pending_sent[pending_read_index]};
      if (pending_push) begin
        pending_write_index <= pending_write_index + 1'b1;
      end
      if (release_now) begin
        pending_read_index <= pending_read_index + 1'b1;
      end
      if (release_now) begin
        tx_cpl_valid <= 1'b1;
      end else if (tx_cpl_ready) begin
        tx_cpl_valid <= 1'b0;
      end
    end
  end

  clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (release_now),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    tx_cpl_tag    <= pending_tag[pending_read_index];
    tx_cpl_count  <= pending_count[pending_read_index];
    tx_cpl_status <= pending_code[pending_read_index];
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  a_response_in_time: assert property (@(posedge clk) disable iff (reset)
    lookup_valid[3] & lookup_asked[3] |-> tx_resp_valid);

  a_looked_no_overflow: assert property (@(posedge clk) disable iff (reset)
    lookup_valid[3] |-> looked_used != 3'(LOOKED_DEPTH) || looked_pop);

  a_stored_no_overflow: assert property (@(posedge clk) disable iff (reset)
    stored_push |-> stored_used != 3'(STORED_DEPTH));

  a_beat_no_overflow: assert property (@(posedge clk) disable iff (reset)
    beat_push |-> beat_used != 4'(BEAT_DEPTH) || beat_pop);

  a_one_free_at_once: assert property (@(posedge clk) disable iff (reset)
    free_later |-> ~(read_go & (crossing | last_beat)));

  a_credit_no_overflow: assert property (@(posedge clk) disable iff (reset)
    sent_done |-> sent_credit != 3'd7);

endmodule
