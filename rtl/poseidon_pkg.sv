// ============================================================================
// poseidon_pkg.sv
// Shared sizes, field constants and register offsets
// ============================================================================

package poseidon_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES          = 3;
  localparam int ELEMENT_WIDTH  = 256;
  localparam int DIGIT_WIDTH    = 32;
  localparam int DIGITS         = ELEMENT_WIDTH / DIGIT_WIDTH;
  localparam int INDEX_WIDTH    = 16;
  localparam int BANKS_PER_LANE = 5;
  localparam int BANK_COUNT     = LANES * BANKS_PER_LANE;
  localparam int QUEUE_DEPTH    = 256;
  localparam int MACRO_COUNT    = BANK_COUNT + 5;

  // ==========================================================================
  // Field: BN254 scalar field
  // ==========================================================================
  localparam logic [ELEMENT_WIDTH-1:0] FIELD_P =
    256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [ELEMENT_WIDTH-1:0] FIELD_2P =
    256'h60c89ce5c263405370a08b6d0302b0ba5067d090f372e12287c3eb27e0000002;

  // -(p^-1) mod 2^32 is 0xEFFFFFFF, so m = -(t0 + (t0 << 28)) mod 2^32
  localparam logic [DIGIT_WIDTH-1:0] FIELD_P_INV_NEG = 32'hEFFFFFFF;

  // ==========================================================================
  // Register offsets (byte addresses)
  // ==========================================================================
  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_CTRL             = 16'h0004;
  localparam logic [15:0] REG_STATUS           = 16'h0008;
  localparam logic [15:0] REG_QUEUE_LEVEL      = 16'h000C;
  localparam logic [15:0] REG_LEAF_COUNT       = 16'h0010;
  localparam logic [15:0] REG_DIGEST_COUNT     = 16'h0014;
  localparam logic [15:0] REG_PERF_COMPRESSION = 16'h0018;
  localparam logic [15:0] REG_PERF_PRODUCT     = 16'h001C;
  localparam logic [15:0] REG_BIST_CTRL        = 16'h0020;
  localparam logic [15:0] REG_BIST_STATUS      = 16'h0024;
  localparam logic [15:0] REG_BIST_FAIL_MAP    = 16'h0028;
  localparam logic [15:0] REG_BIST_CYCLES      = 16'h002C;
  localparam logic [15:0] CONST_WINDOW_BASE    = 16'h4000;
  localparam int          CONST_WORDS          = 3840;

  localparam logic [31:0] ENGINE_ID            = 32'h50480100;

endpackage
