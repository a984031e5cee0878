// ============================================================================
// demod_pkg.sv
// Sizes and shared types of the demodulator
// ============================================================================

package demod_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int CHANNELS      = 8;
  localparam int SF_COUNT      = 4;
  localparam int SF_MIN        = 7;
  localparam int SF_MAX        = 10;
  localparam int CONTEXTS      = CHANNELS * SF_COUNT;
  localparam int CTX_BITS      = 5;
  localparam int CHAN_BITS     = 3;
  localparam int SLOTS         = 16;
  localparam int SLOT_BITS     = 4;

  // ---------------------------------------------------------------------------
  // Datapath widths
  // ---------------------------------------------------------------------------
  localparam int SAMPLE_BITS   = 8;
  localparam int POINT_BITS    = 16;
  localparam int MAG_BITS      = 17;
  localparam int MAG_SUM_BITS  = 27;
  localparam int BIN_BITS      = 10;
  localparam int PHASE_BITS    = 20;
  localparam int FREQ_BITS     = 20;
  localparam int STAMP_BITS    = 32;
  localparam int COUNT_BITS    = 16;
  localparam int SOFT_BITS     = 6;

  // ---------------------------------------------------------------------------
  // Link word kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_SAMPLES  = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_READ     = 2'd2;

  // ---------------------------------------------------------------------------
  // Record types
  // ---------------------------------------------------------------------------
  localparam logic [7:0] RECORD_BLOCK    = 8'h01;
  localparam logic [7:0] RECORD_STATUS   = 8'h02;
  localparam logic [7:0] RECORD_READBACK = 8'h03;

  // ---------------------------------------------------------------------------
  // Memory BIST group bus
  // ---------------------------------------------------------------------------
  localparam int BIST_GROUPS   = 3;
  localparam int BIST_MACROS   = 12;

  typedef struct packed {
    logic       en;
    logic       men;
    logic       wen;
    logic [8:0] addr;
    logic [1:0] pattern;
    logic       compare;
    logic [1:0] expected;
    logic       clear;
  } mbist_bus_t;

endpackage
