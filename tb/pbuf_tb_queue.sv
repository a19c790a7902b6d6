// ---------------------------------------------------------------
// pbuf_tb_queue.sv  Queue engine: descriptor source, completion sink
// ---------------------------------------------------------------

module pbuf_tb_queue (
  input  logic          qclk,
  input  logic          rst_n,
  input  logic          qrst_n,

  output logic          qdesc_valid,
  input  logic          qdesc_ready,
  output logic [63:0]   qdesc_data,

  input  logic          qcpl_valid,
  output logic          qcpl_ready,
  input  logic [63:0]   qcpl_data
);

  timeunit 1ps;
  timeprecision 1ps;

  import pbuf_pkg::*;
  import pbuf_model::*;
  import pbuf_tb_pkg::*;

  // The queue engine shares qrst_n, so its valid and ready fall as
  // soon as that reset is asserted.
  logic     offer;
  logic     accept;
  realtime  earliest;

  assign qdesc_valid = offer && qrst_n;
  assign qcpl_ready  = accept && qrst_n;

  initial begin
    offer      = 0;
    accept     = 0;
    qdesc_data = '0;
  end

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge qclk) begin
    automatic realtime now = $realtime;

    // Flush end, seen as the first qdesc_ready after the resets. Only
    // a queue reset may lose the receive completions made before it.
    if (flushing && rst_n && qrst_n && qdesc_ready) begin
      if (held_completion)
        fail("the queue flush ended before the held completion was taken");
      flushing       = 0;
      flush_end_time = now;
      if (queue_was_reset)
        model.queue_flush_end(now);
      queue_was_reset = 0;
    end

    // Transfers at this edge
    if (qdesc_valid && qdesc_ready) begin
      qdesc_count++;
      model.descriptor(qdesc_data, now);
    end
    if (qcpl_valid && qcpl_ready) begin
      if (held_completion) begin
        if (qcpl_data !== held_data)
          fail($sformatf("held completion changed from %h to %h", held_data, qcpl_data));
        held_completion = 0;
      end
      else begin
        check(model.take_completion(qcpl_data, earliest));
        merge_taken(qcpl_data[63] ? TRANSMIT : RECEIVE, earliest, now, qcpl_data[15:0]);
      end
    end
    else if (flushing && qrst_n && qcpl_valid && !held_completion)
      fail($sformatf("completion %h offered during the queue flush", qcpl_data));

    watch_merge(TRANSMIT, rst_n && qrst_n && qdesc_valid && !qdesc_ready, model.next_due(1), now);

    // Descriptor source
    if (!qrst_n || qdesc_abort) begin
      qdesc_abort = 0;
      offer <= 0;
    end
    else if (!offer || qdesc_ready) begin
      offer <= 0;
      if (qdesc_queue.size() > 0) begin
        if (qdesc_queue[0].idle_before > 0)
          qdesc_queue[0].idle_before--;
        else if (!chance(qdesc_gap_pct)) begin
          automatic descriptor_t next = qdesc_queue.pop_front();
          offer      <= 1;
          qdesc_data <= next.data;
        end
      end
    end

    // Completion sink
    accept <= !qcpl_hold && chance(qcpl_ready_pct);
  end

endmodule
