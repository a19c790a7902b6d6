// ---------------------------------------------------------------
// axi_wr.sv  Host read-out, write bursts and receive completions
// ---------------------------------------------------------------

module axi_wr
  import pbuf_pkg::*;
#(
  parameter int PACKETS  = 8,
  parameter int SEQ_BITS = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Host write channels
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
  // Only bit 1 is read, which marks SLVERR and DECERR
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            m_axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Buffer host read-out port
  input  logic [1:0]            phase,
  output logic                  hr_en,
  output logic [ROW_BITS-1:0]   hr_row,
  input  logic [BEAT_BITS-1:0]  hr_data,
  output logic                  rd_issue,

  // Pages
  output logic [PAGE_BITS-1:0]  rx_next_query,
  input  logic [PAGE_BITS-1:0]  rx_next,
  output logic                  rx_free_en,
  output logic [PAGE_BITS-1:0]  rx_free_page,

  // Translation results
  input  logic                  rx_resp_valid,
  input  logic [63:0]           rx_addr,
  input  logic [1:0]            rx_status,

  // Packet records from the intake
  input  logic                  pkt_push,
  input  logic [TAG_BITS-1:0]   pkt_tag,
  input  logic [COUNT_BITS-1:0] pkt_count,
  input  logic [3:0]            pkt_status,
  input  logic                  pkt_lookup,
  input  logic [4:0]            pkt_shift,
  input  logic [7:0]            pkt_last_beat,
  input  logic [4:0]            pkt_end_lane,
  output logic                  pkt_release,

  input  logic                  resp_lookup,
  input  logic [2:0]            resp_seq,

  // Link-write progress
  input  logic                  lw_en,
  input  logic                  wr_first,
  input  logic                  wr_last,
  input  logic [2:0]            wr_seq,
  input  logic [PAGE_BITS-1:0]  wr_page,
  input  logic [1:0]            wr_slot,
  input  logic                  end_valid,
  input  logic [SEQ_BITS-1:0]   end_seq,
  input  logic                  end_length_error,
  input  logic                  open_valid,
  input  logic [SEQ_BITS-1:0]   open_seq,

  // Receive completions
  output logic                  rx_cpl_valid,
  input  logic                  rx_cpl_ready,
  output logic [TAG_BITS-1:0]   rx_cpl_tag,
  output logic [COUNT_BITS-1:0] rx_cpl_count,
  output logic [3:0]            rx_cpl_status
);

  localparam int INDEX       = 3;
  localparam int W_DEPTH     = 8;
  localparam int W_BITS      = 4;
  localparam int CPL_DEPTH   = OUTSTANDING;
  localparam int CPL_BITS    = (OUTSTANDING > 32) ? 6 : (OUTSTANDING > 16) ? 5 : 4;
  localparam int SLOT_BITS   = 10;

  // ---------------------------------------------------------------
  // Packet records
  // ---------------------------------------------------------------

  // Each record is filled by its header, its lookup, the link writer and
  // the read-out, in any order, and is freed when its last beat leaves.
  logic [PACKETS-1:0]    p_created;
  logic [PACKETS-1:0]    p_looked;
  logic [PACKETS-1:0]    p_started;
  logic [PACKETS-1:0]    p_stored_known;
  logic [PACKETS-1:0]    p_decided;
  logic [PACKETS-1:0]    p_ok;
  logic [PACKETS-1:0]    p_read_started;

  logic [TAG_BITS-1:0]   p_tag       [PACKETS];
  logic [COUNT_BITS-1:0] p_count     [PACKETS];
  logic [3:0]            p_status    [PACKETS];
  logic [PACKETS-1:0]    p_lookup;
  logic [4:0]            p_shift     [PACKETS];
  logic [7:0]            p_last_beat [PACKETS];
  logic [4:0]            p_end_lane  [PACKETS];
  logic [63:0]           p_addr      [PACKETS];
  logic [1:0]            p_lk_status [PACKETS];
  logic [PAGE_BITS-1:0]  p_start_page [PACKETS];
  logic [1:0]            p_start_slot [PACKETS];
  logic [7:0]            p_stored_last [PACKETS];

  logic [INDEX-1:0]      push_index;
  logic [7:0]            written_beats;
  logic [7:0]            stored_last;
  logic                  resp_write;

  // Events on the records in this cycle
  logic                  read_start_event;
  logic [INDEX-1:0]      read_start_index;
  logic                  decide;
  logic                  decide_ok;
  logic [INDEX-1:0]      decide_index;
  logic                  release_event;
  logic [INDEX-1:0]      release_index;

  assign resp_write = rx_resp_valid & resp_lookup;
  assign stored_last = wr_first ? 8'd0 : written_beats;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_index    <= '0;
      written_beats <= '0;
    end else begin
      if (pkt_push) begin
        push_index <= push_index + 1'b1;
      end
      if (lw_en) begin
        written_beats <= stored_last + 8'd1;
      end
    end
  end

  for (genvar i = 0; i < PACKETS; i++) begin : g_record
    logic here_push;
    logic here_resp;
    logic here_first;
    logic here_last;
    logic here_release;
    logic addr_clk;
    logic [63:0] addr_q;

    assign here_push    = pkt_push & (push_index == INDEX'(i));
    assign here_resp    = resp_write & (resp_seq == INDEX'(i));
    assign here_first   = lw_en & wr_first & (wr_seq == INDEX'(i));
    assign here_last    = lw_en & wr_last & (wr_seq == INDEX'(i));
    assign here_release = release_event & (release_index == INDEX'(i));

    // Flags, all cleared by a release
    always_ff @(posedge clk) begin
      if (reset) begin
        p_created[i]      <= 1'b0;
        p_looked[i]       <= 1'b0;
        p_started[i]      <= 1'b0;
        p_stored_known[i] <= 1'b0;
        p_decided[i]      <= 1'b0;
        p_ok[i]           <= 1'b0;
        p_read_started[i] <= 1'b0;
      end else if (here_release) begin
        p_created[i]      <= 1'b0;
        p_looked[i]       <= 1'b0;
        p_started[i]      <= 1'b0;
        p_stored_known[i] <= 1'b0;
        p_decided[i]      <= 1'b0;
        p_ok[i]           <= 1'b0;
        p_read_started[i] <= 1'b0;
      end else begin
        if (here_push) begin
          p_created[i] <= 1'b1;
        end
        if (here_resp) begin
          p_looked[i] <= 1'b1;
        end
        if (here_first) begin
          p_started[i] <= 1'b1;
        end
        if (here_last) begin
          p_stored_known[i] <= 1'b1;
        end
        if (decide && (decide_index == INDEX'(i))) begin
          p_decided[i] <= 1'b1;
          p_ok[i]      <= decide_ok;
        end
        if (read_start_event && (read_start_index == INDEX'(i))) begin
          p_read_started[i] <= 1'b1;
        end
      end
    end

    // Fields
    always_ff @(posedge clk) begin
      if (here_push) begin
        p_tag[i]      <= pkt_tag;
        p_count[i]    <= pkt_count;
        p_status[i]   <= pkt_status;
        p_lookup[i]   <= pkt_lookup;
        p_shift[i]    <= pkt_shift;
        p_last_beat[i] <= pkt_last_beat;
        p_end_lane[i] <= pkt_end_lane;
      end
      if (here_resp) begin
        p_lk_status[i] <= rx_status;
      end
      if (here_first) begin
        p_start_page[i] <= wr_page;
        p_start_slot[i] <= wr_slot;
      end
      if (here_last) begin
        p_stored_last[i] <= stored_last;
      end
    end

    clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (here_resp),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= rx_addr;
    end

    assign p_addr[i] = addr_q;
  end

  // ---------------------------------------------------------------
  // Decision and write address
  // ---------------------------------------------------------------

  logic [SEQ_BITS-1:0]   decide_seq;
  logic                  d_resp_here;
  logic                  d_looked;
  logic [1:0]            d_lk_status;
  logic [63:0]           d_addr;
  logic                  d_ready;
  logic [3:0]            d_status;
  logic                  d_drop;
  logic                  cpl_space;
  logic                  aw_space;
  logic                  slot_free;
  logic                  decide_drop;

  assign decide_index = decide_seq[INDEX-1:0];
  assign d_resp_here  = resp_write & (resp_seq == decide_index);
  assign d_looked     = p_looked[decide_index] | d_resp_here;
  assign d_lk_status  = p_looked[decide_index] ? p_lk_status[decide_index] : rx_status;
  assign d_addr       = p_looked[decide_index] ? p_addr[decide_index] : rx_addr;

  // A record that asked for a lookup waits for it, even if a header check
  // already failed, so that no late result can land in a reused record.
  assign d_ready = p_created[decide_index] & ~p_decided[decide_index]
                 & (~p_lookup[decide_index] | d_looked);

  always_comb begin
    if (p_status[decide_index] != STATUS_OK) begin
      d_status = p_status[decide_index];
    end else if (d_lk_status == LOOKUP_MISS) begin
      d_status = STATUS_MISS;
    end else if (d_lk_status == LOOKUP_PERM) begin
      d_status = STATUS_PERM;
    end else begin
      d_status = STATUS_OK;
    end
  end

  assign d_drop = (d_status != STATUS_OK);

  // The write address waits for the read-out to start on the packet, so
  // that the first W beat follows it within two cycles.
  assign decide_drop = d_ready & d_drop & cpl_space;
  assign decide_ok   = d_ready & ~d_drop & cpl_space & aw_space & slot_free
                     & p_read_started[decide_index];
  assign decide      = decide_drop | decide_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_seq <= '0;
    end else if (decide) begin
      decide_seq <= decide_seq + 1'b1;
    end
  end

  // Write address queue in front of the output register
  logic [63:0] aq_addr [2];
  logic [7:0]  aq_len  [2];
  logic        aq_wr;
  logic        aq_rd;
  logic [1:0]  aq_count;
  logic        aq_push;
  logic        aq_pop;
  logic        aw_load;
  logic        awvalid_q;
  logic        aw_clk;
  logic [7:0]  d_len;

  assign d_len    = p_last_beat[decide_index];
  assign aw_space = (aq_count != 2'd2);
  assign aw_load  = m_axi_awready | ~awvalid_q;
  assign aq_pop   = (aq_count != 2'd0) & aw_load;
  assign aq_push  = decide_ok & ((aq_count != 2'd0) | ~aw_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      aq_wr     <= 1'b0;
      aq_rd     <= 1'b0;
      aq_count  <= 2'd0;
      awvalid_q <= 1'b0;
    end else begin
      if (aq_push) begin
        aq_wr <= ~aq_wr;
      end
      if (aq_pop) begin
        aq_rd <= ~aq_rd;
      end
      aq_count <= aq_count + 2'(aq_push) - 2'(aq_pop);
      if (aw_load) begin
        awvalid_q <= (aq_count != 2'd0) | decide_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aq_push) begin
      aq_addr[aq_wr] <= d_addr;
      aq_len[aq_wr]  <= d_len;
    end
  end

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    m_axi_awaddr <= (aq_count != 2'd0) ? aq_addr[aq_rd] : d_addr;
    m_axi_awlen  <= (aq_count != 2'd0) ? aq_len[aq_rd]  : d_len;
  end

  assign m_axi_awvalid = awvalid_q & ~reset;

  // ---------------------------------------------------------------
  // Write responses and tracker slots
  // ---------------------------------------------------------------

  logic                   bready_q;
  logic                   b_valid_raw;
  logic                   b_taken;
  logic                   b_error_q;
  logic                   b_event;
  logic [OUTSTANDING-1:0] b_error;
  logic [CPL_BITS-1:0]    b_wr;
  logic [CPL_BITS-1:0]    b_rd;
  logic [CPL_BITS:0]      b_count;
  logic                   b_pop;
  logic [CPL_BITS:0]      slots_used;

  assign m_axi_bready = bready_q & ~reset;
  assign b_event      = b_valid_raw & b_taken;
  assign slot_free    = (slots_used != (CPL_BITS+1)'(OUTSTANDING));

  always_ff @(posedge clk) begin
    if (reset) begin
      bready_q    <= 1'b0;
      b_valid_raw <= 1'b0;
      b_taken     <= 1'b0;
      b_wr        <= '0;
      b_rd        <= '0;
      b_count     <= '0;
      slots_used  <= '0;
    end else begin
      bready_q    <= 1'b1;
      b_valid_raw <= m_axi_bvalid;
      b_taken     <= m_axi_bready;
      if (b_event) begin
        b_wr <= (b_wr == CPL_BITS'(OUTSTANDING - 1)) ? '0 : b_wr + 1'b1;
      end
      if (b_pop) begin
        b_rd <= (b_rd == CPL_BITS'(OUTSTANDING - 1)) ? '0 : b_rd + 1'b1;
      end
      b_count <= b_count + (CPL_BITS+1)'(b_event) - (CPL_BITS+1)'(b_pop);
      // A slot is held from the decision to the cycle after its response
      slots_used <= slots_used + (CPL_BITS+1)'(decide_ok) - (CPL_BITS+1)'(b_event);
    end
  end

  always_ff @(posedge clk) begin
    b_error_q <= m_axi_bresp[1];
    if (b_event) begin
      b_error[b_wr] <= b_error_q;
    end
  end

  // ---------------------------------------------------------------
  // Completions in packet order
  // ---------------------------------------------------------------

  logic [TAG_BITS-1:0]   c_tag     [CPL_DEPTH];
  logic [COUNT_BITS-1:0] c_count_f [CPL_DEPTH];
  logic [3:0]            c_status  [CPL_DEPTH];
  logic [CPL_DEPTH-1:0]  c_needs_b;
  logic [SEQ_BITS-1:0]   c_seq     [CPL_DEPTH];
  logic [CPL_BITS-1:0]   c_wr;
  logic [CPL_BITS-1:0]   c_rd;
  logic [CPL_BITS:0]     c_used;
  logic                  c_pop;
  logic [(1<<SEQ_BITS)-1:0] length_error;

  assign cpl_space = (c_used != (CPL_BITS+1)'(CPL_DEPTH));

  always_ff @(posedge clk) begin
    if (decide) begin
      c_tag[c_wr]     <= p_tag[decide_index];
      c_count_f[c_wr] <= p_count[decide_index];
      c_status[c_wr]  <= d_status;
      c_needs_b[c_wr] <= decide_ok;
      c_seq[c_wr]     <= decide_seq;
    end
    if (end_valid) begin
      length_error[end_seq] <= end_length_error;
    end
  end

  // The head of a written packet waits for its response and for the end
  // beat, which decides a LENGTH status.
  logic                head_ended;
  logic                head_ready;
  logic [3:0]          head_status;
  logic [SEQ_BITS-1:0] head_seq;
  logic                cpl_load;

  assign head_seq   = c_seq[c_rd];
  assign head_ended = ~(open_valid & (open_seq == head_seq)) & ~(end_valid & (end_seq == head_seq));
  assign head_ready = (c_used != '0) & (~c_needs_b[c_rd] | ((b_count != '0) & head_ended));
  assign cpl_load   = rx_cpl_ready | ~rx_cpl_valid;
  assign c_pop      = head_ready & cpl_load;
  assign b_pop      = c_pop & c_needs_b[c_rd];

  always_comb begin
    if (!c_needs_b[c_rd]) begin
      head_status = c_status[c_rd];
    end else if (length_error[head_seq]) begin
      head_status = STATUS_LENGTH;
    end else if (b_error[b_rd]) begin
      head_status = STATUS_HOSTERR;
    end else begin
      head_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c_wr         <= '0;
      c_rd         <= '0;
      c_used       <= '0;
      rx_cpl_valid <= 1'b0;
    end else begin
      if (decide) begin
        c_wr <= (c_wr == CPL_BITS'(CPL_DEPTH - 1)) ? '0 : c_wr + 1'b1;
      end
      if (c_pop) begin
        c_rd <= (c_rd == CPL_BITS'(CPL_DEPTH - 1)) ? '0 : c_rd + 1'b1;
      end
      c_used <= c_used + (CPL_BITS+1)'(decide) - (CPL_BITS+1)'(c_pop);
      if (cpl_load) begin
        rx_cpl_valid <= head_ready;
      end
    end
  end

  logic cpl_clk;

  clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (cpl_load),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    rx_cpl_tag    <= c_tag[c_rd];
    rx_cpl_count  <= c_count_f[c_rd];
    rx_cpl_status <= head_status;
  end

  // ---------------------------------------------------------------
  // Read-out
  // ---------------------------------------------------------------

  logic [SEQ_BITS-1:0]  rd_seq;
  logic [INDEX-1:0]     ri;
  logic                 rd_started;
  logic [7:0]           rd_beat;
  logic [PAGE_BITS-1:0] rd_page;
  logic [2:0]           rd_slot;
  logic                 rd_page_held;
  logic [SLOT_BITS:0]   avail;
  logic                 avail_none;
  logic [W_BITS-1:0]    w_reserved;
  logic                 w_consumed;

  assign ri = rd_seq[INDEX-1:0];

  logic                 live_start;
  logic                 have_start;
  logic [PAGE_BITS-1:0] start_page;
  logic [1:0]           start_slot;
  logic                 beat_ready;
  logic                 credit;
  logic                 beat_last;
  logic                 more_reads;
  logic                 crossing;
  logic [7:0]           total_last;
  logic                 total_known;

  assign live_start  = lw_en & wr_first & (wr_seq == ri);
  assign have_start  = p_started[ri] | live_start;
  assign start_page  = p_started[ri] ? p_start_page[ri] : wr_page;
  assign start_slot  = p_started[ri] ? p_start_slot[ri] : wr_slot;
  // avail lags by the read issued last cycle, which hr_en still shows
  assign avail_none  = (avail == '0) | ((avail == (SLOT_BITS+1)'(1)) & hr_en);
  assign beat_ready  = ~avail_none | lw_en;
  assign credit      = (w_reserved != W_BITS'(W_DEPTH));

  // The beat to read next is the one being written now when no other
  // waits, and then its last flag comes straight from the writer.
  assign beat_last   = avail_none ? wr_last : (p_stored_known[ri] & (p_stored_last[ri] == rd_beat));
  assign more_reads  = ~rd_started | ~p_stored_known[ri] | (rd_beat <= p_stored_last[ri]);
  assign crossing    = rd_started & (rd_slot == 3'd0);
  assign total_last  = (p_status[ri] == STATUS_OK) ? p_last_beat[ri] : p_stored_last[ri];
  assign total_known = p_created[ri] & ((p_status[ri] == STATUS_OK) | p_stored_known[ri]);

  assign rx_next_query = rd_page;

  logic                 issue_read;
  logic                 issue_pad;
  logic                 issue;
  logic                 done;
  logic                 free_old;
  logic                 free_last;
  logic                 free_pending;
  logic                 free_now;
  logic                 defer_valid;
  logic [PAGE_BITS-1:0] defer_page;
  logic                 defer_take;
  logic                 cross_last;
  logic [ROW_BITS-1:0]  read_row;

  // A last beat read across a page boundary returns two pages, the one
  // left behind at once and the fresh one from a deferred register, so
  // that read-out moves on to the next packet without a lost cycle.
  assign cross_last = crossing & beat_last;

  always_comb begin
    issue_read = 1'b0;
    issue_pad  = 1'b0;
    if (!rd_started) begin
      issue_read = have_start & beat_ready & (start_slot == phase) & credit;
    end else if (more_reads) begin
      issue_read = beat_ready & (rd_slot[1:0] == phase) & credit & ~(cross_last & defer_valid);
    end else begin
      issue_pad = total_known & (rd_beat <= total_last) & credit;
    end
  end

  assign issue = issue_read | issue_pad;

  always_comb begin
    if (!rd_started) begin
      read_row = {start_page, 1'b0};
    end else if (crossing) begin
      // A beat written in this same cycle is not linked yet, so its page
      // comes from the writer
      read_row = {avail_none ? wr_page : rx_next, 1'b0};
    end else begin
      read_row = {rd_page, rd_slot[2]};
    end
  end

  // One page is returned per cycle, read-out's own ahead of a deferred one
  assign free_old     = issue_read & crossing;
  assign free_last    = issue_read & beat_last & ~crossing;
  assign free_pending = ~issue_read & rd_started & ~more_reads & rd_page_held;
  assign free_now     = free_old | free_last | free_pending;
  assign defer_take   = defer_valid & ~free_now;

  always_comb begin
    done = 1'b0;
    if (issue_read) begin
      done = beat_last & total_known & (total_last == rd_beat);
    end else if (issue_pad) begin
      done = (total_last == rd_beat);
    end else if (rd_started && !more_reads) begin
      done = total_known & (rd_beat > total_last);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_seq       <= '0;
      rd_started   <= 1'b0;
      rd_beat      <= '0;
      rd_page_held <= 1'b0;
      defer_valid  <= 1'b0;
      avail        <= '0;
      hr_en        <= 1'b0;
      rx_free_en   <= 1'b0;
    end else begin
      avail      <= avail + (SLOT_BITS+1)'(lw_en) - (SLOT_BITS+1)'(hr_en);
      hr_en      <= issue_read;
      rx_free_en <= free_now | defer_valid;
      if (done) begin
        rd_seq     <= rd_seq + 1'b1;
        rd_started <= 1'b0;
        rd_beat    <= '0;
      end else if (issue) begin
        rd_started <= 1'b1;
        rd_beat    <= rd_beat + 8'd1;
      end
      if (issue_read) begin
        rd_page_held <= ~beat_last;
      end else if (free_pending) begin
        rd_page_held <= 1'b0;
      end
      if (issue_read && cross_last) begin
        defer_valid <= 1'b1;
      end else if (defer_take) begin
        defer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      hr_row <= read_row;
      if (!rd_started) begin
        rd_page <= start_page;
        rd_slot <= {1'b0, start_slot} + 3'd1;
      end else begin
        rd_page <= read_row[ROW_BITS-1:1];
        rd_slot <= rd_slot + 3'd1;
      end
    end
    if (issue_read && cross_last) begin
      defer_page <= read_row[ROW_BITS-1:1];
    end
    if (free_old || free_pending) begin
      rx_free_page <= rd_page;
    end else if (free_last) begin
      rx_free_page <= read_row[ROW_BITS-1:1];
    end else begin
      rx_free_page <= defer_page;
    end
  end

  assign read_start_event = issue_read & ~rd_started;
  assign read_start_index = ri;

  // Beat tags, aligned with the read data two cycles on
  logic [2:0]          tag_valid;
  logic [2:0]          tag_read;
  logic [SEQ_BITS-1:0] tag_seq  [3];
  logic [7:0]          tag_beat [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
    end
  end

  assign rd_issue = tag_valid[0];

  always_ff @(posedge clk) begin
    tag_read    <= {tag_read[1:0], issue_read};
    tag_seq[0]  <= rd_seq;
    tag_seq[1]  <= tag_seq[0];
    tag_seq[2]  <= tag_seq[1];
    tag_beat[0] <= rd_beat;
    tag_beat[1] <= tag_beat[0];
    tag_beat[2] <= tag_beat[1];
  end

  // ---------------------------------------------------------------
  // Byte shift to the host offset
  // ---------------------------------------------------------------

  logic [INDEX-1:0]      si;
  logic [4:0]            shift;
  logic [BEAT_BITS-1:0]  rotated;
  logic [BEAT_BITS-1:0]  previous;
  logic                  previous_real;
  logic [BEAT_BYTES-1:0] upper_lanes;
  logic [BEAT_BYTES-1:0] keep_lanes;
  logic                  s_valid;
  logic                  s_first;
  logic                  s_last;
  logic                  s_final;
  logic [BEAT_BITS-1:0]  s_data;
  logic [BEAT_BYTES-1:0] s_strb;
  logic                  shift_clk;

  // Per-beat controls come from the record a cycle ahead, so that the
  // shifter's selects leave flip-flops.
  logic [INDEX-1:0]      ti;
  logic                  t_last;

  assign ti      = tag_seq[1][INDEX-1:0];
  assign t_last  = (tag_beat[1] == p_last_beat[ti]);

  logic [7:0]            s_final_beat;

  always_ff @(posedge clk) begin
    shift        <= p_shift[ti];
    s_first      <= (tag_beat[1] == 8'd0);
    s_last       <= t_last;
    s_final_beat <= (p_status[ti] == STATUS_OK) ? p_last_beat[ti] : p_stored_last[ti];
    for (int b = 0; b < BEAT_BYTES; b++) begin
      upper_lanes[b] <= (5'(b) >= p_shift[ti]);
      keep_lanes[b]  <= ~t_last | (5'(b) <= p_end_lane[ti]);
    end
  end

  assign si      = tag_seq[2][INDEX-1:0];
  assign s_valid = tag_valid[2];
  assign s_final = (tag_beat[2] == s_final_beat);

  // Byte b of a burst beat is packet byte 32j + b - shift, which lies in
  // this data beat for lanes at or above the shift and in the previous one
  // below it. Both beats are rotated alike.
  logic [BEAT_BITS-1:0] rotate_stage [6];

  assign rotate_stage[0] = hr_data;

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    localparam int BITS = 8 << k;

    assign rotate_stage[k+1] = shift[k] ? {rotate_stage[k][BEAT_BITS-1-BITS:0], rotate_stage[k][BEAT_BITS-1 -: BITS]}
                                        : rotate_stage[k];
  end

  assign rotated = rotate_stage[5];

  always_comb begin
    for (int b = 0; b < BEAT_BYTES; b++) begin
      s_data[8*b +: 8] = upper_lanes[b] ? rotated[8*b +: 8] : previous[8*b +: 8];
    end
    s_strb = ((upper_lanes & {BEAT_BYTES{tag_read[2]}})
           | (~upper_lanes & {BEAT_BYTES{previous_real & ~s_first}}))
           & keep_lanes;
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (s_valid),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    previous      <= rotated;
    previous_real <= tag_read[2];
  end

  // ---------------------------------------------------------------
  // W queue and output register
  // ---------------------------------------------------------------

  logic [BEAT_BITS-1:0]  wq_data  [W_DEPTH];
  logic [BEAT_BYTES-1:0] wq_strb  [W_DEPTH];
  logic [W_DEPTH-1:0]    wq_last;
  logic [W_DEPTH-1:0]    wq_final;
  logic [INDEX-1:0]      wq_index [W_DEPTH];
  logic [W_BITS-2:0]     wq_wr;
  logic [W_BITS-2:0]     wq_rd;
  logic [W_BITS-1:0]     wq_used;
  logic                  wq_nonempty;
  logic                  wq_push;
  logic                  wq_pop;

  logic                  c_valid;
  logic [BEAT_BITS-1:0]  c_data;
  logic [BEAT_BYTES-1:0] c_strb;
  logic                  c_last;
  logic                  c_final;
  logic [INDEX-1:0]      ci;
  logic                  c_send_ok;
  logic                  c_drop;
  logic                  w_load;
  logic                  wvalid_q;
  logic                  w_clk;

  assign wq_nonempty = (wq_used != '0);
  assign c_valid     = wq_nonempty | s_valid;
  assign c_data      = wq_nonempty ? wq_data[wq_rd]  : s_data;
  assign c_strb      = wq_nonempty ? wq_strb[wq_rd]  : s_strb;
  assign c_last      = wq_nonempty ? wq_last[wq_rd]  : s_last;
  assign c_final     = wq_nonempty ? wq_final[wq_rd] : s_final;
  assign ci          = wq_nonempty ? wq_index[wq_rd] : si;

  // A beat leaves once its packet is decided, in the same cycle as the
  // decision at the earliest.
  assign c_send_ok = (p_decided[ci] & p_ok[ci]) | (decide_ok & (decide_index == ci));
  assign c_drop    = (p_decided[ci] & ~p_ok[ci]) | (decide_drop & (decide_index == ci));

  assign w_load     = m_axi_wready | ~wvalid_q;
  assign w_consumed = c_valid & ((c_send_ok & w_load) | c_drop);
  assign wq_pop     = wq_nonempty & w_consumed;
  assign wq_push    = s_valid & (wq_nonempty | ~w_consumed);

  assign release_event = w_consumed & c_final;
  assign release_index = ci;

  always_ff @(posedge clk) begin
    if (reset) begin
      wq_wr       <= '0;
      wq_rd       <= '0;
      wq_used     <= '0;
      w_reserved  <= '0;
      wvalid_q    <= 1'b0;
      pkt_release <= 1'b0;
    end else begin
      if (wq_push) begin
        wq_wr <= wq_wr + 1'b1;
      end
      if (wq_pop) begin
        wq_rd <= wq_rd + 1'b1;
      end
      wq_used     <= wq_used + W_BITS'(wq_push) - W_BITS'(wq_pop);
      w_reserved  <= w_reserved + W_BITS'(issue) - W_BITS'(w_consumed);
      pkt_release <= release_event;
      if (w_load) begin
        wvalid_q <= c_valid & c_send_ok;
      end
    end
  end

  for (genvar i = 0; i < W_DEPTH; i++) begin : g_wq
    logic                  entry_clk;
    logic [BEAT_BITS-1:0]  data_q;
    logic [BEAT_BYTES-1:0] strb_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (wq_push & (wq_wr == (W_BITS-1)'(i))),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q      <= s_data;
      strb_q      <= s_strb;
    end

    assign wq_data[i] = data_q;
    assign wq_strb[i] = strb_q;
  end

  always_ff @(posedge clk) begin
    if (wq_push) begin
      wq_last[wq_wr]  <= s_last;
      wq_final[wq_wr] <= s_final;
      wq_index[wq_wr] <= si;
    end
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    m_axi_wdata <= c_data;
    m_axi_wstrb <= c_strb;
    m_axi_wlast <= c_last;
  end

  assign m_axi_wvalid = wvalid_q & ~reset;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  a_tracker_bounded: assert property (@(posedge clk) disable iff (reset)
    slots_used <= (CPL_BITS+1)'(OUTSTANDING));

  a_completions_no_overflow: assert property (@(posedge clk) disable iff (reset)
    decide |-> cpl_space);

  a_responses_expected: assert property (@(posedge clk) disable iff (reset)
    b_event |-> (b_count != (CPL_BITS+1)'(OUTSTANDING)));

  a_w_queue_bounded: assert property (@(posedge clk) disable iff (reset)
    wq_used <= W_BITS'(W_DEPTH));

  a_read_written_beat: assert property (@(posedge clk) disable iff (reset)
    issue_read |-> beat_ready);

endmodule
