// ---------------------------------------------------------------
// pbuf_tb_pkg.sv  Shared bench settings, stimulus queues and results
// ---------------------------------------------------------------

package pbuf_tb_pkg;

  import pbuf_pkg::*;
  import pbuf_model::*;

  // ---------------------------------------------------------------
  // Reference model and verdict
  // ---------------------------------------------------------------

  pbuf_reference model;

  int    error_count;
  string first_error;
  realtime clk_period_ps;

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %0t ps: %s", $realtime, message);
  endfunction

  function automatic void check(string message);
    if (message != "")
      fail(message);
  endfunction

  // ---------------------------------------------------------------
  // Stimulus queues
  // ---------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    bit           sop;
    bit           eop;
    logic [12:0]  count;
    int           idle_before;
  } link_beat_t;

  typedef struct {
    logic [63:0]  data;
    int           idle_before;
  } descriptor_t;

  link_beat_t   lrx_queue[$];
  bit           lrx_abort;
  descriptor_t  qdesc_queue[$];
  bit           qdesc_abort;

  // ---------------------------------------------------------------
  // Stream settings
  // ---------------------------------------------------------------

  // Percentages of cycles with ready high, or with a gap before a
  // beat. A hold keeps that ready low.
  int  ltx_ready_pct   = 100;
  int  awready_pct     = 100;
  int  wready_pct      = 100;
  int  arready_pct     = 100;
  int  qcpl_ready_pct  = 100;
  int  lrx_gap_pct     = 0;
  int  qdesc_gap_pct   = 0;
  int  b_gap_pct       = 0;
  int  r_gap_pct       = 0;
  bit  ltx_hold;
  bit  w_hold;
  bit  ar_hold;
  bit  qcpl_hold;

  // Host round trip at the pins, in cycles: AW handshake to B
  // handshake, AR handshake to the first R handshake
  int  write_round_trip = 16;
  int  read_round_trip  = 16;

  // Host error responses, by host page number or at random
  logic [1:0] page_bresp[longint unsigned];
  logic [1:0] page_rresp[longint unsigned];
  int  b_error_pct;
  int  r_error_pct;

  // ---------------------------------------------------------------
  // Host memory
  // ---------------------------------------------------------------

  byte unsigned host_memory[longint unsigned];

  // Bytes never written read as a fixed function of their address.
  function automatic byte unsigned host_byte(longint unsigned address);
    longint unsigned mixed;
    if (host_memory.exists(address))
      return host_memory[address];
    mixed = address * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:56] ^ mixed[31:24];
  endfunction

  // ---------------------------------------------------------------
  // Port counters and timing results
  // ---------------------------------------------------------------

  longint unsigned lrx_beats;
  longint unsigned lrx_headers;
  longint unsigned ltx_beats;
  longint unsigned ar_count;
  longint unsigned qdesc_count;

  int  aw_latency_max;
  int  w_lag_max;
  int  w_latency_min;
  int  w_latency_max;
  int  ar_latency_max;
  int  latency_samples;
  int  write_trip_min;
  int  write_trip_max;
  int  read_trip_min;
  int  read_trip_max;

  function automatic void clear_timing();
    aw_latency_max  = 0;
    w_lag_max       = 0;
    w_latency_min   = 1 << 30;
    w_latency_max   = 0;
    ar_latency_max  = 0;
    latency_samples = 0;
    write_trip_min  = 1 << 30;
    write_trip_max  = 0;
    read_trip_min   = 1 << 30;
    read_trip_max   = 0;
  endfunction

  function automatic int cycles_between(realtime from, realtime to);
    return int'((to - from) / clk_period_ps);
  endfunction

  // ---------------------------------------------------------------
  // Reset and flush state seen by the queue-engine side
  // ---------------------------------------------------------------

  bit           flushing;
  bit           queue_was_reset;
  realtime      flush_end_time;
  bit           held_completion;
  logic [63:0]  held_data;

endpackage
