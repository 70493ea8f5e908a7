// ============================================================================
// sge_pkg.sv : block-wide sizes and word layouts
// ============================================================================
package sge_pkg;

  // Sizes
  localparam int STREAMS       = 16;
  localparam int SLICES        = 4;
  localparam int OUTPUTS       = 4;
  localparam int TAGS          = 128;
  localparam int TAG_BITS      = 7;
  localparam int INDEX_BITS    = 8;
  localparam int RECYCLE_DEPTH = 32;
  localparam int WALK_DEPTH    = 4;

  // Field widths
  localparam int COL_BITS   = 32;
  localparam int ROW_BITS   = 24;
  localparam int VALUE_BITS = 16;
  localparam int PROD_BITS  = 32;

  // Merge tree beat
  typedef struct packed {
    logic                  last;
    logic [COL_BITS-1:0]   col;
    logic [ROW_BITS-1:0]   row;
    logic [VALUE_BITS-1:0] value;
  } beat_t;

  // Waiter word in the store
  localparam int WORD_BITS   = 64;
  localparam int ROW_LSB     = 0;
  localparam int VALUE_LSB   = 24;
  localparam int NEXT_LSB    = 40;

  // AXI4-Lite register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_CTRL          = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_ERROR         = 12'h010;
  localparam logic [11:0] ADDR_NZ_COUNT      = 12'h014;
  localparam logic [11:0] ADDR_PHASE_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_REQUEST_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_PRODUCT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT    = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h5347_4501;

endpackage
