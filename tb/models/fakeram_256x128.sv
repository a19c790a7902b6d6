// ---------------------------------------------------------------
// fakeram_256x128.sv  Behavioural model of the 256 x 128 macro
// ---------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Read data holds until the next read, and a write leaves it unchanged
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Access counts for the bench
  int               pair;
  longint unsigned  edges = 0;

  initial
    pair = macro_activity::counted_pair($sformatf("%m"));

  always @(posedge clk) begin
    macro_activity::bank_edge(pair, edges, ce_in, we_in, wd_in);
    edges++;
  end

endmodule
