// ---------------------------------------------------------------
// pbuf_tb.sv  Self-checking top-level testbench of pbuf
// ---------------------------------------------------------------

module pbuf_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import pbuf_pkg::*;
  import pbuf_model::*;
  import pbuf_tb_pkg::*;

  // ---------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------

  logic          clk;
  logic          qclk;
  logic          rst_n;
  logic          qrst_n;

  logic          lrx_valid;
  logic          lrx_ready;
  logic [255:0]  lrx_data;
  logic          lrx_sop;
  logic          lrx_eop;
  logic [12:0]   lrx_count;

  logic          ltx_valid;
  logic          ltx_ready;
  logic [255:0]  ltx_data;
  logic          ltx_sop;
  logic          ltx_eop;
  logic [12:0]   ltx_count;

  logic          m_axi_awvalid;
  logic          m_axi_awready;
  logic [63:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic          m_axi_wvalid;
  logic          m_axi_wready;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_bvalid;
  logic          m_axi_bready;
  logic [1:0]    m_axi_bresp;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [63:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [255:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;

  logic          qdesc_valid;
  logic          qdesc_ready;
  logic [63:0]   qdesc_data;
  logic          qcpl_valid;
  logic          qcpl_ready;
  logic [63:0]   qcpl_data;

  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  // ---------------------------------------------------------------
  // Design and its surroundings
  // ---------------------------------------------------------------

  pbuf dut (
    .clk            (clk),
    .qclk           (qclk),
    .rst_n          (rst_n),
    .qrst_n         (qrst_n),
    .lrx_valid      (lrx_valid),
    .lrx_ready      (lrx_ready),
    .lrx_data       (lrx_data),
    .lrx_sop        (lrx_sop),
    .lrx_eop        (lrx_eop),
    .lrx_count      (lrx_count),
    .ltx_valid      (ltx_valid),
    .ltx_ready      (ltx_ready),
    .ltx_data       (ltx_data),
    .ltx_sop        (ltx_sop),
    .ltx_eop        (ltx_eop),
    .ltx_count      (ltx_count),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .qdesc_valid    (qdesc_valid),
    .qdesc_ready    (qdesc_ready),
    .qdesc_data     (qdesc_data),
    .qcpl_valid     (qcpl_valid),
    .qcpl_ready     (qcpl_ready),
    .qcpl_data      (qcpl_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  pbuf_tb_link u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .lrx_valid  (lrx_valid),
    .lrx_ready  (lrx_ready),
    .lrx_data   (lrx_data),
    .lrx_sop    (lrx_sop),
    .lrx_eop    (lrx_eop),
    .lrx_count  (lrx_count),
    .ltx_valid  (ltx_valid),
    .ltx_ready  (ltx_ready),
    .ltx_data   (ltx_data),
    .ltx_sop    (ltx_sop),
    .ltx_eop    (ltx_eop),
    .ltx_count  (ltx_count)
  );

  pbuf_tb_host u_host (
    .clk      (clk),
    .rst_n    (rst_n),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .bresp    (m_axi_bresp),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast)
  );

  pbuf_tb_queue u_queue (
    .qclk         (qclk),
    .rst_n        (rst_n),
    .qrst_n       (qrst_n),
    .qdesc_valid  (qdesc_valid),
    .qdesc_ready  (qdesc_ready),
    .qdesc_data   (qdesc_data),
    .qcpl_valid   (qcpl_valid),
    .qcpl_ready   (qcpl_ready),
    .qcpl_data    (qcpl_data)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  real      period_ns;
  int       clk_period;
  int       qclk_period;
  int       reset_length;
  realtime  clk_rise;
  realtime  qclk_rise;
  longint   cycle;

  // The queue clock keeps its ratio to the core clock when the core
  // clock is slowed, as in shift mode.
  task automatic start_clocks();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_period  = int'(period_ns * 1000.0);
    qclk_period = 1250;
    if (clk_period > 943)
      qclk_period = int'(1250.0 * clk_period / 943.0);
    reset_length  = 8 * ((clk_period > qclk_period) ? clk_period : qclk_period);
    clk_period_ps = clk_period;
    clk  = 0;
    qclk = 0;
    fork
      forever begin
        #(clk_period - clk_period / 2);
        clk = 1;
        #(clk_period / 2);
        clk = 0;
      end
      begin
        #(qclk_period / 3);
        forever begin
          #(qclk_period - qclk_period / 2);
          qclk = 1;
          #(qclk_period / 2);
          qclk = 0;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    clk_rise = $realtime;
    cycle++;
  end

  always @(posedge qclk)
    qclk_rise = $realtime;

  // Tests change settings just after an edge, never in its time step.
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic wait_qcycles(int n);
    repeat (n) @(posedge qclk);
    #1;
  endtask

  // Resets move only away from either clock's rising edge, so that no
  // edge sees them change in its own time step.
  task automatic step_clear_of_edges();
    realtime now;
    forever begin
      now = $realtime;
      if (now - clk_rise > 40 && clk_rise + clk_period - now > 40
          && now - qclk_rise > 40 && qclk_rise + qclk_period - now > 40)
        break;
      #37;
    end
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  bit       core_was_reset;
  realtime  core_release_time;

  // A completion on offer when the core reset alone arrives must still
  // be delivered, so the model checks it before it forgets the rest.
  task automatic assert_core_reset();
    bit offered;
    step_clear_of_edges();
    offered = qrst_n && qcpl_valid && !held_completion;
    if (offered) begin
      held_completion = 1;
      held_data       = qcpl_data;
    end
    rst_n = 0;
    core_was_reset = 1;
    flushing = 1;
    merge_armed = 0;
    check(model.core_reset(offered, qcpl_data));
    lrx_queue.delete();
    lrx_abort = 1;
  endtask

  task automatic assert_queue_reset();
    step_clear_of_edges();
    qrst_n = 0;
    flushing = 1;
    merge_armed = 0;
    queue_was_reset = 1;
    held_completion = 0;
    model.queue_reset();
    qdesc_queue.delete();
    qdesc_abort = 1;
  endtask

  task automatic release_core_reset();
    step_clear_of_edges();
    rst_n = 1;
    core_release_time = $realtime;
    if (qrst_n)
      fork
        check_lrx_ready_rise();
        check_qdesc_ready_rise();
      join_none
  endtask

  task automatic release_queue_reset();
    step_clear_of_edges();
    qrst_n = 1;
    if (rst_n)
      fork
        check_qdesc_ready_rise();
      join_none
    if (rst_n && $realtime - core_release_time < 8 * clk_period)
      fork
        check_lrx_ready_rise();
      join_none
  endtask

  task automatic core_reset_pulse(int length = 0);
    assert_core_reset();
    #(length > 0 ? length : reset_length);
    release_core_reset();
  endtask

  task automatic queue_reset_pulse(int length = 0);
    assert_queue_reset();
    #(length > 0 ? length : reset_length);
    release_queue_reset();
  endtask

  task automatic both_resets_pulse(int lead = 0, bit core_first = 1);
    if (core_first) begin
      assert_core_reset();
      #(lead);
      assert_queue_reset();
      #(reset_length);
      release_core_reset();
      #(lead);
      release_queue_reset();
    end
    else begin
      assert_queue_reset();
      #(lead);
      assert_core_reset();
      #(reset_length);
      release_queue_reset();
      #(lead);
      release_core_reset();
    end
  endtask

  // After the last reset of a pair is released, lrx_ready rises within
  // 8 cycles and qdesc_ready within 16 cycles of qclk. An edge shows the
  // value from before it, so a rise in the last cycle is seen one edge
  // later.
  task automatic check_lrx_ready_rise();
    for (int i = 0; i < 9; i++) begin
      @(posedge clk);
      if (lrx_ready)
        return;
      if (!rst_n || !qrst_n)
        return;
    end
    fail("lrx_ready did not rise within 8 cycles of the reset release");
  endtask

  task automatic check_qdesc_ready_rise();
    wait (!held_completion || !qrst_n);
    for (int i = 0; i < 17; i++) begin
      @(posedge qclk);
      if (qdesc_ready)
        return;
      if (!rst_n || !qrst_n)
        return;
    end
    fail("qdesc_ready did not rise within 16 cycles of qclk after the reset release");
  endtask

  // ---------------------------------------------------------------
  // Stream rules
  // ---------------------------------------------------------------

  property held(logic valid, logic ready, logic [300:0] payload);
    valid && !ready |=> valid && $stable(payload);
  endproperty

  property known(logic valid, logic [300:0] payload);
    valid |-> !$isunknown(payload);
  endproperty

  lrx_hold_rule: assert property (@(posedge clk) disable iff (!rst_n)
    held(lrx_valid, lrx_ready, 301'({lrx_data, lrx_sop, lrx_eop, lrx_count})))
    else fail("lrx beat changed before its transfer");
  ltx_hold_rule: assert property (@(posedge clk) disable iff (!rst_n)
    held(ltx_valid, ltx_ready, 301'({ltx_data, ltx_sop, ltx_eop, ltx_count})))
    else fail("ltx beat changed before its transfer");
  aw_hold_rule: assert property (@(posedge clk) disable iff (!rst_n)
    held(m_axi_awvalid, m_axi_awready, 301'({m_axi_awaddr, m_axi_awlen})))
    else fail("AW changed before its handshake");
  w_hold_rule: assert property (@(posedge clk) disable iff (!rst_n)
    held(m_axi_wvalid, m_axi_wready, 301'({m_axi_wdata, m_axi_wstrb, m_axi_wlast})))
    else fail("W changed before its handshake");
  b_hold_rule: assert property (@(posedge clk) disable iff (!rst_n)
    held(m_axi_bvalid, m_axi_bready, 301'(m_axi_bresp)))
    else fail("B changed before its handshake");
  ar_hold_rule: assert property (@(posedge clk) disable iff (!rst_n)
    held(m_axi_arvalid, m_axi_arready, 301'({m_axi_araddr, m_axi_arlen})))
    else fail("AR changed before its handshake");
  r_hold_rule: assert property (@(posedge clk) disable iff (!rst_n)
    held(m_axi_rvalid, m_axi_rready, 301'({m_axi_rdata, m_axi_rresp, m_axi_rlast})))
    else fail("R changed before its handshake");
  qdesc_hold_rule: assert property (@(posedge qclk) disable iff (!qrst_n)
    held(qdesc_valid, qdesc_ready, 301'(qdesc_data)))
    else fail("qdesc changed before its transfer");
  qcpl_hold_rule: assert property (@(posedge qclk) disable iff (!qrst_n)
    held(qcpl_valid, qcpl_ready, 301'(qcpl_data)))
    else fail("qcpl completion changed or withdrawn before its transfer");

  ltx_known: assert property (@(posedge clk) disable iff (!rst_n)
    known(ltx_valid, 301'({ltx_data, ltx_sop, ltx_eop, ltx_count})))
    else fail("ltx beat unknown while valid");
  aw_known: assert property (@(posedge clk) disable iff (!rst_n)
    known(m_axi_awvalid, 301'({m_axi_awaddr, m_axi_awlen})))
    else fail("AW unknown while valid");
  // The data of a byte whose strobe is low is undefined
  function automatic logic [255:0] strobed(logic [255:0] data, logic [31:0] strb);
    for (int k = 0; k < BEAT_BYTES; k++)
      data[8*k +: 8] = data[8*k +: 8] & {8{strb[k]}};
    return data;
  endfunction

  w_known: assert property (@(posedge clk) disable iff (!rst_n)
    known(m_axi_wvalid, 301'({strobed(m_axi_wdata, m_axi_wstrb), m_axi_wstrb, m_axi_wlast})))
    else fail("W unknown while valid");
  ar_known: assert property (@(posedge clk) disable iff (!rst_n)
    known(m_axi_arvalid, 301'({m_axi_araddr, m_axi_arlen})))
    else fail("AR unknown while valid");
  qcpl_known: assert property (@(posedge qclk) disable iff (!qrst_n)
    known(qcpl_valid, 301'(qcpl_data)))
    else fail("qcpl completion unknown while valid");
  lrx_known: assert property (@(posedge clk) disable iff (!rst_n)
    known(lrx_valid, 301'({lrx_data, lrx_sop, lrx_eop, lrx_count})))
    else fail("lrx beat unknown while valid");
  r_known: assert property (@(posedge clk) disable iff (!rst_n)
    known(m_axi_rvalid, 301'({m_axi_rdata, m_axi_rresp, m_axi_rlast})))
    else fail("R unknown while valid");
  qdesc_known: assert property (@(posedge qclk) disable iff (!qrst_n)
    known(qdesc_valid, 301'(qdesc_data)))
    else fail("qdesc unknown while valid");

  // Control outputs, once the first reset has acted
  core_controls_known: assert property (@(posedge clk) disable iff (!core_was_reset)
    !$isunknown({lrx_ready, ltx_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready}))
    else fail("a core control output is unknown");
  queue_controls_known: assert property (@(posedge qclk) disable iff (!core_was_reset)
    !$isunknown({qdesc_ready, qcpl_valid}))
    else fail("a queue control output is unknown");

  // No port accepts a transfer while the logic behind it is in reset
  core_quiet_in_reset: assert property (@(posedge clk)
    !rst_n |-> !(lrx_ready || ltx_valid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready))
    else fail("a core port offers or accepts a transfer during the core reset");
  queue_quiet_in_reset: assert property (@(posedge qclk)
    (!rst_n || !qrst_n) |-> !qdesc_ready)
    else fail("qdesc_ready is high during a reset");

  // ---------------------------------------------------------------
  // Table entries and host pages
  // ---------------------------------------------------------------

  bit           index_taken[int];
  bit           page_taken[longint unsigned];
  logic [15:0]  rx_tag     = 16'h0000;
  logic [15:0]  tx_tag     = 16'h0000;
  logic [15:0]  config_tag = 16'h0000;
  logic [8:0]   rx_entries[$];
  logic [8:0]   tx_entries[$];

  function automatic logic [8:0] new_index();
    int index;
    do
      index = $urandom % ENTRIES;
    while (index_taken.exists(index));
    index_taken[index] = 1;
    return 9'(index);
  endfunction

  // Receive pages have bit 51 of the page number set and transmit
  // pages clear, so that no receive write lands where a read goes.
  function automatic longint unsigned new_page(bit receive);
    longint unsigned page;
    do begin
      page = {$urandom, $urandom};
      page[63:52] = '0;
      page[51]    = receive;
    end while (page_taken.exists(page));
    page_taken[page] = 1;
    return page;
  endfunction

  function automatic logic [63:0] entry_value(longint unsigned page, bit valid, bit read, bit write);
    logic [63:0] value;
    value[63:12] = page[51:0];
    value[11:3]  = 9'($urandom);
    value[2]     = valid;
    value[1]     = read;
    value[0]     = write;
    return value;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // ---------------------------------------------------------------
  // Link packets
  // ---------------------------------------------------------------

  function automatic logic [63:0] data_header(logic [3:0] kind, logic [8:0] index, logic [11:0] offset, logic [15:0] tag);
    logic [63:0] header = {$urandom, $urandom};
    header[3:0]   = kind;
    header[12:4]  = index;
    header[27:16] = offset;
    header[47:32] = tag;
    return header;
  endfunction

  // The count goes with the start beat. Other beats carry random
  // counts, which the design must ignore.
  function automatic void push_beats(logic [63:0] header, int count, int beats, int idle_before = 0,
                                     int idle_beat = -1, int idle_cycles = 1, int sop_beat = -1,
                                     logic [255:0] first = '0, bit config_beat = 0);
    for (int b = 0; b < beats; b++) begin
      link_beat_t beat;
      beat.data        = (b == 0 && config_beat) ? first : random_beat();
      beat.sop         = (b == 0) || (b == sop_beat);
      beat.eop         = (b == beats - 1);
      beat.count       = (b == 0) ? 13'(count) : 13'($urandom);
      beat.idle_before = (b == 0) ? idle_before : (b == idle_beat + 1) ? idle_cycles : 0;
      if (b == 0 && !config_beat)
        beat.data[63:0] = header;
      lrx_queue.push_back(beat);
    end
  endfunction

  function automatic void send_packet(logic [8:0] index, int offset, int count, int idle_before = 0,
                                      int end_beat = -1, int idle_beat = -1, int sop_beat = -1,
                                      logic [3:0] kind = TYPE_DATA);
    int beats = (end_beat >= 0) ? end_beat + 1 : beats_of(count);
    push_beats(data_header(kind, index, 12'(offset), rx_tag++), count, beats, idle_before, idle_beat, 1, sop_beat);
  endfunction

  function automatic void send_loose_beats(int n, bit end_flag = 0);
    for (int b = 0; b < n; b++) begin
      link_beat_t beat;
      beat.data        = random_beat();
      beat.sop         = 0;
      beat.eop         = end_flag;
      beat.count       = 13'($urandom);
      beat.idle_before = 0;
      lrx_queue.push_back(beat);
    end
  endfunction

  function automatic void send_config(logic [3:0] op, logic [8:0] address, logic [63:0] value,
                                      int count = 32, int beats = 1, int idle_before = 0);
    logic [255:0] beat = random_beat();
    beat[3:0]    = TYPE_CONFIG;
    beat[7:4]    = op;
    beat[16:8]   = address;
    beat[47:32]  = config_tag++;
    beat[127:64] = value;
    push_beats('0, count, beats, idle_before, -1, 1, -1, beat, 1);
  endfunction

  function automatic void write_entry(logic [8:0] index, logic [63:0] value);
    send_config(OP_TABLE, index, value);
  endfunction

  function automatic void write_register(logic [8:0] number, logic [63:0] value);
    send_config(OP_REGISTER, number, value);
  endfunction

  // ---------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------

  function automatic void send_descriptor(logic [8:0] index, int offset, int count, int idle_before = 0);
    descriptor_t d;
    d.data        = {$urandom, $urandom};
    d.data[15:0]  = tx_tag++;
    d.data[24:16] = index;
    d.data[43:32] = 12'(offset);
    d.data[60:48] = 13'(count);
    d.idle_before = idle_before;
    qdesc_queue.push_back(d);
  endfunction

  // ---------------------------------------------------------------
  // Background traffic
  // ---------------------------------------------------------------

  bit  rx_traffic;
  int  rx_min_count   = 128;
  int  rx_max_count   = 128;
  bit  rx_aligned     = 1;
  int  rx_idle        = 0;
  int  rx_sent;
  int  rx_limit       = -1;
  bit  tx_traffic;
  int  tx_min_count   = 128;
  int  tx_max_count   = 128;
  bit  tx_aligned     = 1;
  int  tx_idle        = 0;
  int  tx_sent;
  int  tx_limit       = -1;

  function automatic int pick_count(int low, int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic int pick_offset(int count, bit aligned);
    int room = 4096 - count;
    int offset = $urandom % (room + 1);
    return aligned ? (offset & ~31) : offset;
  endfunction

  always @(posedge clk)
    if (rx_traffic && rst_n && lrx_queue.size() < 8 && rx_entries.size() > 0 && rx_sent != rx_limit) begin
      automatic int count = pick_count(rx_min_count, rx_max_count);
      send_packet(rx_entries[$urandom % rx_entries.size()], pick_offset(count, rx_aligned), count, rx_idle);
      rx_sent++;
    end

  always @(posedge qclk)
    if (tx_traffic && qrst_n && qdesc_queue.size() < 4 && tx_entries.size() > 0 && tx_sent != tx_limit) begin
      automatic int count = pick_count(tx_min_count, tx_max_count);
      send_descriptor(tx_entries[$urandom % tx_entries.size()], pick_offset(count, tx_aligned), count, tx_idle);
      tx_sent++;
    end

  task automatic stop_traffic();
    rx_traffic = 0;
    tx_traffic = 0;
    rx_limit   = -1;
    tx_limit   = -1;
  endtask

  task automatic limit_traffic(int packets, int descriptors);
    rx_sent    = 0;
    tx_sent    = 0;
    rx_limit   = packets;
    tx_limit   = descriptors;
    rx_traffic = 1;
    tx_traffic = 1;
  endtask

  // ---------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------

  function automatic bit sources_empty();
    return lrx_queue.size() == 0 && !lrx_valid && qdesc_queue.size() == 0 && !qdesc_valid;
  endfunction

  // Everything offered has been answered, and nothing more comes out
  // in the few cycles after.
  task automatic drain(int limit = 20000, string what = "drain");
    int waited = 0;
    while (!(sources_empty() && model.idle() && !held_completion)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: still waiting after %0d cycles for %s", what, limit, model.waiting_for()));
        return;
      end
    end
    wait_cycles(24);
    if (!model.idle())
      fail($sformatf("%s: traffic after the drain, %s", what, model.waiting_for()));
  endtask

  task automatic wait_lrx_stall(int quiet = 40, int limit = 4000);
    int still = 0;
    for (int i = 0; i < limit && still < quiet; i++) begin
      @(posedge clk);
      still = (lrx_valid && !lrx_ready) ? still + 1 : 0;
    end
    if (still < quiet)
      fail("lrx did not stall");
  endtask

  task automatic wait_reads_stop(int quiet = 60, int limit = 6000);
    longint unsigned last = ar_count;
    int still = 0;
    for (int i = 0; i < limit && still < quiet; i++) begin
      @(posedge clk);
      still = (ar_count == last) ? still + 1 : 0;
      last  = ar_count;
    end
    if (still < quiet)
      fail("reads did not stop");
  endtask

  task automatic wait_qdesc_full(int quiet = 30, int limit = 6000);
    int still = 0;
    for (int i = 0; i < limit && still < quiet; i++) begin
      @(posedge qclk);
      still = (qdesc_valid && !qdesc_ready) ? still + 1 : 0;
    end
    if (still < quiet)
      fail("the descriptor queue did not fill");
  endtask

  // ---------------------------------------------------------------
  // Common set-up
  // ---------------------------------------------------------------

  task automatic power_on_reset();
    rst_n  = 1;
    qrst_n = 1;
    #1;
    rst_n  = 0;
    qrst_n = 0;
    core_was_reset = 1;
    flushing = 1;
    #(reset_length + 2 * clk_period);
    release_queue_reset();
    release_core_reset();
    wait (!flushing);
    arm_merge_check($realtime);
    wait_cycles(4);
  endtask

  task automatic reset_settings();
    ltx_ready_pct    = 100;
    awready_pct      = 100;
    wready_pct       = 100;
    arready_pct      = 100;
    qcpl_ready_pct   = 100;
    lrx_gap_pct      = 0;
    qdesc_gap_pct    = 0;
    b_gap_pct        = 0;
    r_gap_pct        = 0;
    ltx_hold         = 0;
    w_hold           = 0;
    ar_hold          = 0;
    qcpl_hold        = 0;
    write_round_trip = 16;
    read_round_trip  = 16;
    b_error_pct      = 0;
    r_error_pct      = 0;
  endtask

  // Entries for each direction, written through configuration
  // packets and acknowledged before traffic starts.
  task automatic set_up_entries(int receive, int transmit);
    rx_entries.delete();
    tx_entries.delete();
    for (int i = 0; i < receive; i++) begin
      logic [8:0] index = new_index();
      write_entry(index, entry_value(new_page(1), 1, 0, 1));
      rx_entries.push_back(index);
    end
    for (int i = 0; i < transmit; i++) begin
      logic [8:0] index = new_index();
      write_entry(index, entry_value(new_page(0), 1, 1, 0));
      tx_entries.push_back(index);
    end
    drain(2000, "table set-up");
  endtask

  // A core reset clears every valid bit, so entries are written again.
  task automatic rewrite_entries();
    foreach (rx_entries[i])
      write_entry(rx_entries[i], entry_value(new_page(1), 1, 0, 1));
    foreach (tx_entries[i])
      write_entry(tx_entries[i], entry_value(new_page(0), 1, 1, 0));
  endtask

  function automatic real rate_pct(longint unsigned beats, int cycles);
    return 100.0 * real'(beats) / real'(cycles);
  endfunction

  // ---------------------------------------------------------------
  // Bank and table activity
  // ---------------------------------------------------------------

  // Counts come from the macro models, which serve the RTL and both
  // netlists alike
  typedef struct {
    longint unsigned banks[4][4];
    longint unsigned table_reads;
    longint unsigned cycles;
  } activity_t;

  // A pair's ports in the order of its visits
  localparam int    VISITS[4]     = '{macro_activity::LINK_WRITE, macro_activity::HOST_READ,
                                      macro_activity::HOST_FILL, macro_activity::LINK_READ};
  localparam string PORT_NAMES[4] = '{"link_write", "link_read", "host_fill", "host_read"};

  activity_t run_start;

  always @(posedge clk)
    if (rst_n && lrx_valid && lrx_ready)
      macro_activity::link_beat(lrx_data[127:0]);

  function automatic activity_t activity_now();
    activity_t now;
    now.banks       = macro_activity::bank_slots;
    now.table_reads = macro_activity::table_reads;
    now.cycles      = cycle;
    return now;
  endfunction

  function automatic real share_pct(longint unsigned count, longint unsigned cycles);
    return 100.0 * real'(count) / real'(cycles);
  endfunction

  // Shares of the cycles between two snapshots, for every port of each
  // pair or for the pair as a whole
  function automatic void report_activity(activity_t from, activity_t to, bit each_port, string suffix);
    longint unsigned cycles = to.cycles - from.cycles;
    if (macro_activity::anchor_pair < 0) begin
      fail("no bank write of a link beat was seen, so the ports of the bank slots are unknown");
      return;
    end
    for (int pair = 0; pair < 4; pair++) begin
      longint unsigned served[4] = '{default: 0};
      longint unsigned busy      = 0;
      for (int slot = 0; slot < 4; slot++) begin
        int              port  = macro_activity::port_of(pair, slot);
        longint unsigned count = to.banks[pair][slot] - from.banks[pair][slot];
        served[port] += count;
        busy         += count;
      end
      if (each_port)
        foreach (VISITS[k])
          $display("FIGURE bank_pair%0d_%s_pct %0.2f", pair, PORT_NAMES[VISITS[k]], share_pct(served[VISITS[k]], cycles));
      $display("FIGURE bank_pair%0d_busy%s_pct %0.2f", pair, suffix, share_pct(busy, cycles));
    end
    $display("FIGURE table_read%s_pct %0.2f", suffix, share_pct(to.table_reads - from.table_reads, cycles));
  endfunction

  // The run's count starts when the power-on reset is released, since
  // the macros may see random requests at the first edges of a netlist
  // run from a random state.
  initial begin
    @(negedge rst_n);
    @(posedge rst_n);
    run_start = activity_now();
  end

  // Over the whole run, every write in a link-write slot carried a link
  // beat and no link beat was written in another slot
  function automatic void report_run_activity();
    activity_t       now         = activity_now();
    longint unsigned slot_writes = 0;
    report_activity(run_start, now, 0, "_run");
    foreach (now.banks[pair, slot])
      if (macro_activity::port_of(pair, slot) == macro_activity::LINK_WRITE)
        slot_writes += now.banks[pair][slot] - run_start.banks[pair][slot];
    $display("workload: %0d bank writes of link beats, %0d accesses in link-write slots, %0d link beats written elsewhere",
             macro_activity::link_writes, slot_writes, macro_activity::link_writes_astray);
    if (macro_activity::link_writes_astray != 0 || macro_activity::link_writes != slot_writes)
      fail("bank writes of link beats and the link-write slots of the rotation disagree");
  endfunction

  // ---------------------------------------------------------------
  // Test 1: workload
  // ---------------------------------------------------------------

  // The power virus: 128-byte packets both ways at full rate, at the
  // longest host round trip that full rate allows. A second phase at
  // a longer round trip checks that the rate falls to what the tracker
  // slots allow, which is between 4 * OUTSTANDING beats per round trip
  // plus 8 cycles and 4 * OUTSTANDING beats per round trip.
  task automatic test_workload();
    int      trip_full = 4 * OUTSTANDING - 8;
    int      trip_long = 4 * OUTSTANDING + 72;
    int      window    = 2000;
    int      window_long = 1000;
    longint unsigned rx_start;
    longint unsigned tx_start;
    realtime start;
    activity_t opening;
    real     rx_rate;
    real     tx_rate;
    real     low;
    real     high;

    set_up_entries(8, 8);
    write_round_trip = trip_full;
    read_round_trip  = trip_full;
    rx_min_count = 128;
    rx_max_count = 128;
    tx_min_count = 128;
    tx_max_count = 128;
    rx_aligned   = 1;
    tx_aligned   = 1;
    rx_traffic   = 1;
    tx_traffic   = 1;

    // Measured window after warm-up
    wait_cycles(3 * trip_full + 200);
    clear_timing();
    rx_start = lrx_beats;
    tx_start = ltx_beats;
    start    = $realtime;
    opening  = activity_now();
    wait_cycles(window);
    rx_rate = rate_pct(lrx_beats - rx_start, window);
    tx_rate = rate_pct(ltx_beats - tx_start, window);
    $display("FIGURE rx_rate_pct %0.2f", rx_rate);
    $display("FIGURE tx_rate_pct %0.2f", tx_rate);
    $display("FIGURE workload_start_ns %0.1f", start / 1000.0);
    $display("FIGURE workload_end_ns %0.1f", $realtime / 1000.0);
    report_activity(opening, activity_now(), 1, "");
    $display("workload: host round trip %0d cycles; seen at the pins %0d to %0d (writes), %0d to %0d (reads)",
             trip_full, write_trip_min, write_trip_max, read_trip_min, read_trip_max);

    // Longer round trip
    write_round_trip = trip_long;
    read_round_trip  = trip_long;
    wait_cycles(3 * trip_long);
    rx_start = lrx_beats;
    tx_start = ltx_beats;
    wait_cycles(window_long);
    rx_rate = rate_pct(lrx_beats - rx_start, window_long);
    tx_rate = rate_pct(ltx_beats - tx_start, window_long);
    low  = 100.0 * 4 * OUTSTANDING / (trip_long + 8);
    high = 100.0 * 4 * OUTSTANDING / trip_long;
    $display("workload: round trip %0d cycles gives receive %0.2f%% and transmit %0.2f%%, expected %0.2f to %0.2f",
             trip_long, rx_rate, tx_rate, low, high);
    if (rx_rate < low - 2.0 || rx_rate > high + 1.0)
      fail($sformatf("receive rate %0.2f%% at a %0d-cycle round trip, expected %0.2f to %0.2f", rx_rate, trip_long, low, high));
    if (tx_rate < low - 2.0 || tx_rate > high + 1.0)
      fail($sformatf("transmit rate %0.2f%% at a %0d-cycle round trip, expected %0.2f to %0.2f", tx_rate, trip_long, low, high));

    stop_traffic();
    drain();
  endtask

  // ---------------------------------------------------------------
  // Test 2: latency
  // ---------------------------------------------------------------

  // A packet that finds no earlier packet waiting in the buffer starts
  // in the pair that link write reaches, so its first W comes a fixed
  // time after its header, whatever the phase of the rotation.
  function automatic void check_w_latency(string what, int expected);
    if (w_latency_min != expected || w_latency_max != expected)
      fail($sformatf("%s: header to first W valid took %0d to %0d cycles, expected %0d at every phase",
                     what, w_latency_min, w_latency_max, expected));
  endfunction

  // Offsets stay aligned in the back-to-back part, since an unaligned
  // packet takes one more W beat than link beats and would queue the
  // next packet's W behind it.
  task automatic test_latency();
    int packets = 0;
    int isolated;

    set_up_entries(4, 0);
    clear_timing();

    // Isolated packets at every phase of the bank rotation
    for (int i = 0; i < 12; i++) begin
      int count = 128 + 32 * (i % 5);
      send_packet(rx_entries[i % 4], pick_offset(count, i % 2), count, 20 + i);
      packets++;
    end
    drain(4000, "isolated packets");
    isolated = w_latency_min;
    check_w_latency("isolated packets", isolated);

    // An idle cycle inside a packet, then back-to-back packets
    for (int k = 0; k < 8; k++) begin
      send_packet(rx_entries[k % 4], pick_offset(256, 1), 256, 24 + k % 4, -1, k);
      packets++;
      for (int j = 0; j < 3; j++) begin
        int count = 128 + 64 * j;
        send_packet(rx_entries[j], pick_offset(count, 1), count);
        packets++;
      end
    end
    drain(6000, "back-to-back packets");

    // The longest packet, then pairs zero to three idle cycles apart.
    // Host read-out takes a beat one cycle after link write, so the
    // second packet of a pair finds the first gone, or with no gap
    // starts in the pair after its last beat, which is the pair reached.
    // Either way its first beat never waits. Offsets and counts stay
    // aligned, so that no burst beat trails the last link beat.
    w_latency_min = 1 << 30;
    w_latency_max = 0;
    send_packet(rx_entries[0], 0, 4096, 24);
    packets++;
    for (int k = 0; k < 16; k++) begin
      send_packet(rx_entries[k % 4], 32 * (k % 8), 128 + 32 * (k % 4), 24);
      send_packet(rx_entries[(k + 1) % 4], pick_offset(128, 1), 128, k / 4);
      packets += 2;
    end
    drain(6000, "packets after a gap");
    check_w_latency("packets after a 4 KB packet and a short gap", isolated);

    $display("FIGURE aw_latency_cycles %0d", aw_latency_max);
    $display("FIGURE w_lag_cycles %0d", w_lag_max);
    if (latency_samples != packets)
      fail($sformatf("latency measured on %0d of %0d packets", latency_samples, packets));
    if (aw_latency_max > 6)
      fail($sformatf("header to AW valid took %0d cycles, bound 6", aw_latency_max));
    if (w_lag_max > 2)
      fail($sformatf("AW valid to first W valid took %0d cycles, bound 2", w_lag_max));
  endtask

  // ---------------------------------------------------------------
  // Test 3: mixed
  // ---------------------------------------------------------------

  bit mixing;

  task automatic vary_round_trips();
    while (mixing) begin
      write_round_trip = 4 + $urandom % 117;
      read_round_trip  = 4 + $urandom % 117;
      wait_cycles(64);
    end
  endtask

  task automatic test_mixed();
    set_up_entries(8, 8);
    ltx_ready_pct  = 70;
    awready_pct    = 60;
    wready_pct     = 75;
    arready_pct    = 60;
    qcpl_ready_pct = 60;
    lrx_gap_pct    = 15;
    qdesc_gap_pct  = 30;
    b_gap_pct      = 30;
    r_gap_pct      = 15;
    rx_min_count   = 128;
    rx_max_count   = 4096;
    tx_min_count   = 128;
    tx_max_count   = 4096;
    rx_aligned     = 0;
    tx_aligned     = 0;
    mixing         = 1;
    limit_traffic(28, 28);
    fork
      vary_round_trips();
    join_none

    // Entries in use move to new pages under traffic
    for (int i = 0; i < 12; i++) begin
      wait_cycles(40 + $urandom % 80);
      if (i % 2)
        write_entry(tx_entries[$urandom % tx_entries.size()], entry_value(new_page(0), 1, 1, 0));
      else
        write_entry(rx_entries[$urandom % rx_entries.size()], entry_value(new_page(1), 1, 0, 1));
    end
    wait (rx_sent == rx_limit && tx_sent == tx_limit);
    drain(40000);
    mixing = 0;
    stop_traffic();
  endtask

  // ---------------------------------------------------------------
  // Test 4: config
  // ---------------------------------------------------------------

  // A page holds 8 beats. With W held, receive takes 4 KB packets
  // until its pages run out, which comes before headers pile up. A few
  // beats may wait in the input and W stages beyond the pages.
  localparam int ELASTIC_BEATS = 24;

  task automatic count_receive_held(output int beats);
    longint unsigned first = lrx_beats;
    w_hold = 1;
    for (int i = 0; i < 8; i++)
      send_packet(rx_entries[0], 0, 4096);
    wait_lrx_stall(60);
    beats = int'(lrx_beats - first);
    if (beats > 8 * int'(model.rx_page_cap) + ELASTIC_BEATS)
      fail($sformatf("receive held %0d beats with RX_PAGE_CAP at %0d", beats, model.rx_page_cap));
    w_hold = 0;
    drain(4000, "receive held");
  endtask

  // With ltx held, transmit reads 1 KB packets while it can take their
  // pages, at least 4 and at most 5 of them at the worst start slot.
  task automatic count_transmit_held(output int reads);
    longint unsigned first = ar_count;
    ltx_hold = 1;
    for (int i = 0; i < 40; i++)
      send_descriptor(tx_entries[0], 0, 1024);
    wait_reads_stop(80);
    reads = int'(ar_count - first);
    ltx_hold = 0;
    drain(8000, "transmit held");
  endtask

  // The cap binds from above. Raising it must let a direction hold
  // more, at least half of the pages added.
  function automatic void check_caps(int rx_low, int rx_high, int tx_low, int tx_high, int cap_low, int cap_high);
    $display("page caps: receive held %0d beats at a cap of %0d and %0d at %0d; transmit read %0d packets of 1 KB at %0d and %0d at %0d",
             rx_low, cap_low, rx_high, cap_high, tx_high, 128 - cap_low, tx_low, 128 - cap_high);
    if (rx_low > 8 * cap_low + ELASTIC_BEATS || rx_high > 8 * cap_high + ELASTIC_BEATS)
      fail("receive held more pages than RX_PAGE_CAP");
    if (rx_high - rx_low < 4 * (cap_high - cap_low))
      fail("receive did not take the pages that a higher RX_PAGE_CAP gives");
    if (tx_high > (128 - cap_low) / 4 + 1 || tx_low > (128 - cap_high) / 4 + 1)
      fail("transmit held more than 128 - RX_PAGE_CAP pages");
    if (tx_high <= tx_low)
      fail("transmit did not take the pages that a lower RX_PAGE_CAP leaves");
  endfunction

  task automatic test_config();
    logic [8:0]       rx_entry;
    logic [8:0]       tx_entry;
    int               rx_at_17;
    int               rx_at_48;
    int               tx_at_111;
    int               tx_at_80;
    longint unsigned  first;

    set_up_entries(3, 2);
    rx_entry = rx_entries[1];
    tx_entry = tx_entries[0];

    // Register writes and rejected values
    write_register(REG_CONTROL, 64'd3);
    write_register(REG_RX_PAGE_CAP, 64'd17);
    write_register(REG_RX_PAGE_CAP, 64'd111);
    write_register(REG_RX_PAGE_CAP, 64'd16);
    write_register(REG_RX_PAGE_CAP, 64'd112);
    write_register(REG_RX_PAGE_CAP, 64'd0);
    write_register(REG_RX_PAGE_CAP, 64'd127);
    write_register(REG_RX_PAGE_CAP, 64'd48);
    write_register(9'd2, 64'd1);
    write_register(9'd300, 64'd0);
    send_config(4'd2, rx_entries[0], 64'd0);
    send_config(4'd7, rx_entries[0], 64'd0);
    send_config(4'd15, rx_entries[0], 64'd0);

    // Length errors change nothing
    send_config(OP_TABLE, rx_entries[0], 64'd0, 64, 2);
    send_config(OP_TABLE, rx_entries[0], 64'd0, 32, 2);
    send_config(OP_TABLE, rx_entries[0], 64'd0, 96, 3);
    send_config(OP_TABLE, rx_entries[0], 64'd0, 0, 1);
    send_packet(rx_entries[0], 64, 256);
    drain(4000, "register writes");

    // Writes meet receive traffic on one entry, back to back
    send_packet(rx_entry, 0, 128);
    write_entry(rx_entry, entry_value(new_page(1), 1, 0, 1));
    send_packet(rx_entry, 32, 160);
    write_entry(rx_entry, entry_value(new_page(1), 0, 0, 1));
    send_packet(rx_entry, 0, 128);
    write_entry(rx_entry, entry_value(new_page(1), 1, 1, 0));
    send_packet(rx_entry, 0, 128);
    write_entry(rx_entry, entry_value(new_page(1), 1, 0, 1));
    send_packet(rx_entry, 100, 300);
    drain(4000, "receive ordering");

    // Writes meet transmit traffic on one entry. A descriptor taken
    // before the acknowledgement may see either value.
    write_entry(tx_entry, entry_value(new_page(0), 1, 1, 0));
    send_descriptor(tx_entry, 0, 128);
    drain(4000, "transmit ordering");
    send_descriptor(tx_entry, 64, 256);
    drain(4000, "transmit ordering");
    write_entry(tx_entry, entry_value(new_page(0), 0, 1, 0));
    send_descriptor(tx_entry, 0, 128);
    drain(4000, "transmit ordering");
    send_descriptor(tx_entry, 0, 128);
    write_entry(tx_entry, entry_value(new_page(0), 1, 0, 1));
    drain(4000, "transmit ordering");
    send_descriptor(tx_entry, 0, 128);
    write_entry(tx_entry, entry_value(new_page(0), 1, 1, 0));
    drain(4000, "transmit ordering");
    send_descriptor(tx_entry, 32, 128);
    drain(4000, "transmit ordering");

    // Enables
    write_register(REG_CONTROL, 64'd2);
    send_packet(rx_entries[2], 0, 128);
    write_entry(rx_entries[2], entry_value(new_page(1), 1, 0, 1));
    send_descriptor(tx_entries[1], 0, 128);
    drain(4000, "receive disabled");
    write_register(REG_CONTROL, 64'd1);
    send_descriptor(tx_entries[1], 0, 128);
    drain(4000, "transmit disabled");
    send_descriptor(tx_entries[1], 0, 128);
    send_packet(rx_entries[2], 0, 128);
    drain(4000, "transmit disabled");
    write_register(REG_CONTROL, 64'd0);
    drain(4000, "both disabled");
    send_descriptor(tx_entries[1], 0, 128);
    send_packet(rx_entries[2], 0, 128);
    drain(4000, "both disabled");
    write_register(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFF3);
    drain(4000, "both enabled");
    send_descriptor(tx_entries[1], 0, 128);
    send_packet(rx_entries[2], 0, 128);
    drain(4000, "both enabled");

    // RX_PAGE_CAP against the pages each direction takes, with a
    // rejected value after the cap of 17
    write_register(REG_RX_PAGE_CAP, 64'd17);
    write_register(REG_RX_PAGE_CAP, 64'd127);
    drain(4000, "page cap");
    count_receive_held(rx_at_17);
    count_transmit_held(tx_at_111);
    write_register(REG_RX_PAGE_CAP, 64'd48);
    drain(4000, "page cap");
    count_receive_held(rx_at_48);
    count_transmit_held(tx_at_80);
    check_caps(rx_at_17, rx_at_48, tx_at_80, tx_at_111, 17, 48);

    // A cap below the pages held stops new allocations. Two 4 KB
    // packets hold at least 32 pages when the cap drops to 17.
    w_hold = 1;
    send_packet(rx_entries[0], 0, 4096);
    send_packet(rx_entries[0], 0, 4096);
    wait (lrx_queue.size() == 0 && !lrx_valid);
    write_register(REG_RX_PAGE_CAP, 64'd17);
    wait (lrx_queue.size() == 0 && !lrx_valid);
    wait_cycles(40);
    first = lrx_beats;
    send_packet(rx_entries[0], 0, 4096);
    wait_cycles(300);
    if (lrx_beats - first > ELASTIC_BEATS)
      fail($sformatf("receive took %0d beats while holding more pages than its cap", lrx_beats - first));
    w_hold = 0;
    drain(6000, "cap below the pages held");
    write_register(REG_RX_PAGE_CAP, 64'd48);
    drain(4000, "page cap");
  endtask

  // ---------------------------------------------------------------
  // Test 5: errors
  // ---------------------------------------------------------------

  task automatic test_errors();
    logic [8:0]       good;
    logic [8:0]       missing;
    logic [8:0]       invalid;
    logic [8:0]       invalid_closed;
    logic [8:0]       no_write;
    logic [8:0]       slave_error;
    logic [8:0]       decode_error;
    logic [8:0]       read_good;
    logic [8:0]       no_read;
    logic [8:0]       invalid_no_read;
    logic [8:0]       read_slave_error;
    logic [8:0]       read_decode_error;
    longint unsigned  page;

    set_up_entries(1, 1);
    good      = rx_entries[0];
    read_good = tx_entries[0];
    missing   = new_index();
    invalid   = new_index();
    invalid_closed  = new_index();
    no_write  = new_index();
    slave_error  = new_index();
    decode_error = new_index();
    no_read   = new_index();
    invalid_no_read = new_index();
    read_slave_error  = new_index();
    read_decode_error = new_index();

    write_entry(invalid, entry_value(new_page(1), 0, 1, 1));
    write_entry(invalid_closed, entry_value(new_page(1), 0, 0, 0));
    write_entry(no_write, entry_value(new_page(1), 1, 1, 0));
    page = new_page(1);
    page_bresp[page] = 2'd2;
    write_entry(slave_error, entry_value(page, 1, 0, 1));
    page = new_page(1);
    page_bresp[page] = 2'd3;
    write_entry(decode_error, entry_value(page, 1, 0, 1));
    write_entry(no_read, entry_value(new_page(0), 1, 0, 1));
    write_entry(invalid_no_read, entry_value(new_page(0), 0, 0, 0));
    page = new_page(0);
    page_rresp[page] = 2'd2;
    write_entry(read_slave_error, entry_value(page, 1, 1, 0));
    page = new_page(0);
    page_rresp[page] = 2'd3;
    write_entry(read_decode_error, entry_value(page, 1, 1, 0));
    drain(2000, "error entries");

    // Receive header checks and their precedence
    send_packet(good, 0, 128, 0, -1, -1, -1, 4'd0);
    send_packet(good, 0, 128, 0, -1, -1, -1, 4'd2);
    send_packet(good, 0, 128, 0, -1, -1, -1, 4'd10);
    send_packet(good, 0, 256, 0, -1, -1, -1, 4'd15);
    send_packet(missing, 0, 64, 0, -1, -1, -1, 4'd3);
    send_packet(good, 0, 96);
    send_packet(good, 0, 127);
    send_packet(good, 0, 4097);
    send_packet(good, 0, 4128);
    send_packet(missing, 4000, 64);
    send_packet(good, 3969, 128);
    send_packet(good, 1, 4096);
    send_packet(missing, 4000, 200);
    send_packet(good, 3968, 128);
    send_packet(good, 0, 4096);
    send_packet(missing, 0, 128);
    send_packet(invalid, 0, 128);
    send_packet(invalid_closed, 0, 128);
    send_packet(no_write, 0, 128);
    send_packet(slave_error, 0, 128);
    send_packet(decode_error, 40, 300);
    send_packet(slave_error, 0, 256, 0, 2);
    send_packet(missing, 0, 256, 0, 2);
    send_packet(good, 200, 512);
    drain(8000, "receive errors");

    // Receive disabled
    write_register(REG_CONTROL, 64'd2);
    send_packet(good, 0, 128);
    send_packet(good, 0, 128, 0, -1, -1, -1, 4'd5);
    send_packet(good, 0, 64);
    send_packet(missing, 0, 128);
    write_entry(invalid, entry_value(new_page(1), 0, 1, 1));
    write_register(REG_CONTROL, 64'd3);
    send_packet(good, 0, 128);
    drain(4000, "receive disabled");

    // Transmit descriptor checks and their precedence
    send_descriptor(read_good, 0, 0);
    send_descriptor(read_good, 0, 127);
    send_descriptor(read_good, 0, 4097);
    send_descriptor(read_good, 0, 8191);
    send_descriptor(missing, 4090, 50);
    send_descriptor(read_good, 4000, 200);
    send_descriptor(read_good, 1, 4096);
    send_descriptor(missing, 4000, 200);
    send_descriptor(read_good, 3968, 128);
    send_descriptor(missing, 0, 128);
    send_descriptor(invalid_no_read, 0, 128);
    send_descriptor(no_read, 0, 128);
    send_descriptor(read_slave_error, 0, 128);
    send_descriptor(read_decode_error, 33, 4000);
    send_descriptor(read_slave_error, 0, 4096);
    send_descriptor(read_good, 5, 300);
    drain(8000, "transmit errors");

    // Transmit disabled
    write_register(REG_CONTROL, 64'd1);
    drain(2000, "transmit disabled");
    send_descriptor(read_good, 0, 128);
    send_descriptor(read_good, 0, 0);
    send_descriptor(missing, 0, 128);
    drain(4000, "transmit disabled");
    write_register(REG_CONTROL, 64'd3);
    drain(2000, "transmit enabled");
    send_descriptor(read_good, 0, 128);
    drain(4000, "transmit enabled");

    // Random error responses on both buses
    b_error_pct  = 25;
    r_error_pct  = 25;
    rx_min_count = 128;
    rx_max_count = 1024;
    tx_min_count = 128;
    tx_max_count = 1024;
    rx_aligned   = 0;
    tx_aligned   = 0;
    limit_traffic(16, 16);
    wait (rx_sent == rx_limit && tx_sent == tx_limit);
    drain(8000, "random host errors");
    stop_traffic();
  endtask

  // ---------------------------------------------------------------
  // Test 6: length
  // ---------------------------------------------------------------

  task automatic test_length();
    logic [8:0] good;
    logic [8:0] slave_error;
    logic [8:0] missing;
    longint unsigned page;

    set_up_entries(2, 0);
    good    = rx_entries[0];
    missing = new_index();
    slave_error = new_index();
    page = new_page(1);
    page_bresp[page] = 2'd2;
    write_entry(slave_error, entry_value(page, 1, 0, 1));
    drain(2000, "length entries");

    // Early end beats
    send_packet(good, 0, 256, 0, 3);
    send_packet(good, 17, 256, 0, 3);
    send_packet(good, 64, 128, 0, 0);
    send_packet(good, 0, 4096, 0, 10);
    send_packet(good, 5, 130, 0, 3);
    send_packet(good, 0, 128);

    // Late end beats
    send_packet(good, 0, 128, 0, 6);
    send_packet(good, 31, 128, 0, 4);
    send_packet(good, 0, 130, 0, 5);
    send_packet(good, 0, 4096, 0, 130);
    send_packet(good, 9, 130);
    send_packet(good, 0, 128);

    // Beats outside packets
    send_loose_beats(3);
    send_packet(good, 0, 160);
    send_loose_beats(1, 1);
    send_loose_beats(2);
    send_packet(good, 3, 128);
    send_packet(good, 0, 256, 0, 2);
    send_loose_beats(2);
    send_packet(good, 0, 128, 0, 6);
    send_loose_beats(1, 1);
    send_packet(good, 64, 192);

    // Start beats inside a packet
    send_packet(good, 0, 256, 0, -1, -1, 2);
    send_packet(good, 11, 256, 0, -1, -1, 5);
    send_packet(good, 0, 128, 0, 6, -1, 5);
    send_packet(good, 0, 128, 0, -1, -1, 3);

    // Precedence over and under the other statuses
    send_packet(slave_error, 0, 256, 0, 2);
    send_packet(slave_error, 0, 128, 0, 5);
    send_packet(missing, 0, 256, 0, 1);
    send_packet(missing, 0, 128, 0, 6);
    send_packet(good, 0, 64, 0, 4);
    send_packet(good, 4000, 128, 0, 1);
    send_packet(good, 1000, 2000);
    drain(8000, "length");

    // Random end beats under back-pressure
    awready_pct = 70;
    wready_pct  = 70;
    lrx_gap_pct = 20;
    for (int i = 0; i < 16; i++) begin
      int count = pick_count(128, 1024);
      int beats = beats_of(count);
      int end_beat = ($urandom % 3 == 0) ? beats - 1 : $urandom % (beats + 4);
      send_packet(rx_entries[i % 2], pick_offset(count, 0), count, $urandom % 3, end_beat, -1, ($urandom % 4 == 0) ? 1 : -1);
      if ($urandom % 3 == 0)
        send_loose_beats(1 + $urandom % 2, $urandom % 2);
    end
    drain(10000, "random end beats");
  endtask

  // ---------------------------------------------------------------
  // Test 7: corners
  // ---------------------------------------------------------------

  task automatic test_corners();
    logic [8:0]       missing;
    longint unsigned  first;
    longint unsigned  taken;
    longint unsigned  reads;
    int               held;

    set_up_entries(4, 4);
    missing = new_index();

    // Completion queue: full, pops at full with a push offered, wrap
    qcpl_hold = 1;
    first = lrx_headers;
    for (int i = 0; i < 100; i++)
      send_packet(missing, 0, 128);
    for (int i = 0; i < 20; i++)
      send_descriptor(missing, 0, 128);
    wait_cycles(1000);
    held = int'(lrx_headers - first);
    $display("corners: %0d packets and %0d descriptors taken while completions were held", held, qdesc_count);
    if (held + 20 < 64)
      fail($sformatf("only %0d completions made while the completion queue was held", held + 20));
    for (int i = 0; i < 6; i++) begin
      wait_qcycles(1);
      qcpl_hold = 0;
      wait_qcycles(1);
      qcpl_hold = 1;
      wait_qcycles(30);
    end
    qcpl_hold = 0;
    drain(6000, "completion queue");
    for (int i = 0; i < 100; i++) begin
      @(posedge qclk);
      if (qcpl_valid)
        fail("qcpl_valid high with the completion queue empty");
    end

    // Completions behind write responses and sent packets, with the
    // completion queue full
    qcpl_hold = 1;
    for (int i = 0; i < 80; i++) begin
      send_packet(rx_entries[i % 4], 32 * (i % 120), 128);
      send_descriptor(tx_entries[i % 4], 32 * (i % 120), 128);
    end
    wait_cycles(1200);
    for (int i = 0; i < 4; i++) begin
      wait_qcycles(1);
      qcpl_hold = 0;
      wait_qcycles(1);
      qcpl_hold = 1;
      wait_qcycles(40);
    end
    qcpl_hold = 0;
    drain(6000, "completions behind responses");

    // Descriptor queue: full, pops at full with a push offered, wrap
    ar_hold = 1;
    first = qdesc_count;
    for (int i = 0; i < 90; i++)
      send_descriptor(tx_entries[i % 4], 32 * (i % 8), 128);
    wait_qdesc_full();
    taken = qdesc_count - first;
    $display("corners: %0d descriptors taken with reads held", taken);
    if (taken < 64)
      fail($sformatf("the descriptor queue filled after %0d descriptors", taken));
    for (int i = 0; i < 4; i++) begin
      wait_cycles(1);
      ar_hold = 0;
      wait_cycles(1);
      ar_hold = 1;
      wait_cycles(60);
    end
    if (qdesc_count - first <= taken)
      fail("no descriptor was taken after the queue was popped at full");
    ar_hold = 0;
    drain(6000, "descriptor queue");

    // Free list: every page in use, the receive cap's 48 by 4 KB packets
    // under a W stall and transmit's 80 by 1 KB packets under an ltx
    // stall. A push at full, a page freed while all are free, cannot be
    // offered from the ports, since a page is freed only after it was
    // taken.
    w_hold   = 1;
    ltx_hold = 1;
    first = lrx_beats;
    reads = ar_count;
    for (int i = 0; i < 6; i++)
      send_packet(rx_entries[i % 4], 0, 4096);
    for (int i = 0; i < 30; i++)
      send_descriptor(tx_entries[i % 4], 1024 * (i % 4), 1024);
    wait_lrx_stall(60);
    wait_reads_stop(80);
    held  = int'(lrx_beats - first);
    reads = ar_count - reads;
    $display("corners: pages in use by %0d receive beats and %0d transmit reads of 1 KB", held, reads);
    if (held > 8 * 48 + ELASTIC_BEATS || reads > 80 / 4 + 1)
      fail($sformatf("receive held %0d beats and transmit %0d reads, beyond 48 and 80 pages", held, reads));
    if (held < 4 * 48 || reads < 80 / 10)
      fail($sformatf("receive held %0d beats and transmit %0d reads, far below 48 and 80 pages", held, reads));
    w_hold   = 0;
    ltx_hold = 0;
    drain(8000, "free list");

    // Well over 128 further allocations wrap the free list
    limit_traffic(150, 150);
    wait (rx_sent == rx_limit && tx_sent == tx_limit);
    drain(8000, "free list wrap");
    stop_traffic();
  endtask

  // ---------------------------------------------------------------
  // Test 8: fairness
  // ---------------------------------------------------------------

  // The fairness rule for two requesters that hold their requests:
  // neither waits more than one lookup of the other. From the ports,
  // a receive packet's header-to-AW time may grow by one cycle over
  // the idle bound of 6, and a descriptor's acceptance-to-AR time by
  // one cycle over the worst seen with the table idle.
  task automatic test_fairness();
    int         receive_idle;
    int         transmit_idle;
    int         spare[$];
    logic [8:0] missing;

    set_up_entries(4, 4);
    missing = new_index();
    for (int i = 0; i < 8; i++)
      spare.push_back(new_index());

    // Each direction alone
    clear_timing();
    for (int i = 0; i < 16; i++)
      send_packet(rx_entries[i % 4], 32 * i, 128, 17 + i % 5);
    drain(4000, "receive alone");
    receive_idle = aw_latency_max;
    clear_timing();
    for (int i = 0; i < 48; i++)
      send_descriptor(tx_entries[i % 4], 32 * i, 128, 6 + $urandom % 5);
    drain(6000, "transmit alone");
    transmit_idle = ar_latency_max;
    $display("fairness: idle latency %0d cycles to AW, %0d cycles from descriptor to AR", receive_idle, transmit_idle);

    // Data packets at full rate against a descriptor every 5 cycles
    clear_timing();
    for (int i = 0; i < 150; i++) begin
      send_packet(rx_entries[i % 4], 32 * (i % 120), 128);
      send_descriptor(tx_entries[i % 4], 32 * (i % 120), 128, 3);
    end
    drain(8000, "both directions");
    $display("fairness: with both directions, worst %0d cycles to AW and %0d to AR", aw_latency_max, ar_latency_max);
    if (aw_latency_max > 6 + 1)
      fail($sformatf("a receive lookup waited: header to AW took %0d cycles", aw_latency_max));
    if (ar_latency_max > transmit_idle + 1)
      fail($sformatf("a transmit lookup waited: descriptor to AR took %0d cycles against %0d idle", ar_latency_max, transmit_idle));

    // Back-to-back transmit lookups against data packets at full rate.
    // Descriptors to an invalid entry each take a lookup and nothing
    // else, so transmit asks for the table as often as it can.
    clear_timing();
    for (int i = 0; i < 160; i++)
      send_descriptor(missing, 0, 128);
    for (int i = 0; i < 60; i++)
      send_packet(rx_entries[i % 4], 32 * i, 128);
    drain(8000, "transmit lookups against data packets");
    $display("fairness: against back-to-back transmit lookups, worst %0d cycles to AW", aw_latency_max);
    if (aw_latency_max > 6 + 1)
      fail($sformatf("a receive lookup waited behind transmit lookups: header to AW took %0d cycles", aw_latency_max));

    // Table writes every cycle against descriptors
    clear_timing();
    for (int i = 0; i < 240; i++)
      write_entry(9'(spare[i % 8]), entry_value(new_page(1), 1, 0, 1));
    for (int i = 0; i < 40; i++)
      send_descriptor(tx_entries[i % 4], 32 * i, 128, 7);
    drain(8000, "table writes against reads");
    $display("fairness: against table writes, worst %0d cycles to AR", ar_latency_max);
    if (ar_latency_max > transmit_idle + 1)
      fail($sformatf("a transmit lookup waited behind table writes: descriptor to AR took %0d cycles against %0d idle",
                     ar_latency_max, transmit_idle));

    alternating_completions();
  endtask

  // Completions of both directions with both backed up. One-beat packets
  // and descriptors below 128 bytes fail their count check at once, so
  // each direction makes completions faster than a queue engine that
  // takes one in two, and a direction that the merge shuts out keeps its
  // input stalled long enough for the merge check to see it.
  bit feeding;

  task automatic feed_failing_work();
    while (feeding) begin
      if (lrx_queue.size() < 8)
        push_beats(data_header(TYPE_DATA, rx_entries[$urandom % 4], 0, rx_tag++), 1 + $urandom % 32, 1);
      if (qdesc_queue.size() < 8)
        send_descriptor(tx_entries[$urandom % 4], 0, $urandom % 128);
      wait_cycles(1);
    end
  endtask

  task automatic alternating_completions();
    int backed_up_cycles = 1600;

    clear_merge_figures();
    qcpl_hold = 1;
    feeding   = 1;
    fork
      feed_failing_work();
    join_none
    wait_lrx_stall();
    wait_qdesc_full();
    qcpl_hold      = 0;
    qcpl_ready_pct = 50;
    wait_cycles(backed_up_cycles);
    feeding        = 0;
    qcpl_ready_pct = 100;
    drain(8000, "completions of both directions");

    $display("fairness: %0d receive and %0d transmit completions from full queues, %0d of them known to wait at the merge",
             merge_taken_count[RECEIVE], merge_taken_count[TRANSMIT], merge_heads_waited);
  endtask

  // ---------------------------------------------------------------
  // Test 9: reset_core
  // ---------------------------------------------------------------

  task automatic background_traffic(int low, int high);
    rx_min_count = low;
    rx_max_count = high;
    tx_min_count = low;
    tx_max_count = high;
    rx_aligned   = 0;
    tx_aligned   = 0;
    rx_traffic   = 1;
    tx_traffic   = 1;
  endtask

  // The packet that follows the reset goes to an entry never written
  // since, so it must end in MISS with no host traffic. It is offered
  // before the release to be taken in the first cycle that lrx_ready
  // allows.
  task automatic first_access_after_core_reset();
    longint unsigned first = lrx_headers;
    realtime         release_time;
    #(reset_length);
    send_packet(rx_entries[0], 0, 128);
    send_descriptor(tx_entries[0], 0, 128);
    release_core_reset();
    release_time = $realtime;
    wait (lrx_headers != first);
    if (cycles_between(release_time, $realtime) > 8)
      fail("the first packet after the core reset waited more than 8 cycles");
  endtask

  task automatic test_reset_core();
    int rx_held;

    set_up_entries(4, 4);
    ltx_ready_pct  = 80;
    wready_pct     = 80;
    qcpl_ready_pct = 70;
    write_register(REG_RX_PAGE_CAP, 64'd20);
    drain(2000, "registers");

    // Mid-traffic, at the minimum length
    for (int n = 0; n < 4; n++) begin
      background_traffic(128, 1024);
      wait_cycles(80 + $urandom % 240);
      stop_traffic();
      assert_core_reset();
      first_access_after_core_reset();
      drain(4000, "first access after the core reset");
      rewrite_entries();
      drain(4000, "entries after the core reset");
    end

    // Registers return to their reset values
    write_register(REG_CONTROL, 64'd0);
    write_register(REG_RX_PAGE_CAP, 64'd17);
    drain(2000, "registers");
    core_reset_pulse();
    wait (!flushing);
    rewrite_entries();
    send_packet(rx_entries[1], 0, 128);
    send_descriptor(tx_entries[1], 0, 128);
    drain(4000, "after the core reset");
    ltx_ready_pct  = 100;
    wready_pct     = 100;
    qcpl_ready_pct = 100;
    count_receive_held(rx_held);
    if (rx_held <= 8 * 17 + ELASTIC_BEATS)
      fail($sformatf("receive held only %0d beats after the reset, as if RX_PAGE_CAP kept 17", rx_held));
  endtask

  // ---------------------------------------------------------------
  // Test 10: reset_queue
  // ---------------------------------------------------------------

  task automatic test_reset_queue();
    logic [8:0]      missing;
    longint unsigned first;
    longint unsigned reads;

    set_up_entries(4, 4);
    missing = new_index();

    // Mid-traffic at the minimum length, with the core kept moving
    for (int n = 0; n < 3; n++) begin
      background_traffic(128, 512);
      qcpl_ready_pct = 70;
      wait_cycles(60 + $urandom % 200);
      first = lrx_beats;
      queue_reset_pulse();
      wait (!flushing);
      wait_cycles(20);
      if (lrx_beats == first)
        fail("link receive stopped during the queue reset");
      wait_cycles(100);
    end
    stop_traffic();
    qcpl_ready_pct = 100;
    drain(6000, "queue reset");

    // Two queue resets in a row while a read is outstanding
    read_round_trip = 400;
    reads = ar_count;
    send_descriptor(tx_entries[0], 0, 256);
    wait (ar_count != reads);
    read_round_trip = 16;
    wait_cycles(10);
    queue_reset_pulse();
    wait (!flushing);
    wait_cycles(4);
    send_descriptor(tx_entries[1], 0, 128);
    send_packet(rx_entries[0], 0, 128);
    wait_cycles(30);
    queue_reset_pulse();
    wait (!flushing);
    send_descriptor(tx_entries[2], 0, 128);
    send_packet(rx_entries[1], 0, 128);
    drain(4000, "two queue resets");

    // A completion on offer when the core reset alone arrives is held
    // until taken, and the rest are lost.
    qcpl_hold = 1;
    for (int i = 0; i < 3; i++)
      send_packet(missing, 0, 128);
    send_descriptor(missing, 0, 128);
    wait (lrx_queue.size() == 0 && !lrx_valid && qcpl_valid);
    wait_cycles(60);
    assert_core_reset();
    if (!held_completion)
      fail("no completion was on offer for the core reset");
    #(reset_length);
    release_core_reset();
    wait_qcycles(30);
    if (!qcpl_valid)
      fail("the offered completion was withdrawn during the core reset");
    if (qdesc_ready)
      fail("qdesc_ready rose before the held completion was taken");
    qcpl_hold = 0;
    wait (!held_completion);
    wait (!flushing);
    rewrite_entries();
    drain(4000, "held completion");

    // First access after a queue reset
    assert_queue_reset();
    #(reset_length);
    send_descriptor(tx_entries[3], 0, 128);
    send_packet(rx_entries[2], 0, 128);
    first = qdesc_count;
    release_queue_reset();
    wait (qdesc_count != first);
    if ($realtime != flush_end_time)
      fail("the first descriptor after the queue reset was not taken when qdesc_ready rose");
    drain(4000, "first access after the queue reset");
  endtask

  // ---------------------------------------------------------------
  // Test 11: reset_both
  // ---------------------------------------------------------------

  // Both resets at the minimum length, together or overlapping by a
  // few nanoseconds either way.
  task automatic pair_of_resets(int variant);
    case (variant % 3)
      0: both_resets_pulse(0, 1);
      1: both_resets_pulse(3000, 1);
      2: both_resets_pulse(3000, 0);
    endcase
    wait (!flushing);
  endtask

  task automatic recover_after_resets();
    rewrite_entries();
    drain(4000, "entries after the resets");
    send_packet(rx_entries[$urandom % 4], 0, 128);
    send_descriptor(tx_entries[$urandom % 4], 0, 128);
    drain(4000, "first traffic after the resets");
  endtask

  task automatic test_reset_both();
    logic [8:0]      missing;
    longint unsigned first;

    set_up_entries(4, 4);
    missing = new_index();

    // From random traffic, together and overlapping
    for (int n = 0; n < 3; n++) begin
      background_traffic(128, 1024);
      qcpl_ready_pct = 80;
      wait_cycles(50 + $urandom % 250);
      stop_traffic();
      pair_of_resets(n);
      qcpl_ready_pct = 100;
      recover_after_resets();
    end

    // Swept over each cycle of a descriptor's crossing
    for (int k = 0; k < 10; k++) begin
      background_traffic(128, 256);
      wait_cycles($urandom % 30);
      stop_traffic();
      wait (qdesc_queue.size() == 0 && !qdesc_valid);
      first = qdesc_count;
      send_descriptor(tx_entries[k % 4], 0, 128);
      wait (qdesc_count != first);
      wait_cycles(k);
      pair_of_resets(k);
      recover_after_resets();
    end

    // Swept over each cycle of a completion's crossing
    for (int k = 0; k < 12; k++) begin
      background_traffic(128, 256);
      wait_cycles($urandom % 30);
      stop_traffic();
      wait (lrx_queue.size() == 0 && !lrx_valid);
      first = lrx_headers;
      send_packet(missing, 0, 128);
      wait (lrx_headers != first);
      wait_qcycles(k);
      pair_of_resets(k);
      recover_after_resets();
    end
  endtask

  // ---------------------------------------------------------------
  // Test 12: backlog
  // ---------------------------------------------------------------

  task automatic test_backlog();
    longint unsigned start;
    int              window = 800;
    real             rate;

    set_up_entries(4, 4);
    write_round_trip = 40;
    read_round_trip  = 40;

    // Receive returns to full rate from a backlog at its page cap
    w_hold       = 1;
    rx_min_count = 128;
    rx_max_count = 128;
    rx_aligned   = 1;
    rx_idle      = 3;
    rx_traffic   = 1;
    wait_lrx_stall(60);
    rx_idle = 0;
    w_hold  = 0;
    wait_cycles(200);
    start = lrx_beats;
    wait_cycles(window);
    rate = rate_pct(lrx_beats - start, window);
    $display("backlog: receive rate %0.2f%% after the backlog", rate);
    if (rate < 99.0)
      fail($sformatf("receive did not return to full rate after its backlog: %0.2f%%", rate));
    stop_traffic();
    drain(6000, "receive backlog");

    // Transmit keeps full rate while receive drains its backlog
    tx_min_count = 4096;
    tx_max_count = 4096;
    tx_aligned   = 1;
    w_hold       = 1;
    limit_traffic(400, 24);
    wait_cycles(600);
    start = ltx_beats;
    wait_cycles(600);
    w_hold = 0;
    wait_cycles(900);
    rate = rate_pct(ltx_beats - start, 1500);
    $display("backlog: transmit rate %0.2f%% while receive drained", rate);
    if (rate < 99.0)
      fail($sformatf("transmit fell below full rate while receive drained: %0.2f%%", rate));
    stop_traffic();
    drain(8000, "transmit with a receive backlog");

    transmit_at_receive_cap();
  endtask

  // ---------------------------------------------------------------
  // Transmit against a full receive cap
  // ---------------------------------------------------------------

  longint unsigned w_beats;
  longint unsigned ltx_starts;
  realtime         ltx_start_time;
  longint unsigned held_base;
  int              held_low;

  always @(posedge clk)
    if (rst_n) begin
      if (m_axi_wvalid && m_axi_wready)
        w_beats++;
      if (ltx_valid && ltx_ready && ltx_sop) begin
        ltx_starts++;
        ltx_start_time = $realtime;
      end
    end

  // Beats taken on lrx and not yet sent on W. Every beat of an aligned
  // 4 KB packet becomes one W beat.
  function automatic int receive_held();
    return int'(lrx_beats - w_beats - held_base);
  endfunction

  // Receive fills its cap under a held W and then runs on at full rate
  // with its backlog intact, so transmit has 128 - RX_PAGE_CAP pages.
  //
  // Receive counts as at its cap while it holds the data of all but six
  // of its pages. The offer and the spare hold none, and a packet leaves
  // part of its first and last pages empty.
  task automatic fill_receive_cap();
    held_base    = lrx_beats - w_beats;
    held_low     = 8 * (int'(model.rx_page_cap) - 6);
    rx_min_count = 4096;
    rx_max_count = 4096;
    rx_aligned   = 1;
    w_hold       = 1;
    rx_traffic   = 1;
    wait_lrx_stall(60);
    $display("backlog: receive holds %0d beats under a held W at a cap of %0d pages",
             receive_held(), model.rx_page_cap);
    w_hold = 0;
  endtask

  // Rate from the start of one ltx packet to the start of the packet a
  // given number later, after a warm-up. Descriptors cover the warm-up
  // at full rate, the window and four packets more, so that the
  // descriptor queue never holds much beyond.
  task automatic capped_transmit(int size, int packets, output real rate);
    int              beats  = size / BEAT_BYTES;
    int              warmup = 3 * read_round_trip + 2 * beats + 200;
    int              held_start;
    longint unsigned first;
    realtime         from;

    tx_min_count = size;
    tx_max_count = size;
    tx_aligned   = 1;
    tx_sent      = 0;
    tx_limit     = warmup / beats + packets + 4;
    tx_traffic   = 1;
    wait_cycles(warmup);

    held_start = receive_held();
    first      = ltx_starts;
    wait (ltx_starts != first);
    from  = ltx_start_time;
    first = ltx_starts;
    wait (ltx_starts == first + packets);
    rate = rate_pct(packets * beats, cycles_between(from, ltx_start_time));

    $display("backlog: transmit rate %0.2f%% over %0d packets of %0d bytes at a cap of %0d, receive holding %0d and %0d beats",
             rate, packets, size, model.rx_page_cap, held_start, receive_held());
    if (held_start < held_low || receive_held() < held_low)
      fail($sformatf("receive held fewer than %0d beats beside %0d-byte transmit packets", held_low, size));
  endtask

  // At the reset cap transmit has 80 pages and keeps full rate on both
  // sizes. A cap of 96 leaves it 32, and each 4 KB read then waits until
  // the packet before it has sent its first two pages.
  task automatic transmit_at_receive_cap();
    int  trip = 4 * OUTSTANDING - 8;
    real rate_128;
    real rate_4096;
    real rate_short;
    real low;
    real high;

    write_round_trip = trip;
    read_round_trip  = trip;

    // Reset cap
    fill_receive_cap();
    capped_transmit(128, 256, rate_128);
    capped_transmit(4096, 8, rate_4096);
    $display("FIGURE tx_rate_capped_128_pct %0.2f", rate_128);
    $display("FIGURE tx_rate_capped_4096_pct %0.2f", rate_4096);
    $display("FIGURE tx_rate_capped_pct %0.2f", (rate_128 < rate_4096) ? rate_128 : rate_4096);
    if (rate_128 < 99.0 || rate_4096 < 99.0)
      fail($sformatf("transmit fell to %0.2f%% on 128-byte and %0.2f%% on 4 KB packets against a full receive cap",
                     rate_128, rate_4096));
    stop_traffic();
    drain(8000, "transmit against a full receive cap");

    // Cap of 96
    write_register(REG_RX_PAGE_CAP, 64'd96);
    drain(2000, "receive cap of 96");
    fill_receive_cap();
    capped_transmit(4096, 8, rate_short);
    low  = 100.0 * 128 / (trip + 160);
    high = 100.0 * 128 / (trip + 144);
    $display("FIGURE tx_rate_cap96_pct %0.2f", rate_short);
    if (rate_short < low || rate_short > high)
      fail($sformatf("transmit ran at %0.2f%% on 4 KB packets with 32 pages, expected %0.2f to %0.2f", rate_short, low, high));
    stop_traffic();
    drain(8000, "transmit against a receive cap of 96");
    write_register(REG_RX_PAGE_CAP, 64'd48);
    drain(2000, "receive cap back at 48");
  endtask

  // ---------------------------------------------------------------
  // Test 13: page_budget
  // ---------------------------------------------------------------

  // A 128-byte packet holds one transmit page for the page take, the
  // block's overhead, the round trip, 4 cycles of fill and 4 of read-out,
  // so 128 - RX_PAGE_CAP pages carry four beats each per life. The
  // overhead runs from 3 cycles, the read slot's 7 less the R beats that
  // the fill already counts, to 16. Where the pages allow more than full
  // rate the trackers set the rate, and the floor is the bench's 99%.
  function automatic real page_budget_pct(int trip, int cap, int overhead);
    real pct = 100.0 * 4 * (PAGES - cap) / (1 + overhead + trip + 4 + 4);
    return (pct > 100.0) ? 100.0 : pct;
  endfunction

  task automatic page_budget_cases();
    int  trip    = 4 * OUTSTANDING - 8;
    int  caps[2] = '{96, 111};
    real rate;
    real low;
    real high;

    write_round_trip = trip;
    read_round_trip  = trip;

    foreach (caps[k]) begin
      write_register(REG_RX_PAGE_CAP, 64'(caps[k]));
      drain(2000, $sformatf("receive cap of %0d", caps[k]));
      fill_receive_cap();
      capped_transmit(128, 256, rate);

      low  = page_budget_pct(trip, caps[k], 16);
      high = page_budget_pct(trip, caps[k], 3);
      if (low == 100.0)
        low = 99.0;
      $display("page_budget: transmit rate %0.2f%% on 128-byte packets at a cap of %0d and a %0d-cycle round trip, expected %0.2f to %0.2f",
               rate, caps[k], trip, low, high);
      $display("FIGURE tx_rate_cap%0d_128_pct %0.2f", caps[k], rate);
      if (rate < low || rate > high)
        fail($sformatf("transmit ran at %0.2f%% on 128-byte packets with %0d pages, expected %0.2f to %0.2f",
                       rate, PAGES - caps[k], low, high));

      stop_traffic();
      drain(8000, $sformatf("transmit against a receive cap of %0d", caps[k]));
    end

    write_register(REG_RX_PAGE_CAP, 64'd48);
    drain(2000, "receive cap back at 48");
  endtask

  task automatic test_page_budget();
    set_up_entries(4, 4);
    page_budget_cases();
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------

  task automatic finish_run(string test);
    int checked = 0;
    if (test == "workload")
      report_run_activity();
    if (error_count == 0)
      foreach (model.host_expect[address])
        if (model.host_expect[address] >= 0) begin
          checked++;
          if (host_byte(address) != byte'(model.host_expect[address])) begin
            fail($sformatf("host byte %h is %h, expected %h", address, host_byte(address), model.host_expect[address]));
            break;
          end
        end
    $display("%s: %0d receive packets (%0d written), %0d configuration packets, %0d descriptors, %0d transmit packets, %0d completions, %0d host bytes checked, %0d cycles",
             test, model.rx_packets, model.rx_bursts, model.config_packets, model.descriptors,
             model.tx_packets_sent, model.completions, checked, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %s", test, first_error);
    $finish;
  endtask

  task automatic watchdog(string test, int limit);
    wait_cycles(limit);
    fail($sformatf("watchdog: %s still running after %0d cycles, waiting for %s", test, limit, model.waiting_for()));
    finish_run(test);
  endtask

  initial begin : main
    string test;
    int    seed;

    model = new();
    reset_settings();
    clear_timing();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_clocks();
    fork
      watchdog(test, 60000);
    join_none
    power_on_reset();

    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "mixed":        test_mixed();
      "config":       test_config();
      "errors":       test_errors();
      "length":       test_length();
      "corners":      test_corners();
      "fairness":     test_fairness();
      "reset_core":   test_reset_core();
      "reset_queue":  test_reset_queue();
      "reset_both":   test_reset_both();
      "backlog":      test_backlog();
      "page_budget":  test_page_budget();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    drain(20000, "end of run");
    finish_run(test);
  end

endmodule
