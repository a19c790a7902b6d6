// ---------------------------------------------------------------
// buf_banks.sv  Four bank pairs on a fixed rotation
// ---------------------------------------------------------------

module buf_banks
  import pbuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  output logic [1:0]           phase,

  input  logic                 lw_en,
  input  logic [ROW_BITS-1:0]  lw_row,
  input  logic [BEAT_BITS-1:0] lw_data,

  input  logic                 lr_en,
  input  logic [ROW_BITS-1:0]  lr_row,
  output logic [BEAT_BITS-1:0] lr_data,

  input  logic                 hf_en,
  input  logic [ROW_BITS-1:0]  hf_row,
  input  logic [BEAT_BITS-1:0] hf_data,

  input  logic                 hr_en,
  input  logic [ROW_BITS-1:0]  hr_row,
  output logic [BEAT_BITS-1:0] hr_data
);

  localparam int PAIRS = 4;
  localparam int HALF  = BEAT_BITS / 2;

  // ---------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------

  logic [1:0]       phase_q;
  logic [1:0]       phase_next;
  logic [PAIRS-1:0] port_of_pair [PAIRS];
  logic [PAIRS-1:1] lr_select;
  logic [PAIRS-1:1] hr_select;
  logic             lr_pending;
  logic             hr_pending;

  assign phase_next = phase_q + 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_next;
    end
  end

  assign phase = phase_q;

  // Port k reaches pair (phase + k) mod 4. Each pair keeps its own
  // one-hot port select, so the decode sits in the pair's channel.
  for (genvar j = 0; j < PAIRS; j++) begin : g_select
    always_ff @(posedge clk) begin
      if (reset) begin
        port_of_pair[j] <= 4'b0001 << j;
      end else begin
        port_of_pair[j] <= 4'b0001 << ((j - 1 - int'(phase_q)) & 3);
      end
    end
  end

  // Read selects for the data cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      lr_pending <= 1'b0;
      hr_pending <= 1'b0;
    end else begin
      lr_pending <= lr_en;
      hr_pending <= hr_en;
    end
  end

  // Pair 0 starts each chain and needs no select
  for (genvar j = 1; j < PAIRS; j++) begin : g_read_select
    always_ff @(posedge clk) begin
      if (reset) begin
        lr_select[j] <= 1'b0;
        hr_select[j] <= 1'b0;
      end else begin
        lr_select[j] <= port_of_pair[j][1];
        hr_select[j] <= port_of_pair[j][3];
      end
    end
  end

  // ---------------------------------------------------------------
  // Bank pairs
  // ---------------------------------------------------------------

  logic [BEAT_BITS-1:0] pair_read [PAIRS];

  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic                 enable;
    logic                 write;
    logic [ROW_BITS-1:0]  row;
    logic [BEAT_BITS-1:0] write_data;

    // Request of the port that reaches this pair
    always_comb begin
      enable     = (port_of_pair[j][0] & lw_en)
                 | (port_of_pair[j][1] & lr_en)
                 | (port_of_pair[j][2] & hf_en)
                 | (port_of_pair[j][3] & hr_en);
      write      = port_of_pair[j][0] | port_of_pair[j][2];
      row        = ({ROW_BITS{port_of_pair[j][0]}} & lw_row)
                 | ({ROW_BITS{port_of_pair[j][1]}} & lr_row)
                 | ({ROW_BITS{port_of_pair[j][2]}} & hf_row)
                 | ({ROW_BITS{port_of_pair[j][3]}} & hr_row);
      write_data = ({BEAT_BITS{port_of_pair[j][0]}} & lw_data)
                 | ({BEAT_BITS{port_of_pair[j][2]}} & hf_data);
    end

    sram_256x128 u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (row),
      .write_data (write_data[HALF-1:0]),
      .read_data  (pair_read[j][HALF-1:0])
    );

    sram_256x128 u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (row),
      .write_data (write_data[BEAT_BITS-1:HALF]),
      .read_data  (pair_read[j][BEAT_BITS-1:HALF])
    );
  end

  // ---------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------

  // Each read port's selection runs through the pairs in order, so that
  // only the two chains and the two write buses cross a pair boundary.
  logic [BEAT_BITS-1:0] lr_chain [PAIRS];
  logic [BEAT_BITS-1:0] hr_chain [PAIRS];

  assign lr_chain[0] = pair_read[0];
  assign hr_chain[0] = pair_read[0];

  for (genvar j = 1; j < PAIRS; j++) begin : g_chain
    assign lr_chain[j] = lr_select[j] ? pair_read[j] : lr_chain[j-1];
    assign hr_chain[j] = hr_select[j] ? pair_read[j] : hr_chain[j-1];
  end

  logic lr_clk;
  logic hr_clk;

  clock_gate u_lr_gate (
    .clk         (clk),
    .enable      (lr_pending),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (lr_clk)
  );

  clock_gate u_hr_gate (
    .clk         (clk),
    .enable      (hr_pending),
    .force_on    (reset),
    .test_enable (scan_en),
    .gated_clk   (hr_clk)
  );

  always_ff @(posedge lr_clk) begin
    lr_data <= lr_chain[PAIRS-1];
  end

  always_ff @(posedge hr_clk) begin
    hr_data <= hr_chain[PAIRS-1];
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  for (genvar j = 0; j < PAIRS; j++) begin : g_check
    a_one_port_per_pair: assert property (@(posedge clk) disable iff (reset)
      $onehot(port_of_pair[j]));
  end

  a_ports_apart: assert property (@(posedge clk) disable iff (reset)
    (port_of_pair[0] | port_of_pair[1] | port_of_pair[2] | port_of_pair[3]) == 4'b1111);

endmodule
