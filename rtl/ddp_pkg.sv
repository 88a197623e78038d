// Shared sizes, field layouts and status codes of the placement engine.
package ddp_pkg;

  // SIZING
  parameter int WINDOW_BYTES = 24;      // pack window of the digest compactor
  parameter int CONNS = 64;
  parameter int TASKS = 512;
  parameter int SCAN_CHAINS = 17;       // 16 on core_clk, 1 on ring_clk

  // PDU SECTIONS
  typedef enum logic [2:0] {
    SEC_BHS      = 3'd0,
    SEC_AHS      = 3'd1,
    SEC_HDIGEST  = 3'd2,
    SEC_DATA     = 3'd3,
    SEC_PAD      = 3'd4,
    SEC_DDIGEST  = 3'd5,
    SEC_RESYNC   = 3'd6,
    SEC_CLOSED   = 3'd7
  } section_t;

  // FIRMWARE QUEUE STATUS
  typedef enum logic [3:0] {
    ST_OK            = 4'd0,
    ST_PLACED        = 4'd1,
    ST_HDIGEST       = 4'd2,
    ST_DDIGEST       = 4'd3,
    ST_TTT_MISS      = 4'd4,
    ST_STALE_TAG     = 4'd5,
    ST_WRONG_CONN    = 4'd6,
    ST_OFFSET        = 4'd7,
    ST_BOUNDS        = 4'd8,
    ST_UNDELINEATED  = 4'd9,
    ST_PLACED_DDIGEST = 4'd10,
    ST_SEQ_GAP       = 4'd11,
    ST_REJECTED_DATA = 4'd12
  } status_t;

  localparam logic [5:0] OPCODE_DATA_OUT = 6'h05;

endpackage
