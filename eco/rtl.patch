--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -17,6 +17,8 @@
   input  logic [63:0]          reg_value,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic                 reg_accept,
+  output logic                 reg_exists,
+  output logic [63:0]          reg_read_value,
 
   output logic                 rx_enable,
   output logic                 tx_enable,
@@ -30,6 +32,11 @@
   input  logic [TAG_BITS-1:0]  ack_in_tag,
   input  logic [3:0]           ack_in_status,
   input  logic [63:0]          ack_in_value,
+  input  logic                 ack_in_wait,
+
+  // Table read results, in the order of their pushes
+  input  logic                 fill_valid,
+  input  logic [63:0]          fill_value,
 
   // Acknowledgements out
   output logic                 ack_valid,
@@ -56,6 +63,16 @@
 
   assign reg_accept = (reg_number == REG_CONTROL)
                     | ((reg_number == REG_RX_PAGE_CAP) & cap_legal);
+  assign reg_exists = (reg_number == REG_CONTROL) | (reg_number == REG_RX_PAGE_CAP);
+
+  always_comb begin
+    reg_read_value = '0;
+    if (reg_number == REG_CONTROL) begin
+      reg_read_value[1:0] = {tx_enable, rx_enable};
+    end else if (reg_number == REG_RX_PAGE_CAP) begin
+      reg_read_value[PAGE_BITS-1:0] = rx_page_cap;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -76,6 +93,10 @@
   // Acknowledgement queue
   // ---------------------------------------------------------------
 
+  // A table read's entry is pushed in packet order and waits for its
+  // value. Results return in push order, so each fills the oldest waiting
+  // entry, and the head leaves only once it is filled.
+
   logic [3:0]          queue_op      [ACK_DEPTH];
   logic [8:0]          queue_address [ACK_DEPTH];
   logic [TAG_BITS-1:0] queue_tag     [ACK_DEPTH];
@@ -86,6 +107,33 @@
   logic [2:0]          used;
   logic [2:0]          used_next;
   logic                pop;
