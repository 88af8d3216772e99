// ============================================================================
// vmw_pkg.sv : shared codes and field positions
// ============================================================================

package vmw_pkg;

  // Descriptor opcodes, req_data[1:0]
  localparam logic [1:0] OP_READ         = 2'd0;
  localparam logic [1:0] OP_WRITE        = 2'd1;
  localparam logic [1:0] OP_CONFIG_WRITE = 2'd2;
  localparam logic [1:0] OP_CONFIG_READ  = 2'd3;

  // Configuration targets, req_data[3:2]
  localparam logic [1:0] CFG_VOLUME = 2'd0;
  localparam logic [1:0] CFG_FREE   = 2'd1;
  localparam logic [1:0] CFG_STATUS = 2'd2;

  // Response status, rsp_data[20:17]
  localparam logic [3:0] ST_OK           = 4'd0;
  localparam logic [3:0] ST_UNMAPPED     = 4'd1;
  localparam logic [3:0] ST_ZERO         = 4'd2;
  localparam logic [3:0] ST_RANGE_ERROR  = 4'd3;
  localparam logic [3:0] ST_LENGTH_ERROR = 4'd4;
  localparam logic [3:0] ST_NO_DIRECTORY = 4'd5;
  localparam logic [3:0] ST_NO_SPACE     = 4'd6;
  localparam logic [3:0] ST_MEMORY_ERROR = 4'd7;
  localparam logic [3:0] ST_ORDER_ERROR  = 4'd8;
  localparam logic [3:0] ST_CONFIG_ACK   = 4'd9;

  // Leaf entry states, entry[1:0]
  localparam logic [1:0] LEAF_UNMAPPED = 2'd0;
  localparam logic [1:0] LEAF_MAPPED   = 2'd1;
  localparam logic [1:0] LEAF_ZERO     = 2'd2;

  // Status counters, selected by req_data[23:16] of a status read
  localparam logic [7:0] CNT_HITS    = 8'd0;
  localparam logic [7:0] CNT_WALKS   = 8'd1;
  localparam logic [7:0] CNT_ALLOCS  = 8'd2;
  localparam logic [7:0] CNT_PARITY  = 8'd3;
  localparam logic [7:0] CNT_ZEROS   = 8'd4;
  localparam logic [7:0] CNT_FREE    = 8'd5;

  // Walk levels
  localparam logic [1:0] LVL_ROOT = 2'd0;
  localparam logic [1:0] LVL_DIR  = 2'd1;
  localparam logic [1:0] LVL_LEAF = 2'd2;

  // AXI write kinds
  localparam logic [1:0] WR_ENTRY = 2'd0;
  localparam logic [1:0] WR_ZERO  = 2'd1;
  localparam logic [1:0] WR_LINK  = 2'd2;

  // Cycles that an owner stays visible after its cache write
  localparam int HOLD_CYCLES = 3;

  // Maps a leaf state to the status of a translation
  function automatic logic [3:0] read_status(input logic [1:0] state);
    case (state)
      LEAF_MAPPED: read_status = ST_OK;
      LEAF_ZERO:   read_status = ST_ZERO;
      default:     read_status = ST_UNMAPPED;
    endcase
  endfunction

endpackage
