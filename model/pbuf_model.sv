// ---------------------------------------------------------------
// pbuf_model.sv  Transaction-level reference model of pbuf
// ---------------------------------------------------------------

package pbuf_model;

  import pbuf_pkg::*;

  localparam logic [1:0] RESP_OKAY = 2'd0;

  // ---------------------------------------------------------------
  // Field helpers
  // ---------------------------------------------------------------

  function automatic int beats_of(int count);
    return (count + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic logic [63:0] page_base(logic [63:0] entry);
    return {entry[63:12], 12'd0};
  endfunction

  function automatic logic [7:0] burst_len(logic [63:0] address, int count);
    return 8'(beats_of(int'(address[4:0]) + count) - 1);
  endfunction

  function automatic string status_name(logic [3:0] status);
    case (status)
      STATUS_OK:      return "OK";
      STATUS_TYPE:    return "TYPE";
      STATUS_COUNT:   return "COUNT";
      STATUS_CROSS:   return "CROSS";
      STATUS_MISS:    return "MISS";
      STATUS_PERM:    return "PERM";
      STATUS_LENGTH:  return "LENGTH";
      STATUS_HOSTERR: return "HOSTERR";
      STATUS_OFF:     return "OFF";
      default:        return $sformatf("code %0d", status);
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Receive data packet
  // ---------------------------------------------------------------

  class rx_packet;
    logic [15:0]  tag;
    logic [12:0]  count;
    realtime      header_time;
    realtime      end_time = -1;
    realtime      b_time = -1;
    logic [3:0]   status;
    bit           decided;
    bit           burst;
    logic [63:0]  awaddr;
    logic [7:0]   awlen;
    byte unsigned data[];
    int           received;
    bit           ended;
    int           w_beats;
    bit           b_seen;
    realtime      due;
    bit           optional;

    // A completion may be made once the status is final and the
    // write response, if any, has come back.
    function bit complete_ready();
      return decided && (!burst || b_seen);
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Transmit descriptor
  // ---------------------------------------------------------------

  class tx_descriptor;
    logic [63:0]  desc;
    logic [15:0]  tag;
    logic [12:0]  count;
    realtime      accepted;
    logic [3:0]   option_status[$];
    logic [63:0]  option_addr[$];
    bit           resolved;
    logic [3:0]   status;
    logic [63:0]  araddr;
    logic [7:0]   arlen;
    byte unsigned data[];
    int           r_beats;
    bit           read_error;
    bit           read_done;
    bit           sent;
    realtime      sent_time = -1;
    realtime      read_done_time = -1;
    bit           ar_optional;
    int           flush_group;

    function bit may_read();
      foreach (option_status[i])
        if (option_status[i] == STATUS_OK)
          return 1;
      return 0;
    endfunction

    function bit may_fail();
      foreach (option_status[i])
        if (option_status[i] != STATUS_OK)
          return 1;
      return 0;
    endfunction

    // Count and offset fail whatever the table and registers hold
    function bit fails_alone();
      int count  = int'(desc[60:48]);
      int offset = int'(desc[43:32]);
      return count < 128 || count > 4096 || offset + count > 4096;
    endfunction

    function bit allows(logic [3:0] status);
      foreach (option_status[i])
        if (option_status[i] == status)
          return 1;
      return 0;
    endfunction

    function void keep_failures();
      logic [3:0]  status_left[$];
      logic [63:0] addr_left[$];
      foreach (option_status[i])
        if (option_status[i] != STATUS_OK) begin
          status_left.push_back(option_status[i]);
          addr_left.push_back(option_addr[i]);
        end
      option_status = status_left;
      option_addr   = addr_left;
    endfunction

    function string options_text();
      string text = "";
      foreach (option_status[i])
        text = {text, (i > 0) ? " or " : "", status_name(option_status[i])};
      return text;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Configuration write, kept until its acknowledgement
  // ---------------------------------------------------------------

  class config_write;
    logic [3:0]   op;
    logic [8:0]   address;
    logic [15:0]  tag;
    logic [3:0]   status;
    logic [63:0]  value;

    function logic [255:0] ack_beat();
      logic [255:0] beat = '0;
      beat[3:0]   = TYPE_ACK;
      beat[7:4]   = op;
      beat[16:8]  = address;
      beat[47:32] = tag;
      beat[51:48] = status;
      beat[127:64] = value;
      return beat;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Table and register state as seen by one transmit lookup
  // ---------------------------------------------------------------

  class lookup_state;
    logic [63:0]  entry;
    bit           valid;
    logic [63:0]  control;
  endclass

  // ---------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------

  class pbuf_reference;

    // Latest state, in lrx packet order
    logic [63:0]  table_entry [ENTRIES];
    bit           table_valid [ENTRIES];
    logic [63:0]  control;
    logic [6:0]   rx_page_cap;

    // State whose acknowledgements have been transferred on ltx
    logic [63:0]  acked_entry [ENTRIES];
    bit           acked_valid [ENTRIES];
    logic [63:0]  acked_control;
    config_write  unacked[$];

    // The last acknowledged write and the state that it replaced,
    // for a descriptor accepted at the same instant
    config_write  last_acked;
    realtime      last_acked_time;
    logic [63:0]  replaced_value;
    bit           replaced_valid;

    // Link receive parser
    bit           in_packet;
    int           beat_index;
    rx_packet     current;
    bit           current_config;

    // Expected transactions, oldest first
    rx_packet     aw_queue[$];
    rx_packet     w_queue[$];
    rx_packet     b_queue[$];
    rx_packet     rx_cpl_queue[$];
    tx_descriptor ar_queue[$];
    tx_descriptor r_queue[$];
    tx_descriptor ltx_queue[$];
    tx_descriptor tx_cpl_queue[$];
    config_write  ack_queue[$];

    // Host bytes that the receive packets leave behind, or -1 where a
    // core reset cut a burst short
    int           host_expect[longint unsigned];

    int           flush_group;
    bit           group_lost[int];
    bit           dropped_tag[logic [15:0]];

    // Counters for the report
    int unsigned  rx_packets;
    int unsigned  rx_bursts;
    int unsigned  config_packets;
    int unsigned  descriptors;
    int unsigned  tx_packets_sent;
    int unsigned  completions;

    function new();
      void'(core_reset(0, '0));
    endfunction

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------

    // A completion on offer at the assertion is still delivered, so it is
    // checked first. Everything else in the core is lost. Bytes of a
    // burst whose W beats were cut short are left undefined in host
    // memory.
    function string core_reset(bit offered, logic [63:0] offer);
      string message = offered ? completion(offer) : "";
      foreach (w_queue[i])
        forget_bytes(w_queue[i]);
      foreach (table_valid[i]) begin
        table_valid[i] = 0;
        acked_valid[i] = 0;
      end
      control       = 64'd3;
      acked_control = 64'd3;
      rx_page_cap   = RX_PAGE_CAP_RESET;
      unacked.delete();
      last_acked    = null;
      in_packet     = 0;
      current       = null;
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      rx_cpl_queue.delete();
      ar_queue.delete();
      r_queue.delete();
      ltx_queue.delete();
      tx_cpl_queue.delete();
      ack_queue.delete();
      return message;
    endfunction

    // Descriptors taken before a queue flush lose their completions,
    // and those still queued are lost altogether. A descriptor whose
    // read was seen must still send its packet. Each flush opens a new
    // group, so any number of flushes in a row is followed exactly.
    function void queue_reset();
      flush_group++;
      foreach (tx_cpl_queue[i]) begin
        tx_descriptor d = tx_cpl_queue[i];
        d.flush_group = flush_group;
        dropped_tag[d.tag] = 1;
        if (!d.resolved)
          d.ar_optional = 1;
      end
      tx_cpl_queue.delete();
    endfunction

    // Receive completions made before the flush ended may be lost.
    function void queue_flush_end(realtime now);
      foreach (rx_cpl_queue[i]) begin
        rx_packet p = rx_cpl_queue[i];
        if (p.complete_ready() && p.due <= now)
          p.optional = 1;
      end
    endfunction

    function void forget_bytes(rx_packet p);
      for (int i = 0; i < p.count; i++)
        if (host_expect.exists(p.awaddr + 64'(i)))
          host_expect[p.awaddr + 64'(i)] = -1;
    endfunction

    // ---------------------------------------------------------------
    // Link receive
    // ---------------------------------------------------------------

    function void link_beat(logic [255:0] data, bit sop, bit eop, logic [12:0] count, realtime now);
      if (!in_packet) begin
        if (!sop)
          return;
        in_packet  = 1;
        beat_index = 0;
        start_packet(data, eop, count, now);
      end
      else
        beat_index++;

      if (current != null)
        data_beat(data, eop, now);

      if (eop) begin
        if (current != null)
          current.end_time = now;
        in_packet = 0;
        current   = null;
      end
    endfunction

    function void start_packet(logic [255:0] data, bit eop, logic [12:0] count, realtime now);
      logic [63:0] header = data[63:0];
      logic [3:0]  kind   = header[3:0];
      if (kind == TYPE_CONFIG) begin
        config_packet(data, eop, count);
        current = null;
        return;
      end
      current          = new();
      current.tag      = header[47:32];
      current.count    = count;
      current.header_time = now;
      current.status   = header_status(header, count);
      current.burst    = (current.status == STATUS_OK);
      current.decided  = !current.burst;
      current.due      = now;
      current.data     = new[current.burst ? int'(count) : 0];
      rx_packets++;
      if (current.burst) begin
        current.awaddr = page_base(table_entry[header[12:4]]) + 64'(header[27:16]);
        current.awlen  = burst_len(current.awaddr, int'(count));
        aw_queue.push_back(current);
        w_queue.push_back(current);
        b_queue.push_back(current);
        rx_bursts++;
      end
      rx_cpl_queue.push_back(current);
    endfunction

    // Checks in the order TYPE, OFF, COUNT, CROSS, MISS, PERM
    function logic [3:0] header_status(logic [63:0] header, logic [12:0] count);
      logic [8:0] index = header[12:4];
      if (header[3:0] != TYPE_DATA)
        return STATUS_TYPE;
      if (!control[0])
        return STATUS_OFF;
      if (count < 128 || count > 4096)
        return STATUS_COUNT;
      if (int'(header[27:16]) + int'(count) > 4096)
        return STATUS_CROSS;
      if (!table_valid[index])
        return STATUS_MISS;
      if (!table_entry[index][0])
        return STATUS_PERM;
      return STATUS_OK;
    endfunction

    // Bytes beyond the count are dropped. An end beat before the
    // count's last beat, or none on it, gives LENGTH.
    function void data_beat(logic [255:0] data, bit eop, realtime now);
      rx_packet p = current;
      int beats;
      if (!p.burst)
        return;
      beats = beats_of(int'(p.count));
      if (beat_index < beats) begin
        for (int k = 0; k < BEAT_BYTES; k++) begin
          int i = beat_index * BEAT_BYTES + k;
          if (i < p.count) begin
            p.data[i] = data[8*k +: 8];
            host_expect[p.awaddr + 64'(i)] = int'(data[8*k +: 8]);
          end
        end
        p.received = (beat_index + 1) * BEAT_BYTES;
        if (p.received > p.count)
          p.received = p.count;
      end
      if (p.decided)
        return;
      if (eop && beat_index + 1 < beats)
        p.status = STATUS_LENGTH;
      else if (!eop && beat_index + 1 == beats)
        p.status = STATUS_LENGTH;
      if (eop || beat_index + 1 == beats) begin
        p.ended   = 1;
        p.decided = 1;
        p.due     = now;
      end
    endfunction

    function void config_packet(logic [255:0] data, bit eop, logic [12:0] count);
      config_write write = new();
      write.op      = data[7:4];
      write.address = data[16:8];
      write.tag     = data[47:32];
      write.value   = data[127:64];
      config_packets++;
      if (!eop || count != 13'd32)
        write.status = ACK_LENGTH;
      else if (write.op == OP_TABLE) begin
        write.status = ACK_WRITTEN;
        table_entry[write.address] = write.value;
        table_valid[write.address] = write.value[2];
      end
      else if (write.op == OP_REGISTER && write.address == REG_CONTROL) begin
        write.status = ACK_WRITTEN;
        control      = write.value;
      end
      else if (write.op == OP_REGISTER && write.address == REG_RX_PAGE_CAP
               && write.value[6:0] >= PAGE_CAP_MIN && write.value[6:0] <= PAGE_CAP_MAX) begin
        write.status = ACK_WRITTEN;
        rx_page_cap  = write.value[6:0];
      end
      else
        write.status = ACK_INVALID;
      ack_queue.push_back(write);
      if (write.status == ACK_WRITTEN) begin
        unacked.push_back(write);
        widen_descriptors();
      end
    endfunction

    // ---------------------------------------------------------------
    // Host writes
    // ---------------------------------------------------------------

    // Results that the caller needs come back as arguments, since a
    // simulator may move the caller's reads of this object across the
    // call.
    function string write_address(logic [63:0] addr, logic [7:0] len, output realtime header_time);
      rx_packet p;
      header_time = -1;
      if (aw_queue.size() == 0)
        return $sformatf("AW %h len %0d with no packet to write", addr, len);
      p = aw_queue.pop_front();
      header_time = p.header_time;
      if (addr !== p.awaddr || len !== p.awlen)
        return $sformatf("AW %h len %0d, expected %h len %0d for tag %h", addr, len, p.awaddr, p.awlen, p.tag);
      return "";
    endfunction

    // Strobes mark exactly the packet's bytes that came in on lrx.
    // The beat is consumed even when it differs, so that one fault is
    // reported once.
    function string write_beat(logic [255:0] data, logic [31:0] strb, bit last, output bit first,
                               output realtime header_time);
      rx_packet p;
      int       base;
      int       i;
      bit       in_range;
      string    message = "";
      first       = 0;
      header_time = -1;
      if (w_queue.size() == 0)
        return "W beat with no packet to write";
      p     = w_queue[0];
      first = (p.w_beats == 0);
      if (first)
        header_time = p.header_time;
      base  = int'(p.awaddr[4:0]);
      for (int k = 0; k < BEAT_BYTES && message == ""; k++) begin
        i        = p.w_beats * BEAT_BYTES + k - base;
        in_range = (i >= 0 && i < p.count);
        if (in_range && i >= p.received && !p.ended)
          message = $sformatf("W beat %0d of tag %h holds byte %0d before it came in on lrx", p.w_beats, p.tag, i);
        else if (strb[k] !== (in_range && i < p.received))
          message = $sformatf("W beat %0d of tag %h: strobe %0d is %b", p.w_beats, p.tag, k, strb[k]);
        else if (strb[k] && data[8*k +: 8] !== p.data[i])
          message = $sformatf("W beat %0d of tag %h: byte %0d is %h, expected %h", p.w_beats, p.tag, i, data[8*k +: 8], p.data[i]);
      end
      if (message == "" && last !== (p.w_beats == int'(p.awlen)))
        message = $sformatf("W beat %0d of tag %h: WLAST is %b", p.w_beats, p.tag, last);
      p.w_beats++;
      if (p.w_beats > int'(p.awlen))
        void'(w_queue.pop_front());
      return message;
    endfunction

    function string write_response(logic [1:0] resp, realtime now);
      rx_packet p;
      if (b_queue.size() == 0)
        return "B with no write outstanding";
      p = b_queue[0];
      if (p.w_beats <= int'(p.awlen))
        return $sformatf("B for tag %h before its last W beat", p.tag);
      void'(b_queue.pop_front());
      p.b_seen = 1;
      p.b_time = now;
      if (now > p.due)
        p.due = now;
      if (resp != RESP_OKAY && p.status == STATUS_OK)
        p.status = STATUS_HOSTERR;
      return "";
    endfunction

    // ---------------------------------------------------------------
    // Transmit descriptors
    // ---------------------------------------------------------------

    // Checks in the order OFF, COUNT, CROSS, MISS, PERM. A write whose
    // acknowledgement was not yet transferred may or may not apply.
    function void descriptor(logic [63:0] desc, realtime now);
      tx_descriptor d = new();
      lookup_state  states[$];
      d.desc     = desc;
      d.tag      = desc[15:0];
      d.count    = desc[60:48];
      d.accepted = now;
      descriptors++;
      lookup_states(desc[24:16], now, states);
      foreach (states[i]) begin
        logic [3:0]  status = descriptor_status(desc, states[i]);
        logic [63:0] addr   = page_base(states[i].entry) + 64'(desc[43:32]);
        if (status != STATUS_OK)
          addr = '0;
        if (!has_option(d, status, addr)) begin
          d.option_status.push_back(status);
          d.option_addr.push_back(addr);
        end
      end
      ar_queue.push_back(d);
      tx_cpl_queue.push_back(d);
    endfunction

    // A descriptor taken before a write's acknowledgement may still be
    // looked up after the write, even one that comes in later on lrx,
    // so each write widens the outcomes of every unsettled descriptor.
    function void widen_descriptors();
      foreach (ar_queue[i]) begin
        tx_descriptor d     = ar_queue[i];
        lookup_state  state = new();
        logic [3:0]   status;
        logic [63:0]  addr;
        state.entry   = table_entry[d.desc[24:16]];
        state.valid   = table_valid[d.desc[24:16]];
        state.control = control;
        status = descriptor_status(d.desc, state);
        addr   = (status == STATUS_OK) ? page_base(state.entry) + 64'(d.desc[43:32]) : '0;
        if (!has_option(d, status, addr)) begin
          d.option_status.push_back(status);
          d.option_addr.push_back(addr);
        end
      end
    endfunction

    function bit has_option(tx_descriptor d, logic [3:0] status, logic [63:0] addr);
      foreach (d.option_status[i])
        if (d.option_status[i] == status && d.option_addr[i] == addr)
          return 1;
      return 0;
    endfunction

    function void lookup_states(logic [8:0] index, realtime now, ref lookup_state states[$]);
      lookup_state state = new();
      state.entry   = acked_entry[index];
      state.valid   = acked_valid[index];
      state.control = acked_control;
      states.push_back(state);
      if (last_acked != null && last_acked_time == now) begin
        lookup_state earlier = new();
        earlier.entry   = state.entry;
        earlier.valid   = state.valid;
        earlier.control = state.control;
        if (last_acked.op == OP_TABLE && last_acked.address == index) begin
          earlier.entry = replaced_value;
          earlier.valid = replaced_valid;
        end
        else if (last_acked.op == OP_REGISTER && last_acked.address == REG_CONTROL)
          earlier.control = replaced_value;
        states.push_back(earlier);
      end
      foreach (unacked[i]) begin
        lookup_state next = new();
        next.entry   = state.entry;
        next.valid   = state.valid;
        next.control = state.control;
        if (unacked[i].op == OP_TABLE && unacked[i].address == index) begin
          next.entry = unacked[i].value;
          next.valid = unacked[i].value[2];
        end
        else if (unacked[i].op == OP_REGISTER && unacked[i].address == REG_CONTROL)
          next.control = unacked[i].value;
        else
          continue;
        states.push_back(next);
        state = next;
      end
    endfunction

    function logic [3:0] descriptor_status(logic [63:0] desc, lookup_state state);
      int count  = int'(desc[60:48]);
      int offset = int'(desc[43:32]);
      if (!state.control[1])
        return STATUS_OFF;
      if (count < 128 || count > 4096)
        return STATUS_COUNT;
      if (offset + count > 4096)
        return STATUS_CROSS;
      if (!state.valid)
        return STATUS_MISS;
      if (!state.entry[1])
        return STATUS_PERM;
      return STATUS_OK;
    endfunction

    // ---------------------------------------------------------------
    // Host reads
    // ---------------------------------------------------------------

    // Reads come in descriptor order. A descriptor that may fail, or
    // that a queue flush may have lost, is passed over when the read
    // is not its own. Descriptors behind a lost one of the same flush
    // were queued behind it and are lost too, even one whose address
    // equals this read's.
    function string read_address(logic [63:0] addr, logic [7:0] len, output realtime accepted);
      accepted = -1;
      while (ar_queue.size() > 0) begin
        tx_descriptor d = ar_queue[0];
        bit own = 0;
        foreach (d.option_status[i])
          if (d.option_status[i] == STATUS_OK && d.option_addr[i] == addr)
            own = 1;
        if (d.ar_optional && group_lost.exists(d.flush_group))
          own = 0;
        if (own) begin
          void'(ar_queue.pop_front());
          d.resolved = 1;
          d.status   = STATUS_OK;
          d.araddr   = addr;
          d.arlen    = burst_len(addr, int'(d.count));
          d.data     = new[int'(d.count)];
          accepted   = d.accepted;
          if (len !== d.arlen)
            return $sformatf("AR %h for tag %h: len %0d, expected %0d", addr, d.tag, len, d.arlen);
          r_queue.push_back(d);
          ltx_queue.push_back(d);
          return "";
        end
        if (d.ar_optional) begin
          if (!d.may_fail())
            group_lost[d.flush_group] = 1;
          void'(ar_queue.pop_front());
          continue;
        end
        if (d.may_fail()) begin
          void'(ar_queue.pop_front());
          d.keep_failures();
          continue;
        end
        return $sformatf("AR %h len %0d, expected %h for tag %h", addr, len, d.option_addr[0], d.tag);
      end
      return $sformatf("AR %h len %0d with no descriptor to read", addr, len);
    endfunction

    function string read_beat(logic [255:0] data, logic [1:0] resp, realtime now);
      tx_descriptor d;
      int           base;
      if (r_queue.size() == 0)
        return "R beat with no read outstanding";
      d    = r_queue[0];
      base = int'(d.araddr[4:0]);
      for (int k = 0; k < BEAT_BYTES; k++) begin
        int i = d.r_beats * BEAT_BYTES + k - base;
        if (i >= 0 && i < d.count)
          d.data[i] = data[8*k +: 8];
      end
      if (resp != RESP_OKAY)
        d.read_error = 1;
      d.r_beats++;
      if (d.r_beats > int'(d.arlen)) begin
        void'(r_queue.pop_front());
        d.read_done      = 1;
        d.read_done_time = now;
        if (d.read_error) begin
          d.status = STATUS_HOSTERR;
          foreach (ltx_queue[i])
            if (ltx_queue[i] == d) begin
              ltx_queue.delete(i);
              break;
            end
        end
      end
      return "";
    endfunction

    // ---------------------------------------------------------------
    // Link transmit
    // ---------------------------------------------------------------

    function string transmit_packet(byte unsigned bytes[], int count, realtime now);
      tx_descriptor d;
      if (ltx_queue.size() == 0)
        return $sformatf("ltx packet of %0d bytes with no descriptor read", count);
      d = ltx_queue[0];
      if (!d.read_done) begin
        void'(ltx_queue.pop_front());
        return $sformatf("ltx packet for tag %h before its last R beat", d.tag);
      end
      void'(ltx_queue.pop_front());
      d.sent      = 1;
      d.sent_time = now;
      tx_packets_sent++;
      if (count != d.count)
        return $sformatf("ltx packet for tag %h: count %0d, expected %0d", d.tag, count, d.count);
      for (int i = 0; i < count; i++)
        if (bytes[i] !== d.data[i])
          return $sformatf("ltx packet for tag %h: byte %0d is %h, expected %h", d.tag, i, bytes[i], d.data[i]);
      return "";
    endfunction

    // The write counts for transmit lookups from the acknowledgement's
    // transfer on.
    function string acknowledgement(logic [255:0] beat, realtime now);
      config_write write;
      if (ack_queue.size() == 0)
        return $sformatf("acknowledgement %h with no configuration packet", beat[63:0]);
      write = ack_queue.pop_front();
      if (beat !== write.ack_beat())
        return $sformatf("acknowledgement %h, expected %h", beat, write.ack_beat());
      if (write.status == ACK_WRITTEN) begin
        void'(unacked.pop_front());
        last_acked      = write;
        last_acked_time = now;
        if (write.op == OP_TABLE) begin
          replaced_value = acked_entry[write.address];
          replaced_valid = acked_valid[write.address];
          acked_entry[write.address] = write.value;
          acked_valid[write.address] = write.value[2];
        end
        else if (write.address == REG_CONTROL) begin
          replaced_value = acked_control;
          acked_control  = write.value;
        end
      end
      return "";
    endfunction

    // ---------------------------------------------------------------
    // Completions
    // ---------------------------------------------------------------

    function string completion(logic [63:0] data);
      realtime earliest;
      return take_completion(data, earliest);
    endfunction

    // Earliest is the last port event that the completion follows, so it
    // cannot have entered the completion queue before then.
    function string take_completion(logic [63:0] data, output realtime earliest);
      logic [15:0] tag    = data[15:0];
      logic [12:0] count  = data[28:16];
      logic [3:0]  status = data[35:32];
      earliest = -1;
      completions++;
      if (data[31:29] != 0 || data[62:36] != 0)
        return $sformatf("completion %h has reserved bits set", data);
      if (data[63])
        return transmit_completion(tag, count, status, earliest);
      return receive_completion(tag, count, status, earliest);
    endfunction

    function string receive_completion(logic [15:0] tag, logic [12:0] count, logic [3:0] status,
                                       output realtime earliest);
      rx_packet p;
      earliest = -1;
      while (rx_cpl_queue.size() > 0 && rx_cpl_queue[0].optional && rx_cpl_queue[0].tag != tag)
        void'(rx_cpl_queue.pop_front());
      if (rx_cpl_queue.size() == 0)
        return $sformatf("receive completion tag %h with no packet outstanding", tag);
      p = rx_cpl_queue.pop_front();
      earliest = p.burst ? p.b_time : p.header_time;
      if (tag != p.tag || count != p.count)
        return $sformatf("receive completion tag %h count %0d, expected tag %h count %0d", tag, count, p.tag, p.count);
      if (!p.complete_ready())
        return $sformatf("receive completion tag %h before its %s", tag, p.decided ? "write response" : "end beat");
      if (status != p.status)
        return $sformatf("receive completion tag %h: status %s, expected %s", tag, status_name(status), status_name(p.status));
      return "";
    endfunction

    function string transmit_completion(logic [15:0] tag, logic [12:0] count, logic [3:0] status,
                                        output realtime earliest);
      tx_descriptor d;
      earliest = -1;
      if (dropped_tag.exists(tag) && (tx_cpl_queue.size() == 0 || tx_cpl_queue[0].tag != tag))
        return $sformatf("transmit completion tag %h of a descriptor taken before a queue flush", tag);
      if (tx_cpl_queue.size() == 0)
        return $sformatf("transmit completion tag %h with no descriptor outstanding", tag);
      d = tx_cpl_queue.pop_front();
      earliest = d.accepted;
      if (status == STATUS_OK && d.sent)
        earliest = d.sent_time;
      else if (status == STATUS_HOSTERR && d.read_done)
        earliest = d.read_done_time;
      if (tag != d.tag || count != d.count)
        return $sformatf("transmit completion tag %h count %0d, expected tag %h count %0d", tag, count, d.tag, d.count);
      if (!d.resolved) begin
        foreach (ar_queue[i])
          if (ar_queue[i] == d) begin
            ar_queue.delete(i);
            break;
          end
        d.keep_failures();
        d.resolved = 1;
        if (status == STATUS_OK || !d.allows(status))
          return $sformatf("transmit completion tag %h: status %s, expected %s", tag, status_name(status), d.options_text());
        d.status = status;
      end
      if (status != d.status)
        return $sformatf("transmit completion tag %h: status %s, expected %s", tag, status_name(status), status_name(d.status));
      if (status == STATUS_OK && !d.sent)
        return $sformatf("transmit completion tag %h before its packet was sent", tag);
      if (status == STATUS_HOSTERR && !d.read_done)
        return $sformatf("transmit completion tag %h before its last R beat", tag);
      return "";
    endfunction

    // The time from which the next completion of a direction has had every
    // port event that it follows, or -1 while it has not. A receive packet
    // dropped at its header counts from its end beat, which the design may
    // wait for. A failed descriptor counts from its acceptance only where
    // its count or offset fails it, since a table check may see later writes.
    function realtime next_due(bit transmit);
      if (transmit) begin
        tx_descriptor d;
        if (tx_cpl_queue.size() == 0)
          return -1;
        d = tx_cpl_queue[0];
        if (d.read_done && d.read_error)
          return d.read_done_time;
        if (d.sent)
          return d.sent_time;
        if (d.fails_alone())
          return d.accepted;
        return -1;
      end
      else begin
        rx_packet p;
        if (rx_cpl_queue.size() == 0)
          return -1;
        p = rx_cpl_queue[0];
        if (p.optional || !p.complete_ready() || p.end_time < 0)
          return -1;
        return (p.due > p.end_time) ? p.due : p.end_time;
      end
    endfunction

    // ---------------------------------------------------------------
    // Progress
    // ---------------------------------------------------------------

    function int required_rx_completions();
      int n = 0;
      foreach (rx_cpl_queue[i])
        if (!rx_cpl_queue[i].optional)
          n++;
      return n;
    endfunction

    function int required_reads();
      int n = 0;
      foreach (ar_queue[i])
        if (!ar_queue[i].ar_optional && !ar_queue[i].may_fail())
          n++;
      return n;
    endfunction

    function bit idle();
      return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0
          && required_reads() == 0 && r_queue.size() == 0 && ltx_queue.size() == 0
          && required_rx_completions() == 0 && tx_cpl_queue.size() == 0
          && ack_queue.size() == 0;
    endfunction

    function string waiting_for();
      return $sformatf("AW %0d, W %0d, B %0d, AR %0d, R %0d, ltx %0d, acks %0d, rx completions %0d, tx completions %0d",
                       aw_queue.size(), w_queue.size(), b_queue.size(), required_reads(), r_queue.size(),
                       ltx_queue.size(), ack_queue.size(), required_rx_completions(), tx_cpl_queue.size());
    endfunction

  endclass

endpackage
