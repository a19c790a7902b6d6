// ---------------------------------------------------------------
// cfg_regs.sv  Control registers and acknowledgement queue
// ---------------------------------------------------------------

module cfg_regs
  import pbuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Register writes
  input  logic                 reg_write_en,
  input  logic [8:0]           reg_number,
  // The registers use bits 6:0 at most, and the rest is reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          reg_value,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 reg_accept,

  output logic                 rx_enable,
  output logic                 tx_enable,
  output logic [PAGE_BITS-1:0] rx_page_cap,

  // Acknowledgements in
  input  logic                 ack_push,
  output logic                 ack_full,
  input  logic [3:0]           ack_in_op,
  input  logic [8:0]           ack_in_address,
  input  logic [TAG_BITS-1:0]  ack_in_tag,
  input  logic [3:0]           ack_in_status,
  input  logic [63:0]          ack_in_value,

  // Acknowledgements out
  output logic                 ack_valid,
  output logic [3:0]           ack_out_op,
  output logic [8:0]           ack_out_address,
  output logic [TAG_BITS-1:0]  ack_out_tag,
  output logic [3:0]           ack_out_status,
  output logic [63:0]          ack_out_value,
  input  logic                 ack_take
);

  localparam int ACK_DEPTH = 4;

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------

  logic [PAGE_BITS-1:0] cap_value;
  logic                 cap_legal;

  // Reserved bits are ignored
  assign cap_value = reg_value[PAGE_BITS-1:0];
  assign cap_legal = (cap_value >= PAGE_CAP_MIN) & (cap_value <= PAGE_CAP_MAX);

  assign reg_accept = (reg_number == REG_CONTROL)
                    | ((reg_number == REG_RX_PAGE_CAP) & cap_legal);

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_enable   <= 1'b1;
      tx_enable   <= 1'b1;
      rx_page_cap <= RX_PAGE_CAP_RESET;
    end else if (reg_write_en && reg_accept) begin
      if (reg_number == REG_CONTROL) begin
        rx_enable <= reg_value[0];
        tx_enable <= reg_value[1];
      end else begin
        rx_page_cap <= cap_value;
      end
    end
  end

  // ---------------------------------------------------------------
  // Acknowledgement queue
  // ---------------------------------------------------------------

  logic [3:0]          queue_op      [ACK_DEPTH];
  logic [8:0]          queue_address [ACK_DEPTH];
  logic [TAG_BITS-1:0] queue_tag     [ACK_DEPTH];
  logic [3:0]          queue_status  [ACK_DEPTH];
  logic [63:0]         queue_value   [ACK_DEPTH];
  logic [1:0]          write_slot;
  logic [1:0]          read_slot;
  logic [2:0]          used;
  logic [2:0]          used_next;
  logic                pop;

  assign pop       = ack_take & ack_valid;
  assign used_next = used + 3'(ack_push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      read_slot  <= '0;
      used       <= '0;
      ack_full   <= 1'b0;
    end else begin
      if (ack_push) begin
        write_slot <= write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= read_slot + 1'b1;
      end
      used     <= used_next;
      ack_full <= (used_next == 3'(ACK_DEPTH));
    end
  end

  for (genvar i = 0; i < ACK_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [3:0]          op_q;
    logic [8:0]          address_q;
    logic [TAG_BITS-1:0] tag_q;
    logic [3:0]          status_q;
    logic [63:0]         value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ack_push & (write_slot == 2'(i))),
      .force_on    (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op_q      <= ack_in_op;
      address_q <= ack_in_address;
      tag_q     <= ack_in_tag;
      status_q  <= ack_in_status;
      value_q   <= ack_in_value;
    end

    assign queue_op[i]      = op_q;
    assign queue_address[i] = address_q;
    assign queue_tag[i]     = tag_q;
    assign queue_status[i]  = status_q;
    assign queue_value[i]   = value_q;
  end

  assign ack_valid       = (used != 3'd0);
  assign ack_out_op      = queue_op[read_slot];
  assign ack_out_address = queue_address[read_slot];
  assign ack_out_tag     = queue_tag[read_slot];
  assign ack_out_status  = queue_status[read_slot];
  assign ack_out_value   = queue_value[read_slot];

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  a_no_push_at_full: assert property (@(posedge clk) disable iff (reset)
    ack_push |-> !ack_full);

endmodule
