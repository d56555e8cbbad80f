// ============================================================================
// sre_pkg.sv : word layouts and constants of casement_sre
// ============================================================================

package sre_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PSN_W      = 24;
  localparam int MSG_W      = 10;
  localparam int SLOT_W     = 6;
  localparam int BANK_W     = 4;
  localparam int WIN        = 256;
  localparam int CTX_W      = 64;
  localparam int SACK_W     = 320;
  localparam int RSP_W      = 64;
  localparam int QUEUE_DEPTH = 4;

  // The SACK builder decodes its 256-bit map in parts of 64 bits, each from
  // its own copy of the commit PSN's low bits and of the spare entry's valid
  // bit, so that neither register drives the whole map.
  localparam int WORD_PARTS = 4;
  localparam int PART_W     = WIN / WORD_PARTS;

  // ---------------------------------------------------------------------------
  // Event words
  // ---------------------------------------------------------------------------
  localparam int EV_MSG_LO  = 0;
  localparam int EV_PSN_LO  = 10;
  localparam int ARR_OP_LO  = 34;
  localparam int ARR_TAG_LO = 38;

  localparam logic [3:0] OP_FLUSH        = 4'h8;
  localparam logic [3:0] OP_ATOMIC_WRITE = 4'h9;

  localparam logic KIND_FLUSH  = 1'b0;
  localparam logic KIND_ATOMIC = 1'b1;

  // ---------------------------------------------------------------------------
  // SACK word
  // ---------------------------------------------------------------------------
  localparam int SACK_MAP_LO    = 0;
  localparam int SACK_COMMIT_LO = 256;
  localparam int SACK_MSG_LO    = 280;
  localparam int SACK_PSN_LO    = 290;
  localparam int SACK_DUP       = 314;
  localparam int SACK_LATE      = 315;

  // ---------------------------------------------------------------------------
  // Response word
  // ---------------------------------------------------------------------------
  localparam int RSP_MSG_LO    = 0;
  localparam int RSP_PSN_LO    = 10;
  localparam int RSP_KIND      = 34;
  localparam int RSP_COMMIT_LO = 35;

  // ---------------------------------------------------------------------------
  // Context word
  // ---------------------------------------------------------------------------
  localparam int CTX_BASE_LO   = 0;
  localparam int CTX_COMMIT_LO = 16;
  localparam int CTX_OPEN      = 24;
  localparam int CTX_E_VALID   = 25;
  localparam int CTX_E_KIND    = 26;
  localparam int CTX_E_OFF_LO  = 27;
  localparam int CTX_L_VALID   = 36;
  localparam int CTX_L_KIND    = 37;
  localparam int CTX_L_OFF_LO  = 38;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE = 32'h5352_4502;

  localparam logic [13:0] REG_ID              = 14'h0000;
  localparam logic [13:0] REG_PARAMS          = 14'h0001;
  localparam logic [13:0] REG_CTRL            = 14'h0002;
  localparam logic [13:0] REG_CMD_PSN         = 14'h0004;
  localparam logic [13:0] REG_CMD             = 14'h0005;
  localparam logic [13:0] REG_ARR_FORWARDED   = 14'h0008;
  localparam logic [13:0] REG_ARR_IGNORED     = 14'h0009;
  localparam logic [13:0] REG_BAD_ID          = 14'h000A;
  localparam logic [13:0] REG_PLC_ACCEPTED    = 14'h000B;
  localparam logic [13:0] REG_FLS_ACCEPTED    = 14'h000C;
  localparam logic [13:0] REG_DROP_WINDOW     = 14'h000D;
  localparam logic [13:0] REG_DROP_CLOSED     = 14'h000E;
  localparam logic [13:0] REG_LATE            = 14'h000F;
  localparam logic [13:0] REG_SACK_SENT       = 14'h0010;
  localparam logic [13:0] REG_RSP_SENT        = 14'h0011;
  localparam logic [13:0] REG_SACK_SUPPRESSED = 14'h0012;

endpackage
