// ---------------------------------------------------------------
// pbuf_pkg.sv  Sizes, field positions and status codes
// ---------------------------------------------------------------

package pbuf_pkg;

  // Sizes
  localparam int OUTSTANDING  = 16;
  localparam int PAGES        = 128;
  localparam int PAGE_BITS    = 7;
  localparam int ENTRIES      = 512;
  localparam int INDEX_BITS   = 9;
  localparam int BEAT_BITS    = 256;
  localparam int BEAT_BYTES   = 32;
  localparam int COUNT_BITS   = 13;
  localparam int TAG_BITS     = 16;
  localparam int ROW_BITS     = 8;

  // Header and configuration types
  localparam logic [3:0] TYPE_DATA    = 4'd1;
  localparam logic [3:0] TYPE_ACK     = 4'd10;
  localparam logic [3:0] TYPE_CONFIG  = 4'd12;

  localparam logic [3:0] OP_TABLE     = 4'd0;
  localparam logic [3:0] OP_REGISTER  = 4'd1;

  localparam logic [8:0] REG_CONTROL      = 9'd0;
  localparam logic [8:0] REG_RX_PAGE_CAP  = 9'd1;

  localparam logic [6:0] RX_PAGE_CAP_RESET = 7'd48;
  localparam logic [6:0] PAGE_CAP_MIN      = 7'd17;
  localparam logic [6:0] PAGE_CAP_MAX      = 7'd111;

  // Completion status
  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_TYPE     = 4'd1;
  localparam logic [3:0] STATUS_COUNT    = 4'd2;
  localparam logic [3:0] STATUS_CROSS    = 4'd3;
  localparam logic [3:0] STATUS_MISS     = 4'd4;
  localparam logic [3:0] STATUS_PERM     = 4'd5;
  localparam logic [3:0] STATUS_LENGTH   = 4'd6;
  localparam logic [3:0] STATUS_HOSTERR  = 4'd7;
  localparam logic [3:0] STATUS_OFF      = 4'd8;

  // Acknowledgement status
  localparam logic [3:0] ACK_WRITTEN  = 4'd0;
  localparam logic [3:0] ACK_INVALID  = 4'd1;
  localparam logic [3:0] ACK_LENGTH   = 4'd2;

  // Translation lookup result
  localparam logic [1:0] LOOKUP_OK    = 2'd0;
  localparam logic [1:0] LOOKUP_MISS  = 2'd1;
  localparam logic [1:0] LOOKUP_PERM  = 2'd2;

endpackage
