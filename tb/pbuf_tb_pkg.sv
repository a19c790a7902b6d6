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
  // Merge of the two completion streams
  // ---------------------------------------------------------------

  // Entry into the completion queue cannot be seen, so each completion
  // taken on qcpl gets a floor: the latest port event that it or any
  // completion ahead of it follows. A direction's next completion is known
  // to wait once it is due at the ports, the one before it has been taken
  // on qcpl and the direction's own input has then stalled for
  // MERGE_SETTLE_CYCLES, which a producer with a finished completion does
  // only while the merge holds it back. The check fails when two
  // completions of the other direction with floors past that time are
  // taken first.
  //
  // Floors and the taking of the one before trail the real entries by as
  // many completions as the completion queue and the producers hold. A
  // direction held back for fewer entries than that passes, so only a
  // direction shut out for a long run is caught. The check ends at the
  // first reset after power-on, since a flush drops completions unseen.
  localparam int RECEIVE             = 0;
  localparam int TRANSMIT            = 1;
  localparam int MERGE_SETTLE_CYCLES = 64;

  bit       merge_armed;
  realtime  entry_floor;
  realtime  last_taken[2];
  realtime  stall_start[2] = '{-1, -1};
  realtime  waiting_from[2];
  realtime  floors_ahead[2][$];
  int       merge_taken_count[2];
  int       merge_heads_waited;

  function automatic string direction_name(int direction);
    return (direction == TRANSMIT) ? "transmit" : "receive";
  endfunction

  function automatic realtime later(realtime a, realtime b);
    return (a > b) ? a : b;
  endfunction

  function automatic void arm_merge_check(realtime now);
    merge_armed  = 1;
    entry_floor  = 0;
    last_taken   = '{now, now};
    waiting_from = '{-1, -1};
    floors_ahead[RECEIVE].delete();
    floors_ahead[TRANSMIT].delete();
  endfunction

  function automatic void clear_merge_figures();
    merge_taken_count  = '{0, 0};
    merge_heads_waited = 0;
  endfunction

  // At every edge of the clock of the direction's own input
  function automatic void watch_merge(int direction, bit stalled, realtime due, realtime now);
    realtime from;
    if (!stalled) begin
      stall_start[direction] = -1;
      return;
    end
    if (stall_start[direction] < 0)
      stall_start[direction] = now;
    if (!merge_armed || waiting_from[direction] >= 0 || due < 0)
      return;
    from = later(later(stall_start[direction], due), last_taken[direction]);
    if (now - from >= MERGE_SETTLE_CYCLES * clk_period_ps)
      waiting_from[direction] = from + MERGE_SETTLE_CYCLES * clk_period_ps;
  endfunction

  function automatic void merge_taken(int direction, realtime earliest, realtime now, logic [15:0] tag);
    int behind = 0;
    if (!merge_armed)
      return;
    entry_floor = later(entry_floor, earliest);
    merge_taken_count[direction]++;

    // Completions of the other direction that entered while this one waited
    if (waiting_from[direction] >= 0) begin
      merge_heads_waited++;
      foreach (floors_ahead[direction][i])
        if (floors_ahead[direction][i] >= waiting_from[direction])
          behind++;
      if (behind > 1)
        fail($sformatf("%s completion tag %h waited behind %0d %s completions from %0.1f ns on",
                       direction_name(direction), tag, behind, direction_name(1 - direction),
                       waiting_from[direction] / 1000.0));
    end

    floors_ahead[direction].delete();
    floors_ahead[1 - direction].push_back(entry_floor);
    last_taken[direction]   = now;
    waiting_from[direction] = -1;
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
