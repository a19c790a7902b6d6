diff -ruN a/tb/pbuf_tb.sv b/tb/pbuf_tb.sv
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -416,8 +416,19 @@
     held(qcpl_valid, qcpl_ready, 301'(qcpl_data)))
     else fail("qcpl completion changed or withdrawn before its transfer");
 
+  // A table read of an entry not written since the core reset leaves
+  // all but the valid bit undefined, and those may be unknown. The model
+  // is built in the first time step, which a falling edge can precede.
+  logic [255:0] ack_defined;
+
+  always @(negedge clk)
+    if (model != null)
+      ack_defined <= model.ack_due_mask();
+    else
+      ack_defined <= '1;
+
   ltx_known: assert property (@(posedge clk) disable iff (!rst_n)
-    known(ltx_valid, 301'({ltx_data, ltx_sop, ltx_eop, ltx_count})))
+    known(ltx_valid, 301'({ltx_data & ((ltx_count == 13'd32) ? ack_defined : '1), ltx_sop, ltx_eop, ltx_count})))
     else fail("ltx beat unknown while valid");
   aw_known: assert property (@(posedge clk) disable iff (!rst_n)
     known(m_axi_awvalid, 301'({m_axi_awaddr, m_axi_awlen})))
@@ -584,6 +591,15 @@
     send_config(OP_REGISTER, number, value);
   endfunction
 
+  // A read's value field is ignored, so it carries random bits
+  function automatic void read_entry(logic [8:0] index);
+    send_config(OP_READ_TABLE, index, {$urandom, $urandom});
+  endfunction
+
+  function automatic void read_register(logic [8:0] number);
+    send_config(OP_READ_REGISTER, number, {$urandom, $urandom});
+  endfunction
+
   // ---------------------------------------------------------------
   // Descriptors
   // ---------------------------------------------------------------
@@ -1054,13 +1070,22 @@
       vary_round_trips();
     join_none
 
-    // Entries in use move to new pages under traffic
+    // Entries in use move to new pages under traffic and are read back,
+    // with reads of other entries and of the registers
     for (int i = 0; i < 12; i++) begin
+      logic [8:0] moved;
       wait_cycles(40 + $urandom % 80);
-      if (i % 2)
-        write_entry(tx_entries[$urandom % tx_entries.size()], entry_value(new_page(0), 1, 1, 0));
-      else
-        write_entry(rx_entries[$urandom % rx_entries.size()], entry_value(new_page(1), 1, 0, 1));
+      if (i % 2) begin
+        moved = tx_entries[$urandom % tx_entries.size()];
+        write_entry(moved, entry_value(new_page(0), 1, 1, 0));
+      end
+      else begin
+        moved = rx_entries[$urandom % rx_entries.size()];
+        write_entry(moved, entry_value(new_page(1), 1, 0, 1));
+      end
+      read_entry(moved);
+      read_entry((i % 2) ? rx_entries[$urandom % rx_entries.size()] : tx_entries[$urandom % tx_entries.size()]);
+      read_register(9'($urandom % 3));
     end
     wait (rx_sent == rx_limit && tx_sent == tx_limit);
     drain(40000);
@@ -1077,6 +1102,10 @@
   // beats may wait in the input and W stages beyond the pages.
   localparam int ELASTIC_BEATS = 24;
 
+  // RX_PAGE_CAP values at and beyond both limits
+  localparam logic [63:0] CAP_VALUES[8] = '{64'd17, 64'd111, 64'd16, 64'd112, 64'd0, 64'd127,
+                                             64'hFFFF_FFFF_FFFF_FF30, 64'd48};
+
   task automatic count_receive_held(output int beats);
     longint unsigned first = lrx_beats;
     w_hold = 1;
@@ -1239,6 +1268,159 @@
     drain(6000, "cap below the pages held");
     write_register(REG_RX_PAGE_CAP, 64'd48);
     drain(4000, "page cap");
+
+    config_read_back();
+  endtask
+
+  // ---------------------------------------------------------------
+  // Read-back, in the config run
+  // ---------------------------------------------------------------
+
+  // The table macros count their reads. With no other traffic, a table
+  // read of the right length must take exactly one, and any other
+  // configuration packet none.
+  function automatic void check_table_reads(longint unsigned first, int expected, string what);
+    int reads = int'(macro_activity::table_reads - first);
+    if (reads != expected)
+      fail($sformatf("%s: %0d table reads at the macros, expected %0d", what, reads, expected));
+  endfunction
+
+  task automatic config_read_back();
+    logic [8:0]      rx_entry  = rx_entries[1];
+    logic [8:0]      unwritten = new_index();
+    logic [8:0]      spare     = new_index();
+    longint unsigned first;
+    int              taken;
+
+    // Table reads of the entries in use, of one never written, and of
+    // entries written invalid, with every bit set and with none
+    first = macro_activity::table_reads;
+    foreach (rx_entries[i])
+      read_entry(rx_entries[i]);
+    foreach (tx_entries[i])
+      read_entry(tx_entries[i]);
+    read_entry(unwritten);
+    write_entry(spare, entry_value(new_page(1), 0, 1, 1));
+    read_entry(spare);
+    write_entry(spare, '1);
+    read_entry(spare);
+    write_entry(spare, '0);
+    read_entry(spare);
+    drain(2000, "table reads");
+    check_table_reads(first, rx_entries.size() + tx_entries.size() + 4, "table reads");
+
+    // Register reads after accepted and rejected writes, and reads of
+    // registers that do not exist
+    first = macro_activity::table_reads;
+    read_register(REG_CONTROL);
+    read_register(REG_RX_PAGE_CAP);
+    write_register(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFF2);
+    read_register(REG_CONTROL);
+    write_register(REG_CONTROL, 64'd1);
+    read_register(REG_CONTROL);
+    write_register(REG_CONTROL, 64'd3);
+    read_register(REG_CONTROL);
+    foreach (CAP_VALUES[i]) begin
+      write_register(REG_RX_PAGE_CAP, CAP_VALUES[i]);
+      read_register(REG_RX_PAGE_CAP);
+    end
+    read_register(9'd2);
+    read_register(9'd300);
+    read_register(9'h1FF);
+
+    // Ops 4 to 15 and reads of the wrong length
+    for (int op = 4; op < 16; op++)
+      send_config(4'(op), rx_entry, {$urandom, $urandom});
+    send_config(OP_READ_TABLE, rx_entry, {$urandom, $urandom}, 64, 2);
+    send_config(OP_READ_TABLE, rx_entry, {$urandom, $urandom}, 32, 2);
+    send_config(OP_READ_TABLE, rx_entry, {$urandom, $urandom}, 96, 3);
+    send_config(OP_READ_TABLE, rx_entry, {$urandom, $urandom}, 0, 1);
+    send_config(OP_READ_REGISTER, REG_CONTROL, {$urandom, $urandom}, 64, 2);
+    send_config(OP_READ_REGISTER, 9'd2, {$urandom, $urandom}, 32, 2);
+    read_entry(rx_entry);
+    read_register(REG_RX_PAGE_CAP);
+    drain(4000, "register reads");
+    check_table_reads(first, 1, "register reads, invalid ops and reads of the wrong length");
+
+    // Reads and writes of one entry in back-to-back packets. A read sees
+    // every earlier write and no later one.
+    write_entry(spare, entry_value(new_page(1), 1, 0, 1));
+    read_entry(spare);
+    write_entry(spare, entry_value(new_page(1), 1, 1, 0));
+    read_entry(spare);
+    read_entry(spare);
+    write_entry(spare, entry_value(new_page(1), 0, 1, 1));
+    write_entry(spare, entry_value(new_page(1), 1, 1, 1));
+    read_entry(spare);
+    write_entry(spare, entry_value(new_page(1), 0, 0, 0));
+    read_entry(spare);
+    drain(2000, "reads and writes of one entry");
+
+    // The same for the registers, with a table read ahead of register
+    // reads and writes, whose acknowledgements must wait behind it
+    write_register(REG_RX_PAGE_CAP, 64'd20);
+    read_register(REG_RX_PAGE_CAP);
+    read_entry(spare);
+    read_register(REG_CONTROL);
+    write_register(REG_RX_PAGE_CAP, 64'd30);
+    read_register(REG_RX_PAGE_CAP);
+    read_register(REG_RX_PAGE_CAP);
+    write_register(REG_CONTROL, 64'd1);
+    read_entry(spare);
+    write_register(REG_CONTROL, 64'd3);
+    read_register(REG_CONTROL);
+    write_register(REG_RX_PAGE_CAP, 64'd48);
+    drain(2000, "reads and writes of the registers");
+
+    // Data packets around reads of their entry are not affected by them
+    send_packet(rx_entry, 0, 128);
+    read_entry(rx_entry);
+    send_packet(rx_entry, 32, 160);
+    write_entry(rx_entry, entry_value(new_page(1), 0, 0, 1));
+    read_entry(rx_entry);
+    send_packet(rx_entry, 0, 128);
+    write_entry(rx_entry, entry_value(new_page(1), 1, 0, 1));
+    read_entry(rx_entry);
+    send_packet(rx_entry, 64, 256);
+    drain(4000, "reads among data packets");
+
+    // Acknowledgements held on ltx. The first eight fill the transmit
+    // beat queue, a table read comes next, and more configuration packets
+    // arrive behind it until four wait and the intake stalls.
+    first    = lrx_headers;
+    ltx_hold = 1;
+    for (int i = 0; i < 4; i++) begin
+      write_entry(spare, entry_value(new_page(1), 1, 0, 1));
+      read_register(REG_RX_PAGE_CAP);
+    end
+    read_entry(spare);
+    write_entry(spare, entry_value(new_page(1), 1, 1, 0));
+    read_register(REG_CONTROL);
+    read_entry(spare);
+    write_entry(spare, entry_value(new_page(1), 0, 1, 1));
+    read_entry(spare);
+    send_packet(rx_entry, 0, 128);
+    wait_lrx_stall();
+    taken = int'(lrx_headers - first);
+    $display("config: %0d configuration packets taken with acknowledgements held", taken);
+    ltx_hold = 0;
+    drain(4000, "acknowledgements held");
+
+    // Three writes wait behind the full beat queue, and a table read
+    // fills the acknowledgement queue behind them
+    ltx_hold = 1;
+    for (int i = 0; i < 8; i++)
+      read_register(REG_CONTROL);
+    write_register(REG_CONTROL, 64'd3);
+    write_entry(spare, entry_value(new_page(1), 0, 1, 0));
+    write_register(REG_RX_PAGE_CAP, 64'd48);
+    read_entry(spare);
+    read_entry(spare);
+    write_entry(spare, entry_value(new_page(1), 1, 1, 1));
+    read_entry(spare);
+    wait_lrx_stall();
+    ltx_hold = 0;
+    drain(4000, "a table read behind held writes");
   endtask
 
   // ---------------------------------------------------------------
@@ -1583,6 +1765,8 @@
     int         transmit_idle;
     int         spare[$];
     logic [8:0] missing;
+    real        tx_writes;
+    real        tx_reads;
 
     set_up_entries(4, 4);
     missing = new_index();
@@ -1640,9 +1824,73 @@
       fail($sformatf("a transmit lookup waited behind table writes: descriptor to AR took %0d cycles against %0d idle",
                      ar_latency_max, transmit_idle));
 
+    // Table reads every cycle against descriptors
+    clear_timing();
+    for (int i = 0; i < 240; i++)
+      read_entry(9'(spare[i % 8]));
+    for (int i = 0; i < 40; i++)
+      send_descriptor(tx_entries[i % 4], 32 * i, 128, 7);
+    drain(8000, "table reads against descriptors");
+    $display("fairness: against table reads, worst %0d cycles to AR", ar_latency_max);
+    if (ar_latency_max > transmit_idle + 1)
+      fail($sformatf("a transmit lookup waited behind table reads: descriptor to AR took %0d cycles against %0d idle",
+                     ar_latency_max, transmit_idle));
+
+    configs_at_full_rate(spare, 0, tx_writes);
+    configs_at_full_rate(spare, 1, tx_reads);
+    if (tx_reads < tx_writes - 1.0)
+      fail($sformatf("transmit ran at %0.2f%% among table reads against %0.2f%% among writes", tx_reads, tx_writes));
+
     alternating_completions();
   endtask
 
+  // Table writes or reads among 128-byte packets at full rate in both
+  // directions. A read takes the receive request in its own packet's
+  // slot, so receive keeps full rate and a receive lookup still waits at
+  // most one transmit lookup. Each acknowledgement costs transmit a few
+  // cycles between packets, so its rate is judged against writes.
+  task automatic configs_at_full_rate(int spare[$], bit reads, output real tx_rate);
+    int              window = 2000;
+    int              every  = 20;
+    longint unsigned rx_start;
+    longint unsigned tx_start;
+    longint unsigned table_start;
+    real             rx_rate;
+
+    rx_min_count = 128;
+    rx_max_count = 128;
+    tx_min_count = 128;
+    tx_max_count = 128;
+    rx_aligned   = 1;
+    tx_aligned   = 1;
+    rx_traffic   = 1;
+    tx_traffic   = 1;
+    wait_cycles(3 * write_round_trip + 200);
+
+    clear_timing();
+    rx_start    = lrx_beats;
+    tx_start    = ltx_beats;
+    table_start = macro_activity::table_reads;
+    for (int i = 0; i < window / every; i++) begin
+      if (reads)
+        read_entry(9'(spare[i % 8]));
+      else
+        write_entry(9'(spare[i % 8]), entry_value(new_page(1), 1, 0, 1));
+      wait_cycles(every);
+    end
+    rx_rate = rate_pct(lrx_beats - rx_start, window);
+    tx_rate = rate_pct(ltx_beats - tx_start, window);
+    $display("fairness: a table %s every %0d cycles at full rate gives receive %0.2f%%, transmit %0.2f%%, table reads in %0.2f%% of cycles, worst %0d cycles to AW",
+             reads ? "read" : "write", every, rx_rate, tx_rate,
+             share_pct(macro_activity::table_reads - table_start, 64'(window)), aw_latency_max);
+    if (rx_rate < 99.0)
+      fail($sformatf("table %ss at full rate dropped receive to %0.2f%%", reads ? "read" : "write", rx_rate));
+    if (aw_latency_max > 6 + 1)
+      fail($sformatf("a receive lookup waited among table %ss: header to AW took %0d cycles", reads ? "read" : "write", aw_latency_max));
+    stop_traffic();
+    drain(8000, "configuration packets at full rate");
+  endtask
+
   // Completions of both directions with both backed up. One-beat packets
   // and descriptors below 128 bytes fail their count check at once, so
   // each direction makes completions faster than a queue engine that
@@ -1714,6 +1962,15 @@
       fail("the first packet after the core reset waited more than 8 cycles");
   endtask
 
+  // Every valid bit reads 0 after a core reset, and the rest of an entry
+  // only once it is written again
+  task automatic read_all_entries();
+    foreach (rx_entries[i])
+      read_entry(rx_entries[i]);
+    foreach (tx_entries[i])
+      read_entry(tx_entries[i]);
+  endtask
+
   task automatic test_reset_core();
     int rx_held;
 
@@ -1732,7 +1989,34 @@
       assert_core_reset();
       first_access_after_core_reset();
       drain(4000, "first access after the core reset");
+      read_all_entries();
+      rewrite_entries();
+      read_all_entries();
+      drain(4000, "entries after the core reset");
+    end
+
+    // A table read lost to a core reset between its lookup and its
+    // acknowledgement, which ltx holds back. The reset is swept over the
+    // cycles from the table access to the filled acknowledgement, and the
+    // first configuration packets after it are offered before the release.
+    for (int k = 1; k <= 6; k++) begin
+      longint unsigned first;
+      write_register(REG_RX_PAGE_CAP, 64'(20 + k));
+      drain(2000, "page cap before the core reset");
+      first    = lrx_headers;
+      ltx_hold = 1;
+      read_entry(rx_entries[k % 4]);
+      wait (lrx_headers != first);
+      wait_cycles(k);
+      assert_core_reset();
+      #(reset_length);
+      read_entry(rx_entries[k % 4]);
+      read_register(REG_RX_PAGE_CAP);
+      ltx_hold = 0;
+      release_core_reset();
+      drain(4000, "read after the core reset");
       rewrite_entries();
+      read_entry(rx_entries[k % 4]);
       drain(4000, "entries after the core reset");
     end
 
@@ -2102,8 +2386,8 @@
             break;
           end
         end
-    $display("%s: %0d receive packets (%0d written), %0d configuration packets, %0d descriptors, %0d transmit packets, %0d completions, %0d host bytes checked, %0d cycles",
-             test, model.rx_packets, model.rx_bursts, model.config_packets, model.descriptors,
+    $display("%s: %0d receive packets (%0d written), %0d configuration packets (%0d reads), %0d descriptors, %0d transmit packets, %0d completions, %0d host bytes checked, %0d cycles",
+             test, model.rx_packets, model.rx_bursts, model.config_packets, model.config_reads, model.descriptors,
              model.tx_packets_sent, model.completions, checked, cycle);
     if (error_count == 0)
       $display("BENCH PASS");
