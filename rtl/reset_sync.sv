// ---------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assertion
// ---------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The only asynchronous clear in the design. Release takes two edges.
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset = !second_stage;

endmodule