+  logic [ACK_DEPTH-1:0] waiting;
+  logic [1:0]          fill_slot;
+  logic [ACK_DEPTH-1:0] entry_push;
+  logic [ACK_DEPTH-1:0] entry_fill;
+
+  always_comb begin
+    fill_slot = read_slot;
+    for (int k = ACK_DEPTH - 1; k >= 0; k--) begin
+      if (waiting[read_slot + 2'(k)]) begin
+        fill_slot = read_slot + 2'(k);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      waiting <= '0;
+    end else begin
+      for (int i = 0; i < ACK_DEPTH; i++) begin
+        if (entry_push[i]) begin
+          waiting[i] <= ack_in_wait;
+        end else if (entry_fill[i]) begin
+          waiting[i] <= 1'b0;
+        end
+      end
+    end
+  end
 
   assign pop       = ack_take & ack_valid;
   assign used_next = used + 3'(ack_push) - 3'(pop);
@@ -116,20 +164,28 @@
     logic [3:0]          status_q;
     logic [63:0]         value_q;
 
+    assign entry_push[i] = ack_push & (write_slot == 2'(i));
+    assign entry_fill[i] = fill_valid & (fill_slot == 2'(i));
+
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (ack_push & (write_slot == 2'(i))),
+      .enable      (entry_push[i] | entry_fill[i]),
       .force_on    (reset),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
 
+    // A fill never meets a push on one entry, since only a pushed entry waits
     always_ff @(posedge entry_clk) begin
-      op_q      <= ack_in_op;
-      address_q <= ack_in_address;
-      tag_q     <= ack_in_tag;
-      status_q  <= ack_in_status;
-      value_q   <= ack_in_value;
+      if (entry_push[i]) begin
+        op_q      <= ack_in_op;
+        address_q <= ack_in_address;
+        tag_q     <= ack_in_tag;
+        status_q  <= ack_in_status;
+        value_q   <= ack_in_value;
+      end else begin
+        value_q   <= fill_value;
+      end
     end
 
     assign queue_op[i]      = op_q;
@@ -139,7 +195,7 @@
     assign queue_value[i]   = value_q;
   end
 
-  assign ack_valid       = (used != 3'd0);
+  assign ack_valid       = (used != 3'd0) & ~waiting[read_slot];
   assign ack_out_op      = queue_op[read_slot];
   assign ack_out_address = queue_address[read_slot];
   assign ack_out_tag     = queue_tag[read_slot];
@@ -153,4 +209,7 @@
   a_no_push_at_full: assert property (@(posedge clk) disable iff (reset)
     ack_push |-> !ack_full);
 
+  a_fill_has_entry: assert property (@(posedge clk) disable iff (reset)
+    fill_valid |-> (waiting != '0));
+
 endmodule
--- a/rtl/pbuf.sv
+++ b/rtl/pbuf.sv
@@ -136,11 +136,13 @@
   // Translation
   logic                   rx_req;
   logic                   rx_write;
+  logic                   rx_read;
   logic [INDEX_BITS-1:0]  rx_index;
   logic [11:0]            rx_offset;
   logic [63:0]            rx_value;
   logic                   rx_grant;
   logic                   rx_resp_valid;
+  logic                   rx_resp_read;
   logic [63:0]            rx_addr;
   logic [1:0]             rx_status;
   logic                   tx_req;
@@ -159,6 +161,8 @@
   logic [8:0]             reg_number;
   logic [63:0]            reg_value;
   logic                   reg_accept;
+  logic                   reg_exists;
+  logic [63:0]            reg_read_value;
   logic                   ack_push;
   logic                   ack_full;
   logic [3:0]             ack_in_op;
@@ -166,6 +170,7 @@
   logic [TAG_BITS-1:0]    ack_in_tag;
   logic [3:0]             ack_in_status;
   logic [63:0]            ack_in_value;
+  logic                   ack_in_wait;
   logic                   ack_valid;
   logic [3:0]             ack_out_op;
   logic [8:0]             ack_out_address;
@@ -297,11 +302,13 @@
     .scan_en       (scan_en),
     .rx_req        (rx_req),
     .rx_write      (rx_write),
+    .rx_read       (rx_read),
     .rx_index      (rx_index),
     .rx_offset     (rx_offset),
     .rx_value      (rx_value),
     .rx_grant      (rx_grant),
     .rx_resp_valid (rx_resp_valid),
+    .rx_resp_read  (rx_resp_read),
     .rx_addr       (rx_addr),
     .rx_status     (rx_status),
     .tx_req        (tx_req),
@@ -321,6 +328,8 @@
     .reg_number      (reg_number),
     .reg_value       (reg_value),
     .reg_accept      (reg_accept),
+    .reg_exists      (reg_exists),
+    .reg_read_value  (reg_read_value),
     .rx_enable       (rx_enable),
     .tx_enable       (tx_enable),
     .rx_page_cap     (rx_page_cap),
@@ -331,6 +340,9 @@
     .ack_in_tag      (ack_in_tag),
     .ack_in_status   (ack_in_status),
     .ack_in_value    (ack_in_value),
+    .ack_in_wait     (ack_in_wait),
+    .fill_valid      (rx_resp_read),
+    .fill_value      (rx_addr),
     .ack_valid       (ack_valid),
     .ack_out_op      (ack_out_op),
     .ack_out_address (ack_out_address),
@@ -366,6 +378,7 @@
     .rx_link_to       (rx_link_to),
     .rx_req           (rx_req),
     .rx_write         (rx_write),
+    .rx_read          (rx_read),
     .rx_index         (rx_index),
     .rx_offset        (rx_offset),
     .rx_value         (rx_value),
@@ -375,6 +388,8 @@
     .reg_number       (reg_number),
     .reg_value        (reg_value),
     .reg_accept       (reg_accept),
+    .reg_exists       (reg_exists),
+    .reg_read_value   (reg_read_value),
     .ack_push         (ack_push),
     .ack_full         (ack_full),
     .ack_in_op        (ack_in_op),
@@ -382,6 +397,7 @@
     .ack_in_tag       (ack_in_tag),
     .ack_in_status    (ack_in_status),
     .ack_in_value     (ack_in_value),
+    .ack_in_wait      (ack_in_wait),
     .pkt_push         (pkt_push),
     .pkt_tag          (pkt_tag),
     .pkt_count        (pkt_count),
--- a/rtl/pbuf_pkg.sv
+++ b/rtl/pbuf_pkg.sv
@@ -21,8 +21,10 @@
   localparam logic [3:0] TYPE_ACK     = 4'd10;
   localparam logic [3:0] TYPE_CONFIG  = 4'd12;
 
-  localparam logic [3:0] OP_TABLE     = 4'd0;
-  localparam logic [3:0] OP_REGISTER  = 4'd1;
+  localparam logic [3:0] OP_TABLE       = 4'd0;
+  localparam logic [3:0] OP_REGISTER    = 4'd1;
+  localparam logic [3:0] OP_TABLE_READ  = 4'd2;
+  localparam logic [3:0] OP_REG_READ    = 4'd3;
 
   localparam logic [8:0] REG_CONTROL      = 9'd0;
   localparam logic [8:0] REG_RX_PAGE_CAP  = 9'd1;
@@ -43,7 +45,7 @@
   localparam logic [3:0] STATUS_OFF      = 4'd8;
 
   // Acknowledgement status
-  localparam logic [3:0] ACK_WRITTEN  = 4'd0;
+  localparam logic [3:0] ACK_DONE     = 4'd0;
   localparam logic [3:0] ACK_INVALID  = 4'd1;
   localparam logic [3:0] ACK_LENGTH   = 4'd2;
 
--- a/rtl/rx_dma.sv
+++ b/rtl/rx_dma.sv
@@ -37,6 +37,7 @@
   // Translation, receive port
   output logic                  rx_req,
   output logic                  rx_write,
+  output logic                  rx_read,
   output logic [INDEX_BITS-1:0] rx_index,
   output logic [11:0]           rx_offset,
   output logic [63:0]           rx_value,
@@ -48,6 +49,8 @@
   output logic [8:0]            reg_number,
   output logic [63:0]           reg_value,
   input  logic                  reg_accept,
+  input  logic                  reg_exists,
+  input  logic [63:0]           reg_read_value,
   output logic                  ack_push,
   input  logic                  ack_full,
   output logic [3:0]            ack_in_op,
@@ -55,6 +58,7 @@
   output logic [TAG_BITS-1:0]   ack_in_tag,
   output logic [3:0]            ack_in_status,
   output logic [63:0]           ack_in_value,
+  output logic                  ack_in_wait,
 
   // Packet records for the write side
   output logic                  pkt_push,
@@ -338,6 +342,8 @@
   logic                  src_is_data;
   logic                  src_is_config;
   logic                  config_form_ok;
+  logic                  src_table_write;
+  logic                  src_table_read;
   logic                  needs_slot;
 
   assign src_type    = src_data[3:0];
@@ -351,7 +357,9 @@
   assign src_is_data    = (src_type == TYPE_DATA);
   assign src_is_config  = (src_type == TYPE_CONFIG);
   assign config_form_ok = (src_count == COUNT_BITS'(BEAT_BYTES)) & src_eop;
-  assign needs_slot     = src_is_data | (src_is_config & config_form_ok & (src_op == OP_TABLE));
+  assign src_table_write = src_is_config & (src_op == OP_TABLE);
+  assign src_table_read  = src_is_config & (src_op == OP_TABLE_READ);
+  assign needs_slot      = src_is_data | (config_form_ok & (src_table_write | src_table_read));
 
   // Header checks, the first failure decides
   logic [3:0]            header_status;
@@ -446,7 +454,7 @@
   end
 
   // ---------------------------------------------------------------
-  // Configuration writes and acknowledgements
+  // Configuration writes, reads and acknowledgements
   // ---------------------------------------------------------------
 
   assign reg_write_en   = decode & src_is_config & config_form_ok & (src_op == OP_REGISTER);
@@ -457,15 +465,18 @@
   assign ack_in_op      = src_op;
   assign ack_in_address = src_address;
   assign ack_in_tag     = src_tag;
-  assign ack_in_value   = src_value;
+  assign ack_in_value   = (config_form_ok & (src_op == OP_REG_READ)) ? reg_read_value : src_value;
+  assign ack_in_wait    = config_form_ok & src_table_read;
 
   always_comb begin
     if (!config_form_ok) begin
       ack_in_status = ACK_LENGTH;
-    end else if (src_op == OP_TABLE) begin
-      ack_in_status = ACK_WRITTEN;
+    end else if ((src_op == OP_TABLE) || (src_op == OP_TABLE_READ)) begin
+      ack_in_status = ACK_DONE;
     end else if ((src_op == OP_REGISTER) && reg_accept) begin
-      ack_in_status = ACK_WRITTEN;
+      ack_in_status = ACK_DONE;
+    end else if ((src_op == OP_REG_READ) && reg_exists) begin
+      ack_in_status = ACK_DONE;
     end else begin
       ack_in_status = ACK_INVALID;
     end
@@ -476,6 +487,7 @@
   // ---------------------------------------------------------------
 
   logic                  lq_write  [LOOKUP_DEPTH];
+  logic                  lq_read   [LOOKUP_DEPTH];
   logic [INDEX_BITS-1:0] lq_index  [LOOKUP_DEPTH];
   logic [11:0]           lq_offset [LOOKUP_DEPTH];
   logic [63:0]           lq_value  [LOOKUP_DEPTH];
@@ -493,11 +505,12 @@
   // The queue head asks first, and a fresh header asks directly when the
   // queue is empty
   assign rx_req       = lq_nonempty | (decode & needs_slot);
-  assign rx_write     = lq_nonempty ? lq_write[lq_rd]  : src_is_config;
+  assign rx_write     = lq_nonempty ? lq_write[lq_rd]  : src_table_write;
+  assign rx_read      = lq_nonempty ? lq_read[lq_rd]   : src_table_read;
   assign rx_index     = lq_nonempty ? lq_index[lq_rd]  : (src_is_config ? src_address : src_index);
   assign rx_offset    = lq_nonempty ? lq_offset[lq_rd] : src_offset;
   assign rx_value     = lq_nonempty ? lq_value[lq_rd]  : src_value;
-  assign issue_lookup = ~rx_write;
+  assign issue_lookup = ~rx_write & ~rx_read;
   assign issue_seq    = lq_nonempty ? lq_seq[lq_rd]    : header_seq;
 
   assign lq_pop  = lq_nonempty & rx_grant;
@@ -531,13 +544,15 @@
     );
 
     logic                  write_q;
+    logic                  read_q;
     logic [INDEX_BITS-1:0] index_q;
     logic [11:0]           offset_q;
     logic [63:0]           value_q;
     logic [SEQ_BITS-1:0]   seq_q;
 
     always_ff @(posedge entry_clk) begin
-      write_q  <= src_is_config;
+      write_q  <= src_table_write;
+      read_q   <= src_table_read;
       index_q  <= src_is_config ? src_address : src_index;
       offset_q <= src_offset;
       value_q  <= src_value;
@@ -545,6 +560,7 @@
     end
 
     assign lq_write[i]  = write_q;
+    assign lq_read[i]   = read_q;
     assign lq_index[i]  = index_q;
     assign lq_offset[i] = offset_q;
     assign lq_value[i]  = value_q;
--- a/rtl/xlate.sv
+++ b/rtl/xlate.sv
@@ -12,11 +12,13 @@
   // Receive port, lookups and table writes
   input  logic                  rx_req,
   input  logic                  rx_write,
+  input  logic                  rx_read,
   input  logic [INDEX_BITS-1:0] rx_index,
   input  logic [11:0]           rx_offset,
   input  logic [63:0]           rx_value,
   output logic                  rx_grant,
   output logic                  rx_resp_valid,
+  output logic                  rx_resp_read,
   output logic [63:0]           rx_addr,
   output logic [1:0]            rx_status,
 
@@ -55,6 +57,7 @@
   logic                  a_valid;
   logic                  a_tx;
   logic                  a_write;
+  logic                  a_read;
   logic [INDEX_BITS-1:0] a_index;
   logic [11:0]           a_offset;
   logic [63:0]           a_value;
@@ -71,6 +74,7 @@
   always_ff @(posedge clk) begin
     a_tx     <= tx_grant;
     a_write  <= rx_grant & rx_write;
+    a_read   <= rx_grant & rx_read;
     a_index  <= tx_grant ? tx_index : rx_index;
     a_offset <= tx_grant ? tx_offset : rx_offset;
   end
@@ -130,6 +134,7 @@
   logic        b_valid;
   logic        b_tx;
   logic        b_write;
+  logic        b_read;
   logic        b_high;
   logic [11:0] b_offset;
   logic        b_entry_valid;
@@ -145,12 +150,13 @@
   always_ff @(posedge clk) begin
     b_tx          <= a_tx;
     b_write       <= a_write;
+    b_read        <= a_read;
     b_high        <= a_index[8];
     b_offset      <= a_offset;
     b_entry_valid <= entry_valid[a_index];
   end
 
-  // Bits 11:3 are reserved and bit 2 is served by the valid flip-flops
+  // Bit 2 is served by the valid flip-flops
   /* verilator lint_off UNUSEDSIGNAL */
   logic [63:0] entry;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -173,10 +179,14 @@
   end
 
   // Bits 11:3 of an entry are reserved, so the page base plus the offset
-  // is the page number above the offset, with no carry.
+  // is the page number above the offset, with no carry. A table read
+  // returns the entry instead, its valid bit from the flip-flops, since a
+  // core reset clears only those.
   logic        resp_valid_rx;
   logic        resp_valid_tx;
+  logic        resp_read_rx;
   logic [63:0] resp_addr;
+  logic [11:0] resp_low;
   logic [1:0]  resp_status;
   logic        resp_clk;
 
@@ -184,12 +194,16 @@
     if (reset) begin
       resp_valid_rx <= 1'b0;
       resp_valid_tx <= 1'b0;
+      resp_read_rx  <= 1'b0;
     end else begin
       resp_valid_rx <= b_valid & ~b_tx;
       resp_valid_tx <= b_valid & b_tx;
+      resp_read_rx  <= b_valid & ~b_tx & b_read;
     end
   end
 
+  assign resp_low = b_read ? {entry[11:3], b_entry_valid, entry[1:0]} : b_offset;
+
   clock_gate u_resp_gate (
     .clk         (clk),
     .enable      (b_valid),
@@ -199,11 +213,12 @@
   );
 
   always_ff @(posedge resp_clk) begin
-    resp_addr   <= {entry[63:12], b_offset};
+    resp_addr   <= {entry[63:12], resp_low};
     resp_status <= status;
   end
 
   assign rx_resp_valid = resp_valid_rx;
+  assign rx_resp_read  = resp_read_rx;
   assign rx_addr       = resp_addr;
   assign rx_status     = resp_status;
   assign tx_resp_valid = resp_valid_tx;
