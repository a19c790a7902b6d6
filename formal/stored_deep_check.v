// ---------------------------------------------------------------
// stored_deep_check.v  Assertions over the deep harness's bits
// ---------------------------------------------------------------

module tx_dma_stored_deep_check (
  input         clk,
  input         reset_in,
  input         stored_push_in,
  input  [1:0]  stored_start_in,
  input  [548:0] other_in
);

  wire [7:0] holds;
  wire [2:0] reached;

  tx_dma_stored_deep u_harness (
    .clk             (clk),
    .reset_in        (reset_in),
    .stored_push_in  (stored_push_in),
    .stored_start_in (stored_start_in),
    .other_in        (other_in),
    .holds           (holds),
    .reached         (reached)
  );

  always @* begin
    assert (&holds);
    cover (reached[2]);
    cover (reached[1]);
    cover (reached[0]);
  end

endmodule
