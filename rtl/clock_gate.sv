// ---------------------------------------------------------------
// clock_gate.sv  Integrated clock gate with reset and test override
// ---------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic test_enable,
  output logic gated_clk
);

  logic cell_enable;

  // The gate stays open through reset so that synchronous resets behind it act.
  assign cell_enable = enable | force_on;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
