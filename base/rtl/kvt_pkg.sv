// ============================================================================
// kvt_pkg.sv : shared widths, fields and codes of kvt
// ============================================================================

// verilator lint_off UNUSEDPARAM
package kvt_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TAGS            = 64;
  localparam int TAG_WIDTH       = 6;
  localparam int STASH_MIN       = 8;
  localparam int STASH_MAX       = 32;
  localparam int CHAIN_MOVES     = 8;
  localparam int SWEEP_ROWS      = 256;

  localparam int BEAT_WIDTH      = 256;
  localparam int HEADER_WIDTH    = 32;
  localparam int BIO_WIDTH       = 128;
  localparam int RSP_WIDTH       = 256;
  localparam int RFL_TAG_WIDTH   = 32;

  localparam int BUCKET_WIDTH    = 17;
  localparam int FP_WIDTH        = 16;
  localparam int EXTENT_WIDTH    = 31;
  localparam int LENGTH_WIDTH    = 13;
  localparam int SLOT_WIDTH      = 60;
  localparam int ROW_WIDTH       = 128;
  localparam int ROW_TAG_WIDTH   = 7;
  localparam int BANK_WIDTH      = 2;
  localparam int ROW_ADDR_WIDTH  = 8;
  localparam int VINDEX_WIDTH    = 7;
  localparam int KEY_LEN_WIDTH   = 6;
  localparam int VALUE_LEN_WIDTH = 13;
  localparam int HOST_ID_WIDTH   = 11;
  localparam int CLASS_WIDTH     = 2;
  localparam int CLASSES         = 4;
  localparam int RECORD_BYTES    = 80;
  localparam int RECORD_BEATS    = 5;
  localparam int KEY_ENTRIES     = 3;
  localparam int KEY_ENTRY_WIDTH = 2;
  localparam int CONFIRM_PLACES  = 4;

  // ==========================================================================
  // Command header fields
  // ==========================================================================

  localparam int HDR_OP_MSB        = 31;
  localparam int HDR_OP_LSB        = 30;
  localparam int HDR_KEY_LEN_MSB   = 29;
  localparam int HDR_KEY_LEN_LSB   = 24;
  localparam int HDR_VALUE_LEN_MSB = 23;
  localparam int HDR_VALUE_LEN_LSB = 11;
  localparam int HDR_HOST_ID_MSB   = 10;
  localparam int HDR_HOST_ID_LSB   = 0;

  typedef enum logic [1:0] {
    OP_STORE    = 2'd0,
    OP_RETRIEVE = 2'd1,
    OP_DELETE   = 2'd2,
    OP_LIST     = 2'd3
  } op_t;

  typedef enum logic [2:0] {
    STATUS_OK         = 3'd0,
    STATUS_NOT_FOUND  = 3'd1,
    STATUS_INDEX_FULL = 3'd2,
    STATUS_NO_EXTENT  = 3'd3,
    STATUS_BAD_LENGTH = 3'd4
  } status_t;

  // ==========================================================================
  // Hash
  // ==========================================================================

  localparam logic [31:0] CRC_A_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_B_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC_INIT   = 32'hFFFFFFFF;

  // ==========================================================================
  // Row and slot
  // ==========================================================================

  localparam int ROW_VALID_BIT   = 127;
  localparam int ROW_TAG_MSB     = 126;
  localparam int ROW_TAG_LSB     = 120;
  localparam int ROW_SLOT1_LSB   = 60;
  localparam int ROW_SLOT0_LSB   = 0;

  localparam int SLOT_FP_MSB     = 59;
  localparam int SLOT_FP_LSB     = 44;
  localparam int SLOT_EXTENT_MSB = 43;
  localparam int SLOT_EXTENT_LSB = 13;
  localparam int SLOT_LENGTH_MSB = 12;
  localparam int SLOT_LENGTH_LSB = 0;

  typedef struct packed {
    logic [FP_WIDTH-1:0]     fp;
    logic [EXTENT_WIDTH-1:0] extent;
    logic [LENGTH_WIDTH-1:0] length;
  } slot_t;

  typedef struct packed {
    logic                     valid;
    logic [ROW_TAG_WIDTH-1:0] tag;
    slot_t                    slot1;
    slot_t                    slot0;
  } row_t;

  // Stash page on the drive
  localparam int STASH_PAGE_USED_BIT = 127;
  localparam int STASH_PAGE_B0_MSB   = 76;
  localparam int STASH_PAGE_B0_LSB   = 60;

  // ==========================================================================
  // Block I/O command beat
  // ==========================================================================

  localparam int BIO_KIND_MSB    = 127;
  localparam int BIO_KIND_LSB    = 124;
  localparam int BIO_TAG_MSB     = 123;
  localparam int BIO_TAG_LSB     = 118;
  localparam int BIO_SPACE_MSB   = 117;
  localparam int BIO_SPACE_LSB   = 116;
  localparam int BIO_BUCKET_MSB  = 115;
  localparam int BIO_BUCKET_LSB  = 99;
  localparam int BIO_ENTRY_MSB   = 103;
  localparam int BIO_ENTRY_LSB   = 99;
  localparam int BIO_BEATS_MSB   = 98;
  localparam int BIO_BEATS_LSB   = 96;
  localparam int BIO_EPOCH_BIT   = 95;
  localparam int BIO_EXTENT_MSB  = 43;
  localparam int BIO_EXTENT_LSB  = 13;
  localparam int BIO_LENGTH_MSB  = 12;
  localparam int BIO_LENGTH_LSB  = 0;

  typedef enum logic [3:0] {
    KIND_BUCKET_READ  = 4'd1,
    KIND_BUCKET_WRITE = 4'd2,
    KIND_VALUE_READ   = 4'd3,
    KIND_VALUE_WRITE  = 4'd4,
    KIND_RECORD_WRITE = 4'd5,
    KIND_RECORD_READ  = 4'd6
  } kind_t;

  typedef enum logic [1:0] {
    SPACE_TABLE0 = 2'd0,
    SPACE_TABLE1 = 2'd1,
    SPACE_STASH  = 2'd2
  } space_t;

  // ==========================================================================
  // Refill tag
  // ==========================================================================

  localparam int RFL_TAG_MSB    = 24;
  localparam int RFL_TAG_LSB    = 19;
  localparam int RFL_SPACE_MSB  = 18;
  localparam int RFL_SPACE_LSB  = 17;
  localparam int RFL_BUCKET_MSB = 16;
  localparam int RFL_BUCKET_LSB = 0;
  localparam int RFL_RECORD_BIT = 31;
  localparam int RFL_BEAT_MSB   = 30;
  localparam int RFL_BEAT_LSB   = 28;
  localparam int RFL_EPOCH_BIT  = 27;
  localparam int RFL_ENTRY_MSB  = 4;
  localparam int RFL_ENTRY_LSB  = 0;

  // ==========================================================================
  // Response header
  // ==========================================================================

  localparam int RSP_OP_MSB      = 31;
  localparam int RSP_OP_LSB      = 30;
  localparam int RSP_STATUS_MSB  = 29;
  localparam int RSP_STATUS_LSB  = 27;
  localparam int RSP_LAST_BIT    = 26;
  localparam int RSP_TAG_MSB     = 25;
  localparam int RSP_TAG_LSB     = 20;
  localparam int RSP_UNCONFIRMED = 19;
  localparam int RSP_HOST_ID_MSB = 10;
  localparam int RSP_HOST_ID_LSB = 0;

  // ==========================================================================
  // Lookup decisions
  // ==========================================================================

  typedef enum logic [2:0] {
    ACT_COMPLETE    = 3'd0,
    ACT_ENGINE      = 3'd1,
    ACT_ENGINE_WAIT = 3'd2,
    ACT_PRED        = 3'd3,
    ACT_MISS        = 3'd4,
    ACT_RETRY       = 3'd5
  } action_t;

  // Row changes in the update slot
  typedef enum logic [2:0] {
    MODIFY_NONE      = 3'd0,
    MODIFY_REFILL    = 3'd1,
    MODIFY_OVERWRITE = 3'd2,
    MODIFY_DELETE    = 3'd3,
    MODIFY_INSERT    = 3'd4,
    MODIFY_REPLACE   = 3'd5
  } modify_t;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_SCRATCH     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_FREE_PUSH   = 12'h010;
  localparam logic [11:0] REG_FREE_POP    = 12'h020;
  localparam logic [11:0] REG_FREE_COUNT  = 12'h030;
  localparam logic [11:0] REG_CMD_COUNT   = 12'h040;
  localparam logic [11:0] REG_HIT_COUNT   = 12'h044;
  localparam logic [11:0] REG_MISS_COUNT  = 12'h048;
  localparam logic [11:0] REG_FULL_COUNT  = 12'h04C;
  localparam logic [11:0] REG_STASH_COUNT = 12'h050;

  localparam logic [31:0] ID_VALUE        = 32'h4B565401;
  localparam int          FREE_LIST_DEPTH = 256;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // Partner bucket in the other table
  function automatic logic [BUCKET_WIDTH-1:0] partner_bucket(
    input logic [BUCKET_WIDTH-1:0] bucket,
    input logic [FP_WIDTH-1:0]     fp
  );
    partner_bucket = bucket ^ ({1'b0, fp} ^ {fp, 1'b0});
  endfunction

  // The extent holds the key record ahead of the value, so the limits of
  // 512, 1024 and 2048 bytes apply to the length plus 80
  function automatic logic [CLASS_WIDTH-1:0] size_class(
    input logic [LENGTH_WIDTH-1:0] length
  );
    if (length <= LENGTH_WIDTH'(512 - RECORD_BYTES)) begin
      size_class = 2'd0;
    end else if (length <= LENGTH_WIDTH'(1024 - RECORD_BYTES)) begin
      size_class = 2'd1;
    end else if (length <= LENGTH_WIDTH'(2048 - RECORD_BYTES)) begin
      size_class = 2'd2;
    end else begin
      size_class = 2'd3;
    end
  endfunction

endpackage
// verilator lint_on UNUSEDPARAM
