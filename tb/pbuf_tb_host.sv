// ---------------------------------------------------------------
// pbuf_tb_host.sv  Host memory behind an AXI4 slave
// ---------------------------------------------------------------

module pbuf_tb_host (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          awvalid,
  output logic          awready,
  input  logic [63:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic          wvalid,
  output logic          wready,
  input  logic [255:0]  wdata,
  input  logic [31:0]   wstrb,
  input  logic          wlast,
  output logic          bvalid,
  input  logic          bready,
  output logic [1:0]    bresp,

  input  logic          arvalid,
  output logic          arready,
  input  logic [63:0]   araddr,
  input  logic [7:0]    arlen,
  output logic          rvalid,
  input  logic          rready,
  output logic [255:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast
);

  timeunit 1ps;
  timeprecision 1ps;

  import pbuf_pkg::*;
  import pbuf_model::*;
  import pbuf_tb_pkg::*;

  typedef struct {
    logic [63:0]  addr;
    logic [7:0]   len;
    realtime      handshake;
    int           round_trip;
    logic [1:0]   resp;
    int           error_beat;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
  } write_beat_t;

  burst_t       write_bursts[$];
  write_beat_t  write_beats[$];
  burst_t       responses[$];
  burst_t       read_bursts[$];
  int           w_index;
  int           r_index;
  bit           aw_started;
  bit           w_started;
  bit           ar_started;
  realtime      aw_start;
  realtime      w_start;
  realtime      ar_start;
  realtime      aw_starts[$];
  int           w_ahead;

  initial begin
    awready = 0;
    wready  = 0;
    bvalid  = 0;
    bresp   = 0;
    arready = 0;
    rvalid  = 0;
    rdata   = '0;
    rresp   = 0;
    rlast   = 0;
  end

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [1:0] error_code();
    return ($urandom % 2) ? 2'd2 : 2'd3;
  endfunction

  // A response offered from this edge is taken at the next one.
  function automatic bit due(burst_t burst, realtime now);
    return now + clk_period_ps >= burst.handshake + burst.round_trip * clk_period_ps - 1;
  endfunction

  // ---------------------------------------------------------------
  // Write bursts
  // ---------------------------------------------------------------

  // W beats may come before their AW, so they wait here for one.
  function automatic void store_write_beats();
    while (write_bursts.size() > 0 && write_beats.size() > 0) begin
      burst_t      burst = write_bursts[0];
      write_beat_t beat  = write_beats.pop_front();
      longint unsigned base = {burst.addr[63:5], 5'd0} + 64'(w_index * BEAT_BYTES);
      for (int k = 0; k < BEAT_BYTES; k++)
        if (beat.strb[k])
          host_memory[base + 64'(k)] = beat.data[8*k +: 8];
      w_index++;
      if (w_index > int'(burst.len)) begin
        w_index = 0;
        void'(write_bursts.pop_front());
        responses.push_back(burst);
      end
    end
  endfunction

  function automatic void accept_write_address(realtime now);
    burst_t  burst;
    realtime header_time;
    int      latency;
    longint unsigned page = awaddr >> 12;
    burst.addr       = awaddr;
    burst.len        = awlen;
    burst.handshake  = now;
    burst.round_trip = write_round_trip;
    burst.resp       = 2'd0;
    if (page_bresp.exists(page))
      burst.resp = page_bresp[page];
    else if (chance(b_error_pct))
      burst.resp = error_code();
    write_bursts.push_back(burst);
    if (w_ahead > 0)
      w_ahead--;
    else
      aw_starts.push_back(aw_start);
    check(model.write_address(awaddr, awlen, header_time));
    if (header_time >= 0) begin
      latency = cycles_between(header_time, aw_start);
      if (latency > aw_latency_max)
        aw_latency_max = latency;
      latency_samples++;
    end
  endfunction

  function automatic void accept_write_beat();
    write_beat_t beat;
    bit          first;
    realtime     header_time;
    int          lag;
    int          latency;
    beat.data = wdata;
    beat.strb = wstrb;
    write_beats.push_back(beat);
    check(model.write_beat(wdata, wstrb, wlast, first, header_time));
    if (header_time >= 0) begin
      latency = cycles_between(header_time, w_start);
      if (latency < w_latency_min)
        w_latency_min = latency;
      if (latency > w_latency_max)
        w_latency_max = latency;
    end
    if (first) begin
      lag = 0;
      if (aw_starts.size() > 0)
        lag = cycles_between(aw_starts.pop_front(), w_start);
      else begin
        lag = aw_started ? cycles_between(aw_start, w_start) : 0;
        w_ahead++;
      end
      if (lag > w_lag_max)
        w_lag_max = lag;
    end
  endfunction

  // ---------------------------------------------------------------
  // Read bursts
  // ---------------------------------------------------------------

  function automatic void accept_read_address(realtime now);
    burst_t  burst;
    realtime accepted;
    int      latency;
    longint unsigned page = araddr >> 12;
    burst.addr       = araddr;
    burst.len        = arlen;
    burst.handshake  = now;
    burst.round_trip = read_round_trip;
    burst.resp       = 2'd0;
    burst.error_beat = -1;
    if (page_rresp.exists(page)) begin
      burst.resp       = page_rresp[page];
      burst.error_beat = int'(arlen) / 2;
    end
    else if (chance(r_error_pct)) begin
      burst.resp       = error_code();
      burst.error_beat = $urandom % (int'(arlen) + 1);
    end
    read_bursts.push_back(burst);
    ar_count++;
    check(model.read_address(araddr, arlen, accepted));
    if (accepted >= 0) begin
      latency = int'($ceil((ar_start - accepted) / clk_period_ps));
      if (latency > ar_latency_max)
        ar_latency_max = latency;
    end
  endfunction

  function automatic logic [255:0] read_data(burst_t burst, int beat);
    logic [255:0]    data;
    longint unsigned base = {burst.addr[63:5], 5'd0} + 64'(beat * BEAT_BYTES);
    for (int k = 0; k < BEAT_BYTES; k++)
      data[8*k +: 8] = host_byte(base + 64'(k));
    return data;
  endfunction

  // ---------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    automatic realtime now = $realtime;

    if (!rst_n) begin
      write_bursts.delete();
      write_beats.delete();
      responses.delete();
      read_bursts.delete();
      aw_starts.delete();
      w_ahead    = 0;
      w_index    = 0;
      r_index    = 0;
      aw_started = 0;
      w_started  = 0;
      ar_started = 0;
      awready <= 0;
      wready  <= 0;
      bvalid  <= 0;
      arready <= 0;
      rvalid  <= 0;
      rlast   <= 0;
    end
    else begin

      // Valid rise times, for latency
      if (awvalid && !aw_started) begin
        aw_started = 1;
        aw_start   = now - clk_period_ps;
      end
      if (wvalid && !w_started) begin
        w_started = 1;
        w_start   = now - clk_period_ps;
      end
      if (arvalid && !ar_started) begin
        ar_started = 1;
        ar_start   = now - clk_period_ps;
      end

      // Handshakes at this edge
      if (awvalid && awready) begin
        accept_write_address(now);
        aw_started = 0;
      end
      if (wvalid && wready) begin
        accept_write_beat();
        w_started = 0;
      end
      store_write_beats();
      if (bvalid && bready) begin
        automatic burst_t burst = responses.pop_front();
        automatic int trip = cycles_between(burst.handshake, now);
        if (trip < write_trip_min)
          write_trip_min = trip;
        if (trip > write_trip_max)
          write_trip_max = trip;
        check(model.write_response(bresp, now));
      end
      if (arvalid && arready) begin
        accept_read_address(now);
        ar_started = 0;
      end
      if (rvalid && rready) begin
        automatic burst_t burst = read_bursts[0];
        if (r_index == 0) begin
          automatic int trip = cycles_between(burst.handshake, now);
          if (trip < read_trip_min)
            read_trip_min = trip;
          if (trip > read_trip_max)
            read_trip_max = trip;
        end
        check(model.read_beat(rdata, rresp, now));
        r_index++;
        if (r_index > int'(burst.len)) begin
          r_index = 0;
          void'(read_bursts.pop_front());
        end
      end

      // Ready for the next edge
      awready <= chance(awready_pct);
      wready  <= !w_hold && chance(wready_pct);
      arready <= !ar_hold && chance(arready_pct);

      // Write response, due one round trip after its AW
      if (!bvalid || bready) begin
        bvalid <= 0;
        if (responses.size() > 0 && due(responses[0], now) && !chance(b_gap_pct)) begin
          bvalid <= 1;
          bresp  <= responses[0].resp;
        end
      end

      // Read data, the first beat due one round trip after its AR
      if (!rvalid || rready) begin
        rvalid <= 0;
        rlast  <= 0;
        if (read_bursts.size() > 0 && (r_index > 0 || due(read_bursts[0], now)) && !chance(r_gap_pct)) begin
          automatic burst_t burst = read_bursts[0];
          rvalid <= 1;
          rdata  <= read_data(burst, r_index);
          rresp  <= (r_index == burst.error_beat) ? burst.resp : 2'd0;
          rlast  <= (r_index == int'(burst.len));
        end
      end
    end
  end

endmodule
