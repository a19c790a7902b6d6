// ---------------------------------------------------------------
// pbuf_tb_link.sv  Link layer: receive source, transmit sink
// ---------------------------------------------------------------

module pbuf_tb_link (
  input  logic          clk,
  input  logic          rst_n,

  output logic          lrx_valid,
  input  logic          lrx_ready,
  output logic [255:0]  lrx_data,
  output logic          lrx_sop,
  output logic          lrx_eop,
  output logic [12:0]   lrx_count,

  input  logic          ltx_valid,
  output logic          ltx_ready,
  input  logic [255:0]  ltx_data,
  input  logic          ltx_sop,
  input  logic          ltx_eop,
  input  logic [12:0]   ltx_count
);

  timeunit 1ps;
  timeprecision 1ps;

  import pbuf_pkg::*;
  import pbuf_model::*;
  import pbuf_tb_pkg::*;

  bit           in_packet;
  int           beat;
  int           count;
  byte unsigned bytes[];

  initial begin
    lrx_valid = 0;
    lrx_data  = '0;
    lrx_sop   = 0;
    lrx_eop   = 0;
    lrx_count = '0;
    ltx_ready = 0;
    in_packet = 0;
  end

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // ---------------------------------------------------------------
  // Receive source
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && lrx_valid && lrx_ready) begin
      lrx_beats++;
      if (lrx_sop)
        lrx_headers++;
      model.link_beat(lrx_data, lrx_sop, lrx_eop, lrx_count, $realtime);
    end
    watch_merge(RECEIVE, rst_n && lrx_valid && !lrx_ready, model.next_due(0), $realtime);

    if (lrx_abort) begin
      lrx_abort = 0;
      lrx_valid <= 0;
    end
    else if (!lrx_valid || lrx_ready) begin
      lrx_valid <= 0;
      if (lrx_queue.size() > 0) begin
        if (lrx_queue[0].idle_before > 0)
          lrx_queue[0].idle_before--;
        else if (!chance(lrx_gap_pct)) begin
          automatic link_beat_t next = lrx_queue.pop_front();
          lrx_valid <= 1;
          lrx_data  <= next.data;
          lrx_sop   <= next.sop;
          lrx_eop   <= next.eop;
          lrx_count <= next.count;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Transmit sink and packet check
  // ---------------------------------------------------------------

  function automatic void end_packet();
    int last = (count - 1) % BEAT_BYTES;
    for (int k = last + 1; k < BEAT_BYTES; k++)
      if (bytes[(beat * BEAT_BYTES) + k - BEAT_BYTES] != 0) begin
        fail($sformatf("ltx packet of %0d bytes: byte %0d beyond the count is not zero", count, k));
        break;
      end
    if (count == BEAT_BYTES) begin
      logic [255:0] ack;
      for (int k = 0; k < BEAT_BYTES; k++)
        ack[8*k +: 8] = bytes[k];
      check(model.acknowledgement(ack, $realtime));
    end
    else begin
      byte unsigned packet[] = new[count];
      for (int i = 0; i < count; i++)
        packet[i] = bytes[i];
      check(model.transmit_packet(packet, count, $realtime));
    end
    in_packet = 0;
  endfunction

  function automatic void take_beat();
    ltx_beats++;
    if (!in_packet) begin
      if (!ltx_sop)
        fail("ltx beat without ltx_sop outside a packet");
      if (ltx_count < BEAT_BYTES || ltx_count > 4096)
        fail($sformatf("ltx packet with count %0d", ltx_count));
      in_packet = 1;
      beat      = 0;
      count     = int'(ltx_count);
      if (count < 1)
        count = 1;
      if (count > 4096)
        count = 4096;
      bytes     = new[beats_of(count) * BEAT_BYTES];
    end
    else begin
      if (ltx_sop)
        fail("ltx_sop inside a packet");
      if (int'(ltx_count) != count)
        fail($sformatf("ltx_count changed from %0d to %0d inside a packet", count, ltx_count));
    end
    if (beat < beats_of(count))
      for (int k = 0; k < BEAT_BYTES; k++)
        bytes[beat * BEAT_BYTES + k] = ltx_data[8*k +: 8];
    beat++;
    if (ltx_eop != (beat == beats_of(count)))
      fail($sformatf("ltx_eop is %b on beat %0d of a %0d-byte packet", ltx_eop, beat - 1, count));
    if (ltx_eop || beat >= beats_of(count))
      end_packet();
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      in_packet = 0;
    else if (ltx_valid && ltx_ready)
      take_beat();
    ltx_ready <= !ltx_hold && chance(ltx_ready_pct);
  end

endmodule
