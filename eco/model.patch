diff -ruN a/model/pbuf_model.sv b/model/pbuf_model.sv
--- a/model/pbuf_model.sv
+++ b/model/pbuf_model.sv
@@ -8,6 +8,12 @@
 
   localparam logic [1:0] RESP_OKAY = 2'd0;
 
+  // The read-back's ops and the done status are named here, apart from
+  // the RTL package, so that the bench builds on the RTL of either release
+  localparam logic [3:0] OP_READ_TABLE    = 4'd2;
+  localparam logic [3:0] OP_READ_REGISTER = 4'd3;
+  localparam logic [3:0] ACK_OK           = 4'd0;
+
   // ---------------------------------------------------------------
   // Field helpers
   // ---------------------------------------------------------------
@@ -143,7 +149,7 @@
   endclass
 
   // ---------------------------------------------------------------
-  // Configuration write, kept until its acknowledgement
+  // Configuration write or read, kept until its acknowledgement
   // ---------------------------------------------------------------
 
   class config_write;
@@ -152,6 +158,19 @@
     logic [15:0]  tag;
     logic [3:0]   status;
     logic [63:0]  value;
+    logic [63:0]  defined = '1;
+
+    function bit applied();
+      return status == ACK_OK && (op == OP_TABLE || op == OP_REGISTER);
+    endfunction
+
+    // Value bits that a read of an unwritten entry leaves undefined are
+    // cleared in the mask
+    function logic [255:0] ack_mask();
+      logic [255:0] mask = '1;
+      mask[127:64] = defined;
+      return mask;
+    endfunction
 
     function logic [255:0] ack_beat();
       logic [255:0] beat = '0;
@@ -184,6 +203,7 @@
     // Latest state, in lrx packet order
     logic [63:0]  table_entry [ENTRIES];
     bit           table_valid [ENTRIES];
+    bit           table_written [ENTRIES];
     logic [63:0]  control;
     logic [6:0]   rx_page_cap;
 
@@ -229,6 +249,7 @@
     int unsigned  rx_packets;
     int unsigned  rx_bursts;
     int unsigned  config_packets;
+    int unsigned  config_reads;
     int unsigned  descriptors;
     int unsigned  tx_packets_sent;
     int unsigned  completions;
@@ -250,8 +271,9 @@
       foreach (w_queue[i])
         forget_bytes(w_queue[i]);
       foreach (table_valid[i]) begin
-        table_valid[i] = 0;
-        acked_valid[i] = 0;
+        table_valid[i]   = 0;
+        acked_valid[i]   = 0;
+        table_written[i] = 0;
       end
       control       = 64'd3;
       acked_control = 64'd3;
@@ -419,28 +441,57 @@
       if (!eop || count != 13'd32)
         write.status = ACK_LENGTH;
       else if (write.op == OP_TABLE) begin
-        write.status = ACK_WRITTEN;
-        table_entry[write.address] = write.value;
-        table_valid[write.address] = write.value[2];
+        write.status = ACK_OK;
+        table_entry[write.address]   = write.value;
+        table_valid[write.address]   = write.value[2];
+        table_written[write.address] = 1;
       end
       else if (write.op == OP_REGISTER && write.address == REG_CONTROL) begin
-        write.status = ACK_WRITTEN;
+        write.status = ACK_OK;
         control      = write.value;
       end
       else if (write.op == OP_REGISTER && write.address == REG_RX_PAGE_CAP
                && write.value[6:0] >= PAGE_CAP_MIN && write.value[6:0] <= PAGE_CAP_MAX) begin
-        write.status = ACK_WRITTEN;
+        write.status = ACK_OK;
         rx_page_cap  = write.value[6:0];
       end
+      else if (write.op == OP_READ_TABLE)
+        read_table(write);
+      else if (write.op == OP_READ_REGISTER)
+        read_register(write);
       else
         write.status = ACK_INVALID;
       ack_queue.push_back(write);
-      if (write.status == ACK_WRITTEN) begin
+      if (write.applied()) begin
         unacked.push_back(write);
         widen_descriptors();
       end
     endfunction
 
+    // A read sees every earlier packet on lrx and no later one. Bit 2 is
+    // the valid bit, and the other bits of an entry not written since
+    // the last core reset are undefined.
+    function void read_table(config_write read);
+      config_reads++;
+      read.status   = ACK_OK;
+      read.value    = table_written[read.address] ? table_entry[read.address] : 'x;
+      read.value[2] = table_valid[read.address];
+      if (!table_written[read.address])
+        read.defined = 64'h4;
+    endfunction
+
+    function void read_register(config_write read);
+      config_reads++;
+      read.status = ACK_OK;
+      read.value  = '0;
+      if (read.address == REG_CONTROL)
+        read.value[1:0] = control[1:0];
+      else if (read.address == REG_RX_PAGE_CAP)
+        read.value[6:0] = rx_page_cap;
+      else
+        read.status = ACK_INVALID;
+    endfunction
+
     // ---------------------------------------------------------------
     // Host writes
     // ---------------------------------------------------------------
@@ -736,9 +787,9 @@
       if (ack_queue.size() == 0)
         return $sformatf("acknowledgement %h with no configuration packet", beat[63:0]);
       write = ack_queue.pop_front();
-      if (beat !== write.ack_beat())
+      if ((beat & write.ack_mask()) !== (write.ack_beat() & write.ack_mask()))
         return $sformatf("acknowledgement %h, expected %h", beat, write.ack_beat());
-      if (write.status == ACK_WRITTEN) begin
+      if (write.applied()) begin
         void'(unacked.pop_front());
         last_acked      = write;
         last_acked_time = now;
@@ -886,6 +937,15 @@
       return n;
     endfunction
 
+    // The defined bits of the acknowledgement due next on ltx
+    // Statements, not a conditional operator: Verilator evaluates a wide
+    // function call ahead of the condition that guards it.
+    function logic [255:0] ack_due_mask();
+      if (ack_queue.size() == 0)
+        return '1;
+      return ack_queue[0].ack_mask();
+    endfunction
+
     function bit idle();
       return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0
           && required_reads() == 0 && r_queue.size() == 0 && ltx_queue.size() == 0
