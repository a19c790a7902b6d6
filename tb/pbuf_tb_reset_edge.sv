// ---------------------------------------------------------------
// pbuf_tb_reset_edge.sv  Core resets in the high phase of clk
// ---------------------------------------------------------------

module pbuf_tb_reset_edge;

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

  localparam int CLK_PERIOD   = 943;
  localparam int CLK_HIGH     = CLK_PERIOD / 2;
  localparam int QCLK_PERIOD  = 1250;
  localparam int RESET_LENGTH = 8 * QCLK_PERIOD;

  realtime  clk_rise;
  realtime  qclk_rise;
  longint   cycle;

  task automatic start_clocks();
    clk_period_ps = CLK_PERIOD;
    clk  = 0;
    qclk = 0;
    fork
      forever begin
        #(CLK_PERIOD - CLK_HIGH);
        clk = 1;
        #(CLK_HIGH);
        clk = 0;
      end
      begin
        #(QCLK_PERIOD / 3);
        forever begin
          #(QCLK_PERIOD - QCLK_PERIOD / 2);
          qclk = 1;
          #(QCLK_PERIOD / 2);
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

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // ---------------------------------------------------------------
  // Ports in reset
  // ---------------------------------------------------------------

  wire core_offers = lrx_ready | ltx_valid | m_axi_awvalid | m_axi_wvalid | m_axi_arvalid
                   | m_axi_bready | m_axi_rready;

  function automatic string core_offer_names();
    string names = "";
    if (lrx_ready)     names = {names, " lrx_ready"};
    if (ltx_valid)     names = {names, " ltx_valid"};
    if (m_axi_awvalid) names = {names, " awvalid"};
    if (m_axi_wvalid)  names = {names, " wvalid"};
    if (m_axi_arvalid) names = {names, " arvalid"};
    if (m_axi_bready)  names = {names, " bready"};
    if (m_axi_rready)  names = {names, " rready"};
    return names;
  endfunction

  // Sampled every 5 ps from 1 ps after the assertion, so that a port
  // that waits for a clock edge to fall is caught
  task automatic check_quiet_in_reset(int number);
    bit reported = 0;
    #1;
    while (rst_n === 1'b0 && !reported) begin
      if (core_offers !== 1'b0) begin
        fail($sformatf("reset %0d: offered in the core reset:%s", number, core_offer_names()));
        reported = 1;
      end
      if (qdesc_ready !== 1'b0) begin
        fail($sformatf("reset %0d: qdesc_ready high in the core reset", number));
        reported = 1;
      end
      #5;
    end
  endtask

  // ---------------------------------------------------------------
  // Table entries, host pages and packets
  // ---------------------------------------------------------------

  bit           index_taken[int];
  bit           page_taken[longint unsigned];
  logic [15:0]  rx_tag     = 16'h0000;
  logic [15:0]  tx_tag     = 16'h0000;
  logic [15:0]  config_tag = 16'h0000;
  logic [8:0]   rx_entries[$];
  logic [8:0]   tx_entries[$];
  logic [8:0]   spare_entries[$];

  function automatic logic [8:0] new_index();
    int index;
    do
      index = $urandom % ENTRIES;
    while (index_taken.exists(index));
    index_taken[index] = 1;
    return 9'(index);
  endfunction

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

  function automatic void push_beats(logic [63:0] header, int count, int beats,
                                     logic [255:0] first = '0, bit config_beat = 0);
    for (int b = 0; b < beats; b++) begin
      link_beat_t beat;
      beat.data        = (b == 0 && config_beat) ? first : random_beat();
      beat.sop         = (b == 0);
      beat.eop         = (b == beats - 1);
      beat.count       = (b == 0) ? 13'(count) : 13'($urandom);
      beat.idle_before = 0;
      if (b == 0 && !config_beat)
        beat.data[63:0] = header;
      lrx_queue.push_back(beat);
    end
  endfunction

  function automatic void send_packet(logic [8:0] index, int offset, int count);
    logic [63:0] header = {$urandom, $urandom};
    header[3:0]   = TYPE_DATA;
    header[12:4]  = index;
    header[27:16] = 12'(offset);
    header[47:32] = rx_tag++;
    push_beats(header, count, beats_of(count));
  endfunction

  function automatic void write_entry(logic [8:0] index, logic [63:0] value);
    logic [255:0] beat = random_beat();
    beat[3:0]    = TYPE_CONFIG;
    beat[7:4]    = OP_TABLE;
    beat[16:8]   = index;
    beat[47:32]  = config_tag++;
    beat[127:64] = value;
    push_beats('0, 32, 1, beat, 1);
  endfunction

  function automatic void send_descriptor(logic [8:0] index, int offset, int count);
    descriptor_t d;
    d.data        = {$urandom, $urandom};
    d.data[15:0]  = tx_tag++;
    d.data[24:16] = index;
    d.data[43:32] = 12'(offset);
    d.data[60:48] = 13'(count);
    d.idle_before = 0;
    qdesc_queue.push_back(d);
  endfunction

  // ---------------------------------------------------------------
  // Traffic that keeps the receive lookup queue occupied
  // ---------------------------------------------------------------

  // Table writes to spare entries among 128-byte packets, with transmit
  // lookups beside them, so that receive requests wait in the lookup
  // queue. Mostly data packets are sent, because acknowledgements wait
  // behind transmit packets on ltx and a full acknowledgement queue holds
  // every later header.
  bit traffic;
  bit feed_descriptors;
  int data_pct;

  always @(posedge clk)
    if (traffic && rst_n && lrx_queue.size() < 4) begin
      if ($urandom % 100 < data_pct)
        send_packet(rx_entries[$urandom % rx_entries.size()], 32 * ($urandom % 64), 128);
      else
        write_entry(spare_entries[$urandom % spare_entries.size()], entry_value(new_page(1), 1, 0, 1));
    end

  always @(posedge qclk)
    if (traffic && feed_descriptors && qrst_n && qdesc_queue.size() < 4)
      send_descriptor(tx_entries[$urandom % tx_entries.size()], 32 * ($urandom % 64), 128);

  // ---------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------

  function automatic bit sources_empty();
    return lrx_queue.size() == 0 && !lrx_valid && qdesc_queue.size() == 0 && !qdesc_valid;
  endfunction

  task automatic drain(int limit, string what);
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

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  task automatic power_on_reset();
    rst_n  = 1;
    qrst_n = 1;
    #1;
    rst_n  = 0;
    qrst_n = 0;
    flushing = 1;
    #(RESET_LENGTH + 2 * CLK_PERIOD);
    step_clear_of_edges();
    qrst_n = 1;
    step_clear_of_edges();
    rst_n = 1;
    wait (!flushing);
    wait_cycles(4);
  endtask

  // Resets move only away from either clock's rising edge
  task automatic step_clear_of_edges();
    realtime now;
    forever begin
      now = $realtime;
      if (now - clk_rise > 40 && clk_rise + CLK_PERIOD - now > 40
          && now - qclk_rise > 40 && qclk_rise + QCLK_PERIOD - now > 40)
        break;
      #37;
    end
  endtask

  // A completion on offer is held through a core reset alone. The model
  // forgets everything else in the core, and descriptors not yet offered
  // are dropped.
  task automatic assert_core_reset();
    bit offered = qrst_n && qcpl_valid && !held_completion;
    if (offered) begin
      held_completion = 1;
      held_data       = qcpl_data;
    end
    rst_n    = 0;
    flushing = 1;
    check(model.core_reset(offered, qcpl_data));
    lrx_queue.delete();
    lrx_abort = 1;
    qdesc_queue.delete();
  endtask

  // After the release nothing is offered for QUIET cycles. Nothing in
  // the core survives the reset, so no port may start a transfer and
  // the table must not be asked for. lrx_ready rises within 8 cycles.
  localparam int QUIET = 40;

  // qdesc_ready rises within 16 cycles of qclk once a held completion
  // has been taken
  task automatic check_qdesc_ready_rise(int number);
    wait (!held_completion);
    for (int i = 0; i < 17; i++) begin
      @(posedge qclk);
      if (qdesc_ready)
        return;
    end
    fail($sformatf("reset %0d: qdesc_ready did not rise within 16 cycles of qclk after the release", number));
  endtask

  task automatic check_quiet_after_release(int number);
    bit ready_seen = 0;
    for (int i = 1; i <= QUIET; i++) begin
      @(posedge clk);
      if (lrx_ready && !ready_seen) begin
        ready_seen = 1;
        if (i > 9)
          fail($sformatf("reset %0d: lrx_ready rose %0d cycles after the release", number, i - 1));
      end
      if (ltx_valid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
        fail($sformatf("reset %0d: a transfer offered %0d cycles after the release with nothing sent:%s",
                       number, i, core_offer_names()));
      if (qcpl_valid && !held_completion)
        fail($sformatf("reset %0d: completion %h offered after the release with nothing sent", number, qcpl_data));
      if (dut.u_xlate.u_low.u_sram.ce_in !== 1'b0)
        fail($sformatf("reset %0d: table access %0d cycles after the release with nothing sent", number, i));
    end
    if (!ready_seen)
      fail($sformatf("reset %0d: lrx_ready did not rise after the release", number));
  endtask

  // ---------------------------------------------------------------
  // Values the specification leaves undefined
  // ---------------------------------------------------------------

  // Printed at every edge of the reset and the four after its release,
  // so that runs on two designs can be compared line by line. None of
  // them is checked.
  task automatic print_undefined(int number);
    int edge_count = 0;
    int after      = 0;
    while (after < 4) begin
      @(posedge clk);
      #1;
      edge_count++;
      if (rst_n)
        after++;
      $display("reset_edge: reset %0d edge %0d, table pins ce %b we %b addr %h, awaddr %h awvalid %b, araddr %h arvalid %b",
               number, edge_count,
               dut.u_xlate.u_low.u_sram.ce_in, dut.u_xlate.u_low.u_sram.we_in,
               dut.u_xlate.u_low.u_sram.addr_in, m_axi_awaddr, m_axi_awvalid,
               m_axi_araddr, m_axi_arvalid);
    end
  endtask

  // ---------------------------------------------------------------
  // One reset
  // ---------------------------------------------------------------

  int resets_done;

  function automatic string request_kind(logic write);
    if (write)
      return "table write";
    return "lookup";
  endfunction

  // The last rise of qclk or the next one
  function automatic bit near_qclk_rise(realtime at);
    realtime next_rise = qclk_rise + QCLK_PERIOD;
    return at - qclk_rise < 20 || (next_rise - at < 20 && at - next_rise < 20);
  endfunction

  // Waits for an edge after which a request waits in entry 0 of the
  // lookup queue, then asserts rst_n `offset` ps after that edge. An
  // edge of qclk within 20 ps of the assertion moves it to a later
  // cycle, so that no edge sees the reset in its own time step.
  task automatic reset_with_entry_waiting(int number, int offset);
    realtime    target;
    bit         found = 0;
    logic       pending_write;
    logic [8:0] pending_index;
    logic       later_write;
    logic [8:0] later_index;

    // A descriptor left on offer would be taken after the release, so
    // the feed stops while the search runs. Descriptors already inside
    // the block keep transmit lookups going for a while.
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      feed_descriptors = 1;
      wait_cycles(100);
      feed_descriptors = 0;
      while (qdesc_queue.size() != 0 || qdesc_valid)
        @(posedge qclk);
      for (int i = 0; i < 200 && !found; i++) begin
        @(posedge clk);
        #1;
        target = clk_rise + offset;
        if (dut.u_rx_dma.lq_count != 2'd0 && dut.u_rx_dma.lq_rd == 1'b0 && !near_qclk_rise(target))
          found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("reset %0d: no request waited in entry 0 of the lookup queue", number));
      traffic = 0;
      return;
    end

    pending_write = dut.u_rx_dma.g_lookup[0].write_q;
    pending_index = dut.u_rx_dma.g_lookup[0].index_q;
    #(target - $realtime);
    if (clk !== 1'b1)
      fail($sformatf("reset %0d: clk is low at the assertion", number));
    traffic = 0;
    assert_core_reset();
    fork
      check_quiet_in_reset(number);
    join_none

    // Entry 0 just before the next rising edge
    #(clk_rise + CLK_PERIOD - 2 - $realtime);
    later_write = dut.u_rx_dma.g_lookup[0].write_q;
    later_index = dut.u_rx_dma.g_lookup[0].index_q;
    $display("reset_edge: reset %0d at %0d ps after the edge, entry 0 held a %s of entry %0d, before the next edge a %s of entry %0d",
             number, offset, request_kind(pending_write), pending_index, request_kind(later_write), later_index);

    fork
      print_undefined(number);
    join_none
    #(RESET_LENGTH - $realtime + target);
    step_clear_of_edges();
    rst_n = 1;
    fork
      check_qdesc_ready_rise(number);
    join_none
    check_quiet_after_release(number);
    wait (!flushing);
    resets_done++;
  endtask

  // ---------------------------------------------------------------
  // Recovery
  // ---------------------------------------------------------------

  // Every entry was cleared, spare entries included. The spare entries
  // are not written again, so packets to them end in MISS, which shows
  // that no table write waiting at the reset reached the table later.
  task automatic recover(int number);
    foreach (rx_entries[i])
      write_entry(rx_entries[i], entry_value(new_page(1), 1, 0, 1));
    foreach (tx_entries[i])
      write_entry(tx_entries[i], entry_value(new_page(0), 1, 1, 0));
    drain(4000, $sformatf("entries after reset %0d", number));

    foreach (spare_entries[i])
      send_packet(spare_entries[i], 0, 128);
    foreach (rx_entries[i])
      send_packet(rx_entries[i], 32 * ($urandom % 64), 128 + 32 * ($urandom % 4));
    foreach (tx_entries[i])
      send_descriptor(tx_entries[i], 32 * ($urandom % 64), 128 + 32 * ($urandom % 4));
    drain(6000, $sformatf("packets after reset %0d", number));
  endtask

  // ---------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------

  task automatic set_up_entries();
    for (int i = 0; i < 4; i++) begin
      rx_entries.push_back(new_index());
      tx_entries.push_back(new_index());
    end
    for (int i = 0; i < 8; i++)
      spare_entries.push_back(new_index());
    foreach (rx_entries[i])
      write_entry(rx_entries[i], entry_value(new_page(1), 1, 0, 1));
    foreach (tx_entries[i])
      write_entry(tx_entries[i], entry_value(new_page(0), 1, 1, 0));
    drain(2000, "table set-up");
  endtask

  // Assertions spread over the high phase, from 50 ps after the edge to
  // 21 ps before the fall, with 60% or 85% of the link packets data
  // packets and the rest table writes
  task automatic test_reset_edge();
    int offsets[] = '{50, 100, 150, 200, 250, 300, 350, 400, 450};
    set_up_entries();
    foreach (offsets[n]) begin
      data_pct         = (n % 2) ? 85 : 60;
      traffic          = 1;
      feed_descriptors = 1;
      wait_cycles(30 + $urandom % 50);
      reset_with_entry_waiting(n, offsets[n]);
      recover(n);
    end
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------

  task automatic finish_run();
    int checked = 0;
    if (error_count == 0)
      foreach (model.host_expect[address])
        if (model.host_expect[address] >= 0) begin
          checked++;
          if (host_byte(address) != byte'(model.host_expect[address])) begin
            fail($sformatf("host byte %h is %h, expected %h", address, host_byte(address), model.host_expect[address]));
            break;
          end
        end
    if (resets_done != 9)
      fail($sformatf("%0d of 9 resets done", resets_done));
    $display("reset_edge: %0d resets, %0d receive packets (%0d written), %0d configuration packets, %0d descriptors, %0d transmit packets, %0d completions, %0d host bytes checked, %0d cycles",
             resets_done, model.rx_packets, model.rx_bursts, model.config_packets, model.descriptors,
             model.tx_packets_sent, model.completions, checked, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL reset_edge: %s", first_error);
    $finish;
  endtask

  initial begin : main
    int seed;

    model = new();
    clear_timing();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_clocks();
    fork
      begin
        wait_cycles(60000);
        fail("watchdog: reset_edge still running after 60000 cycles");
        finish_run();
      end
    join_none
    power_on_reset();
    test_reset_edge();
    drain(20000, "end of run");
    finish_run();
  end

endmodule
