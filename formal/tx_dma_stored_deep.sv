// ---------------------------------------------------------------
// tx_dma_stored_deep.sv  Stored records after their push, any depth
// ---------------------------------------------------------------

module tx_dma_stored_deep
  import pbuf_pkg::*;
(
  input  logic clk,
  input  logic reset_in,
  input  logic stored_push_in,
  input  logic [1:0] stored_start_in,
  input  logic [548:0] other_in,
  output logic [7:0]   holds,
  output logic [2:0]   reached
);

  // ---------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------

  // Every input is a register of clk, as in the block, so that no input
  // moves while a clock gate's latch is open. axi_rd pushes a record one
  // cycle after it saw stored_ready high out of reset.
  logic         reset;
  logic         stored_push;
  logic [1:0]   stored_start;
  logic [548:0] other;
  logic         stored_ready;

  always_ff @(posedge clk) begin
    reset        <= reset_in;
    stored_push  <= stored_push_in & stored_ready & ~reset;
    stored_start <= stored_start_in;
    other        <= other_in;
  end

  tx_dma u_tx (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .desc_valid       (other[0]),
    .desc_ready       (),
    .desc_data        (other[64:1]),
    .tx_desc_taken    (),
    .tx_enable        (other[65]),
    .tx_req           (),
    .tx_index         (),
    .tx_offset        (),
    .tx_grant         (other[66]),
    .tx_resp_valid    (other[67]),
    .tx_addr          (other[131:68]),
    .tx_status        (other[133:132]),
    .tx_page_valid    (other[134]),
    .tx_page          (other[141:135]),
    .tx_page_take     (),
    .tx_link_en       (),
    .tx_link_from     (),
    .tx_link_to       (),
    .tx_next_query    (),
    .tx_next          (other[148:142]),
    .tx_free_en       (),
    .tx_free_page     (),
    .fetch_push       (),
    .fetch_ready      (other[149]),
    .fetch_addr       (),
    .fetch_len        (),
    .fetch_count      (),
    .fetch_tag        (),
    .fetch_status     (),
    .fill_page_push   (),
    .fill_page_ready  (other[150]),
    .fill_page        (),
    .stored_push      (stored_push),
    .stored_ready     (stored_ready),
    .stored_tag       (other[166:151]),
    .stored_count     (other[179:167]),
    .stored_status    (other[183:180]),
    .stored_start     (stored_start),
    .stored_page      (other[190:184]),
    .readout_done     (),
    .phase            (other[192:191]),
    .lr_en            (),
    .lr_row           (),
    .lr_data          (other[448:193]),
    .ack_valid        (other[449]),
    .ack_out_op       (other[453:450]),
    .ack_out_address  (other[462:454]),
    .ack_out_tag      (other[478:463]),
    .ack_out_status   (other[482:479]),
    .ack_out_value    (other[546:483]),
    .ack_take         (),
    .tx_cpl_valid     (),
    .tx_cpl_ready     (other[547]),
    .tx_cpl_tag       (),
    .tx_cpl_count     (),
    .tx_cpl_status    (),
    .ltx_valid        (),
    .ltx_ready        (other[548]),
    .ltx_data         (),
    .ltx_sop          (),
    .ltx_eop          (),
    .ltx_count        ()
  );

  // ---------------------------------------------------------------
  // Queue size
  // ---------------------------------------------------------------

  // The depth is read from the unit, so one harness serves every release.
  // It need not be a power of two, as the unit's indices wrap at DEPTH - 1.
  localparam int DEPTH = u_tx.STORED_DEPTH;
  localparam int BITS  = $clog2(DEPTH);

  // ---------------------------------------------------------------
  // Entries loaded outside a push
  // ---------------------------------------------------------------

  // An entry takes stored_start at every edge of its own gated clock. The
  // value is the same in both designs only at a push, so an entry loaded
  // in any other cycle is marked loose.
  logic [DEPTH-1:0] loose;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic marked = 1'b1;

    always_ff @(posedge u_tx.g_stored[i].entry_clk)
      marked <= ~stored_push;

    assign loose[i] = marked;
  end

  logic started = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      started <= 1'b1;

  // ---------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------

  logic [BITS:0]   used;
  logic [BITS-1:0] read_index;
  logic [BITS-1:0] write_index;

  assign used        = u_tx.stored_used;
  assign read_index  = u_tx.stored_read_index;
  assign write_index = u_tx.stored_write_index;

  // Index sums and differences are taken modulo the depth, one bit wider
  // than an index, since a BITS-bit wrap is right only for a power of two.
  logic [BITS:0] write_expected;

  assign write_expected = {1'b0, read_index} + used >= (BITS + 1)'(DEPTH)
                        ? {1'b0, read_index} + used - (BITS + 1)'(DEPTH)
                        : {1'b0, read_index} + used;

  // An entry is held while its distance from the read index, modulo the
  // depth, is below the used count. No held entry may be loose.
  logic [DEPTH-1:0] held;
  logic [BITS:0]    distance [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_held
    assign distance[i] = (BITS'(i) >= read_index)
                       ? (BITS + 1)'(i) - {1'b0, read_index}
                       : (BITS + 1)'(i) + (BITS + 1)'(DEPTH) - {1'b0, read_index};
    assign held[i]     = distance[i] < used;
  end

  // Checked after the first edge in reset. The first two properties are
  // the claim: head_start is read only while a record is held, and that
  // record was loaded at a push. The rest make the claim inductive.
  assign holds = ~{8{started}} | {
    !(u_tx.read_go && !u_tx.reading) || u_tx.head_valid,
    !u_tx.head_valid || !loose[read_index],
    used <= (BITS + 1)'(DEPTH),
    {1'b0, read_index} < (BITS + 1)'(DEPTH) && {1'b0, write_index} == write_expected,
    !u_tx.reading || used != '0,
    !stored_ready || used <= (BITS + 1)'(DEPTH - 2),
    !stored_push || used <= (BITS + 1)'(DEPTH - 1),
    (held & loose) == '0
  };

  // For cover runs: a record read out, the record queue full, and a
  // loose entry beside a record waiting
  assign reached = {
    started && u_tx.first_go,
    started && used == (BITS + 1)'(DEPTH),
    started && u_tx.head_valid && loose != '0
  };

endmodule
