// ---------------------------------------------------------------
// cdc_queue.sv  Two-clock 64 x 64 queue with reset flush
// ---------------------------------------------------------------

module cdc_queue #(
  parameter bit HOLD_OFFER = 1'b0
) (
  input  logic         scan_en,

  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         read_reset_n,
  input  logic         write_hold,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [63:0]  write_data,

  input  logic         read_clk,
  input  logic         read_reset,
  input  logic         write_reset_n,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [63:0]  read_data,
  output logic         read_flush,
  output logic         read_holding
);

  localparam int ADDRESS_BITS = 6;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int DEPTH        = 1 << ADDRESS_BITS;
  localparam int STAGE_DEPTH  = 4;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [ADDRESS_BITS-1:0] ram_write_address;
  logic [ADDRESS_BITS-1:0] ram_read_address;
  logic [63:0]             ram_read_data;
  logic                    in_valid;
  logic [63:0]             in_data;
  logic                    fetch;

  // ---------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------

  logic                    write_peer_reset;
  logic                    write_flush;
  logic                    write_ready_q;
  logic                    write_take;
  logic                    in_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] write_used;
  logic [POINTER_BITS:0]   write_committed;

  // Either reset flushes this side from its assertion on, and the
  // pointers stay at zero until both have been released here.
  reset_sync u_write_peer_reset (
    .clk           (write_clk),
    .reset_n_async (read_reset_n),
    .reset         (write_peer_reset)
  );

  assign write_flush = write_reset | write_peer_reset;
  assign write_ready = write_ready_q & ~write_flush;
  assign write_take  = write_valid & write_ready;

  // Input register
  always_ff @(posedge write_clk) begin
    in_valid <= write_take;
  end

  clock_gate u_in_gate (
    .clk         (write_clk),
    .enable      (write_take),
    .force_on    (write_reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= write_data;
  end

  // Write pointer
  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  assign ram_write_address = write_pointer[ADDRESS_BITS-1:0];

  // Read pointer seen from this side
  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_synced);
    end
  end

  // Ready counts the word in the input register and one more
  // transfer, so that the registered ready never overfills. It also
  // stays low while the other queue still holds a word offered at a
  // reset, because the flush only ends once that word is taken.
  assign write_used      = write_pointer - read_pointer_seen;
  assign write_committed = {1'b0, write_used} + {{POINTER_BITS{1'b0}}, in_valid}
                         + {{POINTER_BITS{1'b0}}, write_ready_q};

  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= (write_committed < (POINTER_BITS + 1)'(DEPTH)) & ~write_hold;
    end
  end

  // ---------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------

  rf_64x64 u_ram (
    .write_clk     (write_clk),
    .write_enable  (in_valid),
    .write_address (ram_write_address),
    .write_data    (in_data),
    .read_clk      (read_clk),
    .read_enable   (fetch),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // ---------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------

  logic                    read_peer_reset;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic                    read_empty;
  logic                    fetch_pending;
  logic [2:0]              stage_count;
  logic [1:0]              stage_write_index;
  logic [1:0]              stage_read_index;
  logic [63:0]             stage_data [STAGE_DEPTH];
  logic                    out_valid;
  logic                    out_can_load;
  logic                    out_load;
  logic                    out_clk;
  logic                    drop_offer;
  logic                    holding;
  logic                    holding_q;

  reset_sync u_read_peer_reset (
    .clk           (read_clk),
    .reset_n_async (write_reset_n),
    .reset         (read_peer_reset)
  );

  assign read_flush = read_reset | read_peer_reset;

  // Write pointer seen from this side
  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      write_pointer_seen <= '0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_synced);
    end
  end

  // Fetch into the stage buffer, counting the word still in the macro
  assign read_empty = write_pointer_seen == read_pointer;
  assign fetch      = ~read_flush & ~read_empty
                    & (stage_count + {2'b00, fetch_pending} < 3'(STAGE_DEPTH));

  assign ram_read_address = read_pointer[ADDRESS_BITS-1:0];

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge read_clk) begin
    fetch_pending <= fetch;
  end

  // Stage buffer
  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    logic        stage_clk;
    logic [63:0] entry;

    clock_gate u_stage_gate (
      .clk         (read_clk),
      .enable      (fetch_pending && stage_write_index == 2'(i)),
      .force_on    (read_reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      entry <= ram_read_data;
    end

    assign stage_data[i] = entry;
  end

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      stage_count       <= '0;
      stage_write_index <= '0;
      stage_read_index  <= '0;
    end else begin
      stage_count <= stage_count + {2'b00, fetch_pending} - {2'b00, out_load};
      if (fetch_pending) begin
        stage_write_index <= stage_write_index + 1'b1;
      end
      if (out_load) begin
        stage_read_index <= stage_read_index + 1'b1;
      end
    end
  end

  // Output register. With HOLD_OFFER a word already offered when the
  // other side resets stays until it is taken, to keep the hold rule,
  // and the next word waits a cycle longer than the other queue's ready.
  assign out_can_load = (stage_count != 3'd0) & ~read_flush & ~holding & ~holding_q;
  assign out_load     = out_can_load & (~out_valid | read_ready);
  assign drop_offer   = HOLD_OFFER ? read_reset : read_flush;

  always_ff @(posedge read_clk) begin
    if (read_reset || !HOLD_OFFER) begin
      holding   <= 1'b0;
      holding_q <= 1'b0;
    end else begin
      holding_q <= holding;
      if (read_ready) begin
        holding <= 1'b0;
      end else if (read_peer_reset && out_valid) begin
        holding <= 1'b1;
      end
    end
  end

  assign read_holding = holding;

  always_ff @(posedge read_clk) begin
    if (drop_offer) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (read_ready) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk         (read_clk),
    .enable      (out_load),
    .force_on    (read_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    read_data <= stage_data[stage_read_index];
  end

  assign read_valid = out_valid & ~drop_offer;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  a_no_write_when_full: assert property (@(posedge write_clk) disable iff (write_flush)
    in_valid |-> write_used < POINTER_BITS'(DEPTH));

  a_no_stage_overflow: assert property (@(posedge read_clk) disable iff (read_flush)
    fetch_pending |-> (stage_count < 3'(STAGE_DEPTH)) || out_load);

  a_no_read_when_empty: assert property (@(posedge read_clk) disable iff (read_flush)
    (write_pointer_seen - read_pointer) <= POINTER_BITS'(DEPTH));

endmodule
