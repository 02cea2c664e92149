// ============================================================================
// bank_read_compare_check.sv
// BIST compare of bank 2_2 against its open-gate mutant
// ============================================================================

module bank_read_compare_check (
  input logic        clk,
  input logic        logic_reset,
  input logic        bist_hold,
  input logic        bist_start,
  input logic        req,
  input logic        write,
  input logic [7:0]  addr,
  input logic [31:0] wdata,
  input logic [31:0] macro_word
);

  // ==========================================================================
  // BIST controller
  // ==========================================================================
  logic        bist_active;
  logic        bist_req;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_compare;
  logic [63:0] bist_expect;

  // Collar results do not steer the march, so they are tied off
  bist_controller u_bist_controller (
    .clk          (clk),
    .reset        (logic_reset),
    .bist_mode    (bist_hold),
    .start        (bist_start),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    ('0),
    .done         (),
    .fail         (),
    .running      (),
    .first_fail   (),
    .fail_map     (),
    .cycles       ()
  );

  // ==========================================================================
  // Bank 2_2, original and mutant
  // ==========================================================================
  // The functional port is free, which covers every request pattern of the
  // sequencer. The sby script ties the mutant's read gate open and feeds
  // both macros' read ports from macro_word.
  logic fail_original;
  logic fail_mutant;

  sram_256x32 u_original (
    .clk          (clk),
    .reset        (logic_reset),
    .scan_mode    (1'b0),
    .scan_enable  (1'b0),
    .req          (req),
    .write        (write),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (fail_original)
  );

  sram_256x32 u_mutant (
    .clk          (clk),
    .reset        (logic_reset),
    .scan_mode    (1'b0),
    .scan_enable  (1'b0),
    .req          (req),
    .write        (write),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[31:0]),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect[31:0]),
    .bist_fail    (fail_mutant)
  );

  // ==========================================================================
  // Claim
  // ==========================================================================
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (fail_mutant == fail_original);
    end
  end

endmodule
