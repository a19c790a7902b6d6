// ---------------------------------------------------------------
// axi_rd_stored.sv  stored_start at a push, loaded each cycle
// ---------------------------------------------------------------

module axi_rd_stored
  import pbuf_pkg::*;
(
  input  logic         clk,
  input  logic         reset_in,
  input  logic         stored_ready_in,
  input  logic [376:0] other_in,
  output logic [2:0]   holds,
  output logic [1:0]   reached
);

  // ---------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------

  // Every input is a register of clk, as in the block
  logic         reset;
  logic         stored_ready;
  logic [376:0] other;

  always_ff @(posedge clk) begin
    reset        <= reset_in;
    stored_ready <= stored_ready_in;
    other        <= other_in;
  end

  logic       stored_push;
  logic [1:0] stored_start;

  axi_rd u_rd (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .fetch_push      (other[0]),
    .fetch_ready     (),
    .fetch_addr      (other[64:1]),
    .fetch_len       (other[72:65]),
    .fetch_count     (other[85:73]),
    .fetch_tag       (other[101:86]),
    .fetch_status    (other[105:102]),
    .fill_page_push  (other[106]),
    .fill_page_ready (),
    .fill_page       (other[113:107]),
    .stored_push     (stored_push),
    .stored_ready    (stored_ready),
    .stored_tag      (),
    .stored_count    (),
    .stored_status   (),
    .stored_start    (stored_start),
    .stored_page     (),
    .readout_done    (other[114]),
    .phase           (other[116:115]),
    .hf_en           (),
    .hf_row          (),
    .hf_data         (),
    .m_axi_arvalid   (),
    .m_axi_arready   (other[117]),
    .m_axi_araddr    (),
    .m_axi_arlen     (),
    .m_axi_rvalid    (other[118]),
    .m_axi_rready    (),
    .m_axi_rdata     (other[374:119]),
    .m_axi_rresp     (other[376:375])
  );

  // ---------------------------------------------------------------
  // Mutant 91's register and the cycle before
  // ---------------------------------------------------------------

  // Mutant 91 loads stored_start from start_now at every edge
  logic [1:0] reloaded;
  logic       ready_before;
  logic       reset_before;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    reloaded     <= u_rd.start_now;
    ready_before <= stored_ready;
    reset_before <= reset;
    if (reset)
      started <= 1'b1;
  end

  // ---------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------

  // At a push both registers hold the same value, and a push follows a
  // cycle out of reset with stored_ready high.
  assign holds = ~{3{started}} | {
    !stored_push || stored_start == reloaded,
    !stored_push || (ready_before && !reset_before),
    !u_rd.record_pop || stored_ready
  };

  // For cover runs: a push, and a push whose value differs from the
  // one before it
  assign reached = {
    started && stored_push,
    started && stored_push && stored_start != u_rd.start_now
  };

endmodule
